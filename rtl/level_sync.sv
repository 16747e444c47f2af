// ----------------------------------------------------------------------------
// level_sync.sv  Two-stage level synchroniser
// ----------------------------------------------------------------------------

module level_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= level_in;
    second_stage <= first_stage;
  end

  assign level_out = second_stage;

endmodule
