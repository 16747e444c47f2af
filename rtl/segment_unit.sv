// ----------------------------------------------------------------------------
// segment_unit.sv  Squarer, figure and totals of one group
// ----------------------------------------------------------------------------

module segment_unit (
  input  logic        square_clk,
  input  logic        figure_clk,
  input  logic [15:0] total_clk,
  input  logic [15:0] chain_word,
  input  logic        figure_load,
  input  logic        figure_negate,
  input  logic [3:0]  read_lane,
  input  logic        total_restart,
  output logic [31:0] read_total
);

  // --------------------------------------------------------------------------
  // Squarer
  // --------------------------------------------------------------------------

  logic signed [15:0] operand;
  logic        [30:0] square;

  always_ff @(posedge square_clk) begin
    operand <= chain_word;
    square  <= 31'(operand * operand);
  end

  // --------------------------------------------------------------------------
  // Segment figure
  // --------------------------------------------------------------------------

  // The figure of a lane takes PI^2, then mP, then MI^2 - mP, then mM - mP.
  logic signed [32:0] figure;
  logic        [32:0] figure_base;
  logic        [32:0] figure_sum;

  always_comb begin
    if (figure_load) begin
      figure_base = '0;
    end else if (figure_negate) begin
      figure_base = ~figure;
    end else begin
      figure_base = figure;
    end
  end

  assign figure_sum = figure_base + {2'b00, square} + {32'd0, figure_negate};

  always_ff @(posedge figure_clk) begin
    figure <= figure_sum;
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  logic [15:0][31:0] totals;
  logic [15:0]       saturated;

  // The adder and the group output share one lane select, so the adder
  // starts from the saturated view of the total.
  assign read_total = totals[read_lane] | {32{saturated[read_lane]}};

  // A lane's total adds mP after the second figure step and max(mM - mP, 0)
  // after the fourth, which together add max(mP, mM).
  logic [31:0] total_base;
  logic [31:0] total_addend;
  logic [32:0] total_sum;

  assign total_base   = total_restart ? 32'd0 : read_total;
  assign total_addend = figure[32] ? 32'd0 : figure[31:0];
  assign total_sum    = {1'b0, total_base} + {1'b0, total_addend};

  // A carry sets the lane's flag instead of forcing the register to all
  // ones. The flag needs no hold term, because an add onto the saturated view
  // either carries again or writes all ones.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_total
    logic [31:0] total;
    logic        overflow;

    always_ff @(posedge total_clk[lane]) begin
      total    <= total_sum[31:0];
      overflow <= total_sum[32];
    end

    assign totals[lane]    = total;
    assign saturated[lane] = overflow;
  end

endmodule
