// Pixel input slice, frame and pass sequencing, and the advance decision.
module mce_frame_ctrl
  import mce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PIXEL INPUT
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           s_pix_tdata,      // bits 15:14 and 31:30 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_pix_tvalid,
  output logic                  s_pix_tready,
  input  logic                  s_pix_tlast,
  input  logic [1:0]            s_pix_tuser,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0] cfg_line_length,  // bit 0 is taken as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // FLOW CONTROL
  input  logic                  tx_ok,
  input  logic                  out_ok,
  input  logic [4:0]            rx_ok,
  input  logic [4:0]            take_soon,
  output logic                  advance_next,

  // PASS DESCRIPTOR
  output logic                  pass_start,
  output logic [PASS_BITS-1:0]  pass_index,
  output logic [WIDTH_BITS-1:0] frame_width,
  output logic [WIDTH_BITS-1:0] frame_height,
  output logic                  height_known,
  output logic                  frame_first_pass,
  output logic [1:0]            epoch,
  output logic [27:0]           in_samples,

  // STATUS
  output logic                  stat_busy,
  output logic                  stat_line_error,
  output logic                  stat_frame_error,
  output logic                  stat_frame_done
);

  localparam int SLICE_DEPTH = 4;
  localparam int CYCLE_BITS = 11;
  localparam int MAX_LINES = MAX_HEIGHT;
  localparam int DRAIN_MARGIN = 128;

  typedef struct packed {
    logic [1:0]             user;
    logic                   last;
    logic [SAMPLE_BITS-1:0] odd;
    logic [SAMPLE_BITS-1:0] even;
  } beat_t;

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // INPUT REGISTER
  logic  beat_valid;
  beat_t beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_pix_tvalid & s_pix_tready;
  end

  always_ff @(posedge clk) begin
    if (s_pix_tready) begin
      beat.user <= s_pix_tuser;
      beat.last <= s_pix_tlast;
      beat.odd <= s_pix_tdata[16 +: SAMPLE_BITS];
      beat.even <= s_pix_tdata[0 +: SAMPLE_BITS];
    end
  end

  // SLICE BUFFER
  beat_t      slice [SLICE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] slice_count;
  logic [2:0] slice_count_next;
  logic       pop;
  beat_t      head;
  logic       head_valid;

  assign head = slice[read_pointer];
  assign head_valid = slice_count != 3'd0;
  assign slice_count_next = slice_count + {2'b00, beat_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (beat_valid)
      slice[write_pointer] <= beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      slice_count <= '0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      slice_count <= slice_count_next;
    end
  end

  // READY
  logic frame_open;
  logic input_done;
  logic input_hold;

  assign input_hold = frame_open & input_done;

  // Once a beat with tuser[1] is taken, tready stays low until that frame has
  // closed, so no beat of the next frame waits in the slice through the
  // end-of-frame passes. A stray end beat outside a frame is held only until
  // it has been dropped.
  logic end_taken;
  logic end_accept;
  logic input_idle;

  assign end_accept = s_pix_tvalid & s_pix_tready & s_pix_tuser[1];
  assign input_idle = ~frame_open & ~beat_valid & (slice_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      end_taken <= 1'b0;
    else if (end_accept)
      end_taken <= 1'b1;
    else if (input_idle)
      end_taken <= 1'b0;
  end

  // The beat taken in this cycle reaches the slice two cycles later, so the
  // room check counts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_pix_tready <= 1'b0;
    else
      s_pix_tready <= ({1'b0, slice_count_next} + {3'b000, s_pix_tready} < 4'(SLICE_DEPTH))
                      & ~input_hold & ~end_accept & ~end_taken;
  end

  // FRAME GEOMETRY AT START
  logic [WIDTH_BITS-1:0] width_sampled;
  logic [WIDTH_BITS-1:0] width_even;

  assign width_even = {cfg_line_length[WIDTH_BITS-1:1], 1'b0};

  always_comb begin
    if (width_even < WIDTH_BITS'(MIN_WIDTH))
      width_sampled = WIDTH_BITS'(MIN_WIDTH);
    else if (width_even > WIDTH_BITS'(MAX_WIDTH))
      width_sampled = WIDTH_BITS'(MAX_WIDTH);
    else
      width_sampled = width_even;
  end

  // SEQUENCER STATE
  logic [CYCLE_BITS-1:0] pass_cycle;
  logic [CYCLE_BITS-1:0] min_cycle;       // first cycle that may start the next pass
  logic [CYCLE_BITS-1:0] drain_cycle;     // cycle of the last pass that closes the frame
  logic [7:0]            flush_left;      // end-of-frame passes still to start
  logic [9:0]            pairs_left;      // pairs of the line still to load
  logic                  line_active;
  logic                  line_ended;      // repeat the last sample for the rest of the line
  logic                  line_dropping;   // drop beats beyond the line length
  logic [SAMPLE_BITS-1:0] last_sample;

  // FEEDER DECISIONS
  // The cases below exclude each other, so a cycle pops at most one beat.
  logic head_frame_start;
  logic head_line_end;
  logic load_pair;
  logic load_from_head;
  logic load_last;
  logic start_frame;
  logic start_input_pass;
  logic start_flush_pass;
  logic start_pass;
  logic drop_idle;
  logic drop_tail;
  logic end_at_start;
  logic end_at_boundary;
  logic end_in_line;
  logic end_after_tail;
  logic end_frame;
  logic end_by_count;
  logic [PASS_BITS-1:0] lines_seen;
  logic line_done;
  logic finish_frame;
  logic line_error;
  logic frame_error;
  logic min_reached;

  assign head_frame_start = head_valid & head.user[0];
  assign head_line_end = head.last | head.user[1];
  assign min_reached = pass_cycle >= min_cycle;

  // idle: wait for a start of frame, dropping other beats
  assign start_frame = ~frame_open & head_frame_start;
  assign drop_idle = ~frame_open & head_valid & ~head.user[0];

  // pairs 1 .. W/2-1 of the current line
  assign load_pair = frame_open & line_active;
  assign load_from_head = load_pair & ~line_ended & ~head.user[0];
  assign load_last = pairs_left == 10'd1;

  // long line tail
  assign drop_tail = frame_open & line_dropping & head_valid & ~head.user[0];

  // next pass
  assign end_at_boundary = frame_open & ~input_done & ~line_active & ~line_dropping
                           & head_frame_start;
  assign start_input_pass = frame_open & ~input_done & ~line_active & ~line_dropping
                            & min_reached & head_valid & ~head.user[0];
  assign start_flush_pass = frame_open & input_done & ~line_active & min_reached
                            & (flush_left != '0);
  assign finish_frame = frame_open & input_done & (flush_left == '0)
                        & (pass_cycle >= drain_cycle);
  assign start_pass = start_frame | start_input_pass | start_flush_pass;

  // frame ends on its first beat, inside a line, after a long line's tail, or between lines
  assign end_at_start = (start_frame | start_input_pass) & head.user[1];
  assign end_in_line = load_pair & ~line_ended & ~input_done
                       & (head.user[0] | head.user[1]);
  assign end_after_tail = line_dropping & head_valid & ~input_done
                          & (head.user[0] | head.user[1]);

  // a line is complete once its last pair is in and no tail is left
  assign line_done = (load_pair & load_last & (line_ended | head.user[0] | head_line_end))
                     | (drop_tail & head_line_end)
                     | (line_dropping & head_frame_start);
  assign end_by_count = line_done & ~input_done & ~end_in_line & ~end_after_tail
                        & (pass_index == PASS_BITS'(MAX_LINES - 1));
  assign end_frame = end_at_start | end_at_boundary | end_in_line | end_after_tail
                     | end_by_count;

  always_comb begin
    if (start_frame)
      lines_seen = PASS_BITS'(1);
    else if (start_input_pass)
      lines_seen = pass_index + PASS_BITS'(2);
    else
      lines_seen = pass_index + PASS_BITS'(1);
  end

  assign line_error = (load_from_head & head_line_end & ~head.last)
                      | (load_from_head & head_line_end & ~load_last)
                      | (load_pair & ~line_ended & head.user[0])
                      | drop_tail
                      | ((start_frame | start_input_pass) & head_line_end);
  assign frame_error = end_at_boundary
                       | (load_pair & ~line_ended & ~input_done & head.user[0])
                       | (line_dropping & head_frame_start & ~input_done)
                       | end_by_count;

  assign pop = advance & (start_frame | start_input_pass | load_from_head | drop_idle | drop_tail);

  // INPUT STARVATION
  // Stop the next cycle when it must take a pair that the slice will not hold.
  logic line_active_next;
  logic line_ended_next;
  logic starve_next;

  always_comb begin
    line_active_next = line_active;
    line_ended_next = line_ended;
    if (advance) begin
      if (start_frame | start_input_pass) begin
        line_active_next = 1'b1;
        line_ended_next = head_line_end;
      end else if (load_pair) begin
        line_active_next = ~load_last;
        if (~line_ended)
          line_ended_next = head.user[0] | head_line_end;
      end
    end
  end

  assign starve_next = line_active_next & ~line_ended_next & (slice_count_next == 3'd0);

  // ADVANCE
  // The units act on this decision ADVANCE_STAGES cycles after this unit
  // does, and the pass descriptor follows them through as many free-running
  // registers, so every unit sees the same sequence of advancing cycles.
  // Each ok flag therefore covers a window of ADVANCE_STAGES + 2 cycles.
  assign advance_next = ~starve_next & tx_ok & out_ok & ~|(take_soon & ~rx_ok);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      input_done <= 1'b0;
      pass_cycle <= '0;
      min_cycle <= '0;
      drain_cycle <= '0;
      flush_left <= '0;
      pairs_left <= '0;
      line_active <= 1'b0;
      line_ended <= 1'b0;
      line_dropping <= 1'b0;
      pass_start <= 1'b0;
      pass_index <= '0;
      frame_width <= WIDTH_BITS'(MAX_WIDTH);
      frame_height <= '0;
      height_known <= 1'b0;
      frame_first_pass <= 1'b0;
      epoch <= '0;
      stat_line_error <= 1'b0;
      stat_frame_error <= 1'b0;
      stat_frame_done <= 1'b0;
    end else begin
      stat_line_error <= advance & line_error;
      stat_frame_error <= advance & frame_error;
      stat_frame_done <= advance & finish_frame;

      if (advance) begin
        pass_start <= start_pass;
        line_active <= line_active_next;
        line_ended <= line_ended_next;

        if (start_pass)
          pass_cycle <= '0;
        else if (pass_cycle != {CYCLE_BITS{1'b1}})
          pass_cycle <= pass_cycle + 1'b1;

        // frame start and pass index
        if (start_frame) begin
          frame_open <= 1'b1;
          input_done <= 1'b0;
          height_known <= 1'b0;
          pass_index <= '0;
          frame_first_pass <= 1'b1;
          frame_width <= width_sampled;
          min_cycle <= CYCLE_BITS'(width_sampled[WIDTH_BITS-1:1]) + CYCLE_BITS'(PASS_GAP - 1);
          drain_cycle <= CYCLE_BITS'(width_sampled[WIDTH_BITS-1:1])
                         + CYCLE_BITS'(OFFSET_EXPAND_R1 + DRAIN_MARGIN);
          epoch <= epoch + 2'd1;
        end else if (start_input_pass | start_flush_pass) begin
          pass_index <= pass_index + 1'b1;
          frame_first_pass <= 1'b0;
        end

        // pairs of the line
        if (start_frame)
          pairs_left <= 10'(width_sampled[WIDTH_BITS-1:1] - 1'b1);
        else if (start_input_pass)
          pairs_left <= 10'(frame_width[WIDTH_BITS-1:1] - 1'b1);
        else if (load_pair)
          pairs_left <= pairs_left - 10'd1;

        // long line tail
        if (load_from_head & load_last & ~head_line_end)
          line_dropping <= 1'b1;
        else if (drop_tail & head_line_end)
          line_dropping <= 1'b0;
        else if (line_dropping & head_frame_start)
          line_dropping <= 1'b0;

        // frame end and end-of-frame passes
        if (end_frame) begin
          input_done <= 1'b1;
          height_known <= 1'b1;
          frame_height <= WIDTH_BITS'(lines_seen);
          flush_left <= 8'(FLUSH_PASSES);
        end else if (start_flush_pass) begin
          flush_left <= flush_left - 8'd1;
        end

        if (finish_frame)
          frame_open <= 1'b0;
      end
    end
  end

  // INPUT PAIR
  always_ff @(posedge clk) begin
    if (advance) begin
      if (start_frame | start_input_pass | load_from_head) begin
        in_samples <= {head.odd, head.even};
        last_sample <= head.odd;
      end else if (load_pair) begin
        in_samples <= {last_sample, last_sample};
      end
    end
  end

  assign stat_busy = frame_open;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid && !pop)
      slice_room: assert (slice_count != 3'(SLICE_DEPTH));
    if (rst_n && pop)
      slice_beat: assert (head_valid);
  end

endmodule
