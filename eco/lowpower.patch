diff -ruN a/rtl/bearing_fitter.sv b/rtl/bearing_fitter.sv
--- a/rtl/bearing_fitter.sv
+++ b/rtl/bearing_fitter.sv
@@ -5,6 +5,7 @@
 module bearing_fitter (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
   input  logic                start,
   input  logic [127:0]        phases,
   input  logic [2:0]          ref_element,
@@ -49,6 +50,17 @@
   assign period_end   = running & (step == LAST_STEP);
   assign first_period = (period == 7'd0);
 
+  // The data path is clocked only from a start to its last period, and no
+  // register of it is read outside that time.
+  logic fit_clk;
+
+  clock_gate u_fit_gate (
+    .clk       (clk),
+    .enable    (accept || loading || running),
+    .test_mode (test_mode),
+    .gated_clk (fit_clk)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       loading      <= 1'b0;
@@ -90,7 +102,7 @@
 
   assign reference_phase = phases[16 * ref_element +: 16];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     if (accept) begin
       for (int i = 0; i < 7; i++) begin
         if (3'(i) < ref_element) begin
@@ -151,7 +163,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     if (running && step <= 4'd6) begin
       for (int k = 0; k < 2; k++) begin
         projection[k] <= projection_start[k] + 22'(ambiguity_term[k]);
@@ -181,7 +193,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     if (loading || period_end) begin
       ambiguity_next    <= amb_word;
       ambiguity_current <= ambiguity_next;
@@ -209,7 +221,7 @@
   assign ambiguity_shifted = {ambiguity_held[3], ambiguity_held, 16'h0000};
   assign psi_value         = ambiguity_shifted + 21'(difference_held);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     operand[0]      <= first_period ? proj_selected[0] : base_selected[0];
     operand[1]      <= first_period ? proj_selected[1] : base_selected[1];
     difference_held <= difference_selected;
@@ -233,7 +245,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     if (running && first_period) begin
       for (int k = 0; k < 2; k++) begin
         if (step >= 4'd2 && step <= 4'd8) begin
@@ -265,7 +277,7 @@
   assign error_high = error[24:13];
   assign error_low  = {1'b0, error[12:0]};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     error        <= 25'(psi) - prediction;
     square_high  <= error_high * error_high;
     square_cross <= 26'(error_high) * 26'(error_low);
@@ -284,7 +296,7 @@
   assign square         = (50'(square_high) << 26) + (50'(square_cross) << 14) + 50'(square_low);
   assign residual_start = (step == 4'd4) ? 50'd0 : residual_sum;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge fit_clk) begin
     if (running && !first_period && step >= 4'd4 && step <= 4'd10) begin
       residual_sum <= residual_start + square;
     end
@@ -298,4 +310,12 @@
 
   assign residual = {6'd0, residual_best};
 
+  // ==========================================================================
+  // Power intent
+  // ==========================================================================
+
+  // Scan mode opens every clock gate, so the check holds in functional mode
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
+    !(accept || loading || running) |=> $stable(product[0]) && $stable(residual_sum) && $stable(residual_best));
+
 endmodule
diff -ruN a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -5,6 +5,7 @@
 module capture (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic         smp_valid,
   input  logic [191:0] smp_data,
   input  logic         freeze,
@@ -26,6 +27,8 @@
   logic         take;
   logic         freeze_now;
   logic         resume_now;
+  logic         input_clk;
+  logic         even_clk;
 
   // ------------------------------------------------------------------------
   // Input registers
@@ -39,7 +42,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The sample register holds while capture is frozen, so that the SRAM
+  // data inputs stop with it. It loads again on the edge that resumes.
+  clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (!frozen || resume_now),
+    .test_mode (test_mode),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     sample_data <= smp_data;
   end
 
@@ -52,10 +64,15 @@
   assign freeze_now = freeze && !frozen;
   assign resume_now = resume && frozen;
 
-  always_ff @(posedge clk) begin
-    if (take && !have_even) begin
-      even_data <= sample_data;
-    end
+  clock_gate u_even_gate (
+    .clk       (clk),
+    .enable    (take && !have_even),
+    .test_mode (test_mode),
+    .gated_clk (even_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    even_data <= sample_data;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -105,4 +122,13 @@
   assign start_word    = write_pointer;
   assign full          = fill_count[9];
 
+  // ------------------------------------------------------------------------
+  // Power intent
+  // ------------------------------------------------------------------------
+
+  // Scan mode opens every clock gate, so the checks hold in functional mode
+  assert property (@(posedge clk) disable iff (!rst_n) (frozen && !resume_now) |-> !u_input_gate.enable);
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (frozen && !resume_now) |=> $stable(sample_data));
+  assert property (@(posedge clk) disable iff (!rst_n) !(take && !have_even) |-> !u_even_gate.enable);
+
 endmodule
diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -171,6 +171,7 @@
   capture u_capture (
     .clk           (clk),
     .rst_n         (read_rst_n),
+    .test_mode     (test_mode),
     .smp_valid     (smp_valid),
     .smp_data      (smp_data),
     .freeze        (freeze),
@@ -303,6 +304,7 @@
   ) u_phase_estimator (
     .clk            (clk),
     .rst_n          (control_rst_n),
+    .test_mode      (test_mode),
     .begin_estimate (estimate_start),
     .abort          (abort),
     .ref_element    (cfg_ref_element),
@@ -339,6 +341,7 @@
   bearing_fitter u_bearing_fitter (
     .clk         (clk),
     .rst_n       (control_rst_n),
+    .test_mode   (test_mode),
     .start       (fit_start),
     .phases      (phases),
     .ref_element (cfg_ref_element),
@@ -416,6 +419,7 @@
   result_stream u_result_stream (
     .clk              (clk),
     .rst_n            (control_rst_n),
+    .test_mode        (test_mode),
     .start            (results_start),
     .best_phase       (best_phase),
     .best_bin         (best_bin),
diff -ruN a/rtl/phase_estimator.sv b/rtl/phase_estimator.sv
--- a/rtl/phase_estimator.sv
+++ b/rtl/phase_estimator.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 test_mode,
   input  logic                 begin_estimate,
   input  logic                 abort,
   input  logic [2:0]           ref_element,
@@ -54,6 +55,9 @@
   logic                         running;
   logic        [2:0]            segment;
   logic        [2:0]            segment_base;
+  // Each group's values have a gated clock of their own, so the array is
+  // kept as registers: a memory with four write clocks cannot be mapped
+  (* mem2reg *)
   logic        [63:0]           values [WIDTH];
   logic        [GROUP_BITS-1:0] ref_group;
   logic        [63:0]           ref_values;
@@ -92,6 +96,11 @@
   logic                         azimuth_pending;
   logic                         azimuth_running;
   logic                         cordic_free;
+
+  logic        [WIDTH-1:0]      values_clk;
+  logic                         step_clk;
+  logic                         phases_clk;
+  logic                         phases_load;
   logic                         next_found;
   logic        [GROUP_BITS-1:0] next_group;
 
@@ -99,17 +108,32 @@
   // Segment capture
   // ------------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    for (int g = 0; g < WIDTH; g++) begin
-      if (running && seg_valid[g]) begin
-        values[g] <= seg_values[64*g +: 64];
-      end
-    end
-    if (running && seg_valid[0]) begin
-      segment_base <= pass_base;
+  for (genvar g = 0; g < WIDTH; g++) begin : g_values
+    clock_gate u_values_gate (
+      .clk       (clk),
+      .enable    (running && seg_valid[g]),
+      .test_mode (test_mode),
+      .gated_clk (values_clk[g])
+    );
+
+    always_ff @(posedge values_clk[g]) begin
+      values[g] <= seg_values[64*g +: 64];
     end
   end
 
+  always_ff @(posedge values_clk[0]) begin
+    segment_base <= pass_base;
+  end
+
+  // The step registers are clocked only while a segment is worked on. Each
+  // product is formed from operands chosen within the same run of steps.
+  clock_gate u_step_gate (
+    .clk       (clk),
+    .enable    (step != STEP_IDLE),
+    .test_mode (test_mode),
+    .gated_clk (step_clk)
+  );
+
   assign ref_group  = GROUP_BITS'(ref_element - segment_base);
   assign ref_values = values[ref_group];
 
@@ -148,7 +172,7 @@
 
   // Operands are registered ahead of the multiplier, so every product
   // arrives two steps after its operands are chosen.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge step_clk) begin
     factor_a <= operand_a;
     factor_b <= operand_b;
     product  <= factor_a * factor_b;
@@ -226,7 +250,7 @@
   // Element sums
   // ------------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge step_clk) begin
     if (step == STEP_SELECT) begin
       apply_mode     <= mode_memory[segment];
       apply_negative <= negative_memory[segment];
@@ -247,7 +271,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge step_clk) begin
     if (step == STEP_APPLY) begin
       for (int g = 0; g < WIDTH; g++) begin
         sum_i[g] <= base_i[g] + term_i[g] + 19'(apply_negative);
@@ -284,7 +308,6 @@
       cordic_start    <= 1'b0;
       cordic_x        <= '0;
       cordic_y        <= '0;
-      phases          <= '0;
       azimuth         <= '0;
     end else begin
       cordic_start <= 1'b0;
@@ -309,17 +332,9 @@
           azimuth_pending <= 1'b1;
         end
 
-        // Each phase slot is written at a constant position, because a
-        // part-select write with a variable base reads wrongly in netlist
-        // simulation.
         if (cordic_done && converting) begin
           converting                 <= 1'b0;
           converted[convert_element] <= 1'b1;
-          for (int e = 0; e < 8; e++) begin
-            if (convert_element == 3'(e)) begin
-              phases[16*e +: 16] <= cordic_phase;
-            end
-          end
         end
 
         if (cordic_done && azimuth_running) begin
@@ -349,11 +364,40 @@
     end
   end
 
+  // Each phase slot is written at a constant position, because a part-select
+  // write with a variable base reads wrongly in netlist simulation.
+  assign phases_load = cordic_done && converting && !(abort || begin_estimate);
+
+  clock_gate u_phases_gate (
+    .clk       (clk),
+    .enable    (phases_load),
+    .test_mode (test_mode),
+    .gated_clk (phases_clk)
+  );
+
+  always_ff @(posedge phases_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phases <= '0;
+    end else begin
+      for (int e = 0; e < 8; e++) begin
+        if (convert_element == 3'(e)) begin
+          phases[16*e +: 16] <= cordic_phase;
+        end
+      end
+    end
+  end
+
   assign convert_element = convert_base + 3'(convert_group);
   assign cordic_free     = !cordic_busy && !cordic_start &&
                            (cordic_done || !(converting || azimuth_running));
   assign phases_done     = &converted;
 
+  // The gated registers hold while their unit is idle. Scan mode opens every
+  // clock gate, so these checks hold in functional mode.
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) step == STEP_IDLE |=> $stable(product) && $stable(sum_i[0]));
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !phases_load |=> $stable(phases));
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(running && seg_valid[0]) |=> $stable(values[0]));
+
   // A pass must leave the CORDIC before the next pass overwrites its sums.
   assert property (@(posedge clk) disable iff (!rst_n)
     (step == STEP_APPLY && segment == '0) |-> convert_pending == '0 && !converting);
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -5,6 +5,7 @@
 module register_file (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic         core_reset,
 
   // AXI4-Lite slave
@@ -274,8 +275,19 @@
   logic [15:0] proj [14];
   logic [15:0] base [14];
   logic [27:0] ambiguity [64];
+  logic        config_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The configuration is clocked only by a write. The gate also opens during
+  // reset, because a simulation whose reset is low from the start applies
+  // the reset values only at a clock edge
+  clock_gate u_config_gate (
+    .clk       (clk),
+    .enable    (write_perform || !rst_n),
+    .test_mode (test_mode),
+    .gated_clk (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable      <= 4'd0;
       cfg_ref_element <= 3'd0;
@@ -294,7 +306,7 @@
       for (int v = 0; v < 64; v++) begin
         ambiguity[v] <= 28'd0;
       end
-    end else if (write_perform) begin
+    end else begin
       if (write_address[8]) begin
         ambiguity[write_address[5:0]] <= write_data;
       end else begin
@@ -330,6 +342,10 @@
 
   assign amb_word = ambiguity[amb_index];
 
+  // Scan mode opens every clock gate, so the check holds in functional mode
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
+    !write_perform |=> $stable(ambiguity[0]) && $stable(proj[0]) && $stable(cfg_code_i_poly) && $stable(irq_enable));
+
   // ==========================================================================
   // Sticky status and interrupt
   // ==========================================================================
diff -ruN a/rtl/result_stream.sv b/rtl/result_stream.sv
--- a/rtl/result_stream.sv
+++ b/rtl/result_stream.sv
@@ -5,6 +5,7 @@
 module result_stream (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic         start,
   input  logic [8:0]   best_phase,
   input  logic [2:0]   best_bin,
@@ -32,6 +33,7 @@
   logic [2:0]  word_index;
   logic        last_loaded;
   logic        load;
+  logic        result_clk;
 
   // ------------------------------------------------------------------------
   // Word layout
@@ -99,18 +101,38 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      finished      <= 1'b0;
+      finished <= 1'b0;
+    end else begin
+      finished <= res_valid && res_ready && last_loaded;
+    end
+  end
+
+  // The gate also opens during reset, because a simulation whose reset is
+  // low from the start applies the reset values only at a clock edge
+  clock_gate u_result_gate (
+    .clk       (clk),
+    .enable    (finished || !rst_n),
+    .test_mode (test_mode),
+    .gated_clk (result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
       search_number <= '0;
       result_words  <= '0;
     end else begin
-      finished <= res_valid && res_ready && last_loaded;
-      if (finished) begin
-        search_number <= search_number + 7'd1;
-        for (int n = 0; n < 6; n++) begin
-          result_words[64*n +: 64] <= words[n];
-        end
+      search_number <= search_number + 7'd1;
+      for (int n = 0; n < 6; n++) begin
+        result_words[64*n +: 64] <= words[n];
       end
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Power intent
+  // ------------------------------------------------------------------------
+
+  // Scan mode opens every clock gate, so the check holds in functional mode
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !finished |=> $stable(result_words));
+
 endmodule
diff -ruN a/rtl/sarabande_df.sv b/rtl/sarabande_df.sv
--- a/rtl/sarabande_df.sv
+++ b/rtl/sarabande_df.sv
@@ -135,6 +135,7 @@
   register_file u_register_file (
     .clk               (clk_cfg),
     .rst_n             (cfg_rst_n),
+    .test_mode         (test_mode),
     .core_reset        (core_reset),
     .s_axi_awaddr      (s_axi_awaddr),
     .s_axi_awvalid     (s_axi_awvalid),
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -389,28 +389,38 @@
   // At four groups every task of a pass lies in one block.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      task_active  <= '0;
-      high_select  <= '0;
-      group_column <= '0;
-      column_upper <= '0;
+      task_active <= '0;
+      high_select <= '0;
     end else begin
-      column_upper <= {4{ref_element[2]}};
       for (int g = 0; g < GROUPS; g++) begin
         if (phase_mode) begin
-          task_active[g]         <= g < WIDTH && !pass_element[g][3];
-          high_select[g]         <= 1'b0;
-          group_column[2*g +: 2] <= pass_element[g][1:0];
-          if (g < WIDTH) begin
-            column_upper[pass_element[g][1:0]] <= pass_element[g][2];
-          end
+          task_active[g] <= g < WIDTH && !pass_element[g][3];
+          high_select[g] <= 1'b0;
         end else begin
-          task_active[g]         <= !task_index[g][7];
-          high_select[g]         <= GROUPS != 4 && (task_index[g][2] ^ task_base[2]);
-          group_column[2*g +: 2] <= ref_element[1:0];
+          task_active[g] <= !task_index[g][7];
+          high_select[g] <= GROUPS != 4 && (task_index[g][2] ^ task_base[2]);
         end
       end
     end
   end
+
+  // The column selects follow the pass setting on every edge and need no
+  // reset. Their loads lie along the snapshot channel, where the control
+  // domain's reset reached the farthest of them 2.8 ns after its recovery
+  // bound.
+  always_ff @(posedge clk) begin
+    column_upper <= {4{ref_element[2]}};
+    for (int g = 0; g < GROUPS; g++) begin
+      if (phase_mode) begin
+        group_column[2*g +: 2] <= pass_element[g][1:0];
+        if (g < WIDTH) begin
+          column_upper[pass_element[g][1:0]] <= pass_element[g][2];
+        end
+      end else begin
+        group_column[2*g +: 2] <= ref_element[1:0];
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < GROUPS; g++) begin
diff -ruN a/rtl/snapshot_read.sv b/rtl/snapshot_read.sv
--- a/rtl/snapshot_read.sv
+++ b/rtl/snapshot_read.sv
@@ -49,6 +49,11 @@
   logic [63:0] ram_data [8];
   logic [23:0] column_data [4];
 
+  logic [3:0]  column_select;
+  logic [7:0]  element_select;
+  logic [3:0]  column_used;
+  logic [7:0]  element_used;
+
   // ------------------------------------------------------------------------
   // Stall copy of the read pipeline
   // ------------------------------------------------------------------------
@@ -147,31 +152,62 @@
   end
 
   // ------------------------------------------------------------------------
+  // Columns and elements in use
+  // ------------------------------------------------------------------------
+
+  // The selection is the sequencer's pass setting. It settles at least a
+  // cycle before a pass's first read, so a registered copy serves the SRAM
+  // enables and clock gates beside the macros. The copy has no reset, since
+  // it follows the selection on every edge and no read is issued in the
+  // cycles after a reset. On the read domain's reset it drew a recovery path
+  // of 10 to 20 ns through a buffer chain along the channel.
+  always_comb begin
+    column_select  = '0;
+    element_select = '0;
+    for (int g = 0; g < GROUPS; g++) begin
+      column_select[group_column[2*g +: 2]] = 1'b1;
+    end
+    for (int c = 0; c < 4; c++) begin
+      element_select[c]     = column_select[c] && !column_upper[c];
+      element_select[c + 4] = column_select[c] && column_upper[c];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    column_used  <= column_select;
+    element_used <= element_select;
+  end
+
+  // ------------------------------------------------------------------------
   // Snapshot SRAMs (stage 1)
   // ------------------------------------------------------------------------
 
-  // A stalled cycle drops the read enable, so the macro output holds.
-  assign ram_read    = valid_0 && advance;
+  // A stalled cycle drops the read enable, so the macro output holds. Only
+  // the elements in use are read, once a word, on its first half.
+  assign ram_read    = valid_0 && advance && !half_0;
   assign ram_address = write ? write_address : address_0;
 
   for (genvar e = 0; e < 8; e++) begin : g_element
+    logic        element_read;
     logic        read_clk;
     logic [47:0] read_data;
 
+    assign element_read = ram_read && element_used[e];
+
     sram_512x64 u_sram (
       .clk        (clk),
-      .enable     (write || ram_read),
+      .enable     (write || element_read),
       .write      (write),
-      .read       (ram_read),
+      .read       (element_read),
       .address    (ram_address),
       .write_data ({16'd0, write_data[48*e +: 48]}),
       .read_data  (ram_data[e])
     );
 
-    // Read-data register beside the macro (stage 2)
+    // Read-data register beside the macro (stage 2), loaded once a word
     clock_gate u_read_gate (
       .clk       (clk),
-      .enable    (valid_1 && advance),
+      .enable    (valid_1 && advance && !half_1 && element_used[e]),
       .test_mode (test_mode),
       .gated_clk (read_clk)
     );
@@ -193,7 +229,7 @@
 
     clock_gate u_column_gate (
       .clk       (clk),
-      .enable    (valid_2 && advance),
+      .enable    (valid_2 && advance && column_used[c]),
       .test_mode (test_mode),
       .gated_clk (column_clk)
     );
@@ -219,4 +255,23 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Power intent
+  // ------------------------------------------------------------------------
+
+  // An SRAM is read only for a group that takes its element, once a word.
+  // The clocks of the read-data and column registers stop under stall, on a
+  // word's second half and while unused, and the registers hold. Scan mode
+  // opens every clock gate, so the checks hold in functional mode.
+  for (genvar e = 0; e < 8; e++) begin : g_element_check
+    assert property (@(posedge clk) disable iff (!rst_n) g_element[e].element_read |-> element_select[e] && !half_0);
+    assert property (@(posedge clk) disable iff (!rst_n) (stall || half_1 || !element_used[e]) |-> !g_element[e].u_read_gate.enable);
+    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(g_element[e].read_data));
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : g_column_check
+    assert property (@(posedge clk) disable iff (!rst_n) (stall || !column_used[c]) |-> !g_column[c].u_column_gate.enable);
+    assert property (@(posedge clk) disable iff (test_mode) stall |=> $stable(g_column[c].column_register));
+  end
+
 endmodule
