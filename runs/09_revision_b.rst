Revision B by ECO on the routed layout
======================================

Revision B moves the output stream's 20 pins (``m_axis_*``) from the east
edge to the north edge, west of the PLL keep-out, and tightens the stream
budgets: the depth stream (``s_axis_*``) to 3.76 ns (50% of the core period)
and the output stream to 4.14 ns (55%), in and out. It is built as an ECO on
revision A's signed-off database by ``make revb``, so the clock tree, the
macros, the outline, every other pin and every start cell stay where they
are. The constraints are ``constraints/muslin_dru_revb_func.sdc``, which
reads the functional SDC and gives the two streams their new delays. The
shift SDC is unchanged.

What the ECO does
-----------------

The pins are placed in one group on Metal2, like the south edge's pins, at a
pitch of four tracks (1.92 um). From west to east they are ``tdata[0]`` to
``tdata[15]``, then ``tuser``, ``tlast``, ``tvalid`` and ``tready``, and the
group ends 20 um west of the keep-out (x = 1,720.8 to 1,757.3 um).

Each of the 19 outputs keeps its revision A output buffer (a ``buf_1`` by
the east edge) and gets two new buffers: a ``buf_8`` beside the old one for
the 1.4 mm run round the keep-out, and a ``buf_4`` under the new pin as the
port's own buffer. The input ``m_axis_tready`` gets a ``buf_8`` under its pin,
and its revision A input buffer is resized from ``buf_4`` to ``buf_8`` in
place, because the wire from the new pin back to it and on to its loads is
the longest on the critical path. The depth stream needed nothing, since its
worst slack at the new budget was still 1.26 ns.

Only the fill cells around the new buffers were taken out (266). Every
other cell was locked for the legalizer, and the 60 nets that touch a new or
resized buffer had their wires destroyed and were routed again
(incremental global route, then the detailed router with no violations).
Fill went back in and the supplies were reconnected.

One fix came from the first quick sign-off. The frozen check failed on
placement, because the resized input buffer had moved by 2.4 um:

::

   fail placement: 1 changes: input4950 (was 2032.32 657.72 R180, is 2029.92 657.72 R180)

A flipped cell keeps its far corner when its master changes, so the wider
``buf_8`` grew to the west. The script now sets the cell's place back after
the resize, and it grows over fill to the east instead.

Results
-------

The port slack below is from the flow's own timing on extracted wires, worst
over the slow and fast corners, on revision A's layout and on revision B's,
both against the revision B budgets.

.. table:: Port slack at the revision B budgets (ns)

   ================ ========== ========== ========== ==========
   ports            setup, A   setup, B   hold, A    hold, B
   ================ ========== ========== ========== ==========
   m_axis outputs   +1.809     +1.590     +0.203     +0.353
   m_axis_tready    +0.222     +0.118     +0.182     +0.257
   s_axis inputs    +1.255     +1.255     +0.127     +0.127
   s_axis_tready    +1.839     +1.839     +0.392     +0.392
   ================ ========== ========== ========== ==========

In sign-off the worst setup path is now ``m_axis_tready`` into the enable of
an output-stream clock gate, at +0.084 ns at the slow corner. Revision A's
worst path was +0.767 ns at its own budgets. Most of the loss is the 1.14 ns
that the new input budget takes from this path, and the pin's new place
costs about 0.1 ns more.

.. table:: Cells and nets changed (frozen check)

   ============== ======= ===============
   figure         count   limit
   ============== ======= ===============
   cells added    39      2,000 together
   cells resized  1
   cells moved    0
   cells removed  0
   nets rerouted  60
   ============== ======= ===============

The quick sign-off (logic, timing and layout) then passed every check it
ran, and the whole sign-off passed every check but the record:

::

   PASS  frozen       5 of 5 items passed, 179 s
   PASS  lvs          12 of 12 items passed, 655 s
   PASS  drc          3 of 3 items passed, 1456 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for muslin_dru_revb: run once with --record, and commit it
   figures: bench_mpix_per_s=132.11 ... setup_slack_ns=0.083914 hold_slack_ns=0.10361 ...
   SIGNOFF FAIL muslin_dru_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record had rows for revision A only, so one more whole run of commit
``4a1b504`` went with ``--record``, with a goal of at most 2,000 cells added,
resized or moved:

::

   PASS  frozen       5 of 5 items passed, 150 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: rebuilt, levels, faults, record

DRC, LVS and antennas are clean, the router left no violations, and the
bench, coverage, mutants and gate-level simulation pass.

.. table:: Sign-off slack (ns)

   ====== ========== ========== ========== ========== ========== ==========
   mode   setup slow setup typ  setup fast hold slow  hold typ   hold fast
   ====== ========== ========== ========== ========== ========== ==========
   func   +0.084     +1.272     +1.925     +0.341     +0.197     +0.104
   shift  +18.028    +18.656    +18.980    +0.341     +0.197     +0.104
   ====== ========== ========== ========== ========== ========== ==========

.. table:: Before and after

   ====================== ============ ============
   figure                 revision A   revision B
   ====================== ============ ============
   setup, slow (ns)       +0.767       +0.084
   hold, fast (ns)        +0.104       +0.104
   cell area (um2)        371,148      371,905
   utilization (ours)     53.2%        53.2%
   static IR drop         0.17%        0.17%
   power, workload (mW)   36.0         36.1
   ====================== ============ ============
