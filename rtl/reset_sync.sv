// ----------------------------------------------------------------------------
// reset_sync.sv  Two-stage reset synchroniser
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Raw reset in test mode, so that scan controls it directly. A kit mux,
  // because synthesis gave the plain select a consensus term through which
  // the port reached the registers with test_mode low.
  sg13g2_mux2_1 u_test_mux (
    .A0 (second_stage),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
