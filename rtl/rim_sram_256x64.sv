// Estimate store macro, 256 words of 64 bits.
module rim_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Read data is valid after the edge that samples a read and turns unknown
  // after any edge with ce low, so users register it exactly one edge later.
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
