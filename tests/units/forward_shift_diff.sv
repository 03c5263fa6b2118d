`timescale 1ns/1ps
// Forward shift and line drain of the work tree against release 1.0, cycle by cycle
module forward_shift_diff;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic        dsp_valid = 1'b0;
  logic        dsp_live = 1'b0;
  logic [15:0] dsp_code = '0;
  logic [9:0]  dsp_disparity = '0;
  logic [9:0]  dsp_x = '0;
  logic        dsp_shift_right = 1'b0;
  logic        dsp_row_end = 1'b0;
  logic        drain_start = 1'b0;
  logic        drain_line = 1'b0;

  typedef struct packed {
    logic        clearing;
    logic        row_built;
    logic        drain_read_enable;
    logic [7:0]  drain_read_addr;
    logic        drain_clear_enable;
    logic [7:0]  drain_clear_addr;
    logic        rb_write_enable;
    logic        drain_done;
  } control_t;

  control_t    release_control, current_control;
  logic [63:0] release_rdata, current_rdata;
  logic [7:0]  release_rb_addr, current_rb_addr;
  logic [63:0] release_rb_data, current_rb_data;

  // Release 1.0
  dru_forward_shift_1_0 u_release_shift (
    .clk, .reset,
    .dsp_valid, .dsp_live, .dsp_code, .dsp_disparity, .dsp_x, .dsp_shift_right,
    .dsp_first(1'b0), .dsp_row_end, .dsp_frame_end(1'b0),
    .clearing(release_control.clearing), .row_built(release_control.row_built), .drain_line,
    .drain_read_enable(release_control.drain_read_enable), .drain_read_addr(release_control.drain_read_addr),
    .drain_clear_enable(release_control.drain_clear_enable), .drain_clear_addr(release_control.drain_clear_addr),
    .drain_rdata(release_rdata)
  );

  dru_line_drain_1_0 u_release_drain (
    .clk, .reset, .drain_start,
    .drain_read_enable(release_control.drain_read_enable), .drain_read_addr(release_control.drain_read_addr),
    .drain_clear_enable(release_control.drain_clear_enable), .drain_clear_addr(release_control.drain_clear_addr),
    .drain_rdata(release_rdata),
    .rb_write_enable(release_control.rb_write_enable), .rb_write_addr(release_rb_addr),
    .rb_write_data(release_rb_data), .drain_done(release_control.drain_done)
  );

  // Work tree
  dru_forward_shift u_current_shift (
    .clk, .reset, .scan_en(1'b0),
    .dsp_valid, .dsp_live, .dsp_code, .dsp_disparity, .dsp_x, .dsp_shift_right,
    .dsp_first(1'b0), .dsp_row_end, .dsp_frame_end(1'b0),
    .clearing(current_control.clearing), .row_built(current_control.row_built), .drain_line,
    .drain_read_enable(current_control.drain_read_enable), .drain_read_addr(current_control.drain_read_addr),
    .drain_clear_enable(current_control.drain_clear_enable), .drain_clear_addr(current_control.drain_clear_addr),
    .drain_rdata(current_rdata)
  );

  dru_line_drain u_current_drain (
    .clk, .reset, .scan_en(1'b0), .drain_start,
    .drain_read_enable(current_control.drain_read_enable), .drain_read_addr(current_control.drain_read_addr),
    .drain_clear_enable(current_control.drain_clear_enable), .drain_clear_addr(current_control.drain_clear_addr),
    .drain_rdata(current_rdata),
    .rb_write_enable(current_control.rb_write_enable), .rb_write_addr(current_rb_addr),
    .rb_write_data(current_rb_data), .drain_done(current_control.drain_done)
  );

  // Checks
  int unsigned seed;
  longint      cycles = 0, compared = 0, mismatches = 0, rb_writes = 0, nonzero_words = 0, drains = 0;
  longint      samples = 0, reads_skipped = 0, handovers = 0, older_history_hits = 0, both_history_hits = 0;
  longint      close_drains = 0, resets = 0, resets_with_dirty_word = 0;
  longint      clean_checks = 0, clean_differs = 0, dirty_at_drain = 0;
  longint      last_done = -1000;

  task automatic mismatch(string what, logic [63:0] expected, logic [63:0] actual);
    mismatches++;
    if (mismatches <= 20)
      $display("[%0t] MISMATCH %s: expected %h, current unit %h", $time, what, expected, actual);
  endtask

  // Control outputs every cycle from the first reset edge on. The registers
  // behind the new clock gates (the shift buffer capture and the drain's
  // data) only hold defined values where they are used, so they are
  // compared there.
  bit armed = 1'b0;

  always @(posedge clk) begin
    cycles++;
    if (armed) begin
      compared++;
      if (current_control !== release_control)
        mismatch("control outputs against release 1.0", 64'(release_control), 64'(current_control));
      if (u_release_drain.arrive_valid && current_rdata !== release_rdata)
        mismatch("drain read data against release 1.0", release_rdata, current_rdata);
      if (release_control.rb_write_enable) begin
        rb_writes++;
        if (release_rb_data != 64'd0)
          nonzero_words++;
        if (current_rb_addr !== release_rb_addr)
          mismatch("row buffer write address against release 1.0", 64'(release_rb_addr), 64'(current_rb_addr));
        if (current_rb_data !== release_rb_data)
          mismatch("row buffer write data against release 1.0", release_rb_data, current_rb_data);
      end
    end
    armed = armed || reset;

    // Cases reached
    if (!reset && !current_control.clearing) begin
      if (u_current_shift.s3_valid)
        samples++;
      if (u_current_shift.s1_valid && u_current_shift.s1_forward)
        reads_skipped++;
      if (u_current_shift.write_dirty && !u_current_shift.write_store)
        handovers++;
      if (u_current_shift.s3_valid && !u_current_shift.hit_write && u_current_shift.hit_past1)
        older_history_hits++;
      if (u_current_shift.s3_valid && !u_current_shift.hit_write && u_current_shift.hit_past0
          && u_current_shift.hit_past1)
        both_history_hits++;
    end
    if (drain_start) begin
      drains++;
      if (cycles - last_done == 2)
        close_drains++;
    end
    if (release_control.drain_done)
      last_done = cycles;
  end

  // Shift buffer contents
  //
  // A copy of the four macros, kept from their port B writes. A word in the
  // write register that is not dirty must equal the copy, and no drain may
  // read a line while a dirty word of that line waits to be written.
  logic [31:0] macro_copy [1024];

  always @(posedge clk) begin
    if (!reset && !u_current_shift.clearing) begin
      if (u_current_shift.write_held && !u_current_shift.write_dirty) begin
        clean_checks++;
        if (u_current_shift.write_word !== macro_copy[u_current_shift.write_tag]) begin
          clean_differs++;
          mismatch($sformatf("clean word of tag %h against the macro copy", u_current_shift.write_tag),
                   64'(macro_copy[u_current_shift.write_tag]), 64'(u_current_shift.write_word));
        end
      end
      if (u_current_shift.drain_read_enable && u_current_shift.write_dirty
          && u_current_shift.write_tag[9] == u_current_shift.drain_line) begin
        dirty_at_drain++;
        mismatches++;
        if (mismatches <= 20)
          $display("[%0t] MISMATCH drain read of line %0d while its word of tag %h is dirty", $time,
                   u_current_shift.drain_line, u_current_shift.write_tag);
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (u_current_shift.ram_write_enable[m])
        macro_copy[{2'(m), u_current_shift.ram_write_addr[m]}]
          <= (macro_copy[{2'(m), u_current_shift.ram_write_addr[m]}] & ~u_current_shift.ram_wmask[m])
             | (u_current_shift.ram_wdata[m] & u_current_shift.ram_wmask[m]);
    end
  end

  // Drain control, as window control does it: a drain starts one cycle after
  // the decision and at the earliest two cycles after the last one is done.
  int built_pending = 0;
  int drained = 0;
  int drain_delay = 0;
  int drain_extra = 0;
  bit drain_running = 1'b0;

  always @(posedge clk or posedge reset) begin
    if (reset) begin
      built_pending <= 0;
      drained       <= 0;
      drain_delay   <= 0;
      drain_running <= 1'b0;
      drain_start   <= 1'b0;
      drain_line    <= 1'b0;
    end else begin
      automatic int pending = built_pending + (release_control.row_built ? 1 : 0);
      drain_start <= 1'b0;
      if (release_control.drain_done) begin
        drain_running <= 1'b0;
        drain_line    <= !drain_line;
        drained       <= drained + 1;
      end
      if (!drain_running && !drain_start && built_pending > 0) begin
        if (drain_delay >= drain_extra) begin
          drain_start   <= 1'b1;
          drain_running <= 1'b1;
          drain_delay   <= 0;
          pending--;
        end else begin
          drain_delay <= drain_delay + 1;
        end
      end
      built_pending <= pending;
    end
  end

  // Stimulus
  function automatic int rnd(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // One sample aimed at column target, or out of range with the low bits of
  // target, so that it names the same word
  task automatic put(int target, bit valid, bit live, bit out_of_range, bit right, logic [15:0] code, bit row_end);
    dsp_valid       <= valid;
    dsp_live        <= live;
    dsp_code        <= code;
    dsp_shift_right <= right;
    dsp_row_end     <= row_end;
    if (!out_of_range && !right) begin
      dsp_x         <= 10'd1023;
      dsp_disparity <= 10'(1023 - target);
    end else if (!out_of_range) begin
      dsp_x         <= 10'd0;
      dsp_disparity <= 10'(target);
    end else if (!right && target == 0) begin
      dsp_x         <= 10'd0;
      dsp_disparity <= 10'd1;
    end else if (!right) begin
      dsp_x         <= 10'd0;
      dsp_disparity <= 10'(1024 - target);
    end else begin
      dsp_x         <= 10'd1023;
      dsp_disparity <= 10'(target + 1);
    end
    @(posedge clk);
  endtask

  task automatic win(int target, logic [15:0] code, bit row_end = 1'b0);
    put(target, 1'b1, 1'b1, 1'b0, 1'b0, code, row_end);
  endtask

  task automatic idle(int count);
    dsp_valid   <= 1'b0;
    dsp_row_end <= 1'b0;
    repeat (count) @(posedge clk);
  endtask

  // A row starts once at most one other line is still built or drained
  int rows_started = 0;

  task automatic row_gate();
    idle(0);
    while (rows_started - drained > 1)
      @(posedge clk);
    rows_started++;
  endtask

  task automatic core_reset();
    @(negedge clk);
    if (u_current_shift.write_dirty)
      resets_with_dirty_word++;
    reset = 1'b1;
    dsp_valid = 1'b0;
    dsp_row_end = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    resets++;
    rows_started = 0;
    wait (!current_control.clearing && !release_control.clearing);
    @(posedge clk);
  endtask

  logic [15:0] codes [8];

  task automatic random_row(int length, int hot_words, int density, bit open_end = 1'b0);
    int hot [4];

    for (int h = 0; h < 4; h++)
      hot[h] = rnd(0, 255);
    row_gate();
    for (int i = 0; i < length; i++) begin
      int          word = rnd(0, 99) < 80 ? hot[rnd(0, hot_words - 1)] : rnd(0, 255);
      int          target = word * 4 + rnd(0, 3);
      bit          right = 1'(rnd(0, 1));
      logic [15:0] code = rnd(0, 3) == 0 ? 16'(rnd(1, 65535)) : codes[rnd(0, 7)];

      if (i == length - 1 && !open_end)
        put(target, 1'b1, rnd(0, 3) != 0, rnd(0, 9) == 0, right, code, 1'b1);
      else
        put(target, rnd(0, 99) < density, rnd(0, 99) < 92, rnd(0, 99) < 5, right, code, 1'b0);
      if (rnd(0, 99) < 2)
        idle(rnd(1, 3));
    end
    idle(0);
  endtask

  task automatic directed_rows();
    // One word, lanes taking turns, rising, falling and equal codes
    row_gate();
    win(92, 16'd100); win(93, 16'd200); win(92, 16'd300);
    win(92, 16'd50);  win(93, 16'd200); win(92, 16'd300);
    win(300, 16'd77); win(300, 16'd77); win(301, 16'd77); win(300, 16'd78);
    idle(5);

    // A word revisited 1 to 6 samples after its run
    for (int gap = 1; gap <= 6; gap++) begin
      win(40, 16'(1000 + gap));
      for (int g = 1; g < gap; g++)
        win(400 + g * 8, 16'd7);
      win(41, 16'(2000 + gap));
      win(40, 16'd900);
    end

    // A run of two, another word, then the run's word again, which both
    // history registers hold, the newer with both lanes won
    for (int i = 0; i < 4; i++) begin
      win(600 + 16 * i, 16'd100);
      win(601 + 16 * i, 16'd200);
      win(404, 16'(300 + i));
      win(600 + 16 * i, i % 2 ? 16'd50 : 16'd150);
    end
    idle(3);

    // Bubbles inside a run: invalid, not live, out of range on the same word
    put(200, 1'b1, 1'b1, 1'b0, 1'b0, 16'd10, 1'b0);
    put(200, 1'b0, 1'b1, 1'b0, 1'b0, 16'd60000, 1'b0);
    put(201, 1'b1, 1'b1, 1'b0, 1'b0, 16'd11, 1'b0);
    put(200, 1'b1, 1'b0, 1'b0, 1'b0, 16'd60000, 1'b0);
    put(201, 1'b1, 1'b1, 1'b1, 1'b0, 16'd60000, 1'b0);
    put(200, 1'b1, 1'b1, 1'b0, 1'b0, 16'd12, 1'b0);
    put(201, 1'b1, 1'b1, 1'b1, 1'b1, 16'd60001, 1'b0);
    put(201, 1'b1, 1'b1, 1'b0, 1'b0, 16'd5, 1'b0);

    // A run on word 255 across the row end, the next row on word 255 too
    win(1020, 16'd33); win(1021, 16'd34); win(1020, 16'd35, 1'b1);
    row_gate();
    win(1020, 16'd36); win(1021, 16'd1); win(1021, 16'd37); win(1020, 16'd2);
    idle(3);
    win(3, 16'd9, 1'b1);

    // Short rows, so that drains follow each other two cycles apart
    for (int r = 0; r < 4; r++) begin
      row_gate();
      win(7, 16'd9); win(6, 16'd9); win(7, 16'(10 + r), 1'b1);
    end
    row_gate();
    win(7, 16'd11, 1'b1);
    idle(2);

    // Core reset with a dirty word in the write register
    row_gate();
    win(500, 16'd900); win(501, 16'd901); win(500, 16'd902);
    idle(0);
    while (!u_current_shift.write_dirty)
      @(posedge clk);
    core_reset();
  endtask

  initial begin
    int rows;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rows=%d", rows)) rows = 1000;
    void'($urandom(seed));
    for (int i = 2; i < 8; i++)
      codes[i] = 16'(rnd(1, 65535));
    codes[0] = 16'd1;
    codes[1] = 16'hffff;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    wait (!current_control.clearing && !release_control.clearing);
    @(posedge clk);

    directed_rows();
    for (int r = 0; r < rows; r++) begin
      drain_extra = rnd(0, 1) ? 0 : rnd(0, 40);
      random_row(rnd(4, 1100), rnd(1, 4), rnd(50, 100));
      if (rnd(0, 99) < 3) begin
        random_row(rnd(3, 30), 1, 100, 1'b1);
        core_reset();
      end
    end

    // A last row end, so that every line drains
    row_gate();
    win(10, 16'd5, 1'b1);
    idle(2000);

    $display("forward_shift_diff seed %0d: %0d cycles, %0d samples, %0d reads skipped, %0d hand-overs, %0d hits in the older history register (%0d in both), %0d drains (%0d two cycles after the last), %0d row buffer writes (%0d not zero), %0d resets (%0d with a dirty word), %0d clean words against the macro copy (%0d differ), %0d drain reads beside a dirty word, %0d mismatches",
             seed, cycles, samples, reads_skipped, handovers, older_history_hits, both_history_hits, drains, close_drains, rb_writes,
             nonzero_words, resets, resets_with_dirty_word, clean_checks, clean_differs, dirty_at_drain, mismatches);
    if (mismatches != 0 || nonzero_words == 0 || clean_checks == 0 || handovers == 0 || both_history_hits == 0
        || close_drains == 0 || resets_with_dirty_word == 0) begin
      $display("forward_shift_diff FAIL seed %0d", seed);
      $fatal(1, "forward_shift_diff: %0d mismatches, or a case was never reached", mismatches);
    end
    $display("forward_shift_diff PASS seed %0d: %0d cycles, %0d checks", seed, cycles, compared + rb_writes + clean_checks);
    $finish;
  end

endmodule
