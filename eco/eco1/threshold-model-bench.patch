--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -26,6 +26,7 @@
 # REGISTER MAP
 LINE_LENGTH = 0x004
 NOISE_SHIFT = 0x00C
+CORING_THRESHOLD = 0x010
 NOISE_TABLE = 0x080
 CURVE = 0x400
 CURVE_BAND_STRIDE = 0x100
@@ -33,6 +34,9 @@
 
 KERNEL = (1, 4, 6, 4, 1)
 
+# Bands whose coring the threshold lifts: level 1's band is left out.
+THRESHOLD_BANDS = (0, 2, 3, 4, 5)
+
 
 # REGISTERS
 
@@ -42,6 +46,7 @@
         self.line_length = 1024
         self.noise_shift = np.zeros(MAPPED_BANDS, dtype=np.int64)
         self.noise_table = np.zeros(NOISE_ENTRIES, dtype=np.int64)
+        self.coring_threshold = 255
         self.curve_point = np.tile(np.minimum(1024 * segment, 16383), (MAPPED_BANDS, 1))
         self.curve_value = np.tile(np.minimum(1024 * segment, MAPPED_MAX), (MAPPED_BANDS, 1))
         self.curve_slope = np.tile(np.where(segment < 2, 256, 0), (MAPPED_BANDS, 1))
@@ -56,6 +61,8 @@
         elif address == NOISE_SHIFT:
             for band in range(MAPPED_BANDS):
                 self.noise_shift[band] = (data >> (3 * band)) & 0x7
+        elif address == CORING_THRESHOLD:
+            self.coring_threshold = data & 0xFF
         elif NOISE_TABLE <= address < NOISE_TABLE + 4 * NOISE_ENTRIES and address % 4 == 0:
             self.noise_table[(address - NOISE_TABLE) // 4] = data & 0xFFFF
         elif CURVE <= address < CURVE + CURVE_BAND_STRIDE * MAPPED_BANDS and address % 4 == 0:
@@ -166,6 +173,8 @@
                       registers.curve_value[index],
                       registers.curve_slope[index])
     noise = noise_level(mean, registers.noise_table, registers.noise_shift[index])
+    if index in THRESHOLD_BANDS:
+        noise = np.where((mean >> 6) > registers.coring_threshold, 0, noise)
     quarters = coring_quarters(band_energy(band), noise)
 
     cored = (gain * quarters) >> 2
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -75,6 +75,8 @@
 
             energy = sum(min(abs(line[model.reflect(c, columns)]), 4095) ** 2 for c in range(x - 2, x + 3)) >> 11
             noise = int(registers.noise_table[mean[y][x] >> 9]) >> int(registers.noise_shift[b])
+            if b != 1 and (mean[y][x] >> 6) > registers.coring_threshold:
+                noise = 0
             quarters = sum(1 for multiple in range(1, 5) if energy >= multiple * noise)
 
             cored = (gain * quarters) >> 2
@@ -143,6 +145,7 @@
 registers.curve_slope = generator.integers(0, 4096, (6, model.SEGMENTS))
 registers.noise_table = generator.integers(0, 30000, model.NOISE_ENTRIES)
 registers.noise_shift = generator.integers(0, 8, 6)
+registers.coring_threshold = 100
 y, x = np.mgrid[0:67, 0:66]
 frames = [
     generator.integers(0, 16384, (67, 66)),
@@ -155,6 +158,27 @@
     check(result.output.tolist() == output, f"output of frame {number} against the literal transcription")
     check(all(result.mapped[k].tolist() == mapped[k] for k in range(6)), f"bands of frame {number} against the literal transcription")
 
+# CORING THRESHOLD
+# At 255 no mean is above the threshold, so the frame maps as before the
+# threshold existed. At 0 every sample of a nonzero mean has unity coring,
+# except in band 1, which keeps its coring.
+
+registers = model.Registers()
+registers.noise_table = np.full(model.NOISE_ENTRIES, 20000)
+frame = (3 * x * x + 5 * y * y + 7 * x * y + 1237 * 3) % 16384
+check(model.Registers().coring_threshold == 255, "coring threshold reset value")
+registers.write(model.CORING_THRESHOLD, 0x1234)
+check(registers.coring_threshold == 0x34, "coring threshold takes bits [7:0]")
+registers.coring_threshold = 255
+reference = model.process_frame(frame, registers)
+registers.coring_threshold = 0
+lifted = model.process_frame(frame, registers)
+_, means, _ = model.decompose(frame)
+check((reference.quarters[1] < 4).any(), "band 1 is cored in the reference frame")
+check(np.array_equal(lifted.quarters[1], reference.quarters[1]), "threshold leaves band 1 alone")
+check(all(np.all(lifted.quarters[k][(means[k] >> 6) > 0] == 4) for k in model.THRESHOLD_BANDS),
+      "threshold 0 gives unity coring above a zero mean")
+
 # UNITY RECONSTRUCTION
 # With unit gain and no coring every band passes unchanged, and each EXPAND of
 # R rounds apart from four times the EXPAND of G by at most 2.5 quarters, so
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -175,6 +175,58 @@
         registers.write(address, data)
 
 
+# CORING THRESHOLD
+# Each threshold case is checked to be sensitive: some samples of bands 0
+# and 2 to 5 change against the base's threshold of 255, and band 1 keeps
+# cored samples whose mean lies above the threshold, which the RTL would
+# change if it lifted band 1 too.
+
+def threshold_results(samples, writes, threshold):
+    registers = model.Registers()
+    register_writes(writes, registers)
+    registers.coring_threshold = threshold
+    return model.process_frame(samples, registers)
+
+
+def check_threshold(name, samples, writes, threshold):
+    _, means, _ = model.decompose(samples)
+    result = threshold_results(samples, writes, threshold)
+    reference = threshold_results(samples, writes, 255)
+    lifted = sum(int((result.quarters[k] != reference.quarters[k]).sum()) for k in model.THRESHOLD_BANDS)
+    kept = int(((result.quarters[1] < 4) & ((means[1] >> 6) > threshold)).sum())
+    if lifted == 0 or kept == 0:
+        raise SystemExit(f"{name}: {lifted} samples lifted, {kept} band 1 samples cored above the threshold")
+
+
+def threshold_case(name, seed, threshold):
+    samples = pattern(seed, 64, 64)
+    writes = register_set_b(64) + [(model.CORING_THRESHOLD, threshold)]
+    check_threshold(name, samples, writes, threshold)
+    write_case(name, [(writes, model.pack_pixels(samples))])
+
+
+def threshold_cases():
+    threshold_case("threshold_zero", 20, 0)
+    threshold_case("threshold_between", 21, 0x80)
+
+    # Register set B with the threshold left at its reset value.
+    samples = pattern(22, 64, 64)
+    check_threshold("threshold_reset", samples, register_set_b(64), 0)
+    write_case("threshold_reset", [(register_set_b(64), model.pack_pixels(samples))])
+
+    # The first frame stays below 4096, so no mean's top eight bits reach
+    # 0x40 and the threshold may change anywhere inside it.
+    dark = pattern(23, 64, 64) % 4096
+    bright = pattern(24, 64, 64)
+    writes = register_set_b(64) + [(model.CORING_THRESHOLD, 255)]
+    if not all(np.array_equal(a, b) for a, b in zip(threshold_results(dark, writes, 255).mapped,
+                                                     threshold_results(dark, writes, 0x40).mapped)):
+        raise SystemExit("threshold_midframe: the first frame depends on the threshold")
+    check_threshold("threshold_midframe", bright, writes, 0x40)
+    write_case("threshold_midframe", [(writes, model.pack_pixels(dark)),
+                                      ([(model.CORING_THRESHOLD, 0x40)], model.pack_pixels(bright))])
+
+
 # MALFORMED STREAM
 
 def concatenate(parts):
@@ -412,6 +464,8 @@
     # Eight lines leave one row at levels 3 to 6, where every row is mirrored.
     write_case("short", [(register_set_edge(3, 64, 8), pattern_beats(3, 64, 8))])
 
+    threshold_cases()
+
     (CASES / "GENERATED").write_text("Written by tests/cases/generate.py from model/mce_model.py; do not edit.\n")
 
 
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDRESS_LINE_LENGTH = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_NOISE_SHIFT = 12'h00C;
-  localparam logic [11:0] ADDRESS_RESERVED = 12'h010;
+  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h010;
   localparam logic [11:0] ADDRESS_NOISE_TABLE = 12'h080;
   localparam logic [11:0] ADDRESS_CURVE = 12'h400;
 
@@ -139,6 +139,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string case_folder = "tests/cases";   // a patched copy of the project names its own
   int unsigned seed = 1;
   real clk_period_ns = 12.5;
   real pclk_phase_ns = 0.0;
@@ -827,6 +828,9 @@
     register_address.push_back(ADDRESS_NOISE_SHIFT);
     register_mask.push_back(32'h0003_ffff);
     register_reset.push_back(32'd0);
+    register_address.push_back(ADDRESS_THRESHOLD);
+    register_mask.push_back(32'h0000_00ff);
+    register_reset.push_back(32'd255);
     for (int i = 0; i < 32; i++) begin
       register_address.push_back(ADDRESS_NOISE_TABLE + 12'(4 * i));
       register_mask.push_back(32'h0000_ffff);
@@ -899,7 +903,7 @@
     string folder;
     int frame_seed;
     hex_queue_t words;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     clear_expectations();
     case_name = name;
     case_registers = load_hex({folder, "registers.hex"}, 0);
@@ -1226,7 +1230,7 @@
 
   // REGISTERS TEST
   function automatic bit inside_map(logic [11:0] address);
-    if (address <= ADDRESS_RESERVED)
+    if (address <= ADDRESS_THRESHOLD)
       return 1;
     if (address >= ADDRESS_NOISE_TABLE && address < 12'h100)
       return 1;
@@ -1256,7 +1260,6 @@
 
     // reset values
     apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
-    apb_expect(ADDRESS_RESERVED, 32'h0, "reserved after reset");
     check_all_registers(register_reset, "reset value");
     for (int b = 0; b < 6; b++)
       for (int i = segments; i < 32; i++)
@@ -1297,8 +1300,6 @@
     // read-only and reserved addresses
     apb_write(ADDRESS_ID, draw(DRAW_MAIN, 32'hffff_ffff));
     apb_expect(ADDRESS_ID, id, "ID after a write");
-    apb_write(ADDRESS_RESERVED, 32'hffff_ffff);
-    apb_expect(ADDRESS_RESERVED, 32'h0, "reserved after a write");
     for (int b = 0; b < 6; b++) begin
       for (int i = segments; i < 32; i++) begin
         apb_write(curve_address(b, i, 0), 32'hffff_ffff);
@@ -1938,11 +1939,14 @@
 
   // Access time as the interface specification gives it. Reads of the
   // words on the configuration bus keep their time when the edges line up.
+  // A threshold write goes over the bus and takes the time of a bus write.
   function automatic int access_cycles(logic [11:0] address, bit write, int kind, bit lined_up);
     int cycles;
-    cycles = !bus_word(address) ? 7 : write ? 9 : 12;
+    bit on_bus;
+    on_bus = bus_word(address) || (write && address == ADDRESS_THRESHOLD);
+    cycles = !on_bus ? 7 : write ? 9 : 12;
     cycles += kind;
-    if (lined_up && !(bus_word(address) && !write))
+    if (lined_up && !(on_bus && !write))
       cycles++;
     return cycles;
   endfunction
@@ -2098,7 +2102,7 @@
     timed_access(1'b0, ADDRESS_LINE_LENGTH, '0, 4'h0, ACCESS_BACK_TO_BACK, lined_up, 1'b0, data);
     expect_read(data, 32'd66, ADDRESS_LINE_LENGTH, "LINE_LENGTH");
     timed_access(1'b0, ADDRESS_STATUS, '0, 4'h0, ACCESS_ISOLATED, lined_up, 1'b0, data);
-    timed_access(1'b1, ADDRESS_RESERVED, 32'hffff_ffff, 4'hf, ACCESS_ISOLATED, lined_up, 1'b0, data);
+    timed_access(1'b1, ADDRESS_THRESHOLD, 32'hffff_ffff, 4'hf, ACCESS_ISOLATED, lined_up, 1'b0, data);
     timed_access(1'b0, 12'h014, '0, 4'h0, ACCESS_BACK_TO_BACK, lined_up, 1'b1, data);
     timed_access(1'b1, 12'ha00, 32'h1234_5678, 4'hf, ACCESS_ISOLATED, lined_up, 1'b1, data);
   endtask
@@ -2180,10 +2184,68 @@
       $display("configuration bus: %0d x %s", access_misses[key], key);
   endtask
 
+  // CORING THRESHOLD TEST
+  // Runs each threshold case after one of the resets. The case after rst_n
+  // starts with the value written before it, the case after presetn with
+  // the reset value, and the last case gets its second register file in the
+  // middle of its first frame (at line 32), whose result does not depend
+  // on it.
+  task automatic threshold_case(input string what);
+    logic [31:0] status;
+    hex_queue_t second;
+    int taken_before;
+    second = case_registers_second;
+    case_registers_second.delete();
+    apply_registers(case_registers);
+    read_status(status);
+    taken_before = input_beats_taken;
+    fork
+      send_case_input();
+      if (second.size() != 0) begin
+        while (input_beats_taken < taken_before + 32 * (case_width / 2) && !failing())
+          @(negedge clk);
+        apply_registers(second);
+        apb_expect(ADDRESS_THRESHOLD, 32'(second[second.size() - 1][7:0]), "THRESHOLD written in mid-frame");
+      end
+    join
+    finish_reset_case(what, status, 1'b0);
+  endtask
+
+  task automatic test_threshold();
+    full_rate();
+    reset_all();
+    apb_expect(ADDRESS_THRESHOLD, 32'd255, "THRESHOLD after both resets");
+    apb_write(ADDRESS_THRESHOLD, 32'h1234_56a5);
+    apb_expect(ADDRESS_THRESHOLD, 32'h0000_00a5, "THRESHOLD after a whole word");
+    apb_write(ADDRESS_THRESHOLD, 32'h0000_0000, 4'b1110);
+    apb_expect(ADDRESS_THRESHOLD, 32'h0000_00a5, "THRESHOLD without pstrb[0]");
+
+    // threshold 0, after both resets
+    rst_n_to_case("threshold_zero", 1'b0);
+    threshold_case("threshold 0");
+
+    // rst_n alone keeps the threshold
+    rst_n_to_case("threshold_between", 1'b0);
+    apb_expect(ADDRESS_THRESHOLD, 32'd0, "THRESHOLD after rst_n");
+    threshold_case("threshold 0x80 after rst_n");
+
+    // presetn alone restores 255
+    wait_cycles(draw_between(0, 20));
+    pulse_presetn(PRESETN_MIN_NS);
+    apb_expect(ADDRESS_THRESHOLD, 32'd255, "THRESHOLD after presetn");
+    load_case("threshold_reset", frames_since_rst_n);
+    threshold_case("threshold 255 after presetn");
+
+    // written in mid-frame
+    load_case("threshold_midframe", frames_since_rst_n);
+    threshold_case("threshold written in mid-frame");
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     string plain_cases [$];
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     random_state[DRAW_MAIN] = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     random_state[DRAW_SOURCE] = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
@@ -2202,7 +2264,7 @@
       "malformed":   cycle_limit = 450000;
       "resets":      cycle_limit = 320000;
       "band_return": cycle_limit = 260000;
-      "registers":   cycle_limit = 120000;
+      "registers":   cycle_limit = 280000;
       "pair":        cycle_limit = 120000;
       "holds":       cycle_limit = 200000;
       "config_bus":  cycle_limit = 300000;
@@ -2221,7 +2283,10 @@
       "stalls":      plain_cases = '{"small66", "small64", "pair"};
       "pair":        plain_cases = '{"defaults", "pair", "high66"};
       "malformed":   test_malformed();
-      "registers":   test_registers();
+      "registers":   begin
+        test_registers();
+        test_threshold();
+      end
       "resets":      test_resets();
       "band_return": test_band_return();
       "holds":       test_held_streams();
