// One canceller partition: eight antennas of one stream, one subcarrier per cycle.
module rim_partition
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // STREAM IN
  input  logic [31:0]          s_tdata,
  input  logic                 s_tvalid,
  input  logic                 s_tlast,
  input  logic [4:0]           s_tuser,
  output logic                 s_tready,

  // STREAM OUT
  output logic [31:0]          m_tdata,
  output logic                 m_tvalid,
  output logic                 m_tlast,
  output logic [4:0]           m_tuser,

  // SYMBOL CONTEXT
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

  // EVENTS
  output logic                 sts_ctx_miss,
  output logic                 sts_frame_err,

  // SPARE PORTS
  input  logic [3:0]           spare_in,
  output logic [3:0]           spare_out
);

  // RESET
  // Test mode holds the synchronized reset off. The stream port's ready is
  // gated in rim_frame from the synchronizer's output, not from rst's tree,
  // because that path has only the 220 ps that the port budget leaves inside
  // the partition.
  logic rst_n_sync;
  logic rst;

  rim_reset_sync u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  assign rst = ~(rst_n_sync | test_mode);

  // FRAMING
  logic [3:0]               sym_gain_trk;
  logic [3:0]               rb_mu;
  logic [3:0]               rb_gain_acq;
  logic                     rb_track_en;
  logic [LFSR_W-1:0]        sym_x1;
  logic [LFSR_W-1:0]        sym_x2;
  logic                     s0_band;
  logic                     s0_rb_first;
  logic                     s0_rb_last;
  logic                     s0_cnt_first;
  logic [6:0]               s0_cnt_brb;
  logic                     s0_band_first;
  logic [6:0]               s0_brb;
  logic [2:0]               s0_ant;
  logic                     s0_win_start;
  logic                     s0_end_ok;
  logic                     band_s3;
  logic                     band_s4;
  logic                     band_s5;
  logic                     band_s6;
  logic                     first_s4;
  logic                     first_s5;
  logic                     first_s6;
  logic                     last_s5;
  logic [6:0]               brb_s5;
  logic [6:0]               brb_s6;
  logic [2:0]               ant_s6;
  logic [31:0]              x_s2;
  logic [31:0]              x_s5;
  logic                     clear_en;
  logic [7:0]               clear_addr;
  logic                     flush_load;
  logic [SLOPE_W-1:0]       flush_delay;
  logic                     gate_en;

  rim_frame u_frame (
    .clk            (clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .test_mode      (test_mode),
    .s_tdata        (s_tdata),
    .s_tvalid       (s_tvalid),
    .s_tlast        (s_tlast),
    .s_tuser        (s_tuser),
    .s_tready       (s_tready),
    .m_tvalid       (m_tvalid),
    .m_tlast        (m_tlast),
    .m_tuser        (m_tuser),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable),
    .ctx_band_start (ctx_band_start),
    .ctx_num_ant    (ctx_num_ant),
    .ctx_mu         (ctx_mu),
    .ctx_gain_acq   (ctx_gain_acq),
    .ctx_gain_trk   (ctx_gain_trk),
    .ctx_track_en   (ctx_track_en),
    .ctx_delay      (ctx_delay),
    .ctx_flush_seq  (ctx_flush_seq),
    .ctx_x1         (ctx_x1),
    .ctx_x2         (ctx_x2),
    .sym_gain_trk   (sym_gain_trk),
    .rb_mu          (rb_mu),
    .rb_gain_acq    (rb_gain_acq),
    .rb_track_en    (rb_track_en),
    .sym_x1         (sym_x1),
    .sym_x2         (sym_x2),
    .s0_band        (s0_band),
    .s0_rb_first    (s0_rb_first),
    .s0_rb_last     (s0_rb_last),
    .s0_cnt_first   (s0_cnt_first),
    .s0_cnt_brb     (s0_cnt_brb),
    .s0_band_first  (s0_band_first),
    .s0_brb         (s0_brb),
    .s0_ant         (s0_ant),
    .s0_win_start   (s0_win_start),
    .s0_end_ok      (s0_end_ok),
    .band_s3        (band_s3),
    .band_s4        (band_s4),
    .band_s5        (band_s5),
    .band_s6        (band_s6),
    .first_s4       (first_s4),
    .first_s5       (first_s5),
    .first_s6       (first_s6),
    .last_s5        (last_s5),
    .brb_s5         (brb_s5),
    .brb_s6         (brb_s6),
    .ant_s6         (ant_s6),
    .x_s2           (x_s2),
    .x_s5           (x_s5),
    .clear_en       (clear_en),
    .clear_addr     (clear_addr),
    .flush_load     (flush_load),
    .flush_delay    (flush_delay),
    .gate_en        (gate_en),
    .sts_ctx_miss   (sts_ctx_miss),
    .sts_frame_err  (sts_frame_err)
  );

  // SEQUENCE
  logic [1:0] qpsk_s4;

  rim_seq_gen u_seq (
    .clk           (clk),
    .s0_band       (s0_band),
    .s0_band_first (s0_band_first),
    .sym_x1        (sym_x1),
    .sym_x2        (sym_x2),
    .qpsk_s4       (qpsk_s4)
  );

  // DELAY TRACKER
  logic signed [TRIG_W-1:0] cos_s2;
  logic signed [TRIG_W-1:0] sin_s2;
  logic                     rb_acq;
  logic signed [SUM_W-1:0]  sum_i;
  logic signed [SUM_W-1:0]  sum_q;
  logic [SUM_W-1:0]         mag_sum;
  logic [63:0]              held;

  rim_delay_track u_track (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .gate_en       (gate_en),
    .s0_band       (s0_band),
    .s0_rb_first   (s0_rb_first),
    .s0_rb_last    (s0_rb_last),
    .s0_cnt_first  (s0_cnt_first),
    .s0_cnt_brb    (s0_cnt_brb),
    .s0_band_first (s0_band_first),
    .s0_brb        (s0_brb),
    .s0_ant        (s0_ant),
    .s0_win_start  (s0_win_start),
    .s0_end_ok     (s0_end_ok),
    .sym_gain_trk  (sym_gain_trk),
    .rb_gain_acq   (rb_gain_acq),
    .rb_track_en   (rb_track_en),
    .flush_load    (flush_load),
    .flush_delay   (flush_delay),
    .sum_done      (band_s5 & last_s5),
    .sum_brb       (brb_s5),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .mag_sum       (mag_sum),
    .held          (held),
    .held_new      (band_s5 & first_s5),
    .cos_s2        (cos_s2),
    .sin_s2        (sin_s2),
    .rb_acq        (rb_acq)
  );

  // ROTATOR 1
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  rim_derotator u_derot (
    .clk     (clk),
    .x_s2    (x_s2),
    .cos_s2  (cos_s2),
    .sin_s2  (sin_s2),
    .qpsk_s4 (qpsk_s4),
    .z_i     (z_i),
    .z_q     (z_q)
  );

  // ESTIMATE STORE
  logic [63:0] current;
  logic        wb_valid;
  logic [6:0]  wb_brb;
  logic [2:0]  wb_ant;
  logic [63:0] wb_word;

  rim_est_store u_store (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .gate_en    (gate_en),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .rd_req     (s0_band & s0_rb_first),
    .rd_brb     (s0_brb),
    .rd_ant     (s0_ant),
    .wb_valid   (wb_valid),
    .wb_brb     (wb_brb),
    .wb_ant     (wb_ant),
    .wb_word    (wb_word),
    .current    (current)
  );

  // RECONSTRUCTION AND SUBTRACT
  logic [31:0] out_s6;
  logic        clip_s6;

  rim_recon_sub u_recon (
    .clk      (clk),
    .rst      (rst),
    .cos_s2   (cos_s2),
    .sin_s2   (sin_s2),
    .current  (current),
    .qpsk_s4  (qpsk_s4),
    .sub_s3   (band_s3),
    .first_s5 (first_s5),
    .x_s5     (x_s5),
    .out_s6   (out_s6),
    .held     (held),
    .clip_s6  (clip_s6),
    .m_tdata  (m_tdata)
  );

  // CORRELATOR AND WRITE-BACK
  rim_correlator u_corr (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .gate_en   (gate_en),
    .z_i       (z_i),
    .z_q       (z_q),
    .band_s4   (band_s4),
    .first_s4  (first_s4),
    .band_s5   (band_s5),
    .last_s5   (last_s5),
    .band_s6   (band_s6),
    .first_s6  (first_s6),
    .out_s6    (out_s6),
    .held      (held),
    .brb_s6    (brb_s6),
    .ant_s6    (ant_s6),
    .rb_acq    (rb_acq),
    .rb_mu     (rb_mu),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .mag_sum   (mag_sum),
    .wb_valid  (wb_valid),
    .wb_brb    (wb_brb),
    .wb_ant    (wb_ant),
    .wb_word   (wb_word)
  );

  // TEST AND SPARE PORTS
  // Scan is stitched after synthesis. The clip condition is kept for the
  // next stepping's saturation flag.
  logic unused_inputs;
  assign unused_inputs = &{1'b0, scan_en, scan_in, spare_in, clip_s6};

  assign scan_out  = '0;
  assign spare_out = '0;

endmodule
