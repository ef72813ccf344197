// Rotator 1 and the conjugate QPSK symbol, the correlator's input.
module rim_derotator
  import rim_pkg::*;
(
  input  logic                      clk,
  input  logic [31:0]               x_s2,
  input  logic signed [TRIG_W-1:0]  cos_s2,
  input  logic signed [TRIG_W-1:0]  sin_s2,
  input  logic [1:0]                qpsk_s4,
  output logic signed [17:0]        z_i,       // beat entering S5
  output logic signed [17:0]        z_q
);

  logic signed [SAMPLE_W-1:0] y_i;
  logic signed [SAMPLE_W-1:0] y_q;

  // ROTATOR 1
  rim_cmul #(
    .A_W   (SAMPLE_W),
    .B_W   (TRIG_W),
    .SHIFT (14),
    .OUT_W (SAMPLE_W),
    .CONJ  (1'b0)
  ) u_rot (
    .clk  (clk),
    .a_re (x_s2[15:0]),
    .a_im (x_s2[31:16]),
    .b_re (cos_s2),
    .b_im (sin_s2),
    .p_re (y_i),
    .p_im (y_q)
  );

  // CONJUGATE QPSK
  // The sum of two full-scale parts needs 18 bits: -32768 and -32768 with
  // both signs negative gives +65536.
  logic signed [17:0] yi_ext, yq_ext;
  assign yi_ext = 18'(y_i);
  assign yq_ext = 18'(y_q);

  logic signed [17:0] a_yi, a_yq, b_yi, b_yq;
  assign a_yi = qpsk_s4[0] ? -yi_ext : yi_ext;
  assign a_yq = qpsk_s4[0] ? -yq_ext : yq_ext;
  assign b_yi = qpsk_s4[1] ? -yi_ext : yi_ext;
  assign b_yq = qpsk_s4[1] ? -yq_ext : yq_ext;

  assign z_i = a_yi + b_yq;
  assign z_q = a_yq - b_yi;

endmodule
