// Reset synchronizer with a test-mode bypass.
module vpu_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // The raw reset is taken as data, not as a reset, so that only the first
  // flop samples an asynchronous input. Assertion and release both take two edges.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
