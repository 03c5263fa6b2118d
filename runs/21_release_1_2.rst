Release 1.2 sign-off
====================

Release 1.2 puts spare cells into the base of revisions A and B, times the
flow's routed wires as sign-off does, and adds CTRL.KEEP_HOLES at revisions
A1 and B1 by a metal-only change on the spares. This record covers the
final whole sign-off of the four levels. The spares, the flow's timing and
the change have records of their own.

Record runs
-----------

Each level's whole sign-off ran with ``--record``, one after the other, on
commits ``11d4afb`` (A1, B1) and ``d6cd38a`` (A, B), which build the same
files, about 20 minutes each on a machine that also ran other work::

   SIGNOFF PASS muslin_dru_reva1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_revb1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: rebuilt, levels, faults, record

A first record run of revision A1 failed its LVS check, with 728 Metal5
shapes of the database missing from the GDS: the GDS was still that of the
first route, which had moved Metal5 wires, because only ``make reva1-eco``
had run after the route was changed. ``make reva1`` rebuilt the GDS and the
views, and the run above passed. A clean-clone build cannot meet this, since
``make signoff`` builds every level's GDS from its final DEF.

.. table:: Sign-off figures of the four levels

   ================================ ========= ========= ========= =========
   figure                           A         B         A1        B1
   ================================ ========= ========= ========= =========
   setup slack, slow (ns)           +0.680    +0.290    +0.579    +0.285
   hold slack, fast (ns)            +0.116    +0.116    +0.116    +0.116
   workload power (mW)              25.11     25.16     25.12     25.16
   SRAM macros (mW)                 7.45      7.45      7.45      7.45
   registers (mW)                   10.01     10.01     10.01     10.01
   clock network (mW)               5.31      5.32      5.32      5.32
   combinational (mW)               2.34      2.38      2.34      2.38
   IR drop, worst rail              0.14%     0.14%     0.14%     0.14%
   placed cells                     21,053    21,098    21,053    21,098
   cells added, resized or moved    --        46        0         0
   nets rerouted (frozen check)     --        77        62        62
   registers proved equal           3,074     3,074     3,079     3,079
   ================================ ========= ========= ========= =========

Revisions A1 and B1 are proved against the patched RTL's netlist, which has
the five new registers. The frozen check of A1 and B1 counts 62 rerouted
nets, the 54 changed ones and 8 neighbours that the router moved on Metal1
to Metal4.

The project's own checks passed on the four layouts from the record runs'
folders: the floorplan check (with the spares in use on A1 and B1), the
scan shift through every chain, the four-state check on the RTL and each
netlist (the patched RTL for A1 and B1), the view check at three corners of
each level with its 17 self-test cases, and the unit tests against release
1.0 with their four broken copies.

Release run
-----------

Release 1.2 is commit ``c0afd62``, the commit of the record's figures.
From a clean clone of it with an empty home folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the four layouts, their GDS and views and
the patched design's synthesis from the committed files, and ran everything
again in 46 minutes 9 seconds::

   SIGNOFF PASS muslin_dru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_reva1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb1: 30 passed; not applicable: lock, rebuilt, levels, faults
   floorplan check: all passed              (each level)
   scan: PASS, 8 chains shifted 489 cycles  (each level)
   xcheck: PASS, 9 control outputs known for 400 cycles after a 8-cycle reset (RTL and netlist, each level)
   revision b1 slow: all passed             (and every other level and corner, and the pins)
   check-views-selftest: 17 passed, 0 failed
   unit-diff-selftest: 4 of 4 broken copies caught

Each level's final DEF and the patched design's netlist were byte for byte
those of the record runs, and the slack and power figures equal theirs. The
record check passed at every level. The clone had no lock folder beside it,
so its lock check was not applicable there; the lock check passed in the
record runs. ``make handoff`` then built the four folders in 23 seconds
(186 to 187 MB each). Nothing is open in ``signoff/pending``.

CI (``.ci/run``) passed from a clean clone of commit ``3e02a4e`` with an
empty home folder in 5 minutes 5 seconds, the patched design's lock, design
and bench checks included (about 35 seconds).

Not run or not checked: as at release 1.1 (density, a feed only on every
TopMetal1 strap, random cycles for 129 compare points of the RTL check,
power at the typical corner only), the four-state runs of the patched
testbench, which fail on the locked check of ``m_axis_tdata`` at reset
(design review, K2), and mutants on the KEEP_HOLES logic, which sign-off's
random draw did not reach (the review's planted faults stand in).
