Runs
====

Each row is a run of the flow that decided something. Setup slack is at the
slow corner and hold slack at the fast corner, from the flow's own timing at
the stage reached or from sign-off where the row says so. Overflow counts
gcell edges over their real capacity. Area is the standard cells' area
without fill, and utilization counts the macros too.

.. table:: Runs

   ====================================== ============= ========= ======== ========= ======== ===== ========== =====
   run                                    stage reached WNS (ns)  TNS (ns) hold (ns) overflow DRC   area (um2) util
   ====================================== ============= ========= ======== ========= ======== ===== ========== =====
   Trial placement, 2,520 um die          placement     +0.751    0        --        --       --    347,312    46.4
   Placement, 2,360 um die, drain split   placement     +0.873    0        --        --       --    346,115    52.9
   Draft clock tree                       clock tree    +0.849    0        +0.100    --       --    368,579    53.6
   Macro tree and matched insertion delay clock tree    +0.790    0        +0.100    --       --    368,600    53.6
   Port buffers, sign-off timing          GDS           +0.988    0        +0.109    0        --    369,784    53.6
   Register tree later than planned       clock tree    +0.970    0        +0.100    --       --    368,700    53.6
   Routing and repair on extracted wires  GDS           +0.948    0        +0.101    0        0     369,784    53.6
   First whole sign-off                   sign-off      +0.535    0        +0.104    0        0     373,050    53.7
   Capacitance margin                     GDS           +0.801    0        +0.100    0        0     370,181    53.7
   Whole sign-off with the margins        sign-off      +0.816    0        +0.097    0        0     370,181    53.7
   Outline at RTL freeze, whole sign-off  sign-off      +0.767    0        +0.104    0        0     371,148    53.2
   Revision B by ECO, whole sign-off      sign-off      +0.084    0        +0.104    0        0     371,905    53.2
   Revision B margin, timing and frozen   sign-off      +0.265    0        +0.104    --       --    371,977    53.2
   Final sign-off, revision A             sign-off      +0.767    0        +0.104    0        0     371,148    53.2
   Final sign-off, revision B             sign-off      +0.265    0        +0.104    0        0     371,977    53.2
   Release 1.0, clean clone, --release    sign-off      +0.265    0        +0.104    0        0     371,977    53.2
   ====================================== ============= ========= ======== ========= ======== ===== ========== =====
