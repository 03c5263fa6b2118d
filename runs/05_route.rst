Routing and repair on extracted wires
=====================================

Global routing uses the adjustments that the kit's notes advise for a block
of this size: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5,
with signals and clocks on Metal1 to Metal5. No gcell edge is over its real
capacity. About 1,300 edges are over the adjusted capacity, mostly Metal5
tracks over the row buffer column, where the macros leave only Metal5 and
its macro straps. We tried smaller adjustments at global route (0.3, 0.3,
0.15 and 0 on Metal5), which cut those edges to 355 but not to none.
Detailed routing closed with no violation in about 10 s either way, so the
notes' values stay.

Repair at global route added 173 hold buffers and left setup at +0.95 ns.
Antenna repair on the global routes put in 5 diodes, and the router cured
the rest with jumpers. Detailed routing ended with no violation and
check_antennas found none.

On extracted wires the routed layout missed hold by 15 ps, on paths that the
estimate had put just above the 0.1 ns margin. One round of repair on
extracted wires, with the same margin, brought hold back to +0.101 ns.

.. table:: Timing by stage (both corners in one session)

   ================== ============ ============
   stage              setup (ns)   hold (ns)
   ================== ============ ============
   clock tree         +0.970       +0.100
   global route       +0.949       +0.097
   detailed route     +0.949       +0.016
   repair, routed     +0.948       +0.101
   ================== ============ ============

Sign-off on this layout passed timing (setup +0.988 ns, hold +0.109 ns),
layout apart from power and ir, and lvs. Power and ir did not run, because
the testbench does not build with Verilator at the moment:

::

   ERROR power        0 of 1 items passed
         error run: the bench does not build: %Error: tb/muslin_dru_tb.sv:128:3:
         Reference to 'dru_frame_record' before declaration (IEEE 1800-2023 6.18)
