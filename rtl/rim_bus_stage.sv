// One register stage of the beam-weight bus, data loaded only on valid.
module rim_bus_stage
  import rim_pkg::*;
(
  input  logic             clk,
  input  logic             test_mode,

  input  logic [BUS_W-1:0] in_data,
  input  logic             in_valid,
  output logic [BUS_W-1:0] out_data,
  output logic             out_valid
);

  logic data_clk;

  // No reset anywhere here, so a core reset never drops a beat. The valid
  // flop becomes known one cycle after its input does.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  // DATA
  rim_clkgate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
