Trial placement
===============

The first full-size netlist went through synthesis, the floorplan, the grid,
scan swap and stitching, and placement on the planned die of 2,520 um.

Synthesis gave 12,750 cells and 16 macros (250,952 um2 of cells, 2,983
flops), far below the planned 31,000 cells, so the planned size was
corrected in the specification and ROWS stays at 10. The placed design had
18,819 cells (347,312 um2) and came to 46.4% utilization on that die, so the
die was set to 2,360 um for 53%.

Before timing repair the worst path missed by 0.98 ns in the line drain:

::

   u_line_drain.word_data[17] -> (hole-fill compare, code-to-depth subtraction) -> rb_write_data[15]

The compare builds as a chain of about 16 gates, and the subtraction follows
it in the same cycle, into a register whose data crosses the die to ten
macros. Repair sized the path to +0.75 ns, but it stayed the worst one, so the
fill and the conversion were split into two cycles in the RTL.

.. table:: Placement at the slow corner, placement parasitics

   ============================ ========= ======== ============ =========
   run                          WNS (ns)  TNS (ns) cells (um2)  util (%)
   ============================ ========= ======== ============ =========
   2,520 um die, before repair  -0.98     --       --           --
   2,520 um die, after repair   +0.751    0        347,312      46.4
   2,360 um die, drain split    +0.873    0        346,115      52.9
   ============================ ========= ======== ============ =========
