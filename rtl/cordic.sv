// ----------------------------------------------------------------------------
// cordic.sv  Iterative 16-step vectoring CORDIC
// ----------------------------------------------------------------------------

module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               busy,
  output logic               done,
  output logic        [15:0] phase
);

  // ==========================================================================
  // Arctangent table, 65,536 units to a turn
  // ==========================================================================

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    logic [15:0] value;
    unique case (index)
      4'd0:    value = 16'd8192;
      4'd1:    value = 16'd4836;
      4'd2:    value = 16'd2555;
      4'd3:    value = 16'd1297;
      4'd4:    value = 16'd651;
      4'd5:    value = 16'd326;
      4'd6:    value = 16'd163;
      4'd7:    value = 16'd81;
      4'd8:    value = 16'd41;
      4'd9:    value = 16'd20;
      4'd10:   value = 16'd10;
      4'd11:   value = 16'd5;
      4'd12:   value = 16'd3;
      4'd13:   value = 16'd1;
      4'd14:   value = 16'd1;
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       load;
  logic [3:0] iteration;

  assign load = start & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= busy & (iteration == 4'd15);
      if (load) begin
        busy      <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        busy      <= (iteration != 4'd15);
        iteration <= iteration + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic        [15:0] angle;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic        [15:0] angle_next;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_comb begin
    if (!y[23]) begin
      x_next     = x + y_shifted;
      y_next     = y - x_shifted;
      angle_next = angle + arctangent(iteration);
    end else begin
      x_next     = x - y_shifted;
      y_next     = y + x_shifted;
      angle_next = angle - arctangent(iteration);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      // left half plane: turn by half a turn first
      if (x_in[23]) begin
        x     <= -x_in;
        y     <= -y_in;
        angle <= 16'd32768;
      end else begin
        x     <= x_in;
        y     <= y_in;
        angle <= 16'd0;
      end
    end else if (busy) begin
      x     <= x_next;
      y     <= y_next;
      angle <= angle_next;
    end
    if (busy && iteration == 4'd15) begin
      phase <= angle_next;
    end
  end

endmodule
