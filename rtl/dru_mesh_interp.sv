// Mesh interpolator. We walk the output frame pixel by pixel and turn the
// 17 x 13 node mesh into a source coordinate by bilinear interpolation. The
// vertical step is done per node column when its two nodes are read, giving a
// column value C, and the horizontal step per pixel between the pair of column
// values around it. The pair of the next 64-pixel segment is fetched while the
// current one issues, so pixels issue back to back across rows and frames.
module dru_mesh_interp (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tbl_enable,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_wmask,
  output logic [31:0] tbl_rdata,

  input  logic        issue_credit,
  input  logic        out_row_ok,
  output logic [9:0]  out_next_y,
  output logic        out_row_start,
  output logic        issue,

  output logic        mi_valid,
  output logic [9:0]  mi_x,
  output logic [9:0]  mi_y,
  output logic [11:0] mi_u,
  output logic [11:0] mi_v,
  output logic        mi_first,
  output logic        mi_row_end,
  output logic        mi_frame_end
);

  // Widths for any 16-bit node values (Q12.4, so C is in 1/1024 px and the
  // pixel sum Q in 1/65536 px):
  //   C = 64 N + (N' - N) fy     lies in [-2^21, 2^21 - 64], 22 bits
  //   C(i+1) - C(i)              23 bits
  //   Q = 64 C + step fx         lies in [-2^27, 2^27 - 4096], 28 bits
  //   Q + 2^15                   29 bits
  localparam int COLUMN_BITS = 22;
  localparam int STEP_BITS   = 23;
  localparam int PART_BITS   = 26;
  localparam int SUM_BITS    = 29;

  // The restart waits this many cycles after the last table access, so the
  // agent has taken a table read from the capture register before a fetch
  // overwrites it.
  localparam int SETTLE_CYCLES = 16;

  // Output pixel counter
  logic [9:0] pos_x, pos_y;
  logic       pair_valid;
  logic       segment_end;

  assign segment_end   = &pos_x[5:0];
  assign issue         = issue_credit && pair_valid && (pos_x != 10'd0 || out_row_ok);
  assign out_row_start = issue && pos_x == 10'd0;
  assign out_next_y    = pos_y;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pos_x <= 10'd0;
      pos_y <= 10'd0;
    end else if (issue) begin
      pos_x <= pos_x + 10'd1;
      if (&pos_x) begin
        pos_y <= (pos_y == 10'd767) ? 10'd0 : pos_y + 10'd1;
      end
    end
  end

  // Fetch position and pair handover
  // fetch_segment and fetch_row name the segment whose pair is being fetched
  // into, or waits in, the next registers. fetch_both is set when that pair
  // needs two new columns (a row start or a restart), otherwise the first
  // column is the second of the pair before.
  logic [3:0] fetch_segment;
  logic [9:0] fetch_row;
  logic       fetch_both;
  logic       next_valid;
  logic       promote;
  logic [3:0] after_segment;
  logic [9:0] after_row;

  assign promote       = next_valid && (!pair_valid || (issue && segment_end));
  assign after_segment = fetch_segment + 4'd1;
  assign after_row     = (fetch_segment != 4'd15) ? fetch_row
                       : (fetch_row == 10'd767)  ? 10'd0
                       : fetch_row + 10'd1;

  // Read sequencer
  logic                           reading;
  logic [1:0]                     read_step;
  logic                           last_step;
  logic                           restart_pending;
  logic [$clog2(SETTLE_CYCLES):0] settle_count;
  logic                           restart;
  logic [4:0]                     node_column;
  logic [3:0]                     node_row;
  logic [7:0]                     node_addr;
  logic                           column_write;
  logic                           captured_last;

  assign restart     = restart_pending && settle_count == ($clog2(SETTLE_CYCLES) + 1)'(SETTLE_CYCLES);
  assign last_step   = fetch_both ? read_step == 2'd3 : read_step == 2'd1;
  assign node_column = {1'b0, fetch_segment} + {4'd0, !fetch_both || read_step[1]};
  assign node_row    = fetch_row[9:6] + {3'd0, read_step[0]};
  assign node_addr   = {node_row, 4'd0} + {4'd0, node_row} + {3'd0, node_column};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pair_valid      <= 1'b0;
      next_valid      <= 1'b0;
      reading         <= 1'b0;
      read_step       <= 2'd0;
      restart_pending <= 1'b1;
      settle_count    <= '0;
      fetch_segment   <= 4'd0;
      fetch_row       <= 10'd0;
      fetch_both      <= 1'b1;
    end else if (tbl_enable) begin
      pair_valid      <= 1'b0;
      next_valid      <= 1'b0;
      reading         <= 1'b0;
      restart_pending <= 1'b1;
      settle_count    <= '0;
    end else begin
      if (restart_pending && !restart) begin
        settle_count <= settle_count + 1'b1;
      end

      if (reading) begin
        read_step <= read_step + 2'd1;
        if (last_step) begin
          reading <= 1'b0;
        end
      end

      if (column_write && captured_last) begin
        next_valid <= 1'b1;
      end

      if (promote) begin
        pair_valid    <= 1'b1;
        next_valid    <= 1'b0;
        fetch_segment <= after_segment;
        fetch_row     <= after_row;
        fetch_both    <= after_segment == 4'd0;
        reading       <= 1'b1;
        read_step     <= 2'd0;
      end else if (issue && segment_end) begin
        pair_valid <= 1'b0;
      end

      if (restart) begin
        restart_pending <= 1'b0;
        fetch_segment   <= pos_x[9:6];
        fetch_row       <= pos_y;
        fetch_both      <= 1'b1;
        reading         <= 1'b1;
        read_step       <= 2'd0;
      end
    end
  end

  // Read request and its tag
  logic       request_valid;
  logic [7:0] request_addr;
  logic       request_second, request_slot, request_last;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reading && !tbl_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_addr   <= node_addr;
    request_second <= read_step[0];
    request_slot   <= !fetch_both || read_step[1];
    request_last   <= last_step;
  end

  // Mesh table
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  assign ram_enable = tbl_enable || request_valid;
  assign ram_write  = tbl_enable && tbl_write;
  assign ram_addr   = tbl_enable ? tbl_addr : request_addr;

  dru_sram_1p #(.BITS(32)) u_mesh_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (tbl_wdata),
    .wmask  (tbl_wmask),
    .rdata  (ram_rdata)
  );

  // Return path
  logic read_pending;
  logic sampled_valid, sampled_second, sampled_slot, sampled_last;
  logic captured_valid, captured_second, captured_slot;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_pending   <= 1'b0;
      sampled_valid  <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_pending   <= ram_enable && !ram_write;
      sampled_valid  <= request_valid && !tbl_enable;
      captured_valid <= sampled_valid && !tbl_enable;
    end
  end

  always_ff @(posedge clk) begin
    sampled_second  <= request_second;
    sampled_slot    <= request_slot;
    sampled_last    <= request_last;
    captured_second <= sampled_second;
    captured_slot   <= sampled_slot;
    captured_last   <= sampled_last;
  end

  assign column_write = captured_valid && captured_second;

  // Capture at the macro pins
  logic        capture_clk;
  logic [31:0] node_word;

  dru_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    node_word <= ram_rdata;
  end

  assign tbl_rdata = node_word;

  // Upper node of a column
  logic        upper_clk;
  logic [31:0] upper_word;

  dru_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (captured_valid && !captured_second),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_word <= node_word;
  end

  // Column values
  function automatic logic [COLUMN_BITS-1:0] column_value(
    input logic [15:0] upper,
    input logic [15:0] lower,
    input logic [5:0]  fy
  );
    logic signed [16:0]            difference;
    logic signed [COLUMN_BITS-1:0] scaled;
    difference = $signed({lower[15], lower}) - $signed({upper[15], upper});
    scaled     = difference * $signed({1'b0, fy});
    return $signed({upper, 6'd0}) + scaled;
  endfunction

  logic [COLUMN_BITS-1:0] column_u, column_v;

  assign column_u = column_value(upper_word[15:0],  node_word[15:0],  fetch_row[5:0]);
  assign column_v = column_value(upper_word[31:16], node_word[31:16], fetch_row[5:0]);

  // Next pair
  logic                   next_first_clk, next_second_clk;
  logic [COLUMN_BITS-1:0] next_first_u, next_first_v;
  logic [COLUMN_BITS-1:0] next_second_u, next_second_v;
  logic                   carry_column;

  assign carry_column = promote && after_segment != 4'd0;

  dru_clock_gate u_next_first_gate (
    .clk         (clk),
    .enable      (carry_column || (column_write && !captured_slot)),
    .test_enable (scan_en),
    .gated_clk   (next_first_clk)
  );

  dru_clock_gate u_next_second_gate (
    .clk         (clk),
    .enable      (column_write && captured_slot),
    .test_enable (scan_en),
    .gated_clk   (next_second_clk)
  );

  always_ff @(posedge next_first_clk) begin
    next_first_u <= carry_column ? next_second_u : column_u;
    next_first_v <= carry_column ? next_second_v : column_v;
  end

  always_ff @(posedge next_second_clk) begin
    next_second_u <= column_u;
    next_second_v <= column_v;
  end

  // Current pair, kept as base and step
  logic                        pair_clk;
  logic signed [COLUMN_BITS-1:0] base_u, base_v;
  logic signed [STEP_BITS-1:0]   step_u, step_v;

  dru_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    base_u <= next_first_u;
    base_v <= next_first_v;
    step_u <= $signed({next_second_u[COLUMN_BITS-1], next_second_u})
            - $signed({next_first_u[COLUMN_BITS-1], next_first_u});
    step_v <= $signed({next_second_v[COLUMN_BITS-1], next_second_v})
            - $signed({next_first_v[COLUMN_BITS-1], next_first_v});
  end

  // Pixel stage: partial products
  logic                          pixel_clk;
  logic                          pixel_valid;
  logic [9:0]                    pixel_x, pixel_y;
  logic                          pixel_first, pixel_row_end, pixel_frame_end;
  logic signed [COLUMN_BITS-1:0] pixel_base_u, pixel_base_v;
  logic signed [PART_BITS-1:0]   low_u, low_v, high_u, high_v;

  dru_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= issue;
    end
  end

  always_ff @(posedge pixel_clk) begin
    pixel_x         <= pos_x;
    pixel_y         <= pos_y;
    pixel_first     <= pos_x == 10'd0 && pos_y == 10'd0;
    pixel_row_end   <= &pos_x;
    pixel_frame_end <= &pos_x && pos_y == 10'd767;
    pixel_base_u    <= base_u;
    pixel_base_v    <= base_v;
    low_u           <= step_u * $signed({1'b0, pos_x[2:0]});
    low_v           <= step_v * $signed({1'b0, pos_x[2:0]});
    high_u          <= step_u * $signed({1'b0, pos_x[5:3]});
    high_v          <= step_v * $signed({1'b0, pos_x[5:3]});
  end

  // Output stage: sum, round and clip
  // A node value of 32767 can round up to +2048 px, the one result outside
  // 12 bits, so that case is clipped to 2047.
  function automatic logic [11:0] rounded_coordinate(
    input logic signed [COLUMN_BITS-1:0] base,
    input logic signed [PART_BITS-1:0]   low,
    input logic signed [PART_BITS-1:0]   high
  );
    logic signed [SUM_BITS-1:0] sum;
    sum = $signed({base, 6'd0}) + $signed({high, 3'd0}) + SUM_BITS'(low) + $signed(SUM_BITS'(32768));
    return (!sum[SUM_BITS-1] && sum[SUM_BITS-2]) ? 12'h7ff : sum[SUM_BITS-2:16];
  endfunction

  logic out_clk;

  dru_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      mi_valid <= 1'b0;
    end else begin
      mi_valid <= pixel_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    mi_x         <= pixel_x;
    mi_y         <= pixel_y;
    mi_first     <= pixel_first;
    mi_row_end   <= pixel_row_end;
    mi_frame_end <= pixel_frame_end;
    mi_u         <= rounded_coordinate(pixel_base_u, low_u, high_u);
    mi_v         <= rounded_coordinate(pixel_base_v, low_v, high_v);
  end

  // Pair handover checks
  //
  // A random start state trips them, so they wait for the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // Besides reset, which restarts the frame too, a table access is the only
  // event that discards the pairs. It must come between frames, where the
  // pending pairs are those of pixel (0, 0).
  discard_between_frames: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    tbl_enable && (pair_valid || next_valid) |-> pos_x == 10'd0 && pos_y == 10'd0);

  // Once a pair is taken, the next one is fetched within eight cycles. A
  // segment issues for at least 64 cycles, so the next pair is always there
  // when a segment ends.
  logic [4:0] fetch_cycles;

  always_ff @(posedge clk) begin
    if (reset || tbl_enable)
      fetch_cycles <= 5'd0;
    else if (promote)
      fetch_cycles <= 5'd1;
    else if (next_valid)
      fetch_cycles <= 5'd0;
    else if (fetch_cycles != 5'd0 && fetch_cycles != 5'd31)
      fetch_cycles <= fetch_cycles + 5'd1;
  end

  refetch_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    fetch_cycles <= 5'd8);

  next_pair_at_segment_end: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    issue && segment_end |-> next_valid);

endmodule
