`timescale 1ns/1ps
// Scan shift through every chain of the gate netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 100;
  localparam real HALF_PERIOD_NS = 20.0;

  logic        core_clk = 0;
  logic        axi_clk = 0;
  logic        scan_en = 1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast;
  wire  [15:0] m_axis_tdata;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire  [1:0]  s_axil_bresp, s_axil_rresp;
  wire  [31:0] s_axil_rdata;

  muslin_dru dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (1'b1),
    .axi_rst_n      (1'b1),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks, 25 MHz and in phase
  always #(HALF_PERIOD_NS) begin
    core_clk = ~core_clk;
    axi_clk = ~axi_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  bit stream [CHAINS][];
  int errors = 0;
  int unknown = 0;
  int compared [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length for chain %0d", chain);
      if ($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value))
        inverted[chain] = value[0];
      if (length[chain] < 1)
        $fatal(1, "scan: chain %0d has no flops", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Each chain gets its own seed of one maximal-length sequence, so that
    // crossed or merged chains show up as mismatches.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0135_79BD);
      stream[chain] = new[longest + MARGIN];
      for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
        state = {state[29:0], state[30] ^ state[27]};
        stream[chain][cycle] = state[0];
      end
    end

    // Inputs change on falling edges. Rising edge k takes bit k in, and
    // after rising edge k + length - 1 that bit is on scan_out.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0)
        check(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
    end
    @(negedge core_clk);
    check(longest + MARGIN - 1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
    if (errors || unknown)
      $fatal(1, "scan: FAIL, %0d mismatches and %0d unknown bits at scan_out", errors, unknown);
    $display("scan: PASS, %0d chains shifted %0d cycles", CHAINS, longest + MARGIN);
    $finish;
  end

  task automatic check(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = edge_count - length[chain] + 1;
      logic expected;
      if (source < 0)
        continue;
      expected = stream[chain][source] ^ inverted[chain];
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        if (unknown < 20)
          $error("scan: chain %0d, scan_out is %b after edge %0d", chain, scan_out[chain], edge_count);
        unknown++;
      end else if (scan_out[chain] !== expected) begin
        if (errors < 20)
          $error("scan: chain %0d, scan_out %b after edge %0d, expected %b (bit %0d)",
                 chain, scan_out[chain], edge_count, expected, source);
        errors++;
      end
    end
  endtask

endmodule
