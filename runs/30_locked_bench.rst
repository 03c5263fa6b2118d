Locked testbench with the runs gaps and stalls at every level
=============================================================

The lock now holds release 2.0's testbench: the project's testbench of
commit ``56a2a98`` with ``latency/tb.patch`` applied, byte for byte. The
project's ``tb/`` was the older text, so the lock check failed at every
level and in CI. This record covers the bench made equal to the lock, the
sign-off configurations that run the two latency runs and plant the
input-lead fault, the bench time on the machine of this run, the new check
of the rate with frames back to back, and the whole sign-off of every level.

Testbench and configurations
----------------------------

``tb/`` was copied from the lock in a commit of its own (``24188be``), and
``latency/`` went with the next. The patches of revisions A1 and B1
(``eco/tb.patch``, which is the former ``latency/eco_tb.patch``) and of the
eight-row derivative (``rows8/tb.patch``) were re-based on the locked text.
``eco/rtl.patch`` had applied with offsets too, and was re-based with the
same patched RTL as its result. Every patched copy now fails when a hunk
needs an offset or fuzz; a copy of ``rows8/tb.patch`` with one hunk moved
by two lines failed as it should::

   rows8: rows8/tb.patch applies only with an offset or fuzz

Each design description runs ``gaps`` and ``stalls`` ahead of the random
start, ten runs (twelve at A1 and B1), and each sign-off configuration
plants ``tests/faults/unbounded_input_lead.patch``, a lead limit of 8,191,
which must fail the stalls run. Before the whole run, with ``--only
design,bench,faults`` at A and A1::

   unbounded_input_lead: caught by bench:run/test=stalls: BENCH FAIL frame 0
   output row 7 took 11265 cycles, limit 10241

The settings-broken bench check takes its two padding cases from the gaps
and stalls runs again, as the locked testbench has them, and the four-state
runs of ``make bench-sim`` now include both (25.0 and 26.4 s in CI).

Rate with frames back to back
-----------------------------

The statement of work asks for one pixel per cycle. The sign-off bench's
figure is over one frame, from its first input pixel to its last output
pixel, and includes the window's fill, so its limit of 131.5 Mpix/s would
pass a design that loses about 3,600 cycles in every frame. ``make
rate-check`` (``tests/rate/rate_tb.sv``) sends three frames back to back at
one beat a cycle with the output always ready and fails unless TREADY stays
high once the stream runs, TVALID stays high from the first output beat to
the last, and frames are 786,432 cycles apart at both ports.

.. table:: Rate check, CI of ``730dabe``

   ================================== ============ =========== ================ ===============
   RTL                                TREADY low   TVALID low  frame period     one frame with
                                                               in, out          the fill
   ================================== ============ =========== ================ ===============
   revision A, 7.518 ns               0            0           786,432, 786,432 791,836
   revision A, 6.667 ns (speed grade) 0            0           786,432, 786,432 791,836
   eight-row derivative               0            0           786,432, 786,432 790,812
   revision A1                        0            0           786,432, 786,432 791,836
   lead limit 5,120 (self-test)       639,189      639,189     999,309, 999,588 1,004,992
   ================================== ============ =========== ================ ===============

The self-test fails as it must. Its lead limit lies below the 5,396 pixels
that the lead reaches at the full rate, so the input is held in every row.

Bench time
----------

This run was made on another machine than release 2.0's, and the same
bench takes longer on it. Revision A's ten runs took 21.2 s four at a time
in the latency runs of release 2.0 and take 47 s four at a time here, with
nothing else running (39 s one run at a time).

.. table:: Revision A's runs, one at a time and four at a time, nothing else running (s)

   ============= ========= =========
   run           one       four
   ============= ========= =========
   workload      5.0       6.9
   frames        5.0       5.0
   collisions    3.7       6.3
   malformed     6.3       5.7
   tables        4.9       6.9
   core_reset    1.5       1.5
   settings      1.6       1.8
   gaps          6.7       6.7
   stalls        4.0       6.6
   random_start  0.3       0.3
   all           39.1      47.6
   ============= ========= =========

Each run but the short ones simulates about one frame (786,432 to about
1,060,000 cycles) at 150,000 to 200,000 cycles a second. In a profile of the
stalls run the testbench's and the model's own code took about a tenth of
the time. The rest went to the design's evaluation, the clock-gated domains,
the SRAM models and the simulator's scheduling. The runs are the locked
testbench's and the RTL is frozen, so neither can be cut here without
changing a locked or signed-off file. Revisions A1 and B1 add the two
KEEP_HOLES runs of their patch, which spend one frame each on their checks,
and nothing in them is idle that could be cut without dropping a pixel
comparison. The figure over the 40 s of the design descriptions is listed in
``tb/pending``.

A faster simulation model of the SRAM macros, which the sign-off command
would take from a ``[[macro]]`` entry, was tried on revision A's bench
before the whole sign-off of ``28a8718``: the same modules and pins, the
same test multiplexers, reads, masked writes and write-through, without the
kit model's time stamps. Built with the sign-off command's own command
line, the workload run took 3.19 s at best of five against 3.32 s with the
kit's model, while the kit's build alone ranged from 3.32 to 6.77 s over
those five runs with nothing else running. The simulator already inlines
the kit's model into each wrapper and drops its tied-off test clock, so the
macros' share of the profile is their reads and writes, which any model
must make. The model was not taken, and no ``[[macro]]`` entry was added.

Whole sign-off of ``730dabe``
-----------------------------

The whole sign-off, ``make signoff`` of ``730dabe`` from a clean clone beside
the lock folder with an empty home folder, built all seven layouts in 9
minutes and then ran the sign-off command level by level, about 35 minutes
a level, most of it in DRC. Six levels gave SIGNOFF PASS, with bench times
of 49.7 s (A), 37.2 s (B), 57.4 s (A1), 47.1 s (B1), 47.3 s (square) and
42.8 s (fast). The session ended while the eight-row derivative's level was
running, so that level and the own checks were not judged in that run.

Whole sign-off of ``28a8718``
-----------------------------

``make signoff`` of ``28a8718`` (the code of ``730dabe`` with documents and
records only added) ran again from a clean clone beside the lock folder
with an empty home folder, after ``make -j 2 layout revb reva1 revb1 square
fast rows8 rows8-sources``. The layouts took 9 minutes and the seven levels
3 hours 28 minutes, about 30 minutes a level, of which DRC took 25 to 32.
Every level gave SIGNOFF PASS, with lock and record passing and the
input-lead fault caught by the stalls run at each. At the six levels that
finished in the run of ``730dabe``, the slack, IR drop, die, one-frame
rate, latency, coverage, mutant, cell and power figures are the same as
there, and only the bench time differs. The gaps and
stalls runs caught no further mutant, and the two control survivors are
97 and 104 at every level. The verdict lines of the run's log::

   SIGNOFF PASS muslin_dru: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_revb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_reva1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_revb1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_square: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_rows8: 31 passed; not applicable: frozen, rebuilt, levels

.. table:: Whole sign-off of ``28a8718``, by level

   ====== ======= ===== ============ ============ ========= ==========
   level  verdict runs  bench time   lines /      mutants   worst
                        (s)          branches (%) (control) latency
   ====== ======= ===== ============ ============ ========= ==========
   A      PASS    10    39.1         99.54, 97.99 30, 18    6,671
   B      PASS    10    36.8         99.54, 97.99 30, 18    6,671
   A1     PASS    12    53.3         99.55, 98.02 30, 18    6,671
   B1     PASS    12    53.6         99.55, 98.02 30, 18    6,671
   square PASS    10    37.3         99.54, 97.99 30, 18    6,671
   fast   PASS    10    42.4         99.54, 97.99 30, 18    6,671
   rows8  PASS    10    39.3         99.54, 97.99 30, 18    5,647
   ====== ======= ===== ============ ============ ========= ==========

The worst latency is the stalls run's at every level (cycles, less the
allowance for stalls in the row's own time). The bench time is over the
40 s of the design descriptions at A1, B1 and the speed grade, and within
3.2 s of it at the other levels, with each level's other checks running
beside the bench. No level has a margin for a loaded machine, and
``tb/pending`` lists the figure.

The project's own checks followed in the same ``make signoff`` and took
11 minutes, and all passed: the rate check at A, the speed grade's clock,
the eight-row derivative and A1 (786,432 cycles a frame at both ports,
TREADY and TVALID never low) with its self-test failing as it must; the
floorplan check at every layout, with its self-test cases at all but A1
and B1, whose own checks run the check alone (utilization 53.4%
at A, 60.0% at the square derivative, 53.5% at the speed grade, 52.9% at the
eight-row derivative); the scan shift of eight chains (390 / 389 flops, 373
/ 372 at eight rows) and the four-state check of every final netlist; the
eight-row derivative's clock slew (0.146 ns slow, 0.089 ns typical,
0.059 ns fast, against 0.150 ns); the period check and its self-test; the
check of the views (the timing models' port slacks within 36 ps of
sign-off's at A and A1, 39 ps at B and B1, 37 ps at the square and
eight-row derivatives and 43 ps at the speed grade, against 70 ps) with its
17 self-test cases; and the unit
tests against release 1.0, with all four broken copies caught.

CI of ``28a8718`` (``.ci/run`` from a clean clone beside the lock folder)
passed in 21 minutes. Not run here: a release run.

``make signoff`` of ``87f00d8`` ran from a clean clone beside the lock
folder with an empty home folder, after ``make -j 2 layout revb reva1 revb1
square fast rows8 rows8-sources``. Since ``28a8718`` the limits carry the
lock's new wording of the one-frame rate goal, with no figure changed, and
the patched copies of revisions A1 and B1 and of the eight-row derivative
come from one build rule, whose copies are byte for byte the old rules'.
The layouts took 7 minutes, the seven levels and the own checks 4 hours 15
minutes. Every level gave SIGNOFF PASS, and every own check passed
(``SIGNOFF_RC=0``). The verdict lines of the run's log::

   SIGNOFF PASS muslin_dru: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_revb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_reva1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_revb1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS muslin_dru_square: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS muslin_dru_rows8: 31 passed; not applicable: frozen, rebuilt, levels

The slack, IR drop, die, DRC, one-frame rate, latency, coverage, mutant,
cell and power figures of every level, read from each level's report, equal
those of ``28a8718``, as do the own checks' utilization, rate, clock slew,
views and unit figures that the log shows. Only the bench time differs:

.. table:: Bench time in the whole sign-off of ``87f00d8``

   ====== ===== ============ ==========================
   level  runs  bench time   in the run of ``28a8718``
                (s)          (s)
   ====== ===== ============ ==========================
   A      10    44.0         39.1
   B      10    42.2         36.8
   A1     12    53.2         53.3
   B1     12    59.9         53.6
   square 10    45.9         37.3
   fast   10    48.5         42.4
   rows8  10    48.8         39.3
   ====== ===== ============ ==========================

It is over the 40 s of the design descriptions at every level, and
``tb/pending`` lists it. CI of ``b3b9cd3`` and of ``87f00d8`` passed in 26
and 22 minutes. Not run here: a release run.
