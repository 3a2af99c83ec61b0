// Packs mapped bands 0 to 4 into 64-bit beats for the band write stream.
module mce_band_tx
  import mce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance_next,
  input  logic [1:0]               epoch,

  input  logic                     band0_valid,
  input  logic [2*MAPPED_BITS-1:0] band0_samples,
  input  logic                     band0_first,
  input  logic                     band0_last,
  input  logic [4:1]               band_valid,
  input  logic [4*MAPPED_BITS-1:0] band_samples,
  input  logic [4:1]               band_first,
  input  logic [4:1]               band_last,
  output logic                     tx_ok,

  output logic [63:0]              m_band_tdata,
  output logic                     m_band_tvalid,
  input  logic                     m_band_tready,
  output logic                     m_band_tlast,
  output logic [2:0]               m_band_tdest,
  output logic                     m_band_tuser
);

  localparam int BANDS = 5;
  localparam int SLOTS = 5;
  localparam int BEAT_BITS = SLOTS * MAPPED_BITS;
  localparam int WINDOW = ADVANCE_STAGES + 2;   // cycles of pushes that tx_ok must cover

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // PUSH VIEW PER BAND

  logic [BANDS-1:0]       push;
  logic [BANDS-1:0]       push_first;
  logic [BANDS-1:0]       push_last;
  logic [MAPPED_BITS-1:0] push_sample [BANDS];
  logic [MAPPED_BITS-1:0] push_second;        // band 0 only

  assign push[0] = advance && band0_valid;
  assign push_first[0] = band0_first;
  assign push_last[0] = band0_last;
  assign push_sample[0] = band0_samples[MAPPED_BITS-1:0];
  assign push_second = band0_samples[2*MAPPED_BITS-1:MAPPED_BITS];

  for (genvar k = 1; k < BANDS; k++) begin : g_push
    assign push[k] = advance && band_valid[k];
    assign push_first[k] = band_first[k];
    assign push_last[k] = band_last[k];
    assign push_sample[k] = band_samples[(k-1)*MAPPED_BITS +: MAPPED_BITS];
  end

  // PACKERS
  // Each band fills a small ring of five-slot beats. A full beat, or one that
  // ends a line, closes and waits for arbitration while the next one fills.
  // Slots are never cleared, so the arbiter masks the padding of short beats.

  logic                   accept;              // write buffer can take a beat
  logic [BANDS-1:0]       grant;
  logic [BANDS-1:0]       waiting;
  logic [BANDS-1:0]       urgent;              // one free beat left
  logic [BEAT_BITS-1:0]   oldest_data [BANDS];
  logic [2:0]             oldest_count [BANDS];
  logic [BANDS-1:0]       oldest_last;
  logic [BANDS-1:0]       oldest_user;
  logic [1:0]             oldest_epoch [BANDS];
  logic [BANDS-1:0]       band_safe;

  for (genvar k = 0; k < BANDS; k++) begin : g_band
    localparam int PER_PUSH = (k == 0) ? 2 : 1;
    // Bands 0 and 1 push in back-to-back cycles, so each gets a spare beat
    // beside a waiting and a filling one, and a beat that waits for its grant
    // does not hold advance at full rate. Band 0 has one more, because its
    // pair that ends a line can close two beats at once. Levels 2 to 4 push
    // at most once in two cycles and need two beats.
    localparam int ENTRIES = (k == 0) ? 4 : (k == 1) ? 3 : 2;
    localparam int ENTRY_BITS = $clog2(ENTRIES);
    // Level k pushes at most once in 2^(k-1) cycles, bands 0 and 1 in every cycle.
    localparam int PUSHES = (k <= 1) ? WINDOW : (WINDOW + (1 << (k - 1)) - 1) >> (k - 1);

    logic [MAPPED_BITS-1:0]   slot [ENTRIES][SLOTS];
    logic [2:0]               entry_count [ENTRIES];
    logic [ENTRIES-1:0]       entry_last;
    logic [ENTRIES-1:0]       entry_user;
    logic [1:0]               entry_epoch [ENTRIES];
    logic [ENTRY_BITS-1:0]    oldest;            // beat granted next
    logic [ENTRY_BITS-1:0]    filling;           // beat taking samples
    logic [2:0]               closed;            // beats waiting
    logic [2:0]               count;             // samples in the filling beat

    logic [ENTRY_BITS-1:0]    spill;             // beat after the filling one
    logic [3:0]               fill;
    logic                     finish;
    logic                     straddle;
    logic [1:0]               closing;
    logic [2:0]               closed_next;
    logic [2:0]               count_next;

    assign spill = (filling == ENTRY_BITS'(ENTRIES - 1)) ? '0 : filling + ENTRY_BITS'(1);
    assign fill = 4'(count) + 4'(PER_PUSH);
    assign finish = push[k] && (fill >= 4'(SLOTS) || push_last[k]);
    assign straddle = push[k] && fill > 4'(SLOTS);

    // A pair that starts in slot 4 closes the filling beat and leaves its
    // second sample in slot 0 of the next, which also closes when it ends
    // the line.
    assign closing = !finish ? 2'd0
                   : (straddle && push_last[k]) ? 2'd2
                   : 2'd1;
    assign closed_next = closed + 3'(closing) - 3'(grant[k]);
    assign count_next = (straddle && !push_last[k]) ? 3'd1
                      : finish ? 3'd0
                      : push[k] ? fill[2:0]
                      : count;

    // slot writes
    always_ff @(posedge clk) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (push[k] && count == 3'(j)) begin
          slot[filling][j] <= push_sample[k];
        end
        if (PER_PUSH == 2 && push[k] && count + 3'd1 == 3'(j)) begin
          slot[filling][j] <= push_second;
        end
      end
      if (straddle) begin
        slot[spill][0] <= push_second;
      end
    end

    // beat tags
    always_ff @(posedge clk) begin
      if (push[k] && count == 3'd0) begin
        entry_user[filling] <= push_first[k];
        entry_epoch[filling] <= epoch;
      end
      if (finish) begin
        entry_count[filling] <= straddle ? 3'(SLOTS) : fill[2:0];
        entry_last[filling] <= push_last[k] && !straddle;
      end
      if (straddle) begin
        entry_count[spill] <= 3'd1;
        entry_last[spill] <= push_last[k];
        entry_user[spill] <= 1'b0;
        entry_epoch[spill] <= epoch;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest <= '0;
        filling <= '0;
        closed <= '0;
        count <= '0;
      end else begin
        if (grant[k]) begin
          oldest <= (oldest == ENTRY_BITS'(ENTRIES - 1)) ? '0 : oldest + ENTRY_BITS'(1);
        end
        if (closing == 2'd2) begin
          filling <= (spill == ENTRY_BITS'(ENTRIES - 1)) ? '0 : spill + ENTRY_BITS'(1);
        end else if (closing == 2'd1) begin
          filling <= spill;
        end
        closed <= closed_next;
        count <= count_next;
      end
    end

    assign waiting[k] = closed != 3'd0;
    assign urgent[k] = closed >= 3'(ENTRIES - 1);
    assign oldest_count[k] = entry_count[oldest];
    assign oldest_last[k] = entry_last[oldest];
    assign oldest_user[k] = entry_user[oldest];
    assign oldest_epoch[k] = entry_epoch[oldest];

    for (genvar j = 0; j < SLOTS; j++) begin : g_oldest
      assign oldest_data[k][j*MAPPED_BITS +: MAPPED_BITS] = slot[oldest][j];
    end

    // ROOM FOR THE WINDOW
    // tx_ok must cover every push of the next WINDOW cycles, taking no grant
    // into account. After n pushes of the c samples filling now, the ring
    // holds closed_next + ceil((c + n * PER_PUSH) / 5) beats, a line end
    // included, and that count only grows with n. So the full window of
    // pushes is counted even near a line end.
    logic [5:0] window_samples;
    logic [5:0] ring_samples;

    assign window_samples = 6'(count_next) + 6'(PUSHES * PER_PUSH);
    assign ring_samples = (closed_next >= 3'(ENTRIES)) ? '0 : 6'(SLOTS) * 6'(3'(ENTRIES) - closed_next);
    assign band_safe[k] = window_samples <= ring_samples;

    always_ff @(posedge clk) begin
      if (rst_n && push[k])
        ring_room: assert (closed < 3'(ENTRIES));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ok <= 1'b0;
    end else begin
      tx_ok <= &band_safe;
    end
  end

  // ARBITRATION
  // A band with one free beat left goes first, then the lowest band. With
  // plain band order a level-2 beat can wait behind bands 0 and 1 until its
  // ring is full and hold advance at full rate.

  logic [2:0]           chosen;
  logic [BEAT_BITS-1:0] chosen_data;
  logic [2:0]           chosen_count;
  logic                 chosen_last;
  logic                 chosen_user;
  logic [1:0]           chosen_epoch;

  always_comb begin
    grant = '0;
    chosen = '0;
    for (int k = BANDS - 1; k >= 0; k--) begin
      if (waiting[k]) begin
        chosen = 3'(k);
      end
    end
    for (int k = BANDS - 1; k >= 0; k--) begin
      if (urgent[k]) begin
        chosen = 3'(k);
      end
    end
    if (accept && |waiting) begin
      grant[chosen] = 1'b1;
    end
  end

  assign chosen_count = oldest_count[chosen];
  assign chosen_last = oldest_last[chosen];
  assign chosen_user = oldest_user[chosen];
  assign chosen_epoch = oldest_epoch[chosen];

  // padding
  always_comb begin
    chosen_data = oldest_data[chosen];
    for (int j = 1; j < SLOTS; j++) begin
      if (chosen_count <= 3'(j)) begin
        chosen_data[j*MAPPED_BITS +: MAPPED_BITS] = '0;
      end
    end
  end

  // WRITE BUFFER AND OUTPUT REGISTER
  // The buffer entry sits behind the output register, so the arbiter looks
  // only at flops and m_band_tready reaches no further than the two loads.

  logic [63:0] spare_data;
  logic        spare_valid;
  logic        spare_last;
  logic [2:0]  spare_dest;
  logic        spare_user;
  logic [63:0] write_data;
  logic        write;
  logic        output_free;

  assign accept = !spare_valid;
  assign write = |grant;
  assign write_data = {chosen_epoch, 2'b00, chosen_data};
  assign output_free = !m_band_tvalid || m_band_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_band_tvalid <= 1'b0;
      m_band_tdata <= '0;
      m_band_tlast <= 1'b0;
      m_band_tdest <= '0;
      m_band_tuser <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      if (spare_valid) begin
        m_band_tvalid <= 1'b1;
        m_band_tdata <= spare_data;
        m_band_tlast <= spare_last;
        m_band_tdest <= spare_dest;
        m_band_tuser <= spare_user;
        spare_valid <= 1'b0;
      end else begin
        m_band_tvalid <= write;
        if (write) begin
          m_band_tdata <= write_data;
          m_band_tlast <= chosen_last;
          m_band_tdest <= chosen;
          m_band_tuser <= chosen_user;
        end
      end
    end else if (write) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && write) begin
      spare_data <= write_data;
      spare_last <= chosen_last;
      spare_dest <= chosen;
      spare_user <= chosen_user;
    end
  end

  // ASSERTIONS
  logic [BANDS-1:2] pushed;    // push in the cycle before

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= '0;
    end else begin
      pushed <= push[BANDS-1:2];
    end
  end

  for (genvar k = 2; k < BANDS; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && pushed[k])
        push_spacing: assert (!push[k]);
    end
  end

endmodule
