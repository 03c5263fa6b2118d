Muslin-DRU release notes
========================

These notes hold the results of every level of the depth registration unit
Muslin-DRU, its known weaknesses and the history of its releases.

Levels
------

Revision A is the base layout, and the other levels are built from it.

Revision B
~~~~~~~~~~

Revision B is the same layout with the output stream's pins moved to the
north edge, beside the PLL keep-out in the north-east corner:

.. image:: ../runs/muslin_dru_revb.png
   :width: 320

It moves the 20 output-stream pins to the north edge, west of the PLL
keep-out, and raises the depth-stream budgets to 3.76 ns and the
output-stream budgets to 4.14 ns. ``make revb`` builds it as an ECO on
revision A's routed database. The ECO adds 45 buffers and moves the ready
input's buffer onto the straight line from the new pin to its loads (46
cells), and 77 nets are rerouted. The clock tree, every other cell of
revision A, the outline and the other pins are held by the sign-off
command's frozen check.

Revisions A1 and B1
~~~~~~~~~~~~~~~~~~~

The base layers of revisions A and B carry 20 groups of spare cells.
Revisions A1 and B1 use 39 of them, in Metal1 to Metal4 alone, to add
CTRL.KEEP_HOLES, which turns off the fill of single-column holes. The
picture shows revision A1's change, with the spare groups in blue, those
taken in orange and the changed nets' wires in red.

.. image:: ../runs/muslin_dru_reva1.png
   :width: 320

Both are metal-only ECOs on revision A's and revision B's routed databases
(``make reva1 revb1``). They connect 32 spare cells and change 54 nets on
Metal1 to Metal4 and Via1 to Via3. No cell is added, removed, moved or
resized, and the base layers, the clock tree, the pins, the outline and
the masks from Via4 up are held by the frozen check. ``make eco-synth``
synthesizes the patched RTL that they are proved against.

Square derivative
~~~~~~~~~~~~~~~~~

The square derivative ``muslin_dru_square`` is revision A's netlist in a
square die of 1,835 um at 60% utilization, for a chip that gives the unit a
square slot. The depth input is on the north edge, the output stream on the
south edge, and the macros stand in two columns beside a spine:

.. image:: ../runs/muslin_dru_square.png
   :width: 320

Speed grade muslin_dru_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``muslin_dru_fast`` is revision A at 150 MHz, for a product
that runs the depth pipeline at that clock. It has the same RTL, outline,
keep-out, pins and macros, synthesized and laid out again at 6.667 ns, so
that a chip can take either grade in the same slot:

.. image:: ../runs/muslin_dru_fast.png
   :width: 320

Eight-row derivative muslin_dru_rows8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-row derivative ``muslin_dru_rows8`` is revision A's RTL with a
window of eight rows, for a camera module whose cameras need a vertical
correction of three rows at most. It has two row buffer macros fewer, a
3:2 die of 2,256 x 1,504 um (2,251 x 1,508 um up to release 1.5) and
revision A's pin sides, budgets and limits, with
a die-area goal of its own. Its model and testbench are patched copies, made
by ``make rows8-sources``:

.. image:: ../runs/muslin_dru_rows8.png
   :width: 320

Targets by level
----------------

Every figure in these tables that is not given with its own commit comes
from the whole sign-off, ``make signoff`` of commit ``87f00d8`` from a clean
clone beside the lock folder (record of the locked testbench at every
level): the sign-off command's figures, whose record check found every main
figure within 2% of ``runs/signoff.csv`` at all seven levels, and the own
checks' figures (utilization, scan, clock slew, timing models, units) of
the same run. The bench time is the sign-off command's figure for the
locked testbench's runs, the output-row latency the worst of those runs,
and the sustained rate comes from the run's ``make rate-check``.
Slack is the worst over both modes, setup at the slow corner and hold at the
fast one.

.. table:: Revision A

   ===================================== ======================= ============================
   target                                specification           result
   ===================================== ======================= ============================
   core clock                            133 MHz (7.518 ns)      met, setup +0.790 ns
   setup uncertainty, OCV                0.23 ns, 5% derate      in the SDC, checked
   hold                                  >= 0 with 50 ps         +0.112 ns
   depth-stream port budgets             3.0 ns in and out       met
   output-stream port budgets            3.0 ns in and out       met
   AXI4-Lite port budgets                6.8 ns in and out       met
   clock skew between the ports          100 ps (integration)    in the SDC as uncertainty
   static IR drop                        2% per rail             0.12% (1.4 mV)
   utilization                           53%                     53.4% (own check)
   die area                              3.70 to 3.79 mm2        3.745 mm2 (2,370 x 1,580 um)
   layers                                signals Metal1-Metal5   met
   DRC, LVS, antennas                    clean                   0, clean, 0
   sustained rate                        1 pixel per cycle,      met, 786,432 cycles a frame
                                         frames back to back     (rate check)
   rate over one frame, fill included    131.5 Mpix/s            132.11 Mpix/s (bench)
   output-row latency                    7 input row times       6,671 cycles (6.51 row
                                                                 times) worst, stalls run
                                                                 (bench)
   scan                                  8 chains within 1 flop  390 / 389 flops (own check)
   coverage                              90% lines and branches  99.54% lines, 97.99% branches
   mutants caught                        26 of 30, 14 of 20      30 of 30, 18 of 20
   bench time, all runs                  40 s                    44.0 s, ten runs
   cells                                 26,000 at most          13,014 synthesized,
                                                                 20,864 placed
   spare cells                           about 1.5% (release     309 in 20 groups (1.5%),
                                         1.2)                    25 + 4 flops, 630 um reach
   power, workload (release 1.0)         none                    36.03 mW (commit ``a2c72d3``)
   power, workload (release 1.1)         28.8 mW at most (goal)  24.59 mW (commit ``c203859``)
   power, workload (release 1.2)         28.8 mW at most (goal)  25.11 mW (commit ``d6cd38a``)
   power, workload (release 2.0)         28.8 mW at most (goal)  25.20 mW
   timing models against sign-off        own check, 70 ps        36 ps worst (slow corner)
   units against release 1.0             own check, no mismatch  none, 4 broken copies caught
   ===================================== ======================= ============================

.. table:: Revision B

   ===================================== ======================= ============================
   target                                specification           result
   ===================================== ======================= ============================
   depth-stream port budgets             3.76 ns in and out      met
   output-stream port budgets            4.14 ns in and out      met
   setup, slow corner                    >= 0                    +0.461 ns
   hold, fast corner                     >= 0                    +0.112 ns
   cells added, resized or moved         at most 2,000           41 (40 added, 1 moved)
   flops added                           none                    none (frozen check)
   clock tree, outline, other pins       frozen                  unchanged (frozen check)
   output-stream pins                    north edge, west of     met (own check)
                                         the keep-out
   DRC, LVS, antennas                    clean                   0, clean, 0
   static IR drop                        2% per rail             0.12%
   power, workload (release 1.1)         28.8 mW at most (goal)  24.63 mW (commit ``c203859``)
   power, workload (release 1.2)         28.8 mW at most (goal)  25.16 mW (commit ``d6cd38a``)
   power, workload (release 2.0)         28.8 mW at most (goal)  25.25 mW
   timing models against sign-off        own check, 70 ps        39 ps worst (slow corner)
   ===================================== ======================= ============================

.. table:: Revisions A1 and B1 (CTRL.KEEP_HOLES by metal only)

   ===================================== ======================= ============== ==============
   target                                specification           A1             B1
   ===================================== ======================= ============== ==============
   setup, slow corner                    >= 0                    +0.790 ns      +0.459 ns
   hold, fast corner                     >= 0                    +0.097 ns      +0.095 ns
   port budgets                          A's, B's                met            met
   cells added, removed, moved, resized  none                    0, 0, 0, 0     0, 0, 0, 0
   masks changed                         Metal1 to Metal4,       Metal1-4,      Metal1-4,
                                         Via1 to Via3 only       Via1-3         Via1-3
   spares used                           --                      39 of 309      39 of 309
   nets routed by the change             --                      55             55
   base layers, clock tree, pins,        frozen                  unchanged      unchanged
   outline, Via4 and up
   equivalence with the patched RTL      proved                  proved         proved
   DRC, LVS, antennas                    clean                   0, clean, 0    0, clean, 0
   static IR drop                        2% per rail             0.12%          0.12%
   power, workload                       28.8 mW at most (goal)  25.22 mW       25.26 mW
   sustained rate, frames back to back   1 pixel per cycle       met (rate      as A1
                                                                 check)
   rate over one frame (patched bench)   131.5 Mpix/s            132.1 Mpix/s   132.1 Mpix/s
   coverage (patched design)             90% lines and branches  99.55%, 98.02% 99.55%, 98.02%
   mutants caught (patched design)       26 of 30, 14 of 20      30 of 30,      30 of 30,
                                                                 18 of 20       18 of 20
   bench time, twelve runs               40 s                    53.2 s         59.9 s
   timing models against sign-off        own check, 70 ps        36 ps worst    39 ps worst
                                                                 (slow corner)  (slow corner)
   ===================================== ======================= ============== ==============

.. table:: Square derivative

   ===================================== ======================= ============================
   target                                specification           result
   ===================================== ======================= ============================
   core clock                            133 MHz (7.518 ns)      met, setup +0.726 ns
   hold                                  >= 0 with 50 ps         +0.110 ns
   port budgets                          revision A's            met, least +1.406 ns setup,
                                                                 +0.118 ns hold
   die area                              3.31 to 3.42 mm2 (goal) 3.367 mm2 (1,835 x 1,835 um)
   utilization                           59% to 61%              60.0% (own check)
   pin edges                             s_axis north, m_axis    met (own check)
                                         south, the rest west
   PLL keep-out                          592.5 x 526.7 um, NE    met (own check)
   static IR drop                        2% per rail             0.12% (1.5 mV)
   layers                                signals Metal1-Metal5   met
   DRC, LVS, antennas                    clean                   0, clean, 0
   cells                                 26,000 at most          20,654 placed
   spare cells                           as revision A           279 in 18 groups, 655 um
                                                                 reach
   power, workload                       28.8 mW at most (goal)  24.74 mW
   sustained rate                        1 pixel per cycle,      met, 786,432 cycles a frame
                                         frames back to back     (rate check)
   rate over one frame, fill included    131.5 Mpix/s            132.11 Mpix/s (bench)
   output-row latency                    7 input row times       6,671 cycles worst (bench)
   scan                                  8 chains within 1 flop  390 / 389 flops (own check)
   bench time, all runs                  40 s                    45.9 s, ten runs
   timing models against sign-off        own check, 70 ps        37 ps worst (slow corner)
   ===================================== ======================= ============================

.. table:: Speed grade muslin_dru_fast

   ===================================== ======================= ============================
   target                                specification           result
   ===================================== ======================= ============================
   core clock                            150 MHz (6.667 ns)      met, setup +0.517 ns
   setup uncertainty, OCV                0.23 ns, 5% derate      in the SDC, checked
   hold                                  >= 0 with 50 ps         +0.111 ns
   depth-stream port budgets             2.667 ns in and out     met
   output-stream port budgets            2.667 ns in and out     met, least +0.859 ns setup
   AXI4-Lite port budgets                6.0 ns in and out       met (6.001 ns in the SDC)
   other ports                           40% of the period       met
   static IR drop                        2% per rail             0.11% (1.38 mV)
   power, workload                       32.5 mW at most (goal)  28.63 mW
   die area                              3.70 to 3.79 mm2 (goal) 3.745 mm2 (2,370 x 1,580 um)
   utilization                           53%                     53.5% (own check)
   PLL keep-out, pin sides, macros       revision A's            met (own check)
   layers                                signals Metal1-Metal5,  met
                                         grid TopMetal1
   DRC, LVS, antennas                    clean                   0, clean, 0
   sustained rate                        1 pixel per cycle,      met, 786,432 cycles a frame
                                         frames back to back     (rate check at 6.667 ns)
   rate over one frame, fill included    148.3 Mpix/s (goal)     148.97 Mpix/s (bench)
   output-row latency                    7 input row times       6,671 cycles worst (bench)
   scan                                  8 chains within 1 flop  390 / 389 flops (own check)
   clock-pin slew, slow corner           --                      0.101 ns largest (clock
                                                                 report)
   coverage                              90% lines and branches  99.54% lines, 97.99% branches
   mutants caught                        26 of 30, 14 of 20      30 of 30, 18 of 20
   bench time, all runs                  40 s                    48.5 s, ten runs
   cells                                 26,000 at most          13,176 synthesized,
                                                                 20,963 placed
   spare cells                           as revision A           294 in 19 groups, 24 + 4
                                                                 flops
   timing models against sign-off        own check, 70 ps        43 ps worst (slow corner)
   ===================================== ======================= ============================

.. table:: Eight-row derivative muslin_dru_rows8

   ===================================== ======================= ============================
   target                                specification           result
   ===================================== ======================= ============================
   core clock                            133 MHz (7.518 ns)      met, setup +0.844 ns
   hold                                  >= 0 with 50 ps         +0.111 ns
   port budgets                          revision A's            met
   static IR drop                        2% per rail             0.09% (1.12 mV)
   power, workload                       28.8 mW at most (goal)  25.13 mW
   die area                              3.34 to 3.45 mm2 (goal) 3.393 mm2 (2,256 x 1,504 um,
                                                                 3:2)
   utilization                           53%                     52.9% (own check)
   PLL keep-out, pin sides, macros       revision A's rules,     met (own check)
                                         8 row buffer macros
   layers                                signals Metal1-Metal5,  met, no TopMetal2 (own
                                         grid TopMetal1          check)
   DRC, LVS, antennas                    clean                   0, clean, 0
   sustained rate                        1 pixel per cycle,      met, 786,432 cycles a frame
                                         frames back to back     (rate check)
   rate over one frame, fill included    131.5 Mpix/s (goal)     132.28 Mpix/s (bench)
   output-row latency                    7 input row times       5,647 cycles (5.51 row
                                                                 times) worst, stalls run
                                                                 (bench)
   reach                                 3 rows                  runs at 3 and 4 rows (bench)
   scan                                  8 chains within 1 flop  373 / 372 flops (own check)
   clock-path slew, every tree pin       0.150 ns (SDC)          0.146 ns slow, 0.089 ns
                                                                 typical, 0.059 ns fast (own
                                                                 check)
   coverage                              90% lines and branches  99.54% lines, 97.99% branches
   mutants caught                        26 of 30, 14 of 20      30 of 30, 18 of 20
   bench time, all runs                  40 s                    48.8 s, ten runs
   cells                                 26,000 at most          12,677 synthesized,
                                                                 19,915 placed
   spare cells                           as revision A           294 in 19 groups, 24 + 4
                                                                 flops
   timing models against sign-off        own check, 70 ps        37 ps worst (slow corner)
   ===================================== ======================= ============================

In the whole sign-off of ``87f00d8`` the bench's time, the sum of the
runs' own figures, was 44.0 s at revision A, 42.2 s at B, 53.2 s at A1,
59.9 s at B1, 45.9 s at the square derivative, 48.5 s at the speed grade
and 48.8 s at the eight-row derivative, with the other checks of each level
running beside it. It is over the 40 s of the design descriptions at every
level, so no level has a margin for a loaded machine, and ``tb/pending``
lists it (section Listed weaknesses). In the whole sign-off of ``28a8718``
it was 36.8 to 53.6 s, and under 40 s at four levels.

The record of the square derivative compares it with revision A, figure by
figure: wire length by layer, congestion, paths, power by group, IR drop
and the clock trees. The records of the speed grade and of the eight-row
derivative do the same for those levels.

The block is flat, so its sign-off timing is also its flat timing. The
output-row latency is checked by the testbench in every run, with the
strict allowance and under input gaps and output stalls by the gaps and
stalls runs, the sustained rate by the rate check, and utilization by the
floorplan check.

These make targets break the figures down further:

.. table:: Make targets for the figures

   ============================================ ==================================================
   target                                       what it does
   ============================================ ==================================================
   ``make power-tables``                        breaks the last sign-off power run down by kind,
                                                unit, SRAM, clock gate, register group and clock
                                                tree level
   ``make power-probe``                         counts the SRAM accesses of the workload run
                                                (with ``POWER_PROBE_REV=13377e6``, those of
                                                release 1.0)
   ``make unit-diff``                           runs the changed units beside release 1.0's
   ``make flow-timing``                         times each level's layout the flow's old and new
                                                ways against the last sign-off run
   ``make eco-function-checks``                 runs the patched design's coverage and mutants
   ``make fast-path-classes``                   gives the speed grade's slack by path class at a
                                                saved stage (for example with
                                                ``CLASS_STAGE=5_1_global_route``)
   ``make signoff``                             with ``FAST_SIGNOFF_ARGS=--record``, renews the
                                                speed grade's rows of ``runs/signoff.csv`` alone
   ============================================ ==================================================

Listed weaknesses
-----------------

Surviving mutants
~~~~~~~~~~~~~~~~~

Of the mutants that the sign-off command draws for revisions A and B, two
survive, both in control logic (30 of 30 and 18 of 20 caught). The settings
run now catches 93 and 108, in the reciprocal table's held-word logic, with
a frame that starts on the word looked up last after a core reset and a
read of another word.

* 104 (103 before release 2.0, whose new logic renumbered the draw), the
  mesh interpolator's ``segment_end`` stuck at 0 in its pair logic.
  The branch that it changes, a segment that ends with no next pair ready,
  is never reached. RTL assertions check the facts behind that in every
  bench run: a table access discards pairs only between frames, the next
  pair is valid within eight cycles of one being taken, and it is valid
  whenever a segment ends. Coverage shows the branch unreached. The sign-off
  command's proof attempt stops at its conflict limit with no output
  difference in five frames.
* 97 (96 before release 2.0), in release 1.1's held-word logic of the row
  buffer. The held flag
  clears in every cycle with no write to the held slot, so the macro is
  read more often, and it survives only across an unbroken run of writes to
  the held slot. No read of that slot's word follows such a run in the next
  cycle, because the sampler reads a refilled slot only after the window
  control counts its drain as done (record of the testbench change). The
  proof attempt stops undecided at its time limit.

The mutant check simulates the design without its assertions, so these
cannot kill a mutant. Neither argument is a proof.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Power is the sign-off command's figure at the typical corner, without
  glitches. It takes the SRAMs' enable pins as independent, which counts the
  shift buffer's accesses at a fraction of their energy (the power analysis
  record), so the shift buffer's real saving is larger than the figure shows
  and its real power higher.
* A write to the row buffer slot of the held word (release 1.1's logic) is
  reached only by the unit tests, not by the testbench.
* The sign-off command's random mutants of the patched design did not land
  on the KEEP_HOLES logic. Nine faults planted in copies of it in the review
  all fail the new runs, and that is the only mutant evidence for it.
* The testbench cannot see a frame's start, only a window around it, and
  it allows every setting that may stand within four cycles of that window.
  Where no second beat follows a frame's TUSER beat, the window lasts until
  the frame's first output beat, and a settings write in that time cannot
  be judged, so the run fails (design review, T3). No run writes in such a
  window.
* A frame whose TUSER beat is taken with RUN at 1 and which is then held
  because RUN is cleared counted its latency from the take (design review,
  T4). The testbench now counts a waiting frame's row 0 from the cycle
  before TREADY rises again, which answers the case, but no run holds a
  frame that way.
* No run holds a frame for RUN with the input lead alone at its limit and
  no padding before it (design review, L1). The stalls run covers a held
  frame released in the padding, with a settings write after RUN.
* A padded row of a cut frame has no beat of its own. Its allowance counts
  from the beat that started the padding, which is wider than a row's own
  time. The testbench counts the row from the later of that beat's take
  and one row time after the row before began, which is never later than
  the start that the specification gives.
* While the input lead holds the input, surplus beats wait with TREADY low
  and are dropped once the output moves (design review, L8).
* The four-state runs leave out the random start, which asks for
  Verilator's own plusargs.
* A write that becomes ready at the second ``axi_clk`` edge after
  ``axi_rst_n`` falls is taken by the ready flops at that edge and cleared
  by the reset just after it, so AWREADY, WREADY and BVALID can show a pulse
  shorter than a cycle (seen in an RTL simulation). They are low at every
  later edge. The write may or may not take effect, as the interface
  specification allows.
* The bench takes longer than the 40 s of the design descriptions at every
  level on the machine of the whole sign-off of ``87f00d8``, with each level's
  other checks beside it: 44.0 s at revision A, 42.2 s at B, 53.2 s at A1,
  59.9 s at B1, 45.9 s at the square derivative, 48.5 s at the speed
  grade and 48.8 s at the eight-row derivative. In the whole sign-off of
  ``28a8718`` four levels were under 40 s, by 3.2 s at most. No level has a
  margin for a loaded machine. On release
  2.0's machine revision A's ten runs took 21.2 s four at a time, and on
  this one the same run of the same build took from 3.2 to 6.8 s with
  nothing else running. Each run but the short ones simulates about one
  frame, and a profile puts about a tenth of the time in the testbench and
  model and the rest in the design's own evaluation. A faster model of the
  SRAM macros gave no gain beyond that spread, since the simulator already
  inlines the kit's model and drops its tied-off test clock. No run
  of the locked testbench can be cut without changing the lock or the frozen
  RTL. The gate and mutant checks repeat the runs and take longer for it.
  Listed in ``tb/pending``.
* The speed grade's core period is stated twice. Its flow settings read it
  from its design description, and its sign-off configuration gives it to
  the SDC. Since release 1.5, ``make check-periods`` (in CI and in ``make
  signoff``) holds every level's limits, design description (both clocks
  and the bench's define), func constraints and, for the speed grade, the
  flow's setting to one period, and it fails on a copy of the speed grade's
  configuration with another period. The statements themselves remain two.
* The eight-row derivative's largest clock-tree slew is 0.146 ns at the slow
  corner against the constraints' 0.150 ns, a margin of 4 ps on the flow's
  extraction with sign-off's cell Liberty (0.144 ns at release 1.5). Sign-off's electrical check holds
  the same limit on its own extraction.
* The eight-row derivative's second row buffer channel opens into the
  44.5 um strip between the column and the keep-out (design review, E5;
  39.5 um before the die became 3:2).
  The column was not lowered out of it, since the first global route left
  no congested gcell in the strip, so the strip's margin is known only from
  that route and the routed layout, not from a count of its tracks.
* The eight-row derivative's spare groups follow its own placement (19
  groups of 294 cells), so a metal-only change made for revision A does not
  carry over to it as it is.
* At eight rows mutants 97 and 104 survive as at revision A (96 and 103
  before release 2.0). For 96, a slot
  is first read again by output row ``g - 3``, after the drain of row ``g``
  counts as done; the shortest write-to-read time seen in the patched
  testbench was 19 cycles. Neither argument is a proof.
* The TopMetal2 spacing check (the kit's TM2.bR, in the floorplan check)
  finds no TopMetal2 in any level, so on the delivered layouts it has
  nothing to measure. Its self-test case adds two wide straps 0.8 um apart
  and fails.
* The eight-row derivative's limits give its planned size of 26,000 cells as
  twice an estimate of about 12,700 cells, which is 25,400 (design review,
  E8). The figure is revision A's bound and stands; the comment is in the
  locked limits.
* Revisions A and B and the square derivative still repair hold on the
  global routes' estimates, which time some clock nets too long (revision
  A's global route adds 309 hold buffers there). At 133 MHz their delay
  cells cost area and power but no failing path, and the step stays so that
  the released layouts do not change.
* The slack table by path class counts each endpoint by its worst path
  only, so a class whose paths end where a worse path of another class ends
  does not show. The sampler's select is searched on its own for that
  reason. The tables are the flow's timing with the kit's cell Liberty.
* The speed grade's spare groups follow its own placement (20 groups of 309
  cells, against revision A's 22 of 339), so a metal-only change made for
  revision A does not carry over to the speed grade as it is.
* Mutants 96 and 103 survive with written arguments, not proofs (section
  Surviving mutants).
* The kit's density rules were not run, because the block is delivered
  unfilled and fill and density belong to the chip, which fills across the
  block's edges.
* The sign-off command's RTL comparison rests 129 of its 13,643 compare
  points (the disparity multiplier) on random cycles rather than proof.
* The static drop assumes a feed on every TopMetal1 strap along its whole
  length (the integration notes say what that means for the chip).
* The square derivative was built with one floorplan, which closed at 60%,
  so no other arrangement was compared.
* The route stage mends Metal1 runs that lie closer than 0.22 um along a
  macro (M1.e), which the router does not see. It looks only at macro
  edges, and sign-off's DRC remains the check for the rest.
* The floorplan check takes the core from the rows, and it does not report
  a signal pin that is missing from the layout.
* The comparison of revision A with the square derivative ties sign-off's
  figures to the DEF by its hash, but not the flow's own reports
  (utilization, congestion, clock arrivals).
* The square derivative's routed repair works to revision B's stream
  budgets, as revision A's does, so its stream ports keep more margin than
  its own budgets ask.
* The flow closes timing on the kit's cell Liberty, while sign-off and the
  hand-off models use the older release in the flow's IHP platform, which
  is less pessimistic at the slow corner by 81 ps on revision A's worst path
  and by 0.21 ns on revision A1's (record of the flow's timing against
  sign-off, section Before and after). With sign-off's Liberty the flow
  still differs from sign-off by up to 68 ps on setup, its own extraction
  and timer.
* The routed repair extracts by itself and takes one capacitance scale for
  both corners of a pass, so it runs a setup pass on the slow corner's
  scale and a hold pass on the fast corner's.

Other caveats
~~~~~~~~~~~~~

* At a release the sign-off command leaves out the kit's extra DRC rules.
  The record runs passed them.
* The release runs of releases 1.0, 1.1 and 1.2 were made from clones with
  no lock folder beside them, so their lock check was not applicable. The
  lock check passed in the record runs.
* A testbench built with ``BENCH_PERIOD_NS`` fails at any other period. For
  another speed grade, the design description's clocks and
  ``BENCH_PERIOD_NS`` must be set together (section Testbench).
* The bench time of 35.6 s for the ten runs at B1 in the sign-off of commit
  ``49ed066`` was taken on a loaded machine.

Testbench
---------

The self-checking testbench (``tb/``) is the locked copy, and it is the
sign-off command's bench at every level, so its coverage, mutant and netlist
checks run every run. It compares every output pixel and marker with the
reference model (``model/``) in ten runs: the full-frame workload,
back-to-back frames, shift-buffer collisions with backpressure, malformed
input and register and table access (both with output stalls), core resets,
settings that reach a frame, input gaps and line blanking (``gaps``),
output stalls that fill the window (``stalls``), and resets from a random
start. The two cases of settings written while a frame is padded sit on the
frames of the gaps and stalls runs. Every run checks the latency of every
output row by the rules of the Muslin-DRU specification (section Latency
and throughput) and reports its worst latency less allowance. Revisions A1
and B1 add two KEEP_HOLES runs in their patched copy (``eco/tb.patch``),
twelve runs in all, and the eight-row derivative's copy
(``rows8/tb.patch``) changes the window. Both patches must apply with no
offset or fuzz.

Each level's sign-off configuration plants one fault of its own, a copy of
the RTL whose input lead is never held (``tests/faults/``), and the stalls
run must fail on it. At revisions A and A1 it fails on row 7 of frame 0,
11,265 cycles against the limit of 10,241.

The rate with frames back to back is the project's own check, since every
run of the testbench times one frame. ``make rate-check``
(``tests/rate/``) runs three frames back to back at one beat a cycle with
the output always ready, at revision A's RTL at its period and at the speed
grade's, at the eight-row derivative and at revision A1's RTL, and fails
unless ``s_axis_tready`` stays high once the stream runs, ``m_axis_tvalid``
stays high from the first output beat to the last, and frames are taken and
leave 786,432 cycles apart. Its self-test, the RTL with a lead limit of
5,120, below the 5,396 that the lead reaches at the full rate, fails with
TREADY low in 639,189 cycles.

It runs at any core_clk period from 4 to 50 ns, given by ``+period_ns``,
which the sign-off command adds from the design description's first clock.
The axi_clk runs at twice that period. A run without ``+period_ns``, or
outside that range, fails. The design description's bench defines set
``BENCH_PERIOD_NS``, which makes the clock's delays constants of that period
for speed, and a run at another period then fails. A build without the
define takes the period at run time and is about a third slower.

Every run takes the same number of cycles at every period. The workload's
FIGURE ``mpix_per_s`` gives the rate over its one frame at the period in
use, the window's fill included, and its check is a cycle budget (795,487
cycles a frame, 131.5 Mpix/s at 7.518 ns). For another speed grade, set the design description's clocks
and ``BENCH_PERIOD_NS`` together.

``make bench-checks`` runs the testbench's own checks (the record of the
testbench change):

* the bench built and run by the sign-off command at 6.0, 7.518 and
  10.0 ns and compared run by run,
* the period faults, which must fail,
* the two padding cases of the gaps and stalls runs against copies of the
  RTL that latch the settings at the pins,
* every run four-state (``make bench-sim``).

``make eco-bench-sim`` runs the patched testbench four-state, and ``make
eco-rtl-checks`` runs the sign-off command's design and bench checks on
the patched design after ``eco/`` is applied to copies.

Release history
---------------

The work items of the project, closed and open:

.. table:: Work items

   ========== ============================================================
   state      item
   ========== ============================================================
   closed     specification, reference model, RTL, testbench, constraints,
              flow through placement, CI
   closed     scan, clock trees, grid, routing, GDS, whole sign-off in
              both modes, coverage in CI, RTL freeze
   closed     second review cases S1 to S4 (design review table)
   closed     revision B by ECO on the routed revision A
   closed     closure against the revised limits: testbench time, resets
              from a random start, revision B's own checks and margin,
              checks of the surviving mutant's argument
   closed     hand-off views of both revisions, their check, integration
              notes and release 1.0 (commit ``13377e6``)
   closed     power recovery on the workload at both revisions: analysis,
              RTL and flow changes, review, records and release 1.1
   closed     spare cells in both revisions, the flow's timing against
              sign-off, CTRL.KEEP_HOLES by metal only at revisions A1 and
              B1, and release 1.2
   closed     square derivative at 60%: plan and review, scripts by the
              level's settings, layout, sign-off, hand-off, comparison
              with revision A, and release 1.3
   closed     testbench at any period in 4 to 50 ns, K1 and K2 mended,
              mutants 93 and 108 caught, 96 and 103 answered, review, and
              the function checks at five levels (section Testbench)
   closed     lock renewed with that testbench; speed grade
              ``muslin_dru_fast`` at 150 MHz: constraints by period,
              closure by path class, sign-off, views, CI, records, and
              release 1.4
   closed     eight-row derivative ``muslin_dru_rows8``, clock slew and
              period checks, release notes, and release 1.5
   closed     output-row latency under input gaps and output stalls: runs
              on the released RTL, cause, input lead in the RTL, two
              reviews (L1 to L10), every level rebuilt, 3:2 die of the
              eight-row derivative, latency runs beside the locked
              testbench, whole sign-off with --record at seven levels,
              release run and hand-off folders of release 2.0
   closed     the locked testbench's gaps and stalls runs in every level's
              sign-off, the input-lead fault at every level, the rate
              check with frames back to back, documents on the latency
              allowance, resets and registers, whole sign-off of
              ``28a8718`` with every own check
   closed     documents: table access by ``core_clk`` edge after a core
              reset, the design review's runs, the one-frame rate goal in
              the limits; one rule for the patched copies; whole sign-off
              of ``87f00d8`` with every own check
   open       the bench time within the 40 s of the design descriptions
              with a margin for a loaded machine (``tb/pending``)
   ========== ============================================================

Release 2.0
~~~~~~~~~~~

Release 2.0 is commit ``b07dd64`` (the code of ``987a45e``), and ``git
checkout b07dd64`` followed by ``make signoff`` and ``make handoff``
rebuilds it. It changes the RTL after freeze so that every output row leaves
within seven input row times of its input row in every condition (design
review, E3): window control bounds how far the input may run ahead of the
output (the input lead, REACH + 1.5 rows of pixels), and the input stage
holds the input at that bound. Revision A as released up to 1.5 let the
input run 7.75 row times ahead after an output stall, and the new stalls
run broke the limit there by up to 2,048 cycles at ten rows and 1,024 at
eight. Two reviews of the change (rows L1 to L10) changed the documents
and the latency accounting. Every level was rebuilt from the new RTL, the
eight-row derivative in a 3:2 die of 2,256 x 1,504 um, and the metal-only
KEEP_HOLES change of revisions A1 and B1 now finds its spare groups by
distance and loads its long nets against the antenna rule.

At release 2.0 the lock held release 1.5's testbench, and the sign-off
command refuses a pending row on its lock check, so the runs gaps and
stalls, the output stalls added to the malformed and tables runs and the
strict allowance ran as the latency runs, a patch on the locked testbench,
beside each level's sign-off. The lock now holds that testbench (section
Testbench). Revisions A1 and B1
take release 1.5's KEEP_HOLES patch of the testbench, with cheaper scenes
and waits that leave every run's log the same but for the simulator's
timing lines.

The whole sign-off with ``--record`` of commit ``987a45e`` from a clean
clone gave SIGNOFF PASS at all seven levels with every own check, in 168
minutes, and left ``runs/signoff.csv`` as it was. The release run from a
clean clone of ``b07dd64`` passed all seven levels with every own check in
85 minutes, and ``make handoff`` built the seven folders from it. The
record of release 2.0 gives the runs, the cause, the reviews and the
comparison with release 1.5.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit ``9ac1e35``, and ``git checkout 9ac1e35`` followed by
``make signoff`` and ``make handoff`` rebuilds it. It adds the eight-row
derivative ``muslin_dru_rows8``, the clock slew check and the period check,
and moves the README's history and weaknesses into these notes; the six
levels of release 1.4 build byte for byte as released. The record of the
eight-row derivative gives its floorplan, closure and first sign-off, and
the record of release 1.5 the whole sign-off of the seven levels with
``--record`` (commit ``46e1b22``, 146 minutes) and the release run, which
passed all seven levels with every own check in 79 minutes. CI passed from
a clean clone of commit ``de26779`` in 16 minutes. Revision B1's bench
took 41.3 s of processor time in the release run, over the 40 s budget,
which stays open (see the listed weaknesses); no sign-off check failed.

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit ``cb552d1``, and ``git checkout cb552d1`` followed by
``make signoff`` and ``make handoff`` rebuilds it. It renews the lock with
the testbench of the last change, so the lock check passes at every level
again, and adds the speed grade ``muslin_dru_fast`` at 150 MHz, with its
own constraints, design description, settings and sign-off configuration.
Revisions A, B, A1, B1 and the square derivative build byte for byte as in
release 1.3. The record of the speed grade gives its closure by path class,
its whole sign-off with ``--record`` (commit ``7bc3073``, all six levels
SIGNOFF PASS, 112 minutes 42 seconds) and its comparison with revision A.

The lock was renewed with the testbench of the last change (section
Testbench), so the sign-off command's lock check passes again at every
level, ``tb/pending`` lists nothing, and the landing check and ``make
signoff`` judge each sign-off verdict as it is (commit ``78244ac``). CI
(``.ci/run``) passed from a clean clone of that commit placed beside the
lock folder, with an empty home folder, in 11 minutes 16 seconds, and from
one of commit ``771224f``, which adds the speed grade, in 13 minutes.

Revision A's RTL, synthesized at 6.667 ns and placed on revision A's
floorplan, met the period at placement in every path class, the sampler's
slot select and the shift buffer's compare-and-select loop included, so
the RTL of the speed grade is unchanged (record of the speed grade). The
first routed layout missed by 0.199 ns in four classes. Each worst path
carried hold delay cells that the repair had added on the global routes'
estimates, which timed some clock nets far too long. With that hold repair
left to the clock tree's stage and the routed repair, in the level's own
settings, the layout closes with margin. The five released levels build
byte for byte as at release 1.3.

The open-items list (``signoff/pending``) has been removed, since nothing
is open.

The release 1.4 record gives the release run. From a clean clone of commit
``cb552d1``, placed beside the lock folder, with an empty home folder:

* ``make signoff SIGNOFF_ARGS=--release`` rebuilt the six layouts, their
  GDS and views and the patched design's synthesis from the committed files
  and ran the whole sign-off of each level with the release bars. All six
  ended with SIGNOFF PASS (30 checks passed for revision A, the square
  derivative and the speed grade, 31 for each of B, A1 and B1, the lock and
  record checks included). Each released level's final DEF was byte for
  byte its release 1.3 record run's and the speed grade's its record run's.
  The project's own checks on six layouts, the check of the views on six
  levels with its 17 self-test cases, and the unit tests against release
  1.0 with 4 of 4 broken copies caught passed. It took 59 minutes 25
  seconds.
* ``make handoff`` then built the six hand-off folders (186 to 187 MB for
  the revisions and the speed grade, 170 MB for the square derivative) in
  28 seconds.
* Nothing is open. There is no ``signoff/pending`` file, and ``tb/pending``
  lists nothing.

CI (``.ci/run``) passed from a clean clone of commit ``5cc9572``, which
adds records and documents to the release commit, placed beside the lock
folder with an empty home folder, in 13 minutes 36 seconds. Later commits
change documents and the tool notes, and drop from the Makefile's level
settings a variable that no level set, which leaves every stage's inputs
as they were. CI passed again from a clean clone of that commit,
``58ebf91``, in 14 minutes 30 seconds. Commit ``ed036db`` then tidies the
speed grade's scripts (the path-class report, the view check's
environment, where the period is read) without changing a stage's inputs,
a report or a result, and CI passed from a clean clone of it, beside the
lock folder with an empty home folder, in 13 minutes 43 seconds. The
commits after it change documents only.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit ``e02c63b``, and ``git checkout e02c63b`` followed by
``make signoff`` and ``make handoff`` rebuilds it. It adds the square
derivative ``muslin_dru_square`` and builds every level's outline, keep-out,
pins and macro arrangement from the level's settings. Revisions A, B, A1
and B1 build byte for byte as in release 1.2. The record of the square
derivative gives its plan, layout, first sign-off and comparison with
revision A.

Revisions A, B, A1 and B1 are those of release 1.2. The flow scripts now
take the outline, keep-out and pins from each level's settings, and every
stage of the four rebuilds byte for byte, so their release 1.2 record runs
stand for them. The square derivative's whole sign-off with ``--record``
of commit ``721bbf6`` ended with SIGNOFF PASS (29 checks passed, the record
check not applicable because the run writes the record), after a first run
that failed on three Metal1 spacing faults, which the route stage now
mends (record of the square derivative). It meets every limit of revision
A, the power goal (24.35 mW) and the die-area goal (3,367,225 um2, 59.9%
utilization).

The release 1.3 record gives the release run. From a clean clone of that
commit, placed beside the lock folder, with an empty home folder:

* ``make signoff SIGNOFF_ARGS=--release`` rebuilt the five layouts, their
  GDS and views and the patched design's synthesis from the committed files
  and ran the whole sign-off of each level with the release bars. All five
  ended with SIGNOFF PASS (30 checks passed for revision A and the square
  derivative, 31 for each of B, A1 and B1, the lock and record checks
  included), each final DEF byte for byte its record run's, and the
  project's own checks, the check of the views on five levels with its 17
  self-test cases, and the unit tests against release 1.0 passed. It took
  48 minutes 22 seconds.
* ``make handoff`` then built the five hand-off folders (186 to 187 MB for
  the revisions, 170 MB for the square derivative).
* Nothing is open in ``signoff/pending``.

CI (``.ci/run``) passed from a clean clone of commit ``e02c63b`` with an
empty home folder in 4 minutes 38 seconds. Later commits change documents,
renew the square derivative's picture, which had been made before the
route stage's Metal1 repair, and change scripts without changing what they
build. The pictures and the pin table share the floorplan check's LEF and
DEF readers, and the floorplan takes the keep-out from the same proc as the
later stages. Rerun, the five final DEFs, revision A1's change picture and
both congestion maps came out byte for byte the same. The commits after
those change the testbench, its patch for revisions A1 and B1, the checks
around it and the documents, and leave the RTL, the model, the constraints
and the flow as released (section Release 1.4).

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``c0afd62``, and ``git checkout c0afd62`` followed by
``make signoff`` and ``make handoff`` rebuilds it. It puts 22 groups of
spare cells into the base of revisions A and B, has the flow time routed
wires as sign-off does, and adds revisions A1 and B1, which take
CTRL.KEEP_HOLES on 32 of the spares by a change of Metal1 to Metal4 and
Via1 to Via3 alone. The records of the spare cells, of the flow's timing
against sign-off and of the KEEP_HOLES change give the details.

Release 1.2 does not change the frozen RTL. Revisions A1 and B1 take their
change as patches of RTL, model and testbench in ``eco/``, which make
applies to copies (design review, rows K1 to K3).

The whole sign-off runs with ``--record`` of commits ``11d4afb`` (revisions
A1 and B1) and ``d6cd38a`` (revisions A and B), which build the same files,
ended with SIGNOFF PASS for each level (30 checks passed for A1 and B1, 29
for A and 30 for B, the record check of each run not applicable because it
writes the record). Every limit of release 1.1 holds, the 28.8 mW power
goal included (25.11 to 25.16 mW). The flow now times routed wires as
sign-off does (the record of the flow's timing against sign-off), and the
view check's tolerance follows from the gap that it measures. The release
run of commit ``c0afd62`` passed the four levels again with every own
check. From a clean clone of that commit with an empty home folder:

* ``make signoff SIGNOFF_ARGS=--release`` rebuilt the four layouts, their
  GDS and views and the patched design's synthesis from the committed files
  and ran the whole sign-off of each level with the release bars. All four
  ended with SIGNOFF PASS (29 checks passed for revision A, 30 for each of
  B, A1 and B1), each final DEF byte for byte the record runs', and the
  project's own checks, the check of the views on four levels with its 17
  self-test cases, and the unit tests against release 1.0 passed. It took
  46 minutes 9 seconds.
* ``make handoff`` then built the four hand-off folders (186 to 187 MB
  each).
* Nothing is open in ``signoff/pending``.

The clone had no lock folder beside it, so its lock check was not
applicable there. The lock check passed in the record runs. CI
(``.ci/run``) passed from a clean clone of commit ``3e02a4e`` with an empty
home folder in 5 minutes 5 seconds. Later commits change documents and
three scripts without changing what they build: the Makefile's GDS recipe
of revisions A and B, the metal-only ECO's edit session, and the floorplan
check. Rerun, every stage stayed up to date or wrote byte for byte the same
files, and the check gave the same results.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``083366f``, and ``git checkout 083366f`` followed by
``make signoff`` and ``make handoff`` rebuilds it. It holds function, speed,
outline, pins and every limit of release 1.0 and cuts the power of the
bench workload by a third:

.. table:: Workload power by sign-off's groups (mW)

   ============== ============ ============ ============ ============
   group          1.0, rev. A  1.1, rev. A  1.0, rev. B  1.1, rev. B
   ============== ============ ============ ============ ============
   total          36.03        24.59        36.07        24.63
   SRAM macros    17.15        7.45         17.15        7.45
   registers      11.20        9.85         11.20        9.85
   clock network  5.39         4.93         5.39         4.93
   combinational  2.28         2.36         2.33         2.40
   ============== ============ ============ ============ ============

Release 1.1 changes the RTL to save power, with the power analysis as its
reason. The SRAMs are left idle where their output already holds the word
asked for, and four more register groups sit behind clock gates. Function,
ports, registers, throughput and latency are as before, the locked
testbench passes unchanged, and the change was reviewed with concrete cases
(design review, rows P1 to P18).

The power analysis of release 1.0 (``runs/``) ranks the causes, and the
records of the RTL change and of the clock trees give each change with its
saving. In short, the row buffer and the reciprocal table leave their SRAM
idle when it already holds the word asked for (4.5 and 2.5 mW), the shift
buffer skips reads of forwarded words and writes a run of samples on one
word once (2.6 mW), four register groups moved behind clock gates (1.4 mW in
the registers), and the register trees are built without data-path timing
from buffers of sizes 2 to 8 (1.4 mW in the clock network, after the new
gates had added 0.7 mW). Sizing recovery with a 0.9 ns setup floor gave
nothing measurable and is kept for its floor. From a clean clone of that
commit with an empty home folder:

* ``make signoff SIGNOFF_ARGS=--release`` rebuilt both layouts and their
  views from the committed files and ran the whole sign-off of each
  revision with the release bars. Both ended with SIGNOFF PASS (29 checks
  passed for revision A, 30 for revision B), with the same figures as the
  record runs, and the project's own checks, the check of the views and
  the unit tests against release 1.0 passed on both layouts. It took 17
  minutes 31 seconds.
* ``make handoff`` then built both hand-off folders (185 MB each).
* Nothing is open in ``signoff/pending``.

The clone had no lock folder beside it, so its lock check was not
applicable there. The lock check passed in the record runs of commit
``c203859``. CI (``.ci/run``) passed from a clean clone of commit
``083366f`` with an empty home folder in 3 minutes 16 seconds. Later
commits change no built file.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``13377e6``, and ``git checkout 13377e6`` followed by
``make signoff`` and ``make handoff`` rebuilds it. The RTL was frozen at
commit ``517addf``. One change came after the freeze for release 1.0, in
assertions only. From a clean clone of that commit with an empty home
folder:

* ``make signoff SIGNOFF_ARGS=--release`` rebuilt both layouts and their
  views from the committed files and ran the whole sign-off of each
  revision with the release bars. Both ended with SIGNOFF PASS (29 checks
  passed for revision A, 30 for revision B, the record check included),
  and the project's own checks and the check of the views passed on both
  layouts. It took 18 minutes 48 seconds.
* ``make handoff`` then built both hand-off folders.
* Nothing is open in ``signoff/pending``.

The clone had no lock folder beside it, so its lock check was not
applicable there. The lock check passed in the record runs of commit
``a2c72d3``, whose workload power revision A's table gives (release 1.0
row), and which the release run matched within the record check's bounds.
At a release the sign-off command leaves out the kit's extra DRC rules,
which the record runs passed. CI (``.ci/run``) passed from a clean clone of
commit ``92a0cf6`` in 3 minutes.
