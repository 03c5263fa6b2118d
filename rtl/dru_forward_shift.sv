// Forward shift. Every live sample moves to its target column (x - d, or x + d
// when shifting right) in a line of two 2-port macros, and a column keeps the
// larger code, which is the nearer surface. Each sample is a read-compare-write
// over five edges. The words of the three samples before it are kept and
// forwarded, because the read cannot see their writes yet. A sample whose word
// is among them skips the read, and a word is written only once the samples
// that follow each other on it are done. After reset all four macros are
// written with 0 through port B before the first sample comes.
module dru_forward_shift (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        dsp_valid,
  input  logic        dsp_live,
  input  logic [15:0] dsp_code,
  input  logic [9:0]  dsp_disparity,
  input  logic [9:0]  dsp_x,
  input  logic        dsp_shift_right,
  input  logic        dsp_first,
  input  logic        dsp_row_end,
  input  logic        dsp_frame_end,

  output logic        clearing,
  output logic        row_built,

  input  logic        drain_line,
  input  logic        drain_read_enable,
  input  logic [7:0]  drain_read_addr,
  input  logic        drain_clear_enable,
  input  logic [7:0]  drain_clear_addr,
  output logic [63:0] drain_rdata
);

  // A tag is {line, macro, word}, and its top two bits index the macro arrays
  // below (0 = line 0 macro 0, 3 = line 1 macro 1).

  logic unused_stream;
  assign unused_stream = dsp_first ^ dsp_frame_end;

  // Target column and range check (E1)
  logic [11:0] target;
  logic        in_range;
  logic        build_line;

  assign target   = dsp_shift_right ? {2'b00, dsp_x} + {2'b00, dsp_disparity}
                                    : {2'b00, dsp_x} - {2'b00, dsp_disparity};
  assign in_range = target[11:10] == 2'b00;

  logic        s1_valid, s2_valid, s3_valid;
  logic        s1_row_end, s2_row_end, s3_row_end;
  logic [9:0]  s1_tag, s2_tag, s3_tag;
  logic [9:0]  issue_tag;
  logic        issue_forward;
  logic        s1_forward;
  logic        s1_lane, s2_lane, s3_lane;
  logic [15:0] s1_code, s2_code, s3_code;

  // Forwarded word
  // When a sample of the same word is one, two or three edges ahead, its word
  // will sit in the write register or a history register by E4, so the read
  // is left out.
  logic write_held;

  assign issue_tag     = {build_line, target[1], target[9:2]};
  assign issue_forward = (s1_valid && s1_tag == issue_tag) || (s2_valid && s2_tag == issue_tag)
                         || (s3_valid && s3_tag == issue_tag);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      build_line <= 1'b0;
      s1_valid   <= 1'b0;
      s1_forward <= 1'b0;
      s1_row_end <= 1'b0;
    end else begin
      s1_valid   <= dsp_valid && dsp_live && in_range;
      s1_forward <= issue_forward;
      s1_row_end <= dsp_valid && dsp_row_end;
      if (dsp_valid && dsp_row_end)
        build_line <= ~build_line;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag  <= issue_tag;
    s1_lane <= target[0];
    s1_code <= dsp_code;
  end

  // Read sampled (E2), read word captured (E3)
  logic write_tag_match;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      s2_valid   <= 1'b0;
      s2_row_end <= 1'b0;
      s3_valid   <= 1'b0;
      s3_row_end <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      s2_row_end <= s1_row_end;
      s3_valid   <= s2_valid;
      s3_row_end <= s2_row_end;
    end
  end

  // The sample now in s3 fills the write register at the next edge, so its
  // tag is compared with the one behind it here and the compare stays out of
  // the one-cycle loop.
  always_ff @(posedge clk) begin
    s2_tag          <= s1_tag;
    s2_lane         <= s1_lane;
    s2_code         <= s1_code;
    s3_tag          <= s2_tag;
    s3_lane         <= s2_lane;
    s3_code         <= s2_code;
    write_tag_match <= s2_tag == s3_tag;
  end

  // Capture registers at the macro pins
  //
  // A macro output only changes after a read, so each capture register is
  // clocked only at the edge after a read of its macro. A clock gate rather
  // than an enable keeps the path from the macro output to its flop bare.
  logic        ram_read_enable [4];
  logic [31:0] ram_rdata    [4];
  logic [31:0] ram_capture  [4];
  logic [3:0]  read_sampled;
  logic [3:0]  capture_clk;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      read_sampled <= 4'b0000;
    else
      for (int m = 0; m < 4; m++)
        read_sampled[m] <= ram_read_enable[m];
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    dru_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_sampled[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[m])
    );

    logic [31:0] capture;

    always_ff @(posedge capture_clk[m]) begin
      capture <= ram_rdata[m];
    end

    assign ram_capture[m] = capture;
  end

  // Forwarding select, compare and merge (E4)
  //
  // The write register and the history hold the word as each of the last
  // three samples left it, written or not. The write register's word goes to
  // the macro only if it differs from the macro's copy and the sample behind
  // it does not take it over.
  logic        write_dirty;
  logic        write_store;
  logic [9:0]  write_tag;
  logic [31:0] write_word;
  logic        write_row_end;
  logic [1:0]  past_valid;
  logic [9:0]  past_tag  [2];
  logic [31:0] past_word [2];

  logic        hit_write, hit_past0, hit_past1, use_read;
  logic [31:0] older_word, stored_word, merged_word;
  logic [15:0] stored_code;
  logic        wins;

  assign hit_write = write_held && write_tag_match;
  assign hit_past0 = past_valid[0] && past_tag[0] == s3_tag;
  assign hit_past1 = past_valid[1] && past_tag[1] == s3_tag;
  assign use_read  = s3_valid && !hit_write && !hit_past0 && !hit_past1;

  assign older_word  = hit_past0 ? past_word[0] :
                       hit_past1 ? past_word[1] : ram_capture[s3_tag[9:8]];
  assign stored_word = hit_write ? write_word : older_word;
  assign stored_code = s3_lane ? stored_word[31:16] : stored_word[15:0];
  assign wins        = s3_valid && s3_code > stored_code;
  assign merged_word = !wins  ? stored_word :
                       s3_lane ? {s3_code, stored_word[15:0]} : {stored_word[31:16], s3_code};
  assign write_store = write_dirty && !(s3_valid && write_tag_match);

  // Write register and history, shifted every cycle
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_held    <= 1'b0;
      write_dirty   <= 1'b0;
      write_row_end <= 1'b0;
      past_valid    <= 2'b00;
      row_built     <= 1'b0;
    end else begin
      write_held    <= s3_valid;
      write_dirty   <= wins || (write_dirty && !write_store);
      write_row_end <= s3_row_end;
      past_valid    <= {past_valid[0], write_held};
      row_built     <= write_row_end;
    end
  end

  always_ff @(posedge clk) begin
    write_tag    <= s3_tag;
    write_word   <= merged_word;
    past_tag[0]  <= write_tag;
    past_word[0] <= write_word;
    past_tag[1]  <= past_tag[0];
    past_word[1] <= past_word[0];
  end

  // Clear after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clearing <= 1'b0;
    end
  end

  // Macro ports
  logic [7:0]  ram_read_addr    [4];
  logic        ram_write_enable [4];
  logic [7:0]  ram_write_addr   [4];
  logic [31:0] ram_wdata        [4];
  logic [31:0] ram_wmask        [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_read_enable[m] = 1'b0;
      ram_read_addr[m]   = drain_read_addr;
      if (s1_valid && !s1_forward && s1_tag[9:8] == 2'(m)) begin
        ram_read_enable[m] = 1'b1;
        ram_read_addr[m]   = s1_tag[7:0];
      end else if (drain_read_enable && drain_line == m[1]) begin
        ram_read_enable[m] = 1'b1;
      end

      ram_write_enable[m] = 1'b0;
      ram_write_addr[m]   = drain_clear_addr;
      ram_wdata[m]        = 32'd0;
      ram_wmask[m]        = 32'hffff_ffff;
      if (clearing) begin
        ram_write_enable[m] = 1'b1;
        ram_write_addr[m]   = clear_addr;
      end else if (write_store && write_tag[9:8] == 2'(m)) begin
        ram_write_enable[m] = 1'b1;
        ram_write_addr[m]   = write_tag[7:0];
        ram_wdata[m]        = write_word;
      end else if (drain_clear_enable && drain_line == m[1]) begin
        ram_write_enable[m] = 1'b1;
      end
    end
  end

  dru_sram_2p u_line0_ram0 (
    .clk          (clk),
    .read_enable  (ram_read_enable[0]),
    .read_addr    (ram_read_addr[0]),
    .rdata        (ram_rdata[0]),
    .write_enable (ram_write_enable[0]),
    .write_addr   (ram_write_addr[0]),
    .wdata        (ram_wdata[0]),
    .wmask        (ram_wmask[0])
  );

  dru_sram_2p u_line0_ram1 (
    .clk          (clk),
    .read_enable  (ram_read_enable[1]),
    .read_addr    (ram_read_addr[1]),
    .rdata        (ram_rdata[1]),
    .write_enable (ram_write_enable[1]),
    .write_addr   (ram_write_addr[1]),
    .wdata        (ram_wdata[1]),
    .wmask        (ram_wmask[1])
  );

  dru_sram_2p u_line1_ram0 (
    .clk          (clk),
    .read_enable  (ram_read_enable[2]),
    .read_addr    (ram_read_addr[2]),
    .rdata        (ram_rdata[2]),
    .write_enable (ram_write_enable[2]),
    .write_addr   (ram_write_addr[2]),
    .wdata        (ram_wdata[2]),
    .wmask        (ram_wmask[2])
  );

  dru_sram_2p u_line1_ram1 (
    .clk          (clk),
    .read_enable  (ram_read_enable[3]),
    .read_addr    (ram_read_addr[3]),
    .rdata        (ram_rdata[3]),
    .write_enable (ram_write_enable[3]),
    .write_addr   (ram_write_addr[3]),
    .wdata        (ram_wdata[3]),
    .wmask        (ram_wmask[3])
  );

  assign drain_rdata = drain_line ? {ram_capture[3], ram_capture[2]}
                                  : {ram_capture[1], ram_capture[0]};

  // Read-during-write check (design review R2)
  //
  // This shadow follows each build read on the macro ports themselves and
  // notes any port B write to the same word at the read's edge or the edge
  // after. When the compare then takes the read data, no such write may have
  // happened and none may be about to land.
  logic       shadow_read_valid, shadow_held_valid;
  logic [1:0] shadow_read_ram,   shadow_held_ram;
  logic [7:0] shadow_read_addr,  shadow_held_addr;
  logic       shadow_read_clash, shadow_held_clash;
  logic [1:0] shadow_issue_ram;

  assign shadow_issue_ram = s1_tag[9:8];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      shadow_read_valid <= 1'b0;
      shadow_held_valid <= 1'b0;
    end else begin
      shadow_read_valid <= s1_valid && ram_read_enable[shadow_issue_ram];
      shadow_held_valid <= shadow_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    shadow_read_ram   <= shadow_issue_ram;
    shadow_read_addr  <= ram_read_addr[shadow_issue_ram];
    shadow_read_clash <= ram_write_enable[shadow_issue_ram]
                         && ram_write_addr[shadow_issue_ram] == ram_read_addr[shadow_issue_ram];
    shadow_held_ram   <= shadow_read_ram;
    shadow_held_addr  <= shadow_read_addr;
    shadow_held_clash <= shadow_read_clash
                         || (ram_write_enable[shadow_read_ram]
                             && ram_write_addr[shadow_read_ram] == shadow_read_addr);
  end

  // A random start state trips the checks, so they wait for the first reset
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  read_data_fresh: assert property (@(posedge clk) disable iff (!checks_armed)
    use_read |-> shadow_held_valid && {shadow_held_ram, shadow_held_addr} == s3_tag
                 && !shadow_held_clash
                 && !(ram_write_enable[shadow_held_ram]
                      && ram_write_addr[shadow_held_ram] == shadow_held_addr));

  // Build and drain never share a line
  build_read_apart: assert property (@(posedge clk) disable iff (!checks_armed)
    s1_valid |-> !(drain_read_enable && s1_tag[9] == drain_line));
  build_write_apart: assert property (@(posedge clk) disable iff (!checks_armed)
    write_store |-> !(drain_clear_enable && write_tag[9] == drain_line));

  // A sample that skipped its read finds its word forwarded
  logic s2_forward, s3_forward;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      s2_forward <= 1'b0;
      s3_forward <= 1'b0;
    end else begin
      s2_forward <= s1_valid && s1_forward;
      s3_forward <= s2_forward;
    end
  end

  skipped_read_forwarded: assert property (@(posedge clk) disable iff (!checks_armed)
    s3_forward |-> s3_valid && (hit_write || hit_past0 || hit_past1));

  // A word left unwritten is taken over by the next sample
  dirty_word_handed_on: assert property (@(posedge clk) disable iff (!checks_armed)
    write_dirty && !write_store |-> s3_valid && hit_write);
  dirty_word_kept: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    write_dirty && !write_store |=> write_dirty);

  // The drain reads a line only once its last word has gone to the macros
  drain_after_last_write: assert property (@(posedge clk) disable iff (!checks_armed)
    drain_read_enable |-> !(write_dirty && write_tag[9] == drain_line));

endmodule
