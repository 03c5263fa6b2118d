// Single-port SRAM wrapper
module dru_sram_1p #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            enable,
  input  logic            write,
  input  logic [7:0]      addr,
  input  logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] wmask,
  output logic [BITS-1:0] rdata
);

  // BIST port unused, delay select tied high as the datasheet asks
  if (BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        (wmask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end else begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        (wmask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0)
    );
  end

endmodule
