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
   input  logic [5*BAND_BITS-1:0]                      window,
   input  logic [BANDS*SEGMENTS*POINT_BITS-1:0]        curve_point,
@@ -135,6 +137,7 @@
   logic [INDEX_BITS-1:0]  segment_1;
   logic [SQUARE_BITS-1:0] square_1 [5];
   logic [4:0]             mean_index_1;   // E >> 9
+  logic                   bright_1;       // E >> 6 above the coring threshold
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -157,12 +160,27 @@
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
 
   logic [POINT_BITS:0]     distance;
   logic [POINT_BITS-1:0]   offset;
   logic [ENERGY_BITS-1:0]  energy;
-  logic [NOISE_BITS-1:0]   noise;
+  // Kept as a net of its own, so that synthesis leaves the base's noise
+  // lookup apart from the threshold's clear and the ECO reuses it in place.
+  (* keep *) logic [NOISE_BITS-1:0] noise;
 
   assign distance = {1'b0, magnitude_1} - {1'b0, point[band_1][segment_1]};
   assign offset = distance[POINT_BITS] ? '0 : distance[POINT_BITS-1:0];
@@ -199,7 +217,7 @@
       value_2 <= value[band_1][segment_1];
       slope_2 <= slope[band_1][segment_1];
       variance_2 <= energy[ENERGY_BITS-1 -: NOISE_BITS];
-      noise_2 <= noise;
+      noise_2 <= bright_1 ? '0 : noise;
     end
   end
 
--- a/rtl/mce_regs.sv
+++ b/rtl/mce_regs.sv
@@ -25,6 +25,7 @@
   output logic [MAPPED_BANDS*SEGMENTS*POINT_BITS-1:0]    cfg_curve_point,
   output logic [MAPPED_BANDS*SEGMENTS*VALUE_BITS-1:0]    cfg_curve_value,
   output logic [MAPPED_BANDS*SEGMENTS*SLOPE_BITS-1:0]    cfg_curve_slope,
+  output logic [7:0]                                     cfg_coring_threshold,
 
   // status
   input  logic        stat_busy,
@@ -45,7 +46,7 @@
   localparam logic [2:0] WORD_LINE_LENGTH = 3'd1;
   localparam logic [2:0] WORD_STATUS = 3'd2;
   localparam logic [2:0] WORD_NOISE_SHIFT = 3'd3;
-  localparam logic [2:0] WORD_THRESHOLD = 3'd4;   // reserved, reads zero
+  localparam logic [2:0] WORD_THRESHOLD = 3'd4;
 
   // REQUEST SYNCHRONIZER
   // No reset: the synchronizer flushes while cfg_rst_n is low, and a request
@@ -146,6 +147,7 @@
   logic [NOISE_ENTRIES-1:0] noise_select;
   logic                     line_length_select;
   logic                     noise_shift_select;
+  logic                     threshold_select;
 
   always_comb begin
     for (int i = 0; i < SEGMENTS; i++) begin
@@ -159,6 +161,7 @@
 
   assign line_length_select = control_word == WORD_LINE_LENGTH;
   assign noise_shift_select = control_word == WORD_NOISE_SHIFT;
+  assign threshold_select = control_word == WORD_THRESHOLD;
 
   // CURVES
   logic [31:0] curve_word [MAPPED_BANDS];   // addressed segment of each band, as read
@@ -251,12 +254,14 @@
     if (!cfg_rst_n) begin
       cfg_line_length <= WIDTH_BITS'(MAX_WIDTH);
       cfg_noise_shift <= '0;
+      cfg_coring_threshold <= '1;
     end else begin
       if (line_length_select && access_strb[0]) cfg_line_length[7:0] <= access_wdata[7:0];
       if (line_length_select && access_strb[1]) cfg_line_length[10:8] <= access_wdata[10:8];
       if (noise_shift_select && access_strb[0]) cfg_noise_shift[7:0] <= access_wdata[7:0];
       if (noise_shift_select && access_strb[1]) cfg_noise_shift[15:8] <= access_wdata[15:8];
       if (noise_shift_select && access_strb[2]) cfg_noise_shift[17:16] <= access_wdata[17:16];
+      if (threshold_select && access_strb[0]) cfg_coring_threshold <= access_wdata[7:0];
     end
   end
 
@@ -283,7 +288,11 @@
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
@@ -308,10 +317,12 @@
     end
   end
 
+  assign threshold_read = is_control && control_word == WORD_THRESHOLD ? cfg_coring_threshold : '0;
+
   // RESPONSE
   always_ff @(posedge clk) begin
     if (access_valid) begin
-      rsp_rdata <= read_word;
+      rsp_rdata <= read_word | 32'(threshold_read);
       rsp_error <= ~in_map;
     end
   end
--- a/rtl/mce_level0.sv
+++ b/rtl/mce_level0.sv
@@ -37,7 +37,8 @@
   input  logic [SEGMENTS*VALUE_BITS-1:0]  cfg_curve_value,
   input  logic [SEGMENTS*SLOPE_BITS-1:0]  cfg_curve_slope,
   input  logic [NOISE_ENTRIES*NOISE_BITS-1:0] cfg_noise_table,
-  input  logic [2:0]                      cfg_noise_shift
+  input  logic [2:0]                      cfg_noise_shift,
+  input  logic [7:0]                      cfg_coring_threshold
 );
 
   localparam int SLOTS = 4;
@@ -616,8 +617,9 @@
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
@@ -626,6 +628,7 @@
     .band_select (1'b0),
     .sample      (band_1.even),
     .mean        (mean_1.even),
+    .coring_threshold (cfg_coring_threshold),
     .window      (window_even),
     .curve_point (cfg_curve_point),
     .curve_value (cfg_curve_value),
@@ -639,8 +642,9 @@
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
@@ -649,6 +653,7 @@
     .band_select (1'b0),
     .sample      (band_1.odd),
     .mean        (mean_1.odd),
+    .coring_threshold (cfg_coring_threshold),
     .window      (window_odd),
     .curve_point (cfg_curve_point),
     .curve_value (cfg_curve_value),
--- a/rtl/mce_level1.sv
+++ b/rtl/mce_level1.sv
@@ -913,6 +913,7 @@
     .band_select (1'b0),
     .sample      (map_sample),
     .mean        (map_mean),
+    .coring_threshold (8'hff),
     .window      (map_window),
     .curve_point (cfg_curve_point),
     .curve_value (cfg_curve_value),
--- a/rtl/mce_coarse.sv
+++ b/rtl/mce_coarse.sv
@@ -39,7 +39,8 @@
   input  logic [4*SEGMENTS*VALUE_BITS-1:0]     cfg_curve_value,
   input  logic [4*SEGMENTS*SLOPE_BITS-1:0]     cfg_curve_slope,
   input  logic [NOISE_ENTRIES*NOISE_BITS-1:0]  cfg_noise_table,
-  input  logic [11:0]                          cfg_noise_shift
+  input  logic [11:0]                          cfg_noise_shift,
+  input  logic [7:0]                           cfg_coring_threshold
 );
 
   localparam int COL_BITS = 12;
@@ -1132,8 +1133,9 @@
   end
 
   mce_band_map #(
-    .SEGMENTS (SEGMENTS),
-    .BANDS    (4)
+    .SEGMENTS         (SEGMENTS),
+    .BANDS            (4),
+    .THRESHOLD_ENABLE (1'b1)
   ) u_band_map (
     .clk         (l_clk),
     .rst_n       (rst_n),
@@ -1142,6 +1144,7 @@
     .band_select (map_select),
     .sample      (map_sample),
     .mean        (map_mean),
+    .coring_threshold (cfg_coring_threshold),
     .window      (map_window),
     .curve_point (cfg_curve_point),
     .curve_value (cfg_curve_value),
--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -118,6 +118,7 @@
   logic [WIDTH_BITS-1:0]              cfg_line_length;
   logic [MAPPED_BANDS*3-1:0]          cfg_noise_shift;
   logic [NOISE_ENTRIES*NOISE_BITS-1:0] cfg_noise_table;
+  logic [7:0]                         cfg_coring_threshold;
   logic [CURVE_POINTS-1:0]            cfg_curve_point;
   logic [CURVE_VALUES-1:0]            cfg_curve_value;
   logic [CURVE_SLOPES-1:0]            cfg_curve_slope;
@@ -171,6 +172,7 @@
     .cfg_curve_point    (cfg_curve_point),
     .cfg_curve_value    (cfg_curve_value),
     .cfg_curve_slope    (cfg_curve_slope),
+    .cfg_coring_threshold (cfg_coring_threshold),
     .stat_busy          (stat_busy),
     .stat_line_error    (stat_line_error),
     .stat_frame_error   (stat_frame_error),
@@ -261,7 +263,8 @@
     .cfg_curve_value  (cfg_curve_value[0 +: BAND_VALUES]),
     .cfg_curve_slope  (cfg_curve_slope[0 +: BAND_SLOPES]),
     .cfg_noise_table  (cfg_noise_table),
-    .cfg_noise_shift  (cfg_noise_shift[2:0])
+    .cfg_noise_shift  (cfg_noise_shift[2:0]),
+    .cfg_coring_threshold (cfg_coring_threshold)
   );
 
   // LEVEL 1 AND COARSE LEVELS
@@ -349,7 +352,8 @@
     .cfg_curve_value  (cfg_curve_value[2*BAND_VALUES +: 4*BAND_VALUES]),
     .cfg_curve_slope  (cfg_curve_slope[2*BAND_SLOPES +: 4*BAND_SLOPES]),
     .cfg_noise_table  (cfg_noise_table),
-    .cfg_noise_shift  (cfg_noise_shift[17:6])
+    .cfg_noise_shift  (cfg_noise_shift[17:6]),
+    .cfg_coring_threshold (cfg_coring_threshold)
   );
 
   // BAND STREAMS
