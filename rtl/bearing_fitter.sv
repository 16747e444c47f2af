// ----------------------------------------------------------------------------
// bearing_fitter.sv  Ambiguity vector search for least residual
// ----------------------------------------------------------------------------

module bearing_fitter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [127:0]        phases,
  input  logic [2:0]          ref_element,
  input  logic [6:0]          vec_count,
  input  logic [223:0]        proj,
  input  logic [223:0]        base,
  output logic [5:0]          amb_index,
  input  logic [27:0]         amb_word,
  output logic                done,
  output logic signed [15:0]  d0,
  output logic signed [15:0]  d1,
  output logic [5:0]          best_vec,
  output logic [55:0]         residual
);

  // The projection sum is split into a part from the phase differences,
  // formed once, and 65536 times a part from the ambiguity integers, formed
  // per vector. Rounding and the shift by 16 act on the first part alone,
  // because the second is a multiple of 65536.
  //
  // A vector takes one period of 12 steps. In period p, stage A sums the
  // ambiguity part of vector p while stage B forms the residual of vector
  // p - 1. In period 0 stage B has no vector and its multipliers form the
  // difference part instead.

  localparam logic [3:0] LAST_STEP = 4'd11;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       loading;
  logic       running;
  logic [3:0] step;
  logic [6:0] period;
  logic [6:0] vector_count;
  logic       accept;
  logic       period_end;
  logic       first_period;

  assign accept       = start & ~loading & ~running;
  assign period_end   = running & (step == LAST_STEP);
  assign first_period = (period == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      running      <= 1'b0;
      step         <= 4'd0;
      period       <= 7'd0;
      vector_count <= 7'd1;
      amb_index    <= 6'd0;
      done         <= 1'b0;
    end else begin
      done <= period_end & (period == vector_count);
      if (accept) begin
        loading      <= 1'b1;
        vector_count <= vec_count;
        amb_index    <= 6'd0;
      end else if (loading) begin
        loading   <= 1'b0;
        running   <= 1'b1;
        step      <= 4'd0;
        period    <= 7'd0;
        amb_index <= 6'd1;
      end else if (period_end) begin
        step      <= 4'd0;
        period    <= period + 7'd1;
        amb_index <= amb_index + 6'd1;
        running   <= (period != vector_count);
      end else if (running) begin
        step <= step + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Phase differences
  // ==========================================================================

  logic signed [15:0] difference [7];
  logic        [15:0] reference_phase;

  assign reference_phase = phases[16 * ref_element +: 16];

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < 7; i++) begin
        if (3'(i) < ref_element) begin
          difference[i] <= phases[16 * i +: 16] - reference_phase;
        end else begin
          difference[i] <= phases[16 * (i + 1) +: 16] - reference_phase;
        end
      end
    end
  end

  // ==========================================================================
  // Term select
  // ==========================================================================

  logic        [27:0] ambiguity_next;
  logic        [27:0] ambiguity_current;
  logic signed [15:0] proj_selected [2];
  logic signed [15:0] base_selected [2];
  logic signed [15:0] difference_selected;
  logic signed [3:0]  ambiguity_next_selected;
  logic signed [3:0]  ambiguity_current_selected;

  // index 7 (steps 7 to 11) selects zero
  always_comb begin
    proj_selected[0]           = 16'sd0;
    proj_selected[1]           = 16'sd0;
    base_selected[0]           = 16'sd0;
    base_selected[1]           = 16'sd0;
    difference_selected        = 16'sd0;
    ambiguity_next_selected    = 4'sd0;
    ambiguity_current_selected = 4'sd0;
    for (int i = 0; i < 7; i++) begin
      if (step[2:0] == 3'(i)) begin
        proj_selected[0]           = proj[16 * i +: 16];
        proj_selected[1]           = proj[16 * (7 + i) +: 16];
        base_selected[0]           = base[16 * (2 * i) +: 16];
        base_selected[1]           = base[16 * (2 * i + 1) +: 16];
        difference_selected        = difference[i];
        ambiguity_next_selected    = ambiguity_next[4 * i +: 4];
        ambiguity_current_selected = ambiguity_current[4 * i +: 4];
      end
    end
  end

  // ==========================================================================
  // Stage A: ambiguity part of the projection
  // ==========================================================================

  logic signed [19:0] ambiguity_term [2];
  logic signed [21:0] projection_start [2];
  logic signed [21:0] projection [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ambiguity_term[k]   = proj_selected[k] * ambiguity_next_selected;
      projection_start[k] = (step == 4'd0) ? 22'sd0 : projection[k];
    end
  end

  always_ff @(posedge clk) begin
    if (running && step <= 4'd6) begin
      for (int k = 0; k < 2; k++) begin
        projection[k] <= projection_start[k] + 22'(ambiguity_term[k]);
      end
    end
  end

  // ==========================================================================
  // Vector hand-over and direction cosines
  // ==========================================================================

  logic signed [33:0] offset [2];
  logic signed [15:0] direction [2];
  logic signed [22:0] direction_sum [2];
  logic signed [15:0] direction_clamped [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      direction_sum[k] = 23'(projection[k]) + 23'(offset[k]);
      if (direction_sum[k] > 23'sd32767) begin
        direction_clamped[k] = 16'sd32767;
      end else if (direction_sum[k] < -23'sd32768) begin
        direction_clamped[k] = -16'sd32768;
      end else begin
        direction_clamped[k] = direction_sum[k][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading || period_end) begin
      ambiguity_next    <= amb_word;
      ambiguity_current <= ambiguity_next;
      direction[0]      <= direction_clamped[0];
      direction[1]      <= direction_clamped[1];
    end
  end

  // ==========================================================================
  // Stage B: operands and multiply
  // ==========================================================================

  logic signed [15:0] operand [2];
  logic signed [15:0] difference_held;
  logic signed [3:0]  ambiguity_held;
  logic signed [15:0] multiplicand [2];
  logic signed [31:0] product [2];
  logic signed [20:0] ambiguity_shifted;
  logic signed [20:0] psi_value;
  logic signed [20:0] psi;

  assign multiplicand[0] = first_period ? difference_held : direction[0];
  assign multiplicand[1] = first_period ? difference_held : direction[1];

  assign ambiguity_shifted = {ambiguity_held[3], ambiguity_held, 16'h0000};
  assign psi_value         = ambiguity_shifted + 21'(difference_held);

  always_ff @(posedge clk) begin
    operand[0]      <= first_period ? proj_selected[0] : base_selected[0];
    operand[1]      <= first_period ? proj_selected[1] : base_selected[1];
    difference_held <= difference_selected;
    ambiguity_held  <= ambiguity_current_selected;
    product[0]      <= operand[0] * multiplicand[0];
    product[1]      <= operand[1] * multiplicand[1];
    psi             <= psi_value;
  end

  // ==========================================================================
  // Difference part of the projection (period 0)
  // ==========================================================================

  logic signed [33:0] offset_start [2];
  logic signed [33:0] offset_rounded [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      offset_start[k]   = (step == 4'd2) ? 34'sd0 : offset[k];
      offset_rounded[k] = (offset[k] + 34'sd32768) >>> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (running && first_period) begin
      for (int k = 0; k < 2; k++) begin
        if (step >= 4'd2 && step <= 4'd8) begin
          offset[k] <= offset_start[k] + 34'(product[k]);
        end else if (step == 4'd9) begin
          offset[k] <= offset_rounded[k];
        end
      end
    end
  end

  // ==========================================================================
  // Stage B: prediction error and its square
  // ==========================================================================

  logic signed [32:0] prediction_sum;
  logic signed [24:0] prediction;
  logic signed [24:0] error;
  logic signed [11:0] error_high;
  logic signed [13:0] error_low;
  logic signed [23:0] square_high;
  logic signed [25:0] square_cross;
  logic        [25:0] square_low;

  assign prediction_sum = 33'(product[0]) + 33'(product[1]) + 33'sd128;
  assign prediction     = 25'(prediction_sum >>> 8);

  // The error is split at bit 13 so that each partial square fits one stage.
  assign error_high = error[24:13];
  assign error_low  = {1'b0, error[12:0]};

  always_ff @(posedge clk) begin
    error        <= 25'(psi) - prediction;
    square_high  <= error_high * error_high;
    square_cross <= 26'(error_high) * 26'(error_low);
    square_low   <= error[12:0] * error[12:0];
  end

  // ==========================================================================
  // Residual accumulate and compare
  // ==========================================================================

  logic [49:0] square;
  logic [49:0] residual_start;
  logic [49:0] residual_sum;
  logic [49:0] residual_best;

  assign square         = (50'(square_high) << 26) + (50'(square_cross) << 14) + 50'(square_low);
  assign residual_start = (step == 4'd4) ? 50'd0 : residual_sum;

  always_ff @(posedge clk) begin
    if (running && !first_period && step >= 4'd4 && step <= 4'd10) begin
      residual_sum <= residual_start + square;
    end
    if (period_end && !first_period && (period == 7'd1 || residual_sum < residual_best)) begin
      residual_best <= residual_sum;
      d0            <= direction[0];
      d1            <= direction[1];
      best_vec      <= 6'(period - 7'd1);
    end
  end

  assign residual = {6'd0, residual_best};

endmodule
