`default_nettype none

// Macro access counts of a bench run, bound into the design
//
// Every probe counts each core_clk edge of the run. The bench holds the
// reset from time 0, so the random state before the reset synchronizer
// asserts lasts two cycles. The counts are printed at the end of the run,
// one line a figure, each beginning with "power-probe".

// Cycles of the run and of the frame
module power_probe_run (
  input logic clk,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready
);

  longint cycles = 0;
  longint first_in = -1;
  longint first_out = -1;
  longint last_out = -1;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (in_valid && in_ready && first_in < 0)
      first_in <= cycles;
    if (out_valid && out_ready) begin
      if (first_out < 0)
        first_out <= cycles;
      last_out <= cycles;
    end
  end

  final begin
    $display("power-probe run: %0d core_clk cycles in the run", cycles);
    $display("power-probe run: %0d cycles from the first input pixel to the last output pixel",
             last_out - first_in);
    $display("power-probe run: %0d cycles from the first to the last output pixel", last_out - first_out);
  end

endmodule

// Reads and writes of one SRAM wrapper
module power_probe_sram (
  input logic clk,
  input logic read,
  input logic write
);

  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (read)
      reads <= reads + 1;
    if (write)
      writes <= writes + 1;
  end

  final $display("power-probe macro %m: %0d reads, %0d writes", reads, writes);

endmodule

// Row buffer
module power_probe_row_buffer #(
  parameter int ROWS = 10
) (
  input logic       clk,
  input logic       write_enable,
  input logic [3:0] write_slot,
  input logic       read_enable,
  input logic [3:0] read_slot,
  input logic [7:0] read_addr
);

  longint     reads = 0;
  longint     writes = 0;
  longint     repeats = 0;
  longint     slot_repeats = 0;

  // Last read of the buffer, and last read of each slot
  bit         last_valid = 1'b0;
  logic [3:0] last_slot;
  logic [7:0] last_addr;
  bit         slot_valid [ROWS];
  logic [7:0] slot_addr [ROWS];

  initial
    for (int s = 0; s < ROWS; s++)
      slot_valid[s] = 1'b0;

  always @(posedge clk) begin
    if (read_enable) begin
      reads <= reads + 1;
      if (last_valid && last_slot == read_slot && last_addr == read_addr)
        repeats <= repeats + 1;
      if (int'(read_slot) < ROWS && slot_valid[read_slot] && slot_addr[read_slot] == read_addr)
        slot_repeats <= slot_repeats + 1;
      last_valid <= 1'b1;
      last_slot  <= read_slot;
      last_addr  <= read_addr;
      if (int'(read_slot) < ROWS) begin
        slot_valid[read_slot] <= 1'b1;
        slot_addr[read_slot]  <= read_addr;
      end
    end
    if (write_enable) begin
      writes <= writes + 1;
      if (read_enable ? write_slot == read_slot : last_valid && write_slot == last_slot)
        last_valid <= 1'b0;
      if (int'(write_slot) < ROWS)
        slot_valid[write_slot] <= 1'b0;
    end
  end

  final begin
    $display("power-probe row buffer: %0d reads, %0d writes", reads, writes);
    $display("power-probe row buffer: %0d reads repeat the previous read's slot and address", repeats);
    $display("power-probe row buffer: %0d reads repeat their slot's last read address", slot_repeats);
  end

endmodule

// Reciprocal table
module power_probe_recip (
  input logic       clk,
  input logic       ram_enable,
  input logic       ram_write,
  input logic [7:0] ram_addr,
  input logic       lookup,
  input logic       tbl_enable
);

  longint     reads = 0;
  longint     lookups = 0;
  longint     writes = 0;
  longint     repeats = 0;
  bit         last_valid = 1'b0;
  logic [7:0] last_addr;

  always @(posedge clk) begin
    if (ram_enable && !ram_write) begin
      reads <= reads + 1;
      if (lookup && !tbl_enable)
        lookups <= lookups + 1;
      if (last_valid && last_addr == ram_addr)
        repeats <= repeats + 1;
      last_valid <= 1'b1;
      last_addr  <= ram_addr;
    end
    if (ram_enable && ram_write) begin
      writes <= writes + 1;
      last_valid <= 1'b0;
    end
  end

  final begin
    $display("power-probe recip table: %0d reads (%0d pixel lookups), %0d writes", reads, lookups, writes);
    $display("power-probe recip table: %0d reads repeat the previous read's address", repeats);
  end

endmodule

// Forward shift
module power_probe_shift (
  input logic       clk,
  input logic       s1_valid,
  input logic [9:0] s1_tag,
  input logic       s3_valid,
  input logic       use_read,
  input logic       drain_line,
  input logic       drain_read_enable,
  input logic       drain_clear_enable,
  input logic       clearing,
  input logic [3:0] read_enable,
  input logic [3:0] write_enable
);

  longint     build_reads [4];
  longint     drain_reads [4];
  longint     merge_writes [4];
  longint     drain_clears [4];
  longint     reset_clears [4];
  longint     tag_repeats = 0;
  longint     forwarded = 0;
  bit         last_valid = 1'b0;
  logic [9:0] last_tag;

  initial
    for (int m = 0; m < 4; m++) begin
      build_reads[m]  = 0;
      drain_reads[m]  = 0;
      merge_writes[m] = 0;
      drain_clears[m] = 0;
      reset_clears[m] = 0;
    end

  // Accesses at the macro ports, told apart by their source. The drain never
  // shares a macro with the build, and the clear after reset comes alone.
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_enable[m] && drain_read_enable && drain_line == m[1])
        drain_reads[m] <= drain_reads[m] + 1;
      else if (read_enable[m])
        build_reads[m] <= build_reads[m] + 1;

      if (write_enable[m] && clearing)
        reset_clears[m] <= reset_clears[m] + 1;
      else if (write_enable[m] && drain_clear_enable && drain_line == m[1])
        drain_clears[m] <= drain_clears[m] + 1;
      else if (write_enable[m])
        merge_writes[m] <= merge_writes[m] + 1;
    end
    if (s1_valid) begin
      if (last_valid && last_tag == s1_tag)
        tag_repeats <= tag_repeats + 1;
      last_valid <= 1'b1;
      last_tag   <= s1_tag;
    end
    if (s3_valid && !use_read)
      forwarded <= forwarded + 1;
  end

  final begin
    for (int m = 0; m < 4; m++)
      $display("power-probe forward shift line %0d macro %0d: port A %0d build reads, %0d drain reads; port B %0d merge writes, %0d drain clears, %0d clears after reset",
               m / 2, m % 2, build_reads[m], drain_reads[m], merge_writes[m], drain_clears[m], reset_clears[m]);
    $display("power-probe forward shift: %0d build samples repeat the previous build sample's tag", tag_repeats);
    $display("power-probe forward shift: %0d build samples whose word the compare takes from a forwarded word", forwarded);
  end

endmodule

bind muslin_dru power_probe_run u_power_probe (
  .clk       (core_clk),
  .in_valid  (s_axis_tvalid),
  .in_ready  (s_axis_tready),
  .out_valid (m_axis_tvalid),
  .out_ready (m_axis_tready)
);

bind dru_sram_1p power_probe_sram u_power_probe (
  .clk   (clk),
  .read  (enable && !write),
  .write (enable && write)
);

bind dru_sram_2p power_probe_sram u_power_probe (
  .clk   (clk),
  .read  (read_enable),
  .write (write_enable)
);

bind dru_row_buffer power_probe_row_buffer #(.ROWS(ROWS)) u_power_probe (
  .clk          (clk),
  .write_enable (write_enable),
  .write_slot   (write_slot),
  .read_enable  (read_enable),
  .read_slot    (read_slot),
  .read_addr    (read_addr)
);

bind dru_disparity power_probe_recip u_power_probe (
  .clk        (clk),
  .ram_enable (ram_enable),
  .ram_write  (ram_write),
  .ram_addr   (ram_addr),
  .lookup     (lookup),
  .tbl_enable (tbl_enable)
);

bind dru_forward_shift power_probe_shift u_power_probe (
  .clk                (clk),
  .s1_valid           (s1_valid),
  .s1_tag             (s1_tag),
  .s3_valid           (s3_valid),
  .use_read           (use_read),
  .drain_line         (drain_line),
  .drain_read_enable  (drain_read_enable),
  .drain_clear_enable (drain_clear_enable),
  .clearing           (clearing),
  .read_enable        ({ram_read_enable[3], ram_read_enable[2], ram_read_enable[1], ram_read_enable[0]}),
  .write_enable       ({ram_write_enable[3], ram_write_enable[2], ram_write_enable[1], ram_write_enable[0]})
);

`default_nettype wire
