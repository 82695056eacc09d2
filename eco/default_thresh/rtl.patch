Default thresholds flag: one clk_core register in the parser, bit 5 of result word 0 in the decision unit, and the wire between them.

diff -ruN a/rtl/top/acq_config.sv b/rtl/top/acq_config.sv
--- a/rtl/top/acq_config.sv
+++ b/rtl/top/acq_config.sv
@@ -22,6 +22,7 @@
     output logic [15:0] epoch_count,
     output logic [31:0] thr_peak,
     output logic [7:0]  thr_ratio,
+    output logic        thr_applied,
     output logic        rate_mode,
     output logic [2:0]  store_shift,
     output logic [7:0]  pass_limit,
@@ -362,6 +363,17 @@
         end
     end
 
+    // Note a THRESH packet applied since rst_n. The flag runs on clk_core, not
+    // config_clk, because the spare flops that the metal ECO takes are sinks of
+    // the free-running tree, never of a gated branch.
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            thr_applied <= 1'b0;
+        end else if (data_take && thresh_commit) begin
+            thr_applied <= 1'b1;
+        end
+    end
+
     // Apply settings packets
     always_comb begin
         poly_c0_next = poly_c0;
diff -ruN a/rtl/top/acq_decision.sv b/rtl/top/acq_decision.sv
--- a/rtl/top/acq_decision.sv
+++ b/rtl/top/acq_decision.sv
@@ -28,6 +28,7 @@
     input  logic             bad_packet,
     input  logic [31:0]      thr_peak,
     input  logic [7:0]       thr_ratio,
+    input  logic             thr_applied,
     output logic             result_done,
 
     output logic [31:0]      res_word,
@@ -616,8 +617,9 @@
             end
         end else begin
             case (word_index)
-                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 3'd0, doppler_edge,
-                                   code_edge, report_rate_mode, report_runner_found, report_detected};
+                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 2'd0,
+                                   !thr_applied && report_status == StatusDone, doppler_edge, code_edge,
+                                   report_rate_mode, report_runner_found, report_detected};
                 3'd1: next_word = {8'd0, report_passes, 4'd0, det_gpeak_bin, det_gpeak_hyp};
                 3'd2: next_word = report_peak_mag;
                 3'd3: next_word = {20'd0, report_runner_bin, report_runner_hyp};
diff -ruN a/rtl/top/burwell_acq.sv b/rtl/top/burwell_acq.sv
--- a/rtl/top/burwell_acq.sv
+++ b/rtl/top/burwell_acq.sv
@@ -68,6 +68,7 @@
     logic [15:0] epoch_count;
     logic [31:0] thr_peak;
     logic [7:0]  thr_ratio;
+    logic        thr_applied;
     logic        rate_mode;
     logic [2:0]  store_shift;
     logic [7:0]  pass_limit;
@@ -262,6 +263,7 @@
         .epoch_count(epoch_count),
         .thr_peak(thr_peak),
         .thr_ratio(thr_ratio),
+        .thr_applied(thr_applied),
         .rate_mode(rate_mode),
         .store_shift(store_shift),
         .pass_limit(pass_limit),
@@ -301,6 +303,7 @@
         .bad_packet(bad_packet),
         .thr_peak(thr_peak),
         .thr_ratio(thr_ratio),
+        .thr_applied(thr_applied),
         .result_done(result_done),
         .res_word(res_word),
         .res_word_last(res_word_last),
