// Frame-memory model for the band write and return streams of the testbench.
`timescale 1ns / 1ps

module mce_frame_memory_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] write_tdata,
  input  logic        write_tvalid,
  output logic        write_tready,
  input  logic        write_tlast,
  input  logic [2:0]  write_tdest,
  input  logic        write_tuser,

  output logic [63:0] return_tdata,
  output logic        return_tvalid,
  input  logic        return_tready,
  output logic        return_tlast,
  output logic [2:0]  return_tdest,
  output logic        return_tuser,
  input  logic [4:0]  credit
);

  typedef struct packed {
    int          ready;   // cycle from which the beat may leave
    int          written; // cycle it was written
    logic [2:0]  band;
    logic        user;
    logic        last;
    logic [63:0] data;
  } flight_t;

  localparam int BANDS = 5;
  localparam int BURST_BEATS = 4;
  localparam int DEPTH [BANDS] = '{12, 6, 6, 6, 6};

  // SETTINGS
  // The testbench sets these between frames.
  int credit_stages = 0;        // extra flops on s_band_credit
  int data_stages = 0;          // extra flops on the return data
  int latency_min = 1;
  int latency_max = 4;
  int write_ready_percent = 100;
  int long_stall_percent = 0;   // chance per mille per cycle of starting a long write stall
  int hold_row = -1;            // a write stall of hold_cycles starts in the middle of this band 0 row
  int hold_cycles = 0;
  int late_percent = 0;         // chance per burst of 100 to 400 extra cycles of latency
  int hold_band = -1;           // each write of this band is followed by a hold while a beat waits
  int hold_delay_span = 10;     // that hold starts 0 to hold_delay_span - 1 cycles after the write, in turn
  int hold_length_span = 7;     // and lasts 2 + 7n cycles, n = 0 to hold_length_span - 1, in turn
  int credit_hold_max = 0;      // a write stall of 1 to credit_hold_max cycles follows each credit pulse
  int overdraw_band = -1;       // one beat of this band goes out without a credit
  bit overdrawn = 1'b0;         // that beat has gone, so its buffer may hold one beat too many
  int overdraw_cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // STATE
  int cycle = 0;
  // One ring per band, kept in an associative array under band * 2^24 +
  // position, because Verilator mixes up the elements of an array of queues.
  logic [65:0] ring [int];         // {user, last, data}
  int ring_head [BANDS] = '{default: 0};
  int ring_tail [BANDS] = '{default: 0};
  flight_t flight [$];
  int credits [BANDS] = '{default: 0};
  logic [BANDS-1:0] credit_pipe [4] = '{default: '0};
  int delivered [BANDS] = '{default: 0};          // beats taken by the block since the last reset
  int credited [BANDS] = '{default: 0};           // credit pulses seen since the last reset
  int peak_held [BANDS] = '{default: 0};
  int written [BANDS] = '{default: 0};
  int restarts [BANDS] = '{default: 0};
  // Round trip of each beat, from the clock edge that drives the credit
  // pulse that released it to the edge that takes the beat.
  // A beat written after its credit arrived starts its trip when written.
  int credit_cycle [int];          // by band * 2^24 + pulse number
  int ring_written [int];          // as ring
  int return_written = 0;          // of the beat on the return port
  int longest_trip [BANDS] = '{default: 0};
  int burst_band = 0;
  int burst_left = 0;
  int burst_latency = 0;
  int last_ready = 0;
  int write_stall = 0;
  int band0_row = 0;
  int band0_beat = 0;
  int band_writes_seen = 0;       // writes of hold_band
  int band_hold_wait = -1;        // cycles until the next hold may start
  int band_hold_length = 0;
  int band_holds = 0;             // holds started with a beat waiting
  int credit_holds = 0;
  int credit_hold_next = 1;
  bit return_taken = 0;
  bit reset_seen = 0;             // nothing is judged before the first reset
  int error_count = 0;
  bit quiet = 1'b0;               // set once the testbench has given its verdict

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range == 0 ? 0 : random_state % range;
  endfunction

  function automatic void report(string message);
    error_count++;
    if (error_count <= 10 && !quiet)
      $display("ERROR %0t frame memory: %s", $realtime, message);
  endfunction

  function automatic int held(int band);
    return ring_tail[band] - ring_head[band];
  endfunction

  function automatic void clear_rings();
    ring.delete();
    ring_written.delete();
    credit_cycle.delete();
    for (int k = 0; k < BANDS; k++) begin
      ring_head[k] = 0;
      ring_tail[k] = 0;
      credits[k] = DEPTH[k];
      delivered[k] = 0;
      credited[k] = 0;
    end
    for (int s = 0; s < 4; s++)
      credit_pipe[s] = '0;
    burst_left = 0;
    overdrawn = 1'b0;
  endfunction

  // Beats whose read was issued before a reset still arrive after it, as a
  // memory system with long reads would deliver them. The counters restart at
  // the buffer depths less those beats, so that every buffer slot stays covered.
  function automatic void hold_in_reset();
    for (int k = 0; k < BANDS; k++)
      credits[k] = DEPTH[k];
    foreach (flight[i])
      credits[flight[i].band]--;
  endfunction

  function automatic bit idle();
    bit empty;
    empty = flight.size() == 0 && !return_tvalid;
    for (int k = 0; k < BANDS; k++)
      empty &= held(k) == 0 && credits[k] == DEPTH[k];
    for (int s = 0; s < 4; s++)
      empty &= credit_pipe[s] == '0;
    return empty;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("in flight %0d", flight.size());
    for (int k = 0; k < BANDS; k++)
      text = {text, $sformatf(", band %0d: ring %0d credits %0d", k, held(k), credits[k])};
    return text;
  endfunction

  initial begin
    write_tready = 1'b0;
    return_tvalid = 1'b0;
    return_tdata = '0;
    return_tlast = 1'b0;
    return_tdest = '0;
    return_tuser = 1'b0;
    clear_rings();
    for (int k = 0; k < BANDS; k++) begin
      peak_held[k] = 0;
      written[k] = 0;
      restarts[k] = 0;
    end
  end

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    cycle++;

    if (rst_n && reset_seen) begin
      logic [BANDS-1:0] arriving;

      // write stream
      if (write_tvalid && write_tready) begin
        if (write_tdest >= BANDS) begin
          report($sformatf("band write to tdest %0d", write_tdest));
        end else begin
          if (write_tuser) begin
            if (held(write_tdest) != 0)
              report($sformatf("band %0d restarts with %0d beats of the previous frame unread", write_tdest, held(write_tdest)));
            while (held(write_tdest) != 0) begin
              ring.delete((int'(write_tdest) << 24) + ring_head[write_tdest]);
              ring_written.delete((int'(write_tdest) << 24) + ring_head[write_tdest]);
              ring_head[write_tdest]++;
            end
            restarts[write_tdest]++;
          end
          ring[(int'(write_tdest) << 24) + ring_tail[write_tdest]] = {write_tuser, write_tlast, write_tdata};
          ring_written[(int'(write_tdest) << 24) + ring_tail[write_tdest]] = cycle;
          ring_tail[write_tdest]++;
          written[write_tdest]++;

          // held write after a beat of the watched band
          if (int'(write_tdest) == hold_band && band_hold_wait < 0) begin
            band_hold_wait = band_writes_seen % hold_delay_span;
            band_hold_length = 2 + 7 * (band_writes_seen % hold_length_span);
            band_writes_seen++;
          end

          // long stall in the middle of a band 0 row
          if (write_tdest == 0) begin
            if (write_tuser) begin
              band0_row = 0;
              band0_beat = 0;
            end
            band0_beat++;
            if (band0_row == hold_row && band0_beat == 6) begin
              write_stall = hold_cycles;
              hold_row = -1;
            end
            if (write_tlast) begin
              band0_row++;
              band0_beat = 0;
            end
          end
        end
      end

      // return stream
      return_taken = return_tvalid && return_tready;
      if (return_taken) begin
        int released;
        released = delivered[return_tdest] - DEPTH[return_tdest];
        if (released >= 0 && credit_cycle.exists((int'(return_tdest) << 24) + released)) begin
          int start;
          start = credit_cycle[(int'(return_tdest) << 24) + released];
          if (return_written > start)
            start = return_written;
          if (cycle - start + 1 > longest_trip[return_tdest])
            longest_trip[return_tdest] = cycle - start + 1;
          credit_cycle.delete((int'(return_tdest) << 24) + released);
        end
        delivered[return_tdest]++;
      end

      // credits at the port
      for (int k = 0; k < BANDS; k++) begin
        if (credit[k]) begin
          credit_cycle[(k << 24) + credited[k]] = cycle;
          credited[k]++;
          if (credited[k] > delivered[k])
            report($sformatf("band %0d credit pulse %0d with only %0d beats delivered", k, credited[k], delivered[k]));
        end
        if (delivered[k] - credited[k] > DEPTH[k] + int'(overdrawn))
          report($sformatf("band %0d holds %0d beats in a buffer of %0d", k, delivered[k] - credited[k], DEPTH[k]));
        if (delivered[k] - credited[k] > peak_held[k])
          peak_held[k] = delivered[k] - credited[k];
      end

      // credits after the extra flops
      arriving = credit_stages == 0 ? credit : credit_pipe[credit_stages - 1];
      for (int s = 3; s > 0; s--)
        credit_pipe[s] = credit_pipe[s - 1];
      credit_pipe[0] = credit;
      for (int k = 0; k < BANDS; k++) begin
        if (arriving[k]) begin
          credits[k]++;
          if (credits[k] > DEPTH[k])
            report($sformatf("band %0d holds %0d credits, above its depth of %0d", k, credits[k], DEPTH[k]));
        end
      end
    end
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (!rst_n || !reset_seen) begin
      reset_seen |= !rst_n;
      clear_rings();
      while (flight.size() != 0 && flight[0].ready <= cycle)
        void'(flight.pop_front());
      hold_in_reset();
      return_tvalid = 1'b0;
      return_taken = 0;
      write_tready = 1'b0;
      write_stall = 0;
      band_hold_wait = -1;
    end else begin

      // held writes
      // A watched hold waits for its delay and then for a beat on the port,
      // so that one beat is always waiting while it lasts.
      if (band_hold_wait > 0) begin
        band_hold_wait--;
      end else if (band_hold_wait == 0 && write_tvalid && write_stall == 0) begin
        write_stall = band_hold_length;
        band_hold_wait = -1;
        band_holds++;
      end
      if (credit_hold_max != 0 && credit != '0) begin
        if (write_stall < credit_hold_next)
          write_stall = credit_hold_next;
        credit_hold_next = credit_hold_next % credit_hold_max + 1;
        credit_holds++;
      end

      // write back-pressure
      if (write_stall > 0) begin
        write_stall--;
        write_tready = 1'b0;
      end else if (long_stall_percent != 0 && draw(1000) < long_stall_percent) begin
        write_stall = 50 + draw(400);
        write_tready = 1'b0;
      end else begin
        write_tready = draw(100) < write_ready_percent;
      end

      // launch one beat of a burst
      if (burst_left != 0 && (held(burst_band) == 0 || credits[burst_band] <= 0))
        burst_left = 0;

      // beat beyond the credits, sent once when the testbench asks for it
      if (burst_left == 0 && overdraw_band >= 0 && held(overdraw_band) != 0 && credits[overdraw_band] == 0) begin
        burst_band = overdraw_band;
        burst_left = 1;
        burst_latency = latency_min;
        overdraw_band = -1;
        overdrawn = 1'b1;
        overdraw_cycle = cycle;
      end

      if (burst_left == 0) begin
        for (int i = 1; i <= BANDS; i++) begin
          int band;
          band = (burst_band + i) % BANDS;
          if (burst_left == 0 && held(band) != 0 && credits[band] > 0) begin
            burst_band = band;
            burst_left = BURST_BEATS;
            burst_latency = latency_min + draw(latency_max - latency_min + 1);
            if (late_percent != 0 && draw(100) < late_percent)
              burst_latency += 100 + draw(301);
          end
        end
      end
      if (burst_left != 0) begin
        flight_t beat;
        logic [65:0] stored;
        stored = ring[(burst_band << 24) + ring_head[burst_band]];
        beat.written = ring_written[(burst_band << 24) + ring_head[burst_band]];
        ring.delete((burst_band << 24) + ring_head[burst_band]);
        ring_written.delete((burst_band << 24) + ring_head[burst_band]);
        ring_head[burst_band]++;
        credits[burst_band]--;
        burst_left--;
        beat.band = 3'(burst_band);
        beat.user = stored[65];
        beat.last = stored[64];
        beat.data = stored[63:0];
        beat.ready = cycle + burst_latency + data_stages;
        if (beat.ready <= last_ready)
          beat.ready = last_ready + 1;
        last_ready = beat.ready;
        flight.push_back(beat);
      end

      // return output register
      if (return_taken || !return_tvalid) begin
        return_taken = 0;
        if (flight.size() != 0 && flight[0].ready <= cycle) begin
          flight_t beat;
          beat = flight.pop_front();
          return_tvalid = 1'b1;
          return_tdata = beat.data;
          return_tlast = beat.last;
          return_tdest = beat.band;
          return_tuser = beat.user;
          return_written = beat.written;
        end else begin
          return_tvalid = 1'b0;
        end
      end

      // The payload is noise while tvalid is low.
      if (!return_tvalid) begin
        return_tdata = {draw(32'hffff_ffff), draw(32'hffff_ffff)};
        return_tlast = draw(2) != 0;
        return_tdest = 3'(draw(8));
        return_tuser = draw(2) != 0;
      end
    end
  end

endmodule
