// Two-stage complex multiply with rounding and saturation, a times b or a times conj(b).
module rim_cmul #(
  parameter int A_W   = 16,
  parameter int B_W   = 16,
  parameter int SHIFT = 14,
  parameter int OUT_W = 16,
  parameter bit CONJ  = 1'b0
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] p_re,
  output logic signed [OUT_W-1:0] p_im
);

  localparam int LO_W   = B_W / 2;
  localparam int HI_W   = B_W - LO_W;
  localparam int PART_W = A_W + LO_W + 1;
  localparam int SUM_W  = A_W + B_W + 2;

  // STAGE 1: a times the high and low halves of b
  logic signed [HI_W-1:0]   re_hi;
  logic signed [HI_W-1:0]   im_hi;
  logic signed [LO_W:0]     re_lo;
  logic signed [LO_W:0]     im_lo;
  logic signed [PART_W-1:0] are_bre_hi, are_bre_lo;
  logic signed [PART_W-1:0] aim_bim_hi, aim_bim_lo;
  logic signed [PART_W-1:0] are_bim_hi, are_bim_lo;
  logic signed [PART_W-1:0] aim_bre_hi, aim_bre_lo;

  assign re_hi = b_re[B_W-1:LO_W];
  assign im_hi = b_im[B_W-1:LO_W];
  assign re_lo = {1'b0, b_re[LO_W-1:0]};
  assign im_lo = {1'b0, b_im[LO_W-1:0]};

  always_ff @(posedge clk) begin
    are_bre_hi <= PART_W'(a_re * re_hi);
    are_bre_lo <= PART_W'(a_re * re_lo);
    aim_bim_hi <= PART_W'(a_im * im_hi);
    aim_bim_lo <= PART_W'(a_im * im_lo);
    are_bim_hi <= PART_W'(a_re * im_hi);
    are_bim_lo <= PART_W'(a_re * im_lo);
    aim_bre_hi <= PART_W'(a_im * re_hi);
    aim_bre_lo <= PART_W'(a_im * re_lo);
  end

  // STAGE 2: partial products summed, rounded and saturated
  logic signed [SUM_W-1:0] re_re, im_im, re_im, im_re;
  logic signed [SUM_W-1:0] sum_re, sum_im;
  logic signed [SUM_W-1:0] round_re, round_im;

  assign re_re = (SUM_W'(are_bre_hi) <<< LO_W) + SUM_W'(are_bre_lo);
  assign im_im = (SUM_W'(aim_bim_hi) <<< LO_W) + SUM_W'(aim_bim_lo);
  assign re_im = (SUM_W'(are_bim_hi) <<< LO_W) + SUM_W'(are_bim_lo);
  assign im_re = (SUM_W'(aim_bre_hi) <<< LO_W) + SUM_W'(aim_bre_lo);

  if (CONJ) begin : g_conj
    assign sum_re = re_re + im_im;
    assign sum_im = im_re - re_im;
  end else begin : g_plain
    assign sum_re = re_re - im_im;
    assign sum_im = im_re + re_im;
  end

  assign round_re = (sum_re + SUM_W'(1 <<< (SHIFT - 1))) >>> SHIFT;
  assign round_im = (sum_im + SUM_W'(1 <<< (SHIFT - 1))) >>> SHIFT;

  always_ff @(posedge clk) begin
    p_re <= saturate(round_re);
    p_im <= saturate(round_im);
  end

  function automatic logic signed [OUT_W-1:0] saturate(input logic signed [SUM_W-1:0] v);
    logic signed [SUM_W-1:0] top;
    logic signed [SUM_W-1:0] bottom;
    top    = SUM_W'((1 <<< (OUT_W - 1)) - 1);
    bottom = -top - 1;
    if (v > top) begin
      return OUT_W'(top);
    end else if (v < bottom) begin
      return OUT_W'(bottom);
    end else begin
      return OUT_W'(v);
    end
  endfunction

endmodule
