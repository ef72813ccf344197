// Stream framing, band decision, context latch, flush sequencing and the sample delay line.
module rim_frame
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n_sync,      // rst before the test-mode hold
  input  logic                 test_mode,

  // STREAM
  input  logic [31:0]          s_tdata,
  input  logic                 s_tvalid,
  input  logic                 s_tlast,
  input  logic [4:0]           s_tuser,
  output logic                 s_tready,
  output logic                 m_tvalid,
  output logic                 m_tlast,
  output logic [4:0]           m_tuser,

  // CONTEXT
  input  logic                 ctx_valid,
  input  logic [3:0]           ctx_symbol,
  input  logic                 ctx_enable,
  input  logic [7:0]           ctx_band_start,
  input  logic [2:0]           ctx_num_ant,
  input  logic [3:0]           ctx_mu,
  input  logic [3:0]           ctx_gain_acq,
  input  logic [3:0]           ctx_gain_trk,
  input  logic                 ctx_track_en,
  input  logic [SLOPE_W-1:0]   ctx_delay,
  input  logic [SEQ_W-1:0]     ctx_flush_seq,
  input  logic [LFSR_W-1:0]    ctx_x1,
  input  logic [LFSR_W-1:0]    ctx_x2,

  // LATCHED CONTEXT
  output logic [3:0]           sym_gain_trk,
  output logic [3:0]           rb_mu,           // settings of the RB whose last beat passed S0
  output logic [3:0]           rb_gain_acq,
  output logic                 rb_track_en,
  output logic [LFSR_W-1:0]    sym_x1,
  output logic [LFSR_W-1:0]    sym_x2,

  // BEAT AT S0
  output logic                 s0_band,         // band beat of a cancelled antenna-symbol
  output logic                 s0_rb_first,
  output logic                 s0_rb_last,
  output logic                 s0_cnt_first,    // position from the counters alone
  output logic [6:0]           s0_cnt_brb,
  output logic                 s0_band_first,
  output logic [6:0]           s0_brb,
  output logic [2:0]           s0_ant,
  output logic                 s0_win_start,
  output logic                 s0_end_ok,       // cancelled antenna-symbol ended by its tlast

  // BEAT FLAGS BY STAGE
  output logic                 band_s3,
  output logic                 band_s4,
  output logic                 band_s5,
  output logic                 band_s6,
  output logic                 first_s4,
  output logic                 first_s5,
  output logic                 first_s6,
  output logic                 last_s5,
  output logic [6:0]           brb_s5,
  output logic [6:0]           brb_s6,
  output logic [2:0]           ant_s6,

  // SAMPLE DELAY LINE
  output logic [31:0]          x_s2,
  output logic [31:0]          x_s5,

  // STORE CLEAR AND FLUSH
  output logic                 clear_en,
  output logic [7:0]           clear_addr,
  output logic                 flush_load,
  output logic [SLOPE_W-1:0]   flush_delay,
  output logic                 gate_en,

  // EVENTS
  output logic                 sts_ctx_miss,
  output logic                 sts_frame_err
);

  localparam int LAST_RB   = RB_PER_SYM - 1;
  localparam int LAST_BEAT = SC_PER_RB - 1;
  localparam int WIN_TAIL  = 40;

  typedef enum logic [1:0] {IDLE, IN_SYMBOL, RESYNC} frame_state_t;
  typedef enum logic [1:0] {CLEARING, READY, DRAINING, FLUSHING} flow_state_t;

  // S0 INPUT REGISTER
  // The stream inputs go straight to flops without reset, because the kit's
  // synchronous reset is a gate in front of D. The beat is qualified behind
  // them: valid by the registered ready, and the bits that leave on m_* by the
  // registered reset.
  logic        s0_tvalid;
  logic        s0_ready;                   // s_tready of the cycle the beat was offered
  logic        rst_s0;
  logic        s0_valid;
  logic [31:0] s0_data;
  logic        s0_last;
  logic [4:0]  s0_user;

  always_ff @(posedge clk) begin
    s0_tvalid <= s_tvalid;
    s0_last   <= s_tlast;
    s0_user   <= s_tuser;
    s0_data   <= s_tdata;
    rst_s0    <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_ready <= 1'b0;
    end else begin
      s0_ready <= s_tready;
    end
  end

  // The ready register clears on the first edge of reset, one cycle after rst
  // rises, so the port is gated by the synchronized reset too. Otherwise a
  // beat is taken in the first cycle of reset.
  logic ready_q;

  assign s_tready = ready_q & (rst_n_sync | test_mode);

  assign s0_valid = s0_tvalid & s0_ready;

  // CONTEXT LATCH
  // Every context field is sampled each cycle and held at the S0 beat that
  // starts a symbol, so no s_* input reaches an enable. Framing and the
  // sequence read the sampled values directly at that beat. The held copies
  // load one cycle later, because the loop filter's adder follows the gain in
  // the same cycle (144 ps short at synthesis with the bypass).
  logic                sos;
  logic                ctx_valid_s0;
  logic [3:0]          ctx_symbol_s0;
  logic                ctx_enable_s0;
  logic                ctx_start_zero_s0;
  logic signed [9:0]   ctx_neg_start_s0;
  logic [2:0]          ctx_num_ant_s0;
  logic [3:0]          ctx_mu_s0;
  logic [3:0]          ctx_gain_acq_s0;
  logic [3:0]          ctx_gain_trk_s0;
  logic                ctx_track_en_s0;
  logic [LFSR_W-1:0]   ctx_x1_s0;
  logic [LFSR_W-1:0]   ctx_x2_s0;
  logic [7:0]          start_clip;

  assign start_clip = (ctx_band_start > 8'(MAX_START)) ? 8'(MAX_START) : ctx_band_start;

  always_ff @(posedge clk) begin
    ctx_valid_s0      <= ctx_valid;
    ctx_symbol_s0     <= ctx_symbol;
    ctx_enable_s0     <= ctx_enable;
    ctx_start_zero_s0 <= (start_clip == 8'd0);
    ctx_neg_start_s0  <= -$signed({2'b00, start_clip});
    ctx_num_ant_s0    <= ctx_num_ant;
    ctx_mu_s0         <= ctx_mu;
    ctx_gain_acq_s0   <= ctx_gain_acq;
    ctx_gain_trk_s0   <= ctx_gain_trk;
    ctx_track_en_s0   <= ctx_track_en;
    ctx_x1_s0         <= ctx_x1;
    ctx_x2_s0         <= ctx_x2;
  end

  // Held copies
  logic                held_start_zero;
  logic signed [9:0]   held_neg_start;
  logic [2:0]          held_num_ant;
  logic [3:0]          held_mu;
  logic [3:0]          held_gain_acq;
  logic [3:0]          held_gain_trk;
  logic                held_track_en;
  logic [LFSR_W-1:0]   held_x1;
  logic [LFSR_W-1:0]   held_x2;

  assign sos = s0_valid & s0_user[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_start_zero <= 1'b1;
      held_neg_start  <= '0;
      held_num_ant    <= '0;
      held_mu         <= '0;
      held_gain_acq   <= '0;
      held_gain_trk   <= '0;
      held_track_en   <= 1'b0;
    end else if (sos) begin
      held_start_zero <= ctx_start_zero_s0;
      held_neg_start  <= ctx_neg_start_s0;
      held_num_ant    <= ctx_num_ant_s0;
      held_mu         <= ctx_mu_s0;
      held_gain_acq   <= ctx_gain_acq_s0;
      held_gain_trk   <= ctx_gain_trk_s0;
      held_track_en   <= ctx_track_en_s0;
    end
  end

  always_ff @(posedge clk) begin
    if (sos) begin
      held_x1 <= ctx_x1_s0;
      held_x2 <= ctx_x2_s0;
    end
  end

  // Latched view
  logic                ctx_match;          // read at the start beat only
  logic                start_zero;

  assign ctx_match    = ctx_valid_s0 & (ctx_symbol_s0 == s0_user[4:1]);
  assign start_zero   = sos ? ctx_start_zero_s0 : held_start_zero;
  assign sym_gain_trk = held_gain_trk;
  assign sym_x1       = sos ? ctx_x1_s0 : held_x1;
  assign sym_x2       = sos ? ctx_x2_s0 : held_x2;

  // FRAMING AT S0
  frame_state_t      state;
  frame_state_t      state_next;
  logic              sym_cancel;        // context matched and enabled, for the symbol in progress
  logic [3:0]        cnt_beat;
  logic [8:0]        cnt_rb;
  logic signed [9:0] cnt_brb;
  logic [2:0]        cnt_ant;

  logic              in_symbol;
  logic [3:0]        pos_beat;
  logic [8:0]        pos_rb;
  logic signed [9:0] pos_brb;
  logic [2:0]        pos_ant;
  logic              pos_final;         // subcarrier 3,275
  logic              ev_last;
  logic              ev_sos;
  logic              ev_idle;
  logic              frame_event;
  logic              beat_cancel;
  logic              in_band;
  logic              ant_end;

  assign in_symbol = s0_valid & (sos | (state == IN_SYMBOL));

  assign pos_beat  = sos ? 4'd0 : cnt_beat;
  assign pos_rb    = sos ? 9'd0 : cnt_rb;
  assign pos_brb   = sos ? ctx_neg_start_s0 : cnt_brb;
  assign pos_ant   = sos ? 3'd0 : cnt_ant;
  assign pos_final = (pos_rb == 9'(LAST_RB)) & (pos_beat == 4'(LAST_BEAT));

  assign ev_last     = in_symbol & (s0_last != pos_final);
  assign ev_sos      = sos & (state == IN_SYMBOL);
  assign ev_idle     = s0_valid & ~sos & (state == IDLE);
  assign frame_event = ev_last | ev_sos | ev_idle;

  assign beat_cancel = in_symbol & ~ev_last & (sos ? (ctx_match & ctx_enable_s0) : sym_cancel);
  assign in_band     = beat_cancel & (pos_brb >= 0) & (pos_brb < 10'(NUM_RB));
  assign ant_end     = in_symbol & s0_last & pos_final;

  assign s0_band       = in_band;
  assign s0_rb_first   = (pos_beat == 4'd0);
  assign s0_rb_last    = (pos_beat == 4'(LAST_BEAT));
  assign s0_cnt_first  = (cnt_beat == 4'd0);
  assign s0_cnt_brb    = cnt_brb[6:0];
  assign s0_band_first = in_band & (pos_brb == 0) & (pos_beat == 4'd0);
  assign s0_brb        = pos_brb[6:0];
  assign s0_ant        = pos_ant;
  assign s0_win_start  = beat_cancel & (pos_beat == 4'd0) &
                         ((pos_brb == -10'sd1) | (start_zero & (pos_rb == 9'd0)));
  assign s0_end_ok     = ant_end & beat_cancel;

  always_comb begin
    state_next = state;
    if (s0_valid) begin
      if (ev_last) begin
        state_next = RESYNC;
      end else if (ant_end) begin
        if (pos_ant == held_num_ant) begin
          state_next = IDLE;
        end else begin
          state_next = IN_SYMBOL;
        end
      end else if (in_symbol) begin
        state_next = IN_SYMBOL;
      end else if (state == IDLE) begin
        state_next = RESYNC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      sym_cancel <= 1'b0;
      cnt_beat   <= '0;
      cnt_rb     <= '0;
      cnt_brb    <= '0;
      cnt_ant    <= '0;
    end else begin
      state <= state_next;
      if (sos) begin
        sym_cancel <= ctx_match & ctx_enable_s0;
      end
      if (in_symbol) begin
        if (ant_end) begin
          cnt_beat <= '0;
          cnt_rb   <= '0;
          cnt_brb  <= held_neg_start;
          cnt_ant  <= pos_ant + 3'd1;
        end else if (pos_beat == 4'(LAST_BEAT)) begin
          cnt_beat <= '0;
          cnt_rb   <= pos_rb + 9'd1;
          cnt_brb  <= pos_brb + 10'sd1;
          cnt_ant  <= pos_ant;
        end else begin
          cnt_beat <= pos_beat + 4'd1;
          cnt_rb   <= pos_rb;
          cnt_brb  <= pos_brb;
          cnt_ant  <= pos_ant;
        end
      end
    end
  end

  // RB SETTINGS
  // An RB's write-back and slope update read these up to 11 cycles after its
  // last beat, when the next symbol or a restart may already hold its own
  // context, so each band RB takes a copy at its last beat.
  always_ff @(posedge clk) begin
    if (in_band & s0_rb_last) begin
      rb_mu       <= held_mu;
      rb_gain_acq <= held_gain_acq;
      rb_track_en <= held_track_en;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ctx_miss  <= 1'b0;
      sts_frame_err <= 1'b0;
    end else begin
      sts_ctx_miss  <= sos & ~ctx_match;
      sts_frame_err <= frame_event;
    end
  end

  // BEAT FLAGS AND DELAY LINE
  logic [6:1]  band_p;
  logic [6:1]  first_p;
  logic [5:1]  last_p;
  logic [7:0]  valid_p;
  logic [7:0]  tlast_p;
  logic [4:0]  user_p [1:7];
  logic [31:0] x_p1, x_p2, x_p3, x_p4, x_p5;
  logic [2:0]  ant_p [1:6];
  logic [6:0]  brb_p [1:6];

  assign valid_p[0] = s0_valid;
  assign tlast_p[0] = s0_last & ~rst_s0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p[7:1] <= '0;
      tlast_p[7:1] <= '0;
      band_p       <= '0;
      first_p      <= '0;
      last_p       <= '0;
      for (int k = 1; k < 8; k++) begin
        user_p[k] <= '0;
      end
    end else begin
      valid_p[7:1] <= valid_p[6:0];
      tlast_p[7:1] <= tlast_p[6:0];
      band_p       <= {band_p[5:1], in_band};
      first_p      <= {first_p[5:1], s0_valid & (pos_beat == 4'd0)};
      last_p       <= {last_p[4:1], s0_valid & (pos_beat == 4'(LAST_BEAT))};
      user_p[1] <= s0_user & {5{~rst_s0}};
      for (int k = 2; k < 8; k++) begin
        user_p[k] <= user_p[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ant_p[1] <= pos_ant;
    brb_p[1] <= pos_brb[6:0];
    for (int k = 2; k < 7; k++) begin
      ant_p[k] <= ant_p[k-1];
      brb_p[k] <= brb_p[k-1];
    end
    x_p1 <= s0_data;
    x_p2 <= x_p1;
    x_p3 <= x_p2;
    x_p4 <= x_p3;
    x_p5 <= x_p4;
  end

  assign m_tvalid = valid_p[7];
  assign m_tlast  = tlast_p[7];
  assign m_tuser  = user_p[7];
  assign band_s3  = band_p[3];
  assign band_s4  = band_p[4];
  assign band_s5  = band_p[5];
  assign band_s6  = band_p[6];
  assign first_s4 = first_p[4];
  assign first_s5 = first_p[5];
  assign first_s6 = first_p[6];
  assign last_s5  = last_p[5];
  assign brb_s5   = brb_p[5];
  assign brb_s6   = brb_p[6];
  assign ant_s6   = ant_p[6];
  assign x_s2     = x_p2;
  assign x_s5     = x_p5;

  // READY, FLUSH AND STORE CLEAR
  flow_state_t         flow;
  logic [8:0]          flow_cnt;
  logic [SEQ_W-1:0]    done_seq;
  logic [SEQ_W-1:0]    flush_seq;
  logic                flush_start;
  logic                flush_withdraw;
  logic [5:0]          win_cnt;

  // A flush can start in a cycle that accepts a beat, because s_tvalid arrives
  // too late to stop it. If that beat opens a symbol, the flush is withdrawn
  // in its first drain cycle and s_tready returns one cycle later. Any other
  // beat passes uncancelled while the store drains.
  assign flush_start    = (flow == READY) & ((state_next == IDLE) | (state_next == RESYNC)) &
                          ctx_valid & (ctx_flush_seq != done_seq);
  assign flush_withdraw = (flow == DRAINING) & (flow_cnt == 9'd0) & (state_next == IN_SYMBOL);

  always_ff @(posedge clk) begin
    if (rst) begin
      flow       <= CLEARING;
      flow_cnt   <= '0;
      ready_q    <= 1'b0;
      done_seq   <= '0;
      flush_load <= 1'b0;
    end else begin
      flush_load <= 1'b0;
      case (flow)
        CLEARING, FLUSHING: begin
          flow_cnt <= flow_cnt + 9'd1;
          if (flow_cnt == 9'd255) begin
            flow       <= READY;
            ready_q    <= 1'b1;
            flush_load <= (flow == FLUSHING);
            if (flow == FLUSHING) begin
              done_seq <= flush_seq;
            end
          end
        end
        DRAINING: begin
          flow_cnt <= flow_cnt + 9'd1;
          if (flush_withdraw) begin
            flow     <= READY;
            flow_cnt <= '0;
            ready_q  <= 1'b1;
          end else if (flow_cnt == 9'd31) begin
            flow     <= FLUSHING;
            flow_cnt <= '0;
          end
        end
        default: begin
          flow_cnt <= '0;
          if (flush_start) begin
            flow     <= DRAINING;
            ready_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  // The flush takes the context of its last ready cycle.
  always_ff @(posedge clk) begin
    if (flow == READY) begin
      flush_seq   <= ctx_flush_seq;
      flush_delay <= ctx_delay;
    end
  end

  assign clear_en   = (flow == CLEARING) | (flow == FLUSHING);
  assign clear_addr = flow_cnt[7:0];

  // GATE WINDOW
  always_ff @(posedge clk) begin
    if (rst) begin
      win_cnt <= '0;
    end else if (in_band | s0_win_start) begin
      win_cnt <= 6'(WIN_TAIL);
    end else if (win_cnt != '0) begin
      win_cnt <= win_cnt - 1'b1;
    end
  end

  assign gate_en = rst | ((flow != READY) & ~flush_withdraw) | flush_load | (win_cnt != '0) |
                   in_band | s0_win_start | s0_end_ok;

endmodule
