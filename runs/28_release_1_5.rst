Release 1.5 sign-off
====================

Release 1.5 adds the eight-row derivative ``muslin_dru_rows8`` to the six
levels of release 1.4, brings the README back to its short form with the
release notes beside it, and adds the period check and the clock slew
check. The derivative's floorplan, closure and first sign-off have a record
of their own. This record covers the whole sign-off of the seven levels
and the release run.

Both runs cover every level from the current text of the flow, the view
check and the path-class script, which commits after release 1.4's release
run (``cb552d1``) had changed, and from the RTL that reads ``DRU_ROWS``.

Whole sign-off of the seven levels
----------------------------------

A clean clone of commit ``46e1b22`` was placed beside the lock folder and
run with an empty home folder: ``make signoff ROWS8_SIGNOFF_ARGS=--record``
rebuilt the seven layouts, their GDS and views and the patched designs from
the committed files, and ran everything in 145 minutes 55 seconds::

   SIGNOFF PASS muslin_dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_rows8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: all passed              (each of the seven levels)
   pins over the limit: 0                   (clock slew, eight-row derivative, each mode and corner)
   period check: all passed                 (and its self-test case failed as it should)
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

The record check passed at the six released levels, and the eight-row
derivative's run wrote its rows of ``runs/signoff.csv``, which came out
equal to those of its first whole sign-off (commit ``de26779``). The
synthesized netlists of revision A and of the patched design and the final
DEFs of revisions A, B, A1 and B1, the square derivative and the speed
grade were byte for byte those of release 1.4's build, and the eight-row
derivative's final DEF that of its first whole sign-off.

.. table:: Sign-off figures of the seven levels (whole sign-off of ``46e1b22``)

   ========================= ========= ========= ========= ========= ========= ========= =========
   figure                    A         B         A1        B1        square    fast      rows8
   ========================= ========= ========= ========= ========= ========= ========= =========
   core clock (ns)           7.518     7.518     7.518     7.518     7.518     6.667     7.518
   setup slack, slow (ns)    +0.680    +0.290    +0.579    +0.285    +0.893    +0.665    +0.811
   hold slack, fast (ns)     +0.116    +0.116    +0.116    +0.116    +0.111    +0.111    +0.102
   workload power (mW)       25.11     25.16     25.12     25.16     24.35     28.58     24.74
   IR drop, worst rail       0.14%     0.14%     0.14%     0.14%     0.12%     0.16%     0.12%
   die area (mm2)            3.745     3.745     3.745     3.745     3.367     3.745     3.395
   placed cells              21,053    21,098    21,053    21,098    20,604    20,964    19,645
   cell area (um2)           379,475   380,309   379,475   380,309   373,614   378,879   361,477
   bench time (s)            34.7      30.6      37.8      40.3      21.5      25.5      28.0
   ========================= ========= ========= ========= ========= ========= ========= =========

The bench time is the sign-off command's own figure, the processor time of
all runs, with the other checks of the run beside it. Revision B1's ten
runs took 40.3 s, over the 40 s that the design descriptions give, and the
sign-off command noted it without failing the check; in the whole sign-off
of ``7bc3073`` the same runs took 27.8 s. Revision A1's took 37.8 s.

Release run
-----------

Release 1.5 is commit ``9ac1e35``. A clean clone of it was placed beside
the lock folder, and with an empty home folder ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the seven layouts, their GDS and views and
the patched designs from the committed files, and ran everything in
79 minutes 23 seconds::

   SIGNOFF PASS muslin_dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_rows8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: all passed              (each of the seven levels)
   pins over the limit: 0                   (clock slew, eight-row derivative, each mode and corner)
   period check: all passed
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

The lock check and the record check passed at every level. Each released
level's final DEF, and the synthesized netlists of revision A and of the
patched design, were byte for byte those of release 1.4's build, and the
eight-row derivative's final DEF that of its record runs. ``make handoff``
then built the seven folders in 34 seconds (186 to 187 MB for the
revisions and the speed grade, 174 MB for the eight-row derivative, 170 MB
for the square derivative). The bench's processor time was 33.0, 28.4,
38.1, 41.3, 32.3, 31.3 and 27.9 s at A, B, A1, B1, the square derivative,
the speed grade and the eight-row derivative; revision B1's is over the
40 s, and the sign-off command passed its bench check with the note
``the runs took 41 s in all; over 40 s makes gatesim and mutants slow``.
That budget stays open at B1. Nothing else is open: there is no
``signoff/pending`` file, and ``tb/pending`` lists nothing.

Not run or not checked: as at release 1.4 (density, a feed only on every
TopMetal1 strap, random cycles for 129 compare points of the RTL check,
power at the typical corner only, the patched testbench's four-state runs,
mutants on the KEEP_HOLES logic, one floorplan for the square derivative),
and for the eight-row derivative one floorplan arrangement, with the
column where revision A's stands, and no track count of the strip beside
the keep-out. The release notes list every weakness.
