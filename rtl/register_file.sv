// ----------------------------------------------------------------------------
// register_file.sv  AXI4-Lite registers, status and interrupt
// ----------------------------------------------------------------------------

module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  s_axi_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  // engine commands
  output logic         cmd_start,
  output logic         cmd_freeze,
  output logic         cmd_resume,
  input  logic         cmd_answer_valid,
  input  logic [1:0]   cmd_answer,

  // configuration
  output logic [2:0]   cfg_ref_element,
  output logic [6:0]   cfg_vec_count,
  output logic [95:0]  cfg_bin_freq,
  output logic [23:0]  cfg_code_i_poly,
  output logic [23:0]  cfg_code_i_init,
  output logic [23:0]  cfg_code_q_poly,
  output logic [23:0]  cfg_code_q_init,
  output logic [223:0] cfg_proj,
  output logic [223:0] cfg_base,
  input  logic [5:0]   amb_index,
  output logic [27:0]  amb_word,

  // surface read
  output logic         surf_req,
  output logic [8:0]   surf_addr,
  input  logic         surf_answer_valid,
  input  logic [31:0]  surf_data,

  // engine status and results
  input  logic         status_busy,
  input  logic         status_frozen,
  input  logic         status_full,
  input  logic         status_aborted,
  input  logic         status_bank,
  input  logic         done_event,
  input  logic [383:0] result_words,
  input  logic [31:0]  cycle_count
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [9:0] ADDR_CONTROL     = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h002;
  localparam logic [9:0] ADDR_VEC_COUNT   = 10'h004;
  localparam logic [9:0] ADDR_CYCLES      = 10'h005;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] ANSWER_TAKEN = 2'd0;
  localparam logic [1:0] ANSWER_BUSY  = 2'd1;
  localparam logic [1:0] ANSWER_READY = 2'd2;

  // ==========================================================================
  // Address classes
  // ==========================================================================

  function automatic logic is_listed(input logic [9:0] address);
    logic listed;
    listed = 1'b0;
    if (address[9]) begin
      listed = 1'b1;
    end else if (address[8]) begin
      listed = (address[7:6] == 2'b00);
    end else if (address[7:6] == 2'b00) begin
      unique case (address[5:4])
        2'b00:   listed = (address[3:0] <= 4'd5) || (address[3:0] >= 4'd8);
        2'b11:   listed = (address[3:0] <= 4'd11);
        default: listed = (address[3:0] <= 4'd13);
      endcase
    end
    return listed;
  endfunction

  function automatic logic is_read_only(input logic [9:0] address);
    return address[9] || (address == ADDR_CYCLES) || (address[9:4] == 6'b000011);
  endfunction

  function automatic logic is_configuration(input logic [9:0] address);
    return address[8] || (address[9:6] == 4'b0000 && address[5:0] >= 6'd3 && address[5:4] != 2'b11);
  endfunction

  // ==========================================================================
  // Engine view
  // ==========================================================================

  // The engine's levels mean nothing while it is in reset, so they are masked.
  logic engine_busy;
  logic engine_done;

  assign engine_busy = status_busy & ~core_reset;
  assign engine_done = done_event & ~core_reset;

  // ==========================================================================
  // Channel capture
  // ==========================================================================

  logic       write_address_held;
  logic       write_data_held;
  logic       read_address_held;
  logic [9:0] write_address;
  logic [27:0] write_data;
  logic       write_strobe_full;
  logic [9:0] read_address;
  logic       write_first;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake  = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign b_handshake  = s_axi_bvalid & s_axi_bready;
  assign r_handshake  = s_axi_rvalid & s_axi_rready;

  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;

  assign write_address_held_next = write_address_held ? ~b_handshake : aw_handshake;
  assign write_data_held_next    = write_data_held ? ~b_handshake : w_handshake;
  assign read_address_held_next  = read_address_held ? ~r_handshake : ar_handshake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_arready      <= 1'b0;
      write_first        <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
      s_axi_awready      <= ~write_address_held_next;
      s_axi_wready       <= ~write_data_held_next;
      s_axi_arready      <= ~read_address_held_next;
      if (ar_handshake) begin
        write_first <= aw_handshake | write_address_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data        <= s_axi_wdata[27:0];
      write_strobe_full <= &s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // Write decision
  // ==========================================================================

  logic write_waiting_command;
  logic write_go;
  logic write_error;
  logic write_command;
  logic write_perform;
  logic command_one_hot;

  assign command_one_hot = (write_data[2:0] == 3'b001) || (write_data[2:0] == 3'b010) || (write_data[2:0] == 3'b100);

  assign write_go = write_address_held & write_data_held & ~s_axi_bvalid & ~write_waiting_command;

  always_comb begin
    write_error = ~write_strobe_full | ~is_listed(write_address) | is_read_only(write_address);
    if (is_configuration(write_address) && engine_busy) begin
      write_error = 1'b1;
    end
    if (write_address == ADDR_VEC_COUNT && (write_data[6:0] == 7'd0 || write_data[6:0] > 7'd64)) begin
      write_error = 1'b1;
    end
    if (write_address == ADDR_CONTROL && (core_reset || !command_one_hot)) begin
      write_error = 1'b1;
    end
  end

  assign write_command = write_go & ~write_error & (write_address == ADDR_CONTROL);
  assign write_perform = write_go & ~write_error & (write_address != ADDR_CONTROL);

  // ==========================================================================
  // Write response and commands
  // ==========================================================================

  logic answer_seen;

  assign answer_seen = write_waiting_command & (cmd_answer_valid | core_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid          <= 1'b0;
      s_axi_bresp           <= RESP_OKAY;
      write_waiting_command <= 1'b0;
      cmd_start             <= 1'b0;
      cmd_freeze            <= 1'b0;
      cmd_resume            <= 1'b0;
    end else begin
      cmd_start  <= write_command & write_data[0];
      cmd_freeze <= write_command & write_data[1];
      cmd_resume <= write_command & write_data[2];

      if (write_command) begin
        write_waiting_command <= 1'b1;
      end else if (answer_seen) begin
        write_waiting_command <= 1'b0;
      end

      if (write_go && !write_command) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (answer_seen) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= (core_reset || cmd_answer != ANSWER_TAKEN) ? RESP_SLVERR : RESP_OKAY;
      end else if (b_handshake) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [2:0]  irq_enable;
  logic [23:0] bin_freq [4];
  logic [15:0] proj [14];
  logic [15:0] base [14];
  logic [27:0] ambiguity [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable      <= 3'd0;
      cfg_ref_element <= 3'd0;
      cfg_vec_count   <= 7'd1;
      cfg_code_i_poly <= 24'd0;
      cfg_code_i_init <= 24'd0;
      cfg_code_q_poly <= 24'd0;
      cfg_code_q_init <= 24'd0;
      for (int n = 0; n < 4; n++) begin
        bin_freq[n] <= 24'd0;
      end
      for (int n = 0; n < 14; n++) begin
        proj[n] <= 16'd0;
        base[n] <= 16'd0;
      end
      for (int v = 0; v < 64; v++) begin
        ambiguity[v] <= 28'd0;
      end
    end else if (write_perform) begin
      if (write_address[8]) begin
        ambiguity[write_address[5:0]] <= write_data;
      end else begin
        unique casez (write_address[5:0])
          6'b000010: irq_enable      <= write_data[2:0];
          6'b000011: cfg_ref_element <= write_data[2:0];
          6'b000100: cfg_vec_count   <= write_data[6:0];
          6'b0010??: bin_freq[write_address[1:0]] <= write_data[23:0];
          6'b001100: cfg_code_i_poly <= write_data[23:0];
          6'b001101: cfg_code_i_init <= write_data[23:0];
          6'b001110: cfg_code_q_poly <= write_data[23:0];
          6'b001111: cfg_code_q_init <= write_data[23:0];
          6'b01????: proj[write_address[3:0]]    <= write_data[15:0];
          6'b10????: base[write_address[3:0]]    <= write_data[15:0];
          default:   ;
        endcase
      end
    end
  end

  // Multi-word fields are held as word arrays and packed here, because a
  // part-select write with a variable base reads wrongly in netlist
  // simulation.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      cfg_bin_freq[24*n +: 24] = bin_freq[n];
    end
    for (int n = 0; n < 14; n++) begin
      cfg_proj[16*n +: 16] = proj[n];
      cfg_base[16*n +: 16] = base[n];
    end
  end

  assign amb_word = ambiguity[amb_index];

  // ==========================================================================
  // Sticky status and interrupt
  // ==========================================================================

  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;
  logic [2:0] sticky_next;
  logic [2:0] irq_enable_next;

  assign sticky_set[0] = engine_done;
  assign sticky_set[1] = write_waiting_command & cmd_answer_valid & ~core_reset & (cmd_answer == ANSWER_BUSY);
  assign sticky_set[2] = write_waiting_command & cmd_answer_valid & ~core_reset & (cmd_answer == ANSWER_READY);

  assign sticky_clear = (write_perform && write_address == ADDR_STATUS) ? write_data[10:8] : 3'd0;

  // A set in the same cycle as its clear wins.
  assign sticky_next = core_reset ? 3'd0 : ((sticky & ~sticky_clear) | sticky_set);

  assign irq_enable_next = (write_perform && write_address == ADDR_IRQ_ENABLE) ? write_data[2:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 3'd0;
      irq    <= 1'b0;
    end else begin
      sticky <= sticky_next;
      irq    <= |(sticky_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  logic read_waiting_surface;
  logic read_go;
  logic read_error;
  logic read_surface;
  logic [31:0] read_value;
  logic [3:0]  status_levels;

  assign read_go = read_address_held & ~s_axi_rvalid & ~read_waiting_surface
                 & ~(write_first & write_address_held & ~s_axi_bvalid);

  assign read_error   = ~is_listed(read_address) | (core_reset & is_read_only(read_address));
  assign read_surface = read_go & ~read_error & read_address[9];

  assign status_levels = core_reset ? 4'd0 : {status_bank, status_aborted, status_full, status_frozen};

  always_comb begin
    read_value = 32'd0;
    if (read_address[8]) begin
      read_value[27:0] = ambiguity[read_address[5:0]];
    end else begin
      unique casez (read_address[5:0])
        6'b000001: read_value[10:0] = {sticky, 2'b00, status_levels[3], core_reset, status_levels[2:0], engine_busy};
        6'b000010: read_value[2:0]  = irq_enable;
        6'b000011: read_value[2:0]  = cfg_ref_element;
        6'b000100: read_value[6:0]  = cfg_vec_count;
        6'b000101: read_value       = cycle_count;
        6'b0010??: read_value[23:0] = cfg_bin_freq[24 * read_address[1:0] +: 24];
        6'b001100: read_value[23:0] = cfg_code_i_poly;
        6'b001101: read_value[23:0] = cfg_code_i_init;
        6'b001110: read_value[23:0] = cfg_code_q_poly;
        6'b001111: read_value[23:0] = cfg_code_q_init;
        6'b01????: read_value[15:0] = cfg_proj[16 * read_address[3:0] +: 16];
        6'b10????: read_value[15:0] = cfg_base[16 * read_address[3:0] +: 16];
        6'b11????: read_value       = result_words[32 * read_address[3:0] +: 32];
        default:   ;
      endcase
    end
  end

  // ==========================================================================
  // Read response and surface requests
  // ==========================================================================

  logic surface_seen;

  assign surface_seen = read_waiting_surface & (surf_answer_valid | core_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid         <= 1'b0;
      s_axi_rresp          <= RESP_OKAY;
      s_axi_rdata          <= 32'd0;
      read_waiting_surface <= 1'b0;
      surf_req             <= 1'b0;
      surf_addr            <= 9'd0;
    end else begin
      surf_req <= read_surface;
      if (read_surface) begin
        surf_addr            <= read_address[8:0];
        read_waiting_surface <= 1'b1;
      end else if (surface_seen) begin
        read_waiting_surface <= 1'b0;
      end

      if (read_go && !read_surface) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata  <= read_error ? 32'd0 : read_value;
      end else if (surface_seen) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= core_reset ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata  <= core_reset ? 32'd0 : surf_data;
      end else if (r_handshake) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
