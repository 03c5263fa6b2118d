`timescale 1ns/1ps
// Disparity converter of the work tree against release 1.0, cycle by cycle
module disparity_diff;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic        pix_valid = 1'b0;
  logic [15:0] pix_depth = '0;
  logic [9:0]  pix_x = '0;
  logic        pix_first = 1'b0;
  logic        pix_row_end = 1'b0;
  logic        pix_frame_end = 1'b0;
  logic [23:0] frame_k = '0;
  logic        frame_shift_right = 1'b0;
  logic        tbl_enable = 1'b0;
  logic        tbl_write = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic [31:0] tbl_wmask = '0;

  typedef struct packed {
    logic        valid;
    logic        live;
    logic [15:0] code;
    logic [9:0]  disparity;
    logic [9:0]  x;
    logic        shift_right;
    logic        first;
    logic        row_end;
    logic        frame_end;
    logic [31:0] table_data;
  } outputs_t;

  outputs_t release_out, current_out;

  dru_disparity_1_0 u_release (
    .clk, .reset,
    .pix_valid, .pix_depth, .pix_x, .pix_first, .pix_row_end, .pix_frame_end, .frame_k, .frame_shift_right,
    .dsp_valid(release_out.valid), .dsp_live(release_out.live), .dsp_code(release_out.code),
    .dsp_disparity(release_out.disparity), .dsp_x(release_out.x), .dsp_shift_right(release_out.shift_right),
    .dsp_first(release_out.first), .dsp_row_end(release_out.row_end), .dsp_frame_end(release_out.frame_end),
    .tbl_enable, .tbl_write, .tbl_addr, .tbl_wdata, .tbl_wmask, .tbl_rdata(release_out.table_data)
  );

  dru_disparity u_current (
    .clk, .reset, .scan_en(1'b0),
    .pix_valid, .pix_depth, .pix_x, .pix_first, .pix_row_end, .pix_frame_end, .frame_k, .frame_shift_right,
    .dsp_valid(current_out.valid), .dsp_live(current_out.live), .dsp_code(current_out.code),
    .dsp_disparity(current_out.disparity), .dsp_x(current_out.x), .dsp_shift_right(current_out.shift_right),
    .dsp_first(current_out.first), .dsp_row_end(current_out.row_end), .dsp_frame_end(current_out.frame_end),
    .tbl_enable, .tbl_write, .tbl_addr, .tbl_wdata, .tbl_wmask, .tbl_rdata(current_out.table_data)
  );

  // Table address of a depth, as stage 1 forms it
  function automatic logic [7:0] table_address(logic [15:0] depth);
    int          lead = 0;
    logic [14:0] mantissa;
    for (int b = 1; b < 16; b++)
      if (depth[b]) lead = b;
    mantissa = depth[14:0] << (15 - lead);
    return mantissa[14:7];
  endfunction

  // Table as written
  logic [31:0] table_words [256];

  // Checks
  int unsigned seed;
  longint      cycles = 0, pixels_out = 0, compared = 0, table_checks = 0, mismatches = 0;
  longint      live = 0, skipped = 0, held_after_access = 0, resets = 0;

  task automatic mismatch(string what, logic [127:0] expected, logic [127:0] actual);
    mismatches++;
    if (mismatches <= 20)
      $display("[%0t] MISMATCH %s: expected %h, current unit %h", $time, what, expected, actual);
  endtask

  // Outputs of an empty stage come from registers that are not reset, and
  // from K and the macro output, which start apart in the two units. Every
  // output is compared every cycle once the first pixel has come out, and
  // before that the pixels alone, from the first reset edge on.
  bit          settled = 1'b0;
  bit          access_since_pixel = 1'b0;
  logic [1:0]  table_read_valid = '0;
  logic [31:0] table_read_word [2];
  bit          armed = 1'b0;

  always @(posedge clk) begin
    cycles++;

    if (armed && release_out.valid && release_out.first)
      settled = 1'b1;
    if (settled) begin
      compared++;
      if (current_out !== release_out)
        mismatch("outputs against release 1.0", 128'(release_out), 128'(current_out));
    end else if (armed && (release_out.valid || current_out.valid)) begin
      compared++;
      if (current_out[$bits(outputs_t)-1:32] !== release_out[$bits(outputs_t)-1:32])
        mismatch("pixel against release 1.0", 128'(release_out), 128'(current_out));
    end
    if (armed && release_out.valid)
      pixels_out++;
    armed = armed || reset;

    if (table_read_valid[1]) begin
      table_checks++;
      if (current_out.table_data !== table_read_word[1])
        mismatch("table read against the written word", 128'(table_read_word[1]), 128'(current_out.table_data));
    end

    if (reset) begin
      table_read_valid <= '0;
    end else begin
      table_read_valid   <= {table_read_valid[0], tbl_enable && !tbl_write};
      table_read_word[0] <= table_words[tbl_addr];
      table_read_word[1] <= table_read_word[0];
      if (tbl_enable && tbl_write)
        table_words[tbl_addr] <= (table_words[tbl_addr] & ~tbl_wmask) | (tbl_wdata & tbl_wmask);

      // Cases reached
      if (pix_valid && pix_depth != 16'd0) begin
        live++;
        if (!u_current.lookup_new)
          skipped++;
        if (access_since_pixel && pix_first && table_address(pix_depth) == u_current.lookup_addr)
          held_after_access++;
      end
      if (tbl_enable)
        access_since_pixel = 1'b1;
      else if (pix_valid)
        access_since_pixel = 1'b0;
    end
  end

  // Stimulus
  function automatic int rnd(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic pixel(bit valid, logic [15:0] depth, int x, bit first, bit row_end, bit frame_end);
    pix_valid     <= valid;
    pix_depth     <= depth;
    pix_x         <= 10'(x);
    pix_first     <= first;
    pix_row_end   <= row_end;
    pix_frame_end <= frame_end;
    @(posedge clk);
  endtask

  task automatic idle(int count);
    pix_valid  <= 1'b0;
    tbl_enable <= 1'b0;
    repeat (count) @(posedge clk);
  endtask

  task automatic table_access(bit write, int addr, logic [31:0] mask = '1);
    tbl_enable <= 1'b1;
    tbl_write  <= write;
    tbl_addr   <= 8'(addr);
    tbl_wdata  <= $urandom;
    tbl_wmask  <= mask;
    @(posedge clk);
    tbl_enable <= 1'b0;
  endtask

  function automatic logic [31:0] byte_mask();
    return {{8{1'(rnd(0, 1))}}, {8{1'(rnd(0, 1))}}, {8{1'(rnd(0, 1))}}, {8{1'(rnd(0, 1))}}};
  endfunction

  task automatic core_reset();
    @(negedge clk);
    reset = 1'b1;
    pix_valid = 1'b0;
    tbl_enable = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    resets++;
  endtask

  task automatic new_frame_settings();
    frame_k           <= 24'($urandom);
    frame_shift_right <= 1'(rnd(0, 1));
  endtask

  // A frame that ends on one depth, table accesses while the unit is idle,
  // then a frame that starts on the same depth
  task automatic held_across_access(int kind, int gap);
    logic [15:0] depth = 16'(rnd(1, 65535));
    logic [7:0]  held = table_address(depth);
    logic [7:0]  other = held + 8'(rnd(1, 255));

    new_frame_settings();
    pixel(1'b1, 16'(rnd(1, 65535)), 0, 1'b1, 1'b0, 1'b0);
    pixel(1'b1, depth, 1, 1'b0, 1'b1, 1'b1);
    idle(10);
    case (kind)
      0: table_access(1'b1, held);
      1: table_access(1'b0, other);
      2: begin
        table_access(1'b1, held, byte_mask() | 32'h0000_00ff);
        table_access(1'b0, other);
      end
      3: table_access(1'b0, held);
      default: table_access(1'b1, other);
    endcase
    idle(gap);
    new_frame_settings();
    pixel(1'b1, depth, 0, 1'b1, 1'b0, 1'b0);
    pixel(1'b0, depth, 1, 1'b0, 1'b0, 1'b0);
    pixel(1'b1, depth, 1, 1'b0, 1'b0, 1'b0);
    pixel(1'b1, 16'd0, 2, 1'b0, 1'b0, 1'b0);
    pixel(1'b1, depth, 3, 1'b0, 1'b1, 1'b1);
    idle(10);
  endtask

  logic [15:0] last_depth = 16'd1500;

  task automatic random_frame(int pixels, int width);
    new_frame_settings();
    for (int i = 0; i < pixels; i++) begin
      int          pick = rnd(0, 99);
      logic [15:0] depth;

      if (pick < 40)
        depth = last_depth;
      else if (pick < 70)
        depth = last_depth + 16'(rnd(-40, 40));
      else if (pick < 80)
        depth = 16'd0;
      else if (pick < 85)
        depth = 16'(1 << rnd(0, 15));
      else
        depth = 16'(rnd(1, 65535));
      if (depth != 16'd0)
        last_depth = depth;
      pixel(i == 0 || rnd(0, 99) < 90, depth, i % width, i == 0, i % width == width - 1, i == pixels - 1);
      if (rnd(0, 19999) == 0)
        core_reset();
    end
    pix_valid <= 1'b0;
  endtask

  initial begin
    int frames;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 300;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // Table load
    for (int a = 0; a < 256; a++)
      table_access(1'b1, a);

    // Table accesses between frames
    for (int kind = 0; kind < 5; kind++)
      for (int gap = 0; gap < 3; gap++)
        held_across_access(kind, gap);

    // Core reset in the middle of a frame
    new_frame_settings();
    for (int i = 0; i < 6; i++)
      pixel(1'b1, 16'd900, i, i == 0, 1'b0, 1'b0);
    core_reset();
    for (int i = 6; i < 12; i++)
      pixel(1'b1, 16'd900, i, 1'b0, 1'b0, i == 11);
    idle(10);

    // Random frames, with table accesses between them
    for (int f = 0; f < frames; f++) begin
      random_frame(rnd(1, 3000), rnd(16, 1024));
      idle(rnd(8, 12));
      repeat (rnd(0, 3)) begin
        automatic int addr = rnd(0, 1) ? u_current.lookup_addr : rnd(0, 255);
        table_access(1'(rnd(0, 1)), addr, byte_mask());
        if (rnd(0, 1))
          idle(rnd(1, 4));
      end
      if (rnd(0, 20) == 0)
        core_reset();
    end
    idle(12);

    $display("disparity_diff seed %0d: %0d cycles, %0d pixels out, %0d cycles of outputs compared, %0d table reads against the written words, %0d live pixels, %0d table reads skipped, %0d first pixels on the held address after a table access, %0d resets, %0d mismatches",
             seed, cycles, pixels_out, compared, table_checks, live, skipped, held_after_access, resets, mismatches);
    if (mismatches != 0 || pixels_out == 0 || table_checks == 0 || skipped == 0 || held_after_access == 0) begin
      $display("disparity_diff FAIL seed %0d", seed);
      $fatal(1, "disparity_diff: %0d mismatches, or a case was never reached", mismatches);
    end
    $display("disparity_diff PASS seed %0d: %0d cycles, %0d checks", seed, cycles, compared + table_checks);
    $finish;
  end

endmodule
