Muslin-DRU specification
========================

Muslin-DRU is the depth registration unit of a structured-light depth camera
SoC. The depth engine delivers a 1024 x 768 depth map in the rectified frame of
the infrared camera. Muslin-DRU re-projects that map onto the native 1024 x 768
pixel grid of the color camera, so that every color pixel gets the depth of the
nearest surface that lands on it, or 0 where none does. The block is one flat
level, ``muslin_dru``, in IHP SG13G2 at 133 MHz, with 16 SRAM macros, and a
speed grade at 150 MHz, ``muslin_dru_fast`` (section Speed grade
muslin_dru_fast).

The ports, registers and the outcome of every request that can meet another
are given in the Muslin-DRU interface specification. This document covers the
arithmetic, the units, frames and the window, latency, resets, clocks, the area
and the floorplan.

Operation
---------

We re-project in two steps. The rectified frames of the two cameras share their
rows, so moving every sample along its row by its disparity puts it into the
rectified color frame. A mesh of source coordinates then undoes the color
camera's rectifying homography and lens distortion, and a sampler fetches the
nearest rectified sample for each output pixel from a window of recent rows.

Everything runs on ``core_clk`` at one pixel per cycle. The AXI4-Lite register
file runs on ``axi_clk``, which is ``core_clk`` divided by two outside the block.

.. table:: Units

   ==================== ===================== ========================= =====================================================
   unit                 module                macros                    job
   ==================== ===================== ========================= =====================================================
   input stage          ``dru_stream_in``     none                      skid buffer at the west pins, frame normalization
   disparity converter  ``dru_disparity``     1 x 1P 256x32             disparity = K / depth
   forward shift        ``dru_forward_shift`` 4 x 2P 256x32             read-compare-write of each sample at its target column
   line drain           ``dru_line_drain``    none                      reads a finished line, fills holes, clears it, writes
                                                                        the row buffer
   row buffer           ``dru_row_buffer``    ROWS x 1P 256x64          circular window of rectified rows
   mesh interpolator    ``dru_mesh_interp``   1 x 1P 256x32             source coordinate of each output pixel
   sampler              ``dru_sampler``       none                      nearest rectified sample of each output pixel
   window control       ``dru_window_ctrl``   none                      row and slot bookkeeping, stalls, idle
   output stage         ``dru_stream_out``    none                      output FIFO and port registers
   register file        ``dru_axil_regs``     none                      AXI4-Lite slave, table access agent
   wrappers             ``dru_sram_1p``,      all                       the only instances of macros, clock gates and
                        ``dru_sram_2p``,                                synchronizer flops
                        ``dru_clock_gate``,
                        ``dru_reset_sync``
   ==================== ===================== ========================= =====================================================

Pixel coordinates are ``x`` (column, 0 to 1023) and ``y`` (row, 0 to 767) in
both frames. A sample's depth is a 16-bit unsigned number of millimeters, and 0
means invalid.

Disparity converter
-------------------

The disparity is ``d = K / D`` for a depth ``D``, with the calibration constant
``K`` (focal length in pixels times baseline in millimeters) from the register
``DISP_K``, an unsigned 24-bit integer. The reciprocal comes from a 256-entry
seed-and-slope table and linear interpolation. Every step below is exact
integer arithmetic, and the reference model follows it bit for bit.

1. Normalize. ``e`` is the position of the leading one of ``D`` (0 to 15), and
   ``m = D << (15 - e)``, a 16-bit value whose bit 15 is set.
2. Look up. The table index is ``i = m[14:7]`` and the interpolation fraction
   is ``f = m[6:0]``. Table word ``i`` holds ``seed = T[17:0]`` and
   ``slope = T[31:18]``.
3. Interpolate. ``r = seed - floor(slope * f / 128)``, or 0 if that is
   negative. ``r`` approximates ``2^17 / (m / 2^15)``.
4. Scale. ``p = K * r`` (42 bits) and ``d = floor((p + 2^(16 + e)) / 2^(17 + e))``,
   which rounds to nearest.
5. Saturate. A result above 1023 gives 1023.

A depth of 0 skips all of this and never writes (below). Software loads the
table over AXI4-Lite. The table that the testbench loads, and that we
recommend, is

``seed(i) = round(2^25 / (256 + i))`` for ``i`` = 0 to 256, and
``T(i) = slope(i) << 18 | seed(i)`` with ``slope(i) = seed(i) - seed(i + 1)``.

Its largest slope is 510 and ``seed(0)`` is exactly ``2^17``, so both fit their
fields. With it, ``d`` is within one pixel of ``K / D`` over the whole depth
range. For example, with ``K`` = 60,000 (600 pixels times 100 mm) a surface at
1,500 mm has ``d`` = 40.

The converter is a seven-stage pipeline: normalize and register the table
address, the macro read, the interpolation, two stages of the 24 x 18-bit
multiply (partial products, then their sum), and the rounding shift with
saturation. The macro's read data goes straight into a register at its pins.
``K`` is taken into the multiply stage when the first pixel of a frame reaches
it, so every pixel of a frame uses the ``K`` that was latched at that frame's
start.

The macro is read only for a valid pixel of nonzero depth whose table address
differs from the address of the last read. Neighbouring depths mostly share the
top eight mantissa bits, so on the workload about three pixels in four reuse
the word that the macro output still holds. Any table access from the register
file breaks the chain, and the next pixel reads again.

Forward shift
-------------

Each valid sample moves to the target column ``t = x - d``, or ``t = x + d``
when ``CTRL.SHIFT_RIGHT`` is set (latched at the frame start). A target outside 0 to 1023
drops the sample, and since ``d`` is saturated first, a large disparity can
never wrap back into the row. A sample of depth 0 is dropped too.

A line under construction is held in two 2-port 256x32 macros. Column ``t``
lives in macro ``t[1]``, word ``t[9:2]``, lane ``t[0]`` (bits 15:0 for lane 0,
31:16 for lane 1). The four macros form two lines, and the lines alternate row
by row: row ``r`` is built in line ``r mod 2`` while row ``r - 1`` drains from
the other.

A lane stores the code ``c = (65536 - D) mod 65536``. An empty lane holds 0,
depth 1 has the largest code and depth 65535 the code 1, so a nearer sample
always has the larger code and an empty lane loses to any sample. A sample
replaces the stored code only if its code is strictly larger. Equal depths keep
the one that arrived first.

Each sample is a read-compare-write, and the pipeline is:

============= ==========================================================
edge          action
============= ==========================================================
E1            target column computed and range-checked, read address
              registered (port A of macro ``t[1]`` of the build line)
E2            the macro samples the read
E3            read word captured in a register at the macro's pins
E4            lane selected, compared and merged, merged word registered
E5            the macro samples the write of the whole word on port B,
              when the write rule below asks for it
============= ==========================================================

A later sample of the same word must not use the macro's read data while an
earlier write to that word is pending, and the macro does not define a read and
a write of one word at the same edge. For a sample read at E2, the writes of
the writes that the three samples before it make, if any, land at E4, E3 and
E2. The words that those three samples left are therefore kept with a tag (line, macro, word), in the write
register and two history registers, and the compare takes the newest matching
one instead of the read data. Each of the three holds its sample's word
whether the sample won or lost. Only the lane select, the compare and the
write register form a one-cycle loop.

Neighbouring samples mostly land in the same word, so two rules save macro
accesses. A sample whose word matches a valid sample one, two or three edges
ahead of it skips its read at E1, because that word is certain to be in one of
the three registers at E4. A word in the write register is written at E5 only
if it differs from the macro's copy (its sample or one before it won, and no
write has carried that yet) and no valid sample now at E4 is on the same word.
If a valid sample there is on the same word, it takes the word over, together
with the duty to write it, so a run of samples on one word ends in a single write of
the whole word. The last sample of a row is always followed by one of the other
line, so a row's last write lands before its line is reported built.

After every core reset the forward shift writes 0 into all four macros through
port B, one word per cycle in all four at once, which takes 256 cycles. The
input stays not ready until the clear is done.

Line drain
----------

When the last sample of row ``r`` has been written, the drain empties line
``r mod 2`` into the row buffer. It reads word ``w`` of both macros of the line
in one cycle, so it gets four consecutive columns (``4w`` to ``4w + 3``) a
cycle, and writes 0 into that word one cycle after the read, so it never reads
and clears a word at the same edge. It takes 256 cycles plus a pipeline of a
few cycles.

A single-column hole is an empty column whose two neighbours are both filled.
It takes the code of the farther neighbour, which is the smaller code. Columns
0 and 1023 have one neighbour only and are never filled. The decision uses the
codes as read, so a filled hole never feeds another. The drain then converts
each code back to a depth (``D = (65536 - c) mod 65536``, so code 0 is depth 0)
and writes one 64-bit word per cycle, column ``4w + k`` in bits
``16k + 15`` to ``16k``, into word ``w`` of the row's slot.

Row buffer and window
---------------------

The row buffer holds ROWS rectified rows, one 256x64 single-port macro each.
Global row ``g`` (rows counted from reset across frames, 768 to a frame) goes
into slot ``g mod ROWS``. The slot pointer advances once per drained row and
carries on across frames, so the slots of a frame do not restart at 0 (design
review R1).

ROWS is 10. One slot is always the next to be written, so ROWS - 1 rows can be
read, and the vertical reach is ``floor((ROWS - 2) / 2)`` = 4 rows. Output row
``y`` needs rectified rows ``y - 4`` to ``y + 4``, limited to the frame.

Window control keeps these rules:

* Output row ``y`` starts when rectified rows up to ``min(y + 4, 767)`` of its
  frame are in the row buffer.
* The drain of global row ``g`` starts only when every output row that needs
  the row it overwrites is done, that is when the output rows up to the one
  of global row ``g - ROWS + REACH`` are done. At ROWS = 10 that is output
  row ``g - 6``.
* Input row ``r + 2`` is built in the line of row ``r``, so its first pixel
  enters only after row ``r`` has drained.
* The input may run at most ``REACH + 1.5`` rows ahead of the output (the
  input lead, under Latency and throughput): a pixel enters the core, from
  the input buffer or filled in, only while the pixels that have entered less
  the output pixels issued number at most ``LEAD_LIMIT - 2``, with
  ``LEAD_LIMIT`` = 5,632 at ROWS = 10.

The sampler reads one row buffer macro a cycle, never the slot that the drain
writes, so single-port macros serve. The row buffer keeps the slot and word of
its last macro read. A request for that same word, with no write to the slot
since, leaves the macro idle, and the slot's capture register takes the held
macro output once more. Along a row of output pixels about three requests in
four are such repeats.

Mesh interpolator
-----------------

The mesh has 17 x 13 nodes on a 64-pixel grid, node ``(i, j)`` at output pixel
``(64 i, 64 j)``. Node ``(i, j)`` is word ``17 j + i`` of the mesh table and
holds the source coordinate in the rectified frame: ``u`` in bits 15:0 and
``v`` in bits 31:16, each a signed 16-bit number with 4 fraction bits (units of
1/16 pixel). Words 221 to 255 are not read.

For output row ``y``, with ``j = y >> 6`` and ``fy = y & 63``, column ``i`` is

``C(i) = 64 N(i, j) + (N(i, j + 1) - N(i, j)) * fy``

in units of 1/1024 pixel (24-bit signed). For pixel ``x``, with ``i = x >> 6``
and ``fx = x & 63``,

``Q = 64 C(i) + (C(i + 1) - C(i)) * fx``

in units of 2^-16 pixel, and the source coordinate is ``floor((Q + 2^15) / 2^16)``,
the nearest integer with halves rounded up. ``u`` and ``v`` are computed alike.

Each row needs 34 table reads, two for each node column. The interpolator
fetches the pair ``C(i), C(i + 1)`` of the next 64-pixel segment during the
current one, reusing ``C(i + 1)`` across segments, and fetches the first pair
of the next row during the last segment of a row, so output rows follow each
other without a gap. A write to the mesh table discards the prefetched pair.

Sampler
-------

For each output pixel the sampler takes the rounded ``(u, v)`` and decides:

1. If ``|v - y| > 4`` the pixel is beyond the reach. It is 0 and counts in
   ``REACH_MISS``.
2. Otherwise, if ``u`` is outside 0 to 1023 or ``v`` outside 0 to 767, the pixel
   is outside the frame and is 0.
3. Otherwise it reads word ``u >> 2`` of slot ``(g(y) + v - y) mod ROWS``, where
   ``g(y)`` is the global row of ``y``, and takes lane ``u & 3``.

Each macro's read data goes into a register at its pins, the lane is selected
beside the macro, and the result is registered again after the ROWS-way select
(ten-way at revision A),
so the words cross the die in a cycle of their own.

Input stage
-----------

The input stage always gives the core 768 rows of 1024 pixels per frame.
Invalid pixels (depth 0) complete what the input leaves short, while
``s_axis_tready`` is low. The rules, with TUSER above all others (second
review, case 3):

* A beat with TUSER ends any dropping. If a frame is unfinished, the stage
  first completes it with invalid pixels and sets ``SHORT_FRAME``. The beat is
  then taken as pixel (0, 0) of the next frame, once ``CTRL.RUN`` is 1.
* A TLAST before column 1023 completes the row with invalid pixels and sets
  ``SHORT_ROW``.
* After column 1023 without TLAST, further beats are dropped up to and
  including the next TLAST, and ``LONG_ROW`` is set.
* After row 767, beats are dropped up to the next TUSER, and ``EXTRA_ROWS`` is
  set.
* After a core reset, beats without TUSER are dropped up to the first TUSER,
  and ``DROPPED`` is set.

While window control holds the input back (the input lead under Latency and
throughput, or a row that waits for its line to drain), no pixel enters the
core, from a beat or filled in. The buffer fills and ``s_axis_tready``
falls. While the lead holds the input, the whole input stage waits, so
surplus beats (a long row's tail, extra rows) are dropped only once it goes
on; they are still dropped exactly once.

``DISP_K`` and ``CTRL.SHIFT_RIGHT`` are latched when a frame starts, that is
when its TUSER beat leaves the input buffer with ``CTRL.RUN`` set.
With ``CTRL.RUN`` at 0 the frame in progress finishes normally, and the next
TUSER beat waits in the input buffer, with ``s_axis_tready`` low, until
``CTRL.RUN`` is set.

Output stage
------------

The output stage holds a 16-entry FIFO. The mesh interpolator starts an output
pixel only when the FIFO has room for it and every pixel in flight, so the
pipeline from the mesh to the FIFO never stalls. TUSER marks pixel (0, 0) of
each frame and TLAST column 1023 of each row. Every ``m_axis_`` output is
driven from a register.

Latency and throughput
----------------------

An input row time is 1024 cycles. With the input always valid and the output
always ready, rectified row ``y + 4`` enters 4 row times after row ``y`` and is
in the row buffer 1.25 row times later, once its drain ends. Output row ``y``
then starts and takes one row time, so it leaves about 6.25 row times after
its input row began to enter, against the limit of 7. The slot margin is 0.75
row time: output row ``g - 6`` is done about 0.25 row time after row ``g``
begins to enter, while the drain of row ``g`` waits only until row ``g`` has
fully entered.

The testbench checks the latency of every output row in every run: the last
pixel of output row ``y`` must leave within 7 x 1024 cycles of the first pixel
of input row ``y`` being taken, plus one cycle for every cycle in that time in
which ``s_axis_tvalid`` or ``m_axis_tready`` was low or a beat was dropped.
A dropped beat belongs to no row, so its cycle is lost to the source as if
TVALID had been low. Only cycles
after the row's start count, so the part of an output stall before it does
not.
Where a beat waits in the input buffer, the row counts from the row's
actual start instead of the take, as follows.

* The first beat of the row after a short row is taken while the short row
  is completed with invalid pixels. The row counts from the later of one row
  time after the row before began and the cycle before ``s_axis_tready``
  rises again, which is the earliest that the beat can leave the buffer.
* The TUSER beat of a frame that cuts the frame before, or that waits for
  ``CTRL.RUN``, counts its row 0 in the same way. Where another waiting beat
  is ahead of it, the rise that counts is the last one before the second
  beat behind it is taken.
* A padded row of a cut frame has no beat of its own. It counts from the
  later of one row time after the row before began and the cycle in which
  the padding, one pixel a cycle from the beat that started it, reaches the
  row's first pixel, with its allowance from that beat.

The testbench applies these rules in every run, with two differences that
make it stricter: it gives no allowance for dropped beats, and it counts a
padded row from the later of the cut and one row time after the row before
began.


Input lead
~~~~~~~~~~

Revision A as released up to 1.5 let the input run as far ahead as the row
buffer and the shift buffer allow: input row ``y`` waited only for the drain
of row ``y - 2``, which waits for output row ``y - 8``. After an output stall
long enough to fill the window, with the input always valid, every later row
of the frame then entered about 0.25 row time after output row ``y - 8`` was
done and left 7.75 row times (7,940 cycles) after it entered, with no stall
in its own time to allow for (design review E3; the stalls run of the
testbench on the released RTL, 651 of its 774 rows from row 9 on, up to
1,884 cycles over the limit). At eight rows the same runs were
up to 860 cycles over after random output stalls. The change below is the
RTL change of release 2.0.

Window control therefore counts the input lead: the pixels that have entered
the core, taken from the input buffer or filled in, less the output pixels
that the mesh interpolator has issued. Every frame has as many of each, and
the count carries on across frames and restarts at a core reset. A pixel
enters only while the lead is at most ``LEAD_LIMIT - 2``; the comparison is
registered, so with the one pixel on its way the lead never exceeds

``LEAD_LIMIT = (2 REACH + 3) x 512`` = ``(REACH + 1.5)`` row times of pixels,

5,632 at ten rows and 4,608 at eight. An assertion in window control holds
the lead within that limit and never below zero.

With the input always valid and the output always ready, output row ``y``
starts 276 cycles after the last pixel of input row ``y + 4`` has entered
(the drain and its pipeline), so the lead stays at 5,396 pixels at ten rows
(4,372 at eight), 234 pixels below the point where the gate closes. The
limit then never holds the input back, and the rate and the 6.25 row times
above are unchanged. So is the frame boundary, where output rows 763 to 767
run while the next frame's first rows enter at the same lead.

Worst-case latency. When input row ``y`` starts by the rules above, at most
the two beats of the input buffer and the one pixel on its way into the
count lie beyond the lead, so the output has at most ``LEAD_LIMIT + 1,027``
pixels left to issue up to the end of its row ``y``: 6,659 at ten rows
(6.50 row times) and 5,635 at eight (5.50). While the lead is above about
5,400 pixels (4,380 at eight rows) the rows that the next output row needs
are in and drained, so the output does not wait for the input, and each of
those pixels takes one cycle in which the output moves. A cycle with
``m_axis_tready`` low is allowed for. The 16-entry output FIFO and the stages
from the mesh to the pins add up to about 30 cycles. When the lead is lower,
the input is the limit, and output row ``y`` leaves 6.25 row times (5.25 at
eight rows) after input row ``y`` began, plus the input's own gaps, which are
allowed for. The latency less its allowance is therefore at most about 6,690
cycles at ten rows and 5,670 at eight, within the 7,168 of the limit by about
480 and 1,500 cycles (0.47 and 1.46 row times). This is a derivation, not a
proof; the testbench measures it in every run, and its stalls run, which
fills the window and stalls the output at random, gave 6,671 cycles at ten
rows and 5,647 at eight.

Sustained rate. The unit sustains one pixel per cycle with frames back to
back, 133 Mpix/s at 7.518 ns. With the input always valid and the output
always ready the lead limit does not bind, ``s_axis_tready`` never falls once
the stream runs, and ``m_axis_tvalid`` stays high from the first output beat
to the last, so every frame takes 786,432 cycles at the input and at the
output. Output rows must therefore follow each other with no gap, since a
gap of a few cycles a row would add up and then stall the input. ``make
rate-check`` runs three frames back to back this way and fails if either
port falls or a frame period differs from 786,432 cycles. With the output
stalled, the input is held once the lead reaches its limit, and the cycles
lost are those of the stall; with the input gapped, the output follows it.

One frame on its own takes 791,836 cycles from the take of its first pixel
to its last output pixel (790,812 at eight rows), because the last output
row ends about 5.25 row times after the last input row, once row 767 is in.
That one-frame figure includes the window's fill, and is 132.1 Mpix/s at
7.518 ns. It is the sign-off bench's figure, whose limit is 131.5 Mpix/s.
The testbench holds a frame to 795,487 cycles, which is that limit at
7.518 ns, so the check keeps its meaning at any clock period.

Idle and table access
---------------------

The unit counts frames that have started and frames whose last pixel has
left the output. ``STATUS.IDLE`` is 1 when the two are equal, so no frame is
in flight. A frame counts once it starts, so a TUSER beat waiting for
``CTRL.RUN`` leaves IDLE at 1. IDLE reads 1 during a core reset. A table access is carried out only while ``CTRL.RUN`` is 0 and the unit
is idle, and this is decided in the core domain, so an access can never meet
the first read of a frame (design review R6). Otherwise, or while the core is
in reset, it ends with SLVERR and changes nothing.

Clocks
------

.. table:: Clocks

   =========== ========== =========== ===========================================================
   clock       port       period      use
   =========== ========== =========== ===========================================================
   core_clk    core_clk   7.518 ns    everything but the AXI4-Lite slave
   axi_clk     axi_clk    15.036 ns   the AXI4-Lite slave and its registers
   shift       both       40 ns       scan shift, mode ``shift``
   =========== ========== =========== ===========================================================

``axi_clk`` is divided by two from the source of ``core_clk`` outside the
block, with its rising edges on every other ``core_clk`` edge. The SDC defines
it as a generated clock of ``core_clk``, and paths between the two are timed
as synchronous, so there is no asynchronous crossing. The periods are those
of 133 MHz rounded down to the picosecond, so that the block meets 133 MHz.

The core samples a flop that toggles at every ``axi_clk`` edge, so it knows
which of its edges follows an ``axi_clk`` edge. It acts on a strobe from the
AXI domain once, at that edge (design review R11). A signal from the core to
the AXI domain is held for two core cycles, so exactly one ``axi_clk`` edge
sees it.

The two ports enter at the south edge, and the chip delivers them with a skew
that the block cannot see. The SDC adds 100 ps of clock uncertainty to the
paths between the two clocks, in both directions and for setup and hold, on
top of the specification's uncertainty, and the integration notes require the
chip to keep the skew between the ``core_clk`` and ``axi_clk`` pins within
100 ps at every corner (second review, case 1).

Register groups that load only now and then sit behind latch clock gates
(``sg13g2_slgcp_1`` in ``dru_clock_gate``), one gate for each group and
enable:

.. table:: Clock gates

   ================= ============================================ ================================
   unit              registers                                    open
   ================= ============================================ ================================
   input stage       each skid entry, frame settings              on a push, at a frame start
   disparity         ``K``                                        when a frame's first pixel takes it
   forward shift     each macro's capture register                at the edge after its read
   line drain        words and addresses of the drain             while a line drains
   row buffer        each slot's capture and lane                 at the edge after a request
   mesh interpolator pair, pixel, output and table words          as each moves on
   output stage      each FIFO entry, output port                 on a push, on a pop
   register file     write address and data, read data, ``K``,    on an access, at a frame's end
                     table data, counters
   ================= ============================================ ================================

On the workload about two registers in three are behind a gate.

Modes
-----

Mode ``func`` is the normal mode. Mode ``shift`` shifts the scan chains at
25 MHz on both clock ports, with ``scan_en`` high. Every flop is scanned, in
eight chains balanced within one flop and ordered by placement, with a lockup
latch where a chain passes from ``axi_clk`` to ``core_clk`` flops. The clock
gates take ``scan_en`` as their test enable, and the synchronized resets are
held inactive while ``scan_en`` is high.

Resets
------

Each clock has its own active-low reset, ``core_rst_n`` and ``axi_rst_n``. Each
goes through a ``dru_reset_sync`` of two flops on its own clock, which both
asserts and releases the internal reset at that clock's edge (design review
R5). Both clocks must run while either reset is low.

A core reset alone aborts the frame in progress, holds ``s_axis_tready`` and
``m_axis_tvalid`` low, ends any pending table access with SLVERR, and clears
the frame and reach counters. It keeps the AXI registers and the contents of
both tables. When it ends, the forward shift clears its macros for 256 cycles
before the input is ready. A table write that a core reset cuts short may leave
the old or the new word, and software must write it again (second review,
case 4). An access that is refused leaves the table as it was.

An AXI reset alone returns the registers to their defaults, so ``CTRL.RUN`` is
0, and the AXI4-Lite port takes no transfer while it lasts. The core finishes
the frame in progress on the settings that it latched, then holds the next
TUSER. A table access that was in the core when the AXI reset came is carried
out, and its response is dropped.

The minimum length of either reset is 4 ``axi_clk`` cycles (8 ``core_clk``
cycles). That covers the two synchronizer stages, the register that tells the
AXI domain that the core is in reset, and one full ``axi_clk`` cycle in which
the AXI side ends a pending access. The 256-cycle clear follows a core reset.

Memories
--------

.. table:: Memories

   ================= ================================== ====== ======================= ================================================
   role              macro                              count  ports                   accesses
   ================= ================================== ====== ======================= ================================================
   reciprocal table  RM_IHPSG13_1P_256x32_c2_bm_bist    1      A                       one read a new word; AXI reads and writes when idle
   shift buffer      RM_IHPSG13_2P_256x32_c2_bm_bist    4      A read, B write         one read and one write a word run; drain and clear
   row buffer        RM_IHPSG13_1P_256x64_c2_bm_bist    10     A                       256 writes a row, one read a new word
   mesh table        RM_IHPSG13_1P_256x32_c2_bm_bist    1      A                       34 reads a row; AXI reads and writes when idle
   ================= ================================== ====== ======================= ================================================

The BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.
The row buffer and the shift buffer write with every mask bit set, and the
tables with the mask that ``WSTRB`` gives (design review R12). The macros'
slow clock-to-output is 5.2 to 5.4 ns, so every read goes straight into a
register at the macro's pins. A macro output holds its last read word while
the macro is idle, and the reuse rules above rest on that alone: a write to the
row buffer slot of the held word, and any table access, clear the held word,
and port A of the shift buffer never writes.

Timing plan
-----------

After 0.23 ns of setup uncertainty and the 5% derate, about 6.9 ns of the
7.518 ns cycle is left for cells and wires at the slow corner. A macro read
leaves about 1.5 ns to its capture register. The macros' address and data
setup is negative in the slow Liberty, but their hold is 0.85 to 1.08 ns at the
slow corner and 0.34 to 0.42 ns at the fast one. We therefore clock every macro
about 0.8 ns ahead of the registers around it, which gives the read path that
much more, and mend the remaining fast-corner hold with delay cells. On the
signed-off layout of release 1.1 the macros' clock advance is 0.77 ns at the
slow corner (means of the macro and register clock pins, extracted wires) and the
macro inputs keep at least 0.084 ns of hold at the fast corner, as the
integration notes give in detail. The
multipliers of the disparity converter and the mesh interpolator are pipelined
to two stages each.

The flow closes timing on the kit's cell Liberty, the release that the kit
delivers for design, while sign-off and the hand-off models read the older
release in the flow's IHP platform. The kit's release is the more pessimistic
at the slow corner, by 81 ps on revision A's worst path and 0.21 ns on
revision A1's, because it gives some complex gates (``a221oi`` among them)
slower tables, and it agrees with the older one within 5 ps on hold. A layout
closed on it therefore meets sign-off with that much more setup margin on its
worst paths, on top of the 0.4 ns that the routed repair keeps at the slow
corner.

The stream ports are registered at the pins, so the 3.0 ns budgets leave more
than 4 ns inside the block, and revision B's 3.76 ns and 4.14 ns fit without
moving a flop.

Size
----

ROWS sets the window. Each row adds one 93,180 um2 macro and about 150 cells,
and it may be 8 to 10. The first synthesis at ROWS = 10 gave 12,750 cells
(250,952 um2) with 2,983 flops, and the placed design with scan flops, port
buffers and repair about 18,800 cells. Every allowed setting is far below the
planned 31,000 cells, so we keep ROWS at 10, which comes nearest and gives
the widest reach, and correct the planned size instead: about 13,000
synthesized cells and about 20,500 cells in the routed block, with the clock
trees and hold repair. The specification's limits now bound the design at
26,000 cells, twice the corrected estimate. Nothing was added to reach a size.

RTL freeze
----------

The RTL is frozen at commit ``517addf``, after the first whole sign-off and
the four-state check after reset had called for their last changes. From
there on an RTL change needs a reason from a report, a review or a failing
test, and the outline below is derived from the frozen design.

One change followed a review of the signed-off revisions, and it touches
assertions only. The assertions of the forward shift, the line drain and the
row buffer now wait for the first reset, because a simulation from a random
start state tripped them before any reset. The mesh interpolator gained
three assertions on its pair handover (a table access discards pairs only
between frames, the next pair is fetched within eight cycles of one being
taken, and it is there whenever a segment ends). The synthesized netlist is
byte for byte the same as before the change.

Release 1.1 cuts the power of the workload and changes the RTL for that
reason alone, after an analysis of release 1.0's sign-off power run. The
macros are left idle where their output already holds the word asked for
(the rules under Disparity converter, Forward shift and Row buffer and
window), and four more register groups sit behind clock gates (Clocks).
The change was reviewed once more with concrete cases (Muslin-DRU design
review, rows P1 and on). Ports, registers, throughput and latency are as
before.

Release 2.0 changes the RTL after freeze for the output-row latency (design
review E3, and the testbench's stalls run, which fails on the RTL of
release 1.5 at ten and at eight rows). Window control bounds the input lead
and the input stage holds the input while it is at its limit (Latency and
throughput, Input lead). Ports, registers, the throughput at full rate and
every pixel are as before; the change was reviewed against the requirements
and this specification (Muslin-DRU design review, rows L1 and on). Every
level is rebuilt from this RTL. Revision B's ECO limits (cells added, moved
or resized, no flops added) count from the new revision A, and revisions A1
and B1 take KEEP_HOLES onto the spare cells of the new bases.

Area and floorplan
------------------

The macros take 1.416 mm2: ten 784.48 x 118.78 um row buffer macros, four
702.83 x 136.97 um shift buffer macros and two 416.64 x 118.78 um tables.
Utilization is cells and macros over the core less the PLL keep-out, which is a
quarter of the width by a third of the height in the north-east corner, so the
usable core is 11/12 of the core. At 53%, a core of width ``W`` and height
``2W/3`` gives

``(11/12) (2/3) W^2 x 0.53 = macro area + cell area``.

The first placement on the planned die of 2,520 um came to 46.4%, because the
design has about 0.35 mm2 of cells rather than the planned 0.61 mm2. At RTL
freeze the routed block had 370,181 um2 of cells (clock trees, port buffers
and hold repair included, fill excluded). With 1,415,849 um2 of macros, 53%
needs 3,369,900 um2 of usable core, so a core of 3,676,200 um2, which at 3:2
is 2,348 x 1,566 um. With the 10 um core margin on each side, the die is
2,370 x 1,580 um, and the routed block is built to that outline.

The floorplan places the macros by the data flow. The input pins are at the
west edge at mid-height, the reciprocal table and the disparity converter in
the south-west, and the four shift buffer macros as two facing pairs in the
north-west. The row buffer forms a column of facing pairs east of them, with
70 um pin channels that hold the capture registers and the lane select, and
the sampler at its east side. The mesh table and the interpolator lie between
the column and the keep-out, the register file near the AXI4-Lite pins on the
south edge, and the output stage near the keep-out's south-west corner, so it
reaches the east pins now and the north edge in revision B. The macros block
Metal1 to Metal4, so only Metal5 crosses them.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a late change of function can
be made in the metal masks alone. They sit in groups, each with two
inverters, two 2-input NANDs, two 2-input NORs, an AND-OR-invert
(``a21oi``), an OR-AND-invert (``o21ai``), two 2:1 muxes, an XOR, a strong
buffer (``buf_8``), scan flops and one tie-low and one tie-high cell. With
these a group can build an enable register, a select, a toggle or a small
decode, and drive a new net across the die.

A group goes beside each unit whose registers a change is most likely to
touch, at the median of the unit's registers after the first global
placement: the register block (four flops on ``axi_clk``), the window and
frame control, the line drain, the forward shift, the sampler and both
stream ends (two flops on ``core_clk`` each). The rest of the rows get a
group with one ``core_clk`` flop in every 390 um tile whose rows are at
least 15% free, unless a group already lies within 220 um. No group goes into
the channels between the row buffer's facing macros, which its buses fill.
At release 1.2 this gave 22 groups of 339 cells, 1.6% of the placed cells
and 5,371 um2 (1.4% of the cell area), with 27 flops on ``core_clk`` and 4 on
``axi_clk``. The rebuilt placement of release 2.0 gives 20 groups of 309
cells (1.5%), with 25 flops on ``core_clk`` and 4 on ``axi_clk``. Every logic
cell then lies within 700 um of a group (630 um at most, in the northern row
buffer channel), which a strong buffer drives within a few hundred
picoseconds.

The groups are placed before the scan chains are stitched and stay fixed.
Their gates and tie cells are ``dont_touch``, so no repair resizes, moves or
uses them. Inputs are tied low, flop resets tied high, and outputs are left
open. The spare flops hang on their clock's tree from the start and lie on
the scan chains, so a change that takes one adds no clock sink and the flop
stays scanned. The floorplan check holds the groups to this mix, their flops
to their clock's ungated tree, every cell to a row outside the keep-out and
the row buffer's channels, the 700 um reach, and unused spares to their tie
cells.

The RTL does not change. Sign-off's equivalence and RTL checks compare the
layout with scan_en held at 0, where a spare flop's output reaches only the
next flop's scan input, so they prove the same 3,074 registers as before and
pass with the spares in place. Mutants and coverage run on the RTL alone. The spares cost 0.17 mW of the workload's
power in sign-off's power run, mostly in the flops' clock pins.

Power grid
----------

The grid has Metal1 followpins, TopMetal1 straps over the whole core but the
keep-out, and Metal5 straps across every macro, which join the macros' Metal4
supply pins to TopMetal1. The block's supply pins are its TopMetal1 straps,
which the chip joins from TopMetal2. TopMetal2 is not used by the block. The
static drop must stay within 2% on each of VDD and VSS at the workload's power.

Revisions A1 and B1
-------------------

Revisions A1 and B1 are revisions A and B with one more function, added by a
change of the metal layers alone. Software can turn off the fill of
single-column holes in the line drain, so that a color pipeline after the
block can run its own filter on the unfilled depth.

The function is bit 2 of CTRL, KEEP_HOLES. With KEEP_HOLES at 0 the block
works exactly as revisions A and B. With KEEP_HOLES at 1 a single-column hole
stays empty, so its rectified depth is 0, and so is every output pixel that
samples it. Revisions A and B read the bit as 0 and ignore writes to it.

.. table:: CTRL in revisions A1 and B1

   ===== ============ ====== ======= ====================================================
   bit   name         access reset   function
   ===== ============ ====== ======= ====================================================
   0     RUN          RW     0       the input may take a new frame
   1     SHIFT_RIGHT  RW     0       samples move to ``x + d`` instead of ``x - d``
   2     KEEP_HOLES   RW     0       single-column holes stay empty
   ===== ============ ====== ======= ====================================================

All three bits are cleared by the AXI reset. KEEP_HOLES is latched together
with ``DISP_K`` and ``CTRL.SHIFT_RIGHT`` when a frame starts, in the input
stage's frame settings register (``frame_keep_holes``), and it holds for every
row of that frame. A write during a frame therefore takes effect at the next
frame's start, and a frame held with ``CTRL.RUN`` at 0 takes the value written
together with RUN. As for the other two, a write that completes within four
core cycles of a frame's start may or may not apply to that frame.

The line drain cannot use the latched bit directly, because a frame's last row
can drain after the next frame has begun. The input may run one row ahead of
the drain (Row buffer and window), so with frames back to back, row 0 of the
next frame enters, and the input stage latches that frame's settings, while
row 767 of the frame before still waits for its drain. The drain therefore
notes the bit for each of the two lines of the shift buffer. At the first
pixel of every input row, the note of the line that the row goes into takes
the frame's bit (``line_keep[fill_line]``, with ``fill_line`` alternating from
line 0 after a core reset, like the build line of the forward shift). The fill
uses the note of the line being drained (``line_keep[drain_line]``). A line's
note is written again only when the row after next enters that line, which
waits until the line has drained, so every row is drained with the bit of its
own frame.

For example, take frame 4 with KEEP_HOLES at 1 and frame 5 with KEEP_HOLES at
0, back to back. Row 767 of frame 4 goes into line 1 and notes 1 there. One
row time later row 0 of frame 5 goes into line 0 and notes 0, and line 1 then
drains with its note still at 1, so row 767 keeps its holes and row 0 of frame
5 fills them.

An AXI reset alone clears CTRL, so KEEP_HOLES reads 0 and the next frame
latches 0. The frame in progress keeps the bit that it latched, because neither
the latched bit nor the line notes have a reset. A core reset alone abandons
the frame in progress as in revisions A and B, and the AXI register keeps its
value, so the first frame after the reset takes it up. The core reset returns
both the filling and the draining line to line 0, and the first row after the
reset writes its note before its line can drain.

The testbench runs ``keep_holes`` and ``keep_holes_resets`` test the bit.
Both use the identity mesh and scenes with holes of one, two and three
columns, and compare every output pixel with the reference model, which
latches KEEP_HOLES for each frame. Every row that they check must have pixels
that KEEP_HOLES changes, so that no row can pass with either setting. The
tables run writes all ones but RUN to CTRL and reads back 0x6.

.. table:: Runs that test KEEP_HOLES

   ======================================================== ===================================
   case                                                     run
   ======================================================== ===================================
   reset value, read-back and byte strobes of CTRL          ``keep_holes``, ``tables``
   frames that fill, then keep, on a write in mid-frame     ``keep_holes``
   frames that keep, then fill, after an AXI reset          ``keep_holes_resets``
   row 767 drained after the next frame has started         ``keep_holes``, ``keep_holes_resets``
   held frame, with the bit written together with RUN       ``keep_holes_resets``
   AXI reset alone in mid-frame with the bit set            ``keep_holes_resets``
   core reset alone in mid-frame with the bit set           ``keep_holes_resets``
   core reset after an odd number of rows                   ``keep_holes_resets``
   access in the first cycle after each reset               ``keep_holes_resets``
   ======================================================== ===================================

After the core reset that follows an odd number of rows, the input pauses
after row 0 of the next frame until that row has drained. Row 0 then drains
before row 1 notes its bit, so a line counter that kept its count through the
reset would show as a wrong row 0.

The frozen design's RTL, reference model and testbench stay as they are. The
change to each is a patch (``eco/``) that make applies to a copy, and the
patched RTL, synthesized as revision A's is, is the netlist that both
revisions' layouts are proved equal to. In the layout, the change takes 32
spare cells of five groups and connects them by Metal1 to Metal4 and Via1
to Via3 alone, on revision A's and revision B's routed databases:
``cfg_keep_holes`` and its read-back beside the register block, the frame
register, ``fill_line`` and the two line notes around the input stage, where
the frame start and the row start are, and the drained line's note and the
four hole terms beside the line drain. No cell is added, removed, moved or
resized, and the base layers, the clock tree, the pins and the masks from
Via4 up stay as they were.


Square derivative
-----------------

The derivative ``muslin_dru_square`` is the same block in another outline,
for a chip whose floorplan gives the unit a square slot: the frozen RTL, the
synthesized netlist, the constraints, the testbench and the reference model
are those of revision A. Its limits are revision A's, with a goal on the die
area for 59% to 61% utilization. The depth input comes in at the north edge,
the output stream leaves at the south edge, and the AXI4-Lite port, the
clocks, the resets and the scan ports are on the west edge, so the data flow
runs from north to south. The chip's PLL is the same, so the keep-out keeps
its size, 592.5 x 526.665 um, in the north-east corner.

Area
~~~~

Utilization is counted as for revision A: cells and macros over the core less
the keep-out. Revision A's routed layout of release 1.2 has 379,475 um2 of
cells (fill excluded) and 1,415,849 um2 of macros, together 1,795,324 um2, so
60% needs 2,992,200 um2 of usable core. With a square core of side ``C``,
inside a 10 um margin,

``C^2 - (592.5 - 10) (526.665 - 10) = 1,795,324 / 0.60``,

so ``C`` is 1,815 um and the die side 1,835 um. Held to the site and row grid
from the die's corner, the core is 1,814.88 x 1,810.62 um (3,286,058 um2), the
keep-out takes 299,166 um2 of it, and the usable core is 2,986,892 um2: 60.1%
at revision A's cell area. The die is 3,367,225 um2, 10% less than revision
A's 3,744,600 um2. The cell area of the square layout differs from revision
A's by its own buffering and hold repair; one point of utilization is about
30,000 um2 of cells, 8% of the cell area. The global placement has no clock
trees or hold repair yet and reads about one point lower (58.8% with
revision A's placed cells), so the floorplan check holds it to 60% within
two points and the routed layout within one (design review, Q2).

Macros
~~~~~~

Every macro has its signal pins on its bottom edge, and the macros block
Metal1 to Metal4, so a macro is only crossed on Metal5, which runs east to
west. A north-to-south bus can therefore only pass between macros. The
arrangement puts the macros in two columns along the west and east edges of
the core and keeps a spine of 245.9 um between them, centred on the die,
through which everything runs south:

.. code-block:: text

   y (um)   west column            spine            east column
   1822  +--------------------+ s  +------------+ +------------------+
         | shift buffer pair  | _  | recip (R0) | |                  |
         |   (MX / R0)        | a  +------------+ |  PLL keep-out    |
   1478  +--------------------+ x  input, disp., | |  592.5 x 526.7   |
         | shift buffer pair  | i  forward shift | |                  |
   1119  +--------------------+ s     window     +-+------------------+ 1308
         |                    |      line drain   +------------------+ 1268
         | row buffer pair    |  <-- channels --> | row buffer pair  |
         |                    |                   | row buffer pair  |
         | row buffer pair    |                   | row buffer pair  |
    449  +--------------------+       sampler     +------------------+ 316
   AXI4- | register file      |    output stage   |  mesh interp.    |
   Lite, |                    |                   |     +------------+
   clocks|                    |                   |     | mesh (MX)  |
         +--------------------+----  m_axis_ -----+-----+------------+  11
         10                 795     918        1040               1825  x (um)

The placement is computed from the level's settings (outline, keep-out corner
and size, pin sides), by query of the macros' sizes:

* The shift buffer's four macros form two facing pairs, the upper macro of a
  pair upright (R0) and the lower one mirrored (MX), so that both pin edges
  face a 70 um channel, at the top of the column on the side of the input,
  the west, where they take 702.9 um of the column's height.
* The row buffer's ten macros form five facing pairs with the same 70 um
  channels. The column under the keep-out holds as many pairs as fit from
  40 um below the keep-out, three, and the other column the other two, 40 um
  below the shift buffer. Every channel opens at one end into the spine; the
  other end lies at the core's edge.
* The reciprocal table lies upright at the top of the spine region against
  the keep-out, its pins facing south, over the disparity converter. The
  depth input pins are in the 73 um between it and the shift buffer.
* The mesh table lies mirrored in the south-east corner, its pins facing north
  to the mesh interpolator and the sampler, at the foot of the spine.

The forward shift and the window control sit at the mouths of the shift
buffer's channels, the line drain between the shift buffer and the row
buffer, the sampler and the output stage at the foot of the spine above the
output pins, and the register file in the south-west, by its pins.

Channels and routing
~~~~~~~~~~~~~~~~~~~~

Each row buffer channel is 70 um high and 784.48 um long and holds the two
macros' capture registers and lane selects (the row buffer's 64-bit words
become one 16-bit sample a slot there), as in revision A. With the 8 um
halos, the spine has 229.9 um of rows and 512 vertical tracks on each of
Metal2 and Metal4 (0.48 um pitch); after the global router's adjustments
(0.65 on Metal2, 0.15 on Metal4) about 615 remain. The buses that run along
it are the 64-bit write word, address and enables from the line drain to the
five row buffer channels, the ten 16-bit slot samples from the channels to
the sampler (160 wires), and the sampler's read address, slot and lane to the
channels. The register file's table port and read data to the reciprocal
table, the frame settings and events, the window control's handshake and
the clock, reset and scan trunks run along it too, so the widest cut, between
the lower channel mouths at y = 520 to 580 um, carries about 365 wires, 59%
of the adjusted tracks, before the spine's own cells are wired (design
review, Q4). The register file and the mesh interpolator therefore stay out
of the spine, in the south-west and south-east, and the floorplan is judged
by a global route of the first placement before the clock trees. Every row
buffer channel is closed at its core-edge end, so its mouth carries its
write and read traffic together, about 130 wires on 225 adjusted tracks.
Metal3 and Metal5 run along the channels and over the macros east to west.

Pins
~~~~

.. table:: Pins of the square derivative

   ============================================ ======= ====== ===================================================
   ports                                        edge    count  place
   ============================================ ======= ====== ===================================================
   ``s_axis_*``                                 north   20     between the shift buffer and the reciprocal table
   ``m_axis_*``                                 south   20     at the foot of the spine, the die's middle
   ``s_axil_*``                                 west    106    south-west region, below the row buffer
   ``core_clk``, ``axi_clk``                    west    2      south-west region, beside each other
   ``core_rst_n``, ``axi_rst_n``                west    2      beside the clocks
   ``scan_*``                                   west    17     south-west region, next to the clocks
   ============================================ ======= ====== ===================================================

Pins lie on Metal2 on the north and south edges and on Metal3 on the west
edge, as in revision A. The west edge takes 127 pins in the 430 um of the
south-west region.

Grid and clocks
~~~~~~~~~~~~~~~

The grid is revision A's: Metal1 followpins, TopMetal1 straps at 75.6 um over
the core but the keep-out, and Metal5 straps across every macro. The straps
under the keep-out's columns end at its south edge; they are the block's
supply pins, and the chip feeds each of them from TopMetal2 as for revision
A.

The clock trees start from the clock pins on the west edge. The macros have a
tree of their own, rooted 20 um inside the ``core_clk`` pin and clocked about
0.8 ns ahead of the registers, as in revision A, and the delay cells that set
the advance sit by the clock pins. The farthest macros are the upper
shift buffer pair: their clock pins lie 340 to 370 um inside a channel that
opens only to the east, so a clock wire runs about 2.6 mm to them, up the
spine and back west, against 2.2 mm to revision A's north-west shift buffer
macro. Both trees grow by about a fifth, so revision A's insertion delay,
macro advance and macro input hold do not carry over: the square's own
clock report gives them at both corners, and sign-off's hold at the fast
corner holds every macro input (design review, Q6).

What stays the same
~~~~~~~~~~~~~~~~~~~

RTL, netlist, constraints of both modes, scan (eight chains by placement,
lockup latches), the spare groups, the timing and repair steps, and every
limit of revision A. Only the outline, the keep-out's position, the pin sides
and the macro arrangement follow the level's settings.

The spare groups follow the rules of revision A, with one more that both
levels share: a cell that is still over 650 um from every group after the
tile groups gets a group at the nearest free place. The tiles over the west
column have too few free rows for a group, so without it the closed ends of
that column's channels would lie about 900 um from a group (design review,
Q8). Revision A has no such cell, so its layout is unchanged. The
integration notes give the square's pins, clock and IR figures in a section
of their own, and its hand-off is a folder beside those of the revisions
(design review, Q11).

Speed grade muslin_dru_fast
---------------------------

The speed grade ``muslin_dru_fast`` is the same block for a product that runs
the depth pipeline at 150 MHz, so that a chip can take either grade in the
same slot. The RTL, the testbench and the reference model are revision A's,
and so are the outline, the PLL keep-out, the pin sides and the macros. The
netlist is synthesized anew at the shorter period and laid out with revision
A's scripts. Its limits are revision A's at 150 MHz: the periods, the port
budgets as the same shares of the period, a rate of 148.3 Mpix/s, and a
workload power of at most 32.5 mW, which is revision A's 28.8 mW scaled by
the clock.

In cycles
~~~~~~~~~

Nothing differs in cycles. The RTL is unchanged, so every latency in this
document holds in cycles: one pixel per cycle, the output row latency within
seven input row times (7,168 cycles), and the frame of the testbench's
workload in 791,836 cycles from its first input pixel to its last output
pixel, and 786,432 cycles a frame with frames back to back. The slack of every path class at the shorter period is given in the
record of the speed grade; the sampler's slot select and the shift buffer's
compare-and-select loop fit the period with placement and sizing alone, so
no pipeline stage was added.

Figures that follow the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Figures of the two grades

   ============================================== =================== ===================
   figure                                         revision A          speed grade
   ============================================== =================== ===================
   ``core_clk`` period                            7.518 ns (133 MHz)  6.667 ns (150 MHz)
   ``axi_clk`` period                             15.036 ns           13.334 ns
   scan shift period, both clock ports            40 ns (25 MHz)      40 ns (25 MHz)
   sustained rate, one pixel per cycle            133.0 Mpix/s        150.0 Mpix/s
   frame period back to back, 786,432 cycles      5.912 ms            5.243 ms
   one frame with the fill, 791,836 cycles        5.953 ms            5.279 ms
   rate over that one frame                       132.1 Mpix/s        149.0 Mpix/s
   limit of the one-frame figure                  131.5 Mpix/s        148.3 Mpix/s
   busy share of a frame period at 120 fps        71.4% of 8.333 ms   63.4% of 8.333 ms
   output row latency limit, 7,168 cycles         53.9 us             47.8 us
   stream budgets, ``s_axis_*`` and ``m_axis_*``  3.0 ns              2.667 ns (40%)
   AXI4-Lite budgets, ``s_axil_*``                6.8 ns              6.001 ns (45%)
   resets and scan ports, mode ``func``           40% of the period   40% of the period
   ============================================== =================== ===================

At 120 frames per second a frame period is 8.333 ms and the camera delivers
94.4 Mpix/s on average, which either grade takes with room to spare; the
speed grade leaves 3.05 ms of each frame period idle, against 2.38 ms at
133 MHz.

The speed grade's constraints are revision A's, derived by period: the SDC
of mode ``func`` takes the core period from the level, which its flow
settings read from the level's design description and its sign-off
configuration states, and sets every port budget as the specification's
share of its clock's period, rounded up to the picosecond (2.6668 ns to
2.667 ns, 6.0003 ns to 6.001 ns). Mode ``shift`` is revision A's, since
scan shift runs at 25 MHz at both grades.

Timing plan at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

After 0.23 ns of setup uncertainty and the 5% derate, about 6.1 ns of the
6.667 ns cycle is left for cells and wires at the slow corner, 0.8 ns less
than at 133 MHz. The macros keep revision A's clock advance of about 0.8 ns,
which the read paths need more than before. The layout differs from
revision A's in one step: hold is repaired after the clock tree, on
placement estimates, and on routed wires, but not on the global routes'
estimates. Those time some clock nets of the tree far too long (one that
crosses the row buffer's macros read 0.45 pF against 0.16 pF on placement
estimates), so their hold repair put delay cells on paths that then missed
setup at the shorter period. Revision A keeps its steps, so that its layout
stays as released.

The spare groups are placed by revision A's rules, which follow the first
global placement, so the speed grade's layout has its own groups: 19 groups
of 294 cells, with 24 spare flops on ``core_clk`` and 4 on ``axi_clk``,
against revision A's 20 groups of 309 cells (release 2.0).

Eight-row derivative muslin_dru_rows8
-------------------------------------

The derivative ``muslin_dru_rows8`` is revision A with a window of eight
rows, the lower end of the range that ROWS allows, for a camera module whose
two cameras are aligned closely enough in height that a vertical correction
of three rows serves. It has two row buffer macros fewer, 14 macros in all,
and a smaller outline. Its RTL is revision A's with the top parameter ROWS at
8, which the define ``DRU_ROWS`` sets for synthesis, simulation and sign-off;
without the define ROWS stays 10, so every other level builds as released.
Its limits are revision A's, with a die-area goal of 3.34 to 3.45 mm2.

Window at eight rows
~~~~~~~~~~~~~~~~~~~~

The row buffer holds eight rows, and global row ``g`` goes into slot
``g mod 8``. One slot is always the next to be written, so seven rows can be
read, and the reach is ``floor((8 - 2) / 2)`` = 3 rows. Output row ``y``
reads rectified rows ``y - 3`` to ``y + 3``, limited to the frame.

* Output row ``y`` starts when rectified rows up to ``min(y + 3, 767)`` of
  its frame are in the row buffer, so output rows 764 to 767 each wait for
  row 767.
* The drain of global row ``g`` overwrites the slot of row ``g - 8``, which
  output rows up to ``g - 5`` read. It starts only when output row ``g - 5``
  is done, that is while the drained count is at most four rows ahead of
  the output rows read. The count reaches five when that drain ends.
* Input rows, the line drain and the ping-pong of the shift buffer are as at
  ten rows.

The sampler takes the rounded ``(u, v)`` as before. A pixel with
``|v - y| > 3`` is beyond the reach, reads as 0 and counts in
``REACH_MISS``, so offsets of exactly 3 rows are sampled and offsets of 4
rows, which revision A samples, count as misses. Otherwise a pixel outside
the frame is 0, and a pixel inside it reads word ``u >> 2`` of slot
``(g(y) + v - y) mod 8`` and takes lane ``u & 3``. The
slot arithmetic wraps at 8 in the sampler's row slot and the window
control's drain slot alike, and both carry on across frames.

Latency and rate at eight rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rectified row ``y + 3`` enters 3 row times after row ``y`` and is in the row
buffer 1.25 row times later. Output row ``y`` then starts and takes one row
time, so it leaves about 5.25 row times after its input row began to enter.
The slot margin stays 0.75 row time: output row ``g - 5`` is done about 0.25
row time after row ``g`` begins to enter, and the drain of row ``g`` waits
until row ``g`` has fully entered.

The latency limit stays seven input row times (7,168 cycles), with the same
allowance for cycles in which ``s_axis_tvalid`` or ``m_axis_tready`` was low
during the row's own time. The input lead (Latency and throughput) is at most
``REACH + 1.5`` = 4.5 rows here (4,608 pixels), so the latency less its
allowance is at most about 5.5 row times plus the output pipeline, about
5,670 cycles, within the limit by about 1,500 cycles; the stalls run gave
5,647. Before release 2.0 the same case gave about 6.75 row times, and the
runs with random output stalls broke the limit by up to 860 cycles (design
review, E3). The testbench of the derivative checks every output row against
7,168 cycles and reports the worst latency less the allowance.

The rate is one pixel per cycle with frames back to back, as at ten rows.
One frame on its own ends about 4.25 row times after its last input row,
one row time sooner than at ten rows, so it takes 790,812 cycles from its
first pixel's take to its last output pixel, 132.3 Mpix/s at 7.518 ns
against the one-frame limit of 131.5 Mpix/s. The testbench's frame budget
of 795,487 cycles is the same at both depths.

Area
~~~~

The macros take 1,229,488 um2: eight row buffer macros of 93,180.5 um2, the
four shift buffer macros (385,066.5 um2) and the two tables (98,977 um2). The
first synthesis at ROWS = 8 gave 12,664 cells, 294 fewer than at ten rows,
with 9,089 um2 less cell area, so the routed block is estimated at about
370,000 um2 of cells against revision A's 379,475 um2. Utilization is
counted as for revision A. At 53% the usable core is

``(1,229,488 + 370,000) / 0.53 = 3,017,900 um2``.

The outline of the requirements is the die, so the die is 3:2 as revision
A's. A die of width ``W`` with the 10 um core margin has a core of
``(W - 20) x (2W/3 - 20)`` um, and less the keep-out's share of it
(582.5 x 516.665 um inside the margin, 300,958 um2)

``(W - 20) (2W/3 - 20) - 300,958 = 3,017,900``,

so ``W`` is 2,256 um, the die 2,256 x 1,504 um (3,393,024 um2) and the core
on the site and row grid 2,235.84 x 1,481.76 um. Release 1.5 made the core
3:2 instead, with a die of 2,251 x 1,508 um (1.493 to 1). The keep-out keeps its
size, 592.5 x 526.665 um in the north-east corner, since the chip's PLL is
the same, so it takes 9.1% of the core against 8.2% at revision A. The
global placement reads about one point lower than the routed layout, as at
revision A, and the floorplan check holds both to 53% within two points.

Floorplan
~~~~~~~~~

The floorplan follows revision A's data flow and edges: the depth input at
mid-height on the west edge, the output stream on the east edge just below
the keep-out, and the AXI4-Lite port, the clocks, the resets and the scan
ports on the south edge, in the same places relative to the die's middle.

.. code-block:: text

   y (um)  west region           row buffer column          east region
   1493  +------------------+   +--------------------+ +-+-----------------+
         | shift buffer     |   | row buffer pair 0  | | |  PLL keep-out   |
         | pair 0           |   +--------------------+ | |  592.5 x 526.7  |
   1149  +------------------+   +--------------------+ | |                 |
         | shift buffer     |   | row buffer pair 1  | | +-----------------+ 977
    790  | pair 1           |   +--------------------+ |   mesh table (R0) |
         +------------------+   +--------------------+ |   sampler, mesh   |
         | disparity, input |   | row buffer pair 2  | |   interpolator,   |
         | stage, forward   |   +--------------------+ |   output stage    |
         | shift            |   | row buffer pair 3  | |                   |
    130  +------+           |   +--------------------+ |                   |
         | recip|           |    register file, scan   |                   |
     10  +------+-----------+--------------------------+-------------------+
         10    427      713  835                   1619 1664            2246 x (um)

The placement is computed from the level's settings, as for revision A:

* The shift buffer's two facing pairs take the north-west corner, 702.9 um
  of the west region's height, as at revision A.
* The row buffer's eight macros form four facing pairs in one column, from
  the top of the core down to y = 222 um, with 70 um pin channels and 15 um
  between pairs. Revision A's fifth pair, which sat below the shift buffer,
  is gone, so the west region below the shift buffer holds logic only.
* The reciprocal table lies mirrored in the south-west corner, pins facing
  north, and the mesh table upright 40 um east of the column and 40 um below
  the keep-out, pins facing south to the mesh interpolator.

At revision A the fifth pair widens the west region to 794.6 um, so the
column stands 121.65 um east of the shift buffer, whose channels open only
to the east. The derivative keeps the column there (x = 834.6 to 1,619.0
um). A first layout with the column 40 um from the shift buffer, the gap
that the settings give between other regions, overflowed in global routing
at the mouth of the lower shift buffer pair's channel: the router counted
302 nets that must leave the channel against 271 tracks, and the 40 um gap
below the mouth was the most crowded place of the die (record of the
eight-row derivative).

The die is 114 um narrower than revision A's and the keep-out is not, so
only 44.5 um remain between the column's east edge and the keep-out, against
158.5 um at revision A. The east mouths of the two upper row buffer
channels open into that strip. The upper channel (y = 1,304 to 1,374 um)
sends its macros' two 16-bit samples down the strip, and the second one
(y = 982 to 1,052 um) opens 4.5 um above the keep-out's south edge at
y = 977 um, so its wires turn south in the strip too. The cut at the keep-out's
south edge carries the samples of four slots (64 wires), the read address,
lane and macro selects (14) and a few clock, reset and scan wires, about 84
wires on about 98 adjusted vertical tracks of Metal2 and Metal4 (design
review, E5). Each channel also
takes the 64-bit write word from the line drain, which the placement puts
at the west mouths. The strip and the mouths are judged by the global route
of the first placement before the clock trees. The east region below the
keep-out is 627 um wide from the column to the core's east edge, against 741
um at revision A, and holds the sampler, the mesh interpolator and the
output stage near the output pins.

What stays the same
~~~~~~~~~~~~~~~~~~~

Ports, registers, table formats, the input and output stages, clocks,
resets, modes, the timing plan, scan (eight chains by placement, lockup
latches) and every limit of revision A but the die area. The constraints are
revision A's in both modes, with one addition: a slew limit of 0.150 ns on
every clock path, at every corner, which the tree is built to at the slow
corner and an own check measures at every tree pin. Hold is repaired after
the clock tree and on routed wires, as at the speed grade, and not on the
global routes' estimates. The spare groups follow the level's own first
placement by revision A's rules.
