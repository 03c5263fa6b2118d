`timescale 1ns/1ps
// Sustained rate: frames back to back at one beat a cycle with the output always ready
//
// After both resets, the recommended reciprocal table, the identity mesh, DISP_K = 60,000 and
// CTRL.RUN = 1, the source offers FRAMES frames of natural scenes with TVALID high in every cycle
// from the first beat of the first frame to the last beat of the last, and m_axis_tready is high
// throughout. The run passes when
//   - s_axis_tready is high in every cycle from the first beat's take to the last beat's take,
//   - the first beats of consecutive frames are taken PIXELS cycles apart (786,432 at 1024 x 768),
//   - m_axis_tvalid is high in every cycle from the first output beat to the last,
//   - the first output beats of consecutive frames leave PIXELS cycles apart,
//   - every output frame has PIXELS beats, TUSER on its first beat alone and TLAST at each row's end.
// Pixel values are the sign-off bench's to judge; this run judges only the timing of the ports.
// It prints RATE PASS or RATE FAIL lines and ends with a non-zero exit on a failure.
module rate_tb;

  import dru_model_pkg::*;
  import dru_tb_pkg::*;

  localparam int FRAMES = 3;
  localparam bit [11:0] ADDR_CTRL   = 12'h000;
  localparam bit [11:0] ADDR_DISP_K = 12'h008;
  localparam bit [11:0] ADDR_RECIP  = 12'h400;
  localparam bit [11:0] ADDR_MESH   = 12'h800;

`ifdef RATE_PERIOD_NS
  localparam real PERIOD_NS = `RATE_PERIOD_NS;
`else
  localparam real PERIOD_NS = 7.518;
`endif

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

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(PERIOD_NS) axi_clk = !axi_clk;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("RATE FAIL %s", message);
  endfunction

  // AXI4-Lite write with address and data together, OKAY expected
  task automatic axil_write(input bit [11:0] addr, input word_t data);
    int waited = 0;
    @(negedge axi_clk);
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1;
    s_axil_bready  = 1;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
      @(posedge axi_clk);
      #(PERIOD_NS / 2.0);
      if (s_axil_awready) s_axil_awvalid = 0;
      if (s_axil_wready) s_axil_wvalid = 0;
      if (s_axil_bvalid) begin
        if (s_axil_bresp !== 2'b00) fail($sformatf("write of 0x%03h ended with response %0d", addr, s_axil_bresp));
        s_axil_bready = 0;
      end
      if (++waited > 100) begin
        fail($sformatf("write of 0x%03h not answered in 100 axi_clk cycles", addr));
        $fatal(1, "RATE FAIL watchdog");
      end
    end
    // the ready that took the last handshake has been seen; leave the bus idle for a cycle
    @(posedge axi_clk);
  endtask

  // Source: every frame's beats, offered back to back
  beat_t source[$];
  bit    source_on = 0;

  // Counts, in core_clk cycles from the first rising edge
  longint cycle = 0;
  longint in_first_take = -1, in_last_take = -1;
  longint in_frame_take[FRAMES];
  int     in_frames = 0;
  longint in_beats = 0;
  longint ready_low = 0;          // cycles with TREADY low from the first take on, while beats remain
  longint out_first = -1, out_last = -1;
  longint out_frame_first[FRAMES];
  int     out_frames = 0;
  longint out_beats = 0;
  longint out_frame_beats = 0;
  longint valid_low = 0;          // cycles with TVALID low between the first and the last output beat
  longint valid_low_open = 0;     // low cycles since the last output beat
  longint out_first_valid_low = -1;
  longint max_cycles = longint'(FRAMES + 2) * PIXELS;

  always @(posedge core_clk) begin
    bit taken;
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      $fatal(1, "RATE FAIL watchdog");
    end

    // input
    taken = s_axis_tvalid && s_axis_tready;
    if (source_on && in_first_take >= 0 && source.size() > 0 && !s_axis_tready) ready_low++;
    if (taken) begin
      if (in_first_take < 0) in_first_take = cycle;
      in_last_take = cycle;
      if (s_axis_tuser) begin
        if (in_frames < FRAMES) in_frame_take[in_frames] = cycle;
        in_frames++;
      end
      in_beats++;
      void'(source.pop_front());
    end
    if (source_on && source.size() > 0) begin
      s_axis_tvalid <= 1;
      {s_axis_tdata, s_axis_tuser, s_axis_tlast} <= {source[0].data, source[0].user, source[0].last};
    end else begin
      s_axis_tvalid <= 0;
    end

    // output
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_first < 0) out_first = cycle;
      valid_low += valid_low_open;
      valid_low_open = 0;
      if (m_axis_tuser) begin
        if (out_frames > 0 && out_frame_beats != PIXELS)
          fail($sformatf("output frame %0d had %0d beats", out_frames - 1, out_frame_beats));
        if (out_frame_beats % WIDTH != 0 && out_frames > 0)
          fail($sformatf("TUSER in column %0d of an output row", out_frame_beats % WIDTH));
        if (out_frames < FRAMES) out_frame_first[out_frames] = cycle;
        out_frames++;
        out_frame_beats = 0;
      end else if (out_frames == 0) begin
        fail("output beat before the first TUSER");
      end
      if (m_axis_tlast !== ((out_frame_beats % WIDTH) == WIDTH - 1))
        fail($sformatf("TLAST %b at column %0d of output frame %0d", m_axis_tlast, out_frame_beats % WIDTH,
                       out_frames - 1));
      out_frame_beats++;
      out_beats++;
      out_last = cycle;
    end else if (out_first >= 0) begin
      if (out_first_valid_low < 0 && out_beats < longint'(FRAMES) * PIXELS) out_first_valid_low = cycle;
      valid_low_open++;
    end
    m_axis_tready <= core_rst_n;
  end

  word_t  recip[256];
  word_t  mesh[256];
  depth_t scene[];

  initial begin
    core_rst_n = 0;
    axi_rst_n  = 0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n  = 1;
    repeat (300) @(negedge core_clk);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low 300 cycles after reset");

    recommended_recip_table(recip);
    identity_mesh(mesh);
    for (int i = 0; i < 256; i++) axil_write(ADDR_RECIP + 12'(4 * i), recip[i]);
    for (int i = 0; i < 256; i++) axil_write(ADDR_MESH + 12'(4 * i), mesh[i]);
    axil_write(ADDR_DISP_K, 32'd60_000);
    axil_write(ADDR_CTRL, 32'd1);

    for (int f = 0; f < FRAMES; f++) begin
      dru_stimulus::scene_natural(scene, 32'(1000 + f));
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          source.push_back(beat_t'{data: scene[y * WIDTH + x], user: (x == 0 && y == 0), last: (x == WIDTH - 1)});
    end
    @(negedge core_clk);
    source_on = 1;

    while (out_beats < longint'(FRAMES) * PIXELS) @(negedge core_clk);
    repeat (20) @(negedge core_clk);

    // judgement
    if (in_beats != longint'(FRAMES) * PIXELS) fail($sformatf("%0d input beats taken", in_beats));
    if (in_frames != FRAMES) fail($sformatf("%0d TUSER beats taken", in_frames));
    if (ready_low != 0) fail($sformatf("s_axis_tready low in %0d cycles once the stream ran", ready_low));
    for (int f = 1; f < FRAMES; f++)
      if (in_frame_take[f] - in_frame_take[f - 1] != PIXELS)
        fail($sformatf("input frame %0d taken %0d cycles after frame %0d, period %0d expected", f,
                       in_frame_take[f] - in_frame_take[f - 1], f - 1, PIXELS));
    if (out_frames != FRAMES) fail($sformatf("%0d output frames", out_frames));
    else if (out_frame_beats != PIXELS) fail($sformatf("output frame %0d had %0d beats", FRAMES - 1, out_frame_beats));
    if (valid_low != 0)
      fail($sformatf("m_axis_tvalid low in %0d cycles between the first and the last output beat, first at cycle %0d",
                     valid_low, out_first_valid_low));
    for (int f = 1; f < FRAMES && f < out_frames; f++)
      if (out_frame_first[f] - out_frame_first[f - 1] != PIXELS)
        fail($sformatf("output frame %0d left %0d cycles after frame %0d, period %0d expected", f,
                       out_frame_first[f] - out_frame_first[f - 1], f - 1, PIXELS));

    $display("RATE input: %0d frames, %0d beats in %0d cycles from the first take to the last, TREADY low in %0d",
             in_frames, in_beats, in_last_take - in_first_take + 1, ready_low);
    for (int f = 1; f < FRAMES; f++)
      $display("RATE input frame period %0d: %0d cycles", f, in_frame_take[f] - in_frame_take[f - 1]);
    $display("RATE output: %0d frames, %0d beats in %0d cycles from the first beat to the last, TVALID low in %0d",
             out_frames, out_beats, out_last - out_first + 1, valid_low);
    for (int f = 1; f < FRAMES && f < out_frames; f++)
      $display("RATE output frame period %0d: %0d cycles", f, out_frame_first[f] - out_frame_first[f - 1]);
    $display("RATE frame 0, from the take of its first pixel to its last output pixel: %0d cycles",
             out_frames > 1 ? out_frame_first[1] - 1 - in_frame_take[0] : -1);
    if (failures == 0) begin
      $display("RATE PASS one pixel per cycle with %0d frames back to back", FRAMES);
      $finish;
    end else begin
      $fatal(1, "RATE FAIL %0d failures", failures);
    end
  end

endmodule
