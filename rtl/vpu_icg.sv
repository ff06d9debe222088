// Clock gate on the kit's latch-based gating cell.
module vpu_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
