// ----------------------------------------------------------------------------
// snapshot_read.sv  Snapshot SRAMs, read addressing and element select
// ----------------------------------------------------------------------------

module snapshot_read #(
  parameter int GROUPS  = 4,
  parameter int MIN_GAP = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  stall_early,
  input  logic                  write,
  input  logic [8:0]            write_address,
  input  logic [383:0]          write_data,
  input  logic                  pass_start,
  input  logic                  abort,
  input  logic [8:0]            start_word,
  input  logic [3:0]            column_upper,
  input  logic [2*GROUPS-1:0]   group_column,
  output logic                  mark_valid,
  output logic                  mark_first,
  output logic                  sample_valid,
  output logic [24*GROUPS-1:0]  group_sample
);

  logic        stall;
  logic        advance;
  logic        pending;
  logic        issuing;
  logic [9:0]  issue_count;
  logic [5:0]  gap_count;
  logic        launch;
  logic [8:0]  next_word;
  logic        next_half;

  logic        valid_0;
  logic        first_0;
  logic        half_0;
  logic [8:0]  address_0;
  logic        valid_1;
  logic        half_1;
  logic        valid_2;
  logic        half_2;
  logic        valid_3;

  logic        ram_read;
  logic [8:0]  ram_address;
  logic [63:0] ram_data [8];
  logic [23:0] column_data [4];

  // ------------------------------------------------------------------------
  // Stall copy of the read pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_early;
    end
  end

  assign advance = !stall;

  // ------------------------------------------------------------------------
  // Issue counter and read address register (stage 0)
  // ------------------------------------------------------------------------

  // The gap is counted in cycles that the stall leaves running, since the
  // groups see only those.
  assign launch = pending && !issuing && gap_count == '0;

  // The word counter runs ahead of the address register, which then feeds
  // only the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      issuing     <= 1'b0;
      issue_count <= '0;
      gap_count   <= '0;
      next_word   <= '0;
      next_half   <= 1'b0;
      valid_0     <= 1'b0;
      first_0     <= 1'b0;
      half_0      <= 1'b0;
      address_0   <= '0;
    end else if (abort) begin
      pending     <= 1'b0;
      issuing     <= 1'b0;
      issue_count <= '0;
      valid_0     <= 1'b0;
    end else begin
      if (pass_start) begin
        pending   <= 1'b1;
        next_word <= start_word;
        next_half <= 1'b0;
      end else if (advance && (launch || issuing)) begin
        pending   <= 1'b0;
        next_word <= next_word + {8'd0, next_half};
        next_half <= !next_half;
      end

      if (advance) begin
        if (launch || issuing) begin
          issuing     <= issue_count != 10'd1023;
          issue_count <= issue_count + 10'd1;
          valid_0     <= 1'b1;
          first_0     <= launch;
          half_0      <= next_half;
          address_0   <= next_word;
          if (issue_count == 10'd1023) begin
            gap_count <= 6'(MIN_GAP);
          end
        end else begin
          valid_0 <= 1'b0;
          if (gap_count != '0) begin
            gap_count <= gap_count - 6'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Issue markers and stage valid bits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      half_1     <= 1'b0;
      valid_2    <= 1'b0;
      half_2     <= 1'b0;
      valid_3    <= 1'b0;
      mark_valid <= 1'b0;
      mark_first <= 1'b0;
    end else if (advance) begin
      valid_1    <= valid_0;
      half_1     <= half_0;
      valid_2    <= valid_1;
      half_2     <= half_1;
      valid_3    <= valid_2;
      mark_valid <= valid_0;
      mark_first <= valid_0 && first_0;
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot SRAMs (stage 1)
  // ------------------------------------------------------------------------

  // A stalled cycle drops the read enable, so the macro output holds.
  assign ram_read    = valid_0 && advance;
  assign ram_address = write ? write_address : address_0;

  for (genvar e = 0; e < 8; e++) begin : g_element
    logic        read_clk;
    logic [47:0] read_data;

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (write || ram_read),
      .write      (write),
      .read       (ram_read),
      .address    (ram_address),
      .write_data ({16'd0, write_data[48*e +: 48]}),
      .read_data  (ram_data[e])
    );

    // Read-data register beside the macro (stage 2)
    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (valid_1 && advance),
      .test_mode (test_mode),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= ram_data[e][47:0];
    end
  end

  // ------------------------------------------------------------------------
  // Word half and column select (stage 3)
  // ------------------------------------------------------------------------

  // Column c holds elements c and c + 4
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        column_clk;
    logic [47:0] word;
    logic [23:0] column_register;

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (valid_2 && advance),
      .test_mode (test_mode),
      .gated_clk (column_clk)
    );

    assign word = column_upper[c] ? g_element[c + 4].read_data : g_element[c].read_data;

    always_ff @(posedge column_clk) begin
      column_register <= half_2 ? word[47:24] : word[23:0];
    end

    assign column_data[c] = column_register;
  end

  // ------------------------------------------------------------------------
  // Group inputs (registered inside each group, stage 4)
  // ------------------------------------------------------------------------

  assign sample_valid = valid_3;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sample[24*g +: 24] = column_data[group_column[2*g +: 2]];
    end
  end

endmodule
