// Line drain. It empties a finished line of the shift buffer into the row
// buffer, reading word w of both macros (columns 4w to 4w + 3) each cycle and
// clearing it one edge after the read. A word is finished only once the next
// word has arrived, so that single-column holes at both of its ends see their
// neighbours. A hole takes the smaller neighbouring code, which is the farther
// surface, and every code is then turned back into a depth.
module dru_line_drain (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        drain_start,

  output logic        drain_read_enable,
  output logic [7:0]  drain_read_addr,
  output logic        drain_clear_enable,
  output logic [7:0]  drain_clear_addr,
  input  logic [63:0] drain_rdata,

  output logic        rb_write_enable,
  output logic [7:0]  rb_write_addr,
  output logic [63:0] rb_write_data,
  output logic        drain_done
);

  // Read, then clear one edge later
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      drain_read_enable  <= 1'b0;
      drain_read_addr    <= 8'd0;
      drain_clear_enable <= 1'b0;
      drain_clear_addr   <= 8'd0;
    end else begin
      if (drain_start) begin
        drain_read_enable <= 1'b1;
        drain_read_addr   <= 8'd0;
      end else if (drain_read_enable) begin
        drain_read_addr <= drain_read_addr + 8'd1;
        if (drain_read_addr == 8'd255)
          drain_read_enable <= 1'b0;
      end
      drain_clear_enable <= drain_read_enable;
      drain_clear_addr   <= drain_read_addr;
    end
  end

  // Read data arrives while the word is being cleared
  logic        arrive_valid;
  logic [7:0]  arrive_addr;
  logic        word_valid;
  logic [7:0]  word_addr;
  logic [63:0] word_data;
  logic [15:0] previous_last;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      arrive_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      arrive_valid <= drain_clear_enable;
      word_valid   <= arrive_valid;
    end
  end

  // Data registers
  // They only move while a line drains, a quarter of the row time, so they
  // sit behind one clock gate.
  logic filled_valid;
  logic busy;
  logic data_clk;

  assign busy = drain_clear_enable || arrive_valid || word_valid || filled_valid;

  dru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    arrive_addr <= drain_clear_addr;
    if (arrive_valid) begin
      word_addr     <= arrive_addr;
      word_data     <= drain_rdata;
      previous_last <= word_data[63:48];
    end
  end

  // Hole fill
  //
  // The held word is finished while the next one sits on drain_rdata. The
  // previous word's last column is stale for word 0 and the next word's first
  // column is stale for word 255, but columns 0 and 1023 are never filled.
  logic [15:0] column [6];
  logic [63:0] filled_word;

  always_comb begin
    column[0] = previous_last;
    for (int k = 0; k < 4; k++)
      column[k + 1] = word_data[16 * k +: 16];
    column[5] = drain_rdata[15:0];

    for (int k = 0; k < 4; k++) begin
      logic [15:0] left, right;
      logic        outer, hole;
      left  = column[k];
      right = column[k + 2];
      outer = (k == 0 && word_addr == 8'd0) || (k == 3 && word_addr == 8'd255);
      hole  = column[k + 1] == 16'd0 && left != 16'd0 && right != 16'd0 && !outer;
      filled_word[16 * k +: 16] = hole ? (left < right ? left : right) : column[k + 1];
    end
  end

  // The fill and the conversion back to depth take a cycle each, since the
  // row buffer write data crosses the die to ten macros.
  logic [7:0]  filled_addr;
  logic [63:0] filled_data;
  logic [63:0] depth_word;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      filled_valid <= 1'b0;
    else
      filled_valid <= word_valid;
  end

  always_ff @(posedge data_clk) begin
    filled_addr <= word_addr;
    filled_data <= filled_word;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      depth_word[16 * k +: 16] = 16'd0 - filled_data[16 * k +: 16];
  end

  // Row buffer write
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rb_write_enable <= 1'b0;
      drain_done      <= 1'b0;
    end else begin
      rb_write_enable <= filled_valid;
      drain_done      <= rb_write_enable && rb_write_addr == 8'd255;
    end
  end

  always_ff @(posedge data_clk) begin
    rb_write_addr <= filled_addr;
    rb_write_data <= depth_word;
  end

  // A random start state trips the check, so it waits for the first reset
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  start_when_idle: assert property (@(posedge clk) disable iff (!checks_armed)
    drain_start |-> !(drain_read_enable || drain_clear_enable || arrive_valid
                      || word_valid || filled_valid || rb_write_enable));

endmodule
