// ----------------------------------------------------------------------------
// despread_lane.sv  Four-accumulator despreading lane
// ----------------------------------------------------------------------------

module despread_lane (
  input  logic               clk,
  input  logic               accumulate_clk,
  input  logic               hold_clk,
  input  logic               square_clk,
  input  logic               figure_clk,
  input  logic               total_clk,
  input  logic signed [14:0] sum,
  input  logic signed [14:0] difference,
  input  logic               chip_i,
  input  logic               chip_q,
  input  logic               segment_start,
  input  logic [1:0]         square_select,
  input  logic               figure_load,
  input  logic               figure_negate,
  input  logic               total_step,
  input  logic               total_restart,
  output logic [63:0]        segment_values,
  output logic [31:0]        total,
  output logic               saturated
);

  // --------------------------------------------------------------------------
  // Terms
  // --------------------------------------------------------------------------

  // The chips are registered here to keep the code taps off the adder paths.
  logic chip_i_held;
  logic chip_q_held;

  always_ff @(posedge clk) begin
    chip_i_held <= chip_i;
    chip_q_held <= chip_q;
  end

  // PI and MQ add +-(x ? D : S), MI and PQ add +-(x ? S : D), with x the
  // exclusive or of the chips. A negative term enters as its inverse with a
  // carry in.
  logic               chips_differ;
  logic signed [14:0] plus_pick;
  logic signed [14:0] minus_pick;
  logic               plus_i_negative;
  logic               plus_q_negative;
  logic               minus_i_negative;
  logic               minus_q_negative;
  logic signed [14:0] plus_i_term;
  logic signed [14:0] plus_q_term;
  logic signed [14:0] minus_i_term;
  logic signed [14:0] minus_q_term;

  assign chips_differ     = chip_i_held ^ chip_q_held;
  assign plus_pick        = chips_differ ? difference : sum;
  assign minus_pick       = chips_differ ? sum : difference;

  assign plus_i_negative  = chip_i_held;
  assign plus_q_negative  = !chip_q_held;
  assign minus_i_negative = chip_i_held;
  assign minus_q_negative = chip_q_held;

  assign plus_i_term      = plus_i_negative  ? ~plus_pick  : plus_pick;
  assign plus_q_term      = plus_q_negative  ? ~minus_pick : minus_pick;
  assign minus_i_term     = minus_i_negative ? ~minus_pick : minus_pick;
  assign minus_q_term     = minus_q_negative ? ~plus_pick  : plus_pick;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic signed [21:0] plus_i;
  logic signed [21:0] plus_q;
  logic signed [21:0] minus_i;
  logic signed [21:0] minus_q;

  always_ff @(posedge accumulate_clk) begin
    plus_i  <= (segment_start ? 22'sd0 : plus_i)  + 22'(plus_i_term)  + 22'(plus_i_negative);
    plus_q  <= (segment_start ? 22'sd0 : plus_q)  + 22'(plus_q_term)  + 22'(plus_q_negative);
    minus_i <= (segment_start ? 22'sd0 : minus_i) + 22'(minus_i_term) + 22'(minus_i_negative);
    minus_q <= (segment_start ? 22'sd0 : minus_q) + 22'(minus_q_term) + 22'(minus_q_negative);
  end

  // --------------------------------------------------------------------------
  // Segment hold
  // --------------------------------------------------------------------------

  logic signed [15:0] plus_i_held;
  logic signed [15:0] plus_q_held;
  logic signed [15:0] minus_i_held;
  logic signed [15:0] minus_q_held;

  always_ff @(posedge hold_clk) begin
    plus_i_held  <= plus_i[21:6];
    plus_q_held  <= plus_q[21:6];
    minus_i_held <= minus_i[21:6];
    minus_q_held <= minus_q[21:6];
  end

  assign segment_values = {minus_q_held, minus_i_held, plus_q_held, plus_i_held};

  // --------------------------------------------------------------------------
  // Squarer
  // --------------------------------------------------------------------------

  logic signed [15:0] operand;
  logic        [30:0] square;

  always_ff @(posedge square_clk) begin
    case (square_select)
      2'd0:    operand <= plus_i_held;
      2'd1:    operand <= plus_q_held;
      2'd2:    operand <= minus_i_held;
      default: operand <= minus_q_held;
    endcase
    square <= 31'(operand * operand);
  end

  // --------------------------------------------------------------------------
  // Segment figure and total
  // --------------------------------------------------------------------------

  // One adder serves both registers. The figure takes PI^2, then mP, then
  // MI^2 - mP, then mM - mP, and the total adds mP between the second and
  // third figure step and max(mM - mP, 0) after the fourth, which together
  // add max(mP, mM).
  logic signed [32:0] figure;
  logic        [32:0] adder_a;
  logic        [32:0] adder_b;
  logic        [32:0] adder_sum;

  always_comb begin
    if (total_step) begin
      adder_a = {1'b0, total_restart ? 32'd0 : total};
      adder_b = {1'b0, figure[32] ? 32'd0 : figure[31:0]};
    end else if (figure_load) begin
      adder_a = '0;
      adder_b = {2'b00, square};
    end else begin
      adder_a = figure_negate ? ~figure : figure;
      adder_b = {2'b00, square};
    end
  end

  assign adder_sum = adder_a + adder_b + {32'd0, figure_negate};

  always_ff @(posedge figure_clk) begin
    figure <= adder_sum;
  end

  // An overflow sets a sticky flag instead of forcing the register to all
  // ones, and the group applies the flag after its lane select.
  always_ff @(posedge total_clk) begin
    total     <= adder_sum[31:0];
    saturated <= (saturated && !total_restart) || adder_sum[32];
  end

endmodule
