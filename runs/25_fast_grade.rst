Speed grade at 150 MHz
======================

The speed grade ``muslin_dru_fast`` is revision A's function, outline,
keep-out, pin sides and macros at 150 MHz, for a product that runs the depth
pipeline at that clock (the Muslin-DRU specification, section Speed grade
muslin_dru_fast). This record covers the level's set-up, the first
placement and the first routed layout at 6.667 ns with their slack by path
class, the cause of the first layout's misses and its fix, the sign-off
runs, and the comparison with revision A.

Every slack in the class tables is the flow's own timing at the slow corner
with the kit's cell Liberty, scan flops, clock gates, the 5% derates and
the 0.23 ns setup uncertainty in: placement estimates up to the clock tree,
the global routes' own estimates at global route, and extracted wires with
sign-off's capacitance scale once routed. ``make fast-path-classes
CLASS_STAGE=STAGE`` (``flow/muslin_dru/path_classes.tcl``) gives them, with
each class's worst path in full beside the table. A path counts in the
first class that it matches, by the worst path of each endpoint; the
sampler's select is searched on its own, since other paths reach its
endpoints. A number in brackets counts the failing endpoints.

The level
---------

The level has its own constraints by mode, design description, sign-off
configuration with the locked limits, and settings:

* ``constraints/muslin_dru_fast_func.sdc`` is revision A's func SDC derived
  by period. It reads the core period from ``CORE_PERIOD_NS``, which the
  flow's settings take from the design description's first clock and the
  sign-off configuration states for the mode, and stops if it is missing.
  Each port budget is the specification's share of its clock's period,
  rounded up to the picosecond: 2.667 ns for the streams (40% of 6.667 ns is
  2.6668 ns), 6.001 ns for AXI4-Lite (45% of 13.334 ns), 40% for resets
  and scan. Mode shift is revision A's file, since the shift clock is 25 MHz
  at both grades.
* ``designs/muslin_dru_fast.json`` is revision A's description with clocks of
  6.667 and 13.334 ns and ``BENCH_PERIOD_NS`` 6.667.
* ``signoff/muslin_dru_fast.toml`` includes the locked limits and names the
  level's own build folder and SDC files.
* ``flow/muslin_dru/config.mk`` (``LEVEL=fast``) keeps revision A's outline,
  keep-out, pin plan, margins and utilization target, and names the
  level's settings file, ``flow/muslin_dru/settings_fast.tcl``, which the
  flow's set-up sources after the common settings.

The locked testbench passed the design description as it is, at 6.667 ns:
148.969 Mpix/s against the limit of 148.3 (``signoff run --only
design,bench``). The frame took 791,836 cycles and the worst output row
6,428 cycles less its slack, as at 7.518 ns.

First placement at 6.667 ns
---------------------------

Revision A's RTL, synthesized at 6.667 ns and placed on revision A's
floorplan with revision A's scripts, reached +0.430 ns at placement (after
the placement's first timing repair) and +0.556 ns after the clock tree on
placement estimates, at 52.9% utilization with 19,572 cells. No class
failed before routing (table below, columns placement and clock tree). The
sampler's slot select, at +0.642 ns, and the shift buffer's
compare-and-select loop, at +0.585 ns, fit the period with placement and
sizing alone.

First routed layout
-------------------

.. table:: Worst setup slack by class, first layout (ns)

   ================= ========= ========== ============ ==========
   class             placement clock tree global route routed
   ================= ========= ========== ============ ==========
   sampler select    0.642     0.682      0.942        0.285
   macro outputs     0.430     0.642      0.605        0.653
   AXI4-Lite         1.520     1.174      -0.607 (59)  -0.120 (9)
   port paths        0.797     0.601      -0.620 (41)  -0.199 (9)
   shift buffer loop 0.585     0.598      0.729        0.384
   line drain        0.764     0.650      0.194        -0.044 (3)
   sampler other     0.745     0.800      -0.393 (2)   0.007
   other             0.511     0.556      -0.220 (1)   -0.141 (3)
   ================= ========= ========== ============ ==========

The global route stage ended at -0.598 ns and the routed layout at
-0.199 ns (TNS -1.663 ns), with hold at +0.076 ns at the fast corner and
54.0% utilization: 22,370 cells, 2,800 more than at placement. The worst
paths of the four failing classes were:

* port paths: ``s_axis_tvalid`` into the clock gate of
  ``u_stream_in.g_entry[0]``, -0.199 ns;
* other: ``u_axil_regs.tbl_recip_enable`` into the reciprocal table's
  address, -0.141 ns;
* AXI4-Lite: ``u_axil_regs.cfg_run`` into ``u_stream_in.pix_depth[6]``,
  -0.120 ns;
* line drain: the core reset's synchronizer into the recovery check of
  ``u_line_drain.drain_read_addr[4]``, -0.044 ns.

Each of them carried hold delay cells: 2.06 ns on the port path (five
cells, three of them ahead of the split to ``tready_q``), 3.78 ns on the
table path, 2.37 ns on the AXI4-Lite path and 1.06 ns on the reset path.
None of them needed that much for hold: on the routed layout the port
path's two branches kept +0.738 and +0.993 ns of hold at the fast corner.

Cause
-----

The global route stage repairs setup, then hold, on the global routes'
estimates. There the repair found 694 endpoints missing hold, the worst by
0.820 ns (``u_axil_regs.reach_count[19]``), and added 1,477 hold buffers;
after the clock tree, on placement estimates, the worst hold had been
+0.100 ns. The estimates put some clocks far too late. One net of the
``core_clk`` tree, ``clknet_3_2_0_core_clk``, runs from its driver at
(1256, 746) um to two loads near x = 570 um, across the row buffer's macros,
which leave only Metal5 free. It read 0.164 pF on placement estimates and
0.453 pF on the global routes', and the buffer behind it then took 1.09 ns
at the fast corner, so the registers under it, among them the register
file's frame counter, were clocked about 0.8 ns late and every path into
them missed hold. The routed layout's clock arrivals at the slow corner
spread over 2.247 to 2.622 ns, as on placement estimates, so the misses
were not real, but their delay cells stayed on paths that were setup
critical at the shorter period. Revision A has the same step and inserted
309 hold buffers there, which its 0.851 ns more of period absorbed.

Fix
---

The speed grade's settings leave hold to the repair after the clock tree
and to the routed repair, which times extracted wires
(``set global_route_hold_repair 0`` in
``flow/muslin_dru/settings_fast.tcl``; the common settings keep it at 1, so
the released levels build as before). Placement and the clock tree are
unchanged.

.. table:: Worst setup slack by class, with the fix (ns)

   ================= ========= ========== ============ ======
   class             placement clock tree global route routed
   ================= ========= ========== ============ ======
   sampler select    0.642     0.682      0.554        0.715
   macro outputs     0.430     0.642      0.688        0.628
   AXI4-Lite         1.520     1.174      1.424        1.380
   port paths        0.797     0.601      0.929        0.823
   shift buffer loop 0.585     0.598      0.717        0.533
   line drain        0.764     0.650      0.746        0.468
   sampler other     0.745     0.800      0.293        0.699
   other             0.511     0.556      0.422        0.480
   ================= ========= ========== ============ ======

The global route stage then ended at +0.421 ns on its estimates (its hold
reading -0.331 ns, which it no longer repairs), and the routed layout at
+0.468 ns setup at the slow corner and +0.065 ns hold at the fast one, at
53.4% utilization with 20,964 cells. The final layout has 471 hold cells,
against 1,871 in the first layout and 630 in revision A's. On routed
wires the worst hold at the fast corner read -0.002 ns before the routed
repair, which brought 179 endpoints to its 0.1 ns margin with 144 hold
buffers and then 5 more with 5 in its second pass.

The first layout was built again with the level's settings file left out
(``make LEVEL=fast BUILD_DIR=build/debug/fast_run1 LEVEL_SETTINGS_FILE=
final``), and its final DEF came out byte for byte as before, so the
settings file is the only difference between the two layouts.

No RTL change was needed, so the five released levels keep their RTL and
every flow change is behind the level's settings: after the change, revision
A, B, A1, B1 and the square derivative were rebuilt from synthesis, and each
final DEF was byte for byte its release 1.3 record run's.

Sign-off of the fixed layout
----------------------------

A partial sign-off of the fixed layout (``--only`` with the layout, timing,
power and drop checks, then the function and logic checks, each with its
own output folder) passed every check it ran:

.. table:: Partial sign-off of the fixed layout

   ========================================== ==================================
   figure                                     value
   ========================================== ==================================
   setup slack, func, slow corner             +0.665 ns
   hold slack, func, fast corner              +0.111 ns
   workload power                             28.58 mW (goal 32.5 mW)
   static drop                                0.156% (1.88 mV)
   synthesized cells                          13,152 (limit 26,000 planned)
   bench rate                                 148.97 Mpix/s (limit 148.3)
   checks passed                              lock, design, bench, coverage,
                                              mutants, gatesim, equiv, rtl,
                                              structure, crossings, size,
                                              placement, macros, grid,
                                              routing, antenna, power, ir,
                                              corners, parasitics, slack,
                                              clocks, electrical, sdc,
                                              constrained, exceptions
   ========================================== ==================================

The level's own checks passed on its final layout: the floorplan check
(53.4% against 53% within two points, keep-out, pins, macro orientation,
eight chains of 387 and 388 flops, routing layers, spares), its seven
self-test cases (one of them moves the level's own tile group 12, since
its groups follow its own placement), the scan shift through every chain,
and the four-state check after reset. The view check held its models
within 51 ps of the partial run's timing at the slow corner, 34 ps at the
typical and 22 ps at the fast one.

Whole sign-off
--------------

The whole ``make signoff`` of commit ``7bc3073``, from a clean clone placed
beside the lock folder with an empty home folder and
``FAST_SIGNOFF_ARGS=--record``, rebuilt the six layouts from the committed
files and took 112 minutes 42 seconds. Every level ended with SIGNOFF
PASS: revision A 30 checks passed, B, A1 and B1 31 each, the square
derivative 30, and the speed grade 29 (its record check not applicable,
since the run wrote its rows of ``runs/signoff.csv``). The lock check
passed at every level. Each released level's final DEF was byte for byte
its release 1.3 record run's, and their record checks passed, so none of
their figures moved; the speed grade's final DEF was byte for byte the one
of the partial runs above. The project's own checks passed: the floorplan
check and its self-test cases at every level, scan shift through every
chain, the four-state check after reset, the view check at six levels with
its 17 self-test cases, and the unit tests against release 1.0 with 4 of 4
broken copies caught.

.. table:: Speed grade against its limits, whole sign-off of ``7bc3073``

   ====================================== ======================== =================================
   limit                                  specification            result
   ====================================== ======================== =================================
   core clock                             150 MHz (6.667 ns)       met, setup +0.665 ns
   hold, fast corner                      >= 0 with 50 ps          +0.111 ns
   stream port budgets                    2.667 ns in and out      met, least +0.907 ns setup
   AXI4-Lite port budgets                 6.0 ns in and out        met (6.001 ns in the SDC)
   static IR drop                         2% per rail              0.16% (1.88 mV)
   workload power                         32.5 mW at most (goal)   28.58 mW
   die area                               3.70 to 3.79 mm2 (goal)  3.745 mm2
   utilization                            53%                      53.4% (own check)
   sustained rate                         148.3 Mpix/s (goal)      148.97 Mpix/s (bench)
   output-row latency                     7 input row times        6.28 row times worst (bench)
   cells                                  26,000 planned           13,152 synthesized, 20,964 placed
   DRC, LVS, antennas                     clean                    0 (862 rules), clean, 0
   coverage                               90% lines and branches   99.54%, 97.97%
   mutants caught                         26 of 30, 14 of 20       30 of 30, 18 of 20
   bench time, all runs                   40 s                     29.8 s (eight runs)
   timing models against sign-off         own check, 70 ps         51 ps worst (slow corner)
   ====================================== ======================== =================================

The worst setup path at sign-off runs from the shift buffer's capture
register ``u_forward_shift.g_capture[0].capture[4]`` into the line drain's
``filled_data[52]``, and the worst hold path inside the disparity
converter. The bench's processor time (the sum of the simulator's own
figure over the runs' logs) was, by level: revision A 31.3 s, B 24.9 s,
A1 33.4 s (ten runs), B1 27.8 s (ten runs), the square derivative 22.2 s
and the speed grade 29.8 s, so the least margin to the 40 s is 6.6 s, at
A1, with the other checks running beside the bench.

Comparison with revision A
--------------------------

``make compare-levels`` on the same run gives every figure of both levels
(sign-off's figures tied to each final DEF by its hash, the flow's
utilization, congestion and clock reports beside them); revision A and the
speed grade:

   ======================================================  =============================================  =====================================================
   Figure                                                  revision A                                     speed grade
   ======================================================  =============================================  =====================================================
   Die (um)                                                2370.0 x 1580.0                                2370.0 x 1580.0
   Die area (mm2)                                          3.745                                          3.745
   Core area (mm2)                                         3.659                                          3.659
   Utilization, flow (%)                                   53.4                                           53.4
   Placed cells                                            21053                                          20964
   Cell area (um2)                                         379475                                         378879
   Wire length, Metal1 (mm)                                60.2                                           71.7
   Wire length, Metal2 (mm)                                383.7                                          401.4
   Wire length, Metal3 (mm)                                722.9                                          745.7
   Wire length, Metal4 (mm)                                358.8                                          343.0
   Wire length, Metal5 (mm)                                421.8                                          419.0
   Wire length, total (mm)                                 1947.5                                         1980.8
   Gcells over the adjusted capacity, first global route   896                                            1270
   Worst setup slack, func slow (ns)                       0.680                                          0.665
   Worst setup startpoint                                  ``u_sampler.slot_3[1]$_DFF_P_/Q``              ``u_forward_shift.g_capture[0].capture[4]$_DFF_P_/Q``
   Worst setup endpoint                                    ``u_sampler.smp_depth[6]$_DFF_P_/D``           ``u_line_drain.filled_data[52]$_DFF_P_/D``
   Worst hold slack, func fast (ns)                        0.116                                          0.111
   Worst hold startpoint                                   ``u_sampler.smp_depth[4]$_DFF_P_/Q``           ``u_disparity.info[5][25]$_DFF_P_/Q``
   Worst hold endpoint                                     ``u_stream_out.g_entry[7].word[4]$_DFF_P_/D``  ``u_disparity.info[6][25]$_DFF_P_/D``
   Power, total (mW)                                       25.115                                         28.581
   Power, clock (mW)                                       5.314                                          6.142
   Power, sequential (mW)                                  10.008                                         11.457
   Power, combinational (mW)                               2.341                                          2.585
   Power, macro (mW)                                       7.452                                          8.397
   IR drop (%)                                             0.1435                                         0.1563
   IR drop (mV)                                            1.72                                           1.88
   Insertion delay, core_clk registers, slow (ns)          2.384                                          2.441
   Skew, core_clk registers, slow (ns)                     0.371                                          0.340
   Clock-pin slew, largest, core_clk registers, slow (ns)  0.114                                          0.110
   Insertion delay, axi_clk registers, slow (ns)           2.354                                          2.427
   Skew, axi_clk registers, slow (ns)                      0.022                                          0.022
   Clock-pin slew, largest, axi_clk registers, slow (ns)   0.057                                          0.077
   Insertion delay, macros, slow (ns)                      1.549                                          1.579
   Skew, macros, slow (ns)                                 0.083                                          0.106
   Clock-pin slew, largest, macros, slow (ns)              0.097                                          0.098
   Insertion delay, core_clk registers, fast (ns)          0.974                                          1.002
   Skew, core_clk registers, fast (ns)                     0.157                                          0.130
   Clock-pin slew, largest, core_clk registers, fast (ns)  0.047                                          0.046
   Insertion delay, axi_clk registers, fast (ns)           0.983                                          1.012
   Skew, axi_clk registers, fast (ns)                      0.014                                          0.017
   Clock-pin slew, largest, axi_clk registers, fast (ns)   0.025                                          0.034
   Insertion delay, macros, fast (ns)                      0.642                                          0.640
   Skew, macros, fast (ns)                                 0.040                                          0.072
   Clock-pin slew, largest, macros, fast (ns)              0.042                                          0.044
   ======================================================  =============================================  =====================================================

In cycles the two grades are the same, since the RTL is: the workload's
frame took 791,836 cycles at both, and the worst output row 6,428 cycles
less its slack (6.28 input row times against the limit of 7), which is
48.3 us at 133 MHz and 42.9 us at 150 MHz. The speed grade has 89 fewer
placed cells and 0.2% less cell area than revision A, and 1.7% more wire,
most of it on Metal2 and Metal3. Its power is 13.8% higher for a clock
12.8% faster; the clock network's share grows most (5.31 to 6.14 mW). Its
trees are about 2.5% longer at the slow corner and have less skew among
the ``core_clk`` registers (0.340 against 0.371 ns).
