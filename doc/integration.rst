Muslin-DRU integration notes
============================

Muslin-DRU is delivered as a hard block in two revisions. Revision A has the
output stream on the east edge. Revision B is the same layout with the output
stream's 20 pins moved to the north edge, built by an ECO on revision A, with
tighter stream budgets. These notes are written for the chip's physical
designer and cover both. Ports and registers are given in the Muslin-DRU
interface specification, and the figures below come from the whole sign-off
runs named in the README.

Outline and keep-out
--------------------

Both revisions have the same outline. Coordinates are in micrometres from the
die's lower-left corner.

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
   ``m_axis_*`` (20), rev. A   east    Metal3  y = 793.38 to 851.34
   ``m_axis_*`` (20), rev. B   north   Metal2  x = 1720.80 to 1757.28
   ``s_axil_*`` (106)          south   Metal2  x = 1205.28 to 1744.80
   ``core_clk``, ``axi_clk``   south   Metal2  x = 1171.68 and 1170.72
   ``core_rst_n``              south   Metal2  x = 1133.28
   ``axi_rst_n``               south   Metal2  x = 1115.04
   ``scan_*`` (17)             south   Metal2  x = 785.76 to 1104.48
   =========================== ======= ======= ====================================

In revision B the output stream's pins stand four tracks (1.92 um) apart, in
the order ``m_axis_tdata[0]`` to ``[15]``, ``tuser``, ``tlast``, ``tvalid``
and ``tready`` from west to east, and the group ends 20 um west of the
keep-out. Every other pin of revision B is exactly where revision A has it,
which the project's floorplan check holds.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um
wide at a pitch of 75.6 um, over the whole core except the keep-out. The chip
joins them from TopMetal2. Below them the block has Metal1 rails on every
row, and Metal5 straps across each SRAM tie the macros' Metal4 supply columns
to TopMetal1.

The specification allows the block a static drop of 2% on each of ``VDD``
and ``VSS`` at the workload's power. Sign-off measured 0.12% (1.4 mV) at
24.6 mW for revision A (release 1.1), so the block uses about a sixteenth of
that share, and the chip's grid and package may take the rest of the chip's
IR limit less 0.12%. Release 1.0 took 36.0 mW and 0.17%.
The analysis feeds every TopMetal1 strap along its whole length, as a
TopMetal2 grid that crosses every strap does. A chip grid that touches the
straps at a coarser pitch will see a larger drop inside the block, and the
chip's own analysis should then include the block's grid, which the hand-off
GDS and DEF contain.

Clocks
------

``core_clk`` runs at 133 MHz (7.518 ns) and ``axi_clk`` at half of it. The
chip divides ``axi_clk`` from the source of ``core_clk``, so that every rising
edge of ``axi_clk`` falls on a rising edge of ``core_clk``. The block times
every path between the two clocks as synchronous.

The skew between the ``core_clk`` and ``axi_clk`` pins must stay within
100 ps at every corner, in either direction. The block's SDC adds exactly this
amount to the uncertainty of the paths between the two clocks, for setup and
for hold, on top of the specification's 0.23 ns and 50 ps. A larger skew can
break hold on those paths inside the block, which the timing model does not
show, and can let the core misread the phase of ``axi_clk``.

Each clock has one tree inside the block. The insertion delay from the pin to
the registers, and the skew between them, are the same in both revisions,
since the ECO touched no clock-tree cell.

.. table:: Clock insertion delay from the pins (ns)

   ========= =========================== =========================== ===========================
   clock     slow                        typical                     fast
   ========= =========================== =========================== ===========================
   core_clk  2.057 to 2.308, mean 2.187  1.255 to 1.429, mean 1.346  0.795 to 0.944, mean 0.865
   axi_clk   2.175 to 2.217, mean 2.189  1.359 to 1.384, mean 1.367  0.902 to 0.917, mean 0.908
   ========= =========================== =========================== ===========================

The table counts the 2,948 ``core_clk`` and 127 ``axi_clk`` register clock
pins, without the SRAMs, in sign-off's timing of release 1.1. The register
trees of release 1.1 end about 0.3 ns later at the slow corner than release
1.0's (mean 1.879 ns). They are built from smaller buffers and without timing
the data paths, to save power, and an earlier layout of the same flow ended
about 0.25 ns sooner, so the insertion delay of a rebuilt block can differ
by that much. The SRAM clocks are built to arrive about 0.8 ns
ahead of the registers at the slow corner, which gives the SRAM read path its
time. In the flow's final timing report of the signed-off layout (``make
final``, extracted wires, one corner a session), the SRAM clock pins arrive
at 1.358 to 1.427 ns at the slow corner (mean 1.399 ns), 0.77 ns ahead of the
registers' mean, and at 0.581 to 0.640 ns at the fast corner (mean 0.598 ns),
0.33 ns ahead. Sign-off's fast-corner timing of revision A gives the SRAM
inputs at least 0.084 ns of hold (``A_MEN`` of the reciprocal table, from
its lookup register), which is also the block's worst hold slack.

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
table above), with each input driven by ``sg13g2_buf_4`` and each output
loaded with 20 fF. The Liberty models include the clock trees, so the chip
times the ports from the clock pins.

.. table:: Port budgets, mode ``func``, input and output

   ============== ========= ================= =================
   ports          clock     revision A        revision B
   ============== ========= ================= =================
   ``s_axis_*``   core_clk  3.0 ns            3.76 ns
   ``m_axis_*``   core_clk  3.0 ns            4.14 ns
   ``s_axil_*``   axi_clk   6.8 ns            6.8 ns
   resets, scan   own clock 40% of period     40% of period
   ============== ========= ================= =================

Every stream port is driven from a register or goes straight into one. In
revision B, ``m_axis_tready`` has the least margin of any port, +0.23 ns at
the slow corner against its 4.14 ns budget.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
382 flops and chain 7 holds 381, and chain 0 has one lockup latch where it
passes from ``axi_clk`` to ``core_clk`` flops. ``scan_en`` enables shifting,
opens every clock gate and holds the synchronized resets inactive. The shift
clock is 25 MHz on both clock pins in phase, with 40% of its period for the
scan ports. Outside test ``scan_en`` must be tied low.

Hand-off folders
----------------

``make handoff`` builds one folder for each revision under
``build/handoff`` (``muslin_dru_a`` and ``muslin_dru_b``) from the routed
databases and the last whole sign-off runs. Nothing in them is committed.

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
                                      a reference register (revision B's own budgets)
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
Of the 292 slacks of each revision and corner, about 242 are compared
exactly. The others are inputs whose worst path sign-off reports only at
an endpoint shared with another port, and those are held between bounds.
The worst difference is 56 ps at the slow corner (``m_axis_tdata[0]`` setup,
revision B), 36 ps at the typical and 23 ps at the fast corner, with the
model on the pessimistic side for setup. The check allows 75 ps (50 ps at
release 1.0, whose shorter register trees put the two at most 42 ps apart). The same target holds every pin of each LEF, the two
supplies included, to the pin shapes of the DEF and the GDS.

Not checked
-----------

The kit's density rules were not run, because the block is delivered
unfilled (it has filler cells in its rows but no metal or active fill), and
fill and density belong to the chip, which fills across the block's edges. The drop figure
assumes a feed on every TopMetal1 strap, as described under Power. Timing of
the ports against the chip's real drivers and loads is the chip's, since the
budgets assume a ``sg13g2_buf_4`` driver and 20 fF.
