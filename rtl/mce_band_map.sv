// Gain curve and noise-adaptive coring of one band sample per advancing cycle.
module mce_band_map
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 16,
  parameter int BANDS = 1
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        advance,
  input  logic                                        in_valid,
  input  logic [$clog2(BANDS > 1 ? BANDS : 2)-1:0]    band_select,
  input  logic [BAND_BITS-1:0]                        sample,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SAMPLE_BITS-1:0]                      mean,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5*SQUARE_BITS-1:0]                    squares,    // element 0 at x-2
  input  logic [BANDS*SEGMENTS*POINT_BITS-1:0]        curve_point,
  input  logic [BANDS*SEGMENTS*VALUE_BITS-1:0]        curve_value,
  input  logic [BANDS*SEGMENTS*SLOPE_BITS-1:0]        curve_slope,
  input  logic [NOISE_ENTRIES*NOISE_BITS-1:0]         noise_table,
  input  logic [BANDS*3-1:0]                          noise_shift,
  output logic                                        out_valid,
  output logic [MAPPED_BITS-1:0]                      mapped
);

  localparam int SELECT_BITS = $clog2(BANDS > 1 ? BANDS : 2);
  localparam int INDEX_BITS = $clog2(SEGMENTS);
  localparam int ENERGY_BITS = 27;
  localparam int PRODUCT_BITS = SLOPE_BITS + POINT_BITS;
  localparam int CURVE_BITS = PRODUCT_BITS - 8 + 1;
  localparam int THRESHOLD_BITS = NOISE_BITS + 2;

  // CONFIGURATION VIEWS

  logic [POINT_BITS-1:0] point [BANDS][SEGMENTS];
  logic [VALUE_BITS-1:0] value [BANDS][SEGMENTS];
  logic [SLOPE_BITS-1:0] slope [BANDS][SEGMENTS];
  logic [NOISE_BITS-1:0] noise_level [NOISE_ENTRIES];
  logic [2:0]            band_shift [BANDS];

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    for (genvar i = 0; i < SEGMENTS; i++) begin : g_curve
      localparam int ELEMENT = b * SEGMENTS + i;

      assign point[b][i] = curve_point[ELEMENT*POINT_BITS +: POINT_BITS];
      assign value[b][i] = curve_value[ELEMENT*VALUE_BITS +: VALUE_BITS];
      assign slope[b][i] = curve_slope[ELEMENT*SLOPE_BITS +: SLOPE_BITS];
    end
  end

  for (genvar e = 0; e < NOISE_ENTRIES; e++) begin : g_noise
    assign noise_level[e] = noise_table[e*NOISE_BITS +: NOISE_BITS];
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_shift
    assign band_shift[b] = noise_shift[3*b +: 3];
  end

  // STAGE 1: MAGNITUDE, SEGMENT SEARCH

  logic [SELECT_BITS-1:0]  band;
  logic                    negative;
  logic [POINT_BITS-1:0]   magnitude;
  logic [POINT_BITS-1:0]   band_point [SEGMENTS];
  logic [SEGMENTS-1:1]     above;
  logic [INDEX_BITS-1:0]   segment;

  assign band = (BANDS > 1) ? band_select : '0;
  assign negative = sample[BAND_BITS-1];
  assign magnitude = negative ? POINT_BITS'(-sample) : sample[POINT_BITS-1:0];

  // Only the breakpoints are switched by band ahead of the compares. Value,
  // slope and the selected breakpoint are read later by band and segment
  // together, which costs no more than a per-band select of the whole curve.
  for (genvar i = 0; i < SEGMENTS; i++) begin : g_band_point
    assign band_point[i] = point[band][i];
  end

  // breakpoint count
  always_comb begin
    above = '0;
    for (int j = 1; j < SEGMENTS; j++) begin
      above[j] = magnitude >= band_point[j];
    end
  end

  always_comb begin
    segment = '0;
    for (int j = 1; j < SEGMENTS; j++) begin
      segment = segment + INDEX_BITS'(above[j]);
    end
  end

  logic                   valid_1;
  logic [SELECT_BITS-1:0] band_1;
  logic                   negative_1;
  logic [POINT_BITS-1:0]  magnitude_1;
  logic [INDEX_BITS-1:0]  segment_1;
  logic [4:0]             mean_index_1;   // E >> 9

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      band_1 <= band;
      negative_1 <= negative;
      magnitude_1 <= magnitude;
      segment_1 <= segment;
      mean_index_1 <= mean[SAMPLE_BITS-1 -: 5];
    end
  end

  // STAGE 2: SEGMENT READ, OFFSET, ENERGY, NOISE LEVEL
  // The squares of the window come from the caller, which squares each band
  // sample once as it enters its window and registers the five squares in
  // the same edge that loads stage 1.

  logic [POINT_BITS:0]     distance;
  logic [POINT_BITS-1:0]   offset;
  logic [ENERGY_BITS-1:0]  energy;
  logic [NOISE_BITS-1:0]   noise;

  assign distance = {1'b0, magnitude_1} - {1'b0, point[band_1][segment_1]};
  assign offset = distance[POINT_BITS] ? '0 : distance[POINT_BITS-1:0];

  always_comb begin
    energy = '0;
    for (int e = 0; e < 5; e++) begin
      energy = energy + ENERGY_BITS'(squares[e*SQUARE_BITS +: SQUARE_BITS]);
    end
  end

  assign noise = noise_level[mean_index_1] >> band_shift[band_1];

  logic                   valid_2;
  logic                   negative_2;
  logic [POINT_BITS-1:0]  offset_2;
  logic [VALUE_BITS-1:0]  value_2;
  logic [SLOPE_BITS-1:0]  slope_2;
  logic [NOISE_BITS-1:0]  variance_2;   // q
  logic [NOISE_BITS-1:0]  noise_2;      // Nz

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      negative_2 <= negative_1;
      offset_2 <= offset;
      value_2 <= value[band_1][segment_1];
      slope_2 <= slope[band_1][segment_1];
      variance_2 <= energy[ENERGY_BITS-1 -: NOISE_BITS];
      noise_2 <= noise;
    end
  end

  // STAGE 3: INTERPOLATION AND CORING GAIN

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_BITS-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CURVE_BITS-1:0]   curve;

  assign product = PRODUCT_BITS'(slope_2) * PRODUCT_BITS'(offset_2);
  assign curve = CURVE_BITS'(value_2) + CURVE_BITS'(product[PRODUCT_BITS-1:8]);

  // coring gain
  logic [THRESHOLD_BITS-1:0] level_1x;
  logic [THRESHOLD_BITS-1:0] level_2x;
  logic [THRESHOLD_BITS-1:0] level_3x;
  logic [THRESHOLD_BITS-1:0] level_4x;
  logic [THRESHOLD_BITS-1:0] variance_wide;
  logic [2:0]                gain;       // quarters, 0 to 4

  assign level_1x = THRESHOLD_BITS'(noise_2);
  assign level_2x = THRESHOLD_BITS'({noise_2, 1'b0});
  assign level_4x = {noise_2, 2'b00};
  assign level_3x = level_1x + level_2x;
  assign variance_wide = THRESHOLD_BITS'(variance_2);

  always_comb begin
    gain = 3'(variance_wide >= level_1x)
         + 3'(variance_wide >= level_2x)
         + 3'(variance_wide >= level_3x)
         + 3'(variance_wide >= level_4x);
  end

  logic                  valid_3;
  logic                  negative_3;
  logic [CURVE_BITS-1:0] curve_3;
  logic [2:0]            gain_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      negative_3 <= negative_2;
      curve_3 <= curve;
      gain_3 <= gain;
    end
  end

  // STAGE 4: CLIP, CORING, SIGN

  logic [VALUE_BITS-1:0]   gained;       // M
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VALUE_BITS+2:0]   scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [VALUE_BITS-1:0]   cored;        // Lm
  logic [MAPPED_BITS-1:0]  signed_result;

  assign gained = (curve_3 > CURVE_BITS'(2047)) ? VALUE_BITS'(2047) : curve_3[VALUE_BITS-1:0];
  assign scaled = (VALUE_BITS+3)'(gained) * (VALUE_BITS+3)'(gain_3);
  assign cored = scaled[VALUE_BITS+1:2];
  assign signed_result = negative_3 ? -MAPPED_BITS'(cored) : MAPPED_BITS'(cored);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      mapped <= signed_result;
    end
  end

endmodule
