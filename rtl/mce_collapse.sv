// Final collapse step R_0 = L'_0 + EXPAND(R_1) and the pixel output stream.
module mce_collapse
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance_next,

  // PASS DESCRIPTOR
  input  logic                   pass_start,
  input  logic [PASS_BITS-1:0]   pass_index,
  input  logic [WIDTH_BITS-1:0]  frame_height,
  input  logic                   height_known,
  input  logic                   frame_first_pass,

  // R_1 VERTICAL SUMS
  input  logic                   expand_r1_valid,
  input  logic [RECON_BITS+2:0]  expand_r1_sum,

  // BAND 0 RETURN
  output logic                   band0_take,
  input  logic [2*MAPPED_BITS-1:0] band0_return,
  output logic                   take_soon,

  // PIXEL OUTPUT
  output logic                   out_ok,
  output logic [31:0]            m_pix_tdata,
  output logic                   m_pix_tvalid,
  input  logic                   m_pix_tready,
  output logic                   m_pix_tlast,
  output logic [1:0]             m_pix_tuser
);

  localparam int SUM_BITS = RECON_BITS + 3;       // U(p)
  localparam int PARTIAL_BITS = RECON_BITS + 5;
  localparam int Z_BITS = RECON_BITS + 2;         // 4 L' + EXPAND(R_1), signed
  localparam int BUFFER_DEPTH = 6;
  localparam int WRITES_AHEAD = ADVANCE_STAGES + 2;   // writes that out_ok must leave room for
  localparam int OPEN_BITS = 4;

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // STAGE CLOCK GATE
  // The gate stays open while any pass with an output row is unfinished.
  logic                 row_done;
  logic                 row_opens;
  logic [OPEN_BITS-1:0] open_passes;
  logic [OPEN_BITS-1:0] open_passes_next;
  logic                 gate_enable;
  logic                 gclk;

  assign row_opens = advance & pass_start & (pass_index >= PASS_BITS'(FLUSH_PASSES))
                     & (~height_known
                        | (pass_index - PASS_BITS'(FLUSH_PASSES) < PASS_BITS'(frame_height)));
  assign open_passes_next = open_passes + OPEN_BITS'(row_opens) - OPEN_BITS'(row_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_passes <= '0;
      gate_enable <= 1'b0;
    end else begin
      open_passes <= open_passes_next;
      gate_enable <= open_passes_next != '0;
    end
  end

  mce_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // R_1 WINDOW
  // After the last sum of a row one more entry is shifted in, U(W_1-2) in
  // place of U(W_1), so the last pair sees its reflected neighbour. The
  // left neighbour of pair 0 is U(1), loaded as it arrives, which keeps the
  // mirror select off the adder inputs.
  logic                valid_a, valid_b, valid_c;
  logic                tail_a, tail_b;
  logic                window_tail;
  logic                window_first;
  logic [SUM_BITS-1:0] sum_a, sum_b, sum_c;

  assign window_tail = ~expand_r1_valid & valid_a & ~tail_a;
  assign window_first = valid_a & ~valid_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      tail_a <= 1'b0;
      tail_b <= 1'b0;
    end else if (advance) begin
      valid_a <= expand_r1_valid | window_tail;
      valid_b <= valid_a;
      valid_c <= valid_b;
      tail_a <= window_tail;
      tail_b <= tail_a;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      sum_a <= expand_r1_valid ? expand_r1_sum : sum_b;
      sum_b <= sum_a;
      sum_c <= window_first ? expand_r1_sum : sum_b;
    end
  end

  // HORIZONTAL EXPAND, FIRST HALF
  logic                    pair_valid;
  logic                    pair_first;
  logic                    partial_valid, partial_first, partial_last;
  logic [PARTIAL_BITS-1:0] outer_even;       // U(p-1) + U(p+1)
  logic [PARTIAL_BITS-1:0] centre_even;      // 3 U(p)
  logic [PARTIAL_BITS-1:0] inner_odd;        // U(p) + U(p+1)

  assign pair_valid = valid_a & valid_b & ~tail_b;
  assign pair_first = ~valid_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else if (advance) begin
      partial_valid <= pair_valid;
      partial_first <= pair_first;
      partial_last <= tail_a;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      outer_even <= PARTIAL_BITS'(sum_c) + PARTIAL_BITS'(sum_a);
      centre_even <= PARTIAL_BITS'(sum_b) + PARTIAL_BITS'({sum_b, 1'b0});
      inner_odd <= PARTIAL_BITS'(sum_b) + PARTIAL_BITS'(sum_a);
    end
  end

  // HORIZONTAL EXPAND, SECOND HALF
  logic                  expand_valid, expand_first, expand_last;
  logic [RECON_BITS-1:0] expand_even;
  logic [RECON_BITS-1:0] expand_odd;
  logic [PARTIAL_BITS+1:0] total_even;
  logic [PARTIAL_BITS+1:0] total_odd;

  assign total_even = {2'b00, outer_even} + {centre_even, 1'b0} + (PARTIAL_BITS+2)'(32);
  assign total_odd = {inner_odd, 2'b00} + (PARTIAL_BITS+2)'(32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
      expand_first <= 1'b0;
      expand_last <= 1'b0;
    end else if (advance) begin
      expand_valid <= partial_valid;
      expand_first <= partial_first;
      expand_last <= partial_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      expand_even <= RECON_BITS'(total_even >> 6);
      expand_odd <= RECON_BITS'(total_odd >> 6);
    end
  end

  // BAND 0 TAKE
  logic [MAPPED_BITS-1:0] mapped_even;
  logic [MAPPED_BITS-1:0] mapped_odd;

  assign band0_take = partial_valid;

  // ROWS STILL TO TAKE
  // The notice is held from the pass start of every output row until that
  // row's last pair is taken, about 300 cycles of lead, and falls at once
  // after it, so a stall for band 0 never holds the end of a row.
  logic [OPEN_BITS-1:0] take_rows;
  logic                 row_taken;

  assign row_taken = advance & partial_valid & partial_last;
  assign take_soon = take_rows != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take_rows <= '0;
    else
      take_rows <= take_rows + OPEN_BITS'(row_opens) - OPEN_BITS'(row_taken);
  end

  always_ff @(posedge gclk) begin
    if (advance & partial_valid) begin
      mapped_even <= band0_return[0 +: MAPPED_BITS];
      mapped_odd <= band0_return[MAPPED_BITS +: MAPPED_BITS];
    end
  end

  // RECONSTRUCTION SUM
  logic                     sum_valid, sum_first, sum_last;
  logic signed [Z_BITS-1:0] z_even;
  logic signed [Z_BITS-1:0] z_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else if (advance) begin
      sum_valid <= expand_valid;
      sum_first <= expand_first;
      sum_last <= expand_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      z_even <= {{(Z_BITS-MAPPED_BITS-2){mapped_even[MAPPED_BITS-1]}}, mapped_even, 2'b00}
                + Z_BITS'(expand_even);
      z_odd <= {{(Z_BITS-MAPPED_BITS-2){mapped_odd[MAPPED_BITS-1]}}, mapped_odd, 2'b00}
               + Z_BITS'(expand_odd);
    end
  end

  // OUTPUT ROUNDING
  // Truncation: drop the two fraction bits, rounding towards minus infinity.
  logic signed [Z_BITS-1:0] scaled_even;
  logic signed [Z_BITS-1:0] scaled_odd;

  assign scaled_even = z_even >>> 2;
  assign scaled_odd = z_odd >>> 2;

  // OUTPUT SATURATION
  logic [SAMPLE_BITS-1:0] out_even;
  logic [SAMPLE_BITS-1:0] out_odd;

  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic signed [Z_BITS-1:0] value);
    if (value < 0)
      return '0;
    else if (value > Z_BITS'((1 << SAMPLE_BITS) - 1))
      return {SAMPLE_BITS{1'b1}};
    else
      return value[SAMPLE_BITS-1:0];
  endfunction

  assign out_even = saturate(scaled_even);
  assign out_odd = saturate(scaled_odd);

  // ROW FLAGS
  logic [WIDTH_BITS-1:0] row;
  logic                  row_first;
  logic                  row_last;
  logic                  pair_write;

  assign pair_write = advance & sum_valid;
  assign row_done = pair_write & sum_last;
  assign row_first = row == '0;
  assign row_last = height_known & (row == frame_height - 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row <= '0;
    else if (advance & pass_start & frame_first_pass)
      row <= '0;
    else if (row_done)
      row <= row + 1'b1;
  end

  // OUTPUT BUFFER
  typedef struct packed {
    logic [1:0]             user;
    logic                   last;
    logic [SAMPLE_BITS-1:0] odd;
    logic [SAMPLE_BITS-1:0] even;
  } beat_t;

  beat_t      buffer [BUFFER_DEPTH];
  beat_t      entry;
  beat_t      head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;
  logic       buffer_pop;

  assign entry.user = {sum_last & row_last, sum_first & row_first};
  assign entry.last = sum_last;
  assign entry.odd = out_odd;
  assign entry.even = out_even;

  assign head = buffer[read_pointer];
  assign buffer_pop = (buffer_count != '0) & (~m_pix_tvalid | m_pix_tready);
  assign buffer_count_next = buffer_count + {2'b00, pair_write} - {2'b00, buffer_pop};

  always_ff @(posedge clk) begin
    if (pair_write)
      buffer[write_pointer] <= entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      out_ok <= 1'b0;
    end else begin
      if (pair_write)
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 3'd1;
      if (buffer_pop)
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 3'd1;
      buffer_count <= buffer_count_next;
      out_ok <= 4'(buffer_count_next) + 4'(WRITES_AHEAD) <= 4'(BUFFER_DEPTH);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tlast <= 1'b0;
      m_pix_tuser <= '0;
    end else begin
      if (~m_pix_tvalid | m_pix_tready)
        m_pix_tvalid <= buffer_count != '0;
      if (buffer_pop) begin
        m_pix_tlast <= head.last;
        m_pix_tuser <= head.user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop)
      m_pix_tdata <= {2'b00, head.odd, 2'b00, head.even};
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && advance && (expand_r1_valid || valid_a || valid_b || partial_valid || expand_valid))
      gate_open: assert (gate_enable);
    if (rst_n && row_opens && !row_done)
      count_room: assert (open_passes != '1);
    if (rst_n && row_done && !row_opens)
      count_open: assert (open_passes != '0);
    if (rst_n && pair_write && !buffer_pop)
      buffer_room: assert (buffer_count != 3'(BUFFER_DEPTH));
    if (rst_n && row_taken && !row_opens)
      take_rows_open: assert (take_rows != '0);
  end

endmodule
