Muslin-DRU interface specification
==================================

Muslin-DRU takes a depth stream in, gives a registered depth stream out, and is
set up over AXI4-Lite. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from, and the outcome wherever two
requests can meet on one address or resource.

Ports
-----

.. table:: Ports

   ======================= ===== ========= ========= =======================================================
   port                    dir   width     clock     description
   ======================= ===== ========= ========= =======================================================
   core_clk                in    1                   core clock, 133 MHz (150 MHz in the speed grade)
   axi_clk                 in    1                   AXI4-Lite clock, core_clk divided by two, in phase
   core_rst_n              in    1         core_clk  core reset, active low
   axi_rst_n               in    1         axi_clk   AXI4-Lite reset, active low
   s_axis_tdata            in    16        core_clk  input depth in mm, 0 is invalid
   s_axis_tuser            in    1         core_clk  first pixel of a frame
   s_axis_tlast            in    1         core_clk  last pixel of a row
   s_axis_tvalid           in    1         core_clk
   s_axis_tready           out   1         core_clk
   m_axis_tdata            out   16        core_clk  output depth in mm, 0 where no surface lands
   m_axis_tuser            out   1         core_clk  pixel (0, 0) of a frame
   m_axis_tlast            out   1         core_clk  column 1023 of every row
   m_axis_tvalid           out   1         core_clk
   m_axis_tready           in    1         core_clk
   s_axil_awaddr           in    12        axi_clk   byte address
   s_axil_awvalid          in    1         axi_clk
   s_axil_awready          out   1         axi_clk
   s_axil_wdata            in    32        axi_clk
   s_axil_wstrb            in    4         axi_clk
   s_axil_wvalid           in    1         axi_clk
   s_axil_wready           out   1         axi_clk
   s_axil_bresp            out   2         axi_clk   OKAY (0) or SLVERR (2)
   s_axil_bvalid           out   1         axi_clk
   s_axil_bready           in    1         axi_clk
   s_axil_araddr           in    12        axi_clk
   s_axil_arvalid          in    1         axi_clk
   s_axil_arready          out   1         axi_clk
   s_axil_rdata            out   32        axi_clk
   s_axil_rresp            out   2         axi_clk   OKAY (0) or SLVERR (2)
   s_axil_rvalid           out   1         axi_clk
   s_axil_rready           in    1         axi_clk
   scan_en                 in    1                   scan shift enable, 0 in mode ``func``
   scan_in                 in    8                   scan chain inputs
   scan_out                out   8                   scan chain outputs, 0 until the chains are stitched
   ======================= ===== ========= ========= =======================================================

Both streams follow AXI4-Stream: a beat moves on a rising ``core_clk`` edge at
which TVALID and TREADY are both high, and TVALID, once high, stays high with
its data until the beat moves. The AXI4-Lite port follows AXI4-Lite with no
AWPROT or ARPROT. It takes one transaction at a time: a write is taken when
both its address and its data are valid, and the next write or read is taken
only after the response has moved. A read waits while a write is in progress,
and the reverse. When a write and a read become valid together, the write goes
first.

Frames
------

A frame is 768 rows of 1024 pixels, with TUSER on pixel (0, 0) and TLAST on
column 1023 of every row. The output always has exactly this shape. The input
may break it, and the block then behaves as follows, with TUSER taking
precedence over every other rule.

.. table:: Malformed input

   ============================================ ===================================================== ===============
   input                                        outcome                                               status bit
   ============================================ ===================================================== ===============
   TLAST before column 1023                     the row ends there, the rest of it is 0 (invalid)     SHORT_ROW
   no TLAST at column 1023                      beats up to and including the next TLAST are dropped,  LONG_ROW
                                                unless one has TUSER
   TUSER before the frame's end                 the frame ends there and its missing pixels are 0;    SHORT_FRAME
                                                the TUSER beat starts the next frame
   beats after row 767 without TUSER            dropped up to the next TUSER, also while stopped      EXTRA_ROWS
   beats without TUSER after a core reset,      dropped                                               DROPPED
   before the first frame
   TUSER while CTRL.RUN is 0 and no frame is    taken into the input buffer and held there; not       none
   in progress                                  ready until CTRL.RUN is 1 and the frame starts
   ============================================ ===================================================== ===============

While the block completes a row or a frame with invalid pixels,
``s_axis_tready`` is low. Since ``s_axis_tready`` comes from a register, the
two-entry input buffer may take one more beat after the beat that starts the
padding or the hold. That beat is not lost: it waits in the buffer and is
handled in order once the padding or hold ends. LONG_ROW, EXTRA_ROWS and DROPPED are set by a beat
that is actually dropped, so a missing TLAST followed at once by TUSER sets
only SHORT_FRAME. When row 767 lacks its TLAST, the beats up to that TLAST set
LONG_ROW and the beats after it set EXTRA_ROWS. Invalid pixels take part in the re-projection as
depth 0, which is never written.

When the input is not ready
---------------------------

``s_axis_tready`` is low in these cases:

* during a core reset and for the 256 cycles of the shift buffer clear after
  it;
* while the block completes a row or a frame with invalid pixels (above), and
  while a TUSER beat waits in the input buffer for ``CTRL.RUN``;
* when the input buffer is full because the core holds the input back. The
  first pixel of input row ``r + 2`` waits until row ``r`` has drained into
  the row buffer, and no pixel enters while the input is ``REACH + 1.5`` rows
  of pixels ahead of the output (5,632 at ten rows, 4,608 in
  muslin_dru_rows8). While the lead holds the input, beats that are to be
  dropped wait too, and are dropped once the output has moved on;
* for one cycle after a TUSER beat that follows a row 767 without its TLAST,
  because the input stage takes a cycle to pass from dropping the tail to
  starting the frame, and the buffer fills meanwhile;
* after row 0 of the first frame after a core reset that followed an odd
  number of rows, until that row has drained.

The list is complete.

The core holds the input back only after the output has fallen behind,
because ``m_axis_tready`` was low. With the output always ready it never
does so at the full rate. The lead limit keeps every output row within seven
input row times of its input row, plus the cycles in its own time in which
``s_axis_tvalid`` or ``m_axis_tready`` was low or a beat was dropped
(Muslin-DRU specification,
section "Latency and throughput", which also says where a row whose first
beat waits in the input buffer starts).

Registers
---------

All registers are 32 bits wide. Address bits 1:0 are ignored. Bits that the
table does not name read 0 and ignore writes. A write with WSTRB bits cleared
leaves those bytes of a register unchanged. A write to FRAME_COUNT or to
STATUS bits 0 and 1 ends with OKAY and changes nothing.

.. table:: Register map

   ============= =============== ====== ===============================================================================
   address       name            access description
   ============= =============== ====== ===============================================================================
   0x000         CTRL            RW     bit 0 RUN, bit 1 SHIFT_RIGHT, bit 2 KEEP_HOLES (revisions A1 and B1); reset 0
   0x004         STATUS          RO/W1C bit 0 IDLE (RO), bit 1 CORE_RESET (RO), bits 8 to 12 sticky (W1C)
   0x008         DISP_K          RW     bits 23:0, the disparity constant K; reset 0
   0x00C         REACH_MISS      RO/WC  output pixels beyond the reach (4 rows, 3 in muslin_dru_rows8) since the last clear; any write clears it, whatever its WSTRB
   0x010         FRAME_COUNT     RO     frames whose last pixel has left the output, modulo 2^32
   0x400 - 0x7FC RECIP_TABLE     RW     256 words of the reciprocal table, word i at 0x400 + 4i
   0x800 - 0xBFC MESH_TABLE      RW     256 words of the mesh table, node (i, j) at 0x800 + 4 (17 j + i)
   other         none                   SLVERR, read data 0
   ============= =============== ====== ===============================================================================

.. table:: STATUS bits

   ===== ============ =============================================================================
   bit   name         set when
   ===== ============ =============================================================================
   0     IDLE         no frame is in flight: every frame that has started has left the output.
                      A frame counts once it starts, so a TUSER beat waiting for CTRL.RUN
                      leaves IDLE at 1. IDLE reads 1 during a core reset.
   1     CORE_RESET   the core is in reset
   8     SHORT_ROW    a row ended early at TLAST
   9     LONG_ROW     beats were dropped after column 1023
   10    SHORT_FRAME  a frame ended early at TUSER
   11    EXTRA_ROWS   beats were dropped after row 767
   12    DROPPED      beats without TUSER were dropped after a core reset, before the first frame
   ===== ============ =============================================================================

CTRL.RUN lets the input take a new frame. Clearing it lets the frame in
progress finish. DISP_K and CTRL.SHIFT_RIGHT are latched when a frame starts,
which is when its TUSER beat leaves the input buffer with CTRL.RUN set, and
they hold for that frame, so software may change them at any time. A frame
held with CTRL.RUN at 0 starts when RUN is set, unless the frame before it is
still being completed with invalid pixels or the input is held back for the
output (When the input is not ready), and then once that ends. It takes the
values that stand when it starts, including those written with RUN, so
software that writes the next frame's settings right after setting RUN must
first see the frame start at the ports, as described below. A write changes the register at some edge
between the one where the port takes its address and data and the one where
its response moves. If that lies within four core cycles of a frame's start,
the write may or may not apply to that frame. SHIFT_RIGHT 0 moves a sample to
column ``x - d`` and 1 to ``x + d``.

The start is not a port event, so here is how it shows at the ports. The
TUSER beat of a frame that cuts the one before it waits in the input buffer
until the missing pixels of that frame have been filled in. They are filled
one a cycle, and a row starts no sooner than a row time (1024 cycles) after
the row before, so a write made during that padding reaches the new frame.
For example, a frame cut in row 700 starts at least 68 row times after the
cutting TUSER beat was taken, and a DISP_K write 5,000 cycles after that beat
applies to the new frame. A frame has started once a second beat behind its
TUSER beat has been taken, since the buffer holds two beats, or once its first
output beat has left. A write whose response moves more than four cycles
before the earliest start that the ports allow applies, and one whose address
and data are taken more than four cycles after the latest start does not.
Between the two, either value may apply, and the frame keeps the one it took
for all its rows.

CTRL.KEEP_HOLES exists in revisions A1 and B1 only. Revisions A and B read
bit 2 as 0 and ignore writes to it. A single-column hole is an empty column of
a re-projected row whose two neighbours both hold a sample. With KEEP_HOLES at
0 the hole takes the depth of the farther neighbour, as in revisions A and B.
With KEEP_HOLES at 1 it stays empty, so every output pixel that samples it is
0, and a filter after the block can fill it in its own way. KEEP_HOLES is
latched with DISP_K and SHIFT_RIGHT and holds for every row of its frame,
also for the rows still in the block when the next frame starts. An AXI reset
alone clears it for the next frame, while the frame in progress keeps the
value it latched. A core reset alone leaves it as written, and the first frame
after the reset takes it up.

The table formats are given in the Muslin-DRU specification, sections
"Disparity converter" and "Mesh interpolator". Mesh words 221 to 255 can be
written and read back but are not used.

Where requests meet
-------------------

.. table:: Outcomes

   ====================================================== ==================================================================
   case                                                   outcome
   ====================================================== ==================================================================
   table access with RUN = 1, or while a frame is in      SLVERR; a write changes nothing and a read returns 0
   flight (IDLE = 0)
   table access while the core is in reset                SLVERR; nothing changes; an access taken at or before the
                                                          fifth ``core_clk`` edge after ``core_rst_n`` rises still
                                                          ends with SLVERR, and one taken at the sixth or a later
                                                          edge is carried out
   core reset while a table access is in the core         SLVERR; a write may have stored the old or the new word, so
                                                          software must write it again
   AXI reset while a table access is in the core          the access completes in the core; its response is dropped
   write to RUN while a frame is in progress              takes effect at the next TUSER; the frame in progress finishes
   write to DISP_K, SHIFT_RIGHT or KEEP_HOLES in a frame  takes effect at the next frame; within four core cycles of a
                                                          frame's start the order is free
   write of a partial WSTRB to a table word               only the bytes with their strobe set change
   STATUS W1C in the same cycle as a new event on a bit   the bit stays set
   REACH_MISS write in the same cycle as a new miss       the count is cleared; that miss is not counted
   core reset alone                                       frame aborted; s_axis_tready and m_axis_tvalid low; REACH_MISS
                                                          and FRAME_COUNT cleared; registers, sticky bits and tables
                                                          kept; 256-cycle clear, then ready
   AXI reset alone                                        CTRL, DISP_K and the sticky bits to their defaults (RUN = 0),
                                                          REACH_MISS and FRAME_COUNT kept; the AXI4-Lite port takes
                                                          nothing while in reset; the core finishes its frame and then
                                                          holds the next TUSER; a write whose address and data were
                                                          both valid when the reset came may still take effect
   both resets                                            both of the above
   ====================================================== ==================================================================

A table access takes effect in the order of the AXI4-Lite transactions, one at
a time, so two accesses never meet in a table. Within a frame the order of
samples that land on one column is free only where their depths are equal, and
then the first one kept is the one that arrived first.

Resets
------

Each reset must be held low for at least 4 ``axi_clk`` cycles (8 ``core_clk``
cycles), with both clocks running. Each reset passes a two-stage synchronizer
in its own clock domain, so it acts at the second rising edge after its pin
falls. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the second
``core_clk`` edge after ``core_rst_n`` falls, so a beat can still move at
the first two edges. The AXI4-Lite readies and response valids fall at the
second ``axi_clk`` edge after ``axi_rst_n`` falls.

After ``core_rst_n`` rises, ``s_axis_tready`` rises at the 259th ``core_clk``
edge, after the 256-cycle clear of the shift buffer. After ``axi_rst_n``
rises, the two synchronizer stages and the ready flops take three
``axi_clk`` cycles. A master may present an access in the first cycle after
the rise, and it is taken and served once the port is ready.
