Macro tree and matched insertion delay
======================================

We took the 20 SRAM clock pins off core_clk before the tree was built, built
the register trees with a skew limit of 0.1 ns, and gave the macros a tree of
their own from the core_clk port. Delay cells ahead of the register tree's
root then set the advance of the macros to 0.8 ns at the slow corner, and
delay cells ahead of the axi_clk root brought that tree to the mean arrival
of the core_clk registers. Each delay cell is sized by timing it with every
buffer and delay cell of the kit and keeping the one with the smallest
error.

::

   Clock delay core_clk_delay0: sg13g2_dlygate4sd1_1, 0.065 ns short
   Clock delay core_clk_delay1: sg13g2_buf_1, -0.021 ns short
   Clock delay axi_clk_delay0: sg13g2_dlygate4sd3_1, 0.450 ns short
   Clock delay axi_clk_delay1: sg13g2_dlygate4sd2_1, 0.170 ns short
   Clock delay axi_clk_delay2: sg13g2_buf_1, 0.078 ns short
   Clock delay axi_clk_delay3: sg13g2_buf_1, -0.016 ns short

.. table:: Mean clock arrivals after the tree (late, derated)

   ====================== ========= ========= ==========
   pins                   slow (ns) fast (ns) draft slow
   ====================== ========= ========= ==========
   macro clock pins       1.196     0.576     0.67 to 1.63
   core_clk registers     2.018     0.962     1.83
   axi_clk registers      2.034     0.880     0.71
   ====================== ========= ========= ==========

Hold buffers after the tree fell from 518 to 286, and setup WNS stayed at
+0.79 ns. At the fast corner the delay cells are relatively quicker than the
buffer trees, so axi_clk ends 80 ps before core_clk there. The advance at the
fast corner is 0.39 ns, against the macros' fast hold of 0.34 to 0.42 ns,
and hold repair covers the rest with its 0.1 ns margin.
