// ----------------------------------------------------------------------------
// peak_finder.sv  Best and runner-up surface entries
// ----------------------------------------------------------------------------

module peak_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  output logic        scan_read,
  output logic [8:0]  scan_address,
  input  logic        scan_valid,
  input  logic [31:0] scan_data,
  output logic        block_end,
  output logic        best_update,
  output logic        done,
  output logic [8:0]  best_phase,
  output logic [2:0]  best_bin,
  output logic [28:0] best_magnitude,
  output logic [8:0]  runner_phase,
  output logic [2:0]  runner_bin,
  output logic [28:0] runner_magnitude
);

  logic        issuing;
  logic        step;
  logic        comparing;
  logic [8:0]  entry_phase;
  logic [28:0] magnitude;
  logic        above_best;
  logic        above_runner;

  // ------------------------------------------------------------------------
  // Read addresses
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      scan_address <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing      <= 1'b1;
      scan_address <= '0;
    end else if (issuing) begin
      scan_address <= scan_address + 9'd1;
      if (scan_address == 9'd511) begin
        issuing <= 1'b0;
      end
    end
  end

  assign scan_read = issuing;

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  assign magnitude    = scan_data[31:3];
  assign above_best   = magnitude > best_magnitude;
  assign above_runner = magnitude > runner_magnitude;
  assign step         = comparing && scan_valid;
  assign block_end    = step && entry_phase[3:0] == 4'hf;
  assign best_update  = step && (entry_phase == '0 || above_best);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comparing   <= 1'b0;
      done        <= 1'b0;
      entry_phase <= '0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        comparing <= 1'b0;
      end else if (start) begin
        comparing   <= 1'b1;
        entry_phase <= '0;
      end else if (step) begin
        entry_phase <= entry_phase + 9'd1;
        if (entry_phase == 9'd511) begin
          comparing <= 1'b0;
          done      <= 1'b1;
        end
      end
    end
  end

  // Entry 0 seeds the best and clears the runner-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_phase       <= '0;
      best_bin         <= '0;
      best_magnitude   <= '0;
      runner_phase     <= '0;
      runner_bin       <= '0;
      runner_magnitude <= '0;
    end else if (step) begin
      if (entry_phase == '0) begin
        best_phase       <= '0;
        best_bin         <= scan_data[2:0];
        best_magnitude   <= magnitude;
        runner_phase     <= '0;
        runner_bin       <= '0;
        runner_magnitude <= '0;
      end else if (above_best) begin
        runner_phase     <= best_phase;
        runner_bin       <= best_bin;
        runner_magnitude <= best_magnitude;
        best_phase       <= entry_phase;
        best_bin         <= scan_data[2:0];
        best_magnitude   <= magnitude;
      end else if (above_runner) begin
        runner_phase     <= entry_phase;
        runner_bin       <= scan_data[2:0];
        runner_magnitude <= magnitude;
      end
    end
  end

endmodule
