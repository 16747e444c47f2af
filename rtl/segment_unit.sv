// ----------------------------------------------------------------------------
// segment_unit.sv  Shared squarer, figure and totals of four lanes
// ----------------------------------------------------------------------------

module segment_unit (
  input  logic             square_clk,
  input  logic             figure_clk,
  input  logic [3:0]       total_clk,
  input  logic [3:0][63:0] held_values,
  input  logic [3:0]       operand_select,
  input  logic             figure_load,
  input  logic             figure_negate,
  input  logic [1:0]       total_lane,
  input  logic             total_restart,
  output logic [3:0][31:0] totals,
  output logic [3:0]       saturated
);

  // --------------------------------------------------------------------------
  // Squarer
  // --------------------------------------------------------------------------

  // Value n of the quad is value n mod 4 (PI, PQ, MI, MQ) of lane n / 4.
  logic        [15:0][15:0] held_words;
  logic signed [15:0]       operand;
  logic        [30:0]       square;

  assign held_words = held_values;

  always_ff @(posedge square_clk) begin
    operand <= held_words[operand_select];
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

  // A lane's total adds mP after the second figure step and max(mM - mP, 0)
  // after the fourth, which together add max(mP, mM).
  logic [31:0] total_base;
  logic [31:0] total_addend;
  logic [32:0] total_sum;

  assign total_base   = total_restart ? 32'd0 : totals[total_lane];
  assign total_addend = figure[32] ? 32'd0 : figure[31:0];
  assign total_sum    = {1'b0, total_base} + {1'b0, total_addend};

  // An overflow sets a sticky flag instead of forcing the register to all
  // ones, and the group applies the flag after its lane select.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_total
    logic [31:0] total;
    logic        overflow;

    always_ff @(posedge total_clk[lane]) begin
      total    <= total_sum[31:0];
      overflow <= (overflow && !total_restart) || total_sum[32];
    end

    assign totals[lane]    = total;
    assign saturated[lane] = overflow;
  end

endmodule
