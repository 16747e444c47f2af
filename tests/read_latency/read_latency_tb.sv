// ----------------------------------------------------------------------------
// read_latency_tb.sv  Snapshot read latency, address to accumulate
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module read_latency_tb;

  localparam real CORE_PERIOD   = 7.843;
  localparam int  LATENCY_LIMIT = 9;
  localparam int  SAMPLES       = 1024;
  localparam int  SAMPLE_INDEX  = 74;
  localparam int  WORD          = SAMPLE_INDEX / 2;
  localparam int  START_TIMEOUT = 4096;
  localparam int  DRAIN_TIMEOUT = 256;
  localparam int  RUN_TIMEOUT   = 8192;

  // ==========================================================================
  // Clock and engine
  // ==========================================================================

  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  logic         smp_valid  = 1'b0;
  logic [191:0] smp_data   = '0;
  logic         cmd_start  = 1'b0;
  logic         cmd_freeze = 1'b0;

  wire          released;
  wire [63:0]   res_data;
  wire          res_valid;
  wire          cmd_answer_valid;
  wire [1:0]    cmd_answer;
  wire [5:0]    amb_index;
  wire          surf_answer_valid;
  wire [31:0]   surf_data;
  wire          status_busy;
  wire          status_frozen;
  wire          status_full;
  wire          status_aborted;
  wire          status_bank;
  wire          done_event;
  wire [383:0]  result_words;
  wire [31:0]   cycle_count;

  engine #(
    .GROUPS (4)
  ) u_engine (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_reset         (1'b0),
    .test_mode         (1'b0),
    .released          (released),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .res_ready         (1'b1),
    .cmd_start         (cmd_start),
    .cmd_freeze        (cmd_freeze),
    .cmd_resume        (1'b0),
    .cmd_answer_valid  (cmd_answer_valid),
    .cmd_answer        (cmd_answer),
    .cfg_ref_element   (3'd0),
    .cfg_vec_count     (7'd1),
    .cfg_bin_freq      (96'd0),
    .cfg_code_i_poly   (24'd0),
    .cfg_code_i_init   (24'd0),
    .cfg_code_q_poly   (24'd0),
    .cfg_code_q_init   (24'd0),
    .cfg_proj          (224'd0),
    .cfg_base          (224'd0),
    .amb_index         (amb_index),
    .amb_word          (28'd0),
    .surf_req          (1'b0),
    .surf_addr         (9'd0),
    .surf_answer_valid (surf_answer_valid),
    .surf_data         (surf_data),
    .status_busy       (status_busy),
    .status_frozen     (status_frozen),
    .status_full       (status_full),
    .status_aborted    (status_aborted),
    .status_bank       (status_bank),
    .done_event        (done_event),
    .result_words      (result_words),
    .cycle_count       (cycle_count)
  );

  // ==========================================================================
  // Pipeline probes
  // ==========================================================================

  localparam int STAGES = 8;

  string stage_name [STAGES] = '{
    "address on SRAM", "SRAM output", "read data", "column",
    "group input", "products", "rotated", "S and D"
  };

  function automatic bit moved(logic [127:0] value);
    return !$isunknown(value) && value != '0;
  endfunction

  // Stage 0 is the cycle in which the macro pins carry the read of the
  // sample's word half, which the macro samples at the next edge. Every
  // element holds the sample, so the column select cannot hide it.
  function automatic logic [STAGES-1:0] stages_moved();
    logic [STAGES-1:0] result;
    result[0] = u_engine.u_snapshot_read.g_element[0].u_sram.u_macro.A_ADDR === 9'(WORD)
             && u_engine.u_snapshot_read.g_element[0].u_sram.u_macro.A_MEN === 1'b1
             && u_engine.u_snapshot_read.g_element[0].u_sram.u_macro.A_REN === 1'b1
             && u_engine.u_snapshot_read.g_element[0].u_sram.u_macro.A_WEN === 1'b0
             && u_engine.u_snapshot_read.half_0 === 1'(SAMPLE_INDEX % 2);
    result[1] = moved(u_engine.u_snapshot_read.g_element[0].u_sram.u_macro.A_DOUT[23:0]);
    result[2] = moved(u_engine.u_snapshot_read.g_element[0].read_data[23:0]);
    result[3] = moved(u_engine.u_snapshot_read.g_column[0].column_register);
    result[4] = moved(u_engine.g_group[0].u_group.stage4_i);
    result[5] = moved(u_engine.g_group[0].u_group.u_rotator.i_cos);
    result[6] = moved(u_engine.g_group[0].u_group.u_rotator.rotated_i);
    result[7] = moved({u_engine.g_group[0].u_group.sum, u_engine.g_group[0].u_group.difference});
    return result;
  endfunction

  function automatic logic [87:0] accumulators();
    return {u_engine.g_group[0].u_group.gen_lane[0].u_lane.plus_i,
            u_engine.g_group[0].u_group.gen_lane[0].u_lane.plus_q,
            u_engine.g_group[0].u_group.gen_lane[0].u_lane.minus_i,
            u_engine.g_group[0].u_group.gen_lane[0].u_lane.minus_q};
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // The cycle count steps at each rising edge and the probes are read in
  // the middle of the cycle, so a register that loads at edge k is first
  // seen in cycle k
  int cycle;
  int stage_cycle [STAGES];
  int address_cycle     = -1;
  int accumulator_cycle = -1;
  bit accumulator_clear;

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    logic [STAGES-1:0] now;
    if (status_busy === 1'b1 && accumulator_cycle < 0) begin
      now = stages_moved();
      if (address_cycle < 0 && now[0]) begin
        address_cycle     = cycle;
        accumulator_clear = accumulators() === '0;
      end
      if (address_cycle >= 0) begin
        for (int stage = 1; stage < STAGES; stage++) begin
          if (stage_cycle[stage] < 0 && now[stage]) begin
            stage_cycle[stage] = cycle;
          end
        end
        if (moved(accumulators())) begin
          accumulator_cycle = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(RUN_TIMEOUT * CORE_PERIOD);
    $fatal(1, "FAIL  no measurement after %0d cycles", RUN_TIMEOUT);
  end

  // One non-zero sample (I = 1000, Q = 0) on every element, zero elsewhere.
  // It sits inside the first segment, because the accumulators are unknown
  // until the segment start clears them.
  function automatic logic [191:0] sample_word(int index);
    return index == SAMPLE_INDEX ? {8{12'sd0, 12'sd1000}} : '0;
  endfunction

  initial begin
    int latency;

    for (int stage = 0; stage < STAGES; stage++) begin
      stage_cycle[stage] = -1;
    end

    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    while (released !== 1'b1) @(negedge clk_core);

    // Snapshot fill
    for (int index = 0; index < SAMPLES; index++) begin
      smp_valid = 1'b1;
      smp_data  = sample_word(index);
      @(negedge clk_core);
    end
    smp_valid = 1'b0;
    smp_data  = '0;
    repeat (4) @(negedge clk_core);

    // Commands are pulses one clk_cfg cycle long
    cmd_freeze = 1'b1;
    repeat (2) @(negedge clk_core);
    cmd_freeze = 1'b0;
    repeat (4) @(negedge clk_core);
    if (status_frozen !== 1'b1 || status_full !== 1'b1) begin
      $fatal(1, "FAIL  snapshot not frozen and full (frozen %b, full %b)", status_frozen, status_full);
    end

    cmd_start = 1'b1;
    repeat (2) @(negedge clk_core);
    cmd_start = 1'b0;

    for (int waited = 0; address_cycle < 0 && waited < START_TIMEOUT; waited++) begin
      @(negedge clk_core);
    end
    if (address_cycle < 0) begin
      $fatal(1, "FAIL  word %0d never read within %0d cycles of START (busy %b)",
             WORD, START_TIMEOUT, status_busy);
    end

    for (int waited = 0; accumulator_cycle < 0 && waited < DRAIN_TIMEOUT; waited++) begin
      @(negedge clk_core);
    end
    if (accumulator_cycle < 0) begin
      $fatal(1, "FAIL  no lane accumulator moved within %0d cycles of the read of word %0d",
             DRAIN_TIMEOUT, WORD);
    end

    // ========================================================================
    // Summary
    // ========================================================================

    // Counted inclusively, the address cycle as 0 and the accumulator's
    // first cycle with the new value as the last
    stage_cycle[0] = address_cycle;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_cycle[stage] < 0) begin
        $display("  not seen  %s", stage_name[stage]);
      end else begin
        $display("  cycle %2d  %s", stage_cycle[stage] - address_cycle, stage_name[stage]);
      end
    end
    $display("  cycle %2d  lane accumulator (lane 0 PI %0d, PQ %0d, MI %0d, MQ %0d)",
             accumulator_cycle - address_cycle,
             u_engine.g_group[0].u_group.gen_lane[0].u_lane.plus_i,
             u_engine.g_group[0].u_group.gen_lane[0].u_lane.plus_q,
             u_engine.g_group[0].u_group.gen_lane[0].u_lane.minus_i,
             u_engine.g_group[0].u_group.gen_lane[0].u_lane.minus_q);

    // An accumulator that is not yet at zero when the word is read would
    // be taken as moved by the sample
    if (!accumulator_clear) begin
      $fatal(1, "FAIL  lane 0 accumulators not zero when word %0d was read", WORD);
    end

    latency = accumulator_cycle - address_cycle + 1;
    $display("READ LATENCY %0d cycles (word %0d read in cycle %0d, accumulator moved at edge %0d)",
             latency, WORD, address_cycle, accumulator_cycle);
    if (latency > LATENCY_LIMIT) begin
      $fatal(1, "FAIL  read latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT);
    end
    $display("PASS  read latency %0d cycles, limit %0d", latency, LATENCY_LIMIT);
    $finish;
  end

endmodule
