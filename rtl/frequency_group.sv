// ----------------------------------------------------------------------------
// frequency_group.sv  NCO, rotator, code generator and 16 lanes
// ----------------------------------------------------------------------------

module frequency_group #(
  // GROUP belongs to the common port list and only names the instance.
  // verilator lint_off UNUSEDPARAM
  parameter int GROUP = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stall_early,
  input  logic        mark_valid,
  input  logic        mark_first,
  input  logic        task_active,
  input  logic [23:0] task_freq,
  input  logic [23:0] code_i_state,
  input  logic [23:0] code_q_state,
  input  logic [23:0] code_i_poly,
  input  logic [23:0] code_q_poly,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        totals_done,
  input  logic [3:0]  total_lane,
  output logic [31:0] total_value,
  input  logic [3:0]  seg_lane,
  output logic        seg_valid,
  output logic [63:0] seg_values
);

  // --------------------------------------------------------------------------
  // Stall copy and clock gates
  // --------------------------------------------------------------------------

  // The stall copy runs on the free clock, because it must see its own fall.
  logic stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_early;
    end
  end

  logic        group_clk;
  logic        accumulate_clk;
  logic        hold_clk;
  logic        square_clk;
  logic        figure_clk;
  logic        capture_clk;
  logic [15:0] total_clk;
  logic        accumulate_enable;
  logic        hold_enable;
  logic        square_enable;
  logic        figure_enable;
  logic        capture_enable;
  logic [15:0] total_enable;

  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (!stall),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .test_mode (test_mode),
    .gated_clk (accumulate_clk)
  );

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_enable),
    .test_mode (test_mode),
    .gated_clk (square_clk)
  );

  clock_gate u_figure_gate (
    .clk       (clk),
    .enable    (figure_enable),
    .test_mode (test_mode),
    .gated_clk (figure_clk)
  );

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : gen_total_gate
    clock_gate u_total_gate (
      .clk       (clk),
      .enable    (total_enable[lane]),
      .test_mode (test_mode),
      .gated_clk (total_clk[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Issue markers (cycles 2 and 3)
  // --------------------------------------------------------------------------

  logic marker_valid;
  logic marker_first;
  logic stage3_first;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_first <= 1'b0;
      stage3_first <= 1'b0;
    end else begin
      marker_valid <= mark_valid;
      marker_first <= mark_valid && mark_first;
      stage3_first <= marker_first;
    end
  end

  // --------------------------------------------------------------------------
  // NCO (cycle 3) and table (cycle 4)
  // --------------------------------------------------------------------------

  logic        [23:0] frequency;
  logic        [23:0] phase;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  // A local copy of the frequency word takes the long wire off the phase
  // adder. The word is first added for sample 1, a cycle after mark_first,
  // when the copy already holds it.
  always_ff @(posedge group_clk) begin
    frequency <= task_freq;
  end

  nco u_nco (
    .clk       (group_clk),
    .restart   (marker_first),
    .advance   (marker_valid),
    .frequency (frequency),
    .phase     (phase)
  );

  sincos_table u_sincos_table (
    .clk    (group_clk),
    .index  (phase[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

  // --------------------------------------------------------------------------
  // Group input register (cycle 4)
  // --------------------------------------------------------------------------

  logic               stage4_valid;
  logic               stage4_first;
  logic signed [11:0] stage4_i;
  logic signed [11:0] stage4_q;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
    end else begin
      stage4_valid <= sample_valid;
      stage4_first <= sample_valid && stage3_first;
    end
  end

  always_ff @(posedge group_clk) begin
    stage4_i <= sample_i;
    stage4_q <= sample_q;
  end

  // --------------------------------------------------------------------------
  // Rotator (cycles 5 and 6)
  // --------------------------------------------------------------------------

  logic signed [13:0] rotated_i;
  logic signed [13:0] rotated_q;
  logic               stage5_valid;
  logic               stage5_first;
  logic               stage6_valid;

  rotator u_rotator (
    .clk       (group_clk),
    .sample_i  (stage4_i),
    .sample_q  (stage4_q),
    .cosine    (cosine),
    .sine      (sine),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_first <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_first <= stage4_first;
      stage6_valid <= stage5_valid;
    end
  end

  // --------------------------------------------------------------------------
  // S and D broadcast (cycle 7)
  // --------------------------------------------------------------------------

  // A group without a task broadcasts zero, so its totals end at zero.
  logic signed [14:0] sum;
  logic signed [14:0] difference;

  always_ff @(posedge group_clk) begin
    if (task_active) begin
      sum        <= 15'(rotated_i) + 15'(rotated_q);
      difference <= 15'(rotated_i) - 15'(rotated_q);
    end else begin
      sum        <= '0;
      difference <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Sample count (cycle 6) and segment flags (cycle 7)
  // --------------------------------------------------------------------------

  logic       stage7_valid;
  logic [9:0] sample_index;
  logic       segment_start;
  logic       segment_end;
  logic       first_segment;
  logic       last_segment;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index  <= '0;
      stage7_valid  <= 1'b0;
      segment_start <= 1'b0;
      segment_end   <= 1'b0;
      first_segment <= 1'b0;
      last_segment  <= 1'b0;
    end else begin
      if (stage5_valid) begin
        sample_index <= stage5_first ? 10'd0 : sample_index + 10'd1;
      end
      stage7_valid  <= stage6_valid;
      segment_start <= stage6_valid && sample_index[6:0] == 7'd0;
      segment_end   <= stage6_valid && sample_index[6:0] == 7'd127;
      if (stage6_valid && sample_index[6:0] == 7'd127) begin
        first_segment <= sample_index[9:7] == 3'd0;
        last_segment  <= sample_index[9:7] == 3'd7;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Code generator (cycle 6)
  // --------------------------------------------------------------------------

  // The lanes register their chips, so the taps serve the sample at stage 6.
  logic [15:0] lane_i;
  logic [15:0] lane_q;

  code_generator u_code_generator (
    .clk     (group_clk),
    .load    (stage5_valid && stage5_first),
    .step    (stage5_valid && !stage5_first && sample_index[0]),
    .odd     (sample_index[0]),
    .i_state (code_i_state),
    .q_state (code_q_state),
    .i_poly  (code_i_poly),
    .q_poly  (code_q_poly),
    .lane_i  (lane_i),
    .lane_q  (lane_q)
  );

  // --------------------------------------------------------------------------
  // Segment end sequence (cycles 8 to 76)
  // --------------------------------------------------------------------------

  // The holds load at the end of cycle 8 and shift towards lane 0 at the end
  // of cycles 9 to 72, so lane 0 shows the 64 held values in turn, PI, PQ, MI
  // and MQ of lane 0 first. Value n reaches the operand register in cycle
  // n + 10, the square register in cycle n + 11 and the figure register in
  // cycle n + 12. The total of lane k adds in cycles 4k + 13 and 4k + 15, so
  // the last total is complete in cycle 76.
  logic       load_holds;
  logic       select_active;
  logic [5:0] select_index;
  logic       operand_valid;
  logic [5:0] operand_index;
  logic       square_valid;
  logic [5:0] square_index;
  logic       figure_load;
  logic       figure_negate;
  logic       total_step;
  logic [3:0] total_select;
  logic       total_restart;
  logic       final_total;
  logic       totals_complete;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_holds      <= 1'b0;
      select_active   <= 1'b0;
      select_index    <= '0;
      operand_valid   <= 1'b0;
      operand_index   <= '0;
      square_valid    <= 1'b0;
      square_index    <= '0;
      figure_load     <= 1'b0;
      figure_negate   <= 1'b0;
      total_step      <= 1'b0;
      total_select    <= '0;
      total_restart   <= 1'b0;
      final_total     <= 1'b0;
      totals_complete <= 1'b0;
    end else begin
      load_holds <= segment_end;

      if (load_holds) begin
        select_active <= 1'b1;
        select_index  <= '0;
      end else if (select_active) begin
        select_active <= select_index != 6'd63;
        select_index  <= select_index + 6'd1;
      end

      operand_valid   <= select_active;
      operand_index   <= select_index;
      square_valid    <= operand_valid;
      square_index    <= operand_index;
      figure_load     <= operand_index[1:0] == 2'd0;
      figure_negate   <= operand_index[1:0] == 2'd2;

      total_step      <= square_valid && square_index[0];
      total_select    <= square_index[5:2];
      total_restart   <= square_valid && square_index[1:0] == 2'd1 && first_segment;
      final_total     <= square_valid && square_index == 6'd63;
      totals_complete <= final_total && last_segment;
    end
  end

  assign accumulate_enable = !stall && stage7_valid;
  assign hold_enable       = !stall && (load_holds || select_active);
  assign square_enable     = !stall && (select_active || operand_valid);
  assign figure_enable     = !stall && square_valid;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_total_enable
    assign total_enable[lane] = !stall && total_step && total_select == 4'(lane);
  end

  // The total adder borrows the output's lane select while it adds. Adds
  // fall only between a task's first segment end and its totals_done, when
  // the output need not be valid.
  logic [3:0] read_lane;

  assign read_lane = total_step ? total_select : total_lane;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane j passes its words to lane j - 1, and zero enters at lane 15.
  logic [16:0][15:0] chain_words;

  assign chain_words[16] = '0;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    despread_lane u_lane (
      .clk            (group_clk),
      .accumulate_clk (accumulate_clk),
      .hold_clk       (hold_clk),
      .sum            (sum),
      .difference     (difference),
      .chip_i         (lane_i[lane]),
      .chip_q         (lane_q[lane]),
      .segment_start  (segment_start),
      .hold_load      (load_holds),
      .chain_in       (chain_words[lane + 1]),
      .chain_out      (chain_words[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Squarer, figure and totals
  // --------------------------------------------------------------------------

  segment_unit u_segment_unit (
    .square_clk     (square_clk),
    .figure_clk     (figure_clk),
    .total_clk      (total_clk),
    .chain_word     (chain_words[0]),
    .figure_load    (figure_load),
    .figure_negate  (figure_negate),
    .read_lane      (read_lane),
    .total_restart  (total_restart),
    .read_total     (total_value)
  );

  // --------------------------------------------------------------------------
  // Segment values of the selected lane (cycles 9 + 4j to 13 + 4j)
  // --------------------------------------------------------------------------

  // The lane select is static through a phase pass. The four words of lane
  // j pass lane 0 in cycles 9 + 4j to 12 + 4j and shift in from the top, so
  // PI ends in the low word. The words hold until the next segment's capture.
  logic [3:0] capture_lane;
  logic       capture_active;
  logic       capture_done;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lane <= '0;
      capture_done <= 1'b0;
    end else begin
      capture_lane <= seg_lane;
      capture_done <= capture_active && select_index[1:0] == 2'd3;
    end
  end

  assign capture_active = select_active && select_index[5:2] == capture_lane;
  assign capture_enable = !stall && capture_active;

  always_ff @(posedge capture_clk) begin
    seg_values <= {chain_words[0], seg_values[63:16]};
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // A pulse register that is frozen by the stall shows only in the cycle in
  // which the group clock runs again, so it is seen exactly once.
  assign seg_valid   = capture_done && !stall;
  assign totals_done = totals_complete && !stall;

  // --------------------------------------------------------------------------
  // Stall assertions
  // --------------------------------------------------------------------------

  // Scan mode opens every clock gate, so the checks hold in functional mode.
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(phase));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_code_generator.i_code));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_code_generator.q_code));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.plus_i));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.plus_q));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.minus_i));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.minus_q));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(select_index));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(capture_lane));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(capture_done));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(seg_values));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.operand));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.square));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.figure));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.totals));
  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.saturated));

  for (genvar lane = 0; lane < 16; lane++) begin : gen_hold_check
    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.plus_i_held));
    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.plus_q_held));
    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.minus_i_held));
    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.minus_q_held));
  end

endmodule
