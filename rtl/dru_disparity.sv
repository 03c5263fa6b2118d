// Disparity converter. We normalize each depth to a 16-bit mantissa with its
// top bit set, look up a seed and slope for the reciprocal in a 256-word table
// and interpolate, then multiply by K and shift back by the exponent with
// rounding. The pipeline has seven stages and no stalls. The table is read and
// written over the same macro port while no pixel is in flight. A pixel whose
// table address is the one read last leaves the macro idle, since its output
// holds that word until the next read.
module dru_disparity (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic [15:0] pix_depth,
  input  logic [9:0]  pix_x,
  input  logic        pix_first,
  input  logic        pix_row_end,
  input  logic        pix_frame_end,
  input  logic [23:0] frame_k,
  input  logic        frame_shift_right,

  output logic        dsp_valid,
  output logic        dsp_live,
  output logic [15:0] dsp_code,
  output logic [9:0]  dsp_disparity,
  output logic [9:0]  dsp_x,
  output logic        dsp_shift_right,
  output logic        dsp_first,
  output logic        dsp_row_end,
  output logic        dsp_frame_end,

  input  logic        tbl_enable,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_wmask,
  output logic [31:0] tbl_rdata
);

  localparam int STAGES = 7;

  typedef struct packed {
    logic        live;
    logic [15:0] code;
    logic [9:0]  x;
    logic        shift_right;
    logic        first;
    logic        row_end;
    logic        frame_end;
  } pixel_info_t;

  // Normalize
  logic [3:0]  lead;
  logic [14:0] mantissa;

  always_comb begin
    lead = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (pix_depth[b]) lead = 4'(b);
    end
  end

  assign mantissa = pix_depth[14:0] << (4'd15 - lead);

  // Shift direction of the frame
  // The frame register is loaded by the first pixel, so pixels of the previous
  // frame still on their way keep their direction if the input stage latches
  // the new setting before they have passed.
  logic frame_right;
  logic shift_right_in;

  assign shift_right_in = pix_first ? frame_shift_right : frame_right;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_right <= 1'b0;
    end else if (pix_valid && pix_first) begin
      frame_right <= frame_shift_right;
    end
  end

  // Pixel information along the pipeline
  logic [STAGES:1] valid;
  pixel_info_t     info [STAGES:1];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], pix_valid};
    end
  end

  always_ff @(posedge clk) begin
    info[1] <= '{live:        pix_depth != 16'd0,
                 code:        16'd0 - pix_depth,
                 x:           pix_x,
                 shift_right: shift_right_in,
                 first:       pix_first,
                 row_end:     pix_row_end,
                 frame_end:   pix_frame_end};
    for (int s = 2; s <= STAGES; s++) begin
      info[s] <= info[s-1];
    end
  end

  // Stage 1: table address
  // The address register keeps the last address read. Any access by the
  // register file leaves other data at the macro output, so the next pixel
  // reads again.
  logic       lookup;
  logic       lookup_new;
  logic       lookup_held;
  logic [7:0] lookup_addr;
  logic [6:0] fraction1, fraction2, fraction3;
  logic [3:0] lead1, lead2, lead3, lead4, lead5, lead6;

  assign lookup_new = pix_valid && pix_depth != 16'd0
                      && !(lookup_held && mantissa[14:7] == lookup_addr);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      lookup      <= 1'b0;
      lookup_held <= 1'b0;
    end else begin
      lookup <= lookup_new;
      if (tbl_enable)
        lookup_held <= 1'b0;
      else if (lookup_new)
        lookup_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_new)
      lookup_addr <= mantissa[14:7];
    fraction1 <= mantissa[6:0];
    lead1     <= lead;
  end

  // Reciprocal table
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  assign ram_enable = tbl_enable || lookup;
  assign ram_write  = tbl_enable && tbl_write;
  assign ram_addr   = tbl_enable ? tbl_addr : lookup_addr;

  dru_sram_1p #(.BITS(32)) u_recip_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (tbl_wdata),
    .wmask  (tbl_wmask),
    .rdata  (ram_rdata)
  );

  // Stages 2 and 3: macro read, capture at the pins
  // The capture register loads every cycle. The macro output holds between
  // reads, so a table read stays here until the next read, and no enable mux
  // sits in the short path from the macro.
  logic [31:0] table_word;

  always_ff @(posedge clk) begin
    fraction2  <= fraction1;
    lead2      <= lead1;
    table_word <= ram_rdata;
    fraction3  <= fraction2;
    lead3      <= lead2;
  end

  assign tbl_rdata = table_word;

  // Stage 4: interpolation
  logic [17:0] seed;
  logic [13:0] slope;
  logic [13:0] slope_step;
  logic [18:0] recip_diff;
  logic [17:0] recip;

  assign seed       = table_word[17:0];
  assign slope      = table_word[31:18];
  assign slope_step = 14'(21'(slope * fraction3) >> 7);
  assign recip_diff = {1'b0, seed} - {5'd0, slope_step};

  always_ff @(posedge clk) begin
    recip <= recip_diff[18] ? 18'd0 : recip_diff[17:0];
    lead4 <= lead3;
  end

  // Stage 5: partial products
  logic [23:0] scale;
  logic [32:0] product_high, product_low;

  // K changes only at a frame start
  logic scale_clk;

  dru_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (valid[3] && info[3].first),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= frame_k;
  end

  always_ff @(posedge clk) begin
    product_high <= scale * recip[17:9];
    product_low  <= scale * recip[8:0];
    lead5        <= lead4;
  end

  // Stage 6: product with the rounding half
  logic [42:0] rounded;

  always_ff @(posedge clk) begin
    rounded <= {1'b0, product_high, 9'd0} + {10'd0, product_low} + (43'd1 << (5'd16 + {1'b0, lead5}));
    lead6   <= lead5;
  end

  // Stage 7: shift and saturate
  logic [25:0] quotient;
  logic [9:0]  disparity;

  assign quotient  = 26'(rounded >> (6'd17 + {2'd0, lead6}));
  assign disparity = |quotient[25:10] ? 10'd1023 : quotient[9:0];

  always_ff @(posedge clk) begin
    dsp_disparity <= info[6].live ? disparity : 10'd0;
  end

  assign dsp_valid       = valid[STAGES];
  assign dsp_live        = info[STAGES].live;
  assign dsp_code        = info[STAGES].code;
  assign dsp_x           = info[STAGES].x;
  assign dsp_shift_right = info[STAGES].shift_right;
  assign dsp_first       = info[STAGES].first;
  assign dsp_row_end     = info[STAGES].row_end;
  assign dsp_frame_end   = info[STAGES].frame_end;

  // A random start state trips the check, so it waits for the first reset
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Last macro access, for the check alone
  logic       shadow_read;
  logic [7:0] shadow_addr;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      shadow_read <= 1'b0;
    else if (ram_enable)
      shadow_read <= !tbl_enable;
  end

  always_ff @(posedge clk) begin
    if (ram_enable)
      shadow_addr <= ram_addr;
  end

  // A pixel that leaves the macro idle finds its word read last, or being read
  held_word_read_last: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    pix_valid && pix_depth != 16'd0 && !lookup_new |->
      (lookup && !tbl_enable && lookup_addr == mantissa[14:7])
      || (!lookup && shadow_read && shadow_addr == mantissa[14:7]));

endmodule
