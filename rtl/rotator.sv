// ----------------------------------------------------------------------------
// rotator.sv  Complex multiply, round half up to 14 bits
// ----------------------------------------------------------------------------

module rotator (
  input  logic               clk,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] sine,
  output logic signed [13:0] rotated_i,
  output logic signed [13:0] rotated_q
);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Every product of a 12-bit sample and a table value of at most 8191 fits
  // in 25 bits, so the products are formed and kept at that width.
  logic signed [24:0] i_cos;
  logic signed [24:0] q_sin;
  logic signed [24:0] q_cos;
  logic signed [24:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= 25'(sample_i) * 25'(cosine);
    q_sin <= 25'(sample_q) * 25'(sine);
    q_cos <= 25'(sample_q) * 25'(cosine);
    i_sin <= 25'(sample_i) * 25'(sine);
  end

  // --------------------------------------------------------------------------
  // Sum and round
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rotated_i <= 14'((26'(i_cos) + 26'(q_sin) + 26'sd2048) >>> 12);
    rotated_q <= 14'((26'(q_cos) - 26'(i_sin) + 26'sd2048) >>> 12);
  end

endmodule
