Release 2.0: output-row latency under input gaps and output stalls
==================================================================

Revision A as released up to 1.5 could hold an output row past the
seven-row latency limit of the statement of work after an output stall
long enough to fill its window (design review, E3). Release 2.0 bounds how
far the input may run ahead of the output, in the RTL, and rebuilds every
level from it. This record covers the runs that showed the fault, its
cause, the change and its reviews, the testbench's time, the levels rebuilt
and their sign-off against release 1.5.

Runs that show it
-----------------

Two runs were added to the testbench before any RTL change, from the
specification's latency rule (section Latency and throughput):

* ``gaps``: TVALID high in about 70% of cycles for rows 0 to 127, about 85%
  for rows 128 to 255, rows in bursts at the full rate with line blanking of
  1 to 1,024 cycles for rows 256 to 383, the full rate after, the output
  always ready. The TUSER of frame 1 follows row 699 at once.
* ``stalls``: TREADY low from the start, the input always valid, until the
  input has been held for two row times, then the full rate; random output
  stalls of 1 to 4,096 cycles after every 1 to 3 row times with TVALID at
  about 85% in rows 128 to 255; the full rate again; output stalls again
  from row 680 through the padding of the cut frame and the start of
  frame 1.

Both check every pixel against the model and every row's latency, as the
other runs do.

What the new runs leave out, for time: a frame that ends at its own row 767
under input gaps or output stalls. Each frame costs about 800,000 cycles, and
the bench of revisions A1 and B1 was already at the 40 s budget, so both runs
spend their one frame on the window filling and draining and end it by the
next frame's TUSER, with no gap (gaps) and after a hold for RUN (stalls).
Frames that end at row 767 and follow each other with no gap run at the full
rate in the frames run, and with the output at about 85% ready in the
collisions run; a frame that follows after a gap runs in the tables run and,
at revisions A1 and B1, in the KEEP_HOLES runs. The lead carries on across a
frame boundary as inside a frame, which the specification derives. On the RTL of release 1.5, with the testbench as it stands at
release 2.0 (a copy with the error limit raised, so that every row is
reported):

.. table:: The RTL of release 1.5 on the new runs (latency less allowance, limit 7,168 cycles)

   ========== ======== =========================================== ============================================
   run        depth    rows over the limit                         by
   ========== ======== =========================================== ============================================
   gaps       10 rows  none (worst 6,429)                          --
   gaps       8 rows   none (worst 5,405)                          --
   stalls     10 rows  712 of 774: rows 7 to 126, most of 131 to   13 to 2,048 cycles
                       247, 251 to 767, and rows 0 to 3 of frame 1
   stalls     8 rows   94 of 774: row 7, 14 rows among 134 to 255  5 to 1,024 cycles
                       after random stalls, rows among 684 to 767
                       around the cut, rows 1 and 3 of frame 1
   malformed  10 rows  761 of 772, rows 7 to 767 (with the output  769 to 1,866 cycles
                       stalls added by the review, row L4)
   malformed  8 rows   rows 7 and 691                              1,024 and 769 cycles
   ========== ======== =========================================== ============================================

The input gaps alone, at 70% and 85% valid with the output always ready,
did not break the limit at either depth: a frame with gaps only delays its
rows by the gaps, which are allowed for. The earlier release notes said
that 85% valid input with TREADY always high failed too; no run here
repeats that, and the failures with 85% input in the stalls run all come
with output stalls.

One trace, ten rows, stalls run, from the testbench's row report::

   TREADY released with 8 rows in                       (cycle 16,751)
   frame 0 row 7: input began at cycle 13679, output ended at 24944, latency 11265, slack 3073
   frame 0 row 8: input began at cycle 14703, output ended at 25968, latency 11265, slack 2049
   frame 0 row 9: input began at cycle 19052, output ended at 26992, latency 7940, slack 0
   frame 0 row 10: input began at cycle 20076, output ended at 28016, latency 7940, slack 0

Rows 0 to 8 entered back to back while the output was held. Row 9 waited
until row 7 had drained, and that drain waited for output row 1, which
ended at cycle 18,800; the drain took 252 cycles, and row 9 began at 19,052.
Output rows 2 to 9 then left one per row time, so row 9 ended 8 x 1,024
cycles after output row 1, 7,940 cycles after it began, with no stall in
its own time. Every later row of the frame repeats this: input row ``y``
waits only for output row ``y - 8``, so it runs 7.75 row times ahead.
Rows 7 and 8 began while TREADY was still low, and under the testbench's
strict count (below) only the part of that stall after their start is
allowed for, so they are over by 1,024 and 2,048 cycles. At eight rows
input row ``y`` waits for output row ``y - 7``, which gives 6,916 cycles in
the same case and breaks the limit only where a random stall fills the
window and the output then waits for the input.

Cause and change
----------------

The window holds ten rows and the shift buffer two lines, so after an
output stall the input is up to 7.75 row times ahead (6.75 at eight rows),
and the allowance counts only stalls in a row's own time. The change
counts the input lead in window control, the pixels that have entered the
core less the output pixels issued, and the input stage takes no pixel
while it is at ``LEAD_LIMIT`` = REACH + 1.5 rows (5,632 pixels at ten rows,
4,608 at eight). At the full rate the lead stays at 5,396 (4,372), 234
pixels below the gate, so the rate is unchanged: the workload run gives
132.11 Mpix/s at ten rows and 132.28 at eight, as before. The worst case is
derived in the specification (section Latency and throughput, Input lead):
about 6,690 cycles less allowance at ten rows and 5,670 at eight.
Assertions hold the lead within the limit and never below zero.

.. table:: Worst latency less allowance over all runs, release 2.0 RTL

   ========== ============ ===========
   run        10 rows      8 rows
   ========== ============ ===========
   workload   6,428        5,404
   gaps       6,429        5,405
   stalls     6,671        5,647
   ========== ============ ===========

Reviews and the testbench's accounting
--------------------------------------

The change was read twice, independently (design review, rows L1 to
L10). What they found changed the documents and the testbench, and one
change to the RTL was tried and not kept:

* A frame held for RUN starts once the frame before is padded and the lead
  allows, and takes the settings that stand then (L1, L10). The stalls run
  writes DISP_K again 2,000 cycles after RUN, while frame 0 is padded, and
  frame 1 must take the later value (95,000).
* A row whose first beat waits behind the padding of a short row counts
  from the later of one row time after the row before and the cycle before
  TREADY rises again (L2, L7). A frame whose TUSER beat waits counts its row
  0 in the same way. The testbench of release 1.5 counted such a frame from
  the padding's length alone, and with output stalls during the padding the
  stalls run failed there (frame 1, row 0: 10,168 cycles) although the
  frame could not start earlier.
* The testbench counted an output stall in progress at a row's start in
  full for that row. It now counts only the cycles after the start (L9), as
  the specification says. All runs still pass, worst figures within two
  cycles of the wider count.
* The malformed run holds TREADY low for 6,000 cycles from row 2 and 3,000
  from row 690, and the tables run for 3,000 from row 767, so padding and
  dropping meet a held input (L4).
* Gating only the pixel steps of the input stage, so that surplus beats
  are dropped while the lead holds the input (L8), made synthesis merge
  hole term 1 of the line drain into other logic. The metal-only KEEP_HOLES
  change of revisions A1 and B1 needs that term as a net of its own, so the
  RTL stays as reviewed and the documents say that such beats wait.
* Dropped beats get no allowance (L3). This is listed, not changed.

Testbench time
--------------

A frame costs about 800,000 cycles whatever its content, because the
input stage completes every frame. The settings run spent two of its
frames on padding for two cases (settings written while a frame is padded,
and a held frame released in the padding). Those cases now sit on the
frames of the gaps and stalls runs, which need a frame anyway; the broken
copies of the RTL that latch the settings at the pins fail both there
(``make bench-settings-broken``). The scene functions make only the rows
that a short frame pushes, drawing every random number as before, so the
pushed rows are unchanged (the settings run went from 6.7 s to 1.3 s), and
the row and frame waits sleep until a count changes. The logs of the eight
older runs stayed byte for byte the same through these two changes.

.. table:: Bench time, sum of the runs, four runs at a time (s)

   ==================== ============ =============================
   bench                runs         seconds
   ==================== ============ =============================
   revision A, 1.5      8            29.2
   revision A, 2.0      10           29.4 to 32.7
   revision B1, 2.0     12           37.1 to 37.9
   ==================== ============ =============================

The figures in the whole sign-off are in its section below.

Levels rebuilt
--------------

Every level was rebuilt from the release 2.0 RTL with the flow's settings
as released, except where noted:

* Revisions A1 and B1: synthesis drives hole term 0 of the new netlist
  inverted, and the metal-only KEEP_HOLES script stopped on it. The script
  now maps each hole term by its polarity onto the line drain group's mux
  and NOR-like and inverter-like spares. No cell is added or moved. The
  whole sign-off below then failed A1 on the line_keep registers, which the
  script put in tile groups named after release 1.5's placement (section
  Whole sign-off), and two more changes to the script followed.
* Eight-row derivative: the die is 3:2, 2,256 x 1,504 um (release 1.5:
  2,251 x 1,508 um, 1.493), and the floorplan check holds it to 3:2. At 80%
  of the slew limit on placement estimates, the macro tree's net from
  ``clkbuf_3_2_0_macro_clk`` read 0.157 ns on routed wires, so the trees
  are sized to 70%; the largest clock-path slew is then 0.146 ns at the
  slow corner, 0.089 ns at the typical and 0.059 ns at the fast one (the
  level's clock slew check). The spare groups follow the new placement
  (19 groups, 294 cells).

.. table:: Flow timing of the final layouts, slow corner setup and fast corner hold (ns)

   ========= ========= ========= ========= ========= ========= ========= =========
   figure    A         B         A1        B1        square    fast      rows8
   ========= ========= ========= ========= ========= ========= ========= =========
   setup     +0.547    +0.301    --        --        +0.452    +0.437    +0.566
   hold      +0.101    +0.101    --        --        +0.091    +0.101    +0.077
   ========= ========= ========= ========= ========= ========= ========= =========

Revisions A1 and B1 are revisions A and B with metal-only changes, timed by
the sign-off runs below.

Whole sign-off
--------------

A clean clone of commit ``55fe69f`` was placed beside the lock folder and
run with an empty home folder: ``make signoff SIGNOFF_ARGS=--record``
rebuilt the seven layouts, their GDS and views and the patched designs from
the committed files, and ran the sign-off command and every own check.

It ran for 177 minutes 27 seconds, beside the runs of revisions A1 and B1
below for its last hour::

   SIGNOFF FAIL muslin_dru (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL muslin_dru_revb (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL muslin_dru_reva1 (not signed off): 27 passed; failed: lock, slack, electrical; ...
   SIGNOFF FAIL muslin_dru_revb1 (not signed off): 27 passed; failed: lock, slack, electrical; ...
   SIGNOFF FAIL muslin_dru_square (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL muslin_dru_fast (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL muslin_dru_rows8 (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   check_lock_scope: the lock check fails on tb/dru_tb_pkg.sv, tb/muslin_dru_tb.sv alone,
       and every other check passes      (A, B, square, fast, rows8; A1 and B1: slack and electrical fail)
   floorplan check: all passed           (each of the seven levels, with its self-test cases)
   pins over the limit: 0                (clock slew, eight-row derivative, each mode and corner)
   period check: all passed              (and its self-test case failed as it should)
   check-views: all passed, worst 43 ps  (every level and corner; self-test 17 passed, 0 failed)
   unit-diff-selftest: 4 of 4 broken copies caught

The lock-scope self-test did not run, since ``make signoff`` stops that step
at the failed lock-scope check; it ran and failed as it should in the
working tree. Every level's lock check fails on the two testbench files
alone, since the testbench is newer than the lock (``tb/pending``). The
record check wrote each level's figures to ``runs/signoff.csv``.

Revision A1 failed three checks besides the lock::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_tile_07_03_nand2_1/A 7.743 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _12239_/Y 302.9 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -4.0482 ns (at least 0), u_stream_in.pix_valid$_DFF_PP0_/Q_N
        to u_window_ctrl.row_start_ok$_DFF_PP0_/D; 12 of 7369 endpoints miss

The KEEP_HOLES script put the two line_keep registers in ``spare_tile_07``
and ``spare_tile_01`` by name. At release 1.5 those groups lay near the
line drain; in the rebuilt placement ``spare_tile_07`` lies 1,900 um away,
and the row start's net, driven by a ``nor4_1`` that the window control
also reads, ran there. The script now takes the two tile groups nearest to
the row start's driver (``tile_01`` and ``tile_02``, 224 and 497 um away).
That left 2.81 ns of slew on the same net at the slow corner, so the
stream_in group's ``buf_8`` now drives the row start to them. The next check
failed the antenna rule on the frame bit's net (Metal3 cumulative ratio
297.7 at ``spare_tile_01_09_mux2_1/A0``, limit 200), which a metal-only
change cannot mend with a diode: each tile group now ties the inputs of a
free mux, NAND2 and NOR2 to its three long nets, with their outputs open,
which adds gate area to them. A first version with three loads on the frame
bit broke the fanout limit of 8 on its driver, and two are kept. After
these changes (commit ``ee6a2aa``) sign-off's antenna, electrical, slack,
equivalence and frozen checks passed at A1 and B1, and revision B1 of the
whole run, built by the old script, failed as A1 did.

A clean clone of ``ee6a2aa``, placed and run in the same way, rebuilt
revisions A, B, A1 and B1, ran the own checks of A1 and B1, and ran the
sign-off command with ``--record`` on A1 and B1:

::

   SIGNOFF FAIL muslin_dru_reva1 (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL muslin_dru_revb1 (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
   check_lock_scope: ...muslin_dru_reva1/report.json: the lock check fails on tb/dru_tb_pkg.sv, tb/muslin_dru_tb.sv alone, and every other check passes
   check_lock_scope: ...muslin_dru_revb1/report.json: the lock check fails on tb/dru_tb_pkg.sv, tb/muslin_dru_tb.sv alone, and every other check passes
   spares: 39 cells in use, floorplan check: all passed      (A1 and B1)
   scan: PASS, 8 chains shifted 490 cycles; xcheck: PASS     (A1 and B1)

Its rows of ``runs/signoff.csv`` replace the whole run's rows of A1 and B1.
With the reports of the two runs in one working tree built from
``ee6a2aa``, ``make lock-scope`` passes at all seven levels, and ``make
handoff`` built the seven hand-off folders; its check found each level's
final DEF byte for byte the one that its run signed off, so the working
tree's flow rebuilt every layout exactly.
It ran beside the last levels of the whole run, which shows in the bench
times: revision B1's twelve runs took 40.8 s, over the 40 s of the design
descriptions, and A1's 39.2 s (37.1 to 37.9 s for B1 with only the benches
running). The sign-off command notes this without failing its check, and it
stays open.

Against release 1.5
-------------------

.. table:: Sign-off figures, release 1.5 (whole sign-off of ``46e1b22``) and release 2.0

   ================ ============== ============== ============== ============== ============== ============== ==============
   figure           A              B              A1             B1             square         fast           rows8
   ================ ============== ============== ============== ============== ============== ============== ==============
   setup (ns)       +0.680 +0.790  +0.290 +0.461  +0.579 +0.790  +0.285 +0.459  +0.893 +0.726  +0.665 +0.517  +0.811 +0.844
   hold (ns)        +0.116 +0.112  +0.116 +0.112  +0.116 +0.097  +0.116 +0.095  +0.111 +0.110  +0.111 +0.111  +0.102 +0.111
   power (mW)       25.11 25.20    25.16 25.25    25.12 25.22    25.16 25.26    24.35 24.74    28.58 28.63    24.74 25.13
   placed cells     21,053 20,864  21,098 20,904  21,053 20,864  21,098 20,904  20,604 20,654  20,964 20,963  19,645 19,915
   cell area (um2)  379,475        380,309        379,475        380,309        373,614        378,879        361,477
                    378,892        379,654        378,892        379,654        376,414        379,754        364,175
   IR drop          0.14% 0.12%    0.14% 0.12%    0.14% 0.12%    0.14% 0.12%    0.12% 0.12%    0.16% 0.11%    0.12% 0.09%
   die (mm2)        3.745 3.745    as A           as A           as A           3.367 3.367    3.745 3.745    3.395 3.393
   ================ ============== ============== ============== ============== ============== ============== ==============

Each cell gives release 1.5, then release 2.0. What moved, and why:

* Every netlist gained the 14 flops of the input lead and its compare (72
  more synthesized cells at revision A), but the layouts were built again
  from synthesis, so the placed cell counts moved with the flow's own
  buffering and repair more than with the RTL: revision A placed 189 fewer
  cells, with 583 um2 less cell area.
* Setup moved by up to 0.17 ns either way. The new logic lies off the
  critical paths (the worst path of A is in the sampler), and the rebuilt
  clock trees end 0.31 ns sooner at revision A, which shifts every register
  against the SRAMs and the ports. Revision B's output-stream port
  (``m_axis_tready``) gained 0.17 ns.
* Hold stayed near +0.11 ns at the levels that the flow built. At revisions
  A1 and B1 the metal-only change's routing moved the wire of
  ``rb_write_data[30]`` into a row buffer SRAM, which keeps 0.097 and
  0.095 ns.
* Power rose by 0.05 to 0.39 mW. The input lead's counter and compare switch
  with every pixel; the rest follows the rebuilt trees and placement, which
  this record does not break down.
* The static drop fell from 0.14% to 0.12% at revision A with the same grid
  and nearly the same power; it was not analysed further.
* The eight-row derivative's die is 3:2 (2,256 x 1,504 um against
  2,251 x 1,508 um), 1,484 um2 smaller.


Locked testbench and latency runs
---------------------------------

The lock was not renewed with release 2.0's testbench: ``signoff lock``
found ``tb/dru_tb_pkg.sv`` and ``tb/muslin_dru_tb.sv`` changed, and the
lock still holds release 1.5's copy. A pending row for the lock check was
tried again with the sign-off command 1.6d, and it still refuses it::

   SIGNOFF ERROR: tb/pending: muslin_dru:lock: the lock can't be left open

The testbench was therefore put back to the locked copy (commit
``987a45e``), and all that release 2.0 changed in it became
``latency/tb.patch``, which ``make latency-bench`` applies to a copy and
runs at every level through the sign-off command's design and bench checks
(the latency runs). Before that, in a scratch copy with the locked
testbench and the release 2.0 RTL, revision A's eight runs passed in
31.2 s, coverage was 99.54% of lines and 97.99% of branches, and the
mutants were 30 of 30 and 18 of 20, with survivors 97 and 104 as before.
Revision A1's patched bench (release 1.5's ``eco/tb.patch``) passed its ten
runs in 36.2 s; with the cheaper scenes and waits added to that patch it
passed them in 33.5 s, and every log was the same but for the simulator's
timing lines. The latency runs gave the worst latencies of the section
Runs that show it again: 6,671 cycles at ten rows and 5,647 at eight, in
the stalls run. ``make latency-fault`` runs the stalls run on a copy of
the RTL with ``LEAD_LIMIT`` at 8,191, so that the lead never holds the
input, and it fails as it must::

   latency-fault: an unbounded input lead fails the stalls run: [187525000] ERROR frame 0 output row 7 took 11265 cycles, limit 10241

Record run
----------

A clean clone of commit ``987a45e`` was placed beside the lock folder and
run with an empty home folder: ``make signoff SIGNOFF_ARGS=--record``
rebuilt the seven layouts, their GDS and views and the patched designs from
the committed files, and ran the sign-off command and every own check in
168 minutes 7 seconds, with CI from a clean clone of the same commit beside
it for its first 18 minutes::

   SIGNOFF PASS muslin_dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_reva1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_revb1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_rows8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   latency a, fast, eco: worst 6,671 cycles (stalls), 6,669 (malformed), 6,429 (gaps)
   latency rows8: worst 5,647 cycles (stalls), 5,645 (malformed), 5,405 (gaps)
   latency-fault: an unbounded input lead fails the stalls run (row 7 of frame 0, 11,265 cycles against 10,241)
   floorplan check: all passed           (each of the seven levels, with its self-test cases)
   pins over the limit: 0                (clock slew, eight-row derivative, each mode and corner)
   period check: all passed
   check-views: all passed, worst 43 ps  (every level and corner, A1 and B1 included; self-test 17 passed, 0 failed)
   unit-diff-selftest: 4 of 4 broken copies caught

The verdict lines are the sign-off command's; the lines below them are
condensed from the run's log, one line for several levels where they agree.
The record check wrote every level's figures to ``runs/signoff.csv``, and
the file came out the same, figure for figure: every layout and power
figure is that of the record runs of ``55fe69f`` and ``ee6a2aa``. The lock
check passed at every level.

.. table:: Function figures of the record run of ``987a45e``

   ============================ ====== ====== ====== ====== ====== ====== ======
   figure                       A      B      A1     B1     square fast   rows8
   ============================ ====== ====== ====== ====== ====== ====== ======
   bench runs (locked)          8      8      10     10     8      8      8
   bench time (s)               32.7   29.6   34.8   32.2   30.0   31.1   30.6
   lines (%)                    99.54  99.54  99.55  99.55  99.54  99.54  99.54
   branches (%)                 97.99  97.99  98.02  98.02  97.99  97.99  97.99
   mutants (of 30, of 20)       30, 18 30, 18 30, 18 30, 18 30, 18 30, 18 30, 18
   latency runs                 10     as A   12     as A1  as A   10     10
   latency runs' time (s)       21.2   --     37.9   --     --     26.7   26.9
   worst latency (cycles)       6,671  as A   6,671  as A1  as A   6,671  5,647
   ============================ ====== ====== ====== ====== ====== ====== ======

Release run
-----------

Release 2.0 is commit ``b07dd64``, whose code is that of ``987a45e``. A
clean clone of it was placed beside the lock folder, and with an empty home
folder ``make signoff SIGNOFF_ARGS=--release`` rebuilt the seven layouts,
their GDS and views and the patched designs from the committed files, and
ran everything in 85 minutes 29 seconds::

   SIGNOFF PASS muslin_dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_rows8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   latency a, fast, eco: worst 6,671 cycles (stalls); rows8: worst 5,647 cycles (stalls)
   latency-fault: an unbounded input lead fails the stalls run (row 7 of frame 0, 11,265 cycles against 10,241)
   floorplan check: all passed           (each of the seven levels)
   pins over the limit: 0                (clock slew, eight-row derivative, each mode and corner)
   period check: all passed
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

The lock check and the record check passed at every level, and every
slack, power and area figure equals the record run's. The bench's time was
30.9, 31.0, 34.9, 33.2, 30.8, 28.3 and 31.1 s at A, B, A1, B1, the square
derivative, the speed grade and the eight-row derivative. ``make handoff``
in the same clone then built the seven hand-off folders in 32 seconds, every
stage up to date (185 to 187 MB for the revisions and the speed grade,
174 MB for the eight-row derivative, 170 MB for the square derivative).

What was not run
----------------

* The latency runs are not part of the sign-off command's coverage,
  mutant or netlist checks, and they run two-state only.
* No natural frame end under input gaps or output stalls (section Runs that
  show it).
* The stand-alone testbenches of the two readings are not part of the
  project; their cases that the project's runs do not repeat are named in
  the design review.
