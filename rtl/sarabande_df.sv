// ----------------------------------------------------------------------------
// sarabande_df.sv  Direction-finding correlator top level
// ----------------------------------------------------------------------------

module sarabande_df #(
  parameter int GROUPS = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         irq,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // scan chains are stitched after placement
  assign scan_out = 32'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_request_n;
  logic cfg_request_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic engine_released;
  logic cfg_reset;
  logic core_reset;

  // Each reset port is sampled only in the other clock, so that side stops
  // reading across the boundary before anything that it reads is cleared.
  // The reset then asserts in its own domain from that register, on a path
  // that static timing checks, instead of straight from the port.
  level_sync u_core_request (
    .clk       (clk_cfg),
    .level_in  (rst_core_n),
    .level_out (core_request_n)
  );

  level_sync u_cfg_request (
    .clk       (clk_core),
    .level_in  (rst_cfg_n),
    .level_out (cfg_request_n)
  );

  domain_reset u_core_reset (
    .clk        (clk_core),
    .request_n  (core_request_n),
    .rst_port_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  domain_reset u_cfg_reset (
    .clk        (clk_cfg),
    .request_n  (cfg_request_n),
    .rst_port_n (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_out_n  (cfg_rst_n)
  );

  // Masks held until the other side has released
  assign core_reset = ~core_request_n | ~engine_released;
  assign cfg_reset  = ~cfg_request_n | ~cfg_rst_n;

  // Mask ahead of reset
  assert property (@(posedge clk_core) disable iff (test_mode) $fell(core_rst_n) |-> $past(core_reset));
  assert property (@(posedge clk_core) disable iff (test_mode) $fell(cfg_rst_n) |-> $past(cfg_reset));

  // ==========================================================================
  // Register file to engine
  // ==========================================================================

  logic         cmd_start;
  logic         cmd_freeze;
  logic         cmd_resume;
  logic         cmd_answer_valid;
  logic [1:0]   cmd_answer;
  logic [2:0]   cfg_ref_element;
  logic [6:0]   cfg_vec_count;
  logic [95:0]  cfg_bin_freq;
  logic [23:0]  cfg_code_i_poly;
  logic [23:0]  cfg_code_i_init;
  logic [23:0]  cfg_code_q_poly;
  logic [23:0]  cfg_code_q_init;
  logic [223:0] cfg_proj;
  logic [223:0] cfg_base;
  logic [5:0]   amb_index;
  logic [27:0]  amb_word;
  logic         surf_req;
  logic [8:0]   surf_addr;
  logic         surf_answer_valid;
  logic [31:0]  surf_data;
  logic         status_busy;
  logic         status_frozen;
  logic         status_full;
  logic         status_aborted;
  logic         status_bank;
  logic         done_event;
  logic [383:0] result_words;
  logic [31:0]  cycle_count;

  // ==========================================================================
  // Register file
  // ==========================================================================

  register_file u_register_file (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .core_reset        (core_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .cmd_start         (cmd_start),
    .cmd_freeze        (cmd_freeze),
    .cmd_resume        (cmd_resume),
    .cmd_answer_valid  (cmd_answer_valid),
    .cmd_answer        (cmd_answer),
    .cfg_ref_element   (cfg_ref_element),
    .cfg_vec_count     (cfg_vec_count),
    .cfg_bin_freq      (cfg_bin_freq),
    .cfg_code_i_poly   (cfg_code_i_poly),
    .cfg_code_i_init   (cfg_code_i_init),
    .cfg_code_q_poly   (cfg_code_q_poly),
    .cfg_code_q_init   (cfg_code_q_init),
    .cfg_proj          (cfg_proj),
    .cfg_base          (cfg_base),
    .amb_index         (amb_index),
    .amb_word          (amb_word),
    .surf_req          (surf_req),
    .surf_addr         (surf_addr),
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
  // Engine
  // ==========================================================================

  engine #(
    .GROUPS (GROUPS)
  ) u_engine (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_reset         (cfg_reset),
    .test_mode         (test_mode),
    .released          (engine_released),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .cmd_start         (cmd_start),
    .cmd_freeze        (cmd_freeze),
    .cmd_resume        (cmd_resume),
    .cmd_answer_valid  (cmd_answer_valid),
    .cmd_answer        (cmd_answer),
    .cfg_ref_element   (cfg_ref_element),
    .cfg_vec_count     (cfg_vec_count),
    .cfg_bin_freq      (cfg_bin_freq),
    .cfg_code_i_poly   (cfg_code_i_poly),
    .cfg_code_i_init   (cfg_code_i_init),
    .cfg_code_q_poly   (cfg_code_q_poly),
    .cfg_code_q_init   (cfg_code_q_init),
    .cfg_proj          (cfg_proj),
    .cfg_base          (cfg_base),
    .amb_index         (amb_index),
    .amb_word          (amb_word),
    .surf_req          (surf_req),
    .surf_addr         (surf_addr),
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

endmodule
