// ----------------------------------------------------------------------------
// despread_lane.sv  Four-accumulator despreading lane
// ----------------------------------------------------------------------------

module despread_lane (
  input  logic               clk,
  input  logic               accumulate_clk,
  input  logic               hold_clk,
  input  logic signed [14:0] sum,
  input  logic signed [14:0] difference,
  input  logic               chip_i,
  input  logic               chip_q,
  input  logic               segment_start,
  input  logic               hold_load,
  input  logic [15:0]        chain_in,
  output logic [15:0]        chain_out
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
  // Segment hold and chain
  // --------------------------------------------------------------------------

  // After the load the four words shift one place a cycle towards PI, and
  // MQ takes PI of the next lane up, so the words leave in the order PI, PQ,
  // MI, MQ through chain_out.
  logic signed [15:0] plus_i_held;
  logic signed [15:0] plus_q_held;
  logic signed [15:0] minus_i_held;
  logic signed [15:0] minus_q_held;

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      plus_i_held  <= plus_i[21:6];
      plus_q_held  <= plus_q[21:6];
      minus_i_held <= minus_i[21:6];
      minus_q_held <= minus_q[21:6];
    end else begin
      plus_i_held  <= plus_q_held;
      plus_q_held  <= minus_i_held;
      minus_i_held <= minus_q_held;
      minus_q_held <= chain_in;
    end
  end

  assign chain_out = plus_i_held;

endmodule
