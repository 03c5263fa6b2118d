Whole sign-off with the margins
===============================

The layout was rebuilt with the capacitance and slew margins, the flow's
settings file and the ``[[allow]]`` entries, and sign-off ran whole with
``--record``, which wrote ``runs/signoff.csv``.

Every check of the layout passed: structure, crossings, equiv, rtl,
placement, antenna, grid, macros, routing, lvs and drc, and all the timing
checks in both modes. Electrical now passes at every corner.

.. table:: Sign-off slack (ns)

   ====== ============= ============= ============= =============
   mode   setup slow    setup fast    hold slow     hold fast
   ====== ============= ============= ============= =============
   func   +0.816        +3.147        +0.311        +0.097
   shift  +18.172       +19.069       +0.311        +0.097
   ====== ============= ============= ============= =============

Hold at the fast corner is 3 ps under the flow's margin of 0.1 ns but
positive. Clock skew is 0.163 ns, clock latency 1.954 ns, the worst clock
slew 75 ps, and the router and the kit's deck (main and extra rules) find no
violation. Density was not checked.

Bench, coverage, mutants, gatesim, power, ir and goals still fail, all
because the testbench does not build (see the first whole sign-off), so the
static IR drop and the throughput goal are unchecked.
