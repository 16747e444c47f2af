// ----------------------------------------------------------------------------
// reset_x_tb.sv  Unknown outputs around a minimum-length reset
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module reset_x_tb;

  localparam real CORE_PERIOD   = 7.843;
  localparam real CFG_PERIOD    = 2.0 * CORE_PERIOD;
  localparam int  IDLE_AFTER    = 256;
  localparam int  RESET_LATENCY = 4;

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n  = 1'b1;

  // One process drives both clocks, so that their rising edges fall in the
  // same time step ahead of every register
  always begin
    #(CORE_PERIOD / 2.0);
    clk_core = 1'b1;
    clk_cfg  = ~clk_cfg;
    #(CORE_PERIOD / 2.0);
    clk_core = 1'b0;
  end

  wire [31:0] scan_out;
  wire [63:0] res_data;
  wire        res_valid;
  wire        irq;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;

  sarabande_df u_dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_data      (192'd0),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .irq           (irq),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0)
  );

  // ==========================================================================
  // Outputs under check
  // ==========================================================================

  localparam int OUTPUTS = 11;

  string output_name [OUTPUTS] = '{
    "res_valid", "irq", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "scan_out",
    "res_data", "s_axi_bresp", "s_axi_rdata/rresp"
  };

  // A data output counts as unknown only while its valid is high
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0]  = $isunknown(res_valid);
    unknown[1]  = $isunknown(irq);
    unknown[2]  = $isunknown(s_axi_awready);
    unknown[3]  = $isunknown(s_axi_wready);
    unknown[4]  = $isunknown(s_axi_bvalid);
    unknown[5]  = $isunknown(s_axi_arready);
    unknown[6]  = $isunknown(s_axi_rvalid);
    unknown[7]  = $isunknown(scan_out);
    unknown[8]  = res_valid !== 1'b0 && $isunknown(res_data);
    unknown[9]  = s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp);
    unknown[10] = s_axi_rvalid !== 1'b0 && $isunknown({s_axi_rdata, s_axi_rresp});
    return unknown;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < 18) begin
      result = {result, " "};
    end
    return result;
  endfunction

  int  unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  int  samples;
  bit  checking;

  // Outputs are read in the middle of each clk_core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  initial begin
    int failed;
    logic [OUTPUTS-1:0] unknown_at_start;
    realtime asserted_at;

    // The resets are asserted ahead of the first clock edge. A register
    // clocked while its reset input is still unknown takes the else branch
    // in simulation and can settle to a known value, which would hide a
    // missing reset.
    #(CORE_PERIOD / 4.0);
    unknown_at_start = unknown_outputs();
    if (unknown_at_start[7:0] == '0) begin
      $fatal(1, "every control output is known before reset, so the start was not unknown");
    end

    // Both resets for exactly four clk_cfg cycles, the minimum length,
    // released a quarter of a clk_core cycle away from any clock edge. Each
    // reset reaches its domain through a synchroniser in the other clock,
    // up to four clk_cfg edges after the port falls, so the outputs are
    // judged from the fourth edge on.
    rst_core_n  = 1'b0;
    rst_cfg_n   = 1'b0;
    asserted_at = $realtime;
    $display("%10.3f ns  resets asserted", $realtime);
    repeat (RESET_LATENCY) @(posedge clk_cfg);
    checking = 1'b1;
    #(4.0 * CFG_PERIOD - ($realtime - asserted_at));
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    $display("%10.3f ns  resets released", $realtime);

    repeat (IDLE_AFTER) @(posedge clk_cfg);
    #(CORE_PERIOD / 4.0);
    checking = 1'b0;

    // ========================================================================
    // Summary
    // ========================================================================

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%s  known in %0d samples", padded(output_name[index]), samples);
      end else begin
        failed++;
        $display("%s  FAIL  unknown in %0d of %0d samples, first at %0.3f ns",
                 padded(output_name[index]), unknown_count[index], samples, first_unknown[index]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "reset: %0d outputs unknown after reset", failed);
    end
    $display("PASS  reset: %0d outputs known in %0d clk_core cycles from reset", OUTPUTS, samples);
    $finish;
  end

endmodule
