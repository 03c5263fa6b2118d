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

  // The sustained rate that the specification asks for at its 7.518 ns clock, as a number of core cycles
  // for one frame, so that it holds at every period
  localparam real SPEC_PERIOD_NS = 7.518;
  localparam real SPEC_MPIX_PER_S = 131.5;
  localparam real RATE_CYCLES_LIMIT = real'(PIXELS) * 1000.0 / (SPEC_MPIX_PER_S * SPEC_PERIOD_NS);

  // Periods that the bench runs at
  localparam real PERIOD_MIN_NS = 4.0;
  localparam real PERIOD_MAX_NS = 50.0;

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

  // core_clk runs at the period of +period_ns, which sign-off adds from the design description's first
  // clock, and axi_clk at twice it, in phase. Every delay of the bench is a fraction of that period.
  //
  // A delay computed at run time makes the simulator evaluate all of the design's flops in its active
  // region, which costs about a quarter of the run time. A build with BENCH_PERIOD_NS defined (the design
  // description's bench defines) therefore makes every delay a constant of that period, and a run whose
  // +period_ns differs from it fails. A build without it takes the period from +period_ns at run time.
  // Either way a run without +period_ns, or with a period outside 4 to 50 ns, fails.
`ifdef BENCH_PERIOD_NS
  localparam real PERIOD_NS = `BENCH_PERIOD_NS;
  localparam bit  PERIOD_BUILT_IN = 1;
`else
  real            PERIOD_NS = 0.0;
  localparam bit  PERIOD_BUILT_IN = 0;
`endif
  real   period_asked = 0.0;
  string period_problem = "";

  function automatic string period_check();
    if (!$value$plusargs("period_ns=%f", period_asked))
      return "no +period_ns: the bench takes core_clk's period from it";
    if (period_asked < PERIOD_MIN_NS || period_asked > PERIOD_MAX_NS)
      return $sformatf("+period_ns=%.4f is outside the bench's range of %.1f to %.1f ns", period_asked,
                       PERIOD_MIN_NS, PERIOD_MAX_NS);
    if (PERIOD_BUILT_IN && (period_asked < PERIOD_NS - 0.0005 || period_asked > PERIOD_NS + 0.0005))
      return $sformatf("+period_ns=%.4f differs from the %.4f ns that the bench was built for (BENCH_PERIOD_NS)",
                       period_asked, PERIOD_NS);
    return "";
  endfunction

  function automatic string take_period();
    string problem = period_check();
`ifndef BENCH_PERIOD_NS
    if (problem == "") PERIOD_NS = period_asked;
`endif
    return problem;
  endfunction

  // No clock runs on a period that fails the check; the main process then ends the run.
  initial begin
    if (take_period() == "") forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1;
      axi_clk  = ~axi_clk;
      #(PERIOD_NS / 2.0);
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

  // register shadows, as the last accepted writes left them
  bit          reg_run = 0;
  bit          reg_shift_right = 0;
  bit [23:0]   reg_k = 0;
  longint      run_changed = 0;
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
  int          source_blank_max = 0;      // line blanking: up to this many idle cycles after each TLAST
  int          source_blank = 0;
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
  dru_frame_record waiting_start;         // the frame whose TUSER beat was taken last, until it has surely started
  longint      waiting_since = 0;
  bit          waiting_low = 0;           // TREADY seen low since that beat was taken
  dru_frame_record waiting_row_frame;     // a row whose first beat was taken behind the padding of a short row
  int          waiting_row = 0;
  longint      waiting_row_since = 0;
  bit          waiting_row_low = 0;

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

  // Settings history. Version n of the settings that a frame latches may stand in the core from cycle
  // version_may[n], when its write was taken at the port, and stands from version_sure[n], when its
  // response came; an AXI reset gives a version of its own. A frame may take version n if that version
  // may stand at some cycle of the frame's start window and the next one is not yet sure there. The
  // interface specification leaves the outcome free within four core cycles of a frame's start.
  localparam int   SETTINGS_FREE_CYCLES = 4;
  localparam int   SETTINGS_WINDOW_CYCLES = 16;  // widest start window in which several settings are judged
  localparam int   AXI_RESET_CYCLES = 8;      // from a reset pin's fall until the registers are surely cleared
  frame_settings_t versions[$];
  longint          version_may[$];
  longint          version_sure[$];
  bit              version_run[$];            // CTRL.RUN as the version leaves it

  // the write that the driver is carrying out, once the port has taken its address and data
  bit          write_in_core = 0;
  bit [11:0]   write_in_core_addr = 0;
  word_t       write_in_core_data = 0;
  bit [3:0]    write_in_core_strb = 0;
  longint      write_taken = 0;

  function automatic frame_settings_t settings_now();
    return frame_settings_t'{k: reg_k, shift_right: reg_shift_right};
  endfunction

  function automatic void note_settings(longint may, longint sure);
    versions.push_back(settings_now());
    version_run.push_back(reg_run);
    version_may.push_back(may);
    version_sure.push_back(sure);
  endfunction

  // The frame's choices: every version that may stand within its start window, widened by the free
  // cycles, and the tables as they stand, since no table write is taken from the start of a frame
  // until its last output row. Done at its first output row, when the window is known.
  function automatic void resolve_settings(dru_frame_record f);
    longint from, to, latest;
    if (f.choices.size() > 0) return;
    latest = f.start_latest >= 0 ? f.start_latest : cycle;
    from   = f.start_earliest - SETTINGS_FREE_CYCLES;
    to     = latest + SETTINGS_FREE_CYCLES;

    // A frame starts only while RUN stands at 1, so it latches a version with RUN at 1: a frame held
    // with RUN at 0 takes the values of the write that sets RUN, and those written with it.
    for (int n = 0; n < versions.size(); n++) begin
      bit known = 0;
      if (!version_run[n] || version_may[n] > to || (n + 1 < versions.size() && version_sure[n + 1] < from)) continue;
      foreach (f.choices[c]) if (f.choices[c].s == versions[n]) known = 1;
      if (!known) begin
        dru_frame_choice choice = new(versions[n]);
        f.choices.push_back(choice);
      end
    end
    if (f.choices.size() == 0) begin
      fail($sformatf("frame %0d started between cycles %0d and %0d, when CTRL.RUN stood at 0", f.number,
                     f.start_earliest, latest));
      begin
        dru_frame_choice choice = new(settings_now());
        f.choices.push_back(choice);
      end
    end
    f.recip = shadow_recip;
    f.mesh  = shadow_mesh;
    f.allowed = f.choices.size();
    if (f.choices.size() > 1)
      $display("[%0t] frame %0d started between cycles %0d and %0d, with a settings write that close: %0d settings allowed",
               $time, f.number, f.start_earliest, latest, f.choices.size());

    // Where the ports leave the start open for longer, a write within that time cannot be judged, so the
    // run fails rather than accept any value.
    if (f.choices.size() > 1 && latest - f.start_earliest > SETTINGS_WINDOW_CYCLES)
      fail($sformatf("frame %0d: a settings write landed in a start window of %0d cycles, which the ports do not narrow",
                     f.number, latest - f.start_earliest));
  endfunction

  // Model bookkeeping

  function automatic void take_sticky();
    exp_sticky |= in_state.sticky;
    in_state.sticky = 0;
  endfunction

  // A row starts in the core no earlier than a row time after the row before. Padded rows have no beat
  // of their own and a beat may wait in the input buffer, so a row starts at the later of its first
  // beat and that bound. Its allowance counts the cycles after this one.
  function automatic void start_row(dru_frame_record f, int y);
    longint start = cycle;
    if (last_row_start >= 0 && last_row_start + WIDTH > start) start = last_row_start + WIDTH;
    f.row_start[y] = start;
    f.row_stall[y] = stall_count;
    last_row_start = start;
  endfunction

  // A row whose first beat waited in the input buffer starts no earlier than the cycle before TREADY
  // rose again, where that is later than its bound, and its allowance counts from then.
  function automatic void start_row_at_ready(dru_frame_record f, int y);
    if (cycle - 1 <= f.row_start[y]) return;
    if (last_row_start == f.row_start[y]) last_row_start = cycle - 1;
    f.row_start[y] = cycle - 1;
    f.row_stall[y] = stall_count;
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

  // CTRL.RUN rose: a TUSER beat that waits in the input buffer starts its frame once the frame before
  // it is complete, so its rows count from the later of now and the end of that frame's padding
  function automatic void release_held_frame();
    if (held_frame == null) return;
    if (held_frame.start_earliest < write_taken) held_frame.start_earliest = write_taken;
    last_row_start = held_frame.bound_before;
    for (int r = 0; r < held_frame.rows_started; r++) start_row(held_frame, r);
    held_frame = null;
    held_count = 0;
    frames_started++;
  endfunction

  function automatic void note_input(beat_t b);
    input_step_t step;
    bit          grace_beat = 0;

    // a second beat taken behind a frame's TUSER beat shows that the TUSER beat has left the two-entry
    // input buffer, so the frame has started
    foreach (frames[n]) begin
      if (frames[n].start_latest >= 0) continue;
      frames[n].beats_after++;
      if (frames[n].beats_after == 2) frames[n].start_latest = cycle - 1;
    end

    // the TUSER that ends a frame may wait in the input buffer
    if (cycle < padding_end && !b.user && padding_grace) begin
      padding_grace = 0;
      grace_beat    = 1;
    end else if (cycle < padding_end && !b.user)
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
      f.bound_before = last_row_start;
      waiting_start  = f;
      waiting_since  = cycle;
      waiting_low    = 0;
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
      waiting_row_frame = null;
      if (step.x == 0) begin
        start_row(open_frame, step.y);
        open_frame.rows_started = step.y + 1;
        if (step.start) open_frame.start_earliest = open_frame.row_start[0];
        if (grace_beat && !step.start) begin
          waiting_row_frame = open_frame;
          waiting_row       = step.y;
          waiting_row_since = cycle;
          waiting_row_low   = 0;
        end
      end
      if (step.row_done) open_frame.rows_in = step.y + 1;
      if (step.close_after) close_frame(open_frame);
    end
  endfunction

  // Every output row is compared with the model on each of the frame's choices of settings. The choices
  // that give another row are dropped, so that the whole frame keeps to one of them.
  function automatic void check_output_row(dru_frame_record f, int y);
    depth_t expected[WIDTH];
    int     misses, best = 0, choices;
    int     wrong[$];
    longint latency, slack;

    if (!f.rows_available(y))
      fail($sformatf("frame %0d output row %0d left before input row %0d was complete", f.number, y, y + REACH));

    resolve_settings(f);
    choices = f.choices.size();
    foreach (f.choices[c]) begin
      int count = 0;
      f.expected_row(y, c, expected, misses);
      for (int x = 0; x < WIDTH; x++) if (out_row[x] != expected[x]) count++;
      wrong.push_back(count);
      if (count < wrong[best]) best = c;
    end
    exp_reach_miss += misses;
    row_misses[y]  = misses;
    row_first[y]   = row_first_output;
    row_last[y]    = cycle;

    if (wrong[best] > 0) begin
      f.expected_row(y, best, expected, misses);
      for (int x = 0; x < WIDTH; x++) begin
        if (out_row[x] == expected[x] || mismatch_reports >= 12) continue;
        begin
          int u, v;
          mesh_source(f.mesh, x, y, u, v);
          mismatch_reports++;
          $display("[%0t] mismatch frame %0d (x %0d, y %0d): got %0d, expected %0d, source (%0d, %0d)",
                   $time, f.number, x, y, out_row[x], expected[x], u, v);
        end
      end
      fail($sformatf("frame %0d output row %0d has %0d wrong pixels%s", f.number, y, wrong[best],
                     choices > 1 ? $sformatf(" on the closest of its %0d allowed settings", choices) : ""));
    end
    for (int c = choices - 1; c >= 0; c--) if (wrong[c] != wrong[best] || (c != best && wrong[best] > 0)) f.choices.delete(c);
    if (choices > 1 && f.choices.size() == 1)
      $display("[%0t] frame %0d took K %0d, SHIFT_RIGHT %0d, of its %0d allowed settings", $time, f.number,
               f.choices[0].s.k, f.choices[0].s.shift_right, choices);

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
    if (out_x == 0 && out_y == 0 && f.start_latest < 0) f.start_latest = cycle;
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

  // The output-row latency in cycles, in time at the period in use, and in input row times of WIDTH
  // cycles, which the specification's limit of seven row times is stated in
  bit latency_reported = 0;

  function automatic void report_latency();
    latency_reported = 1;
    $display("[%0t] worst output row latency less slack: %0d cycles, %.1f ns, %.2f input row times (limit %0d cycles, 7 row times)",
             $time, worst_latency, real'(worst_latency) * PERIOD_NS, real'(worst_latency) / real'(WIDTH), LATENCY_LIMIT);
  endfunction

  // Row and frame counts as the last rising edge left them; progress fires at an edge that changes one
  event        progress;
  int          seen_rows_out = 0;
  int          seen_rows_in = -1;
  int          seen_open = -1;
  int          seen_frames_in = 0;
  int          seen_frames_out = 0;
  int          seen_frames_started = 0;

  function automatic void note_progress();
    int open   = open_frame == null ? -1 : open_frame.number;
    int rows_in = open_frame == null ? -1 : open_frame.rows_in;
    if (rows_out != seen_rows_out || rows_in != seen_rows_in || open != seen_open || frames_in != seen_frames_in ||
        frames_out != seen_frames_out || frames_started != seen_frames_started) begin
      seen_rows_out       = rows_out;
      seen_rows_in        = rows_in;
      seen_open           = open;
      seen_frames_in      = frames_in;
      seen_frames_out     = frames_out;
      seen_frames_started = frames_started;
      -> progress;
    end
  endfunction

  // Output stalls at random: TREADY low for 1 to 4,096 cycles after every 1 to 3 row times
  bit          stall_gen = 0;
  int          stall_left = 0;

  // Core clock edge: source, sink and checks

  always @(posedge core_clk) begin
    bit taken, moved;

    cycle++;
    if (!s_axis_tvalid || !m_axis_tready) stall_count++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > 400_000) begin
      fail("watchdog: no beat and no AXI transfer for 400000 cycles");
      finish_run();
    end

    // Each kind of X is reported once. TVALID, TUSER and TLAST are judged in every cycle after reset,
    // and TDATA while TVALID is high, where the AXI4-Stream rules define it (the check of a stalled beat
    // below holds it while TREADY is low).
    if (outputs_defined) begin
      if (!x_seen[0] && $isunknown({s_axis_tready, m_axis_tvalid})) begin
        x_seen[0] = 1;
        fail("X on s_axis_tready or m_axis_tvalid after reset");
      end
      if (!x_seen[1] && ($isunknown({m_axis_tuser, m_axis_tlast}) || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)))) begin
        x_seen[1] = 1;
        fail($sformatf("X on m_axis_tuser or m_axis_tlast after reset, or on m_axis_tdata with TVALID high (%h, %b, %b with TVALID %b)",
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
    if (core_rst_n && !core_in_reset && cycle - core_release <= 256 && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after a core reset, before the shift buffer clear", cycle - core_release));

    // A TUSER beat may wait in the input buffer, behind the padding of the frame before or for CTRL.RUN,
    // with TREADY low. Its frame starts no earlier than the cycle before TREADY rises again, when the
    // beat can have left the buffer, so the frame's start window begins there, and row 0 counts from
    // there where this is later than the bound from the padding's length; its allowance counts from the
    // cycle after. A frame whose start the ports have shown before TREADY fell did not wait.
    if (waiting_start != null && cycle > waiting_since && !core_in_reset) begin
      if (s_axis_tready !== 1'b1) begin
        waiting_low = 1;
      end else if (waiting_low) begin
        if (waiting_start.start_earliest < cycle - 2) waiting_start.start_earliest = cycle - 2;
        if (waiting_start.rows_started > 0) start_row_at_ready(waiting_start, 0);
        waiting_start = null;
      end else if (waiting_start.start_latest >= 0) begin
        waiting_start = null;
      end
    end

    // The first beat of the row after a short row waits in the input buffer while the short row is
    // completed, and the row starts no earlier than the cycle before TREADY rises again.
    if (waiting_row_frame != null && cycle > waiting_row_since && !core_in_reset) begin
      if (s_axis_tready !== 1'b1) begin
        waiting_row_low = 1;
      end else if (waiting_row_low) begin
        start_row_at_ready(waiting_row_frame, waiting_row);
        waiting_row_frame = null;
      end
    end

    // input
    taken = s_axis_tvalid && s_axis_tready;
    if (!core_in_reset) begin
      if (s_axis_tvalid && s_axis_tuser) note_tuser_seen();
      if (taken) note_input(beat_t'{data: s_axis_tdata, user: s_axis_tuser, last: s_axis_tlast});
    end
    if (taken && source.size() > 0) void'(source.pop_front());
    if (source_blank > 0) source_blank--;
    if (taken && s_axis_tlast && source_blank_max > 0) source_blank = $urandom_range(source_blank_max, 1);
    if (!s_axis_tvalid || taken) begin
      if (source.size() > 0 && !source_pause && source_blank == 0 && !core_in_reset &&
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
    if (stall_gen) begin
      if (stall_left > 0) stall_left--;
      if (stall_left == 0) begin
        sink_block = !sink_block;
        stall_left = sink_block ? $urandom_range(4 * WIDTH, 1) : $urandom_range(3 * WIDTH, WIDTH);
      end
    end
    m_axis_tready <= !sink_block && (sink_ready_pct >= 100 || $urandom_range(99) < sink_ready_pct);
    note_progress();
  end

  // With source_late set, the source changes its pins a quarter cycle before the rising edge, as a
  // slow path from the upstream register would. A beat only has to be stable at the edge that takes
  // it, so the input stage must not sample the port at any other time. The extra time step slows the
  // simulation by a quarter, so only the malformed rows of the malformed run use it.
  initial forever begin
    wait (source_late);
    @(negedge core_clk);
    if (source.size() == 0 && !s_axis_tvalid) continue;
    #(PERIOD_NS / 4.0);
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
    end else if (!axi_in_reset) begin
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

  // CTRL.RUN and the settings registers as a write leaves them
  function automatic void write_settings(bit [11:0] addr, word_t data, bit [3:0] strb);
    word_t mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    if (addr == ADDR_CTRL && strb[0]) begin
      reg_run         = data[0];
      reg_shift_right = data[1];
    end
    if (addr == ADDR_DISP_K) reg_k = (reg_k & ~mask[23:0]) | (data[23:0] & mask[23:0]);
  endfunction

  function automatic void apply_write(bit [11:0] addr, word_t data, bit [3:0] strb);
    word_t mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    case (addr)
      ADDR_CTRL: begin
        if (strb[0]) begin
          run_changed = cycle;
          write_settings(addr, data, strb);
          note_settings(write_taken, cycle);
          if (data[0]) release_held_frame();
        end
      end
      ADDR_STATUS:     if (strb[1]) exp_sticky &= ~data[12:8];
      ADDR_DISP_K: begin
        write_settings(addr, data, strb);
        note_settings(write_taken, cycle);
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
      // The write is applied as its response moves, since an AXI reset may fall before the next edge
      // and must come after it in the settings history.
      if (s_axil_bvalid && s_axil_bready) begin
        response_resp = s_axil_bresp;
        write_in_core = 0;
        last_progress = cycle;
        if (response_resp == OKAY) apply_write(addr, request_data, request_strb);
        @(negedge core_clk);
        s_axil_bready = 0;
        return;
      end
      // the port takes a write at the first edge with both address and data valid
      if (s_axil_awvalid && s_axil_wvalid && !write_in_core) begin
        write_in_core      = 1;
        write_in_core_addr = addr;
        write_in_core_data = request_data;
        write_in_core_strb = request_strb;
        write_taken        = cycle;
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
        write_in_core  = 0;
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        response_aborted = 1;
        return;
      end
    end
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

  // The waits on bench state poll it at each falling edge, when the rising edge's updates are done.
  // The simulator evaluates the condition of every wait statement in every delta cycle, and a few
  // dozen of them took up to a quarter of the run time.
  // The waits on the row and frame counts sleep until a rising edge changes one of them and then look at
  // the falling edge after it, so they end at the same falling edge as a wait that looks at every one,
  // without waking a thousand times a row.
  task automatic wait_progress();
    @(progress);
    @(negedge core_clk);
  endtask

  task automatic wait_rows_out(input int rows);
    while (rows_out < rows) wait_progress();
  endtask

  task automatic wait_rows_in(input int rows);
    while (open_frame == null || open_frame.rows_in < rows) wait_progress();
  endtask

  task automatic wait_frames_in(input int count);
    while (frames_in < count) wait_progress();
  endtask

  task automatic wait_frames_started(input int count);
    while (frames_started < count) wait_progress();
  endtask

  task automatic wait_frames_out(input int count);
    while (frames_out < count) wait_progress();
  endtask

  // Nothing in flight but a held frame, and fewer than beats beats left at the source
  task automatic wait_source_below(input int beats);
    while (frames.size() != held_count || source.size() >= beats) @(negedge core_clk);
  endtask

  task automatic wait_idle(input string where);
    wait_source_below(1);
    repeat (40) @(posedge core_clk);
    @(posedge axi_clk);
    check_counters(where);
  endtask

  // Stream source

  function automatic void push_beat(depth_t data, bit user, bit last);
    source.push_back(beat_t'{data: data, user: user, last: last});
  endfunction

  function automatic void push_rows(const ref depth_t f[], input int first, input int count);
    dru_stimulus::append_rows(source, f, first, count);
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
    waiting_start   = null;
    waiting_row_frame = null;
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

  // A write whose address and data the port had taken may have reached the settings before the reset
  // cleared them, so it gives a version that may have stood until the reset's own is sure.
  function automatic void axi_abort();
    axi_generation++;
    axi_in_reset   = 1;
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
    if (write_in_core && (write_in_core_addr == ADDR_CTRL || write_in_core_addr == ADDR_DISP_K)) begin
      write_settings(write_in_core_addr, write_in_core_data, write_in_core_strb);
      note_settings(write_taken, cycle + AXI_RESET_CYCLES);
    end
    write_in_core   = 0;
    if (reg_run) run_changed = cycle;
    reg_run         = 0;
    reg_shift_right = 0;
    reg_k           = 0;
    note_settings(cycle, cycle + AXI_RESET_CYCLES);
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
    #(PERIOD_NS / 4.0);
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

  function automatic void check_model();
    string problem = dru_model_check::run(recommended_recip, identity);
    if (problem != "") fail(problem);
    $display("[%0t] model check done", $time);
  endfunction

  // Runs

  task automatic run_workload();
    word_t  mesh[256];
    real    microseconds, rate;

    check_model();
    dru_stimulus::mesh_gentle(mesh, 11);
    start_run(60000, 0, mesh);
    dru_stimulus::scene_natural(scene, 1);
    push_frame(scene);
    wait_rows_out(20);
    check_busy();
    wait_idle("workload");
    microseconds = real'(last_output - first_take) * PERIOD_NS / 1000.0;
    rate = real'(PIXELS) / microseconds;
    $display("[%0t] frame took %0d cycles from the first input pixel to the last output pixel", $time, last_output - first_take);
    report_latency();
    $display("FIGURE mpix_per_s %.3f", rate);
    $display("[%0t] %.3f Mpix/s at %.3f ns; at the specification's %.3f ns, %.3f Mpix/s (at least %.1f, so at most %.0f cycles)",
             $time, rate, PERIOD_NS, SPEC_PERIOD_NS, real'(PIXELS) * 1000.0 / (real'(last_output - first_take) * SPEC_PERIOD_NS),
             SPEC_MPIX_PER_S, RATE_CYCLES_LIMIT);
    if (real'(last_output - first_take) > RATE_CYCLES_LIMIT)
      fail($sformatf("the frame took %0d cycles, more than the %.0f that give %.1f Mpix/s at %.3f ns (%.3f Mpix/s at %.3f ns)",
                     last_output - first_take, RATE_CYCLES_LIMIT, SPEC_MPIX_PER_S, SPEC_PERIOD_NS, rate, PERIOD_NS));
  endtask

  // Back-to-back frames that collide in the shift buffer; K and SHIFT_RIGHT change while the frame
  // before runs
  task automatic run_frames();
    word_t     mesh[256];
    int        count = 2;
    bit [23:0] ks[4] = '{60000, 24000, 90000, 30000};

    void'($value$plusargs("frames=%d", count));
    dru_stimulus::mesh_gentle(mesh, 12);
    start_run(ks[0], 0, mesh);
    for (int n = 0; n < count; n++) begin
      dru_stimulus::scene_collisions(scene, ks[n % 4], n % 2, recommended_recip, 20 + n);
      push_frame(scene);
    end
    for (int n = 1; n < count; n++) begin
      wait_frames_in(n);
      repeat (2000) @(posedge core_clk);
      reg_write(ADDR_DISP_K, 32'(ks[n % 4]));
      set_ctrl(1, n % 2);
    end

    // the last frame is cut by a core reset once 24 of its rows are out, to save time
    wait_frames_out(count - 1);
    repeat (100) @(posedge core_clk);
    check_busy();
    read_expect(ADDR_FRAME_COUNT, count - 1, OKAY);
    wait_rows_out(rows_out + 24);
    reset_pulse(1, 0, 4, 1);
    repeat (300) @(posedge core_clk);
    wait_idle("frames");
    report_latency();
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

    dru_stimulus::mesh_reach(mesh, 7, 41);
    start_run(30000, 1, mesh);
    dru_stimulus::scene_collisions(scene, 30000, 1, recommended_recip, 31);
    dru_stimulus::scene_holes(holes, 30000, recommended_recip, 42);
    dru_stimulus::copy_rows(scene, holes, HEIGHT / 2, HEIGHT / 2);
    push_frame(scene);
    source[source.size() - 1].last = 0;
    dru_stimulus::scene_natural(scene, 43, 10);
    push_rows(scene, 0, 10);

    fork
      begin
        wait_rows_in(HEIGHT / 2);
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
        wait_frames_out(1);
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
    dru_stimulus::mesh_gentle(mesh, 61);
    start_run(60000, 0, mesh);
    source_late = 1;

    // TREADY low for 6,000 cycles from row 2 of frame 1 and for 3,000 from row 690, so that the
    // input is held back for the output while it pads, drops or is cut
    fork
      begin
        wait_rows_in(2);
        sink_block = 1;
        repeat (6000) @(posedge core_clk);
        sink_block = 0;
        wait_rows_in(690);
        sink_block = 1;
        repeat (3000) @(posedge core_clk);
        sink_block = 0;
      end
    join_none
    fork
      begin
        wait_rows_in(13);
        source_late = 0;
        while (open_frame != null && open_frame.rows_in <= 690) @(negedge core_clk);
        source_late = 1;
      end
    join_none

    // beats after the reset and before any TUSER
    for (int n = 0; n < 50; n++) push_beat(depth_t'(1000 + n), 0, n % 16 == 15);
    wait_idle("dropped after reset");
    reg_write(ADDR_STATUS, 32'(1) << STATUS_DROPPED);
    check_counters("DROPPED cleared");

    // frame 1: short and long rows, cut in row 700 by the TUSER of frame 2, which waits while RUN is 0
    dru_stimulus::scene_natural(scene, 62);
    for (int y = 0; y <= 700; y++) begin
      int cols = y == 3 ? 500 : y == 4 ? 1 : y == 9 ? WIDTH - 1 : y == 700 ? 300 : WIDTH;
      int extra = y == 5 ? 36 : y == 6 ? 1 : y == 10 ? 3 : 0;
      dru_stimulus::append_row(source, scene, y, cols, extra == 0 && y != 700);
      for (int e = 0; e < extra; e++) push_beat(depth_t'(300 + e), 0, e == extra - 1);
    end
    wait_frames_in(1);
    set_ctrl(0, 0);

    // frame 2 has a one-pixel row
    dru_stimulus::scene_natural(scene, 63, 8);
    for (int y = 0; y < 8; y++) dru_stimulus::append_row(source, scene, y, y == 2 ? 1 : WIDTH, 1);
    wait_source_below(8 * WIDTH);
    repeat (2000) @(posedge core_clk);
    if (frames_in - held_count != 1) fail("frame 2 started while CTRL.RUN was 0");
    check_counters("frame 1 cut short, frame 2 waiting");
    write_expect(ADDR_MESH + 12'(4 * 230), 32'h1234_5678, OKAY);
    read_expect(ADDR_MESH + 12'(4 * 230), 32'h1234_5678, OKAY);
    reg_write(ADDR_STATUS, 32'(1) << STATUS_SHORT_ROW);
    check_counters("SHORT_ROW cleared");
    set_ctrl(1, 0);

    wait_frames_out(1);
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
    dru_stimulus::mesh_gentle(mesh, 71);
    dru_stimulus::mesh_gentle(other, 72);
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
    dru_stimulus::scene_natural(scene, 73);
    push_frame(scene);
    source[source.size() - 1].last = 0;
    for (int n = 0; n < 600; n++) push_beat(depth_t'(n + 1), 0, n == 99 || n == 450);
    dru_stimulus::scene_natural(scene, 74, 12);
    push_rows(scene, 0, 12);

    // TREADY low for 3,000 cycles from row 767, so that the input is held back for the output while it
    // drops the long row and the extra rows
    fork
      begin
        wait_rows_in(HEIGHT - 1);
        sink_block = 1;
        repeat (3000) @(posedge core_clk);
        sink_block = 0;
      end
    join_none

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
    wait_source_below(12 * WIDTH);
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
    reg_write(ADDR_REACH_MISS, 32'h0, 4'b0001);
    check_counters("REACH_MISS cleared by a write of one byte");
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
        dru_stimulus::scene_natural(scene, 75, 12);
        push_rows(scene, 0, 12);
      end
      wait_frames_started(frames_before + 1);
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
      dru_stimulus::scene_sparse(scene, 76 + n, 12);
      push_rows(scene, 0, 12);
      wait_frames_started(frames_before + 1);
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

      dru_stimulus::scene_sparse(scene, 80 + n, 12);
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
      wait_frames_in(frames_before + 1);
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
      dru_stimulus::scene_dense_near(scene, 100 + n, 40);
      push_rows(scene, 0, 40);
      wait_frames_in(frames_before + 1);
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
      dru_stimulus::scene_sparse(scene, 110 + n, 12);
      push_rows(scene, 0, 12);
      wait_frames_in(frames_before + 1);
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
      dru_stimulus::scene_sparse(scene, 120 + n, 10);
      push_rows(scene, 0, 10);
      wait_frames_in(frames_before + 1);
      wait_rows_out(rows_out + 2);
      set_ctrl(0, 0);
      reset_pulse(1, 0, 4, n % 2);
      repeat (300) @(posedge core_clk);
    end

    wait_idle("core_reset");
  endtask

  // A table access and a frame after a reset: two rows of mesh nodes are written and read back, and
  // the output rows that the first 12 input rows give are checked against the model
  task automatic check_after_reset(input string where, input int unsigned seed);
    word_t mesh[256];
    int    frames_before = frames_in;

    dru_stimulus::mesh_gentle(mesh, seed);
    set_ctrl(0, 0);
    for (int i = 0; i < 2 * MESH_COLUMNS; i++) write_expect(ADDR_MESH + 12'(4 * i), mesh[i], OKAY);
    for (int i = 0; i < 2 * MESH_COLUMNS; i += 3) read_expect(ADDR_MESH + 12'(4 * i), mesh[i], OKAY);
    reg_write(ADDR_DISP_K, 32'd60000);
    repeat (30) @(posedge core_clk);
    set_ctrl(1, 0);
    dru_stimulus::scene_natural(scene, seed, 12);
    push_rows(scene, 0, 12);
    wait_frames_in(frames_before + 1);
    wait_rows_out(rows_out + 4);
    check_busy();
    $display("[%0t] %s: table access and frame checked", $time, where);
  endtask

  // From the random start state that +verilator+rand+reset+2 and +verilator+seed+N give, with +seed=N
  // naming that seed: the core reset alone and then the AXI reset alone, both together, and the core
  // reset alone again, every one at the minimum length of 4 axi_clk cycles. The AXI side keeps its
  // random state through the first core reset, so the checks begin after the AXI reset.
  task automatic run_random_start();
    int          seed = -1;
    logic [51:0] start_state;

    void'($value$plusargs("seed=%d", seed));
    if (seed < 0 || !$test$plusargs($sformatf("verilator+seed+%0d", seed)) || !$test$plusargs("verilator+rand+reset+2"))
      fail("random_start needs +seed=N, +verilator+seed+N and +verilator+rand+reset+2");

    // the registered outputs show the start state
    start_state = {m_axis_tdata, s_axil_rdata, s_axil_bresp, s_axil_rresp};
    $display("[%0t] random start, seed %0d: m_axis_tdata 0x%04h, s_axil_rdata 0x%08h, responses %b", $time, seed,
             m_axis_tdata, s_axil_rdata, start_state[3:0]);
    if (start_state == 0) fail("every registered output is 0 before the first reset, so the start state is not random");

    // each reset alone
    core_rst_n = 1;
    axi_rst_n  = 1;
    reset_pulse(1, 0, 4, 0);
    reset_pulse(0, 1, 4, 1);
    repeat (4) @(posedge core_clk);
    outputs_defined = 1;
    repeat (300) @(posedge core_clk);
    last_progress = cycle;
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DISP_K, 0, OKAY);
    check_counters("core reset, then AXI reset, from the random start");
    load_tables(recommended_recip, identity);
    check_after_reset("core reset, then AXI reset, from the random start", 200);

    // both together in mid-frame
    reset_pulse(1, 1, 4, 0);
    repeat (300) @(posedge core_clk);
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DISP_K, 0, OKAY);
    check_counters("both resets");
    check_after_reset("both resets", 201);

    // the core reset alone in mid-frame keeps the registers
    reset_pulse(1, 0, 4, 1);
    repeat (300) @(posedge core_clk);
    read_expect(ADDR_CTRL, 1, OKAY);
    read_expect(ADDR_DISP_K, 60000, OKAY);
    check_counters("core reset");
    check_after_reset("core reset", 202);

    reset_pulse(1, 0, 4, 0);
    repeat (300) @(posedge core_clk);
    wait_idle("random_start");
  endtask

  // Settings that reach a frame (K1 of the design review) and the reciprocal table's held word

  // The word of the reciprocal table that a nonzero depth reads
  function automatic int recip_index(depth_t depth);
    int e = 15;
    while (!depth[e]) e--;
    return int'(8'((depth << (15 - e)) >> 7));
  endfunction

  // The last beats taken are nonzero depths on one reciprocal table word
  function automatic bit same_word_taken(int beats);
    int base = in_state.row * WIDTH + in_state.col;
    if (open_frame == null || in_state.col < beats) return 0;
    for (int n = 1; n <= beats; n++) begin
      depth_t depth = open_frame.pixels[base - n];
      if (depth == 0 || recip_index(depth) != recip_index(open_frame.pixels[base - 1])) return 0;
    end
    return 1;
  endfunction

  // The settings that the last frame taken kept to, once its first output rows are checked
  task automatic expect_settings(input string where, input bit [23:0] k, input bit shift_right);
    dru_frame_record f = frames[frames.size() - 1];
    while (f.choices.size() == 0) @(negedge core_clk);
    $display("[%0t] %s: frame %0d took K %0d, SHIFT_RIGHT %0d", $time, where, f.number, f.choices[0].s.k,
             f.choices[0].s.shift_right);
    if (f.choices.size() != 1 || f.choices[0].s.k != k || f.choices[0].s.shift_right != shift_right)
      fail($sformatf("%s: frame %0d has %0d allowed settings, expected only K %0d, SHIFT_RIGHT %0d", where, f.number,
                     f.choices.size(), k, shift_right));
  endtask

  // DISP_K written around a frame's start: the write begins 2 * offset cycles before the source lets
  // the frame's TUSER go, or as many after. Where the write stands more than four cycles before the start
  // window, or is taken more than four cycles after it, the frame is allowed only one value.
  task automatic settings_around_start(input int offset, input bit write_first, input bit phase);
    bit [23:0]       k_before = 24'(50000 + 1000 * offset + (write_first ? 0 : 500));
    bit [23:0]       k_after  = 24'(20000 + 1000 * offset + (write_first ? 0 : 500));
    longint          may, sure;
    int              frames_before = frames_in;
    dru_frame_record f;

    reg_write(ADDR_DISP_K, 32'(k_before));
    dru_stimulus::scene_natural(scene, 150 + offset, 12);
    source_pause = 1;
    push_rows(scene, 0, 12);
    repeat (20) @(posedge core_clk);
    fork
      begin
        if (!write_first) repeat (2 * offset) @(posedge core_clk);
        reg_write(ADDR_DISP_K, 32'(k_after));
        may  = version_may[versions.size() - 1];
        sure = version_sure[versions.size() - 1];
      end
      begin
        if (write_first) repeat (2 * offset) @(posedge core_clk);
        source_pause = 0;
      end
    join
    wait_frames_in(frames_before + 1);
    wait_rows_out(rows_out + 3);
    f = frames[frames.size() - 1];
    $display("[%0t] DISP_K written %0d cycles %0s the source let frame %0d go: window %0d to %0d, write taken %0d, response %0d, %0d settings allowed, took K %0d",
             $time, 2 * offset, write_first ? "before" : "after", f.number, f.start_earliest, f.start_latest, may, sure,
             f.allowed, f.choices[0].s.k);
    if (sure < f.start_earliest - SETTINGS_FREE_CYCLES && (f.allowed != 1 || f.choices[0].s.k != k_after))
      fail($sformatf("frame %0d: DISP_K written well before its start, but %0d settings allowed and K %0d taken",
                     f.number, f.allowed, f.choices[0].s.k));
    if (may > f.start_latest + SETTINGS_FREE_CYCLES && (f.allowed != 1 || f.choices[0].s.k != k_before))
      fail($sformatf("frame %0d: DISP_K written well after its start, but %0d settings allowed and K %0d taken",
                     f.number, f.allowed, f.choices[0].s.k));
    reset_pulse(1, 0, 4, phase);
    repeat (300) @(posedge core_clk);
  endtask

  // A DISP_K write cut by an AXI reset after cycles axi_clk cycles, while the source lets a frame's TUSER
  // go. The frame starts before the reset clears RUN, on the old or the written value, or waits for RUN
  // and starts on the values that the reset left.
  task automatic settings_cut_by_axi_reset(input int cycles);
    int              frames_before = frames_in;
    bit [1:0]        resp;
    bit              aborted;
    dru_frame_record f;

    reg_write(ADDR_DISP_K, 32'd60000);
    set_ctrl(1, 0);
    dru_stimulus::scene_natural(scene, 170 + cycles, 12);
    source_pause = 1;
    push_rows(scene, 0, 12);
    repeat (20) @(posedge core_clk);
    fork
      axil_write(ADDR_DISP_K, 32'(30000 + 1000 * cycles), 4'hF, resp, aborted);
      begin
        repeat (cycles) @(posedge axi_clk);
        source_pause = 0;
        reset_pulse(0, 1, 4, cycles % 2);
      end
    join
    wait_frames_in(frames_before + 1);
    f = frames[frames.size() - 1];
    repeat (100) @(posedge core_clk);
    if (f.start_latest < 0) begin
      held_frame = f;
      held_count = 1;
    end
    $display("[%0t] DISP_K write cut by an AXI reset after %0d axi_clk cycles: frame %0d %0s", $time, cycles, f.number,
             held_frame == f ? "waits for RUN" : "started");
    set_ctrl(1, 0);
    wait_rows_out(rows_out + 3);
    $display("[%0t] frame %0d: %0d settings allowed, took K %0d", $time, f.number, f.allowed, f.choices[0].s.k);
    reset_pulse(1, 0, 4, cycles % 2);
    repeat (300) @(posedge core_clk);
  endtask

  // Settings written while a frame is padded are run in the gaps and stalls runs, on the frames of those runs.
  // 1. DISP_K is written at 16 offsets around a frame's start, before and after the source lets its TUSER
  //    go; the frame may take either value where the write stands within four cycles of the start, and
  //    must take the one that stands otherwise.
  // 2. After a run of depths on one reciprocal table word, a core reset and a read of another word leave
  //    that other word at the table's output, and the next frame begins on the first word, at columns 300
  //    to 315 so that the shifted samples stay in the row: the converter must read the word again.
  // 3. A DISP_K write is cut by an AXI reset in each of its cycles while a frame's TUSER is let go.
  task automatic run_settings();
    word_t     mesh[256];
    depth_t    held_depth;
    int        other_word;
    int        frames_before;

    dru_stimulus::mesh_gentle(mesh, 141);
    start_run(60000, 0, mesh);

    // 1
    for (int n = 0; n < 16; n++) settings_around_start(n % 8, n < 8, n % 2);

    // 2
    reg_write(ADDR_DISP_K, 32'd60000);
    dru_stimulus::scene_natural(scene, 160, 40);
    push_rows(scene, 0, 40);
    while (open_frame == null || open_frame.rows_started < 3 || in_state.col < 100 || !same_word_taken(8))
      @(negedge core_clk);
    held_depth = open_frame.pixels[in_state.row * WIDTH + in_state.col - 1];
    $display("[%0t] core reset in row %0d of frame %0d, after depth %0d on table word %0d", $time,
             open_frame.rows_started - 1, open_frame.number, held_depth, recip_index(held_depth));
    reset_pulse(1, 0, 4, 1);
    repeat (300) @(posedge core_clk);
    set_ctrl(0, 0);
    other_word = recip_index(held_depth) ^ 128;
    read_expect(ADDR_RECIP + 12'(4 * other_word), shadow_recip[other_word], OKAY);
    set_ctrl(1, 0);
    frames_before = frames_in;
    dru_stimulus::scene_natural(scene, 161, 12);
    for (int x = 0; x < 300; x++) scene[x] = 0;
    for (int x = 300; x < 316; x++) scene[x] = held_depth;
    push_rows(scene, 0, 12);
    wait_frames_in(frames_before + 1);
    wait_rows_out(rows_out + 4);
    reset_pulse(1, 0, 4, 0);
    repeat (300) @(posedge core_clk);

    // 3
    for (int n = 0; n < 10; n++) settings_cut_by_axi_reset(n);
    wait_idle("settings");
  endtask

  // Input gaps and output stalls (design review E3). Both runs check every pixel and every output
  // row's latency, as the others do, and each carries one of the cases of settings written while a frame
  // is padded (K1 of the design review), on a frame that it needs anyway.

  // Cycles in which the source offers a beat that the input does not take
  task automatic wait_input_held(input int cycles);
    int held = 0;
    while (held < cycles) begin
      @(negedge core_clk);
      held = (s_axis_tvalid && !s_axis_tready) ? held + 1 : 0;
    end
  endtask

  // Frame 0 has rows 0 to 127 with TVALID high in about 70% of cycles, rows 128 to 255 in about 85%,
  // rows 256 to 383 in bursts at the full rate with line blanking of 1 to 1,024 cycles after each TLAST,
  // and rows 384 to 699 at the full rate; the output is always ready. Frame 0 is cut in row 700 by the
  // TUSER of frame 1, which follows with no gap. DISP_K and SHIFT_RIGHT are written while the input pads
  // frame 0, so frame 1, which starts once the padding is done, takes the new values. Frame 1 is cut by
  // a core reset once 8 of its rows are out.
  task automatic run_gaps();
    word_t mesh[256];

    dru_stimulus::mesh_gentle(mesh, 141);
    start_run(60000, 0, mesh);
    dru_stimulus::scene_natural(scene, 142);
    push_rows(scene, 0, 700);
    dru_stimulus::scene_holes(scene, 40000, recommended_recip, 143);
    push_rows(scene, 0, 20);
    source_valid_pct = 70;
    wait_rows_in(128);
    $display("[%0t] input valid in about 85%% of cycles from row 128", $time);
    source_valid_pct = 85;
    wait_rows_in(256);
    $display("[%0t] rows in bursts with line blanking from row 256", $time);
    source_valid_pct = 100;
    source_blank_max = WIDTH;
    wait_rows_in(384);
    $display("[%0t] rows at the full rate from row 384", $time);
    source_blank_max = 0;

    wait_frames_in(2);
    repeat (5000) @(posedge core_clk);
    $display("[%0t] DISP_K and SHIFT_RIGHT written while frame 0 is padded; frame 1 waits in the input buffer", $time);
    reg_write(ADDR_DISP_K, 32'd40000);
    set_ctrl(1, 1);
    wait_rows_out(HEIGHT + 8);
    expect_settings("written in the padding", 40000, 1);
    reset_pulse(1, 0, 4, 0);
    repeat (300) @(posedge core_clk);
    wait_idle("gaps");
    report_latency();
  endtask

  // Frame 0: TREADY low from the start, with the input always valid, until the input has been held for
  // two row times, so the window is full; then rows up to 127 at the full rate. In rows 128 to 255,
  // TVALID is high in about 85% of cycles and TREADY drops for 1 to 4,096 cycles after every 1 to 3 row
  // times; then the input is always valid again. With RUN cleared in row 600, the TUSER of frame 1 cuts
  // frame 0 in row 700 and waits. RUN is set, with SHIFT_RIGHT cleared and after a DISP_K write, while
  // the input pads frame 0, and DISP_K is written again 2,000 cycles later. Frame 1 starts once the
  // padding is done, on the values that stand then, and its latency counts from there. The output stalls again from row 680 of frame 0 until 6 rows of frame 1 are out,
  // and frame 1 is then cut by a core reset.
  task automatic run_stalls();
    word_t mesh[256];

    dru_stimulus::mesh_gentle(mesh, 191);
    start_run(40000, 1, mesh);
    dru_stimulus::scene_natural(scene, 192);
    push_rows(scene, 0, 700);
    dru_stimulus::scene_natural(scene, 144, 12);
    push_rows(scene, 0, 12);
    sink_block = 1;
    wait_input_held(2 * WIDTH);
    $display("[%0t] TREADY released with %0d rows in", $time, open_frame.rows_in);
    sink_block = 0;

    wait_rows_in(128);
    $display("[%0t] output stalls and input gaps from row 128", $time);
    stall_left = $urandom_range(3 * WIDTH, WIDTH);
    stall_gen = 1;
    source_valid_pct = 85;
    wait_rows_in(256);
    stall_gen = 0;
    sink_block = 0;
    source_valid_pct = 100;
    wait_rows_in(600);
    set_ctrl(0, 1);
    wait_rows_in(680);
    $display("[%0t] output stalls from row 680", $time);
    stall_left = $urandom_range(3 * WIDTH, WIDTH);
    stall_gen = 1;
    wait_frames_in(2);
    repeat (5000) @(posedge core_clk);
    if (held_frame == null) fail("frame 1 does not wait for CTRL.RUN");
    $display("[%0t] RUN set while frame 0 is padded; frame 1 waits for it in the input buffer", $time);
    reg_write(ADDR_DISP_K, 32'd90000);
    set_ctrl(1, 0);
    repeat (2000) @(posedge core_clk);
    if (frames[frames.size() - 1].start_latest >= 0) fail("frame 1 started before the second DISP_K write");
    reg_write(ADDR_DISP_K, 32'd95000);
    wait_rows_out(HEIGHT + 6);
    stall_gen = 0;
    sink_block = 0;
    expect_settings("released in the padding", 95000, 0);
    reset_pulse(1, 0, 4, 0);
    repeat (300) @(posedge core_clk);
    wait_idle("stalls");
    report_latency();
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
    note_settings(0, 0);
    period_problem = take_period();
    if (period_problem != "") begin
      $display("[%0t] run %s: %s", $time, test_name, period_problem);
      fail(period_problem);
    end else begin
      $display("[%0t] run %s at a core_clk period of %.3f ns (%.2f MHz), axi_clk %.3f ns, delays %0s", $time, test_name,
               PERIOD_NS, 1000.0 / PERIOD_NS, 2.0 * PERIOD_NS, PERIOD_BUILT_IN ? "built in" : "computed at run time");

      if (test_name != "random_start") initial_reset();
      case (test_name)
        "workload":     run_workload();
        "frames":       run_frames();
        "collisions":   run_collisions();
        "malformed":    run_malformed();
        "tables":       run_tables();
        "gaps":         run_gaps();
        "stalls":       run_stalls();
        "core_reset":   run_core_reset();
        "random_start": run_random_start();
        "settings":     run_settings();
        default:        fail($sformatf("no run named %s", test_name));
      endcase
      if (!latency_reported) report_latency();
      $display("[%0t] %0d frames in, %0d frames out, %0d cycles", $time, frames_in, frames_out, cycle);
    end
    finish_run();
  end

endmodule
