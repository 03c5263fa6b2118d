Muslin-DRU design review
========================

The plan was reviewed before the RTL by reading it against the statement of
work with concrete cases: area and pin counts against the floorplan, timing
budgets across the clock boundary and the corners, clock and power plans, and
the hazards of the design itself. Each finding below has its failing case, its
severity, the fix that is now in the Muslin-DRU specification, and the test or
run that covers it. Rows S1 to S4 come from a second reading of the plan and
are worded in our own terms.

.. table:: Findings

   ==== =================================================== ========= ===================================================== =============================================
   id   failing case                                        severity  fix                                                   covered by
   ==== =================================================== ========= ===================================================== =============================================
   R1   Slots restarted at each frame. Since 768 mod 10 is  serious   Slot pointer advances once per drained row across     Bench run of back-to-back full frames at full
        8, row 0 of the next frame took the slot of row                frames. The sampler reads slot                        rate, latency of every output row checked,
        760, which output row 764 still needs, and output              ``(g(y) + v - y) mod ROWS``.                          row 0 of the second frame included.
        row 0 left 7.5 row times after its row entered.
   R2   A read of a word with a write landing on the other  serious   Merged 32-bit words of the three previous writes      Assertion in the forward shift on every use
        port at the same edge was used. Columns 92, 92, 93             are forwarded, tagged by line, macro and word. The    of read data; bench run of same-column and
        (one word, two lanes) made the third sample compare            drain never reads and clears one word at one edge.    same-word collisions.
        against undefined data.
   R3   Nothing cleared the shift buffer after power-up or  serious   All four macros are written with 0 through port B     Bench run with a core reset mid-line, checking
        a core reset, so stale nearer depths won in the                for 256 cycles after every core reset, with           the next frame's rows 0 and 1; gate-level
        first lines and an aborted line came out again.                ``s_axis_tready`` low.                                runs from random starts.
   R4   A short frame left the sampler waiting for a row    serious   The input stage always delivers 768 rows of 1024      Bench run of malformed rows and frames with
        that never came while the input waited for a                   pixels, pads and drops as the interface               the outcomes of the interface specification.
        slot, a deadlock.                                              specification states, and sets sticky bits.
   R5   An asynchronous reset in one domain changed         serious   Each synchronizer asserts and releases on its own     Bench runs of each reset alone and together,
        signals between the other domain's edges, so a                 clock; a pending table access ends with SLVERR; the   mid-traffic, at the minimum length, at each
        table read in flight at a core reset never ended.              minimum reset length covers both domains.             core phase and in each cycle of a table
                                                                                                                             transfer, with an access right after release.
   R6   At the rated rate there was no idle window for      serious   Bit ``RUN``, status ``IDLE``, table access only with  Bench run of table writes and reads while
        table loads, and a load could straddle a TUSER.                ``RUN`` = 0 and ``IDLE`` = 1, else SLVERR, decided    running, stopped and idle.
                                                                       in the core domain; settings latched at frame start.
   R7   Macro input hold (0.85 to 1.08 ns slow) was not     serious   Macros clocked about 0.8 ns ahead at the slow         Routed timing at both corners, hold on macro
        covered by a 0.3 ns clock advance.                             corner; remaining fast-corner hold mended with        pins in the run records.
                                                                       delay cells.
   R8   Revision B first moved the output flops, which      serious   Revision B moves no flop and buffers only the 20      Revision B's sign-off with the clock tree and
        reroutes clock leaf nets.                                      output-stream nets.                                   placement frozen.
   R9   A column of five macro pairs is 1,598 um tall and   moderate  Four pairs in the column, the fifth east or west;     Floorplan check in CI.
        does not fit a 53% outline.                                    utilization defined over the core less the
                                                                       keep-out.
   R10  Unmatched trees (about 2 ns and 0.7 ns) gave every  moderate  The ``axi_clk`` tree is built to the ``core_clk``     Clock tree reports and fast-corner hold on the
        crossing bit about 1 ns of hold repair.                        tree's insertion delay.                               crossing paths.
   R11  A one-cycle AXI strobe was seen at two core edges,  moderate  The core tracks the ``axi_clk`` phase, acts on a      Bench runs with accesses on both core phases
        and a one-cycle core pulse could miss the                      strobe once, and holds core-to-AXI signals for two    and after a core reset.
        ``axi_clk`` edge.                                              core cycles.
   R12  A table write with a partial WSTRB overwrote the    minor     The tables' bit masks follow WSTRB.                   Bench run of byte writes and read-back.
        other bytes.
   R13  Depth 0 gave an arbitrary disparity, and a          minor     Depth 0 never writes; the disparity saturates at      Bench cases of depth 0, near depths and
        disparity over 1023 wrapped into the row.                      1023 before the target column is formed.              samples leaving both ends of a row.
   R14  Latency figures were rounded down.                  minor     1.25, 5.25 and 6.25 row times and 0.75 of slot        Latency check in every bench run.
                                                                       margin, derived in the specification.
   R15  A throughput bar of 130 Mpix/s passed a unit that   minor     The goal is 131.5 Mpix/s over a full frame.           The workload run's ``FIGURE mpix_per_s``.
        lost one cycle in 65.
   S1   The two clock ports had no skew budget. A           moderate  The SDC adds 100 ps of uncertainty between the two    Sign-off timing in mode ``func``; the
        core-to-AXI path at 0 ps hold slack fails by                   clocks in both directions; the integration notes      integration requirement in the
        100 ps if the chip delivers ``axi_clk`` 150 ps                 limit the skew at the pins to 100 ps.                 specification, section "Clocks".
        late.
   S2   Storing the complement of depth made the valid      moderate  The stored code is ``(65536 - D) mod 65536``, so      Bench case of depth 65535.
        depth 65535 equal to the empty code.                           65535 has code 1 and empty stays 0.
   S3   A missing TLAST on a frame's last pixel, followed   moderate  TUSER takes precedence over every drop rule.          Bench run of malformed frames, final TLAST
        by TUSER, let the long-row rule drop the next                                                                        missing before a TUSER.
        frame's first row and then all of it.
   S4   A table write that a core reset cut short was said  minor     A write cut short by a core reset may leave the old   Bench run of a core reset in each cycle of a
        to change nothing, while the macro may already                 or the new word; only refused accesses change         table write.
        hold the new word.                                             nothing.
   ==== =================================================== ========= ===================================================== =============================================
