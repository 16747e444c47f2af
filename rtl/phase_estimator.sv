// ----------------------------------------------------------------------------
// phase_estimator.sv  Reference decisions, element sums and phases
// ----------------------------------------------------------------------------

module phase_estimator #(
  parameter int GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 begin_estimate,
  input  logic                 abort,
  input  logic [2:0]           ref_element,
  input  logic [2:0]           pass_base,
  input  logic                 reference_pass,
  input  logic [GROUPS-1:0]    seg_valid,
  input  logic [64*GROUPS-1:0] seg_values,
  output logic                 cordic_start,
  output logic [23:0]          cordic_x,
  output logic [23:0]          cordic_y,
  input  logic                 cordic_busy,
  input  logic                 cordic_done,
  input  logic [15:0]          cordic_phase,
  output logic                 phases_done,
  output logic [127:0]         phases,
  input  logic                 azimuth_start,
  input  logic [15:0]          d0,
  input  logic [15:0]          d1,
  output logic                 azimuth_done,
  output logic [15:0]          azimuth
);

  localparam int WIDTH      = (GROUPS < 4) ? GROUPS : 4;
  localparam int GROUP_BITS = (WIDTH > 2) ? 2 : 1;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_SQUARE_PI,
    STEP_SQUARE_PQ,
    STEP_SQUARE_MI,
    STEP_SQUARE_MQ,
    STEP_MAGNITUDE_M,
    STEP_SUM_M,
    STEP_MODE,
    STEP_DOT_I,
    STEP_DOT_Q,
    STEP_DOT,
    STEP_SUM_DOT,
    STEP_SIGN,
    STEP_SELECT,
    STEP_APPLY
  } step_t;

  step_t                        step;
  logic                         running;
  logic        [2:0]            segment;
  logic        [2:0]            segment_base;
  logic        [63:0]           values [WIDTH];
  logic        [GROUP_BITS-1:0] ref_group;
  logic        [63:0]           ref_values;

  logic signed [15:0]           operand_a;
  logic signed [15:0]           operand_b;
  logic signed [15:0]           factor_a;
  logic signed [15:0]           factor_b;
  logic signed [31:0]           product;
  logic        [31:0]           magnitude_p;
  logic        [31:0]           magnitude_m;
  logic signed [32:0]           dot;
  logic                         mode_now;
  logic        [31:0]           z_now;
  logic        [31:0]           z_previous;
  logic                         negative_previous;
  logic                         negative_now;
  logic        [7:0]            mode_memory;
  logic        [7:0]            negative_memory;
  logic                         apply_mode;
  logic                         apply_negative;

  logic signed [18:0]           term_i [WIDTH];
  logic signed [18:0]           term_q [WIDTH];
  logic signed [18:0]           base_i [WIDTH];
  logic signed [18:0]           base_q [WIDTH];
  logic signed [18:0]           sum_i [WIDTH];
  logic signed [18:0]           sum_q [WIDTH];

  logic        [WIDTH-1:0]      convert_pending;
  logic        [2:0]            convert_base;
  logic        [GROUP_BITS-1:0] convert_group;
  logic        [2:0]            convert_element;
  logic                         converting;
  logic        [7:0]            converted;
  logic                         azimuth_pending;
  logic                         azimuth_running;
  logic                         cordic_free;
  logic                         next_found;
  logic        [GROUP_BITS-1:0] next_group;

  // ------------------------------------------------------------------------
  // Segment capture
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int g = 0; g < WIDTH; g++) begin
      if (running && seg_valid[g]) begin
        values[g] <= seg_values[64*g +: 64];
      end
    end
    if (running && seg_valid[0]) begin
      segment_base <= pass_base;
    end
  end

  assign ref_group  = GROUP_BITS'(ref_element - segment_base);
  assign ref_values = values[ref_group];

  // ------------------------------------------------------------------------
  // Reference decisions on one multiplier
  // ------------------------------------------------------------------------

  always_comb begin
    case (step)
      STEP_SQUARE_PI: begin
        operand_a = ref_values[15:0];
        operand_b = ref_values[15:0];
      end
      STEP_SQUARE_PQ: begin
        operand_a = ref_values[31:16];
        operand_b = ref_values[31:16];
      end
      STEP_SQUARE_MI: begin
        operand_a = ref_values[47:32];
        operand_b = ref_values[47:32];
      end
      STEP_SQUARE_MQ: begin
        operand_a = ref_values[63:48];
        operand_b = ref_values[63:48];
      end
      STEP_DOT_I: begin
        operand_a = z_now[15:0];
        operand_b = z_previous[15:0];
      end
      default: begin
        operand_a = z_now[31:16];
        operand_b = z_previous[31:16];
      end
    endcase
  end

  // Operands are registered ahead of the multiplier, so every product
  // arrives two steps after its operands are chosen.
  always_ff @(posedge clk) begin
    factor_a <= operand_a;
    factor_b <= operand_b;
    product  <= factor_a * factor_b;
    case (step)
      STEP_SQUARE_MI:   magnitude_p <= product;
      STEP_SQUARE_MQ:   magnitude_p <= magnitude_p + product;
      STEP_MAGNITUDE_M: magnitude_m <= product;
      STEP_SUM_M:       magnitude_m <= magnitude_m + product;
      STEP_DOT:         dot         <= 33'(product);
      STEP_SUM_DOT:     dot         <= dot + 33'(product);
      default: ;
    endcase
    if (step == STEP_MODE) begin
      mode_now <= magnitude_m > magnitude_p;
      z_now    <= (magnitude_m > magnitude_p) ? ref_values[63:32] : ref_values[31:0];
    end
  end

  // The sign starts at +1 and flips when a segment turns by more than a
  // quarter turn.
  assign negative_now = (segment != '0) && (negative_previous ^ dot[32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_memory       <= '0;
      negative_memory   <= '0;
      negative_previous <= 1'b0;
      z_previous        <= '0;
    end else if (step == STEP_SIGN) begin
      mode_memory[segment]     <= mode_now;
      negative_memory[segment] <= negative_now;
      negative_previous        <= negative_now;
      z_previous               <= z_now;
    end
  end

  // ------------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= STEP_IDLE;
      running <= 1'b0;
      segment <= '0;
    end else if (abort) begin
      step    <= STEP_IDLE;
      running <= 1'b0;
    end else if (begin_estimate) begin
      step    <= STEP_IDLE;
      running <= 1'b1;
      segment <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (running && seg_valid[0]) begin
            step <= reference_pass ? STEP_SQUARE_PI : STEP_SELECT;
          end
        end
        STEP_APPLY: begin
          step    <= STEP_IDLE;
          segment <= segment + 3'd1;
        end
        default: begin
          step <= step_t'(step + 4'd1);
        end
      endcase
      if (phases_done) begin
        running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Element sums
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step == STEP_SELECT) begin
      apply_mode     <= mode_memory[segment];
      apply_negative <= negative_memory[segment];
    end
  end

  // A negative sign inverts the term and carries one into the sum.
  always_comb begin
    for (int g = 0; g < WIDTH; g++) begin
      term_i[g] = apply_mode ? 19'(signed'(values[g][47:32])) : 19'(signed'(values[g][15:0]));
      term_q[g] = apply_mode ? 19'(signed'(values[g][63:48])) : 19'(signed'(values[g][31:16]));
      if (apply_negative) begin
        term_i[g] = ~term_i[g];
        term_q[g] = ~term_q[g];
      end
      base_i[g] = (segment == '0) ? '0 : sum_i[g];
      base_q[g] = (segment == '0) ? '0 : sum_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_APPLY) begin
      for (int g = 0; g < WIDTH; g++) begin
        sum_i[g] <= base_i[g] + term_i[g] + 19'(apply_negative);
        sum_q[g] <= base_q[g] + term_q[g] + 19'(apply_negative);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Element phases and azimuth on the shared CORDIC
  // ------------------------------------------------------------------------

  always_comb begin
    next_found = 1'b0;
    next_group = '0;
    for (int g = WIDTH - 1; g >= 0; g--) begin
      if (convert_pending[g]) begin
        next_found = 1'b1;
        next_group = GROUP_BITS'(g);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_pending <= '0;
      convert_base    <= '0;
      convert_group   <= '0;
      converting      <= 1'b0;
      converted       <= '0;
      azimuth_pending <= 1'b0;
      azimuth_running <= 1'b0;
      azimuth_done    <= 1'b0;
      cordic_start    <= 1'b0;
      cordic_x        <= '0;
      cordic_y        <= '0;
      phases          <= '0;
      azimuth         <= '0;
    end else begin
      cordic_start <= 1'b0;
      azimuth_done <= 1'b0;

      if (abort || begin_estimate) begin
        convert_pending <= '0;
        converting      <= 1'b0;
        converted       <= '0;
        azimuth_pending <= 1'b0;
        azimuth_running <= 1'b0;
      end else begin
        // Last segment of a pass
        if (step == STEP_APPLY && segment == 3'd7) begin
          convert_base <= segment_base;
          for (int g = 0; g < WIDTH; g++) begin
            convert_pending[g] <= 32'(segment_base) + g < 8;
          end
        end

        if (azimuth_start) begin
          azimuth_pending <= 1'b1;
        end

        // Each phase slot is written at a constant position, because a
        // part-select write with a variable base reads wrongly in netlist
        // simulation.
        if (cordic_done && converting) begin
          converting                 <= 1'b0;
          converted[convert_element] <= 1'b1;
          for (int e = 0; e < 8; e++) begin
            if (convert_element == 3'(e)) begin
              phases[16*e +: 16] <= cordic_phase;
            end
          end
        end

        if (cordic_done && azimuth_running) begin
          azimuth_running <= 1'b0;
          azimuth         <= cordic_phase;
          azimuth_done    <= 1'b1;
        end

        // A run may start in the cycle in which the previous one ends.
        if (cordic_free) begin
          if (next_found) begin
            converting                  <= 1'b1;
            convert_group               <= next_group;
            convert_pending[next_group] <= 1'b0;
            cordic_start                <= 1'b1;
            cordic_x                    <= 24'(sum_i[next_group]);
            cordic_y                    <= 24'(sum_q[next_group]);
          end else if (azimuth_pending || azimuth_start) begin
            azimuth_running <= 1'b1;
            azimuth_pending <= 1'b0;
            cordic_start    <= 1'b1;
            cordic_x        <= 24'(signed'(d0));
            cordic_y        <= 24'(signed'(d1));
          end
        end
      end
    end
  end

  assign convert_element = convert_base + 3'(convert_group);
  assign cordic_free     = !cordic_busy && !cordic_start &&
                           (cordic_done || !(converting || azimuth_running));
  assign phases_done     = &converted;

  // A pass must leave the CORDIC before the next pass overwrites its sums.
  assert property (@(posedge clk) disable iff (!rst_n)
    (step == STEP_APPLY && segment == '0) |-> convert_pending == '0 && !converting);

endmodule
