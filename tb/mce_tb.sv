// Self-checking top-level testbench of the contrast-enhancement block.
`timescale 1ns / 1ps

module mce_tb;

  typedef logic [34:0] pixel_word_t;   // {tuser[1:0], tlast, tdata}
  typedef logic [71:0] hex_word_t;
  typedef hex_word_t hex_queue_t [$];

  localparam int BANDS = 5;
  localparam int MAX_LINES = 1024;
  localparam int RESET_RELEASE_CYCLES = 4;   // rst_n release through the two-flop synchronizer and the port flop
  localparam int RST_N_MIN_CYCLES = 4;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int APB_LONGEST_CYCLES = 14;    // the first read of a configuration word after presetn
  localparam int FLUSH_MIN_CYCLES = 252 * 48;  // end-of-frame passes at W = 64
  localparam int STALL_LIMIT_CYCLES = 60000;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PRESETN_MIN_NS = 50.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LINE_LENGTH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_NOISE_SHIFT = 12'h00C;
  localparam logic [11:0] ADDRESS_RESERVED = 12'h010;
  localparam logic [11:0] ADDRESS_NOISE_TABLE = 12'h080;
  localparam logic [11:0] ADDRESS_CURVE = 12'h400;

  // PORTS OF THE BLOCK
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;   // high until the first reset, so that it starts with a falling edge
  logic        presetn = 1'b1;

  logic [31:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tlast = 1'b0;
  logic [1:0]  s_pix_tuser = '0;

  logic [31:0] m_pix_tdata;
  logic        m_pix_tvalid;
  logic        m_pix_tready = 1'b0;
  logic        m_pix_tlast;
  logic [1:0]  m_pix_tuser;

  logic [63:0] m_band_tdata;
  logic        m_band_tvalid;
  logic        m_band_tready;
  logic        m_band_tlast;
  logic [2:0]  m_band_tdest;
  logic        m_band_tuser;

  logic [63:0] s_band_tdata;
  logic        s_band_tvalid;
  logic        s_band_tready;
  logic        s_band_tlast;
  logic [2:0]  s_band_tdest;
  logic        s_band_tuser;
  logic [4:0]  s_band_credit;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tready  (m_pix_tready),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tuser   (m_pix_tuser),
    .m_band_tdata  (m_band_tdata),
    .m_band_tvalid (m_band_tvalid),
    .m_band_tready (m_band_tready),
    .m_band_tlast  (m_band_tlast),
    .m_band_tdest  (m_band_tdest),
    .m_band_tuser  (m_band_tuser),
    .s_band_tdata  (s_band_tdata),
    .s_band_tvalid (s_band_tvalid),
    .s_band_tready (s_band_tready),
    .s_band_tlast  (s_band_tlast),
    .s_band_tdest  (s_band_tdest),
    .s_band_tuser  (s_band_tuser),
    .s_band_credit (s_band_credit),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .pready        (pready),
    .prdata        (prdata),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mce_frame_memory_model frame_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_tdata   (m_band_tdata),
    .write_tvalid  (m_band_tvalid),
    .write_tready  (m_band_tready),
    .write_tlast   (m_band_tlast),
    .write_tdest   (m_band_tdest),
    .write_tuser   (m_band_tuser),
    .return_tdata  (s_band_tdata),
    .return_tvalid (s_band_tvalid),
    .return_tready (s_band_tready),
    .return_tlast  (s_band_tlast),
    .return_tdest  (s_band_tdest),
    .return_tuser  (s_band_tuser),
    .credit        (s_band_credit)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 12.5;
  real pclk_phase_ns = 0.0;
  int segments = 16;

  // RANDOM SOURCES
  // Each process draws from its own xorshift state, so that one stream's
  // draws never shift another's.
  localparam int DRAW_MAIN = 0;
  localparam int DRAW_SOURCE = 1;
  localparam int DRAW_OUTPUT = 2;
  localparam int DRAW_APB = 3;
  logic [31:0] random_state [4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  function automatic int unsigned draw(int source, int unsigned range);
    logic [31:0] state;
    state = random_state[source];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[source] = state;
    return range == 0 ? 0 : state % range;
  endfunction

  function automatic int draw_between(int low, int high);
    return low + int'(draw(DRAW_MAIN, high - low + 1));
  endfunction

  // ERRORS AND END OF RUN
  int error_count = 0;
  longint first_error_cycle = 0;
  longint cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 1000000;   // set for each test, about twice its length
  bit judging = 1'b0;   // no output is judged before the first reset acts
  bit run_ended = 1'b0;  // other processes run on until $finish acts, and print nothing after the verdict

  function automatic void fail(string message);
    if (error_count == 0)
      first_error_cycle = cycle;
    error_count++;
    if (error_count <= 12 && !run_ended)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit failing();
    return error_count != 0 && cycle > first_error_cycle + 200;
  endfunction

  task automatic end_run();
    if (run_ended)
      wait (1'b0);
    run_ended = 1'b1;
    frame_memory.quiet = 1'b1;
    report_pace();
    $display("frame memory: longest round trip %0d, %0d, %0d, %0d, %0d cycles for bands 0 to 4",
             frame_memory.longest_trip[0], frame_memory.longest_trip[1], frame_memory.longest_trip[2],
             frame_memory.longest_trip[3], frame_memory.longest_trip[4]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && frame_memory.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d frame-memory errors", error_count, frame_memory.error_count);
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic stop_if_failed();
    if (error_count != 0 || frame_memory.error_count != 0)
      end_run();
  endtask

  // POWER-ON RESET
  // rst_n falls before the first clock edge, so that no edge meets the
  // random start state outside reset.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at its own period with a phase drawn from the seed. A
  // stretch lengthens one low phase, which moves every later edge.
  real pclk_stretch_ns = 0.0;

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase_ns = real'((phase_seed * 2654435761) % 25000) / 1000.0;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
      if (!pclk && pclk_stretch_ns != 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // HEX FILES
  function automatic hex_queue_t load_hex(string path, bit required);
    hex_queue_t words;
    hex_word_t word;
    int file;
    int code;
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return words;
    end
    forever begin
      code = $fscanf(file, "%h", word);
      if (code != 1)
        break;
      words.push_back(word);
    end
    $fclose(file);
    if (required && words.size() == 0)
      fail($sformatf("%s holds no words", path));
    return words;
  endfunction

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    $fclose(file);
    return 1;
  endfunction

  // FORMULA INPUT
  function automatic logic [13:0] formula_sample(int unsigned frame_seed, int unsigned y, int unsigned x);
    int unsigned value;
    value = 3 * x * x + 5 * y * y + 7 * x * y + 1237 * frame_seed;
    return value[13:0];
  endfunction

  function automatic pixel_word_t formula_beat(int width, int height, int unsigned frame_seed, int y, int b);
    pixel_word_t beat;
    bit last;
    last = b == width / 2 - 1;
    beat[31:0] = {2'b00, formula_sample(frame_seed, y, 2 * b + 1), 2'b00, formula_sample(frame_seed, y, 2 * b)};
    beat[32] = last;
    beat[33] = y == 0 && b == 0;
    beat[34] = y == height - 1 && last;
    return beat;
  endfunction

  // PIXEL SOURCE
  pixel_word_t input_beats [$];
  bit source_restart = 1'b0;   // drop the beat on the port and start from the queue
  bit pixel_taken = 1'b0;
  int pixel_gap_percent = 0;
  int input_beats_taken = 0;
  longint last_input_cycle = 0;

  always @(negedge clk) begin
    if (source_restart) begin
      source_restart = 1'b0;
      pixel_taken = 1'b0;
      s_pix_tvalid = 1'b0;
    end
    if (pixel_taken || !s_pix_tvalid) begin
      pixel_taken = 1'b0;
      if (input_beats.size() != 0 && !(pixel_gap_percent != 0 && draw(DRAW_SOURCE, 100) < pixel_gap_percent)) begin
        {s_pix_tuser, s_pix_tlast, s_pix_tdata} = input_beats.pop_front();
        s_pix_tvalid = 1'b1;
      end else begin
        s_pix_tvalid = 1'b0;
      end
    end

    // The payload is noise while tvalid is low.
    if (!s_pix_tvalid) begin
      s_pix_tdata = draw(DRAW_SOURCE, 32'hffff_ffff);
      s_pix_tlast = draw(DRAW_SOURCE, 2) != 0;
      s_pix_tuser = 2'(draw(DRAW_SOURCE, 4));
    end
  end

  function automatic bit source_empty();
    return input_beats.size() == 0 && !s_pix_tvalid;
  endfunction

  // OUTPUT BACK-PRESSURE
  int output_ready_percent = 100;
  int output_long_stall_percent = 0;
  int output_stall = 0;
  int output_hold_line = -1;   // a stall of output_hold_cycles starts in the middle of this line
  int output_hold_cycles = 0;
  int output_credit_hold_max = 0;   // a stall of 1 to this many cycles follows each credit pulse
  int output_credit_hold_next = 1;
  int output_credit_holds = 0;

  always @(negedge clk) begin
    if (output_credit_hold_max != 0 && rst_n && s_band_credit != '0) begin
      if (output_stall < output_credit_hold_next)
        output_stall = output_credit_hold_next;
      output_credit_hold_next = output_credit_hold_next % output_credit_hold_max + 1;
      output_credit_holds++;
    end
    if (output_stall > 0) begin
      output_stall--;
      m_pix_tready = 1'b0;
    end else if (output_long_stall_percent != 0 && draw(DRAW_OUTPUT, 1000) < output_long_stall_percent) begin
      output_stall = 50 + int'(draw(DRAW_OUTPUT, 400));
      m_pix_tready = 1'b0;
    end else begin
      m_pix_tready = draw(DRAW_OUTPUT, 100) < output_ready_percent;
    end
  end

  // EXPECTED STREAMS
  string case_name = "";
  bit check_output = 1'b0;
  pixel_word_t expected_output [$];
  int output_beat_index = 0;
  int output_line = 0;
  int output_line_beat = 0;

  bit check_band = 1'b0;
  // One FIFO of expected beats per band, kept in an associative array under
  // band * 2^24 + position, because Verilator mixes up the elements of an
  // array of queues.
  hex_word_t expected_band [int];
  int expected_band_head [BANDS] = '{default: 0};
  int expected_band_tail [BANDS] = '{default: 0};
  int band_epoch_offset = 0;
  int band_row [BANDS] = '{default: 0};
  int band_row_beat [BANDS] = '{default: 0};

  function automatic void clear_expectations();
    check_output = 1'b0;
    check_band = 1'b0;
    expected_output.delete();
    output_beat_index = 0;
    output_line = 0;
    output_line_beat = 0;
    expected_band.delete();
    for (int k = 0; k < BANDS; k++) begin
      expected_band_head[k] = 0;
      expected_band_tail[k] = 0;
      band_row[k] = 0;
      band_row_beat[k] = 0;
    end
  endfunction

  function automatic bit output_done();
    return !check_output || expected_output.size() == 0;
  endfunction

  function automatic bit band_done();
    if (!check_band)
      return 1;
    for (int k = 0; k < BANDS; k++)
      if (expected_band_tail[k] != expected_band_head[k])
        return 0;
    return 1;
  endfunction

  // FIRST BAND 0 ROW
  // Its length gives the line length that a frame sampled at its start.
  bit row_watch = 1'b0;
  hex_word_t row_seen [$];

  // PACE MEASUREMENT
  // Line times of the first frame that starts after the bench arms it.
  bit measure_armed = 1'b0;
  bit measure_input = 1'b0;
  bit measure_output = 1'b0;
  int measured_input_lines = 0;
  int measured_output_lines = 0;
  int measured_line_beat = 0;
  int line_first_cycle [MAX_LINES] = '{default: 0};
  int line_last_cycle [MAX_LINES] = '{default: 0};
  int output_last_cycle [MAX_LINES] = '{default: 0};
  realtime first_input_time = 0;
  realtime last_output_time = 0;

  // FRAME ENDS AT THE INPUT
  bit input_in_frame = 1'b0;
  int input_frame_lines = 0;
  longint input_frame_end = -1;

  // RESET STATE
  int rst_n_high_cycles = 0;
  int rst_n_assertions = 0;
  int presetn_assertions = 0;
  bit pix_was_stalled = 1'b0;
  logic [34:0] pix_stalled_word = '0;
  bit band_was_stalled = 1'b0;
  logic [68:0] band_stalled_word = '0;

  // CHECKS AT THE RISING EDGE OF CLK
  always @(posedge clk) begin
    cycle++;

    // reset rules
    if (judging && !rst_n) begin
      if (s_pix_tready)
        fail("s_pix_tready high during rst_n");
      if (m_pix_tvalid)
        fail("m_pix_tvalid high during rst_n");
      if (m_band_tvalid)
        fail("m_band_tvalid high during rst_n");
      if (s_band_tready)
        fail("s_band_tready high during rst_n");
    end
    rst_n_high_cycles = rst_n ? rst_n_high_cycles + 1 : 0;
    if (judging && rst_n_high_cycles > RESET_RELEASE_CYCLES && !s_band_tready)
      fail("s_band_tready low outside reset");

    // stable streams under back-pressure
    if (judging && rst_n && pix_was_stalled && (!m_pix_tvalid || {m_pix_tuser, m_pix_tlast, m_pix_tdata} != pix_stalled_word))
      fail($sformatf("m_pix changed while stalled: %h to valid %b %h", pix_stalled_word, m_pix_tvalid, {m_pix_tuser, m_pix_tlast, m_pix_tdata}));
    if (judging && rst_n && band_was_stalled && (!m_band_tvalid || {m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata} != band_stalled_word))
      fail($sformatf("m_band changed while stalled: %h to valid %b %h", band_stalled_word, m_band_tvalid, {m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata}));
    pix_was_stalled = rst_n && m_pix_tvalid && !m_pix_tready;
    pix_stalled_word = {m_pix_tuser, m_pix_tlast, m_pix_tdata};
    band_was_stalled = rst_n && m_band_tvalid && !m_band_tready;
    band_stalled_word = {m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata};

    // no frame start during end-of-frame passes
    if (!rst_n) begin
      input_in_frame = 1'b0;
      input_frame_end = -1;
    end
    if (s_pix_tvalid && s_pix_tready && rst_n && judging) begin
      if (s_pix_tuser[0]) begin
        if (input_frame_end >= 0 && cycle - input_frame_end < FLUSH_MIN_CYCLES)
          fail($sformatf("s_pix beat with tuser[0] taken %0d cycles after the end of a frame, inside its end-of-frame passes",
                         cycle - input_frame_end));
        input_in_frame = 1'b1;
        input_frame_lines = 0;
      end
      if (input_in_frame && s_pix_tuser[1]) begin
        input_in_frame = 1'b0;
        input_frame_end = cycle;
      end else if (input_in_frame && s_pix_tlast) begin
        input_frame_lines++;
        if (input_frame_lines == MAX_LINES) begin
          input_in_frame = 1'b0;
          input_frame_end = cycle;
        end
      end
    end

    // input beats
    if (s_pix_tvalid && s_pix_tready) begin
      pixel_taken = 1'b1;
      input_beats_taken++;
      last_input_cycle = cycle;
      progress_cycle = cycle;
      if (s_pix_tuser[0]) begin
        if (measure_input) begin
          measure_input = 1'b0;
        end else if (measure_armed) begin
          measure_input = 1'b1;
          measured_input_lines = 0;
          measured_line_beat = 0;
          first_input_time = $realtime;
        end
      end
      if (measure_input && measured_input_lines < MAX_LINES) begin
        if (measured_line_beat == 0)
          line_first_cycle[measured_input_lines] = int'(cycle);
        measured_line_beat++;
        if (s_pix_tlast) begin
          line_last_cycle[measured_input_lines] = int'(cycle);
          measured_input_lines++;
          measured_line_beat = 0;
        end
      end
    end

    // output beats
    if (m_pix_tvalid && m_pix_tready && rst_n) begin
      progress_cycle = cycle;
      check_output_beat({m_pix_tuser, m_pix_tlast, m_pix_tdata});
      if (output_line == output_hold_line && output_line_beat == case_width / 4) begin
        output_stall = output_hold_cycles;
        output_hold_line = -1;
      end
      if (m_pix_tuser[0]) begin
        if (measure_output) begin
          measure_output = 1'b0;
          measure_armed = 1'b0;
        end else if (measure_armed) begin
          measure_output = 1'b1;
          measured_output_lines = 0;
        end
      end
      if (measure_output && m_pix_tlast && measured_output_lines < MAX_LINES) begin
        output_last_cycle[measured_output_lines] = int'(cycle);
        measured_output_lines++;
        last_output_time = $realtime;
      end
    end

    // band writes
    if (m_band_tvalid && m_band_tready && rst_n) begin
      progress_cycle = cycle;
      check_band_beat(m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata);
      if (row_watch && m_band_tdest == 3'd0 && (m_band_tuser || row_seen.size() != 0)) begin
        row_seen.push_back({m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata});
        if (m_band_tlast)
          row_watch = 1'b0;
      end
    end
    if (s_band_tvalid && s_band_tready)
      progress_cycle = cycle;
  end

  // Outputs clear as soon as rst_n falls, not at the next edge.
  always @(negedge rst_n) begin
    #1;
    if (judging && !rst_n && (s_pix_tready || m_pix_tvalid || m_band_tvalid || s_band_tready))
      fail($sformatf("stream handshake outputs not low 1 ns after rst_n fell: s_pix_tready %b m_pix_tvalid %b m_band_tvalid %b s_band_tready %b",
                     s_pix_tready, m_pix_tvalid, m_band_tvalid, s_band_tready));
  end

  function automatic void check_output_beat(pixel_word_t beat);
    pixel_word_t expected;
    if (!check_output)
      return;
    if (expected_output.size() == 0) begin
      fail($sformatf("%s: m_pix beat %h after the last expected beat", case_name, beat));
      return;
    end
    expected = expected_output.pop_front();
    if (beat != expected)
      fail($sformatf("%s: m_pix line %0d beat %0d (beat %0d of the case): {tuser,tlast,tdata} %h, expected %h",
                     case_name, output_line, output_line_beat, output_beat_index, beat, expected));
    output_beat_index++;
    output_line_beat++;
    if (expected[32]) begin
      output_line++;
      output_line_beat = 0;
    end
  endfunction

  function automatic void check_band_beat(logic [2:0] band, logic user, logic last, logic [63:0] data);
    hex_word_t expected;
    logic [68:0] seen;
    if (!check_band)
      return;
    if (band >= BANDS) begin
      fail($sformatf("%s: m_band tdest %0d", case_name, band));
      return;
    end
    if (expected_band_tail[band] == expected_band_head[band]) begin
      fail($sformatf("%s: band %0d beat %h after the last expected beat", case_name, band, data));
      return;
    end
    expected = expected_band[(int'(band) << 24) + expected_band_head[band]];
    expected_band.delete((int'(band) << 24) + expected_band_head[band]);
    expected_band_head[band]++;
    expected[63:62] = expected[63:62] + 2'(band_epoch_offset);
    seen = {band, user, last, data};
    if (seen != expected[68:0])
      fail($sformatf("%s: band %0d row %0d beat %0d: {tdest,tuser,tlast,tdata} %h, expected %h",
                     case_name, band, band_row[band], band_row_beat[band], seen, expected[68:0]));
    band_row_beat[band]++;
    if (expected[64]) begin
      band_row[band]++;
      band_row_beat[band] = 0;
    end
  endfunction

  // APB MASTER
  bit apb_complete = 1'b0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;
  bit apb_abandoned = 1'b0;
  int apb_cycles = 0;          // pclk cycles of the last completed access
  int apb_access_count = 0;
  int apb_longest = 0;

  always @(posedge pclk) begin
    if (psel && penable && pready && presetn) begin
      apb_complete = 1'b1;
      apb_read_data = prdata;
      apb_error = pslverr;
    end
    if (judging && !presetn && pready)
      fail("pready high during presetn");
    if (apb_abandoned) begin
      if (psel)
        apb_abandoned = 1'b0;
      else if (pready)
        fail("pready high after an abandoned transfer, before the next access");
    end
  end

  // The master runs in a process of its own and takes one request at a time.
  // It drives the setup phase at once, so that a caller can place an access
  // in the first pclk cycle after a reset. Every later step runs at a falling
  // edge of pclk.
  bit apb_request = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  bit result_abandoned = 1'b0;

  initial begin
    forever begin
      int resets_before;
      int waited;
      wait (apb_request);
      resets_before = presetn_assertions;
      apb_complete = 1'b0;
      result_abandoned = 1'b0;
      result_error = 1'b0;
      result_data = '0;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = {request_address[11:2], 2'(draw(DRAW_APB, 4))};   // paddr[1:0] is ignored
      pwdata = request_write ? request_data : 32'(draw(DRAW_APB, 32'hffff_ffff));
      pstrb = request_write ? request_strobe : 4'h0;
      pprot = 3'(draw(DRAW_APB, 8));
      @(negedge pclk);
      if (presetn_assertions == resets_before)
        penable = 1'b1;
      waited = 0;
      while (!apb_complete && presetn_assertions == resets_before && waited < APB_TIMEOUT_CYCLES) begin
        @(negedge pclk);
        waited++;
      end
      if (presetn_assertions != resets_before) begin
        result_abandoned = 1'b1;
      end else begin
        if (!apb_complete) begin
          fail($sformatf("APB %s of 0x%03h: no pready in %0d pclk cycles", request_write ? "write" : "read",
                         request_address, APB_TIMEOUT_CYCLES));
        end else begin
          result_data = apb_read_data;
          result_error = apb_error;
          apb_cycles = waited + 1;
          apb_access_count++;
          if (apb_cycles > APB_LONGEST_CYCLES)
            fail($sformatf("APB %s of 0x%03h took %0d pclk cycles, above %0d", request_write ? "write" : "read",
                           request_address, apb_cycles, APB_LONGEST_CYCLES));
          if (apb_cycles > apb_longest)
            apb_longest = apb_cycles;
          progress_cycle = cycle;
        end
        psel = 1'b0;
        penable = 1'b0;
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output bit abandoned);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = result_data;
    error = result_error;
    abandoned = result_abandoned;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input bit error_expected = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    @(negedge pclk);
    apb_access(1'b1, address, data, strobe, read_data, error, abandoned);
    if (abandoned)
      fail($sformatf("APB write of 0x%03h abandoned", address));
    else if (error != error_expected)
      fail($sformatf("APB write of 0x%03h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit error;
    bit abandoned;
    @(negedge pclk);
    apb_access(1'b0, address, '0, 4'h0, data, error, abandoned);
    if (abandoned)
      fail($sformatf("APB read of 0x%03h abandoned", address));
    else if (error != error_expected)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  // RESETS
  task automatic pulse_rst_n(input real length_ns);
    judging = 1'b1;
    rst_n = 1'b0;
    rst_n_assertions++;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The bench's own APB master shares presetn, so its request drops with it.
  task automatic assert_presetn();
    judging = 1'b1;
    presetn = 1'b0;
    presetn_assertions++;
    apb_abandoned = psel;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic pulse_presetn(input real length_ns);
    assert_presetn();
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Both resets at a comfortable length, ending with the streams idle.
  task automatic reset_all();
    @(negedge clk);
    source_restart = 1'b1;
    input_beats.delete();
    clear_expectations();
    fork
      pulse_rst_n(10 * clk_period_ns);
      pulse_presetn(4 * PCLK_PERIOD_NS);
    join
    wait_cycles(20);
  endtask

  // REGISTER MAP
  function automatic logic [11:0] curve_address(int band, int segment, bit slope);
    return ADDRESS_CURVE + 12'(band * 256 + segment * 8 + (slope ? 4 : 0));
  endfunction

  function automatic logic [31:0] curve_reset(int segment, bit slope);
    int point;
    int value;
    if (slope)
      return segment < 2 ? 32'd256 : 32'd0;
    point = (1024 * segment) & 16'h3fff;
    value = 1024 * segment > 2047 ? 2047 : 1024 * segment;
    return {5'b0, 11'(value), 2'b0, 14'(point)};
  endfunction

  // Writable register list: address, field mask, reset value.
  logic [11:0] register_address [$];
  logic [31:0] register_mask [$];
  logic [31:0] register_reset [$];

  function automatic void build_register_list();
    register_address.delete();
    register_mask.delete();
    register_reset.delete();
    register_address.push_back(ADDRESS_LINE_LENGTH);
    register_mask.push_back(32'h0000_07ff);
    register_reset.push_back(32'd1024);
    register_address.push_back(ADDRESS_NOISE_SHIFT);
    register_mask.push_back(32'h0003_ffff);
    register_reset.push_back(32'd0);
    for (int i = 0; i < 32; i++) begin
      register_address.push_back(ADDRESS_NOISE_TABLE + 12'(4 * i));
      register_mask.push_back(32'h0000_ffff);
      register_reset.push_back(32'd0);
    end
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < segments; i++) begin
        register_address.push_back(curve_address(b, i, 0));
        register_mask.push_back(32'h07ff_3fff);
        register_reset.push_back(curve_reset(i, 0));
        register_address.push_back(curve_address(b, i, 1));
        register_mask.push_back(32'h0000_0fff);
        register_reset.push_back(curve_reset(i, 1));
      end
    end
  endfunction

  task automatic read_segments();
    logic [31:0] id;
    apb_read(ADDRESS_ID, id);
    if (id[31:8] != 24'h4D4301 || id[7:0] < 8 || id[7:0] > 32) begin
      fail($sformatf("ID reads %h, expected 4D4301xx with SEGMENTS 8 to 32", id));
    end else begin
      segments = id[7:0];
    end
  endtask

  // CASES
  hex_queue_t case_registers;
  hex_queue_t case_registers_second;
  hex_queue_t case_input;
  int case_frames = 0;
  int case_width = 0;
  int case_height = 0;

  // The loop bounds are kept in module variables, so that Verilator does not
  // unroll a frame's worth of beats at every call.
  int formula_width = 0;
  int formula_height = 0;

  function automatic void queue_formula_frame(int width, int height, int unsigned frame_seed);
    formula_width = width;
    formula_height = height;
    for (int y = 0; y < formula_height; y++)
      for (int b = 0; b < formula_width / 2; b++)
        case_input.push_back(hex_word_t'(formula_beat(formula_width, formula_height, frame_seed, y, b)));
  endfunction

  task automatic apply_registers(input hex_queue_t words);
    foreach (words[i])
      apb_write(words[i][43:32], words[i][31:0]);
  endtask

  function automatic bit case_geometry(string name, output int width, output int height, output int frame_seed);
    case (name)
      "workload": begin width = 1024; height = 260; frame_seed = 1; end
      "wide512":  begin width = 512;  height = 64;  frame_seed = 4; end
      "wide766":  begin width = 766;  height = 66;  frame_seed = 5; end
      "tall":     begin width = 64;   height = 1024; frame_seed = 6; end
      "tall320":  begin width = 64;   height = 320;  frame_seed = 20; end
      "switch":   begin width = 64;   height = 224;  frame_seed = 21; end
      default:    return 0;
    endcase
    return 1;
  endfunction

  // Reads a case's files, and sets the expected streams with the band epochs
  // of a case that starts epoch_offset frames after its reset.
  task automatic load_case(input string name, input int epoch_offset);
    string folder;
    int frame_seed;
    hex_queue_t words;
    folder = {"tests/cases/", name, "/"};
    clear_expectations();
    case_name = name;
    case_registers = load_hex({folder, "registers.hex"}, 0);
    if (!file_exists({folder, "registers.hex"}))
      fail({folder, "registers.hex is missing"});
    case_registers_second = load_hex({folder, "registers2.hex"}, 0);
    case_input.delete();
    band_epoch_offset = epoch_offset;
    if (case_geometry(name, case_width, case_height, frame_seed)) begin
      queue_formula_frame(case_width, case_height, frame_seed);
    end else begin
      case_input = load_hex({folder, "input.hex"}, 1);
      case_width = 0;
      foreach (case_input[i]) begin
        if (case_input[i][32]) begin
          case_width = 2 * (i + 1);
          break;
        end
      end
    end
    words = load_hex({folder, "output.hex"}, 1);
    case_frames = 0;
    foreach (words[i]) begin
      expected_output.push_back(words[i][34:0]);
      if (words[i][34])
        case_frames++;
    end
    words = load_hex({folder, "band.hex"}, 1);
    foreach (words[i]) begin
      if (words[i][68:66] >= BANDS) begin
        fail($sformatf("%sband.hex word %0d names band %0d", folder, i, words[i][68:66]));
      end else begin
        int band;
        band = int'(words[i][68:66]);
        expected_band[(band << 24) + expected_band_tail[band]] = words[i];
        expected_band_tail[band]++;
      end
    end
    check_output = 1'b1;
    check_band = 1'b1;
    stop_if_failed();
  endtask

  // Queues the case's input. A second register file goes in after the first
  // frame's last beat has been taken and before the next frame is offered.
  task automatic send_case_input();
    int split;
    split = case_input.size();
    if (case_registers_second.size() != 0) begin
      foreach (case_input[i]) begin
        if (case_input[i][34]) begin
          split = i + 1;
          break;
        end
      end
    end
    for (int i = 0; i < split; i++)
      input_beats.push_back(case_input[i][34:0]);
    if (split < case_input.size()) begin
      wait_until_sent(200000);
      apply_registers(case_registers_second);
      for (int i = split; i < case_input.size(); i++)
        input_beats.push_back(case_input[i][34:0]);
    end
  endtask

  function automatic string port_state();
    return $sformatf("valid/ready s_pix %b%b m_pix %b%b m_band %b%b s_band %b%b, %0d input beats taken, the last at cycle %0d",
                     s_pix_tvalid, s_pix_tready, m_pix_tvalid, m_pix_tready, m_band_tvalid, m_band_tready,
                     s_band_tvalid, s_band_tready, input_beats_taken, last_input_cycle);
  endfunction

  task automatic wait_until_sent(input int limit);
    longint start;
    start = cycle;
    while (!source_empty() && !failing()) begin
      @(negedge clk);
      if (cycle - progress_cycle > STALL_LIMIT_CYCLES || cycle - start > limit) begin
        fail($sformatf("input stalled: %0d beats left; %s", input_beats.size(), port_state()));
        break;
      end
    end
  endtask

  task automatic wait_until_done(input int limit);
    longint start;
    start = cycle;
    while (!(source_empty() && output_done() && band_done()) && !failing()) begin
      @(negedge clk);
      if (cycle - progress_cycle > STALL_LIMIT_CYCLES || cycle - start > limit) begin
        fail($sformatf("no progress: input %0d beats left, output %0d beats left, %s; %s",
                       input_beats.size(), expected_output.size(),
                       frame_memory.describe(), port_state()));
        break;
      end
    end
    stop_if_failed();
  endtask

  // Every band beat has come back and been credited once the streams are done.
  task automatic check_frame_memory_idle();
    wait_cycles(400);
    if (!frame_memory.idle())
      fail({"frame memory not idle after the case: ", frame_memory.describe()});
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
  endtask

  // Flags that a clean case leaves clear, and the frame count it adds.
  task automatic check_clean_status(input logic [31:0] status_before, input bit epoch_discard_allowed, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[0])
      fail({what, ": STATUS.BUSY set after the last output beat"});
    if (status[3:1] != 3'b000)
      fail($sformatf("%s: STATUS flags %b (LINE_ERROR, FRAME_ERROR, BAND_ERROR) after a clean case", what, status[3:1]));
    if (status[4] && !epoch_discard_allowed)
      fail({what, ": STATUS.EPOCH_DISCARD set without a reset"});
    if (status[31:16] != status_before[31:16] + 16'(case_frames))
      fail($sformatf("%s: STATUS frame count %0d, expected %0d", what, status[31:16], status_before[31:16] + 16'(case_frames)));
  endtask

  // The cases are generated for one SEGMENTS, which ID must match.
  task automatic check_case_segments();
    int written;
    logic [31:0] id;
    written = 0;
    foreach (case_registers[i])
      if (case_registers[i][43:32] >= ADDRESS_CURVE && case_registers[i][43:32] < ADDRESS_CURVE + 12'h100)
        written++;
    if (written == 0)
      return;
    apb_read(ADDRESS_ID, id);
    if (written != 2 * int'(id[7:0]))
      fail($sformatf("%s writes %0d curve segments of band 0, but ID %h gives SEGMENTS %0d", case_name, written / 2, id,
                     id[7:0]));
  endtask

  task automatic run_case(input string name, input int epoch_offset = 0);
    logic [31:0] status;
    load_case(name, epoch_offset);
    apply_registers(case_registers);
    check_case_segments();
    apb_write(ADDRESS_STATUS, 32'h0000_001e);
    read_status(status);
    send_case_input();
    wait_until_done(3000000);
    check_frame_memory_idle();
    check_clean_status(status, 1'b0, name);
    stop_if_failed();
    $display("case %s passed at cycle %0d", name, cycle);
  endtask

  // PACE
  // Accepted line periods of the measured frame, and the delay of each output
  // line's last beat after the last beat of its input line.
  int pace_line_cycles = 0;
  real pace_period = 0.0;
  int pace_latency_cycles = 0;
  real pace_latency_lines = 0.0;
  bit pace_measured = 1'b0;

  task automatic analyse_pace(input string name, input int width);
    int lines;
    int worst_period_line;
    int worst_latency_line;
    int period;
    pace_line_cycles = 0;
    pace_latency_cycles = 0;
    worst_period_line = 0;
    worst_latency_line = 0;
    lines = measured_input_lines < measured_output_lines ? measured_input_lines : measured_output_lines;
    if (lines < 2) begin
      fail($sformatf("%s: only %0d lines measured", name, lines));
      return;
    end
    for (int y = 1; y < measured_input_lines; y++) begin
      period = line_first_cycle[y] - line_first_cycle[y - 1];
      if (period > pace_line_cycles) begin
        pace_line_cycles = period;
        worst_period_line = y - 1;
      end
    end
    pace_period = real'(line_last_cycle[measured_input_lines - 1] - line_last_cycle[0]) / real'(measured_input_lines - 1);
    for (int y = 0; y < lines; y++) begin
      if (output_last_cycle[y] - line_last_cycle[y] > pace_latency_cycles) begin
        pace_latency_cycles = output_last_cycle[y] - line_last_cycle[y];
        worst_latency_line = y;
      end
    end
    pace_latency_lines = real'(pace_latency_cycles) / pace_period;
    pace_measured = 1'b1;
    $display("%s: W %0d, %0d lines, line period at most %0d cycles (line %0d, mean %.2f), latency at most %0d cycles = %.3f line times (line %0d)",
             name, width, measured_input_lines, pace_line_cycles, worst_period_line, pace_period, pace_latency_cycles,
             pace_latency_lines, worst_latency_line);
    if (pace_line_cycles > width / 2 + 16)
      fail($sformatf("%s: line %0d took %0d cycles at full rate, above W/2 + 16 = %0d (first beats at cycles %0d and %0d)",
                     name, worst_period_line, pace_line_cycles, width / 2 + 16, line_first_cycle[worst_period_line],
                     line_first_cycle[worst_period_line + 1]));
    if (real'(pace_latency_cycles) > 252.0 * pace_period + 528.0)
      fail($sformatf("%s: output line %0d left %0d cycles after its input line, above 252 line periods plus 528 cycles",
                     name, worst_latency_line, pace_latency_cycles));
    if (width == 1024 && pace_latency_lines > 253.0)
      fail($sformatf("%s: output line %0d left %.3f line times after its input line, above 253", name, worst_latency_line,
                     pace_latency_lines));
  endtask

  // Only the workload gives the figures.
  task automatic report_pace();
    if (!pace_measured || test_name != "workload")
      return;
    $display("FIGURE line_cycles %0d", pace_line_cycles);
    $display("FIGURE latency_lines %.3f", pace_latency_lines);
    $display("FIGURE latency_cycles %0d", pace_latency_cycles);
    $display("FIGURE frame_start_ns %.1f", first_input_time);
    $display("FIGURE frame_end_ns %.1f", last_output_time);
  endtask

  // STIMULUS SETTINGS
  // At full rate the frame memory answers close to the longest round trip
  // that the return buffers cover: a beat at most 19 cycles after the cycle
  // of its credit pulse, which the model counts as 20, both end cycles
  // included. A fixed latency of 14 gives 17 cycles from edge to edge plus
  // up to 3 behind other bands' bursts. +return_latency=N fixes the latency
  // at N instead, so that the covered round trip can be measured: at 16 the
  // model's longest trip is 20 and every line of the workload takes
  // W/2 + 16 cycles, at 17 it is 21 and the pace check fails.
  localparam int ROUND_TRIP_CYCLES = 20;

  task automatic full_rate();
    pixel_gap_percent = 0;
    output_ready_percent = 100;
    output_long_stall_percent = 0;
    output_hold_line = -1;
    frame_memory.write_ready_percent = 100;
    frame_memory.long_stall_percent = 0;
    frame_memory.hold_row = -1;
    frame_memory.late_percent = 0;
    frame_memory.hold_band = -1;
    frame_memory.credit_hold_max = 0;
    output_credit_hold_max = 0;
    frame_memory.credit_stages = 0;
    frame_memory.data_stages = 0;
    frame_memory.latency_min = 14;
    frame_memory.latency_max = 14;
    if ($value$plusargs("return_latency=%d", frame_memory.latency_min))
      frame_memory.latency_max = frame_memory.latency_min;
  endtask

  // Short reads, so that no beat read before a reset arrives after it.
  task automatic quick_returns();
    frame_memory.latency_min = 1;
    frame_memory.latency_max = 2;
  endtask

  // Random back-pressure on every stream, plus one long m_pix stall in the
  // middle of an output line and one long m_band stall in the middle of a
  // band row.
  task automatic heavy_traffic();
    pixel_gap_percent = draw_between(10, 40);
    output_ready_percent = draw_between(40, 90);
    output_long_stall_percent = draw_between(1, 4);
    output_hold_line = draw_between(2, 40);
    output_hold_cycles = draw_between(300, 600);
    frame_memory.write_ready_percent = draw_between(40, 90);
    frame_memory.long_stall_percent = draw_between(1, 4);
    frame_memory.hold_row = draw_between(1, 20);
    frame_memory.hold_cycles = draw_between(300, 600);
    frame_memory.late_percent = draw_between(2, 8);
    frame_memory.credit_stages = draw_between(1, 3);
    frame_memory.data_stages = draw_between(0, 3);
    frame_memory.latency_min = draw_between(1, 4);
    frame_memory.latency_max = draw_between(8, 60);
    $display("stalls: input gaps %0d%%, m_pix ready %0d%% and %0d cycles low in output line %0d, m_band ready %0d%% and %0d cycles low in band 0 row %0d",
             pixel_gap_percent, output_ready_percent, output_hold_cycles, output_hold_line, frame_memory.write_ready_percent,
             frame_memory.hold_cycles, frame_memory.hold_row);
    $display("stalls: credit stages %0d, data stages %0d, return latency %0d to %0d, %0d%% of bursts 100 to 400 cycles late",
             frame_memory.credit_stages, frame_memory.data_stages, frame_memory.latency_min, frame_memory.latency_max,
             frame_memory.late_percent);
  endtask

  // TESTS
  // Runs of clean cases, each after both resets.
  task automatic run_cases(input string names [$], input bit paced, input bit heavy);
    foreach (names[i]) begin
      reset_all();
      if (heavy)
        heavy_traffic();
      else
        full_rate();
      if (paced) begin
        measure_armed = 1'b1;
        measure_input = 1'b0;
        measure_output = 1'b0;
      end
      run_case(names[i]);
      if (paced) begin
        // A slower memory than specified would make the pace figures void.
        for (int k = 0; k < BANDS; k++)
          if (frame_memory.longest_trip[k] > ROUND_TRIP_CYCLES)
            fail($sformatf("%s: the frame memory model took %0d cycles for a band %0d round trip, above %0d",
                           names[i], frame_memory.longest_trip[k], k, ROUND_TRIP_CYCLES));
        analyse_pace(names[i], case_width);
      end
    end
  endtask

  task automatic test_malformed();
    logic [31:0] status;
    full_rate();
    reset_all();
    load_case("malformed", 0);
    apply_registers(case_registers);
    send_case_input();
    wait_until_done(3000000);
    check_frame_memory_idle();
    read_status(status);
    if (status[0])
      fail("malformed: STATUS.BUSY set after the last output beat");
    if (status[2:1] != 2'b11)
      fail($sformatf("malformed: STATUS.LINE_ERROR %b and FRAME_ERROR %b, expected both set", status[1], status[2]));
    if (status[3])
      fail("malformed: STATUS.BAND_ERROR set");
    apb_write(ADDRESS_STATUS, 32'h0000_0006);
    read_status(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("malformed: STATUS flags %b after writing ones to clear them", status[2:1]));
  endtask

  // REGISTERS TEST
  function automatic bit inside_map(logic [11:0] address);
    if (address <= ADDRESS_RESERVED)
      return 1;
    if (address >= ADDRESS_NOISE_TABLE && address < 12'h100)
      return 1;
    return address >= ADDRESS_CURVE && address < ADDRESS_CURVE + 12'h600;
  endfunction

  task automatic check_all_registers(input logic [31:0] values [$], input string what);
    foreach (register_address[i])
      apb_expect(register_address[i], values[i], what);
  endtask

  task automatic test_registers();
    logic [31:0] shadow [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] id;
    logic [3:0] strobe;
    logic [11:0] outside [$];
    int polls;

    full_rate();
    reset_all();
    read_segments();
    build_register_list();
    apb_read(ADDRESS_ID, id);
    $display("registers: ID %h, SEGMENTS %0d, %0d writable registers", id, segments, register_address.size());

    // reset values
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    apb_expect(ADDRESS_RESERVED, 32'h0, "reserved after reset");
    check_all_registers(register_reset, "reset value");
    for (int b = 0; b < 6; b++)
      for (int i = segments; i < 32; i++)
        for (int slope = 0; slope < 2; slope++)
          apb_expect(curve_address(b, i, slope[0]), 32'h0, "reserved curve segment");

    // every field bit high, then low
    shadow.delete();
    foreach (register_address[i]) begin
      apb_write(register_address[i], 32'hffff_ffff);
      shadow.push_back(32'h0);
    end
    check_all_registers(register_mask, "write of ones");
    foreach (register_address[i])
      apb_write(register_address[i], 32'h0);
    check_all_registers(shadow, "write of zeros");

    // whole words
    shadow.delete();
    foreach (register_address[i]) begin
      value = draw(DRAW_MAIN, 32'hffff_ffff);
      apb_write(register_address[i], value);
      shadow.push_back(value & register_mask[i]);
    end
    check_all_registers(shadow, "write of a whole word");

    // byte strobes
    foreach (register_address[i]) begin
      value = draw(DRAW_MAIN, 32'hffff_ffff);
      strobe = 4'(draw(DRAW_MAIN, 16));
      apb_write(register_address[i], value, strobe);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          shadow[i][8 * byte_index +: 8] = value[8 * byte_index +: 8] & register_mask[i][8 * byte_index +: 8];
    end
    check_all_registers(shadow, "write with pstrb");

    // read-only and reserved addresses
    apb_write(ADDRESS_ID, draw(DRAW_MAIN, 32'hffff_ffff));
    apb_expect(ADDRESS_ID, id, "ID after a write");
    apb_write(ADDRESS_RESERVED, 32'hffff_ffff);
    apb_expect(ADDRESS_RESERVED, 32'h0, "reserved after a write");
    for (int b = 0; b < 6; b++) begin
      for (int i = segments; i < 32; i++) begin
        apb_write(curve_address(b, i, 0), 32'hffff_ffff);
        apb_expect(curve_address(b, i, 0), 32'h0, "reserved curve segment after a write");
      end
    end

    // outside the map
    outside = '{12'h014, 12'h07c, 12'h100, 12'h3fc, 12'ha00, 12'hffc};
    while (outside.size() < 24) begin
      value = 4 * draw(DRAW_MAIN, 1024);
      if (!inside_map(value[11:0]))
        outside.push_back(value[11:0]);
    end
    foreach (outside[i]) begin
      apb_write(outside[i], draw(DRAW_MAIN, 32'hffff_ffff), 4'hf, 1'b1);
      apb_read(outside[i], value, 1'b1);
    end
    check_all_registers(shadow, "after accesses outside the map");
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after register writes");
    stop_if_failed();

    // APB reset alone restores every default
    wait_cycles(draw_between(0, 20));
    pulse_presetn(PRESETN_MIN_NS);
    check_all_registers(register_reset, "value after presetn");
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after presetn");

    // STATUS flags
    // A 70-line frame with a short line 3 and no end is cut by the start of
    // a clean 64-line frame, which sets LINE_ERROR and FRAME_ERROR.
    apb_write(ADDRESS_LINE_LENGTH, 32'd64);
    case_input.delete();
    queue_formula_frame(64, 70, 11);
    case_input[case_input.size() - 1][34] = 1'b0;
    case_input[3 * 32 + 9][32] = 1'b1;
    for (int i = 3 * 32 + 10; i < 4 * 32; i++)
      case_input.delete(3 * 32 + 10);
    queue_formula_frame(64, 64, 12);
    foreach (case_input[i])
      input_beats.push_back(case_input[i][34:0]);
    wait_cycles(2000);
    read_status(status);
    if (!status[0])
      fail("STATUS.BUSY clear while a frame runs");
    wait_until_sent(200000);
    polls = 0;
    do begin
      wait_cycles(500);
      read_status(status);
      polls++;
    end while ((status[0] || status[31:16] != 16'd2) && polls < 200 && !failing());
    if (status != 32'h0002_0006)
      fail($sformatf("STATUS %h after a cut frame with a short line and a clean frame, expected 00020006", status));
    apb_write(ADDRESS_STATUS, 32'h0000_0002);
    apb_expect(ADDRESS_STATUS, 32'h0002_0004, "STATUS after clearing LINE_ERROR");
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    apb_write(ADDRESS_STATUS, 32'h0000_0000);
    apb_expect(ADDRESS_STATUS, 32'h0002_0004, "STATUS after writing BUSY and zeros");
    apb_write(ADDRESS_STATUS, 32'hffff_ffff);
    apb_expect(ADDRESS_STATUS, 32'h0002_0000, "STATUS after writing ones");
    check_frame_memory_idle();
    $display("registers: %0d accesses, the longest %0d pclk cycles", apb_access_count, apb_longest);
  endtask

  // RESETS TEST
  int frames_since_rst_n = 0;

  // Reads or writes with the setup phase at the next rising edge of pclk,
  // which is the first pclk cycle after a reset that ended just now.
  task automatic access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data);
    bit error;
    bit abandoned;
    if (pclk)
      @(negedge pclk);
    apb_access(write, address, data, 4'hf, read_data, error, abandoned);
    if (abandoned || error)
      fail($sformatf("access to 0x%03h in the first pclk cycle after a reset: abandoned %b, pslverr %b", address, abandoned, error));
  endtask

  // A minimum-length rst_n, during which the next case's expectations are set
  // and, with restart, the source drops its beat and offers that case.
  task automatic rst_n_to_case(input string name, input bit restart);
    fork
      pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
      begin
        #1;
        load_case(name, 0);
        if (restart) begin
          source_restart = 1'b1;
          input_beats.delete();
          foreach (case_input[i])
            input_beats.push_back(case_input[i][34:0]);
        end
      end
    join
    frames_since_rst_n = 0;
  endtask

  task automatic finish_reset_case(input string what, input logic [31:0] status_before, input bit discard_allowed);
    wait_until_done(3000000);
    check_frame_memory_idle();
    check_clean_status(status_before, discard_allowed, what);
    stop_if_failed();
    frames_since_rst_n += case_frames;
    $display("%s: frame compared at cycle %0d", what, cycle);
  endtask

  // presetn around a start of frame while LINE_LENGTH changes from 66 to its
  // reset value of 1024. The frame must take one of the two whole values.
  // Each try is stopped by rst_n once its first band 0 row shows the length.
  localparam int OLD_ROW_BEATS = 14;
  localparam int RESET_ROW_BEATS = 205;

  task automatic frame_start_try(input int lead, input real presetn_delay_ns, output bit took_reset);
    int waited;
    took_reset = 1'b0;
    apb_write(ADDRESS_LINE_LENGTH, 32'd66);
    load_case("defaults", frames_since_rst_n);
    check_output = 1'b0;
    check_band = 1'b0;
    row_seen.delete();
    row_watch = 1'b1;
    @(negedge clk);
    fork
      begin
        if (lead < 0)
          repeat (-lead) @(negedge clk);
        #(presetn_delay_ns);
        assert_presetn();
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
      end
      begin
        if (lead > 0)
          repeat (lead) @(negedge clk);
        #1;
        foreach (case_input[i])
          input_beats.push_back(case_input[i][34:0]);
      end
    join
    waited = 0;
    while (row_watch && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (row_watch) begin
      fail($sformatf("presetn %0d cycles before a start of frame: no band 0 row in %0d cycles", lead, waited));
    end else if (row_seen.size() == RESET_ROW_BEATS) begin
      took_reset = 1'b1;
    end else if (row_seen.size() == OLD_ROW_BEATS) begin
      foreach (row_seen[i]) begin
        hex_word_t expected;
        expected = expected_band[i];
        expected[63:62] = expected[63:62] + 2'(band_epoch_offset);
        if (row_seen[i][68:0] != expected[68:0])
          fail($sformatf("presetn %0d cycles before a start of frame: band 0 row 0 beat %0d %h, expected %h", lead, i,
                         row_seen[i][68:0], expected[68:0]));
      end
    end else begin
      fail($sformatf("presetn %0d cycles before a start of frame: band 0 row 0 has %0d beats, expected %0d (W 66) or %0d (W 1024)",
                     lead, row_seen.size(), OLD_ROW_BEATS, RESET_ROW_BEATS));
    end
    row_watch = 1'b0;
    @(negedge clk);
    source_restart = 1'b1;
    input_beats.delete();
    clear_expectations();
    pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
    frames_since_rst_n = 0;
    wait_cycles(8);
    stop_if_failed();
  endtask

  task automatic presetn_at_frame_start();
    int outcome_old;
    int outcome_reset;
    bit took_reset;
    outcome_old = 0;
    outcome_reset = 0;
    for (int lead = -3; lead <= 10; lead++) begin
      frame_start_try(lead, real'(draw(DRAW_MAIN, 10000)) / 1000.0, took_reset);
      if (took_reset)
        outcome_reset++;
      else
        outcome_old++;
    end
    $display("presetn before a start of frame: %0d frames took the old LINE_LENGTH, %0d the reset value", outcome_old, outcome_reset);
    if (outcome_old == 0 || outcome_reset == 0)
      fail("presetn before a start of frame: the sweep did not reach both outcomes");
  endtask

  // In test mode presetn reaches the configuration flops directly, two clk
  // edges ahead of its synchronizer, so the first lead at which a frame
  // takes the reset length must be two cycles shorter than in functional
  // mode. presetn falls 1 ns after a falling edge of clk, clear of both edges.
  task automatic presetn_bypass_in_test_mode();
    int first_reset [2];
    bit took_reset;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      first_reset[mode] = 99;
      for (int lead = -6; lead <= 10 && first_reset[mode] == 99; lead++) begin
        frame_start_try(lead, 1.0, took_reset);
        if (took_reset)
          first_reset[mode] = lead;
      end
    end
    test_mode = 1'b0;
    $display("presetn before a start of frame: the reset length is taken from a lead of %0d cycles, %0d in test mode",
             first_reset[0], first_reset[1]);
    if (first_reset[0] == 99 || first_reset[1] == -6)
      fail("presetn before a start of frame: the test-mode sweep did not reach both outcomes");
    else if (first_reset[1] != first_reset[0] - 2)
      fail($sformatf("presetn in test mode: the reset length is taken from a lead of %0d cycles, expected %0d",
                     first_reset[1], first_reset[0] - 2));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    bit error;
    bit abandoned;
    int transfer_cycles;

    full_rate();
    quick_returns();
    clear_expectations();

    // random start state
    // Both resets act first on the state that the run starts with (random
    // under +verilator+rand+reset+2), from before the first clock edge. The
    // block is judged only once they have ended: a reset net that starts low
    // has no falling edge in simulation, so flops behind it clear at their
    // first clock edge rather than at once. Junk beats and register writes
    // then leave the block in a state of its own.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    judging = 1'b1;
    repeat (draw_between(50, 300))
      input_beats.push_back({3'(draw(DRAW_MAIN, 8)), 32'(draw(DRAW_MAIN, 32'hffff_ffff))});
    apb_write(ADDRESS_LINE_LENGTH, draw(DRAW_MAIN, 2048));
    apb_write(ADDRESS_NOISE_SHIFT, draw(DRAW_MAIN, 32'h4_0000));
    wait_cycles(draw_between(100, 400));
    source_restart = 1'b1;
    input_beats.delete();

    // both resets at their minimum lengths
    @(negedge pclk);
    #(real'(draw(DRAW_MAIN, 11000)) / 1000.0);
    fork
      begin
        #(real'(draw(DRAW_MAIN, 10000)) / 1000.0);
        pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
      end
      begin
        assert_presetn();
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
        access_now(1'b0, ADDRESS_ID, '0, data);
        if (data[31:8] != 24'h4D4301)
          fail($sformatf("ID reads %h in the first access after both resets", data));
      end
    join
    frames_since_rst_n = 0;
    read_segments();
    run_case("small64");
    frames_since_rst_n = 1;

    // rst_n alone during an APB read, next frame offered in the first cycle
    load_case("small64", frames_since_rst_n);
    read_status(status);
    send_case_input();
    wait_cycles(draw_between(300, 14000));
    @(negedge pclk);
    fork
      begin
        apb_access(1'b0, ADDRESS_LINE_LENGTH, '0, 4'h0, data, error, abandoned);
        if (abandoned || error || data != 32'd64)
          fail($sformatf("APB read across rst_n: data %h, pslverr %b, abandoned %b", data, error, abandoned));
      end
      begin
        #(real'(draw(DRAW_MAIN, 150000)) / 1000.0);
        rst_n_to_case("small64", 1'b1);
      end
    join
    finish_reset_case("rst_n during an APB read", status, 1'b1);

    // rst_n alone with the rest of the old frame still coming
    load_case("small64", frames_since_rst_n);
    read_status(status);
    send_case_input();
    wait_cycles(draw_between(300, 3000));
    fork
      pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
      begin
        #1;
        load_case("small64", 0);
        foreach (case_input[i])
          input_beats.push_back(case_input[i][34:0]);
      end
    join
    frames_since_rst_n = 0;
    access_now(1'b0, ADDRESS_LINE_LENGTH, '0, data);
    if (data != 32'd64)
      fail($sformatf("LINE_LENGTH reads %h in the first access after rst_n", data));
    finish_reset_case("rst_n with old beats following", status, 1'b1);

    // rst_n alone in each clk cycle of an APB write
    // The write must complete and take effect.
    apb_write(ADDRESS_NOISE_SHIFT, 32'h0001_2345);
    transfer_cycles = apb_cycles;
    for (int offset = 0; offset <= 2 * transfer_cycles + 2; offset++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = ADDRESS_NOISE_TABLE + 12'(4 * (offset % 32));
      value = 32'(draw(DRAW_MAIN, 32'h1_0000));
      @(negedge pclk);
      fork
        begin
          apb_access(1'b1, address, value, 4'hf, data, error, abandoned);
          if (abandoned || error)
            fail($sformatf("APB write with rst_n at clk cycle %0d of it: abandoned %b, pslverr %b", offset, abandoned, error));
        end
        begin
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          #(real'(draw(DRAW_MAIN, 12000)) / 1000.0);
          pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
        end
      join
      apb_expect(address, value, $sformatf("value written across rst_n at clk cycle %0d of the write", offset));
    end
    frames_since_rst_n = 0;

    // presetn alone, then both resets, in each pclk cycle of an APB write
    // The write is abandoned or complete, and the register reads its reset
    // value in an access that starts in the first pclk cycle after presetn.
    for (int both = 0; both < 2; both++) begin
      for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
        @(negedge pclk);
        fork
          begin
            apb_access(1'b1, ADDRESS_NOISE_SHIFT, 32'(draw(DRAW_MAIN, 32'h3ffff)), 4'hf, data, error, abandoned);
            if (!abandoned && offset < transfer_cycles - 2)
              fail($sformatf("APB write completed through presetn at pclk cycle %0d", offset));
          end
          begin
            repeat (offset) @(negedge pclk);
            #(real'(draw(DRAW_MAIN, 24000)) / 1000.0);
            fork
              if (both != 0)
                pulse_rst_n(RST_N_MIN_CYCLES * clk_period_ns);
              begin
                assert_presetn();
                #(PRESETN_MIN_NS);
                presetn = 1'b1;
              end
            join
          end
        join
        access_now(1'b0, ADDRESS_NOISE_SHIFT, '0, data);
        if (data != 32'h0)
          fail($sformatf("NOISE_SHIFT reads %h after %s at pclk cycle %0d of a write", data,
                         both != 0 ? "both resets" : "presetn", offset));
      end
    end
    apb_expect(ADDRESS_LINE_LENGTH, 32'd1024, "LINE_LENGTH after presetn");
    run_case("small66", frames_since_rst_n);
    frames_since_rst_n++;

    // presetn alone in mid-frame
    // The defaults case writes only LINE_LENGTH, which the running frame has
    // already sampled, so the frame is unchanged by the APB reset. The curves
    // of the last case go first.
    pulse_presetn(PRESETN_MIN_NS);
    load_case("defaults", frames_since_rst_n);
    foreach (case_registers[i])
      if (case_registers[i][43:32] != ADDRESS_LINE_LENGTH)
        fail("the defaults case writes registers other than LINE_LENGTH, so presetn in its frame cannot be checked");
    apply_registers(case_registers);
    read_status(status);
    send_case_input();
    wait_cycles(draw_between(300, 12000));
    @(negedge pclk);
    fork
      begin
        apb_access(1'b0, ADDRESS_ID, '0, 4'h0, data, error, abandoned);
      end
      begin
        #(real'(draw(DRAW_MAIN, 100000)) / 1000.0);
        assert_presetn();
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
        access_now(1'b0, ADDRESS_LINE_LENGTH, '0, data);
        if (data != 32'd1024)
          fail($sformatf("LINE_LENGTH reads %h after presetn", data));
      end
    join
    // STATUS itself returns to zero with presetn.
    status = 32'h0;
    finish_reset_case("presetn in mid-frame", status, 1'b0);

    presetn_at_frame_start();
    presetn_bypass_in_test_mode();

    // both resets in mid-frame, from a random point of the traffic
    load_case("small66", frames_since_rst_n);
    apply_registers(case_registers);
    send_case_input();
    wait_cycles(draw_between(300, 14000));
    fork
      begin
        #(real'(draw(DRAW_MAIN, 20000)) / 1000.0);
        rst_n_to_case("small66", 1'b0);
      end
      begin
        wait (!rst_n);
        #1;
        source_restart = 1'b1;
        input_beats.delete();
      end
      begin
        @(negedge pclk);
        #(real'(draw(DRAW_MAIN, 11000)) / 1000.0);
        assert_presetn();
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
        access_now(1'b1, ADDRESS_LINE_LENGTH, 32'd66, data);
      end
    join
    apply_registers(case_registers);
    foreach (case_input[i])
      input_beats.push_back(case_input[i][34:0]);
    status = 32'h0;
    finish_reset_case("both resets in mid-frame", status, 1'b1);
  endtask

  // BAND RETURN TEST
  task automatic long_reads();
    frame_memory.credit_stages = 1;
    frame_memory.data_stages = 1;
    frame_memory.latency_min = 190;
    frame_memory.latency_max = 210;
  endtask

  task automatic test_band_return();
    logic [31:0] status;
    int band;
    int restarts_before;
    int limit;

    full_rate();
    reset_all();
    run_case("small64");

    // rst_n between a band's first write and its return
    long_reads();
    band = draw_between(0, 2);
    load_case("small64", 1);
    read_status(status);
    restarts_before = frame_memory.restarts[band];
    send_case_input();
    limit = 0;
    while (frame_memory.restarts[band] == restarts_before && limit < 100000 && !failing()) begin
      @(negedge clk);
      limit++;
    end
    if (frame_memory.restarts[band] == restarts_before)
      fail($sformatf("band %0d never started", band));
    wait_cycles(draw_between(1, 150));
    $display("band return: rst_n %0d cycles after band %0d started, %0d beats in flight", limit, band, frame_memory.flight.size());
    rst_n_to_case("small64", 1'b1);
    finish_reset_case("rst_n before a band's return", status, 1'b1);

    // rst_n in end-of-frame pass 10 with the next frame queued
    load_case("small64", 1);
    read_status(status);
    send_case_input();
    wait_until_sent(200000);
    foreach (case_input[i])
      input_beats.push_back(case_input[i][34:0]);
    wait_cycles(10 * 48 + draw_between(0, 47));
    rst_n_to_case("small64", 1'b0);
    finish_reset_case("rst_n in end-of-frame pass 10", status, 1'b1);

    // clean frame at the usual latency
    full_rate();
    run_case("small64", 1);

    // a band 0 beat beyond the credits must be discarded and flagged
    load_case("small64", 2);
    check_output = 1'b0;
    check_band = 1'b0;
    frame_memory.overdraw_band = 0;
    send_case_input();
    limit = 0;
    while (!frame_memory.overdrawn && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    if (!frame_memory.overdrawn)
      fail("band 0 never held all its credits, so no beat beyond them was sent");
    wait_cycles(100);
    $display("band return: a band 0 beat beyond the credits left the frame memory at cycle %0d; %0d beats delivered, %0d credited",
             frame_memory.overdraw_cycle, frame_memory.delivered[0], frame_memory.credited[0]);
    read_status(status);
    if (!status[3])
      fail($sformatf("STATUS %h: BAND_ERROR clear after a band 0 beat beyond the credits", status));
    rst_n_to_case("small64", 1'b1);
    apb_write(ADDRESS_STATUS, 32'h0000_001e);
    read_status(status);
    if (status[4:1] != 4'b0000)
      fail($sformatf("STATUS %h: flags set after writing ones to them", status));
    finish_reset_case("frame after a beat beyond the credits", status, 1'b1);
  endtask

  // HELD STREAMS TEST
  // Mean pass length of the measured frame, from its input line starts
  // (passes 0 to H - 1) or from its output line ends (passes 252 to H + 251).
  function automatic real mean_pass_cycles(input bit output_side);
    if (output_side) begin
      if (measured_output_lines < 2)
        return 0.0;
      return real'(output_last_cycle[measured_output_lines - 1] - output_last_cycle[0]) / real'(measured_output_lines - 1);
    end
    if (measured_input_lines < 2)
      return 0.0;
    return real'(line_first_cycle[measured_input_lines - 1] - line_first_cycle[0]) / real'(measured_input_lines - 1);
  endfunction

  // A held frame must still match the model, and its passes must be longer
  // than at full rate, which shows that the holds reached advance.
  task automatic held_case(input string name, input bit output_side, input string what);
    real mean;
    reset_all();
    measure_armed = 1'b1;
    measure_input = 1'b0;
    measure_output = 1'b0;
    run_case(name);
    mean = mean_pass_cycles(output_side);
    $display("%s, %s: mean pass %.2f cycles, %0d at full rate", what, name, mean, case_width / 2 + 16);
    if (mean <= real'(case_width / 2 + 16))
      fail($sformatf("%s, %s: mean pass %.2f cycles, so the holds never stopped the block", what, name, mean));
  endtask

  task automatic test_held_streams();
    int pairs;

    // m_band_tready low with a beat waiting while level 2 pushes
    // Every write of a band 2 beat starts one hold, so the holds fall in
    // each phase of level 2's alternate-cycle pushes. Delay and length step
    // with coprime periods, so every pair of them is tried.
    full_rate();
    frame_memory.hold_band = 2;
    held_case("small66", 1'b0, "band write held after band 2 beats");
    held_case("small64", 1'b0, "band write held after band 2 beats");
    pairs = frame_memory.hold_delay_span * frame_memory.hold_length_span;
    $display("band write held after band 2 beats: %0d holds with a beat waiting", frame_memory.band_holds);
    if (frame_memory.band_holds < pairs)
      fail($sformatf("only %0d holds of m_band_tready with a beat waiting, fewer than the %0d delay and length pairs",
                     frame_memory.band_holds, pairs));

    // stalls in the cycle after each band take
    // A credit pulse follows the cycle in which a beat left its return
    // buffer, so a stall that starts on the pulse is the cycle right after
    // that take. Stall lengths step from 1 to 16 cycles on m_band and from 1
    // to 8 on m_pix, where band 0 takes come every cycle. Returns take longer
    // than the 19-cycle round trip that the buffers cover, so the return
    // buffers also run low and stop the block beside the held stream.
    full_rate();
    frame_memory.latency_min = 18;
    frame_memory.latency_max = 30;
    frame_memory.credit_hold_max = 16;
    held_case("tall320", 1'b0, "band write held after band takes");
    $display("band write held after band takes: %0d stalls", frame_memory.credit_holds);

    full_rate();
    frame_memory.latency_min = 18;
    frame_memory.latency_max = 30;
    output_credit_hold_max = 8;
    held_case("small66", 1'b1, "pixel output held after band takes");
    $display("pixel output held after band takes: %0d stalls", output_credit_holds);
  endtask

  // CONFIGURATION BUS TEST
  localparam int ACCESS_ISOLATED = 0;
  localparam int ACCESS_BACK_TO_BACK = 1;
  localparam int ACCESS_AFTER_PRESETN = 2;
  localparam int SWITCH_LINE = 205;   // the last line before the new registers, as in the case generator

  // The time goes through a real variable, because Verilator 5.046 takes
  // $realtime as whole nanoseconds inside an integer cast.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // read at a rising pclk edge
  function automatic longint pclk_offset_ps();
    longint period_ps;
    period_ps = longint'(clk_period_ns * 1000.0);
    return (now_ps() - period_ps / 2) % period_ps;
  endfunction

  longint pclk_target_ps = -1;

  // Moves the rising edges of pclk to offset_ps after those of clk.
  task automatic align_pclk(input longint offset_ps);
    longint period_ps;
    longint next_ps;
    longint stretch_ps;
    @(posedge pclk);
    period_ps = longint'(clk_period_ns * 1000.0);
    next_ps = (pclk_offset_ps() + longint'(PCLK_PERIOD_NS * 1000.0)) % period_ps;
    stretch_ps = (offset_ps - next_ps + period_ps) % period_ps;
    pclk_stretch_ns = real'(stretch_ps) / 1000.0;
    pclk_target_ps = offset_ps;
    @(posedge pclk);
    if (pclk_offset_ps() != offset_ps)
      fail($sformatf("pclk edges %0d ps after clk edges, not %0d, after a stretch of %0d ps", pclk_offset_ps(),
                     offset_ps, stretch_ps));
    @(negedge pclk);
  endtask

  function automatic bit bus_word(logic [11:0] address);
    return address == ADDRESS_NOISE_SHIFT || (address >= ADDRESS_NOISE_TABLE && address < 12'h100)
           || (address >= ADDRESS_CURVE && address < ADDRESS_CURVE + 12'h600);
  endfunction

  // Access time as the interface specification gives it. Reads of the
  // words on the configuration bus keep their time when the edges line up.
  function automatic int access_cycles(logic [11:0] address, bit write, int kind, bit lined_up);
    int cycles;
    cycles = !bus_word(address) ? 7 : write ? 9 : 12;
    cycles += kind;
    if (lined_up && !(bus_word(address) && !write))
      cycles++;
    return cycles;
  endfunction

  string access_names [3] = '{"isolated", "back-to-back", "first after presetn"};
  int access_misses [string];   // by kind of access, word and times

  // An isolated access follows four idle pclk cycles. A back-to-back access
  // must be called as soon as the one before returns, so that its setup
  // phase is the cycle after pready.
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int kind, input bit lined_up, input bit error_expected,
                              output logic [31:0] read_data);
    bit error;
    bit abandoned;
    int expected;
    string direction;
    string group;
    string edges;
    if (kind == ACCESS_ISOLATED)
      repeat (4) @(negedge pclk);
    apb_access(write, address, data, strobe, read_data, error, abandoned);
    expected = access_cycles(address, write, kind, lined_up);
    if (write)
      direction = "write";
    else
      direction = "read";
    if (bus_word(address))
      group = "a bus word";
    else
      group = "another register";
    if (lined_up)
      edges = " with pclk on clk edges";
    else
      edges = $sformatf(" with pclk %0d ps after clk", pclk_target_ps);
    if (abandoned || error != error_expected) begin
      fail($sformatf("APB %s of 0x%03h: abandoned %b, pslverr %b", direction, address, abandoned, error));
    end else if (apb_cycles != expected) begin
      string key;
      key = $sformatf("%s %s of %s%s: %0d pclk cycles, expected %0d", access_names[kind], direction, group, edges,
                      apb_cycles, expected);
      if (!access_misses.exists(key))
        access_misses[key] = 0;
      access_misses[key]++;
      fail($sformatf("APB %s %s of 0x%03h%s took %0d pclk cycles, expected %0d", access_names[kind], direction, address,
                     edges, apb_cycles, expected));
    end
  endtask

  // The words behind the configuration bus, their field masks and reset
  // values. Reserved curve words take the time of the others and read zero.
  logic [11:0] bus_address [$];
  logic [31:0] bus_mask [$];
  logic [31:0] bus_reset [$];
  logic [31:0] bus_shadow [$];

  function automatic void build_bus_list();
    bus_address.delete();
    bus_mask.delete();
    bus_reset.delete();
    bus_address.push_back(ADDRESS_NOISE_SHIFT);
    bus_mask.push_back(32'h0003_ffff);
    bus_reset.push_back(32'h0);
    for (int i = 0; i < 32; i++) begin
      bus_address.push_back(ADDRESS_NOISE_TABLE + 12'(4 * i));
      bus_mask.push_back(32'h0000_ffff);
      bus_reset.push_back(32'h0);
    end
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < segments; i++) begin
        for (int slope = 0; slope < 2; slope++) begin
          bus_address.push_back(curve_address(b, i, slope[0]));
          bus_mask.push_back(slope != 0 ? 32'h0000_0fff : 32'h07ff_3fff);
          bus_reset.push_back(curve_reset(i, slope[0]));
        end
      end
      for (int slope = 0; slope < 2; slope++) begin
        bus_address.push_back(curve_address(b, segments, slope[0]));
        bus_mask.push_back(32'h0);
        bus_reset.push_back(32'h0);
        bus_address.push_back(curve_address(b, 31, slope[0]));
        bus_mask.push_back(32'h0);
        bus_reset.push_back(32'h0);
      end
    end
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] value, logic [3:0] strobe,
                                               logic [31:0] mask);
    logic [31:0] merged;
    merged = old_value;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index])
        merged[8 * byte_index +: 8] = value[8 * byte_index +: 8] & mask[8 * byte_index +: 8];
    return merged;
  endfunction

  task automatic expect_read(input logic [31:0] data, input logic [31:0] expected, input logic [11:0] address,
                             input string what);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  // Every bus word written with random strobes and read back, in isolated
  // and back-to-back accesses. With every_word low only NOISE_SHIFT, the
  // first noise entry and the last six words of band 5 are taken.
  task automatic sweep_bus_words(input bit lined_up, input bit every_word);
    int chosen [$];
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    chosen.delete();
    foreach (bus_address[i])
      if (every_word || i <= 1 || i >= bus_address.size() - 6)
        chosen.push_back(i);

    // isolated writes, each read back at once
    foreach (chosen[n]) begin
      int i;
      i = chosen[n];
      value = draw(DRAW_MAIN, 32'hffff_ffff);
      strobe = 4'(draw(DRAW_MAIN, 16));
      timed_access(1'b1, bus_address[i], value, strobe, ACCESS_ISOLATED, lined_up, 1'b0, data);
      bus_shadow[i] = merge_strobes(bus_shadow[i], value, strobe, bus_mask[i]);
      timed_access(1'b0, bus_address[i], '0, 4'h0, ACCESS_BACK_TO_BACK, lined_up, 1'b0, data);
      expect_read(data, bus_shadow[i], bus_address[i], "read after a write");
    end

    // a chain of writes, then isolated reads
    foreach (chosen[n]) begin
      int i;
      i = chosen[n];
      value = draw(DRAW_MAIN, 32'hffff_ffff);
      strobe = n == 0 ? 4'hf : 4'(draw(DRAW_MAIN, 16));
      timed_access(1'b1, bus_address[i], value, strobe, n == 0 ? ACCESS_ISOLATED : ACCESS_BACK_TO_BACK, lined_up, 1'b0,
                   data);
      bus_shadow[i] = merge_strobes(bus_shadow[i], value, strobe, bus_mask[i]);
    end
    foreach (chosen[n]) begin
      timed_access(1'b0, bus_address[chosen[n]], '0, 4'h0, ACCESS_ISOLATED, lined_up, 1'b0, data);
      expect_read(data, bus_shadow[chosen[n]], bus_address[chosen[n]], "isolated read");
    end
  endtask

  // registers outside the configuration bus
  task automatic time_control_registers(input bit lined_up);
    logic [31:0] data;
    logic [31:0] id;
    apb_read(ADDRESS_ID, id);
    timed_access(1'b0, ADDRESS_ID, '0, 4'h0, ACCESS_ISOLATED, lined_up, 1'b0, data);
    expect_read(data, id, ADDRESS_ID, "ID");
    timed_access(1'b1, ADDRESS_LINE_LENGTH, 32'd66, 4'h3, ACCESS_BACK_TO_BACK, lined_up, 1'b0, data);
    timed_access(1'b0, ADDRESS_LINE_LENGTH, '0, 4'h0, ACCESS_BACK_TO_BACK, lined_up, 1'b0, data);
    expect_read(data, 32'd66, ADDRESS_LINE_LENGTH, "LINE_LENGTH");
    timed_access(1'b0, ADDRESS_STATUS, '0, 4'h0, ACCESS_ISOLATED, lined_up, 1'b0, data);
    timed_access(1'b1, ADDRESS_RESERVED, 32'hffff_ffff, 4'hf, ACCESS_ISOLATED, lined_up, 1'b0, data);
    timed_access(1'b0, 12'h014, '0, 4'h0, ACCESS_BACK_TO_BACK, lined_up, 1'b1, data);
    timed_access(1'b1, 12'ha00, 32'h1234_5678, 4'hf, ACCESS_ISOLATED, lined_up, 1'b1, data);
  endtask

  // An access in the first pclk cycle after a minimum-length presetn.
  task automatic time_after_presetn(input bit write, input logic [11:0] address, input bit lined_up,
                                    input logic [31:0] expected);
    logic [31:0] data;
    @(negedge pclk);
    assert_presetn();
    #(PRESETN_MIN_NS);
    presetn = 1'b1;
    if (pclk)
      @(negedge pclk);
    timed_access(write, address, 32'h0000_0155, 4'hf, ACCESS_AFTER_PRESETN, lined_up, 1'b0, data);
    if (!write)
      expect_read(data, expected, address, "first read after presetn");
  endtask

  task automatic test_config_bus();
    logic [31:0] status;
    longint period_ps;
    longint pclk_offsets [];

    // mid-frame write to every band map
    // Line SWITCH_LINE + 1 is held back until every band map has finished
    // the rows of pass SWITCH_LINE, so that the expected streams switch
    // between whole rows. The curve of every band and one noise entry are
    // then written, and the frame goes on. This part comes first, because
    // its outcome does not depend on the access times checked after it.
    full_rate();
    reset_all();
    read_segments();
    load_case("switch", 0);
    apply_registers(case_registers);
    check_case_segments();
    apb_write(ADDRESS_STATUS, 32'h0000_001e);
    read_status(status);
    for (int i = 0; i < (SWITCH_LINE + 1) * case_width / 2; i++)
      input_beats.push_back(case_input[i][34:0]);
    wait_until_sent(200000);

    // 600 cycles cover the right edge of the pass, budgeted at 400, and the
    // coarse L stages of earlier passes.
    wait_cycles(600);
    apply_registers(case_registers_second);
    for (int i = (SWITCH_LINE + 1) * case_width / 2; i < case_input.size(); i++)
      input_beats.push_back(case_input[i][34:0]);
    wait_until_done(3000000);
    check_frame_memory_idle();
    check_clean_status(status, 1'b0, "mid-frame write");
    $display("mid-frame write: frame compared at cycle %0d, %0d errors", cycle, error_count);

    // access times and read-back
    // Every word is taken with the rising pclk edges a quarter of a clk
    // period after those of clk. A few are taken again with every rising
    // pclk edge on a clk edge, where the interface gives other times, and
    // with pclk 1 ps after and 1 ps before clk, where the usual times hold.
    build_bus_list();
    $display("configuration bus: %0d words, SEGMENTS %0d", bus_address.size(), segments);
    period_ps = longint'(clk_period_ns * 1000.0);
    pclk_offsets = '{period_ps / 4, 0, 1, period_ps - 1};
    foreach (pclk_offsets[p]) begin
      bit lined_up;
      lined_up = pclk_offsets[p] == 0;
      bus_shadow = bus_reset;
      pulse_presetn(PRESETN_MIN_NS);
      align_pclk(pclk_offsets[p]);
      sweep_bus_words(lined_up, p == 0);
      time_control_registers(lined_up);
      time_after_presetn(1'b1, curve_address(5, 0, 1'b1), lined_up, '0);
      time_after_presetn(1'b0, curve_address(3, 1, 1'b0), lined_up, curve_reset(1, 1'b0));
      time_after_presetn(1'b0, ADDRESS_NOISE_TABLE + 12'd124, lined_up, 32'h0);
      time_after_presetn(1'b0, ADDRESS_ID, lined_up, {24'h4D4301, 8'(segments)});
    end
    align_pclk(period_ps / 4);
    $display("configuration bus: %0d accesses, %0d off their time", apb_access_count, access_misses.sum());
    foreach (access_misses[key])
      $display("configuration bus: %0d x %s", access_misses[key], key);
  endtask

  // MAIN SEQUENCE
  initial begin
    string plain_cases [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state[DRAW_MAIN] = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    random_state[DRAW_SOURCE] = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
    random_state[DRAW_OUTPUT] = 32'h1656_67B1 ^ (seed * 32'h27D4_EB2F);
    random_state[DRAW_APB] = 32'h2545_F491 ^ (seed * 32'h1656_67B1);
    frame_memory.random_state = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < 4; i++)
      void'(draw(i, 2));
    $display("test %s, seed %0d, clk period %.3f ns, pclk phase %.3f ns", test_name, seed, clk_period_ns, pclk_phase_ns);

    case (test_name)
      "workload":    cycle_limit = 600000;
      "widths":      cycle_limit = 600000;
      "tall":        cycle_limit = 160000;
      "stalls":      cycle_limit = 400000;
      "malformed":   cycle_limit = 450000;
      "resets":      cycle_limit = 320000;
      "band_return": cycle_limit = 260000;
      "registers":   cycle_limit = 120000;
      "pair":        cycle_limit = 120000;
      "holds":       cycle_limit = 200000;
      "config_bus":  cycle_limit = 300000;
      default:       cycle_limit = 1000000;
    endcase

    // Full-rate pace at W = 64 comes from tall (1024 lines, every band
    // written inside the measured input) and from the first frame of pair,
    // and at W = 66 from the defaults case, which runs ahead of pair. So
    // widths keeps only the widths that no other full-rate run takes, and
    // small64 and small66 are compared at full rate in resets.
    case (test_name)
      "workload":    plain_cases = '{"workload"};
      "widths":      plain_cases = '{"wide512", "wide766"};
      "tall":        plain_cases = '{"tall", "short"};
      "stalls":      plain_cases = '{"small66", "small64", "pair"};
      "pair":        plain_cases = '{"defaults", "pair", "high66"};
      "malformed":   test_malformed();
      "registers":   test_registers();
      "resets":      test_resets();
      "band_return": test_band_return();
      "holds":       test_held_streams();
      "config_bus":  test_config_bus();
      default:       fail({"unknown test ", test_name});
    endcase
    if (plain_cases.size() != 0)
      run_cases(plain_cases, test_name != "stalls", test_name == "stalls");
    wait_cycles(10);
    end_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      end_run();
    end
  end

endmodule
