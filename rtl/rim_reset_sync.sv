// Reset synchronizer built from plain flops.
module rim_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [1:0] stage;

  // The scan flops have no asynchronous reset, so the raw reset is sampled
  // like data. Assertion is seen two edges late and the minimum pulse covers it.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign rst_n_sync = stage[1];

endmodule
