ECO of release 1.1, RTL: ERRORS[31:24] (REQUANT_SATURATED) counts the
intermediate values that the requantizer clamps to 448 of their sign.

- requantizer.sv: saturated_out, registered beside the code, set for a
  valid value that is not NaN and is infinite, overflows the exponent
  field, or rounds to a magnitude above 0x7E (interface 6.4).
- partial_control.sv, padauk_lora.sv: the flag reaches the AHB registers.
- ahb_registers.sv: saturation_count, saturating at 255 and cleared by
  the compute reset, and error_hold[31:24], read through the snapshot.

Applied by scripts/eco_source.py to a copy in build/eco/src; the sources
of release 1.0 in rtl/ stay as they are.

diff -ru a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -31,7 +31,8 @@
   input  logic              count_stall,
   input  logic              error_act_framing,
   input  logic              error_wt_framing,
-  input  logic              error_base_tag
+  input  logic              error_base_tag,
+  input  logic              requant_saturated
 );
 
   // ====================================================================
@@ -253,10 +254,11 @@
   logic [7:0]  activation_error_count;
   logic [7:0]  weight_error_count;
   logic [7:0]  tag_error_count;
+  logic [7:0]  saturation_count;
   logic [31:0] token_hold;
   logic [31:0] segment_hold;
   logic [31:0] stall_hold;
-  logic [23:0] error_hold;
+  logic [31:0] error_hold;
   logic [6:0]  active_hold;
 
   assign crossing_active = !compute_reset_state & !compute_reset_echo & !fabric_reset_compute;
@@ -287,6 +289,7 @@
       activation_error_count <= '0;
       weight_error_count     <= '0;
       tag_error_count        <= '0;
+      saturation_count       <= '0;
     end else begin
       if (count_segment) begin
         token_count   <= token_count + 32'(count_tokens);
@@ -304,6 +307,9 @@
 
       if (error_base_tag && tag_error_count != 8'hFF)
         tag_error_count <= tag_error_count + 8'd1;
+
+      if (requant_saturated && saturation_count != 8'hFF)
+        saturation_count <= saturation_count + 8'd1;
     end
   end
 
@@ -325,7 +331,7 @@
       token_hold   <= token_count;
       segment_hold <= segment_count;
       stall_hold   <= stall_count;
-      error_hold   <= {tag_error_count, weight_error_count, activation_error_count};
+      error_hold   <= {saturation_count, tag_error_count, weight_error_count, activation_error_count};
       active_hold  <= {cfg_valid, cfg_scale_bias, cfg_enable};
     end
   end
@@ -337,7 +343,7 @@
       ADDRESS_TOKENS:   snapshot_word = token_hold;
       ADDRESS_SEGMENTS: snapshot_word = segment_hold;
       ADDRESS_STALLS:   snapshot_word = stall_hold;
-      ADDRESS_ERRORS:   snapshot_word = {8'd0, error_hold};
+      ADDRESS_ERRORS:   snapshot_word = error_hold;
       ADDRESS_ACTIVE:   snapshot_word = {active_hold[6], 18'd0, active_hold[5:1], 7'd0, active_hold[0]};
       default:          snapshot_word = 32'd0;
     endcase
diff -ru a/rtl/padauk_lora.sv b/rtl/padauk_lora.sv
--- a/rtl/padauk_lora.sv
+++ b/rtl/padauk_lora.sv
@@ -101,6 +101,7 @@
     logic              error_act_framing;
     logic              error_wt_framing;
     logic              error_base_tag;
+    logic              requant_saturated;
 
     ahb_registers registers (
         .hclk              (hclk),
@@ -127,7 +128,8 @@
         .count_stall       (count_stall),
         .error_act_framing (error_act_framing),
         .error_wt_framing  (error_wt_framing),
-        .error_base_tag    (error_base_tag)
+        .error_base_tag    (error_base_tag),
+        .requant_saturated (requant_saturated)
     );
 
     // ==================================================================
@@ -425,7 +427,8 @@
         .preload_token        (preload_token),
         .intermediate_ready   (intermediate_ready),
         .intermediate_swap    (up_pass_open),
-        .intermediate_current (intermediate_current)
+        .intermediate_current (intermediate_current),
+        .requant_saturated    (requant_saturated)
     );
 
 endmodule
diff -ru a/rtl/partial_control.sv b/rtl/partial_control.sv
--- a/rtl/partial_control.sv
+++ b/rtl/partial_control.sv
@@ -29,7 +29,8 @@
     input  logic [2:0]                     preload_token,
     output logic                           intermediate_ready,
     input  logic                           intermediate_swap,
-    output logic [127:0]                   intermediate_current
+    output logic [127:0]                   intermediate_current,
+    output logic                           requant_saturated
 );
 
     localparam int LANES     = 4 / COLUMNS;
@@ -198,8 +199,9 @@
         .valid_in  (feed_valid),
         .value_in  (feed_value),
         .scale_in  (segment_scale),
-        .valid_out (requant_valid),
-        .e4m3_out  (requant_code)
+        .valid_out     (requant_valid),
+        .e4m3_out      (requant_code),
+        .saturated_out (requant_saturated)
     );
 
     // Codes are written by constant slices. A variable part-select write
diff -ru a/rtl/requantizer.sv b/rtl/requantizer.sv
--- a/rtl/requantizer.sv
+++ b/rtl/requantizer.sv
@@ -10,7 +10,8 @@
     input  logic [31:0]       value_in,
     input  logic signed [6:0] scale_in,
     output logic              valid_out,
-    output logic [7:0]        e4m3_out
+    output logic [7:0]        e4m3_out,
+    output logic              saturated_out
 );
 
     // ------------------------------------------------------------------
@@ -104,6 +105,17 @@
         end
     end
 
+    // A value is counted as saturated when it is clamped to 448: infinite,
+    // or a field of 16 or more, or a rounded magnitude above 0x7E. NaN and
+    // values that round to 448 (464 among them) are not counted.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            saturated_out <= 1'b0;
+        end else begin
+            saturated_out <= valid_held & !nan_held & (saturate_held | (!zero_held & (magnitude > 8'h7E)));
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             e4m3_out <= '0;
