// Reset synchronizer. Assertion and release both wait for a clock edge, so a
// reset of one domain never changes a signal between the other domain's
// edges. The output is held inactive during scan shift.
module dru_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n};
  end

  assign reset = ~stage[1] & ~scan_en;

endmodule
