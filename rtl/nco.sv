// ----------------------------------------------------------------------------
// nco.sv  24-bit carrier phase accumulator
// ----------------------------------------------------------------------------

module nco (
  input  logic        clk,
  input  logic        restart,
  input  logic        advance,
  input  logic [23:0] frequency,
  output logic [23:0] phase
);

  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= '0;
    end else if (advance) begin
      phase <= phase + frequency;
    end
  end

endmodule
