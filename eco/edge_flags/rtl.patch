Search edge flags: the decision unit sets bits 3 and 4 of a result header.

diff -ruN a/rtl/top/acq_decision.sv b/rtl/top/acq_decision.sv
--- a/rtl/top/acq_decision.sv
+++ b/rtl/top/acq_decision.sv
@@ -1,6 +1,8 @@
 // Global decision and result packets
 
-module acq_decision (
+module acq_decision #(
+    parameter int LANES = 32
+) (
     input  logic             clk_core,
     input  logic             rst_core_n,
 
@@ -112,6 +114,8 @@
     logic             writing_result;
     logic [2:0]       word_index;
     logic [31:0]      next_word;
+    logic             code_edge;
+    logic             doppler_edge;
     logic             start_result;
     logic             drop_result;
     logic             start_event;
@@ -590,6 +594,19 @@
         .gclk        (result_clk)
     );
 
+    // Flag a peak on the edge of the cells searched
+    acq_edge_flags #(
+        .LANES (LANES)
+    ) u_edge_flags (
+        .status       (report_status),
+        .rate_mode    (report_rate_mode),
+        .passes       (report_passes),
+        .peak_hyp     (det_gpeak_hyp),
+        .peak_bin     (det_gpeak_bin),
+        .code_edge    (code_edge),
+        .doppler_edge (doppler_edge)
+    );
+
     // Compose the words of a packet, all but the events zero in an event packet
     always_comb begin
         next_word = '0;
@@ -599,8 +616,8 @@
             end
         end else begin
             case (word_index)
-                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 5'd0, report_rate_mode,
-                                   report_runner_found, report_detected};
+                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 3'd0, doppler_edge,
+                                   code_edge, report_rate_mode, report_runner_found, report_detected};
                 3'd1: next_word = {8'd0, report_passes, 4'd0, det_gpeak_bin, det_gpeak_hyp};
                 3'd2: next_word = report_peak_mag;
                 3'd3: next_word = {20'd0, report_runner_bin, report_runner_hyp};
diff -ruN a/rtl/top/acq_edge_flags.sv b/rtl/top/acq_edge_flags.sv
--- a/rtl/top/acq_edge_flags.sv
+++ b/rtl/top/acq_edge_flags.sv
@@ -0,0 +1,66 @@
+// Search edge flags of a result header
+
+module acq_edge_flags #(
+    parameter int LANES = 32
+) (
+    input  logic [3:0] status,
+    input  logic       rate_mode,
+    input  logic [7:0] passes,
+    input  logic [7:0] peak_hyp,
+    input  logic [3:0] peak_bin,
+    output logic       code_edge,
+    output logic       doppler_edge
+);
+
+    localparam logic [3:0] StatusDone = 4'd0;
+
+    // hypotheses per pass
+    localparam int FullStep = LANES / 4;
+    localparam int ReducedStep = LANES / 2;
+
+    // longest search of each mode, in hypotheses
+    localparam int FullMost = ((1024 + LANES - 1) / LANES) * FullStep;
+    localparam int ReducedMost = ((512 + LANES - 1) / LANES) * ReducedStep;
+
+    // The stored range ends at hypothesis 255. Only a lane count whose
+    // longest search runs past it gets the clamp and the wider product, so
+    // that none of that logic is left untestable at 32 lanes.
+    localparam bit Clamp = (FullMost > 256) || (ReducedMost > 256);
+    localparam int ProductBits = Clamp ? 13 : 9;
+
+    logic [4:0]             step;
+    logic [ProductBits-1:0] product;
+    logic [8:0]             searched;
+    logic [9:0]             hyp_ahead;
+    logic                   done;
+    logic                   low_hyp;
+    logic                   high_hyp;
+    logic                   full_end;
+    logic                   reduced_end;
+
+    // Count the hypotheses searched
+    assign step = rate_mode ? 5'(ReducedStep) : 5'(FullStep);
+    assign product = ProductBits'(passes) * ProductBits'(step);
+
+    if (Clamp) begin : g_clamp
+        assign searched = (product > ProductBits'(256)) ? 9'd256 : product[8:0];
+    end else begin : g_direct
+        assign searched = product;
+    end
+
+    // Compare the peak with both ends. Adding 2 to the hypothesis, rather
+    // than taking 2 from the count, cannot wrap.
+    assign hyp_ahead = {2'd0, peak_hyp} + 10'd2;
+    assign low_hyp = peak_hyp <= 8'd1;
+    assign high_hyp = hyp_ahead >= {1'b0, searched};
+
+    // Compare the bin with the end bins of the mode
+    assign full_end = (peak_bin == 4'd0) || (peak_bin == 4'd15);
+    assign reduced_end = (peak_bin == 4'd4) || (peak_bin == 4'd11);
+
+    // Flag completed searches only
+    assign done = status == StatusDone;
+    assign code_edge = done && (low_hyp || high_hyp);
+    assign doppler_edge = done && (rate_mode ? reduced_end : full_end);
+
+endmodule
