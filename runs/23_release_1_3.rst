Release 1.3 sign-off
====================

Release 1.3 adds the square derivative ``muslin_dru_square`` to revisions
A, B, A1 and B1 of release 1.2, and moves the flow's outline, keep-out, pins
and macro arrangement into each level's settings. The derivative's layout,
its first sign-off and its comparison with revision A have a record of
their own. This record covers the release run of the five levels.

Levels and their record runs
----------------------------

After the scripts took the levels' settings and the route stage its
Metal1 repair, every stage of revisions A, B, A1 and B1 rebuilt from
synthesis byte for byte, and their final DEFs are those of release 1.2.
Their record runs are therefore release 1.2's (commits ``11d4afb`` and
``d6cd38a``), and the square derivative's is the run with ``--record`` of
commit ``721bbf6``.

.. table:: Sign-off figures of the five levels

   ================================ ========= ========= ========= ========= =========
   figure                           A         B         A1        B1        square
   ================================ ========= ========= ========= ========= =========
   setup slack, slow (ns)           +0.680    +0.290    +0.579    +0.285    +0.893
   hold slack, fast (ns)            +0.116    +0.116    +0.116    +0.116    +0.111
   workload power (mW)              25.11     25.16     25.12     25.16     24.35
   IR drop, worst rail              0.14%     0.14%     0.14%     0.14%     0.12%
   die area (mm2)                   3.745     3.745     3.745     3.745     3.367
   placed cells                     21,053    21,098    21,053    21,098    20,604
   cell area (um2)                  379,475   380,309   379,475   380,309   373,614
   ================================ ========= ========= ========= ========= =========

Release run
-----------

Release 1.3 is commit ``e02c63b``. A clean clone of it was placed beside
the lock folder, so that the lock check runs, and with an empty home folder
``make signoff SIGNOFF_ARGS=--release`` rebuilt the five layouts, their GDS
and views and the patched design's synthesis from the committed files, and
ran everything in 48 minutes 22 seconds::

   SIGNOFF PASS muslin_dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: all passed              (each level, with the square's rules on the square)
   scan: PASS, 8 chains shifted 489 cycles  (488 on the square)
   xcheck: PASS, 9 control outputs known for 400 cycles after a 8-cycle reset (RTL and netlist, each level)
   revision square slow: all passed         (and every other level and corner, and the pins)
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

The lock check passed at every level, and so did the record check. Each
level's final DEF was byte for byte that of its record run, and the slack
and power figures equal the record's. ``make handoff`` then built the five
folders in 23 seconds (186 to 187 MB for the revisions, 170 MB for the
square derivative). Nothing is open in ``signoff/pending``.

CI (``.ci/run``) passed from a clean clone of commit ``e02c63b`` with an
empty home folder in 4 minutes 38 seconds, the square derivative's
placement, checks and early sign-off included, while the release run used
the same machine.

Not run or not checked: as at release 1.2 (density, a feed only on every
TopMetal1 strap, random cycles for 129 compare points of the RTL check,
power at the typical corner only, the patched testbench's four-state runs,
mutants on the KEEP_HOLES logic), and for the square derivative any second
floorplan, since the first closed at 60%.
