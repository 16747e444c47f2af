// ----------------------------------------------------------------------------
// domain_reset.sv  Reset of one clock domain, asserted on its edge
// ----------------------------------------------------------------------------

module domain_reset (
  input  logic clk,
  input  logic request_n,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic early_stage;
  logic late_stage;

  // The request comes from a register on the other clock of the same
  // source, so both stages clear on the next edge as a timed path, and only
  // the release takes two edges.
  always_ff @(posedge clk) begin
    if (!request_n) begin
      early_stage <= 1'b0;
      late_stage  <= 1'b0;
    end else begin
      early_stage <= 1'b1;
      late_stage  <= early_stage;
    end
  end

  // raw reset in test mode so scan controls it directly
  assign rst_out_n = test_mode ? rst_port_n : late_stage;

endmodule
