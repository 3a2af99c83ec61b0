// Curves, noise table and noise shifts of the bands that one band map serves.
module mce_curve_bank
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 16,
  parameter int FIRST_BAND = 0,
  parameter int BANDS = 1,
  parameter bit ANSWERS_CURVES = 1'b1,   // reads of its curves and shifts
  parameter bit ANSWERS_NOISE = 1'b0     // reads of the noise table
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  // CONFIGURATION BUS
  input  config_bus_t                          config_bus,
  output logic [CONFIG_DATA_BITS-1:0]          config_answer,

  // BAND MAP
  output logic [BANDS*SEGMENTS*POINT_BITS-1:0] curve_point,
  output logic [BANDS*SEGMENTS*VALUE_BITS-1:0] curve_value,
  output logic [BANDS*SEGMENTS*SLOPE_BITS-1:0] curve_slope,
  output logic [NOISE_ENTRIES*NOISE_BITS-1:0]  noise_table,
  output logic [BANDS*3-1:0]                   noise_shift
);

  localparam logic [11:2] WORD_NOISE_SHIFT = 10'd3;
  localparam int SHIFT_BITS = 3 * MAPPED_BANDS;

  logic                        config_rst_n;
  logic                        config_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        config_read;    // unread in a bank that answers nothing
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:2]                 config_address;
  logic [CONFIG_DATA_BITS-1:0] config_data;
  logic [3:0]                  config_strobe;

  assign config_rst_n = config_bus.rst_n;
  assign config_valid = config_bus.valid;
  assign config_read = config_bus.read;
  assign config_address = config_bus.address;
  assign config_data = config_bus.data;
  assign config_strobe = config_bus.strobe;

  // ADDRESS DECODE
  logic [3:0] curve_page;      // bands 0 to 5 at pages 4 to 9
  logic [4:0] curve_segment;
  logic       curve_is_slope;
  logic [4:0] noise_entry;
  logic       segment_valid;
  logic       is_noise;
  logic       is_shift;

  assign curve_page = config_address[11:8];
  assign curve_segment = config_address[7:3];
  assign curve_is_slope = config_address[2];
  assign noise_entry = config_address[6:2];

  assign segment_valid = 32'(curve_segment) < SEGMENTS;
  assign is_noise = config_address[11:7] == 5'b00001;
  assign is_shift = config_address == WORD_NOISE_SHIFT;

  logic [BANDS-1:0] band_hit;

  for (genvar b = 0; b < BANDS; b++) begin : g_hit
    assign band_hit[b] = segment_valid && curve_page == 4'(4 + FIRST_BAND + b);
  end

  // REGISTER SELECTS
  // A band's clock runs only for a write to that band, so the selects
  // decode just the segment.
  logic [SEGMENTS-1:0]      point_select;
  logic [SEGMENTS-1:0]      slope_select;
  logic [NOISE_ENTRIES-1:0] noise_select;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      point_select[i] = curve_segment == 5'(i) && !curve_is_slope;
      slope_select[i] = curve_segment == 5'(i) && curve_is_slope;
    end
    for (int e = 0; e < NOISE_ENTRIES; e++) begin
      noise_select[e] = is_noise && noise_entry == 5'(e);
    end
  end

  // CURVES
  // Registers reset synchronously, so every gate is open while
  // config_rst_n is low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONFIG_DATA_BITS-1:0] curve_word [BANDS];   // addressed segment of each band, as read
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < BANDS; b++) begin : g_curve
    logic                  curve_clk;
    logic [POINT_BITS-1:0] point [SEGMENTS];
    logic [VALUE_BITS-1:0] value [SEGMENTS];
    logic [SLOPE_BITS-1:0] slope [SEGMENTS];

    mce_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_valid && band_hit[b] || !config_rst_n),
      .scan_en (scan_en),
      .gclk    (curve_clk)
    );

    // Breakpoints saturate at 16383 above segment 15, so the reset curve
    // stays unity gain clipped to 2047 for every SEGMENTS.
    always_ff @(posedge curve_clk) begin
      for (int i = 0; i < SEGMENTS; i++) begin
        if (!config_rst_n) begin
          point[i] <= i < 16 ? POINT_BITS'(1024 * i) : '1;
          value[i] <= i < 2 ? VALUE_BITS'(1024 * i) : '1;
          slope[i] <= i < 2 ? SLOPE_BITS'(256) : '0;
        end else begin
          if (point_select[i] && config_strobe[0]) point[i][7:0] <= config_data[7:0];
          if (point_select[i] && config_strobe[1]) point[i][13:8] <= config_data[13:8];
          if (point_select[i] && config_strobe[2]) value[i][7:0] <= config_data[23:16];
          if (point_select[i] && config_strobe[3]) value[i][10:8] <= config_data[26:24];
          if (slope_select[i] && config_strobe[0]) slope[i][7:0] <= config_data[7:0];
          if (slope_select[i] && config_strobe[1]) slope[i][11:8] <= config_data[11:8];
        end
      end
    end

    for (genvar i = 0; i < SEGMENTS; i++) begin : g_flat
      assign curve_point[(b*SEGMENTS+i)*POINT_BITS +: POINT_BITS] = point[i];
      assign curve_value[(b*SEGMENTS+i)*VALUE_BITS +: VALUE_BITS] = value[i];
      assign curve_slope[(b*SEGMENTS+i)*SLOPE_BITS +: SLOPE_BITS] = slope[i];
    end

    always_comb begin
      curve_word[b] = '0;
      for (int i = 0; i < SEGMENTS; i++) begin
        if (curve_segment == 5'(i)) begin
          curve_word[b] = curve_is_slope ? CONFIG_DATA_BITS'(slope[i]) : {value[i], 2'b0, point[i]};
        end
      end
    end
  end

  // NOISE TABLE AND SHIFTS
  // The shift of band b sits in bits [3b+2:3b] of NOISE_SHIFT, so each
  // bit follows the strobe of its own byte.
  logic                  noise_clk;
  logic [NOISE_BITS-1:0] noise_level [NOISE_ENTRIES];
  logic [2:0]            band_shift [BANDS];

  mce_clock_gate u_noise_gate (
    .clk     (clk),
    .enable  (config_valid && (is_noise || is_shift) || !config_rst_n),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    for (int e = 0; e < NOISE_ENTRIES; e++) begin
      if (!config_rst_n) begin
        noise_level[e] <= '0;
      end else begin
        if (noise_select[e] && config_strobe[0]) noise_level[e][7:0] <= config_data[7:0];
        if (noise_select[e] && config_strobe[1]) noise_level[e][15:8] <= config_data[15:8];
      end
    end
    for (int b = 0; b < BANDS; b++) begin
      for (int j = 0; j < 3; j++) begin
        if (!config_rst_n) begin
          band_shift[b][j] <= 1'b0;
        end else if (is_shift && config_strobe[(3 * (FIRST_BAND + b) + j) / 8]) begin
          band_shift[b][j] <= config_data[3 * (FIRST_BAND + b) + j];
        end
      end
    end
  end

  for (genvar e = 0; e < NOISE_ENTRIES; e++) begin : g_noise_flat
    assign noise_table[e*NOISE_BITS +: NOISE_BITS] = noise_level[e];
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_shift_flat
    assign noise_shift[3*b +: 3] = band_shift[b];
  end

  // READ ANSWER
  // The answer is zero outside the cycle of a read, so the return buses of
  // the banks can be merged by an OR.
  if (ANSWERS_CURVES || ANSWERS_NOISE) begin : g_answer
    logic [CONFIG_DATA_BITS-1:0] answer_word;
    logic [SHIFT_BITS-1:0]       shift_word;

    always_comb begin
      shift_word = '0;
      for (int b = 0; b < BANDS; b++) begin
        shift_word[3 * (FIRST_BAND + b) +: 3] = band_shift[b];
      end
    end

    always_comb begin
      answer_word = '0;
      if (ANSWERS_CURVES) begin
        for (int b = 0; b < BANDS; b++) begin
          if (band_hit[b]) begin
            answer_word = curve_word[b];
          end
        end
        if (is_shift) begin
          answer_word = CONFIG_DATA_BITS'(shift_word);
        end
      end
      if (ANSWERS_NOISE && is_noise) begin
        answer_word = CONFIG_DATA_BITS'(noise_level[noise_entry]);
      end
    end

    always_ff @(posedge clk) begin
      config_answer <= config_read ? answer_word : '0;
    end
  end else begin : g_silent
    assign config_answer = '0;
  end

endmodule
