Release 1.4 sign-off
====================

Release 1.4 renews the lock with the testbench of the last change and adds
the speed grade ``muslin_dru_fast`` at 150 MHz to the five levels of
release 1.3. The speed grade's closure, its whole sign-off with
``--record`` and its comparison with revision A have a record of their own.
This record covers the release run of the six levels.

Levels and their record runs
----------------------------

The flow's changes for the speed grade (a settings file of the level's own,
the switch for hold repair at global route, the path-class and clock
reports) leave the released levels as they were: rebuilt from synthesis,
their final DEFs are those of release 1.3, whose record runs stand for
them. The speed grade's record run is the whole sign-off of commit
``7bc3073``, which ran all six levels from a clean clone beside the lock
folder, passed the record check of each released level, and wrote the
speed grade's rows of ``runs/signoff.csv`` (commit ``cb552d1``).

.. table:: Sign-off figures of the six levels

   ================================ ========= ========= ========= ========= ========= =========
   figure                           A         B         A1        B1        square    fast
   ================================ ========= ========= ========= ========= ========= =========
   core clock (ns)                  7.518     7.518     7.518     7.518     7.518     6.667
   setup slack, slow (ns)           +0.680    +0.290    +0.579    +0.285    +0.893    +0.665
   hold slack, fast (ns)            +0.116    +0.116    +0.116    +0.116    +0.111    +0.111
   workload power (mW)              25.11     25.16     25.12     25.16     24.35     28.58
   IR drop, worst rail              0.14%     0.14%     0.14%     0.14%     0.12%     0.16%
   die area (mm2)                   3.745     3.745     3.745     3.745     3.367     3.745
   placed cells                     21,053    21,098    21,053    21,098    20,604    20,964
   cell area (um2)                  379,475   380,309   379,475   380,309   373,614   378,879
   ================================ ========= ========= ========= ========= ========= =========

Release run
-----------

Release 1.4 is commit ``cb552d1``. A clean clone of it was placed beside
the lock folder, so that the lock check runs, and with an empty home folder
``make signoff SIGNOFF_ARGS=--release`` rebuilt the six layouts, their GDS
and views and the patched design's synthesis from the committed files, and
ran everything in 59 minutes 25 seconds::

   SIGNOFF PASS muslin_dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_mpix_per_s=148.97 ... power_mw=28.581 period_ns=6.667 setup_slack_ns=0.66527 hold_slack_ns=0.11062
   floorplan check: all passed              (each level, with the square's rules on the square)
   scan: PASS, 8 chains shifted 489 cycles  (488 on the square and the speed grade)
   xcheck: PASS, 9 control outputs known for 400 cycles after a 8-cycle reset (RTL and netlist, each level)
   revision fast slow: all passed           (and every other level and corner, and the pins)
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

The lock check passed at every level, and so did the record check. Each
released level's final DEF was byte for byte its release 1.3 record run's,
and the speed grade's its record run's. ``make handoff`` then built the six
folders in 28 seconds (186 to 187 MB for the revisions and the speed grade,
170 MB for the square derivative). Nothing is open: there is no
``signoff/pending`` file, and ``tb/pending`` lists nothing.

CI (``.ci/run``) passed from a clean clone of commit ``5cc9572`` (the
release commit with the speed grade's records and integration notes) with
an empty home folder, beside the lock folder, in 13 minutes 36 seconds,
the speed grade's placement, checks, equivalence proof and early sign-off
included, while the release run used the same machine.

Not run or not checked: as at release 1.3 (density, a feed only on every
TopMetal1 strap, random cycles for 129 compare points of the RTL check,
power at the typical corner only, the patched testbench's four-state runs,
mutants on the KEEP_HOLES logic, one floorplan for the square derivative),
and for the speed grade any RTL change: its paths met the period without
one, so no new structure, function group or review was needed, and its
function checks are revision A's RTL at 6.667 ns.
