Power: clock trees and sizing recovery
======================================

After the RTL changes the clock network took 6.06 mW, more than at release
1.0, because the new clock gates added branches to a tree that was already
deep. The power analysis found two causes in the tree and one in repair
(causes 4 and 6). Each idea was tried on a copy of the placed design, rebuilt
from the clock tree step to the final layout, and judged by sign-off's power
group. The start is the layout of commit ``bc5a7eb`` with release 1.0's flow.

Trials
------

.. table:: Clock tree and recovery trials (mW, flow's final setup slack at slow)

   ===================================== ====== ======== ========= ========== =======
   trial                                 total  clock    registers comb.      setup
                                                network                       (ns)
   ===================================== ====== ======== ========= ========== =======
   start (release 1.0 flow)              25.808 6.063    9.983     2.308      0.749
   t1: buffers buf_2, buf_4, buf_8       25.187 5.466    9.959     2.309      0.786
   t2: tree without data-path timing     24.993 5.241    9.971     2.327      1.001
   t3: t1 and t2                         24.376 4.717    9.819     2.387      0.912
   t4: t3 with buf_2 at every leaf       24.174 4.629    9.786     2.306      0.490
   t5: t3 and recovery, floor 0.5 ns     24.325 4.720    9.805     2.347      0.519
   t6: t3 and placement by clock         24.881 5.075    9.841     2.512      0.092
   ===================================== ====== ======== ========= ========== =======

A leaf drives at most eight clock pins under the fanout limit, and a buf_8
gives such a cluster an edge well inside the 150 ps limit, so buf_16 has no
load that needs it. The register tree of t1 was as deep as before (clock path
depth 9 to 12, against 8 to 11 on the first layout with the new RTL and 8 to
9 at release 1.0), and the cells of size 16 went. Told not to time the data
paths (t2), the tree builder no longer joins far cells in twos to fours to
share clock path between launch and capture. Both together (t3) gave a
register tree 7 to 9 cells deep and took the clock network from 6.06 to 4.72
mW. Skew rose to 145 ps. That is more than the 100 ps that the flow asks of
the tree builder, which does not hold that limit when it leaves the data
paths untimed, but within sign-off's bound on port registers (2% of the
period), and setup and hold were repaired against it.

Forcing buf_2 at every leaf (t4) saved 0.2 mW more, but its largest slew at a
register was 145 ps by the tree builder's estimate, close to the limit of
150 ps, and setup fell by 0.4 ns, so it was not taken. Placing registers by their clock (t6) made the clock
network larger and setup worse.

Sizing recovery gives all setup slack above a floor back as smaller cells.
With a floor of 0.5 ns (t5) it saved 0.05 mW on the combinational cells and
took sign-off's setup slack from about 0.8 to 0.39 ns, most of it on the
sampler's slot select. With a floor of 0.9 ns the final layout took 24.324
mW against t3's 24.376 mW (combinational 2.377 against 2.387 mW), which is
within what a rebuilt layout varies by, and left sign-off 0.81 ns. The flow
keeps the step at 0.9 ns, since the step must not cut into release 1.0's
sign-off margin of 0.767 ns.

Result
------

.. table:: Workload power by group, revision A (mW)

   ============== ======== ================= ================
   group          start    trees (t3)        final flow
                                             (floor 0.9 ns)
   ============== ======== ================= ================
   total          25.808   24.376            24.324
   macros         7.453    7.452             7.453
   registers      9.983    9.819             9.833
   clock network  6.063    4.717             4.661
   combinational  2.308    2.387             2.377
   ============== ======== ================= ================

The last column is sign-off's power, IR and timing groups on the layout of
commit ``4258ab4``: setup slack 0.811 ns at slow and hold slack 0.098 ns at
fast. On that layout the register trees ended about where release 1.0's did
(flow's report: mean 1.94 ns at slow and 0.83 ns at fast, against 1.88 and
0.82 ns). The final layout, built by the same flow after the ready input's
buffer was renamed, ended later (2.17 and 0.92 ns), so the tree's latency
varies by about 0.2 ns from one build to the next. The macros keep their
lead of about 0.77 ns on both. The integration notes give the insertion
delays of the final layout.

Not tried: a hand-built trunk, clock gates moved up the tree (cloning), and
a larger skew limit.
