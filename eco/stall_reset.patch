diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=random_start +seed=9",
       "+test=framing +seed=10",
       "+test=crossing +seed=11",
-      "+test=power_up,filled,fill_in_cfg_reset,meeting +seed=13,12,14,15"
+      "+test=power_up,filled,fill_in_cfg_reset,meeting,stall_reset +seed=13,12,14,15,16"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/rtl/frequency_group.sv b/rtl/frequency_group.sv
--- a/rtl/frequency_group.sv
+++ b/rtl/frequency_group.sv
@@ -456,28 +456,30 @@
   // --------------------------------------------------------------------------
 
   // Scan mode opens every clock gate, so the checks hold in functional mode.
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(phase));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_code_generator.i_code));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_code_generator.q_code));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.plus_i));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.plus_q));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.minus_i));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[0].u_lane.minus_q));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(select_index));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(capture_lane));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(capture_done));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(seg_values));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.operand));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.square));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.figure));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.totals));
-  assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(u_segment_unit.saturated));
+  // The group's reset clears the checked registers and the stall between two
+  // edges, so a reset also ends every check that is under way.
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(phase));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_code_generator.i_code));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_code_generator.q_code));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[0].u_lane.plus_i));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[0].u_lane.plus_q));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[0].u_lane.minus_i));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[0].u_lane.minus_q));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(select_index));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(capture_lane));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(capture_done));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(seg_values));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_segment_unit.operand));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_segment_unit.square));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_segment_unit.figure));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_segment_unit.totals));
+  assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(u_segment_unit.saturated));
 
   for (genvar lane = 0; lane < 16; lane++) begin : gen_hold_check
-    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.plus_i_held));
-    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.plus_q_held));
-    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.minus_i_held));
-    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(gen_lane[lane].u_lane.minus_q_held));
+    assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[lane].u_lane.plus_i_held));
+    assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[lane].u_lane.plus_q_held));
+    assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[lane].u_lane.minus_i_held));
+    assert property (@(posedge clk) disable iff (test_mode || !rst_n) stall |=> $stable(gen_lane[lane].u_lane.minus_q_held));
   end
 
 endmodule
diff -ruN a/tb/sarabande_df_tb.sv b/tb/sarabande_df_tb.sv
--- a/tb/sarabande_df_tb.sv
+++ b/tb/sarabande_df_tb.sv
@@ -2468,6 +2468,82 @@
   endtask
 
   // ==========================================================================
+  // Run: stall_reset
+  // ==========================================================================
+
+  // Falls of rst_core_n in clk_core cycles after the START handshake. The
+  // groups stall after edges 2224 to 2238 at the end of the second search
+  // pass, so the engine reset lands in the stall from offsets 2220 to 2235,
+  // and two offsets on each side land outside it. The pass timing is fixed
+  // from START, so the ports alone place the reset.
+  localparam int    STALL_RESET_FIRST = 2218;
+  localparam int    STALL_RESET_LAST  = 2237;
+  localparam string STALL_RESET_CASE  = "nominal";
+
+  // The phase passes leave each group's lane select at the best code phase
+  // mod 16, so only a best code phase off a multiple of 16 lets the reset
+  // change the lane select under the stall
+  task automatic check_best_phase(input string what);
+    int best;
+    best = int'(taken_words[0][8:0]);
+    $display("%s: best code phase %0d", what, best);
+    if (best % 16 == 0) begin
+      fail($sformatf("%s: best code phase %0d is a multiple of 16", what, best));
+    end
+  endtask
+
+  task automatic run_stall_reset();
+    int     cycles;
+    int     searches;
+    int     cuts;
+    longint landing;
+    watchdog_end = 50_000 + 50_000 * (STALL_RESET_LAST - STALL_RESET_FIRST + 1);
+    reset_all();
+    smp_garbage = 1'b1;
+    sink_mode   = SINK_READY;
+
+    // first completed search
+    load_case(STALL_RESET_CASE);
+    prepare_search(0, 0, 1'b1);
+    run_search(cycles);
+    check_after_search(cycles);
+    check_best_phase("search before the sweep");
+    searches = 1;
+    cuts     = 0;
+
+    for (int offset = STALL_RESET_FIRST; offset <= STALL_RESET_LAST; offset++) begin
+
+      // START on the frozen snapshot, then the engine reset alone
+      start_search();
+      wait_cycle(search_start + offset);
+      if (core_cycle != search_start + offset) begin
+        fail($sformatf("START answered later than %0d cycles after its handshake", offset));
+      end
+      if (expected_words.size() != 6 || res_valid !== 1'b0) begin
+        fail($sformatf("result words offered %0d cycles after START", offset));
+      end
+
+      // The port is sampled at the next two rising clk_cfg edges, and the
+      // engine's reset asserts at the clk_core edge after the second
+      landing = core_cycle + (clk_cfg === 1'b1 ? 5 : 4) - search_start;
+      apply_reset(1'b1, 1'b0);
+      searches = searches + 1;
+      cuts     = cuts + 1;
+      $display("rst_core_n falling %0d clk_core cycles after START: engine reset at edge %0d", offset, landing);
+      wait_engine_served("engine out of reset after the pass-end stall");
+      check_status(ST_ALL, ST_BANK, "STATUS after the engine reset in the pass-end stall");
+
+      // a whole search on the kept configuration
+      prepare_search(0, 0, 1'b0);
+      run_search(cycles);
+      check_after_search(cycles);
+      check_best_phase($sformatf("search after the reset at offset %0d", offset));
+      searches = searches + 1;
+    end
+    $display("%0d searches, %0d of them cut by the engine reset", searches, cuts);
+  endtask
+
+  // ==========================================================================
   // Run: irq
   // ==========================================================================
 
@@ -4150,6 +4226,7 @@
     RUN_RESET_CORE,
     RUN_RESET_CFG,
     RUN_RESET_BOTH,
+    RUN_STALL_RESET,
     RUN_IRQ,
     RUN_SURFACE,
     RUN_RANDOM_START,
@@ -4206,6 +4283,7 @@
         "reset_core":        run_codes.push_back(RUN_RESET_CORE);
         "reset_cfg":         run_codes.push_back(RUN_RESET_CFG);
         "reset_both":        run_codes.push_back(RUN_RESET_BOTH);
+        "stall_reset":       run_codes.push_back(RUN_STALL_RESET);
         "irq":               run_codes.push_back(RUN_IRQ);
         "surface":           run_codes.push_back(RUN_SURFACE);
         "random_start":      run_codes.push_back(RUN_RANDOM_START);
@@ -4298,6 +4376,15 @@
       runs_finished = runs_finished + 1;
     end
   end
+
+  initial begin
+    wait (chosen);
+    if (run_listed(RUN_STALL_RESET)) begin
+      wait (current_run == RUN_STALL_RESET);
+      run_stall_reset();
+      runs_finished = runs_finished + 1;
+    end
+  end
 
   initial begin
     wait (chosen);
