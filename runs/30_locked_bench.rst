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

Whole sign-off
--------------

The whole sign-off, ``make signoff`` of ``730dabe`` from a clean clone beside the lock folder with an empty home folder, built all seven layouts in 9 minutes and then ran the sign-off command level by level, about 35 minutes a level, most of it in DRC. Six levels gave SIGNOFF PASS. The eight-row derivative's level was still running when this record was written, and the project's own checks that follow the seven levels had not started, so neither is judged here. The bench's coverage and mutant figures are those of release 2.0 at every level, with the same two control survivors (97 and 104); the gaps and stalls runs caught no further mutant. The fault was caught by the stalls run at every level that finished.

.. table:: Whole sign-off of ``730dabe``, by level

   ====== ======= ===== ============ ============ ========= ==========
   level  verdict runs  bench time   lines /      mutants   worst
                        (s)          branches (%) (control) latency
   ====== ======= ===== ============ ============ ========= ==========
   A      PASS    10    49.7         99.54, 97.99 30, 18    6,671
   B      PASS    10    37.2         99.54, 97.99 30, 18    6,671
   A1     PASS    12    57.4         99.55, 98.02 30, 18    6,671
   B1     PASS    12    47.1         99.55, 98.02 30, 18    6,671
   square PASS    10    47.3         99.54, 97.99 30, 18    6,671
   fast   PASS    10    42.8         99.54, 97.99 30, 18    6,671
   rows8  running 10    --           --           --        --
   ====== ======= ===== ============ ============ ========= ==========

CI of ``730dabe`` (``.ci/run`` from a clean clone beside the lock folder) passed in 22 minutes, beside the layouts and the first level of the whole run, with the sign-off command's fault check, the rate check and its self-test, and the four-state runs of gaps and stalls. Not run here: the eight-row derivative's sign-off of this commit, the own checks of the whole run (floorplan, scan, four-state, clock slew, period, view and unit checks on the final layouts), and a release run.
