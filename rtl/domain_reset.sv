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

  // Raw reset in test mode, so that scan controls it directly. A kit mux,
  // because synthesis gave the plain select a consensus term through which
  // the port reached the registers with test_mode low.
  sg13g2_mux2_1 u_test_mux (
    .A0 (late_stage),
    .A1 (rst_port_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
