// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module mce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // The tester drives the reset port directly so that scan can control it.
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
