// One 512x32 line memory that freezes with advance.
module mce_line_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_next,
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

  // LOCAL ADVANCE
  // Each memory keeps its own copy of advance, so that the flop can sit by
  // its clock gate. The gate's clock pin lies well up the tree from the
  // flops that launch its enable, so the enable has less than a period. With
  // one copy for the whole unit, the enables of M7 to M9 came from the west
  // region through a long repeater chain and missed setup after the clock
  // tree. keep stops synthesis from merging the copies, which all have the
  // same input.
  logic advance;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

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
