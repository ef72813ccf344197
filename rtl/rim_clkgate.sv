// Clock gate for the partition's gated units, the kit's integrated clock gate.
module rim_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
