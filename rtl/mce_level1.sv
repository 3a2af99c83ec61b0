// Level-1 lane of the pyramid: G_1 and R_1 rows, G_2, band 1 and the vertical EXPAND sums for level 0.
module mce_level1
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance_next,

  // PASS DESCRIPTOR
  input  logic                                 pass_start,
  input  logic [PASS_BITS-1:0]                 pass_index,
  input  logic [WIDTH_BITS-1:0]                frame_width,
  input  logic [WIDTH_BITS-1:0]                frame_height,
  input  logic                                 height_known,
  input  logic                                 frame_first_pass,

  // LEVEL 0 AND COLLAPSE
  input  logic                                 g1_valid,
  input  logic [SAMPLE_BITS-1:0]               g1_sample,
  output logic                                 expand_g1_valid,
  output logic [16:0]                          expand_g1_sum,
  output logic                                 expand_r1_valid,
  output logic [18:0]                          expand_r1_sum,

  // COARSE ENGINE
  output logic                                 g2_valid,
  output logic [SAMPLE_BITS-1:0]               g2_sample,
  input  logic                                 expand_g2_valid,
  input  logic [16:0]                          expand_g2_sum,
  input  logic                                 expand_r2_valid,
  input  logic [18:0]                          expand_r2_sum,

  // BAND 1
  output logic                                 band1_valid,
  output logic [MAPPED_BITS-1:0]               band1_sample,
  output logic                                 band1_first,
  output logic                                 band1_last,
  output logic                                 band1_take,
  input  logic [MAPPED_BITS-1:0]               band1_return,
  output logic                                 take_soon,

  // CONFIGURATION
  input  config_bus_t                          config_bus,
  output logic [CONFIG_DATA_BITS-1:0]          config_answer
);

  // SCHEDULE
  // Cycles count advancing cycles from the first cycle of a pass. The ring
  // entry of a pass is written in its cycle 1, so a stage fires FIRE - 1
  // cycles after that stamp and starts its columns SETUP cycles later.
  localparam int SETUP = 3;
  localparam int G_READ = OFFSET_G1 - 1;                 // read cycle of G column 0
  localparam int L_OFFSET = 27;                          // first L_1 cycle of column 0
  localparam int R_OFFSET = OFFSET_EXPAND_R1 - 7;        // first R_1 cycle of column 0
  localparam int G_FIRST = -1;
  localparam int L_FIRST = -2;
  localparam int R_FIRST = -5;
  localparam int G_FIRE = G_READ + G_FIRST - SETUP;
  localparam int L_FIRE = L_OFFSET + L_FIRST - SETUP;
  localparam int R_FIRE = R_OFFSET + R_FIRST - SETUP;
  localparam int GY_DELAY = L_OFFSET + 3 - (G_READ + 5);  // G_1 row y from the G stage to L_1
  localparam int RING = 8;
  localparam int STAMP_BITS = 9;
  localparam int COL_BITS = 12;
  localparam int ROW_BITS = 13;

  localparam logic [2:0] SOURCE_NEW = 3'b100;

  typedef logic signed [COL_BITS-1:0] column_t;
  typedef logic signed [ROW_BITS-1:0] row_t;

  // INDEX EXTENSION
  // The reflection of a tap row is split over three setup cycles, one
  // full-width subtraction in each, to keep the setup paths short.
  function automatic row_t fold_top(input row_t index);
    return (index < 0) ? -index : index;
  endfunction

  function automatic row_t fold_bottom(input row_t folded, input logic [ROW_BITS-2:0] size);
    row_t limit;
    limit = row_t'({1'b0, size}) - row_t'(1);
    return (folded > limit) ? (limit <<< 1) - folded : folded;
  endfunction

  // Source of one vertical tap: a stored row slot or the row made in this pass.
  function automatic logic [2:0] tap_source(input row_t folded, input logic [ROW_BITS-2:0] rows,
                                            input logic made, input row_t made_row, input int slots);
    row_t row;
    row = (folded < 0) ? -folded : folded;
    if (rows <= 1)
      row = '0;
    if (made && (row == made_row))
      return SOURCE_NEW;
    else if (slots == 4)
      return {1'b0, row[1:0]};
    else
      return {2'b00, row[0]};
  endfunction

  // Window position of a reflected tap, counted back from the newest entry.
  // Level-1 rows hold at least 32 samples and level-2 rows 16, so one fold
  // at each end covers every tap, and only the low three bits are formed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] window_position(input column_t newest, input column_t index,
                                                 input logic [ROW_BITS-2:0] size);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] folded;
    if (index < 0)
      folded = 3'd0 - index[2:0];
    else if (index >= column_t'({1'b0, size}))
      folded = {size[1:0], 1'b0} - 3'd2 - index[2:0];
    else
      folded = index[2:0];
    return newest[2:0] - folded;
  endfunction

  // ADVANCE
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // FRAME GEOMETRY
  logic [ROW_BITS-2:0] width_1;      // W_1
  logic [ROW_BITS-2:0] width_2;      // W_2
  logic [ROW_BITS-2:0] words_1;      // words of a level-1 row
  logic [ROW_BITS-2:0] height_0;
  logic [ROW_BITS-2:0] height_1;
  logic [ROW_BITS-2:0] height_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_1 <= '0;
      width_2 <= '0;
      words_1 <= '0;
      height_0 <= '0;
      height_1 <= '0;
      height_2 <= '0;
    end else if (advance) begin
      width_1 <= 12'(frame_width >> 1);
      width_2 <= 12'((frame_width + 11'd3) >> 2);
      words_1 <= 12'((frame_width + 11'd2) >> 2);
      // Rows beyond an unknown height are never reached before it is known.
      height_0 <= height_known ? 12'(frame_height) : 12'd2047;
      height_1 <= height_known ? 12'((frame_height + 11'd1) >> 1) : 12'd1024;
      height_2 <= height_known ? 12'((frame_height + 11'd3) >> 2) : 12'd512;
    end
  end

  // PASS RING
  logic [STAMP_BITS-1:0] stamp_now;
  logic                  start_pending;
  logic [PASS_BITS-1:0]  start_pass;
  logic [2:0]            ring_head;
  logic [STAMP_BITS-1:0] ring_stamp [RING];
  logic [PASS_BITS-1:0]  ring_pass [RING];
  logic [2:0]            ring_work [RING];       // {R, L, G}
  logic [2:0]            start_work;

  // Work of the three stages in the pass being entered.
  always_comb begin
    row_t pass;
    row_t g_row;
    row_t band_row;
    row_t recon_row;
    row_t out_row;
    logic made;
    pass = row_t'({2'b00, start_pass});
    g_row = (pass >>> 1) - row_t'(1);
    band_row = g_row - row_t'(4);
    recon_row = (pass >>> 1) - row_t'(125);
    out_row = pass - row_t'(252);
    made = !start_pass[0] && (g_row >= 0);
    start_work[0] = (made && (g_row < row_t'({1'b0, height_1})))
                    || ((pass >= 4) && (pass - row_t'(4) < row_t'({1'b0, height_0})))
                    || (made && (band_row >= 0) && (band_row < row_t'({1'b0, height_1})))
                    || (made && !g_row[0] && (g_row >= 2) && (((g_row - row_t'(2)) >>> 1) < row_t'({1'b0, height_2})));
    start_work[1] = made && (band_row >= 0) && (band_row < row_t'({1'b0, height_1}));
    start_work[2] = (!start_pass[0] && (recon_row >= 0) && (recon_row < row_t'({1'b0, height_1})))
                    || ((out_row >= 0) && (out_row < row_t'({1'b0, height_0})));
  end

  logic       g_fire;
  logic       l_fire;
  logic       r_fire;
  logic [2:0] g_pointer;
  logic [2:0] l_pointer;
  logic [2:0] r_pointer;
  logic       g_done;
  logic       l_done;
  logic       r_done;

  assign g_fire = (g_pointer != ring_head) && (STAMP_BITS'(stamp_now - ring_stamp[g_pointer]) == STAMP_BITS'(G_FIRE - 1));
  assign l_fire = (l_pointer != ring_head) && (STAMP_BITS'(stamp_now - ring_stamp[l_pointer]) == STAMP_BITS'(L_FIRE - 1));
  assign r_fire = (r_pointer != ring_head) && (STAMP_BITS'(stamp_now - ring_stamp[r_pointer]) == STAMP_BITS'(R_FIRE - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_now <= '0;
      start_pending <= 1'b0;
      start_pass <= '0;
      ring_head <= '0;
      g_pointer <= '0;
      l_pointer <= '0;
      r_pointer <= '0;
      for (int i = 0; i < RING; i++) begin
        ring_stamp[i] <= '0;
        ring_pass[i] <= '0;
        ring_work[i] <= '0;
      end
    end else if (advance) begin
      stamp_now <= stamp_now + 1'b1;
      start_pending <= pass_start;
      if (pass_start)
        start_pass <= pass_index;

      // Every stage is idle when a frame starts, so the ring restarts there.
      if (pass_start && frame_first_pass) begin
        ring_head <= '0;
        g_pointer <= '0;
        l_pointer <= '0;
        r_pointer <= '0;
      end else begin
        if (start_pending) begin
          ring_stamp[ring_head] <= stamp_now;
          ring_pass[ring_head] <= start_pass;
          ring_work[ring_head] <= start_work;
          ring_head <= ring_head + 1'b1;
        end
        if (g_fire)
          g_pointer <= g_pointer + 1'b1;
        if (l_fire)
          l_pointer <= l_pointer + 1'b1;
        if (r_fire)
          r_pointer <= r_pointer + 1'b1;
      end
    end
  end

  // CLOCK GATES
  // A stage clock stays open while any pass that has work in the stage has
  // not yet made its last write, because short lines keep several passes open.
  logic [3:0] g_count;
  logic [3:0] l_count;
  logic [3:0] r_count;
  logic       g_open;
  logic       l_open;
  logic       r_open;
  logic       g_clk;
  logic       l_clk;
  logic       r_clk;

  function automatic logic [3:0] count_step(input logic [3:0] count, input logic up, input logic down);
    return count + {3'b000, up} - {3'b000, down};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_count <= '0;
      l_count <= '0;
      r_count <= '0;
      g_open <= 1'b0;
      l_open <= 1'b0;
      r_open <= 1'b0;
    end else if (advance) begin
      g_count <= count_step(g_count, start_pending & start_work[0], g_done);
      l_count <= count_step(l_count, start_pending & start_work[1], l_done);
      r_count <= count_step(r_count, start_pending & start_work[2], r_done);
      g_open <= count_step(g_count, start_pending & start_work[0], g_done) != '0;
      l_open <= count_step(l_count, start_pending & start_work[1], l_done) != '0;
      r_open <= count_step(r_count, start_pending & start_work[2], r_done) != '0;
    end
  end

  mce_clock_gate u_gate_g (.clk(clk), .enable(g_open), .scan_en(scan_en), .gclk(g_clk));
  mce_clock_gate u_gate_l (.clk(clk), .enable(l_open), .scan_en(scan_en), .gclk(l_clk));
  mce_clock_gate u_gate_r (.clk(clk), .enable(r_open), .scan_en(scan_en), .gclk(r_clk));

  // LINE MEMORIES
  // u_ram_0 holds G_1 slots 0 and 2, u_ram_1 slots 1 and 3, u_ram_2 the two
  // R_1 slots, each slot half a macro.
  logic        ram_wr_en [3];
  logic [8:0]  ram_wr_addr [3];
  logic [31:0] ram_wr_data [3];
  logic        ram_rd_en [3];
  logic [8:0]  ram_rd_addr [3];
  logic [31:0] ram_rd_data [3];

  mce_line_ram u_ram_0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance_next(advance_next),
    .wr_en(ram_wr_en[0]), .wr_addr(ram_wr_addr[0]), .wr_data(ram_wr_data[0]),
    .rd_en(ram_rd_en[0]), .rd_addr(ram_rd_addr[0]), .rd_data(ram_rd_data[0])
  );

  mce_line_ram u_ram_1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance_next(advance_next),
    .wr_en(ram_wr_en[1]), .wr_addr(ram_wr_addr[1]), .wr_data(ram_wr_data[1]),
    .rd_en(ram_rd_en[1]), .rd_addr(ram_rd_addr[1]), .rd_data(ram_rd_data[1])
  );

  mce_line_ram u_ram_2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance_next(advance_next),
    .wr_en(ram_wr_en[2]), .wr_addr(ram_wr_addr[2]), .wr_data(ram_wr_data[2]),
    .rd_en(ram_rd_en[2]), .rd_addr(ram_rd_addr[2]), .rd_data(ram_rd_data[2])
  );

  // ---------------------------------------------------------------------------
  // G STAGE
  // Column c is read in cycle G_READ + c and meets G_1[c] two cycles later.
  // Slots 0 and 1 are read for odd columns and slots 2 and 3 for even ones,
  // so both words of a column pair are in hand at the even column.
  // ---------------------------------------------------------------------------

  // Pass setup
  logic [PASS_BITS-1:0] g_pass;
  logic                 g_setup_1;
  logic                 g_setup_2;
  logic                 g_run;
  column_t              g_column;
  row_t                 g_made_row;
  logic                 g_made;          // a real G_1 row is written
  logic                 g_reduce;
  logic                 g_expand;
  logic                 g_expand_even;
  row_t                 g_expand_row;
  logic [2:0]           g_reduce_source [5];
  logic [2:0]           g_expand_source [3];
  logic                 g_setup_3;
  logic                 g_setup_4;
  logic                 g_setup_5;
  row_t                 g_tap_row [8];   // REDUCE taps 0 to 4, EXPAND taps 5 to 7
  row_t                 g_pass_wide;
  row_t                 g_pass_row;
  logic                 g_pass_made;

  assign g_pass_wide = row_t'({2'b00, g_pass});
  assign g_pass_row = (g_pass_wide >>> 1) - row_t'(1);
  assign g_pass_made = !g_pass[0] && (g_pass_row >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_pass <= '0;
      g_setup_1 <= 1'b0;
      g_setup_2 <= 1'b0;
      g_made_row <= '0;
      g_made <= 1'b0;
      g_reduce <= 1'b0;
      g_expand <= 1'b0;
      g_expand_even <= 1'b0;
      g_expand_row <= '0;
      g_setup_3 <= 1'b0;
      g_setup_4 <= 1'b0;
      g_setup_5 <= 1'b0;
      for (int i = 0; i < 5; i++)
        g_reduce_source[i] <= '0;
      for (int i = 0; i < 3; i++)
        g_expand_source[i] <= '0;
      for (int i = 0; i < 8; i++)
        g_tap_row[i] <= '0;
    end else if (advance) begin
      g_setup_1 <= g_fire & ring_work[g_pointer][0];
      g_setup_2 <= g_setup_1;
      g_setup_3 <= g_setup_2;
      g_setup_4 <= g_setup_3;
      g_setup_5 <= g_setup_4;
      if (g_fire)
        g_pass <= ring_pass[g_pointer];

      if (g_setup_1) begin
        g_made_row <= g_pass_row;
        g_made <= g_pass_made && (g_pass_row < row_t'({1'b0, height_1}));
        g_reduce <= g_pass_made && !g_pass_row[0] && (g_pass_row >= 2)
                    && (((g_pass_row - row_t'(2)) >>> 1) < row_t'({1'b0, height_2}));
        g_expand <= (g_pass_wide >= 4) && (g_pass_wide - row_t'(4) < row_t'({1'b0, height_0}));
        g_expand_even <= !g_pass[0];
        g_expand_row <= (g_pass_wide - row_t'(4)) >>> 1;
      end

      // Tap rows, folded at the top, then at the bottom, then to sources
      if (g_setup_2) begin
        for (int i = 0; i < 5; i++)
          g_tap_row[i] <= g_made_row - row_t'(4 - i);
        if (g_expand_even) begin
          g_tap_row[5] <= g_expand_row - row_t'(1);
          g_tap_row[6] <= g_expand_row;
          g_tap_row[7] <= g_expand_row + row_t'(1);
        end else begin
          g_tap_row[5] <= g_expand_row;
          g_tap_row[6] <= g_expand_row + row_t'(1);
          g_tap_row[7] <= g_expand_row + row_t'(1);
        end
      end
      if (g_setup_3) begin
        for (int i = 0; i < 8; i++)
          g_tap_row[i] <= fold_top(g_tap_row[i]);
      end
      if (g_setup_4) begin
        for (int i = 0; i < 8; i++)
          g_tap_row[i] <= fold_bottom(g_tap_row[i], height_1);
      end
      if (g_setup_5) begin
        for (int i = 0; i < 5; i++)
          g_reduce_source[i] <= tap_source(g_tap_row[i], height_1, g_made, g_made_row, 4);
        for (int i = 0; i < 3; i++)
          g_expand_source[i] <= tap_source(g_tap_row[5 + i], height_1, g_made, g_made_row, 4);
      end
    end
  end

  // Column counter
  localparam int G_LAST = 7;   // columns past W_1 - 1 until the last G_2 leaves

  column_t g_column_next;

  always_comb begin
    g_column_next = g_column + column_t'(1);
    if (g_setup_2)
      g_column_next = column_t'(G_FIRST);
  end

  assign g_done = g_run && (g_column == column_t'({1'b0, width_1}) + column_t'(G_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_run <= 1'b0;
      g_column <= '0;
    end else if (advance) begin
      if (g_setup_2) begin
        g_run <= 1'b1;
        g_column <= g_column_next;
      end else if (g_run) begin
        g_column <= g_column_next;
        if (g_done)
          g_run <= 1'b0;
      end
    end
  end

  // Stage columns, newest first
  column_t g_column_p0;
  column_t g_column_p1;
  column_t g_column_p2;
  column_t g_column_p3;
  logic    g_run_p0;
  logic    g_run_p1;
  logic    g_run_p2;
  logic    g_run_p3;
  logic    g_read_next;
  column_t g_read_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_read_next <= 1'b0;
      g_read_column <= '0;
      g_column_p0 <= '0;
      g_column_p1 <= '0;
      g_column_p2 <= '0;
      g_column_p3 <= '0;
      g_run_p0 <= 1'b0;
      g_run_p1 <= 1'b0;
      g_run_p2 <= 1'b0;
      g_run_p3 <= 1'b0;
    end else if (advance) begin
      g_read_next <= g_run;
      g_read_column <= g_column;
      g_column_p0 <= g_read_column;
      g_column_p1 <= g_column_p0;
      g_column_p2 <= g_column_p1;
      g_column_p3 <= g_column_p2;
      g_run_p0 <= g_read_next;
      g_run_p1 <= g_run_p0;
      g_run_p2 <= g_run_p1;
      g_run_p3 <= g_run_p2;
    end
  end

  // Read requests, registered one cycle ahead of the read cycle
  logic                g_read_even;
  logic [ROW_BITS-2:0] g_read_word;
  logic                g_read_enable;
  logic                g_column_real_p1;

  always_comb begin
    column_t next_read;
    next_read = g_column_next;
    g_read_even = !next_read[0];
    g_read_word = next_read[0] ? 12'((next_read + column_t'(1)) >>> 1) : 12'(next_read >>> 1);
    g_read_enable = (g_setup_2 || (g_run && !g_done)) && (next_read >= column_t'(-1))
                    && (g_read_word < words_1);
  end

  assign g_column_real_p1 = g_run_p1 && (g_column_p1 >= 0) && (g_column_p1 < column_t'({1'b0, width_1}));

  // New row input
  logic [SAMPLE_BITS-1:0] g1_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g1_held <= '0;
    else if (advance && g1_valid)
      g1_held <= g1_sample;
  end

  // P0: stored samples of the column
  logic [31:0]            g_pending [2];      // slots 0 and 1, next word
  logic [SAMPLE_BITS-1:0] g_stored [4];
  logic [SAMPLE_BITS-1:0] g_stored_odd [4];
  logic [SAMPLE_BITS-1:0] g_new;
  logic [SAMPLE_BITS-1:0] g_new_even;

  always_ff @(posedge g_clk) begin
    if (advance && g_run_p0) begin
      g_new <= g1_held;
      if (g_column_p0[0]) begin
        g_pending[0] <= ram_rd_data[0];
        g_pending[1] <= ram_rd_data[1];
        for (int i = 0; i < 4; i++)
          g_stored[i] <= g_stored_odd[i];
      end else begin
        g_stored[0] <= g_pending[0][SAMPLE_BITS-1:0];
        g_stored[1] <= g_pending[1][SAMPLE_BITS-1:0];
        g_stored[2] <= ram_rd_data[0][SAMPLE_BITS-1:0];
        g_stored[3] <= ram_rd_data[1][SAMPLE_BITS-1:0];
        g_stored_odd[0] <= g_pending[0][16 +: SAMPLE_BITS];
        g_stored_odd[1] <= g_pending[1][16 +: SAMPLE_BITS];
        g_stored_odd[2] <= ram_rd_data[0][16 +: SAMPLE_BITS];
        g_stored_odd[3] <= ram_rd_data[1][16 +: SAMPLE_BITS];
      end
    end
  end

  // P1: taps and the new-row write
  logic [SAMPLE_BITS-1:0] g_reduce_tap [5];
  logic [SAMPLE_BITS-1:0] g_expand_tap [3];
  logic [SAMPLE_BITS-1:0] g_band_tap;

  function automatic logic [SAMPLE_BITS-1:0] pick(input logic [2:0] source,
                                                  input logic [4*SAMPLE_BITS-1:0] stored,
                                                  input logic [SAMPLE_BITS-1:0] made);
    if (source[2])
      return made;
    else
      return stored[source[1:0]*SAMPLE_BITS +: SAMPLE_BITS];
  endfunction

  logic [4*SAMPLE_BITS-1:0] g_stored_packed;

  assign g_stored_packed = {g_stored[3], g_stored[2], g_stored[1], g_stored[0]};

  always_ff @(posedge g_clk) begin
    if (advance && g_run_p1) begin
      for (int i = 0; i < 5; i++)
        g_reduce_tap[i] <= pick(g_reduce_source[i], g_stored_packed, g_new);
      for (int i = 0; i < 3; i++)
        g_expand_tap[i] <= pick(g_expand_source[i], g_stored_packed, g_new);
      g_band_tap <= g_stored[g_made_row[1:0]];
      if (!g_column_p1[0])
        g_new_even <= g_new;
    end
  end

  logic g_write;

  assign g_write = g_made && g_column_real_p1
                   && (g_column_p1[0] || (g_column_p1 == column_t'({1'b0, width_1}) - column_t'(1)));

  // P2: vertical sums
  // The vertical sum of a column goes straight into entry 0 of the REDUCE
  // window, which holds the last five columns. Columns W_1 and W_1 + 1 shift
  // in unused values that the reflected positions never select.
  logic [17:0]            g_window [5];
  logic [2:0]             g_position [5];
  logic [16:0]            g_expand_sum;
  logic [SAMPLE_BITS-1:0] g_band_sample;

  always_ff @(posedge g_clk) begin
    if (advance && g_run_p2) begin
      g_window[0] <= 18'(g_reduce_tap[0]) + 18'(g_reduce_tap[4])
                     + (18'(g_reduce_tap[1]) << 2) + (18'(g_reduce_tap[3]) << 2)
                     + (18'(g_reduce_tap[2]) << 2) + (18'(g_reduce_tap[2]) << 1);
      for (int i = 1; i < 5; i++)
        g_window[i] <= g_window[i-1];
      for (int i = 0; i < 5; i++)
        g_position[i] <= window_position(g_column_p2, g_column_p2 - column_t'(4 - i), width_1);
      if (g_expand_even)
        g_expand_sum <= 17'(g_expand_tap[0]) + 17'(g_expand_tap[2])
                        + (17'(g_expand_tap[1]) << 2) + (17'(g_expand_tap[1]) << 1);
      else
        g_expand_sum <= (17'(g_expand_tap[0]) << 2) + (17'(g_expand_tap[1]) << 2);
      g_band_sample <= g_band_tap;
    end
  end

  // P3: REDUCE taps
  logic [17:0] g_reduce_term [5];
  logic        g_reduce_p4;

  always_ff @(posedge g_clk) begin
    if (advance && g_run_p3) begin
      for (int i = 0; i < 5; i++)
        g_reduce_term[i] <= g_window[g_position[i]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g_reduce_p4 <= 1'b0;
    else if (advance)
      g_reduce_p4 <= g_run_p3 && g_reduce && !g_column_p3[0] && (g_column_p3 >= 2)
                     && (((g_column_p3 - column_t'(2)) >>> 1) < column_t'({1'b0, width_2}));
  end

  // P4: G_2 out
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] g_reduce_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign g_reduce_total = 22'(g_reduce_term[0]) + 22'(g_reduce_term[4])
                          + (22'(g_reduce_term[1]) << 2) + (22'(g_reduce_term[3]) << 2)
                          + (22'(g_reduce_term[2]) << 2) + (22'(g_reduce_term[2]) << 1)
                          + 22'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g2_sample <= '0;
    end else if (advance) begin
      g2_valid <= g_reduce_p4;
      if (g_reduce_p4)
        g2_sample <= g_reduce_total[8 +: SAMPLE_BITS];
    end
  end

  // EXPAND sums for L_0
  logic [16:0] g_expand_delay;
  logic        g_expand_valid_p3;
  logic        g_expand_valid_p4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_expand_delay <= '0;
      g_expand_valid_p3 <= 1'b0;
      g_expand_valid_p4 <= 1'b0;
      expand_g1_valid <= 1'b0;
      expand_g1_sum <= '0;
    end else if (advance) begin
      g_expand_valid_p3 <= g_expand && g_run_p2 && (g_column_p2 >= 0)
                           && (g_column_p2 < column_t'({1'b0, width_1}));
      g_expand_valid_p4 <= g_expand_valid_p3;
      expand_g1_valid <= g_expand_valid_p4;
      if (g_expand_valid_p3)
        g_expand_delay <= g_expand_sum;
      if (g_expand_valid_p4)
        expand_g1_sum <= g_expand_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // L STAGE
  // Column x enters in cycle L_OFFSET + x. EXPAND of G_2 comes back from the
  // coarse engine, and G_1 row y waits in a delay line from the G stage.
  // ---------------------------------------------------------------------------

  logic    l_setup_1;
  logic    l_setup_2;
  logic    l_run;
  logic    l_first_row;
  column_t l_column;
  column_t l_column_next;
  logic [PASS_BITS-1:0] l_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_setup_1 <= 1'b0;
      l_setup_2 <= 1'b0;
      l_pass <= '0;
      l_first_row <= 1'b0;
    end else if (advance) begin
      l_setup_1 <= l_fire & ring_work[l_pointer][1];
      l_setup_2 <= l_setup_1;
      if (l_fire)
        l_pass <= ring_pass[l_pointer];
      if (l_setup_1)
        l_first_row <= (l_pass == PASS_BITS'(10));
    end
  end

  localparam int L_LAST = 11;   // columns past W_1 - 1 until the last band push

  always_comb begin
    l_column_next = l_column + column_t'(1);
    if (l_setup_2)
      l_column_next = column_t'(L_FIRST);
  end

  assign l_done = l_run && (l_column == column_t'({1'b0, width_1}) + column_t'(L_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_run <= 1'b0;
      l_column <= '0;
    end else if (advance) begin
      if (l_setup_2) begin
        l_run <= 1'b1;
        l_column <= l_column_next;
      end else if (l_run) begin
        l_column <= l_column_next;
        if (l_done)
          l_run <= 1'b0;
      end
    end
  end

  // G_1 row y delay line
  logic [SAMPLE_BITS-1:0] l_band_delay [GY_DELAY];

  always_ff @(posedge l_clk) begin
    if (advance) begin
      l_band_delay[0] <= g_band_sample;
      for (int i = 1; i < GY_DELAY; i++)
        l_band_delay[i] <= l_band_delay[i-1];
    end
  end

  // EXPAND(G_2) return buffer
  localparam int RETURN_DEPTH = 4;

  logic [16:0] l_return [RETURN_DEPTH];
  logic [1:0]  l_return_write;
  logic [1:0]  l_return_read;
  logic        l_return_pop;
  logic        l_arrive;
  logic [16:0] l_arrive_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_arrive <= 1'b0;
      l_arrive_sum <= '0;
      l_return_write <= '0;
      l_return_read <= '0;
    end else if (advance) begin
      l_arrive <= expand_g2_valid;
      if (expand_g2_valid)
        l_arrive_sum <= expand_g2_sum;
      if (l_arrive)
        l_return_write <= l_return_write + 1'b1;
      if (l_return_pop)
        l_return_read <= l_return_read + 1'b1;
    end
  end

  always_ff @(posedge l_clk) begin
    if (advance && l_arrive)
      l_return[l_return_write] <= l_arrive_sum;
  end

  // Stage columns
  column_t l_column_p1;
  column_t l_column_p2;
  column_t l_column_p3;
  column_t l_column_p4;
  logic    l_run_p1;
  logic    l_run_p2;
  logic    l_run_p3;
  logic    l_run_p4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_column_p1 <= '0;
      l_column_p2 <= '0;
      l_column_p3 <= '0;
      l_column_p4 <= '0;
      l_run_p1 <= 1'b0;
      l_run_p2 <= 1'b0;
      l_run_p3 <= 1'b0;
      l_run_p4 <= 1'b0;
    end else if (advance) begin
      l_column_p1 <= l_column;
      l_column_p2 <= l_column_p1;
      l_column_p3 <= l_column_p2;
      l_column_p4 <= l_column_p3;
      l_run_p1 <= l_run;
      l_run_p2 <= l_run_p1;
      l_run_p3 <= l_run_p2;
      l_run_p4 <= l_run_p3;
    end
  end

  // P0: EXPAND window
  logic [16:0] l_window [3];
  logic [1:0]  l_position [3];
  logic        l_shift;
  column_t     l_newest;

  assign l_newest = (l_column >>> 1) + column_t'(1);
  assign l_shift = l_run && !l_column[0] && (l_column >= column_t'(-2));
  assign l_return_pop = l_shift && (l_newest < column_t'({1'b0, width_2}));

  always_ff @(posedge l_clk) begin
    if (advance && l_run) begin
      if (l_shift) begin
        l_window[0] <= l_return[l_return_read];
        l_window[1] <= l_window[0];
        l_window[2] <= l_window[1];
      end
      if (l_column[0]) begin
        l_position[0] <= 2'(window_position(l_newest, l_column >>> 1, width_2));
        l_position[1] <= 2'(window_position(l_newest, (l_column >>> 1) + column_t'(1), width_2));
        l_position[2] <= '0;
      end else begin
        l_position[0] <= 2'(window_position(l_newest, (l_column >>> 1) - column_t'(1), width_2));
        l_position[1] <= 2'(window_position(l_newest, l_column >>> 1, width_2));
        l_position[2] <= 2'(window_position(l_newest, (l_column >>> 1) + column_t'(1), width_2));
      end
    end
  end

  // P1: EXPAND taps
  logic [16:0] l_tap [3];

  always_ff @(posedge l_clk) begin
    if (advance && l_run_p1) begin
      for (int i = 0; i < 3; i++)
        l_tap[i] <= l_window[l_position[i]];
    end
  end

  // P2: local mean
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]            l_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SAMPLE_BITS-1:0] l_mean;

  assign l_total = l_column_p2[0]
                   ? (20'(l_tap[0]) << 2) + (20'(l_tap[1]) << 2) + 20'd32
                   : 20'(l_tap[0]) + 20'(l_tap[2]) + (20'(l_tap[1]) << 2) + (20'(l_tap[1]) << 1) + 20'd32;

  always_ff @(posedge l_clk) begin
    if (advance && l_run_p2)
      l_mean <= l_total[6 +: SAMPLE_BITS];
  end

  // P3: band sample and energy window
  logic [BAND_BITS-1:0]   l_energy [3];
  logic [SAMPLE_BITS-1:0] l_energy_mean [3];

  always_ff @(posedge l_clk) begin
    if (advance && l_run_p3) begin
      l_energy[0] <= BAND_BITS'({1'b0, l_band_delay[GY_DELAY-1]}) - BAND_BITS'({1'b0, l_mean});
      l_energy[1] <= l_energy[0];
      l_energy[2] <= l_energy[1];
      l_energy_mean[0] <= l_mean;
      l_energy_mean[1] <= l_energy_mean[0];
      l_energy_mean[2] <= l_energy_mean[1];
    end
  end

  // P4: band map input, squares of the energy window
  // Each sample is squared once, out of l_energy[0], and its square follows
  // one advancing cycle behind it, so l_square[i] holds the square of what
  // l_energy[i] held in the cycle before.
  logic                     map_in_valid;
  logic [BAND_BITS-1:0]     map_sample;
  logic [SAMPLE_BITS-1:0]   map_mean;
  logic                     map_out_valid;
  logic [MAPPED_BITS-1:0]   map_out;
  logic [4:0]               map_first;
  logic [4:0]               map_last;
  logic [SQUARE_BITS-1:0]   l_square_newest;
  logic [SQUARE_BITS-1:0]   l_square_older [1:4];
  logic [SQUARE_BITS-1:0]   l_square [5];
  logic [2:0]               map_position [5];

  mce_band_square u_square (
    .clk    (l_clk),
    .enable (advance && l_run_p4),
    .sample (l_energy[0]),
    .square (l_square_newest)
  );

  always_comb begin
    l_square[0] = l_square_newest;
    for (int i = 1; i < 5; i++)
      l_square[i] = l_square_older[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_in_valid <= 1'b0;
      map_first <= '0;
      map_last <= '0;
    end else if (advance) begin
      map_in_valid <= l_run_p4 && (l_column_p4 >= 2)
                      && (l_column_p4 < column_t'({1'b0, width_1}) + column_t'(2));
      map_first <= {map_first[3:0], l_first_row && (l_column_p4 == 2)};
      map_last <= {map_last[3:0], l_column_p4 == column_t'({1'b0, width_1}) + column_t'(1)};
    end
  end

  always_ff @(posedge l_clk) begin
    if (advance && l_run_p4) begin
      map_sample <= l_energy[2];
      map_mean <= l_energy_mean[2];
      for (int i = 1; i < 5; i++)
        l_square_older[i] <= l_square[i-1];
      for (int i = 0; i < 5; i++)
        map_position[i] <= window_position(l_column_p4, l_column_p4 - column_t'(4 - i), width_1);
    end
  end

  // P5: squares of the window, beside stage 1 of the band map
  logic [5*SQUARE_BITS-1:0] map_squares;

  always_ff @(posedge l_clk) begin
    if (advance) begin
      for (int i = 0; i < 5; i++)
        map_squares[i*SQUARE_BITS +: SQUARE_BITS] <= l_square[map_position[i]];
    end
  end

  // CURVE BANK
  logic [SEGMENTS*POINT_BITS-1:0]       bank_curve_point;
  logic [SEGMENTS*VALUE_BITS-1:0]       bank_curve_value;
  logic [SEGMENTS*SLOPE_BITS-1:0]       bank_curve_slope;
  logic [NOISE_ENTRIES*NOISE_BITS-1:0]  bank_noise_table;
  logic [2:0]                           bank_noise_shift;

  mce_curve_bank #(
    .SEGMENTS       (SEGMENTS),
    .FIRST_BAND     (1),
    .BANDS          (1),
    .ANSWERS_CURVES (1'b1),
    .ANSWERS_NOISE  (1'b0)
  ) u_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .config_bus    (config_bus),
    .config_answer (config_answer),
    .curve_point   (bank_curve_point),
    .curve_value   (bank_curve_value),
    .curve_slope   (bank_curve_slope),
    .noise_table   (bank_noise_table),
    .noise_shift   (bank_noise_shift)
  );

  mce_band_map #(
    .SEGMENTS (SEGMENTS),
    .BANDS    (1)
  ) u_band_map (
    .clk         (l_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (map_in_valid),
    .band_select (1'b0),
    .sample      (map_sample),
    .mean        (map_mean),
    .squares     (map_squares),
    .curve_point (bank_curve_point),
    .curve_value (bank_curve_value),
    .curve_slope (bank_curve_slope),
    .noise_table (bank_noise_table),
    .noise_shift (bank_noise_shift),
    .out_valid   (map_out_valid),
    .mapped      (map_out)
  );

  // Band 1 push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band1_valid <= 1'b0;
      band1_sample <= '0;
      band1_first <= 1'b0;
      band1_last <= 1'b0;
    end else if (advance) begin
      band1_valid <= map_out_valid;
      band1_sample <= map_out;
      band1_first <= map_out_valid & map_first[4];
      band1_last <= map_out_valid & map_last[4];
    end
  end

  // ---------------------------------------------------------------------------
  // R STAGE
  // Column x enters in cycle R_OFFSET + x. Band 1 is taken one column ahead,
  // R_1 is formed three cycles later, and the EXPAND sum for the collapse
  // leaves at OFFSET_EXPAND_R1 + x.
  // ---------------------------------------------------------------------------

  logic [PASS_BITS-1:0] r_pass;
  logic    r_setup_1;
  logic    r_setup_2;
  logic    r_run;
  column_t r_column;
  column_t r_column_next;
  row_t    r_made_row;
  logic    r_made;
  logic    r_expand;
  logic    r_expand_even;
  row_t    r_expand_row;
  logic [2:0] r_expand_source [3];
  logic    r_setup_3;
  logic    r_setup_4;
  logic    r_setup_5;
  row_t    r_tap_row [3];
  row_t    r_pass_wide;
  row_t    r_pass_row;

  assign r_pass_wide = row_t'({2'b00, r_pass});
  assign r_pass_row = (r_pass_wide >>> 1) - row_t'(125);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_pass <= '0;
      r_setup_1 <= 1'b0;
      r_setup_2 <= 1'b0;
      r_made_row <= '0;
      r_made <= 1'b0;
      r_expand <= 1'b0;
      r_expand_even <= 1'b0;
      r_expand_row <= '0;
      r_setup_3 <= 1'b0;
      r_setup_4 <= 1'b0;
      r_setup_5 <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        r_expand_source[i] <= '0;
        r_tap_row[i] <= '0;
      end
    end else if (advance) begin
      r_setup_1 <= r_fire & ring_work[r_pointer][2];
      r_setup_2 <= r_setup_1;
      r_setup_3 <= r_setup_2;
      r_setup_4 <= r_setup_3;
      r_setup_5 <= r_setup_4;
      if (r_fire)
        r_pass <= ring_pass[r_pointer];

      if (r_setup_1) begin
        r_made_row <= r_pass_row;
        r_made <= !r_pass[0] && (r_pass_row >= 0) && (r_pass_row < row_t'({1'b0, height_1}));
        r_expand <= (r_pass_wide >= 252) && (r_pass_wide - row_t'(252) < row_t'({1'b0, height_0}));
        r_expand_even <= !r_pass[0];
        r_expand_row <= (r_pass_wide - row_t'(252)) >>> 1;
      end

      if (r_setup_2) begin
        if (r_expand_even) begin
          r_tap_row[0] <= r_expand_row - row_t'(1);
          r_tap_row[1] <= r_expand_row;
          r_tap_row[2] <= r_expand_row + row_t'(1);
        end else begin
          r_tap_row[0] <= r_expand_row;
          r_tap_row[1] <= r_expand_row + row_t'(1);
          r_tap_row[2] <= r_expand_row + row_t'(1);
        end
      end
      if (r_setup_3) begin
        for (int i = 0; i < 3; i++)
          r_tap_row[i] <= fold_top(r_tap_row[i]);
      end
      if (r_setup_4) begin
        for (int i = 0; i < 3; i++)
          r_tap_row[i] <= fold_bottom(r_tap_row[i], height_1);
      end
      if (r_setup_5) begin
        for (int i = 0; i < 3; i++)
          r_expand_source[i] <= tap_source(r_tap_row[i], height_1, r_made, r_made_row, 2);
      end
    end
  end

  localparam int R_LAST = 7;

  always_comb begin
    r_column_next = r_column + column_t'(1);
    if (r_setup_2)
      r_column_next = column_t'(R_FIRST);
  end

  assign r_done = r_run && (r_column == column_t'({1'b0, width_1}) + column_t'(R_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_run <= 1'b0;
      r_column <= '0;
    end else if (advance) begin
      if (r_setup_2) begin
        r_run <= 1'b1;
        r_column <= r_column_next;
      end else if (r_run) begin
        r_column <= r_column_next;
        if (r_done)
          r_run <= 1'b0;
      end
    end
  end

  column_t r_column_p1;
  column_t r_column_p2;
  column_t r_column_p3;
  column_t r_column_p4;
  column_t r_column_p5;
  column_t r_column_p6;
  logic    r_run_p1;
  logic    r_run_p2;
  logic    r_run_p3;
  logic    r_run_p4;
  logic    r_run_p5;
  logic    r_run_p6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_column_p1 <= '0;
      r_column_p2 <= '0;
      r_column_p3 <= '0;
      r_column_p4 <= '0;
      r_column_p5 <= '0;
      r_column_p6 <= '0;
      r_run_p1 <= 1'b0;
      r_run_p2 <= 1'b0;
      r_run_p3 <= 1'b0;
      r_run_p4 <= 1'b0;
      r_run_p5 <= 1'b0;
      r_run_p6 <= 1'b0;
    end else if (advance) begin
      r_column_p1 <= r_column;
      r_column_p2 <= r_column_p1;
      r_column_p3 <= r_column_p2;
      r_column_p4 <= r_column_p3;
      r_column_p5 <= r_column_p4;
      r_column_p6 <= r_column_p5;
      r_run_p1 <= r_run;
      r_run_p2 <= r_run_p1;
      r_run_p3 <= r_run_p2;
      r_run_p4 <= r_run_p3;
      r_run_p5 <= r_run_p4;
      r_run_p6 <= r_run_p5;
    end
  end

  // Band 1 take
  logic                   take_column;
  logic [MAPPED_BITS-1:0] r_band [3];

  assign take_column = r_run && r_made && (r_column >= column_t'(-1))
                       && (r_column < column_t'({1'b0, width_1}) - column_t'(1));

  // The notice rises with the second setup cycle, six advancing cycles
  // before the first take, which covers the advance decision's lead.
  logic take_notice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band1_take <= 1'b0;
      take_notice <= 1'b0;
    end else if (advance) begin
      band1_take <= take_column;
      take_notice <= (r_setup_2 && r_made)
                     || (r_run && r_made && (r_column < column_t'({1'b0, width_1}) - column_t'(2)));
    end
  end

  assign take_soon = take_notice | band1_take;

  always_ff @(posedge r_clk) begin
    if (advance) begin
      if (band1_take)
        r_band[0] <= band1_return;
      r_band[1] <= r_band[0];
      r_band[2] <= r_band[1];
    end
  end

  // EXPAND(R_2) return buffer
  logic [18:0] r_return [RETURN_DEPTH];
  logic [1:0]  r_return_write;
  logic [1:0]  r_return_read;
  logic        r_return_pop;
  logic        r_arrive;
  logic [18:0] r_arrive_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_arrive <= 1'b0;
      r_arrive_sum <= '0;
      r_return_write <= '0;
      r_return_read <= '0;
    end else if (advance) begin
      r_arrive <= expand_r2_valid;
      if (expand_r2_valid)
        r_arrive_sum <= expand_r2_sum;
      if (r_arrive)
        r_return_write <= r_return_write + 1'b1;
      if (r_return_pop)
        r_return_read <= r_return_read + 1'b1;
    end
  end

  always_ff @(posedge r_clk) begin
    if (advance && r_arrive)
      r_return[r_return_write] <= r_arrive_sum;
  end

  // P0: EXPAND window
  logic [18:0] r_window [3];
  logic [1:0]  r_position [3];
  logic        r_shift;
  column_t     r_newest;

  assign r_newest = (r_column >>> 1) + column_t'(1);
  assign r_shift = r_run && r_made && !r_column[0] && (r_column >= column_t'(-2));
  assign r_return_pop = r_shift && (r_newest < column_t'({1'b0, width_2}));

  always_ff @(posedge r_clk) begin
    if (advance && r_run) begin
      if (r_shift) begin
        r_window[0] <= r_return[r_return_read];
        r_window[1] <= r_window[0];
        r_window[2] <= r_window[1];
      end
      if (r_column[0]) begin
        r_position[0] <= 2'(window_position(r_newest, r_column >>> 1, width_2));
        r_position[1] <= 2'(window_position(r_newest, (r_column >>> 1) + column_t'(1), width_2));
        r_position[2] <= '0;
      end else begin
        r_position[0] <= 2'(window_position(r_newest, (r_column >>> 1) - column_t'(1), width_2));
        r_position[1] <= 2'(window_position(r_newest, r_column >>> 1, width_2));
        r_position[2] <= 2'(window_position(r_newest, (r_column >>> 1) + column_t'(1), width_2));
      end
    end
  end

  // P1: EXPAND taps, the outer pair added here to shorten P2
  logic [20:0] r_outer;
  logic [18:0] r_centre;

  always_ff @(posedge r_clk) begin
    if (advance && r_run_p1) begin
      if (r_column_p1[0])
        r_outer <= {r_window[r_position[0]], 2'b00};
      else
        r_outer <= 21'(r_window[r_position[0]]) + 21'(r_window[r_position[2]]);
      r_centre <= r_window[r_position[1]];
    end
  end

  // P2: expanded R_2
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]           r_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RECON_BITS-1:0] r_expanded;

  assign r_total = 22'(r_outer) + (22'(r_centre) << 2) + (r_column_p2[0] ? 22'd0 : 22'(r_centre) << 1) + 22'd32;

  always_ff @(posedge r_clk) begin
    if (advance && r_run_p2)
      r_expanded <= r_total[6 +: RECON_BITS];
  end

  // P3: R_1
  logic signed [17:0]    r_sum;
  logic [RECON_BITS-1:0] r_value;
  logic [RECON_BITS-1:0] r_value_even;

  assign r_sum = (18'(signed'(r_band[2])) <<< 2) + 18'(signed'({1'b0, r_expanded}));

  always_ff @(posedge r_clk) begin
    if (advance && r_run_p3) begin
      if (r_sum[17])
        r_value <= '0;
      else if (r_sum[16])
        r_value <= '1;
      else
        r_value <= r_sum[RECON_BITS-1:0];
    end
  end

  // P4: stored R_1 rows
  logic [31:0]           r_pending;
  logic [RECON_BITS-1:0] r_stored [2];
  logic [RECON_BITS-1:0] r_stored_odd [2];
  logic [RECON_BITS-1:0] r_new;

  always_ff @(posedge r_clk) begin
    if (advance && r_run_p4) begin
      r_new <= r_value;
      if (!r_column_p4[0])
        r_value_even <= r_value;
      if (r_column_p4[0]) begin
        r_pending <= ram_rd_data[2];
        r_stored[0] <= r_stored_odd[0];
        r_stored[1] <= r_stored_odd[1];
      end else begin
        r_stored[0] <= r_pending[15:0];
        r_stored[1] <= ram_rd_data[2][15:0];
        r_stored_odd[0] <= r_pending[31:16];
        r_stored_odd[1] <= ram_rd_data[2][31:16];
      end
    end
  end

  logic r_write;

  assign r_write = r_made && r_run_p4 && (r_column_p4 >= 0)
                   && (r_column_p4 < column_t'({1'b0, width_1}))
                   && (r_column_p4[0] || (r_column_p4 == column_t'({1'b0, width_1}) - column_t'(1)));

  // P5: EXPAND taps of R_1
  logic [RECON_BITS-1:0] r_expand_tap [3];

  always_ff @(posedge r_clk) begin
    if (advance && r_run_p5) begin
      for (int i = 0; i < 3; i++)
        r_expand_tap[i] <= r_expand_source[i][2] ? r_new : r_stored[r_expand_source[i][0]];
    end
  end

  // P6: sums for the collapse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_r1_valid <= 1'b0;
      expand_r1_sum <= '0;
    end else if (advance) begin
      expand_r1_valid <= r_expand && r_run_p6 && (r_column_p6 >= 0)
                         && (r_column_p6 < column_t'({1'b0, width_1}));
      if (r_run_p6) begin
        if (r_expand_even)
          expand_r1_sum <= 19'(r_expand_tap[0]) + 19'(r_expand_tap[2])
                           + (19'(r_expand_tap[1]) << 2) + (19'(r_expand_tap[1]) << 1);
        else
          expand_r1_sum <= (19'(r_expand_tap[0]) << 2) + (19'(r_expand_tap[1]) << 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MEMORY PORTS
  // Requests are registered so that the macro pins are driven from flops.
  // ---------------------------------------------------------------------------

  logic [8:0] g_write_address;
  logic [8:0] r_write_address;
  logic [8:0] r_read_address;
  logic       r_read_enable;

  always_comb begin
    column_t next_read;
    logic [ROW_BITS-2:0] word;
    next_read = r_column_p1;
    word = next_read[0] ? 12'((next_read + column_t'(1)) >>> 1) : 12'(next_read >>> 1);
    r_read_enable = r_run_p1 && r_expand && (next_read >= column_t'(-1)) && (word < words_1);
    r_read_address = {!next_read[0], word[7:0]};
  end

  assign g_write_address = {g_made_row[1], g_column_p1[8:1]};
  assign r_write_address = {r_made_row[0], r_column_p4[8:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        ram_rd_en[i] <= 1'b0;
        ram_rd_addr[i] <= '0;
      end
    end else if (advance) begin
      ram_rd_en[0] <= g_read_enable;
      ram_rd_en[1] <= g_read_enable;
      ram_rd_addr[0] <= {g_read_even, g_read_word[7:0]};
      ram_rd_addr[1] <= {g_read_even, g_read_word[7:0]};
      ram_rd_en[2] <= r_read_enable;
      ram_rd_addr[2] <= r_read_address;
    end
  end

  // Writes go straight from the stage registers, a column pair behind the
  // read of the same word.
  assign ram_wr_en[0] = g_write && !g_made_row[0];
  assign ram_wr_en[1] = g_write && g_made_row[0];
  assign ram_wr_addr[0] = g_write_address;
  assign ram_wr_addr[1] = g_write_address;
  assign ram_wr_data[0] = g_column_p1[0] ? {2'b00, g_new, 2'b00, g_new_even} : {18'd0, g_new};
  assign ram_wr_data[1] = ram_wr_data[0];
  assign ram_wr_en[2] = r_write;
  assign ram_wr_addr[2] = r_write_address;
  assign ram_wr_data[2] = r_column_p4[0] ? {r_value, r_value_even} : {16'd0, r_value};

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      if (start_pending && !(pass_start && frame_first_pass)) begin
        ring_room_g: assert (3'(ring_head + 1'b1) != g_pointer);
        ring_room_l: assert (3'(ring_head + 1'b1) != l_pointer);
        ring_room_r: assert (3'(ring_head + 1'b1) != r_pointer);
      end
      if (g_done && !(start_pending && start_work[0]))
        g_count_open: assert (g_count != '0);
      if (l_done && !(start_pending && start_work[1]))
        l_count_open: assert (l_count != '0);
      if (r_done && !(start_pending && start_work[2]))
        r_count_open: assert (r_count != '0);
      if (start_pending && start_work[0] && !g_done)
        g_count_room: assert (g_count != '1);
      if (start_pending && start_work[1] && !l_done)
        l_count_room: assert (l_count != '1);
      if (start_pending && start_work[2] && !r_done)
        r_count_room: assert (r_count != '1);
      if (g_setup_1)
        g_one_pass: assert (!g_run);
      if (l_setup_1)
        l_one_pass: assert (!l_run);
      if (r_setup_1)
        r_one_pass: assert (!r_run);
      // The runs outlast their last useful column, so only those are checked.
      if (g_run || (g_run_p3 && (g_column_p3 <= column_t'({1'b0, width_1}) + column_t'(1))))
        g_gate_open: assert (g_open);
      if (l_run || map_out_valid || (l_run_p4 && (l_column_p4 <= column_t'({1'b0, width_1}) + column_t'(1))))
        l_gate_open: assert (l_open);
      if (r_run || (r_run_p6 && (r_column_p6 < column_t'({1'b0, width_1}))))
        r_gate_open: assert (r_open);
    end
  end

endmodule
