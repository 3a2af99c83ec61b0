// Four-state check of the netlist's control outputs after reset, and one small frame.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 25.0;
  localparam real PCLK_PHASE = 3.7;        // pclk is asynchronous to clk
  localparam int RST_CYCLES = 4;           // the specification's minimum rst_n length
  localparam real PRESETN_LENGTH = 50.0;   // 50 ns, and two cycles of each clock
  localparam int CHECK_CYCLES = 300;
  localparam int REPORT_LINES = 40;
  localparam int FRAME_CYCLES = 40000;
  localparam int BANDS = 5;
  localparam int RING_BEATS = 2048;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic [31:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  wire         s_pix_tready;
  logic        s_pix_tlast = 1'b0;
  logic [1:0]  s_pix_tuser = '0;

  wire  [31:0] m_pix_tdata;
  wire         m_pix_tvalid;
  logic        m_pix_tready = 1'b1;
  wire         m_pix_tlast;
  wire  [1:0]  m_pix_tuser;

  wire  [63:0] m_band_tdata;
  wire         m_band_tvalid;
  logic        m_band_tready = 1'b1;
  wire         m_band_tlast;
  wire  [2:0]  m_band_tdest;
  wire         m_band_tuser;

  logic [63:0] s_band_tdata = '0;
  logic        s_band_tvalid = 1'b0;
  wire         s_band_tready;
  logic        s_band_tlast = 1'b0;
  logic [2:0]  s_band_tdest = '0;
  logic        s_band_tuser = 1'b0;
  wire  [4:0]  s_band_credit;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  wire         pready;
  wire  [31:0] prdata;
  wire         pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // CONTROL OUTPUTS
  // scan_out is not held: in functional mode each bit shows the last flop of
  // its chain, which may be a datapath flop without reset. The scan shift
  // simulation covers those ports.
  localparam int SIGNALS = 12;
  string signal_name [SIGNALS];
  int    unknown_cycles [SIGNALS];
  bit    checking = 1'b0;
  int    clk_cycle = 0;
  int    pclk_cycle = 0;
  int    unknown_total = 0;

  initial begin
    signal_name[0] = "s_pix_tready";
    signal_name[1] = "m_pix_tvalid";
    signal_name[2] = "m_pix_tlast";
    signal_name[3] = "m_pix_tuser";
    signal_name[4] = "m_band_tvalid";
    signal_name[5] = "m_band_tlast";
    signal_name[6] = "m_band_tdest";
    signal_name[7] = "m_band_tuser";
    signal_name[8] = "s_band_tready";
    signal_name[9] = "s_band_credit";
    signal_name[10] = "pready";
    signal_name[11] = "pslverr";
    for (int i = 0; i < SIGNALS; i++)
      unknown_cycles[i] = 0;
  end

  task automatic check_known(input int index, input logic reduced, input string clock_name, input int cycle);
    if (reduced === 1'bx) begin
      unknown_cycles[index]++;
      unknown_total++;
      if (unknown_total <= REPORT_LINES)
        $display("unknown: %s cycle %0d after reset, %s", clock_name, cycle, signal_name[index]);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_cycle++;
      check_known(0, ^s_pix_tready, "clk", clk_cycle);
      check_known(1, ^m_pix_tvalid, "clk", clk_cycle);
      check_known(2, ^m_pix_tlast, "clk", clk_cycle);
      check_known(3, ^m_pix_tuser, "clk", clk_cycle);
      check_known(4, ^m_band_tvalid, "clk", clk_cycle);
      check_known(5, ^m_band_tlast, "clk", clk_cycle);
      check_known(6, ^m_band_tdest, "clk", clk_cycle);
      check_known(7, ^m_band_tuser, "clk", clk_cycle);
      check_known(8, ^s_band_tready, "clk", clk_cycle);
      check_known(9, ^s_band_credit, "clk", clk_cycle);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycle++;
      check_known(10, ^pready, "pclk", pclk_cycle);
      check_known(11, ^pslverr, "pclk", pclk_cycle);
    end
  end

  // APB WRITES
  int apb_errors = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    pstrb <= 4'hf;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 100);
    if (pready !== 1'b1 || pslverr !== 1'b0) begin
      apb_errors++;
      $display("error: APB write of 0x%08h to 0x%03h ended with pready %b, pslverr %b", data, address, pready, pslverr);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // PIXEL INPUT
  logic [35:0] input_word [0:8191];   // {tuser, tlast, tdata}
  int          input_count = 0;
  int          input_index = 0;
  bit          feeding = 1'b0;

  always @(posedge clk) begin
    if (s_pix_tvalid && s_pix_tready === 1'b1)
      input_index = input_index + 1;
    if (feeding && input_index < input_count) begin
      s_pix_tvalid <= 1'b1;
      s_pix_tdata <= input_word[input_index][31:0];
      s_pix_tlast <= input_word[input_index][32];
      s_pix_tuser <= input_word[input_index][34:33];
    end else begin
      s_pix_tvalid <= 1'b0;
    end
  end

  // PIXEL OUTPUT
  logic [35:0] output_word [0:8191];
  int          output_expected = 0;
  int          output_count = 0;
  int          output_unknown = 0;
  int          output_wrong = 0;

  always @(posedge clk) begin
    if (checking && m_pix_tvalid === 1'b1) begin
      if (^{m_pix_tuser, m_pix_tlast, m_pix_tdata} === 1'bx) begin
        output_unknown++;
        if (output_unknown <= REPORT_LINES)
          $display("unknown: output beat %0d is %h", output_count, {m_pix_tuser, m_pix_tlast, m_pix_tdata});
      end else if (output_count >= output_expected
                   || {m_pix_tuser, m_pix_tlast, m_pix_tdata} !== output_word[output_count][34:0]) begin
        output_wrong++;
        if (output_wrong <= REPORT_LINES)
          $display("mismatch: output beat %0d is %h, the model gives %h", output_count,
                   {m_pix_tuser, m_pix_tlast, m_pix_tdata}, output_word[output_count][34:0]);
      end
      output_count++;
    end
  end

  // FRAME MEMORY
  // One ring per band. A band's ring restarts at a beat with tuser, and a
  // beat is returned only against a credit. Both sides share rst_n.
  logic [65:0] ring [0:BANDS*RING_BEATS-1];   // {tuser, tlast, tdata}
  int          ring_head [BANDS];
  int          ring_tail [BANDS];
  int          credits [BANDS];
  int          band_writes = 0;
  int          band_unknown = 0;
  int          last_band = 0;

  // return buffer depths of the interface specification
  function automatic int band_depth(input int band);
    return band == 0 ? 12 : 6;
  endfunction

  always @(posedge clk) begin
    int band;
    bit found;
    if (!rst_n) begin
      for (int k = 0; k < BANDS; k++) begin
        ring_head[k] = 0;
        ring_tail[k] = 0;
        credits[k] = band_depth(k);
      end
      s_band_tvalid <= 1'b0;
    end else begin
      if (m_band_tvalid === 1'b1 && m_band_tready) begin
        band = m_band_tdest;
        if (^{m_band_tdest, m_band_tuser, m_band_tlast, m_band_tdata} === 1'bx || band >= BANDS) begin
          band_unknown++;
        end else begin
          if (m_band_tuser) begin
            ring_head[band] = 0;
            ring_tail[band] = 0;
          end
          ring[band * RING_BEATS + ring_tail[band] % RING_BEATS] = {m_band_tuser, m_band_tlast, m_band_tdata};
          ring_tail[band] = ring_tail[band] + 1;
        end
        band_writes++;
      end

      for (int k = 0; k < BANDS; k++)
        if (s_band_credit[k] === 1'b1)
          credits[k] = credits[k] + 1;

      if (!s_band_tvalid || s_band_tready === 1'b1) begin
        found = 1'b0;
        for (int step = 1; step <= BANDS; step++) begin
          band = (last_band + step) % BANDS;
          if (!found && credits[band] > 0 && ring_head[band] < ring_tail[band]) begin
            found = 1'b1;
            last_band = band;
            credits[band] = credits[band] - 1;
            {s_band_tuser, s_band_tlast, s_band_tdata} <= ring[band * RING_BEATS + ring_head[band] % RING_BEATS];
            s_band_tdest <= band;
            ring_head[band] = ring_head[band] + 1;
          end
        end
        s_band_tvalid <= found;
      end
    end
  end

  // SEQUENCE
  string case_dir;
  logic [43:0] register_word [0:1023];   // {address, data}
  int register_count;
  int frame_cycles;
  bit frame_run;
  string unknown_names;

  initial begin
    frame_run = $value$plusargs("case=%s", case_dir);

    // unknown state, then both resets at their minimum lengths
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(PRESETN_LENGTH) presetn = 1'b1;
      #(RST_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    join
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("after reset: %0d clk and %0d pclk cycles checked, %0d unknown values", clk_cycle, pclk_cycle, unknown_total);

    if (frame_run) begin
      for (int i = 0; i < 1024; i++)
        register_word[i] = 'x;
      for (int i = 0; i < 8192; i++) begin
        input_word[i] = 'x;
        output_word[i] = 'x;
      end
      $readmemh({case_dir, "/registers.hex"}, register_word);
      $readmemh({case_dir, "/input.hex"}, input_word);
      $readmemh({case_dir, "/output.hex"}, output_word);
      register_count = 0;
      while (register_count < 1024 && ^register_word[register_count] !== 1'bx)
        register_count++;
      while (input_count < 8192 && ^input_word[input_count] !== 1'bx)
        input_count++;
      while (output_expected < 8192 && ^output_word[output_expected] !== 1'bx)
        output_expected++;
      if (register_count == 0 || input_count == 0 || output_expected == 0)
        $display("error: case %s is empty or missing (%0d registers, %0d input beats, %0d output beats)",
                 case_dir, register_count, input_count, output_expected);

      for (int i = 0; i < register_count; i++)
        apb_write(register_word[i][43:32], register_word[i][31:0]);

      @(posedge clk);
      feeding = 1'b1;
      frame_cycles = 0;
      while (output_count < output_expected && frame_cycles < FRAME_CYCLES) begin
        @(posedge clk);
        frame_cycles++;
      end
      repeat (20) @(posedge clk);
      $display("frame: %0d registers, %0d of %0d input beats taken, %0d of %0d output beats in %0d cycles, %0d band beats written, %0d of them unknown",
               register_count, input_index, input_count, output_count, output_expected, frame_cycles, band_writes, band_unknown);
    end

    unknown_names = "";
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("unknown: %s in %0d cycles", signal_name[i], unknown_cycles[i]);
        unknown_names = {unknown_names, unknown_names == "" ? "" : " ", signal_name[i]};
      end
    end

    if (unknown_total > 0)
      $display("RESULT FAIL, %0d unknown control output values after reset (%s)", unknown_total, unknown_names);
    else if (frame_run && (register_count == 0 || input_count == 0 || output_expected == 0))
      $display("RESULT FAIL, case %s could not be read", case_dir);
    else if (frame_run && apb_errors > 0)
      $display("RESULT FAIL, %0d of %0d register writes failed", apb_errors, register_count);
    else if (frame_run && output_unknown > 0)
      $display("RESULT FAIL, m_pix_tdata unknown in %0d of %0d output beats", output_unknown, output_count);
    else if (frame_run && band_unknown > 0)
      $display("RESULT FAIL, m_band_tdata or its flags unknown in %0d of %0d band beats", band_unknown, band_writes);
    else if (frame_run && (output_count != output_expected || output_wrong > 0))
      $display("RESULT FAIL, %0d of %0d output beats arrived, %0d differ from the model",
               output_count, output_expected, output_wrong);
    else if (frame_run)
      $display("RESULT PASS, no unknown control output in %0d clk cycles after reset, %0d of %0d output beats known and equal to the model, %0d band beats known",
               clk_cycle, output_count, output_expected, band_writes);
    else
      $display("RESULT PASS, no unknown control output in %0d clk cycles after reset (no frame)", clk_cycle);
    $finish;
  end

endmodule
