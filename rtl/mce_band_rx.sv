// Return buffers, credits and unpacking of bands 0 to 4 from the band return stream.
module mce_band_rx
  import mce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance_next,
  input  logic [1:0]               epoch,
  input  logic [WIDTH_BITS-1:0]    frame_width,
  input  logic [WIDTH_BITS-1:0]    frame_width_ahead,   // frame_width one cycle early

  // Bits [61:60] and tlast carry nothing the unpacking needs, because line
  // ends follow from the frame width.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              s_band_tdata,
  input  logic                     s_band_tvalid,
  output logic                     s_band_tready,
  input  logic                     s_band_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]               s_band_tdest,
  input  logic                     s_band_tuser,
  output logic [4:0]               s_band_credit,

  input  logic                     band0_take,
  output logic [2*MAPPED_BITS-1:0] band0_return,
  input  logic                     band1_take,
  output logic [MAPPED_BITS-1:0]   band1_return,
  input  logic [4:2]               take_request,   // from the coarse engine's relays
  output logic [4:2]               return_valid,
  output logic [MAPPED_BITS-1:0]   return_sample,
  output logic [4:0]               rx_ok,
  output logic                     band_error,
  output logic                     epoch_discard
);

  localparam int BANDS = 5;
  localparam int SLOTS = 5;
  localparam int BEAT_BITS = SLOTS * MAPPED_BITS;
  localparam int POSITION_BITS = WIDTH_BITS - 1;

  // TAKES PER WINDOW
  // rx_ok is read in the cycle after it is formed and acts ADVANCE_STAGES + 1
  // cycles later, so it covers the takes of ADVANCE_STAGES + 2 cycles. A
  // coarse take arrives TAKE_STAGES + 1 cycles after its advancing cycle and
  // widens the window by that much. Level k takes at most once in 2^(k-1)
  // cycles, band 0 a pair in every cycle.
  localparam int WINDOW = ADVANCE_STAGES + 2;
  localparam int COARSE_WINDOW = WINDOW + TAKE_STAGES + 1;

  function automatic int window_samples(input int k);
    if (k == 0)
      return 2 * WINDOW;
    else if (k == 1)
      return WINDOW;
    else
      return (COARSE_WINDOW + (1 << (k - 1)) - 1) >> (k - 1);
  endfunction

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // INPUT SLICE
  // Returned beats are flow-controlled by credits, so tready only drops in reset.

  logic                 arrived;
  logic [1:0]           arrived_epoch;
  logic [BEAT_BITS-1:0] arrived_data;
  logic [2:0]           arrived_dest;
  logic                 arrived_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_band_tready <= 1'b0;
      arrived <= 1'b0;
    end else begin
      s_band_tready <= 1'b1;
      arrived <= s_band_tvalid && s_band_tready;
    end
  end

  always_ff @(posedge clk) begin
    arrived_epoch <= s_band_tdata[63:62];
    arrived_data <= s_band_tdata[BEAT_BITS-1:0];
    arrived_dest <= s_band_tdest;
    arrived_user <= s_band_tuser;
  end

  // ADMISSION
  // A beat of another epoch, or of a band not yet aligned by tuser since
  // reset, is dropped and credited. A beat for a full buffer is dropped,
  // credited and reported. A band number above 4 has no credit to return.

  logic                 known_band;
  logic                 epoch_match;
  logic [BANDS-1:0]     aligned;
  logic [BANDS-1:0]     buffer_full;
  logic [BANDS-1:0]     write;
  logic [BANDS-1:0]     dropped;
  logic [BANDS-1:0]     refused;

  assign known_band = arrived_dest <= 3'd4;
  assign epoch_match = arrived_epoch == epoch;

  for (genvar k = 0; k < BANDS; k++) begin : g_admit
    logic for_band;

    assign for_band = arrived && arrived_dest == 3'(k);
    assign refused[k] = for_band && epoch_match && (aligned[k] || arrived_user) && buffer_full[k];
    assign write[k] = for_band && epoch_match && (aligned[k] || arrived_user) && !buffer_full[k];
    assign dropped[k] = for_band && !write[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned[k] <= 1'b0;
      end else if (write[k] && arrived_user) begin
        aligned[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_error <= 1'b0;
      epoch_discard <= 1'b0;
    end else begin
      band_error <= (arrived && !known_band) || |refused;
      epoch_discard <= arrived && known_band && !epoch_match;
    end
  end

  // LAST POSITION OF A LINE
  // Band 0 is read in pairs and the others in samples. W is even, so the last
  // pair of band 0 and the last sample of band k are both at (W - 1) >> k.
  // The positions are registered from the descriptor's frame width one cycle
  // ahead (frame_width_ahead, a relay one stage shorter than the
  // descriptor's), so that in every cycle they equal what frame_width gives.
  // Formed from frame_width in the same cycle, the subtraction and the wire
  // from the descriptor relay began the worst path into rx_ok, which missed
  // setup by 0.476 ns at sign-off of run H4.

  function automatic logic [POSITION_BITS-1:0] last_of(input logic [WIDTH_BITS-1:0] width, input int k);
    logic [WIDTH_BITS-1:0] width_less_one;
    width_less_one = width - WIDTH_BITS'(1);
    return POSITION_BITS'(width_less_one >> ((k == 0) ? 1 : k));
  endfunction

  logic [POSITION_BITS-1:0] last_position [BANDS];

  for (genvar k = 0; k < BANDS; k++) begin : g_last
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        last_position[k] <= last_of('0, k);
      else
        last_position[k] <= last_of(frame_width_ahead, k);
    end

    always_ff @(posedge clk) begin
      if (rst_n)
        last_ahead: assert (last_position[k] == last_of(frame_width, k));
    end
  end

  // RETURN BUFFERS

  logic [MAPPED_BITS-1:0] head_sample [BANDS];
  logic [MAPPED_BITS-1:0] pair_second;          // band 0, sample after the head
  logic [BANDS-1:0]       band_ok;

  for (genvar k = 0; k < BANDS; k++) begin : g_buffer
    localparam int DEPTH = (k == 0) ? RETURN_DEPTH_BAND0 : RETURN_DEPTH_COARSE;
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int CREDIT_BITS = $clog2(DEPTH + 3);

    logic [BEAT_BITS-1:0]     beat [DEPTH];
    logic [POINTER_BITS-1:0]  write_pointer;
    logic [POINTER_BITS-1:0]  read_pointer;
    logic [COUNT_BITS-1:0]    count;
    logic [2:0]               offset;         // head sample within the head beat
    logic [POSITION_BITS-1:0] position;       // head sample (band 0: pair) within the line
    logic [CREDIT_BITS-1:0]   credits_owed;

    logic                     take;
    logic                     line_end;
    logic [1:0]               released;
    logic [2:0]               offset_next;
    logic [POSITION_BITS-1:0] position_next;
    logic [COUNT_BITS-1:0]    count_next;
    logic [CREDIT_BITS-1:0]   credits_due;
    logic [BEAT_BITS-1:0]     head_beat;
    logic [POINTER_BITS:0]    read_sum;
    logic [POINTER_BITS-1:0]  read_next;
    logic [POINTER_BITS-1:0]  write_next;

    assign buffer_full[k] = count == COUNT_BITS'(DEPTH);
    assign take = (k == 0) ? advance && band0_take
                : (k == 1) ? advance && band1_take
                : take_request[k];
    assign line_end = position == last_position[k];

    // head advance
    if (k == 0) begin : g_pairs
      always_comb begin
        released = '0;
        offset_next = offset;
        if (take) begin
          if (offset == 3'd4) begin
            released = line_end ? 2'd2 : 2'd1;
            offset_next = line_end ? 3'd0 : 3'd1;
          end else if (offset == 3'd3 || line_end) begin
            released = 2'd1;
            offset_next = 3'd0;
          end else begin
            offset_next = offset + 3'd2;
          end
        end
      end
    end else begin : g_samples
      always_comb begin
        released = '0;
        offset_next = offset;
        if (take) begin
          if (offset == 3'd4 || line_end) begin
            released = 2'd1;
            offset_next = 3'd0;
          end else begin
            offset_next = offset + 3'd1;
          end
        end
      end
    end

    assign position_next = !take ? position
                         : line_end ? '0
                         : position + POSITION_BITS'(1);
    assign count_next = count + COUNT_BITS'(write[k]) - COUNT_BITS'(released);
    assign credits_due = credits_owed + CREDIT_BITS'(released) + CREDIT_BITS'(dropped[k]);

    // Pointers wrap at the depth, which need not be a power of two.
    assign read_sum = {1'b0, read_pointer} + (POINTER_BITS+1)'(released);
    assign read_next = (read_sum >= (POINTER_BITS+1)'(DEPTH)) ? POINTER_BITS'(read_sum - (POINTER_BITS+1)'(DEPTH))
                     : read_sum[POINTER_BITS-1:0];
    assign write_next = !write[k] ? write_pointer
                      : (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0
                      : write_pointer + POINTER_BITS'(1);

    always_ff @(posedge clk) begin
      if (write[k]) begin
        beat[write_pointer] <= arrived_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        offset <= '0;
        position <= '0;
        credits_owed <= '0;
        s_band_credit[k] <= 1'b0;
      end else begin
        write_pointer <= write_next;
        read_pointer <= read_next;
        count <= count_next;
        offset <= offset_next;
        position <= position_next;
        s_band_credit[k] <= credits_due != '0;
        credits_owed <= (credits_due != '0) ? credits_due - CREDIT_BITS'(1) : credits_due;
      end
    end

    // A take must find its sample, and a band 0 pair that starts in slot 4
    // the beat after it.
    always_ff @(posedge clk) begin
      if (rst_n && take)
        take_held: assert ((count != '0) && !(k == 0 && offset == 3'd4 && !line_end && count == COUNT_BITS'(1)));
    end

    // head view
    // Buffer words have no reset, so an empty buffer shows zeros.
    assign head_beat = beat[read_pointer];
    assign head_sample[k] = (count != '0) ? head_beat[offset*MAPPED_BITS +: MAPPED_BITS] : '0;

    if (k == 0) begin : g_second
      logic [POINTER_BITS-1:0] following;
      logic [2:0]              offset_after;

      assign following = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      assign offset_after = offset + 3'd1;
      assign pair_second = (offset != 3'd4) ? ((count != '0) ? head_beat[offset_after*MAPPED_BITS +: MAPPED_BITS] : '0)
                         : (count > COUNT_BITS'(1)) ? beat[following][MAPPED_BITS-1:0]
                         : '0;
    end

    // A window of peak takes, or the rest of the line, after this cycle's
    // writes and takes. The next line is not counted, so its first take must
    // come at least a window after the last take of the one before. The pass
    // gap of 16 cycles covers this.
    logic [POSITION_BITS+2:0] line_left;          // samples from the head to the line end
    logic [POSITION_BITS+2:0] samples_needed;
    logic [6:0]               samples_held;

    if (k == 0) begin : g_left_pairs
      assign line_left = (POSITION_BITS+3)'({last_position[k] - position_next, 1'b0}) + (POSITION_BITS+3)'(2);
    end else begin : g_left_samples
      assign line_left = (POSITION_BITS+3)'(last_position[k] - position_next) + (POSITION_BITS+3)'(1);
    end

    assign samples_needed = (line_left < (POSITION_BITS+3)'(window_samples(k))) ? line_left
                          : (POSITION_BITS+3)'(window_samples(k));
    assign samples_held = (count_next == '0) ? '0 : 7'(SLOTS) * 7'(count_next) - 7'(offset_next);
    assign band_ok[k] = (POSITION_BITS+3)'(samples_held) >= samples_needed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ok <= '0;
    end else begin
      rx_ok <= band_ok;
    end
  end

  // HEAD SAMPLES

  assign band0_return = {pair_second, head_sample[0]};
  assign band1_return = head_sample[1];

  // COARSE RETURNS
  // The coarse engine serves one level in a cycle, so at most one request
  // arrives at a time and the three bands share one return register.
  logic [MAPPED_BITS-1:0] requested_sample;

  always_comb begin
    requested_sample = '0;
    for (int k = 2; k < BANDS; k++) begin
      if (take_request[k])
        requested_sample = head_sample[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_sample <= '0;
    end else begin
      return_valid <= take_request;
      if (|take_request)
        return_sample <= requested_sample;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n)
      one_request: assert ($onehot0(take_request));
  end

endmodule
