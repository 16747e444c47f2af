// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of the stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 32;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  TAIL         = 128;
  localparam int  MAX_CYCLES   = 8192;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // Both clocks come from one signal, so their edges are aligned
  sarabande_df u_dut (
    .clk_core      (shift_clock),
    .clk_cfg       (shift_clock),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .irq           (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  logic [15:0]       length [CHAINS];
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                longest;
  int                cycles;
  string             length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 'x;
    end
    $readmemh(length_file, length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, length_file);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the record of %0d cycles", longest, MAX_CYCLES);
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Each cycle one random word goes in, one bit to each chain, half a
    // period before the rising edge, and the outputs are read at the same
    // point, half a period after the previous edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      received[cycle] = scan_out;
      sent[cycle]     = $urandom();
      scan_in         = sent[cycle];
      @(negedge shift_clock);
    end

    // ========================================================================
    // Compare
    // ========================================================================

    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int mismatches;
        int compared;
        int delay_seen;
        mismatches = 0;
        compared   = 0;
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          compared++;
          if (received[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          $display("chain %2d  %4d flops  %4d bits  pass", chain, length[chain], compared);
          continue;
        end

        // Look for the delay that the chain really has, over the last bits
        failed_chains++;
        delay_seen = -1;
        for (int delay = 1; delay <= cycles - TAIL && delay_seen < 0; delay++) begin
          bit same;
          same = 1'b1;
          for (int cycle = cycles - TAIL; cycle < cycles; cycle++) begin
            if (received[cycle][chain] !== sent[cycle - delay][chain]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            delay_seen = delay;
          end
        end
        if (delay_seen > 0) begin
          $display("chain %2d  %4d flops  %4d bits  FAIL  %0d mismatches, output follows scan_in by %0d cycles",
                   chain, length[chain], compared, mismatches, delay_seen);
        end else begin
          $display("chain %2d  %4d flops  %4d bits  FAIL  %0d mismatches, output follows no delay (last value %b)",
                   chain, length[chain], compared, mismatches, received[cycles - 1][chain]);
        end
      end

      if (failed_chains == 0) begin
        $display("PASS  scan shift: %0d chains, %0d cycles", CHAINS, cycles);
      end else begin
        $fatal(1, "scan shift: %0d of %0d chains fail", failed_chains, CHAINS);
      end
    end
    $finish;
  end

endmodule
