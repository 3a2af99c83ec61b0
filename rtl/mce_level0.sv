// Level 0: G_0 line ring, REDUCE to G_1, band 0 and its mapping, two samples a cycle.
module mce_level0
  import mce_pkg::*;
#(
  parameter int SEGMENTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance_next,

  // PASS DESCRIPTOR
  input  logic                   pass_start,
  input  logic [PASS_BITS-1:0]   pass_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0]  frame_width,   // even
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0]  frame_height,
  input  logic                   height_known,
  input  logic                   frame_first_pass,
  input  logic [2*SAMPLE_BITS-1:0] in_samples,

  // G_1 STREAMS
  output logic                   g1_valid,
  output logic [SAMPLE_BITS-1:0] g1_sample,
  input  logic                   expand_g1_valid,
  input  logic [SAMPLE_BITS+2:0] expand_g1_sum,

  // BAND 0 WRITE
  output logic                   band0_valid,
  output logic [2*MAPPED_BITS-1:0] band0_samples,
  output logic                   band0_first,
  output logic                   band0_last,

  // CONFIGURATION
  input  config_bus_t                     config_bus,
  output logic [CONFIG_DATA_BITS-1:0]     config_answer
);

  localparam int SLOTS = 4;
  localparam int WORD_BITS = 9;
  localparam int TAPS = 5;
  localparam int INPUT_TAP = SLOTS;            // source index of the incoming row
  localparam int COLUMN_BITS = SAMPLE_BITS + 4;     // V, vertical REDUCE sum
  localparam int ROW_SUM_BITS = SAMPLE_BITS + 8;    // S, full REDUCE sum
  localparam int EXPAND_BITS = SAMPLE_BITS + 3;     // U, vertical EXPAND sum
  localparam int G0_DELAY = OFFSET_EXPAND_G1 + 2;
  localparam int RING_TAIL = 7;                // cycles from the last read to the last G_1 write
  localparam int OPEN_BITS = 2;

  typedef struct packed {
    logic [SAMPLE_BITS-1:0] odd;
    logic [SAMPLE_BITS-1:0] even;
  } pair_t;

  typedef struct packed {
    logic [COLUMN_BITS-1:0] odd;
    logic [COLUMN_BITS-1:0] even;
  } column_pair_t;

  typedef struct packed {
    logic signed [BAND_BITS-1:0] odd;
    logic signed [BAND_BITS-1:0] even;
  } band_pair_t;

  typedef struct packed {
    logic [SQUARE_BITS-1:0] odd;
    logic [SQUARE_BITS-1:0] even;
  } square_pair_t;

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // PASS MODES
  logic                  pass_begins;
  logic                  mode_write;          // the pass brings input row t
  logic                  mode_reduce;         // the pass makes G_1 row (t-2)/2
  logic                  mode_band;           // the pass makes L_0 row t-4
  logic [1:0]            pass_slot;
  logic                  pass_top;
  logic                  height_odd;
  logic                  height_one;          // every tap reads row 0
  logic                  height_two;          // row -2 folds onto row 0
  logic [TAPS-1:0]       tap_beyond;          // tap row lies past the last line
  logic [WIDTH_BITS:0]   rows_past;
  logic [WIDTH_BITS-1:0] reduce_limit;
  logic                  input_row;
  logic                  reduce_row;
  logic                  band_row;
  logic [WORD_BITS-1:0]  last_word;

  assign pass_begins = advance & pass_start;
  assign last_word = WORD_BITS'(frame_width[WIDTH_BITS-1:1] - 1'b1);
  assign rows_past = {1'b0, pass_index} - {1'b0, frame_height};
  assign reduce_limit = frame_height + WIDTH_BITS'(frame_height[0]);

  assign input_row = ~height_known | (pass_index < frame_height);
  assign reduce_row = ~pass_index[0] & (pass_index >= PASS_BITS'(2))
                      & (~height_known | (pass_index <= reduce_limit));
  assign band_row = (pass_index >= PASS_BITS'(4))
                    & (~height_known | (pass_index < frame_height + WIDTH_BITS'(4)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_write <= 1'b0;
      mode_reduce <= 1'b0;
      mode_band <= 1'b0;
      pass_slot <= '0;
      pass_top <= 1'b0;
      height_odd <= 1'b0;
      height_one <= 1'b0;
      height_two <= 1'b0;
      tap_beyond <= '0;
    end else if (pass_begins) begin
      mode_write <= input_row;
      mode_reduce <= reduce_row;
      mode_band <= band_row;
      pass_slot <= pass_index[1:0];
      pass_top <= pass_index == PASS_BITS'(2);
      height_odd <= frame_height[0];
      height_one <= height_known & (frame_height == WIDTH_BITS'(1));
      height_two <= height_known & (frame_height == WIDTH_BITS'(2));
      for (int i = 0; i < TAPS; i++)
        tap_beyond[i] <= height_known & ~rows_past[WIDTH_BITS]
                         & (rows_past >= (WIDTH_BITS+1)'(TAPS - 1 - i));
    end
  end

  // TAP SOURCES
  // Tap i reads row t-4+i. Rows above the frame and past its last line are
  // mirrored onto rows that the ring or the incoming line already holds.
  // Frames of one or two lines need a second fold, which the two height
  // flags supply.
  localparam logic [SLOTS:0] FROM_SLOT_0 = (SLOTS+1)'(1);
  localparam logic [SLOTS:0] FROM_SLOT_1 = (SLOTS+1)'(2);
  localparam logic [SLOTS:0] FROM_INPUT = (SLOTS+1)'(1) << INPUT_TAP;

  logic [TAPS-1:0][SLOTS:0] tap_source;       // one-hot: slot 0..3 or the input
  logic [TAPS-1:0][SLOTS:0] tap_source_next;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic [1:0]     slot;
    logic [SLOTS:0] from_slot;
    logic           top_row_0;
    logic           top_row_1;
    logic           from_input;

    assign slot = tap_beyond[i] ? {height_odd, 1'b0} + 2'd2 - pass_slot - 2'(i)
                                : pass_slot + 2'(i);
    assign from_slot = FROM_SLOT_0 << slot;
    assign top_row_0 = pass_top && i == 0;
    assign top_row_1 = pass_top && i == 1;
    assign from_input = (top_row_0 && !height_two) || (!tap_beyond[i] && i == TAPS - 1);

    assign tap_source_next[i] = (height_one || (top_row_0 && height_two)) ? FROM_SLOT_0
                              : from_input                                 ? FROM_INPUT
                              : top_row_1                                  ? FROM_SLOT_1
                              : from_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_source <= '0;
    else if (advance)
      tap_source <= tap_source_next;
  end

  // STAGE CLOCK GATES
  // Each count holds the passes that still have work in the stage.
  logic                 ring_opens, ring_closes;
  logic                 band_opens, band_closes;
  logic [OPEN_BITS-1:0] ring_open, ring_open_next;
  logic [OPEN_BITS-1:0] band_open, band_open_next;
  logic                 ring_enable, band_enable;
  logic                 ring_clk, band_clk;

  assign ring_opens = pass_begins & (input_row | reduce_row | band_row);
  assign band_opens = pass_begins & band_row;
  assign ring_open_next = ring_open + OPEN_BITS'(ring_opens) - OPEN_BITS'(ring_closes);
  assign band_open_next = band_open + OPEN_BITS'(band_opens) - OPEN_BITS'(band_closes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_open <= '0;
      band_open <= '0;
      ring_enable <= 1'b0;
      band_enable <= 1'b0;
    end else begin
      ring_open <= ring_open_next;
      band_open <= band_open_next;
      ring_enable <= ring_open_next != '0;
      band_enable <= band_open_next != '0;
    end
  end

  mce_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_enable),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  mce_clock_gate u_band_gate (
    .clk     (clk),
    .enable  (band_enable),
    .scan_en (scan_en),
    .gclk    (band_clk)
  );

  // RING READ SEQUENCE
  // Word b of every slot is read in cycle b. The counter rests at zero
  // between passes, so cycle 0 reads word 0 without waiting for a flop.
  logic                 read_active;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_issue;
  logic                 read_issue_last;
  logic [SLOTS-1:0]     read_enable;
  logic                 read_valid_1, read_valid_2;
  logic [WORD_BITS-1:0] read_word_1, read_word_2;
  logic [RING_TAIL-1:0] ring_tail;

  assign read_issue = pass_start | read_active;
  assign read_issue_last = read_active & (read_word == last_word);

  always_comb begin
    for (int m = 0; m < SLOTS; m++)
      read_enable[m] = pass_start
                       | (read_active & (mode_reduce | (mode_band & (pass_slot == 2'(m)))));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= '0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_word_1 <= '0;
      read_word_2 <= '0;
      ring_tail <= '0;
    end else if (advance) begin
      if (pass_start) begin
        read_active <= 1'b1;
        read_word <= WORD_BITS'(1);
      end else if (read_issue_last) begin
        read_active <= 1'b0;
        read_word <= '0;
      end else if (read_active) begin
        read_word <= read_word + 1'b1;
      end
      read_valid_1 <= read_issue;
      read_valid_2 <= read_valid_1;
      read_word_1 <= read_word;
      read_word_2 <= read_word_1;
      ring_tail <= {ring_tail[RING_TAIL-2:0],
                    read_issue_last & (mode_write | mode_reduce | mode_band)};
    end
  end

  assign ring_closes = advance & ring_tail[RING_TAIL-1];

  // INPUT ROW
  pair_t input_1;
  pair_t input_2;

  always_ff @(posedge clk) begin
    if (advance & read_issue)
      input_1 <= in_samples;
  end

  always_ff @(posedge ring_clk) begin
    if (advance)
      input_2 <= input_1;
  end

  // G_0 RING
  // Row t goes into the slot of row t-4 two words behind the read of that slot.
  pair_t [SLOTS-1:0]       ring_data;
  logic [SLOTS-1:0]        write_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0][31:0]  read_data;           // bits 15:14 and 31:30 are always zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]             write_data;

  assign write_data = {2'b00, input_2.odd, 2'b00, input_2.even};

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    assign write_enable[m] = read_valid_2 & mode_write & (pass_slot == 2'(m));
    assign ring_data[m].even = read_data[m][0 +: SAMPLE_BITS];
    assign ring_data[m].odd = read_data[m][16 +: SAMPLE_BITS];
  end

  mce_line_ram u_ram_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .wr_en        (write_enable[0]),
    .wr_addr      (read_word_2),
    .wr_data      (write_data),
    .rd_en        (read_enable[0]),
    .rd_addr      (read_word),
    .rd_data      (read_data[0])
  );

  mce_line_ram u_ram_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .wr_en        (write_enable[1]),
    .wr_addr      (read_word_2),
    .wr_data      (write_data),
    .rd_en        (read_enable[1]),
    .rd_addr      (read_word),
    .rd_data      (read_data[1])
  );

  mce_line_ram u_ram_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .wr_en        (write_enable[2]),
    .wr_addr      (read_word_2),
    .wr_data      (write_data),
    .rd_en        (read_enable[2]),
    .rd_addr      (read_word),
    .rd_data      (read_data[2])
  );

  mce_line_ram u_ram_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .wr_en        (write_enable[3]),
    .wr_addr      (read_word_2),
    .wr_data      (write_data),
    .rd_en        (read_enable[3]),
    .rd_addr      (read_word),
    .rd_data      (read_data[3])
  );

  // VERTICAL REDUCE
  pair_t [TAPS-1:0] tap;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap_mux
    pair_t picked;

    always_comb begin
      picked = tap_source[i][INPUT_TAP] ? input_2 : '0;
      for (int m = 0; m < SLOTS; m++)
        picked = picked | (tap_source[i][m] ? ring_data[m] : '0);
    end

    assign tap[i] = picked;
  end

  logic                     column_valid_1;
  logic [SAMPLE_BITS:0]     outer_even, outer_odd;    // rows t-4 and t
  logic [SAMPLE_BITS:0]     inner_even, inner_odd;    // rows t-3 and t-1
  logic [SAMPLE_BITS+1:0]   centre_even, centre_odd;  // 3 x row t-2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid_1 <= 1'b0;
    end else if (advance) begin
      column_valid_1 <= read_valid_2 & mode_reduce;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (advance) begin
      outer_even <= tap[0].even + tap[4].even;
      outer_odd <= tap[0].odd + tap[4].odd;
      inner_even <= tap[1].even + tap[3].even;
      inner_odd <= tap[1].odd + tap[3].odd;
      centre_even <= (SAMPLE_BITS+2)'(tap[2].even) + {tap[2].even, 1'b0};
      centre_odd <= (SAMPLE_BITS+2)'(tap[2].odd) + {tap[2].odd, 1'b0};
    end
  end

  column_pair_t column;

  assign column.even = COLUMN_BITS'(outer_even) + {inner_even, 2'b00} + {centre_even, 1'b0};
  assign column.odd = COLUMN_BITS'(outer_odd) + {inner_odd, 2'b00} + {centre_odd, 1'b0};

  // HORIZONTAL REDUCE WINDOW
  // After the last column pair the window shifts once more and keeps the
  // newest even column, which stands in for the mirrored column W.
  logic         column_tail;
  logic         window_valid_0, window_valid_1, window_valid_2;
  logic         window_tail_0, window_tail_1;
  column_pair_t window_0, window_1, window_2;

  assign column_tail = ~column_valid_1 & window_valid_0 & ~window_tail_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_0 <= 1'b0;
      window_valid_1 <= 1'b0;
      window_valid_2 <= 1'b0;
      window_tail_0 <= 1'b0;
      window_tail_1 <= 1'b0;
    end else if (advance) begin
      window_valid_0 <= column_valid_1 | column_tail;
      window_valid_1 <= window_valid_0;
      window_valid_2 <= window_valid_1;
      window_tail_0 <= column_tail;
      window_tail_1 <= window_tail_0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (advance) begin
      if (column_valid_1)
        window_0 <= column;
      window_1 <= window_0;
      window_2 <= window_1;
    end
  end

  // HORIZONTAL REDUCE
  logic                   sample_valid;
  logic                   sample_first;
  logic [COLUMN_BITS-1:0] previous_even, previous_odd;
  logic                   row_valid_1, row_valid_2;
  logic [COLUMN_BITS:0]   row_outer;           // V(2n-2) + V(2n+2)
  logic [COLUMN_BITS:0]   row_inner;           // V(2n-1) + V(2n+1)
  logic [COLUMN_BITS+1:0] row_centre;          // 3 V(2n)
  logic [ROW_SUM_BITS-1:0] row_part_a, row_part_b;
  logic [ROW_SUM_BITS-1:0] row_sum;

  assign sample_valid = window_valid_0 & window_valid_1 & ~window_tail_1;
  assign sample_first = ~window_valid_2;
  assign previous_even = sample_first ? window_0.even : window_2.even;
  assign previous_odd = sample_first ? window_1.odd : window_2.odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_1 <= 1'b0;
      row_valid_2 <= 1'b0;
      g1_valid <= 1'b0;
    end else if (advance) begin
      row_valid_1 <= sample_valid;
      row_valid_2 <= row_valid_1;
      g1_valid <= row_valid_2;
    end
  end

  assign row_sum = row_part_a + row_part_b;

  always_ff @(posedge ring_clk) begin
    if (advance) begin
      row_outer <= previous_even + window_0.even;
      row_inner <= previous_odd + window_1.odd;
      row_centre <= (COLUMN_BITS+2)'(window_1.even) + {window_1.even, 1'b0};
      row_part_a <= ROW_SUM_BITS'(row_outer) + {row_inner, 2'b00};
      row_part_b <= {row_centre, 1'b0} + ROW_SUM_BITS'(128);
      g1_sample <= SAMPLE_BITS'(row_sum >> 8);
    end
  end

  // G_0 ROW FOR L_0
  // Row t-4 is read with the REDUCE taps and held until its local mean arrives.
  pair_t g0_delay [G0_DELAY];

  always_ff @(posedge band_clk) begin
    if (advance) begin
      g0_delay[0] <= ring_data[pass_slot];
      for (int k = 1; k < G0_DELAY; k++)
        g0_delay[k] <= g0_delay[k-1];
    end
  end

  // EXPAND WINDOW
  logic                   mean_tail;
  logic                   mean_start;       // U(1) arrives, the left mirror of pair 0
  logic                   expand_valid_0, expand_valid_1;
  logic                   expand_tail_0, expand_tail_1;
  logic [EXPAND_BITS-1:0] expand_0, expand_1, expand_2;

  assign mean_tail = ~expand_g1_valid & expand_valid_0 & ~expand_tail_0;
  assign mean_start = expand_valid_0 & ~expand_valid_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_valid_0 <= 1'b0;
      expand_valid_1 <= 1'b0;
      expand_tail_0 <= 1'b0;
      expand_tail_1 <= 1'b0;
    end else if (advance) begin
      expand_valid_0 <= expand_g1_valid | mean_tail;
      expand_valid_1 <= expand_valid_0;
      expand_tail_0 <= mean_tail;
      expand_tail_1 <= expand_tail_0;
    end
  end

  always_ff @(posedge band_clk) begin
    if (advance) begin
      expand_0 <= expand_g1_valid ? expand_g1_sum : expand_1;
      expand_1 <= expand_0;
      expand_2 <= mean_start ? expand_g1_sum : expand_1;
    end
  end

  // HORIZONTAL EXPAND
  logic                   mean_valid;
  logic                   mean_valid_1, mean_valid_2;
  logic [EXPAND_BITS:0]   mean_outer;          // U(p-1) + U(p+1)
  logic [EXPAND_BITS+1:0] mean_centre;         // 3 U(p)
  logic [EXPAND_BITS:0]   mean_inner;          // U(p) + U(p+1)
  logic [EXPAND_BITS+2:0] mean_total_even;
  logic [EXPAND_BITS+2:0] mean_total_odd;
  pair_t                  mean;

  assign mean_valid = expand_valid_0 & expand_valid_1 & ~expand_tail_1;

  assign mean_total_even = (EXPAND_BITS+3)'(mean_outer) + {mean_centre, 1'b0}
                           + (EXPAND_BITS+3)'(32);
  assign mean_total_odd = {mean_inner, 2'b00} + (EXPAND_BITS+3)'(32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid_1 <= 1'b0;
      mean_valid_2 <= 1'b0;
    end else if (advance) begin
      mean_valid_1 <= mean_valid;
      mean_valid_2 <= mean_valid_1;
    end
  end

  always_ff @(posedge band_clk) begin
    if (advance) begin
      mean_outer <= expand_2 + expand_0;
      mean_centre <= (EXPAND_BITS+2)'(expand_1) + {expand_1, 1'b0};
      mean_inner <= expand_1 + expand_0;
      mean.even <= SAMPLE_BITS'(mean_total_even >> 6);
      mean.odd <= SAMPLE_BITS'(mean_total_odd >> 6);
    end
  end

  // BAND 0
  band_pair_t band;
  pair_t      g0_row;

  assign g0_row = g0_delay[G0_DELAY-1];
  assign band.even = $signed({1'b0, g0_row.even}) - $signed({1'b0, mean.even});
  assign band.odd = $signed({1'b0, g0_row.odd}) - $signed({1'b0, mean.odd});

  // ENERGY WINDOW
  // The pair after the last one holds L(W-2) and L(W-3), the mirrored
  // samples W and W+1, so both lanes see a reflected window.
  logic       band_tail;
  logic       band_valid_0, band_valid_1, band_valid_2;
  logic       band_tail_0, band_tail_1;
  band_pair_t band_0, band_1;
  pair_t      mean_0, mean_1;

  assign band_tail = ~mean_valid_2 & band_valid_0 & ~band_tail_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid_0 <= 1'b0;
      band_valid_1 <= 1'b0;
      band_valid_2 <= 1'b0;
      band_tail_0 <= 1'b0;
      band_tail_1 <= 1'b0;
    end else if (advance) begin
      band_valid_0 <= mean_valid_2 | band_tail;
      band_valid_1 <= band_valid_0;
      band_valid_2 <= band_valid_1;
      band_tail_0 <= band_tail;
      band_tail_1 <= band_tail_0;
    end
  end

  always_ff @(posedge band_clk) begin
    if (advance) begin
      if (mean_valid_2)
        band_0 <= band;
      else
        band_0.odd <= band_1.odd;
      band_1 <= band_0;
      mean_0 <= mean;
      mean_1 <= mean_0;
    end
  end

  // ENERGY SQUARES
  // Each pair is squared once, out of band_0, so square_k holds the squares
  // of what band_k held one edge earlier. Both lanes read their windows from
  // the same three pairs. While pair 0 is in stage 1 its left mirrors L(1)
  // and L(2) are taken from square_1 and square_0.
  logic [BAND_MAP_LATENCY-1:0] map_first_delay;      // bit 0: pair 0 in stage 1
  square_pair_t              square_0, square_1, square_2;
  logic                      square_first;
  logic [SQUARE_BITS-1:0]    left_1, left_2;          // squares of L(x-1) and L(x-2), even lane

  mce_band_square u_square_even (
    .clk    (band_clk),
    .enable (advance),
    .sample (band_0.even),
    .square (square_0.even)
  );

  mce_band_square u_square_odd (
    .clk    (band_clk),
    .enable (advance),
    .sample (band_0.odd),
    .square (square_0.odd)
  );

  always_ff @(posedge band_clk) begin
    if (advance) begin
      square_1 <= square_0;
      square_2 <= square_1;
    end
  end

  logic                      map_valid;
  logic                      map_first;
  logic [5*SQUARE_BITS-1:0]  squares_even;
  logic [5*SQUARE_BITS-1:0]  squares_odd;

  assign map_valid = band_valid_0 & band_valid_1 & ~band_tail_1;
  assign map_first = ~band_valid_2;

  assign square_first = map_first_delay[0];
  assign left_1 = square_first ? square_1.odd : square_2.odd;
  assign left_2 = square_first ? square_0.even : square_2.even;

  assign squares_even = {square_0.even, square_1.odd, square_1.even, left_1, left_2};
  assign squares_odd = {square_0.odd, square_0.even, square_1.odd, square_1.even, left_1};

  // CURVE BANKS
  // Each lane has its own copy of the band 0 curve beside its band map.
  // Only the even lane's answers reads.
  logic [SEGMENTS*POINT_BITS-1:0]          even_curve_point, odd_curve_point;
  logic [SEGMENTS*VALUE_BITS-1:0]          even_curve_value, odd_curve_value;
  logic [SEGMENTS*SLOPE_BITS-1:0]          even_curve_slope, odd_curve_slope;
  logic [NOISE_ENTRIES*NOISE_BITS-1:0]     even_noise_table, odd_noise_table;
  logic [2:0]                              even_noise_shift, odd_noise_shift;

  mce_curve_bank #(
    .SEGMENTS       (SEGMENTS),
    .FIRST_BAND     (0),
    .BANDS          (1),
    .ANSWERS_CURVES (1'b1),
    .ANSWERS_NOISE  (1'b0)
  ) u_bank_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .config_bus    (config_bus),
    .config_answer (config_answer),
    .curve_point   (even_curve_point),
    .curve_value   (even_curve_value),
    .curve_slope   (even_curve_slope),
    .noise_table   (even_noise_table),
    .noise_shift   (even_noise_shift)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mce_curve_bank #(
    .SEGMENTS       (SEGMENTS),
    .FIRST_BAND     (0),
    .BANDS          (1),
    .ANSWERS_CURVES (1'b0),
    .ANSWERS_NOISE  (1'b0)
  ) u_bank_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .config_bus    (config_bus),
    .config_answer (),
    .curve_point   (odd_curve_point),
    .curve_value   (odd_curve_value),
    .curve_slope   (odd_curve_slope),
    .noise_table   (odd_noise_table),
    .noise_shift   (odd_noise_shift)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BAND MAPS
  logic                   mapped_valid;
  logic [MAPPED_BITS-1:0] mapped_even, mapped_odd;

  mce_band_map #(
    .SEGMENTS (SEGMENTS),
    .BANDS    (1)
  ) u_map_even (
    .clk         (band_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (map_valid),
    .band_select (1'b0),
    .sample      (band_1.even),
    .mean        (mean_1.even),
    .squares     (squares_even),
    .curve_point (even_curve_point),
    .curve_value (even_curve_value),
    .curve_slope (even_curve_slope),
    .noise_table (even_noise_table),
    .noise_shift (even_noise_shift),
    .out_valid   (mapped_valid),
    .mapped      (mapped_even)
  );

  // The odd lane's valid is the even lane's.
  /* verilator lint_off PINCONNECTEMPTY */
  mce_band_map #(
    .SEGMENTS (SEGMENTS),
    .BANDS    (1)
  ) u_map_odd (
    .clk         (band_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (map_valid),
    .band_select (1'b0),
    .sample      (band_1.odd),
    .mean        (mean_1.odd),
    .squares     (squares_odd),
    .curve_point (odd_curve_point),
    .curve_value (odd_curve_value),
    .curve_slope (odd_curve_slope),
    .noise_table (odd_noise_table),
    .noise_shift (odd_noise_shift),
    .out_valid   (),
    .mapped      (mapped_odd)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BAND 0 PUSH
  logic [BAND_MAP_LATENCY-1:0] map_last_delay;
  logic                        row0_pending;        // band 0 row 0 not yet pushed
  logic                        push_first;

  assign push_first = map_first_delay[BAND_MAP_LATENCY-1] & row0_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_first_delay <= '0;
      map_last_delay <= '0;
      row0_pending <= 1'b0;
      band0_valid <= 1'b0;
      band0_first <= 1'b0;
      band0_last <= 1'b0;
    end else if (advance) begin
      map_first_delay <= {map_first_delay[BAND_MAP_LATENCY-2:0], map_valid & map_first};
      map_last_delay <= {map_last_delay[BAND_MAP_LATENCY-2:0], map_valid & band_tail_0};
      band0_valid <= mapped_valid;
      band0_first <= mapped_valid & push_first;
      band0_last <= mapped_valid & map_last_delay[BAND_MAP_LATENCY-1];
      if (pass_start & frame_first_pass)
        row0_pending <= 1'b1;
      else if (mapped_valid & push_first)
        row0_pending <= 1'b0;
    end
  end

  always_ff @(posedge band_clk) begin
    if (advance)
      band0_samples <= {mapped_odd, mapped_even};
  end

  assign band_closes = advance & band0_valid & band0_last;

  // ASSERTIONS
  // A stage clock must run in every cycle that moves data through the stage.
  always_ff @(posedge clk) begin
    if (rst_n && advance && (column_valid_1 || window_valid_0 || window_valid_1 || row_valid_1 || row_valid_2))
      ring_gate_open: assert (ring_enable);
    if (rst_n && advance && (expand_g1_valid || expand_valid_0 || mean_valid || mean_valid_1 || mean_valid_2
                    || band_valid_0 || band_valid_1 || mapped_valid))
      band_gate_open: assert (band_enable);
    if (rst_n && ring_opens && !ring_closes)
      ring_count_room: assert (ring_open != '1);
    if (rst_n && ring_closes && !ring_opens)
      ring_count_open: assert (ring_open != '0);
    if (rst_n && band_opens && !band_closes)
      band_count_room: assert (band_open != '1);
    if (rst_n && band_closes && !band_opens)
      band_count_open: assert (band_open != '0);
  end

endmodule
