Outline at RTL freeze and whole sign-off
========================================

At RTL freeze the routed block had 370,181 um2 of cells, so the outline for
53% was derived again (Muslin-DRU specification, section "Area and
floorplan") and the die went from 2,360 to 2,370 um. ``make layout`` rebuilt
every stage from synthesis, and the whole sign-off ran once with
``--record``:

::

   SIGNOFF PASS muslin_dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_mpix_per_s=132.11 synth_cells=12866 cell_area_um2=3.7115e+05 power_mw=36.028
            setup_slack_ns=0.76694 hold_slack_ns=0.10361

.. table:: Sign-off slack (ns)

   ====== ========== ========== ========== ========== ========== ==========
   mode   setup slow setup typ  setup fast hold slow  hold typ   hold fast
   ====== ========== ========== ========== ========== ========== ==========
   func   +0.767     +2.516     +3.157     +0.341     +0.197     +0.104
   shift  +18.028    +18.656    +18.980    +0.341     +0.197     +0.104
   ====== ========== ========== ========== ========== ========== ==========

.. table:: Before and after the new outline

   ====================== ============ ============
   figure                 2,360 um     2,370 um
   ====================== ============ ============
   utilization (ours)     53.7%        53.2%
   cell area (um2)        370,181      371,148
   setup, slow (ns)       +0.816       +0.767
   hold, fast (ns)        +0.097       +0.104
   static IR drop         not run      0.17%
   DRC, LVS               clean        clean
   ====================== ============ ============

The static drop is 2.1 mV (0.17%) with the supplies fed over the block's
TopMetal1 pins, at 36.0 mW from the workload run. Clock skew is 0.20 ns,
latency 1.92 ns and the worst clock slew 74 ps. The kit's density rules were
not run, and the drop is the block's own share only.

The same ``make signoff`` on a clean clone of commit ``7480405`` rebuilt every
stage and gave the same layout (20,524 cells, 371,148 um2, 53.2%) and SIGNOFF
PASS, with the record check passing against ``runs/signoff.csv``. It took
23 minutes on 8 threads, most of it in the DRC deck.
