// Row buffer. One 256x64 single-port macro per slot holds a rectified row,
// four pixels a word. The line drain writes whole words into one slot while
// the sampler reads a word from another. Each slot captures its read word at
// the macro pins, together with the lane of that read, and selects the lane
// next to the macro. A request for the word that was read last, with no write
// to its slot since, leaves the macro idle: its output still holds that word.
module dru_row_buffer #(
  parameter int ROWS = 10
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               write_enable,
  input  logic [3:0]         write_slot,
  input  logic [7:0]         write_addr,
  input  logic [63:0]        write_data,

  input  logic               read_enable,
  input  logic [3:0]         read_slot,
  input  logic [7:0]         read_addr,
  input  logic [1:0]         read_lane,

  output logic [ROWS*16-1:0] slot_data
);

  // Lane of the read in flight
  logic [1:0] lane_sampled;

  always_ff @(posedge clk) begin
    lane_sampled <= read_lane;
  end

  // Last word read
  logic       held_valid;
  logic [3:0] held_slot;
  logic [7:0] held_addr;
  logic       read_again;

  assign read_again = held_valid && read_slot == held_slot && read_addr == held_addr;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (read_enable && !read_again) begin
      held_valid <= 1'b1;
    end else if (write_enable && write_slot == held_slot) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable && !read_again) begin
      held_slot <= read_slot;
      held_addr <= read_addr;
    end
  end

  // A random start state trips the check below, so it waits for the first reset
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  for (genvar s = 0; s < ROWS; s++) begin : g_slot
    logic        slot_write;
    logic        slot_read;
    logic        slot_macro_read;
    logic        read_sampled;
    logic [63:0] rdata;
    logic        capture_clk;
    logic [63:0] capture;
    logic [1:0]  lane;

    assign slot_write = write_enable && (write_slot == 4'(s));
    assign slot_read  = read_enable && (read_slot == 4'(s));
    assign slot_macro_read = slot_read && !read_again;

    dru_sram_1p #(.BITS(64)) u_ram (
      .clk   (clk),
      .enable(slot_write || slot_macro_read),
      .write (slot_write),
      .addr  (slot_write ? write_addr : read_addr),
      .wdata (write_data),
      .wmask ({64{1'b1}}),
      .rdata (rdata)
    );

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        read_sampled <= 1'b0;
      end else begin
        read_sampled <= slot_read && !slot_write;
      end
    end

    // Capture at the macro pins
    // A repeated read captures the held macro output again, so the data path
    // is the same for both kinds of read.
    dru_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_sampled),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= rdata;
      lane    <= lane_sampled;
    end

    assign slot_data[16*s +: 16] = capture[16*lane +: 16];

    // Window control keeps the drain and the sampler in different slots
    assert property (@(posedge clk) disable iff (reset || !checks_armed) !(slot_write && slot_read));

    // Last macro access, for the check alone
    logic       shadow_read;
    logic [7:0] shadow_addr;

    always_ff @(posedge clk or posedge reset) begin
      if (reset)
        shadow_read <= 1'b0;
      else if (slot_write || slot_macro_read)
        shadow_read <= !slot_write;
    end

    always_ff @(posedge clk) begin
      if (slot_write || slot_macro_read)
        shadow_addr <= slot_write ? write_addr : read_addr;
    end

    // A repeated read finds its word read last from this macro
    held_word_read_last: assert property (@(posedge clk) disable iff (reset || !checks_armed)
      slot_read && read_again |-> shadow_read && shadow_addr == read_addr);
  end

endmodule
