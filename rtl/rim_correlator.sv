// RB sums of the derotated beats and the residual, and the smoothed write-back word.
module rim_correlator
  import rim_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     gate_en,

  // BEATS
  input  logic signed [17:0]       z_i,          // beat entering S5
  input  logic signed [17:0]       z_q,
  input  logic                     band_s4,
  input  logic                     first_s4,
  input  logic                     band_s5,
  input  logic                     last_s5,
  input  logic                     band_s6,
  input  logic                     first_s6,
  input  logic [31:0]              out_s6,       // subtracted sample at S6
  input  logic [63:0]              held,
  input  logic [6:0]               brb_s6,
  input  logic [2:0]               ant_s6,

  // SETTINGS OF THE RB AT ITS LAST BEAT
  input  logic                     rb_acq,
  input  logic [3:0]               rb_mu,

  // RB RESULTS
  output logic signed [SUM_W-1:0]  sum_i,
  output logic signed [SUM_W-1:0]  sum_q,
  output logic [SUM_W-1:0]         mag_sum,

  // WRITE-BACK
  output logic                     wb_valid,
  output logic [6:0]               wb_brb,
  output logic [2:0]               wb_ant,
  output logic [63:0]              wb_word
);

  localparam int RESID_W = 35;

  logic gclk;

  rim_clkgate u_gate (
    .clk       (clk),
    .enable    (gate_en),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // RB SUM S AT EDGE 5
  always_ff @(posedge gclk) begin
    if (band_s4) begin
      sum_i <= (first_s4 ? '0 : sum_i) + SUM_W'(z_i);
      sum_q <= (first_s4 ? '0 : sum_q) + SUM_W'(z_q);
    end
  end

  // MAGNITUDE SUM A, EDGES 5 TO 8
  logic signed [17:0] z5_i, z5_q;
  logic [16:0]        abs6_i, abs6_q;
  logic [17:0]        amag7;
  logic [7:5]         mag_band;
  logic [7:5]         mag_first;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mag_band  <= '0;
      mag_first <= '0;
    end else begin
      mag_band  <= {mag_band[6:5], band_s4};
      mag_first <= {mag_first[6:5], first_s4};
    end
  end

  always_ff @(posedge gclk) begin
    z5_i   <= z_i;
    z5_q   <= z_q;
    abs6_i <= z5_i[17] ? 17'(-z5_i) : 17'(z5_i);
    abs6_q <= z5_q[17] ? 17'(-z5_q) : 17'(z5_q);
    if (abs6_i >= abs6_q) begin
      amag7 <= 18'(abs6_i) + 18'(abs6_q >> 1);
    end else begin
      amag7 <= 18'(abs6_q) + 18'(abs6_i >> 1);
    end
    if (mag_band[7]) begin
      mag_sum <= (mag_first[7] ? '0 : mag_sum) + SUM_W'(amag7);
    end
  end

  // RESIDUAL SUM P, EDGES 7 AND 8
  logic signed [15:0]        o_i, o_q;
  logic signed [23:0]        sq_i_hi, sq_i_lo, sq_q_hi, sq_q_lo;
  logic                      res_band7;
  logic                      res_first7;
  logic [RESID_W-1:0]        resid;

  assign o_i = out_s6[15:0];
  assign o_q = out_s6[31:16];

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_band7  <= 1'b0;
      res_first7 <= 1'b0;
    end else begin
      res_band7  <= band_s6;
      res_first7 <= first_s6;
    end
  end

  always_ff @(posedge gclk) begin
    sq_i_hi <= 24'(o_i * $signed(o_i[15:8]));
    sq_i_lo <= 24'(o_i * $signed({1'b0, o_i[7:0]}));
    sq_q_hi <= 24'(o_q * $signed(o_q[15:8]));
    sq_q_lo <= 24'(o_q * $signed({1'b0, o_q[7:0]}));
    if (res_band7) begin
      resid <= (res_first7 ? '0 : resid) +
               RESID_W'((RESID_W'(sq_i_hi) <<< 8) + RESID_W'(sq_i_lo) +
                        (RESID_W'(sq_q_hi) <<< 8) + RESID_W'(sq_q_lo));
    end
  end

  // WRITE-BACK PIPELINE, EDGES 6 TO 11
  logic [10:6]               wtok;
  logic signed [27:0]        s85_i, s85_q;
  logic signed [15:0]        g_i, g_q;
  logic [63:0]               word7, word8;
  logic [63:32]              word9, word10;
  logic [6:0]                brb_w [7:10];
  logic [2:0]                ant_w [7:10];
  logic [3:0]                step8, step9, step10;
  logic signed [16:0]        d8_i, d8_q;
  logic signed [15:0]        c9_i, c9_q, c10_i, c10_q;
  logic [42:18]              r85;
  logic signed [24:0]        d10_r;

  always_ff @(posedge gclk) begin
    if (rst) begin
      wtok <= '0;
    end else begin
      wtok <= {wtok[9:6], band_s5 & last_s5 & ~rb_acq};
    end
  end

  // 85/2048 stands in for 1/24.
  always_ff @(posedge gclk) begin
    s85_i <= 28'(times85(43'(sum_i))) + 28'sd1024;
    s85_q <= 28'(times85(43'(sum_q))) + 28'sd1024;

    g_i      <= sat16(s85_i >>> 11);
    g_q      <= sat16(s85_q >>> 11);
    word7    <= held;
    brb_w[7] <= brb_s6;
    ant_w[7] <= ant_s6;

    d8_i     <= 17'(g_i) - 17'($signed(word7[15:0]));
    d8_q     <= 17'(g_q) - 17'($signed(word7[31:16]));
    step8    <= (word7[63:56] < 8'(rb_mu)) ? word7[59:56] : rb_mu;
    word8    <= word7;
    brb_w[8] <= brb_w[7];
    ant_w[8] <= ant_w[7];

    c9_i     <= $signed(word8[15:0]) + 16'(d8_i >>> step8);
    c9_q     <= $signed(word8[31:16]) + 16'(d8_q >>> step8);
    r85      <= 25'((times85(43'(resid)) + 43'd131072) >> 18);
    step9    <= step8;
    word9    <= word8[63:32];
    brb_w[9] <= brb_w[8];
    ant_w[9] <= ant_w[8];

    d10_r     <= $signed({1'b0, residual_sample(r85)}) - $signed({1'b0, word9[55:32]});
    c10_i     <= c9_i;
    c10_q     <= c9_q;
    step10    <= step9;
    word10    <= word9;
    brb_w[10] <= brb_w[9];
    ant_w[10] <= ant_w[9];
  end

  logic [RES_W-1:0] r_new;
  logic [7:0]       count_new;

  assign r_new     = RES_W'($signed({1'b0, word10[55:32]}) + (d10_r >>> step10));
  assign count_new = (word10[63:56] == 8'hff) ? 8'hff : word10[63:56] + 8'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wtok[10];
    end
  end

  always_ff @(posedge gclk) begin
    wb_word <= {count_new, r_new, c10_q, c10_i};
    wb_brb  <= brb_w[10];
    wb_ant  <= ant_w[10];
  end

  function automatic logic [42:0] times85(input logic [42:0] v);
    return (v << 6) + (v << 4) + (v << 2) + v;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [27:0] v);
    if (v > 28'sd32767) begin
      return 16'sh7fff;
    end else if (v < -28'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(v);
    end
  endfunction

  function automatic logic [RES_W-1:0] residual_sample(input logic [42:18] v);
    if (v[42]) begin
      return '1;
    end else begin
      return v[18 +: RES_W];
    end
  endfunction

endmodule
