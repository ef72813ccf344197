// Delay loop: slope tracking per antenna, phase accumulator and sine table.
module rim_delay_track
  import rim_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       gate_en,

  // BEAT AT S0
  input  logic                       s0_band,
  input  logic                       s0_rb_first,
  input  logic                       s0_rb_last,
  input  logic                       s0_cnt_first,  // counters at the first beat of an RB
  input  logic [6:0]                 s0_cnt_brb,
  input  logic                       s0_band_first,
  input  logic [6:0]                 s0_brb,
  input  logic [2:0]                 s0_ant,
  input  logic                       s0_win_start,
  input  logic                       s0_end_ok,

  // SYMBOL CONTEXT AND FLUSH
  input  logic [3:0]                 sym_gain_trk,
  input  logic [3:0]                 rb_gain_acq,
  input  logic                       rb_track_en,
  input  logic                       flush_load,
  input  logic [SLOPE_W-1:0]         flush_delay,

  // RB RESULTS
  input  logic                       sum_done,      // RB sum complete in the correlator
  input  logic [6:0]                 sum_brb,
  input  logic signed [SUM_W-1:0]    sum_i,
  input  logic signed [SUM_W-1:0]    sum_q,
  input  logic [SUM_W-1:0]           mag_sum,       // valid three cycles after sum_done
  input  logic [63:0]                held,
  input  logic                       held_new,      // "held" loads at the next edge

  // OUTPUTS
  output logic signed [TRIG_W-1:0]   cos_s2,
  output logic signed [TRIG_W-1:0]   sin_s2,
  output logic                       rb_acq        // mode of the RB whose last beat passed S0
);

  localparam int NORM_W  = 21;
  localparam int PROD_W  = 2 * MANT_W + 1;
  localparam int EPOCH_W = 4;

  logic gclk;
  logic save_busy;       // save waiting for the last error of the band
  logic update;          // both RBs of the pair qualified
  logic update_live;     // pair of the open window
  logic update_saving;   // pair of the antenna-symbol being saved

  rim_clkgate u_gate (
    .clk       (clk),
    .enable    (gate_en | save_busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // SINE TABLE
  function automatic int sine_q14(input int n);
    real x;
    real term;
    real sum;
    x    = 3.14159265358979323846 * n / 512.0;
    term = x;
    sum  = x;
    for (int k = 1; k < 14; k++) begin
      term = -term * x * x / ((2 * k) * (2 * k + 1));
      sum  = sum + term;
    end
    return int'(16384.0 * sum);
  endfunction

  function automatic logic [256*15-1:0] table_fill(input bit rising);
    logic [256*15-1:0] v;
    for (int n = 0; n < 256; n++) begin
      v[n*15 +: 15] = 15'(sine_q14(rising ? n : 256 - n));
    end
    return v;
  endfunction

  localparam logic [256*15-1:0] SIN_TABLE = table_fill(1'b1);   // T[i]
  localparam logic [256*15-1:0] COS_TABLE = table_fill(1'b0);   // T[256-i]

  // MANTISSA NORMALIZATION
  // Both parts move right by the least shift that brings each into 10 bits.
  function automatic logic [2*MANT_W-1:0] norm(input logic signed [NORM_W-1:0] v_i,
                                               input logic signed [NORM_W-1:0] v_q);
    logic [NORM_W-1:0]        spread;
    logic [4:0]               shift;
    logic signed [MANT_W-1:0] s_i;
    logic signed [MANT_W-1:0] s_q;
    spread = (v_i ^ (v_i >>> 1)) | (v_q ^ (v_q >>> 1));
    shift  = '0;
    for (int j = MANT_W - 1; j < NORM_W - 1; j++) begin
      if (spread[j]) begin
        shift = 5'(j - MANT_W + 2);
      end
    end
    s_i = MANT_W'(v_i >>> shift);
    s_q = MANT_W'(v_q >>> shift);
    return {s_q, s_i};
  endfunction

  function automatic logic [NORM_W-1:0] amag(input logic [NORM_W-1:0] a,
                                             input logic [NORM_W-1:0] b);
    if (a >= b) begin
      return a + (b >> 1);
    end else begin
      return b + (a >> 1);
    end
  endfunction

  function automatic logic [NORM_W-1:0] abs_value(input logic signed [NORM_W-1:0] v);
    return v[NORM_W-1] ? NORM_W'(-v) : NORM_W'(v);
  endfunction

  // SAVED SLOPES AND MODES
  localparam int MEAN_FIRST = NUM_RB - 64;
  localparam int ESUM_W     = 18;
  localparam int MEAN_W     = SLOPE_W + 7;

  logic [SLOPE_W-1:0]       saved [NUM_ANT];
  logic [NUM_ANT-1:0]       mode_acq;
  logic [3:0]               save_wait;
  logic [2:0]               save_ant;
  logic [EPOCH_W-1:0]       save_epoch;
  logic                     save_acq;
  logic [SLOPE_W-1:0]       save_slope;
  logic signed [ESUM_W-1:0] save_esum;
  logic [3:0]               save_gain;
  logic [SLOPE_W-1:0]       save_final;
  logic                     save_near;      // save of the antenna whose window opens
  logic [SLOPE_W-1:0]       load_slope;
  logic                     load_acq;

  assign save_final = save_slope - SLOPE_W'((28'(save_esum) <<< 10) >>> (5'(save_gain) + 5'd7));

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        saved[a] <= '0;
      end
      mode_acq <= '1;
    end else if (flush_load) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        saved[a] <= flush_delay;
      end
      mode_acq <= '1;
    end else if (save_busy & (save_wait == 4'd1)) begin
      saved[save_ant]    <= save_final;
      mode_acq[save_ant] <= 1'b0;
    end
  end

  assign save_near  = save_busy & (save_ant == s0_ant);
  assign load_slope = save_near ? save_final : saved[s0_ant];
  assign load_acq   = save_near ? 1'b0 : mode_acq[s0_ant];

  // PENDING SLOPES AND PHASE
  // Two entries, because with a gap after RB b the update for b+2 can
  // arrive before RB b+1 has taken its own.
  logic               pend0_valid;
  logic [6:0]         pend0_rb;
  logic [SLOPE_W-1:0] pend0_slope;
  logic               pend1_valid;
  logic [6:0]         pend1_rb;
  logic [SLOPE_W-1:0] pend1_slope;
  logic [SLOPE_W-1:0] slope_cur;       // slope in effect
  logic [SLOPE_W-1:0] slope_last;      // newest slope, that of RB b+1 when RB b updates
  logic               acq;             // open window in acquisition
  logic [EPOCH_W-1:0] epoch;           // windows opened
  logic [EPOCH_W-1:0] rb_epoch;        // window of the RB whose last beat passed S0
  logic               take;
  logic               take_next;
  logic [SLOPE_W-1:0] slope_beat;
  logic [PHASE_W-1:0] phase_s1;

  logic               push;
  logic [6:0]         push_rb;
  logic [SLOPE_W-1:0] push_slope;

  // The pending entry is matched against the counters, not the beat, so the
  // adder's operand is settled early. An SOS beat never takes an entry: it is
  // either outside the band or opens a window, which clears the entries.
  assign take_next  = pend0_valid & s0_cnt_first & (pend0_rb == s0_cnt_brb);
  assign take       = s0_band & take_next;
  assign slope_beat = take_next ? pend0_slope : slope_cur;

  always_ff @(posedge gclk) begin
    if (s0_band) begin
      phase_s1 <= s0_band_first ? '0 : phase_s1 + slope_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pend0_valid <= 1'b0;
      pend1_valid <= 1'b0;
      acq         <= 1'b1;
      epoch       <= '0;
      slope_cur   <= '0;
      slope_last  <= '0;
    end else if (s0_win_start) begin
      pend0_valid <= 1'b0;
      pend1_valid <= 1'b0;
      acq         <= load_acq;
      epoch       <= epoch + 1'b1;
      slope_cur   <= load_slope;
      slope_last  <= load_slope;
    end else begin
      if (take) begin
        slope_cur <= pend0_slope;
      end
      if (update_live & rb_acq) begin
        slope_last <= push_slope;
      end
      if (take & push) begin
        pend0_valid <= 1'b1;
        pend0_rb    <= pend1_valid ? pend1_rb : push_rb;
        pend0_slope <= pend1_valid ? pend1_slope : push_slope;
        pend1_valid <= pend1_valid;
        pend1_rb    <= push_rb;
        pend1_slope <= push_slope;
      end else if (take) begin
        pend0_valid <= pend1_valid;
        pend0_rb    <= pend1_rb;
        pend0_slope <= pend1_slope;
        pend1_valid <= 1'b0;
      end else if (push & pend0_valid) begin
        pend1_valid <= 1'b1;
        pend1_rb    <= push_rb;
        pend1_slope <= push_slope;
      end else if (push) begin
        pend0_valid <= 1'b1;
        pend0_rb    <= push_rb;
        pend0_slope <= push_slope;
      end
    end
  end

  // RB MODE AND WINDOW
  // A band RB's result reaches the loop up to 11 cycles after its last beat,
  // when an SOS can have opened the next window. Each RB keeps the mode and
  // window of its own beats. At most 11 windows open in that time, so the
  // epoch count never wraps onto an RB still in the loop.
  always_ff @(posedge gclk) begin
    if (rst) begin
      rb_acq   <= 1'b1;
      rb_epoch <= '0;
    end else if (s0_band & s0_rb_last) begin
      rb_acq   <= acq;
      rb_epoch <= epoch;
    end
  end

  // COS AND SIN AT S2
  logic [7:0]  quarter;
  logic [14:0] t_rise;
  logic [14:0] t_fall;
  logic signed [TRIG_W-1:0] rise;
  logic signed [TRIG_W-1:0] fall;

  assign quarter = phase_s1[PHASE_W-3 -: 8];
  assign t_rise  = SIN_TABLE[quarter*15 +: 15];
  assign t_fall  = COS_TABLE[quarter*15 +: 15];
  assign rise    = TRIG_W'(t_rise);
  assign fall    = TRIG_W'(t_fall);

  always_ff @(posedge gclk) begin
    case (phase_s1[PHASE_W-1 -: 2])
      2'd0: begin
        sin_s2 <= rise;
        cos_s2 <= fall;
      end
      2'd1: begin
        sin_s2 <= fall;
        cos_s2 <= -rise;
      end
      2'd2: begin
        sin_s2 <= -rise;
        cos_s2 <= -fall;
      end
      default: begin
        sin_s2 <= -fall;
        cos_s2 <= rise;
      end
    endcase
  end

  // STORED POWER
  // CI^2 + CQ^2 of the word in "held", one 16 x 9 product per cycle. The word
  // is loaded at least 11 cycles before loop edge 9 needs the sum, and the
  // next RB's word cannot change the sum before edge 10. Each load starts the
  // four steps again: a restart at band start 0 loads RB 0's word 1 to 11
  // cycles after the cut RB's, and the cut RB's steps must not run on into it.
  logic [4:1]         power_step;
  logic signed [15:0] power_a;
  logic signed [8:0]  power_b;
  logic               power_a_high;     // product of the high half, weight 2^8
  logic               power_a_valid;
  logic               power_a_first;
  logic               power_a_last;
  logic signed [23:0] power_p;
  logic               power_p_high;
  logic               power_p_valid;
  logic               power_p_first;
  logic               power_p_last;
  logic [31:0]        power_sum;
  logic               power_count_ok;
  logic [RES_W-1:0]   power_res;
  logic signed [15:0] power_part;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  assign held_i = held[15:0];
  assign held_q = held[31:16];

  always_ff @(posedge gclk) begin
    if (rst) begin
      power_step    <= '0;
      power_a_valid <= 1'b0;
      power_p_valid <= 1'b0;
    end else begin
      power_step    <= held_new ? 4'b0001 : {power_step[3:1], 1'b0};
      power_a_valid <= |power_step;
      power_p_valid <= power_a_valid;
    end
  end

  assign power_part = (power_step[1] | power_step[2]) ? held_i : held_q;

  always_ff @(posedge gclk) begin
    power_a       <= power_part;
    power_b       <= (power_step[1] | power_step[3]) ? 9'($signed(power_part[15:8])) : {1'b0, power_part[7:0]};
    power_a_high  <= power_step[1] | power_step[3];
    power_a_first <= power_step[1];
    power_a_last  <= power_step[4];
    power_p       <= 24'(power_a * power_b);
    power_p_high  <= power_a_high;
    power_p_first <= power_a_first;
    power_p_last  <= power_a_last;
    if (power_p_valid) begin
      power_sum <= (power_p_first ? '0 : power_sum) +
                   (power_p_high ? (32'(power_p) <<< 8) : 32'(power_p));
    end
    if (power_p_valid & power_p_last) begin
      power_count_ok <= held[63:56] != '0;
      power_res      <= held[55:32];
    end
  end

  // LOOP EDGE 6
  // norm(S), magnitudes, stored channel
  logic [10:6]                tok;
  logic [6:0]                 rb_t [6:10];
  logic signed [MANT_W-1:0]   sn_i, sn_q;
  logic signed [MANT_W-1:0]   cn_i, cn_q;
  logic [NORM_W-1:0]          abs_si, abs_sq;
  always_ff @(posedge gclk) begin
    if (rst) begin
      tok <= '0;
    end else begin
      tok <= {tok[9:6], sum_done};
    end
  end

  always_ff @(posedge gclk) begin
    rb_t[6] <= sum_brb;
    for (int k = 7; k < 11; k++) begin
      rb_t[k] <= rb_t[k-1];
    end
  end

  always_ff @(posedge gclk) begin
    {sn_q, sn_i} <= norm(sum_i, sum_q);
    {cn_q, cn_i} <= norm(NORM_W'(held_i), NORM_W'(held_q));
    abs_si       <= abs_value(sum_i);
    abs_sq       <= abs_value(sum_q);
  end

  // LOOP EDGE 7
  // E, multiplied by conj(norm(C)) in tracking
  logic signed [PROD_W-1:0] e_i, e_q;
  logic [NORM_W-1:0]        mag_s7;

  always_ff @(posedge gclk) begin
    if (rb_acq) begin
      e_i <= PROD_W'(sn_i);
      e_q <= PROD_W'(sn_q);
    end else begin
      e_i <= PROD_W'(sn_i * cn_i) + PROD_W'(sn_q * cn_q);
      e_q <= PROD_W'(sn_q * cn_i) - PROD_W'(sn_i * cn_q);
    end
    mag_s7    <= amag(abs_si, abs_sq);
  end

  // LOOP EDGE 8
  // F = norm(E)
  logic signed [MANT_W-1:0] f_i, f_q;
  logic [NORM_W-1:0]        mag_s8;

  always_ff @(posedge gclk) begin
    {f_q, f_i} <= norm(e_i, e_q);
    mag_s8     <= mag_s7;
  end

  // LOOP EDGE 9
  // F(b) conj(F(b-1)), qualification tests
  logic signed [MANT_W-1:0] fp_i, fp_q;
  logic signed [PROD_W-1:0] p_i, p_q;
  logic                     qual9;

  always_ff @(posedge gclk) begin
    p_i   <= PROD_W'(f_i * fp_i) + PROD_W'(f_q * fp_q);
    p_q   <= PROD_W'(f_q * fp_i) - PROD_W'(f_i * fp_q);
    if (rb_acq) begin
      qual9 <= {mag_s8, 1'b0} > {1'b0, mag_sum};
    end else begin
      qual9 <= power_count_ok & (power_sum > {1'b0, power_res, 7'd0});
    end
    if (tok[8]) begin
      fp_i <= f_i;
      fp_q <= f_q;
    end
  end

  // LOOP EDGE 10
  // norm(P) and the error
  logic signed [MANT_W-1:0] pn_i, pn_q;
  logic signed [ERR_W-1:0]  err10;
  logic                     qual10;
  logic                     qual_prev;

  assign {pn_q, pn_i} = norm(p_i, p_q);

  always_ff @(posedge gclk) begin
    if (!pn_i[MANT_W-1]) begin
      err10 <= pn_q;
    end else if (!pn_q[MANT_W-1]) begin
      err10 <= ERR_W'(511);
    end else begin
      err10 <= -ERR_W'(512);
    end
    qual10 <= qual9;
  end

  // LOOP EDGE 11
  // gain shift and the pending slope for RB b+2, or the error sum
  logic signed [SLOPE_W-1:0] step;
  logic [7:0]                target;
  logic signed [ESUM_W-1:0]  esum;
  logic signed [ESUM_W-1:0]  err_term;       // 2e + 1 cancels the bias of the rounded-down shifts

  assign step     = (SLOPE_W'(err10) <<< 10) >>> rb_gain_acq;
  assign err_term = (ESUM_W'(err10) <<< 1) + ESUM_W'(1);
  assign target   = 8'(rb_t[10]) + 8'd2;
  assign update   = tok[10] & rb_track_en & (rb_t[10] != '0) & qual10 & qual_prev;

  // An RB whose window has closed updates nothing live. Its error goes to the
  // sum being saved if its antenna-symbol ended by its tlast, and is dropped
  // with an antenna-symbol that a framing event ended.
  assign update_live   = update & (rb_epoch == epoch);
  assign update_saving = update & save_busy & (rb_epoch == save_epoch) & ~save_acq;
  assign push_slope    = slope_last - step;
  assign push_rb       = target[6:0];
  assign push          = update_live & rb_acq & (target < 8'(NUM_RB));

  always_ff @(posedge gclk) begin
    if (rst) begin
      qual_prev <= 1'b0;
    end else if (tok[10]) begin
      qual_prev <= qual10;
    end
  end

  always_ff @(posedge gclk) begin
    if (s0_win_start) begin
      esum <= '0;
    end else if (update_live & ~rb_acq) begin
      esum <= esum + err_term;
    end
  end

  // MEAN SLOPE OF THE LAST 64 BAND RBS
  logic                      mean_s1, mean_s2;
  logic                      mean_first_s1, mean_first_s2;
  logic [SLOPE_W-1:0]        mean_base;
  logic signed [SLOPE_W-1:0] mean_diff;
  logic signed [MEAN_W-1:0]  mean_sum;
  logic [SLOPE_W-1:0]        mean_slope;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mean_s1       <= 1'b0;
      mean_s2       <= 1'b0;
      mean_first_s1 <= 1'b0;
      mean_first_s2 <= 1'b0;
    end else begin
      mean_s1       <= s0_band & s0_rb_first & (s0_brb >= 7'(MEAN_FIRST));
      mean_first_s1 <= s0_band & s0_rb_first & (s0_brb == 7'(MEAN_FIRST));
      mean_s2       <= mean_s1;
      mean_first_s2 <= mean_first_s1;
    end
  end

  // slope_cur holds the RB's slope in effect from the edge after its first beat.
  always_ff @(posedge gclk) begin
    if (mean_first_s1) begin
      mean_base <= slope_cur;
    end
    if (mean_s1) begin
      mean_diff <= mean_first_s1 ? '0 : slope_cur - mean_base;
    end
    if (mean_s2) begin
      mean_sum <= (mean_first_s2 ? '0 : mean_sum) + MEAN_W'(mean_diff);
    end
  end

  assign mean_slope = mean_base + SLOPE_W'(mean_sum >>> 6);

  // DEFERRED SAVE
  // The last error sum lands up to 11 cycles after the last band beat, so the
  // save waits 12 cycles after the antenna-symbol's tlast.
  always_ff @(posedge gclk) begin
    if (rst | flush_load) begin
      save_busy <= 1'b0;
      save_wait <= '0;
    end else if (s0_end_ok) begin
      save_busy  <= 1'b1;
      save_wait  <= 4'd12;
      save_ant   <= s0_ant;
      save_epoch <= epoch;
      save_acq   <= acq;
      save_gain  <= sym_gain_trk;
      save_slope <= acq ? mean_slope : slope_cur;
      save_esum  <= acq ? '0 : ((update_live & ~rb_acq) ? esum + err_term : esum);
    end else if (save_busy) begin
      save_wait <= save_wait - 4'd1;
      save_busy <= save_wait != 4'd1;
      if (update_saving) begin
        save_esum <= save_esum + err_term;
      end
    end
  end

endmodule
