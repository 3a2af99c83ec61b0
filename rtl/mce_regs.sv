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
  output logic [WIDTH_BITS-1:0]       cfg_line_length,

  // configuration bus to the curve banks
  output logic                        config_valid,
  output logic                        config_read,
  output logic [11:2]                 config_address,
  output logic [CONFIG_DATA_BITS-1:0] config_data,
  output logic [3:0]                  config_strobe,
  input  logic [CONFIG_DATA_BITS-1:0] config_answer_level0,
  input  logic [CONFIG_DATA_BITS-1:0] config_answer_level1,
  input  logic [CONFIG_DATA_BITS-1:0] config_answer_coarse,

  // status
  input  logic        stat_busy,
  input  logic        stat_line_error,
  input  logic        stat_frame_error,
  input  logic        stat_band_error,
  input  logic        stat_epoch_discard,
  input  logic        stat_frame_done
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_0100 + 32'(SEGMENTS);
  localparam int WRITE_WAIT = CONFIG_STAGES + 1;       // edges from capture to the write in every bank
  localparam int READ_WAIT = 2 * CONFIG_STAGES + 2;    // edges from capture to the read data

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
  logic [CONFIG_DATA_BITS-1:0] access_wdata;
  logic [3:0]  access_strb;
  logic        bank_busy;     // a bank access waits for its answer

  assign capture = req_seen & ~ack & ~access_valid & ~bank_busy;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr <= req_addr[11:2];
      access_write <= req_write;
      access_wdata <= req_wdata[CONFIG_DATA_BITS-1:0];
      access_strb <= req_strb;
    end
  end

  // word addresses, no field above bit 26
  logic [6:0] unused_request;
  assign unused_request = {req_addr[1:0], req_wdata[31:27]};

  // ADDRESS DECODE
  // The noise shifts, the noise table and every curve page live in the
  // banks, reserved curve words included, so all of them take the bank's
  // access time.
  logic       is_control;
  logic       is_noise;
  logic       is_curve;
  logic       is_bank;
  logic [2:0] control_word;
  logic [3:0] curve_page;    // paddr[11:8], bands 0 to 5 at pages 4 to 9
  logic       in_map;

  assign control_word = access_addr[4:2];
  assign curve_page = access_addr[11:8];

  assign is_control = access_addr[11:5] == '0;
  assign is_noise = access_addr[11:7] == 5'b00001;
  assign is_curve = curve_page >= 4'd4 && curve_page <= 4'd9;
  assign is_bank = (is_control && control_word == WORD_NOISE_SHIFT) || is_noise || is_curve;
  assign in_map = (is_control && control_word <= WORD_THRESHOLD) || is_noise || is_curve;

  // CONFIGURATION BUS
  assign config_valid = access_valid & is_bank & access_write;
  assign config_read = access_valid & is_bank & ~access_write;
  assign config_address = access_addr;
  assign config_data = access_wdata;
  assign config_strobe = access_strb;

  // CONTROL WORDS
  // The configuration flops reset synchronously, so the gate is forced open
  // while cfg_rst_n is low. The threshold word opens it too, so a register
  // added there later needs no new gate.
  logic control_write;
  logic control_clk;
  logic line_length_select;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      control_write <= 1'b0;
    end else begin
      control_write <= access_valid && access_write && is_control
                    && (control_word == WORD_LINE_LENGTH || control_word == WORD_THRESHOLD);
    end
  end

  assign line_length_select = control_word == WORD_LINE_LENGTH;

  mce_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_write | ~cfg_rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!cfg_rst_n) begin
      cfg_line_length <= WIDTH_BITS'(MAX_WIDTH);
    end else begin
      if (line_length_select && access_strb[0]) cfg_line_length[7:0] <= access_wdata[7:0];
      if (line_length_select && access_strb[1]) cfg_line_length[10:8] <= access_wdata[10:8];
    end
  end

  // STATUS
  // The status inputs come from flops on the core reset, which rst_n clears
  // at once, also inside the setup window of a clk edge. Each passes one
  // flop without a reset before the counter, the flags and the read data,
  // so that only that flop can go metastable, and it settles to the old or
  // the new value. The configuration reset keeps the counter and the flags
  // through a core reset. A flag raised in the cycle of its clear stays set.
  logic        status_busy;
  logic        status_frame_done;
  logic [4:1]  status_flags;
  logic [4:1]  flags;
  logic [4:1]  flag_set;
  logic [4:1]  flag_clear;
  logic [15:0] frames_done;

  always_ff @(posedge clk) begin
    status_busy <= stat_busy;
    status_frame_done <= stat_frame_done;
    status_flags <= {stat_epoch_discard, stat_band_error, stat_frame_error, stat_line_error};
  end

  assign flag_set = status_flags;
  assign flag_clear = access_valid && access_write && is_control && control_word == WORD_STATUS && access_strb[0]
                    ? access_wdata[4:1]
                    : '0;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      flags <= '0;
      frames_done <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      frames_done <= frames_done + 16'(status_frame_done);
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
        WORD_STATUS: read_word = {frames_done, 11'b0, flags, status_busy};
        default: read_word = '0;
      endcase
    end
  end

  // BANK WAIT
  // A bank write is answered on the edge that writes every bank, and a
  // bank read on the edge that brings its data back.
  logic [3:0] bank_count;
  logic       bank_done;

  assign bank_done = bank_busy && bank_count == '0;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      bank_busy <= 1'b0;
    end else if (access_valid && is_bank) begin
      bank_busy <= 1'b1;
    end else if (bank_done) begin
      bank_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      bank_count <= 4'(access_write ? WRITE_WAIT - 2 : READ_WAIT - 2);
    end else if (bank_busy) begin
      bank_count <= bank_count - 4'd1;
    end
  end

  // RESPONSE
  // One bank at most answers a read, and the others return zero.
  logic [CONFIG_DATA_BITS-1:0] bank_answer;

  assign bank_answer = config_answer_level0 | config_answer_level1 | config_answer_coarse;

  always_ff @(posedge clk) begin
    if (access_valid && !is_bank) begin
      rsp_rdata <= read_word;
      rsp_error <= ~in_map;
    end else if (bank_done) begin
      rsp_rdata <= 32'(bank_answer);
      rsp_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= capture;
      if ((access_valid && !is_bank) || bank_done) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
