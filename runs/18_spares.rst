Spare cells in the base of both revisions
=========================================

Release 1.1 had no spare cells, so any change of function after it would
have needed new base masks. The base now carries 22 spare groups, placed by
``flow/muslin_dru/spares.tcl`` after the first global placement, and both
revisions were rebuilt on it and signed off again.

Design
------

The mix of a group, the places and the reason for each are in the
specification (Area and floorplan, Spare cells). In short, every group has two inverters, two
NAND2, two NOR2, an ``a21oi``, an ``o21ai``, two ``mux2``, an ``xor2``, a
``buf_8`` and a tie-low and a tie-high cell, and its flops. The groups
beside the units sit at the median of the unit's registers after the first
global placement, and the spread groups fill the 390 um tiles that have free
rows and no group within 220 um. From the flow's report
(``build/muslin_dru/reports/spares.txt``)::

   spare_axil_regs         1128.00   113.40 axi_clk  4
   spare_window_ctrl       1143.36   275.94 core_clk 2
   spare_line_drain         748.80  1111.32 core_clk 2
   spare_forward_shift      418.56  1028.16 core_clk 2
   spare_sampler           1619.04   748.44 core_clk 2
   spare_stream_in          394.08   446.04 core_clk 2
   spare_stream_out        1692.00   778.68 core_clk 2
   spare_tile_00 ... 14    15 groups, one core_clk flop each

A first try kept the groups out of every channel between facing macros.
That left the forward shift's logic in the shift buffer's channels up to
1,090 um from a group, so only the row buffer's channels are kept free now,
as the specification asks. A 300 um tile gave 29 groups and a reach of
534 um for 2.1% of the cells; the 390 um tile gives 628 um for 1.6%, which
is still well within what a strong spare buffer drives in a cycle, and was
kept.

Count, spread and cost
----------------------

.. table:: Spares in revision A's routed layout

   ========================================= =====================
   item                                      value
   ========================================= =====================
   groups                                    22
   cells                                     339 (1.61% of 21,044)
   area                                      5,371 um2 (1.42%)
   flops on core_clk / axi_clk               27 / 4
   farthest logic cell from a group          628 um (``rebuffer1361``)
   scan chains                               8, of 388 and 389 flops
   power in the spare cells (workload)       0.17 mW
   ========================================= =====================

The floorplan check (``make own-checks``) passes on the routed layout with
the new spare rules, and its seven new self-test cases fail it as they
should. The scan shift simulation runs through every chain, spare flops
included, and the four-state check passes.

Sign-off of revisions A and B on the new base
---------------------------------------------

The whole sign-off of the new revision A ended with 29 checks passed and one
failed, the record check on power, since the figures in the runs record
were still those of release 1.1::

   FAIL  record       14 of 15 items passed, 0 s
   power_mw: 25.115, recorded as 24.588 (within 0.492)

.. table:: Revision A before and after the spares (sign-off)

   =================================== ============ ============
   figure                              release 1.1  spares
   =================================== ============ ============
   cells                               20,726       21,053
   cell area (um2)                     375,517      379,475
   utilization (%)                     53.3         53.4
   setup slack, func slow (ns)         +0.774       +0.680
   hold slack, func fast (ns)          +0.084       +0.116
   workload power (mW)                 24.59        25.11
   clock network power (mW)            4.93         5.31
   register power (mW)                 9.85         10.01
   IR drop (%)                         0.117        0.144
   =================================== ============ ============

About 0.17 mW of the 0.53 mW rise is in the spare cells themselves, mostly
the clock pins of their 31 flops. The rest is the rebuilt clock tree, which
now also clocks the spares (mean register arrival 2.249 ns at the slow
corner in sign-off's timing, against 2.187 ns at release 1.1), and the new
routed repair (Flow timing against sign-off). The hold margin
grew because the routed repair now sees the fast corner's capacitance.
Revision B's figures are in the record of the final sign-off.

The routed repair now works to revision B's stream budgets (55% of the
period on the output stream) with a 0.4 ns setup margin, and revision B's
ECO buffers every weak driver behind ``m_axis_tready`` rather than only the
clock-gate enables. On the first rebuild without these, the flow put
revision B's ready input at -0.166 ns after its ECO, because the output
stage's registers are clocked 0.27 ns before the mean on this tree.
