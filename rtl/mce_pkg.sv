// Shared widths, buffer depths and stream offsets of the contrast-enhancement block.
package mce_pkg;

  // SAMPLE FORMATS
  localparam int SAMPLE_BITS = 14;   // G_k, E_k
  localparam int BAND_BITS = 15;     // L_k, two's complement
  localparam int MAPPED_BITS = 12;   // L'_k, two's complement
  localparam int RECON_BITS = 16;    // R_k, two fraction bits
  localparam int MAPPED_BANDS = 6;
  localparam int NOISE_ENTRIES = 32;
  localparam int NOISE_BITS = 16;
  localparam int POINT_BITS = 14;
  localparam int VALUE_BITS = 11;
  localparam int SLOPE_BITS = 12;
  localparam int WIDTH_BITS = 11;    // W up to 1024
  localparam int PASS_BITS = 11;     // pass index up to 1023 + 252

  // FRAME GEOMETRY
  localparam int MAX_WIDTH = 1024;
  localparam int MIN_WIDTH = 64;
  localparam int MAX_HEIGHT = 1024;
  localparam int FLUSH_PASSES = 252;
  localparam int PASS_GAP = 16;      // cycles between lines at full rate

  // BAND MAP
  localparam int BAND_MAP_LATENCY = 4;
  localparam int SQUARE_BITS = 24;   // min(|L|, 4095)^2

  // ADVANCE DISTRIBUTION
  // Relay flops from the advance decision to each unit's own advance
  // register, and between the coarse engine and the band return buffers.
  localparam int ADVANCE_STAGES = 3;
  localparam int TAKE_STAGES = 2;

  // BAND RETURN BUFFERS (beats)
  localparam int RETURN_DEPTH_BAND0 = 12;
  localparam int RETURN_DEPTH_COARSE = 6;

  // STREAM OFFSETS
  // Advancing cycles from the first cycle of a pass. Sample n of a stream is
  // valid at its offset plus n for level-1 streams.
  localparam int OFFSET_G1 = 8;       // G_1 samples, level 0 to level 1
  localparam int OFFSET_EXPAND_G1 = 14;   // vertical EXPAND sums of G_1 for L_0, level 1 to level 0
  localparam int OFFSET_EXPAND_R1 = 302;  // vertical EXPAND sums of R_1 for R_0, level 1 to the collapse

  // CONFIGURATION BUS
  localparam int CONFIG_STAGES = 4;       // registers from mce_regs to each curve bank, and back
  localparam int CONFIG_DATA_BITS = 27;   // no register field above bit 26

  typedef struct packed {
    logic                        rst_n;     // configuration reset, carried with the writes
    logic                        valid;     // write
    logic                        read;      // read request
    logic [11:2]                 address;
    logic [CONFIG_DATA_BITS-1:0] data;
    logic [3:0]                  strobe;
  } config_bus_t;

endpackage
