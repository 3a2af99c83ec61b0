// One 512x32 line memory that freezes with advance.
module mce_line_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        ram_clk;   // clk in advancing cycles only
  logic [31:0] read_word;
  logic [31:0] unused_dout0;

  // GATED CLOCK
  mce_clock_gate u_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  // MACRO
  // Both ports run on the gated clock, so a frozen read port keeps its
  // address and its dout1 until the next advancing cycle.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (ram_clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (ram_clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (read_word)
  );

  // READ CAPTURE
  // dout1 settles after the falling edge, so nothing may sit between it
  // and these flops.
  always_ff @(posedge ram_clk) begin
    rd_data <= read_word;
  end

endmodule
