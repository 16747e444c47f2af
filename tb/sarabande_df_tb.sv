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
      // let the stimulus of this step settle first
      #(0.001);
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
    if (!ended || case_results[0][63:56] !== 8'h0 || case_results[5][63:56] !== 8'h0
        || case_samples[1023] === {6{32'hA5A5_A5A5}} || case_surface[511] === 32'hA5A5_A5A5) begin
      fail($sformatf("case %s: files missing or short in tests/cases", name));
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

  sink_mode_t  sink_mode          = SINK_READY;
  longint      sink_release       = 0;
  int          sink_hold_words    = 6;
  bit          sink_on            = 1'b0;
  logic [63:0] expected_words [$];
  int          alternative_number = -1;
  int          word_index         = 0;
  int          searches_completed = 0;
  logic [63:0] taken_words [0:5];
  int          longest_hold [0:5];
  int          hold_left          = 0;
  int          hold_count         = 0;
  bit          word_held          = 1'b0;
  logic [63:0] word_held_data;
  int          word_held_resets   = 0;

  task automatic sink_flush();
    expected_words.delete();
    word_index = 0;
  endtask

  task automatic sink_take(input logic [63:0] word);
    logic [63:0] expected;
    if (expected_words.size() == 0) begin
      fail($sformatf("unexpected result word 0x%016h", word));
      return;
    end
    expected = expected_words.pop_front();
    if (word_index == 0 && word !== expected && alternative_number >= 0
        && word[55:0] === expected[55:0] && word[63:56] === 8'(alternative_number)) begin
      $display("NOTE search number %0d seen where %0d was counted (search after an abort)",
               word[63:56], expected[63:56]);
    end else if (word !== expected) begin
      fail($sformatf("case %s word %0d: 0x%016h, expected 0x%016h", case_name, word_index, word, expected));
    end
    taken_words[word_index] = word;
    word_index = word_index + 1;
    if (word_index == 6) begin
      word_index         = 0;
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
        res_ready = (word_index < sink_hold_words) || (sink_release != 0 && core_cycle >= sink_release);
      end
    endcase

    // transfer at the coming edge
    if (sink_on && res_valid === 1'b1) begin
      if (res_ready) begin
        if (hold_count > longest_hold[word_index]) begin
          longest_hold[word_index] = hold_count;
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

  int          search_number   = 0;
  logic        bank_expected   = 1'b1;
  logic [31:0] readable_surface [0:511];
  logic [31:0] pending_surface  [0:511];
  bit          readable_known  = 1'b0;

  // Holds the chosen resets low for two clk_cfg cycles, the minimum length,
  // from the current falling clk_core edge.
  task automatic apply_reset(input bit core, input bit cfg);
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
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_core);
      if (cfg && monitors_on) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("AXI ready or response output high during rst_cfg_n");
        end
        if (irq !== 1'b0) begin
          fail("irq high during rst_cfg_n");
        end
      end
      if (core && monitors_on && res_valid !== 1'b0) begin
        fail("res_valid high during rst_core_n");
      end
    end
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    if (cfg) begin
      reset_shadow();
    end
    if (core) begin
      search_number  = 0;
      bank_expected  = 1'b1;
      readable_known = 1'b0;
      sink_flush();
    end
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
    wait_status(ST_CORE_RESET, 32'h0, 12, "engine out of reset");
    check_status(ST_ALL, ST_BANK, "status after reset");
  endtask

  // ==========================================================================
  // Searches
  // ==========================================================================

  int     completion_target = 0;
  longint search_start      = 0;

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
        word[63:56] = 8'(search_number);
      end
      expected_words.push_back(word);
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
    rst_core_n     = 1'b1;
    search_number  = 0;
    bank_expected  = 1'b1;
    readable_known = 1'b0;
    sink_flush();
    wait_status(ST_CORE_RESET, 32'h0, 12, "engine out of reset");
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
    while (!(word_index == 3 && res_valid === 1'b1)) begin
      core_step();
      if (core_cycle > search_start + SEARCH_TIMEOUT) begin
        fail("fourth result word not offered");
        finish_run();
      end
    end
    core_steps(5);
    cfg_step();
    cfg_step();
    apply_reset(1'b1, 1'b0);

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
    wait_status(ST_CORE_RESET, 32'h0, 12, "engine out of reset");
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
    cfg_steps(50);
    if (expected_words.size() != 0 || word_index != 0) begin
      fail("words after the engine reset");
    end

    // a full search on the kept configuration
    sink_hold_words = 6;
    sink_mode       = SINK_READY;
    prepare_search(0, 0, 1'b0);
    run_search(cycles);
    check_after_search(cycles);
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
    alternative_number = search_number + 1;
    sink_mode          = SINK_MANUAL;
    sink_hold_words    = 2;
    sink_release       = 0;
    start_search();
    wait_status(ST_ABORTED | ST_BUSY, ST_BUSY, 8, "ABORTED cleared by START");

    // a register reset once the words have started, which the search survives
    while (!(word_index == 2 && res_valid === 1'b1)) begin
      core_step();
      if (core_cycle > search_start + SEARCH_TIMEOUT) begin
        fail("third result word not offered");
        finish_run();
      end
    end
    cfg_step();
    apply_reset(1'b0, 1'b1);
    write_register(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    sink_hold_words = 6;
    finish_search(cycles, 1'b1);
    alternative_number = -1;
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
    if (first_taken == 0) begin
      fail("FREEZE taken although the reset came in the cycle of its handshake");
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
    wait_status(ST_CORE_RESET, 32'h0, 12, "engine out of reset");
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
    while (!(word_index == 5 && res_valid === 1'b1)) begin
      core_step();
      if (core_cycle > search_start + SEARCH_TIMEOUT) begin
        fail("last result word not offered");
        finish_run();
      end
    end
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
      "workload", "backpressure", "axi", "reset_core", "reset_cfg",
      "reset_both", "irq", "surface", "random_start": chosen = 1'b1;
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

endmodule
