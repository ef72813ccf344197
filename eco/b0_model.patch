diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 16:49:16.891730385 +0000
+++ b/model/gen_cases.py	2026-12-26 16:49:41.515889795 +0000
@@ -12,7 +12,7 @@
 
 SUBCARRIER_SPACING = 30e3
 FRAME_SYMBOLS = 20 * 14
-CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
+CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "cases"
 
 
 # AGGRESSOR SEQUENCE
@@ -78,6 +78,8 @@
     burst_beats: int = 24
     threshold_rbs: tuple = ()
     threshold_symbol: int = 0
+    turn_symbol: int = 0
+    schedule: tuple = ()
 
 
 def delay_to_slope(delay):
@@ -158,6 +160,8 @@
                 start = rim.applied_band_start(config.band)
                 for rb, factor in turns.items():
                     gain[rim.RB_SIZE * (start + rb):rim.RB_SIZE * (start + rb + 1)] *= factor
+            if case.turn_symbol and k >= case.turn_symbol:
+                gain = -gain
             interference = case.amplitude * gain * sequence / np.sqrt(2) * ramp
 
             # A burst symbol repeats the first beats of the symbol, each time with new data and noise
@@ -427,6 +431,43 @@
     return differ
 
 
+def run_schedule(case, verbose=True):
+    # One partition model a stream, with ENABLE applied at each symbol as the
+    # schedule gives it. Every enabled stream must give the same output.
+    stimulus_symbols = stimulus(case)
+    partitions = [rim.Partition() for _ in range(8)]
+    top = rim.TopConfiguration()
+    inputs = []
+    outputs = []
+    words = []
+    for k, antenna_symbols in enumerate(stimulus_symbols):
+        enable = case.schedule[k]
+        if k == 0:
+            top.load(replace(case.config, enable=enable), flush=True)
+        elif enable != case.schedule[k - 1]:
+            top.load(replace(top.applied, enable=enable))
+        beats = []
+        for quantised, _ in antenna_symbols:
+            beats += to_words(quantised)
+        expected = beats
+        clipped = 0
+        for p, partition in enumerate(partitions):
+            clips = partition.clips
+            result = rim.run_symbol(partition, top.context(p, k // 14, k % 14), k % 14, beats)
+            if (enable >> p) & 1:
+                if expected is not beats and result != expected:
+                    raise ValueError(f"{case.name}: enabled streams differ in symbol {k}")
+                expected = result
+            if partition.clips != clips:
+                clipped = 1
+        if verbose:
+            print(f"{case.name:9s} symbol {k} ENABLE 0x{enable:02x} clipped {clipped}")
+        inputs += beats
+        outputs += expected
+        words.append(enable | clipped << 8)
+    return inputs, outputs, words
+
+
 def format_occasion(name, occasion):
     text = f"{name:9s} symbol {occasion['symbol']} antenna {occasion['antenna']}"
     if not occasion["cancelled"]:
@@ -497,7 +538,18 @@
 
 
 def cases():
+    # u_part1 heads the flag chain and clips last, into a core reset of 8 cycles
+    clip_schedule = (0xFF,) * 4 + (0x24,) + tuple(1 << p for p in (0, 2, 3, 4, 5, 6, 7, 1))
     return [
+        Case("count0", base_config(band=0, scramble=77, delay=delay_to_slope(1.0e-6)),
+             symbols=8, true_delay=1.05e-6, seed=24,
+             second=base_config(band=0, scramble=77), second_symbol=4, second_flush=1),
+        Case("count177", base_config(band=177, scramble=65535, delay=delay_to_slope(0.5e-6)),
+             symbols=8, true_delay=0.6e-6, seed=25,
+             second=base_config(band=177, scramble=65535), second_symbol=4, second_flush=1),
+        Case("clipeach", base_config(band=40, scramble=345, loop=0x00000502),
+             symbols=len(clip_schedule), true_delay=0.0, seed=82, amplitude=41000.0, data_db=-60.0,
+             noise_db=-70.0, pattern="fullscale", turn_symbol=4, schedule=clip_schedule),
         Case("converge", base_config(band=40, scramble=421, delay=delay_to_slope(3.0e-6)),
              symbols=6, true_delay=3.1e-6, seed=11),
         Case("band0", base_config(band=0, antennas=1, scramble=77, symlen=6900,
@@ -520,7 +572,7 @@
              second_symbol=3, second_flush=0),
         Case("workload", base_config(enable=0xFF, band=88, antennas=7, scramble=123,
                                      symlen=26600, delay=delay_to_slope(2.0e-6)),
-             symbols=3, true_delay=2.05e-6, seed=61),
+             symbols=4, true_delay=2.05e-6, seed=61),
         Case("fullscale", base_config(band=40, scramble=345, loop=0x00000502),
              symbols=4, true_delay=0.0, seed=81, amplitude=41000.0, data_db=-60.0, noise_db=-70.0,
              pattern="fullscale"),
@@ -580,9 +632,11 @@
     return words
 
 
-def write_case(case, inputs, outputs, directory):
+def write_case(case, inputs, outputs, directory, schedule=None):
     directory.mkdir(parents=True, exist_ok=True)
     files = [("cfg", config_words(case)), ("in", inputs), ("out", outputs)]
+    if schedule is not None:
+        files.append(("enable", schedule))
     if framed(case):
         files.append(("user", symbol_flags(case)))
     if case.loops:
@@ -614,6 +668,12 @@
         if arguments.loop is not None:
             overrides["config"] = replace(case.config, loop=arguments.loop)
         case = replace(case, **overrides)
+        if case.schedule:
+            inputs, outputs, schedule = run_schedule(case, verbose=not arguments.quiet)
+            if not overrides:
+                write_case(case, inputs, outputs, arguments.out, schedule)
+            print(f"SUMMARY {case.name}: {sum(word >> 8 for word in schedule)} symbols clipped")
+            continue
         turns = threshold_turns(case, not arguments.quiet) if case.threshold_rbs else None
         inputs, outputs, occasions, _ = run_case(case, verbose=not arguments.quiet, turns=turns)
         if turns:
diff -ruN a/model/rim_model.py b/model/rim_model.py
--- a/model/rim_model.py	2026-12-26 16:49:16.891579182 +0000
+++ b/model/rim_model.py	2026-12-26 16:49:41.351034926 +0000
@@ -14,6 +14,7 @@
 SEED_OFFSET = 1600
 RESIDUAL_MAX = (1 << 24) - 1
 COUNT_MAX = 255
+BYPASS_BELOW = 2
 SEQUENCE_MASK = (1 << 31) - 1
 MEAN_RBS = 64
 MEAN_SHIFT = 6
@@ -341,6 +342,7 @@
         self.context = None
         self.events = []
         self.records = []
+        self.clips = 0
 
     def flush(self, context):
         self.store.clear()
@@ -474,9 +476,17 @@
         oq = sat16(xq - rq)
         self.sum_residual += oi * oi + oq * oq
 
+        # An RB whose stored count is below two passes uncancelled, and only a
+        # beat that leaves subtracted can raise the saturation flag.
+        output = data
+        if self.current[3] >= BYPASS_BELOW:
+            output = pack_sample(oi, oq)
+            if oi != xi - ri or oq != xq - rq:
+                self.clips += 1
+
         if beat_in_rb == RB_SIZE - 1:
             self._close_rb(rb)
-        return pack_sample(oi, oq)
+        return output
 
     def _close_rb(self, rb):
         ci, cq, residual, count = self.current
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 16:49:16.891659813 +0000
+++ b/model/test_model.py	2026-12-26 16:49:41.351311043 +0000
@@ -393,7 +393,7 @@
     config = rim.Config(enable=1, band=band_start, antennas=0, smooth=3, loop=0x00000502,
                         delay=slope_index << 14, scramble=77, symmask=0x3FFF)
     partition = rim.Partition()
-    for symbol in range(3):
+    for symbol in range(4):
         context = rim.symbol_context(config, 0, 0, symbol, 1)
         beats, wanted = tone_symbol(0, symbol, 77, band_start, rb, complex(3000, -1800), slope_index)
         outputs = rim.run_symbol(partition, context, symbol, beats)
@@ -413,8 +413,8 @@
     check_unit_gain(residual, wanted)
     power = sum(abs(x) ** 2 for x in wanted)
     assert 10 * math.log10(sum(abs(r) ** 2 for r in residual) / power) < -40
-    assert rim.unpack_word(partition.stored_word(0, 10))[3] == 2
-    assert partition.stored_word(0, 11) == rim.pack_word(0, 0, 0, 2)
+    assert rim.unpack_word(partition.stored_word(0, 10))[3] == 3
+    assert partition.stored_word(0, 11) == rim.pack_word(0, 0, 0, 3)
 
 
 def test_unit_gain_rejects_gain_of_two(monkeypatch):
@@ -577,3 +577,77 @@
     assert [record.acquisition for record in partition.records] == [True, False, False, False, True]
     assert outputs == beats
     assert all(partition.stored_word(0, rb) == 0 for rb in range(rim.NUM_RB))
+
+
+# BYPASS AND SATURATION FLAG
+
+def tone_occasions(symbols, channels, band_start=30, rb=10, slope_index=5):
+    config = rim.Config(enable=1, band=band_start, antennas=0, smooth=3, loop=0x00000502,
+                        delay=slope_index << 14, scramble=77, symmask=0x3FFF)
+    partition = rim.Partition()
+    first = rim.RB_SIZE * (band_start + rb)
+    occasions = []
+    for symbol in range(symbols):
+        context = rim.symbol_context(config, 0, 0, symbol, 1)
+        beats, _ = tone_symbol(0, symbol, 77, band_start, rb, channels(symbol), slope_index)
+        count = rim.unpack_word(partition.stored_word(0, rb))[3]
+        clips = partition.clips
+        outputs = rim.run_symbol(partition, context, symbol, beats)
+        occasions.append({"count": count, "passed": outputs == beats,
+                          "block": outputs[first:first + rim.RB_SIZE] == beats[first:first + rim.RB_SIZE],
+                          "clips": partition.clips - clips})
+    return occasions
+
+
+def check_bypass(occasions):
+    # acquisition, then counts 0, 1 and 2 as read at the subtract
+    assert [o["count"] for o in occasions[:4]] == [0, 0, 1, 2]
+    assert all(o["passed"] for o in occasions[:3])
+    assert not occasions[3]["block"]
+
+
+def test_bypass_below_two_updates():
+    check_bypass(tone_occasions(4, lambda symbol: complex(3000, -1800)))
+
+
+def test_bypass_check_rejects_bypass_below_one(monkeypatch):
+    monkeypatch.setattr(rim, "BYPASS_BELOW", 1)
+    with pytest.raises(AssertionError):
+        check_bypass(tone_occasions(4, lambda symbol: complex(3000, -1800)))
+
+
+def flipped_at(turn):
+    return lambda symbol: complex(30000, 0) if symbol < turn else complex(-30000, 0)
+
+
+def check_clips(occasions):
+    # A channel that turns by half a turn after three updates doubles the
+    # input at the subtract, and only then does the output clip.
+    assert [o["clips"] for o in occasions[:4]] == [0, 0, 0, 0]
+    assert occasions[4]["clips"] > 0
+
+
+def test_clip_after_three_updates():
+    check_clips(tone_occasions(5, flipped_at(4)))
+
+
+def test_clip_check_rejects_missing_saturation(monkeypatch):
+    monkeypatch.setattr(rim, "sat16", lambda value: value)
+    with pytest.raises(AssertionError):
+        check_clips(tone_occasions(5, flipped_at(4)))
+
+
+def check_no_clip_in_bypass(occasions):
+    # The turn meets a count of one, so the RB passes and nothing clips.
+    assert occasions[2]["count"] == 1
+    assert occasions[2]["passed"] and occasions[2]["clips"] == 0
+
+
+def test_no_clip_while_bypassed():
+    check_no_clip_in_bypass(tone_occasions(3, flipped_at(2)))
+
+
+def test_bypass_clip_check_rejects_bypass_below_one(monkeypatch):
+    monkeypatch.setattr(rim, "BYPASS_BELOW", 1)
+    with pytest.raises(AssertionError):
+        check_no_clip_in_bypass(tone_occasions(3, flipped_at(2)))
