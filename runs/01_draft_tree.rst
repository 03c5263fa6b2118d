Draft clock tree
================

The draft tree step built one tree for each clock, with the SRAM clock pins
among the core_clk sinks, and then repaired setup and hold at both corners.

The tree builder spent skew on timing, because no skew limit was given. Its
own report gave the core_clk tree a latency of 641 to 1806 ps (1165 ps of
skew) and the axi_clk tree 661 to 685 ps. The macros landed anywhere in the
core_clk range instead of a fixed distance ahead of their registers, and the
axi_clk tree ended more than 1 ns before the core_clk registers, so every
crossing bit needed hold delay.

.. table:: Clock arrivals after the draft tree (late, derated)

   ====================== =============== ===============
   pins                   slow (ns)       fast (ns)
   ====================== =============== ===============
   core_clk registers     1.76 to 1.90    0.81 to 1.00
   macro clock pins       0.67 to 1.63    0.36 to 0.84
   axi_clk registers      0.71 to 0.73    0.30 to 0.31
   ====================== =============== ===============

Hold repair added 518 buffers. The tree step was rewritten (see the run on
the macro tree).
