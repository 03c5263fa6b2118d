Muslin-DRU design review
========================

The plan was reviewed before the RTL by reading it against the statement of
work with concrete cases: area and pin counts against the floorplan, timing
budgets across the clock boundary and the corners, clock and power plans, and
the hazards of the design itself. Each finding below has its failing case, its
severity, the fix that is now in the Muslin-DRU specification, and the test or
run that covers it. Rows S1 to S4 come from a second reading of the plan and
are worded in our own terms. Bench runs are named as the testbench names them.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slots restarted at each frame. Since 768 mod 10 is 8, row 0 of the next
       frame took the slot of row 760, which output row 764 still needs, and
       output row 0 left 7.5 row times after its row entered.
     - serious
     - The slot pointer advances once per drained row across frames, and the
       sampler reads slot ``(g(y) + v - y) mod ROWS``.
     - Run ``frames``: back-to-back frames at full rate, latency of every
       output row checked, row 0 of the second frame included.
   * - R2
     - A read of a word with a write landing on the other port at the same
       edge was used. Columns 92, 92, 93 (one word, two lanes) made the third
       sample compare against undefined data.
     - serious
     - The merged 32-bit words of the three previous writes are forwarded,
       tagged by line, macro and word. The drain never reads and clears one
       word at one edge.
     - Assertion in the forward shift on every use of read data; run
       ``collisions``.
   * - R3
     - Nothing cleared the shift buffer after power-up or a core reset, so
       stale nearer depths won in the first lines and an aborted line came out
       again.
     - serious
     - All four macros are written with 0 through port B for 256 cycles after
       every core reset, with ``s_axis_tready`` low.
     - Run ``core_reset``: resets mid-line, then rows 0 to 3 of the next frame
       checked; gate-level runs from random starts.
   * - R4
     - A short frame left the sampler waiting for a row that never came while
       the input waited for a slot, a deadlock.
     - serious
     - The input stage always delivers 768 rows of 1024 pixels, pads and drops
       as the interface specification states, and sets sticky bits.
     - Run ``malformed``, with the outcomes of the interface specification.
   * - R5
     - An asynchronous reset in one domain changed signals between the other
       domain's edges, so a table read in flight at a core reset never ended.
     - serious
     - Each synchronizer asserts and releases on its own clock, a pending table
       access ends with SLVERR, and the minimum reset length covers both
       domains.
     - Runs ``core_reset`` and ``tables``: each reset alone and both together,
       mid-traffic, at the minimum length, at each core phase and in each
       cycle of a table transfer, with an access right after release.
   * - R6
     - At the rated rate there was no idle window for table loads, and a load
       could straddle a TUSER.
     - serious
     - Bit ``RUN``, status ``IDLE``, table access only with ``RUN`` = 0 and
       ``IDLE`` = 1, else SLVERR, decided in the core domain; settings latched
       at the frame start.
     - Run ``tables``: writes and reads while running, stopped and idle, and
       racing the stop.
   * - R7
     - Macro input hold (0.85 to 1.08 ns slow) was not covered by a 0.3 ns
       clock advance.
     - serious
     - Macros clocked about 0.8 ns ahead at the slow corner, and the remaining
       fast-corner hold mended with delay cells.
     - Routed timing at both corners, hold on macro pins in the run records.
   * - R8
     - Revision B first moved the output flops, which reroutes clock leaf
       nets.
     - serious
     - Revision B moves no flop and buffers only the 20 output-stream nets.
     - Revision B's sign-off, whose frozen check holds the clock tree, the
       placement of every start cell, the outline and the other pins.
   * - R9
     - A column of five macro pairs is 1,598 um tall and does not fit a 53%
       outline.
     - moderate
     - Four pairs in the column, the fifth east or west; utilization defined
       over the core less the keep-out.
     - Floorplan check in CI.
   * - R10
     - Unmatched trees (about 2 ns and 0.7 ns) gave every crossing bit about
       1 ns of hold repair.
     - moderate
     - The ``axi_clk`` tree is built to the ``core_clk`` tree's insertion
       delay.
     - Clock tree reports and fast-corner hold on the crossing paths in the
       run records.
   * - R11
     - A one-cycle AXI strobe was seen at two core edges, and a one-cycle core
       pulse could miss the ``axi_clk`` edge.
     - moderate
     - The core tracks the ``axi_clk`` phase, acts on a strobe once, and holds
       core-to-AXI signals for two core cycles.
     - Runs ``tables`` and ``core_reset``: accesses on both core phases and
       after a core reset.
   * - R12
     - A table write with a partial WSTRB overwrote the other bytes.
     - minor
     - The tables' bit masks follow WSTRB.
     - Run ``tables``: byte writes and read-back on both tables.
   * - R13
     - Depth 0 gave an arbitrary disparity, and a disparity over 1023 wrapped
       into the row.
     - minor
     - Depth 0 never writes, and the disparity saturates at 1023 before the
       target column is formed.
     - Run ``collisions``: depth 0, near depths, samples leaving both ends of
       a row.
   * - R14
     - Latency figures were rounded down.
     - minor
     - 1.25, 5.25 and 6.25 row times and 0.75 of slot margin, derived in the
       specification.
     - Latency check in every bench run.
   * - R15
     - A throughput bar of 130 Mpix/s passed a unit that lost one cycle in 65.
     - minor
     - The goal is 131.5 Mpix/s over a full frame.
     - Run ``workload``: 132.1 Mpix/s.
   * - S1
     - The two clock ports had no skew budget. A core-to-AXI path at 0 ps hold
       slack fails by 100 ps if the chip delivers ``axi_clk`` 150 ps late.
     - moderate
     - The SDC adds 100 ps of uncertainty between the two clocks in both
       directions, and the integration notes limit the skew at the pins to
       100 ps.
     - Sign-off timing in mode ``func``, which includes the extra uncertainty.
   * - S2
     - Storing the complement of depth made the valid depth 65535 equal to the
       empty code.
     - moderate
     - The stored code is ``(65536 - D) mod 65536``, so 65535 has code 1 and
       empty stays 0.
     - Run ``collisions``: depth 65535.
   * - S3
     - A missing TLAST on a frame's last pixel, followed by TUSER, let the
       long-row rule drop the next frame's first row and then all of it.
     - moderate
     - TUSER takes precedence over every drop rule.
     - Run ``collisions``: final TLAST missing, then TUSER at once.
   * - S4
     - A table write that a core reset cut short was said to change nothing,
       while the macro may already hold the new word.
     - minor
     - A write cut short by a core reset may leave the old or the new word;
       only refused accesses change nothing.
     - Run ``core_reset``: a core reset in each cycle of a table write.

Release 1.1 power change
------------------------

The RTL change of release 1.1 (macros left idle where their output holds the
word, and four more clock gates) was reviewed against the Muslin-DRU
specification as changed, with concrete cases worked through the RTL cycle
by cycle. Release 1.0's units and the new ones were also run side by side on
random and directed input, with every output compared every cycle, and the
seven bench runs were counted to see which cases they reach. No case gave an
output that differs from release 1.0's, and no assertion fired wrongly.
Rows P1 to P18 give the cases. The differential tests that now cover the
cases the bench does not reach are ``make unit-diff`` (unit tests against
release 1.0's RTL).

.. list-table:: Findings on the power change
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Columns 92, 93, 92 in three samples in a row (one word, lanes
       alternating), a loser after a winner, and equal codes. The second and
       third skip their reads and take the write register's word, the win of
       the first is handed on, and the last sample of the run writes the
       whole word once.
     - none
     -
     - Run ``collisions`` (25,051 hand-overs to a losing sample). Equal codes
       cannot meet at one column in a bench frame, so they run only in the
       forward shift's unit test.
   * - P2
     - A word revisited 3, 4 and 5 samples after the last sample of its run.
       At 3 the read is skipped, because the run's write lands at the read
       edge, and the second history register gives the word. At 4 the single
       write lands one edge before the read.
     - none
     -
     - Assertion ``read_data_fresh``. Runs ``frames`` and ``collisions``.
   * - P3
     - Bubbles inside a run: an invalid pixel, depth 0, or a target out of
       range whose low bits name the same word. A bubble forces the write
       and leaves nothing to forward.
     - none
     -
     - Run ``collisions``. An out-of-range sample that names the word runs
       only in the unit test.
   * - P4
     - A run at a row end, and the drain right after the row's last write.
       The next sample is on the other line, so no hand-over crosses a row
       end, and the last write lands four edges before the drain's first
       read.
     - none
     -
     - Assertion ``build_write_apart``. Run ``collisions``.
   * - P5
     - Core reset with an unwritten word in the write register. The word is
       lost, but the 256-cycle clear follows.
     - none
     -
     - Run ``core_reset``, as R3.
   * - P6
     - Capture registers clocked only at the edge after a read of their
       macro. Every use of them comes one edge after such a read.
     - none
     -
     - All runs.
   * - P7
     - ``dirty_word_handed_on`` and ``dirty_word_kept`` restate the two lines
       that set ``write_store`` and ``write_dirty``. A copy with the history
       priority swapped fails five bench runs on output data, and no
       assertion fires.
     - minor
     - A new assertion, ``drain_after_last_write``, holds that the drain
       never reads a line while a word of it waits unwritten. A copy of the
       macros' contents, held against every clean word in the write
       register, lives in the unit test, since a memory in the RTL would be
       read as one by sign-off's RTL check.
     - All runs (the assertion). The forward shift's unit test (the
       content check).
   * - P8
     - Row buffer: repeated requests for the held word, a read and a write to
       different slots in one cycle, requests alternating between two slots,
       and core reset. Alternating requests read the macro again, because
       only the last read is held.
     - none
     -
     - All runs. Assertion ``held_word_read_last``.
   * - P9
     - A write to the held slot between two requests for the same word. The
       RTL clears the held word, but no bench run writes the held slot, and a
       copy without the clear passes all seven runs.
     - minor
     - A directed case in the row buffer's unit test. A bench case when the
       bench is next opened.
     - The row buffer's unit test.
   * - P10
     - Disparity: repeated table addresses with depth-0 pixels and bubbles
       between, ``K`` through the new gate at each frame start, core reset.
     - none
     -
     - All runs. Runs ``frames`` and ``core_reset``, assertion
       ``held_word_read_last``.
   * - P11
     - A table access between frames, then a first pixel on the held
       address. The RTL clears the held address on every access, but no run
       has such a pixel, and a copy without the clear passes all seven runs.
     - minor
     - A directed case in the disparity converter's unit test.
     - The disparity converter's unit test.
   * - P12
     - A table access in the middle of a frame. The register file refuses it
       unless ``RUN`` is 0 and the unit idle (R6), so it cannot happen.
     - none
     -
     - Run ``tables``.
   * - P13
     - Line drain: one gate over the data registers, open while a clear,
       arrival, word or filled stage is valid. Each register loads in the
       cycle before its value is used. Bench drains are never closer than
       762 cycles.
     - none
     -
     - All runs, assertion ``start_when_idle``. Drains two cycles apart in
       the forward shift's unit test.
   * - P14
     - Scan: every new clock gate takes ``scan_en`` as its test enable.
     - none
     -
     - The scan shift simulation of the project's own checks.
   * - P15
     - The forward shift's pipeline table said that E5 writes with the lane's
       bit mask.
     - minor
     - E5 now writes the whole word, when the write rule asks for it.
     - Specification.
   * - P16
     - The text said that the writes of the three samples before a read land
       at E4, E3 and E2, and that "the sample now at E4" takes a word over.
     - minor
     - The writes that they make, if any, land there, and only a valid
       sample takes a word over.
     - Specification.
   * - P17
     - Memories said that the reuse rules need the macro output to hold
       during a write too.
     - minor
     - They need it to hold while the macro is idle, since a write to the
       held macro clears the held word.
     - Specification.
   * - P18
     - The specification's figures: about three pixels in four skip the table
       read and about three requests in four are repeats.
     - none
     -
     - Run ``workload`` (75.7% and 72.7%).

KEEP_HOLES change, revisions A1 and B1
--------------------------------------

The change that adds CTRL.KEEP_HOLES (the specification's section Revisions
A1 and B1, and the patches of RTL, model and testbench that make applies to
copies) was reviewed against the specification with concrete cases worked
through the patched RTL cycle by cycle and run on copies of the patches:
frames back to back with the bit alternating 1, 0, 1 and row 767 of each
drained after row 0 of the next had started, a write in mid-frame and a sweep
of writes from 24 cycles before to 24 cycles after a frame's start, a held
frame released with the bit written together with RUN, each reset alone and
both together in mid-frame with the bit set after odd and even numbers of
rows, read-back, byte strobes and reset value, short, long and one-pixel
rows, extra rows and a frame cut short, and scan. No case showed a fault in
the design, the model or the mapping onto spare cells. Nine faults planted
in copies of the patched RTL (the frame's bit used directly, the other line's
note, the note indexed by the filling line, both notes written at every row
start, no reset on the line counter, the bit not latched at a frame's start,
no read-back, bit 2 written without its strobe, bit 2 kept through an AXI
reset) each fail run ``keep_holes`` or ``keep_holes_resets``. Sign-off's
random mutants of the patched design did not land on the new logic, so these
copies are the only mutant evidence for it.

.. list-table:: Findings on the KEEP_HOLES change
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The testbench notes a frame's settings when its TUSER beat is taken at
       the pins, or at the RUN write that releases a held frame, while the
       block latches them when the beat leaves the input buffer, as the
       interface specification says. Frame 0 cut in row 50 by frame 1's
       TUSER, and KEEP_HOLES written 5,000 cycles into the padding: the block
       gives frame 1 the new bit, the testbench expects the old one and
       reports 33 wrong pixels. DISP_K behaves the same way (282 pixels), and
       a held frame released during padding gives a false latency error. The
       rule is older than this change.
     - minor
     - None in the design. After release 1.3 the testbench lets a frame take
       the settings that stand when it starts, from a window that the ports
       show, and the interface specification says how the start shows at
       the ports (section Testbench at any period below).
     - Run ``settings`` (cases 1 and 2, and KEEP_HOLES in the patched
       bench), and ``make bench-settings-broken``.
   * - K2
     - In the four-state simulator, every run of the locked testbench on the
       frozen RTL, and of the patched testbench on the patched RTL, fails four
       cycles after the first reset: "X on m_axis_tdata ... with TVALID 0".
       The output port's data register has no reset, and the check ignores
       TVALID. Sign-off runs the testbench two-state, where it passes.
     - minor
     - After release 1.3 the testbench judges TDATA for X only while TVALID
       is high, and holds it while TREADY is low.
     - ``make bench-sim`` and ``make eco-bench-sim``, which pass.
   * - K3
     - The run record gave the scan shift and the four-state check for
       revision A1 only.
     - note
     - Both run on revision B1 too (``own-checks-revb1`` in ``make
       signoff``), and the record of the final sign-off gives them.
     - ``make signoff``.

Square derivative
-----------------

The plan of ``muslin_dru_square`` in the Muslin-DRU specification, section
Square derivative, was read against the statement of work before its layout,
with concrete cases worked from revision A's routed layout and sign-off
report, the macros' LEF views and the level's settings. No layout or
sign-off run of the square level stands behind the figures, and path lengths
are measured around the macros, which block Metal1 to Metal4.

.. list-table:: Findings on the square derivative
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Area. The plan's equation gives a core side of 1,814.7 um and a die
       of 1,835 um. On the site and row grid the usable core is
       2,986,892 um2, so revision A's 1,795,324 um2 of cells and macros give
       60.1%, and the die (3,367,225 um2) lies inside the goal, whose ends
       (sides of 1,819.3 and 1,849.3 um) give 61.3% and 59.1%. Cells may grow
       by 26,700 um2 (7.0%) before 61% and shrink by 33,100 um2 before 59%,
       and they fill 28% of the rows against 22% in revision A. The keep-out
       keeps the PLL's size, 32% of the width by 29% of the height rather
       than the statement of work's quarter by a third, because the PLL is
       the same.
     - none
     -
     - Sign-off goal ``die_area_um2`` of ``muslin_dru_square`` and the flow's
       utilization line.
   * - Q2
     - The level's settings hold the square's global placement to 60% with
       a tolerance of one point. The floorplan check reads 52.3% on revision
       A's global placement against 53.4% routed, since the clock trees and
       hold repair come later. The same 1,756,800 um2 give 58.8% on the
       square's usable core, so the check fails on the first global
       placement.
     - moderate
     - Hold the global placement to 59% with a tolerance of 1.5 points, or
       keep revision A's two points, and give both figures in the plan. The
       die-area goal of sign-off already holds the outline.
     - Floorplan check of the square's global placement in CI (``make
       checks LEVEL=square``), and of its final layout at about 60%.
   * - Q3
     - Macro arrangement. The 16 places, computed from the LEF sizes and the
       level's settings, agree with the sketch within 2 um (the upper shift
       buffer pair ends at y = 1,478.0 um, not 1,476). The gaps are 40 um
       from the shift buffer to the row buffer and from the east column and
       the reciprocal table to the keep-out, 72.95 um for the input pins,
       185.5 um over the mesh table, and 245.92 um of spine. No macro
       overlaps another or the keep-out. Every upright macro faces its pins
       south and every mirrored one north, into a 70 um channel, the head of
       the spine or the band over the mesh table, and none faces a core
       edge.
     - none
     -
     - Floorplan check: macros, keep-out and pin sides.
   * - Q4
     - The plan counts about 270 wires along the spine. At its widest cut
       (y = 520 to 580 um, between the lower east and lower west channel
       mouths) it carries about 365: the write word, address and enable
       (73), the write slot (4), the read request (16) and the samples of
       eight slots (128), and besides these the register file's table port
       and read data to the reciprocal table (78), K, RUN, SHIFT_RIGHT, the
       input events and idle (32), window control's output-row handshake
       (14) and the clock, reset, scan enable and chain-end trunks (about
       20). That is 59% of the 614 adjusted vertical tracks before the
       spine's own cells are wired, and the via stacks of its six TopMetal1
       straps close roughly five tracks each. Every channel is now a dead
       end whose mouth takes write and read traffic together (about 130
       wires on about 225 adjusted horizontal tracks). Revision A's only
       dead-end channels, the shift buffer's, hold its worst global-route
       cells (usage 36 on a capacity of 24 at their mouths).
     - moderate
     - Give the full count in the plan, keep the register file and the
       mesh interpolator out of the spine, and route the square's first
       global placement before the clock trees are built.
     - Global route of the square level after global placement: no
       overflow on Metal2 or Metal4 in x = 795 to 1,040 um, nor on Metal3
       or Metal5 at the channel mouths.
   * - Q5
     - Pins. The west edge takes 127 pins in y = 30 to 420 um (928 Metal3
       tracks, the AXI4-Lite group at 1.9 um), the north edge 20 in
       x = 727.5 to 772.5 um (93 Metal2 tracks) inside the input gap, and
       the south edge 20 in x = 857.5 to 977.5 um at the foot of the spine.
       The west column's lowest halo starts at y = 441 um, so no pin lies
       behind a macro. The output registers sit within about 300 um of
       their pins, against 520 to 715 um in revision A.
     - none
     -
     - Floorplan check of the pin sides, and the port budgets in sign-off
       of ``muslin_dru_square``.
   * - Q6
     - The farthest macro is not the reciprocal table (2,404 um from the
       clock root) but the upper shift buffer pair. Its clock pins lie 340
       to 370 um inside a channel that opens only to the east, so the path
       is 2,614 to 2,644 um long, although they are 1,785 um away in
       Manhattan distance. Revision A's farthest, its north-west shift
       buffer macro, is 2,222 um away. The macro
       pins span 1,484 to 2,644 um, as wide a spread as revision A's 1,064
       to 2,222 um, but both trees grow by about a fifth: the mean macro
       pin lies at 2,088 um against 1,722 um, the mean row site at 1,507 um
       against 1,241 um, and the farthest row site (the closed end of the
       upper shift buffer channel) at 2,990 um against 2,568 um. Revision
       A's insertion delay (2.249 ns mean, slow), SRAM clock arrivals and
       0.119 ns of SRAM input hold therefore do not carry over.
     - minor
     - Name the upper shift buffer pair and its path in the plan, and take
       the advance and the SRAM input hold of the square from its own
       layout at both corners. The delay cells stay by the west clock pins.
     - The flow's clock report of the square at the slow and fast corners
       (advance about 0.8 ns at the slow one), and sign-off hold at the
       fast corner on every SRAM input, at least 0.1 ns.
   * - Q7
     - Long paths, revision A as placed against the square as planned.
       Capture flops to the sampler run 1,752 and 1,732 um, the sampler's
       request to the row buffer's address pins 1,372 and 1,346 um, window
       control's write slot to them 1,368 and 1,510 um (+0.817 ns in
       revision A), the register file to the reciprocal table 1,102 and
       2,060 um (at least +3.57 ns into the table and +2.43 ns on the read
       data back), and the core reset 2,496 and 2,970 um (recovery
       +1.67 ns). Counting 1 ns for every added millimetre, each keeps more
       than the 0.4 ns that the routed repair holds.
     - none
     -
     - Sign-off timing of ``muslin_dru_square`` in mode ``func`` at the slow
       and fast corners.
   * - Q8
     - Spare reach. The tiles over the west column have 4.8% to 12.6% free
       rows, below the 15% of the tile rule, so they get no group, and the
       two that qualify, at x = 400 to 790 um, give way to the unit groups
       at the channel mouths within 220 um. The closed end of the upper
       west row buffer channel (x = 21 um, y = 925 um), where capture flops
       sit, is then 900 um from the nearest group, in the south-west tile,
       and every group in the spine is at least 780 um away, against the
       700 um reach (628 um at most in revision A). With the unit groups where the plan
       puts the units, the closed ends of the two shift buffer channels lie
       740 and 780 um from a group.
     - moderate
     - Give the west column's closed channel ends groups of their own, one
       at x = 200 um in the 24 um of rows between the shift buffer and the
       row buffer (y = 1,087 to 1,111 um) and one in each shift buffer
       channel, and give the resulting reach in the plan.
     - Floorplan check of the square's global placement: every logic cell
       within 700 um of a group.
   * - Q9
     - Power grid and power. Each net has 24 TopMetal1 straps, of which 8
       of VDD and 7 of VSS end at the keep-out's south edge
       (y = 1,308.3 um), against 8 and 8 of 31 in revision A. Sign-off feeds
       every strap along its length, and revision A dropped 0.14% (1.72 mV)
       at 25.1 mW, so the same power in an 11% smaller usable core stays far
       below 2%. The macro grid is revision A's, and the 28.8 mW power goal
       leaves 3.7 mW for the longer clock trees and the spine's repeaters.
     - none
     -
     - Sign-off IR and power of ``muslin_dru_square``.
   * - Q10
     - Scan. A chain may end anywhere, and the farthest row site lies
       about 2.9 mm of path from the west scan pins, against 1.85 mm for
       revision A's farthest chain end, whose ``scan_out`` ports keep at
       least 2.06 ns in mode ``func``. Counting 1 ns for every added
       millimetre as in Q7, about 1 ns remains. The chain ends that cross
       the spine are counted in Q4.
     - none
     -
     - Sign-off timing of the scan ports, and the scan shift simulation
       of the project's own checks.
   * - Q11
     - The plan does not say which figures of the integration notes change.
       The outline, the keep-out at (1,242.5, 1,308.335) um, the pin table,
       the insertion delays, the SRAM clock advance and hold, the port
       slacks and the IR drop given there are revision A's. The clock pins
       now lie at the block's corner farthest from the PLL, 1,243 um west
       and 1,063 um south of the keep-out's south-west corner, against
       607 um and 1,053 um in revision A, and the chip's clock route must
       cover that.
     - minor
     - A section of the integration notes for the square level, with the
       figures of its own sign-off, and its hand-off folder named in the
       plan.
     - The square level's hand-off and view check.

The runs named in the last column gave these results on the square's layout
(record of the square derivative). Global placement read 58.8%, inside the
two points now allowed, and the routed layout 59.9% (Q1, Q2). Global
routing left no edge over its full capacity and 464 congested gcells, half
of revision A's, with only a few in the spine (Q4). The clock trees came out
shorter than revision A's, not longer: sign-off's mean register arrival is
1.964 ns at the slow corner against 2.249 ns, the SRAMs are clocked 0.87 ns
ahead, and the SRAM inputs keep 0.129 ns of hold at the fast corner (Q6).
The new spare rule placed two groups, and the farthest logic lies 659 um
from a group (Q8). Sign-off timing, IR drop (0.12%) and scan passed (Q7, Q9,
Q10), and the integration notes have a section for the square (Q11).

Testbench at any period
-----------------------

The testbench change after release 1.3 (clock period from ``+period_ns``,
the settings that reach a frame, TDATA judged under TVALID, and the
settings run) was read by a reviewer who had no part in it, against the
statement of work, both specifications, the reference model and the locked
testbench. The reviewer built and ran the testbench at 4, 7.518 and 50 ns,
ran all eight runs with each frame's start window printed, and tried three
copies of the RTL that latch the settings late. The review found no check of
the locked testbench that the change weakened beyond what the interface
specification allows. TDATA is judged only while TVALID is high, as K2 asks,
and a frame may take either value of a settings write that stands within
four cycles of its start, as the specification leaves it free. The period
check and the check that no frame starts with RUN at 0 are new, and every
other check is kept as it was.

.. list-table:: Findings on the testbench change
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - No run wrote a setting just after a frame's start. Case 3 of the
       settings run wrote DISP_K 0 to 14 cycles before the source let the
       frame's TUSER go, so every write stood before the start or within the
       four free cycles, and the case asserted nothing of its own. An RTL
       copy that keeps loading K and SHIFT_RIGHT for 12 cycles after the
       start passed all eight runs.
     - minor
     - Case 3 also writes DISP_K 0 to 14 cycles after the source lets the
       TUSER go, and asserts that a frame whose write stands more than four
       cycles before its window, or is taken more than four cycles after
       it, is allowed only the one value and took it.
     - Run ``settings``. The late-loading copy now fails at the first offset
       past the free cycles (frame 14, 477 wrong pixels in row 0).
   * - T2
     - A register write cut by an AXI reset between the edge where the port
       takes it and the edge of its handshake was left out of the settings
       history, although the register holds the written value for two
       cycles before the reset clears it. A frame starting then with RUN at
       1 takes that value, and the testbench would reject it.
     - minor
     - A write may stand from the first edge at which its address and data
       are both valid, which is when the interface specification says a
       write is taken.
     - Run ``settings``, case 5: a DISP_K write cut in each of ten cycles
       while a frame's TUSER is let go.
   * - T3
     - A frame with fewer than two beats behind its TUSER beat takes the end
       of its start window from its first output beat, thousands of cycles
       later, and a settings write in that time would be accepted either
       way. A held frame's window also began at the take, not at the write
       that set RUN.
     - minor
     - A frame allowed more than one value in a window wider than 16 cycles
       fails, since the ports do not tell which value it may take. A held
       frame's window begins no earlier than the write that sets RUN.
     - Every run. No run reaches a wide window with a write in it.
   * - T4
     - A TUSER beat taken with RUN at 1 and held because RUN is then cleared
       counts its latency from the take, so a hold longer than the
       workload's margin (about 740 cycles) fails a correct design. The
       locked testbench has the same rule.
     - minor
     - Not changed. Treating such a frame as held would count a frame that
       had started from a later cycle and so hide a late row. No run holds
       a frame that way, and the README lists it.
     - None.
   * - T5
     - The FIGURE ``mpix_per_s`` line gives the rate at the period in use
       (248.3 at 4 ns and 19.9 at 50 ns on a run that passes), while the
       specification's goal is 131.5 Mpix/s.
     - note
     - Not changed. The rate at the period in use is the figure asked for,
       the design description's period is the one sign-off judges, and the
       run's report line gives the rate at 7.518 ns and the cycle budget.
     - Run ``workload``.
   * - T6
     - The interface specification left free a write that "completes"
       within four cycles of a frame's start without saying when a write
       completes. The block changes the register between the edge where the
       port takes the write and its response.
     - note
     - The interface specification now says that a write stands in the
       block from the edge where its address and data are taken until its
       response, and that the freedom applies within four cycles of the
       start.
     - Interface specification, section Registers.
   * - T7
     - After a write that gets no response, the testbench kept it as a write
       in progress, so a later AXI reset would add a version for it.
     - note
     - The time-out clears it.
     - Only after a failure that is already reported.

After the fixes, ``make bench-checks`` passed, the testbench and the
patched testbench passed two-state and four-state, and the function checks
of the five levels passed in the whole sign-off (record of the testbench
change).

Eight-row derivative
--------------------

The plan of ``muslin_dru_rows8`` in the Muslin-DRU specification, section
Eight-row derivative muslin_dru_rows8, was read against the statement of work
and the sections that it builds on. Cases were worked through the window
control, sampler and row buffer RTL at ROWS = 8, and through the level's
floorplan settings, the macro placement script and the macros' LEF sizes. The
latency and frame figures come from a row-level cycle model of the window
rules, which reproduces revision A's measured frame of 791,836 cycles to
within one cycle and its worst latency of 6.28 row times. No synthesis, layout
or sign-off run of the level stands behind the figures, and the wire counts
are estimated from the RTL's buses.

.. list-table:: Findings on the eight-row derivative
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Slots and drains at eight rows. The sampler's row slot and the window
       control's drain slot both count 0 to 7 and carry on across frames.
       Since 768 is a multiple of 8, row 0 of every frame takes slot 0.
       Output row 101 (slot 5) with v = 104 gives a slot_sum of 8 and slot 0.
       Output row 98 (slot 2) with v = 95 gives -1 and slot 7. All 16,092
       in-frame cases over three frames with ``|v - y|`` up to 3 agree with
       ``(g + v - y) mod 8``. An offset of 4 is beyond the reach, so it reads
       0 and counts in REACH_MISS. The condition ``drain_ahead <= 4`` starts
       the drain of row g once output row g - 5 is done. In mid-frame that is
       exactly the last reader of row g - 8 (the drain of row 100 into slot 4
       waits for output row 95). Rows 5, 6 and 7 of a frame wait for output
       rows 0, 1 and 2 of their own frame, although rows 765 to 767 of the
       frame before were last read by output row 767. That extra wait of one
       to three rows costs nothing at full rate.
     - none
     - None. At ROWS = 8 the RTL does what the plan states.
     - Bench runs of the level (reach run at ±3 and ±4, frames back to
       back) in the level's whole sign-off, and the level's bench
       failing on the ten-row design.
   * - E2
     - Full rate, no stalls. Row 767 is in the row buffer at 768.25 row times
       and output rows 764 to 767 run from 768.25 to 772.25. The drains of
       rows 0 to 4 of the next frame wait for output rows 763 to 767, which
       end at 768.25 to 772.25. Those rows are built only at 769 to 773, so
       no drain waits, and output row 0 of the next frame follows output row
       767 without a gap. In the model every output row leaves 5.28 row times
       after its row enters. The frame takes 790,811 cycles, which is
       132.3 Mpix/s at 7.518 ns, and no output row reads a slot after that
       slot's drain has started.
     - none
     - None. The plan's 5.25 row times, 790,800 cycles and 0.75 row time of
       slot margin hold.
     - Run ``workload`` of the level: ``FIGURE mpix_per_s`` and the
       cycle budget.
   * - E3
     - The limit of reach + 3 = 6 row times fails after an output stall. Hold
       m_axis_tready low long enough to fill the window, with s_axis_tvalid
       high throughout. Input row y can then start only after row y - 2 has
       drained, and so only after output row y - 7 is done. Once the stall
       ends, the rows enter back to back, each 0.26 row time after output
       row y - 7 ends. Output rows y - 6 to y then take 7 row times, so every
       later row of the frame leaves 6.75 row times (about 6,910 cycles)
       after it enters, against a limit of 6,144 cycles. No stall falls
       inside a row's own time, so the allowance is 0. The statement of
       work's seven row times (7,168 cycles) hold. At ten rows the same case
       gives 7.75 row times. Revision A's runs report 6.28 at worst, so none
       of them reaches this case.
     - moderate
     - Keep seven row times (7,168 cycles) at eight rows. When no stall
       falls inside a row's own time, the window bounds this level's latency
       at 6.75 row times plus the pipeline, so the check keeps 0.25 row time
       of margin. The ten-row case is left for revision A to settle, for
       example with an allowance for the stall that filled the window.
     - The specification keeps seven row times at eight rows; the
       level's testbench checks 7,168 cycles in every run. Release 2.0
       settles the case at both depths by bounding the input lead (section
       Input lead below), and the stalls run covers it.
   * - E4
     - Area. The LEF sizes give 1,229,488 um2 of macros. On the site and row
       grid the core is 2,230.56 x 1,485.54 um. The keep-out takes
       582.14 x 515.55 um of it (300,119 um2, 9.06%), which leaves
       3,013,467 um2 of usable core. That gives 53.1% at 370,000 um2 of cells
       and 53.4% at revision A's 379,475 um2. At 3:2, the goal's ends of 3.34
       and 3.45 mm2 give 54.0% and 52.2%, and the die's 3,394,508 um2 lies
       between them. The keep-out keeps the PLL's size, which is 26.3% of the
       width by 34.9% of the height instead of a quarter by a third.
     - none
     - None. Sign-off's goal ``die_area_um2`` and the floorplan check hold
       these figures.
     - Sign-off goal ``die_area_um2`` and the floorplan check of the
       level (52.2% placed, 52.8% routed).
   * - E5
     - Strip beside the keep-out. The column ends at x = 1,619.04 um and the
       keep-out starts at 1,658.5 um. The strip therefore has 82 tracks on
       each of Metal2 and Metal4, or 98 after the adjustments (28.7 and
       69.7), against about 396 in revision A's 158.5 um. The second
       channel's mouth (y = 985.5 to 1,055.5 um) lies wholly above the
       keep-out's south edge (y = 981.3 um). It therefore opens into the
       strip and not into the east region, and its wires turn south beside
       those of the upper channel. The cut at y = 982 to 985 um carries the
       samples of four slots (64 wires), the shared read address, the lane
       and four macro selects (14), and about 6 clock, reset and scan wires.
       That is 84 wires on 98 tracks (86%), or 71% if the read request
       enters at the west mouths. Metal5 over the macros runs only east to
       west, so that route leads to the gap beside the shift buffer and is
       about 2.5 mm long to the sampler, against about 1.3 mm down the strip.
       Below the keep-out, the mesh table (x = 1,659.0 to 2,075.7 um,
       y = 822.6 to 941.3 um) leaves only 40 um openings to the south and to
       the east.
     - moderate
     - Give this count in the plan and move the second channel out of the
       strip. Lowering the column by about 80 um, into the 210 um of rows
       under it, puts that channel at y = 905.5 to 975.5 um, below the
       keep-out, and leaves the strip to the upper channel (about 50 wires,
       51%). The first global route must show no overflow on Metal2 or
       Metal4 in x = 1,619 to 1,658.5 um.
     - The count is in the plan. The column was not lowered: the first
       global route with the column where revision A's stands left no
       congested gcell in the strip above the keep-out's south edge, and
       the layout routed with no DRC fault (record of the eight-row
       derivative).
   * - E6
     - The column gap of 121.65 um rests on a first layout whose router
       counted 302 nets leaving the lower shift buffer channel against 271
       tracks. The horizontal tracks at a mouth depend only on the 70 um
       channel. There are 166 on each of Metal1, Metal3 and Metal5, about 257
       after the adjustments, which is close to the 271 quoted. Moving the
       column does not change them. If the count was taken at the mouth,
       121.65 um cannot cure it. If it was the gap's vertical tracks (83 a
       layer at 40 um, about 100 after the adjustments, against 253 and 304
       at 121.65 um), then the plan quotes the wrong edge. The record that
       the plan cites is not among the run records.
     - minor
     - State which edge overflowed, with its layer, its direction and its
       usage before and after the change, in a record of the level's runs.
       Cite that record.
     - Record of the eight-row derivative, section Floorplan, and the
       router's lines in the tools' log excerpts.
   * - E7
     - The plan says that the window control lets the drained count run at
       most four rows ahead of the rows read. The window control tests this
       only before a drain starts. Take out_read at 96 with rows up to 99
       drained. The drain of row 100 starts, and when it ends the count is
       five ahead. An assertion written from the sentence fires whenever the
       window holds the input back, as in E3.
     - minor
     - Say that a drain starts only while the drained count is at most four
       ahead, so the count reaches five when that drain ends.
     - Specification, section Window at eight rows, reworded.
   * - E8
     - The level's limits give 26,000 cells as twice an estimate of about
       12,700 synthesized cells, but twice 12,700 is 25,400. The figure of
       26,000 is revision A's bound, twice its 13,000.
     - minor
     - Word the comment as revision A's bound, which the plan keeps. The
       figure itself stays.
     - None needed: the figure is revision A's bound. The comment stands
       in the locked limits, which the project cannot change.
   * - E9
     - Macro places from the LEF sizes and the level's settings. The shift
       buffer ends at x = 712.91 um and y = 794.0 um. The column runs from
       x = 834.56 to 1,619.04 um and from the core's top (y = 1,496.88 um)
       down to y = 221.64 um. Its channels start at y = 1,308.1, 985.5, 663.0
       and 340.4 um. The tables take x = 10.08 to 426.72 um (reciprocal) and
       x = 1,659.04 to 2,075.68 um (mesh). Every place agrees with the sketch
       within 2 um, and no macro overlaps another macro or the keep-out. The
       depth input pins (y = 654 to 854 um) have their top 60 um beside the
       lower shift buffer macro. That is about 6 of the 20 pins, against
       about 14 behind macros in revision A. The output pins
       (y = 721.3 to 961.3 um) face 165 um of rows east of the mesh table,
       and the south pins (x = 725.5 to 1,685.5 um) lie below 202 um of rows
       under the column.
     - none
     - None. The floorplan check holds the macros, the keep-out and the pin
       sides.
     - Floorplan check of the level.
   * - E10
     - The plan does not say which figures of the integration notes change.
       The level's keep-out corner is at (1,658.5, 981.335) um, against
       (1,777.5, 1,053.335) um in revision A. Its output pins lie at
       y = 721.3 to 961.3 um (793.3 to 1,033.3 um in revision A), and its
       clock pins at x = 1,110.5 to 1,140.5 um (1,170 to 1,200 um). Its
       insertion delays, SRAM clock advance and hold, and IR drop come from
       its own tree and grid.
     - minor
     - Add a section of the integration notes for the level with the figures
       of its own sign-off, and name its hand-off folder in the plan.
     - Integration notes, section Eight-row derivative.

Input lead
----------

The RTL change of release 2.0 (the Muslin-DRU specification, section Latency
and throughput, Input lead) was read against the statement of work, the
specification and the interface specification twice, independently and
apart from the change's own work. Cases were worked through the window
control, the input stage and the mesh interpolator, and run in small
stand-alone testbenches with behavioural macro models and a constant scene,
since the flow control does not depend on the pixel data. The second
reading measured latency strictly from the take at the pins. Row E3 above is the fault that
the change answers. Rows L1 to L6 came from the first reading and L7 to L10
from the second, which also found L1, L2 and L6.

The runs named in the last column are the testbench's.

.. list-table:: Findings on the input lead
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A frame held for CTRL.RUN no longer starts when RUN is set. With RUN
       cleared in row 600, all of frame 0 and frame 1's TUSER beat taken,
       and ``m_axis_tready`` low for 3,000 cycles from cycle 786,526, the
       lead is at its limit when the RUN write's response moves (787,077).
       Frame 1 starts at 789,531, five cycles after TREADY returns, against
       787,076 before the change. A DISP_K, SHIFT_RIGHT or KEEP_HOLES write
       in those 2,454 cycles reaches frame 1, while the interface
       specification said that a held frame takes the values standing when
       RUN is set.
     - moderate
     - The interface specification now says that a held frame starts when
       RUN is set unless the frame before is still padded or the input is
       held back for the output, and takes the values that stand when it
       starts, so software must see the start at the ports before it
       writes the next frame's settings. The testbench narrows a waiting
       frame's start window by TREADY rising, and the stalls run writes
       DISP_K again 2,000 cycles after RUN, while frame 0 is still padded;
       frame 1 must take the later value. No run holds a frame for RUN with
       the lead alone at its limit and no padding, which costs a whole frame.
     - Run ``stalls`` (second DISP_K write, K 95,000 taken);
       ``bench-settings-broken`` on both padding cases.
   * - L2
     - The latency rule does not cover the row after a short row. After a
       one-beat row 199 at full rate, the first beat of row 200 is taken one
       cycle later and waits behind 1,023 padding pixels. Output row 200
       leaves 7,451 cycles after that take (7,692 with the lead at its
       limit), over 7,168. The testbench passes because it starts such a row
       a row time after the row before, a rule that the specification did
       not state, and the Input lead derivation left the padding out. The
       released RTL gave the same 7,451.
     - moderate
     - The specification gives the rule: a row whose first beat waits behind
       padding, and a padded row, counts from the later of its first beat
       and one row time after the row before began. The derivation counts
       the padding in the same way. No RTL change.
     - Run ``malformed`` (short rows 3, 4, 9 and 700, with the output
       stalled from row 2 and from row 690).
   * - L3
     - Dropped beats get no allowance. After a row without TLAST, 2,000
       surplus beats dropped one a cycle with TVALID and TREADY high delay
       output rows 296 to 300 to 8,428 cycles. The released RTL does the
       same.
     - low
     - None in the RTL. Output row y needs rectified rows up to y + 4
       (y + 3 at eight rows), so no design can issue it before that input
       row has entered, and the source spends a dropped beat's cycle on no
       row, as if TVALID had been low. The specification's allowance now
       counts the cycles in which a beat was dropped.
     - Not run beyond the malformed run's 36 surplus beats.
   * - L4
     - No run froze the malformed-input paths. The lead gate now also
       freezes row padding, long-row and extra-row dropping and the wait
       for TUSER, but the malformed run never stalled the output, and the
       gaps and stalls runs have no malformed rows. Stand-alone runs
       counted 40 LONG_ROW and 3,000 EXTRA_ROWS beats exactly once under an
       8,000-cycle stall, with no deadlock.
     - low
     - The malformed run now holds TREADY low for 6,000 cycles from row 2
       and for 3,000 from row 690, and the tables run for 3,000 from row
       767, where frame 1's long last row and extra rows are dropped.
     - Runs ``malformed`` and ``tables``.
   * - L5
     - The RTL freeze section did not say which levels carry the change. It
       adds 14 flops, while revision B's ECO adds none and the square
       derivative names the frozen RTL.
     - low
     - Every level is rebuilt from the release 2.0 RTL. Revision B's limits
       (cells added, moved or resized, no flops added) count from the new
       revision A, and revisions A1 and B1 take KEEP_HOLES onto the new
       bases' spare cells. The specification says so under RTL freeze.
     - Whole sign-off of the seven levels (record of release 2.0).
   * - L6
     - The steady lead is 5,396 pixels, not 5,376. Output row y starts 276
       cycles after the last pixel of input row y + 4 enters (the drain and
       its pipeline), so the margin below the point where the lead holds the
       input is 234 pixels at ten rows (4,372 and 234 at eight).
     - none
     - Figures corrected in the specification.
     - Run ``workload`` (rate unchanged at both depths).

   * - L7
     - With the output stalled while a short row is completed, the fill-in
       waits for the lead, so the rule of L2 (one row time after the row
       before) falls inside the stall. Row 200, one beat, is taken at cycle
       207,130 with the input at its limit, and ``m_axis_tready`` is low
       from 207,140 to 208,140. Output row 201 ends 7,669 cycles after the
       bound with no allowed cycle after it, 501 over. The testbench passed
       only because it counted the allowance from the take.
     - moderate
     - The row after a short row counts from the later of that bound and
       the cycle before ``s_axis_tready`` rises again, the earliest that its
       first beat can leave the buffer, and the testbench does so. No RTL
       change.
     - Run ``malformed`` (short rows with the output stalled from row 2).
   * - L8
     - Beats to be dropped were held with TREADY low while the input was at
       its limit, because the lead gated the whole input state machine. A
       long row's 76 surplus beats waited until the output moved, against
       the input stage's rule that surplus beats are dropped with TREADY
       high. No status bit changed and nothing locked up.
     - low
     - None in the RTL. Gating only the steps that put a pixel into the core
       was tried, and it made synthesis merge a hole term of the line drain
       into other logic, which the metal-only KEEP_HOLES change of revisions
       A1 and B1 needs as a net of its own. The input stage's rule and the
       interface specification now say that surplus beats wait with TREADY
       low while the lead holds the input, and are dropped, once each, when
       the output moves.
     - Runs ``malformed`` and ``tables`` (long rows and extra rows with the
       output stalled; status bits and REACH_MISS checked).
   * - L9
     - The testbench's allowance was wider than the specification's. An
       output stall in progress when a row started counted for the row in
       full, so a row taken at the end of a 4,000-cycle stall got 4,010
       cycles of allowance where the limit gives 10. A regression of up to
       one stall would have passed.
     - low
     - The testbench counts only the cycles after the row's start. Every
       run still passes at ten and eight rows, with the same worst figures
       within 2 cycles.
     - All runs.
   * - L10
     - The specification said that TREADY rising shows a held frame's TUSER
       beat leaving the buffer. With the input at its limit TREADY rose when
       RUN was set, one beat was taken, and the frame started about 610
       cycles later, on a DISP_K value written after RUN.
     - low
     - TREADY rising gives the earliest start, and the specification says so.
       The testbench opens the start window there and closes it at the
       second beat behind the TUSER beat or the first output beat, as
       before.
     - Run ``stalls`` (as L1).

These cases were also checked and found sound:

* At full rate the gate never holds the input, from reset and across frame
  boundaries, at ten and at eight rows.
* The lead reaches 5,632 (4,608 at eight rows) and no more, so
  ``lead_within_limit`` holds, and it never goes below zero.
* With random output stalls, full-rate input and a frame cut in row 500,
  four seeds gave 6,669 to 6,672 cycles at ten rows and 5,645 to 5,648 at
  eight, within the derivation.
* There is no deadlock. With the gate closed every row up to ``y + REACH``
  is in, and its drain needs only output row ``y - 2``. This holds for
  output rows 763 to 767 and for cut frames, and stalls of 20,000 to 30,000
  cycles at rows 695, 760 and 764 all finish.
* A core reset clears the count and leaves the 256-cycle clear and DROPPED
  as before, and the new assertions wait for the first reset.
* At most one beat is taken behind a cutting or held TUSER beat.
* A nonzero lead means a frame is in flight, so IDLE and table access are
  unchanged.
