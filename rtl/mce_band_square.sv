// Clipped square of one band sample, registered for the energy window.
module mce_band_square
  import mce_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic signed [BAND_BITS-1:0] sample,
  output logic [SQUARE_BITS-1:0]      square
);

  localparam int MAGNITUDE_LIMIT = 4095;

  logic                   negative;
  logic [11:0]            complement;
  logic                   clipped;
  logic [SQUARE_BITS-1:0] folded;

  // A negative sample is squared from its ones' complement v, with 2v + 1
  // added back, so no incrementer sits in front of the squarer.
  assign negative = sample[BAND_BITS-1];
  assign complement = sample[11:0] ^ {12{negative}};
  assign clipped = (sample > BAND_BITS'(MAGNITUDE_LIMIT - 1)) || (sample < -BAND_BITS'(MAGNITUDE_LIMIT - 1));

  // folded partial products
  always_comb begin
    logic [SQUARE_BITS-1:0] row;
    folded = negative ? SQUARE_BITS'({complement, 1'b1}) : '0;
    for (int i = 0; i < 12; i++) begin
      row = '0;
      row[2*i] = complement[i];
      for (int j = 0; j < 12; j++) begin
        if (j > i) begin
          row[i+j+1] = complement[i] & complement[j];
        end
      end
      folded = folded + row;
    end
  end

  always_ff @(posedge clk) begin
    if (enable)
      square <= clipped ? SQUARE_BITS'(MAGNITUDE_LIMIT * MAGNITUDE_LIMIT) : folded;
  end

endmodule
