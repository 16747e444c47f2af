// ----------------------------------------------------------------------------
// sarabande_df_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sarabande_df_tb;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================

  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h008;
  localparam logic [11:0] ADDR_REF_ELEMENT = 12'h00C;
  localparam logic [11:0] ADDR_VEC_COUNT   = 12'h010;
  localparam logic [11:0] ADDR_CYCLES      = 12'h014;
  localparam logic [11:0] ADDR_BIN_FREQ    = 12'h020;
  localparam logic [11:0] ADDR_CODE_I_POLY = 12'h030;
  localparam logic [11:0] ADDR_CODE_Q_INIT = 12'h03C;
  localparam logic [11:0] ADDR_PROJ        = 12'h040;
  localparam logic [11:0] ADDR_BASE        = 12'h080;
  localparam logic [11:0] ADDR_RESULT      = 12'h0C0;
  localparam logic [11:0] ADDR_AMBIG       = 12'h400;
  localparam logic [11:0] ADDR_SURFACE     = 12'h800;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_FREEZE = 32'h2;
  localparam logic [31:0] CMD_RESUME = 32'h4;

  localparam logic [31:0] ST_BUSY       = 32'h001;
  localparam logic [31:0] ST_FROZEN     = 32'h002;
  localparam logic [31:0] ST_FULL       = 32'h004;
  localparam logic [31:0] ST_ABORTED    = 32'h008;
  localparam logic [31:0] ST_CORE_RESET = 32'h010;
  localparam logic [31:0] ST_BANK       = 32'h020;
  localparam logic [31:0] ST_DONE       = 32'h100;
  localparam logic [31:0] ST_REFUSED    = 32'h200;
  localparam logic [31:0] ST_NOT_READY  = 32'h400;
  localparam logic [31:0] ST_ALL        = 32'h73F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CYCLE_LIMIT    = 40000;
  localparam int SEARCH_TIMEOUT = 60000;
  localparam int ANSWER_LIMIT   = 4;
  localparam int COMMAND_LIMIT  = 24;
  localparam int ERROR_LIMIT    = 25;

  // Reset length in clk_core cycles (four clk_cfg cycles), and the latencies
  // in clk_cfg edges counted from the port's edge
  localparam int RESET_CYCLES       = 8;
  localparam int CORE_RESET_SEEN    = 3;
  localparam int CORE_RESET_CLEARED = 4;
  localparam int CORE_RESET_SERVED  = 8;
  localparam int CFG_MASK_IN        = 2;
  localparam int CFG_RESET_IN       = 3;
  localparam int CFG_RESET_OUT      = 5;

  // clk_cfg edges from a CONTROL handshake to the command pulse, which leaves
  // the register file from a register of its own clock
  localparam int COMMAND_STAGE      = 1;

  typedef enum int {
    KIND_NONE,
    KIND_CONTROL,
    KIND_STATUS,
    KIND_IRQ_ENABLE,
    KIND_CONFIG,
    KIND_CYCLES,
    KIND_RESULT,
    KIND_SURFACE
  } register_kind_t;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_MANUAL
  } sink_mode_t;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk_core;
  logic          clk_cfg;
  logic          rst_core_n    = 1'b1;
  logic          rst_cfg_n     = 1'b1;
  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [31:0]   scan_in       = '0;
  wire  [31:0]   scan_out;
  logic          smp_valid     = 1'b0;
  logic [191:0]  smp_data      = '0;
  wire  [63:0]   res_data;
  wire           res_valid;
  logic          res_ready     = 1'b0;
  wire           irq;
  logic [11:0]   s_axi_awaddr  = '0;
  logic          s_axi_awvalid = 1'b0;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata   = '0;
  logic [3:0]    s_axi_wstrb   = '0;
  logic          s_axi_wvalid  = 1'b0;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready  = 1'b1;
  logic [11:0]   s_axi_araddr  = '0;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready  = 1'b1;

  sarabande_df dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .irq           (irq),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name       = "workload";
  int          seed            = 1;
  int          errors          = 0;
  longint      watchdog_end    = 64'd2_000_000;
  logic [63:0] random_state    = 64'h9E37_79B9_7F4A_7C15;
  bit          monitors_on     = 1'b0;
  int          core_resets     = 0;
  int          cfg_resets      = 0;
  longint      last_word_cycle = 0;

  // Stimulus is driven and outputs are sampled at falling clk_core edges, away
  // from every rising edge of either clock. A falling edge with clk_cfg low is
  // a configuration step, the last one before a rising clk_cfg edge.
  real         period_ns       = 7.843;
  realtime     high_time;
  realtime     low_time;
  realtime     negedge_time    = 0.0;
  longint      core_cycle      = 0;
  longint      cfg_edges       = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time  = real'(period_ps - period_ps / 2) / 1000.0;
    clk_core  = 1'b0;
    clk_cfg   = 1'b0;
    forever begin
      #(low_time);
      clk_core   = 1'b1;
      clk_cfg    = ~clk_cfg;
      core_cycle = core_cycle + 1;
      if (clk_cfg) begin
        cfg_edges = cfg_edges + 1;
      end
      #(high_time);
      negedge_time = $realtime;
      clk_core     = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting, random numbers and watchdog
  // ==========================================================================

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [191:0] random192();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_end) begin
      fail($sformatf("watchdog: run %s still going after %0d clk_core cycles", test_name, core_cycle));
      finish_run();
    end
  end

  // ==========================================================================
  // Clock steps
  // ==========================================================================

  task automatic core_step();
    @(negedge clk_core);
  endtask

  task automatic core_steps(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic cfg_step();
    @(negedge clk_core);
    while (clk_cfg !== 1'b0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic cfg_steps(input int count);
    repeat (count) cfg_step();
  endtask

  function automatic bit at_step_point();
    return (clk_core === 1'b0) && (clk_cfg === 1'b0) && ($realtime == negedge_time);
  endfunction

  // ==========================================================================
  // Register map helpers
  // ==========================================================================

  function automatic register_kind_t register_kind(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_CONTROL) return KIND_CONTROL;
    if (word == ADDR_STATUS) return KIND_STATUS;
    if (word == ADDR_IRQ_ENABLE) return KIND_IRQ_ENABLE;
    if (word == ADDR_REF_ELEMENT || word == ADDR_VEC_COUNT) return KIND_CONFIG;
    if (word == ADDR_CYCLES) return KIND_CYCLES;
    if (word >= 12'h020 && word <= 12'h03C) return KIND_CONFIG;
    if (word >= 12'h040 && word <= 12'h074) return KIND_CONFIG;
    if (word >= 12'h080 && word <= 12'h0B4) return KIND_CONFIG;
    if (word >= 12'h0C0 && word <= 12'h0EC) return KIND_RESULT;
    if (word >= 12'h400 && word <= 12'h4FC) return KIND_CONFIG;
    if (word >= 12'h800) return KIND_SURFACE;
    return KIND_NONE;
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_IRQ_ENABLE || word == ADDR_REF_ELEMENT) return 32'h0000_0007;
    if (word == ADDR_VEC_COUNT) return 32'h0000_007F;
    if (word >= 12'h020 && word <= 12'h03C) return 32'h00FF_FFFF;
    if (word >= 12'h040 && word <= 12'h0B4) return 32'h0000_FFFF;
    if (word >= 12'h400 && word <= 12'h4FC) return 32'h0FFF_FFFF;
    return 32'h0;
  endfunction

  // Register file model: the values that configuration reads must return
  logic [31:0] shadow [0:1023];
  logic [11:0] config_addresses [$];

  task automatic reset_shadow();
    foreach (shadow[i]) begin
      shadow[i] = 32'h0;
    end
    shadow[ADDR_VEC_COUNT[11:2]] = 32'd1;
  endtask

  initial begin
    for (int a = 0; a < 4096; a = a + 4) begin
      if (register_kind(12'(a)) == KIND_CONFIG) begin
        config_addresses.push_back(12'(a));
      end
    end
    reset_shadow();
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axi_random_ready = 1'b0;
  bit axi_random_order = 1'b0;

  task automatic write_transaction(input  logic [11:0] address,
                                   input  logic [31:0] data,
                                   input  logic [3:0]  strobe,
                                   output logic [1:0]  response,
                                   output bit          lost,
                                   output longint      accept_cycle);
    int     address_delay;
    int     data_delay;
    int     steps;
    int     resets;
    bit     address_done;
    bit     data_done;
    bit     address_now;
    bit     data_now;
    bit     seen;
    longint answer_cycle;
    response      = 2'bxx;
    lost          = 1'b0;
    accept_cycle  = 0;
    address_delay = 0;
    data_delay    = 0;
    if (axi_random_order) begin
      address_delay = random_range(0, 2);
      data_delay    = random_range(0, 2);
    end
    if (!at_step_point()) begin
      cfg_step();
    end
    resets = cfg_resets;

    // address and data channels
    address_done = 1'b0;
    data_done    = 1'b0;
    steps        = 0;
    while (!(address_done && data_done)) begin
      if (cfg_resets != resets || rst_cfg_n !== 1'b1) begin
        lost = 1'b1;
        return;
      end
      if (!address_done && steps >= address_delay) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && steps >= data_delay) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
      end
      address_now = s_axi_awvalid && (s_axi_awready === 1'b1);
      data_now    = s_axi_wvalid && (s_axi_wready === 1'b1);
      cfg_step();
      if (cfg_resets != resets) begin
        lost = 1'b1;
        return;
      end
      if (address_now) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 12'(random32());
      end
      if (data_now) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = random32();
        s_axi_wstrb  = 4'(random32());
      end
      if (address_now || data_now) begin
        accept_cycle = core_cycle - 1;
      end
      steps = steps + 1;
      if (steps > 64) begin
        fail($sformatf("write of 0x%03h not accepted in 64 clk_cfg cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        lost          = 1'b1;
        return;
      end
    end

    // response channel
    seen  = 1'b0;
    steps = 0;
    forever begin
      if (cfg_resets != resets) begin
        lost = 1'b1;
        return;
      end
      s_axi_bready = axi_random_ready ? random32() >= 32'h8000_0000 : 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        if (!seen) begin
          seen         = 1'b1;
          answer_cycle = core_cycle - 1;
          if (register_kind(address) != KIND_CONTROL && answer_cycle - accept_cycle > 2 * ANSWER_LIMIT) begin
            fail($sformatf("write of 0x%03h answered %0d clk_cfg cycles after its handshake",
                           address, (answer_cycle - accept_cycle) / 2));
          end
        end
        if (s_axi_bready) begin
          response = s_axi_bresp;
          break;
        end
      end
      cfg_step();
      steps = steps + 1;
      if (!seen && steps > COMMAND_LIMIT) begin
        fail($sformatf("no write response for 0x%03h", address));
        lost = 1'b1;
        return;
      end
    end
  endtask

  task automatic read_transaction(input  logic [11:0] address,
                                  output logic [31:0] data,
                                  output logic [1:0]  response,
                                  output bit          lost,
                                  output longint      accept_cycle);
    int     address_delay;
    int     steps;
    int     resets;
    bit     address_now;
    bit     seen;
    longint answer_cycle;
    data          = 'x;
    response      = 2'bxx;
    lost          = 1'b0;
    accept_cycle  = 0;
    address_delay = axi_random_order ? random_range(0, 1) : 0;
    if (!at_step_point()) begin
      cfg_step();
    end
    resets = cfg_resets;
    if (address_delay > 0) begin
      cfg_step();
    end

    // address channel
    steps = 0;
    forever begin
      if (cfg_resets != resets || rst_cfg_n !== 1'b1) begin
        lost = 1'b1;
        return;
      end
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      address_now   = s_axi_arready === 1'b1;
      cfg_step();
      if (cfg_resets != resets) begin
        lost = 1'b1;
        return;
      end
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 12'(random32());
        accept_cycle  = core_cycle - 1;
        break;
      end
      steps = steps + 1;
      if (steps > 64) begin
        fail($sformatf("read of 0x%03h not accepted in 64 clk_cfg cycles", address));
        s_axi_arvalid = 1'b0;
        lost          = 1'b1;
        return;
      end
    end

    // data channel
    seen  = 1'b0;
    steps = 0;
    forever begin
      if (cfg_resets != resets) begin
        lost = 1'b1;
        return;
      end
      s_axi_rready = axi_random_ready ? random32() >= 32'h8000_0000 : 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        if (!seen) begin
          seen         = 1'b1;
          answer_cycle = core_cycle - 1;
          if (answer_cycle - accept_cycle > 2 * ANSWER_LIMIT) begin
            fail($sformatf("read of 0x%03h answered %0d clk_cfg cycles after its handshake",
                           address, (answer_cycle - accept_cycle) / 2));
          end
        end
        if (s_axi_rready) begin
          data     = s_axi_rdata;
          response = s_axi_rresp;
          break;
        end
      end
      cfg_step();
      steps = steps + 1;
      if (!seen && steps > COMMAND_LIMIT) begin
        fail($sformatf("no read response for 0x%03h", address));
        lost = 1'b1;
        return;
      end
    end
  endtask

  // Each channel is served by one process, so its transaction code is
  // elaborated once however many calls the runs make. A call starts on the
  // configuration step at which it is made, or else on the next one, and
  // every transaction takes at least one step, so its done event comes
  // after the caller waits for it.
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  bit          write_checked;
  logic [1:0]  write_expected;
  logic [1:0]  write_response;
  bit          write_lost;
  longint      write_accept;
  int          write_requests    = 0;
  int          write_completions = 0;
  event        write_done;
  logic [11:0] read_address;
  bit          read_checked;
  logic [1:0]  read_expected;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  bit          read_lost;
  longint      read_accept;
  int          read_requests     = 0;
  int          read_completions  = 0;
  event        read_done;

  initial begin
    forever begin
      wait (write_requests != write_completions);
      write_transaction(write_address, write_value, write_strobe, write_response, write_lost, write_accept);
      if (write_checked) begin
        check_write();
      end
      write_completions = write_completions + 1;
      -> write_done;
    end
  end

  initial begin
    forever begin
      wait (read_requests != read_completions);
      read_transaction(read_address, read_value, read_response, read_lost, read_accept);
      if (read_checked) begin
        check_read();
      end
      read_completions = read_completions + 1;
      -> read_done;
    end
  end

  task automatic axi_write(input  logic [11:0] address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           output logic [1:0]  response,
                           output bit          lost,
                           output longint      accept_cycle);
    write_address  = address;
    write_value    = data;
    write_strobe   = strobe;
    write_checked  = 1'b0;
    write_requests = write_requests + 1;
    @(write_done);
    response     = write_response;
    lost         = write_lost;
    accept_cycle = write_accept;
  endtask

  task automatic axi_read(input  logic [11:0] address,
                          output logic [31:0] data,
                          output logic [1:0]  response,
                          output bit          lost,
                          output longint      accept_cycle);
    read_address  = address;
    read_checked  = 1'b0;
    read_requests = read_requests + 1;
    @(read_done);
    data         = read_value;
    response     = read_response;
    lost         = read_lost;
    accept_cycle = read_accept;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic check_write();
    if (write_lost) begin
      fail($sformatf("write of 0x%03h lost", write_address));
    end else if (write_response !== write_expected) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected %b",
                     write_value, write_address, write_response, write_expected));
    end
    if (!write_lost && write_response === OKAY) begin
      if (register_kind(write_address) == KIND_CONFIG || register_kind(write_address) == KIND_IRQ_ENABLE) begin
        shadow[write_address[11:2]] = write_value & write_mask(write_address);
      end
    end
  endtask

  task automatic check_read();
    if (read_lost) begin
      fail($sformatf("read of 0x%03h lost", read_address));
    end else if (read_response !== read_expected) begin
      fail($sformatf("read of 0x%03h answered %b, expected %b", read_address, read_response, read_expected));
    end else if (read_response === SLVERR && read_value !== 32'h0) begin
      fail($sformatf("read of 0x%03h answered SLVERR with data 0x%08h", read_address, read_value));
    end
  endtask

  // Accesses whose response is checked and whose configuration is tracked
  task automatic write_register_strobe(input logic [11:0] address,
                                       input logic [31:0] data,
                                       input logic [3:0]  strobe,
                                       input logic [1:0]  expected);
    write_address  = address;
    write_value    = data;
    write_strobe   = strobe;
    write_checked  = 1'b1;
    write_expected = expected;
    write_requests = write_requests + 1;
    @(write_done);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    write_register_strobe(address, data, 4'hF, expected);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    read_address  = address;
    read_checked  = 1'b1;
    read_expected = expected;
    read_requests = read_requests + 1;
    @(read_done);
    data = read_value;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data, OKAY);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic check_config(input string what);
    foreach (config_addresses[i]) begin
      check_register(config_addresses[i], shadow[config_addresses[i][11:2]], what);
    end
    check_register(ADDR_IRQ_ENABLE, shadow[ADDR_IRQ_ENABLE[11:2]], what);
  endtask

  task automatic command(input logic [31:0] bits, input logic [1:0] expected);
    write_register(ADDR_CONTROL, bits, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status, OKAY);
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", what, status, expected, mask));
    end
  endtask

  // Status levels cross from the engine with a few cycles of delay, so poll
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if ((status & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS 0x%03h after %0d reads, expected 0x%03h under mask 0x%03h",
                   what, status, reads, expected, mask));
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    write_register(ADDR_STATUS, bits, OKAY);
  endtask

  task automatic check_irq(input logic expected, input string what);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  // ==========================================================================
  // AXI protocol monitor
  // ==========================================================================

  int          writes_accepted  = 0;
  int          write_addresses  = 0;
  int          write_data       = 0;
  int          write_answers    = 0;
  int          reads_accepted   = 0;
  int          read_answers     = 0;
  longint      write_accept_at  = 0;
  bit          b_held           = 1'b0;
  bit          r_held           = 1'b0;
  logic [1:0]  b_held_response;
  logic [1:0]  r_held_response;
  logic [31:0] r_held_data;
  int          monitor_resets   = 0;
  logic        irq_before       = 1'b0;
  longint      irq_free_until   = 0;
  int          irq_core_resets  = 0;

  always @(negedge clk_core) begin
    if (clk_cfg === 1'b0) begin
      // let the stimulus of this step settle first, including that of a
      // reset trial, which is driven 1 ps after the edge
      #(0.002);
      if (monitor_resets != cfg_resets || rst_cfg_n !== 1'b1) begin
        monitor_resets  = cfg_resets;
        write_addresses = 0;
        write_data      = 0;
        writes_accepted = 0;
        write_answers   = 0;
        reads_accepted  = 0;
        read_answers    = 0;
        b_held          = 1'b0;
        r_held          = 1'b0;
      end else if (monitors_on) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
          fail("AXI handshake output or irq unknown");
        end

        // payload held until taken
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_response)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_response || s_axi_rdata !== r_held_data)) begin
          fail("RVALID, RRESP or RDATA changed before RREADY");
        end

        // one response for each request
        if (s_axi_bvalid === 1'b1 && write_answers >= writes_accepted) begin
          fail("write response without an outstanding write");
        end
        if (s_axi_rvalid === 1'b1 && read_answers >= reads_accepted) begin
          fail("read response without an outstanding read");
        end

        // handshakes at the coming clk_cfg edge
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          write_addresses = write_addresses + 1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          write_data = write_data + 1;
        end
        if ((write_addresses < write_data ? write_addresses : write_data) > writes_accepted) begin
          writes_accepted = writes_accepted + 1;
          write_accept_at = core_cycle + 1;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          reads_accepted = reads_accepted + 1;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_answers = write_answers + 1;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_answers = read_answers + 1;
        end
        b_held          = s_axi_bvalid === 1'b1 && !s_axi_bready;
        r_held          = s_axi_rvalid === 1'b1 && !s_axi_rready;
        b_held_response = s_axi_bresp;
        r_held_response = s_axi_rresp;
        r_held_data     = s_axi_rdata;

        // irq moves only after a write of its sources, a search end or a reset
        if (s_axi_awvalid && s_axi_awready === 1'b1 && (register_kind(s_axi_awaddr) == KIND_CONTROL
            || register_kind(s_axi_awaddr) == KIND_STATUS || register_kind(s_axi_awaddr) == KIND_IRQ_ENABLE)) begin
          irq_free_until = core_cycle + 24;
        end
        if (last_word_cycle + 24 > irq_free_until) begin
          irq_free_until = last_word_cycle + 24;
        end
        if (rst_core_n !== 1'b1 || core_resets != irq_core_resets) begin
          irq_core_resets = core_resets;
          irq_free_until  = core_cycle + 24;
        end
        if (irq !== irq_before && core_cycle > irq_free_until) begin
          fail($sformatf("irq changed to %b with no cause", irq));
        end
      end
      irq_before = irq;
      if (rst_cfg_n !== 1'b1) begin
        irq_free_until = core_cycle + 24;
      end
    end
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string        case_name = "";
  logic [31:0]  case_config  [0:1023];
  logic [191:0] case_samples [0:1023];
  logic [63:0]  case_results [0:5];
  logic [31:0]  case_surface [0:511];

  // A missing or short file leaves the sentinels in place
  task automatic load_case(input string name);
    string stem;
    bit    ended;
    stem = {"tests/cases/", name};
    foreach (case_config[i]) begin
      case_config[i] = 32'hA5A5_A5A5;
    end
    foreach (case_results[i]) begin
      case_results[i] = {8'hA5, 56'h0};
    end
    case_samples[1023] = {6{32'hA5A5_A5A5}};
    case_surface[511]  = 32'hA5A5_A5A5;
    $readmemh({stem, ".cfg.hex"}, case_config);
    $readmemh({stem, ".smp.hex"}, case_samples);
    $readmemh({stem, ".res.hex"}, case_results);
    $readmemh({stem, ".surf.hex"}, case_surface);
    ended = 1'b0;
    for (int i = 0; i < 1024; i = i + 2) begin
      if (case_config[i] === 32'hFFFF_FFFF && case_config[i + 1] === 32'hFFFF_FFFF) begin
        ended = 1'b1;
        break;
      end
    end
    if (!ended || case_results[0][63:56] === 8'hA5 || case_results[5][63:56] === 8'hA5
        || case_samples[1023] === {6{32'hA5A5_A5A5}} || case_surface[511] === 32'hA5A5_A5A5) begin
      fail($sformatf("case %s: files missing or short in tests/cases", name));
      finish_run();
    end

    // start of message and search number 0 in word 0 only
    if (case_results[0][63:56] !== 8'h80 || case_results[1][63] !== 1'b0 || case_results[2][63] !== 1'b0
        || case_results[3][63] !== 1'b0 || case_results[4][63] !== 1'b0 || case_results[5][63] !== 1'b0) begin
      fail($sformatf("case %s: result words in tests/cases do not follow the result word layout (word 0 0x%016h)",
                     name, case_results[0]));
      finish_run();
    end
    case_name = name;
  endtask

  task automatic write_case_config();
    for (int i = 0; i < 1024; i = i + 2) begin
      if (case_config[i] === 32'hFFFF_FFFF && case_config[i + 1] === 32'hFFFF_FFFF) begin
        break;
      end
      write_register(case_config[i][11:0], case_config[i + 1], OKAY);
    end
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // Outside a feed, smp_garbage offers random samples in every cycle, which
  // the design must drop while frozen, busy or in reset.
  bit smp_garbage   = 1'b0;
  bit feeding       = 1'b0;
  int feed_extra    = 0;
  int feed_length   = 0;
  int feed_position = 0;

  always @(negedge clk_core) begin
    if (feeding) begin
      smp_valid = 1'b1;
      if (feed_position >= feed_extra && feed_position < feed_extra + 1024) begin
        smp_data = case_samples[feed_position - feed_extra];
      end else begin
        smp_data = random192();
      end
      feed_position = feed_position + 1;
      if (feed_position >= feed_length) begin
        feeding = 1'b0;
      end
    end else begin
      smp_valid = smp_garbage;
      smp_data  = random192();
    end
  end

  // extra samples go ahead of the snapshot, tail samples after it
  task automatic feed_samples(input int extra, input int tail);
    feed_extra    = extra;
    feed_length   = extra + 1024 + tail;
    feed_position = 0;
    feeding       = 1'b1;
    wait (!feeding);
    @(posedge clk_core);
  endtask

  task automatic feed_garbage(input int count);
    feed_extra    = count;
    feed_length   = count;
    feed_position = 0;
    feeding       = 1'b1;
    wait (!feeding);
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================

  // The sink frames messages by the start bit, as the interface asks of a
  // receiver: a word with bit 63 set opens a message and drops a partial one.
  // A plain six-word counter runs beside it, to show what a cut message does
  // to a receiver without the rule.
  sink_mode_t  sink_mode          = SINK_READY;
  longint      sink_release       = 0;
  int          sink_hold_words    = 6;
  bit          sink_on            = 1'b0;
  logic [63:0] expected_words [$];
  int          word_index         = 0;
  int          searches_completed = 0;
  int          words_taken        = 0;
  int          partials_dropped   = 0;
  bit          partial_allowed    = 1'b0;
  logic [63:0] taken_words [0:5];
  logic [63:0] completed_words [0:5];
  logic [63:0] started_words [0:5];
  int          counter_index      = 0;
  logic [63:0] counter_words [0:5];
  logic [63:0] counter_message [0:5];
  int          longest_hold [0:5];
  int          hold_left          = 0;
  int          hold_count         = 0;
  bit          word_held          = 1'b0;
  logic [63:0] word_held_data;
  int          word_held_resets   = 0;

  task automatic sink_flush();
    expected_words.delete();
  endtask

  // Position that the offered word takes in its message
  function automatic int offered_index();
    return (res_data[63] === 1'b1) ? 0 : word_index;
  endfunction

  task automatic sink_take(input logic [63:0] word);
    logic [63:0] expected;
    words_taken                  = words_taken + 1;
    counter_words[counter_index] = word;
    counter_index                = (counter_index + 1) % 6;
    if (counter_index == 0) begin
      counter_message = counter_words;
    end

    // framing
    if (word[63] === 1'b1 && word_index != 0) begin
      partials_dropped = partials_dropped + 1;
      if (partial_allowed) begin
        $display("NOTE partial message of %0d words dropped", word_index);
      end else begin
        fail($sformatf("start of message after %0d words of the last one", word_index));
        for (int n = word_index; n < 6 && expected_words.size() != 0; n++) begin
          void'(expected_words.pop_front());
        end
      end
      word_index = 0;
    end
    if (word[63] !== 1'b1 && word_index == 0) begin
      fail($sformatf("result word 0x%016h without a start of message, dropped", word));
      return;
    end
    if (word_index == 0) begin
      partial_allowed = 1'b0;
    end

    if (expected_words.size() == 0) begin
      fail($sformatf("unexpected result word 0x%016h", word));
    end else begin
      expected = expected_words.pop_front();
      if (word !== expected) begin
        fail($sformatf("case %s word %0d: 0x%016h, expected 0x%016h", case_name, word_index, word, expected));
      end
    end
    taken_words[word_index] = word;
    word_index = word_index + 1;
    if (word_index == 6) begin
      word_index         = 0;
      completed_words    = taken_words;
      last_word_cycle    = core_cycle + 1;
      searches_completed = searches_completed + 1;
    end
  endtask

  always @(negedge clk_core) begin
    bit new_word;

    // an offered word holds until taken
    if (word_held && sink_on && rst_core_n === 1'b1 && word_held_resets == core_resets) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell before its word was taken");
      end else if (res_data !== word_held_data) begin
        fail($sformatf("res_data changed while held: 0x%016h to 0x%016h", word_held_data, res_data));
      end
    end
    new_word = res_valid === 1'b1 && !word_held;
    if (new_word) begin
      hold_count = 0;
    end

    // ready for the coming edge
    case (sink_mode)
      SINK_READY: begin
        res_ready = 1'b1;
      end
      SINK_RANDOM: begin
        if (new_word) begin
          hold_left = random_range(2, 7);
        end
        if (hold_left > 0) begin
          res_ready = 1'b0;
          hold_left = hold_left - 1;
        end else begin
          res_ready = random32() >= 32'h6000_0000;
        end
      end
      default: begin
        res_ready = (offered_index() < sink_hold_words) || (sink_release != 0 && core_cycle >= sink_release);
      end
    endcase

    // transfer at the coming edge
    if (sink_on && res_valid === 1'b1) begin
      if (res_ready) begin
        if (hold_count > longest_hold[offered_index()]) begin
          longest_hold[offered_index()] = hold_count;
        end
        sink_take(res_data);
      end else begin
        hold_count = hold_count + 1;
      end
    end
    word_held        = sink_on && res_valid === 1'b1 && !res_ready;
    word_held_data   = res_data;
    word_held_resets = core_resets;
    if (sink_on && monitors_on && $isunknown(res_valid)) begin
      fail("res_valid unknown");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int          search_number     = 0;
  logic        bank_expected     = 1'b1;
  logic [31:0] readable_surface [0:511];
  logic [31:0] pending_surface  [0:511];
  bit          readable_known    = 1'b0;
  longint      core_release_edge = 0;

  // What the bench knows of the engine after its reset. A message that the
  // reset cut may be left partial in the sink.
  task automatic forget_engine();
    search_number     = 0;
    bank_expected     = 1'b1;
    readable_known    = 1'b0;
    partial_allowed   = word_index != 0;
    core_release_edge = cfg_edges;
    completed_words   = '{default: 64'h0};
    sink_flush();
  endtask

  // Holds the chosen resets low for the minimum length from the current
  // falling clk_core edge. Each domain may run on for a few clk_cfg edges
  // before its reset asserts, so the outputs are judged only from the last
  // edge that the interface allows.
  task automatic apply_reset(input bit core, input bit cfg);
    longint fall_edge;
    fall_edge = cfg_edges;
    if (cfg) begin
      rst_cfg_n     = 1'b0;
      cfg_resets    = cfg_resets + 1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    if (core) begin
      rst_core_n  = 1'b0;
      core_resets = core_resets + 1;
    end
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk_core);
      if (cfg && monitors_on && cfg_edges - fall_edge >= CFG_RESET_IN) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("AXI ready or response output high during rst_cfg_n");
        end
        if (irq !== 1'b0) begin
          fail("irq high during rst_cfg_n");
        end
      end
      if (core && monitors_on && cfg_edges - fall_edge >= CORE_RESET_CLEARED && res_valid !== 1'b0) begin
        fail("res_valid high during rst_core_n");
      end
    end
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    if (cfg) begin
      reset_shadow();
    end
    if (core) begin
      forget_engine();
    end
  endtask

  // The engine is served again from a fixed number of clk_cfg edges after
  // rst_core_n rises
  task automatic wait_engine_served(input string what);
    while (cfg_edges < core_release_edge + CORE_RESET_SERVED) begin
      cfg_step();
    end
    check_status(ST_CORE_RESET, 32'h0, what);
  endtask

  // Reset from an idle bus, then wait until the register file sees the engine
  task automatic reset_all();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    cfg_step();
    apply_reset(1'b1, 1'b1);
    monitors_on = 1'b1;
    sink_on     = 1'b1;
    wait_engine_served("engine out of reset");
    check_status(ST_ALL, ST_BANK, "status after reset");
  endtask

  // ==========================================================================
  // Searches
  // ==========================================================================

  int     completion_target = 0;
  longint search_start      = 0;

  // Holds the sink until the given word of a message is offered
  task automatic wait_word_offered(input int index, input string what);
    while (!(res_valid === 1'b1 && offered_index() == index)) begin
      core_step();
      if (core_cycle > search_start + SEARCH_TIMEOUT) begin
        fail($sformatf("%s: word %0d not offered", what, index));
        finish_run();
      end
    end
  endtask

  // Freezes, resumes and captures the loaded case with extra samples ahead
  // of it. An even extra count keeps sample 0 of the case in the even half.
  task automatic prepare_search(input int extra, input int tail, input bit configure);
    bit garbage;
    garbage     = smp_garbage;
    smp_garbage = 1'b0;
    core_steps(2);
    command(CMD_FREEZE, OKAY);
    command(CMD_RESUME, OKAY);
    check_status(ST_FROZEN | ST_FULL | ST_BUSY, 32'h0, "capture restarted");
    if (configure) begin
      fork
        feed_samples(extra, tail);
        write_case_config();
      join
    end else begin
      feed_samples(extra, tail);
    end
    core_steps(8);
    command(CMD_FREEZE, OKAY);
    smp_garbage = garbage;
    check_status(ST_FROZEN | ST_FULL | ST_BUSY, ST_FROZEN | ST_FULL, "capture frozen and full");
  endtask

  task automatic start_search();
    logic [63:0] word;
    logic [1:0]  response;
    bit          lost;
    if (expected_words.size() != 0) begin
      fail($sformatf("%0d result words of an earlier search never came", expected_words.size()));
      sink_flush();
    end
    for (int n = 0; n < 6; n++) begin
      word = case_results[n];
      if (n == 0) begin
        word[62:56] = 7'(search_number);
      end
      expected_words.push_back(word);
      started_words[n] = word;
    end
    pending_surface   = case_surface;
    completion_target = searches_completed + 1;
    axi_write(ADDR_CONTROL, CMD_START, 4'hF, response, lost, search_start);
    if (lost || response !== OKAY) begin
      fail($sformatf("START of case %s answered %b", case_name, response));
      sink_flush();
    end
  endtask

  task automatic wait_completion();
    while (searches_completed < completion_target) begin
      core_step();
      if (core_cycle > search_start + SEARCH_TIMEOUT) begin
        fail($sformatf("case %s: search not complete %0d cycles after START", case_name, SEARCH_TIMEOUT));
        finish_run();
      end
    end
  endtask

  // Waits for the last word and returns the cycles from START to it
  task automatic finish_search(output int cycles, input bit check_done);
    logic [31:0] expected;
    wait_completion();
    cycles           = int'(last_word_cycle - search_start);
    search_number    = search_number + 1;
    bank_expected    = ~bank_expected;
    readable_surface = pending_surface;
    readable_known   = 1'b1;
    $display("search %0d case %s: %0d cycles", search_number - 1, case_name, cycles);
    expected = ST_FROZEN | ST_FULL | (bank_expected ? ST_BANK : 32'h0);
    if (check_done) begin
      expected = expected | ST_DONE;
    end
    wait_status(ST_BUSY | ST_FROZEN | ST_FULL | ST_ABORTED | ST_BANK | (check_done ? ST_DONE : 32'h0),
                expected, 12, "status after search");
  endtask

  task automatic run_search(output int cycles);
    start_search();
    finish_search(cycles, 1'b1);
  endtask

  task automatic check_result_registers();
    for (int n = 0; n < 6; n++) begin
      check_register(ADDR_RESULT + 12'(8 * n), taken_words[n][31:0], $sformatf("RESULT[%0d] low", n));
      check_register(ADDR_RESULT + 12'(8 * n + 4), taken_words[n][63:32], $sformatf("RESULT[%0d] high", n));
    end
  endtask

  // The engine counts from taking START, a few cycles after the bus accepts it
  task automatic check_cycles_register(input int cycles);
    logic [31:0] value;
    read_register(ADDR_CYCLES, value, OKAY);
    $display("CYCLES reads %0d", value);
    if (value > 32'(cycles) || value + 32 < 32'(cycles)) begin
      fail($sformatf("CYCLES reads %0d, bench measured %0d", value, cycles));
    end
  endtask

  task automatic check_surface(input int first, input int count, input int stride);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      int h;
      h = (first + i * stride) % 512;
      read_register(ADDR_SURFACE + 12'(4 * h), value, OKAY);
      if (readable_known && value !== readable_surface[h]) begin
        fail($sformatf("SURFACE[%0d] reads 0x%08h, expected 0x%08h", h, value, readable_surface[h]));
      end
    end
  endtask

  task automatic check_after_search(input int cycles);
    check_result_registers();
    check_cycles_register(cycles);
    check_surface(int'(taken_words[0][8:0]), 3, 255);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    string cases  [5] = '{"nominal", "ref7_vec64", "phase_wrap", "edge_phase_511", "all_zero"};
    int    extras [5] = '{0, 346, 0, 718, 90};
    int    tails  [5] = '{0, 1, 0, 1, 0};
    int    cycles;
    int    worst;
    watchdog_end = 300_000;
    reset_all();
    sink_mode   = SINK_READY;
    smp_garbage = 1'b1;
    worst       = 0;
    foreach (cases[i]) begin
      load_case(cases[i]);
      prepare_search(extras[i], tails[i], 1'b1);
      run_search(cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      check_after_search(cycles);
    end
    $display("FIGURE bearing_cycles %0d", worst);
    if (worst > CYCLE_LIMIT) begin
      fail($sformatf("worst search took %0d cycles, limit %0d", worst, CYCLE_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int cycles;
    watchdog_end = 120_000;
    reset_all();
    axi_random_ready = 1'b1;
    axi_random_order = 1'b1;
    sink_mode        = SINK_RANDOM;
    smp_garbage      = 1'b1;
    foreach (longest_hold[i]) begin
      longest_hold[i] = 0;
    end
    load_case("mixed_symbols");
    prepare_search(128, 0, 1'b1);
    run_search(cycles);
    for (int n = 0; n < 6; n++) begin
      if (longest_hold[n] < 2) begin
        fail($sformatf("word %0d was held for %0d cycles only", n, longest_hold[n]));
      end
    end
    check_after_search(cycles);
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  // A write and a read of one register offered together. The read returns
  // the new value unless its address was accepted before the write's.
  task automatic write_read_together(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_lost;
    bit          read_lost;
    longint      write_cycle;
    longint      read_cycle;
    old_value = shadow[address[11:2]];
    new_value = data & write_mask(address);
    cfg_step();
    fork
      axi_write(address, data, 4'hF, write_response, write_lost, write_cycle);
      axi_read(address, seen, read_response, read_lost, read_cycle);
    join
    if (write_lost || read_lost || write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("write and read of 0x%03h together: responses %b and %b", address, write_response, read_response));
    end
    shadow[address[11:2]] = new_value;
    if (read_cycle >= write_cycle && seen !== new_value) begin
      fail($sformatf("read with a write of 0x%03h in one cycle returned 0x%08h, expected 0x%08h",
                     address, seen, new_value));
    end
    if (read_cycle < write_cycle && seen !== old_value) begin
      fail($sformatf("read ahead of a write of 0x%03h returned 0x%08h, expected 0x%08h",
                     address, seen, old_value));
    end
    if (read_cycle != write_cycle) begin
      $display("NOTE write and read of 0x%03h accepted %0d clk_core cycles apart", address, read_cycle - write_cycle);
    end
  endtask

  task automatic check_reset_values();
    check_config("reset value");
    check_register(ADDR_CYCLES, 32'h0, "reset value");
    for (int n = 0; n < 12; n++) begin
      check_register(ADDR_RESULT + 12'(4 * n), 32'h0, "reset value");
    end
  endtask

  task automatic write_random_config();
    foreach (config_addresses[i]) begin
      logic [31:0] value;
      value = random32();
      if (config_addresses[i] == ADDR_VEC_COUNT) begin
        value = (value & 32'hFFFF_FF80) | 32'(random_range(1, 64));
      end
      write_register(config_addresses[i], value, OKAY);
    end
    write_register(ADDR_IRQ_ENABLE, random32(), OKAY);
  endtask

  task automatic slave_errors_idle();
    logic [11:0] unlisted [11] = '{12'h018, 12'h01C, 12'h078, 12'h07C, 12'h0B8, 12'h0BC,
                                   12'h0F0, 12'h200, 12'h3FC, 12'h50C, 12'h7FC};
    logic [31:0] value;
    logic [31:0] status;

    // unlisted addresses
    foreach (unlisted[i]) begin
      read_register(unlisted[i], value, SLVERR);
      write_register(unlisted[i], random32(), SLVERR);
    end

    // strobes other than all ones
    write_register_strobe(ADDR_REF_ELEMENT, shadow[ADDR_REF_ELEMENT[11:2]] ^ 32'h5, 4'b0111, SLVERR);
    write_register_strobe(ADDR_BIN_FREQ + 12'h4, 32'h00A5_5A5A, 4'b1110, SLVERR);
    write_register_strobe(ADDR_AMBIG + 12'h10, 32'h0123_4567, 4'b0000, SLVERR);
    write_register_strobe(ADDR_IRQ_ENABLE, 32'h7, 4'b0001, SLVERR);
    write_register_strobe(ADDR_PROJ + 12'h8, 32'h0000_7777, 4'b0011, SLVERR);
    write_register_strobe(ADDR_CONTROL, CMD_FREEZE, 4'b0001, SLVERR);

    // read-only registers
    write_register(ADDR_CYCLES, 32'h1234, SLVERR);
    write_register(ADDR_RESULT, 32'hFFFF_FFFF, SLVERR);
    write_register(ADDR_RESULT + 12'h2C, 32'h0000_0001, SLVERR);
    write_register(ADDR_SURFACE, 32'h1, SLVERR);
    write_register(ADDR_SURFACE + 12'h7FC, 32'h1, SLVERR);
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after a refused write");
    check_register(ADDR_RESULT, 32'h0, "RESULT[0] after a refused write");
    check_register(ADDR_RESULT + 12'h2C, 32'h0, "RESULT[5] after a refused write");

    // VEC_COUNT range
    write_register(ADDR_VEC_COUNT, 32'd0, SLVERR);
    write_register(ADDR_VEC_COUNT, 32'd65, SLVERR);
    write_register(ADDR_VEC_COUNT, 32'd127, SLVERR);
    check_register(ADDR_VEC_COUNT, shadow[ADDR_VEC_COUNT[11:2]], "VEC_COUNT after refused values");
    write_register(ADDR_VEC_COUNT, 32'd64, OKAY);
    write_register(ADDR_VEC_COUNT, 32'd1, OKAY);
    check_register(ADDR_VEC_COUNT, 32'd1, "VEC_COUNT");

    // CONTROL with other than one command bit
    write_register(ADDR_CONTROL, 32'h0, SLVERR);
    write_register(ADDR_CONTROL, 32'h3, SLVERR);
    write_register(ADDR_CONTROL, 32'h5, SLVERR);
    write_register(ADDR_CONTROL, 32'h6, SLVERR);
    write_register(ADDR_CONTROL, 32'h7, SLVERR);
    cfg_steps(4);
    read_status(status);
    if ((status & (ST_FROZEN | ST_BUSY | ST_DONE | ST_REFUSED | ST_NOT_READY)) !== 32'h0) begin
      fail($sformatf("refused CONTROL writes changed STATUS to 0x%03h", status));
    end
    check_config("after refused writes");

    // START with capture running
    command(CMD_START, SLVERR);
    check_status(ST_BUSY | ST_NOT_READY | ST_REFUSED, ST_NOT_READY, "START with capture running");
    clear_sticky(ST_NOT_READY);
  endtask

  task automatic commands_during_search();
    logic [31:0] status;
    logic [11:0] targets [8] = '{ADDR_REF_ELEMENT, ADDR_VEC_COUNT, ADDR_BIN_FREQ + 12'h8, ADDR_CODE_Q_INIT,
                                 ADDR_PROJ + 12'h28, ADDR_BASE + 12'h34, ADDR_AMBIG, ADDR_AMBIG + 12'hFC};

    // configuration is locked
    foreach (targets[i]) begin
      logic [31:0] value;
      value = shadow[targets[i][11:2]] ^ 32'h0000_0003;
      write_register(targets[i], value, SLVERR);
    end
    write_register(ADDR_VEC_COUNT, 32'd200, SLVERR);
    check_config("configuration during a search");

    // commands are refused
    wait_status(ST_BUSY | ST_REFUSED, ST_BUSY, 8, "busy before commands");
    command(CMD_START, SLVERR);
    check_status(ST_BUSY | ST_REFUSED | ST_FROZEN, ST_BUSY | ST_REFUSED | ST_FROZEN, "START during a search");
    clear_sticky(ST_REFUSED);
    check_status(ST_REFUSED | ST_BUSY, ST_BUSY, "REFUSED cleared during a search");
    command(CMD_FREEZE, SLVERR);
    check_status(ST_BUSY | ST_REFUSED | ST_FROZEN, ST_BUSY | ST_REFUSED | ST_FROZEN, "FREEZE during a search");
    clear_sticky(ST_REFUSED);
    command(CMD_RESUME, SLVERR);
    check_status(ST_BUSY | ST_REFUSED | ST_FROZEN | ST_FULL, ST_BUSY | ST_REFUSED | ST_FROZEN | ST_FULL,
                 "RESUME during a search");

    // IRQ_ENABLE and STATUS stay writable
    write_register(ADDR_IRQ_ENABLE, 32'h2, OKAY);
    cfg_steps(2);
    check_irq(1'b1, "REFUSED enabled during a search");
    clear_sticky(ST_REFUSED);
    cfg_steps(2);
    check_irq(1'b0, "REFUSED cleared during a search");
    write_register(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE during a search");

    // more refused accesses while busy
    write_register_strobe(ADDR_BIN_FREQ, 32'h1, 4'b1000, SLVERR);
    read_register(12'h0F4, status, SLVERR);
    write_register(ADDR_CYCLES, 32'h0, SLVERR);
    check_surface(0, 4, 97);
    check_status(ST_BUSY | ST_REFUSED | ST_NOT_READY, ST_BUSY, "after accesses during a search");
  endtask

  task automatic accesses_in_core_reset();
    logic [31:0] value;
    cfg_step();
    rst_core_n  = 1'b0;
    core_resets = core_resets + 1;
    cfg_steps(6);
    check_status(ST_ALL, ST_CORE_RESET, "STATUS while the engine is in reset");
    command(CMD_FREEZE, SLVERR);
    command(CMD_START, SLVERR);
    command(CMD_RESUME, SLVERR);
    read_register(ADDR_RESULT, value, SLVERR);
    read_register(ADDR_RESULT + 12'h2C, value, SLVERR);
    read_register(ADDR_CYCLES, value, SLVERR);
    read_register(ADDR_SURFACE, value, SLVERR);
    read_register(ADDR_SURFACE + 12'h7FC, value, SLVERR);
    check_register(ADDR_REF_ELEMENT, shadow[ADDR_REF_ELEMENT[11:2]], "configuration in engine reset");
    write_register(ADDR_REF_ELEMENT, 32'h5, OKAY);
    check_register(ADDR_REF_ELEMENT, 32'h5, "configuration written in engine reset");
    check_status(ST_ALL, ST_CORE_RESET, "STATUS after accesses in engine reset");
    if (res_valid !== 1'b0) begin
      fail("res_valid high in engine reset");
    end
    cfg_step();
    rst_core_n = 1'b1;
    forget_engine();
    wait_engine_served("engine out of reset");
    check_status(ST_ALL, ST_BANK, "STATUS after engine reset");
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after engine reset");
    for (int n = 0; n < 12; n++) begin
      check_register(ADDR_RESULT + 12'(4 * n), 32'h0, "RESULT after engine reset");
    end
  endtask

  task automatic run_axi();
    int cycles;
    watchdog_end = 150_000;
    reset_all();
    check_reset_values();
    axi_random_ready = 1'b1;
    axi_random_order = 1'b1;
    smp_garbage      = 1'b1;
    sink_mode        = SINK_READY;

    // every configuration register
    write_random_config();
    check_config("read back");
    write_register(ADDR_REF_ELEMENT + 12'h1, 32'h6, OKAY);
    check_register(ADDR_REF_ELEMENT + 12'h3, 32'h6, "byte address bits ignored");

    // one register written and read in one cycle
    axi_random_order = 1'b0;
    write_read_together(ADDR_REF_ELEMENT, 32'h3);
    write_read_together(ADDR_AMBIG + 12'h14, random32());
    write_read_together(ADDR_IRQ_ENABLE, 32'h5);
    write_read_together(ADDR_BIN_FREQ + 12'hC, random32());
    check_config("after writes with reads");
    write_register(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    axi_random_order = 1'b1;

    slave_errors_idle();

    // a search with refused accesses
    load_case("opposite_symbols");
    prepare_search(64, 0, 1'b1);
    start_search();
    commands_during_search();
    finish_search(cycles, 1'b1);
    check_after_search(cycles);
    check_status(ST_FROZEN | ST_FULL | ST_BUSY, ST_FROZEN | ST_FULL, "capture kept through refused commands");

    accesses_in_core_reset();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    int          cycles;
    int          taken;
    int          dropped;
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_lost;
    bit          read_lost;
    longint      accept;
    watchdog_end = 190_000;
    reset_all();
    smp_garbage = 1'b1;
    sink_mode   = SINK_MANUAL;

    // a completed search leaves results to clear
    load_case("saturation");
    prepare_search(200, 0, 1'b1);
    run_search(cycles);
    check_after_search(cycles);

    // sticky bits and interrupt before the next search
    write_register(ADDR_IRQ_ENABLE, 32'h7, OKAY);
    load_case("phase_wrap");
    write_case_config();
    command(CMD_RESUME, OKAY);
    command(CMD_START, SLVERR);
    check_status(ST_NOT_READY | ST_BUSY, ST_NOT_READY, "START before capture");

    // hold the fourth word and reset the engine under it
    sink_hold_words = 3;
    sink_release    = 0;
    prepare_search(0, 1, 1'b0);
    start_search();
    command(CMD_FREEZE, SLVERR);
    wait_word_offered(3, "engine reset under a held word");
    core_steps(5);
    cfg_step();
    cfg_step();
    apply_reset(1'b1, 1'b0);
    taken = words_taken;

    // accesses in the first cycle after the reset
    fork
      axi_write(ADDR_CONTROL, CMD_FREEZE, 4'hF, write_response, write_lost, accept);
      axi_read(ADDR_RESULT, value, read_response, read_lost, accept);
    join
    if (write_lost || read_lost) begin
      fail("access after the engine reset lost");
    end
    if (value !== 32'h0 || (read_response !== OKAY && read_response !== SLVERR)) begin
      fail($sformatf("RESULT[0] after the engine reset: 0x%08h response %b", value, read_response));
    end
    wait_engine_served("engine out of reset");
    if (write_response === OKAY) begin
      check_status(ST_ALL, ST_BANK | ST_FROZEN, "STATUS after FREEZE taken after the engine reset");
    end else if (write_response === SLVERR) begin
      check_status(ST_ALL, ST_BANK, "STATUS after FREEZE refused in the engine reset");
    end else begin
      fail($sformatf("FREEZE after the engine reset answered %b", write_response));
    end
    check_irq(1'b0, "sticky bits cleared by the engine reset");
    check_config("configuration kept through the engine reset");
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after the engine reset");
    for (int n = 0; n < 12; n++) begin
      check_register(ADDR_RESULT + 12'(4 * n), 32'h0, "RESULT after the engine reset");
    end
    sink_hold_words = 6;
    cfg_steps(50);
    if (words_taken != taken || word_index != 3) begin
      fail($sformatf("%0d words after the engine reset", words_taken - taken));
    end

    // a full search on the kept configuration, which drops the partial message
    dropped   = partials_dropped;
    sink_mode = SINK_READY;
    prepare_search(0, 0, 1'b0);
    run_search(cycles);
    check_after_search(cycles);
    if (partials_dropped != dropped + 1) begin
      fail("the partial message was not dropped at the next start of message");
    end
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================

  // Waits for the monitor to see the next write accepted, then resets the
  // register file the given number of clk_core cycles after that edge.
  task automatic reset_after_accept(input int offset, input int accepted_before);
    longint target;
    while (writes_accepted == accepted_before) begin
      core_step();
    end
    target = write_accept_at + offset;
    while (core_cycle < target) begin
      core_step();
    end
    apply_reset(1'b0, 1'b1);
  endtask

  task automatic command_under_reset(input logic [31:0] bits, input int offset,
                                     output logic [1:0] response, output bit lost, output logic [31:0] status);
    logic [31:0] later;
    longint      accept;
    int          accepted_before;
    cfg_step();
    accepted_before = writes_accepted;
    fork
      axi_write(ADDR_CONTROL, bits, 4'hF, response, lost, accept);
      reset_after_accept(offset, accepted_before);
    join

    // first access after the reset, then a later look for a replayed command
    read_status(status);
    cfg_steps(6);
    read_status(status);
    cfg_steps(30);
    read_status(later);
    if ((later & (ST_BUSY | ST_FROZEN)) !== (status & (ST_BUSY | ST_FROZEN))) begin
      fail($sformatf("command 0x%0h reset at offset %0d: STATUS 0x%03h then 0x%03h", bits, offset, status, later));
    end
    if ((status & ST_BUSY) !== 32'h0) begin
      fail($sformatf("command 0x%0h reset at offset %0d: engine busy after the reset", bits, offset));
    end
    if (s_axi_bvalid !== 1'b0) begin
      fail("write response after the reset");
    end
  endtask

  // Half a CONTROL write is offered, the register file is reset, and a whole
  // write of another register follows. A stale half must not join it. A
  // slave may hold one channel until the other arrives, so the half is
  // only offered for a few cycles and then cut by the reset.
  task automatic half_write_under_reset(input bit address_half);
    logic [11:0] target;
    logic [31:0] value;
    int          steps;
    target = address_half ? ADDR_IRQ_ENABLE : ADDR_REF_ELEMENT;
    value  = address_half ? 32'h1 : 32'h2;
    cfg_step();
    if (address_half) begin
      s_axi_awaddr  = ADDR_CONTROL;
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_wdata  = CMD_START;
      s_axi_wstrb  = 4'hF;
      s_axi_wvalid = 1'b1;
    end
    steps = 0;
    while ((address_half ? s_axi_awready : s_axi_wready) !== 1'b1 && steps < 6) begin
      cfg_step();
      steps = steps + 1;
    end
    if (steps < 6) begin
      cfg_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
    end
    core_step();
    apply_reset(1'b0, 1'b1);
    write_register(target, value, OKAY);
    check_register(target, value, "whole write after a reset under half a CONTROL write");
    cfg_steps(8);
    check_status(ST_BUSY | ST_FROZEN, ST_FROZEN, "no command from half a write");
  endtask

  task automatic run_reset_cfg();
    int          cycles;
    int          answer;
    int          offsets;
    int          first_taken;
    logic [31:0] status;
    logic [1:0]  response;
    bit          lost;
    longint      started;
    watchdog_end = 120_000;
    reset_all();
    smp_garbage = 1'b1;
    sink_mode   = SINK_READY;

    // abort a search in its first part
    load_case("vec1");
    prepare_search(500, 1, 1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h7, OKAY);
    start_search();
    started = search_start;
    while (core_cycle < started + 6000) begin
      core_step();
    end
    if (word_index != 0 || expected_words.size() != 6) begin
      fail("words offered 6000 cycles into a search");
    end
    cfg_step();
    apply_reset(1'b0, 1'b1);
    sink_flush();
    read_status(status);
    if ((status & (ST_DONE | ST_REFUSED | ST_NOT_READY)) !== 32'h0) begin
      fail($sformatf("first STATUS read after the register reset: 0x%03h", status));
    end
    wait_status(ST_ALL, ST_ABORTED | ST_FROZEN | ST_FULL | ST_BANK, 8, "search aborted by the register reset");
    check_irq(1'b0, "after the register reset");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "register reset value");
    check_register(ADDR_VEC_COUNT, 32'h1, "register reset value");
    check_register(ADDR_REF_ELEMENT, 32'h0, "register reset value");

    // the kept snapshot searched again at once
    write_case_config();
    write_register(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    check_status(ST_DONE | ST_ABORTED | ST_BUSY, ST_ABORTED, "no DONE from the aborted search");
    check_irq(1'b0, "no DONE from the aborted search");
    sink_mode       = SINK_MANUAL;
    sink_hold_words = 2;
    sink_release    = 0;
    start_search();
    wait_status(ST_ABORTED | ST_BUSY, ST_BUSY, 8, "ABORTED cleared by START");

    // a register reset once the words have started, which the search survives
    wait_word_offered(2, "register reset under a held word");
    cfg_step();
    apply_reset(1'b0, 1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    sink_hold_words = 6;
    finish_search(cycles, 1'b1);
    check_after_search(cycles);
    cfg_steps(2);
    check_irq(1'b1, "DONE raised");

    // answer time of a taken command
    command(CMD_FREEZE, OKAY);
    begin
      longint handshake;
      cfg_step();
      axi_write(ADDR_CONTROL, CMD_FREEZE, 4'hF, response, lost, handshake);
      answer = int'(core_cycle + 1 - handshake);
    end
    offsets = answer + 3;
    $display("command answer after %0d clk_core cycles, %0d reset offsets", answer, offsets);

    // START with the reset at each cycle of the transfer
    for (int offset = 0; offset < offsets; offset++) begin
      command_under_reset(CMD_START, offset, response, lost, status);
      if (!lost && response !== OKAY) begin
        fail($sformatf("START reset at offset %0d answered %b", offset, response));
      end
      if (!lost && (status & ST_ABORTED) === 32'h0) begin
        fail($sformatf("START answered before the reset at offset %0d, but no abort", offset));
      end
      sink_flush();
    end

    // FREEZE with the reset at each cycle of the transfer
    first_taken = -1;
    for (int offset = 0; offset < offsets; offset++) begin
      command(CMD_RESUME, OKAY);
      check_status(ST_FROZEN, 32'h0, "capture running before FREEZE");
      command_under_reset(CMD_FREEZE, offset, response, lost, status);
      if (!lost && (response !== OKAY || (status & ST_FROZEN) === 32'h0)) begin
        fail($sformatf("FREEZE answered %b before the reset at offset %0d, STATUS 0x%03h", response, offset, status));
      end
      if ((status & ST_FROZEN) !== 32'h0) begin
        if (first_taken < 0) begin
          first_taken = offset;
        end
      end else if (first_taken >= 0) begin
        fail($sformatf("FREEZE taken when reset at offset %0d but not at offset %0d", first_taken, offset));
      end
    end
    $display("FREEZE survives a register reset from offset %0d", first_taken);

    // halves of a write
    command(CMD_FREEZE, OKAY);
    half_write_under_reset(1'b1);
    half_write_under_reset(1'b0);
    apply_reset(1'b0, 1'b1);
    check_config("register reset values");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  bit traffic_on = 1'b0;

  task automatic bus_traffic();
    logic [31:0] value;
    logic [1:0]  response;
    bit          lost;
    longint      accept;
    int          resets;
    resets = cfg_resets;
    while (traffic_on && cfg_resets == resets) begin
      axi_read(ADDR_SURFACE + 12'(4 * random_range(0, 511)), value, response, lost, accept);
      if (!lost) begin
        axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, response, lost, accept);
      end
    end
  endtask

  task automatic run_reset_both();
    int          cycles;
    logic [31:0] status;
    watchdog_end = 100_000;
    reset_all();
    smp_garbage      = 1'b1;
    sink_mode        = SINK_RANDOM;
    axi_random_ready = 1'b1;

    // both resets during a search and bus traffic
    load_case("bin_near_tie");
    prepare_search(30, 0, 1'b1);
    start_search();
    while (core_cycle < search_start + 4000) begin
      core_step();
    end
    traffic_on = 1'b1;
    fork
      bus_traffic();
      begin
        core_steps(37 + random_range(0, 7));
        apply_reset(1'b1, 1'b1);
        traffic_on = 1'b0;
      end
    join
    read_status(status);
    wait_engine_served("engine out of reset");
    check_status(ST_ALL, ST_BANK, "STATUS after both resets");
    check_config("register reset values after both resets");
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after both resets");
    check_register(ADDR_RESULT, 32'h0, "RESULT[0] after both resets");
    cfg_steps(20);

    // normal operation
    prepare_search(0, 0, 1'b1);
    run_search(cycles);
    check_after_search(cycles);
  endtask

  // ==========================================================================
  // Run: irq
  // ==========================================================================

  // Hold the last word until the caller releases it
  task automatic wait_last_word_offered();
    wait_word_offered(5, "DONE");
    cfg_step();
  endtask

  task automatic wait_irq(input logic level, input int steps, output longint edge_cycle, input string what);
    for (int i = 0; i <= steps; i++) begin
      if (irq === level) begin
        edge_cycle = core_cycle - 1;
        return;
      end
      cfg_step();
    end
    edge_cycle = 0;
    fail($sformatf("%s: irq not %b within %0d clk_cfg cycles", what, level, steps));
  endtask

  task automatic run_irq();
    int          cycles;
    longint      release_cycle;
    longint      rise_cycle;
    longint      fall_cycle;
    longint      offer_cycle;
    longint      clear_cycle;
    longint      accept;
    int          rise_delay;
    int          fall_delay;
    int          gap;
    logic [1:0]  response;
    bit          lost;
    bit          seen_high;
    logic [31:0] status;
    watchdog_end = 110_000;
    reset_all();
    smp_garbage = 1'b1;
    sink_mode   = SINK_MANUAL;
    check_irq(1'b0, "after reset");

    // NOT_READY raised, masked and cleared
    command(CMD_START, SLVERR);
    cfg_steps(3);
    check_irq(1'b0, "NOT_READY while masked");
    check_status(ST_ALL & ~ST_FULL, ST_NOT_READY | ST_BANK, "NOT_READY set");
    write_register(ADDR_IRQ_ENABLE, 32'h4, OKAY);
    cfg_steps(2);
    check_irq(1'b1, "NOT_READY enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h3, OKAY);
    cfg_steps(2);
    check_irq(1'b0, "NOT_READY masked");
    write_register(ADDR_IRQ_ENABLE, 32'h4, OKAY);
    clear_sticky(32'h0000_00FF);
    clear_sticky(ST_DONE | ST_REFUSED);
    cfg_steps(2);
    check_irq(1'b1, "NOT_READY kept by writes of other bits");
    clear_sticky(ST_NOT_READY);
    cfg_steps(2);
    check_irq(1'b0, "NOT_READY cleared");
    check_status(ST_NOT_READY, 32'h0, "NOT_READY cleared");

    // REFUSED during a search
    load_case("edge_phase_0");
    sink_hold_words = 5;
    sink_release    = 0;
    prepare_search(2, 0, 1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h2, OKAY);
    start_search();
    command(CMD_RESUME, SLVERR);
    cfg_steps(2);
    check_irq(1'b1, "REFUSED enabled");
    clear_sticky(ST_REFUSED);
    cfg_steps(2);
    check_irq(1'b0, "REFUSED cleared");

    // delay from the last word to irq, the word taken on a clk_cfg edge
    write_register(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    wait_last_word_offered();
    release_cycle = core_cycle + 2;
    sink_release  = release_cycle;
    wait_irq(1'b1, 40, rise_cycle, "DONE raised");
    rise_delay = int'(rise_cycle - (release_cycle + 1));
    finish_search(cycles, 1'b1);

    // mask and clear
    write_register(ADDR_IRQ_ENABLE, 32'h6, OKAY);
    cfg_steps(2);
    check_irq(1'b0, "DONE masked");
    check_status(ST_DONE, ST_DONE, "DONE kept while masked");
    write_register(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    cfg_steps(2);
    check_irq(1'b1, "DONE unmasked");
    cfg_step();
    offer_cycle = core_cycle;
    fork
      axi_write(ADDR_STATUS, ST_DONE, 4'hF, response, lost, accept);
      wait_irq(1'b0, 20, fall_cycle, "DONE cleared");
    join
    fall_delay = int'(fall_cycle - (offer_cycle + 1));
    check_status(ST_DONE, 32'h0, "DONE cleared");
    $display("irq rises %0d clk_core cycles after the last word, falls %0d after a clear is offered",
             rise_delay, fall_delay);
    check_after_search(cycles);

    // The clear is offered so that its fall of irq and the rise from DONE
    // would land on one edge. Both pass the same status register, so the
    // clear and the event then meet in one cycle, and a lost DONE never
    // shows on irq.
    load_case("vec1");
    sink_release = 0;
    prepare_search(0, 0, 1'b1);
    start_search();
    wait_last_word_offered();
    gap           = rise_delay - fall_delay;
    release_cycle = core_cycle + 2 + (gap < 0 ? -gap : 0);
    clear_cycle   = core_cycle + 2 + (gap > 0 ? gap : 0);
    sink_release  = release_cycle;
    seen_high     = 1'b0;
    fork
      begin
        while (core_cycle < clear_cycle) begin
          cfg_step();
        end
        axi_write(ADDR_STATUS, ST_DONE, 4'hF, response, lost, accept);
      end
      begin
        for (int i = 0; i < 40; i++) begin
          cfg_step();
          if (irq === 1'b1) begin
            seen_high = 1'b1;
          end
        end
      end
    join
    finish_search(cycles, 1'b0);
    read_status(status);
    if (!seen_high) begin
      fail("DONE lost to a clear in the cycle of its event");
    end else if ((status & ST_DONE) !== 32'h0) begin
      $display("NOTE DONE kept by a clear in the cycle of its event");
    end else begin
      $display("NOTE the clear came after the DONE event");
    end
    check_irq((status & ST_DONE) !== 32'h0, "irq follows DONE");
    sink_hold_words = 6;
    check_after_search(cycles);
  endtask

  // ==========================================================================
  // Run: surface
  // ==========================================================================

  task automatic check_whole_surface(input string what);
    logic [31:0] value;
    int          wrong;
    wrong = 0;
    for (int h = 0; h < 512; h++) begin
      read_register(ADDR_SURFACE + 12'(4 * h), value, OKAY);
      if (value !== readable_surface[h]) begin
        wrong = wrong + 1;
        if (wrong <= 4) begin
          fail($sformatf("%s: SURFACE[%0d] reads 0x%08h, expected 0x%08h", what, h, value, readable_surface[h]));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d surface entries wrong", what, wrong));
    end
  endtask

  task automatic run_surface();
    int cycles;
    watchdog_end = 140_000;
    reset_all();
    smp_garbage = 1'b1;
    sink_mode   = SINK_READY;

    // START while capture runs
    command(CMD_START, SLVERR);
    check_status(ST_BUSY | ST_NOT_READY | ST_FROZEN, ST_NOT_READY, "START while capture runs");
    clear_sticky(ST_NOT_READY);
    core_steps(1100);
    check_status(ST_FULL | ST_FROZEN | ST_BUSY, ST_FULL, "capture full and running");
    command(CMD_START, SLVERR);
    check_status(ST_BUSY | ST_NOT_READY, ST_NOT_READY, "START while full but not frozen");
    clear_sticky(ST_NOT_READY);

    // first search
    load_case("nominal");
    prepare_search(250, 0, 1'b1);
    run_search(cycles);
    check_whole_surface("first search");
    check_result_registers();

    // a freeze with fewer than 1,024 new samples
    command(CMD_RESUME, OKAY);
    check_status(ST_FROZEN | ST_FULL, 32'h0, "resumed");
    smp_garbage = 1'b0;
    feed_garbage(600);
    core_steps(4);
    command(CMD_FREEZE, OKAY);
    check_status(ST_FROZEN | ST_FULL | ST_BUSY, ST_FROZEN, "frozen before full");
    command(CMD_START, SLVERR);
    check_status(ST_BUSY | ST_NOT_READY, ST_NOT_READY, "START before full");
    clear_sticky(ST_NOT_READY);
    smp_garbage = 1'b1;
    check_surface(7, 8, 61);

    // second search, with the first surface read while it runs
    load_case("edge_phase_511");
    prepare_search(0, 1, 1'b1);
    start_search();
    check_whole_surface("first search during the second");
    if (core_cycle > search_start + 30000) begin
      fail("surface read during the search ran late");
    end
    finish_search(cycles, 1'b1);
    check_whole_surface("second search");
    check_after_search(cycles);
  endtask

  // ==========================================================================
  // Run: random_start
  // ==========================================================================

  task automatic run_random_start();
    string cases [4] = '{"phase_wrap", "edge_phase_0", "saturation", "nominal"};
    int    cycles;
    watchdog_end = 70_000;
    smp_garbage  = 1'b1;
    sink_mode    = SINK_RANDOM;

    // garbage on every input with the resets released
    for (int i = 0; i < 600; i++) begin
      core_step();
      test_mode     = random32() >= 32'hC000_0000;
      scan_en       = random32() >= 32'h8000_0000;
      scan_in       = random32();
      s_axi_awaddr  = 12'(random32());
      s_axi_awvalid = random32() >= 32'h8000_0000;
      s_axi_wdata   = random32();
      s_axi_wstrb   = 4'(random32());
      s_axi_wvalid  = random32() >= 32'h8000_0000;
      s_axi_bready  = random32() >= 32'h8000_0000;
      s_axi_araddr  = 12'(random32());
      s_axi_arvalid = random32() >= 32'h8000_0000;
      s_axi_rready  = random32() >= 32'h8000_0000;
    end
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    // resets at their minimum length from that state
    reset_all();
    sink_flush();
    sink_mode = SINK_READY;
    load_case(cases[seed % 4]);
    prepare_search(2 * random_range(0, 300), random_range(0, 1), 1'b1);
    run_search(cycles);
    check_after_search(cycles);
  endtask

  // ==========================================================================
  // Accesses across a reset
  // ==========================================================================

  // clk_cfg cycles from the start of a trial to its access
  localparam int TRIAL_LEAD = 6;

  typedef enum int {
    TRIAL_NONE,
    TRIAL_CORE,
    TRIAL_CFG
  } trial_reset_t;

  bit          trial_accepted;
  bit          trial_withdrawn;
  bit          trial_answered;
  bit          trial_late;
  logic [1:0]  trial_response;
  logic [31:0] trial_data;
  longint      trial_accept_cycle;
  longint      trial_answer_cycle;
  int          trial_edges_before;
  longint      trial_fall_cycle;
  longint      trial_rise_edge;
  longint      trial_answer_edge;

  // One access, offered at a configuration step, with one reset port low for
  // the minimum length from the falling clk_core edge `offset` cycles after
  // that step. The channels are driven here, so that the access can be
  // followed through the reset. An offer not yet accepted when rst_cfg_n
  // falls is taken back, as by a master on the same reset.
  task automatic crossing_trial(input trial_reset_t kind, input bit write, input logic [11:0] address,
                                input logic [31:0] data, input int offset);
    longint offer_cycle;
    longint fall_cycle;
    longint end_cycle;
    longint fall_edge;
    bit     fallen;
    bit     address_done;
    bit     data_done;
    bit     drop_address;
    bit     drop_data;
    int     responses;
    if (!at_step_point()) begin
      cfg_step();
    end
    cfg_steps(2);
    offer_cycle        = core_cycle + 2 * TRIAL_LEAD;
    fall_cycle         = offer_cycle + offset;
    trial_fall_cycle   = fall_cycle;
    end_cycle          = (fall_cycle > offer_cycle ? fall_cycle : offer_cycle) + RESET_CYCLES
                         + 2 * (CORE_RESET_SERVED + COMMAND_LIMIT);
    trial_accepted     = 1'b0;
    trial_withdrawn    = 1'b0;
    trial_answered     = 1'b0;
    trial_late         = 1'b0;
    trial_response     = 2'bxx;
    trial_data         = 'x;
    trial_accept_cycle = 0;
    trial_answer_cycle = 0;
    trial_edges_before = -1;
    trial_rise_edge    = 0;
    trial_answer_edge  = 0;
    fallen             = 1'b0;
    fall_edge          = 0;
    address_done       = 1'b0;
    data_done          = !write;
    drop_address       = 1'b0;
    drop_data          = 1'b0;
    responses          = 0;
    s_axi_bready       = 1'b1;
    s_axi_rready       = 1'b1;
    fork
      begin
        if (kind != TRIAL_NONE) begin
          while (core_cycle < fall_cycle) begin
            @(negedge clk_core);
          end
          fall_edge = cfg_edges;
          fallen    = 1'b1;
          if (kind == TRIAL_CFG && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
            trial_withdrawn = 1'b1;
          end
          apply_reset(kind == TRIAL_CORE, kind == TRIAL_CFG);
          trial_rise_edge = cfg_edges;
        end
      end
      begin
        while (core_cycle < end_cycle) begin
          // after a reset port that falls on this edge, before the monitor
          @(negedge clk_core);
          #(0.001);
          if (clk_cfg !== 1'b0) begin
            continue;
          end

          // offer, and take back what the last edge accepted
          if (drop_address) begin
            s_axi_awvalid = 1'b0;
            s_axi_arvalid = 1'b0;
          end
          if (drop_data) begin
            s_axi_wvalid = 1'b0;
          end
          drop_address = 1'b0;
          drop_data    = 1'b0;
          if (core_cycle == offer_cycle) begin
            if (write) begin
              s_axi_awaddr  = address;
              s_axi_awvalid = 1'b1;
              s_axi_wdata   = data;
              s_axi_wstrb   = 4'hF;
              s_axi_wvalid  = 1'b1;
            end else begin
              s_axi_araddr  = address;
              s_axi_arvalid = 1'b1;
            end
          end

          // handshakes at the coming edge
          if (write) begin
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
              address_done = 1'b1;
              drop_address = 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
              data_done = 1'b1;
              drop_data = 1'b1;
            end
          end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            address_done = 1'b1;
            drop_address = 1'b1;
          end
          if (address_done && data_done && !trial_accepted) begin
            trial_accepted     = 1'b1;
            trial_accept_cycle = core_cycle + 1;
            trial_edges_before = fallen ? int'(cfg_edges - fall_edge) : -1;
          end
          if ((write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
            responses = responses + 1;
            if (responses == 1) begin
              trial_answered     = 1'b1;
              trial_response     = write ? s_axi_bresp : s_axi_rresp;
              trial_data         = write ? 32'h0 : s_axi_rdata;
              trial_answer_cycle = core_cycle - 1;
              trial_answer_edge  = cfg_edges;
              trial_late         = kind == TRIAL_CFG && fallen && cfg_edges - fall_edge >= CFG_RESET_IN;
            end else begin
              fail($sformatf("0x%03h: %0d responses to one access", address, responses));
            end
          end
        end
      end
    join
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // The answer came once the engine could be served again
  function automatic bit trial_released();
    return trial_rise_edge != 0 && trial_answered && trial_answer_edge >= trial_rise_edge + 2;
  endfunction

  typedef enum int {
    ACCESS_READ,
    ACCESS_STATUS,
    ACCESS_COMMAND
  } access_t;

  // Outcome of an access that needs the engine: the true value with OKAY
  // (either of two where a search ends), SLVERR with RDATA zero while the
  // engine is in reset, or no answer when the register file's own reset cut
  // the transfer before its response was taken. A rst_core_n that fell the
  // latency's number of clk_cfg edges ahead of the handshake leaves the
  // engine in reset only. STATUS then reads CORE_RESET alone, with the
  // sticky bits either kept or cleared. An answer two clk_cfg edges or more
  // after rst_core_n rose may already come from the engine out of reset,
  // with the value given as `after`.
  task automatic judge_access(input trial_reset_t kind, input access_t access, input string what,
                              input int offset, input logic [31:0] value, input logic [31:0] other,
                              input logic [31:0] after);
    string label;
    bit    in_reset;
    bit    forced;
    bit    released;
    int    limit;
    label    = $sformatf("%s, %s at offset %0d", what, kind == TRIAL_CORE ? "rst_core_n" : "rst_cfg_n", offset);
    released = kind == TRIAL_CORE && trial_released();
    forced   = kind == TRIAL_CORE && trial_edges_before >= CORE_RESET_SEEN && !released;
    limit    = 2 * (access == ACCESS_COMMAND ? COMMAND_LIMIT : ANSWER_LIMIT);
    if (!trial_accepted) begin
      if (!trial_withdrawn) begin
        fail($sformatf("%s: not accepted", label));
      end
      return;
    end
    if (!trial_answered) begin
      if (kind != TRIAL_CFG || trial_fall_cycle >= trial_accept_cycle + limit + 2) begin
        fail($sformatf("%s: no response", label));
      end
      return;
    end
    if (trial_late) begin
      fail($sformatf("%s: response after the register file's reset asserted", label));
    end
    if (trial_answer_cycle - trial_accept_cycle > limit) begin
      fail($sformatf("%s: answered %0d clk_core cycles after its handshake", label,
                     trial_answer_cycle - trial_accept_cycle));
    end

    if (access == ACCESS_STATUS) begin
      in_reset = trial_response === OKAY && trial_data[5:0] === ST_CORE_RESET[5:0] && trial_data[7:6] === 2'b00
                 && (trial_data[10:8] === 3'b000 || trial_data[10:8] === value[10:8]) && trial_data[31:11] === '0;
      if (released && trial_response === OKAY && trial_data === after) begin
        return;
      end
      if (forced && !in_reset) begin
        fail($sformatf("%s: STATUS 0x%03h %b, expected the engine in reset", label, trial_data, trial_response));
      end else if (trial_response !== OKAY || (trial_data !== value && !(kind == TRIAL_CORE && in_reset))) begin
        fail($sformatf("%s: STATUS 0x%03h %b, expected 0x%03h%s", label, trial_data, trial_response, value,
                       kind == TRIAL_CORE ? " or the engine in reset" : ""));
      end
    end else if (trial_response === SLVERR) begin
      if (kind != TRIAL_CORE) begin
        fail($sformatf("%s: SLVERR with the engine running", label));
      end else if (trial_data !== 32'h0) begin
        fail($sformatf("%s: SLVERR with data 0x%08h", label, trial_data));
      end
    end else if (trial_response === OKAY) begin
      if (released && access == ACCESS_READ && trial_data === after) begin
        return;
      end
      if (forced) begin
        fail($sformatf("%s: OKAY %0d clk_cfg edges after rst_core_n fell", label, trial_edges_before));
      end else if (access == ACCESS_READ && trial_data !== value && trial_data !== other) begin
        fail($sformatf("%s: OKAY with 0x%08h, true value 0x%08h", label, trial_data, value));
      end
    end else begin
      fail($sformatf("%s: response %b", label, trial_response));
    end
  endtask

  // The AXI port takes a transfer again within its latency after rst_cfg_n
  // rises
  task automatic port_after_cfg_reset();
    longint rise_edge;
    cfg_step();
    apply_reset(1'b0, 1'b1);
    rise_edge     = cfg_edges;
    s_axi_araddr  = ADDR_VEC_COUNT;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && cfg_edges < rise_edge + 4 * CFG_RESET_OUT) begin
      cfg_step();
    end
    if (cfg_edges + 1 - rise_edge > CFG_RESET_OUT) begin
      fail($sformatf("read after rst_cfg_n accepted %0d clk_cfg edges after it rose", cfg_edges + 1 - rise_edge));
    end
    cfg_step();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cfg_edges < rise_edge + 8 * CFG_RESET_OUT) begin
      cfg_step();
    end
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== 32'd1) begin
      fail($sformatf("first read after rst_cfg_n: VEC_COUNT 0x%08h %b", s_axi_rdata, s_axi_rresp));
    end
    cfg_step();
  endtask

  // Plain trials give the answer delays that set the ranges of offsets
  task automatic answer_delay(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output int delay);
    crossing_trial(TRIAL_NONE, write, address, data, 0);
    if (!trial_answered || trial_response !== OKAY) begin
      fail($sformatf("plain access to 0x%03h answered %b", address, trial_response));
    end
    delay = int'(trial_answer_cycle - trial_accept_cycle);
  endtask

  // Capture frozen and full for a START, with ABORTED clear
  task automatic ready_for_start();
    logic [31:0] status;
    read_status(status);
    if ((status & (ST_FROZEN | ST_FULL | ST_ABORTED)) !== (ST_FROZEN | ST_FULL)) begin
      if ((status & ST_ABORTED) !== 32'h0) begin
        cfg_step();
        apply_reset(1'b1, 1'b0);
        wait_engine_served("engine out of reset before a START");
      end
      prepare_search(0, 0, 1'b0);
    end
  endtask

  // A RESULT register whose value is not zero, so that a cleared one shows
  function automatic int nonzero_result_word();
    int word;
    for (int i = 0; i < 12; i++) begin
      word = random_range(0, 11);
      if (completed_words[word / 2][32 * (word % 2) +: 32] !== 32'h0) begin
        break;
      end
    end
    return word;
  endfunction

  task automatic start_trial(input trial_reset_t kind, input int offset);
    logic [31:0] status;
    logic [31:0] later;
    string       label;
    label = $sformatf("START, %s at offset %0d", kind == TRIAL_CORE ? "rst_core_n" : "rst_cfg_n", offset);
    ready_for_start();
    crossing_trial(kind, 1'b1, ADDR_CONTROL, CMD_START, offset);
    judge_access(kind, ACCESS_COMMAND, "START", offset, 32'h0, 32'h0, 32'h0);
    if (kind == TRIAL_CORE) begin
      wait_engine_served("engine out of reset after a START");
    end

    // whole or not at all, and never replayed
    read_status(status);
    cfg_steps(30);
    read_status(later);
    if (later !== status || res_valid !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%03h, then 0x%03h 30 clk_cfg cycles later", label, status, later));
    end
    if ((status & ST_BUSY) !== 32'h0) begin
      fail($sformatf("%s: search running after the reset", label));
    end
    // a START decided once the engine is back finds capture not frozen
    if (kind == TRIAL_CORE && status !== ST_BANK
        && !(trial_released() && trial_response === SLVERR && status === (ST_BANK | ST_NOT_READY))) begin
      fail($sformatf("%s: STATUS 0x%03h after the engine reset", label, status));
    end
    if (kind == TRIAL_CFG) begin
      if (trial_answered && trial_response === OKAY && (status & ST_ABORTED) === 32'h0) begin
        fail($sformatf("%s: taken, but no search was aborted", label));
      end
      if (!trial_accepted && (status & ST_ABORTED) !== 32'h0) begin
        fail($sformatf("%s: never accepted, but a search was aborted", label));
      end
    end
  endtask

  // One CONTROL write, offered for a single clk_cfg edge, with rst_cfg_n
  // falling `offset` clk_core cycles after the offer. Gives the handshake's
  // clk_cfg edge counted from the fall, or -1 where the slave did not take
  // it. The synchronisers resolve at once in simulation, so a fall just after
  // a clk_cfg edge also stands for one just before it whose first stage went
  // metastable, and the edges are counted from that earlier fall.
  task automatic command_near_cfg_reset(input logic [31:0] bits, input int offset, output int handshake);
    longint offer_cycle;
    longint fall_cycle;
    longint fall_edge;
    longint handshake_edge;
    bit     accepted;
    if (!at_step_point()) begin
      cfg_step();
    end
    cfg_steps(2);
    offer_cycle    = core_cycle + 2 * TRIAL_LEAD;
    fall_cycle     = offer_cycle + offset;
    fall_edge      = 0;
    handshake_edge = 0;
    accepted       = 1'b0;
    s_axi_bready   = 1'b1;
    fork
      begin
        while (core_cycle < fall_cycle) begin
          @(negedge clk_core);
        end
        fall_edge = cfg_edges - (clk_cfg === 1'b1 ? 1 : 0);
        apply_reset(1'b0, 1'b1);
      end
      begin
        while (core_cycle < offer_cycle) begin
          @(negedge clk_core);
        end
        #(0.001);
        s_axi_awaddr  = ADDR_CONTROL;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = bits;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        accepted      = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
        @(negedge clk_core);
        handshake_edge = cfg_edges;
        s_axi_awvalid  = 1'b0;
        s_axi_wvalid   = 1'b0;
      end
    join
    handshake = accepted ? int'(handshake_edge - fall_edge) : -1;
  endtask

  // START and FREEZE with the handshake from one clk_core cycle after the
  // fall of rst_cfg_n back to the last edge that the slave takes. Each
  // command whose pulse reaches the engine from the mask's latency on must
  // leave STATUS as it was.
  task automatic commands_under_cfg_mask();
    logic [31:0] commands [2] = '{CMD_START, CMD_FREEZE};
    logic [31:0] watched;
    logic [31:0] earlier;
    logic [31:0] status;
    int          handshake;
    string       name;
    string       label;
    for (int c = 0; c < 2; c++) begin
      name    = commands[c] == CMD_START ? "START" : "FREEZE";
      watched = commands[c] == CMD_START ? ST_BUSY | ST_ABORTED | ST_FROZEN : ST_BUSY | ST_FROZEN;
      for (int offset = 1; offset >= -2 * CFG_RESET_IN + 2; offset--) begin
        if (commands[c] == CMD_START) begin
          ready_for_start();
        end else begin
          read_status(earlier);
          if ((earlier & (ST_BUSY | ST_FROZEN)) !== 32'h0) begin
            command(CMD_RESUME, OKAY);
          end
        end
        read_status(earlier);
        command_near_cfg_reset(commands[c], offset, handshake);
        label = handshake < 0 ? $sformatf("%s with rst_cfg_n at offset %0d, not taken", name, offset)
                : $sformatf("%s with rst_cfg_n at offset %0d, handshake at clk_cfg edge %0d", name, offset, handshake);
        $display("%s", label);
        if (offset > 0 && handshake < 0) begin
          fail($sformatf("%s: not accepted", label));
        end
        cfg_steps(8);
        read_status(status);
        if ((handshake < 0 || handshake + COMMAND_STAGE >= CFG_MASK_IN) && (status & watched) !== (earlier & watched)) begin
          fail($sformatf("%s: STATUS 0x%03h, was 0x%03h, although the engine ignores commands by then",
                         label, status, earlier));
        end
        sink_flush();
      end
    end
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  // The engine is reset while the given word of a message is offered and
  // held, so the sink keeps the words before it as a partial message. The
  // reset falls `offset` clk_core cycles after a RESULT read is offered,
  // which returns the last search's word or this one's.
  task automatic cut_message(input int position, input int offset);
    int          taken;
    int          word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    sink_mode       = SINK_MANUAL;
    sink_hold_words = position;
    sink_release    = 0;
    counter_index   = 0;
    start_search();
    wait_word_offered(position, "message cut by the engine reset");
    core_steps(random_range(1, 6));
    word      = nonzero_result_word();
    old_value = completed_words[word / 2][32 * (word % 2) +: 32];
    new_value = started_words[word / 2][32 * (word % 2) +: 32];
    crossing_trial(TRIAL_CORE, 1'b0, ADDR_RESULT + 12'(4 * word), 32'h0, offset);
    judge_access(TRIAL_CORE, ACCESS_READ, $sformatf("RESULT register %0d", word), offset, old_value, new_value,
                 32'h0);
    if (word_index != position) begin
      fail($sformatf("engine reset under word %0d: the sink holds %0d words", position, word_index));
    end
    taken           = words_taken;
    sink_hold_words = 6;
    wait_engine_served("engine out of reset after a cut message");
    check_register(ADDR_RESULT + 12'(4 * word), 32'h0, "RESULT after the engine reset");
    if (words_taken != taken || res_valid !== 1'b0) begin
      fail($sformatf("engine reset under word %0d: %0d more words offered", position, words_taken - taken));
    end
  endtask

  // The register file is reset while the given word is offered and held.
  // The search goes on, and all six words must arrive once and in order.
  // DONE is judged only when the last word is taken after the register file
  // is sure to be out of reset.
  task automatic cross_message(input int position);
    int     cycles;
    int     dropped;
    int     taken;
    bit     aligned;
    longint rise_edge;
    dropped         = partials_dropped;
    sink_mode       = SINK_MANUAL;
    sink_hold_words = position;
    sink_release    = 0;
    start_search();
    wait_word_offered(position, "message across the register reset");
    core_steps(random_range(1, 6));
    apply_reset(1'b0, 1'b1);
    rise_edge = cfg_edges;
    core_steps(random_range(0, 12));
    sink_hold_words = 6;
    finish_search(cycles, cfg_edges >= rise_edge + CFG_RESET_OUT);
    taken = words_taken;
    cfg_steps(8);
    if (words_taken != taken) begin
      fail($sformatf("register reset under word %0d: %0d words after the message", position, words_taken - taken));
    end
    check_result_registers();

    // the partial message of the cut is dropped at this one's word 0
    if (partials_dropped - dropped != (position > 0 ? 1 : 0)) begin
      fail($sformatf("cut under word %0d: %0d partial messages dropped", position, partials_dropped - dropped));
    end

    // A plain six-word counter takes the words of the cut and the head of
    // this message as one message
    aligned = counter_index == 0 && counter_message == taken_words;
    if (position > 0 && aligned) begin
      fail($sformatf("cut under word %0d: a six-word counter stays aligned", position));
    end else if (position == 0 && !aligned) begin
      fail("no cut words, yet the six-word counter is misaligned");
    end else if (position > 0) begin
      $display("NOTE cut under word %0d: a six-word counter takes 0x%016h as word 0 and is %0d words off",
               position, counter_message[0], counter_index);
    end
  endtask

  // Each position of a message is cut by the engine reset, and the next
  // message crosses a register file reset at the same position. The cuts
  // also sweep a RESULT read over the clk_cfg cycles before its answer,
  // each with the results of a completed search.
  task automatic run_framing();
    string cases [6] = '{"vec1", "phase_wrap", "mixed_symbols", "edge_phase_0", "bin_near_tie", "nominal"};
    int    cycles;
    int    read_delay;
    watchdog_end = 580_000;
    reset_all();
    smp_garbage = 1'b1;
    answer_delay(1'b0, ADDR_CYCLES, 32'h0, read_delay);
    load_case(cases[5]);
    prepare_search(2 * random_range(0, 100), 0, 1'b1);
    run_search(cycles);
    for (int position = 0; position < 6; position++) begin
      cut_message(position, read_delay - 5 + position);
      load_case(cases[position]);
      prepare_search(2 * random_range(0, 100), random_range(0, 1), 1'b1);
      cross_message(position);

      // the register reset cleared the configuration, and the snapshot stays
      write_case_config();
    end
  endtask

  // ==========================================================================
  // Run: crossing
  // ==========================================================================

  // The engine is reset `offset` clk_core cycles after a CYCLES read is
  // offered
  task automatic cycles_across_reset(input int offset);
    logic [31:0] value;
    read_register(ADDR_CYCLES, value, OKAY);
    crossing_trial(TRIAL_CORE, 1'b0, ADDR_CYCLES, 32'h0, offset);
    judge_access(TRIAL_CORE, ACCESS_READ, "CYCLES", offset, value, value, 32'h0);
    wait_engine_served("engine out of reset after a CYCLES read");
    check_register(ADDR_CYCLES, 32'h0, "CYCLES after the engine reset");
  endtask

  // Each reset alone at every clk_core edge around the answer of a STATUS,
  // SURFACE, RESULT and CYCLES read and of a START. The engine reset's sweep
  // of RESULT reads, which needs a completed search for each offset, runs
  // on the cuts of the framing run.
  task automatic run_crossing();
    int          cycles;
    int          read_delay;
    int          surface_delay;
    int          command_delay;
    int          entry;
    int          word;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] bank_one [0:511];
    logic [11:0] registers [3] = '{ADDR_RESULT, ADDR_CYCLES, ADDR_STATUS};
    string       names [3]     = '{"RESULT", "CYCLES", "STATUS"};
    watchdog_end = 420_000;
    reset_all();
    sink_mode = SINK_READY;

    // two searches, so that both surface banks hold a known surface
    load_case("nominal");
    prepare_search(2 * random_range(0, 100), 0, 1'b1);
    run_search(cycles);
    start_search();
    finish_search(cycles, 1'b1);
    check_after_search(cycles);
    bank_one = readable_surface;

    answer_delay(1'b0, ADDR_CYCLES, 32'h0, read_delay);
    answer_delay(1'b0, ADDR_SURFACE, 32'h0, surface_delay);
    answer_delay(1'b1, ADDR_CONTROL, CMD_FREEZE, command_delay);
    $display("answer delays in clk_core cycles: register %0d, surface %0d, command %0d",
             read_delay, surface_delay, command_delay);

    // register file reset around reads of engine values
    port_after_cfg_reset();
    for (int r = 0; r < 3; r++) begin
      for (int offset = 1; offset <= read_delay + 3; offset++) begin
        word = (r == 0) ? nonzero_result_word() : 0;
        read_register(registers[r] + 12'(4 * word), value, OKAY);
        crossing_trial(TRIAL_CFG, 1'b0, registers[r] + 12'(4 * word), 32'h0, offset);
        judge_access(TRIAL_CFG, r == 2 ? ACCESS_STATUS : ACCESS_READ, names[r], offset, value, value, value);
        check_register(registers[r] + 12'(4 * word), r == 2 ? value & ~(ST_DONE | ST_REFUSED | ST_NOT_READY) : value,
                       {names[r], " after the register reset"});
      end
    end
    for (int offset = 1; offset <= surface_delay + 3; offset++) begin
      entry = random_range(0, 511);
      crossing_trial(TRIAL_CFG, 1'b0, ADDR_SURFACE + 12'(4 * entry), 32'h0, offset);
      judge_access(TRIAL_CFG, ACCESS_READ, $sformatf("SURFACE[%0d]", entry), offset, readable_surface[entry],
                   readable_surface[entry], readable_surface[entry]);
      check_surface(entry, 1, 1);
    end
    check_result_registers();

    // engine reset around CYCLES reads, each after a completed search
    write_case_config();
    for (int offset = read_delay - 5; offset <= read_delay; offset++) begin
      if (offset != read_delay - 5) begin
        ready_for_start();
        run_search(cycles);
      end
      cycles_across_reset(offset);
    end

    // Engine reset around STATUS and SURFACE reads. Capture is frozen short
    // of full, so that a START is refused and STATUS differs from its
    // values in and after the reset. From the first reset on, bank 1 is read.
    command(CMD_RESUME, OKAY);
    for (int offset = -2 * CORE_RESET_SEEN - 2; offset <= read_delay + 2; offset++) begin
      command(CMD_FREEZE, OKAY);
      command(CMD_START, SLVERR);
      read_status(status);
      crossing_trial(TRIAL_CORE, 1'b0, ADDR_STATUS, 32'h0, offset);
      judge_access(TRIAL_CORE, ACCESS_STATUS, "STATUS", offset, status, status, ST_BANK);
      wait_engine_served("engine out of reset after a STATUS read");
      check_status(ST_ALL, ST_BANK, "STATUS after the engine reset");
    end
    for (int offset = -2 * CORE_RESET_SEEN - 2; offset <= surface_delay + 2; offset++) begin
      entry = random_range(0, 511);
      while (bank_one[entry] === 32'h0) begin
        entry = (entry + 1) % 512;
      end
      crossing_trial(TRIAL_CORE, 1'b0, ADDR_SURFACE + 12'(4 * entry), 32'h0, offset);
      judge_access(TRIAL_CORE, ACCESS_READ, $sformatf("SURFACE[%0d]", entry), offset, bank_one[entry],
                   bank_one[entry], bank_one[entry]);
      wait_engine_served("engine out of reset after a SURFACE read");
      readable_surface = bank_one;
      readable_known   = 1'b1;
      check_surface(entry, 1, 1);
    end

    // START cut by either reset
    for (int offset = -2 * CORE_RESET_SEEN - 2; offset <= command_delay + 2; offset++) begin
      start_trial(TRIAL_CORE, offset);
    end
    for (int offset = 1; offset <= command_delay + 3; offset++) begin
      start_trial(TRIAL_CFG, offset);
    end

    // commands the engine must ignore
    commands_under_cfg_mask();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  bit chosen = 1'b0;

  task automatic end_run();
    sink_mode = SINK_READY;
    cfg_steps(100);
    if (expected_words.size() != 0 || word_index != 0) begin
      fail($sformatf("%0d result words missing at the end", expected_words.size()));
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    foreach (longest_hold[i]) begin
      longest_hold[i] = 0;
    end
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "backpressure", "axi", "reset_core", "reset_cfg", "reset_both",
      "irq", "surface", "random_start", "framing", "crossing": chosen = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own, which keeps the simulator's build small
  initial begin
    wait (chosen);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "backpressure") begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "axi") begin
      run_axi();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "reset_core") begin
      run_reset_core();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "reset_cfg") begin
      run_reset_cfg();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "reset_both") begin
      run_reset_both();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "irq") begin
      run_irq();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "surface") begin
      run_surface();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "random_start") begin
      run_random_start();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "framing") begin
      run_framing();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test_name == "crossing") begin
      run_crossing();
      end_run();
    end
  end

endmodule
