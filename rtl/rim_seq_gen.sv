// Gold sequence generator, two bits per band beat, piped to the QPSK stage.
module rim_seq_gen
  import rim_pkg::*;
(
  input  logic              clk,
  input  logic              s0_band,
  input  logic              s0_band_first,
  input  logic [LFSR_W-1:0] sym_x1,
  input  logic [LFSR_W-1:0] sym_x2,
  output logic [1:0]        qpsk_s4       // c0 in bit 0, c1 in bit 1
);

  logic [LFSR_W-1:0] x1;
  logic [LFSR_W-1:0] x2;
  logic [LFSR_W-1:0] src1;
  logic [LFSR_W-1:0] src2;
  logic [1:0]        bits_s1, bits_s2, bits_s3;

  // Both states start from the context at the first band beat of every antenna-symbol.
  assign src1 = s0_band_first ? sym_x1 : x1;
  assign src2 = s0_band_first ? sym_x2 : x2;

  always_ff @(posedge clk) begin
    if (s0_band) begin
      x1      <= {src1[4] ^ src1[1], src1[3] ^ src1[0], src1[30:2]};
      x2      <= {src2[4] ^ src2[3] ^ src2[2] ^ src2[1],
                  src2[3] ^ src2[2] ^ src2[1] ^ src2[0], src2[30:2]};
      bits_s1 <= src1[1:0] ^ src2[1:0];
    end
    bits_s2 <= bits_s1;
    bits_s3 <= bits_s2;
    qpsk_s4 <= bits_s3;
  end

endmodule
