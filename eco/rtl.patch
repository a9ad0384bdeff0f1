diff -ru a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-22 04:01:10.276758856 +0000
+++ b/rtl/ahb_registers.sv	2026-12-22 04:11:09.649914557 +0000
@@ -32,7 +32,8 @@
   input  logic              error_act_framing,
   input  logic              error_wt_framing,
   input  logic              error_base_tag,
-  input  logic              requant_saturated
+  input  logic              requant_saturated,
+  input  logic              segment_busy
 );
 
   // ====================================================================
@@ -50,6 +51,9 @@
 
   localparam logic [31:0] ID_VALUE         = 32'h504C_5241;
 
+  // STATUS[15:8], the metal revision: 0x00 in releases 1.0 to 1.2
+  localparam logic [7:0]  REVISION         = 8'h01;
+
   function automatic logic is_snapshot(input logic [9:0] address);
     return address >= ADDRESS_TOKENS && address <= ADDRESS_ACTIVE;
   endfunction
@@ -229,7 +233,7 @@
     case (data_address)
       ADDRESS_ID:       ahb_hrdata = ID_VALUE;
       ADDRESS_CONTROL:  ahb_hrdata = {19'd0, control_scale_bias, 7'd0, control_enable};
-      ADDRESS_STATUS:   ahb_hrdata = {30'd0, config_pending, status_compute_reset};
+      ADDRESS_STATUS:   ahb_hrdata = {16'd0, REVISION, 6'd0, config_pending, status_compute_reset};
       ADDRESS_TOKENS,
       ADDRESS_SEGMENTS,
       ADDRESS_STALLS,
@@ -260,6 +264,7 @@
   logic [31:0] stall_hold;
   logic [31:0] error_hold;
   logic [6:0]  active_hold;
+  logic        busy_hold_n;
 
   assign crossing_active = !compute_reset_state & !compute_reset_echo & !fabric_reset_compute;
 
@@ -315,6 +320,8 @@
 
   // snapshot
   // The holding registers have no reset, for the same reason as config_hold.
+  // BUSY is held as its complement, as the spare scan flop of the metal-only
+  // change holds it, because that flop has only a QN output.
   assign snapshot_take = crossing_active & snapshot_request_compute & !snapshot_acknowledge;
 
   always_ff @(posedge clk) begin
@@ -333,6 +340,7 @@
       stall_hold   <= stall_count;
       error_hold   <= {saturation_count, tag_error_count, weight_error_count, activation_error_count};
       active_hold  <= {cfg_valid, cfg_scale_bias, cfg_enable};
+      busy_hold_n  <= !segment_busy;
     end
   end
 
@@ -344,7 +352,7 @@
       ADDRESS_SEGMENTS: snapshot_word = segment_hold;
       ADDRESS_STALLS:   snapshot_word = stall_hold;
       ADDRESS_ERRORS:   snapshot_word = error_hold;
-      ADDRESS_ACTIVE:   snapshot_word = {active_hold[6], 18'd0, active_hold[5:1], 7'd0, active_hold[0]};
+      ADDRESS_ACTIVE:   snapshot_word = {active_hold[6], 14'd0, !busy_hold_n, 3'd0, active_hold[5:1], 7'd0, active_hold[0]};
       default:          snapshot_word = 32'd0;
     endcase
   end
@@ -357,6 +365,6 @@
                    |-> $stable(config_hold));
 
   assert property (@(posedge hclk) !hrst & snapshot_wait & snapshot_request & snapshot_acknowledge_fabric
-                   |-> $stable({token_hold, segment_hold, stall_hold, error_hold, active_hold}));
+                   |-> $stable({token_hold, segment_hold, stall_hold, error_hold, active_hold, busy_hold_n}));
 
 endmodule
diff -ru a/rtl/base_pipeline.sv b/rtl/base_pipeline.sv
--- a/rtl/base_pipeline.sv	2026-12-22 04:01:10.276813781 +0000
+++ b/rtl/base_pipeline.sv	2026-12-22 04:01:10.433706529 +0000
@@ -56,6 +56,7 @@
     output logic                 count_segment,
     output logic [3:0]           count_tokens,
     output logic                 count_stall,
+    output logic                 results_draining,
     output logic                 error_base_tag
 );
 
@@ -423,7 +424,8 @@
         end
     end
 
-    assign count_segment = segment_done_12;
+    assign count_segment    = segment_done_12;
+    assign results_draining = draining;
     assign count_tokens  = 4'(finishing_tokens) + 4'd1;
 
     // Beats are taken only while a pass is open
diff -ru a/rtl/padauk_lora.sv b/rtl/padauk_lora.sv
--- a/rtl/padauk_lora.sv	2026-12-22 04:01:10.277036465 +0000
+++ b/rtl/padauk_lora.sv	2026-12-22 04:01:13.939576694 +0000
@@ -102,6 +102,8 @@
     logic              error_wt_framing;
     logic              error_base_tag;
     logic              requant_saturated;
+    logic              segment_busy;
+    logic              results_draining;
 
     ahb_registers registers (
         .hclk              (hclk),
@@ -129,7 +131,8 @@
         .error_act_framing (error_act_framing),
         .error_wt_framing  (error_wt_framing),
         .error_base_tag    (error_base_tag),
-        .requant_saturated (requant_saturated)
+        .requant_saturated (requant_saturated),
+        .segment_busy      (segment_busy | results_draining)
     );
 
     // ==================================================================
@@ -213,7 +216,8 @@
         .up_pass_open         (up_pass_open),
         .tile_done_0          (tile_done_0),
         .segment_done_0       (segment_done_0),
-        .segment_active       (segment_active)
+        .segment_active       (segment_active),
+        .segment_busy         (segment_busy)
     );
 
     // ==================================================================
@@ -348,6 +352,7 @@
         .count_segment        (count_segment),
         .count_tokens         (count_tokens),
         .count_stall          (count_stall),
+        .results_draining     (results_draining),
         .error_base_tag       (error_base_tag)
     );
 
diff -ru a/rtl/segment_scheduler.sv b/rtl/segment_scheduler.sv
--- a/rtl/segment_scheduler.sv	2026-12-22 04:01:10.277207960 +0000
+++ b/rtl/segment_scheduler.sv	2026-12-22 04:01:10.433260952 +0000
@@ -59,7 +59,10 @@
     input  logic                 up_pass_open,
     input  logic                 tile_done_0,
     input  logic                 segment_done_0,
-    output logic                 segment_active
+    output logic                 segment_active,
+
+    // A segment's first tile request is raised, or a segment has started
+    output logic                 segment_busy
 );
 
     localparam int LANES = 4 / COLUMNS;
@@ -195,6 +198,10 @@
 
     assign start = !segment_active & head_valid & head_committed;
 
+    // From the first tile request of a segment (wt_req_valid, then a
+    // position past 0) until the segment ends in the columns
+    assign segment_busy = wt_req_valid | (request_position != 3'd0) | segment_active;
+
     // The segment's counts are copied at its start, to keep the queue
     // select out of the issue path
     always_ff @(posedge clk) begin
Only in b: tb
