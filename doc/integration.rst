Muslin-DRU integration notes
============================

Muslin-DRU is delivered as a hard block in four revisions. Revision A has the
output stream on the east edge. Revision B is the same layout with the output
stream's 20 pins moved to the north edge, built by an ECO on revision A, with
tighter stream budgets. Revisions A1 and B1 are revisions A and B with one
more function, CTRL.KEEP_HOLES, which a metal-only change adds on the block's
spare cells. A1 and B1 differ from A and B only in Metal1 to Metal4 and Via1
to Via3, so a chip built with revision A can move to A1 with new masks for
those seven layers alone, and likewise from B to B1. A1 has the pins and
budgets of A, and B1 those of B.

The square derivative ``muslin_dru_square`` is revision A's netlist in a
square outline, for a chip that gives the unit a square slot, with the
depth input on the north edge, the output stream on the south edge and the
AXI4-Lite port, clocks, resets and scan on the west edge. It has revision
A's function, registers and budgets, and its own section below.

The speed grade ``muslin_dru_fast`` is revision A at 150 MHz: the same RTL,
outline, keep-out, pins and macros, laid out again at the shorter period,
so that a chip can take either grade in the same slot. Its budgets are the
same shares of the shorter period, and it has its own section below.

The eight-row derivative ``muslin_dru_rows8`` is revision A with a window of
eight rows, a vertical reach of three rows, two row buffer macros fewer and
a smaller outline, with revision A's pin sides, budgets and registers. Its
own section below gives its outline, pins and clocks.

These notes are written for the chip's physical designer and cover all seven.
Ports and registers are given in the Muslin-DRU interface specification, and
the figures below come from the whole sign-off runs of release 1.2 (the
square derivative's from its run of release 1.3, the speed grade's from its
record run, the eight-row derivative's from its whole sign-off with
``--record`` of commit ``b7caecd``) unless a sentence names another source.

Outline and keep-out
--------------------

Revisions A, B, A1 and B1 have the same outline. Coordinates are in micrometres
from the die's lower-left corner.

.. table:: Outline

   ======================= ======================================
   item                    value
   ======================= ======================================
   die                     (0, 0) to (2370, 1580)
   core                    (10.08, 11.34) to (2359.68, 1568.70)
   PLL keep-out            (1777.5, 1053.335) to (2370, 1580)
   signal routing          Metal1 to Metal5
   supply pins             TopMetal1 straps
   left to the chip        TopMetal2, and the keep-out on every layer
   ======================= ======================================

The keep-out holds no cell, signal wire or supply shape of the block, on any
layer. The block draws no TopMetal2, so the chip can run its own grid and
signals over the whole block.

Pins
----

Every signal pin is 0.2 um wide and sits on the die edge. Pins on the west
and east edges are on Metal3, and pins on the south and north edges on
Metal2.

.. table:: Signal pins

   =========================== ======= ======= ====================================
   pins                        edge    layer   position (um)
   =========================== ======= ======= ====================================
   ``s_axis_*`` (20)           west    Metal3  y = 690.06 to 706.02
   ``m_axis_*`` (20), A, A1    east    Metal3  y = 906.78 to 1032.78
   ``m_axis_*`` (20), B, B1    north   Metal2  x = 1720.80 to 1757.28
   ``s_axil_*`` (106)          south   Metal2  x = 1205.28 to 1744.80
   ``core_clk``, ``axi_clk``   south   Metal2  x = 1170.72 and 1181.28
   ``core_rst_n``              south   Metal2  x = 1149.60
   ``axi_rst_n``               south   Metal2  x = 1164.96
   ``scan_*`` (17)             south   Metal2  x = 785.76 to 1104.48
   =========================== ======= ======= ====================================

In revision B the output stream's pins stand four tracks (1.92 um) apart, in
the order ``m_axis_tdata[0]`` to ``[15]``, ``tuser``, ``tlast``, ``tvalid``
and ``tready`` from west to east, and the group ends 20 um west of the
keep-out. Every other pin of revision B is exactly where revision A has it,
which the project's floorplan check holds. The pins of A1 and B1 are those of
A and B, which sign-off's frozen check holds.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um
wide at a pitch of 75.6 um, over the whole core except the keep-out. The chip
joins them from TopMetal2. Below them the block has Metal1 rails on every
row, and Metal5 straps across each SRAM tie the macros' Metal4 supply columns
to TopMetal1.

The specification allows the block a static drop of 2% on each of ``VDD`` and
``VSS`` at the workload's power. Sign-off of release 2.0 measured 0.12%
(1.41 mV) at 25.2 mW for revision A, so the block uses about a sixteenth of
that share, and the chip's grid and package may take the rest of the chip's
IR limit less 0.12%. Revisions B, A1 and B1 gave the same drop at 25.2 and 25.3 mW. Release 1.5 gave 0.14% at 25.1 mW, release 1.1
took 24.6 mW and 0.12%, and release 1.0 36.0 mW and 0.17%.
The analysis feeds every TopMetal1 strap along its whole length, as a
TopMetal2 grid that crosses every strap does. A chip grid that touches the
straps at a coarser pitch will see a larger drop inside the block, and the
chip's own analysis should then include the block's grid, which the hand-off
GDS and DEF contain.

Clocks
------

``core_clk`` runs at 133 MHz (7.518 ns) and ``axi_clk`` at half of it, and
at 150 MHz (6.667 ns) in the speed grade (section Speed grade). The
chip divides ``axi_clk`` from the source of ``core_clk``, so that every rising
edge of ``axi_clk`` falls on a rising edge of ``core_clk``. The block times
every path between the two clocks as synchronous.

The skew between the ``core_clk`` and ``axi_clk`` pins must stay within
100 ps at every corner, in either direction. The block's SDC adds exactly this
amount to the uncertainty of the paths between the two clocks, for setup and
for hold, on top of the specification's 0.23 ns and 50 ps. A larger skew can
break hold on those paths inside the block, which the timing model does not
show, and can let the core misread the phase of ``axi_clk``.

Each clock has one tree inside the block, and the 29 spare flops hang on it
like any register, 25 on ``core_clk`` and 4 on ``axi_clk``. The insertion
delay from the pins to the registers of revision A is given below.

.. table:: Clock insertion delay from the pins (ns)

   ========= =========================== =========================== ===========================
   clock     slow                        typical                     fast
   ========= =========================== =========================== ===========================
   core_clk  1.800 to 2.067, mean 1.942  1.137 to 1.288, mean 1.216  0.732 to 0.868, mean 0.801
   axi_clk   1.987 to 2.056, mean 2.012  1.237 to 1.263, mean 1.253  0.822 to 0.841, mean 0.833
   ========= =========================== =========================== ===========================

The table counts the 2,987 ``core_clk`` and 131 ``axi_clk`` register clock
pins, the spare flops and the lockup latch included and the SRAMs left out,
in sign-off's timing of revision A at each corner (whole sign-off of release
2.0). The means are the mean
register arrivals that sign-off reports. The earliest ``core_clk`` pins are
the disparity converter's, and the latest ``axi_clk`` pin is the lockup
latch.

The tree of release 2.0 was built again from the changed netlist, and its
registers end 0.31 ns sooner at the slow corner than release 1.5's (mean
2.249 ns over 2,975 pins). Release 1.1's mean was 2.187 ns and release 1.0's
1.879 ns. The register trees are built from smaller buffers and without
timing the data paths, to save power, so the insertion delay of a rebuilt
block can differ by a few tenths of a nanosecond.

Revision B's ECO touched no clock-tree cell, which sign-off's frozen check
holds, and every figure of the table is the same in revision B.

Revisions A1 and B1 have the trees of A and B. Sign-off's frozen check finds
no change to their clock-tree cells or to any wire from Via4 up, and no clock
net is among the nets that the metal-only change adds or reroutes. The new
wires run beside the tree's nets, however, and add to their capacitance, so
some register pins arrive somewhat later. In revision A1 the ``core_clk``
pins arrive up to 8 ps later than in revision A at the slow corner, 5 ps at
the typical and 3 ps at the fast corner, and the ``axi_clk`` pins up to
3 ps later. In revision B1 against revision B they arrive up to 8, 5 and 3 ps later and the ``axi_clk`` pins move by less than 1 ps. The means of the insertion delay table move by 1 ps at
most.

The timing models of each revision include its own tree.

The SRAM clocks are built to arrive about 0.8 ns ahead of the registers at the
slow corner, which gives the SRAM read path its time. Sign-off's endpoint
tables do not give the SRAM clock pins, so these come from the flow's clock
report of revision A's final layout (``make clock-report``: sign-off's cell
Liberty, the flow's extraction and the constraints' derates, one corner a
session), whose arrivals lie about 0.1 ns later than sign-off's. In that
report the 20 SRAM clock pins arrive at 1.140 to 1.256 ns at the slow corner
(mean 1.190 ns), 0.86 ns ahead of the registers' mean of 2.050 ns in the same
report, and at 0.466 to 0.555 ns at the fast corner (mean 0.490 ns), 0.35 ns
ahead of 0.843 ns.

Sign-off's fast-corner timing of revision A gives the SRAM inputs at least
0.127 ns of hold (``A_DIN[30]`` of row buffer slot 3's SRAM, from
``u_line_drain.rb_write_data[30]``). The block's worst hold slack is 0.112 ns,
on the scan input of the input buffer's ``u_stream_in.g_entry[1].word[6]``
from ``u_stream_in.g_entry[0].word[6]``. Revision B has the same two
figures. In revisions A1 and B1 the metal-only change's routing moved the
wire of ``rb_write_data[30]``, and that SRAM input keeps 0.097 and 0.095 ns
of hold, which is their worst hold slack.

In mode ``shift`` both ports carry the 25 MHz shift clock in phase.

Resets
------

Each reset is synchronized inside the block on its own clock by two flops
and may be driven from any flop of that clock's domain. Both clocks must run
while either reset is low, and each reset must stay low for at least 4
``axi_clk`` cycles (8 ``core_clk`` cycles). The resets may be applied in
either order or together. A core reset alone keeps the registers and tables,
and an AXI reset alone keeps the frame in progress, as the interface
specification describes.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers (the
insertion delay table under Clocks), with each input driven by
``sg13g2_buf_4`` and each output loaded with 20 fF. The Liberty models include
the clock trees, so the chip times the ports from the clock pins.

.. table:: Port budgets, mode ``func``, input and output

   ============== ========= ================= =================
   ports          clock     revisions A, A1   revisions B, B1
   ============== ========= ================= =================
   ``s_axis_*``   core_clk  3.0 ns            3.76 ns
   ``m_axis_*``   core_clk  3.0 ns            4.14 ns
   ``s_axil_*``   axi_clk   6.8 ns            6.8 ns
   resets, scan   own clock 40% of period     40% of period
   ============== ========= ================= =================

Every stream output is driven from a register, and the stream data inputs go
straight into one. ``s_axis_tvalid`` and ``m_axis_tready`` pass a few gates
on their way to clock-gate enables and the buffer pointers. The table gives the port with the least setup margin, at the slow corner, and
the one with the least hold margin, at the fast corner, in sign-off's timing
of each revision.

.. table:: Least port slack in sign-off (ns)

   ========= ================================= =================================
   revision  setup, slow corner                hold, fast corner
   ========= ================================= =================================
   A         ``m_axis_tready``, +1.655         ``s_axil_awaddr[10]``, +0.139
   B         ``m_axis_tready``, +0.461         ``s_axil_awaddr[10]``, +0.139
   A1        ``m_axis_tready``, +1.653         ``s_axil_awaddr[10]``, +0.138
   B1        ``m_axis_tready``, +0.459         ``s_axil_awaddr[10]``, +0.139
   ========= ================================= =================================

In revision B, ``m_axis_tready`` has the least margin of any port, +0.461 ns
against its 4.14 ns budget, on its path to the clock gate of the output
stage's first FIFO entry. The flow's timing at the end of revision B's ECO
puts it at +0.301 ns, because the flow reads the slower cell Liberty.
The stream and AXI4-Lite port slacks of revisions A1 and B1 are within
2 ps of those of A and B.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 4 hold
390 flops and chains 5 to 7 hold 389 each, 29 spare flops among them, and
chain 0 has one lockup latch where it passes from ``axi_clk`` to
``core_clk`` flops. ``scan_en`` enables shifting, opens every clock gate and
holds the synchronized resets inactive. The shift clock is 25 MHz on both
clock pins in phase, with 40% of its period for the scan ports. Outside test
``scan_en`` must be tied low.

An unused spare flop has its D input tied low, so it captures 0. In
revisions A1 and B1 the five spare flops that the metal-only change takes
keep their places on the chains, and the chains are the same in all four
revisions.

Spare cells
-----------

The base layers of every revision carry 309 spare cells in 20 groups (1.5% of
revision A's placed cells), so that a later change of function can be made in
the metal layers. Each group has two inverters, two NAND2, two NOR2, an
``a21oi``, an ``o21ai``, two ``mux2``, an ``xor2``, a ``buf_8``, a tie-low
and a tie-high cell, and one, two or four scan flops (``sg13g2_sdfrbp_1``).

.. table:: Spare groups, with the place of each group's first cell (um)

   ================================== ================= ======================
   group                              place             flops
   ================================== ================= ======================
   ``spare_axil_regs``                1128.5, 124.7     4 on ``axi_clk``
   ``spare_window_ctrl``              1153.9, 279.7     2 on ``core_clk``
   ``spare_line_drain``               740.2, 1115.1     2 on ``core_clk``
   ``spare_forward_shift``            449.8, 1024.4     2 on ``core_clk``
   ``spare_sampler``                  1619.0, 748.4     2 on ``core_clk``
   ``spare_stream_in``                483.8, 419.6      2 on ``core_clk``
   ``spare_stream_out``               1689.1, 767.3     2 on ``core_clk``
   ``spare_tile_00`` to ``_12``       one per 390 um    1 each on ``core_clk``
                                      tile with room
   ================================== ================= ======================

The first seven groups sit beside the units whose registers a change is most
likely to touch, and the tile groups spread over the rest of the core, so
that every logic cell lies within 630 um of a group. No spare lies in the PLL
keep-out.

The spares are ordinary cells of the netlists, the DEF and the GDS, named
after their group, index and cell (for example ``spare_axil_regs_15_buf_8``),
so the chip's LVS and power analysis include them. Their inputs are tied to
the group's tie cells, the flops' resets are held high, and their outputs are
left open. The spare flops are clocked from the tree and lie on the scan
chains as described above. An earlier power analysis gave the spares
0.17 mW at the workload, and release 2.0's were not measured apart.

Revisions A1 and B1 use 39 of the spares, five of them flops, from the
groups ``spare_axil_regs``, ``spare_stream_in``, ``spare_line_drain``,
``spare_tile_01`` and ``spare_tile_02``. Six of them only load the long new
nets in the two tile groups, inputs tied to those nets and outputs open, to
keep the nets within the antenna rule. The other 270, 24 of them flops,
are still free in A1 and B1 for a later metal-only change, and all 309 are
free in A and B.

Square derivative
-----------------

The square derivative has revision A's netlist, ports, registers, budgets,
scan chains and spare-cell mix in a square die of a tenth less area. Its
macros stand in two columns along the west and east edges, with the logic
in a spine between them and in the south, so the data flow runs from the
north edge to the south edge (the Muslin-DRU specification, section Square
derivative).

.. table:: Outline of the square derivative

   ======================= ======================================
   item                    value
   ======================= ======================================
   die                     (0, 0) to (1835, 1835)
   core                    (10.08, 11.34) to (1824.96, 1821.96)
   PLL keep-out            (1242.5, 1308.335) to (1835, 1835)
   utilization             59.9% of the core less the keep-out
   signal routing          Metal1 to Metal5
   supply pins             TopMetal1 straps
   left to the chip        TopMetal2, and the keep-out on every layer
   ======================= ======================================

.. table:: Signal pins of the square derivative

   =========================== ======= ======= ====================================
   pins                        edge    layer   position (um)
   =========================== ======= ======= ====================================
   ``s_axis_*`` (20)           north   Metal2  x = 754.08 to 772.32
   ``m_axis_*`` (20)           south   Metal2  x = 958.56 to 976.80
   ``s_axil_*`` (106)          west    Metal3  y = 30.66 to 229.74
   ``core_clk``, ``axi_clk``   west    Metal3  y = 249.90 and 249.06
   ``core_rst_n``              west    Metal3  y = 274.26
   ``axi_rst_n``               west    Metal3  y = 255.78
   ``scan_*`` (17)             west    Metal3  y = 280.14 to 419.58
   =========================== ======= ======= ====================================

The pin tables come from each level's final DEF (``scripts/pin_table.py``).
The clock pins lie in the block's south-west corner, the corner farthest
from the PLL, 1,243 um west and 1,058 um south of the keep-out's south-west
corner, and the chip's clock route must reach them there. The skew between
the two clock pins must stay within 100 ps, as for the other levels.

The grid is that of the other levels: TopMetal1 straps of 2.2 um at 75.6 um
over the core but the keep-out, with the straps under the keep-out's columns
ending at its south edge. Sign-off of release 2.0 measured a static drop of
0.12% (1.48 mV) at 24.74 mW of workload power, with every strap fed along its
length.

.. table:: Clock insertion delay of the square derivative (ns)

   ========= =========================== =========================== ===========================
   clock     slow                        typical                     fast
   ========= =========================== =========================== ===========================
   core_clk  1.820 to 2.033, mean 1.934  1.142 to 1.290, mean 1.212  0.746 to 0.863, mean 0.799
   axi_clk   1.897 to 1.946, mean 1.932  1.166 to 1.200, mean 1.190  0.765 to 0.789, mean 0.779
   ========= =========================== =========================== ===========================

The table counts 2,985 ``core_clk`` and 131 ``axi_clk`` register clock pins
(spare flops and the lockup latch included, SRAMs left out) in sign-off's
timing at each corner (whole sign-off of release 2.0). The trees end about
as early as revision A's (mean 1.934 against 1.942 ns at the slow corner) in
a die of a tenth less area, so the review's estimate of trees a fifth
longer (design review, Q6) did not hold. The SRAM clocks arrive 0.81 ns
ahead of the registers at the slow corner and 0.31 ns at the fast one (the
flow's clock report with sign-off's cell Liberty and the flow's extraction),
and the SRAM inputs keep at least 0.131 ns of hold at the fast corner in
sign-off's timing (``B_DIN[31]`` of the shift buffer's ``u_line0_ram0``). The
block's worst hold slack is 0.110 ns, on the scan data input of
``u_stream_in.g_entry[1].word[16]``, and its worst setup slack 0.726 ns, in
the sampler.

The square derivative carries 279 spare cells in 18 groups: the seven
groups beside units, nine tile groups and two more where logic lay over
650 um from every group after the tiles (``spare_reach_00`` and
``spare_reach_01``), with 23 flops on ``core_clk`` and 4 on ``axi_clk``. Every
logic cell lies within 655 um of a group.

The least port slack in sign-off is +1.406 ns for setup at the slow corner
(``s_axis_tvalid``) and +0.118 ns for hold at the fast corner
(``s_axil_awaddr[10]``), against revision A's 3.0, 3.0 and 6.8 ns budgets.
The timing models, abstract, netlists, parasitics and GDS are in the
hand-off folder ``muslin_dru_square``, and the view check holds its models
within 37 ps of sign-off at the slow corner, 20 ps at the typical and 11 ps
at the fast one.

Speed grade
-----------

The speed grade has revision A's RTL, ports, registers, outline, keep-out,
pin plan, macro arrangement, grid and scan chains, so every table of
revision A under Outline and keep-out, Pins and Power holds for it. Its
netlist is synthesized and laid out anew at 6.667 ns, so its cells, its
clock trees and its spare groups are its own (the Muslin-DRU specification,
section Speed grade muslin_dru_fast).

.. table:: Clocks and budgets of the speed grade, mode ``func``

   =========================== =================== ===================
   item                        revision A          speed grade
   =========================== =================== ===================
   ``core_clk``                7.518 ns (133 MHz)  6.667 ns (150 MHz)
   ``axi_clk``                 15.036 ns           13.334 ns
   ``s_axis_*``, ``m_axis_*``  3.0 ns              2.667 ns
   ``s_axil_*``                6.8 ns              6.001 ns
   resets, scan                40% of the period   40% of the period
   =========================== =================== ===================

The clock pins, their 100 ps skew limit between the two and mode ``shift``
at 25 MHz are as for revision A.

.. table:: Clock insertion delay of the speed grade (ns)

   ========= =========================== =========================== ===========================
   clock     slow                        typical                     fast
   ========= =========================== =========================== ===========================
   core_clk  1.667 to 2.025, mean 1.822  1.038 to 1.290, mean 1.151  0.686 to 0.870, mean 0.773
   axi_clk   1.906 to 1.990, mean 1.945  1.178 to 1.236, mean 1.214  0.782 to 0.814, mean 0.802
   ========= =========================== =========================== ===========================

The table counts 2,986 ``core_clk`` and 131 ``axi_clk`` register clock
pins (spare flops and the lockup latch included, SRAMs left out) in
sign-off's timing at each corner (whole sign-off of release 2.0). The SRAM
clocks arrive 0.66 ns ahead of the registers at the slow corner, and the
largest clock-pin slew there is 0.101 ns (the flow's clock report with
sign-off's cell Liberty and the flow's extraction). The SRAM inputs keep at
least 0.122 ns of hold at the fast corner in sign-off's timing.

The least port slack in sign-off is +0.859 ns for setup at the slow corner
(``m_axis_tready``, into the output stage's count) and +0.132 ns for hold at
the fast corner (``s_axil_awaddr[8]``). The block's worst setup slack is
+0.517 ns, from a shift buffer SRAM into its capture register, and its worst
hold slack +0.111 ns. Sign-off measured a static drop of 0.11% (1.38 mV) at
28.63 mW of workload power, against revision A's 25.20 mW at 133 MHz, with
every strap fed along its length. The speed grade carries 294 spare cells
in 19 groups, with 24 flops on ``core_clk`` and 4 on ``axi_clk``: the seven
groups beside units and 12 tile groups, which follow its own placement.

The timing models, abstract, netlists, parasitics and GDS are in the
hand-off folder ``muslin_dru_fast``, and the view check holds its models
within 43 ps of sign-off at the slow corner, 25 ps at the typical and 14 ps
at the fast one.

Eight-row derivative
--------------------

The eight-row derivative has revision A's ports, registers, budgets, pin
sides and scan chains, with ROWS = 8: output pixels whose source lies more
than three rows above or below count in ``REACH_MISS``, where revision A
samples up to four. Its die is 114 um narrower and 76 um lower than
revision A's, 3:2 as revision A's, with the keep-out of the same size in the north-east corner
(the Muslin-DRU specification, section Eight-row derivative
muslin_dru_rows8).

.. table:: Outline of the eight-row derivative

   ======================= ======================================
   item                    value
   ======================= ======================================
   die                     (0, 0) to (2256, 1504)
   core                    (10.08, 11.34) to (2245.92, 1493.1)
   PLL keep-out            (1663.5, 977.335) to (2256, 1504)
   utilization             52.9% of the core less the keep-out
   signal routing          Metal1 to Metal5
   supply pins             TopMetal1 straps
   left to the chip        TopMetal2, and the keep-out on every layer
   ======================= ======================================

.. table:: Signal pins of the eight-row derivative

   =========================== ======= ======= ====================================
   pins                        edge    layer   position (um)
   =========================== ======= ======= ====================================
   ``s_axis_*`` (20)           west    Metal3  y = 652.26 to 668.22
   ``m_axis_*`` (20)           east    Metal3  y = 717.78 to 786.66
   ``s_axil_*`` (106)          south   Metal2  x = 1148.64 to 1687.20
   ``core_clk``, ``axi_clk``   south   Metal2  x = 1113.12 and 1114.08
   ``core_rst_n``              south   Metal2  x = 1064.16
   ``axi_rst_n``               south   Metal2  x = 1107.36
   ``scan_*`` (17)             south   Metal2  x = 728.16 to 1047.84
   =========================== ======= ======= ====================================

The grid is revision A's, and sign-off of release 2.0 measured a static drop
of 0.09% (1.12 mV) at 25.13 mW of workload power, with every strap fed along
its length. The constraints limit the transition on every clock path to
0.150 ns at every corner, and the trees were built to it: the largest
transition at any tree pin is 0.146 ns at the slow corner, 0.089 ns at the
typical and 0.059 ns at the fast one (the level's clock slew check).

.. table:: Clock insertion delay of the eight-row derivative (ns)

   ========= =========================== =========================== ===========================
   clock     slow                        typical                     fast
   ========= =========================== =========================== ===========================
   core_clk  1.979 to 2.447, mean 2.269  1.254 to 1.520, mean 1.429  0.854 to 1.017, mean 0.963
   axi_clk   2.101 to 2.403, mean 2.390  1.333 to 1.493, mean 1.481  0.885 to 1.008, mean 0.996
   ========= =========================== =========================== ===========================

The table counts 2,852 ``core_clk`` and 131 ``axi_clk`` register clock pins
(spare flops and the lockup latch included, SRAMs left out) in sign-off's
timing at each corner (whole sign-off of release 2.0). The trees end 0.25 ns
later than release 1.5's at the slow corner, and their drivers are now sized
for 70% of the slew limit instead of 80%. The SRAM clocks
arrive 0.80 ns ahead of the registers at the slow corner and 0.34 ns at the
fast one (the flow's clock report with sign-off's cell Liberty and the
flow's extraction), and the SRAM inputs keep at least 0.130 ns of hold at
the fast corner in sign-off's timing (``A_DIN[6]`` of row buffer slot 3).
The block's worst hold slack is 0.111 ns, on the scan data input of
``u_window_ctrl.out_read[1]``, and its worst setup slack 0.844 ns, in the
sampler.

The derivative carries 294 spare cells in 19 groups from its own
placement, with 24 flops on ``core_clk`` and 4 on ``axi_clk``. Every logic
cell lies within 625 um of a group. The timing models, abstract, netlists,
parasitics and GDS are in the hand-off folder ``muslin_dru_rows8``, and the
view check holds its models within 37 ps of sign-off at the slow corner, 23 ps at
the typical and 14 ps at the fast one.

Hand-off folders
----------------

``make handoff`` builds one folder for each level under ``build/handoff``
(``muslin_dru_a``, ``muslin_dru_b``, ``muslin_dru_a1``, ``muslin_dru_b1``,
``muslin_dru_square``, ``muslin_dru_fast`` and ``muslin_dru_rows8``) from the
routed databases and
the last whole sign-off
runs. It stops at a level whose sign-off report is not a whole run of that
level's final layout. Nothing in the folders is committed.

.. table:: Files of a hand-off folder

   ================================== ===================================================
   file                               contents
   ================================== ===================================================
   ``muslin_dru.gds``                 layout with the SRAM and cell layouts merged in
   ``muslin_dru.def``                 routed layout, for the chip's own extraction
   ``muslin_dru.lef``                 abstract with pins, obstructions and antenna data
   ``muslin_dru_slow.lib``            timing model at the slow corner (1.08 V, 125 C)
   ``muslin_dru_typ.lib``             timing model at the typical corner (1.2 V, 25 C)
   ``muslin_dru_fast.lib``            timing model at the fast corner (1.32 V, -40 C)
   ``muslin_dru_*.spef``              parasitics of each corner, from the extraction
                                      that made that corner's model
   ``muslin_dru.v``                   final netlist
   ``muslin_dru.pg.v``                final netlist with supply connections, for LVS
   ``muslin_dru_func.sdc``            mode ``func`` with the port budgets resolved to
                                      a reference register (own budgets in B and B1)
   ``muslin_dru_shift.sdc``           mode ``shift``, resolved the same way
   ``signoff/report.json``            verdict and figures of the whole sign-off run
   ``signoff/timing/``                path reports and endpoint tables by mode and corner
   ``signoff/ir/``                    voltage and current of every grid node, by rail
   ================================== ===================================================

Each timing model is written in a session of its own corner, from the func
constraints without the ports' driving cell, which would otherwise be counted
into every arc. It is timed as sign-off times the layout: with the cell
Liberty of the flow's IHP platform, the technology LEF's via resistance, and
the kit's nominal extraction with its capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one. The SPEF of each corner carries that scale
in its capacitance unit (``*C_UNIT 1.12 PF`` at the slow corner).

``make check-views`` times each model in a wrapper under the same budgets
and compares the setup and hold slack of every stream and AXI4-Lite port
with the port slack that sign-off reports for the same layout and corner.
Of the 292 slacks of each revision and corner, 241 to 243 are compared
exactly. The others are inputs whose worst path sign-off reports only at
an endpoint shared with another port, and those are held between bounds.
In the whole sign-off of release 2.0 the worst difference is 43 ps at the
slow corner (``m_axis_tvalid`` setup, the speed grade) and 39 ps at
revision B (``m_axis_tdata[6]`` setup), 25 ps at the typical and 15 ps at
the fast corner. Revisions A1 and B1 were checked on the layouts of that
run, before their metal-only change was mended, and not on the mended
ones; their differences matched those of A and B there. The check allows 70 ps, set from that gap with room for a new
layout (75 ps at release 1.1, 50 ps at release 1.0). The same target holds every pin of each LEF, the two
supplies included, to the pin shapes of the DEF and the GDS.

Not checked
-----------

The kit's density rules were not run, because the block is delivered
unfilled (it has filler cells in its rows but no metal or active fill), and
fill and density belong to the chip, which fills across the block's edges. The drop figure
assumes a feed on every TopMetal1 strap, as described under Power. Timing of
the ports against the chip's real drivers and loads is the chip's, since the
budgets assume a ``sg13g2_buf_4`` driver and 20 fF.

The spare gates have no timed path until a change connects them, so the
timing of a later change on the spares is known only from that change's own
sign-off.
