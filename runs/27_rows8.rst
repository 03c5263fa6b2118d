Eight-row derivative
====================

The derivative ``muslin_dru_rows8`` is revision A's RTL with a window of
eight rows, two row buffer macros fewer and a die of 2,251 x 1,508 um (the
Muslin-DRU specification, section Eight-row derivative muslin_dru_rows8).
This record covers the level's set-up, the first floorplan and why its
global route failed, the floorplan that routed, the clock tree built to the
new clock-path slew limit, the sign-off run, and the comparison with
revision A.

Slack in the class tables is the flow's own timing at the slow corner with
the kit's cell Liberty (``make rows8-path-classes CLASS_STAGE=STAGE``), as in
the record of the speed grade.

The level
---------

* The RTL reads ``DRU_ROWS``, and ROWS stays 10 without it. Revision A's
  synthesized netlist and every released level's final DEF rebuilt byte for
  byte after the change. The level's settings pass ``DRU_ROWS=8`` to
  synthesis, the equivalence reference and the four-state check, and its
  design description gives it to the sign-off command.
* ``designs/muslin_dru_rows8.json`` names the patched model and testbench,
  which ``make rows8-sources`` makes from ``rows8/model.patch`` and
  ``rows8/tb.patch``. The locked model and testbench are unchanged.
* The constraints are revision A's by mode, with ``set_max_transition
  0.150 -clock_path`` added in both.
* ``flow/muslin_dru/config.mk`` (``LEVEL=rows8``) gives the outline, revision
  A's pin plan and utilization target, and the settings file
  ``flow/muslin_dru/settings_rows8.tcl``.

Synthesis at ROWS = 8 gave 12,664 cells, 294 fewer than revision A's 12,958,
with 9,089 um2 less cell area.

First floorplan
---------------

The first floorplan kept the gap of 40 um that the settings give between
regions, so the row buffer column stood 40 um east of the shift buffer. The
placement met every class (worst +0.749 ns at 52.2%), but global routing
stopped with congestion. The router counted 302 nets that must leave the
lower shift buffer pair's channel (x = 0 to 705.6 um, y = 921.6 to
1,008 um) against 271 tracks, 2,169 tracks over 115% and 1,095 gcell edges
short of free tracks, up to 223% near (748.8, 892.8) um, in the 40 um gap
below the channel's mouth (tools' log excerpts, section Eight-row
derivative). The congestion map of that route showed 1,784 congested gcells
along the gap.

Revision A has the same shift buffer and channels, and routes. Its fifth row
buffer pair sits below the shift buffer and widens the west region to
794.6 um, so its column stands 121.65 um east of the shift buffer. The
eight-row level has no fifth pair, so the column came 81.65 um nearer and
the shift buffer's traffic, which can leave its channels only to the east,
had a third of the room. Of the forward shift's cells, 93 lie in revision
A's gap and 1 in the eight-row level's.

The fix is ``MACRO_COLUMN_GAP_UM = 121.65`` for the level, which sets the
column where revision A's stands (x = 834.6 um). Global routing then
finished with no overflow. The last congestion report lists 680 gcells over
the adjusted capacity, most of them in the lower shift buffer channel and
in the 40 um between the column and the mesh table, and none in the
39.5 um strip between the column and the keep-out (design review, E5).

.. image:: muslin_dru_rows8_congestion.png
   :width: 400

.. table:: Slack by path class, eight rows (ns)

   ================== ========= ============
   class              placement global route
   ================== ========= ============
   sampler select     +1.212    +1.454
   macro outputs      +0.918    +1.205
   AXI4-Lite          +1.935    +2.652
   port paths         +1.322    +1.162
   shift buffer loop  +1.144    +1.054
   line drain         +1.228    +1.228
   sampler other      +1.590    +1.096
   other              +0.930    +0.783
   ================== ========= ============

Hold is not repaired at global route in this level, as in the speed grade,
so the global route's hold of -0.044 ns is before any repair. The first
routed layout met setup by +0.477 ns and hold by +0.100 ns.

Clock slew
----------

The clock slew check (``make rows8-clock-slew``) reads the transition at
every pin of the clock trees, from the clock ports through buffers,
inverters, delay cells and clock gates to the clock pins, in each mode at
each corner, with sign-off's cell Liberty and the flow's extraction, against
the constraints' clock-path limit. The first routed layout, built with
revision A's tree steps, failed it.

.. table:: Largest clock-tree slew at the slow corner (ns, limit 0.150)

   =================================================== ======== ======= =====================================
   tree steps                                          largest  over    where
   =================================================== ======== ======= =====================================
   revision A's                                        0.197    3       a delay gate heading the axi_clk tree
   roots delayed by buffers, drivers sized at 90%      0.156    1       a tree net into a row buffer channel
   drivers sized at 75% before and after the delays    0.193    2       a buffer behind a clock gate, whose
                                                                        load had been sized up
   80%, cells behind a gate kept                       0.149    0       axi_clk tree 0.12 ns early: its
                                                                        buf_1 head was sized after the delay
   80%, delay buffers of size 2 and up                 0.144    0       clkbuf_leaf_118_core_clk/A
   =================================================== ======== ======= =====================================

The delay gates that revision A uses to set the macros' advance and the
axi_clk insertion have outputs of about 0.2 ns at the slow corner, so the
level delays its roots with buffers of size 2 to 16 (eleven on the axi_clk
tree) and sizes up, in up to four rounds before the delays are set and once
more after, every tree driver whose loads exceed 80% of the limit on
placement estimates. A cell behind a clock gate keeps its size, since the
gate has only one. The final layout's largest slews are 0.144, 0.094 and
0.073 ns at the slow, typical and fast corners, in both modes. The macros'
clock advance is 0.77 ns at the slow corner (flow's clock report with
sign-off's Liberty) and the axi_clk registers end 2 ps from the core_clk
registers. The check failed on each of the first four layouts, so it is seen
to fail.

Sign-off
--------

The whole sign-off with ``--record`` of commit ``b7caecd`` in the working
copy placed beside the lock folder ended with SIGNOFF PASS (29 checks
passed, the record check not applicable because the run writes the record)
in 19 minutes. The rows of ``runs/signoff.csv`` come from it.

.. table:: Sign-off of the eight-row derivative

   ============================== ======================= ==========================
   figure                         limit                   result
   ============================== ======================= ==========================
   setup, slow corner             >= 0                    +0.811 ns
   hold, fast corner              >= 0                    +0.102 ns
   static IR drop                 2% per rail             0.12% (1.44 mV)
   die area                       3.34 to 3.45 mm2        3.395 mm2 (2,251 x 1,508 um)
   sustained rate                 131.5 Mpix/s            132.28 Mpix/s
   workload power                 28.8 mW                 24.74 mW
   cells                          26,000                  12,650 synthesized, 19,645
                                                          placed
   DRC, LVS, antennas             clean                   0, clean, 0
   coverage                       90% lines and branches  99.54%, 97.97%
   mutants                        26 of 30, 14 of 20      30 of 30, 18 of 20
   bench time                     40 s                    32.8 s (machine loaded)
   ============================== ======================= ==========================

The two surviving mutants are revision A's 96 and 103. The mesh interpolator
does not depend on ROWS, so the argument for 103 stands as it is. For 96, a
slot written at eight rows is first read again by output row ``g - 3``,
which starts only after the drain of row ``g`` is counted as done; in a
probe of the patched testbench the shortest time from a write to a slot to
the next read of it was 19 cycles. Neither argument is a proof.

The level's own checks passed: the floorplan check (52.8%, outline, pins,
macros, eight chains of 371 to 372 flops, layers, no TopMetal2, 20 spare
groups of 309 cells with the farthest logic 625 um from a group) and its
nine self-test cases, two of them the level's own (a die 4% wider, and two
TopMetal2 straps 0.8 um apart), the scan shift through the eight chains,
the four-state check after reset in the RTL and the netlist, and the clock
slew check. The view check holds the level's models within 38 ps of
sign-off at the slow corner, 22 ps at the typical and 12 ps at the fast one.

Comparison with revision A
--------------------------

``make compare-levels`` gives the figures of revision A and the derivatives
side by side; below are revision A, from its last whole sign-off report of
the same final DEF, and the eight-row derivative, with the fast corner's
clock rows left out.

.. table:: Revision A and the eight-row derivative

   ======================================================  =============================================  =============================================
   Figure                                                  a                                              rows8
   ======================================================  =============================================  =============================================
   Die (um)                                                2370.0 x 1580.0                                2251.0 x 1508.0
   Die area (mm2)                                          3.745                                          3.395
   Core area (mm2)                                         3.659                                          3.314
   Utilization, flow (%)                                   53.3                                           52.8
   Placed cells                                            21053                                          19645
   Cell area (um2)                                         379475                                         361477
   Wire length, Metal1 (mm)                                60.2                                           47.6
   Wire length, Metal2 (mm)                                383.7                                          350.7
   Wire length, Metal3 (mm)                                722.9                                          643.0
   Wire length, Metal4 (mm)                                358.8                                          343.5
   Wire length, Metal5 (mm)                                421.8                                          382.1
   Wire length, total (mm)                                 1947.5                                         1766.9
   Gcells over the adjusted capacity, first global route   896                                            680
   Worst setup slack, func slow (ns)                       0.680                                          0.811
   Worst setup startpoint                                  ``u_sampler.slot_3[1]$_DFF_P_/Q``              ``u_sampler.slot_3[0]$_DFF_P_/Q_N``
   Worst setup endpoint                                    ``u_sampler.smp_depth[6]$_DFF_P_/D``           ``u_sampler.smp_depth[1]$_DFF_P_/D``
   Worst hold slack, func fast (ns)                        0.116                                          0.102
   Worst hold startpoint                                   ``u_sampler.smp_depth[4]$_DFF_P_/Q``           ``s_axis_tuser``
   Worst hold endpoint                                     ``u_stream_out.g_entry[7].word[4]$_DFF_P_/D``  ``u_stream_in.g_entry[1].word[17]$_DFF_P_/D``
   Power, total (mW)                                       25.115                                         24.742
   Power, clock (mW)                                       5.314                                          5.232
   Power, sequential (mW)                                  10.008                                         10.065
   Power, combinational (mW)                               2.341                                          2.202
   Power, macro (mW)                                       7.452                                          7.243
   IR drop (%)                                             0.1435                                         0.1203
   IR drop (mV)                                            1.72                                           1.44
   Insertion delay, core_clk registers, slow (ns)          2.384                                          2.131
   Skew, core_clk registers, slow (ns)                     0.371                                          0.440
   Clock-pin slew, largest, core_clk registers, slow (ns)  0.114                                          0.116
   Insertion delay, axi_clk registers, slow (ns)           2.354                                          2.129
   Skew, axi_clk registers, slow (ns)                      0.022                                          0.046
   Clock-pin slew, largest, axi_clk registers, slow (ns)   0.057                                          0.092
   Insertion delay, macros, slow (ns)                      1.549                                          1.363
   Skew, macros, slow (ns)                                 0.083                                          0.120
   Clock-pin slew, largest, macros, slow (ns)              0.097                                          0.069
   ======================================================  =============================================  =============================================

The derivative has 9% less die, 7% fewer placed cells and 9% less wire.
Its worst setup path is revision A's, the sampler's slot select, with
0.13 ns more slack. Its register tree is 0.25 ns shorter at the slow corner
and its skew 69 ps wider. Its power is 0.37 mW lower, 0.21 mW of it in the
macros.

Testbench
---------

The patched testbench runs at eight rows. The workload's mesh reached four
rows above and below in revision A's tables, which at eight rows would have
given 12,408 reach misses, so its vertical offsets now scale with the reach.
A frame at the end of the collisions run holds whole rows at offsets of
exactly three and four rows up and down, with output stalls that hold the
drain back, and checks every pixel and the exact REACH_MISS count (29,696).
On the ten-row design the same bench fails in the collisions and tables
runs (pixels at four rows sampled where 0 is due). The latency limit stays
seven row times (design review, E3). The worst output row took 5,404
cycles less its allowance, 5.28 row times.
