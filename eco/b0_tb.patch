diff -ruN a/tb/rim_tb.sv b/tb/rim_tb.sv
--- a/tb/rim_tb.sv	2026-12-25 20:50:26.074828876 +0000
+++ b/tb/rim_tb.sv	2026-12-25 20:50:26.136193228 +0000
@@ -37,6 +37,7 @@
 
   localparam int ST_BUSY       = 0;
   localparam int ST_CORE_RESET = 1;
+  localparam int ST_SATURATION = 2;
   localparam int ST_APPLY_DROP = 3;
 
   localparam logic [31:0] CTRL_APPLY = 32'd1;
@@ -188,6 +189,8 @@
   logic [32:0] cfg_mem [0:31];
   logic [32:0] in_mem  [0:MAX_BEATS-1];
   logic [32:0] out_mem [0:MAX_BEATS-1];
+  logic [32:0] enable_mem [0:MAX_SYMBOLS];  // ENABLE a symbol, and bit 8 where the model clips
+  bit          by_schedule = 1'b0;
   logic [31:0] got_mem [0:MAX_BEATS-1];
   logic [8:0]  user_mem [0:MAX_BEATS-1];   // tuser, tlast in bit 5, first beat of a case symbol in bit 6
   int          sym_start [0:MAX_SYMBOLS];
@@ -738,12 +741,12 @@
   endfunction
 
   task automatic load_case(string name, output case_t c, output bit ok);
-    string base = {"tests/cases/", name};
+    string base = {"build/b0/cases/", name};
     ok = 1'b0;
     c.name = name;
     foreach (cfg_mem[i]) cfg_mem[i] = 33'h1_0000_0000;
     if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
-      fail($sformatf("run %s case %s: a case file is missing under tests/cases", run_name, name));
+      fail($sformatf("run %s case %s: a case file is missing under build/b0/cases", run_name, name));
       return;
     end
     $readmemh({base, ".cfg.hex"}, cfg_mem);
@@ -827,6 +830,7 @@
   function automatic int want_mode(case_t c, int p, int k);
     bit first = c.enable[p];
     bit second = (c.k2 > 0) ? c.enable2[p] : first;
+    if (by_schedule) return enable_mem[k][p] ? 1 : 0;
     if (!first && !second) return 0;
     if (first && second) return 1;
     if (first) return (k < c.k2) ? 1 : 0;
@@ -1088,17 +1092,41 @@
     run_case("threshold", 0, -1, 1'b0, 8'hFF);
   endtask
 
+  // The three-symbol band cases never reach a count of two, so the count cases take their place at
+  // band starts 0 and 177.
   task automatic run_band_edges();
     watchdog_ns = 200000.0;
-    run_case("band0", 0, -1, 1'b0, 8'h0F);
-    run_case("bandmid", 0, -1, 1'b0, 8'hF0);
-    run_case("band177", 0, -1, 1'b0, 8'h3C);
     // The band ends on the tlast, so the last RB's tracking error joins the sum while the slope save is in
     // flight.
     run_case("track177", 0, -1, 1'b0, 8'hFF);
+    run_counts("count0", 8'h0F);
+    run_counts("count177", 8'hF1);
     run_gain_boundary();
   endtask
 
+  // Counts 0 and 1 pass the band unchanged, count 2 cancels. The second configuration flushes at symbol 4,
+  // so the same counts come round again.
+  task automatic run_counts(string name, int enable);
+    case_t c;
+    bit    ok;
+    int    first;
+    run_case(name, 0, -1, 1'b1, enable);
+    load_case(name, c, ok);
+    if (!ok) return;
+    first = 12 * applied_band(c.band);
+    for (int k = 0; k < c.symbols; k++) begin
+      int count = (k % 4 == 0) ? 0 : (k % 4) - 1;
+      int changed = 0;
+      for (int s = first; s < first + 12 * NUM_RB; s++)
+        if (got_mem[k * c.beats_per_symbol + s] !== in_mem[k * c.beats_per_symbol + s][31:0]) changed++;
+      if (count < 2 && changed != 0)
+        fail($sformatf("run %s case %s symbol %0d: %0d band beats changed at count %0d", run_name, name, k, changed, count));
+      if (count == 2 && changed < 12 * NUM_RB / 2)
+        fail($sformatf("run %s case %s symbol %0d: only %0d band beats cancelled at count 2", run_name, name, k, changed));
+      note($sformatf("case %s symbol %0d: count %0d, %0d of %0d band beats changed", name, k, count, changed, 12 * NUM_RB));
+    end
+  endtask
+
   task automatic run_pullin();
     watchdog_ns = 100000.0;
     run_case("pullin", 0, -1, 1'b1, 8'hFF);
@@ -1783,6 +1811,100 @@
     case_summary(c);
   endtask
 
+  // SATURATION FLAG
+  // Four symbols train every partition, then the channel turns by half a turn. Symbol 4 clips in two
+  // partitions at once and each later symbol in one partition alone, each loaded by its own APPLY.
+  task automatic run_saturation();
+    case_t  c;
+    bit     ok;
+    longint t0;
+    int     id;
+    ahb_req_t r;
+    logic [31:0] v;
+    watchdog_ns = 300000.0;
+    load_case("clipeach", c, ok);
+    if (!ok) return;
+    foreach (enable_mem[i]) enable_mem[i] = 33'h1_0000_0000;
+    $readmemh("build/b0/cases/clipeach.enable.hex", enable_mem);
+    if (enable_mem[c.symbols - 1][32] || !enable_mem[c.symbols][32]) begin
+      fail($sformatf("run %s: clipeach.enable.hex does not hold %0d words", run_name, c.symbols));
+      return;
+    end
+    c.enable = int'(enable_mem[0][7:0]);
+    sections++;
+    by_schedule = 1'b1;
+    reg_expect(REG_STATUS, 32'h0, 32'h4, "saturation flag after power-up");
+    case_write(c, CTRL_APPLY | CTRL_FLUSH);
+    case_start(c, t0);
+    case_push(c, t0, 0, c.symbols - 1, 0);
+
+    // In air symbol j, symbol j - 1 streams, the flag of symbol j - 2 is read and cleared, and the
+    // ENABLE of symbol j + 1 is applied.
+    for (int j = 1; j <= c.symbols; j++) begin
+      longint boundary = t0 + longint'(j) * c.symlen;
+      wait_cycle(boundary + 24);
+      if (j >= 2) begin
+        bit want = enable_mem[j - 2][8];
+        reg_read(REG_STATUS, v);
+        if (v[ST_SATURATION] !== want)
+          fail($sformatf("run %s: saturation flag %b after symbol %0d (ENABLE 0x%02h), expected %b",
+                         run_name, v[ST_SATURATION], j - 2, enable_mem[j - 2][7:0], want));
+        if (want) clear_events(32'h4, $sformatf("saturation flag of symbol %0d", j - 2));
+      end
+      if (j + 1 < c.symbols && enable_mem[j + 1][7:0] != enable_mem[j][7:0]) begin
+        reg_write(REG_ENABLE, enable_mem[j + 1][7:0]);
+        reg_write(REG_CTRL, CTRL_APPLY);
+        if (cycle > boundary + c.symlen - 64)
+          fail($sformatf("run %s: ENABLE of symbol %0d applied too late", run_name, j + 1));
+      end
+
+      // A clear in the middle of symbol 4's clips: the bit reads 0 while the clear is in flight and 1 once
+      // the later clips have set it again.
+      if (j == 5) begin
+        wait_cycle(boundary + 16 + 12 * applied_band(c.band) + 300);
+        ahb_push(ahb_op(K_WRITE, REG_STATUS, 32'h4, R_OKAY), id);
+        ahb_push(ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1), id);
+        ahb_wait(id);
+        if (ahb_rdata[id][ST_SATURATION] !== 1'b0)
+          fail($sformatf("run %s: saturation flag %b in the cycle after a clear during clips", run_name, ahb_rdata[id][ST_SATURATION]));
+        wait_cycles(80);
+        reg_expect(REG_STATUS, 32'h4, 32'h4, "saturation flag after a clear during clips");
+      end
+
+      // A fabric reset during the last symbol's clips keeps the flag, read in the first cycle after it. A
+      // core reset of the shortest length (8 edges) later in the same clips clears it. The last symbol clips
+      // in u_part1, which heads the flag chain, so flags are on every stage of the chain when the reset
+      // begins. The rest of the symbol passes uncancelled.
+      if (j == c.symbols) begin
+        wait_cycle(boundary + 16 + 12 * applied_band(c.band) + 200);
+        fabric_reset(8);
+        r = ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1);
+        ahb_push(r, id);
+        ahb_wait(id);
+        if (ahb_rdata[id][ST_SATURATION] !== 1'b1)
+          fail($sformatf("run %s: saturation flag %b in the first cycle after hresetn, during clips",
+                         run_name, ahb_rdata[id][ST_SATURATION]));
+        wait_cycle(boundary + 16 + 12 * applied_band(c.band) + 700);
+        sections++;
+        core_reset_assert();
+        passthrough_after = cycle - 4;
+        wait_cycles(7);
+        core_reset_release();
+        r = ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1);
+        ahb_push(r, id);
+        ahb_wait(id);
+        if (ahb_rdata[id][ST_SATURATION] !== 1'b0)
+          fail($sformatf("run %s: saturation flag %b in the first cycle after the core reset", run_name,
+                         ahb_rdata[id][ST_SATURATION]));
+      end
+    end
+    wait_drain(2 * longint'(c.symlen));
+    by_schedule = 1'b0;
+    passthrough_after = NEVER;
+    reg_expect(REG_STATUS, 32'h0, 32'h6, "saturation flag after the core reset and the rest of the symbol");
+    case_summary(c);
+  endtask
+
   task automatic run_apply();
     int          id;
     ahb_req_t    r;
@@ -2042,6 +2164,14 @@
       "fabric_reset": run_fabric_reset();
       "apply":        run_apply();
       "bus":          run_bus();
+      "saturation":   run_saturation();
+      // The top's B0 bench holds the sign-off command's most of 12 runs, so flush_race and saturation share
+      // one run there. flush_race counts every flush from power-up, so it goes first; saturation counts its
+      // flushes from its own load.
+      "flush_race_saturation": begin
+        run_flush_race();
+        run_saturation();
+      end
       default:        fail($sformatf("unknown run %s", run_name));
     endcase
     finish_run();
