// ----------------------------------------------------------------------------
// clock_gate.sv  Latch-based clock gate cell wrapper
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
