Square derivative
=================

The square derivative ``muslin_dru_square`` puts revision A's netlist into a
square die of 1,835 um for 60% utilization, with the depth input on the
north edge, the output stream on the south edge and the AXI4-Lite port,
clocks, resets and scan on the west edge. Its plan is in the Muslin-DRU
specification, section Square derivative, and was reviewed before layout
(design review, rows Q1 to Q11). This record covers the scripts, the first
floorplan, its judgement at placement and global route, a failed first
sign-off and the fix, and the comparison with revision A.

Scripts by settings
-------------------

The outline, the keep-out, the pins and the macro arrangement now come from
the level's settings (``flow/muslin_dru/config.mk``, ``LEVEL=square``): die
width and height, the keep-out's size in the north-east corner, and a pin
plan of port groups with their edge and stretch. The macro script reads the
data flow from the pin plan's input and output edges and places revision
A's west-to-east column, or for a north-to-south flow two columns along the
west and east edges with a spine between them, all by query of the macros'
sizes. The tree's roots and delay cells sit inside the clock port from
whichever edge it is on. The five simplifications that release 1.2 left
went in with them: ``set_route_layers`` takes the top layer,
``load_stage`` and ``open_layout`` take the SDC, both ECO scripts open their
start database with ``open_layout``, the spare groups find their units by
a name index, and the floorplan check reads the LEF files once.

After each change the four released levels were rebuilt from synthesis:
every stage DEF of revision A and the final DEFs of A, B, A1 and B1 came
out byte for byte as released (the last rebuild took 3 minutes 31 seconds).

Floorplan
---------

The review's fixes went in before the first layout run. Global placement
is held to 60% within two points (Q2), and a cell still over 650 um from
every spare group after the tile groups gets a group of its own (Q8); the
new rule adds none to revision A. The first floorplan placed the macros as
planned::

   Data flow from the north edge to the south edge
   Row buffer: 3 pairs under the keep-out, 2 below the shift buffer; spine 245.9 um
   Spares: 18 groups, 279 cells, flops 23 on core_clk and 4 on axi_clk

.. image:: muslin_dru_square_place.png
   :width: 320

The placement (above) fills the spine and the south, with the register
file in the south-west by its pins and the sampler and output stage at the
spine's foot. Utilization read 58.8% at global placement and 59.5% after
repair, with setup at +0.990 ns on placement estimates (the flow's figures,
kit Liberty). The floorplan check of the global placement first failed with
31 failures, because it did not know the two groups of the new spare rule
(``spare_reach_NN``); with them counted as spread groups it passed, the
farthest logic 645 um from a group.

Global route
------------

The first global route left no gcell edge over its full capacity. Against
the capacity left by the layer adjustments, 898 edges were over by 1,949
tracks (740 by 1,704 after the repair on it), where revision A had 1,433
by 2,909 (1,198 by 2,552). The congestion report counts 464 gcells, against
896 for revision A:

.. image:: muslin_dru_square_congestion.png
   :width: 320

.. image:: muslin_dru_congestion.png
   :width: 320

The square's hot spots are the mouth of the lower shift buffer channel and
the closed east ends of the east column's channels. Revision A's are the
mouths of its shift buffer channels and of the row buffer column, so the
spine did not crowd as the review feared (Q4): it shows only a few
congested gcells, beside the east column's channel mouths. Setup after the
global route repair was +0.859 ns and hold +0.070 ns (flow timing, kit
Liberty), so the detailed route went ahead. The whole layout, from the
floorplan to the GDS and views, took about 1.5 minutes.

First sign-off
--------------

The first whole sign-off failed its DRC check on three Metal1 spacing
faults and its record check, which needs a first ``--record`` run::

   FAIL  drc          3 of 4 items passed, 1042 s
         fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
   SIGNOFF FAIL muslin_dru_square (not signed off): 28 passed; failed: drc, record

Each fault was a signal wire on Metal1 running 26 to 102 um along the pin
edge of a lower row buffer macro in the east column, 0.185 um from the
macro's Metal1 obstruction. Those macros' pin edges lie 0.155 um above a
Metal1 track, so the first track outside them leaves 0.185 um, which the
router allows, since it spaces wires from an obstruction as from a narrow
shape (0.18 um). The kit's rule wants 0.22 um along a wide shape. Revision
A's macro edges lie at other offsets from the track grid and had no such
run. The route stage now finds every net with Metal1 closer than 0.22 um
along a macro over more than 1 um and routes those nets again with strips
of 0.05 um around every macro, which keep the router off that track::

   Metal1 beside the macros: 3 nets closer than 0.22 um

Revision A has none, so its routed DEF stays byte for byte the same.

Sign-off
--------

The second whole sign-off, with ``--record``, passed::

   SIGNOFF PASS muslin_dru_square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 16 minutes 23 seconds. The project's own checks passed on the final
layout: the floorplan check with the square's rules (outline 1,835 x
1,835 um, die area 3,367,225 um2, utilization 59.9% within 60% +- 1, pin
edges, macro orientation and facing pairs, keep-out, spares with the
farthest logic 659 um from a group), its 11 self-test cases, the scan shift
through the eight chains (388 and 387 flops, one lockup latch), the
four-state check after reset on the RTL and the netlist, and the view check
at three corners (36 ps worst at the slow corner, tolerance 70 ps).

Comparison with revision A
--------------------------

Made by ``make compare-levels`` (``scripts/compare_levels.py``) from each
level's flow reports, clock report and the whole sign-off runs of release
1.2 (A) and of this record (square). Clock figures are the flow's clock
report with sign-off's cell Liberty and extraction, with the constraints'
derates, and count every register clock pin; sign-off's own means are in
the integration notes.

.. table:: Revision A and the square derivative

   =====================================================  =============================================  ==============================================
   Figure                                                 a                                              square
   =====================================================  =============================================  ==============================================
   Die (um)                                               2370.0 x 1580.0                                1835.0 x 1835.0
   Die area (mm2)                                         3.745                                          3.367
   Core area (mm2)                                        3.659                                          3.286
   Utilization, flow (%)                                  53.4                                           59.9
   Placed cells                                           21053                                          20604
   Cell area (um2)                                        379475                                         373614
   Wire length, Metal1 (mm)                               60.2                                           42.9
   Wire length, Metal2 (mm)                               383.7                                          379.9
   Wire length, Metal3 (mm)                               722.9                                          693.3
   Wire length, Metal4 (mm)                               358.8                                          417.6
   Wire length, Metal5 (mm)                               421.8                                          291.1
   Wire length, total (mm)                                1947.5                                         1824.9
   Gcells over the adjusted capacity, first global route  896                                            464
   Worst setup slack, func slow (ns)                      0.680                                          0.893
   Worst setup startpoint                                 ``u_sampler.slot_3[1]$_DFF_P_/Q``              ``u_sampler.hit_3$_DFF_PP0_/Q``
   Worst setup endpoint                                   ``u_sampler.smp_depth[6]$_DFF_P_/D``           ``u_sampler.smp_depth[12]$_DFF_P_/D``
   Worst hold slack, func fast (ns)                       0.116                                          0.111
   Worst hold startpoint                                  ``u_sampler.smp_depth[4]$_DFF_P_/Q``           ``u_stream_in.pix_depth[10]$_DFF_P_/Q``
   Worst hold endpoint                                    ``u_stream_out.g_entry[7].word[4]$_DFF_P_/D``  ``u_stream_in.g_entry[0].word[3]$_DFF_P_/SCD``
   Power, total (mW)                                      25.115                                         24.354
   Power, clock (mW)                                      5.314                                          4.817
   Power, sequential (mW)                                 10.008                                         9.928
   Power, combinational (mW)                              2.341                                          2.157
   Power, macro (mW)                                      7.452                                          7.452
   IR drop (%)                                            0.1435                                         0.1247
   IR drop (mV)                                           1.72                                           1.50
   Insertion delay, core_clk registers, slow (ns)         2.384                                          2.078
   Skew, core_clk registers, slow (ns)                    0.371                                          0.298
   Insertion delay, axi_clk registers, slow (ns)          2.354                                          2.054
   Skew, axi_clk registers, slow (ns)                     0.022                                          0.049
   Insertion delay, macros, slow (ns)                     1.549                                          1.210
   Skew, macros, slow (ns)                                0.083                                          0.079
   Insertion delay, core_clk registers, fast (ns)         0.974                                          0.847
   Skew, core_clk registers, fast (ns)                    0.157                                          0.120
   Insertion delay, axi_clk registers, fast (ns)          0.983                                          0.835
   Skew, axi_clk registers, fast (ns)                     0.014                                          0.024
   Insertion delay, macros, fast (ns)                     0.642                                          0.516
   Skew, macros, fast (ns)                                0.040                                          0.033
   =====================================================  =============================================  ==============================================

The square has 449 fewer cells, shorter clock trees, 6% less wire and
0.76 mW less power, mostly in the clock network, and better setup slack in
a 10% smaller die. It uses Metal4 more and Metal5 less, since the spine runs
north to south and Metal5 runs east to west over the macros. Its worst
setup path is in the sampler, as in revision A, and its worst hold path is
a scan data input of the input stage's skid buffer.

Not checked
-----------

Only one floorplan was built, since it closed at 60%, so no alternative
arrangement was compared. The review's estimates of wire counts in the
spine were not measured against the routed layout beyond the congestion
report. Density was not run, as for the other levels.
