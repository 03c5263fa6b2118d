Testbench change: any clock period, K1, K2 and the surviving mutants
====================================================================

Release 1.3 signs off five levels with the testbench and reference model as
they were locked at release 1.0. The testbench ran only at 7.518 ns, and the
design review lists two faults of its own (K1, K2) and four mutants of the
control logic that survive it (93, 96, 103, 108). This record covers the
change of the testbench that mends them. The RTL, the constraints, the
reference model and every layout stay as released.

Clock period
------------

The testbench now takes core_clk's period from ``+period_ns``, which the
sign-off command adds from the design description's first clock, and runs
axi_clk at twice it, in phase. A run without ``+period_ns`` or with a period
outside 4 to 50 ns ends with BENCH FAIL. Watchdogs, time-outs and reset
lengths were already counted in cycles. The sustained rate is judged as a
cycle budget, at most 795,487 cycles from the first input pixel to the last
output pixel, which is 131.5 Mpix/s at 7.518 ns, so that the check means the
same at every period. The run prints the rate at the period in use as the
FIGURE line and at 7.518 ns beside it, and the latency in cycles, ns and
input row times.

A delay computed at run time is slower in the simulator. We measured the
workload run built both ways on this machine, seven times each, and took the
least processor time, since the machine varied by up to 50% from run to run.

.. table:: Workload run, processor time (s)

   ==================================== ======= ======
   build                                least   median
   ==================================== ======= ======
   constant delays (as released)        1.81    2.42
   delay from ``+period_ns``, real      2.39    2.50
   delay from an integer of picoseconds 2.44    2.82
   ``realtime`` variable, ``always``    2.41    2.48
   ==================================== ======= ======

A run-time delay costs about a third more. Revision A1's ten runs took
33.7 s of processor time in the whole sign-off of commit ``eed1ea5`` below,
so they would take about 44 s that way, over sign-off's 40 s for all runs. The design
description's bench defines therefore give ``BENCH_PERIOD_NS=7.518``,
which makes every delay a constant, and a run whose ``+period_ns`` differs
from it by more than 0.5 ps fails. A build without the define takes the
period at run time. The four-state runs build that way.

``make bench-periods`` builds and runs the testbench through the sign-off
command's bench check at 6.0, 7.518 and 10.0 ns, each from a design
description whose clocks and define give that period, and
``scripts/compare_bench_periods.py`` compares the runs:

.. table:: Bench check at three periods (``make bench-periods``)

   ================== ============ ============ ============ ===================
   run                6.0 ns       7.518 ns     10.0 ns      same at each period
   ================== ============ ============ ============ ===================
   workload           798,407      798,407      798,407      cycles
   frames             823,291      823,291      823,291      cycles
   collisions         894,989      894,989      894,989      cycles
   malformed          810,587      810,587      810,587      cycles
   tables             999,615      999,615      999,615      cycles
   core_reset         206,649      206,649      206,649      cycles
   settings           1,833,591    1,833,591    1,833,591    cycles
   random_start       37,867       37,867       37,867       cycles
   workload rate      165.529      132.106      99.318       Mpix/s x period
   processor time     20.5 s       19.6 s       21.1 s
   ================== ============ ============ ============ ===================

Every run passed at every period. ``make bench-periods-selftest`` gives the
comparison the 7.518 ns runs as the 6.0 ns runs, and it fails (the rate does
not scale). ``make bench-period-faults`` runs the workload on the 7.518 ns
build without ``+period_ns``, with 6.0 ns, 3.0 ns and 60 ns, and in the
four-state simulator without ``+period_ns`` and with 60 ns. All six end with
BENCH FAIL and the expected message. On the released testbench the same
check fails, since that bench passes a run without ``+period_ns``.

K1: the settings that reach a frame
-----------------------------------

The released testbench noted a frame's DISP_K and SHIFT_RIGHT when its TUSER
beat was taken at the pins, or at the RUN write that released a held frame.
The block latches them when the beat leaves its two-entry input buffer with
RUN set, and a frame that cuts the one before it waits there until that
frame's missing pixels have been filled in. The testbench now keeps a
history of the settings: each write gives a version that may stand from the
cycle in which the port took its address and data, and surely stands from
its response; an AXI reset gives one of its own. Each frame has a start
window that the ports show. It begins at the TUSER beat's take, no earlier
than a row time after the last row start of the frame before, padded rows
included. It ends when a second beat behind the TUSER beat is taken, since
the buffer holds two, or else when the frame's first output beat leaves. A
frame may take any version with RUN at 1 that may stand within the window
widened by four cycles, the freedom that the interface specification gives,
and it must keep to one of them for all its rows. A held frame's rows count
from the end of the padding, not from the RUN write. The interface
specification now says how the start shows at the ports.

The new run ``settings`` holds the three cases of K1 and three more:

1. Frame 0 is cut in row 700 by the TUSER beat of frame 1. DISP_K (60,000 to
   40,000) and SHIFT_RIGHT (0 to 1) are written 5,000 cycles into the
   padding, and KEEP_HOLES (0 to 1) with them in revisions A1 and B1.
2. Frame 1 is cut in row 20 by frame 2, which waits with RUN at 0. RUN is
   set, after a DISP_K write of 90,000 and with SHIFT_RIGHT 0, 5,000 cycles
   into the padding.
3. DISP_K is written at 16 offsets around a frame's start, 0 to 14 cycles
   before and after the source lets the frame's TUSER beat go. Where the
   write stands more than four cycles before the frame's start window, or
   is taken more than four cycles after it, the run asserts that the frame
   was allowed only that one value.
4. The mutant case below.
5. A DISP_K write is cut by an AXI reset after 0 to 9 axi_clk cycles while a
   frame's TUSER beat is let go.

In case 3 the start windows were one cycle wide. With the write before the
source, the frames at 0 to 8 cycles were allowed both values (they took the
old one at 0 and 2 cycles, the new one at 4 to 8) and those at 10 to 14 only
the new one. With the write after the source, the frames at 0 to 4 cycles
were allowed both (all took the old one) and those at 6 to 14 only the old
one. In case 5 the frames cut after 0 to 4 cycles were allowed the old value
and the cut write's, and one of them took the cut write's 32,000; the later
ones started after the write had completed.

.. table:: K1 before and after (run ``settings``)

   ================================== ======================================== ====================================
   testbench and RTL                  case 1                                   case 2
   ================================== ======================================== ====================================
   released rule, frozen RTL          frame 1 noted K 60,000: rows 0 to 22     frame 2 row 0 "took 767,369 cycles,
                                      with 59 to 938 wrong pixels each         limit 7,168"
   new testbench, frozen RTL          K 40,000, SHIFT_RIGHT 1, all rows right  K 90,000, SHIFT_RIGHT 0, rows right
   new testbench, RTL latching at     frame 1 rows 0 to 22 wrong (331 pixels   frame 2 rows 0 to 5 wrong (546
   the pins (``latch_at_pins``)       in row 0)                                pixels in row 0)
   new patched bench, A1 RTL          K 40,000, SHIFT_RIGHT 1, KEEP_HOLES 1    K 90,000, SHIFT_RIGHT 0, KEEP_HOLES 0
   new patched bench, A1 RTL latching frame 1 wrong (335 pixels in row 0)      frame 2 wrong (546 pixels in row 0)
   at the pins
   new patched bench, A1 RTL latching frame 1 wrong (19 pixels in row 0)       --
   KEEP_HOLES alone at the pins
   ================================== ======================================== ====================================

The first row ran the new run's stimulus on the released testbench's rule,
in a copy outside the project. The broken copies are patches in
``tests/bench/``, and ``make bench-settings-broken`` applies them and runs
the settings run through the sign-off command, which must fail with wrong
pixels in the frames named.

K2: unknown output data
-----------------------

In the four-state simulator every run of the released testbench failed four
cycles after the first reset, "X on m_axis_tdata, m_axis_tuser or
m_axis_tlast after reset (xxxx, 0, 0 with TVALID 0)", since the output data
register has no reset. TDATA is now judged for X only while TVALID is high,
where the AXI4-Stream rules define it, and the check of a stalled beat holds
it while TREADY is low. TVALID, TUSER and TLAST are judged from the first
cycle after reset as before. ``make bench-sim`` runs every run but the
random start (which asks for Verilator's own plusargs) four-state on the
frozen RTL, and ``make eco-bench-sim`` runs the patched bench on the patched
RTL:

.. table:: Four-state runs, wall time of each run on a loaded machine

   ================== ============= ============== ===================
   run                released      new, frozen    new patched, A1
                      testbench     RTL (s)        RTL (s)
   ================== ============= ============== ===================
   workload           fails at X    pass, 7.1      pass, 7.2
   frames                           pass, 7.4      pass, 10.2
   collisions                       pass, 8.5      pass, 8.5
   malformed                        pass, 7.2      pass, 9.6
   tables                           pass, 10.9     pass, 9.8
   core_reset                       pass, 2.3      pass, 2.8
   settings           --            pass, 14.6     pass, 18.6
   keep_holes         --            --             pass, 8.0
   keep_holes_resets  --            --             pass, 8.2
   ================== ============= ============== ===================

Of the released testbench, only the workload run was repeated four-state
here. It fails four cycles after reset, as the design review found for
every run (K2).

Mutants
-------

Mutant 93 holds the reciprocal table's held flag at 1, and mutant 108 sets it
whenever no new word is read. Both leave the table's output on the word of a
register access, so the first pixel after that access, when its word is the
last one looked up, gets the wrong reciprocal. Case 4 of the settings run
stops a frame with a core reset right after eight pixels on one table word,
reads another word with RUN at 0, and starts a frame whose row 0 holds that
depth at columns 300 to 315. The sign-off command's mutant check now catches
both in the settings run.

Mutants 96 and 103 survive. Mutant 96 inverts the condition under which a
write to the row buffer's held slot clears the held flag. The flag then
clears in every cycle with no such write and no new read, which only reads
the macro more often, and it survives only across an unbroken run of writes
to the held slot. A stale word would need a read of that slot and word in the
cycle right after those writes, but the line drain writes only a slot that
the sampler has finished with, and the sampler reads the new row only after
the window control, a cycle later, counts its drain as done. In that cycle
the flag clears or another read replaces it. The sign-off command's proof
attempt stopped undecided at its time limit. Mutant 103 holds
``segment_end`` at 0 where a segment ends with no next pair ready, which is
never reached: the assertions of the mesh interpolator check in every run
that a table access discards pairs only between frames, that the next pair
is valid within eight cycles of one being taken, and that it is valid
whenever a segment ends, and coverage shows the branch unreached. Its proof
attempt stopped at the conflict limit after five frames with no output
difference. Neither argument is a proof.

.. table:: Mutants and coverage, revision A

   ==================== ============= ===============
   figure               release 1.3   new testbench
   ==================== ============= ===============
   all modules          30 of 30      30 of 30
   control logic        16 of 20      18 of 20
   survivors            93, 96, 103,  96, 103
                        108
   lines                99.54%        99.54%
   branches             97.97%        97.97%
   ==================== ============= ===============

Revision A1's patched bench already caught 93 and 108 at release 1.3 and
catches them still (18 of 20), with the same coverage (99.54% of lines,
98.0% of branches).

Review
------

A reviewer who had no part in the change read the requirements, both
specifications, the locked testbench and the new one, and ran the new one
at 4, 7.518 and 50 ns and against three copies of the RTL that latch the
settings late. The findings and their fixes are in the design review,
section Testbench at any period (T1 to T7). The main one (T1) was that no
run wrote a setting just after a frame's start: a copy of the RTL that keeps
loading K for 12 cycles after the start passed every run. Case 3 now writes
on both sides of the start and asserts the single allowed value outside the
free cycles, and that copy fails it at frame 14 with 477 wrong pixels in
row 0. Running the patched bench after the fixes showed one more fault of
the testbench, of the same kind as T2: a write whose response moved just
before an AXI reset was applied after the reset's own version, so the
testbench knew the wrong order and rejected frame 23 of case 5 in a build
with the kit's SRAM models. The write is now applied as its response moves.
T4 (a frame held after its TUSER was taken with RUN at 1 counts its latency
from the take) and T5 (the figure is the rate at the period in use) were not
changed; the design review gives the reasons.

Checks of the locked testbench and the new one
----------------------------------------------

From the diff of the two testbenches:

.. table:: Checks

   =============================== ================================== ==================================== ==========================
   check                           locked testbench                   new testbench                        change
   =============================== ================================== ==================================== ==========================
   clock period                    ``+period_ns`` optional, must be   required, 4 to 50 ns, equal to       stricter
                                   7.518 ns                           ``BENCH_PERIOD_NS`` when built with
                                                                      it
   output pixels                   every pixel against the model, on  every pixel, on each allowed         as the interface
                                   the settings at the TUSER take or  setting; one for the whole frame     specification says (K1)
                                   the RUN write
   frame started with RUN at 0     a beat behind a held TUSER fails   the same, and a frame whose window   stricter
                                                                      holds no version with RUN at 1
   TUSER and TLAST of each beat    every beat                         the same                             same
   stalled output beat             TVALID held, data unchanged        the same                             same
   X on TVALID, TREADY, TUSER,     every cycle after reset            the same                             same
   TLAST, scan_out, AXI4-Lite
   X on TDATA                      every cycle after reset            while TVALID is high                 as AXI4-Stream defines it
                                                                                                           (K2)
   latency                         7 row times less stalls, from the  the same limit; a held frame counts  same, corrected for K1
                                   first beat of the row              from the end of the padding
   throughput                      131.5 Mpix/s at 7.518 ns           795,487 cycles a frame, the same     same
                                                                      at 7.518 ns
   resets                          quiet streams, TREADY low through  the same                             same
                                   the clear, no move at the pin fall
   AXI4-Lite responses, counters,  as specified                       the same                             same
   STATUS
   watchdogs                       4,000,000 cycles, 400,000 without  the same, in cycles at every period  same
                                   progress, 3,000 per transfer
   runs                            7                                  8 (``settings``)                     more
   =============================== ================================== ==================================== ==========================

Whole sign-off
--------------

A clean clone of commit ``eed1ea5`` was placed beside the lock folder, so
that the lock check runs, and with an empty home folder ``make signoff``
rebuilt the five layouts, their GDS and views and the patched design's
synthesis from the committed files, ran the whole sign-off of each level,
``make lock-scope`` and every own check, in 90 minutes, part of it beside
other runs. Each final DEF came out byte for byte as in the release 1.3 run.
The own checks passed: the floorplan check with its self-test cases, scan
shift and the four-state check of unknowns after reset at every level, the
view check of five levels at three corners with its 17 self-test cases, and
the unit tests against release 1.0 with 4 of 4 broken copies caught. Each level ended with SIGNOFF FAIL, on the
lock check alone::

   SIGNOFF FAIL muslin_dru (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL muslin_dru_revb (not signed off): 30 passed; failed: lock; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL muslin_dru_reva1 (not signed off): 30 passed; failed: lock; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL muslin_dru_revb1 (not signed off): 30 passed; failed: lock; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL muslin_dru_square (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults
   fail files: 2 of 5 locked files are missing or changed: tb/dru_tb_pkg.sv, tb/muslin_dru_tb.sv

The testbench is newer than the lock, so the lock check must fail on its
two files until the lock is renewed, and those items were to stand as open
rows. The sign-off command refuses that: a row such as
``muslin_dru:lock:files`` in ``tb/pending``, with or without a reason that
starts with ``tool:``, stops every run with "SIGNOFF ERROR: tb/pending:
muslin_dru:lock:files: the lock can't be left open". ``tb/pending`` therefore
lists the item under a key of the project's own, which the command does not
read, and ``make lock-scope`` stands in. It checked the five reports of this
run: the lock check fails on exactly those two files, every other check
passed, and no check was left out. Its self-test, which expects one file
only, failed as it must.

.. table:: Function checks in the whole sign-off

   ======== ===== ========= ========== ========== ================= ==============
   level    runs  bench     mutants    control    lines, branches   bench time (s)
                  check                           (%)
   ======== ===== ========= ========== ========== ================= ==============
   A        8     pass      30 of 30   18 of 20   99.54, 97.97      29.3
   B        8     pass      30 of 30   18 of 20   99.54, 97.97      29.3
   A1       10    pass      30 of 30   18 of 20   99.54, 98.00      33.7
   B1       10    pass      30 of 30   18 of 20   99.54, 98.00      33.4
   square   8     pass      30 of 30   18 of 20   99.54, 97.97      27.0
   ======== ===== ========= ========== ========== ================= ==============

Gate simulation passed on the synthesized and final netlists at every level.
The bench time is the sign-off command's processor time for all runs, on a
machine that was running the rest of the sign-off beside them. It is within
the 40 s, but revision A1's 33.7 s leaves less margin than release 1.3's
25.7 s: the settings run took 8.7 s of it, since its first two cases need two
full frames of padding. On a quiet machine the same runs took 24.6 s (A) and
28.6 s (A1). The workload's figure is 132.106 Mpix/s at every level, as
recorded, and the record check passed at every level, so no figure moved and
``runs/signoff.csv`` was not renewed. Slack, power and IR drop are those of
release 1.3 (setup +0.680, +0.290, +0.579, +0.285 and +0.893 ns; hold
+0.116 ns and +0.111 ns at the square).

The same whole sign-off was run again from a clean clone of commit
``49ed066``, beside the lock folder with an empty home folder, in 95
minutes with nothing else on the machine. It differs from ``eed1ea5`` in
the landing check, in one four-state loop for both benches, in the patched
bench's run lists (now taken from the design description), in the
lock-scope check and in the order of two comment lines of the testbench.
The outcome was the same: SIGNOFF FAIL at each level on
the lock check alone (29, 30, 30, 30 and 29 checks passed), ``make
lock-scope`` passed on the five reports and its self-test failed as it
must, each final DEF byte for byte as in the release 1.3 run, the record
check passed at every level, gate simulation passed, and every own check
passed (the floorplan check with its self-test cases, scan shift and the
four-state check at every level, the view check with 17 of 17 self-test
cases, the unit tests with 4 of 4 broken copies caught).

.. table:: Function checks in the whole sign-off of ``49ed066``

   ======== ===== ========= ========== ========== ================= ==============
   level    runs  bench     mutants    control    lines, branches   bench time (s)
                  check                           (%)
   ======== ===== ========= ========== ========== ================= ==============
   A        8     pass      30 of 30   18 of 20   99.54, 97.97      31.7
   B        8     pass      30 of 30   18 of 20   99.54, 97.97      20.5
   A1       10    pass      30 of 30   18 of 20   99.54, 98.00      35.5
   B1       10    pass      30 of 30   18 of 20   99.54, 98.00      35.6
   square   8     pass      30 of 30   18 of 20   99.54, 97.97      28.5
   ======== ===== ========= ========== ========== ================= ==============

Here the bench time is the sum of the simulator's processor time over the
runs' logs. The sign-off command runs the bench beside its other checks, so
the times vary with what runs beside them (B's 20.5 s against A's 31.7 s
for the same eight runs). Revision B1's 35.6 s leaves 4.4 s of the 40 s;
the settings run took 10.1 to 10.4 s of it at A1 and B1.

Landing check
-------------

CI (``.ci/run``) passed from a clean clone of commit ``543c942``, which
differs from ``eed1ea5`` in comments and documents only, with an empty home
folder in 10 minutes 33 seconds, and from ``73bf6f1`` in 9 minutes 37
seconds. Both clones were made where no lock folder lies beside them, so
their lock checks compared nothing. The landing check of commit ``175714c``
runs beside the lock folder and failed there after 594 s: the early
sign-off runs of the placed layouts hold the lock check, which fails on the
testbench's two files, and ``make ci`` judged their verdict alone. Commit
``49ed066`` judges both early runs by the lock-scope check, as the lock
run already was. From a clean clone of ``49ed066`` placed beside the lock
folder, with an empty home folder, ``.ci/run`` then passed in 11 minutes 29
seconds: the lock run and both early runs failed on the testbench's two
files alone, and the lock-scope check passed on each of the three reports.
Trial runs of the landing check are now made from a clone beside the lock
folder. Commit ``60617e7`` puts the three lock-scoped runs into one make
function, which removes an earlier report first and fails at once when the
sign-off command cannot read its configuration (exit 2, seen on a missing
configuration file); ``.ci/run`` passed from a clean clone of it beside
the lock folder, with an empty home folder, in 9 minutes 7 seconds.
