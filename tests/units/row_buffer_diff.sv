`timescale 1ns/1ps
// Row buffer of the work tree against release 1.0, cycle by cycle
module row_buffer_diff;

  localparam int ROWS = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic               write_enable = 1'b0;
  logic [3:0]         write_slot = '0;
  logic [7:0]         write_addr = '0;
  logic [63:0]        write_data = '0;
  logic               read_enable = 1'b0;
  logic [3:0]         read_slot = '0;
  logic [7:0]         read_addr = '0;
  logic [1:0]         read_lane = '0;
  logic [ROWS*16-1:0] release_data;
  logic [ROWS*16-1:0] current_data;

  dru_row_buffer_1_0 #(.ROWS(ROWS)) u_release (
    .clk, .reset, .scan_en(1'b0),
    .write_enable, .write_slot, .write_addr, .write_data,
    .read_enable, .read_slot, .read_addr, .read_lane,
    .slot_data(release_data)
  );

  dru_row_buffer #(.ROWS(ROWS)) u_current (
    .clk, .reset, .scan_en(1'b0),
    .write_enable, .write_slot, .write_addr, .write_data,
    .read_enable, .read_slot, .read_addr, .read_lane,
    .slot_data(current_data)
  );

  // Words as written
  logic [63:0] memory [ROWS][256];

  // Checks
  int unsigned seed;
  longint      cycles = 0, compared = 0, reference_checks = 0, mismatches = 0;
  longint      repeats = 0, held_slot_writes = 0, written_repeats = 0, resets = 0;

  task automatic mismatch(string what, int slot, logic [15:0] expected, logic [15:0] actual);
    mismatches++;
    if (mismatches <= 20)
      $display("[%0t] MISMATCH %s slot %0d: expected %h, current unit %h", $time, what, slot, expected, actual);
  endtask

  // A slot shows its word two edges after the request. Capture registers
  // are not reset and start apart in the two units, so a slot is compared
  // only once it has captured a read.
  logic        read1_valid = 1'b0, read2_valid = 1'b0;
  logic [3:0]  read1_slot, read2_slot;
  logic [15:0] read1_word, read2_word;
  bit          loaded [ROWS] = '{default: 1'b0};
  bit          held_written = 1'b0;

  always @(posedge clk) begin
    cycles++;

    if (read2_valid) begin
      loaded[read2_slot] = 1'b1;
      reference_checks++;
      if (current_data[16*read2_slot +: 16] !== read2_word)
        mismatch("against the written word", read2_slot, read2_word, current_data[16*read2_slot +: 16]);
    end

    for (int s = 0; s < ROWS; s++) begin
      if (loaded[s]) begin
        compared++;
        if (current_data[16*s +: 16] !== release_data[16*s +: 16])
          mismatch("against release 1.0", s, release_data[16*s +: 16], current_data[16*s +: 16]);
      end
    end

    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_enable;
      read1_slot  <= read_slot;
      read1_word  <= memory[read_slot][read_addr][16*read_lane +: 16];
      read2_valid <= read1_valid;
      read2_slot  <= read1_slot;
      read2_word  <= read1_word;
      if (write_enable)
        memory[write_slot][write_addr] <= write_data;

      // Cases reached
      if (read_enable && u_current.read_again)
        repeats++;
      if (read_enable && held_written && read_slot == u_current.held_slot && read_addr == u_current.held_addr)
        written_repeats++;
      if (read_enable && !u_current.read_again) begin
        held_written <= 1'b0;
      end else if (u_current.held_valid && write_enable && write_slot == u_current.held_slot) begin
        held_written <= 1'b1;
        held_slot_writes++;
      end
    end
  end

  // Stimulus
  function automatic int rnd(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic step(bit write, int slot_written, int addr_written, bit read, int slot_read, int addr_read, int lane = 0);
    write_enable <= write;
    write_slot   <= 4'(slot_written);
    write_addr   <= 8'(addr_written);
    write_data   <= {$urandom, $urandom};
    read_enable  <= read;
    read_slot    <= 4'(slot_read);
    read_addr    <= 8'(addr_read);
    read_lane    <= 2'(lane);
    @(posedge clk);
  endtask

  task automatic request(int slot, int addr, int lane = 0);
    step(1'b0, 0, 0, 1'b1, slot, addr, lane);
  endtask

  task automatic store(int slot, int addr);
    step(1'b1, slot, addr, 1'b0, 0, 0);
  endtask

  task automatic idle(int count);
    repeat (count) step(1'b0, 0, 0, 1'b0, 0, 0);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset = 1'b1;
    write_enable = 1'b0;
    read_enable = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    resets++;
  endtask

  initial begin
    int   cycles_to_run;
    int   last_slot, last_addr;
    int   other_slot [2], other_addr [2];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles_to_run)) cycles_to_run = 300000;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    reset <= 1'b0;

    // Every word written once, so that every read has a known word
    for (int s = 0; s < ROWS; s++)
      for (int a = 0; a < 256; a++)
        store(s, a);

    // Held word, its slot written between requests
    for (int gap = 0; gap < 4; gap++) begin
      repeat (3) request(2, 17, gap);
      store(2, 17);
      idle(gap);
      repeat (3) request(2, 17, 3 - gap);
    end

    // Another word of the held slot written
    repeat (2) request(3, 40);
    store(3, 41);
    repeat (2) request(3, 40, 1);

    // The held slot rewritten whole by a drain before the same word is asked for again
    repeat (2) request(4, 5, 2);
    for (int a = 0; a < 256; a++)
      store(4, a);
    repeat (2) request(4, 5, 2);

    // The held slot written in the cycle another slot is read
    request(7, 1);
    step(1'b1, 7, 1, 1'b1, 8, 1);
    repeat (2) request(7, 1, 3);

    // The held address written in another slot
    repeat (2) request(5, 9);
    store(6, 9);
    repeat (2) request(5, 9, 3);

    // Lanes of one word, then two slots taking turns
    for (int lane = 0; lane < 4; lane++)
      request(1, 50, lane);
    repeat (3) begin
      request(0, 3);
      request(1, 3, 1);
    end

    // Core reset between requests for one word
    request(9, 100);
    core_reset();
    repeat (2) request(9, 100, 1);
    idle(4);

    // Random traffic, weighted to repeats and to writes of the held slot
    last_slot = 0;
    last_addr = 0;
    other_slot = '{0, 1};
    other_addr = '{0, 0};
    for (int c = 0; c < cycles_to_run; c++) begin
      int  pick, slot_written, addr_written, slot_read, addr_read;
      bit  write, read;

      pick         = rnd(0, 99);
      write        = rnd(0, 99) < 40;
      slot_written = rnd(0, ROWS - 1);
      addr_written = rnd(0, 255);
      read         = rnd(0, 99) < 80;
      if (pick < 45) begin
        slot_read = last_slot;
        addr_read = last_addr;
      end else if (pick < 60) begin
        slot_read = last_slot;
        addr_read = (last_addr + rnd(0, 1)) % 256;
      end else if (pick < 75) begin
        automatic int i = rnd(0, 1);
        slot_read = other_slot[i];
        addr_read = other_addr[i];
      end else if (pick < 85) begin
        slot_read = last_slot;
        addr_read = last_addr;
        write        = 1'b1;
        slot_written = last_slot;
        addr_written = rnd(0, 1) ? last_addr : rnd(0, 255);
        read         = rnd(0, 1);
      end else begin
        slot_read = rnd(0, ROWS - 1);
        addr_read = rnd(0, 255);
      end

      // Window control never lets the drain and the sampler meet in one slot
      if (read && write && slot_written == slot_read) begin
        if (rnd(0, 1))
          write = 1'b0;
        else
          read = 1'b0;
      end

      step(write, slot_written, addr_written, read, slot_read, addr_read, rnd(0, 3));
      if (read) begin
        last_slot = slot_read;
        last_addr = addr_read;
        if (rnd(0, 9) == 0) begin
          automatic int i = rnd(0, 1);
          other_slot[i] = slot_read;
          other_addr[i] = addr_read;
        end
      end
      if (rnd(0, 9999) == 0)
        core_reset();
    end
    idle(4);

    $display("row_buffer_diff seed %0d: %0d cycles, %0d outputs compared, %0d reads against the written words, %0d repeated requests, %0d writes to the held slot, %0d requests for the held word after such a write, %0d resets, %0d mismatches",
             seed, cycles, compared, reference_checks, repeats, held_slot_writes, written_repeats, resets, mismatches);
    if (mismatches != 0 || compared == 0 || reference_checks == 0 || repeats == 0 || written_repeats == 0) begin
      $display("row_buffer_diff FAIL seed %0d", seed);
      $fatal(1, "row_buffer_diff: %0d mismatches, or a case was never reached", mismatches);
    end
    $display("row_buffer_diff PASS seed %0d: %0d cycles, %0d checks", seed, cycles, compared + reference_checks);
    $finish;
  end

endmodule
