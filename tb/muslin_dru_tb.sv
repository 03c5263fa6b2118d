`timescale 1ns/1ps
// Self-checking top-level testbench of Muslin-DRU
module muslin_dru_tb;

  import dru_model_pkg::*;
  import dru_tb_pkg::*;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_DISP_K      = 12'h008;
  localparam bit [11:0] ADDR_REACH_MISS  = 12'h00C;
  localparam bit [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam bit [11:0] ADDR_RECIP       = 12'h400;
  localparam bit [11:0] ADDR_MESH        = 12'h800;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int LATENCY_LIMIT = 7 * WIDTH;

  // first pixel of the frames that race a table write, and the reciprocal word it reads
  localparam depth_t FIRST_DEPTH = 16'd1500;
  localparam int     FIRST_INDEX = ((1500 << 5) >> 7) & 255;

  // Ports

  logic        core_clk = 0;
  logic        axi_clk = 0;
  logic        core_rst_n = 0;
  logic        axi_rst_n = 0;
  logic [15:0] s_axis_tdata = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  muslin_dru dut (.*);

  // Clocks

  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Verdict

  string test_name = "workload";
  int    errors = 0;
  string first_error = "";
  longint max_cycles = 4_000_000;
  int     trace_axi = 0;
  int     trace_rows = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("[%0t] ERROR %s", $time, message);
    if (errors == 200) begin
      $display("BENCH FAIL %s (and too many more errors)", first_error);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  // Bench state

  longint cycle = 0;
  longint stall_count = 0;
  longint last_progress = 0;
  longint ready_low_since = -1;

  // register shadows, as the last accepted writes left them
  bit          reg_run = 0;
  bit          reg_shift_right = 0;
  bit [23:0]   reg_k = 0;
  longint      run_changed = 0;
  longint      settings_changed = 0;
  word_t       shadow_recip[256];
  word_t       shadow_mesh[256];
  bit [4:0]    exp_sticky = 0;
  longint      exp_frame_count = 0;
  longint      exp_reach_miss = 0;
  bit          reach_exact = 1;

  // input side
  beat_t       source[$];
  bit          source_offer = 0;
  beat_t       source_beat;
  bit          source_late = 0;
  int          source_valid_pct = 100;
  bit          source_pause = 0;
  input_state_t in_state;
  dru_frame_record frames[$];
  dru_frame_record open_frame;
  int          frames_in = 0;
  int          frames_started = 0;
  longint      first_take = -1;
  longint      last_row_start = -1;
  longint      padding_end = 0;
  bit          padding_grace = 0;
  bit          held_grace = 0;
  dru_frame_record held_frame;
  int          held_count = 0;

  // output side
  int          sink_ready_pct = 100;
  bit          sink_block = 0;
  int          out_x = 0;
  int          out_y = 0;
  int          frames_out = 0;
  int          rows_out = 0;
  depth_t      out_row[WIDTH];
  longint      last_output = 0;
  bit          out_stalled = 0;
  logic [17:0] out_stalled_beat = 0;
  int          mismatch_reports = 0;
  longint      worst_latency = 0;
  longint      row_first_output = 0;
  int          row_misses[HEIGHT];
  longint      row_first[HEIGHT];
  longint      row_last[HEIGHT];

  // resets
  bit          core_in_reset = 1;
  longint      core_reset_start = 0;
  longint      core_release = 0;
  int unsigned axi_generation = 0;
  bit          axi_in_reset = 1;
  bit          outputs_defined = 0;
  bit [4:0]    x_seen = 0;

  // Model bookkeeping

  function automatic void take_sticky();
    exp_sticky |= in_state.sticky;
    in_state.sticky = 0;
  endfunction

  // A row starts in the core no earlier than a row time after the row before. Padded rows have no beat
  // of their own and a beat may wait in the input buffer, so a row starts at the later of its first
  // beat and that bound. An output stall in progress counts for the row in full.
  function automatic void start_row(dru_frame_record f, int y);
    longint start = cycle;
    if (last_row_start >= 0 && last_row_start + WIDTH > start) start = last_row_start + WIDTH;
    f.row_start[y] = start;
    f.row_stall[y] = stall_count - (ready_low_since >= 0 ? cycle - ready_low_since : 0);
    last_row_start = start;
  endfunction

  function automatic void close_frame(dru_frame_record f);
    for (int r = f.rows_started; r < HEIGHT; r++) start_row(f, r);
    f.rows_started = HEIGHT;
    f.rows_in      = HEIGHT;
    f.closed       = 1;
    if (open_frame == f) open_frame = null;
  endfunction

  // While the input completes a row or a frame with invalid pixels, one a cycle, no beat may be taken
  // but the one that the registered TREADY lets into the input buffer right behind the beat that
  // started the padding.
  function automatic void hold_input(longint pixels);
    if (cycle + pixels > padding_end) padding_end = cycle + pixels;
    padding_grace = 1;
  endfunction

  function automatic void note_tuser_seen();
    longint missing = longint'(HEIGHT - in_state.row) * WIDTH - in_state.col;
    if (open_frame != null && input_tuser_seen(in_state)) begin
      close_frame(open_frame);
      hold_input(missing);
    end
    take_sticky();
  endfunction

  // CTRL.RUN rose: a TUSER beat that waits in the input buffer now starts its frame, on the settings
  // and tables of this moment
  function automatic void release_held_frame();
    if (held_frame == null) return;
    held_frame.k           = reg_k;
    held_frame.shift_right = reg_shift_right;
    held_frame.recip       = shadow_recip;
    held_frame.mesh        = shadow_mesh;
    last_row_start = -1;
    for (int r = 0; r < held_frame.rows_started; r++) start_row(held_frame, r);
    held_frame = null;
    held_count = 0;
    frames_started++;
  endfunction

  function automatic void note_input(beat_t b);
    input_step_t step;

    // the TUSER that ends a frame may wait in the input buffer
    if (cycle < padding_end && !b.user && padding_grace)
      padding_grace = 0;
    else if (cycle < padding_end && !b.user)
      fail($sformatf("a beat was taken %0d cycles before the input could have completed a row or frame with invalid pixels",
                     padding_end - cycle));

    step = input_beat(in_state, b);
    take_sticky();
    last_progress = cycle;
    if (step.row_done && b.last && step.x < WIDTH - 1) hold_input(WIDTH - 1 - step.x);

    if (step.close_before && open_frame != null) close_frame(open_frame);

    if (step.start) begin
      dru_frame_record f = new(frames_in);
      $display("[%0t] frame %0d taken at cycle %0d", $time, frames_in, cycle);
      if (input_holds(b, reg_run) && cycle - run_changed > 24) begin
        // the TUSER waits in the input buffer, with TREADY low, until RUN is set
        $display("[%0t] frame %0d waits for CTRL.RUN in the input buffer", $time, frames_in);
        held_frame  = f;
        held_count  = 1;
        held_grace  = 1;
      end
      if (cycle - settings_changed < 24) $display("[%0t] note: frame %0d started right after a settings write", $time, frames_in);
      f.k           = reg_k;
      f.shift_right = reg_shift_right;
      f.recip       = shadow_recip;
      f.mesh        = shadow_mesh;
      frames.push_back(f);
      open_frame = f;
      frames_in++;
      if (held_frame != f) frames_started++;
      if (first_take < 0) first_take = cycle;
    end else if (held_frame != null && !reg_run && cycle - run_changed > 24 && held_grace) begin
      held_grace = 0;
    end else if (held_frame != null && !reg_run && cycle - run_changed > 24) begin
      fail($sformatf("a beat was taken behind the TUSER of frame %0d, which waits for CTRL.RUN", held_frame.number));
    end

    if (step.write) begin
      open_frame.pixels[step.y * WIDTH + step.x] = b.data;
      if (step.x == 0) begin
        start_row(open_frame, step.y);
        open_frame.rows_started = step.y + 1;
      end
      if (step.row_done) open_frame.rows_in = step.y + 1;
      if (step.close_after) close_frame(open_frame);
    end
  endfunction

  function automatic void check_output_row(dru_frame_record f, int y);
    depth_t expected[WIDTH];
    int     misses, wrong = 0;
    longint latency, slack;

    if (!f.rows_available(y))
      fail($sformatf("frame %0d output row %0d left before input row %0d was complete", f.number, y, y + REACH));

    f.expected_row(y, expected, misses);
    exp_reach_miss += misses;
    row_misses[y]  = misses;
    row_first[y]   = row_first_output;
    row_last[y]    = cycle;

    for (int x = 0; x < WIDTH; x++) begin
      if (out_row[x] == expected[x]) continue;
      wrong++;
      if (mismatch_reports < 12) begin
        int u, v;
        mesh_source(f.mesh, x, y, u, v);
        mismatch_reports++;
        $display("[%0t] mismatch frame %0d (x %0d, y %0d): got %0d, expected %0d, source (%0d, %0d)",
                 $time, f.number, x, y, out_row[x], expected[x], u, v);
      end
    end
    if (wrong > 0) fail($sformatf("frame %0d output row %0d has %0d wrong pixels", f.number, y, wrong));

    latency = cycle - f.row_start[y];
    slack   = stall_count - f.row_stall[y];
    if (trace_rows > 0) begin
      trace_rows--;
      $display("[%0t] frame %0d row %0d: input began at cycle %0d, output ended at %0d, latency %0d, slack %0d",
               $time, f.number, y, f.row_start[y], cycle, latency, slack);
    end
    if (latency - slack > worst_latency) worst_latency = latency - slack;
    if (latency > LATENCY_LIMIT + slack)
      fail($sformatf("frame %0d output row %0d took %0d cycles, limit %0d", f.number, y, latency, LATENCY_LIMIT + slack));
  endfunction

  function automatic void note_output(logic [15:0] data, logic user, logic last);
    dru_frame_record f;
    last_progress = cycle;
    if (frames.size() == 0) begin
      fail("an output beat left with no frame in flight");
      return;
    end
    f = frames[0];
    if (user !== (out_x == 0 && out_y == 0)) fail($sformatf("m_axis_tuser %b at (%0d, %0d) of frame %0d", user, out_x, out_y, f.number));
    if (last !== (out_x == WIDTH - 1))     fail($sformatf("m_axis_tlast %b at (%0d, %0d) of frame %0d", last, out_x, out_y, f.number));
    out_row[out_x] = data;
    if (out_x == 0) row_first_output = cycle;
    out_x++;
    if (out_x < WIDTH) return;

    check_output_row(f, out_y);
    out_x = 0;
    out_y++;
    rows_out++;
    if (out_y < HEIGHT) return;

    out_y = 0;
    void'(frames.pop_front());
    frames_out++;
    exp_frame_count++;
    last_output = cycle;
  endfunction

  // Core clock edge: source, sink and checks

  always @(posedge core_clk) begin
    bit taken, moved;

    cycle++;
    if (!s_axis_tvalid || !m_axis_tready) stall_count++;
    if (m_axis_tready) ready_low_since = -1;
    else if (ready_low_since < 0) ready_low_since = cycle - 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > 400_000) begin
      fail("watchdog: no beat and no AXI transfer for 400000 cycles");
      finish_run();
    end

    // each kind of X is reported once
    if (outputs_defined) begin
      if (!x_seen[0] && $isunknown({s_axis_tready, m_axis_tvalid})) begin
        x_seen[0] = 1;
        fail("X on s_axis_tready or m_axis_tvalid after reset");
      end
      if (!x_seen[1] && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        x_seen[1] = 1;
        fail($sformatf("X on m_axis_tdata, m_axis_tuser or m_axis_tlast after reset (%h, %b, %b with TVALID %b)",
                       m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid));
      end
      if (!x_seen[2] && $isunknown(scan_out)) begin
        x_seen[2] = 1;
        fail("X on scan_out after reset");
      end
    end

    // reset and clear hold both streams
    if (!core_rst_n && cycle > 4 && cycle - core_reset_start > 4 && (s_axis_tready || m_axis_tvalid))
      fail("s_axis_tready or m_axis_tvalid high during a core reset");
    if (core_rst_n && cycle - core_release <= 256 && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after a core reset, before the shift buffer clear", cycle - core_release));

    // input
    taken = s_axis_tvalid && s_axis_tready;
    if (!core_in_reset) begin
      if (s_axis_tvalid && s_axis_tuser) note_tuser_seen();
      if (taken) note_input(beat_t'{data: s_axis_tdata, user: s_axis_tuser, last: s_axis_tlast});
    end
    if (taken && source.size() > 0) void'(source.pop_front());
    if (!s_axis_tvalid || taken) begin
      if (source.size() > 0 && !source_pause && !core_in_reset &&
          (source_valid_pct >= 100 || $urandom_range(99) < source_valid_pct)) begin
        source_offer = 1;
        source_beat  = source[0];
      end else begin
        source_offer = 0;
      end
    end
    if (!source_late) begin
      s_axis_tvalid <= source_offer;
      if (source_offer) {s_axis_tdata, s_axis_tuser, s_axis_tlast} <= {source_beat.data, source_beat.user, source_beat.last};
    end

    // output
    moved = m_axis_tvalid && m_axis_tready;
    if (out_stalled && !core_in_reset) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat moved");
      else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_stalled_beat) fail("m_axis data changed while the beat waited for TREADY");
    end
    out_stalled      = m_axis_tvalid && !m_axis_tready && !core_in_reset;
    out_stalled_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (moved && !core_in_reset) note_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    m_axis_tready <= !sink_block && (sink_ready_pct >= 100 || $urandom_range(99) < sink_ready_pct);
  end

  // With source_late set, the source changes its pins a quarter cycle before the rising edge, as a
  // slow path from the upstream register would. A beat only has to be stable at the edge that takes
  // it, so the input stage must not sample the port at any other time. The extra time step slows the
  // simulation by a quarter, so only the malformed rows of the malformed run use it.
  initial forever begin
    wait (source_late && (source.size() > 0 || s_axis_tvalid));
    @(negedge core_clk);
    #(period_ns / 4.0);
    s_axis_tvalid = source_offer;
    if (source_offer) {s_axis_tdata, s_axis_tuser, s_axis_tlast} = {source_beat.data, source_beat.user, source_beat.last};
  end

  // AXI4-Lite responses, only to transfers that were taken
  bit axil_write_address = 0;
  bit axil_write_data = 0;
  bit axil_read_open = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axil_write_address = 0;
      axil_write_data    = 0;
      axil_read_open     = 0;
    end else begin
      if (s_axil_bvalid && !(axil_write_address && axil_write_data)) fail("BVALID with no write awaiting its response");
      if (s_axil_rvalid && !axil_read_open) fail("RVALID with no read awaiting its data");
      if (s_axil_bvalid && s_axil_bready) {axil_write_address, axil_write_data} = 2'b00;
      if (s_axil_rvalid && s_axil_rready) axil_read_open = 0;
      if (s_axil_awvalid && s_axil_awready) axil_write_address = 1;
      if (s_axil_wvalid && s_axil_wready) axil_write_data = 1;
      if (s_axil_arvalid && s_axil_arready) axil_read_open = 1;
    end
  end

  always @(posedge axi_clk) begin
    if (trace_axi > 0) begin
      trace_axi--;
      $display("[%0t] axi aw %b/%b %03h w %b/%b %08h b %b/%b %0d ar %b/%b %03h r %b/%b %0d %08h", $time,
               s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata,
               s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_araddr,
               s_axil_rvalid, s_axil_rready, s_axil_rresp, s_axil_rdata);
    end
    if (outputs_defined && !x_seen[3] && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      x_seen[3] = 1;
      fail("X on an AXI4-Lite handshake output after reset");
    end
    if (outputs_defined && !x_seen[4] && $isunknown({s_axil_bresp, s_axil_rresp, s_axil_rdata})) begin
      x_seen[4] = 1;
      fail($sformatf("X on s_axil_bresp, s_axil_rresp or s_axil_rdata after reset (BVALID %b, RVALID %b)", s_axil_bvalid, s_axil_rvalid));
    end
  end

  // AXI4-Lite master

  int axil_ready_pct = 100;

  function automatic bit axil_ready_now();
    return axil_ready_pct >= 100 || $urandom_range(99) < axil_ready_pct;
  endfunction

  function automatic void apply_write(bit [11:0] addr, word_t data, bit [3:0] strb);
    word_t mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    case (addr)
      ADDR_CTRL: begin
        if (strb[0]) begin
          run_changed = cycle;
          if (reg_shift_right != data[1]) settings_changed = cycle;
          reg_run         = data[0];
          reg_shift_right = data[1];
          if (data[0]) release_held_frame();
        end
      end
      ADDR_STATUS:     if (strb[1]) exp_sticky &= ~data[12:8];
      ADDR_DISP_K: begin
        reg_k = (reg_k & ~mask[23:0]) | (data[23:0] & mask[23:0]);
        settings_changed = cycle;
      end
      ADDR_REACH_MISS: exp_reach_miss = 0;
      default: begin
        if (addr >= ADDR_RECIP && addr < ADDR_MESH)
          shadow_recip[(addr - ADDR_RECIP) >> 2] = (shadow_recip[(addr - ADDR_RECIP) >> 2] & ~mask) | (data & mask);
        else if (addr >= ADDR_MESH && addr < ADDR_MESH + 12'h400)
          shadow_mesh[(addr - ADDR_MESH) >> 2] = (shadow_mesh[(addr - ADDR_MESH) >> 2] & ~mask) | (data & mask);
      end
    endcase
  endfunction

  // Requests go to one driver process, so that each call site stays small
  bit          request_write = 0;
  bit [11:0]   request_addr = 0;
  word_t       request_data = 0;
  bit [3:0]    request_strb = 0;
  int          request_aw_delay = 0;
  int          request_w_delay = 0;
  int unsigned requests = 0;
  int unsigned responses = 0;
  word_t       response_data = 0;
  bit [1:0]    response_resp = 0;
  bit          response_aborted = 0;

  // aw_delay and w_delay hold back either valid by that many axi_clk cycles
  task automatic axil_write(input bit [11:0] addr, input word_t data, input bit [3:0] strb,
                            output bit [1:0] resp, output bit aborted,
                            input int aw_delay = 0, input int w_delay = 0);
    request_write    = 1;
    request_addr     = addr;
    request_data     = data;
    request_strb     = strb;
    request_aw_delay = aw_delay;
    request_w_delay  = w_delay;
    requests++;
    wait (responses == requests);
    resp    = response_resp;
    aborted = response_aborted;
  endtask

  task automatic axil_read(input bit [11:0] addr, output word_t data, output bit [1:0] resp, output bit aborted);
    request_write = 0;
    request_addr  = addr;
    requests++;
    wait (responses == requests);
    data    = response_data;
    resp    = response_resp;
    aborted = response_aborted;
  endtask

  // The driver samples at the axi_clk rising edge and drives at the next core_clk falling edge. Verilator
  // may commit a nonblocking assignment of a resumed process before the design's flops have sampled
  // that edge, so the bench never changes an AXI4-Lite input at a rising edge.
  task automatic drive_write();
    int unsigned generation = axi_generation;
    bit          aw_done = 0, w_done = 0;
    int          waited = 0;
    bit [11:0]   addr = request_addr;

    response_resp    = 2'b11;
    response_aborted = 0;
    // RUN may reach the core before the response reaches the bench
    if (addr == ADDR_CTRL) run_changed = cycle;
    if (core_clk) @(negedge core_clk);
    s_axil_awaddr  = addr;
    s_axil_wdata   = request_data;
    s_axil_wstrb   = request_strb;
    s_axil_awvalid = request_aw_delay == 0;
    s_axil_wvalid  = request_w_delay == 0;
    s_axil_bready  = axil_ready_now();

    forever begin
      @(posedge axi_clk);
      if (axi_generation != generation) begin
        response_aborted = 1;
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response_resp = s_axil_bresp;
        @(negedge core_clk);
        s_axil_bready = 0;
        break;
      end
      if (s_axil_awvalid && s_axil_awready) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1;
      waited++;
      @(negedge core_clk);
      if (axi_generation != generation) begin
        response_aborted = 1;
        return;
      end
      s_axil_awvalid = !aw_done && waited >= request_aw_delay;
      s_axil_wvalid  = !w_done && waited >= request_w_delay;
      s_axil_bready  = axil_ready_now();
      if (waited > 3000) begin
        fail($sformatf("AXI4-Lite write to 0x%03h got no response", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        response_aborted = 1;
        return;
      end
    end

    last_progress = cycle;
    if (response_resp == OKAY) apply_write(addr, request_data, request_strb);
  endtask

  task automatic drive_read();
    int unsigned generation = axi_generation;
    bit          ar_done = 0;
    int          waited = 0;
    bit [11:0]   addr = request_addr;

    response_data    = 0;
    response_resp    = 2'b11;
    response_aborted = 0;
    if (core_clk) @(negedge core_clk);
    s_axil_araddr  = addr;
    s_axil_arvalid = 1;
    s_axil_rready  = axil_ready_now();

    forever begin
      @(posedge axi_clk);
      if (axi_generation != generation) begin
        response_aborted = 1;
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        response_data = s_axil_rdata;
        response_resp = s_axil_rresp;
        @(negedge core_clk);
        s_axil_rready = 0;
        break;
      end
      if (s_axil_arvalid && s_axil_arready) ar_done = 1;
      waited++;
      @(negedge core_clk);
      if (axi_generation != generation) begin
        response_aborted = 1;
        return;
      end
      s_axil_arvalid = !ar_done;
      s_axil_rready  = axil_ready_now();
      if (waited > 3000) begin
        fail($sformatf("AXI4-Lite read of 0x%03h got no response", addr));
        s_axil_arvalid = 0;
        response_aborted = 1;
        return;
      end
    end
    last_progress = cycle;
  endtask

  initial forever begin
    wait (requests != responses);
    if (request_write) drive_write();
    else drive_read();
    responses++;
  end

  task automatic write_expect(input bit [11:0] addr, input word_t data, input bit [1:0] expected,
                              input bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit       aborted;
    axil_write(addr, data, strb, resp, aborted);
    if (!aborted && resp !== expected)
      fail($sformatf("write 0x%08h to 0x%03h (strobes %b): response %0d, expected %0d", data, addr, strb, resp, expected));
  endtask

  task automatic read_expect(input bit [11:0] addr, input word_t expected, input bit [1:0] expected_resp,
                             input word_t mask = '1);
    word_t    data;
    bit [1:0] resp;
    bit       aborted;
    axil_read(addr, data, resp, aborted);
    if (aborted) return;
    if (resp !== expected_resp)
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", addr, resp, expected_resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic reg_write(input bit [11:0] addr, input word_t data, input bit [3:0] strb = 4'hF);
    write_expect(addr, data, OKAY, strb);
  endtask

  task automatic set_ctrl(input bit run, input bit shift_right);
    reg_write(ADDR_CTRL, {30'd0, shift_right, run});
  endtask

  task automatic load_tables(const ref word_t recip[256], const ref word_t mesh[256]);
    for (int i = 0; i < 256; i++) write_expect(ADDR_RECIP + 12'(4 * i), recip[i], OKAY);
    for (int i = 0; i < 256; i++) write_expect(ADDR_MESH + 12'(4 * i), mesh[i], OKAY);
  endtask

  task automatic verify_tables();
    for (int i = 0; i < 256; i++) read_expect(ADDR_RECIP + 12'(4 * i), shadow_recip[i], OKAY);
    for (int i = 0; i < 256; i++) read_expect(ADDR_MESH + 12'(4 * i), shadow_mesh[i], OKAY);
  endtask

  // STATUS, REACH_MISS and FRAME_COUNT, read when nothing is in flight
  task automatic check_counters(input string where);
    word_t    data;
    bit [1:0] resp;
    bit       aborted;

    axil_read(ADDR_STATUS, data, resp, aborted);
    if (!aborted && (resp !== OKAY || data !== status_word(1, 0, exp_sticky)))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, data, status_word(1, 0, exp_sticky)));
    axil_read(ADDR_REACH_MISS, data, resp, aborted);
    if (!aborted && reach_exact && data !== word_t'(exp_reach_miss))
      fail($sformatf("%s: REACH_MISS %0d, expected %0d", where, data, exp_reach_miss));
    axil_read(ADDR_FRAME_COUNT, data, resp, aborted);
    if (!aborted && data !== word_t'(exp_frame_count))
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", where, data, exp_frame_count));
    $display("[%0t] %s: STATUS sticky %05b, REACH_MISS %0d, FRAME_COUNT %0d", $time, where, exp_sticky,
             exp_reach_miss, exp_frame_count);
  endtask

  task automatic check_busy();
    word_t    data;
    bit [1:0] resp;
    bit       aborted;
    axil_read(ADDR_STATUS, data, resp, aborted);
    if (!aborted && (resp !== OKAY || data[STATUS_IDLE] !== 1'b0))
      fail($sformatf("STATUS 0x%08h with a frame in flight, IDLE expected 0", data));
  endtask

  task automatic wait_idle(input string where);
    wait (frames.size() == held_count && source.size() == 0);
    repeat (40) @(posedge core_clk);
    @(posedge axi_clk);
    check_counters(where);
  endtask

  task automatic wait_rows_out(input int rows);
    wait (rows_out >= rows);
  endtask

  // Stream source

  function automatic void push_beat(depth_t data, bit user, bit last);
    source.push_back(beat_t'{data: data, user: user, last: last});
  endfunction

  function automatic void push_rows(const ref depth_t f[], input int first, input int count);
    for (int y = first; y < first + count && y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++) push_beat(f[y * WIDTH + x], x == 0 && y == 0, x == WIDTH - 1);
  endfunction

  function automatic void push_frame(const ref depth_t f[]);
    push_rows(f, 0, HEIGHT);
  endfunction

  // Resets

  // Wait for the core_clk falling edge in the first (phase 0) or second (phase 1) core cycle of an axi_clk cycle
  task automatic align_phase(input bit phase);
    do @(posedge core_clk); while (axi_clk !== !phase);
    @(negedge core_clk);
  endtask

  function automatic void core_abort();
    frames.delete();
    open_frame      = null;
    held_frame      = null;
    held_count      = 0;
    last_row_start  = -1;
    padding_end     = 0;
    padding_grace   = 0;
    held_grace      = 0;
    take_sticky();
    input_reset(in_state);
    source.delete();
    source_offer    = 0;
    s_axis_tvalid   = 0;
    out_x           = 0;
    out_y           = 0;
    out_stalled     = 0;
    exp_frame_count = 0;
    exp_reach_miss  = 0;
    core_in_reset   = 1;
    core_reset_start = cycle;
  endfunction

  function automatic void axi_abort();
    axi_generation++;
    axi_in_reset   = 1;
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
    if (reg_run) run_changed = cycle;
    reg_run         = 0;
    reg_shift_right = 0;
    reg_k           = 0;
    settings_changed = cycle;
    exp_sticky      = 0;
  endfunction

  // Resets of axi_cycles axi_clk cycles; the bench's own state is aborted as the pins fall
  // The pins fall between clock edges. The synchronizers act at their own clock's edge, so no
  // registered output may move before the next edge.
  task automatic reset_pulse(input bit core, input bit axi, input int axi_cycles, input bit phase);
    logic [19:0] stream_before;
    logic [1:0]  axil_before;

    align_phase(phase);
    stream_before = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    axil_before   = {s_axil_bvalid, s_axil_rvalid};
    if (core) begin
      core_rst_n = 0;
      core_abort();
    end
    if (axi) begin
      axi_rst_n = 0;
      axi_abort();
    end
    #(period_ns / 4.0);
    if (stream_before !== {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata})
      fail("a stream output moved between clock edges as a reset pin fell");
    if (axil_before !== {s_axil_bvalid, s_axil_rvalid})
      fail("BVALID or RVALID moved between clock edges as a reset pin fell");
    repeat (2 * axi_cycles) @(negedge core_clk);
    if (core) begin
      core_rst_n    = 1;
      core_release  = cycle;
      core_in_reset = 0;
    end
    if (axi) begin
      axi_rst_n    = 1;
      axi_in_reset = 0;
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 0;
    axi_rst_n  = 0;
    repeat (20) @(negedge core_clk);
    core_rst_n    = 1;
    axi_rst_n     = 1;
    core_release  = cycle;
    core_in_reset = 0;
    axi_in_reset  = 0;
    repeat (4) @(posedge core_clk);
    outputs_defined = 1;
    repeat (300) @(posedge core_clk);
    last_progress = cycle;
  endtask

  // Shared set-ups

  word_t recommended_recip[256];
  word_t identity[256];
  depth_t scene[];

  task automatic start_run(input bit [23:0] k, input bit shift_right, const ref word_t mesh[256]);
    load_tables(recommended_recip, mesh);
    reg_write(ADDR_DISP_K, 32'(k));
    repeat (30) @(posedge core_clk);
    set_ctrl(1, shift_right);
  endtask

  // The model alone: K = 0 and the identity mesh give back the input where it has no holes
  function automatic void check_model();
    depth_t in_frame[], out_frame[];
    int     misses, wrong = 0;
    bit [4:0] sticky;
    beat_t  beats[$];
    depth_t normalized[];
    int     count;

    scene_natural(in_frame, 99);
    run_frame(in_frame, 0, 0, recommended_recip, identity, out_frame, misses);
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 1; x < WIDTH - 1; x++) begin
        int n = y * WIDTH + x;
        if (in_frame[n - 1] != 0 && in_frame[n] != 0 && in_frame[n + 1] != 0 && out_frame[n] != in_frame[n]) wrong++;
        if (in_frame[n] == 0 && in_frame[n - 1] != 0 && in_frame[n + 1] != 0 &&
            out_frame[n] != (in_frame[n - 1] > in_frame[n + 1] ? in_frame[n - 1] : in_frame[n + 1])) wrong++;
      end
    if (wrong != 0 || misses != 0) fail($sformatf("model: identity check has %0d wrong pixels, %0d misses", wrong, misses));
    if (disparity(60000, 1500, recommended_recip) != 40) fail("model: K 60000 at 1500 mm is not 40 pixels");

    // a short row, a long row, a missing final TLAST and a TUSER that cuts the next frame
    for (int n = 0; n < 3; n++) beats.push_back(beat_t'{data: 16'd5, user: 0, last: n == 2});
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < (y == 1 ? 10 : y == 2 ? WIDTH + 3 : WIDTH); x++)
        beats.push_back(beat_t'{data: 16'(x + 1), user: x == 0 && y == 0,
                          last: (y == 1 && x == 9) || (y == 2 && x == WIDTH + 2) || (x == WIDTH - 1 && y != 2 && y != HEIGHT - 1)});
    beats.push_back(beat_t'{data: 16'd7, user: 1, last: 0});
    beats.push_back(beat_t'{data: 16'd8, user: 0, last: 1});
    beats.push_back(beat_t'{data: 16'd9, user: 1, last: 0});
    count = normalize_beats(beats, normalized, sticky);
    if (count != 3 || sticky != 5'b10111 || normalized[WIDTH + 9] != 10 || normalized[WIDTH + 10] != 0 ||
        normalized[3 * WIDTH] != 1 || normalized[PIXELS] != 7 || normalized[PIXELS + 1] != 8 ||
        normalized[2 * PIXELS] != 9)
      fail($sformatf("model: input normalization gave %0d frames, sticky %05b", count, sticky));
    $display("[%0t] model check done", $time);
  endfunction

  // Runs

  task automatic run_workload();
    word_t  mesh[256];
    real    microseconds, rate;

    check_model();
    mesh_gentle(mesh, 11);
    start_run(60000, 0, mesh);
    scene_natural(scene, 1);
    push_frame(scene);
    wait_rows_out(20);
    check_busy();
    wait_idle("workload");
    microseconds = real'(last_output - first_take) * period_ns / 1000.0;
    rate = real'(PIXELS) / microseconds;
    $display("[%0t] frame took %0d cycles from the first input pixel to the last output pixel", $time, last_output - first_take);
    $display("[%0t] worst output row latency less slack: %0d cycles (limit %0d)", $time, worst_latency, LATENCY_LIMIT);
    $display("FIGURE mpix_per_s %.3f", rate);
    if (rate < 131.5) fail($sformatf("%.3f Mpix/s is below 131.5", rate));
  endtask

  // Back-to-back frames that collide in the shift buffer; K and SHIFT_RIGHT change while the frame
  // before runs
  task automatic run_frames();
    word_t     mesh[256];
    int        count = 2;
    bit [23:0] ks[4] = '{60000, 24000, 90000, 30000};

    void'($value$plusargs("frames=%d", count));
    mesh_gentle(mesh, 12);
    start_run(ks[0], 0, mesh);
    for (int n = 0; n < count; n++) begin
      scene_collisions(scene, ks[n % 4], n % 2, recommended_recip, 20 + n);
      push_frame(scene);
    end
    for (int n = 1; n < count; n++) begin
      wait (frames_in >= n);
      repeat (2000) @(posedge core_clk);
      reg_write(ADDR_DISP_K, 32'(ks[n % 4]));
      set_ctrl(1, n % 2);
    end

    // the last frame is cut by a core reset once 24 of its rows are out, to save time
    wait (frames_out == count - 1);
    repeat (100) @(posedge core_clk);
    check_busy();
    read_expect(ADDR_FRAME_COUNT, count - 1, OKAY);
    wait_rows_out(rows_out + 24);
    reset_pulse(1, 0, 4, 1);
    repeat (300) @(posedge core_clk);
    wait_idle("frames");
    $display("[%0t] worst output row latency less slack: %0d cycles (limit %0d)", $time, worst_latency, LATENCY_LIMIT);
  endtask

  // Rows 0 to 383 collide in the shift buffer and see an identity mesh, rows 384 to 767 hold holes and
  // see a mesh that reaches too far. Samples shift right, so a later sample on a column is the farther
  // one and must lose against a write that has not reached the macro yet. From row 384 on, TVALID and
  // TREADY drop at random, with long stalls on either side. The last pixel has no TLAST and the next
  // frame's TUSER follows at once; that frame is cut by a core reset after a few rows.
  task automatic run_collisions();
    word_t    mesh[256];
    depth_t   holes[];
    longint   cleared_from, cleared_to;
    longint   least = 0, most = 0;
    word_t    count;
    bit [1:0] resp;
    bit       aborted;

    mesh_reach(mesh, 7, 41);
    start_run(30000, 1, mesh);
    scene_collisions(scene, 30000, 1, recommended_recip, 31);
    scene_holes(holes, 30000, recommended_recip, 42);
    for (int n = HEIGHT / 2 * WIDTH; n < PIXELS; n++) scene[n] = holes[n];
    push_frame(scene);
    source[source.size() - 1].last = 0;
    scene_natural(scene, 43);
    push_rows(scene, 0, 10);

    fork
      begin
        wait (open_frame != null && open_frame.rows_in >= HEIGHT / 2);
        source_valid_pct = 85;
        sink_ready_pct   = 85;
        for (int n = 0; n < 4; n++) begin
          repeat (30000) @(posedge core_clk);
          sink_block = 1;
          repeat (3000 + 1000 * n) @(posedge core_clk);
          sink_block = 0;
          repeat (20000) @(posedge core_clk);
          source_pause = 1;
          repeat (2500) @(posedge core_clk);
          source_pause = 0;
        end
      end
      begin
        // REACH_MISS cleared in mid-frame keeps only the misses after the clear
        wait_rows_out(520);
        reach_exact  = 0;
        cleared_from = cycle;
        reg_write(ADDR_REACH_MISS, 32'd1);
        cleared_to = cycle;
        wait (frames_out >= 1);
        repeat (100) @(posedge core_clk);
        for (int y = 0; y < HEIGHT; y++) begin
          if (row_first[y] > cleared_to + 2 * WIDTH) least += row_misses[y];
          if (row_last[y] > cleared_from) most += row_misses[y];
        end
        axil_read(ADDR_REACH_MISS, count, resp, aborted);
        $display("[%0t] REACH_MISS %0d after a clear in mid-frame, expected %0d to %0d", $time, count, least, most);
        if (count < least || count > most)
          fail($sformatf("REACH_MISS %0d after a clear in mid-frame, expected %0d to %0d", count, least, most));
        if (least == 0) fail("no REACH_MISS after the clear");
        read_expect(ADDR_FRAME_COUNT, 1, OKAY);
        read_expect(ADDR_STATUS, status_word(0, 0, exp_sticky), OKAY, 32'h1F03);
        wait_rows_out(rows_out + 4);
      end
    join
    reset_pulse(1, 0, 4, 0);
    reach_exact = 1;
    repeat (300) @(posedge core_clk);
    wait_idle("collisions");
  endtask

  // Every malformed-input case of the interface but EXTRA_ROWS, which the tables run covers, and a
  // missing final TLAST before a TUSER, which the collisions run covers
  task automatic run_malformed();
    word_t mesh[256];
    mesh_gentle(mesh, 61);
    start_run(60000, 0, mesh);
    source_late = 1;
    fork
      begin
        wait (open_frame != null && open_frame.rows_in > 12);
        source_late = 0;
        wait (open_frame == null || open_frame.rows_in > 690);
        source_late = 1;
      end
    join_none

    // beats after the reset and before any TUSER
    for (int n = 0; n < 50; n++) push_beat(depth_t'(1000 + n), 0, n % 16 == 15);
    wait_idle("dropped after reset");
    reg_write(ADDR_STATUS, 32'(1) << STATUS_DROPPED);
    check_counters("DROPPED cleared");

    // frame 1: short and long rows, cut in row 700 by the TUSER of frame 2, which waits while RUN is 0
    scene_natural(scene, 62);
    for (int y = 0; y <= 700; y++) begin
      int cols = y == 3 ? 500 : y == 4 ? 1 : y == 9 ? WIDTH - 1 : y == 700 ? 300 : WIDTH;
      int extra = y == 5 ? 36 : y == 6 ? 1 : y == 10 ? 3 : 0;
      for (int x = 0; x < cols; x++)
        push_beat(scene[y * WIDTH + x], x == 0 && y == 0, x == cols - 1 && extra == 0 && y != 700);
      for (int e = 0; e < extra; e++) push_beat(depth_t'(300 + e), 0, e == extra - 1);
    end
    wait (frames_in >= 1);
    set_ctrl(0, 0);

    // frame 2 has a one-pixel row
    scene_natural(scene, 63);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < (y == 2 ? 1 : WIDTH); x++) push_beat(scene[y * WIDTH + x], x == 0 && y == 0, x == WIDTH - 1 || y == 2);
    wait (frames.size() == held_count && source.size() < 8 * WIDTH);
    repeat (2000) @(posedge core_clk);
    if (frames_in - held_count != 1) fail("frame 2 started while CTRL.RUN was 0");
    check_counters("frame 1 cut short, frame 2 waiting");
    write_expect(ADDR_MESH + 12'(4 * 230), 32'h1234_5678, OKAY);
    read_expect(ADDR_MESH + 12'(4 * 230), 32'h1234_5678, OKAY);
    reg_write(ADDR_STATUS, 32'(1) << STATUS_SHORT_ROW);
    check_counters("SHORT_ROW cleared");
    set_ctrl(1, 0);

    wait (frames_out >= 1);
    wait_rows_out(rows_out + 4);
    repeat (100) @(posedge core_clk);
    check_busy();
    reset_pulse(1, 0, 4, 0);

    // beats without TUSER after the core reset
    repeat (300) @(posedge core_clk);
    for (int n = 0; n < 20; n++) push_beat(depth_t'(n), 0, n == 10);
    wait_idle("malformed");
  endtask

  // Register file and table access with and without a frame in flight, AXI resets alone in mid-frame
  // and in every cycle of a transfer, and both resets together
  task automatic run_tables();
    word_t    mesh[256], other[256];
    word_t    data;
    bit [1:0] resp;
    bit       aborted;
    int       transfer;
    longint   began;

    // registers, with BREADY and RREADY dropping at random
    axil_ready_pct = 60;
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DISP_K, 0, OKAY);
    read_expect(ADDR_STATUS, status_word(1, 0, 0), OKAY);
    read_expect(ADDR_REACH_MISS, 0, OKAY);
    read_expect(ADDR_FRAME_COUNT, 0, OKAY);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CTRL, 32'h2, OKAY);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_DISP_K, 32'hFFFF_FFFF);
    read_expect(ADDR_DISP_K, 32'h00FF_FFFF, OKAY);
    reg_write(ADDR_DISP_K, 32'h1234_5678, 4'b0101);
    read_expect(ADDR_DISP_K, 32'h0034_FF78, OKAY);
    reg_write(ADDR_DISP_K, 32'h0000_0000, 4'b0000);
    read_expect(ADDR_DISP_K, 32'h0034_FF78, OKAY);
    reg_write(ADDR_DISP_K, 32'h0000_EA60, 4'b0110);
    read_expect(ADDR_DISP_K, 32'h0000_EA78, OKAY);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, status_word(1, 0, 0), OKAY);
    axil_write(ADDR_FRAME_COUNT, 32'h55, 4'hF, resp, aborted);
    read_expect(ADDR_FRAME_COUNT, 0, OKAY);
    for (int n = 0; n < 7; n++) begin
      bit [11:0] unmapped[7] = '{12'h014, 12'h018, 12'h0FC, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
      read_expect(unmapped[n], 0, SLVERR);
      write_expect(unmapped[n], 32'hFFFF_FFFF, SLVERR);
    end
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DISP_K, 32'h0000_EA78, OKAY);

    // accesses that start in either core cycle of an axi_clk cycle
    for (int n = 0; n < 4; n++) begin
      align_phase(n % 2);
      reg_write(ADDR_DISP_K, 32'(1000 + n));
      align_phase(n / 2);
      read_expect(ADDR_DISP_K, 32'(1000 + n), OKAY);
    end

    // tables while stopped and idle, with partial strobes on both
    mesh_gentle(mesh, 71);
    mesh_gentle(other, 72);
    load_tables(recommended_recip, mesh);
    for (int i = 221; i < 256; i++) write_expect(ADDR_MESH + 12'(4 * i), 32'hA5A5_0000 | 32'(i), OKAY);
    for (int n = 0; n < 16; n++) begin
      bit [3:0] strb = 4'(n);
      int       r = 16 + 13 * n, m = 5 + 13 * n;
      write_expect(ADDR_RECIP + 12'(4 * r), recommended_recip[r] ^ 32'h0003_00FF, OKAY, strb);
      write_expect(ADDR_MESH + 12'(4 * m), other[m], OKAY, strb);
    end
    verify_tables();
    axil_ready_pct = 100;

    // refused while RUN is 1, even with nothing in flight
    reg_write(ADDR_DISP_K, 32'd60000);
    set_ctrl(1, 0);
    repeat (20) @(posedge core_clk);
    write_expect(ADDR_MESH, 32'h0, SLVERR);
    read_expect(ADDR_MESH, 0, SLVERR);
    read_expect(ADDR_RECIP + 12'h10, 0, SLVERR);

    // Frame 1 runs on partial table words. Its last pixel has no TLAST, so beats up to the next TLAST
    // are dropped as a long row and those after it as extra rows, and the TUSER of frame 2 then waits.
    scene_natural(scene, 73);
    push_frame(scene);
    source[source.size() - 1].last = 0;
    for (int n = 0; n < 600; n++) push_beat(depth_t'(n + 1), 0, n == 99 || n == 450);
    scene_natural(scene, 74);
    push_rows(scene, 0, 12);

    // refused while running, and while stopped with the frame in flight
    wait_rows_out(10);
    check_busy();
    write_expect(ADDR_RECIP + 12'(4 * 100), 32'h0, SLVERR);
    read_expect(ADDR_RECIP + 12'(4 * 100), 0, SLVERR);
    write_expect(ADDR_MESH + 12'(4 * 20), 32'h0, SLVERR);
    read_expect(ADDR_MESH + 12'(4 * 20), 0, SLVERR);
    set_ctrl(0, 0);
    wait_rows_out(20);
    write_expect(ADDR_RECIP + 12'(4 * 101), 32'h0, SLVERR);
    read_expect(ADDR_MESH + 12'(4 * 21), 0, SLVERR);
    check_busy();

    // AXI resets alone in mid-frame: the frame goes on with its own settings and RUN stays 0
    set_ctrl(1, 0);
    wait_rows_out(30);
    reset_pulse(0, 1, 4, 0);
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DISP_K, 0, OKAY);
    check_busy();
    write_expect(ADDR_MESH + 12'(4 * 22), 32'h0, SLVERR);
    wait_rows_out(40);
    reset_pulse(0, 1, 4, 1);
    reg_write(ADDR_DISP_K, 32'd1234);
    read_expect(ADDR_DISP_K, 32'd1234, OKAY);

    // a register write cut in each of its cycles
    began = cycle;
    reg_write(ADDR_DISP_K, 32'd4321);
    transfer = int'((cycle - began) / 2) + 2;
    for (int n = 0; n <= transfer; n++) begin
      fork
        axil_write(ADDR_DISP_K, 32'd777, 4'hF, resp, aborted);
        begin
          repeat (n) @(posedge axi_clk);
          reset_pulse(0, 1, 4, n % 2);
        end
      join
      read_expect(ADDR_DISP_K, 0, OKAY);
      read_expect(ADDR_STATUS, 0, OKAY, 32'h1F03);
      wait_rows_out(rows_out + 1);
    end

    // across the stop: once frame 1 has left, frame 2 waits and the tables are open
    wait (frames.size() == held_count && source.size() < 12 * WIDTH);
    repeat (200) @(posedge core_clk);
    if (frames_in - held_count != 1) fail("a frame started after an AXI reset without RUN");
    axil_read(ADDR_FRAME_COUNT, data, resp, aborted);
    if (data !== word_t'(exp_frame_count) && data !== 0)
      fail($sformatf("FRAME_COUNT %0d after AXI resets, expected %0d (or 0)", data, exp_frame_count));
    exp_frame_count = data;
    axil_read(ADDR_REACH_MISS, data, resp, aborted);
    if (data !== word_t'(exp_reach_miss) && data !== 0)
      fail($sformatf("REACH_MISS %0d after AXI resets, expected %0d (or 0)", data, exp_reach_miss));
    exp_reach_miss = data;
    check_counters("frame 1 done, frame 2 waiting");
    write_expect(ADDR_RECIP + 12'(4 * 101), recommended_recip[101], OKAY);
    verify_tables();

    // a table write cut by an AXI reset in each of its cycles completes in the core or not at all
    began = cycle;
    write_expect(ADDR_MESH + 12'(4 * 250), 32'h0, OKAY);
    transfer = int'((cycle - began) / 2) + 2;
    for (int n = 0; n <= transfer; n++) begin
      bit [11:0] addr = n % 2 ? ADDR_RECIP + 12'(4 * 200) : ADDR_MESH + 12'(4 * 250);
      word_t     old_word = n % 2 ? shadow_recip[200] : shadow_mesh[250];
      word_t     new_word = old_word ^ 32'h0000_0101;
      fork
        axil_write(addr, new_word, 4'hF, resp, aborted);
        begin
          repeat (n) @(posedge axi_clk);
          reset_pulse(0, 1, 4, n % 2);
        end
      join
      read_expect(ADDR_CTRL, 0, OKAY);
      axil_read(addr, data, resp, aborted);
      if (resp !== OKAY || (data !== old_word && data !== new_word))
        fail($sformatf("a table write cut by an AXI reset left 0x%08h, response %0d (old 0x%08h, new 0x%08h)",
                       data, resp, old_word, new_word));
      write_expect(addr, old_word, OKAY);
      read_expect(addr, old_word, OKAY);
    end

    // both resets together in mid-frame, at both phases, each followed by a frame
    for (int n = 0; n < 2; n++) begin
      int frames_before = frames_started;
      reg_write(ADDR_DISP_K, 32'd50000);
      set_ctrl(1, n);
      // the frame comes once the settings stand, since a write that lands
      // within a few cycles of a frame's start may or may not apply to it
      if (n == 1) begin
        repeat (32) @(posedge core_clk);
        scene_natural(scene, 75);
        push_rows(scene, 0, 12);
      end
      wait (frames_started > frames_before);
      wait_rows_out(rows_out + 3);
      fork
        reset_pulse(1, 1, 4, n);
        begin
          wait (!axi_rst_n);
          wait (axi_rst_n);
          read_expect(ADDR_CTRL, 0, OKAY);
        end
      join
      repeat (300) @(posedge core_clk);
      check_counters("both resets");
      frames_before = frames_started;
      reg_write(ADDR_DISP_K, 32'd40000);
      set_ctrl(1, 0);
      scene_sparse(scene, 76 + n);
      push_rows(scene, 0, 12);
      wait (frames_started > frames_before);
      wait_rows_out(rows_out + 4);
      set_ctrl(0, 0);
      reset_pulse(1, 0, 4, n);
      repeat (300) @(posedge core_clk);
    end
    reg_write(ADDR_DISP_K, 32'd60000);

    // An access right behind a short burst of RUN, or right behind the write that clears RUN while a
    // TUSER arrives, must not meet the first read of the frame
    for (int n = 0; n < 16; n++) begin
      int        frames_before = frames_in;
      bit [11:0] addr = n % 2 ? ADDR_MESH : ADDR_RECIP + 12'(4 * FIRST_INDEX);
      word_t     old_word = n % 2 ? shadow_mesh[0] : shadow_recip[FIRST_INDEX];
      bit [1:0]  resp, status_resp;
      bit        aborted;
      bit        started;
      word_t     status;

      scene_sparse(scene, 80 + n);
      scene[0] = FIRST_DEPTH;
      if (n < 4) begin
        push_rows(scene, 0, 12);
        repeat (20) @(posedge core_clk);
        set_ctrl(1, 0);
        repeat (n) @(posedge axi_clk);
        set_ctrl(0, 0);
      end else begin
        set_ctrl(1, 0);
        source_pause = 1;
        push_rows(scene, 0, 12);
        repeat (20) @(posedge core_clk);
        fork
          set_ctrl(0, 0);
          begin
            repeat (n - 4) @(posedge core_clk);
            source_pause = 0;
          end
        join
      end
      axil_write(addr, old_word ^ (n % 2 ? 32'h0040_0100 : 32'h0000_8000), 4'hF, resp, aborted);
      repeat (40) @(posedge core_clk);
      axil_read(ADDR_STATUS, status, status_resp, aborted);
      started = !status[STATUS_IDLE];
      $display("[%0t] RUN race %0d: frame %s, table write response %0d", $time, n, started ? "started" : "waiting", resp);
      if (started && resp !== SLVERR)
        fail($sformatf("a table write right after RUN fell got response %0d while frame %0d had started", resp, frames_before));
      if (!started && resp !== OKAY)
        fail($sformatf("a table write with RUN 0 and nothing in flight got response %0d", resp));
      if (!started) begin
        // the frame starts later, on the new word
        if (frames.size() > 0) begin
          held_frame = frames[frames.size() - 1];
          held_count = 1;
        end
        set_ctrl(1, 0);
      end
      wait (frames_in > frames_before);
      wait_rows_out(rows_out + 3);
      set_ctrl(0, 0);
      reset_pulse(1, 0, 4, n % 2);
      repeat (300) @(posedge core_clk);
      write_expect(addr, old_word, OKAY);
    end
    verify_tables();
    wait_idle("tables");
  endtask

  // Core resets in mid-frame, at both phases and in every cycle of a table transfer
  task automatic run_core_reset();
    word_t    mesh[256];
    word_t    data;
    bit [1:0] resp;
    bit       aborted;
    int       transfer;
    longint   began;

    start_run(20000, 0, identity);

    // a long reset: CORE_RESET reads 1 and tables are refused
    fork
      reset_pulse(1, 0, 40, 0);
      begin
        repeat (12) @(posedge axi_clk);
        read_expect(ADDR_STATUS, 32'h2, OKAY, 32'h2);
        set_ctrl(0, 0);
        write_expect(ADDR_MESH + 12'(4 * 240), 32'hDEAD_BEEF, SLVERR);
        read_expect(ADDR_MESH + 12'(4 * 240), 0, SLVERR);
      end
    join
    repeat (300) @(posedge core_clk);
    read_expect(ADDR_STATUS, status_word(1, 0, exp_sticky), OKAY);
    read_expect(ADDR_MESH + 12'(4 * 240), shadow_mesh[240], OKAY);
    set_ctrl(1, 0);

    // mid-frame and mid-traffic at both phases, each followed by an access in its first cycle and a frame
    for (int n = 0; n < 6; n++) begin
      int frames_before = frames_in;
      scene_dense_near(scene, 100 + n);
      push_rows(scene, 0, 40);
      wait (frames_in > frames_before);
      wait_rows_out(rows_out + 2 + n);
      repeat ($urandom_range(1023)) @(posedge core_clk);
      fork
        reset_pulse(1, 0, 4, n % 2);
        begin
          wait (!core_rst_n);
          wait (core_rst_n);
          read_expect(ADDR_CTRL, 32'h1, OKAY);
        end
      join
      read_expect(ADDR_FRAME_COUNT, 0, OKAY);
      read_expect(ADDR_REACH_MISS, 0, OKAY);

      // rows 0 and 1 of the next frame must hold nothing of the aborted one
      frames_before = frames_in;
      scene_sparse(scene, 110 + n);
      push_rows(scene, 0, 12);
      wait (frames_in > frames_before);
      wait_rows_out(rows_out + 4);
      reset_pulse(1, 0, 4, !(n % 2));
    end

    // in every cycle of a table write and of a table read
    set_ctrl(0, 0);
    repeat (300) @(posedge core_clk);
    began = cycle;
    write_expect(ADDR_MESH + 12'(4 * 250), 32'h0, OKAY);
    transfer = int'((cycle - began) / 2) + 2;
    $display("[%0t] a table write takes about %0d axi_clk cycles", $time, transfer);
    for (int n = 0; n <= transfer; n++) begin
      int        word = n % 2 ? 7 : 250;
      bit [11:0] addr = ADDR_MESH + 12'(4 * word);
      word_t     old_word = shadow_mesh[word];
      word_t     new_word = old_word ^ 32'h0010_0010;
      bit [1:0]  write_resp;
      int        frames_before;

      fork
        axil_write(addr, new_word, 4'hF, write_resp, aborted);
        begin
          repeat (n) @(posedge axi_clk);
          reset_pulse(1, 0, 4, n % 2);
        end
      join
      read_expect(ADDR_CTRL, 0, OKAY);
      repeat (300) @(posedge core_clk);
      axil_read(addr, data, resp, aborted);
      if (write_resp !== OKAY && write_resp !== SLVERR)
        fail($sformatf("a table write cut by a core reset got response %0d", write_resp));
      if (resp !== OKAY || (data !== old_word && data !== new_word) || (write_resp === OKAY && data !== new_word))
        fail($sformatf("a table write cut by a core reset (response %0d) left 0x%08h, old 0x%08h, new 0x%08h",
                       write_resp, data, old_word, new_word));
      write_expect(addr, new_word, OKAY);
      read_expect(addr, new_word, OKAY);

      fork
        axil_read(addr, data, resp, aborted);
        begin
          repeat (n) @(posedge axi_clk);
          reset_pulse(1, 0, 4, !(n % 2));
        end
      join
      if (resp === OKAY && data !== new_word) fail($sformatf("a table read cut by a core reset gave 0x%08h", data));
      if (resp !== OKAY && resp !== SLVERR) fail($sformatf("a table read cut by a core reset got response %0d", resp));
      repeat (300) @(posedge core_clk);
      write_expect(addr, old_word, OKAY);

      // and a frame after it
      frames_before = frames_in;
      set_ctrl(1, 0);
      scene_sparse(scene, 120 + n);
      push_rows(scene, 0, 10);
      wait (frames_in > frames_before);
      wait_rows_out(rows_out + 2);
      set_ctrl(0, 0);
      reset_pulse(1, 0, 4, n % 2);
      repeat (300) @(posedge core_clk);
    end

    wait_idle("core_reset");
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("trace_axi=%d", trace_axi));
    void'($value$plusargs("trace_rows=%d", trace_rows));
    input_reset(in_state);
    recommended_recip_table(recommended_recip);
    identity_mesh(identity);
    for (int i = 0; i < 256; i++) begin
      shadow_recip[i] = 0;
      shadow_mesh[i]  = 0;
    end
    $display("[%0t] run %s at %.3f ns", $time, test_name, period_ns);

    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "frames":       run_frames();
      "collisions":   run_collisions();
      "malformed":    run_malformed();
      "tables":       run_tables();
      "core_reset":   run_core_reset();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    $display("[%0t] %0d frames in, %0d frames out, %0d cycles", $time, frames_in, frames_out, cycle);
    finish_run();
  end

endmodule
