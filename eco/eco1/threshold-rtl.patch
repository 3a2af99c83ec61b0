--- a/rtl/mce_band_map.sv
+++ b/rtl/mce_band_map.sv
@@ -3,7 +3,8 @@
   import mce_pkg::*;
 #(
   parameter int SEGMENTS = 16,
-  parameter int BANDS = 1
+  parameter int BANDS = 1,
+  parameter bit THRESHOLD_ENABLE = 1'b0
 ) (
   input  logic                                        clk,
   input  logic                                        rst_n,
@@ -13,6 +14,7 @@
   input  logic [BAND_BITS-1:0]                        sample,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [SAMPLE_BITS-1:0]                      mean,
+  input  logic [7:0]                                  coring_threshold,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [5*SQUARE_BITS-1:0]                    squares,    // element 0 at x-2
   input  logic [BANDS*SEGMENTS*POINT_BITS-1:0]        curve_point,
@@ -98,6 +100,7 @@
   logic [POINT_BITS-1:0]  magnitude_1;
   logic [INDEX_BITS-1:0]  segment_1;
   logic [4:0]             mean_index_1;   // E >> 9
+  logic                   bright_1;       // E >> 6 above the coring threshold
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -117,6 +120,19 @@
     end
   end
 
+  // CORING THRESHOLD
+  // A bright sample gets a zero noise level in stage 2, which gives it
+  // unity coring gain. Level 1's instance leaves the threshold out.
+  if (THRESHOLD_ENABLE) begin : g_threshold
+    always_ff @(posedge clk) begin
+      if (advance) begin
+        bright_1 <= mean[SAMPLE_BITS-1 -: 8] > coring_threshold;
+      end
+    end
+  end else begin : g_no_threshold
+    assign bright_1 = 1'b0;
+  end
+
   // STAGE 2: SEGMENT READ, OFFSET, ENERGY, NOISE LEVEL
   // The squares of the window come from the caller, which squares each band
   // sample once as it enters its window and registers the five squares in
@@ -125,7 +141,9 @@
   logic [POINT_BITS:0]     distance;
   logic [POINT_BITS-1:0]   offset;
   logic [ENERGY_BITS-1:0]  energy;
-  logic [NOISE_BITS-1:0]   noise;
+  // Kept as a net of its own, so that synthesis leaves the base's noise
+  // lookup apart from the threshold's clear and the ECO reuses it in place.
+  (* keep *) logic [NOISE_BITS-1:0] noise;
 
   assign distance = {1'b0, magnitude_1} - {1'b0, point[band_1][segment_1]};
   assign offset = distance[POINT_BITS] ? '0 : distance[POINT_BITS-1:0];
@@ -162,7 +180,7 @@
       value_2 <= value[band_1][segment_1];
       slope_2 <= slope[band_1][segment_1];
       variance_2 <= energy[ENERGY_BITS-1 -: NOISE_BITS];
-      noise_2 <= noise;
+      noise_2 <= bright_1 ? '0 : noise;
     end
   end
 
--- a/rtl/mce_curve_bank.sv
+++ b/rtl/mce_curve_bank.sv
@@ -6,7 +6,8 @@
   parameter int FIRST_BAND = 0,
   parameter int BANDS = 1,
   parameter bit ANSWERS_CURVES = 1'b1,   // reads of its curves and shifts
-  parameter bit ANSWERS_NOISE = 1'b0     // reads of the noise table
+  parameter bit ANSWERS_NOISE = 1'b0,    // reads of the noise table
+  parameter bit THRESHOLD_ENABLE = 1'b0  // keeps a copy of CORING_THRESHOLD
 ) (
   input  logic                                 clk,
   input  logic                                 scan_en,
@@ -20,10 +21,12 @@
   output logic [BANDS*SEGMENTS*VALUE_BITS-1:0] curve_value,
   output logic [BANDS*SEGMENTS*SLOPE_BITS-1:0] curve_slope,
   output logic [NOISE_ENTRIES*NOISE_BITS-1:0]  noise_table,
-  output logic [BANDS*3-1:0]                   noise_shift
+  output logic [BANDS*3-1:0]                   noise_shift,
+  output logic [7:0]                           coring_threshold
 );
 
   localparam logic [11:2] WORD_NOISE_SHIFT = 10'd3;
+  localparam logic [11:2] WORD_THRESHOLD = 10'd4;
   localparam int SHIFT_BITS = 3 * MAPPED_BANDS;
 
   logic                        config_rst_n;
@@ -50,6 +53,7 @@
   logic       segment_valid;
   logic       is_noise;
   logic       is_shift;
+  logic       is_threshold;
 
   assign curve_page = config_address[11:8];
   assign curve_segment = config_address[7:3];
@@ -59,6 +63,7 @@
   assign segment_valid = 32'(curve_segment) < SEGMENTS;
   assign is_noise = config_address[11:7] == 5'b00001;
   assign is_shift = config_address == WORD_NOISE_SHIFT;
+  assign is_threshold = THRESHOLD_ENABLE && config_address == WORD_THRESHOLD;
 
   logic [BANDS-1:0] band_hit;
 
@@ -147,7 +152,7 @@
 
   mce_clock_gate u_noise_gate (
     .clk     (clk),
-    .enable  (config_valid && (is_noise || is_shift) || !config_rst_n),
+    .enable  (config_valid && (is_noise || is_shift || is_threshold) || !config_rst_n),
     .scan_en (scan_en),
     .gclk    (noise_clk)
   );
@@ -172,6 +177,21 @@
     end
   end
 
+  // CORING THRESHOLD
+  // A copy of the register in mce_regs, written from the same bus write,
+  // so the value reaches the band map without a wire across the block.
+  if (THRESHOLD_ENABLE) begin : g_threshold
+    always_ff @(posedge noise_clk) begin
+      if (!config_rst_n) begin
+        coring_threshold <= '1;
+      end else if (is_threshold && config_strobe[0]) begin
+        coring_threshold <= config_data[7:0];
+      end
+    end
+  end else begin : g_no_threshold
+    assign coring_threshold = '1;
+  end
+
   for (genvar e = 0; e < NOISE_ENTRIES; e++) begin : g_noise_flat
     assign noise_table[e*NOISE_BITS +: NOISE_BITS] = noise_level[e];
   end
--- a/rtl/mce_regs.sv
+++ b/rtl/mce_regs.sv
@@ -49,7 +49,7 @@
   localparam logic [2:0] WORD_LINE_LENGTH = 3'd1;
   localparam logic [2:0] WORD_STATUS = 3'd2;
   localparam logic [2:0] WORD_NOISE_SHIFT = 3'd3;
-  localparam logic [2:0] WORD_THRESHOLD = 3'd4;   // reserved, reads zero
+  localparam logic [2:0] WORD_THRESHOLD = 3'd4;
 
   // REQUEST SYNCHRONIZER
   // No reset: the synchronizer flushes while cfg_rst_n is low, and a request
@@ -90,7 +90,8 @@
   // ADDRESS DECODE
   // The noise shifts, the noise table and every curve page live in the
   // banks, reserved curve words included, so all of them take the bank's
-  // access time.
+  // access time. A threshold write is sent to the banks too and takes the
+  // same time, while a threshold read is answered here.
   logic       is_control;
   logic       is_noise;
   logic       is_curve;
@@ -105,7 +106,8 @@
   assign is_control = access_addr[11:5] == '0;
   assign is_noise = access_addr[11:7] == 5'b00001;
   assign is_curve = curve_page >= 4'd4 && curve_page <= 4'd9;
-  assign is_bank = (is_control && control_word == WORD_NOISE_SHIFT) || is_noise || is_curve;
+  assign is_bank = (is_control && control_word == WORD_NOISE_SHIFT) || is_noise || is_curve
+                 || (is_control && control_word == WORD_THRESHOLD && access_write);
   assign in_map = (is_control && control_word <= WORD_THRESHOLD) || is_noise || is_curve;
 
   // CONFIGURATION BUS
@@ -122,6 +124,8 @@
   logic control_write;
   logic control_clk;
   logic line_length_select;
+  logic threshold_select;
+  logic [7:0] coring_threshold;
 
   always_ff @(posedge clk) begin
     if (!cfg_rst_n) begin
@@ -133,6 +137,7 @@
   end
 
   assign line_length_select = control_word == WORD_LINE_LENGTH;
+  assign threshold_select = control_word == WORD_THRESHOLD;
 
   mce_clock_gate u_control_gate (
     .clk     (clk),
@@ -144,9 +149,11 @@
   always_ff @(posedge control_clk) begin
     if (!cfg_rst_n) begin
       cfg_line_length <= WIDTH_BITS'(MAX_WIDTH);
+      coring_threshold <= '1;
     end else begin
       if (line_length_select && access_strb[0]) cfg_line_length[7:0] <= access_wdata[7:0];
       if (line_length_select && access_strb[1]) cfg_line_length[10:8] <= access_wdata[10:8];
+      if (threshold_select && access_strb[0]) coring_threshold <= access_wdata[7:0];
     end
   end
 
@@ -173,7 +180,11 @@
   end
 
   // READ DATA
-  logic [31:0] read_word;
+  // The words of the base are kept as a net of their own, and the threshold
+  // word is added to them apart, so that the ECO reuses their read
+  // multiplexer in place.
+  (* keep *) logic [31:0] read_word;
+  logic [7:0]              threshold_read;
 
   always_comb begin
     read_word = '0;
@@ -187,6 +198,8 @@
     end
   end
 
+  assign threshold_read = is_control && threshold_select ? coring_threshold : '0;
+
   // BANK WAIT
   // A bank write is answered on the edge that writes every bank, and a
   // bank read on the edge that brings its data back.
@@ -221,7 +234,7 @@
 
   always_ff @(posedge clk) begin
     if (access_valid && !is_bank) begin
-      rsp_rdata <= read_word;
+      rsp_rdata <= read_word | 32'(threshold_read);
       rsp_error <= ~in_map;
     end else if (bank_done) begin
       rsp_rdata <= 32'(bank_answer);
--- a/rtl/mce_level0.sv
+++ b/rtl/mce_level0.sv
@@ -648,13 +648,15 @@
   logic [SEGMENTS*SLOPE_BITS-1:0]          even_curve_slope, odd_curve_slope;
   logic [NOISE_ENTRIES*NOISE_BITS-1:0]     even_noise_table, odd_noise_table;
   logic [2:0]                              even_noise_shift, odd_noise_shift;
+  logic [7:0]                              even_coring_threshold, odd_coring_threshold;
 
   mce_curve_bank #(
     .SEGMENTS       (SEGMENTS),
     .FIRST_BAND     (0),
     .BANDS          (1),
     .ANSWERS_CURVES (1'b1),
-    .ANSWERS_NOISE  (1'b0)
+    .ANSWERS_NOISE  (1'b0),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_bank_even (
     .clk           (clk),
     .scan_en       (scan_en),
@@ -664,7 +666,8 @@
     .curve_value   (even_curve_value),
     .curve_slope   (even_curve_slope),
     .noise_table   (even_noise_table),
-    .noise_shift   (even_noise_shift)
+    .noise_shift   (even_noise_shift),
+    .coring_threshold (even_coring_threshold)
   );
 
   /* verilator lint_off PINCONNECTEMPTY */
@@ -673,7 +676,8 @@
     .FIRST_BAND     (0),
     .BANDS          (1),
     .ANSWERS_CURVES (1'b0),
-    .ANSWERS_NOISE  (1'b0)
+    .ANSWERS_NOISE  (1'b0),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_bank_odd (
     .clk           (clk),
     .scan_en       (scan_en),
@@ -683,7 +687,8 @@
     .curve_value   (odd_curve_value),
     .curve_slope   (odd_curve_slope),
     .noise_table   (odd_noise_table),
-    .noise_shift   (odd_noise_shift)
+    .noise_shift   (odd_noise_shift),
+    .coring_threshold (odd_coring_threshold)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -692,8 +697,9 @@
   logic [MAPPED_BITS-1:0] mapped_even, mapped_odd;
 
   mce_band_map #(
-    .SEGMENTS (SEGMENTS),
-    .BANDS    (1)
+    .SEGMENTS         (SEGMENTS),
+    .BANDS            (1),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_map_even (
     .clk         (band_clk),
     .rst_n       (rst_n),
@@ -702,6 +708,7 @@
     .band_select (1'b0),
     .sample      (band_1.even),
     .mean        (mean_1.even),
+    .coring_threshold (even_coring_threshold),
     .squares     (squares_even),
     .curve_point (even_curve_point),
     .curve_value (even_curve_value),
@@ -715,8 +722,9 @@
   // The odd lane's valid is the even lane's.
   /* verilator lint_off PINCONNECTEMPTY */
   mce_band_map #(
-    .SEGMENTS (SEGMENTS),
-    .BANDS    (1)
+    .SEGMENTS         (SEGMENTS),
+    .BANDS            (1),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_map_odd (
     .clk         (band_clk),
     .rst_n       (rst_n),
@@ -725,6 +733,7 @@
     .band_select (1'b0),
     .sample      (band_1.odd),
     .mean        (mean_1.odd),
+    .coring_threshold (odd_coring_threshold),
     .squares     (squares_odd),
     .curve_point (odd_curve_point),
     .curve_value (odd_curve_value),
--- a/rtl/mce_level1.sv
+++ b/rtl/mce_level1.sv
@@ -933,6 +933,7 @@
   logic [SEGMENTS*SLOPE_BITS-1:0]       bank_curve_slope;
   logic [NOISE_ENTRIES*NOISE_BITS-1:0]  bank_noise_table;
   logic [2:0]                           bank_noise_shift;
+  logic [7:0]                           bank_coring_threshold;   // all ones, unused by band 1
 
   mce_curve_bank #(
     .SEGMENTS       (SEGMENTS),
@@ -949,7 +950,8 @@
     .curve_value   (bank_curve_value),
     .curve_slope   (bank_curve_slope),
     .noise_table   (bank_noise_table),
-    .noise_shift   (bank_noise_shift)
+    .noise_shift   (bank_noise_shift),
+    .coring_threshold (bank_coring_threshold)
   );
 
   mce_band_map #(
@@ -963,6 +965,7 @@
     .band_select (1'b0),
     .sample      (map_sample),
     .mean        (map_mean),
+    .coring_threshold (bank_coring_threshold),
     .squares     (map_squares),
     .curve_point (bank_curve_point),
     .curve_value (bank_curve_value),
--- a/rtl/mce_coarse.sv
+++ b/rtl/mce_coarse.sv
@@ -1201,13 +1201,15 @@
   logic [4*SEGMENTS*SLOPE_BITS-1:0]     bank_curve_slope;
   logic [NOISE_ENTRIES*NOISE_BITS-1:0]  bank_noise_table;
   logic [11:0]                          bank_noise_shift;
+  logic [7:0]                           bank_coring_threshold;
 
   mce_curve_bank #(
     .SEGMENTS       (SEGMENTS),
     .FIRST_BAND     (2),
     .BANDS          (4),
     .ANSWERS_CURVES (1'b1),
-    .ANSWERS_NOISE  (1'b1)
+    .ANSWERS_NOISE  (1'b1),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_bank (
     .clk           (clk),
     .scan_en       (scan_en),
@@ -1217,12 +1219,14 @@
     .curve_value   (bank_curve_value),
     .curve_slope   (bank_curve_slope),
     .noise_table   (bank_noise_table),
-    .noise_shift   (bank_noise_shift)
+    .noise_shift   (bank_noise_shift),
+    .coring_threshold (bank_coring_threshold)
   );
 
   mce_band_map #(
-    .SEGMENTS (SEGMENTS),
-    .BANDS    (4)
+    .SEGMENTS         (SEGMENTS),
+    .BANDS            (4),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_band_map (
     .clk         (l_clk),
     .rst_n       (rst_n),
@@ -1231,6 +1235,7 @@
     .band_select (map_select),
     .sample      (map_sample),
     .mean        (map_mean),
+    .coring_threshold (bank_coring_threshold),
     .squares     (map_squares),
     .curve_point (bank_curve_point),
     .curve_value (bank_curve_value),
