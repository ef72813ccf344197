// Remote-interference canceller: eight partitions, register file, symbol timing and the beam-weight bus.
module rim_top
  import rim_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // FFT STREAMS
  input  logic [255:0]           fft_tdata,
  input  logic [7:0]             fft_tvalid,
  input  logic [7:0]             fft_tlast,
  input  logic [39:0]            fft_tuser,
  output logic [7:0]             fft_tready,

  // COMPRESSOR STREAMS
  output logic [255:0]           cmp_tdata,
  output logic [7:0]             cmp_tvalid,
  output logic [7:0]             cmp_tlast,
  output logic [39:0]            cmp_tuser,

  // BEAM-WEIGHT BUS
  input  logic [BUS_W-1:0]       bw_in_data,
  input  logic                   bw_in_valid,
  output logic [BUS_W-1:0]       bw_out_data,
  output logic                   bw_out_valid,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // FRAME TIMING
  input  logic                   frame_strobe
);

  // Shadow fields, packed as the holding register carries them
  localparam int CFG_W = 126;
  localparam logic [CFG_W-1:0] CFG_DEFAULT = {
    20'd35677,                        // SYMLEN
    20'd36199,                        // SYMLEN0
    14'h0003,                         // SYMMASK
    16'd0,                            // SCRAMBLE
    24'd0,                            // DELAY
    1'b1,                             // TRACK_EN
    4'd5,                             // KT
    4'd2,                             // KA
    4'd3,                             // SMOOTH
    3'd7,                             // ANTENNAS
    8'd0,                             // BAND
    8'h00                             // ENABLE
  };

  // BAND and SCRAMBLE
  localparam logic [CFG_W-1:0] CFG_FLUSH_MASK = {54'd0, 16'hFFFF, 24'd0, 16'd0, 8'hFF, 8'h00};

  logic                core_rst_n;

  logic [7:0]          stage_enable;
  logic [7:0]          stage_band;
  logic [2:0]          stage_antennas;
  logic [3:0]          stage_mu;
  logic [3:0]          stage_gain_acq;
  logic [3:0]          stage_gain_trk;
  logic                stage_track_en;
  logic [SLOPE_W-1:0]  stage_delay;
  logic [15:0]         stage_nid;
  logic [13:0]         stage_symmask;
  logic [19:0]         stage_symlen0;
  logic [19:0]         stage_symlen;
  logic [CFG_W-1:0]    stage_cfg;

  logic                apply_go;
  logic                apply_flush;
  logic                apply_drop;
  logic                apply_drop_clear;
  logic                cfg_busy;
  logic                core_reset;
  logic [15:0]         event_level;
  logic [15:0]         event_clear;

  logic [CFG_W-1:0]    shadow_cfg;
  logic [7:0]          shadow_enable;
  logic [7:0]          shadow_band;
  logic [2:0]          shadow_antennas;
  logic [3:0]          shadow_mu;
  logic [3:0]          shadow_gain_acq;
  logic [3:0]          shadow_gain_trk;
  logic                shadow_track_en;
  logic [SLOPE_W-1:0]  shadow_delay;
  logic [15:0]         shadow_nid;
  logic [13:0]         shadow_symmask;
  logic [19:0]         shadow_symlen0;
  logic [19:0]         shadow_symlen;
  logic [SEQ_W-1:0]    flush_seq;

  logic                symbol_last;
  logic                symbol_first;
  logic [4:0]          slot;
  logic [3:0]          symbol;

  logic                ctx_valid;
  logic [3:0]          ctx_symbol;
  logic [NUM_PART-1:0] ctx_enable;
  logic [7:0]          ctx_band_start;
  logic [2:0]          ctx_num_ant;
  logic [3:0]          ctx_mu;
  logic [3:0]          ctx_gain_acq;
  logic [3:0]          ctx_gain_trk;
  logic                ctx_track_en;
  logic [SLOPE_W-1:0]  ctx_delay;
  logic [SEQ_W-1:0]    ctx_flush_seq;
  logic [LFSR_W-1:0]   ctx_x1;
  logic [LFSR_W-1:0]   ctx_x2;

  logic [NUM_PART-1:0] ctx_miss;
  logic [NUM_PART-1:0] frame_err;

  logic [BUS_W-1:0]    bus_data0;
  logic [BUS_W-1:0]    bus_data1;
  logic                bus_valid0;
  logic                bus_valid1;

  // CORE RESET
  // Test mode holds the synchronized reset off
  logic core_rst_n_sync;

  rim_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  assign core_rst_n = core_rst_n_sync | test_mode;

  // REGISTER FILE
  rim_ahb_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .stage_enable     (stage_enable),
    .stage_band       (stage_band),
    .stage_antennas   (stage_antennas),
    .stage_mu         (stage_mu),
    .stage_gain_acq   (stage_gain_acq),
    .stage_gain_trk   (stage_gain_trk),
    .stage_track_en   (stage_track_en),
    .stage_delay      (stage_delay),
    .stage_nid        (stage_nid),
    .stage_symmask    (stage_symmask),
    .stage_symlen0    (stage_symlen0),
    .stage_symlen     (stage_symlen),
    .apply_go         (apply_go),
    .apply_flush      (apply_flush),
    .cfg_busy         (cfg_busy),
    .core_reset       (core_reset),
    .apply_drop       (apply_drop),
    .apply_drop_clear (apply_drop_clear),
    .event_level      (event_level),
    .event_clear      (event_clear)
  );

  // CONFIGURATION CROSSING
  assign stage_cfg = {stage_symlen, stage_symlen0, stage_symmask, stage_nid, stage_delay,
                      stage_track_en, stage_gain_trk, stage_gain_acq, stage_mu,
                      stage_antennas, stage_band, stage_enable};

  rim_cfg_cdc #(
    .WIDTH      (CFG_W),
    .DEFAULT    (CFG_DEFAULT),
    .FLUSH_MASK (CFG_FLUSH_MASK)
  ) u_cfg_cdc (
    .test_mode        (test_mode),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .stage_cfg        (stage_cfg),
    .apply_go         (apply_go),
    .apply_flush      (apply_flush),
    .apply_drop_clear (apply_drop_clear),
    .busy             (cfg_busy),
    .core_reset       (core_reset),
    .apply_drop       (apply_drop),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .boundary         (symbol_last),
    .shadow_cfg       (shadow_cfg),
    .flush_seq        (flush_seq)
  );

  assign {shadow_symlen, shadow_symlen0, shadow_symmask, shadow_nid, shadow_delay,
          shadow_track_en, shadow_gain_trk, shadow_gain_acq, shadow_mu,
          shadow_antennas, shadow_band, shadow_enable} = shadow_cfg;

  // STATUS CROSSING
  rim_sts_cdc #(
    .WIDTH (16)
  ) u_sts_cdc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .event_pulse ({frame_err, ctx_miss}),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .clear_bits  (event_clear),
    .event_level (event_level)
  );

  // SYMBOL TIMING AND CONTEXT
  rim_slot_timer u_slot_timer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_strobe (frame_strobe),
    .symlen0      (shadow_symlen0),
    .symlen       (shadow_symlen),
    .symbol_last  (symbol_last),
    .symbol_first (symbol_first),
    .slot         (slot),
    .symbol       (symbol)
  );

  rim_seed_gen u_seed_gen (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .boundary       (symbol_last),
    .start          (symbol_first),
    .slot           (slot),
    .symbol         (symbol),
    .enable         (shadow_enable),
    .band           (shadow_band),
    .antennas       (shadow_antennas),
    .mu             (shadow_mu),
    .gain_acq       (shadow_gain_acq),
    .gain_trk       (shadow_gain_trk),
    .track_en       (shadow_track_en),
    .delay          (shadow_delay),
    .nid            (shadow_nid),
    .symmask        (shadow_symmask),
    .flush_seq      (flush_seq),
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
    .ctx_x2         (ctx_x2)
  );

  // PARTITIONS
  // Spare outputs stay open until the next stepping uses them
  /* verilator lint_off PINCONNECTEMPTY */
  rim_partition u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .s_tdata        (fft_tdata[31:0]),
    .s_tvalid       (fft_tvalid[0]),
    .s_tlast        (fft_tlast[0]),
    .s_tuser        (fft_tuser[4:0]),
    .s_tready       (fft_tready[0]),
    .m_tdata        (cmp_tdata[31:0]),
    .m_tvalid       (cmp_tvalid[0]),
    .m_tlast        (cmp_tlast[0]),
    .m_tuser        (cmp_tuser[4:0]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[0]),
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
    .sts_ctx_miss   (ctx_miss[0]),
    .sts_frame_err  (frame_err[0]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .s_tdata        (fft_tdata[63:32]),
    .s_tvalid       (fft_tvalid[1]),
    .s_tlast        (fft_tlast[1]),
    .s_tuser        (fft_tuser[9:5]),
    .s_tready       (fft_tready[1]),
    .m_tdata        (cmp_tdata[63:32]),
    .m_tvalid       (cmp_tvalid[1]),
    .m_tlast        (cmp_tlast[1]),
    .m_tuser        (cmp_tuser[9:5]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[1]),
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
    .sts_ctx_miss   (ctx_miss[1]),
    .sts_frame_err  (frame_err[1]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .s_tdata        (fft_tdata[95:64]),
    .s_tvalid       (fft_tvalid[2]),
    .s_tlast        (fft_tlast[2]),
    .s_tuser        (fft_tuser[14:10]),
    .s_tready       (fft_tready[2]),
    .m_tdata        (cmp_tdata[95:64]),
    .m_tvalid       (cmp_tvalid[2]),
    .m_tlast        (cmp_tlast[2]),
    .m_tuser        (cmp_tuser[14:10]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[2]),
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
    .sts_ctx_miss   (ctx_miss[2]),
    .sts_frame_err  (frame_err[2]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .s_tdata        (fft_tdata[127:96]),
    .s_tvalid       (fft_tvalid[3]),
    .s_tlast        (fft_tlast[3]),
    .s_tuser        (fft_tuser[19:15]),
    .s_tready       (fft_tready[3]),
    .m_tdata        (cmp_tdata[127:96]),
    .m_tvalid       (cmp_tvalid[3]),
    .m_tlast        (cmp_tlast[3]),
    .m_tuser        (cmp_tuser[19:15]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[3]),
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
    .sts_ctx_miss   (ctx_miss[3]),
    .sts_frame_err  (frame_err[3]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .s_tdata        (fft_tdata[159:128]),
    .s_tvalid       (fft_tvalid[4]),
    .s_tlast        (fft_tlast[4]),
    .s_tuser        (fft_tuser[24:20]),
    .s_tready       (fft_tready[4]),
    .m_tdata        (cmp_tdata[159:128]),
    .m_tvalid       (cmp_tvalid[4]),
    .m_tlast        (cmp_tlast[4]),
    .m_tuser        (cmp_tuser[24:20]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[4]),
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
    .sts_ctx_miss   (ctx_miss[4]),
    .sts_frame_err  (frame_err[4]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .s_tdata        (fft_tdata[191:160]),
    .s_tvalid       (fft_tvalid[5]),
    .s_tlast        (fft_tlast[5]),
    .s_tuser        (fft_tuser[29:25]),
    .s_tready       (fft_tready[5]),
    .m_tdata        (cmp_tdata[191:160]),
    .m_tvalid       (cmp_tvalid[5]),
    .m_tlast        (cmp_tlast[5]),
    .m_tuser        (cmp_tuser[29:25]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[5]),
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
    .sts_ctx_miss   (ctx_miss[5]),
    .sts_frame_err  (frame_err[5]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .s_tdata        (fft_tdata[223:192]),
    .s_tvalid       (fft_tvalid[6]),
    .s_tlast        (fft_tlast[6]),
    .s_tuser        (fft_tuser[34:30]),
    .s_tready       (fft_tready[6]),
    .m_tdata        (cmp_tdata[223:192]),
    .m_tvalid       (cmp_tvalid[6]),
    .m_tlast        (cmp_tlast[6]),
    .m_tuser        (cmp_tuser[34:30]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[6]),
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
    .sts_ctx_miss   (ctx_miss[6]),
    .sts_frame_err  (frame_err[6]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  rim_partition u_part7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .s_tdata        (fft_tdata[255:224]),
    .s_tvalid       (fft_tvalid[7]),
    .s_tlast        (fft_tlast[7]),
    .s_tuser        (fft_tuser[39:35]),
    .s_tready       (fft_tready[7]),
    .m_tdata        (cmp_tdata[255:224]),
    .m_tvalid       (cmp_tvalid[7]),
    .m_tlast        (cmp_tlast[7]),
    .m_tuser        (cmp_tuser[39:35]),
    .ctx_valid      (ctx_valid),
    .ctx_symbol     (ctx_symbol),
    .ctx_enable     (ctx_enable[7]),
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
    .sts_ctx_miss   (ctx_miss[7]),
    .sts_frame_err  (frame_err[7]),
    .spare_in       (4'd0),
    .spare_out      ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:32] = '0;

  // BEAM-WEIGHT BUS
  rim_bus_stage u_bus_stage0 (
    .clk       (clk),
    .test_mode (test_mode),
    .in_data   (bw_in_data),
    .in_valid  (bw_in_valid),
    .out_data  (bus_data0),
    .out_valid (bus_valid0)
  );

  rim_bus_stage u_bus_stage1 (
    .clk       (clk),
    .test_mode (test_mode),
    .in_data   (bus_data0),
    .in_valid  (bus_valid0),
    .out_data  (bus_data1),
    .out_valid (bus_valid1)
  );

  rim_bus_stage u_bus_stage2 (
    .clk       (clk),
    .test_mode (test_mode),
    .in_data   (bus_data1),
    .in_valid  (bus_valid1),
    .out_data  (bw_out_data),
    .out_valid (bw_out_valid)
  );

endmodule
