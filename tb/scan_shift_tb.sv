// Scan shift of a known pattern through every chain of the netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;   // the tester's 25 MHz on both clock ports
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 1024;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN = 64;            // extra shifts to measure a chain longer than traced

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire  [31:0] m_pix_tdata;
  wire         m_pix_tvalid;
  wire         m_pix_tlast;
  wire  [1:0]  m_pix_tuser;
  wire         s_pix_tready;
  wire  [63:0] m_band_tdata;
  wire         m_band_tvalid;
  wire         m_band_tlast;
  wire  [2:0]  m_band_tdest;
  wire         m_band_tuser;
  wire         s_band_tready;
  wire  [4:0]  s_band_credit;
  wire         pready;
  wire  [31:0] prdata;
  wire         pslverr;

  // shift mode: test_mode and scan_en high, resets held inactive, other inputs idle
  mce dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_pix_tdata   (32'h0),
    .s_pix_tvalid  (1'b0),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tlast   (1'b0),
    .s_pix_tuser   (2'b00),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tready  (1'b1),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tuser   (m_pix_tuser),
    .m_band_tdata  (m_band_tdata),
    .m_band_tvalid (m_band_tvalid),
    .m_band_tready (1'b1),
    .m_band_tlast  (m_band_tlast),
    .m_band_tdest  (m_band_tdest),
    .m_band_tuser  (m_band_tuser),
    .s_band_tdata  (64'h0),
    .s_band_tvalid (1'b0),
    .s_band_tready (s_band_tready),
    .s_band_tlast  (1'b0),
    .s_band_tdest  (3'b000),
    .s_band_tuser  (1'b0),
    .s_band_credit (s_band_credit),
    .paddr         (12'h000),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'h0),
    .pstrb         (4'h0),
    .pprot         (3'b000),
    .pready        (pready),
    .prdata        (prdata),
    .pslverr       (pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both ports get the same 25 MHz clock, since the chains are per clock.
  always #(SHIFT_PERIOD / 2) clk = !clk;
  always @(clk) pclk = clk;

  // CHAINS AND PATTERN
  int   length [CHAINS];
  bit   inverted [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][MAX_LENGTH + PATTERN_BITS + MARGIN];
  int   shifts;

  task automatic read_chains(input string path, output bit ok);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    ok = 1'b1;
    for (int k = 0; k < CHAINS; k++)
      length[k] = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("error: cannot open %s", path);
      ok = 1'b0;
      return;
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS && chain_length > 0 && chain_length <= MAX_LENGTH) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted != 0;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $display("error: no length for chain %0d in %s", k, path);
        ok = 1'b0;
      end
    end
  endtask

  // A fixed head that shows a shift of one place either way, then a
  // pseudo-random tail with its own seed on each chain.
  task automatic make_patterns();
    logic [7:0]  head;
    logic [31:0] state;
    head = 8'b0011_0101;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (k * 32'h0101_0101 + 1);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        if (i < 8) begin
          pattern[k][i] = head[7 - i];
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[k][i] = state[0];
        end
      end
    end
  endtask

  // SHIFT
  // Bit i enters before rising edge i + 1, so after edge e the last flop of
  // a chain of length L holds bit e - L.
  string path;
  bit    ok;
  int    longest;
  int    mismatches;
  int    first_mismatch;
  int    measured;
  int    failures;
  bit    fits;
  logic  expected;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("RESULT FAIL, no +chains= file given");
      $finish;
    end
    read_chains(path, ok);
    if (!ok) begin
      $display("RESULT FAIL, chain lengths could not be read");
      $finish;
    end
    make_patterns();
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > longest)
        longest = length[k];
    shifts = longest + PATTERN_BITS + MARGIN;

    @(negedge clk);
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern[k][0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][shift] = scan_out[k];
        scan_in[k] = shift < PATTERN_BITS ? pattern[k][shift] : 1'b0;
      end
    end

    // COMPARE
    // Every bit of the pattern must leave at its traced length. The length
    // at which it does leave is searched for as well, to tell a miscount
    // from a corrupted chain, and stays -1 where the pattern never leaves
    // whole.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int i = 0; i < PATTERN_BITS; i++) begin
        expected = pattern[k][i] ^ inverted[k];
        if (observed[k][length[k] + i] !== expected) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = i;
        end
      end

      measured = -1;
      for (int offset = 1; offset + PATTERN_BITS - 1 <= shifts && measured < 0; offset++) begin
        fits = 1'b1;
        for (int i = 0; i < PATTERN_BITS && fits; i++)
          if (observed[k][offset + i] !== (pattern[k][i] ^ inverted[k]))
            fits = 1'b0;
        if (fits)
          measured = offset;
      end

      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, measured length %0d", k, length[k], PATTERN_BITS, measured);
      end else begin
        failures++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from bit %0d (shift %0d, scan_out %b), measured length %0d",
                 k, length[k], mismatches, PATTERN_BITS, first_mismatch, length[k] + first_mismatch,
                 observed[k][length[k] + first_mismatch], measured);
      end
    end

    if (failures > 0)
      $display("RESULT FAIL, %0d of %0d chains did not shift the pattern through", failures, CHAINS);
    else
      $display("RESULT PASS, %0d chains shifted %0d bits through in %0d shifts", CHAINS, PATTERN_BITS, shifts);
    $finish;
  end

endmodule
