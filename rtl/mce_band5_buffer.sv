// Band 5 samples between their mapping and their use by R_5 in the same pass.
module mce_band5_buffer
  import mce_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   write_valid,
  input  logic [MAPPED_BITS-1:0] write_sample,
  input  logic                   read_take,
  output logic [MAPPED_BITS-1:0] read_sample
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // WRITE STAGING
  // The staged write drives the storage clock gate from a flop.
  logic                   stage_valid;
  logic [MAPPED_BITS-1:0] stage_sample;
  logic                   store_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sample <= '0;
    end else if (advance) begin
      stage_valid <= write_valid;
      if (write_valid)
        stage_sample <= write_sample;
    end
  end

  mce_clock_gate u_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  // STORAGE
  logic [MAPPED_BITS-1:0]  entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge store_clk) begin
    if (advance)
      entry[write_pointer] <= stage_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (advance) begin
      if (stage_valid)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (read_take)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  assign read_sample = entry[read_pointer];

endmodule
