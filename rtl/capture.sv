// ----------------------------------------------------------------------------
// capture.sv  Sample input registers, pairing and circular write
// ----------------------------------------------------------------------------

module capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  input  logic         freeze,
  input  logic         resume,
  output logic         frozen,
  output logic         full,
  output logic [8:0]   start_word,
  output logic         write,
  output logic [8:0]   write_address,
  output logic [383:0] write_data
);

  logic         sample_valid;
  logic [191:0] sample_data;
  logic [191:0] even_data;
  logic         have_even;
  logic [8:0]   write_pointer;
  logic [9:0]   fill_count;
  logic         take;
  logic         freeze_now;
  logic         resume_now;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  // ------------------------------------------------------------------------
  // Pairing and write pointer
  // ------------------------------------------------------------------------

  assign take       = sample_valid && !frozen;
  assign write      = take && have_even;
  assign freeze_now = freeze && !frozen;
  assign resume_now = resume && frozen;

  always_ff @(posedge clk) begin
    if (take && !have_even) begin
      even_data <= sample_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_even     <= 1'b0;
      frozen        <= 1'b0;
      fill_count    <= '0;
      write_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end

      // An even sample that waits at a freeze is dropped when capture resumes.
      if (resume_now) begin
        have_even <= 1'b0;
      end else if (take) begin
        have_even <= !have_even;
      end

      if (freeze_now) begin
        frozen <= 1'b1;
      end else if (resume_now) begin
        frozen <= 1'b0;
      end

      if (resume_now) begin
        fill_count <= '0;
      end else if (write && !fill_count[9]) begin
        fill_count <= fill_count + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot write port
  // ------------------------------------------------------------------------

  // Odd sample above the even one
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write_data[48*e +: 48] = {sample_data[24*e +: 24], even_data[24*e +: 24]};
    end
  end

  assign write_address = write_pointer;
  assign start_word    = write_pointer;
  assign full          = fill_count[9];

endmodule
