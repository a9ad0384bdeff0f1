ECO of release 1.1, testbench: ERRORS[31:24] (REQUANT_SATURATED).

- padauk_lora_arith.svh: requantize_saturates, the clamp rule of
  interface 6.4 as a comparison of the scaled magnitude with 464.
- padauk_lora_tb.sv: each segment's saturation count, added when it
  completes and cleared with the compute reset; expected_errors() returns
  it in [31:24]; up tiles can be held back.
- padauk_lora_tests.svh: directed counts in the arith, compute_reset,
  fabric_reset and ahb runs, with figures from the reference model.

diff -ru a/tb/padauk_lora_arith.svh b/tb/padauk_lora_arith.svh
--- a/tb/padauk_lora_arith.svh
+++ b/tb/padauk_lora_arith.svh
@@ -278,3 +278,27 @@
     return {sign, 7'h7e};
   return {sign, field[3:0], kept[2:0]};
 endfunction
+
+// Clamped by requantize: not NaN, and infinite or above 464 once scaled.
+// 464 itself lies halfway between 448 and 480 and rounds to even, to 448,
+// so it is not clamped.
+function automatic bit requantize_saturates(input bit [31:0] value, input int scale);
+  /* verilator no_inline_task */
+  longint significand;
+  int exponent;
+
+  if (value[30:23] == 8'hff)
+    return value[22:0] == 0;
+  significand = {value[30:23] != 0, value[22:0]};
+  if (significand == 0)
+    return 1'b0;
+  exponent = ((value[30:23] == 0) ? 1 : int'(value[30:23])) - 150 + scale;
+
+  if (exponent >= 9)
+    return 1'b1;
+  if (exponent >= 0)
+    return (significand << exponent) > 464;
+  if (exponent < -40)
+    return 1'b0;
+  return significand > (longint'(464) << (-exponent));
+endfunction
diff -ru a/tb/padauk_lora_tb.sv b/tb/padauk_lora_tb.sv
--- a/tb/padauk_lora_tb.sv
+++ b/tb/padauk_lora_tb.sv
@@ -322,6 +322,7 @@
   bit [127:0] activation[];
   bit [31:0]  hidden[8][16];
   bit [127:0] intermediate[8];
+  int         saturated;
   bit [1:0]   framing[int];
   bit [127:0] base_override[int];
   int         tag_error_percent;
@@ -353,6 +354,7 @@
     bit [31:0] sum[8];
     bit [127:0] weights;
 
+    saturated = 0;
     for (int r = 0; r < 16; r++) begin
       for (int t = 0; t < tokens; t++)
         sum[t] = 32'h0;
@@ -364,6 +366,7 @@
       for (int t = 0; t < tokens; t++) begin
         hidden[t][r] = sum[t];
         intermediate[t][8*r +: 8] = requantize(sum[t], scale + bias);
+        saturated += int'(requantize_saturates(sum[t], scale + bias));
       end
     end
   endfunction
@@ -445,6 +448,7 @@
 int       act_errors = 0;
 int       weight_errors = 0;
 int       tag_errors = 0;
+int       requant_saturated = 0;
 longint   last_completion_edge = -1000;
 int       last_completion_tokens = 0;
 
@@ -460,8 +464,13 @@
     expected_requests.push_back('{segment.adapter, 3'(4 + u), segment.id});
 endfunction
 
-function automatic bit [31:0] expected_errors();
-  return {8'h00, 8'(tag_errors > 255 ? 255 : tag_errors),
+// The block counts a saturated value when it requantizes it, and the bench
+// when its segment completes, so a check made while a segment is still in
+// progress passes that segment's count as pending.
+function automatic bit [31:0] expected_errors(input int pending_saturated = 0);
+  int saturated;
+  saturated = requant_saturated + pending_saturated;
+  return {8'(saturated > 255 ? 255 : saturated), 8'(tag_errors > 255 ? 255 : tag_errors),
           8'(weight_errors > 255 ? 255 : weight_errors), 8'(act_errors > 255 ? 255 : act_errors)};
 endfunction
 
@@ -492,6 +501,7 @@
 bit        request_waiting = 1'b0;
 bit [10:0] request_fields = '0;
 int        force_weight_fault = 0;
+bit        hold_up_tiles = 1'b0;
 
 int        act_beat = 0;
 
@@ -542,6 +552,7 @@
   act_errors = 0;
   weight_errors = 0;
   tag_errors = 0;
+  requant_saturated = 0;
   foreach (segments[i])
     segments[i].done = 1'b1;
 endfunction
@@ -658,7 +669,7 @@
   wt_req_ready <= chance(wt_req_ready_percent);
 
   if (!(wt_tvalid && !wt_tready)) begin
-    if (tile_jobs.size() > 0 && chance(wt_valid_percent)) begin
+    if (tile_jobs.size() > 0 && !(hold_up_tiles && tile_jobs[0].tile[2]) && chance(wt_valid_percent)) begin
       wt_tvalid <= 1'b1;
       wt_tdata <= Weights::tile_beat(tile_jobs[0].adapter, tile_jobs[0].tile, tile_beat_index);
       wt_tlast <= tile_last_bit(tile_jobs[0], tile_beat_index);
@@ -838,6 +849,7 @@
   segment.last_result_edge = edge_count;
   tokens_done += segment.tokens;
   segments_done++;
+  requant_saturated += segment.saturated;
   last_completion_edge = edge_count;
   last_completion_tokens = segment.tokens;
 endfunction
diff -ru a/tb/padauk_lora_tests.svh b/tb/padauk_lora_tests.svh
--- a/tb/padauk_lora_tests.svh
+++ b/tb/padauk_lora_tests.svh
@@ -71,6 +71,7 @@
 task automatic expect_counters_in_reset(input string what);
   ahb_expect(ADDRESS_TOKENS, 32'h0, {what, ": TOKENS in compute reset"}, 1'b1);
   ahb_expect(ADDRESS_SEGMENTS, 32'h0, {what, ": SEGMENTS in compute reset"}, 1'b1);
+  ahb_expect(ADDRESS_ERRORS, 32'h0, {what, ": ERRORS in compute reset"}, 1'b1);
   ahb_expect(ADDRESS_ACTIVE, 32'h0, {what, ": ACTIVE in compute reset"}, 1'b1);
 endtask
 
@@ -300,6 +301,31 @@
   expect_word(32'(requantize(32'hffc0_0001, 3)), 32'h7f, "NaN to E4M3");
   expect_word(32'(requantize(32'h3f80_0000, 46)), 32'h7e, "1 x 2^46 to E4M3");
   expect_word(32'(requantize(32'h3f80_0000, -48)), 32'h00, "1 x 2^-48 to E4M3");
+
+  // clamped values
+  expect_word(32'(requantize_saturates(32'h43e0_0000, 0)), 32'h0, "448 clamped");
+  expect_word(32'(requantize_saturates(32'h43e8_0000, 0)), 32'h0, "464 clamped");
+  expect_word(32'(requantize_saturates(32'h43e8_0001, 0)), 32'h1, "464+ulp clamped");
+  expect_word(32'(requantize_saturates(32'h43f0_0000, 0)), 32'h1, "480 clamped");
+  expect_word(32'(requantize_saturates(32'h4400_0000, 0)), 32'h1, "512 clamped");
+  expect_word(32'(requantize_saturates(32'hc3e8_0000, 0)), 32'h0, "-464 clamped");
+  expect_word(32'(requantize_saturates(32'hc3e8_0001, 0)), 32'h1, "-464-ulp clamped");
+  expect_word(32'(requantize_saturates(32'h43e0_0000, 1)), 32'h1, "448 x 2 clamped");
+  expect_word(32'(requantize_saturates(32'h4400_0000, -1)), 32'h0, "512 x 2^-1 clamped");
+  expect_word(32'(requantize_saturates(32'h47e8_0000, -8)), 32'h0, "464 x 2^8 x 2^-8 clamped");
+  expect_word(32'(requantize_saturates(32'h47e8_0001, -8)), 32'h1, "(464 x 2^8)+ulp x 2^-8 clamped");
+  expect_word(32'(requantize_saturates(32'h3ee8_0000, 10)), 32'h0, "464 x 2^-10 x 2^10 clamped");
+  expect_word(32'(requantize_saturates(32'h3ee8_0001, 10)), 32'h1, "(464 x 2^-10)+ulp x 2^10 clamped");
+  expect_word(32'(requantize_saturates(32'h3ee0_0000, 11)), 32'h1, "448 x 2^-10 x 2^11 clamped");
+  expect_word(32'(requantize_saturates(32'h7f80_0000, 0)), 32'h1, "inf clamped");
+  expect_word(32'(requantize_saturates(32'hff80_0000, -48)), 32'h1, "-inf x 2^-48 clamped");
+  expect_word(32'(requantize_saturates(32'h7f7f_ffff, -48)), 32'h1, "largest finite x 2^-48 clamped");
+  expect_word(32'(requantize_saturates(32'h7fc0_0000, 46)), 32'h0, "NaN x 2^46 clamped");
+  expect_word(32'(requantize_saturates(32'hffc0_0001, 0)), 32'h0, "-NaN clamped");
+  expect_word(32'(requantize_saturates(32'h3f80_0000, 46)), 32'h1, "1 x 2^46 clamped");
+  expect_word(32'(requantize_saturates(32'h3f80_0000, 0)), 32'h0, "1 clamped");
+  expect_word(32'(requantize_saturates(32'h0000_0001, 46)), 32'h0, "2^-149 x 2^46 clamped");
+  expect_word(32'(requantize_saturates(32'h8000_0000, 46)), 32'h0, "-0 x 2^46 clamped");
 endtask
 
 // Rank r of token 0 gets the sum of row r, chunk 0, against ones, plus
@@ -431,11 +457,127 @@
   return segment;
 endfunction
 
+// ----------------------------------------------------------------------
+// Requantizer saturation count
+// ----------------------------------------------------------------------
+
+localparam int SATURATION_ADAPTER = 8'hc6;
+
+// Rank r sums row r of chunk 0 against sixteen equal activations a. With
+// a x 2^(scale + SCALE_BIAS) = 1 the scaled h[r] of ranks 0 to 15 is 448,
+// 464, 465, 480, 512, NaN, -465, -464, -448, -480, 464 + 2^-9, 463.75, 496,
+// 0, 7168 and -512, and nine of the sixteen are clamped. Slice 1 takes
+// ranks 0, 1 and 4 on to 480, 464 + 2^-9 and 448.
+task automatic saturation_adapter();
+  bit [127:0] rows[16];
+  Weights::style[SATURATION_ADAPTER] = STYLE_CRAFTED;
+
+  rows = '{128'h7e, 128'h58_7e, 128'h38_58_7e, 128'h60_7e, 128'h68_7e, 128'h7f_7e, 128'hb8_d8_fe, 128'hd8_fe,
+           128'hfe, 128'he0_fe, 128'h01_58_7e, 128'h28_30_38_40_48_50_7e, 128'h58_60_7e, 128'h0, {16{8'h7e}},
+           128'he8_fe};
+  for (int r = 0; r < 16; r++)
+    Weights::down[crafted_down_key(SATURATION_ADAPTER, r, 0)] = rows[r];
+  Weights::down[crafted_down_key(SATURATION_ADAPTER, 0, 1024)] = 128'h60;
+  Weights::down[crafted_down_key(SATURATION_ADAPTER, 1, 1024)] = 128'h01;
+  Weights::down[crafted_down_key(SATURATION_ADAPTER, 4, 1024)] = 128'he8;
+
+  // each output shows one intermediate, clamped or not
+  for (int o = 0; o < 1024; o++)
+    Weights::up[crafted_up_key(SATURATION_ADAPTER, o)] = one_element(o % 16, 8'h38);
+endtask
+
+// Odd tokens take -a, so every segment of two tokens or more clamps values
+// of both signs.
+function automatic Segment saturation_segment(input int tokens, input int slices, input int tiles,
+                                              input bit [7:0] activation, input int scale);
+  Segment segment;
+  segment = make_segment(SATURATION_ADAPTER, tokens, slices, tiles, scale, STYLE_ZERO);
+  for (int t = 0; t < tokens; t++)
+    for (int s = 0; s < slices; s++)
+      segment.activation[t * 256 + s * 64] = {16{activation ^ {t[0], 7'b0}}};
+  return segment;
+endfunction
+
+// Counts from the reference model, checked against the bench's own
+task automatic queue_saturation(input Segment segment, input int expected, input string what);
+  queue_segment(segment);
+  if (segment.saturated != expected)
+    fail($sformatf("model check %s: %0d values clamped, expected %0d", what, segment.saturated, expected));
+endtask
+
+// A one-token segment whose up tile is held back, so that its values are
+// requantized while the columns wait for the tile. The count must show
+// before the first pass opens.
+task automatic late_up_tile_segment();
+  Segment segment;
+  hold_up_tiles = 1'b1;
+  segment = saturation_segment(1, 1, 1, 8'h38, 0);
+  queue_saturation(segment, 9, "one token, up tile late");
+  while (segment.last_act_edge < 0 || tile_jobs.size() == 0 || !tile_jobs[0].tile[2])
+    @(posedge clk);
+  cycles(400);
+  if (segment.first_accept_edge >= 0)
+    fail("a pass opened while its up tile was held back");
+  ahb_expect(ADDRESS_ERRORS, expected_errors(segment.saturated), "ERRORS while the columns wait for the up tile");
+  hold_up_tiles = 1'b0;
+  wait_idle();
+  check_counters("one token, up tile late");
+endtask
+
+task automatic saturation_counts();
+  saturation_adapter();
+
+  // the rule at scale 0, with two up tiles and with two slices
+  set_control(32'h0000_0001);
+  queue_saturation(saturation_segment(2, 1, 2, 8'h38, 0), 18, "scale 0, two tiles");
+  wait_idle();
+  check_counters("saturation at scale 0");
+  queue_saturation(saturation_segment(2, 2, 1, 8'h38, 0), 20, "scale 0, two slices");
+  wait_idle();
+  check_counters("saturation over two slices");
+
+  // the same sums at other scales, descriptor and SCALE_BIAS together
+  set_control(32'h0000_1b01);
+  queue_saturation(saturation_segment(2, 1, 1, 8'h04, 12), 18, "a = 2^-7, scale 12, bias -5");
+  wait_idle();
+  set_control(32'h0000_0c01);
+  queue_saturation(saturation_segment(2, 1, 1, 8'h78, -20), 18, "a = 2^8, scale -20, bias 12");
+  wait_idle();
+  set_control(32'h0000_0001);
+  queue_saturation(saturation_segment(2, 1, 1, 8'h01, 9), 18, "a = 2^-9, scale 9");
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 1), 28, "scale 1");
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -1), 2, "scale -1");
+  wait_idle();
+  check_counters("saturation at several scales");
+
+  late_up_tile_segment();
+
+  // up to 255, where the count holds
+  set_control(32'h0000_0f01);
+  queue_saturation(saturation_segment(8, 1, 1, 8'h38, 31), 112, "eight tokens, scale 46");
+  wait_idle();
+  set_control(32'h0000_1001);
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -32), 0, "scale -48");
+  wait_idle();
+  if (requant_saturated != 243)
+    fail($sformatf("model check: %0d values clamped before the count saturates, expected 243", requant_saturated));
+  check_counters("saturation count at 243");
+  set_control(32'h0000_0f01);
+  queue_saturation(saturation_segment(1, 1, 1, 8'h38, 31), 14, "one token, scale 46");
+  wait_idle();
+  check_counters("saturation count at 255");
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 31), 28, "two tokens, scale 46");
+  wait_idle();
+  check_counters("saturation count held at 255");
+  set_control(32'h0000_0001);
+endtask
+
 task automatic test_arith();
   Segment segment;
   check_model();
   craft_adapter();
   set_traffic(90, 90, 90, 90);
+  saturation_counts();
 
   segment = crafted_segment(0);
   queue_segment(segment);
@@ -537,6 +679,25 @@
   set_control(32'h0000_0301);
   set_traffic(95, 90, 95, 95);
 
+  // saturation count cleared in mid-traffic, and zero when read in the
+  // first hclk cycle after the reset
+  saturation_adapter();
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -3), 18, "scale 0 before a compute reset");
+  wait_idle();
+  check_counters("saturations before a compute reset");
+  segment = saturation_segment(8, 1, 2, 8'h38, 31);
+  queue_saturation(segment, 112, "scale 34 across a compute reset");
+  wait_first_result(segment, 100);
+  compute_reset(40);
+  id = ahb_issue(1'b0, ADDRESS_ERRORS, 32'h0);
+  ahb_wait(id);
+  if (ahb_read_data[id] !== 32'h0)
+    fail($sformatf("ERRORS read in the first hclk cycle after a compute reset gave 0x%08x", ahb_read_data[id]));
+  queue_saturation(saturation_segment(1, 1, 1, 8'h38, -3), 9, "scale 0 after a compute reset");
+  restart_after_compute_reset("after reset with saturations");
+  wait_idle();
+  check_counters("saturations after a compute reset");
+
   // in the down projection of the first segment
   segment = make_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
   queue_segment(segment);
@@ -637,10 +798,15 @@
 
   set_control(32'h0000_1b01);
   set_traffic(95, 90, 95, 95);
+  saturation_adapter();
+  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 5), 18, "scale 0 before a fabric reset");
+  wait_idle();
+  check_counters("saturations before a fabric reset");
 
   // in mid-segment, compute goes on with the configuration it holds
   segment = make_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
   queue_segment(segment);
+  queue_saturation(saturation_segment(2, 2, 1, 8'h38, 5), 20, "scale 0 across a fabric reset");
   run_segment(random_range(0, 255), 2, 1, 2, -4, STYLE_NORMAL);
   wait_descriptor(segment, 900);
   #(hclk_period * ($urandom % 1000) / 1000.0);
@@ -655,6 +821,17 @@
   wait_idle();
   check_counters("fabric reset in mid-segment");
 
+  // a snapshot read of ERRORS in the first hclk cycle after the reset
+  fabric_reset_assert();
+  repeat (2)
+    @(posedge hclk);
+  id = ahb_issue(1'b0, ADDRESS_ERRORS, 32'h0);
+  fabric_reset_release();
+  ahb_wait(id);
+  if (ahb_read_data[id] !== expected_errors())
+    fail($sformatf("ERRORS read in the first hclk cycle after a fabric reset gave 0x%08x, expected 0x%08x",
+                   ahb_read_data[id], expected_errors()));
+
   // a write in the first hclk cycle after the reset
   fabric_reset_assert();
   repeat (2)
@@ -793,7 +970,7 @@
   force_weight_fault = 3;
   queue_segment(list[0]);
   wait_idle();
-  if (expected_errors() != 32'h00ff_ffff)
+  if ((expected_errors() & 32'h00ff_ffff) != 32'h00ff_ffff)
     fail($sformatf("saturation segment gave expected counts 0x%08x", expected_errors()));
   check_counters("saturated error counts");
   run_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
@@ -1051,6 +1228,27 @@
   segment.compute();
   wait_idle();
 
+  // the saturation count follows the SCALE_BIAS of each segment's start,
+  // and ERRORS ignores writes
+  saturation_adapter();
+  set_control(32'h0000_0001);
+  first = saturation_segment(2, 2, 2, 8'h38, 0);
+  queue_saturation(first, 20, "scale 0 before a SCALE_BIAS write");
+  segment = saturation_segment(2, 1, 1, 8'h38, 0);
+  queue_saturation(segment, 18, "scale 0 before its SCALE_BIAS write");
+  wait_descriptor(first, 600);
+  if (segment.first_request_edge >= 0)
+    fail("the second segment started before the saturation test could change SCALE_BIAS");
+  set_control(32'h0000_0101);
+  segment.bias = expected_bias;
+  segment.compute();
+  if (segment.saturated != 28)
+    fail($sformatf("model check scale 0, bias 1: %0d values clamped, expected 28", segment.saturated));
+  wait_idle();
+  check_counters("saturation count against SCALE_BIAS");
+  ahb_write(ADDRESS_ERRORS, 32'hffff_ffff);
+  ahb_expect(ADDRESS_ERRORS, expected_errors(), "ERRORS after a write with saturations");
+
   // ENABLE low holds back a new segment at its first tile request, while
   // its descriptor and activations are still taken
   set_control(32'h0000_0000);
