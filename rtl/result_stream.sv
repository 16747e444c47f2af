// ----------------------------------------------------------------------------
// result_stream.sv  Result words and stream output registers
// ----------------------------------------------------------------------------

module result_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [8:0]   best_phase,
  input  logic [2:0]   best_bin,
  input  logic [28:0]  best_magnitude,
  input  logic [8:0]   runner_phase,
  input  logic [2:0]   runner_bin,
  input  logic [28:0]  runner_magnitude,
  input  logic [127:0] phases,
  input  logic [15:0]  d0,
  input  logic [15:0]  d1,
  input  logic [15:0]  azimuth,
  input  logic [5:0]   best_vec,
  input  logic [55:0]  residual,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         finished,
  output logic [383:0] result_words
);

  logic [63:0] words [6];
  logic [63:0] next_word;
  logic [6:0]  search_number;
  logic        sending;
  logic [2:0]  word_index;
  logic        last_loaded;
  logic        load;

  // ------------------------------------------------------------------------
  // Word layout
  // ------------------------------------------------------------------------

  // Bit 63 marks word 0 alone, so that a receiver can find the start of a
  // message after an engine reset has cut one short.
  assign words[0] = {1'b1, search_number, d1, d0, runner_bin, runner_phase, best_bin, best_phase};
  assign words[1] = {3'd0, runner_magnitude, 3'd0, best_magnitude};
  assign words[2] = {16'd0, phases[47:0]};
  assign words[3] = {16'd0, phases[95:48]};
  assign words[4] = {10'd0, best_vec, azimuth, phases[127:96]};
  assign words[5] = {8'd0, residual};

  always_comb begin
    case (word_index)
      3'd0:    next_word = words[0];
      3'd1:    next_word = words[1];
      3'd2:    next_word = words[2];
      3'd3:    next_word = words[3];
      3'd4:    next_word = words[4];
      default: next_word = words[5];
    endcase
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  // res_ready is the load enable itself, so a word moves on the same edge
  // that sees it taken.
  assign load = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      word_index  <= '0;
      last_loaded <= 1'b0;
      res_valid   <= 1'b0;
      res_data    <= '0;
    end else begin
      if (start) begin
        sending    <= 1'b1;
        word_index <= '0;
      end else if (load) begin
        if (sending) begin
          res_valid   <= 1'b1;
          res_data    <= next_word;
          last_loaded <= word_index == 3'd5;
          word_index  <= word_index + 3'd1;
          if (word_index == 3'd5) begin
            sending <= 1'b0;
          end
        end else begin
          res_valid   <= 1'b0;
          last_loaded <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Completed search
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished      <= 1'b0;
      search_number <= '0;
      result_words  <= '0;
    end else begin
      finished <= res_valid && res_ready && last_loaded;
      if (finished) begin
        search_number <= search_number + 7'd1;
        for (int n = 0; n < 6; n++) begin
          result_words[64*n +: 64] <= words[n];
        end
      end
    end
  end

endmodule
