// ----------------------------------------------------------------------------
// sequencer.sv  Commands, search and phase passes, cycle count
// ----------------------------------------------------------------------------

module sequencer #(
  parameter int GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_reset,
  input  logic                 cmd_start,
  input  logic                 cmd_freeze,
  input  logic                 cmd_resume,
  output logic                 cmd_answer_valid,
  output logic [1:0]           cmd_answer,
  input  logic                 frozen,
  input  logic                 full,
  output logic                 freeze,
  output logic                 resume,
  input  logic [2:0]           ref_element,
  input  logic [95:0]          bin_freq,
  input  logic [23:0]          code_i_poly,
  input  logic [23:0]          code_i_init,
  input  logic [23:0]          code_q_poly,
  input  logic [23:0]          code_q_init,
  output logic                 pass_start,
  output logic                 abort,
  output logic [3:0]           column_upper,
  output logic [2*GROUPS-1:0]  group_column,
  output logic [GROUPS-1:0]    task_active,
  output logic [24*GROUPS-1:0] task_freq,
  output logic [24*GROUPS-1:0] code_i_state,
  output logic [24*GROUPS-1:0] code_q_state,
  input  logic                 totals_done,
  output logic                 writer_arm,
  output logic [7:0]           task_base,
  input  logic                 writer_idle,
  output logic                 scan_start,
  input  logic                 scan_block_end,
  input  logic                 scan_best_update,
  input  logic                 scan_done,
  input  logic [1:0]           best_bin,
  output logic                 estimate_start,
  output logic [2:0]           pass_base,
  output logic                 reference_pass,
  input  logic                 phases_done,
  output logic                 fit_start,
  input  logic                 fit_done,
  output logic                 azimuth_start,
  input  logic                 azimuth_done,
  output logic                 results_start,
  input  logic                 results_finished,
  output logic                 busy,
  output logic                 aborted,
  output logic                 done_event,
  output logic                 swap,
  output logic [31:0]          cycle_count
);

  localparam int WIDTH        = (GROUPS < 4) ? GROUPS : 4;
  localparam int PHASE_PASSES = (8 + WIDTH - 1) / WIDTH;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PASS,
    STATE_GAP,
    STATE_DRAIN,
    STATE_SCAN,
    STATE_PHASE_SETUP,
    STATE_PHASE_ISSUE,
    STATE_PHASE_PASS,
    STATE_PHASES,
    STATE_FIT,
    STATE_AZIMUTH,
    STATE_RESULTS
  } state_t;

  state_t      state;
  logic        start_seen;
  logic        freeze_seen;
  logic        resume_seen;
  logic        start_edge;
  logic        freeze_edge;
  logic        resume_edge;
  logic        answer_second;
  logic        start_taken;
  logic        offered;
  logic        abort_now;
  logic        done_second;
  logic [31:0] cycles;

  logic        phase_mode;
  logic [2:0]  phase_pass;
  logic [2:0]  phase_count;
  logic [7:0]  next_base;
  logic [1:0]  block_step;

  logic [23:0] low_i;
  logic [23:0] low_q;
  logic [23:0] high_i;
  logic [23:0] high_q;
  logic [23:0] best_i;
  logic [23:0] best_q;
  logic [3:0]  steps_left;
  logic [1:0]  advances;
  logic        generator_load;
  logic        generator_ready;
  logic        block_advance;
  logic [1:0]  advance_request;
  logic [GROUPS-1:0] high_select;
  logic [7:0]        task_index [GROUPS];
  logic [3:0]        pass_element [GROUPS];
  logic [1:0]        task_bin [GROUPS];

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------

  // Commands are taken on the rising edge of their two-cycle pulse.
  assign start_edge  = cmd_start && !start_seen && !cfg_reset;
  assign freeze_edge = cmd_freeze && !freeze_seen && !cfg_reset;
  assign resume_edge = cmd_resume && !resume_seen && !cfg_reset;
  assign start_taken = start_edge && !busy && frozen && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen       <= 1'b0;
      freeze_seen      <= 1'b0;
      resume_seen      <= 1'b0;
      cmd_answer_valid <= 1'b0;
      cmd_answer       <= '0;
      answer_second    <= 1'b0;
      freeze           <= 1'b0;
      resume           <= 1'b0;
    end else begin
      start_seen  <= cmd_start;
      freeze_seen <= cmd_freeze;
      resume_seen <= cmd_resume;
      freeze      <= freeze_edge && !busy;
      resume      <= resume_edge && !busy;

      if (start_edge || freeze_edge || resume_edge) begin
        cmd_answer_valid <= 1'b1;
        answer_second    <= 1'b0;
        if (busy) begin
          cmd_answer <= 2'd1;
        end else if (start_edge && !(frozen && full)) begin
          cmd_answer <= 2'd2;
        end else begin
          cmd_answer <= 2'd0;
        end
      end else if (cmd_answer_valid && !answer_second) begin
        answer_second <= 1'b1;
      end else begin
        cmd_answer_valid <= 1'b0;
        answer_second    <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Block-start code generator
  // ------------------------------------------------------------------------

  // The high state runs eight chips ahead of the low one. An advance moves
  // it down and steps it one chip per cycle to the next block start.
  assign generator_ready = steps_left == '0 && advances == '0;
  assign block_advance   = steps_left == '0 && (advances != '0 || (state == STATE_SCAN && scan_block_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      advances   <= '0;
    end else if (generator_load) begin
      steps_left <= 4'd8;
      advances   <= '0;
    end else begin
      if (block_advance) begin
        steps_left <= 4'd8;
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 4'd1;
      end
      advances <= advances + advance_request - {1'b0, block_advance && advances != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (generator_load) begin
      low_i  <= code_i_init;
      low_q  <= code_q_init;
      high_i <= code_i_init;
      high_q <= code_q_init;
    end else if (state == STATE_PHASE_SETUP) begin
      low_i <= best_i;
      low_q <= best_q;
    end else if (block_advance) begin
      low_i <= high_i;
      low_q <= high_q;
    end else if (steps_left != '0) begin
      high_i <= {^(high_i & code_i_poly), high_i[23:1]};
      high_q <= {^(high_q & code_q_poly), high_q[23:1]};
    end

    // Block state of the best entry
    if (state == STATE_SCAN && scan_best_update) begin
      best_i <= low_i;
      best_q <= low_q;
    end
  end

  // The scan reads one entry per cycle, which leaves the eight steps of an
  // advance done before the next block starts.
  assert property (@(posedge clk) disable iff (!rst_n) (state == STATE_SCAN && scan_block_end) |-> steps_left == '0);

  // ------------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------------

  assign next_base       = task_base + 8'(GROUPS);
  assign block_step      = 2'(next_base[7:2] - task_base[7:2]);
  assign abort_now       = busy && cfg_reset && !offered;
  assign generator_load  = (state == STATE_IDLE && start_taken) ||
                           (state == STATE_DRAIN && writer_idle);
  assign advance_request = (state == STATE_PASS && totals_done && !next_base[7]) ? block_step : 2'd0;
  assign writer_arm      = state == STATE_PASS || state == STATE_GAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      busy           <= 1'b0;
      aborted        <= 1'b0;
      offered        <= 1'b0;
      abort          <= 1'b0;
      pass_start     <= 1'b0;
      scan_start     <= 1'b0;
      estimate_start <= 1'b0;
      fit_start      <= 1'b0;
      azimuth_start  <= 1'b0;
      results_start  <= 1'b0;
      swap           <= 1'b0;
      task_base      <= '0;
      phase_mode     <= 1'b0;
      phase_pass     <= '0;
      phase_count    <= '0;
      reference_pass <= 1'b0;
    end else begin
      abort          <= 1'b0;
      pass_start     <= 1'b0;
      scan_start     <= 1'b0;
      estimate_start <= 1'b0;
      fit_start      <= 1'b0;
      azimuth_start  <= 1'b0;
      results_start  <= 1'b0;
      swap           <= 1'b0;

      if (abort_now) begin
        state   <= STATE_IDLE;
        busy    <= 1'b0;
        aborted <= 1'b1;
        abort   <= 1'b1;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (start_taken) begin
              state      <= STATE_LOAD;
              busy       <= 1'b1;
              aborted    <= 1'b0;
              offered    <= 1'b0;
              task_base  <= '0;
              phase_mode <= 1'b0;
            end
          end

          // At four groups the first pass needs only the low state, so it
          // starts before the high state is stepped.
          STATE_LOAD: begin
            if (generator_ready || GROUPS == 4) begin
              state      <= STATE_PASS;
              pass_start <= 1'b1;
            end
          end

          STATE_PASS: begin
            if (totals_done) begin
              task_base <= next_base;
              state     <= next_base[7] ? STATE_DRAIN : STATE_GAP;
            end
          end

          // The read pipeline and the groups stall while the writer takes
          // the totals, so the next pass may be requested at once and
          // reaches the groups only after the stall.
          STATE_GAP: begin
            if (generator_ready) begin
              state      <= STATE_PASS;
              pass_start <= 1'b1;
            end
          end

          STATE_DRAIN: begin
            if (writer_idle) begin
              state      <= STATE_SCAN;
              scan_start <= 1'b1;
            end
          end

          STATE_SCAN: begin
            if (scan_done) begin
              state <= STATE_PHASE_SETUP;
            end
          end

          STATE_PHASE_SETUP: begin
            state          <= STATE_PHASE_ISSUE;
            phase_mode     <= 1'b1;
            phase_pass     <= 3'(ref_element / WIDTH);
            phase_count    <= '0;
            reference_pass <= 1'b1;
            estimate_start <= 1'b1;
          end

          STATE_PHASE_ISSUE: begin
            state      <= STATE_PHASE_PASS;
            pass_start <= 1'b1;
          end

          STATE_PHASE_PASS: begin
            if (totals_done) begin
              reference_pass <= 1'b0;
              phase_count    <= phase_count + 3'd1;
              phase_pass     <= (phase_pass == 3'(PHASE_PASSES - 1)) ? '0 : phase_pass + 3'd1;
              state          <= (phase_count == 3'(PHASE_PASSES - 1)) ? STATE_PHASES : STATE_PHASE_ISSUE;
            end
          end

          STATE_PHASES: begin
            if (phases_done) begin
              state     <= STATE_FIT;
              fit_start <= 1'b1;
            end
          end

          STATE_FIT: begin
            if (fit_done) begin
              state         <= STATE_AZIMUTH;
              azimuth_start <= 1'b1;
            end
          end

          STATE_AZIMUTH: begin
            if (azimuth_done) begin
              state         <= STATE_RESULTS;
              results_start <= 1'b1;
              offered       <= 1'b1;
            end
          end

          STATE_RESULTS: begin
            if (results_finished) begin
              state <= STATE_IDLE;
              busy  <= 1'b0;
              swap  <= 1'b1;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tasks of the coming pass
  // ------------------------------------------------------------------------

  assign pass_base = 3'(phase_pass * WIDTH);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      task_index[g]    = task_base + 8'(g);
      pass_element[g]  = {1'b0, pass_base} + 4'(g);
      task_bin[g]      = (GROUPS == 4) ? 2'(g) : task_index[g][1:0];
    end
  end

  // At four groups every task of a pass lies in one block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_active  <= '0;
      high_select  <= '0;
      group_column <= '0;
      column_upper <= '0;
    end else begin
      column_upper <= {4{ref_element[2]}};
      for (int g = 0; g < GROUPS; g++) begin
        if (phase_mode) begin
          task_active[g]         <= g < WIDTH && !pass_element[g][3];
          high_select[g]         <= 1'b0;
          group_column[2*g +: 2] <= pass_element[g][1:0];
          if (g < WIDTH) begin
            column_upper[pass_element[g][1:0]] <= pass_element[g][2];
          end
        end else begin
          task_active[g]         <= !task_index[g][7];
          high_select[g]         <= GROUPS != 4 && (task_index[g][2] ^ task_base[2]);
          group_column[2*g +: 2] <= ref_element[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (phase_mode) begin
        task_freq[24*g +: 24] <= bin_freq[24*best_bin +: 24];
      end else begin
        task_freq[24*g +: 24] <= bin_freq[24*task_bin[g] +: 24];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      code_i_state[24*g +: 24] = high_select[g] ? high_i : low_i;
      code_q_state[24*g +: 24] = high_select[g] ? high_q : low_q;
    end
  end

  // ------------------------------------------------------------------------
  // Cycle count and done event
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles      <= '0;
      cycle_count <= '0;
      done_event  <= 1'b0;
      done_second <= 1'b0;
    end else begin
      if (state == STATE_IDLE && start_taken) begin
        cycles <= 32'd1;
      end else if (busy && cycles != '1) begin
        cycles <= cycles + 32'd1;
      end

      // results_finished comes one cycle after the take, when cycles
      // already counts the take cycle.
      if (state == STATE_RESULTS && results_finished) begin
        cycle_count <= cycles;
        done_event  <= 1'b1;
        done_second <= 1'b0;
      end else if (done_event && !done_second) begin
        done_second <= 1'b1;
      end else begin
        done_event  <= 1'b0;
        done_second <= 1'b0;
      end
    end
  end

endmodule
