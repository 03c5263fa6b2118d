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
   Power: table, row buffer, gates        routed        +0.687    0        +0.100    --       --    375,238    53.3
   Power: shift buffer runs               routed        +0.749    0        +0.100    --       --    373,062    53.3
   Power trial t1, tree sizes 2 to 8      routed        +0.786    0        +0.083    --       --    371,767    53.2
   Power trial t2, tree untimed           routed        +1.001    0        +0.101    --       --    372,554    53.2
   Power trial t3, t1 and t2              routed        +0.912    0        +0.099    --       --    374,401    53.3
   Power trial t4, buf_2 leaves           routed        +0.490    0        +0.099    --       --    371,622    53.2
   Power trial t5, recovery floor 0.5 ns  routed        +0.519    0        +0.100    --       --    372,872    53.2
   Power trial t6, placement by clock     routed        +0.092    0        +0.099    --       --    378,843    53.4
   Recovery floor 0.5 ns, sign-off timing sign-off      +0.394    0        +0.110    --       --    372,872    53.2
   Recovery floor 0.9 ns, sign-off timing sign-off      +0.811    0        +0.098    --       --    375,017    53.3
   Final sign-off, revision A, 1.1        sign-off      +0.774    0        +0.084    0        0     375,517    53.3
   Final sign-off, revision B, 1.1        sign-off      +0.232    0        +0.084    0        0     376,383    53.3
   Release 1.1, clean clone, --release    sign-off      +0.232    0        +0.084    0        0     376,383    53.3
   Spares, first build, sign-off timing   sign-off      +0.303    0        +0.083    --       --    378,874    53.4
   Routed repair on scaled rules, 0.4 ns  sign-off      +0.670    0        +0.116    --       --    379,266    53.4
   Repair to revision B's budgets         routed        +0.549    0        +0.101    --       0     379,475    53.4
   Revision B on spares, flow timing      routed        -0.166    --       +0.101    --       0     --         --
   Revision B, weak drivers buffered      sign-off      +0.290    0        +0.116    --       0     380,309    53.5
   Whole sign-off, revision A on spares   sign-off      +0.680    0        +0.116    0        0     379,475    53.4
   Whole sign-off, revision B on spares   sign-off      +0.290    0        +0.116    0        0     380,309    53.5
   A1, route with every wire free         sign-off      --        --       --        --       0     379,475    53.4
   A1, every other net held               routed        --        --       --        --       4     379,475    53.4
   A1, nets with frozen wires held        sign-off      +0.299    0        +0.101    --       0     379,475    53.4
   A1, record run with a stale GDS        sign-off      +0.579    0        +0.116    0        --    379,475    53.4
   Final sign-off, revision A1, 1.2       sign-off      +0.579    0        +0.116    0        0     379,475    53.4
   Final sign-off, revision B1, 1.2       sign-off      +0.285    0        +0.116    0        0     380,309    53.5
   Final sign-off, revision A, 1.2        sign-off      +0.680    0        +0.116    0        0     379,475    53.4
   Final sign-off, revision B, 1.2        sign-off      +0.290    0        +0.116    0        0     380,309    53.5
   Release 1.2, clean clone, --release    sign-off      +0.285    0        +0.116    0        0     380,309    53.5
   Square, first floorplan                placement     +0.990    0        --        --       --    360,186    59.5
   Square, global route                   global route  +0.859    0        +0.070    0        --    --         --
   Square, first whole sign-off           sign-off      +0.894    0        +0.111    0        3     373,614    59.9
   Square, Metal1 by macros rerouted      sign-off      +0.893    0        +0.111    0        0     373,614    59.9
   Release 1.3, clean clone, square       sign-off      +0.893    0        +0.111    0        0     373,614    59.9
   Speed grade, first placement, 6.667 ns placement     +0.430    0        --        --       --    360,474    52.9
   Speed grade, first routed layout       GDS           -0.199    -1.663   +0.076    0        0     398,045    54.0
   Speed grade, no hold repair at global  GDS           +0.468    0        +0.065    0        0     378,879    53.4
   route
   Speed grade, partial sign-off          sign-off      +0.665    0        +0.111    --       --    378,879    53.4
   Whole sign-off, six levels, speed      sign-off      +0.665    0        +0.111    0        0     378,879    53.4
   grade (``7bc3073``, record)
   Release 1.4, clean clone, speed grade  sign-off      +0.665    0        +0.111    0        0     378,879    53.4
   Eight rows, column 40 um from the      global route  +0.749    0        --        1,095    --    342,424    52.2
   shift buffer (failed)
   Eight rows, column where revision A's  global route  +0.850    0        -0.044    0        --    343,609    52.2
   stands
   Eight rows, first routed layout        GDS           +0.477    0        +0.100    0        0     357,996    52.7
   Eight rows, tree to the slew limit     GDS           +0.666    0        +0.100    0        0     361,477    52.8
   Eight rows, whole sign-off (record)    sign-off      +0.811    0        +0.102    0        0     361,477    52.8
   Whole sign-off, seven levels, eight    sign-off      +0.811    0        +0.102    0        0     361,477    52.8
   rows (``46e1b22``, record)
   Release 1.5, clean clone, eight rows   sign-off      +0.811    0        +0.102    0        0     361,477    52.8
   Release 2.0 RTL, revision A, flow      GDS           +0.547    0        +0.101    0        0     378,892    53.4
   Eight rows, 3:2 die, trees sized to    GDS           +0.630    0        +0.073    0        0     362,697    52.9
   80% (clock slew over)
   Eight rows, 3:2 die, trees sized to    GDS           +0.566    0        +0.077    0        0     364,175    52.9
   70%
   Whole sign-off of ``55fe69f``,         sign-off      +0.790    0        +0.112    0        0     378,892    53.4
   revision A (record)
   Same run, revision B (record)          sign-off      +0.461    0        +0.112    0        0     379,654    --
   Same run, revision A1 (failed slew,    sign-off      -4.048    -27.03   --        0        0     378,892    --
   capacitance, setup)
   Revision A1 of ``ee6a2aa``, sign-off   sign-off      +0.790    0        +0.097    0        0     378,892    --
   (record)
   Revision B1 of ``ee6a2aa``, sign-off   sign-off      +0.459    0        +0.095    0        0     379,654    --
   (record)
   Whole sign-off of ``55fe69f``, square  sign-off      +0.726    0        +0.110    0        0     376,414    60.0
   (record)
   Same run, speed grade (record)         sign-off      +0.517    0        +0.111    0        0     379,754    53.5
   Same run, eight rows (record)          sign-off      +0.844    0        +0.111    0        0     364,175    52.9
   Whole sign-off of ``987a45e``,         sign-off      +0.459    0        +0.095    0        0     379,654    --
   seven levels, worst (record)
   Release 2.0, clean clone, --release    sign-off      +0.459    0        +0.095    0        0     379,654    --
   ====================================== ============= ========= ======== ========= ======== ===== ========== =====

The first three A1 rows are revision A1's ECO: the first failed sign-off's
frozen check on ten nets' Metal5 wires and Via4 (record of the KEEP_HOLES
change), and the second left four router violations; their slack was not
judged. The third gives the flow's timing after the change. The first record
run of A1 failed LVS on a GDS left from the first route (release 1.2 record).
The square derivative's first sign-off failed DRC on three Metal1 runs along
row buffer macros (record of the square derivative). The speed grade's rows
give the flow's timing with the kit's cell Liberty up to the partial
sign-off; its first routed layout missed setup on hold delay cells added on
the global routes' estimates, which its settings then left out (record of
the speed grade). The eight-row derivative's first global route overflowed
at the mouth of a shift buffer channel, its overflow column giving the
gcell edges short of free tracks, and its global-route hold is before any
hold repair, which its settings leave to the clock tree and routed stages;
its first routed layout broke the clock-path slew limit at three tree pins
(record of the eight-row derivative).

Testbench runs
--------------

Runs of the testbench change after release 1.3, which leaves every layout as
released. Each gives the sign-off command's function checks, or the check
named, with the testbench of the commit given in the testbench record.

.. table:: Testbench runs

   ====================================== =========== ======= ========= ============ ============ ===========
   run                                    levels      runs    mutants   lines /      bench time   result
                                                              (control) branches (%)
   ====================================== =========== ======= ========= ============ ============ ===========
   First change, function checks          A           8       30, 18    99.54, 97.97 24.6 s       pass
   First change, function checks          A1          10      30, 18    99.54, 98.00 28.6 s       pass
   Bench at 6.0, 7.518 and 10.0 ns        A           8 x 3   --        --           19.6-21.1 s  pass, same
                                                                                                  cycles
   Settings run, RTL latching at the pins A, A1       1       --        --           --           fails, as
                                                                                                  it must
   After the review, bench checks         A, A1       8, 10   --        --           --           pass
   Whole sign-off, clean clone            all five    8, 10   30, 18    99.54, 97.97 27.0-33.7 s  lock fails
                                                                                                  alone
   Whole sign-off, clean clone of         all five    8, 10   30, 18    99.54, 97.97 20.5-35.6 s  lock fails
   ``49ed066``                                                                                    alone
   CI, clean clone of ``49ed066``         A, square   8       30, 18    99.54, 97.97 --           pass,
   beside the lock folder                                                                         11 min
   CI, clean clone of ``60617e7``         A, square   8       30, 18    99.54, 97.97 --           pass,
   beside the lock folder                                                                         9 min
   CI, lock renewed, clean clone of       A, square   8       30, 18    99.54, 97.97 --           pass,
   ``78244ac`` beside the lock folder                                                             11 min
   CI, clean clone of ``771224f``         A, square,  8       30, 18    99.54, 97.97 --           pass,
   beside the lock folder                 fast                                                    13 min
   Whole sign-off, clean clone of         all six     8, 10   30, 18    99.54, 97.97 22.2-33.4 s  pass
   ``7bc3073``
   Eight rows, patched testbench, first   rows8       8       30, 18    99.54, 97.97 29.8 s       pass
   function checks
   Eight-row testbench on the ten-row     rows8 copy  8       --        --           --           fails, as
   design                                                                                         it must
   Eight rows, whole sign-off of          rows8       8       30, 18    99.54, 97.97 32.8 s       pass
   ``b7caecd``
   CI, clean clone of ``de26779``         A, square,  8       30, 18    99.54, 97.97 --           pass,
   beside the lock folder                 fast, rows8                                             16 min
   Whole sign-off, clean clone of         all seven   8, 10   30, 18    99.54, 97.97 21.5-40.3 s  pass
   ``46e1b22``
   Release 1.5 RTL, runs gaps and stalls  A, rows8    2       --        --           --           stalls
   of release 2.0's testbench                                                                     fails at
                                                                                                  both depths
   Release 2.0 RTL, function checks       A           10      30, 18    99.54, 97.99 30.8 s       pass
   Patched bench, quiet machine           B1          12      --        --           37.1-37.9 s  pass
   Padding cases, RTL latching at the     A, A1       2       --        --           --           fail, as
   pins                                                                                           they must
   CI, clean clone of ``55fe69f``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             17 min
   CI, clean clone of ``ce39775``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             15 min
   CI, clean clone of ``08cc70e``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             16 min
   Whole sign-off, clean clone of         all seven   10, 12  30, 18    99.54, 97.99 27.6-40.8 s  lock fails
   ``55fe69f`` (A1 and B1 of ``ee6a2aa``)                                                         alone
   Release 2.0 RTL, locked testbench      A           8       30, 18    99.54, 97.99 31.2 s       pass
   Latency runs, ``987a45e``              A, fast,    10, 12  --        --           21.2-37.9 s  pass
                                          rows8, A1
   Latency runs, input lead never held    A           1       --        --           --           fails, as
                                                                                                  it must
   CI, clean clone of ``987a45e``         A, square,  8       30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             18 min
   Whole sign-off, clean clone of         all seven   8, 10   30, 18    99.54, 97.99 29.6-34.8 s  pass
   ``987a45e``, ``--record``
   Release run, clean clone of            all seven   8, 10   30, 18    99.54, 97.99 28.3-34.9 s  pass
   ``b07dd64``, ``--release``
   CI, clean clone of ``8c72a74``         A, square,  8       30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             16 min
   Locked testbench, faults, ``730dabe``  A, A1       10, 12  --        --           50-62 s      fault caught
                                                                                                  at both
   Rate check, three frames back to back  A, fast,    1 each  --        --           --           pass;
                                          rows8, A1                                               self-test
                                                                                                  fails
   CI, clean clone of ``730dabe``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             22 min
   Whole sign-off, clean clone of         six of      10, 12  30, 18    99.54, 97.99 37.2-57.4 s  pass at six;
   ``730dabe``                            seven                                                   rows8 not
                                                                                                  finished
   SRAM model without the kit's, trial    A           1       --        --           3.19 s       not taken
   on revision A's workload run                                                                   (kit's
                                                                                                  3.32 s)
   CI, clean clone of ``28a8718``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             21 min
   Whole sign-off, clean clone of         all seven   10, 12  30, 18    99.54, 97.99 36.8-53.6 s  pass, with
   ``28a8718``                                                                                    every own
                                                                                                  check
   CI, clean clone of ``b3b9cd3``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             26 min
   CI, clean clone of ``87f00d8``         A, square,  10      30, 18    99.54, 97.99 --           pass,
   beside the lock folder                 fast, rows8                                             22 min
   Whole sign-off, clean clone of         all seven   10, 12  30, 18    99.54, 97.99 42.2-59.9 s  pass, with
   ``87f00d8``                                                                                    every own
                                                                                                  check
   ====================================== =========== ======= ========= ============ ============ ===========

Release 2.0's testbench was newer than the lock, so its first whole
sign-off failed the lock check at every level, on the two testbench files
alone (the lock-scope check of that time), and A1 and B1 came from their
own runs of ``ee6a2aa``. From commit ``987a45e`` the testbench is the
locked copy again, and release 2.0's runs are the latency runs beside it;
the whole sign-off of that commit passed at all seven levels (record of
release 2.0).

The release 1.3 testbench caught 16 of the 20 control mutants at revisions
A and B (18 at A1 and B1, whose patched bench already held the reciprocal
table case). The whole sign-off runs before the lock was renewed failed
only on the lock check, since the testbench was newer than the lock and the
sign-off command refuses a pending row for it (record of the testbench
change). From commit ``78244ac`` the lock holds this testbench, and the lock
check passes at every level.

