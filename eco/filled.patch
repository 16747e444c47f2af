diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=surface +seed=8",
       "+test=random_start +seed=9",
       "+test=framing +seed=10",
-      "+test=crossing +seed=11"
+      "+test=crossing +seed=11",
+      "+test=filled +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/sarabande_model.py b/model/sarabande_model.py
--- a/model/sarabande_model.py
+++ b/model/sarabande_model.py
@@ -388,6 +388,66 @@
 
 
 # ----------------------------------------------------------------------------
+# Sticky status bits and irq
+# ----------------------------------------------------------------------------
+
+# FILLED and IRQ_ENABLE[3] from release 1.1
+DONE      = 1 << 0
+REFUSED   = 1 << 1
+NOT_READY = 1 << 2
+FILLED    = 1 << 3
+STICKY    = 0xF
+
+
+class StatusRegisters:
+    """Register file's STATUS[11:8], IRQ_ENABLE and irq, one step per clk_cfg edge."""
+
+    def __init__(self):
+        self.sticky = 0
+        self.irq_enable = 0
+        self.full_copy = 1
+
+    def step(self, full, core_mask=False, cfg_reset=False, done=False, refused=False, not_ready=False,
+             status_write=None, irq_enable_write=None):
+        copy = int(bool(full) and not core_mask)
+        rise = copy and not self.full_copy
+
+        # The register file's own reset holds the copy set, so a capture that
+        # is full when the reset ends shows no rise.
+        if cfg_reset:
+            self.full_copy = 1
+            self.sticky = 0
+            self.irq_enable = 0
+            return self
+        self.full_copy = copy
+
+        if irq_enable_write is not None:
+            self.irq_enable = irq_enable_write & STICKY
+
+        if core_mask:
+            self.sticky = 0
+            return self
+
+        events = ((DONE if done else 0) | (REFUSED if refused else 0)
+                  | (NOT_READY if not_ready else 0) | (FILLED if rise else 0))
+        clear = (status_write >> 8) & STICKY if status_write is not None else 0
+        self.sticky = ((self.sticky & ~clear) | events) & STICKY
+        return self
+
+    @property
+    def irq(self):
+        return bool(self.sticky & self.irq_enable)
+
+    @property
+    def status_read(self):
+        return self.sticky << 8
+
+    @property
+    def irq_enable_read(self):
+        return self.irq_enable & STICKY
+
+
+# ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -269,7 +269,7 @@
   // Configuration registers
   // ==========================================================================
 
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic [23:0] bin_freq [4];
   logic [15:0] proj [14];
   logic [15:0] base [14];
@@ -277,7 +277,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable      <= 3'd0;
+      irq_enable      <= 4'd0;
       cfg_ref_element <= 3'd0;
       cfg_vec_count   <= 7'd1;
       cfg_code_i_poly <= 24'd0;
@@ -299,7 +299,7 @@
         ambiguity[write_address[5:0]] <= write_data;
       end else begin
         unique casez (write_address[5:0])
-          6'b000010: irq_enable      <= write_data[2:0];
+          6'b000010: irq_enable      <= write_data[3:0];
           6'b000011: cfg_ref_element <= write_data[2:0];
           6'b000100: cfg_vec_count   <= write_data[6:0];
           6'b0010??: bin_freq[write_address[1:0]] <= write_data[23:0];
@@ -334,30 +334,39 @@
   // Sticky status and interrupt
   // ==========================================================================
 
-  logic [2:0] sticky;
-  logic [2:0] sticky_set;
-  logic [2:0] sticky_clear;
-  logic [2:0] sticky_next;
-  logic [2:0] irq_enable_next;
+  logic [3:0] sticky;
+  logic [3:0] sticky_set;
+  logic [3:0] sticky_clear;
+  logic [3:0] sticky_next;
+  logic [3:0] irq_enable_next;
+  logic       full_seen;
+  logic       full_copy;
+
+  assign full_seen = status_full & ~core_reset;
 
   assign sticky_set[0] = engine_done;
   assign sticky_set[1] = write_waiting_command & cmd_answer_valid & ~core_reset & (cmd_answer == ANSWER_BUSY);
   assign sticky_set[2] = write_waiting_command & cmd_answer_valid & ~core_reset & (cmd_answer == ANSWER_READY);
+  assign sticky_set[3] = full_seen & ~full_copy;
 
-  assign sticky_clear = (write_perform && write_address == ADDR_STATUS) ? write_data[10:8] : 3'd0;
+  assign sticky_clear = (write_perform && write_address == ADDR_STATUS) ? write_data[11:8] : 4'd0;
 
   // A set in the same cycle as its clear wins.
-  assign sticky_next = core_reset ? 3'd0 : ((sticky & ~sticky_clear) | sticky_set);
+  assign sticky_next = core_reset ? 4'd0 : ((sticky & ~sticky_clear) | sticky_set);
 
-  assign irq_enable_next = (write_perform && write_address == ADDR_IRQ_ENABLE) ? write_data[2:0] : irq_enable;
+  assign irq_enable_next = (write_perform && write_address == ADDR_IRQ_ENABLE) ? write_data[3:0] : irq_enable;
 
+  // The copy of FULL comes out of reset set, so that a capture that is
+  // already full when the reset ends sets no FILLED.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky <= 3'd0;
-      irq    <= 1'b0;
+      sticky    <= 4'd0;
+      irq       <= 1'b0;
+      full_copy <= 1'b1;
     end else begin
-      sticky <= sticky_next;
-      irq    <= |(sticky_next & irq_enable_next);
+      sticky    <= sticky_next;
+      irq       <= |(sticky_next & irq_enable_next);
+      full_copy <= full_seen;
     end
   end
 
@@ -386,8 +395,8 @@
       read_value[27:0] = ambiguity[read_address[5:0]];
     end else begin
       unique casez (read_address[5:0])
-        6'b000001: read_value[10:0] = {sticky, 2'b00, status_levels[3], core_reset, status_levels[2:0], engine_busy};
-        6'b000010: read_value[2:0]  = irq_enable;
+        6'b000001: read_value[11:0] = {sticky, 2'b00, status_levels[3], core_reset, status_levels[2:0], engine_busy};
+        6'b000010: read_value[3:0]  = irq_enable;
         6'b000011: read_value[2:0]  = cfg_ref_element;
         6'b000100: read_value[6:0]  = cfg_vec_count;
         6'b000101: read_value       = cycle_count;
diff -ruN a/tb/sarabande_df_tb.sv b/tb/sarabande_df_tb.sv
--- a/tb/sarabande_df_tb.sv
+++ b/tb/sarabande_df_tb.sv
@@ -38,8 +38,11 @@
   localparam logic [31:0] ST_DONE       = 32'h100;
   localparam logic [31:0] ST_REFUSED    = 32'h200;
   localparam logic [31:0] ST_NOT_READY  = 32'h400;
+  localparam logic [31:0] ST_FILLED     = 32'h800;
   localparam logic [31:0] ST_ALL        = 32'h73F;
 
+  localparam logic [31:0] IRQ_FILLED    = 32'h8;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -303,7 +306,8 @@
   function automatic logic [31:0] write_mask(input logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    if (word == ADDR_IRQ_ENABLE || word == ADDR_REF_ELEMENT) return 32'h0000_0007;
+    if (word == ADDR_IRQ_ENABLE) return 32'h0000_000F;
+    if (word == ADDR_REF_ELEMENT) return 32'h0000_0007;
     if (word == ADDR_VEC_COUNT) return 32'h0000_007F;
     if (word >= 12'h020 && word <= 12'h03C) return 32'h00FF_FFFF;
     if (word >= 12'h040 && word <= 12'h0B4) return 32'h0000_FFFF;
@@ -825,7 +829,10 @@
           irq_core_resets = core_resets;
           irq_free_until  = core_cycle + 24;
         end
-        if (irq !== irq_before && core_cycle > irq_free_until) begin
+        // Capture becoming full raises irq through FILLED at a time that the
+        // bench does not follow, so a rise is taken while FILLED is enabled.
+        if (irq !== irq_before && core_cycle > irq_free_until
+            && !(irq === 1'b1 && shadow[ADDR_IRQ_ENABLE[11:2]][3] === 1'b1)) begin
           fail($sformatf("irq changed to %b with no cause", irq));
         end
       end
@@ -901,14 +908,18 @@
 
   // Outside a feed, smp_garbage offers random samples in every cycle, which
   // the design must drop while frozen, busy or in reset.
-  bit smp_garbage   = 1'b0;
-  bit feeding       = 1'b0;
-  int feed_extra    = 0;
-  int feed_length   = 0;
-  int feed_position = 0;
+  bit     smp_garbage      = 1'b0;
+  bit     feeding          = 1'b0;
+  int     feed_extra       = 0;
+  int     feed_length      = 0;
+  int     feed_position    = 0;
+  longint feed_first_cycle = 0;
 
   always @(negedge clk_core) begin
     if (feeding) begin
+      if (feed_position == 0) begin
+        feed_first_cycle = core_cycle;
+      end
       smp_valid = 1'b1;
       if (feed_position >= feed_extra && feed_position < feed_extra + 1024) begin
         smp_data = case_samples[feed_position - feed_extra];
@@ -2423,7 +2434,7 @@
 
     if (access == ACCESS_STATUS) begin
       in_reset = trial_response === OKAY && trial_data[5:0] === ST_CORE_RESET[5:0] && trial_data[7:6] === 2'b00
-                 && (trial_data[10:8] === 3'b000 || trial_data[10:8] === value[10:8]) && trial_data[31:11] === '0;
+                 && (trial_data[11:8] === 4'b0000 || trial_data[11:8] === value[11:8]) && trial_data[31:12] === '0;
       if (released && trial_response === OKAY && trial_data === after) begin
         return;
       end
@@ -2814,7 +2825,8 @@
         read_register(registers[r] + 12'(4 * word), value, OKAY);
         crossing_trial(TRIAL_CFG, 1'b0, registers[r] + 12'(4 * word), 32'h0, offset);
         judge_access(TRIAL_CFG, r == 2 ? ACCESS_STATUS : ACCESS_READ, names[r], offset, value, value, value);
-        check_register(registers[r] + 12'(4 * word), r == 2 ? value & ~(ST_DONE | ST_REFUSED | ST_NOT_READY) : value,
+        check_register(registers[r] + 12'(4 * word),
+                       r == 2 ? value & ~(ST_DONE | ST_REFUSED | ST_NOT_READY | ST_FILLED) : value,
                        {names[r], " after the register reset"});
       end
     end
@@ -2877,6 +2889,338 @@
   endtask
 
   // ==========================================================================
+  // Run: filled
+  // ==========================================================================
+
+  // Capture restarted from zero, frozen first so that RESUME is taken
+  task automatic restart_capture(input string what);
+    command(CMD_FREEZE, OKAY);
+    command(CMD_RESUME, OKAY);
+    check_status(ST_FROZEN | ST_FULL, 32'h0, what);
+  endtask
+
+  // Feeds samples from the next falling clk_core edge, so that the first
+  // sample's cycle does not hang on the order of processes, and returns
+  // once that sample is driven
+  task automatic start_garbage(input int count);
+    @(posedge clk_core);
+    feed_extra    = count;
+    feed_length   = count;
+    feed_position = 0;
+    feeding       = 1'b1;
+    wait (feed_position > 0);
+  endtask
+
+  // Feeds samples and reads STATUS throughout, with FILLED clear at the
+  // start. The read that first shows FULL may still show FILLED clear, but
+  // the read after it must show both set.
+  task automatic fill_polled(input int count, input bit expect_full, input string what);
+    logic [31:0] status;
+    bit          full_seen;
+    bit          filled_seen;
+    int          full_reads;
+    longint      limit;
+    full_seen   = 1'b0;
+    filled_seen = 1'b0;
+    full_reads  = 0;
+    status      = 32'h0;
+    limit       = core_cycle + count + 120;
+    fork
+      feed_garbage(count);
+      while (full_reads < 3 && core_cycle < limit) begin
+        read_status(status);
+        if ($isunknown(status)) begin
+          fail($sformatf("%s: STATUS 0x%08h unknown", what, status));
+        end
+        if (status[31:12] !== 20'h0) begin
+          fail($sformatf("%s: STATUS 0x%08h has bits 31 to 12 set", what, status));
+        end
+        if ((status & ST_FULL) === 32'h0) begin
+          if (full_seen) begin
+            fail($sformatf("%s: FULL fell, STATUS 0x%03h", what, status));
+          end
+          if ((status & ST_FILLED) !== 32'h0) begin
+            fail($sformatf("%s: FILLED set while FULL is clear, STATUS 0x%03h", what, status));
+          end
+        end else begin
+          if (!expect_full) begin
+            fail($sformatf("%s: FULL set with %0d sample sets fed, STATUS 0x%03h", what, count, status));
+          end
+          full_reads = full_reads + 1;
+          if ((status & ST_FILLED) === 32'h0 && (full_reads > 1 || filled_seen)) begin
+            fail($sformatf("%s: FILLED clear on read %0d with FULL set, STATUS 0x%03h", what, full_reads, status));
+          end
+          full_seen = 1'b1;
+        end
+        if ((status & ST_FILLED) !== 32'h0) begin
+          filled_seen = 1'b1;
+        end
+        if (shadow[ADDR_IRQ_ENABLE[11:2]][3] !== 1'b1) begin
+          check_irq(1'b0, {what, ", FILLED masked"});
+        end
+      end
+    join
+    if (expect_full && !full_seen) begin
+      fail($sformatf("%s: FULL not set after %0d samples", what, count));
+    end
+    if (expect_full && (status & ST_FILLED) === 32'h0) begin
+      fail($sformatf("%s: FILLED not set after FULL, STATUS 0x%03h", what, status));
+    end
+    cfg_steps(3);
+    check_irq(shadow[ADDR_IRQ_ENABLE[11:2]][3] === 1'b1 && expect_full, what);
+  endtask
+
+  task automatic fill_whole(input string what);
+    fill_polled(1024, 1'b1, what);
+  endtask
+
+  // STATUS read and IRQ_ENABLE write offered in the first clk_cfg cycle
+  // after a reset port rose, then IRQ_ENABLE read back
+  task automatic accesses_after_reset(input logic [31:0] enable, output logic [31:0] status, input string what);
+    if (!at_step_point()) begin
+      fail($sformatf("%s: the reset did not end at a configuration step", what));
+    end
+    fork
+      read_register(ADDR_STATUS, status, OKAY);
+      write_register(ADDR_IRQ_ENABLE, enable, OKAY);
+    join
+    check_register(ADDR_IRQ_ENABLE, enable, what);
+    if (status[31:8] !== 24'h0) begin
+      fail($sformatf("%s: first STATUS read 0x%08h shows sticky or unused bits", what, status));
+    end
+  endtask
+
+  // The cycle of the clear is swept around the FILLED event. The rise of irq
+  // from the event and its fall from a plain clear give the cycle at which a
+  // clear meets the event in one clk_cfg cycle, where FILLED must stay set.
+  task automatic clear_at_event(input int rise_delay, input int fall_delay);
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          lost;
+    bit          kept;
+    bit          met;
+    longint      accept;
+    longint      target;
+    longint      offer;
+    longint      rise;
+    longint      fall;
+    longint      meet;
+    met = 1'b0;
+    for (int step = -2; step <= 2; step++) begin
+      restart_capture("capture restarted for a clear at the event");
+      check_status(ST_FILLED, 32'h0, "FILLED clear before the event");
+      check_irq(1'b0, "FILLED clear before the event");
+      cfg_step();
+      start_garbage(1024);
+      target = feed_first_cycle + rise_delay - fall_delay + 2 * step;
+      offer  = 0;
+      rise   = 0;
+      fall   = 0;
+      fork
+        begin
+          while (core_cycle < target) begin
+            cfg_step();
+          end
+          offer = core_cycle;
+          axi_write(ADDR_STATUS, ST_FILLED, 4'hF, response, lost, accept);
+          if (lost || response !== OKAY) begin
+            fail($sformatf("clear of FILLED at step %0d answered %b", step, response));
+          end
+        end
+        while (core_cycle < target + 80) begin
+          cfg_step();
+          if (irq === 1'b1 && rise == 0) begin
+            rise = core_cycle - 1;
+          end
+          if (irq === 1'b0 && rise != 0 && fall == 0) begin
+            fall = core_cycle - 1;
+          end
+        end
+      join
+      meet = offer + fall_delay;
+      kept = meet <= rise;
+      read_status(status);
+      if ($isunknown(status)) begin
+        fail($sformatf("STATUS 0x%08h unknown after a clear near the FILLED event", status));
+      end
+      $display("clear of FILLED at step %0d: event at %0d, clear acts at %0d, STATUS 0x%03h",
+               step, rise, meet, status);
+      if (rise == 0) begin
+        fail($sformatf("FILLED lost to a clear acting at cycle %0d, step %0d", meet, step));
+        continue;
+      end
+      if (rise != feed_first_cycle + rise_delay) begin
+        $display("NOTE FILLED event %0d cycles after the first sample, %0d in the calibration",
+                 rise - feed_first_cycle, rise_delay);
+      end
+      if (meet == rise) begin
+        met = 1'b1;
+      end
+      if (((status & ST_FILLED) !== 32'h0) !== kept) begin
+        fail($sformatf("clear acting %0d clk_core cycles after the FILLED event: STATUS 0x%03h",
+                       meet - rise, status));
+      end
+      if (kept && fall != 0) begin
+        fail($sformatf("irq fell at cycle %0d although the clear came no later than the event", fall));
+      end
+      if (!kept && fall != meet) begin
+        fail($sformatf("irq fell at cycle %0d, expected %0d from the clear", fall, meet));
+      end
+      check_irq(kept, "irq follows FILLED after a clear near the event");
+      if (kept) begin
+        clear_sticky(ST_FILLED);
+        check_status(ST_FILLED, 32'h0, "FILLED cleared after the sweep step");
+      end
+    end
+    if (!met) begin
+      fail("no clear of FILLED met its event in one clk_cfg cycle");
+    end
+  endtask
+
+  task automatic run_filled();
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          lost;
+    longint      accept;
+    longint      offer;
+    longint      rise_cycle;
+    longint      fall_cycle;
+    int          rise_delay;
+    int          fall_delay;
+    watchdog_end = 60_000;
+    reset_all();
+    sink_mode   = SINK_READY;
+    smp_garbage = 1'b0;
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+    check_status(ST_FILLED | ST_FULL, 32'h0, "FILLED after reset");
+
+    // fill after RESUME with FILLED masked
+    restart_capture("capture restarted");
+    fill_polled(1023, 1'b0, "one sample set short of full");
+    cfg_steps(8);
+    check_status(ST_FULL | ST_FILLED, 32'h0, "one sample set short of full");
+    fill_polled(1, 1'b1, "last sample set");
+    cfg_steps(8);
+    check_status(ST_FULL | ST_FILLED | ST_FROZEN, ST_FULL | ST_FILLED, "capture full");
+    check_irq(1'b0, "FILLED masked");
+
+    // unmasked, and the unused bits
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
+    check_register(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE written with all ones");
+    cfg_steps(2);
+    check_irq(1'b1, "FILLED enabled");
+    clear_sticky(32'hFFFF_F000);
+    check_status(32'hFFFF_FFFF & ~ST_BANK, ST_FULL | ST_FILLED, "STATUS after a write of bits 31 to 12");
+    write_register(ADDR_IRQ_ENABLE, 32'h7, OKAY);
+    cfg_steps(2);
+    check_irq(1'b0, "FILLED masked again");
+    write_register(ADDR_IRQ_ENABLE, IRQ_FILLED, OKAY);
+    cfg_steps(2);
+    check_irq(1'b1, "FILLED enabled again");
+
+    // write one to clear, bit by bit
+    clear_sticky(32'h0);
+    check_status(ST_FILLED, ST_FILLED, "FILLED after a write of zero");
+    command(CMD_START, SLVERR);
+    check_status(ST_NOT_READY | ST_FILLED, ST_NOT_READY | ST_FILLED, "NOT_READY beside FILLED");
+    clear_sticky(ST_DONE | ST_REFUSED | ST_NOT_READY);
+    check_status(ST_NOT_READY | ST_FILLED, ST_FILLED, "FILLED after a clear of bits 10 to 8");
+    cfg_steps(2);
+    check_irq(1'b1, "FILLED after a clear of bits 10 to 8");
+    command(CMD_START, SLVERR);
+    clear_sticky(ST_FILLED);
+    check_status(ST_NOT_READY | ST_FILLED | ST_FULL, ST_NOT_READY | ST_FULL, "FILLED cleared, NOT_READY kept");
+    cfg_steps(2);
+    check_irq(1'b0, "FILLED cleared");
+
+    // FULL stays set with no new rise
+    cfg_steps(24);
+    check_status(ST_FULL | ST_FILLED, ST_FULL, "FILLED after its clear while FULL stays set");
+    check_irq(1'b0, "FILLED after its clear while FULL stays set");
+    clear_sticky(ST_NOT_READY);
+
+    // RESUME while FILLED is set
+    restart_capture("capture restarted with FILLED clear");
+    fill_whole("second fill");
+    command(CMD_FREEZE, OKAY);
+    command(CMD_RESUME, OKAY);
+    check_status(ST_FULL | ST_FROZEN | ST_FILLED, ST_FILLED, "RESUME while FILLED is set");
+    check_irq(1'b1, "RESUME while FILLED is set");
+    cfg_steps(24);
+    check_status(ST_FULL | ST_FILLED, ST_FILLED, "FILLED kept after RESUME");
+    clear_sticky(ST_FILLED);
+    check_status(ST_FILLED, 32'h0, "FILLED cleared after RESUME");
+    cfg_steps(2);
+    check_irq(1'b0, "FILLED cleared after RESUME");
+
+    // register file reset with capture full and frozen, samples offered
+    fill_whole("fill before the register file reset");
+    command(CMD_FREEZE, OKAY);
+    check_status(ST_FULL | ST_FROZEN | ST_FILLED, ST_FULL | ST_FROZEN | ST_FILLED, "full and frozen");
+    smp_garbage = 1'b1;
+    cfg_step();
+    apply_reset(1'b0, 1'b1);
+    read_status(status);
+    if ((status & (ST_FILLED | ST_DONE | ST_REFUSED | ST_NOT_READY)) !== 32'h0 || status[31:12] !== 20'h0) begin
+      fail($sformatf("first STATUS read after the register file reset: 0x%08h", status));
+    end
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register file reset");
+    check_irq(1'b0, "after the register file reset");
+    write_register(ADDR_IRQ_ENABLE, IRQ_FILLED, OKAY);
+    cfg_steps(24);
+    check_status(ST_FULL | ST_FROZEN | ST_FILLED, ST_FULL | ST_FROZEN, "no FILLED from a full capture after the reset");
+    check_irq(1'b0, "no FILLED from a full capture after the reset");
+
+    // again, with the accesses in the first cycle
+    cfg_step();
+    apply_reset(1'b0, 1'b1);
+    accesses_after_reset(IRQ_FILLED, status, "first accesses after the register file reset");
+    cfg_steps(24);
+    check_status(ST_FULL | ST_FROZEN | ST_FILLED | ST_CORE_RESET, ST_FULL | ST_FROZEN,
+                 "no FILLED from a full capture after the second reset");
+    check_irq(1'b0, "no FILLED from a full capture after the second reset");
+    smp_garbage = 1'b0;
+
+    // engine reset with FILLED set
+    command(CMD_RESUME, OKAY);
+    fill_whole("fill before the engine reset");
+    cfg_step();
+    apply_reset(1'b1, 1'b0);
+    accesses_after_reset(IRQ_FILLED | 32'h1, status, "first accesses after the engine reset");
+    if (status !== ST_CORE_RESET && status !== ST_BANK) begin
+      fail($sformatf("first STATUS read after the engine reset: 0x%08h", status));
+    end
+    wait_engine_served("engine out of reset with FILLED enabled");
+    check_status(32'hFFFF_FFFF, ST_BANK, "STATUS after the engine reset");
+    check_irq(1'b0, "FILLED cleared by the engine reset");
+    fill_whole("fill after the engine reset");
+    clear_sticky(ST_FILLED);
+    cfg_steps(2);
+    check_irq(1'b0, "FILLED cleared after the engine reset");
+
+    // irq delays from the first sample and from a clear, then the sweep
+    write_register(ADDR_IRQ_ENABLE, IRQ_FILLED, OKAY);
+    restart_capture("capture restarted for the irq delay");
+    cfg_step();
+    start_garbage(1024);
+    wait_irq(1'b1, 1200, rise_cycle, "FILLED raised after 1,024 sample sets");
+    rise_delay = int'(rise_cycle - feed_first_cycle);
+    cfg_step();
+    offer = core_cycle;
+    fork
+      axi_write(ADDR_STATUS, ST_FILLED, 4'hF, response, lost, accept);
+      wait_irq(1'b0, 20, fall_cycle, "FILLED cleared");
+    join
+    if (lost || response !== OKAY) begin
+      fail($sformatf("clear of FILLED for the irq delay answered %b", response));
+    end
+    fall_delay = int'(fall_cycle - offer);
+    $display("irq rises %0d clk_core cycles after the first sample set, falls %0d after a clear is offered",
+             rise_delay, fall_delay);
+    clear_at_event(rise_delay, fall_delay);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -2904,7 +3248,7 @@
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
       "workload", "backpressure", "axi", "reset_core", "reset_cfg", "reset_both",
-      "irq", "surface", "random_start", "framing", "crossing": chosen = 1'b1;
+      "irq", "surface", "random_start", "framing", "crossing", "filled": chosen = 1'b1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3000,5 +3344,13 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (chosen);
+    if (test_name == "filled") begin
+      run_filled();
+      end_run();
+    end
+  end
 
 endmodule
diff -ruN a/tests/model_check.py b/tests/model_check.py
--- a/tests/model_check.py
+++ b/tests/model_check.py
@@ -179,6 +179,201 @@
 
 
 # ----------------------------------------------------------------------------
+# Sticky status bits and irq
+# ----------------------------------------------------------------------------
+
+FILLED_BIT  = model.FILLED << 8
+STICKY_BITS = model.STICKY << 8
+
+
+def registers_out_of_reset(full=False, reset_edges=4):
+    registers = model.StatusRegisters()
+    for _ in range(reset_edges):
+        registers.step(full, cfg_reset=True)
+    registers.step(full)
+    return registers
+
+
+def registers_all_set(full=True):
+    registers = registers_out_of_reset()
+    registers.step(full, done=True, refused=True, not_ready=True)
+    return registers
+
+
+def expect(problems, label, value, wanted):
+    if value != wanted:
+        problems.append(f"{label}: {value:#x}, expected {wanted:#x}")
+
+
+def check_filled_rise():
+    registers = registers_out_of_reset()
+    problems = []
+    registers.step(False)
+    expect(problems, "STATUS before FULL", registers.status_read, 0)
+    registers.step(True)
+    expect(problems, "STATUS at the edge FULL is seen", registers.status_read, FILLED_BIT)
+    for edge in range(5):
+        registers.step(True)
+        expect(problems, f"STATUS {edge + 1} edges later", registers.status_read, FILLED_BIT)
+    return problems
+
+
+def check_filled_level():
+    registers = registers_out_of_reset()
+    problems = []
+    registers.step(True)
+    registers.step(True, status_write=FILLED_BIT)
+    for edge in range(8):
+        registers.step(True)
+        expect(problems, f"STATUS with FULL held, edge {edge}", registers.status_read, 0)
+
+    # RESUME clears FULL, and the next fill is a new rise
+    registers.step(False)
+    expect(problems, "STATUS after FULL falls", registers.status_read, 0)
+    registers.step(True)
+    expect(problems, "STATUS after FULL rises again", registers.status_read, FILLED_BIT)
+    return problems
+
+
+def check_write_one_clears():
+    registers = registers_all_set()
+    problems = []
+    expect(problems, "STATUS with every event", registers.status_read, STICKY_BITS)
+    registers.step(True, status_write=0)
+    expect(problems, "STATUS after writing zero", registers.status_read, STICKY_BITS)
+    registers.step(True, status_write=0xFFFFF0FF)
+    expect(problems, "STATUS after writing ones outside 11:8", registers.status_read, STICKY_BITS)
+    for bit in range(4):
+        registers.step(True, status_write=1 << (8 + bit))
+        expect(problems, f"STATUS after clearing bit {8 + bit}", registers.status_read,
+               STICKY_BITS & ~((2 << (8 + bit)) - 1))
+    return problems
+
+
+def check_set_and_clear():
+    problems = []
+    registers = registers_out_of_reset()
+    registers.step(True, status_write=FILLED_BIT)
+    expect(problems, "FULL rise and FILLED cleared at one edge", registers.status_read, FILLED_BIT)
+    registers.step(True, done=True, refused=True, not_ready=True, status_write=STICKY_BITS)
+    expect(problems, "events and their clear at one edge", registers.status_read, STICKY_BITS & ~FILLED_BIT)
+
+    registers = registers_out_of_reset()
+    registers.step(False, done=True, refused=True, not_ready=True, status_write=STICKY_BITS)
+    expect(problems, "first events and their clear at one edge", registers.status_read, STICKY_BITS & ~FILLED_BIT)
+    return problems
+
+
+def check_irq():
+    problems = []
+    for bit in range(4):
+        registers = registers_out_of_reset()
+        registers.step(False, irq_enable_write=model.STICKY & ~(1 << bit))
+        registers.step(bit == 3, done=bit == 0, refused=bit == 1, not_ready=bit == 2)
+        if registers.irq:
+            problems.append(f"bit {8 + bit} set and masked: irq high")
+        registers.step(True, irq_enable_write=1 << bit)
+        if not registers.irq:
+            problems.append(f"bit {8 + bit} set and enabled: irq low")
+        registers.step(True, status_write=1 << (8 + bit))
+        if registers.irq:
+            problems.append(f"bit {8 + bit} cleared and enabled: irq high")
+    return problems
+
+
+def check_cfg_reset_full_set():
+    registers = registers_out_of_reset()
+    problems = []
+    registers.step(True, irq_enable_write=0xF)
+    for _ in range(4):
+        registers.step(True, cfg_reset=True)
+    expect(problems, "STATUS in reset", registers.status_read, 0)
+    expect(problems, "IRQ_ENABLE in reset", registers.irq_enable_read, 0)
+    if registers.irq:
+        problems.append("irq high in reset")
+    registers.step(True, irq_enable_write=0xF)
+    for edge in range(5):
+        registers.step(True)
+        expect(problems, f"STATUS {edge + 1} edges after reset", registers.status_read, 0)
+    return problems
+
+
+def check_cfg_reset_full_rise():
+    registers = registers_out_of_reset()
+    problems = []
+    for full in (False, False, True, True):
+        registers.step(full, cfg_reset=True)
+    for edge in range(5):
+        registers.step(True)
+        expect(problems, f"STATUS {edge + 1} edges after reset", registers.status_read, 0)
+    return problems
+
+
+def check_cfg_reset_edge():
+    problems = []
+    registers = registers_out_of_reset()
+    for _ in range(4):
+        registers.step(False, cfg_reset=True)
+    registers.step(True)
+    registers.step(True)
+    expect(problems, "FULL set just before the edge that leaves reset", registers.status_read, 0)
+    registers = registers_out_of_reset()
+    for _ in range(4):
+        registers.step(False, cfg_reset=True)
+    registers.step(False)
+    registers.step(True)
+    expect(problems, "FULL rising after the edge that leaves reset", registers.status_read, FILLED_BIT)
+    return problems
+
+
+def check_core_reset_clears():
+    registers = registers_all_set()
+    problems = []
+    registers.step(True, irq_enable_write=0xF)
+    for edge in range(4):
+        registers.step(False, core_mask=True)
+        expect(problems, f"STATUS under core mask, edge {edge}", registers.status_read, 0)
+    expect(problems, "IRQ_ENABLE after core reset", registers.irq_enable_read, 0xF)
+    if registers.irq:
+        problems.append("irq high after core reset")
+    for edge in range(4):
+        registers.step(False)
+        expect(problems, f"STATUS {edge + 1} edges after core mask", registers.status_read, 0)
+    return problems
+
+
+def check_core_mask_end_rise():
+    registers = registers_out_of_reset()
+    problems = []
+    for _ in range(4):
+        registers.step(False, core_mask=True)
+    registers.step(True)
+    expect(problems, "STATUS at the first edge after core mask", registers.status_read, FILLED_BIT)
+    return problems
+
+
+def check_irq_enable_read():
+    registers = registers_out_of_reset()
+    problems = []
+    registers.step(False, irq_enable_write=0xFFFFFFFF)
+    expect(problems, "IRQ_ENABLE after writing ones", registers.irq_enable_read, 0xF)
+    registers.step(True, done=True, refused=True, not_ready=True)
+    expect(problems, "STATUS with every bit set", registers.status_read, STICKY_BITS)
+    return problems
+
+
+def check_status_clear_all():
+    registers = registers_all_set()
+    problems = []
+    registers.step(True, irq_enable_write=0xF)
+    registers.step(True, status_write=0xFFFFFFFF)
+    expect(problems, "STATUS after writing ones", registers.status_read, 0)
+    if registers.irq:
+        problems.append("irq high after clearing every bit")
+    return problems
+
+
+# ----------------------------------------------------------------------------
 # Runner
 # ----------------------------------------------------------------------------
 
@@ -190,6 +385,18 @@
     ("direction, nominal", lambda: check_direction("nominal")),
     ("saturating total", check_saturation),
     ("ATAN table", check_atan),
+    ("FILLED set by a FULL rise", check_filled_rise),
+    ("FILLED not set again by FULL held", check_filled_level),
+    ("STATUS write of one clears", check_write_one_clears),
+    ("sticky bit set and cleared at one edge", check_set_and_clear),
+    ("irq masked and enabled", check_irq),
+    ("FULL set when rst_cfg_n ends", check_cfg_reset_full_set),
+    ("FULL rising in rst_cfg_n", check_cfg_reset_full_rise),
+    ("FULL at the edge that leaves rst_cfg_n", check_cfg_reset_edge),
+    ("rst_core_n clears the sticky bits", check_core_reset_clears),
+    ("FULL rise at the end of the core mask", check_core_mask_end_rise),
+    ("IRQ_ENABLE of all ones reads 0xF", check_irq_enable_read),
+    ("STATUS write of all ones", check_status_clear_all),
     ("cases replay through the model", check_case_replay),
     ("cases up to date", check_cases_current),
 ]
