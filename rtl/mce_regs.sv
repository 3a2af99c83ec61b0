// Configuration and status registers behind the clk side of the APB bridge.
module mce_regs
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 16
) (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // bridge
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // configuration
  output logic [WIDTH_BITS-1:0]                          cfg_line_length,
  output logic [MAPPED_BANDS*3-1:0]                      cfg_noise_shift,
  output logic [NOISE_ENTRIES*NOISE_BITS-1:0]            cfg_noise_table,
  output logic [MAPPED_BANDS*SEGMENTS*POINT_BITS-1:0]    cfg_curve_point,
  output logic [MAPPED_BANDS*SEGMENTS*VALUE_BITS-1:0]    cfg_curve_value,
  output logic [MAPPED_BANDS*SEGMENTS*SLOPE_BITS-1:0]    cfg_curve_slope,

  // status
  input  logic        stat_busy,
  input  logic        stat_line_error,
  input  logic        stat_frame_error,
  input  logic        stat_band_error,
  input  logic        stat_epoch_discard,
  input  logic        stat_frame_done
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_0100 + 32'(SEGMENTS);
  localparam int CONTROL_GROUP = MAPPED_BANDS;
  localparam int NOISE_GROUP = MAPPED_BANDS + 1;
  localparam int GROUPS = MAPPED_BANDS + 2;

  // control words, index of paddr[4:2]
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_LINE_LENGTH = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_NOISE_SHIFT = 3'd3;
  localparam logic [2:0] WORD_THRESHOLD = 3'd4;   // reserved, reads zero

  // REQUEST SYNCHRONIZER
  // No reset: the synchronizer flushes while cfg_rst_n is low, and a request
  // raised before the core side leaves reset waits here.
  logic req_seen;

  mce_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // ACCESS CAPTURE
  logic        capture;
  logic        access_valid;
  logic [11:2] access_addr;
  logic        access_write;
  logic [26:0] access_wdata;   // no register field above bit 26
  logic [3:0]  access_strb;

  assign capture = req_seen & ~ack & ~access_valid;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr <= req_addr[11:2];
      access_write <= req_write;
      access_wdata <= req_wdata[26:0];
      access_strb <= req_strb;
    end
  end

  // word addresses, no field above bit 26
  logic [6:0] unused_request;
  assign unused_request = {req_addr[1:0], req_wdata[31:27]};

  // ADDRESS DECODE
  logic       is_control;
  logic       is_noise;
  logic       is_curve;
  logic [2:0] control_word;
  logic [4:0] noise_entry;
  logic [3:0] curve_page;    // paddr[11:8], bands 0 to 5 at pages 4 to 9
  logic [2:0] curve_band;
  logic [4:0] curve_segment;
  logic       curve_is_slope;
  logic       segment_valid;
  logic       in_map;

  assign control_word = access_addr[4:2];
  assign noise_entry = access_addr[6:2];
  assign curve_page = access_addr[11:8];
  assign curve_band = 3'(curve_page - 4'd4);
  assign curve_segment = access_addr[7:3];
  assign curve_is_slope = access_addr[2];

  assign is_control = access_addr[11:5] == '0;
  assign is_noise = access_addr[11:7] == 5'b00001;
  assign is_curve = curve_page >= 4'd4 && curve_page <= 4'd9;
  assign segment_valid = 32'(curve_segment) < SEGMENTS;
  assign in_map = (is_control && control_word <= WORD_THRESHOLD) || is_noise || is_curve;

  // GATE ENABLES
  // The configuration flops reset synchronously, so every gate is forced
  // open while cfg_rst_n is low. The threshold word opens the control gate
  // too, so a register added there later needs no new gate.
  logic [GROUPS-1:0] group_hit;
  logic [GROUPS-1:0] group_write;
  logic [GROUPS-1:0] gate_enable;

  always_comb begin
    group_hit = '0;
    for (int b = 0; b < MAPPED_BANDS; b++) begin
      group_hit[b] = is_curve && segment_valid && curve_band == 3'(b);
    end
    group_hit[CONTROL_GROUP] = is_control
                             && (control_word == WORD_LINE_LENGTH
                              || control_word == WORD_NOISE_SHIFT
                              || control_word == WORD_THRESHOLD);
    group_hit[NOISE_GROUP] = is_noise;
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      group_write <= '0;
    end else begin
      group_write <= access_valid && access_write ? group_hit : '0;
    end
  end

  assign gate_enable = group_write | {GROUPS{~cfg_rst_n}};

  // REGISTER SELECTS
  // A group's clock runs only in the cycle after a write to that group, so
  // the selects decode just the position inside it.
  logic [SEGMENTS-1:0]      point_select;
  logic [SEGMENTS-1:0]      slope_select;
  logic [NOISE_ENTRIES-1:0] noise_select;
  logic                     line_length_select;
  logic                     noise_shift_select;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      point_select[i] = curve_segment == 5'(i) && !curve_is_slope;
      slope_select[i] = curve_segment == 5'(i) && curve_is_slope;
    end
    for (int e = 0; e < NOISE_ENTRIES; e++) begin
      noise_select[e] = noise_entry == 5'(e);
    end
  end

  assign line_length_select = control_word == WORD_LINE_LENGTH;
  assign noise_shift_select = control_word == WORD_NOISE_SHIFT;

  // CURVES
  logic [31:0] curve_word [MAPPED_BANDS];   // addressed segment of each band, as read

  for (genvar b = 0; b < MAPPED_BANDS; b++) begin : g_curve
    logic                  curve_clk;
    logic [POINT_BITS-1:0] point [SEGMENTS];
    logic [VALUE_BITS-1:0] value [SEGMENTS];
    logic [SLOPE_BITS-1:0] slope [SEGMENTS];

    mce_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable[b]),
      .scan_en (scan_en),
      .gclk    (curve_clk)
    );

    // Breakpoints saturate at 16383 above segment 15, so the reset curve
    // stays unity gain clipped to 2047 for every SEGMENTS.
    always_ff @(posedge curve_clk) begin
      for (int i = 0; i < SEGMENTS; i++) begin
        if (!cfg_rst_n) begin
          point[i] <= i < 16 ? POINT_BITS'(1024 * i) : '1;
          value[i] <= i < 2 ? VALUE_BITS'(1024 * i) : '1;
          slope[i] <= i < 2 ? SLOPE_BITS'(256) : '0;
        end else begin
          if (point_select[i] && access_strb[0]) point[i][7:0] <= access_wdata[7:0];
          if (point_select[i] && access_strb[1]) point[i][13:8] <= access_wdata[13:8];
          if (point_select[i] && access_strb[2]) value[i][7:0] <= access_wdata[23:16];
          if (point_select[i] && access_strb[3]) value[i][10:8] <= access_wdata[26:24];
          if (slope_select[i] && access_strb[0]) slope[i][7:0] <= access_wdata[7:0];
          if (slope_select[i] && access_strb[1]) slope[i][11:8] <= access_wdata[11:8];
        end
      end
    end

    for (genvar i = 0; i < SEGMENTS; i++) begin : g_flat
      assign cfg_curve_point[(b*SEGMENTS+i)*POINT_BITS +: POINT_BITS] = point[i];
      assign cfg_curve_value[(b*SEGMENTS+i)*VALUE_BITS +: VALUE_BITS] = value[i];
      assign cfg_curve_slope[(b*SEGMENTS+i)*SLOPE_BITS +: SLOPE_BITS] = slope[i];
    end

    always_comb begin
      curve_word[b] = '0;
      for (int i = 0; i < SEGMENTS; i++) begin
        if (curve_segment == 5'(i)) begin
          curve_word[b] = curve_is_slope ? 32'(slope[i]) : {5'b0, value[i], 2'b0, point[i]};
        end
      end
    end
  end

  // NOISE TABLE
  logic                  noise_clk;
  logic [NOISE_BITS-1:0] noise_table [NOISE_ENTRIES];

  mce_clock_gate u_noise_gate (
    .clk     (clk),
    .enable  (gate_enable[NOISE_GROUP]),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    for (int e = 0; e < NOISE_ENTRIES; e++) begin
      if (!cfg_rst_n) begin
        noise_table[e] <= '0;
      end else begin
        if (noise_select[e] && access_strb[0]) noise_table[e][7:0] <= access_wdata[7:0];
        if (noise_select[e] && access_strb[1]) noise_table[e][15:8] <= access_wdata[15:8];
      end
    end
  end

  for (genvar e = 0; e < NOISE_ENTRIES; e++) begin : g_noise_flat
    assign cfg_noise_table[e*NOISE_BITS +: NOISE_BITS] = noise_table[e];
  end

  // CONTROL WORDS
  logic control_clk;

  mce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (gate_enable[CONTROL_GROUP]),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!cfg_rst_n) begin
      cfg_line_length <= WIDTH_BITS'(MAX_WIDTH);
      cfg_noise_shift <= '0;
    end else begin
      if (line_length_select && access_strb[0]) cfg_line_length[7:0] <= access_wdata[7:0];
      if (line_length_select && access_strb[1]) cfg_line_length[10:8] <= access_wdata[10:8];
      if (noise_shift_select && access_strb[0]) cfg_noise_shift[7:0] <= access_wdata[7:0];
      if (noise_shift_select && access_strb[1]) cfg_noise_shift[15:8] <= access_wdata[15:8];
      if (noise_shift_select && access_strb[2]) cfg_noise_shift[17:16] <= access_wdata[17:16];
    end
  end

  // STATUS
  // A flag raised in the cycle of its clear stays set.
  logic [4:1]  flags;
  logic [4:1]  flag_set;
  logic [4:1]  flag_clear;
  logic [15:0] frames_done;

  assign flag_set = {stat_epoch_discard, stat_band_error, stat_frame_error, stat_line_error};
  assign flag_clear = access_valid && access_write && is_control && control_word == WORD_STATUS && access_strb[0]
                    ? access_wdata[4:1]
                    : '0;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      flags <= '0;
      frames_done <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      frames_done <= frames_done + 16'(stat_frame_done);
    end
  end

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (is_control) begin
      case (control_word)
        WORD_ID: read_word = ID_VALUE;
        WORD_LINE_LENGTH: read_word = 32'(cfg_line_length);
        WORD_STATUS: read_word = {frames_done, 11'b0, flags, stat_busy};
        WORD_NOISE_SHIFT: read_word = 32'(cfg_noise_shift);
        default: read_word = '0;
      endcase
    end
    if (is_noise) begin
      read_word = 32'(noise_table[noise_entry]);
    end
    if (is_curve && segment_valid) begin
      for (int b = 0; b < MAPPED_BANDS; b++) begin
        if (curve_band == 3'(b)) begin
          read_word = curve_word[b];
        end
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (access_valid) begin
      rsp_rdata <= read_word;
      rsp_error <= ~in_map;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= capture;
      if (access_valid) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
