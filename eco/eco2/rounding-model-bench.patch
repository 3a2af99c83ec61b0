--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -175,16 +175,20 @@
 # COLLAPSE
 
 def collapse_output(total):
-    return np.clip(total >> 2, 0, SAMPLE_MAX)
+    # Round to nearest, halfway values up, then saturate.
+    return np.clip((total + 2) >> 2, 0, SAMPLE_MAX)
 
 
-def collapse(residual, mapped):
+def collapse_sum(residual, mapped):
     reconstruction = residual << 2
     for k in range(MAPPED_BANDS - 1, 0, -1):
         reconstruction = np.clip(4 * mapped[k] + expand(reconstruction, *mapped[k].shape), 0, RECON_MAX)
 
-    total = 4 * mapped[0] + expand(reconstruction, *mapped[0].shape)
-    return collapse_output(total)
+    return 4 * mapped[0] + expand(reconstruction, *mapped[0].shape)
+
+
+def collapse(residual, mapped):
+    return collapse_output(collapse_sum(residual, mapped))
 
 
 # FRAME
@@ -194,6 +198,7 @@
     output: np.ndarray
     mapped: list      # L'_0 .. L'_5
     quarters: list    # coring gain of every band sample
+    total: np.ndarray  # Z, in quarters of the output
 
 
 def process_frame(frame, registers):
@@ -206,8 +211,8 @@
         mapped.append(band_mapped)
         quarters.append(band_quarters)
 
-    output = collapse(gaussians[LEVELS - 1], mapped)
-    return FrameResult(output, mapped, quarters)
+    total = collapse_sum(gaussians[LEVELS - 1], mapped)
+    return FrameResult(collapse_output(total), mapped, quarters, total)
 
 
 # PIXEL INPUT
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -102,7 +102,7 @@
         reconstruction = [[4 * mapped[k][y][x] + expanded[y][x] for x in range(columns)] for y in range(rows)]
         if k > 0:
             reconstruction = [[min(max(v, 0), 65535) for v in line] for line in reconstruction]
-    output = [[min(max(v >> 2, 0), 16383) for v in line] for line in reconstruction]
+    output = [[min(max((v + 2) >> 2, 0), 16383) for v in line] for line in reconstruction]
     return output, mapped
 
 
@@ -155,11 +155,18 @@
     check(result.output.tolist() == output, f"output of frame {number} against the literal transcription")
     check(all(result.mapped[k].tolist() == mapped[k] for k in range(6)), f"bands of frame {number} against the literal transcription")
 
+# OUTPUT ROUNDING
+# Quarters of the output around zero, around the ceiling and at the largest
+# sum that the collapse can form.
+
+totals = [-6, -3, -2, -1, 0, 1, 2, 5, 6, 65528, 65529, 65530, 65531, 65532, 65533, 65534, 65535, 73723]
+expected = [0, 0, 0, 0, 0, 0, 1, 1, 2, 16382, 16382, 16383, 16383, 16383, 16383, 16383, 16383, 16383]
+check(model.collapse_output(np.array(totals)).tolist() == expected, "output rounding and saturation")
+
 # UNITY RECONSTRUCTION
 # With unit gain and no coring every band passes unchanged, and each EXPAND of
 # R rounds apart from four times the EXPAND of G by at most 2.5 quarters, so
-# the output stays within 3 of the input and truncation pulls its mean down by
-# less than one.
+# the output stays within 3 of the input and its mean within half a count.
 
 registers = model.Registers()
 segment = np.arange(model.SEGMENTS)
@@ -174,7 +181,7 @@
 check(all(np.array_equal(result.mapped[k], bands[k]) for k in range(6)), "unity curves pass every band")
 error = result.output - smooth
 check(np.abs(error).max() <= 3, f"unity reconstruction error {np.abs(error).max()}")
-check(-1 < error.mean() <= 0, f"unity reconstruction bias {error.mean():.3f}")
+check(abs(error.mean()) < 0.5, f"unity reconstruction bias {error.mean():.3f}")
 
 # PIXEL INPUT
 
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -216,6 +216,15 @@
     return model.pack_pixels(16383 - detail if bright else detail)
 
 
+def rounding_beats():
+    # A fine texture of five levels at each end of the range. With unity
+    # curves the sums Z fall on every quarter around zero and around the
+    # ceiling, the halfway values among them.
+    y, x = np.mgrid[0:64, 0:64]
+    texture = (3 * x * x + 5 * y * y + 7 * x * y) % 5
+    return concatenate([model.pack_pixels(16383 - texture), model.pack_pixels(texture)])
+
+
 def malformed_stream():
     parts = [stray_beats(3, 30)]
 
@@ -277,6 +286,7 @@
     outputs = []
     bands = [[] for _ in range(model.STORED_BANDS)]
     quarters = np.zeros(5, dtype=np.int64)
+    totals = set()
     for index, frame in enumerate(stream.frames):
         result = model.process_frame(frame.samples, frame.registers)
         outputs.append(model.pack_pixels(result.output))
@@ -284,18 +294,22 @@
             bands[k].append(model.pack_band(result.mapped[k], model.frame_epoch(index)))
         for band_quarters in result.quarters:
             quarters += np.bincount(band_quarters.ravel(), minlength=5)
-    return stream.frames, concatenate(outputs), [concatenate(band) for band in bands], quarters
+        totals.update(np.unique(result.total).tolist())
+    return stream.frames, concatenate(outputs), [concatenate(band) for band in bands], quarters, totals
 
 
-def write_case(name, segments, formula=False, every_quarter=False):
+def write_case(name, segments, formula=False, every_quarter=False, totals=()):
     directory = CASES / name
     directory.mkdir(exist_ok=True)
     for stale in directory.glob("*.hex"):
         stale.unlink()
-    frames, output, bands, quarters = run(segments)
+    frames, output, bands, quarters, case_totals = run(segments)
 
     if every_quarter and not quarters.all():
         raise SystemExit(f"{name}: coring quarters {quarters.tolist()} miss a value")
+    missing = sorted(set(totals) - case_totals)
+    if missing:
+        raise SystemExit(f"{name}: no output sum Z of {missing}")
 
     for number, (writes, beats) in enumerate(segments):
         suffix = "" if number == 0 else str(number + 1)
@@ -412,6 +426,11 @@
     # Eight lines leave one row at levels 3 to 6, where every row is mirrored.
     write_case("short", [(register_set_edge(3, 64, 8), pattern_beats(3, 64, 8))])
 
+    # Halfway sums below zero, above zero, just below the ceiling and at it,
+    # and the sums on either side of them.
+    write_case("rounding", [([(model.LINE_LENGTH, 64)], rounding_beats())],
+               totals=(-3, -2, -1, 1, 2, 3, 65529, 65530, 65531, 65533, 65534, 65535))
+
     (CASES / "GENERATED").write_text("Written by tests/cases/generate.py from model/mce_model.py; do not edit.\n")
 
 
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -139,6 +139,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string case_folder = "tests/cases";   // a patched copy of the project names its own
   int unsigned seed = 1;
   real clk_period_ns = 12.5;
   real pclk_phase_ns = 0.0;
@@ -899,7 +900,7 @@
     string folder;
     int frame_seed;
     hex_queue_t words;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     clear_expectations();
     case_name = name;
     case_registers = load_hex({folder, "registers.hex"}, 0);
@@ -2184,6 +2185,7 @@
   initial begin
     string plain_cases [$];
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     random_state[DRAW_MAIN] = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     random_state[DRAW_SOURCE] = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
@@ -2216,7 +2218,7 @@
     // small64 and small66 are compared at full rate in resets.
     case (test_name)
       "workload":    plain_cases = '{"workload"};
-      "widths":      plain_cases = '{"wide512", "wide766"};
+      "widths":      plain_cases = '{"wide512", "wide766", "rounding"};
       "tall":        plain_cases = '{"tall", "short"};
       "stalls":      plain_cases = '{"small66", "small64", "pair"};
       "pair":        plain_cases = '{"defaults", "pair", "high66"};
