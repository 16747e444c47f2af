// ----------------------------------------------------------------------------
// frequency_group_tb.sv  Frequency group alone, stalls in segment-end work
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module frequency_group_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  SAMPLES        = 1024;
  localparam int  SEGMENT        = 128;
  localparam int  SEGMENTS       = 8;
  localparam int  LANES          = 16;
  localparam int  CHIPS          = 768;
  localparam int  PASS_TIMEOUT   = 4000;
  localparam int  ERROR_LIMIT    = 25;
  localparam real PI             = 3.14159265358979323846;

  // Stalled cycles of a sweep, counted from the issue of a segment's last
  // sample (cycle 0, read address register). The last accumulate is in
  // cycle 7 and the last total add in cycle 75, so the sweep starts and ends
  // a few cycles outside that window.
  localparam int  SWEEP_FIRST    = 4;
  localparam int  SWEEP_LAST     = 80;

  // Stands for a pass whose first sample is not yet issued
  localparam longint NO_STEP     = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {
    STALL_NONE,
    STALL_OFFSET,
    STALL_RANDOM
  } stall_mode_t;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n        = 1'b0;
  logic        test_mode    = 1'b0;
  logic        stall_early;
  logic        mark_valid;
  logic        mark_first;
  logic        task_active  = 1'b1;
  logic [23:0] task_freq    = '0;
  logic [23:0] code_i_state = '0;
  logic [23:0] code_q_state = '0;
  logic [23:0] code_i_poly  = '0;
  logic [23:0] code_q_poly  = '0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  wire         totals_done;
  logic [3:0]  total_lane   = '0;
  wire  [31:0] total_value;
  logic [3:0]  seg_lane     = '0;
  wire         seg_valid;
  wire  [63:0] seg_values;

  frequency_group dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .stall_early  (stall_early),
    .mark_valid   (mark_valid),
    .mark_first   (mark_first),
    .task_active  (task_active),
    .task_freq    (task_freq),
    .code_i_state (code_i_state),
    .code_q_state (code_q_state),
    .code_i_poly  (code_i_poly),
    .code_q_poly  (code_q_poly),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .totals_done  (totals_done),
    .total_lane   (total_lane),
    .total_value  (total_value),
    .seg_lane     (seg_lane),
    .seg_valid    (seg_valid),
    .seg_values   (seg_values)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "sweep";
  int          seed         = 1;
  int          errors       = 0;
  longint      cycle        = 0;
  longint      watchdog_end = 400_000;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          finished     = 1'b0;
  real         period_ns    = 7.843;
  int          seg_seen;
  int          done_seen;
  logic [63:0] seg_seen_values [SEGMENTS];

  // ==========================================================================
  // Clock, reporting and watchdog
  // ==========================================================================

  initial begin
    int      period_ps;
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time  = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_time);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(high_time);
      clk   = 1'b0;
    end
  end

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
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_end) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Read pipeline stand-in
  // ==========================================================================

  // The group takes its markers from stage 1 and its samples from stage 3 of
  // the read pipeline, which has its own copy of the stall. This model of
  // stages 0 to 3 holds exactly as that pipeline does, so the group sees the
  // same inputs around a stall as it does in the engine.
  logic        upstream_stall;
  logic        issuing;
  logic [10:0] issued;
  longint      step;
  longint      first_issue_step;
  logic        valid_0;
  logic        first_0;
  logic [9:0]  index_0;
  logic        valid_1;
  logic [9:0]  index_1;
  logic        valid_2;
  logic [9:0]  index_2;

  bit          issue_request = 1'b0;
  logic [11:0] pass_i [SAMPLES];
  logic [11:0] pass_q [SAMPLES];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_stall   <= 1'b0;
      issuing          <= 1'b0;
      issued           <= '0;
      step             <= 0;
      first_issue_step <= NO_STEP;
      valid_0          <= 1'b0;
      first_0          <= 1'b0;
      index_0          <= '0;
      valid_1          <= 1'b0;
      index_1          <= '0;
      valid_2          <= 1'b0;
      index_2          <= '0;
      mark_valid       <= 1'b0;
      mark_first       <= 1'b0;
      sample_valid     <= 1'b0;
      sample_i         <= '0;
      sample_q         <= '0;
    end else begin
      upstream_stall <= stall_early;
      if (!upstream_stall) begin
        step <= step + 1;

        // stage 0
        if (issuing) begin
          valid_0 <= 1'b1;
          first_0 <= issued == 0;
          index_0 <= issued[9:0];
          issued  <= issued + 11'd1;
          issuing <= issued != 11'(SAMPLES - 1);
          if (issued == 0) begin
            first_issue_step <= step + 1;
          end
        end else begin
          valid_0 <= 1'b0;
          first_0 <= 1'b0;
          if (issue_request) begin
            issuing          <= 1'b1;
            issued           <= '0;
            first_issue_step <= NO_STEP;
          end
        end

        // stages 1 to 3
        mark_valid <= valid_0;
        mark_first <= valid_0 && first_0;
        valid_1    <= valid_0;
        index_1    <= index_0;
        valid_2    <= valid_1;
        index_2    <= index_1;

        sample_valid <= valid_2;
        if (valid_2) begin
          sample_i <= pass_i[index_2];
          sample_q <= pass_q[index_2];
        end
      end
    end
  end

  // ==========================================================================
  // Stall source
  // ==========================================================================

  // stall_early is registered, as in the surface writer, and the group's copy
  // follows it one edge later. A sweep raises it on the edge that starts
  // cycle c - 1 of a segment's last sample, so that cycle c is stalled.
  stall_mode_t stall_mode   = STALL_NONE;
  int          stall_offset = 0;
  int          stall_length = 1;
  int          stall_chance = 0;
  bit          pass_open    = 1'b0;
  int          stall_left;
  int          stall_count;
  int          stall_before  = 0;
  int          stalls_raised = 0;
  longint      stall_target;
  logic [63:0] stall_random;

  always_comb begin
    stall_target = step + 1 - first_issue_step - longint'(SEGMENT - 1) - longint'(stall_offset - 1);
  end

  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_early  <= 1'b0;
      stall_left   <= 0;
      stall_count  <= 0;
      stall_random <= random_state ^ 64'h5851_F42D_4C95_7F2D;
    end else if (stall_left > 1) begin
      stall_left <= stall_left - 1;
    end else if (stall_left == 1) begin
      stall_early <= 1'b0;
      stall_left  <= 0;
    end else if (!upstream_stall) begin
      case (stall_mode)
        STALL_OFFSET: begin
          if (stall_target >= 0 && stall_target % SEGMENT == 0 && stall_target / SEGMENT < SEGMENTS) begin
            stall_early <= 1'b1;
            stall_left  <= stall_length;
            stall_count <= stall_count + 1;
          end
        end
        STALL_RANDOM: begin
          stall_random <= next_random(stall_random);
          if (pass_open && done_seen == 0 && int'(stall_random[63:32] % 100) < stall_chance) begin
            stall_early <= 1'b1;
            stall_left  <= 1 + int'(stall_random[31:0] % 32'(stall_length));
            stall_count <= stall_count + 1;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Pulses are counted once a cycle, at the falling edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (seg_valid === 1'b1) begin
        if (seg_seen < SEGMENTS) begin
          seg_seen_values[seg_seen] = seg_values;
        end
        seg_seen = seg_seen + 1;
      end
      if (totals_done === 1'b1) begin
        done_seen = done_seen + 1;
      end
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  // Expected totals and segment values follow the bit-exact rules for the
  // carrier table, the rotator, the code taps, the four accumulators, the
  // segment figure and the saturating total. The block's code phases start
  // at 16 * block, and the group is loaded with both codes at chip 8 * block.
  int          quarter_wave [256];
  bit          chips_i [CHIPS];
  bit          chips_q [CHIPS];
  logic [31:0] expected_totals [LANES];
  logic [63:0] expected_segments [SEGMENTS];

  task automatic build_quarter_wave();
    for (int k = 0; k < 256; k++) begin
      quarter_wave[k] = int'($floor(8191.0 * $sin(2.0 * PI * (real'(k) + 0.5) / 1024.0) + 0.5));
    end
  endtask

  function automatic int table_sine(input int index);
    if (index < 256) return quarter_wave[index];
    if (index < 512) return quarter_wave[511 - index];
    if (index < 768) return -quarter_wave[index - 512];
    return -quarter_wave[1023 - index];
  endfunction

  function automatic int table_cosine(input int index);
    return table_sine((index + 256) % 1024);
  endfunction

  function automatic logic [23:0] code_step(input logic [23:0] state, input logic [23:0] poly);
    return {^(state & poly), state[23:1]};
  endfunction

  task automatic build_chips(input logic [23:0] i_init, input logic [23:0] q_init, input int block);
    logic [23:0] i_state;
    logic [23:0] q_state;
    i_state = i_init;
    q_state = q_init;
    for (int n = 0; n < CHIPS; n++) begin
      if (n == 8 * block) begin
        code_i_state = i_state;
        code_q_state = q_state;
      end
      chips_i[n] = i_state[0];
      chips_q[n] = q_state[0];
      i_state    = code_step(i_state, code_i_poly);
      q_state    = code_step(q_state, code_q_poly);
    end
  endtask

  function automatic int sign12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  task automatic build_expected(input int block);
    int          rotated_i [SAMPLES];
    int          rotated_q [SAMPLES];
    longint      total;
    longint      theta;
    int          index;
    int          cosine;
    int          sine;
    longint      product_i;
    longint      product_q;

    // carrier removal
    for (int s = 0; s < SAMPLES; s++) begin
      theta        = (longint'(s) * longint'(task_freq)) % (64'sd1 << 24);
      index        = int'(theta >> 14);
      cosine       = table_cosine(index);
      sine         = table_sine(index);
      product_i    = longint'(sign12(pass_i[s])) * cosine + longint'(sign12(pass_q[s])) * sine + 2048;
      product_q    = longint'(sign12(pass_q[s])) * cosine - longint'(sign12(pass_i[s])) * sine + 2048;
      rotated_i[s] = int'(product_i >>> 12);
      rotated_q[s] = int'(product_q >>> 12);
    end

    // despreading, figures and totals
    for (int lane = 0; lane < LANES; lane++) begin
      int phase;
      phase = 16 * block + lane;
      total = 0;
      for (int k = 0; k < SEGMENTS; k++) begin
        int     plus_i;
        int     plus_q;
        int     minus_i;
        int     minus_q;
        longint plus_i16;
        longint plus_q16;
        longint minus_i16;
        longint minus_q16;
        longint magnitude_plus;
        longint magnitude_minus;
        plus_i  = 0;
        plus_q  = 0;
        minus_i = 0;
        minus_q = 0;
        for (int s = SEGMENT * k; s < SEGMENT * (k + 1); s++) begin
          int sum;
          int difference;
          int sigma;
          bit chip_i;
          bit chip_q;
          bit differ;
          sum        = rotated_i[s] + rotated_q[s];
          difference = rotated_i[s] - rotated_q[s];
          chip_i     = chips_i[(s + phase + 1) / 2];
          chip_q     = chips_q[(s + phase) / 2];
          differ     = chip_i ^ chip_q;
          sigma      = chip_i ? -1 : 1;
          if (!task_active) begin
            sum        = 0;
            difference = 0;
          end
          plus_i  += sigma * (differ ? difference : sum);
          plus_q  += sigma * (differ ? sum : -difference);
          minus_i += sigma * (differ ? sum : difference);
          minus_q += sigma * (differ ? -difference : sum);
        end
        plus_i16        = longint'(plus_i >>> 6);
        plus_q16        = longint'(plus_q >>> 6);
        minus_i16       = longint'(minus_i >>> 6);
        minus_q16       = longint'(minus_q >>> 6);
        magnitude_plus  = plus_i16 * plus_i16 + plus_q16 * plus_q16;
        magnitude_minus = minus_i16 * minus_i16 + minus_q16 * minus_q16;
        total           = total + (magnitude_plus > magnitude_minus ? magnitude_plus : magnitude_minus);
        if (total > 64'hFFFF_FFFF) begin
          total = 64'hFFFF_FFFF;
        end
        if (lane == int'(seg_lane)) begin
          expected_segments[k] = {16'(minus_q16), 16'(minus_i16), 16'(plus_q16), 16'(plus_i16)};
        end
      end
      expected_totals[lane] = 32'(total);
    end
  endtask

  // ==========================================================================
  // Tasks
  // ==========================================================================

  // A task's samples carry lane seg_lane's chips on the task's own carrier,
  // with noise, so that one lane reaches large totals and the others do not.
  task automatic make_task(input int block, input bit active);
    logic [23:0] i_init;
    logic [23:0] q_init;
    real         amplitude;
    real         angle;
    real         symbol_i;
    real         symbol_q;
    int          value_i;
    int          value_q;
    int          phase;

    task_active = active;
    task_freq   = 24'(random32());
    code_i_poly = 24'(random32()) | 24'h80_0001;
    code_q_poly = 24'(random32()) | 24'h80_0001;
    i_init      = 24'(random32()) | 24'h1;
    q_init      = 24'(random32()) | 24'h1;
    seg_lane    = 4'(random32());
    build_chips(i_init, q_init, block);

    amplitude = real'(random_range(200, 1400));
    phase     = 16 * block + int'(seg_lane);
    for (int s = 0; s < SAMPLES; s++) begin
      angle    = 2.0 * PI * real'((longint'(s) * longint'(task_freq)) % (64'sd1 << 24)) / 16777216.0;
      symbol_i = chips_i[(s + phase + 1) / 2] ? -amplitude : amplitude;
      symbol_q = chips_q[(s + phase) / 2] ? -amplitude : amplitude;
      value_i  = int'(symbol_i * $cos(angle) - symbol_q * $sin(angle)) + random_range(-400, 400);
      value_q  = int'(symbol_i * $sin(angle) + symbol_q * $cos(angle)) + random_range(-400, 400);
      value_i  = value_i > 2047 ? 2047 : (value_i < -2048 ? -2048 : value_i);
      value_q  = value_q > 2047 ? 2047 : (value_q < -2048 ? -2048 : value_q);
      pass_i[s] = 12'(value_i);
      pass_q[s] = 12'(value_q);
    end

    build_expected(block);
  endtask

  // ==========================================================================
  // Pass
  // ==========================================================================

  logic [31:0] reference_totals [LANES];
  logic [63:0] reference_segments [SEGMENTS];

  task automatic read_totals(output logic [31:0] totals [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      @(negedge clk);
      total_lane   = 4'(lane);
      #(period_ns / 4.0);
      totals[lane] = total_value;
    end
  endtask

  // One pass of 1,024 samples, then the 16 totals read in lane order.
  task automatic run_pass(input string name, input bit against_reference);
    logic [31:0] totals [LANES];
    int          waited;

    @(negedge clk);
    seg_seen      = 0;
    done_seen     = 0;
    stall_before  = stall_count;
    pass_open     = 1'b1;
    issue_request = 1'b1;
    @(negedge clk);
    while (issuing !== 1'b1) begin
      @(negedge clk);
    end
    issue_request = 1'b0;

    waited = 0;
    while (done_seen == 0 && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (done_seen == 0) begin
      fail($sformatf("%s: no totals_done within %0d cycles of the first issue", name, PASS_TIMEOUT));
      return;
    end

    // A sweep stall may still be due, and a random one may still run.
    pass_open = 1'b0;
    repeat (8) @(negedge clk);
    while (stall_early !== 1'b0 || upstream_stall !== 1'b0) begin
      @(negedge clk);
    end
    stalls_raised = stall_count - stall_before;

    read_totals(totals);
    if (done_seen != 1) begin
      fail($sformatf("%s: totals_done seen %0d times", name, done_seen));
    end
    if (seg_seen != SEGMENTS) begin
      fail($sformatf("%s: seg_valid seen %0d times, expected %0d", name, seg_seen, SEGMENTS));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (totals[lane] !== expected_totals[lane]) begin
        fail($sformatf("%s: lane %0d total 0x%08h, expected 0x%08h", name, lane, totals[lane],
                       expected_totals[lane]));
      end
      if (against_reference && totals[lane] !== reference_totals[lane]) begin
        fail($sformatf("%s: lane %0d total 0x%08h, unstalled pass gave 0x%08h", name, lane, totals[lane],
                       reference_totals[lane]));
      end
      reference_totals[lane] = against_reference ? reference_totals[lane] : totals[lane];
    end
    for (int k = 0; k < SEGMENTS && k < seg_seen; k++) begin
      if (seg_seen_values[k] !== expected_segments[k]) begin
        fail($sformatf("%s: lane %0d segment %0d values 0x%016h, expected 0x%016h", name, seg_lane, k,
                       seg_seen_values[k], expected_segments[k]));
      end
      if (against_reference && seg_seen_values[k] !== reference_segments[k]) begin
        fail($sformatf("%s: lane %0d segment %0d values 0x%016h, unstalled pass gave 0x%016h", name,
                       seg_lane, k, seg_seen_values[k], reference_segments[k]));
      end
      reference_segments[k] = against_reference ? reference_segments[k] : seg_seen_values[k];
    end
  endtask

  task automatic reset_group();
    stall_mode = STALL_NONE;
    rst_n      = 1'b0;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // sweep: one unstalled pass, then a pass for every stalled cycle of the
  // segment-end work, each segment stalled at that cycle. Every pass must
  // give the unstalled totals and segment values.
  task automatic run_sweep();
    int length;
    length = 1;
    void'($value$plusargs("length=%d", length));
    make_task(random_range(0, 31), 1'b1);
    run_pass("unstalled", 1'b0);
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      stall_mode   = STALL_OFFSET;
      stall_offset = offset;
      stall_length = length;
      run_pass($sformatf("stall of %0d at cycle %0d", length, offset), 1'b1);
      if (stalls_raised != SEGMENTS) begin
        fail($sformatf("stall at cycle %0d raised %0d times, expected %0d", offset, stalls_raised, SEGMENTS));
      end
      stall_mode = STALL_NONE;
    end
  endtask

  // stalls: new tasks under random stalls of up to 20 cycles, and one group
  // without a task, each checked against the reference arithmetic.
  task automatic run_stalls();
    for (int pass = 0; pass < 12; pass++) begin
      make_task(random_range(0, 31), pass != 5);
      stall_mode   = STALL_RANDOM;
      stall_chance = 4 + 2 * pass;
      stall_length = pass < 6 ? 3 : 20;
      run_pass($sformatf("random stalls, pass %0d", pass), 1'b0);
      if (stalls_raised == 0) begin
        fail($sformatf("random stalls, pass %0d: no stall raised", pass));
      end
      stall_mode = STALL_NONE;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    seg_seen     = 0;
    done_seen    = 0;
    build_quarter_wave();
    reset_group();

    case (test_name)
      "sweep":  run_sweep();
      "stalls": run_stalls();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
