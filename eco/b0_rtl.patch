diff -ruN a/rtl/rim_ahb_regs.sv b/rtl/rim_ahb_regs.sv
--- a/rtl/rim_ahb_regs.sv	2026-12-23 15:12:41.265791501 +0000
+++ b/rtl/rim_ahb_regs.sv	2026-12-23 15:13:37.167955342 +0000
@@ -40,8 +40,8 @@
   output logic        apply_drop_clear,
 
   // EVENTS
-  input  logic [15:0] event_level,        // FRAME_ERR over CTX_MISS
-  output logic [15:0] event_clear
+  input  logic [16:0] event_level,        // saturation, FRAME_ERR, CTX_MISS
+  output logic [16:0] event_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5249_4D00;
@@ -175,7 +175,7 @@
   // WRITE-1-TO-CLEAR
   assign status_write     = write_pending & write_sel[REG_STATUS];
   assign apply_drop_clear = status_write & ahb_hwdata[3];
-  assign event_clear      = status_write ? ahb_hwdata[23:8] : '0;
+  assign event_clear      = status_write ? {ahb_hwdata[2], ahb_hwdata[23:8]} : '0;
 
   // READ DATA
   always_comb begin
@@ -184,7 +184,7 @@
       ahb_hrdata = ahb_hrdata | ID_VALUE;
     end
     if (read_sel[REG_STATUS]) begin
-      ahb_hrdata = ahb_hrdata | {8'd0, event_level, 4'd0, apply_drop, 1'b0, core_reset, cfg_busy};
+      ahb_hrdata = ahb_hrdata | {8'd0, event_level[15:0], 4'd0, apply_drop, event_level[16], core_reset, cfg_busy};
     end
     if (read_sel[REG_ENABLE]) begin
       ahb_hrdata = ahb_hrdata | {24'd0, stage_enable};
diff -ruN a/rtl/rim_partition.sv b/rtl/rim_partition.sv
--- a/rtl/rim_partition.sv	2026-12-27 07:56:14.050404890 +0000
+++ b/rtl/rim_partition.sv	2026-12-27 07:56:14.313925526 +0000
@@ -265,6 +265,7 @@
     .current  (current),
     .qpsk_s4  (qpsk_s4),
     .sub_s3   (band_s3),
+    .band_s5  (band_s5),
     .first_s5 (first_s5),
     .x_s5     (x_s5),
     .out_s6   (out_s6),
@@ -302,13 +303,28 @@
     .wb_word   (wb_word)
   );
 
+  // SATURATION FLAG
+  // The partitions' flags are chained through spare_in[0], which the top ties
+  // low at the first one, so the OR of all eight takes no cells at the top.
+  // Every flop of the chain is reset, so that the chain is clear when the
+  // top's sticky bit leaves reset. Without it the eight stages drain only one
+  // cycle ahead of that at the shortest reset.
+  logic clip_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_flag <= 1'b0;
+    end else begin
+      clip_flag <= clip_s6 | spare_in[0];
+    end
+  end
+
   // TEST AND SPARE PORTS
-  // Scan is stitched after synthesis. The clip condition is kept for the
-  // next stepping's saturation flag.
+  // Scan is stitched after synthesis
   logic unused_inputs;
-  assign unused_inputs = &{1'b0, scan_en, scan_in, spare_in, clip_s6};
+  assign unused_inputs = &{1'b0, scan_en, scan_in, spare_in[3:1]};
 
   assign scan_out  = '0;
-  assign spare_out = '0;
+  assign spare_out = {3'b000, clip_flag};
 
 endmodule
diff -ruN a/rtl/rim_recon_sub.sv b/rtl/rim_recon_sub.sv
--- a/rtl/rim_recon_sub.sv	2026-12-27 07:56:14.050540364 +0000
+++ b/rtl/rim_recon_sub.sv	2026-12-27 07:56:14.313492294 +0000
@@ -9,6 +9,7 @@
   input  logic [63:0]               current,
   input  logic [1:0]                qpsk_s4,
   input  logic                      sub_s3,      // subtract enable formed at S3
+  input  logic                      band_s5,
   input  logic                      first_s5,
   input  logic [31:0]               x_s5,
   output logic [31:0]               out_s6,      // subtracted sample
@@ -55,13 +56,30 @@
     r_q <= a_wq + b_wi;
   end
 
+  // An RB whose stored count is below two passes uncancelled. The count is
+  // taken at S2, where each beat still sees its own RB's word. An SOS that
+  // restarts band RB 0 one to three beats into an RB replaces that word
+  // before the RB's first beat reaches S5, where "held" loads. "held" loads
+  // on the band enable, because the correlator and the tracker read it for
+  // bypassed RBs as well.
+  logic count_ok;
+  logic count_ok_s3;
+  logic sub_next;
+
+  assign count_ok = |current[63:57];
+  assign sub_next = sub_s3 & count_ok_s3;
+
+  always_ff @(posedge clk) begin
+    count_ok_s3 <= count_ok;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       sub_s4 <= 1'b0;
       sub_s5 <= 1'b0;
       sub_s6 <= 1'b0;
     end else begin
-      sub_s4 <= sub_s3;
+      sub_s4 <= sub_next;
       sub_s5 <= sub_s4;
       sub_s6 <= sub_s5;
     end
@@ -84,7 +102,7 @@
     sat6_i        <= sat_i;
     sat6_q        <= sat_q;
     x_s6          <= x_s5;
-    if (sub_s5 & first_s5) begin
+    if (band_s5 & first_s5) begin
       held <= current;
     end
   end
diff -ruN a/rtl/rim_sts_cdc.sv b/rtl/rim_sts_cdc.sv
--- a/rtl/rim_sts_cdc.sv	2026-12-23 15:12:41.266558383 +0000
+++ b/rtl/rim_sts_cdc.sv	2026-12-23 15:41:24.675916530 +0000
@@ -27,7 +27,8 @@
   logic             clear_apply;
   logic             clear_ack;
   logic             clear_ack_seen;
-  logic [WIDTH-1:0] core_mask;
+  logic [WIDTH-2:0] core_mask;
+  logic [WIDTH-1:0] apply_mask;
 
   // FABRIC SIDE
   rim_sync #(.WIDTH(WIDTH)) u_level_sync (
@@ -97,17 +98,22 @@
 
   always_ff @(posedge clk) begin
     if (clear_capture) begin
-      core_mask <= clear_mask;
+      core_mask <= clear_mask[WIDTH-2:0];
     end
   end
 
+  // The top bit takes the held mask without a copy in clk, because the mask
+  // cannot change while the request is high, and the copy would cost a spare
+  // flop in a metal-only change.
+  assign apply_mask = {clear_mask[WIDTH-1], core_mask};
+
   // STICKY BITS
   // An event on the clearing edge wins
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (sticky & ~(clear_apply ? core_mask : '0)) | event_pulse;
+      sticky <= (sticky & ~(clear_apply ? apply_mask : '0)) | event_pulse;
     end
   end
 
diff -ruN a/rtl/rim_top.sv b/rtl/rim_top.sv
--- a/rtl/rim_top.sv	2026-12-23 15:12:41.266591019 +0000
+++ b/rtl/rim_top.sv	2026-12-23 15:43:28.752528579 +0000
@@ -91,8 +91,8 @@
   logic                apply_drop_clear;
   logic                cfg_busy;
   logic                core_reset;
-  logic [15:0]         event_level;
-  logic [15:0]         event_clear;
+  logic [16:0]         event_level;
+  logic [16:0]         event_clear;
 
   logic [CFG_W-1:0]    shadow_cfg;
   logic [7:0]          shadow_enable;
@@ -130,6 +130,8 @@
 
   logic [NUM_PART-1:0] ctx_miss;
   logic [NUM_PART-1:0] frame_err;
+  logic [3:0]          part_spare [NUM_PART];
+  logic                clipped;
 
   logic [BUS_W-1:0]    bus_data0;
   logic [BUS_W-1:0]    bus_data1;
@@ -212,12 +214,17 @@
           shadow_antennas, shadow_band, shadow_enable} = shadow_cfg;
 
   // STATUS CROSSING
+  // The flag chain snakes through the partitions along the spine, from u_part1
+  // through u_part0, u_part4 to u_part7 and u_part3 to u_part2, so that every
+  // hop is between neighbours and the chain ends by the central channel.
+  assign clipped = part_spare[2][0];
+
   rim_sts_cdc #(
-    .WIDTH (16)
+    .WIDTH (17)
   ) u_sts_cdc (
     .clk         (clk),
     .rst_n       (core_rst_n),
-    .event_pulse ({frame_err, ctx_miss}),
+    .event_pulse ({clipped, frame_err, ctx_miss}),
     .hclk        (hclk),
     .hresetn     (hresetn),
     .clear_bits  (event_clear),
@@ -305,8 +312,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[0]),
     .sts_frame_err  (frame_err[0]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[1][0]}),
+    .spare_out      (part_spare[0])
   );
 
   rim_partition u_part1 (
@@ -341,7 +348,7 @@
     .sts_ctx_miss   (ctx_miss[1]),
     .sts_frame_err  (frame_err[1]),
     .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_out      (part_spare[1])
   );
 
   rim_partition u_part2 (
@@ -375,8 +382,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[2]),
     .sts_frame_err  (frame_err[2]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[3][0]}),
+    .spare_out      (part_spare[2])
   );
 
   rim_partition u_part3 (
@@ -410,8 +417,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[3]),
     .sts_frame_err  (frame_err[3]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[7][0]}),
+    .spare_out      (part_spare[3])
   );
 
   rim_partition u_part4 (
@@ -445,8 +452,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[4]),
     .sts_frame_err  (frame_err[4]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[0][0]}),
+    .spare_out      (part_spare[4])
   );
 
   rim_partition u_part5 (
@@ -480,8 +487,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[5]),
     .sts_frame_err  (frame_err[5]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[4][0]}),
+    .spare_out      (part_spare[5])
   );
 
   rim_partition u_part6 (
@@ -515,8 +522,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[6]),
     .sts_frame_err  (frame_err[6]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[5][0]}),
+    .spare_out      (part_spare[6])
   );
 
   rim_partition u_part7 (
@@ -550,8 +557,8 @@
     .ctx_x2         (ctx_x2),
     .sts_ctx_miss   (ctx_miss[7]),
     .sts_frame_err  (frame_err[7]),
-    .spare_in       (4'd0),
-    .spare_out      ()
+    .spare_in       ({3'd0, part_spare[6][0]}),
+    .spare_out      (part_spare[7])
   );
 
   /* verilator lint_on PINCONNECTEMPTY */
