// Multiscale contrast enhancement block.
module mce
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  // presetn resets the APB slave directly and reaches clk as data through
  // a synchronizer, which lint reports as mixed use.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        presetn,
  /* verilator lint_on SYNCASYNCNET */

  // PIXEL INPUT
  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic [1:0]  s_pix_tuser,

  // PIXEL OUTPUT
  output logic [31:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  input  logic        m_pix_tready,
  output logic        m_pix_tlast,
  output logic [1:0]  m_pix_tuser,

  // BAND WRITE
  output logic [63:0] m_band_tdata,
  output logic        m_band_tvalid,
  input  logic        m_band_tready,
  output logic        m_band_tlast,
  output logic [2:0]  m_band_tdest,
  output logic        m_band_tuser,

  // BAND RETURN
  input  logic [63:0] s_band_tdata,
  input  logic        s_band_tvalid,
  output logic        s_band_tready,
  input  logic        s_band_tlast,
  input  logic [2:0]  s_band_tdest,
  input  logic        s_band_tuser,
  output logic [4:0]  s_band_credit,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the flow.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic presetn_clk;
  logic cfg_rst_n;

  mce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mce_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Both edges of presetn reach the configuration through this synchronizer.
  mce_sync u_cfg_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (presetn_clk)
  );

  assign cfg_rst_n = test_mode ? presetn : presetn_clk;

  // CONFIGURATION AND STATUS
  logic                               req;
  logic [11:0]                        req_addr;
  logic                               req_write;
  logic [31:0]                        req_wdata;
  logic [3:0]                         req_strb;
  logic                               ack;
  logic [31:0]                        rsp_rdata;
  logic                               rsp_error;
  logic [WIDTH_BITS-1:0]              cfg_line_length;
  logic                               config_valid;
  logic                               config_read;
  logic [11:2]                        config_address;
  logic [CONFIG_DATA_BITS-1:0]        config_data;
  logic [3:0]                         config_strobe;
  logic [CONFIG_DATA_BITS-1:0]        answer_level0;
  logic [CONFIG_DATA_BITS-1:0]        answer_level1;
  logic [CONFIG_DATA_BITS-1:0]        answer_coarse;
  logic                               stat_busy;
  logic                               stat_line_error;
  logic                               stat_frame_error;
  logic                               stat_band_error;
  logic                               stat_epoch_discard;
  logic                               stat_frame_done;

  mce_apb u_apb (
    .pclk      (pclk),
    .presetn   (apb_rst_n),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .pready    (pready),
    .prdata    (prdata),
    .pslverr   (pslverr),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .req_strb  (req_strb),
    .ack       (ack),
    .rsp_rdata (rsp_rdata),
    .rsp_error (rsp_error)
  );

  mce_regs #(
    .SEGMENTS (SEGMENTS)
  ) u_regs (
    .clk                (clk),
    .cfg_rst_n          (cfg_rst_n),
    .scan_en            (scan_en),
    .req                (req),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .req_strb           (req_strb),
    .ack                (ack),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error),
    .cfg_line_length    (cfg_line_length),
    .config_valid       (config_valid),
    .config_read        (config_read),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_strobe      (config_strobe),
    .config_answer_level0 (answer_level0),
    .config_answer_level1 (answer_level1),
    .config_answer_coarse (answer_coarse),
    .stat_busy          (stat_busy),
    .stat_line_error    (stat_line_error),
    .stat_frame_error   (stat_frame_error),
    .stat_band_error    (stat_band_error),
    .stat_epoch_discard (stat_epoch_discard),
    .stat_frame_done    (stat_frame_done)
  );

  // CONFIGURATION BUS
  // Each unit gets its own bus of CONFIG_STAGES registers, the same depth
  // for all, so a write reaches every curve bank on one edge. The
  // configuration reset is carried on the bus beside the writes.
  config_bus_t bus_out;
  config_bus_t bus_level0;
  config_bus_t bus_level1;
  config_bus_t bus_coarse;
  logic [CONFIG_DATA_BITS-1:0] bank_answer_level0;
  logic [CONFIG_DATA_BITS-1:0] bank_answer_level1;
  logic [CONFIG_DATA_BITS-1:0] bank_answer_coarse;

  assign bus_out = {cfg_rst_n, config_valid, config_read, config_address, config_data, config_strobe};

  mce_config_pipe #(
    .WIDTH  ($bits(config_bus_t)),
    .STAGES (CONFIG_STAGES)
  ) u_bus_level0 (
    .clk (clk),
    .d   (bus_out),
    .q   (bus_level0)
  );

  mce_config_pipe #(
    .WIDTH  ($bits(config_bus_t)),
    .STAGES (CONFIG_STAGES)
  ) u_bus_level1 (
    .clk (clk),
    .d   (bus_out),
    .q   (bus_level1)
  );

  mce_config_pipe #(
    .WIDTH  ($bits(config_bus_t)),
    .STAGES (CONFIG_STAGES)
  ) u_bus_coarse (
    .clk (clk),
    .d   (bus_out),
    .q   (bus_coarse)
  );

  mce_config_pipe #(
    .WIDTH  (CONFIG_DATA_BITS),
    .STAGES (CONFIG_STAGES)
  ) u_answer_level0 (
    .clk (clk),
    .d   (bank_answer_level0),
    .q   (answer_level0)
  );

  mce_config_pipe #(
    .WIDTH  (CONFIG_DATA_BITS),
    .STAGES (CONFIG_STAGES)
  ) u_answer_level1 (
    .clk (clk),
    .d   (bank_answer_level1),
    .q   (answer_level1)
  );

  mce_config_pipe #(
    .WIDTH  (CONFIG_DATA_BITS),
    .STAGES (CONFIG_STAGES)
  ) u_answer_coarse (
    .clk (clk),
    .d   (bank_answer_coarse),
    .q   (answer_coarse)
  );

  // PASS DESCRIPTOR AND ADVANCE
  localparam int DESCRIPTOR_BITS = 1 + PASS_BITS + 2 * WIDTH_BITS + 1 + 1 + 2 + 2 * SAMPLE_BITS;

  logic                         advance_next;
  logic                         pass_start_early;
  logic [PASS_BITS-1:0]         pass_index_early;
  logic [WIDTH_BITS-1:0]        frame_width_early;
  logic [WIDTH_BITS-1:0]        frame_height_early;
  logic                         height_known_early;
  logic                         frame_first_pass_early;
  logic [1:0]                   epoch_early;
  logic [2*SAMPLE_BITS-1:0]     in_samples_early;
  logic                         pass_start;
  logic [PASS_BITS-1:0]         pass_index;
  logic [WIDTH_BITS-1:0]        frame_width;
  logic [WIDTH_BITS-1:0]        frame_height;
  logic                         height_known;
  logic                         frame_first_pass;
  logic [1:0]                   epoch;
  logic [2*SAMPLE_BITS-1:0]     in_samples;
  logic                         tx_ok;
  logic                         out_ok;
  logic [4:0]                   rx_ok;
  logic [4:0]                   take_soon;
  logic [4:2]                   coarse_take_soon;
  logic                         band0_take;
  logic                         band1_take;
  logic [4:2]                   take_request;
  logic [4:2]                   take_request_far;
  logic [4:2]                   return_valid_near;
  logic [4:2]                   return_valid_far;
  logic [MAPPED_BITS-1:0]       return_sample_near;
  logic [MAPPED_BITS-1:0]       return_sample_far;
  logic                         advance_level0;
  logic                         advance_level1;
  logic                         advance_coarse;
  logic                         advance_band_tx;
  logic                         advance_band_rx;
  logic                         advance_collapse;

  mce_frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_pix_tdata      (s_pix_tdata),
    .s_pix_tvalid     (s_pix_tvalid),
    .s_pix_tready     (s_pix_tready),
    .s_pix_tlast      (s_pix_tlast),
    .s_pix_tuser      (s_pix_tuser),
    .cfg_line_length  (cfg_line_length),
    .tx_ok            (tx_ok),
    .out_ok           (out_ok),
    .rx_ok            (rx_ok),
    .take_soon        (take_soon),
    .advance_next     (advance_next),
    .pass_start       (pass_start_early),
    .pass_index       (pass_index_early),
    .frame_width      (frame_width_early),
    .frame_height     (frame_height_early),
    .height_known     (height_known_early),
    .frame_first_pass (frame_first_pass_early),
    .epoch            (epoch_early),
    .in_samples       (in_samples_early),
    .stat_busy        (stat_busy),
    .stat_line_error  (stat_line_error),
    .stat_frame_error (stat_frame_error),
    .stat_frame_done  (stat_frame_done)
  );

  // ADVANCE RELAYS
  // Each unit gets its own chain, so that its stages can be placed along the
  // way to that unit's advance registers. The placer alone leaves a chain in
  // one spot, so the floorplan has to place them.
  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_level0 (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_level0)
  );

  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_level1 (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_level1)
  );

  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_coarse (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_coarse)
  );

  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_band_tx (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_band_tx)
  );

  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_band_rx (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_band_rx)
  );

  mce_relay #(.STAGES(ADVANCE_STAGES)) u_advance_collapse (
    .clk(clk), .rst_n(core_rst_n), .data_in(advance_next), .data_out(advance_collapse)
  );

  // PASS DESCRIPTOR RELAY
  // The frame controller runs ADVANCE_STAGES cycles ahead of the units, so
  // its outputs are delayed by as many cycles to meet them.
  mce_relay #(
    .WIDTH  (DESCRIPTOR_BITS),
    .STAGES (ADVANCE_STAGES)
  ) u_descriptor (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  ({pass_start_early, pass_index_early, frame_width_early, frame_height_early,
                height_known_early, frame_first_pass_early, epoch_early, in_samples_early}),
    .data_out ({pass_start, pass_index, frame_width, frame_height,
                height_known, frame_first_pass, epoch, in_samples})
  );

  // The return buffers register their line ends from the frame width one
  // cycle ahead of the descriptor relay (mce_band_rx).
  logic [WIDTH_BITS-1:0] frame_width_ahead;

  mce_relay #(
    .WIDTH  (WIDTH_BITS),
    .STAGES (ADVANCE_STAGES - 1)
  ) u_width_ahead (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (frame_width_early),
    .data_out (frame_width_ahead)
  );

  // LEVEL 0
  logic                     g1_valid;
  logic [SAMPLE_BITS-1:0]   g1_sample;
  logic                     expand_g1_valid;
  logic [SAMPLE_BITS+2:0]   expand_g1_sum;
  logic                     band0_valid;
  logic [2*MAPPED_BITS-1:0] band0_samples;
  logic                     band0_first;
  logic                     band0_last;

  mce_level0 #(
    .SEGMENTS (SEGMENTS)
  ) u_level0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance_next     (advance_level0),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .height_known     (height_known),
    .frame_first_pass (frame_first_pass),
    .in_samples       (in_samples),
    .g1_valid         (g1_valid),
    .g1_sample        (g1_sample),
    .expand_g1_valid  (expand_g1_valid),
    .expand_g1_sum    (expand_g1_sum),
    .band0_valid      (band0_valid),
    .band0_samples    (band0_samples),
    .band0_first      (band0_first),
    .band0_last       (band0_last),
    .config_bus       (bus_level0),
    .config_answer    (bank_answer_level0)
  );

  // LEVEL 1 AND COARSE LEVELS
  logic                      expand_r1_valid;
  logic [RECON_BITS+2:0]     expand_r1_sum;
  logic [4:1]                band_valid;
  logic [4*MAPPED_BITS-1:0]  band_samples;
  logic [4:1]                band_first;
  logic [4:1]                band_last;
  logic [MAPPED_BITS-1:0]    band1_return;
  logic [2*MAPPED_BITS-1:0]  band0_return;
  logic                      g2_valid;
  logic [SAMPLE_BITS-1:0]    g2_sample;
  logic                      expand_g2_valid;
  logic [SAMPLE_BITS+2:0]    expand_g2_sum;
  logic                      expand_r2_valid;
  logic [RECON_BITS+2:0]     expand_r2_sum;

  mce_level1 #(
    .SEGMENTS (SEGMENTS)
  ) u_level1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance_next     (advance_level1),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .height_known     (height_known),
    .frame_first_pass (frame_first_pass),
    .g1_valid         (g1_valid),
    .g1_sample        (g1_sample),
    .expand_g1_valid  (expand_g1_valid),
    .expand_g1_sum    (expand_g1_sum),
    .expand_r1_valid  (expand_r1_valid),
    .expand_r1_sum    (expand_r1_sum),
    .g2_valid         (g2_valid),
    .g2_sample        (g2_sample),
    .expand_g2_valid  (expand_g2_valid),
    .expand_g2_sum    (expand_g2_sum),
    .expand_r2_valid  (expand_r2_valid),
    .expand_r2_sum    (expand_r2_sum),
    .band1_valid      (band_valid[1]),
    .band1_sample     (band_samples[0 +: MAPPED_BITS]),
    .band1_first      (band_first[1]),
    .band1_last       (band_last[1]),
    .band1_take       (band1_take),
    .band1_return     (band1_return),
    .take_soon        (take_soon[1]),
    .config_bus       (bus_level1),
    .config_answer    (bank_answer_level1)
  );

  mce_coarse #(
    .SEGMENTS (SEGMENTS)
  ) u_coarse (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance_next     (advance_coarse),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .height_known     (height_known),
    .frame_first_pass (frame_first_pass),
    .g2_valid         (g2_valid),
    .g2_sample        (g2_sample),
    .expand_g2_valid  (expand_g2_valid),
    .expand_g2_sum    (expand_g2_sum),
    .expand_r2_valid  (expand_r2_valid),
    .expand_r2_sum    (expand_r2_sum),
    .band_valid       (band_valid[4:2]),
    .band_samples     (band_samples[MAPPED_BITS +: 3*MAPPED_BITS]),
    .band_first       (band_first[4:2]),
    .band_last        (band_last[4:2]),
    .take_request     (take_request),
    .return_valid     (return_valid_far),
    .return_sample    (return_sample_far),
    .take_soon        (coarse_take_soon),
    .config_bus       (bus_coarse),
    .config_answer    (bank_answer_coarse)
  );

  // BAND STREAMS
  mce_band_tx u_band_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance_next  (advance_band_tx),
    .epoch         (epoch),
    .band0_valid   (band0_valid),
    .band0_samples (band0_samples),
    .band0_first   (band0_first),
    .band0_last    (band0_last),
    .band_valid    (band_valid),
    .band_samples  (band_samples),
    .band_first    (band_first),
    .band_last     (band_last),
    .tx_ok         (tx_ok),
    .m_band_tdata  (m_band_tdata),
    .m_band_tvalid (m_band_tvalid),
    .m_band_tready (m_band_tready),
    .m_band_tlast  (m_band_tlast),
    .m_band_tdest  (m_band_tdest),
    .m_band_tuser  (m_band_tuser)
  );

  mce_band_rx u_band_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance_next  (advance_band_rx),
    .epoch         (epoch),
    .frame_width   (frame_width),
    .frame_width_ahead (frame_width_ahead),
    .s_band_tdata  (s_band_tdata),
    .s_band_tvalid (s_band_tvalid),
    .s_band_tready (s_band_tready),
    .s_band_tlast  (s_band_tlast),
    .s_band_tdest  (s_band_tdest),
    .s_band_tuser  (s_band_tuser),
    .s_band_credit (s_band_credit),
    .band0_take     (band0_take),
    .band0_return   (band0_return),
    .band1_take     (band1_take),
    .band1_return   (band1_return),
    .take_request   (take_request_far),
    .return_valid   (return_valid_near),
    .return_sample  (return_sample_near),
    .rx_ok         (rx_ok),
    .band_error    (stat_band_error),
    .epoch_discard (stat_epoch_discard)
  );

  // COARSE TAKE RELAYS
  // Requests, returned samples and the take notice of bands 2 to 4 cross
  // between the coarse engine and the return buffers through TAKE_STAGES
  // registers each way.
  mce_relay #(
    .WIDTH  (3),
    .STAGES (TAKE_STAGES)
  ) u_take_request (
    .clk(clk), .rst_n(core_rst_n), .data_in(take_request), .data_out(take_request_far)
  );

  mce_relay #(
    .WIDTH  (3 + MAPPED_BITS),
    .STAGES (TAKE_STAGES)
  ) u_take_return (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  ({return_valid_near, return_sample_near}),
    .data_out ({return_valid_far, return_sample_far})
  );

  mce_relay #(
    .WIDTH  (3),
    .STAGES (TAKE_STAGES)
  ) u_take_notice (
    .clk(clk), .rst_n(core_rst_n), .data_in(coarse_take_soon), .data_out(take_soon[4:2])
  );

  // COLLAPSE AND PIXEL OUTPUT
  mce_collapse u_collapse (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance_next     (advance_collapse),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .frame_height     (frame_height),
    .height_known     (height_known),
    .frame_first_pass (frame_first_pass),
    .expand_r1_valid  (expand_r1_valid),
    .expand_r1_sum    (expand_r1_sum),
    .band0_take       (band0_take),
    .band0_return     (band0_return),
    .take_soon        (take_soon[0]),
    .out_ok           (out_ok),
    .m_pix_tdata      (m_pix_tdata),
    .m_pix_tvalid     (m_pix_tvalid),
    .m_pix_tready     (m_pix_tready),
    .m_pix_tlast      (m_pix_tlast),
    .m_pix_tuser      (m_pix_tuser)
  );

endmodule
