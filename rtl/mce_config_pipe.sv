// Register stages of the configuration bus.
module mce_config_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The three units' buses carry the same bits, and keep stops synthesis
  // from merging them into one chain that would fan out across the strip.
  // The stages have no reset, because the configuration reset is carried
  // through them as one of the bits.
  logic [WIDTH-1:0] stage [STAGES];

  (* keep *) always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int s = 1; s < STAGES; s++)
      stage[s] <= stage[s-1];
  end

  assign q = stage[STAGES-1];

endmodule
