// ----------------------------------------------------------------------------
// code_generator.sv  LFSR pair and lane chip taps
// ----------------------------------------------------------------------------

module code_generator (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic        odd,
  input  logic [23:0] i_state,
  input  logic [23:0] q_state,
  input  logic [23:0] i_poly,
  input  logic [23:0] q_poly,
  output logic [15:0] lane_i,
  output logic [15:0] lane_q
);

  // --------------------------------------------------------------------------
  // Code registers
  // --------------------------------------------------------------------------

  // A register holds chips n to n + 23 of its code, chip n at bit 0.
  logic [23:0] i_code;
  logic [23:0] q_code;

  always_ff @(posedge clk) begin
    if (load) begin
      i_code <= i_state;
      q_code <= q_state;
    end else if (step) begin
      i_code <= {^(i_code & i_poly), i_code[23:1]};
      q_code <= {^(q_code & q_poly), q_code[23:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Lane taps
  // --------------------------------------------------------------------------

  // Sample 2n + odd gives lane j I chip n + (j + 1 + odd) / 2 and Q chip
  // n + (j + odd) / 2, while the registers stand at chip n.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_tap
    assign lane_i[lane] = odd ? i_code[(lane + 2) / 2] : i_code[(lane + 1) / 2];
    assign lane_q[lane] = odd ? q_code[(lane + 1) / 2] : q_code[lane / 2];
  end

endmodule
