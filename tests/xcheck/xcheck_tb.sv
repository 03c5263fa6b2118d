`timescale 1ns/1ps
// Control outputs after the shortest reset from an unknown state
module xcheck_tb;

  localparam real CORE_HALF_PERIOD_NS = 3.759;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES = 400;

  logic        core_clk = 0;
  logic        axi_clk = 0;
  logic        core_rst_n = 0;
  logic        axi_rst_n = 0;

  wire         s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast;
  wire  [15:0] m_axis_tdata;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire  [1:0]  s_axil_bresp, s_axil_rresp;
  wire  [31:0] s_axil_rdata;
  wire  [7:0]  scan_out;

  muslin_dru dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (16'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // axi_clk is core_clk divided by two, rising with it
  always begin
    #(CORE_HALF_PERIOD_NS);
    core_clk = 1;
    axi_clk = ~axi_clk;
    #(CORE_HALF_PERIOD_NS);
    core_clk = 0;
  end

  wire [8:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready,
                        s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  string names [9] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "s_axil_awready",
                       "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  int unknown [9];
  int first_unknown [9];
  int scan_unknown = 0;
  int input_ready = -1;
  int failed = 0;
  bit scan_out_zero;

  initial begin
    scan_out_zero = $test$plusargs("scan_out_zero");

    // The RTL's assertions are disabled by the internal resets, which are
    // unknown until the synchronizers have taken the first edges.
    $assertoff(0);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $asserton(0);
    core_rst_n = 1;
    axi_rst_n = 1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      for (int index = 0; index < 9; index++) begin
        if ($isunknown(control[8 - index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
            $error("xcheck: %s is %b, %0d cycles after the release", names[index], control[8 - index], cycle);
          end
          unknown[index]++;
        end
      end
      if ($isunknown(scan_out) || (scan_out_zero && scan_out !== 8'd0)) begin
        if (scan_out_zero && scan_unknown == 0)
          $error("xcheck: scan_out is %b, %0d cycles after the release", scan_out, cycle);
        scan_unknown++;
      end
      if (input_ready < 0 && s_axis_tready === 1'b1)
        input_ready = cycle;
      @(negedge core_clk);
    end

    // Summary
    for (int index = 0; index < 9; index++) begin
      if (unknown[index]) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first %0d cycles after the release",
                 names[index], unknown[index], IDLE_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    $display("xcheck: s_axis_tready high %0d core cycles after the release", input_ready);
    $display("xcheck: scan_out %s in %0d of %0d cycles (last %b)",
             scan_out_zero ? "not 0" : "unknown", scan_unknown, IDLE_CYCLES, scan_out);
    if (scan_out_zero && scan_unknown)
      failed++;
    if (failed)
      $fatal(1, "xcheck: FAIL, %0d of 9 control outputs unknown after the release", failed);
    $display("xcheck: PASS, 9 control outputs known for %0d cycles after a %0d-cycle reset",
             IDLE_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
