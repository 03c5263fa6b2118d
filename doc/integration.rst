Muslin-DRU integration notes
============================

Muslin-DRU is delivered as a hardened block with its GDS, an abstract LEF, a
Liberty timing model for the slow, typical and fast corners, the final netlist
and the SDC of each mode. This document lists what the chip must provide and
what it may rely on. Ports and registers are given in the Muslin-DRU interface
specification.

Clocks
------

``core_clk`` runs at 133 MHz and ``axi_clk`` at half of it. The chip divides
``axi_clk`` from the source of ``core_clk``, so that every rising edge of
``axi_clk`` falls on a rising edge of ``core_clk``. The block times every path
between the two clocks as synchronous.

The skew between the ``core_clk`` and ``axi_clk`` pins must stay within
100 ps at every corner, in either direction. The block's SDC adds exactly this
amount to the uncertainty of the paths between the two clocks, for setup and
for hold, on top of the specification's 0.23 ns and 50 ps. A larger skew can
break hold on those paths inside the block, which the port timing model does
not show, and can let the core misread the phase of ``axi_clk``.

In mode ``shift`` both ports carry the 25 MHz shift clock in phase.

Resets
------

Each reset is synchronized inside the block on its own clock and may be
driven from any flop of that clock domain. Both clocks must run while either
reset is low, and each reset must stay low for at least 4 ``axi_clk`` cycles.

Port timing
-----------

The budgets below are met with the port driven by ``sg13g2_buf_4`` and loaded
with 20 fF. Delays count from the mean arrival of the clock at the block's
registers, which the timing model includes.

.. table:: Port budgets, mode ``func``

   ============== ========= ================================= ============================
   ports          clock     revision A (input and output)     revision B
   ============== ========= ================================= ============================
   ``s_axis_*``   core_clk  3.0 ns                            3.76 ns
   ``m_axis_*``   core_clk  3.0 ns                            4.14 ns
   ``s_axil_*``   axi_clk   6.8 ns                            6.8 ns
   resets, scan   own clock 40% of the period                 40% of the period
   ============== ========= ================================= ============================

Every stream port is driven from a register or goes straight into one.

Floorplan and pins
------------------

The block is a 3:2 rectangle. Its north-east corner, a quarter of the width by
a third of the height, is left free for the PLL: the block has no cells, wires
or grid there. The depth input enters at the west edge, the output stream
leaves at the east edge below the keep-out in revision A and at the north
edge west of the keep-out in revision B, and the AXI4-Lite port, clocks,
resets and scan ports are on the south edge.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. The chip
joins them from TopMetal2, which the block does not use. The block's own static
drop is held within 2% of the supply at the workload's power. Since the drops
of the block and the chip add, the chip's share of the IR-drop limit is what
remains after the block's measured drop, which the sign-off report gives.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced within one
flop. ``scan_en`` enables shifting, opens every clock gate and holds the
synchronized resets inactive. Outside test it must be tied low.
