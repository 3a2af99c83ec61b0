// Coarse engine for pyramid levels 2 to 6 on a cyclic slot schedule.
module mce_coarse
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

  // LEVEL 1
  input  logic                                 g2_valid,
  input  logic [SAMPLE_BITS-1:0]               g2_sample,
  output logic                                 expand_g2_valid,
  output logic [16:0]                          expand_g2_sum,
  output logic                                 expand_r2_valid,
  output logic [18:0]                          expand_r2_sum,

  // BANDS 2 TO 4
  output logic [4:2]                           band_valid,
  output logic [3*MAPPED_BITS-1:0]             band_samples,
  output logic [4:2]                           band_first,
  output logic [4:2]                           band_last,
  output logic [4:2]                           take_request,
  input  logic [4:2]                           return_valid,
  input  logic [MAPPED_BITS-1:0]               return_sample,
  output logic [4:2]                           take_soon,

  // CONFIGURATION OF BANDS 2 TO 5
  input  config_bus_t                          config_bus,
  output logic [CONFIG_DATA_BITS-1:0]          config_answer
);

  localparam int COL_BITS = 12;
  localparam int ROW_BITS = 13;
  localparam int SIZE_BITS = ROW_BITS - 1;
  localparam int SETUP = 4;      // cycles from a stage firing to its first possible slot
  localparam int TAKE_LEAD = ADVANCE_STAGES + TAKE_STAGES - 2;

  typedef logic signed [COL_BITS-1:0] column_t;
  typedef logic signed [ROW_BITS-1:0] row_t;
  typedef logic [SIZE_BITS-1:0]       size_t;

  // STAGE OFFSETS
  // First cycle in which a level may begin a stage, counted from the pass
  // start. A stage begins in the first slot of its level at or after it.
  // These offsets set the arrival of the R_2 sums at level 1.
  function automatic int g_offset(input int k);
    case (k)
      2:       return 14;
      3:       return 21;
      4:       return 31;
      5:       return 51;
      default: return 75;
    endcase
  endfunction

  function automatic int l_offset(input int k);
    case (k)
      2:       return 32;
      3:       return 49;
      4:       return 87;
      default: return 131;
    endcase
  endfunction

  function automatic int r_offset(input int k);
    case (k)
      2:       return 276;
      3:       return 257;
      4:       return 223;
      default: return 163;
    endcase
  endfunction

  localparam int G_FIRST = -1;
  localparam int L_FIRST = -2;
  localparam int R_FIRST = -3;
  localparam int G_TAIL = 4;     // columns after W_k + 1 that drain the G pipeline
  localparam int L_TAIL = 5;     // columns after W_k + 1 that drain the band map
  localparam int R_TAIL = 4;     // columns after W_k - 1 that drain the R pipeline

  // Queue depths, from the worst slot phase of the schedule
  function automatic int gy_depth(input int k);     // G_k row y, G stage to L stage
    case (k)
      2:       return 11;
      5:       return 7;
      default: return 9;
    endcase
  endfunction

  localparam int LU_DEPTH = 2;                       // EXPAND sums of G_k+1
  function automatic int ru_depth(input int k);     // EXPAND sums of R_k+1
    return (k == 5) ? 4 : 2;
  endfunction

  localparam int TAKE_DEPTH = 4;                     // returned band samples

  // ROW EXTENSION
  // Rows are handled as distances back from a reference row, the newest row
  // of the pass. Near the top of the frame the mirror is worked out exactly
  // on four-bit rows, and near the bottom the distance folds about the last
  // row, so no full-width arithmetic is spent per tap.
  function automatic logic [3:0] mirror_small(input logic signed [4:0] index, input logic [3:0] size);
    logic signed [5:0] folded;
    logic signed [5:0] limit;
    limit = 6'(size) - 6'sd1;
    folded = (index < 0) ? -6'(index) : 6'(index);
    if (folded > limit)
      folded = (limit <<< 1) - folded;
    if (folded < 0)
      folded = -folded;
    if (size <= 4'd1)
      folded = '0;
    return folded[3:0];
  endfunction

  function automatic logic [2:0] row_distance(input logic [2:0] distance, input logic near_top,
                                              input logic [3:0] reference_low, input logic [3:0] size_low,
                                              input logic [2:0] beyond);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] folded;
    /* verilator lint_on UNUSEDSIGNAL */
    if (near_top) begin
      folded = reference_low - mirror_small(5'(reference_low) - 5'(distance), size_low);
      return folded[2:0];
    end else if (distance < beyond) begin
      return (beyond << 1) - distance;
    end else begin
      return distance;
    end
  endfunction

  // Level that owns slot s: 2 + ctz(s), and none for slot 0.
  function automatic logic [2:0] slot_level(input logic [4:0] slot);
    if (slot[0])
      return 3'd2;
    else if (slot[1])
      return 3'd3;
    else if (slot[2])
      return 3'd4;
    else if (slot[3])
      return 3'd5;
    else if (slot[4])
      return 3'd6;
    else
      return 3'd0;
  endfunction

  // First word of a level's region in a macro, and the words of one row slot.
  function automatic logic [8:0] region_base(input logic [2:0] level);
    case (level)
      3'd3:    return 9'd256;
      3'd4:    return 9'd384;
      3'd5:    return 9'd448;
      3'd6:    return 9'd480;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] slot_words(input logic [2:0] level);
    case (level)
      3'd3:    return 9'd64;
      3'd4:    return 9'd32;
      3'd5:    return 9'd16;
      3'd6:    return 9'd8;
      default: return 9'd128;
    endcase
  endfunction

  // ADVANCE AND SLOTS
  logic       advance;
  logic [4:0] slot;
  logic [2:0] level_next;    // level of the next cycle

  // level_next is kept as a flop a slot ahead, since it selects every
  // token and stage step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      slot <= '0;
      level_next <= 3'd2;
    end else begin
      advance <= advance_next;
      if (advance) begin
        slot <= slot + 1'b1;
        level_next <= slot_level(slot + 5'd2);
      end
    end
  end

  // LOCAL ADVANCE COPIES
  // The G, L and R pipelines, the band mapping with its band pushes, and
  // each level's storage take the decision from flops of their own, which
  // register advance_next as advance does and so always equal it. The
  // stage control above keeps advance. With one flop for the whole engine,
  // 58 of the 79 setup misses at sign-off of run H4 started at
  // u_coarse/advance: it drove loads from x = 1,839 to 4,603 um, and the
  // worst path crossed the strip three times in wire buffers. keep stops
  // synthesis from merging the copies, as in mce_line_ram.
  logic       advance_g;
  logic       advance_l;
  logic       advance_map;
  logic       advance_r;
  logic [6:2] advance_level;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_g <= 1'b0;
    else
      advance_g <= advance_next;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_l <= 1'b0;
    else
      advance_l <= advance_next;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_map <= 1'b0;
    else
      advance_map <= advance_next;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance_r <= 1'b0;
    else
      advance_r <= advance_next;
  end

  for (genvar k = 2; k <= 6; k++) begin : g_advance_level
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        advance_level[k] <= 1'b0;
      else
        advance_level[k] <= advance_next;
    end
  end

  // FRAME GEOMETRY
  size_t width [1:6];
  size_t height [1:6];
  size_t words [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        width[k] <= '0;
        height[k] <= '0;
      end
      for (int k = 2; k <= 6; k++)
        words[k] <= '0;
    end else if (advance) begin
      for (int k = 1; k <= 6; k++) begin
        width[k] <= size_t'((frame_width + 11'((1 << k) - 1)) >> k);
        // Rows beyond an unknown height are never reached before it is known.
        height[k] <= height_known ? size_t'((frame_height + 11'((1 << k) - 1)) >> k) : size_t'(2048 >> k);
      end
      for (int k = 2; k <= 6; k++)
        words[k] <= size_t'((frame_width + 11'((1 << (k + 1)) - 1)) >> (k + 1));
    end
  end

  // PASS HISTORY
  // Bit i is set in cycle i of every open pass. Passes start at least 48
  // cycles apart, so a stage fires for one pass at a time and counts the
  // passes itself from the start of the frame.
  localparam int HISTORY = r_offset(2) - SETUP + 1;

  logic [HISTORY-1:1]   history;
  logic                 start_pending;
  logic [PASS_BITS-1:0] start_pass;
  logic [12:0]          start_work;
  logic                 start_counted;
  logic [12:0]          start_work_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      start_pending <= 1'b0;
      start_pass <= '0;
      start_counted <= 1'b0;
      start_work_held <= '0;
    end else if (advance) begin
      history <= {history[HISTORY-2:1], pass_start};
      start_pending <= pass_start;
      if (pass_start)
        start_pass <= pass_index;
      start_counted <= start_pending;
      start_work_held <= start_work;
    end
  end

  // Work of every stage in a pass: G stages of levels 2 to 6 in [4:0], L
  // stages of levels 2 to 5 in [8:5], R stages of levels 2 to 5 in [12:9].
  // The stages evaluate the same function when they fire.
  function automatic logic [2:0] stage_work(input logic [PASS_BITS-1:0] pass, input int k,
                                            input size_t rows, input size_t rows_above,
                                            input size_t rows_below);
    row_t u;
    row_t g_row;
    row_t below_row;
    row_t r_row;
    row_t r_below_row;
    logic aligned;
    logic made;
    logic band;
    u = row_t'({2'b00, pass}) + row_t'(2);
    aligned = (u & row_t'((1 << (k - 1)) - 1)) == 0;
    made = ((u & row_t'((1 << k) - 1)) == 0) && ((u >>> k) >= 2);
    g_row = (u >>> k) - row_t'(2);
    below_row = (u >>> (k - 1)) - row_t'(6);
    band = (k < 6) && made && (g_row >= 4) && (g_row - row_t'(4) < row_t'({1'b0, rows}));
    r_row = (u >>> k) - row_t'(1 << (8 - k)) + row_t'(2);
    r_below_row = (u >>> (k - 1)) - row_t'(1 << (9 - k)) + row_t'(2);
    stage_work[0] = (made && (g_row < row_t'({1'b0, rows}))) || band
                    || ((k < 6) && made && !g_row[0] && (g_row >= 2)
                        && (((g_row - row_t'(2)) >>> 1) < row_t'({1'b0, rows_above})))
                    || (aligned && (below_row >= 0) && (below_row < row_t'({1'b0, rows_below})));
    stage_work[1] = band;
    stage_work[2] = (k < 6) && ((made && (r_row >= 0) && (r_row < row_t'({1'b0, rows})))
                                || (aligned && (r_below_row >= 0) && (r_below_row < row_t'({1'b0, rows_below}))));
  endfunction

  always_comb begin
    start_work = '0;
    for (int k = 2; k <= 6; k++) begin
      logic [2:0] work;
      work = stage_work(start_pass, k, height[k], height[k < 6 ? k + 1 : 6], height[k-1]);
      start_work[k-2] = work[0];
      if (k < 6) begin
        start_work[k+3] = work[1];
        start_work[k+7] = work[2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PIPELINE TOKENS
  // A token names the level and column that a pipeline stage works on, with
  // the column flags worked out once in the cycle before the slot.
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [2:0] level;
    column_t    column;
    logic       real_column;    // 0 <= column < W_k
    logic       last;           // column == W_k - 1
    logic       mirror_1;       // column == W_k, mirrored from W_k - 2
    logic       mirror_2;       // column == W_k + 1, mirrored from W_k - 3
    logic       edge_0;         // first output of a window
    logic       edge_1;         // second output of a window
    logic       output_column;  // the column finishes a window output
    logic       shift;          // EXPAND window moves
    logic       sum_real;       // the EXPAND sum entering is a real one
    logic       sum_mirror;     // the EXPAND sum entering is the mirror at N
  } token_t;

  // G, L and R tokens for the level of the next slot
  token_t g_next;
  token_t l_next;
  token_t r_next;

  // Per-level stage state, filled in by the level blocks below
  logic    g_go [2:6];
  column_t g_column_now [2:6];
  logic    l_go [2:5];
  column_t l_column_now [2:5];
  logic    r_go [2:5];
  logic    take_early [2:4];
  logic    take_ahead [2:4];
  column_t r_column_now [2:5];

  function automatic token_t make_token(input logic go, input logic [2:0] level, input column_t column,
                                        input size_t size, input size_t below);
    token_t token;
    column_t beyond;
    column_t newest;
    beyond = column - column_t'({1'b0, size});
    newest = (column >>> 1) + column_t'(1) - column_t'({1'b0, below});
    token.valid = go;
    token.level = level;
    token.column = column;
    token.real_column = (column >= 0) && (beyond < 0);
    token.last = beyond == column_t'(-1);
    token.mirror_1 = beyond == column_t'(0);
    token.mirror_2 = beyond == column_t'(1);
    token.edge_0 = column == column_t'(2);
    token.edge_1 = column == column_t'(3);
    token.output_column = (column >= 2) && (beyond <= column_t'(1));
    token.shift = !column[0] && (column >= column_t'(-2));
    token.sum_real = newest < 0;
    token.sum_mirror = newest == column_t'(0);
    return token;
  endfunction

  always_comb begin
    g_next = '0;
    l_next = '0;
    r_next = '0;
    for (int k = 2; k <= 6; k++) begin
      if (level_next == 3'(k))
        g_next = make_token(g_go[k], 3'(k), g_column_now[k], width[k], width[k]);
    end
    for (int k = 2; k <= 5; k++) begin
      if (level_next == 3'(k)) begin
        l_next = make_token(l_go[k], 3'(k), l_column_now[k], width[k], width[k+1]);
        r_next = make_token(r_go[k], 3'(k), r_column_now[k], width[k], width[k+1]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE CONTROL
  // Each stage of each level fires from the ring at its offset, works out the
  // rows of its pass, and then runs one column in every slot of its level.
  // ---------------------------------------------------------------------------

  logic       g_done [2:6];
  logic       g_made [2:6];             // a real row of G_k is written
  logic [1:0] g_made_slot [2:6];
  logic       g_reduce [2:6];
  logic       g_band [2:6];             // G_k row j - 4 goes to the L stage
  logic       g_expand [2:6];
  logic       g_expand_even [2:6];
  logic [2:0] g_reduce_source [2:6][5];
  logic [2:0] g_expand_source [2:6][3];
  logic       l_done [2:5];
  logic       l_first_row [2:5];
  logic       r_done [2:5];
  logic       r_made [2:5];
  logic       r_made_slot [2:5];
  logic       r_expand [2:5];
  logic       r_expand_even [2:5];
  logic [2:0] r_expand_source [2:5][3];

  // Source of a vertical tap: the row made in this pass, or a stored slot.
  function automatic logic [2:0] tap_source(input logic [2:0] distance, input logic made,
                                            input logic [1:0] reference_low, input logic four_slots);
    logic [1:0] slot_index;
    slot_index = reference_low - distance[1:0];
    if (made && (distance == 3'd0))
      return 3'b100;
    else if (four_slots)
      return {1'b0, slot_index};
    else
      return {2'b00, slot_index[0]};
  endfunction

  for (genvar k = 2; k <= 6; k++) begin : g_level

    // G STAGE
    logic                 g_fire;
    logic [PASS_BITS-1:0] g_upcoming;     // pass of the next firing
    logic                 g_upcoming_work;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]           g_upcoming_all;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                 g_setup_1;
    logic                 g_setup_2;
    logic                 g_armed;
    logic                 g_running;
    column_t              g_column;
    column_t              g_last;
    logic [PASS_BITS-1:0] g_pass;
    row_t                 g_pass_u;       // pass index plus 2
    row_t                 g_pass_row;     // row of G_k made in the pass
    row_t                 g_pass_below;   // row of L_k-1 served in the pass
    logic                 g_pass_made;
    logic [3:0]           g_row;          // low bits of the made row
    logic [3:0]           g_expand_row;   // low bits of the newest EXPAND row
    logic                 g_row_top;
    logic                 g_expand_top;
    logic [2:0]           g_row_beyond;
    logic [2:0]           g_expand_beyond;
    logic [3:0]           g_size_low;

    assign g_fire = history[g_offset(k) - SETUP];
    assign g_upcoming_all = stage_work(g_upcoming, k, height[k], height[k < 6 ? k + 1 : 6], height[k-1]);
    assign g_last = column_t'({1'b0, width[k]}) + column_t'(k < 6 ? 1 + G_TAIL : G_TAIL);
    assign g_go[k] = g_running || g_armed;
    assign g_column_now[k] = g_running ? g_column : column_t'(G_FIRST);
    assign g_done[k] = advance && (level_next == 3'(k)) && g_running && (g_column == g_last);

    assign g_pass_u = row_t'({2'b00, g_pass}) + row_t'(2);
    assign g_pass_made = ((g_pass_u & row_t'((1 << k) - 1)) == 0) && ((g_pass_u >>> k) >= 2);
    assign g_pass_row = (g_pass_u >>> k) - row_t'(2);
    assign g_pass_below = (g_pass_u >>> (k - 1)) - row_t'(6);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        g_upcoming <= '0;
        g_upcoming_work <= 1'b0;
        g_setup_1 <= 1'b0;
        g_setup_2 <= 1'b0;
        g_pass <= '0;
        g_armed <= 1'b0;
        g_running <= 1'b0;
        g_column <= '0;
        g_made[k] <= 1'b0;
        g_made_slot[k] <= '0;
        g_reduce[k] <= 1'b0;
        g_band[k] <= 1'b0;
        g_expand[k] <= 1'b0;
        g_expand_even[k] <= 1'b0;
        g_row <= '0;
        g_expand_row <= '0;
        g_row_top <= 1'b0;
        g_expand_top <= 1'b0;
        g_row_beyond <= '0;
        g_expand_beyond <= '0;
        g_size_low <= '0;
        for (int i = 0; i < 5; i++)
          g_reduce_source[k][i] <= '0;
        for (int i = 0; i < 3; i++)
          g_expand_source[k][i] <= '0;
      end else if (advance) begin
        if (pass_start && frame_first_pass)
          g_upcoming <= '0;
        else if (g_fire)
          g_upcoming <= g_upcoming + 1'b1;
        g_upcoming_work <= g_upcoming_all[0];
        g_setup_1 <= g_fire && g_upcoming_work;
        g_setup_2 <= g_setup_1;
        if (g_fire)
          g_pass <= g_upcoming;

        // Rows of the pass
        if (g_setup_1) begin
          g_row <= g_pass_row[3:0];
          g_made[k] <= g_pass_made && (g_pass_row < row_t'({1'b0, height[k]}));
          g_made_slot[k] <= (k < 6) ? g_pass_row[1:0] : {1'b0, g_pass_row[0]};
          g_reduce[k] <= (k < 6) && g_pass_made && !g_pass_row[0] && (g_pass_row >= 2)
                         && (((g_pass_row - row_t'(2)) >>> 1) < row_t'({1'b0, height[k < 6 ? k + 1 : 6]}));
          g_band[k] <= (k < 6) && g_pass_made && (g_pass_row >= 4)
                       && (g_pass_row - row_t'(4) < row_t'({1'b0, height[k]}));
          g_expand[k] <= ((g_pass_u & row_t'((1 << (k - 1)) - 1)) == 0) && (g_pass_below >= 0)
                         && (g_pass_below < row_t'({1'b0, height[k-1]}));
          g_expand_even[k] <= !g_pass_below[0];
          g_expand_row <= 4'((g_pass_below >>> 1) + row_t'(1));
          g_row_top <= g_pass_row < 8;
          g_expand_top <= ((g_pass_below >>> 1) + row_t'(1)) < 8;
          g_row_beyond <= 3'(row_beyond(g_pass_row, height[k]));
          g_expand_beyond <= 3'(row_beyond((g_pass_below >>> 1) + row_t'(1), height[k]));
          g_size_low <= (height[k] > 15) ? 4'd15 : height[k][3:0];
        end

        // Tap sources
        if (g_setup_2) begin
          for (int i = 0; i < 5; i++)
            g_reduce_source[k][i] <= tap_source(row_distance(3'(4 - i), g_row_top, g_row, g_size_low, g_row_beyond),
                                                g_made[k], g_row[1:0], k < 6);
          for (int i = 0; i < 3; i++)
            g_expand_source[k][i] <= tap_source(
              row_distance(3'(g_expand_even[k] ? 2 - i : 1 - i), g_expand_top, g_expand_row, g_size_low,
                           g_expand_beyond),
              g_made[k] && g_expand_even[k], g_expand_row[1:0], k < 6);
          g_armed <= 1'b1;
        end

        if (level_next == 3'(k)) begin
          if (g_running) begin
            g_column <= g_column + column_t'(1);
            if (g_column == g_last)
              g_running <= 1'b0;
          end else if (g_armed) begin
            g_armed <= 1'b0;
            g_running <= 1'b1;
            g_column <= column_t'(G_FIRST + 1);
          end
        end
      end
    end

    // L AND R STAGES
    if (k < 6) begin : g_upper
      logic                 l_fire;
      logic [PASS_BITS-1:0] l_upcoming;
      logic                 l_upcoming_work;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2:0]           l_upcoming_all;
      /* verilator lint_on UNUSEDSIGNAL */
      logic                 l_setup_1;
      logic                 l_setup_2;
      logic                 l_armed;
      logic                 l_running;
      column_t              l_column;
      column_t              l_last;
      logic [PASS_BITS-1:0] l_pass;

      assign l_fire = history[l_offset(k) - SETUP];
      assign l_upcoming_all = stage_work(l_upcoming, k, height[k], height[k + 1], height[k-1]);
      assign l_last = column_t'({1'b0, width[k]}) + column_t'(1 + L_TAIL);
      assign l_go[k] = l_running || l_armed;
      assign l_column_now[k] = l_running ? l_column : column_t'(L_FIRST);
      assign l_done[k] = advance && (level_next == 3'(k)) && l_running && (l_column == l_last);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          l_upcoming <= '0;
          l_upcoming_work <= 1'b0;
          l_setup_1 <= 1'b0;
          l_setup_2 <= 1'b0;
          l_pass <= '0;
          l_armed <= 1'b0;
          l_running <= 1'b0;
          l_column <= '0;
          l_first_row[k] <= 1'b0;
        end else if (advance) begin
          if (pass_start && frame_first_pass)
            l_upcoming <= '0;
          else if (l_fire)
            l_upcoming <= l_upcoming + 1'b1;
          l_upcoming_work <= l_upcoming_all[1];
          l_setup_1 <= l_fire && l_upcoming_work;
          l_setup_2 <= l_setup_1;
          if (l_fire)
            l_pass <= l_upcoming;
          if (l_setup_1)
            l_first_row[k] <= (l_pass == PASS_BITS'((1 << k) * 4 + (1 << (k + 1)) - 2));
          if (l_setup_2)
            l_armed <= 1'b1;
          if (level_next == 3'(k)) begin
            if (l_running) begin
              l_column <= l_column + column_t'(1);
              if (l_column == l_last)
                l_running <= 1'b0;
            end else if (l_armed) begin
              l_armed <= 1'b0;
              l_running <= 1'b1;
              l_column <= column_t'(L_FIRST + 1);
            end
          end
        end
      end

      logic                 r_fire;
      logic [PASS_BITS-1:0] r_upcoming;
      logic                 r_upcoming_work;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2:0]           r_upcoming_all;
      /* verilator lint_on UNUSEDSIGNAL */
      logic                 r_setup_1;
      logic                 r_setup_2;
      logic                 r_armed;
      logic                 r_running;
      column_t              r_column;
      column_t              r_last;
      logic [PASS_BITS-1:0] r_pass;
      row_t                 r_pass_u;
      row_t                 r_pass_row;     // row of R_k made in the pass
      row_t                 r_pass_below;   // row of R_k-1 served in the pass
      logic [3:0]           r_expand_row;   // low bits of the newest EXPAND row
      logic                 r_expand_top;
      logic [2:0]           r_expand_beyond;
      logic [3:0]           r_size_low;

      assign r_fire = history[r_offset(k) - SETUP];

      // Early take notice
      // The notice is raised TAKE_LEAD cycles before the stage fires, from the
      // pass that will fire, because the take flag needs that long to reach
      // the advance decision ahead of the first take.
      if (k < 5) begin : g_take_notice
        row_t upcoming_u;
        row_t upcoming_row;

        assign upcoming_u = row_t'({2'b00, r_upcoming}) + row_t'(2);
        assign upcoming_row = (upcoming_u >>> k) - row_t'(1 << (8 - k)) + row_t'(2);
        assign take_early[k] = history[r_offset(k) - SETUP - TAKE_LEAD] && r_upcoming_work
                               && ((upcoming_u & row_t'((1 << k) - 1)) == 0) && (upcoming_row >= 0)
                               && (upcoming_row < row_t'({1'b0, height[k]}));

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            take_ahead[k] <= 1'b0;
          else if (advance && take_early[k])
            take_ahead[k] <= 1'b1;
          else if (advance && r_setup_2)
            take_ahead[k] <= 1'b0;
        end
      end
      assign r_upcoming_all = stage_work(r_upcoming, k, height[k], height[k + 1], height[k-1]);
      assign r_last = column_t'({1'b0, width[k]}) + column_t'(R_TAIL - 1);
      assign r_go[k] = r_running || r_armed;
      assign r_column_now[k] = r_running ? r_column : column_t'(R_FIRST);
      assign r_done[k] = advance && (level_next == 3'(k)) && r_running && (r_column == r_last);

      assign r_pass_u = row_t'({2'b00, r_pass}) + row_t'(2);
      assign r_pass_row = (r_pass_u >>> k) - row_t'(1 << (8 - k)) + row_t'(2);
      assign r_pass_below = (r_pass_u >>> (k - 1)) - row_t'(1 << (9 - k)) + row_t'(2);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          r_upcoming <= '0;
          r_upcoming_work <= 1'b0;
          r_setup_1 <= 1'b0;
          r_setup_2 <= 1'b0;
          r_pass <= '0;
          r_armed <= 1'b0;
          r_running <= 1'b0;
          r_column <= '0;
          r_made[k] <= 1'b0;
          r_made_slot[k] <= 1'b0;
          r_expand[k] <= 1'b0;
          r_expand_even[k] <= 1'b0;
          r_expand_row <= '0;
          r_expand_top <= 1'b0;
          r_expand_beyond <= '0;
          r_size_low <= '0;
          for (int i = 0; i < 3; i++)
            r_expand_source[k][i] <= '0;
        end else if (advance) begin
          if (pass_start && frame_first_pass)
            r_upcoming <= '0;
          else if (r_fire)
            r_upcoming <= r_upcoming + 1'b1;
          r_upcoming_work <= r_upcoming_all[2];
          r_setup_1 <= r_fire && r_upcoming_work;
          r_setup_2 <= r_setup_1;
          if (r_fire)
            r_pass <= r_upcoming;

          if (r_setup_1) begin
            r_made_slot[k] <= r_pass_row[0];
            r_made[k] <= ((r_pass_u & row_t'((1 << k) - 1)) == 0) && (r_pass_row >= 0)
                         && (r_pass_row < row_t'({1'b0, height[k]}));
            r_expand[k] <= ((r_pass_u & row_t'((1 << (k - 1)) - 1)) == 0) && (r_pass_below >= 0)
                           && (r_pass_below < row_t'({1'b0, height[k-1]}));
            r_expand_even[k] <= !r_pass_below[0];
            r_expand_row <= 4'((r_pass_below >>> 1) + row_t'(1));
            r_expand_top <= ((r_pass_below >>> 1) + row_t'(1)) < 8;
            r_expand_beyond <= 3'(row_beyond((r_pass_below >>> 1) + row_t'(1), height[k]));
            r_size_low <= (height[k] > 15) ? 4'd15 : height[k][3:0];
          end

          if (r_setup_2) begin
            for (int i = 0; i < 3; i++)
              r_expand_source[k][i] <= tap_source(
                row_distance(3'(r_expand_even[k] ? 2 - i : 1 - i), r_expand_top, r_expand_row, r_size_low,
                             r_expand_beyond),
                r_made[k] && r_expand_even[k], r_expand_row[1:0], 1'b0);
            r_armed <= 1'b1;
          end

          if (level_next == 3'(k)) begin
            if (r_running) begin
              r_column <= r_column + column_t'(1);
              if (r_column == r_last)
                r_running <= 1'b0;
            end else if (r_armed) begin
              r_armed <= 1'b0;
              r_running <= 1'b1;
              r_column <= column_t'(R_FIRST + 1);
            end
          end
        end
      end
    end
  end

  // Rows past the last one of a level, seen from a reference row, clamped to seven.
  function automatic logic [2:0] row_beyond(input row_t reference, input size_t size);
    row_t beyond;
    beyond = reference - row_t'({1'b0, size}) + row_t'(1);
    if (beyond <= 0)
      return 3'd0;
    else if (beyond >= 7)
      return 3'd7;
    else
      return beyond[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // CLOCK GATES
  // One count per stage and level of the passes that have work there,
  // raised at the pass start and lowered when the stage has drained. A level
  // clock is open while any of its counts is, and each shared pipeline while
  // any level needs it. Short lines keep several passes open at once.
  // ---------------------------------------------------------------------------

  logic [3:0] g_count [2:6];
  logic [3:0] l_count [2:5];
  logic [3:0] r_count [2:5];
  logic       level_open [2:6];
  logic       g_open;
  logic       l_open;
  logic       r_open;
  logic       level_clk [2:6];
  logic       g_clk;
  logic       l_clk;
  logic       r_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++)
        g_count[k] <= '0;
      for (int k = 2; k <= 5; k++) begin
        l_count[k] <= '0;
        r_count[k] <= '0;
      end
    end else if (advance) begin
      for (int k = 2; k <= 6; k++)
        g_count[k] <= g_count[k] + {3'b000, start_counted && start_work_held[k-2]} - {3'b000, g_done[k]};
      for (int k = 2; k <= 5; k++) begin
        l_count[k] <= l_count[k] + {3'b000, start_counted && start_work_held[k+3]} - {3'b000, l_done[k]};
        r_count[k] <= r_count[k] + {3'b000, start_counted && start_work_held[k+7]} - {3'b000, r_done[k]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++)
        level_open[k] <= 1'b0;
      g_open <= 1'b0;
      l_open <= 1'b0;
      r_open <= 1'b0;
    end else begin
      level_open[6] <= g_count[6] != '0;
      for (int k = 2; k <= 5; k++)
        level_open[k] <= (g_count[k] != '0) || (l_count[k] != '0) || (r_count[k] != '0);
      g_open <= (g_count[2] != '0) || (g_count[3] != '0) || (g_count[4] != '0) || (g_count[5] != '0)
                || (g_count[6] != '0);
      l_open <= (l_count[2] != '0) || (l_count[3] != '0) || (l_count[4] != '0) || (l_count[5] != '0);
      r_open <= (r_count[2] != '0) || (r_count[3] != '0) || (r_count[4] != '0) || (r_count[5] != '0);
    end
  end

  for (genvar k = 2; k <= 6; k++) begin : g_level_gate
    mce_clock_gate u_gate (.clk(clk), .enable(level_open[k]), .scan_en(scan_en), .gclk(level_clk[k]));
  end

  mce_clock_gate u_gate_g (.clk(clk), .enable(g_open), .scan_en(scan_en), .gclk(g_clk));
  mce_clock_gate u_gate_l (.clk(clk), .enable(l_open), .scan_en(scan_en), .gclk(l_clk));
  mce_clock_gate u_gate_r (.clk(clk), .enable(r_open), .scan_en(scan_en), .gclk(r_clk));

  // LINE MEMORIES
  // u_ram_0 holds G slots 0 and 2 of levels 2 to 5 and G_6 slot 0, u_ram_1
  // slots 1 and 3 and G_6 slot 1, u_ram_2 both R slots of levels 2 to 5.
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

  // G_2 from level 1, through a relay flop, since the stream crosses the strip
  logic                   g2_relay_valid;
  logic [SAMPLE_BITS-1:0] g2_relay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_relay_valid <= 1'b0;
      g2_relay <= '0;
    end else if (advance_g) begin
      g2_relay_valid <= g2_valid;
      if (g2_valid)
        g2_relay <= g2_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // G PIPELINE
  // The slot issues the read: slots 0 and 1 for odd columns and slots 2 and 3
  // for even ones, so both words of a column pair are in hand at the even
  // column. P0 two cycles later meets the read data, P1 picks the taps and
  // writes the new row, P2 forms the vertical sums, P3 and P4 the REDUCE.
  // ---------------------------------------------------------------------------

  // Later stages use only some fields of a token.
  /* verilator lint_off UNUSEDSIGNAL */
  token_t g_issue;
  token_t g_wait;
  token_t g_p0;
  token_t g_p1;
  token_t g_p2;
  token_t g_p3;
  token_t g_p4;
  /* verilator lint_on UNUSEDSIGNAL */
  size_t  g_read_word;

  assign g_read_word = g_next.column[0] ? size_t'((g_next.column + column_t'(1)) >>> 1) : size_t'(g_next.column >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_issue <= '0;
      g_wait <= '0;
      g_p0 <= '0;
      g_p1 <= '0;
      g_p2 <= '0;
      g_p3 <= '0;
      g_p4 <= '0;
      ram_rd_en[0] <= 1'b0;
      ram_rd_en[1] <= 1'b0;
      ram_rd_addr[0] <= '0;
      ram_rd_addr[1] <= '0;
    end else if (advance_g) begin
      ram_rd_en[0] <= g_next.valid && (g_next.column >= column_t'(-1)) && (g_read_word < words[g_next.level])
                      && (g_next.column[0] || (g_next.level != 3'd6));
      ram_rd_en[1] <= g_next.valid && (g_next.column >= column_t'(-1)) && (g_read_word < words[g_next.level])
                      && (g_next.column[0] || (g_next.level != 3'd6));
      ram_rd_addr[0] <= region_base(g_next.level) + (g_next.column[0] ? 9'd0 : slot_words(g_next.level))
                        + 9'(g_read_word);
      ram_rd_addr[1] <= region_base(g_next.level) + (g_next.column[0] ? 9'd0 : slot_words(g_next.level))
                        + 9'(g_read_word);
      g_issue <= g_next;
      g_wait <= g_issue;
      g_p0 <= g_wait;
      g_p1 <= g_p0;
      g_p2 <= g_p1;
      g_p3 <= g_p2;
      g_p4 <= g_p3;
    end
  end

  // Per-level G state, seen through these views
  logic [63:0]            g_pending_view [2:6];    // slots 0 and 1, next word
  logic [4*SAMPLE_BITS-1:0] g_odd_view [2:6];      // slots 0 to 3, odd column
  logic [SAMPLE_BITS-1:0] g_new_even_view [2:6];
  logic [SAMPLE_BITS-1:0] g_new_view [2:6];        // head of the new-row input
  logic [5*18-1:0]        g_window_view [2:5];     // REDUCE window, newest in [17:0]

  // P0: stored samples and the new sample
  logic [SAMPLE_BITS-1:0] g_stored [4];
  logic [SAMPLE_BITS-1:0] g_new;

  always_ff @(posedge g_clk) begin
    if (advance_g && g_p0.valid) begin
      g_new <= g_new_view[g_p0.level];
      if (g_p0.column[0]) begin
        for (int i = 0; i < 4; i++)
          g_stored[i] <= g_odd_view[g_p0.level][i*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin
        g_stored[0] <= g_pending_view[g_p0.level][SAMPLE_BITS-1:0];
        g_stored[1] <= g_pending_view[g_p0.level][32 +: SAMPLE_BITS];
        g_stored[2] <= ram_rd_data[0][SAMPLE_BITS-1:0];
        g_stored[3] <= ram_rd_data[1][SAMPLE_BITS-1:0];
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
    if (advance_g && g_p1.valid) begin
      for (int i = 0; i < 5; i++)
        g_reduce_tap[i] <= pick(g_reduce_source[g_p1.level][i], g_stored_packed, g_new);
      for (int i = 0; i < 3; i++)
        g_expand_tap[i] <= pick(g_expand_source[g_p1.level][i], g_stored_packed, g_new);
      g_band_tap <= g_stored[g_made_slot[g_p1.level]];
    end
  end

  logic       g_write;
  logic       g_write_upper;
  logic [8:0] g_write_address;

  assign g_write = g_p1.valid && g_p1.real_column && g_made[g_p1.level] && (g_p1.column[0] || g_p1.last);
  assign g_write_upper = (g_p1.level != 3'd6) && g_made_slot[g_p1.level][1];
  assign g_write_address = region_base(g_p1.level) + (g_write_upper ? slot_words(g_p1.level) : 9'd0)
                           + 9'(g_p1.column >>> 1);

  assign ram_wr_en[0] = g_write && !g_made_slot[g_p1.level][0];
  assign ram_wr_en[1] = g_write && g_made_slot[g_p1.level][0];
  assign ram_wr_addr[0] = g_write_address;
  assign ram_wr_addr[1] = g_write_address;
  assign ram_wr_data[0] = g_p1.column[0] ? {2'b00, g_new, 2'b00, g_new_even_view[g_p1.level]} : {18'd0, g_new};
  assign ram_wr_data[1] = ram_wr_data[0];

  // P2: vertical sums
  logic [17:0] g_vertical;
  logic [16:0] g_expand_sum;
  logic        g_expand_push;

  assign g_vertical = 18'(g_reduce_tap[0]) + 18'(g_reduce_tap[4])
                      + (18'(g_reduce_tap[1]) << 2) + (18'(g_reduce_tap[3]) << 2)
                      + (18'(g_reduce_tap[2]) << 2) + (18'(g_reduce_tap[2]) << 1);
  assign g_expand_sum = g_expand_even[g_p2.level]
                        ? 17'(g_expand_tap[0]) + 17'(g_expand_tap[2])
                          + (17'(g_expand_tap[1]) << 2) + (17'(g_expand_tap[1]) << 1)
                        : (17'(g_expand_tap[0]) << 2) + (17'(g_expand_tap[1]) << 2);
  assign g_expand_push = advance_g && g_p2.valid && g_p2.real_column && g_expand[g_p2.level];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_g2_valid <= 1'b0;
      expand_g2_sum <= '0;
    end else if (advance_g) begin
      expand_g2_valid <= g_expand_push && (g_p2.level == 3'd2);
      if (g_expand_push && (g_p2.level == 3'd2))
        expand_g2_sum <= g_expand_sum;
    end
  end

  // P3: REDUCE taps
  // The window is mirrored as it fills, so only the first output of a row,
  // whose left taps mirror about column 0, takes them out of order.
  logic [17:0] g_reduce_term [5];
  logic [5*18-1:0] g_window;
  logic        g_reduce_p4;

  assign g_window = g_window_view[(g_p3.level == 3'd6) ? 3'd5 : g_p3.level];

  always_ff @(posedge g_clk) begin
    if (advance_g && g_p3.valid) begin
      g_reduce_term[0] <= g_p3.edge_0 ? g_window[0 +: 18] : g_window[4*18 +: 18];
      g_reduce_term[1] <= g_p3.edge_0 ? g_window[18 +: 18] : g_window[3*18 +: 18];
      g_reduce_term[2] <= g_window[2*18 +: 18];
      g_reduce_term[3] <= g_window[18 +: 18];
      g_reduce_term[4] <= g_window[0 +: 18];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g_reduce_p4 <= 1'b0;
    else if (advance_g)
      g_reduce_p4 <= g_p3.valid && g_reduce[g_p3.level] && !g_p3.column[0] && g_p3.output_column;
  end

  // P4: G_k+1 into the new-row input of the next level
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] g_reduce_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign g_reduce_total = 22'(g_reduce_term[0]) + 22'(g_reduce_term[4])
                          + (22'(g_reduce_term[1]) << 2) + (22'(g_reduce_term[3]) << 2)
                          + (22'(g_reduce_term[2]) << 2) + (22'(g_reduce_term[2]) << 1)
                          + 22'd128;

  // ---------------------------------------------------------------------------
  // L PIPELINE
  // P0 moves the EXPAND window in the slot, P1 picks its taps, P2 forms the
  // local mean, P3 the band sample and its copy for the squarer, P4 loads
  // the band map and squares the new sample, and P5 gives the band map the
  // squares of the window. The result leaves four cycles after P4.
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  token_t l_p0;
  token_t l_p1;
  token_t l_p2;
  token_t l_p3;
  token_t l_p4;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_p0 <= '0;
      l_p1 <= '0;
      l_p2 <= '0;
      l_p3 <= '0;
      l_p4 <= '0;
    end else if (advance_l) begin
      l_p0 <= l_next;
      l_p1 <= l_p0;
      l_p2 <= l_p1;
      l_p3 <= l_p2;
      l_p4 <= l_p3;
    end
  end

  // Per-level L state views
  logic [3*17-1:0]          l_window_view [2:5];      // EXPAND window of G_k+1, newest in [16:0]
  logic [BAND_BITS-1:0]     l_mirror_view [2:5];      // band sample a mirror column repeats
  logic [BAND_BITS-1:0]     l_centre_view [2:5];      // band sample of the window centre
  logic [4*SQUARE_BITS-1:0] l_square_view [2:5];      // squares of the older four samples, newest in [23:0]
  logic [SAMPLE_BITS-1:0]   l_mean_view [2:5];        // local mean of the window centre
  logic [SAMPLE_BITS-1:0]   gy_view [2:5];            // head of G_k row y

  // P1: EXPAND taps
  logic [16:0] l_tap [3];
  logic [3*17-1:0] l_window;

  assign l_window = l_window_view[(l_p1.level == 3'd6) ? 3'd5 : l_p1.level];

  always_ff @(posedge l_clk) begin
    if (advance_l && l_p1.valid) begin
      if (l_p1.column[0]) begin
        l_tap[0] <= l_window[17 +: 17];
        l_tap[1] <= l_window[0 +: 17];
      end else begin
        l_tap[0] <= (l_p1.column == 0) ? l_window[0 +: 17] : l_window[2*17 +: 17];
        l_tap[1] <= l_window[17 +: 17];
        l_tap[2] <= l_window[0 +: 17];
      end
    end
  end

  // P2: local mean
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]            l_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SAMPLE_BITS-1:0] l_mean;

  assign l_total = l_p2.column[0]
                   ? (20'(l_tap[0]) << 2) + (20'(l_tap[1]) << 2) + 20'd32
                   : 20'(l_tap[0]) + 20'(l_tap[2]) + (20'(l_tap[1]) << 2) + (20'(l_tap[1]) << 1) + 20'd32;

  always_ff @(posedge l_clk) begin
    if (advance_l && l_p2.valid)
      l_mean <= l_total[6 +: SAMPLE_BITS];
  end

  // P3: band sample
  logic [2:0]           l_level_p3;
  logic [BAND_BITS-1:0] l_band;
  logic [BAND_BITS-1:0] l_newest;

  assign l_level_p3 = (l_p3.level == 3'd6) ? 3'd5 : l_p3.level;
  assign l_band = BAND_BITS'({1'b0, gy_view[l_level_p3]}) - BAND_BITS'({1'b0, l_mean});

  // The squarer runs from this copy of the value entering energy[0]. Picking
  // energy[0] by the P4 level instead put a select net across the unit in
  // front of the squarer, and the path missed the cycle.
  always_ff @(posedge l_clk) begin
    if (advance_l && l_p3.valid)
      l_newest <= (l_p3.mirror_1 || l_p3.mirror_2) ? l_mirror_view[l_level_p3] : l_band;
  end

  // P4: band map input, and the square of the sample that entered in P3
  logic                   map_in_valid;
  logic [1:0]             map_select;
  logic [BAND_BITS-1:0]   map_sample;
  logic [SAMPLE_BITS-1:0] map_mean;
  logic                   map_out_valid;
  logic [MAPPED_BITS-1:0] map_out;
  logic [2:0]             map_level [5];
  logic                   map_edge_0;
  logic                   map_edge_1;
  logic [4:0]             map_first;
  logic [4:0]             map_last;
  logic [2:0]             l_level_p4;
  logic                   map_token;
  logic [SQUARE_BITS-1:0] l_square_newest;

  assign l_level_p4 = (l_p4.level == 3'd6) ? 3'd5 : l_p4.level;

  mce_band_square u_square (
    .clk    (l_clk),
    .enable (advance_l),
    .sample (l_newest),
    .square (l_square_newest)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_in_valid <= 1'b0;
      map_token <= 1'b0;
      map_select <= '0;
      map_edge_0 <= 1'b0;
      map_edge_1 <= 1'b0;
      map_first <= '0;
      map_last <= '0;
      for (int i = 0; i < 5; i++)
        map_level[i] <= '0;
    end else if (advance_l) begin
      map_in_valid <= l_p4.valid && l_p4.output_column;
      map_token <= l_p4.valid;
      map_select <= 2'(l_level_p4 - 3'd2);
      map_edge_0 <= l_p4.edge_0;
      map_edge_1 <= l_p4.edge_1;
      map_level[0] <= l_level_p4;
      for (int i = 1; i < 5; i++)
        map_level[i] <= map_level[i-1];
      map_first <= {map_first[3:0], l_first_row[l_level_p4] && l_p4.edge_0};
      map_last <= {map_last[3:0], l_p4.mirror_2};
    end
  end

  always_ff @(posedge l_clk) begin
    if (advance_l && l_p4.valid) begin
      map_sample <= l_centre_view[l_level_p4];
      map_mean <= l_mean_view[l_level_p4];
    end
  end

  // P5: squares of the window, beside stage 1 of the band map
  // The window is mirrored as it fills, so only the first two centres of a
  // row take their left squares out of order.
  logic [5*SQUARE_BITS-1:0] map_squares;
  logic [5*SQUARE_BITS-1:0] l_square;

  assign l_square = {l_square_view[map_level[0]], l_square_newest};

  always_ff @(posedge l_clk) begin
    if (advance_l) begin
      map_squares[0 +: SQUARE_BITS] <= map_edge_0 ? l_square[0 +: SQUARE_BITS]
                                       : map_edge_1 ? l_square[2*SQUARE_BITS +: SQUARE_BITS]
                                       : l_square[4*SQUARE_BITS +: SQUARE_BITS];
      map_squares[SQUARE_BITS +: SQUARE_BITS] <= map_edge_0 ? l_square[SQUARE_BITS +: SQUARE_BITS]
                                                 : l_square[3*SQUARE_BITS +: SQUARE_BITS];
      map_squares[2*SQUARE_BITS +: SQUARE_BITS] <= l_square[2*SQUARE_BITS +: SQUARE_BITS];
      map_squares[3*SQUARE_BITS +: SQUARE_BITS] <= l_square[SQUARE_BITS +: SQUARE_BITS];
      map_squares[4*SQUARE_BITS +: SQUARE_BITS] <= l_square[0 +: SQUARE_BITS];
    end
  end

  // CURVE BANK
  logic [4*SEGMENTS*POINT_BITS-1:0]     bank_curve_point;
  logic [4*SEGMENTS*VALUE_BITS-1:0]     bank_curve_value;
  logic [4*SEGMENTS*SLOPE_BITS-1:0]     bank_curve_slope;
  logic [NOISE_ENTRIES*NOISE_BITS-1:0]  bank_noise_table;
  logic [11:0]                          bank_noise_shift;

  mce_curve_bank #(
    .SEGMENTS       (SEGMENTS),
    .FIRST_BAND     (2),
    .BANDS          (4),
    .ANSWERS_CURVES (1'b1),
    .ANSWERS_NOISE  (1'b1)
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
    .BANDS    (4)
  ) u_band_map (
    .clk         (l_clk),
    .rst_n       (rst_n),
    .advance     (advance_map),
    .in_valid    (map_in_valid),
    .band_select (map_select),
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

  // Band pushes through a relay flop to the band writer
  logic [4:2]             push_valid;
  logic [MAPPED_BITS-1:0] push_sample;
  logic                   push_first;
  logic                   push_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= '0;
      push_sample <= '0;
      push_first <= 1'b0;
      push_last <= 1'b0;
      band_valid <= '0;
      band_samples <= '0;
      band_first <= '0;
      band_last <= '0;
    end else if (advance_map) begin
      for (int k = 2; k <= 4; k++)
        push_valid[k] <= map_out_valid && (map_level[4] == 3'(k));
      if (map_out_valid) begin
        push_sample <= map_out;
        push_first <= map_first[4];
        push_last <= map_last[4];
      end
      band_valid <= push_valid;
      for (int k = 2; k <= 4; k++) begin
        if (push_valid[k])
          band_samples[(k-2)*MAPPED_BITS +: MAPPED_BITS] <= push_sample;
        band_first[k] <= push_valid[k] && push_first;
        band_last[k] <= push_valid[k] && push_last;
      end
    end
  end

  // Band 5 waits for the R stage of level 5 in the same pass
  logic                   band5_take;
  logic [MAPPED_BITS-1:0] band5_sample;

  mce_band5_buffer u_band5_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance_map),
    .write_valid  (map_out_valid && (map_level[4] == 3'd5)),
    .write_sample (map_out),
    .read_take    (band5_take),
    .read_sample  (band5_sample)
  );

  // ---------------------------------------------------------------------------
  // R PIPELINE
  // P0 moves the EXPAND window of R_k+1 in the slot, P1 picks its taps, P2
  // forms the expanded value and takes L'_k, P3 forms R_k, P4 meets the
  // stored R_k rows and writes the new one, P5 and P6 form the EXPAND sums
  // for level k - 1. Bands 2 to 4 are taken three columns ahead.
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  token_t     r_p0;
  token_t     r_p1;
  token_t     r_p2;
  token_t     r_p3;
  token_t     r_p4;
  token_t     r_p5;
  token_t     r_p6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:2] take_issue;
  logic [4:2] take_notice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_p0 <= '0;
      r_p1 <= '0;
      r_p2 <= '0;
      r_p3 <= '0;
      r_p4 <= '0;
      r_p5 <= '0;
      r_p6 <= '0;
      take_issue <= '0;
      take_notice <= '0;
    end else if (advance_r) begin
      for (int k = 2; k <= 4; k++) begin
        take_issue[k] <= (level_next == 3'(k)) && r_next.valid && r_made[k]
                         && (r_next.column >= column_t'(-3))
                         && (r_next.column + column_t'(3) < column_t'({1'b0, width[k]}));
        // Held from the early notice until the last take has been issued.
        take_notice[k] <= take_early[k] || take_ahead[k]
                          || (r_go[k] && r_made[k]
                              && (r_column_now[k] + column_t'(3) < column_t'({1'b0, width[k]})));
      end
      r_p0 <= r_next;
      r_p1 <= r_p0;
      r_p2 <= r_p1;
      r_p3 <= r_p2;
      r_p4 <= r_p3;
      r_p5 <= r_p4;
      r_p6 <= r_p5;
    end
  end

  // BAND TAKES
  // A take leaves as a one-cycle request in the cycle after its advancing
  // cycle. Requests and returned samples cross the die through free-running
  // relays, and a returned sample enters its queue on arrival, stall or not.
  // The sample is readable seven cycles after the advancing cycle, one cycle
  // before level 2 reads column c + 3 at P2, so TAKE_STAGES cannot grow
  // without taking four columns ahead.
  assign take_soon = take_notice | take_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take_request <= '0;
    else
      take_request <= advance_r ? take_issue : '0;
  end

  // Per-level R state views
  logic [3*19-1:0]        r_window_view [2:5];     // EXPAND window of R_k+1, newest in [18:0]
  logic [31:0]            r_pending_view [2:5];    // slot 0, next word
  logic [2*RECON_BITS-1:0] r_odd_view [2:5];       // slots 0 and 1, odd column
  logic [RECON_BITS-1:0]  r_value_even_view [2:5];
  logic [MAPPED_BITS-1:0] take_view [2:4];         // head of the returned band

  // P1: EXPAND taps, the outer pair added here to shorten P2
  logic [20:0] r_outer;
  logic [18:0] r_centre;
  logic [3*19-1:0] r_window;
  logic [2:0]  r_level_p1;

  assign r_level_p1 = (r_p1.level == 3'd6) ? 3'd5 : r_p1.level;
  assign r_window = r_window_view[r_level_p1];

  always_ff @(posedge r_clk) begin
    if (advance_r && r_p1.valid) begin
      if (r_p1.column[0]) begin
        r_outer <= {r_window[19 +: 19], 2'b00};
        r_centre <= r_window[0 +: 19];
      end else begin
        r_outer <= 21'((r_p1.column == 0) ? r_window[0 +: 19] : r_window[2*19 +: 19]) + 21'(r_window[0 +: 19]);
        r_centre <= r_window[19 +: 19];
      end
    end
  end

  // P2: expanded R_k+1 and L'_k
  // Rounding drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]            r_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RECON_BITS-1:0]  r_expanded;
  logic [MAPPED_BITS-1:0] r_band;
  logic [2:0]             r_level_p2;
  logic                   r_take;

  assign r_level_p2 = (r_p2.level == 3'd6) ? 3'd5 : r_p2.level;
  assign r_take = advance_r && r_p2.valid && r_p2.real_column && r_made[r_level_p2];
  assign band5_take = r_take && (r_p2.level == 3'd5);
  assign r_total = 22'(r_outer) + (22'(r_centre) << 2) + (r_p2.column[0] ? 22'd0 : 22'(r_centre) << 1) + 22'd32;

  always_ff @(posedge r_clk) begin
    if (advance_r && r_p2.valid) begin
      r_expanded <= r_total[6 +: RECON_BITS];
      case (r_p2.level)
        3'd2:    r_band <= take_view[2];
        3'd3:    r_band <= take_view[3];
        3'd4:    r_band <= take_view[4];
        default: r_band <= band5_sample;
      endcase
    end
  end

  // P3: R_k
  logic signed [17:0]    r_sum;
  logic [RECON_BITS-1:0] r_value;

  assign r_sum = (18'(signed'(r_band)) <<< 2) + 18'(signed'({1'b0, r_expanded}));

  always_ff @(posedge r_clk) begin
    if (advance_r && r_p3.valid) begin
      if (r_sum[17])
        r_value <= '0;
      else if (r_sum[16])
        r_value <= '1;
      else
        r_value <= r_sum[RECON_BITS-1:0];
    end
  end

  // P4: stored R_k rows and the write of the new row
  logic [RECON_BITS-1:0] r_stored [2];
  logic [RECON_BITS-1:0] r_new;
  logic [2:0]            r_level_p4;
  logic                  r_write;

  assign r_level_p4 = (r_p4.level == 3'd6) ? 3'd5 : r_p4.level;

  always_ff @(posedge r_clk) begin
    if (advance_r && r_p4.valid) begin
      r_new <= r_value;
      if (r_p4.column[0]) begin
        r_stored[0] <= r_odd_view[r_level_p4][0 +: RECON_BITS];
        r_stored[1] <= r_odd_view[r_level_p4][RECON_BITS +: RECON_BITS];
      end else begin
        r_stored[0] <= r_pending_view[r_level_p4][15:0];
        r_stored[1] <= ram_rd_data[2][15:0];
      end
    end
  end

  assign r_write = r_p4.valid && r_p4.real_column && r_made[r_level_p4] && (r_p4.column[0] || r_p4.last);
  assign ram_wr_en[2] = r_write;
  assign ram_wr_addr[2] = region_base(r_level_p4) + (r_made_slot[r_level_p4] ? slot_words(r_level_p4) : 9'd0)
                          + 9'(r_p4.column >>> 1);
  assign ram_wr_data[2] = r_p4.column[0] ? {r_value, r_value_even_view[r_level_p4]} : {16'd0, r_value};

  // R reads, registered one cycle ahead of P2
  size_t r_read_word;

  assign r_read_word = r_p1.column[0] ? size_t'((r_p1.column + column_t'(1)) >>> 1) : size_t'(r_p1.column >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_rd_en[2] <= 1'b0;
      ram_rd_addr[2] <= '0;
    end else if (advance_r) begin
      ram_rd_en[2] <= r_p1.valid && r_expand[r_level_p1] && (r_p1.column >= column_t'(-1))
                      && (r_read_word < words[r_level_p1]);
      ram_rd_addr[2] <= region_base(r_level_p1) + (r_p1.column[0] ? 9'd0 : slot_words(r_level_p1))
                        + 9'(r_read_word);
    end
  end

  // P5: EXPAND taps of R_k
  logic [RECON_BITS-1:0] r_expand_tap [3];
  logic [2:0]            r_level_p5;

  assign r_level_p5 = (r_p5.level == 3'd6) ? 3'd5 : r_p5.level;

  always_ff @(posedge r_clk) begin
    if (advance_r && r_p5.valid) begin
      for (int i = 0; i < 3; i++)
        r_expand_tap[i] <= r_expand_source[r_level_p5][i][2] ? r_new : r_stored[r_expand_source[r_level_p5][i][0]];
    end
  end

  // P6: EXPAND sums of R_k for level k - 1
  logic [18:0] r_expand_sum;
  logic        r_expand_push;
  logic [2:0]  r_level_p6;

  assign r_level_p6 = (r_p6.level == 3'd6) ? 3'd5 : r_p6.level;
  assign r_expand_sum = r_expand_even[r_level_p6]
                        ? 19'(r_expand_tap[0]) + 19'(r_expand_tap[2])
                          + (19'(r_expand_tap[1]) << 2) + (19'(r_expand_tap[1]) << 1)
                        : (19'(r_expand_tap[0]) << 2) + (19'(r_expand_tap[1]) << 2);
  assign r_expand_push = advance_r && r_p6.valid && r_p6.real_column && r_expand[r_level_p6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_r2_valid <= 1'b0;
      expand_r2_sum <= '0;
    end else if (advance_r) begin
      expand_r2_valid <= r_expand_push && (r_p6.level == 3'd2);
      if (r_expand_push && (r_p6.level == 3'd2))
        expand_r2_sum <= r_expand_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // LEVEL STORAGE
  // Everything that belongs to one level sits under that level's clock gate:
  // the read words still in use, the mirrored windows, and the queues
  // between the stages. Windows mirror about the last column as they fill.
  // ---------------------------------------------------------------------------

  for (genvar k = 2; k <= 6; k++) begin : g_store

    // G read words and the new-row pair
    logic [31:0]            pending [2];
    logic [SAMPLE_BITS-1:0] stored_odd [4];
    logic [SAMPLE_BITS-1:0] new_even;

    always_ff @(posedge level_clk[k]) begin
      if (advance_level[k] && g_p0.valid && (g_p0.level == 3'(k))) begin
        if (g_p0.column[0]) begin
          pending[0] <= ram_rd_data[0];
          pending[1] <= ram_rd_data[1];
        end else begin
          stored_odd[0] <= pending[0][16 +: SAMPLE_BITS];
          stored_odd[1] <= pending[1][16 +: SAMPLE_BITS];
          stored_odd[2] <= ram_rd_data[0][16 +: SAMPLE_BITS];
          stored_odd[3] <= ram_rd_data[1][16 +: SAMPLE_BITS];
        end
      end
      if (advance_level[k] && g_p1.valid && (g_p1.level == 3'(k)) && !g_p1.column[0])
        new_even <= g_new;
    end

    assign g_pending_view[k] = {pending[1], pending[0]};
    assign g_odd_view[k] = {stored_odd[3], stored_odd[2], stored_odd[1], stored_odd[0]};
    assign g_new_even_view[k] = new_even;

    // New-row input: G_2 from level 1, G_k from the REDUCE of level k - 1
    logic [SAMPLE_BITS-1:0] new_entry [2];
    logic                   new_write;
    logic                   new_read;
    logic                   new_push;
    logic                   new_pop;

    assign new_push = (k == 2) ? advance_level[k] && g2_relay_valid
                               : advance_level[k] && g_reduce_p4 && (g_p4.level == 3'(k - 1));
    assign new_pop = advance_level[k] && g_p0.valid && g_p0.real_column && (g_p0.level == 3'(k)) && g_made[k];
    assign g_new_view[k] = new_entry[new_read];

    always_ff @(posedge level_clk[k]) begin
      if (new_push)
        new_entry[new_write] <= (k == 2) ? g2_relay : g_reduce_total[8 +: SAMPLE_BITS];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        new_write <= 1'b0;
        new_read <= 1'b0;
      end else begin
        if (new_push)
          new_write <= !new_write;
        if (new_pop)
          new_read <= !new_read;
      end
    end

    if (k < 6) begin : g_upper

      // REDUCE window
      logic [17:0] window [5];
      logic        window_move;

      assign window_move = advance_level[k] && g_p2.valid && (g_p2.level == 3'(k));

      always_ff @(posedge level_clk[k]) begin
        if (window_move) begin
          if (g_p2.mirror_1)
            window[0] <= window[1];
          else if (g_p2.mirror_2)
            window[0] <= (width[k] == size_t'(2)) ? window[1] : window[3];
          else
            window[0] <= g_vertical;
          for (int i = 1; i < 5; i++)
            window[i] <= window[i-1];
        end
      end

      assign g_window_view[k] = {window[4], window[3], window[2], window[1], window[0]};

      // G_k row y for the L stage
      logic [SAMPLE_BITS-1:0] band_entry [gy_depth(k)];
      localparam int BAND_POINTER = $clog2(gy_depth(k));

      logic [BAND_POINTER-1:0] band_write;
      logic [BAND_POINTER-1:0] band_read;
      logic                   band_push;
      logic                   band_pop;

      assign band_push = advance_level[k] && g_p2.valid && g_p2.real_column && (g_p2.level == 3'(k)) && g_band[k];
      assign band_pop = advance_level[k] && l_p3.valid && l_p3.real_column && (l_p3.level == 3'(k));
      assign gy_view[k] = band_entry[band_read];

      always_ff @(posedge level_clk[k]) begin
        if (band_push)
          band_entry[band_write] <= g_band_tap;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          band_write <= '0;
          band_read <= '0;
        end else begin
          if (band_push)
            band_write <= (band_write == BAND_POINTER'(gy_depth(k) - 1)) ? '0 : band_write + 1'b1;
          if (band_pop)
            band_read <= (band_read == BAND_POINTER'(gy_depth(k) - 1)) ? '0 : band_read + 1'b1;
        end
      end

      // EXPAND sums of G_k+1 and their window
      logic [16:0] sum_entry [LU_DEPTH];
      logic        sum_write;
      logic        sum_read;
      logic        sum_push;
      logic        sum_pop;
      logic [16:0] expand_window [3];
      logic        l_move;

      assign sum_push = g_expand_push && (g_p2.level == 3'(k + 1));
      assign l_move = advance_level[k] && l_p0.valid && l_p0.shift && (l_p0.level == 3'(k));
      assign sum_pop = l_move && l_p0.sum_real;

      always_ff @(posedge level_clk[k]) begin
        if (sum_push)
          sum_entry[sum_write] <= g_expand_sum;
        if (l_move) begin
          if (l_p0.sum_real)
            expand_window[0] <= sum_entry[sum_read];
          else if (l_p0.sum_mirror)
            expand_window[0] <= (width[k+1] == size_t'(1)) ? expand_window[0] : expand_window[1];
          else
            expand_window[0] <= expand_window[0];
          expand_window[1] <= expand_window[0];
          expand_window[2] <= expand_window[1];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_write <= 1'b0;
          sum_read <= 1'b0;
        end else begin
          if (sum_push)
            sum_write <= !sum_write;
          if (sum_pop)
            sum_read <= !sum_read;
        end
      end

      assign l_window_view[k] = {expand_window[2], expand_window[1], expand_window[0]};

      // Band samples, their squares and local means
      // The square of the newest sample waits in the shared squarer's
      // register, and moves into square[1] in P5 of the token whose sample
      // moved in P3. In P5, square[i] is the square of energy[i] of that
      // token. Energy[3] stays only as the source of the mirror at W_k + 1.
      logic [BAND_BITS-1:0]   energy [4];
      logic [SQUARE_BITS-1:0] square [1:4];
      logic [SAMPLE_BITS-1:0] mean [3];
      logic [BAND_BITS-1:0]   mirror_source;
      logic                   energy_move;
      logic                   square_move;

      assign mirror_source = (l_p3.mirror_1 || width[k] == size_t'(2)) ? energy[1] : energy[3];

      assign energy_move = advance_level[k] && l_p3.valid && (l_p3.level == 3'(k));
      assign square_move = advance_level[k] && map_token && (map_level[0] == 3'(k));

      always_ff @(posedge level_clk[k]) begin
        if (energy_move) begin
          if (l_p3.mirror_1 || l_p3.mirror_2)
            energy[0] <= mirror_source;
          else
            energy[0] <= l_band;
          for (int i = 1; i < 4; i++)
            energy[i] <= energy[i-1];
          mean[0] <= l_mean;
          mean[1] <= mean[0];
          mean[2] <= mean[1];
        end
        if (square_move) begin
          square[1] <= l_square_newest;
          for (int i = 2; i < 5; i++)
            square[i] <= square[i-1];
        end
      end

      assign l_mirror_view[k] = mirror_source;
      assign l_centre_view[k] = energy[2];
      assign l_square_view[k] = {square[4], square[3], square[2], square[1]};
      assign l_mean_view[k] = mean[2];

      // EXPAND sums of R_k+1 and their window; level 5 takes those of G_6
      // with two fraction bits, since R_6 is G_6
      logic [18:0] recon_entry [ru_depth(k)];
      localparam int RECON_POINTER = $clog2(ru_depth(k));

      logic [RECON_POINTER-1:0] recon_write;
      logic [RECON_POINTER-1:0] recon_read;
      logic        recon_push;
      logic        recon_pop;
      logic [18:0] recon_value;
      logic [18:0] recon_window [3];
      logic        r_move;

      if (k == 5) begin : g_from_residual
        assign recon_push = g_expand_push && (g_p2.level == 3'd6);
        assign recon_value = {g_expand_sum, 2'b00};
      end else begin : g_from_recon
        assign recon_push = r_expand_push && (r_p6.level == 3'(k + 1));
        assign recon_value = r_expand_sum;
      end

      assign r_move = advance_level[k] && r_p0.valid && r_p0.shift && r_made[k] && (r_p0.level == 3'(k));
      assign recon_pop = r_move && r_p0.sum_real;

      always_ff @(posedge level_clk[k]) begin
        if (recon_push)
          recon_entry[recon_write] <= recon_value;
        if (r_move) begin
          if (r_p0.sum_real)
            recon_window[0] <= recon_entry[recon_read];
          else if (r_p0.sum_mirror)
            recon_window[0] <= (width[k+1] == size_t'(1)) ? recon_window[0] : recon_window[1];
          else
            recon_window[0] <= recon_window[0];
          recon_window[1] <= recon_window[0];
          recon_window[2] <= recon_window[1];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          recon_write <= '0;
          recon_read <= '0;
        end else begin
          if (recon_push)
            recon_write <= (recon_write == RECON_POINTER'(ru_depth(k) - 1)) ? '0 : recon_write + 1'b1;
          if (recon_pop)
            recon_read <= (recon_read == RECON_POINTER'(ru_depth(k) - 1)) ? '0 : recon_read + 1'b1;
        end
      end

      assign r_window_view[k] = {recon_window[2], recon_window[1], recon_window[0]};

      // R read word and the new-row pair
      logic [31:0]           r_pending;
      logic [RECON_BITS-1:0] r_stored_odd [2];
      logic [RECON_BITS-1:0] r_value_even;

      always_ff @(posedge level_clk[k]) begin
        if (advance_level[k] && r_p4.valid && (r_p4.level == 3'(k))) begin
          if (r_p4.column[0]) begin
            r_pending <= ram_rd_data[2];
          end else begin
            r_stored_odd[0] <= r_pending[31:16];
            r_stored_odd[1] <= ram_rd_data[2][31:16];
            r_value_even <= r_value;
          end
        end
      end

      assign r_pending_view[k] = r_pending;
      assign r_odd_view[k] = {r_stored_odd[1], r_stored_odd[0]};
      assign r_value_even_view[k] = r_value_even;

      // Returned band samples
      if (k < 5) begin : g_take
        logic [MAPPED_BITS-1:0] take_entry [TAKE_DEPTH];
        logic [1:0]             take_write;
        logic [1:0]             take_read;

        always_ff @(posedge level_clk[k]) begin
          if (return_valid[k])
            take_entry[take_write] <= return_sample;
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            take_write <= '0;
            take_read <= '0;
          end else begin
            if (return_valid[k])
              take_write <= take_write + 1'b1;
            if (r_take && (r_p2.level == 3'(k)))
              take_read <= take_read + 1'b1;
          end
        end

        assign take_view[k] = take_entry[take_read];
      end
    end
  end

  // ASSERTIONS
  // A frame starts only after the last one has drained, which the per-stage
  // pass counters rely on.
  always_ff @(posedge clk) begin
    if (rst_n && advance && pass_start && frame_first_pass)
      frame_idle: assert (history == '0);
  end

  // The local copies of advance equal it in every cycle.
  always_ff @(posedge clk) begin
    if (rst_n)
      advance_copies: assert ({advance_g, advance_l, advance_map, advance_r, advance_level}
                              == {9{advance}});
  end

  for (genvar k = 2; k <= 6; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && advance) begin
        if (g_done[k] && !(start_counted && start_work_held[k-2]))
          g_count_open: assert (g_count[k] != '0);
        if (start_counted && start_work_held[k-2] && !g_done[k])
          g_count_room: assert (g_count[k] != '1);
        if (g_level[k].g_setup_1)
          g_one_pass: assert (!g_level[k].g_running && !g_level[k].g_armed);
        if (g_level[k].g_running || g_level[k].g_armed)
          g_work_open: assert (g_count[k] != '0);
        // Tokens past the last output column only drain the pipeline.
        if ((g_p0.valid && g_p0.level == 3'(k) && g_p0.real_column)
            || (g_p2.valid && g_p2.level == 3'(k) && (g_p2.real_column || g_p2.output_column))
            || (g_p3.valid && g_p3.level == 3'(k) && g_p3.output_column))
          g_gate_open: assert (level_open[k] && g_open);
      end
    end
  end

  for (genvar k = 2; k <= 5; k++) begin : g_check_upper
    always_ff @(posedge clk) begin
      if (rst_n && advance) begin
        if (l_done[k] && !(start_counted && start_work_held[k+3]))
          l_count_open: assert (l_count[k] != '0);
        if (start_counted && start_work_held[k+3] && !l_done[k])
          l_count_room: assert (l_count[k] != '1);
        if (r_done[k] && !(start_counted && start_work_held[k+7]))
          r_count_open: assert (r_count[k] != '0);
        if (start_counted && start_work_held[k+7] && !r_done[k])
          r_count_room: assert (r_count[k] != '1);
        if (g_level[k].g_upper.l_setup_1)
          l_one_pass: assert (!g_level[k].g_upper.l_running && !g_level[k].g_upper.l_armed);
        if (g_level[k].g_upper.r_setup_1)
          r_one_pass: assert (!g_level[k].g_upper.r_running && !g_level[k].g_upper.r_armed);
        if ((l_p0.valid && l_p0.level == 3'(k) && l_p0.shift && l_p0.sum_real)
            || (l_p4.valid && l_p4.level == 3'(k) && l_p4.output_column)
            || (map_token && map_level[0] == 3'(k) && map_in_valid))
          l_gate_open: assert (level_open[k] && l_open);
        if ((r_p0.valid && r_p0.level == 3'(k) && r_p0.shift && r_p0.sum_real)
            || (r_p6.valid && r_p6.level == 3'(k) && r_p6.real_column))
          r_gate_open: assert (level_open[k] && r_open);
      end
    end
  end

endmodule
