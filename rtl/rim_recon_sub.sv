// Rotator 2, QPSK symbol, subtract and saturate, and the "held" word at S6.
module rim_recon_sub
  import rim_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic signed [TRIG_W-1:0]  cos_s2,
  input  logic signed [TRIG_W-1:0]  sin_s2,
  input  logic [63:0]               current,
  input  logic [1:0]                qpsk_s4,
  input  logic                      sub_s3,      // subtract enable formed at S3
  input  logic                      first_s5,
  input  logic [31:0]               x_s5,
  output logic [31:0]               out_s6,      // subtracted sample
  output logic [63:0]               held,
  output logic                      clip_s6,
  output logic [31:0]               m_tdata
);

  // ROTATOR 2
  logic signed [SAMPLE_W-1:0] w_i;
  logic signed [SAMPLE_W-1:0] w_q;

  rim_cmul #(
    .A_W   (SAMPLE_W),
    .B_W   (TRIG_W),
    .SHIFT (14),
    .OUT_W (SAMPLE_W),
    .CONJ  (1'b1)
  ) u_rot (
    .clk  (clk),
    .a_re (current[15:0]),
    .a_im (current[31:16]),
    .b_re (cos_s2),
    .b_im (sin_s2),
    .p_re (w_i),
    .p_im (w_q)
  );

  // QPSK SYMBOL, S5
  logic signed [17:0] wi_ext, wq_ext;
  logic signed [17:0] a_wi, a_wq, b_wi, b_wq;
  logic signed [17:0] r_i, r_q;
  logic               sub_s4, sub_s5, sub_s6;

  assign wi_ext = 18'(w_i);
  assign wq_ext = 18'(w_q);
  assign a_wi   = qpsk_s4[0] ? -wi_ext : wi_ext;
  assign a_wq   = qpsk_s4[0] ? -wq_ext : wq_ext;
  assign b_wi   = qpsk_s4[1] ? -wi_ext : wi_ext;
  assign b_wq   = qpsk_s4[1] ? -wq_ext : wq_ext;

  always_ff @(posedge clk) begin
    r_i <= a_wi - b_wq;
    r_q <= a_wq + b_wi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_s4 <= 1'b0;
      sub_s5 <= 1'b0;
      sub_s6 <= 1'b0;
    end else begin
      sub_s4 <= sub_s3;
      sub_s5 <= sub_s4;
      sub_s6 <= sub_s5;
    end
  end

  // SUBTRACT AND SATURATE, S6
  logic signed [18:0] diff_i, diff_q;
  logic               sat_i, sat_q;
  logic               sat6_i, sat6_q;
  logic [31:0]        x_s6;

  assign diff_i = 19'($signed(x_s5[15:0])) - 19'(r_i);
  assign diff_q = 19'($signed(x_s5[31:16])) - 19'(r_q);
  assign sat_i  = (diff_i > 19'sd32767) | (diff_i < -19'sd32768);
  assign sat_q  = (diff_q > 19'sd32767) | (diff_q < -19'sd32768);

  always_ff @(posedge clk) begin
    out_s6[15:0]  <= sat_i ? {diff_i[18], {15{~diff_i[18]}}} : diff_i[15:0];
    out_s6[31:16] <= sat_q ? {diff_q[18], {15{~diff_q[18]}}} : diff_q[15:0];
    sat6_i        <= sat_i;
    sat6_q        <= sat_q;
    x_s6          <= x_s5;
    if (sub_s5 & first_s5) begin
      held <= current;
    end
  end

  assign clip_s6 = sub_s6 & (sat6_i | sat6_q);

  // OUTPUT REGISTER, S7
  always_ff @(posedge clk) begin
    m_tdata <= sub_s6 ? out_s6 : x_s6;
  end

endmodule
