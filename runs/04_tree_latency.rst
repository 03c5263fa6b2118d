Register tree later than planned
================================

With the port buffers the placement changed a little, and the core_clk
register tree came out at 1.85 to 1.93 ns instead of 1.46 to 1.57 ns (the
tree builder's own figures). It then
lay 1.35 ns behind the macro tree at the slow corner, and the delay step could
only lengthen the register side. Its first cell, a buf_1 driving the tree's
root buffer, was 0.55 ns slow by itself.

::

   Clock delay core_clk_delay0: sg13g2_buf_1, -0.546 ns short
   Clock arrivals, slow: macros 1.190 ns, core_clk registers 2.536 ns, axi_clk registers 2.552 ns

Other tree options did not bring the latency back: a buffer list of buf_2
to buf_16 gave 1.72 to 1.88 ns and a buffer distance of 300 um gave 3.2 ns.
The delay step now delays whichever tree is early, the macro tree or the
register tree, and it tries the strong buffers (buf_16 to buf_2) as well as
the delay cells.

.. table:: Mean clock arrivals at the slow corner (ns)

   ====================== ======== ========
   pins                   before   after
   ====================== ======== ========
   macro clock pins       1.190    1.226
   core_clk registers     2.536    2.015
   axi_clk registers      2.552    2.006
   advance                1.346    0.789
   ====================== ======== ========
