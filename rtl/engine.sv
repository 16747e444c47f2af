// ----------------------------------------------------------------------------
// engine.sv  Correlator and bearing engine on clk_core
// ----------------------------------------------------------------------------

module engine #(
  parameter int GROUPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_reset,
  input  logic         test_mode,
  output logic         released,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         cmd_start,
  input  logic         cmd_freeze,
  input  logic         cmd_resume,
  output logic         cmd_answer_valid,
  output logic [1:0]   cmd_answer,
  input  logic [2:0]   cfg_ref_element,
  input  logic [6:0]   cfg_vec_count,
  input  logic [95:0]  cfg_bin_freq,
  input  logic [23:0]  cfg_code_i_poly,
  input  logic [23:0]  cfg_code_i_init,
  input  logic [23:0]  cfg_code_q_poly,
  input  logic [23:0]  cfg_code_q_init,
  input  logic [223:0] cfg_proj,
  input  logic [223:0] cfg_base,
  output logic [5:0]   amb_index,
  input  logic [27:0]  amb_word,
  input  logic         surf_req,
  input  logic [8:0]   surf_addr,
  output logic         surf_answer_valid,
  output logic [31:0]  surf_data,
  output logic         status_busy,
  output logic         status_frozen,
  output logic         status_full,
  output logic         status_aborted,
  output logic         status_bank,
  output logic         done_event,
  output logic [383:0] result_words,
  output logic [31:0]  cycle_count
);

  // Extra invalid issue cycles forced between tasks. The groups need none
  // beyond the gap that the drain of a pass and the totals read leave.
  localparam int MIN_GAP = 0;

  // Capture
  logic                 freeze;
  logic                 resume;
  logic [8:0]           start_word;
  logic                 snapshot_write;
  logic [8:0]           snapshot_write_address;
  logic [383:0]         snapshot_write_data;

  // Read pipeline and groups
  logic                 pass_start;
  logic                 abort;
  logic [3:0]           column_upper;
  logic [2*GROUPS-1:0]  group_column;
  logic                 mark_valid;
  logic                 mark_first;
  logic                 sample_valid;
  logic [24*GROUPS-1:0] group_sample;
  logic [GROUPS-1:0]    task_active;
  logic [24*GROUPS-1:0] task_freq;
  logic [24*GROUPS-1:0] code_i_state;
  logic [24*GROUPS-1:0] code_q_state;
  logic [GROUPS-1:0]    totals_done;
  logic                 pass_done;
  logic [32*GROUPS-1:0] total_values;
  logic [GROUPS-1:0]    seg_valid;
  logic [64*GROUPS-1:0] seg_values;

  // Surface
  logic                 host_request;
  logic                 stall_early;
  logic [3:0]           total_lane;
  logic                 writer_arm;
  logic [7:0]           task_base;
  logic                 writer_idle;
  logic                 swap;
  logic                 scan_start;
  logic                 scan_read;
  logic [8:0]           scan_address;
  logic                 scan_valid;
  logic [31:0]          scan_data;
  logic                 scan_block_end;
  logic                 scan_best_update;
  logic                 scan_done;
  logic [8:0]           best_phase;
  logic [2:0]           best_bin;
  logic [28:0]          best_magnitude;
  logic [8:0]           runner_phase;
  logic [2:0]           runner_bin;
  logic [28:0]          runner_magnitude;

  // Phases and bearing
  logic                 estimate_start;
  logic [2:0]           pass_base;
  logic                 reference_pass;
  logic                 phases_done;
  logic [127:0]         phases;
  logic                 cordic_start;
  logic [23:0]          cordic_x;
  logic [23:0]          cordic_y;
  logic                 cordic_busy;
  logic                 cordic_done;
  logic [15:0]          cordic_phase;
  logic                 fit_start;
  logic                 fit_done;
  logic signed [15:0]   d0;
  logic signed [15:0]   d1;
  logic [5:0]           best_vec;
  logic [55:0]          residual;
  logic                 azimuth_start;
  logic                 azimuth_done;
  logic [15:0]          azimuth;

  // Results
  logic                 results_start;
  logic                 results_finished;

  // ------------------------------------------------------------------------
  // Regional resets
  // ------------------------------------------------------------------------

  // Each region releases its own reset two edges after the engine's, so that
  // the recovery paths stay inside the region instead of crossing the die.
  logic              read_rst_n;
  logic              control_rst_n;
  logic [GROUPS-1:0] group_rst_n;

  reset_sync u_read_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  reset_sync u_control_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reset
    reset_sync u_reset (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .test_mode (test_mode),
      .rst_out_n (group_rst_n[g])
    );
  end

  // The register file treats the engine as in reset until every region has
  // released.
  always_ff @(posedge clk) begin
    released <= read_rst_n & control_rst_n & (&group_rst_n);
  end

  // ------------------------------------------------------------------------
  // Capture and snapshot read
  // ------------------------------------------------------------------------

  capture u_capture (
    .clk           (clk),
    .rst_n         (read_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .freeze        (freeze),
    .resume        (resume),
    .frozen        (status_frozen),
    .full          (status_full),
    .start_word    (start_word),
    .write         (snapshot_write),
    .write_address (snapshot_write_address),
    .write_data    (snapshot_write_data)
  );

  snapshot_read #(
    .GROUPS  (GROUPS),
    .MIN_GAP (MIN_GAP)
  ) u_snapshot_read (
    .clk           (clk),
    .rst_n         (read_rst_n),
    .test_mode     (test_mode),
    .stall_early   (stall_early),
    .write         (snapshot_write),
    .write_address (snapshot_write_address),
    .write_data    (snapshot_write_data),
    .pass_start    (pass_start),
    .abort         (abort),
    .start_word    (start_word),
    .column_upper  (column_upper),
    .group_column  (group_column),
    .mark_valid    (mark_valid),
    .mark_first    (mark_first),
    .sample_valid  (sample_valid),
    .group_sample  (group_sample)
  );

  // ------------------------------------------------------------------------
  // Frequency groups
  // ------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    frequency_group #(
      .GROUP (g)
    ) u_group (
      .clk          (clk),
      .rst_n        (group_rst_n[g]),
      .test_mode    (test_mode),
      .stall_early  (stall_early),
      .mark_valid   (mark_valid),
      .mark_first   (mark_first),
      .task_active  (task_active[g]),
      .task_freq    (task_freq[24*g +: 24]),
      .code_i_state (code_i_state[24*g +: 24]),
      .code_q_state (code_q_state[24*g +: 24]),
      .code_i_poly  (cfg_code_i_poly),
      .code_q_poly  (cfg_code_q_poly),
      .sample_valid (sample_valid),
      .sample_i     (group_sample[24*g +: 12]),
      .sample_q     (group_sample[24*g + 12 +: 12]),
      .totals_done  (totals_done[g]),
      .total_lane   (total_lane),
      .total_value  (total_values[32*g +: 32]),
      .seg_lane     (best_phase[3:0]),
      .seg_valid    (seg_valid[g]),
      .seg_values   (seg_values[64*g +: 64])
    );
  end

  // All groups run in step. Group 0 always has a task, and a group without
  // one need not report.
  assign pass_done = totals_done[0] && &(totals_done | ~task_active);

  // ------------------------------------------------------------------------
  // Surface and peak
  // ------------------------------------------------------------------------

  // Requests from the register file are ignored while it is in reset or
  // about to be, as commands are.
  assign host_request = surf_req & ~cfg_reset;

  surface_writer #(
    .GROUPS (GROUPS)
  ) u_surface_writer (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .arm               (writer_arm),
    .abort             (abort),
    .totals_done       (pass_done),
    .task_base         (task_base),
    .stall_early       (stall_early),
    .total_lane        (total_lane),
    .total_values      (total_values),
    .idle              (writer_idle),
    .scan_read         (scan_read),
    .scan_address      (scan_address),
    .scan_valid        (scan_valid),
    .scan_data         (scan_data),
    .surf_req          (host_request),
    .surf_addr         (surf_addr),
    .surf_answer_valid (surf_answer_valid),
    .surf_data         (surf_data),
    .swap              (swap),
    .readable_bank     (status_bank)
  );

  peak_finder u_peak_finder (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .start            (scan_start),
    .abort            (abort),
    .scan_read        (scan_read),
    .scan_address     (scan_address),
    .scan_valid       (scan_valid),
    .scan_data        (scan_data),
    .block_end        (scan_block_end),
    .best_update      (scan_best_update),
    .done             (scan_done),
    .best_phase       (best_phase),
    .best_bin         (best_bin),
    .best_magnitude   (best_magnitude),
    .runner_phase     (runner_phase),
    .runner_bin       (runner_bin),
    .runner_magnitude (runner_magnitude)
  );

  // ------------------------------------------------------------------------
  // Phases, CORDIC and bearing fit
  // ------------------------------------------------------------------------

  phase_estimator #(
    .GROUPS (GROUPS)
  ) u_phase_estimator (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .begin_estimate (estimate_start),
    .abort          (abort),
    .ref_element    (cfg_ref_element),
    .pass_base      (pass_base),
    .reference_pass (reference_pass),
    .seg_valid      (seg_valid),
    .seg_values     (seg_values),
    .cordic_start   (cordic_start),
    .cordic_x       (cordic_x),
    .cordic_y       (cordic_y),
    .cordic_busy    (cordic_busy),
    .cordic_done    (cordic_done),
    .cordic_phase   (cordic_phase),
    .phases_done    (phases_done),
    .phases         (phases),
    .azimuth_start  (azimuth_start),
    .d0             (d0),
    .d1             (d1),
    .azimuth_done   (azimuth_done),
    .azimuth        (azimuth)
  );

  cordic u_cordic (
    .clk   (clk),
    .rst_n (control_rst_n),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  bearing_fitter u_bearing_fitter (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .start       (fit_start),
    .phases      (phases),
    .ref_element (cfg_ref_element),
    .vec_count   (cfg_vec_count),
    .proj        (cfg_proj),
    .base        (cfg_base),
    .amb_index   (amb_index),
    .amb_word    (amb_word),
    .done        (fit_done),
    .d0          (d0),
    .d1          (d1),
    .best_vec    (best_vec),
    .residual    (residual)
  );

  // ------------------------------------------------------------------------
  // Control and results
  // ------------------------------------------------------------------------

  sequencer #(
    .GROUPS (GROUPS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .cfg_reset        (cfg_reset),
    .cmd_start        (cmd_start),
    .cmd_freeze       (cmd_freeze),
    .cmd_resume       (cmd_resume),
    .cmd_answer_valid (cmd_answer_valid),
    .cmd_answer       (cmd_answer),
    .frozen           (status_frozen),
    .full             (status_full),
    .freeze           (freeze),
    .resume           (resume),
    .ref_element      (cfg_ref_element),
    .bin_freq         (cfg_bin_freq),
    .code_i_poly      (cfg_code_i_poly),
    .code_i_init      (cfg_code_i_init),
    .code_q_poly      (cfg_code_q_poly),
    .code_q_init      (cfg_code_q_init),
    .pass_start       (pass_start),
    .abort            (abort),
    .column_upper     (column_upper),
    .group_column     (group_column),
    .task_active      (task_active),
    .task_freq        (task_freq),
    .code_i_state     (code_i_state),
    .code_q_state     (code_q_state),
    .totals_done      (pass_done),
    .writer_arm       (writer_arm),
    .task_base        (task_base),
    .writer_idle      (writer_idle),
    .scan_start       (scan_start),
    .scan_block_end   (scan_block_end),
    .scan_best_update (scan_best_update),
    .scan_done        (scan_done),
    .best_bin         (best_bin[1:0]),
    .estimate_start   (estimate_start),
    .pass_base        (pass_base),
    .reference_pass   (reference_pass),
    .phases_done      (phases_done),
    .fit_start        (fit_start),
    .fit_done         (fit_done),
    .azimuth_start    (azimuth_start),
    .azimuth_done     (azimuth_done),
    .results_start    (results_start),
    .results_finished (results_finished),
    .busy             (status_busy),
    .aborted          (status_aborted),
    .done_event       (done_event),
    .swap             (swap),
    .cycle_count      (cycle_count)
  );

  result_stream u_result_stream (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .start            (results_start),
    .best_phase       (best_phase),
    .best_bin         (best_bin),
    .best_magnitude   (best_magnitude),
    .runner_phase     (runner_phase),
    .runner_bin       (runner_bin),
    .runner_magnitude (runner_magnitude),
    .phases           (phases),
    .d0               (d0),
    .d1               (d1),
    .azimuth          (azimuth),
    .best_vec         (best_vec),
    .residual         (residual),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .finished         (results_finished),
    .result_words     (result_words)
  );

endmodule
