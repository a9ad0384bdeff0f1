diff -ruN a/tb/padauk_lora_tb.sv b/tb/padauk_lora_tb.sv
--- a/tb/padauk_lora_tb.sv	2026-12-22 04:18:38.314636181 +0000
+++ b/tb/padauk_lora_tb.sv	2026-12-22 04:39:26.533587376 +0000
@@ -124,6 +124,9 @@
 localparam bit [11:0] ADDRESS_ACTIVE   = 12'h020;
 localparam bit [31:0] ID_VALUE         = 32'h504c5241;
 localparam bit [31:0] CONTROL_MASK     = 32'h00001f01;
+localparam bit [31:0] ACTIVE_VALID     = 32'h80000000;
+localparam bit [31:0] ACTIVE_BUSY      = 32'h00010000;
+localparam bit [7:0]  REVISION_VALUE   = 8'h01;
 
 string    test_name = "workload";
 int       seed = 1;
@@ -328,8 +331,11 @@
   int         tag_error_percent;
   int         hold_beat;
   bit         hold_released;
+  bit         hold_last_base;
+  bit         last_base_released;
   longint     last_act_edge;
   longint     descriptor_edge;
+  longint     first_raise_edge;
   longint     first_request_edge;
   longint     first_accept_edge;
   longint     last_accept_edge;
@@ -338,6 +344,7 @@
 
   function new();
     descriptor_edge = -1;
+    first_raise_edge = -1;
     first_request_edge = -1;
     first_accept_edge = -1;
     last_accept_edge = -1;
@@ -346,6 +353,8 @@
     tag_error_percent = 0;
     hold_beat = -1;
     hold_released = 1'b0;
+    hold_last_base = 1'b0;
+    last_base_released = 1'b0;
     last_act_edge = -1;
   endfunction
 
@@ -515,6 +524,12 @@
 longint    back_to_back_accepts = 0;
 longint    last_base_accept_edge = -10;
 
+// Segments whose first tile request has been raised and whose last
+// result beat has not yet left, and the clk edges spent in the columns
+Segment    open_segments[$];
+longint    column_cycles = 0;
+longint    word_cycles = 0;
+
 int        latency_min = 1 << 30;
 int        latency_max = 0;
 longint    results_checked = 0;
@@ -553,6 +568,9 @@
   weight_errors = 0;
   tag_errors = 0;
   requant_saturated = 0;
+  open_segments.delete();
+  column_cycles = 0;
+  word_cycles = 0;
   foreach (segments[i])
     segments[i].done = 1'b1;
 endfunction
@@ -630,6 +648,14 @@
   // tile requests
   if (wt_req_valid)
     request_valid_edges++;
+  if (wt_req_valid && !request_waiting && expected_requests.size() > 0) begin
+    Segment segment;
+    segment = segments[expected_requests[0].segment];
+    if (segment.first_raise_edge < 0) begin
+      segment.first_raise_edge = edge_count;
+      open_segments.push_back(segment);
+    end
+  end
   if (request_waiting && (!wt_req_valid || {wt_req_adapter, wt_req_tile} != request_fields))
     fail("wt_req_valid fell or its fields changed before wt_req_ready");
   if (wt_req_valid && wt_req_ready) begin
@@ -747,6 +773,15 @@
 // Base output engine
 // ----------------------------------------------------------------------
 
+function automatic bit last_base_held();
+  Segment segment;
+  if (base_queue.size() == 0)
+    return 1'b0;
+  segment = base_queue[0];
+  return segment.hold_last_base && !segment.last_base_released &&
+         base_pass == segment.tokens * segment.tiles - 1 && base_count == 255;
+endfunction
+
 function automatic void base_engine();
   if ($isunknown(base_ready))
     fail("base_ready unknown");
@@ -801,7 +836,7 @@
   end
 
   if (!(base_valid && !base_ready)) begin
-    if (base_queue.size() > 0 && chance(base_valid_percent)) begin
+    if (base_queue.size() > 0 && !last_base_held() && chance(base_valid_percent)) begin
       Segment segment;
       int tile;
       int token;
@@ -847,6 +882,12 @@
   segment = segments[id];
   segment.done = 1'b1;
   segment.last_result_edge = edge_count;
+  foreach (open_segments[i])
+    if (open_segments[i].id == id) begin
+      open_segments.delete(i);
+      break;
+    end
+  word_cycles += (segment.slices + segment.tiles) * segment.tokens * 256 * 4 / columns;
   tokens_done += segment.tokens;
   segments_done++;
   requant_saturated += segment.saturated;
@@ -903,6 +944,40 @@
 endfunction
 
 // ----------------------------------------------------------------------
+// Segment occupancy
+// ----------------------------------------------------------------------
+
+// BUSY and STALLS follow the ports edge by edge. The history keeps, for
+// each recent clk edge, whether a segment was open and whether a compute
+// reset left the compute domain's state unknown at that edge.
+localparam int HISTORY = 1024;
+
+bit busy_history[HISTORY];
+bit unsure_history[HISTORY];
+
+function automatic void track_occupancy();
+  bit completed;
+  bit in_columns;
+  completed = (last_completion_edge == edge_count);
+
+  // A segment enters the columns on the second edge after its first tile
+  // request is accepted. One that waits behind the segment before it is
+  // covered by that segment's own time in the columns.
+  in_columns = completed;
+  foreach (open_segments[i])
+    if (open_segments[i].first_request_edge >= 0 && edge_count >= open_segments[i].first_request_edge + 2)
+      in_columns = 1'b1;
+  if (in_columns)
+    column_cycles++;
+  busy_history[edge_count % HISTORY] = completed || open_segments.size() > 0;
+  unsure_history[edge_count % HISTORY] = !rst_n || release_edges <= 2;
+endfunction
+
+function automatic longint expected_stalls();
+  return column_cycles - word_cycles;
+endfunction
+
+// ----------------------------------------------------------------------
 // Compute clock edge
 // ----------------------------------------------------------------------
 
@@ -931,6 +1006,7 @@
     activation_source();
     base_engine();
   end
+  track_occupancy();
 end
 
 // ======================================================================
@@ -951,6 +1027,8 @@
 int         ahb_waits[int];
 bit         ahb_complete[int];
 bit         ahb_abandoned[int];
+longint     ahb_address_edge[int];
+longint     ahb_complete_edge[int];
 int         ahb_next_id = 0;
 int         ahb_waits_max = 0;
 bit         ahb_address_active = 1'b0;
@@ -1015,6 +1093,7 @@
     if (ahb_hready) begin
       if (ahb_data_active) begin
         ahb_complete[ahb_data_op.id] = 1'b1;
+        ahb_complete_edge[ahb_data_op.id] = edge_count;
         ahb_abandoned[ahb_data_op.id] = 1'b0;
         ahb_waits[ahb_data_op.id] = ahb_data_waits;
         ahb_read_data[ahb_data_op.id] = ahb_data_op.select ? ahb_hrdata : 32'h0;
@@ -1026,6 +1105,7 @@
       if (ahb_address_active) begin
         ahb_data_op = ahb_address_op;
         ahb_data_active = 1'b1;
+        ahb_address_edge[ahb_address_op.id] = edge_count;
         ahb_hwdata <= ahb_address_op.write ? ahb_address_op.wdata : $urandom;
         ahb_data_selected <= ahb_address_op.select;
       end else begin
@@ -1074,6 +1154,58 @@
   return address[11:2] >= 10'h004 && address[11:2] <= 10'h008;
 endfunction
 
+// ----------------------------------------------------------------------
+// STATUS and BUSY judges
+// ----------------------------------------------------------------------
+
+function automatic void check_status_fields(input bit [31:0] data);
+  if (data[31:16] != 16'h0 || data[15:8] != REVISION_VALUE || data[7:2] != 6'h0)
+    fail($sformatf("STATUS read 0x%08x, expected REVISION 0x%02x and zeros outside [15:8] and [1:0]",
+                   data, REVISION_VALUE));
+endfunction
+
+// The snapshot of a read is taken at some clk edge after the address
+// phase and before the read completes. BUSY is judged only where every
+// edge of that window agrees.
+localparam int WINDOW_IDLE  = 0;
+localparam int WINDOW_BUSY  = 1;
+localparam int WINDOW_MIXED = 2;
+localparam int WINDOW_RESET = 3;
+
+int busy_windows[4] = '{default: 0};
+
+function automatic int busy_window(input longint first, input longint last);
+  bit seen_busy;
+  bit seen_idle;
+  seen_busy = 1'b0;
+  seen_idle = 1'b0;
+  if (first < 0 || last - first >= HISTORY)
+    return WINDOW_RESET;
+  for (longint position = first; position <= last; position++) begin
+    if (unsure_history[position % HISTORY])
+      return WINDOW_RESET;
+    if (busy_history[position % HISTORY])
+      seen_busy = 1'b1;
+    else
+      seen_idle = 1'b1;
+  end
+  if (seen_busy && seen_idle)
+    return WINDOW_MIXED;
+  return seen_busy ? WINDOW_BUSY : WINDOW_IDLE;
+endfunction
+
+function automatic void check_busy(input int id, input bit [31:0] data);
+  int window;
+  window = busy_window(ahb_address_edge[id], ahb_complete_edge[id]);
+  busy_windows[window]++;
+  if (window == WINDOW_BUSY && !data[16])
+    fail($sformatf("ACTIVE 0x%08x shows BUSY 0, while a segment was open from clk edge %0d to %0d",
+                   data, ahb_address_edge[id], ahb_complete_edge[id]));
+  if (window == WINDOW_IDLE && data[16])
+    fail($sformatf("ACTIVE 0x%08x shows BUSY 1, while no segment was open from clk edge %0d to %0d",
+                   data, ahb_address_edge[id], ahb_complete_edge[id]));
+endfunction
+
 task automatic ahb_write_now(input bit [11:0] address, input bit [31:0] data);
   int id;
   id = ahb_issue(1'b1, address, data);
@@ -1089,8 +1221,12 @@
   id = ahb_issue(1'b0, address, 32'h0);
   ahb_wait(id);
   data = ahb_read_data.exists(id) ? ahb_read_data[id] : 32'hx;
-  if (!ahb_complete.exists(id))
+  if (!ahb_complete.exists(id) || ahb_abandoned[id])
     return;
+  if (address[11:2] == ADDRESS_STATUS[11:2])
+    check_status_fields(data);
+  if (address[11:2] == ADDRESS_ACTIVE[11:2] && !compute_in_reset)
+    check_busy(id, data);
   if (!snapshot_address(address) || compute_in_reset) begin
     if (ahb_waits[id] != 0)
       fail($sformatf("read of 0x%03x took %0d wait states, expected none", address, ahb_waits[id]));
@@ -1103,10 +1239,14 @@
     ahb_waits_max = ahb_waits[id];
 endtask
 
+// BUSY of an ACTIVE read outside a compute reset is judged by the
+// occupancy model, so the expected value leaves it out.
 task automatic ahb_expect_now(input bit [11:0] address, input bit [31:0] expected, input string what,
                               input bit compute_in_reset, output bit [31:0] data);
+  bit [31:0] mask;
   ahb_read_now(address, data, compute_in_reset);
-  if (data !== expected)
+  mask = (address[11:2] == ADDRESS_ACTIVE[11:2] && !compute_in_reset) ? ~ACTIVE_BUSY : '1;
+  if ((data & mask) !== (expected & mask))
     fail($sformatf("%s: read 0x%03x gave 0x%08x, expected 0x%08x", what, address, data, expected));
 endtask
 
@@ -1122,7 +1262,7 @@
   end while (status[1] && polls < 100);
   if (status[1])
     fail($sformatf("%s: CONFIG_PENDING never cleared", what));
-  ahb_expect_now(ADDRESS_ACTIVE, (control_value & CONTROL_MASK) | 32'h80000000, {what, ": ACTIVE"}, 1'b0, data);
+  ahb_expect_now(ADDRESS_ACTIVE, (control_value & CONTROL_MASK) | ACTIVE_VALID, {what, ": ACTIVE"}, 1'b0, data);
 endtask
 
 // ----------------------------------------------------------------------
@@ -1217,10 +1357,17 @@
   end
 end
 
+// A test can lengthen each low phase of hclk at random. The number of clk
+// edges between a snapshot and the hclk edge that reads it back then
+// changes from read to read, which a fixed ratio of the periods never does.
+real hclk_jitter = 0.0;
+
 initial begin
   #0.37;
   forever begin
     #(hclk_period / 2.0);
+    if (!hclk && hclk_jitter > 0.0)
+      #(hclk_jitter * real'($urandom % 1000) / 1000.0);
     hclk = ~hclk;
   end
 end
@@ -1274,6 +1421,22 @@
   end
 end
 
+// Background reads of ACTIVE during traffic, each judged for BUSY
+bit active_polling = 1'b0;
+
+initial begin : active_poller
+  bit [31:0] data;
+  forever begin
+    while (!active_polling)
+      @(posedge hclk);
+    ahb_read(ADDRESS_ACTIVE, data);
+    if (!data[31])
+      fail($sformatf("ACTIVE 0x%08x shows no VALID during traffic", data));
+    repeat (random_range(0, 15))
+      @(posedge hclk);
+  end
+end
+
 task automatic wait_until_edge(input longint target);
   /* verilator no_inline_task */
   while (edge_count < target)
@@ -1291,6 +1454,7 @@
   ahb_expect(ADDRESS_TOKENS, tokens_done, {what, ": TOKENS"});
   ahb_expect(ADDRESS_SEGMENTS, segments_done, {what, ": SEGMENTS"});
   ahb_expect(ADDRESS_ERRORS, expected_errors(), {what, ": ERRORS"});
+  ahb_expect(ADDRESS_STALLS, 32'(expected_stalls()), {what, ": STALLS"});
 endtask
 
 // Compute reset alone, pin edges placed anywhere in the clock period
@@ -1389,6 +1553,9 @@
     fail("results still outstanding at the end");
   note($sformatf("%0d result beats checked, latency %0d to %0d cycles, %0d segments, %0d tokens, at most %0d AHB-Lite wait states",
                  results_checked, latency_min, latency_max, segments_done, tokens_done, ahb_waits_max));
+  note($sformatf("ACTIVE reads judged for BUSY: %0d open throughout, %0d idle throughout, %0d either, %0d near a compute reset",
+                 busy_windows[WINDOW_BUSY], busy_windows[WINDOW_IDLE], busy_windows[WINDOW_MIXED],
+                 busy_windows[WINDOW_RESET]));
   if (failing || error_count != 0) begin
     wait (0);
   end
diff -ruN a/tb/padauk_lora_tests.svh b/tb/padauk_lora_tests.svh
--- a/tb/padauk_lora_tests.svh	2026-12-22 04:18:38.314760889 +0000
+++ b/tb/padauk_lora_tests.svh	2026-12-22 04:59:09.349007758 +0000
@@ -49,7 +49,12 @@
 
 function automatic bit [31:0] active_value(input bit [31:0] control);
   /* verilator no_inline_task */
-  return (control & CONTROL_MASK) | 32'h80000000;
+  return (control & CONTROL_MASK) | ACTIVE_VALID;
+endfunction
+
+function automatic bit [31:0] active_fields(input bit [31:0] data);
+  /* verilator no_inline_task */
+  return data & ~ACTIVE_BUSY;
 endfunction
 
 task automatic expect_compute_reset_status(input string what);
@@ -75,6 +80,14 @@
   ahb_expect(ADDRESS_ACTIVE, 32'h0, {what, ": ACTIVE in compute reset"}, 1'b1);
 endtask
 
+// The background reads must have met both an open segment and an idle
+// block, or BUSY went unjudged.
+task automatic expect_busy_classes(input string what);
+  if (busy_windows[WINDOW_BUSY] == 0 || busy_windows[WINDOW_IDLE] == 0)
+    fail($sformatf("%s: ACTIVE reads found %0d windows with a segment open throughout and %0d idle throughout",
+                   what, busy_windows[WINDOW_BUSY], busy_windows[WINDOW_IDLE]));
+endtask
+
 task automatic run_segment(input int adapter, input int tokens, input int slices, input int tiles,
                            input int scale, input int style);
   Segment segment;
@@ -93,6 +106,8 @@
   bit [31:0] stalls;
 
   set_traffic(100, 100, 100, 100);
+  active_polling = 1'b1;
+  cycles(200);
   for (int i = 0; i < 7; i++) begin
     Segment segment;
     segment = make_segment(random_range(0, 255), 2, 4, 4, random_range(-6, -3), STYLE_NORMAL);
@@ -102,6 +117,9 @@
   wait_first_result(list[2], 100);
   check_tokens_during_traffic("workload");
   wait_idle();
+  cycles(200);
+  active_polling = 1'b0;
+  expect_busy_classes("workload");
 
   span = list[6].last_result_edge - list[0].last_result_edge;
   tokens = 0;
@@ -132,6 +150,7 @@
 endtask
 
 task automatic test_random();
+  active_polling = 1'b1;
   for (int i = 0; i < 256; i++)
     case (random_range(0, 9))
       0, 1:    Weights::style[i] = STYLE_WIDE;
@@ -167,6 +186,8 @@
     check_counters($sformatf("random batch %0d", batch));
     set_control({19'b0, 5'($urandom), 7'b0, 1'b1});
   end
+  active_polling = 1'b0;
+  expect_busy_classes("random");
 endtask
 
 // ----------------------------------------------------------------------
@@ -507,18 +528,39 @@
 
 // A one-token segment whose up tile is held back, so that its values are
 // requantized while the columns wait for the tile. The count must show
-// before the first pass opens.
+// before the first pass opens. The requantizer finishes later with two
+// columns than with four, so ERRORS is polled up to a bound, and each read
+// on the way may show only part of the segment's count.
+localparam int LATE_UP_TILE_BOUND = 4000;
+
 task automatic late_up_tile_segment();
   Segment segment;
+  bit [31:0] errors_before;
+  bit [31:0] errors_after;
+  bit [31:0] data;
+  longint start;
   hold_up_tiles = 1'b1;
   segment = saturation_segment(1, 1, 1, 8'h38, 0);
   queue_saturation(segment, 9, "one token, up tile late");
   while (segment.last_act_edge < 0 || tile_jobs.size() == 0 || !tile_jobs[0].tile[2])
     @(posedge clk);
-  cycles(400);
+
+  errors_before = expected_errors();
+  errors_after = expected_errors(segment.saturated);
+  start = edge_count;
+  do begin
+    ahb_read(ADDRESS_ERRORS, data);
+    if (data[23:0] != errors_after[23:0] || data[31:24] < errors_before[31:24] || data[31:24] > errors_after[31:24])
+      fail($sformatf("ERRORS 0x%08x while the columns wait for the up tile, expected 0x%08x to 0x%08x",
+                     data, errors_before, errors_after));
+  end while (data != errors_after && edge_count - start < LATE_UP_TILE_BOUND);
+  if (data != errors_after)
+    fail($sformatf("ERRORS 0x%08x %0d cycles after the up tile was requested, expected 0x%08x",
+                   data, edge_count - start, errors_after));
+  else
+    note($sformatf("saturation count complete %0d cycles after the up tile was requested", edge_count - start));
   if (segment.first_accept_edge >= 0)
     fail("a pass opened while its up tile was held back");
-  ahb_expect(ADDRESS_ERRORS, expected_errors(segment.saturated), "ERRORS while the columns wait for the up tile");
   hold_up_tiles = 1'b0;
   wait_idle();
   check_counters("one token, up tile late");
@@ -666,11 +708,47 @@
     ahb_read(ADDRESS_ACTIVE, data);
     polls++;
   end while (!data[31] && polls < 50);
-  if (data !== active_value(control_value))
+  if (active_fields(data) !== active_value(control_value))
     fail($sformatf("%s: ACTIVE 0x%08x after compute reset, expected 0x%08x", what, data, active_value(control_value)));
   ahb_expect(ADDRESS_CONTROL, control_value, {what, ": CONTROL after compute reset"});
 endtask
 
+// Two reads issued as the compute reset ends, the first taking the first
+// hclk cycle after it. The fabric side still sees the reset in that
+// cycle, so a first ACTIVE read returns zero at once. A second ACTIVE
+// read may already take a snapshot, but no segment can have started
+// before the configuration arrives.
+task automatic reads_after_compute_reset(input bit status_first, input string what);
+  int active_id;
+  int status_id;
+  bit [31:0] active;
+  bit [31:0] status;
+  if (ahb_ops.size() != 0 || ahb_address_active || ahb_data_active)
+    fail($sformatf("%s: bus busy as the compute reset ends", what));
+  if (status_first) begin
+    status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
+    active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+  end else begin
+    active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+    status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
+  end
+  ahb_wait(active_id);
+  ahb_wait(status_id);
+  active = ahb_read_data[active_id];
+  status = ahb_read_data[status_id];
+
+  check_status_fields(status);
+  if (!status[1])
+    fail($sformatf("%s: STATUS 0x%08x right after a compute reset shows no CONFIG_PENDING", what, status));
+  if (status_first) begin
+    if (active[16])
+      fail($sformatf("%s: ACTIVE 0x%08x in the second hclk cycle after a compute reset shows BUSY", what, active));
+  end else if (active !== 32'h0 || ahb_waits[active_id] != 0) begin
+    fail($sformatf("%s: ACTIVE read in the first hclk cycle after a compute reset gave 0x%08x after %0d wait states",
+                   what, active, ahb_waits[active_id]));
+  end
+endtask
+
 task automatic test_compute_reset();
   Segment segment;
   bit [31:0] data;
@@ -703,6 +781,12 @@
   queue_segment(segment);
   run_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
   wait_descriptor(segment, 900);
+
+  // The last snapshot before the reset holds BUSY 1, and reads during
+  // the reset must still return zero in every bit
+  ahb_read(ADDRESS_ACTIVE, data);
+  if (!data[16])
+    fail($sformatf("ACTIVE 0x%08x in the down projection shows BUSY 0", data));
   fork
     compute_reset(80);
     begin
@@ -723,6 +807,7 @@
   queue_segment(segment);
   wait_first_result(segment, 300);
   compute_reset(20);
+  reads_after_compute_reset(1'b0, "reset in up passes");
   cycles(1);
   segment = make_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
   queue_segment(segment);
@@ -737,6 +822,7 @@
   while (!(tile_jobs.size() > 0 && tile_beat_index > 200))
     @(posedge clk);
   compute_reset(3);
+  reads_after_compute_reset(1'b1, "reset in a weight tile");
   run_segment(random_range(0, 255), 3, 1, 2, -4, STYLE_NORMAL);
   restart_after_compute_reset("after reset in a weight tile");
   wait_idle();
@@ -809,13 +895,41 @@
   queue_saturation(saturation_segment(2, 2, 1, 8'h38, 5), 20, "scale 0 across a fabric reset");
   run_segment(random_range(0, 255), 2, 1, 2, -4, STYLE_NORMAL);
   wait_descriptor(segment, 900);
-  #(hclk_period * ($urandom % 1000) / 1000.0);
-  fabric_reset_assert();
-  repeat (3)
-    @(posedge hclk);
-  fabric_reset_release();
+  for (int order = 0; order < 2; order++) begin
+    int active_id;
+    int status_id;
+    string active_place;
+    string status_place;
+    active_place = "first";
+    status_place = "second";
+    if (order == 1) begin
+      active_place = "second";
+      status_place = "first";
+    end
+    #(hclk_period * ($urandom % 1000) / 1000.0);
+    fabric_reset_assert();
+    repeat (3 - order)
+      @(posedge hclk);
+    if (order == 0) begin
+      active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+      status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
+    end else begin
+      status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
+      active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+    end
+    fabric_reset_release();
+    ahb_wait(active_id);
+    ahb_wait(status_id);
+    data = ahb_read_data[active_id];
+    check_busy(active_id, data);
+    if (active_fields(data) !== active_value(32'h0000_1b01) || !data[16])
+      fail($sformatf("ACTIVE read %s after a fabric reset in mid-segment gave 0x%08x, expected 0x%08x",
+                     active_place, data, active_value(32'h0000_1b01) | ACTIVE_BUSY));
+    if (ahb_read_data[status_id] !== {16'h0, REVISION_VALUE, 8'h00})
+      fail($sformatf("STATUS read %s after a fabric reset in mid-segment gave 0x%08x, expected 0x%08x",
+                     status_place, ahb_read_data[status_id], {16'h0, REVISION_VALUE, 8'h00}));
+  end
   ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after fabric reset");
-  ahb_expect(ADDRESS_ACTIVE, active_value(32'h0000_1b01), "ACTIVE after fabric reset");
   ahb_expect(ADDRESS_ID, ID_VALUE, "ID after fabric reset");
   run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
   wait_idle();
@@ -905,7 +1019,7 @@
     repeat (12)
       @(posedge hclk);
     ahb_read(ADDRESS_ACTIVE, data);
-    if (data !== active_value(old_control) && data !== active_value(new_control))
+    if (active_fields(data) !== active_value(old_control) && active_fields(data) !== active_value(new_control))
       fail($sformatf("fabric reset %0.3f ns after a CONTROL write left ACTIVE 0x%08x, expected 0x%08x or 0x%08x",
                      0.3125 * trial, data, active_value(old_control), active_value(new_control)));
     ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after fabric reset trial");
@@ -1000,9 +1114,9 @@
   span = int'(segment.last_result_edge - segment.first_request_edge);
   note($sformatf("lone segment of %0d tokens: %0d cycles to the first up pass, %0d stall cycles in %0d",
                  tokens, down_cycles, stalls, span));
-  if (stalls > span - busy + 3 || stalls < span - busy - 3)
-    fail($sformatf("STALLS counted %0d cycles for a lone segment in progress for %0d cycles with %0d busy",
-                   stalls, span, busy));
+  if (stalls != span - 1 - busy)
+    fail($sformatf("STALLS counted %0d cycles for a lone segment in the columns for %0d cycles with %0d busy",
+                   stalls, span - 1, busy));
 endtask
 
 task automatic test_dr1();
@@ -1126,9 +1240,92 @@
 endtask
 
 // ----------------------------------------------------------------------
-// AHB-Lite register rules, ENABLE and SCALE_BIAS
+// AHB-Lite register rules, ENABLE, SCALE_BIAS and BUSY
 // ----------------------------------------------------------------------
 
+// Drain: ENABLE written 0, then ACTIVE read until one snapshot shows
+// VALID 1, ENABLE 0 and BUSY 0. Every segment that had started must then
+// have returned its last result.
+task automatic drain(input string what);
+  bit [31:0] data;
+  int reads;
+  ahb_write(ADDRESS_CONTROL, control_value & ~32'h1);
+  control_value = control_value & ~32'h1;
+  reads = 0;
+  do begin
+    ahb_read(ADDRESS_ACTIVE, data);
+    reads++;
+  end while (!(data[31] && !data[0] && !data[16]) && reads < 2000);
+  if (!(data[31] && !data[0] && !data[16]))
+    fail($sformatf("%s: ACTIVE 0x%08x, no drain after %0d reads", what, data, reads));
+  if (open_segments.size() != 0 || result_fifo.size() != 0)
+    fail($sformatf("%s: drained with %0d segments started and %0d results still to leave",
+                   what, open_segments.size(), result_fifo.size()));
+  note($sformatf("%s: drained after %0d ACTIVE reads", what, reads));
+endtask
+
+// BUSY must be 1 in the cycle after the first tile request is accepted,
+// before the segment reaches the columns, and until the last result beat
+// has left, up to the latency after the passes end. Each lone segment
+// waits with wt_req_ready low at its first tile request and with its last
+// base beat held back, and each is let go a number of clk cycles after an
+// ACTIVE read begins that grows from segment to segment, so that the
+// snapshots sweep over both ends of the segment.
+task automatic sweep_segment_ends(input int count);
+  for (int offset = 0; offset < count; offset++) begin
+    Segment segment;
+    int id;
+    segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
+    segment.hold_last_base = 1'b1;
+    wt_req_ready_percent = 0;
+    queue_segment(segment);
+    for (int waited = 0; segment.first_raise_edge < 0 && waited < 5000; waited++)
+      @(posedge clk);
+    if (segment.first_raise_edge < 0)
+      fail($sformatf("end sweep %0d: the first tile request was never raised", offset));
+    @(posedge hclk);
+    id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+    cycles(offset);
+    wt_req_ready_percent = 100;
+    ahb_wait(id);
+    check_busy(id, ahb_read_data[id]);
+
+    for (int waited = 0; !(last_base_held() && base_queue[0] == segment) && waited < 20000; waited++)
+      @(posedge clk);
+    if (!last_base_held())
+      fail($sformatf("end sweep %0d: the last base beat was never due", offset));
+    @(posedge hclk);
+    id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
+    cycles(offset);
+    segment.last_base_released = 1'b1;
+    ahb_wait(id);
+    check_busy(id, ahb_read_data[id]);
+    wait_idle();
+  end
+endtask
+
+// Reads of ACTIVE at spacings of zero to five idle hclk cycles, each
+// expected to give the same value
+task automatic active_read_train(input int count, input bit [31:0] expected, input string what);
+  int ids[$];
+  for (int read = 0; read < count; read++) begin
+    if (read % 6 != 0 && ids.size() > 0) begin
+      ahb_wait(ids[$]);
+      repeat (read % 6 - 1)
+        @(posedge hclk);
+    end
+    ids.push_back(ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0));
+  end
+  ahb_wait(ids[$]);
+  foreach (ids[i]) begin
+    bit [31:0] data;
+    data = ahb_read_data[ids[i]];
+    check_busy(ids[i], data);
+    if (data !== expected)
+      fail($sformatf("%s: ACTIVE read %0d of %0d gave 0x%08x, expected 0x%08x", what, i + 1, count, data, expected));
+  end
+endtask
+
 task automatic test_ahb();
   bit [31:0] data;
   bit [31:0] stalls;
@@ -1136,6 +1333,8 @@
   longint ready_before;
   longint requests_before;
   Segment first;
+  Segment list[$];
+  bit disabled;
   int id;
   int status_id;
   bit [11:0] unlisted[7];
@@ -1146,8 +1345,8 @@
   ahb_expect(12'h003, ID_VALUE, "ID at byte 3");
   ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL reset value");
   ahb_read(ADDRESS_STATUS, data);
-  if (data[31:2] != 0 || data[0])
-    fail($sformatf("STATUS 0x%08x out of reset", data));
+  if (data[31:16] != 16'h0 || data[15:8] != REVISION_VALUE || data[7:2] != 6'h0 || data[0])
+    fail($sformatf("STATUS 0x%08x out of reset, expected REVISION 0x%02x", data, REVISION_VALUE));
   ahb_expect(ADDRESS_ACTIVE, 32'h8000_0001, "ACTIVE out of reset");
   check_counters("out of reset");
 
@@ -1159,6 +1358,7 @@
   ahb_write(ADDRESS_TOKENS, 32'h0000_0077);
   ahb_write(ADDRESS_ERRORS, 32'h00ff_ffff);
   ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
+  ahb_read(ADDRESS_STATUS, data);
   ahb_expect(ADDRESS_TOKENS, 32'h0, "TOKENS after a write");
   ahb_expect(ADDRESS_ERRORS, 32'h0, "ERRORS after a write");
   unlisted = '{12'h00c, 12'h024, 12'h028, 12'h040, 12'h100, 12'h804, 12'hffc};
@@ -1283,5 +1483,76 @@
   set_control(32'h0000_0001);
   wait_idle();
   check_counters("ahb");
+
+  // BUSY in mid-segment, then a drain with descriptors still queued
+  set_traffic(90, 90, 90, 90);
+  list.delete();
+  for (int i = 0; i < 4; i++) begin
+    list.push_back(make_segment(random_range(0, 255), 1 + i % 2, 1 + i % 2, 2, -4, STYLE_NORMAL));
+    queue_segment(list[i]);
+  end
+  wait_descriptor(list[0], 300);
+  ahb_read(ADDRESS_ACTIVE, data);
+  if (!data[16])
+    fail($sformatf("ACTIVE 0x%08x in mid-segment shows BUSY 0", data));
+  drain("drain in mid-traffic");
+  if (base_queue.size() == 0)
+    fail("no segment was left queued by the drain");
+  requests_before = request_valid_edges;
+  cycles(2000);
+  ahb_read(ADDRESS_ACTIVE, data);
+  if (data[16] || data[0])
+    fail($sformatf("ACTIVE 0x%08x after the drain, expected ENABLE 0 and BUSY 0", data));
+  if (request_valid_edges != requests_before)
+    fail("a tile request followed the drain before ENABLE was set again");
+  set_control(32'h0000_0001);
+  wait_idle();
+  check_counters("after the drain");
+  set_traffic(100, 100, 100, 100);
+  sweep_segment_ends(12);
+  check_counters("segment end sweep");
+
+  // DR-32: ENABLE cleared while a segment's first tile request waits
+  set_traffic(100, 0, 100, 100);
+  segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
+  queue_segment(segment);
+  for (int waited = 0; segment.first_raise_edge < 0 && waited < 5000; waited++)
+    @(posedge clk);
+  if (segment.first_raise_edge < 0)
+    fail("DR-32: the first tile request was never raised");
+  ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
+  control_value = 32'h0;
+  disabled = 1'b0;
+  for (int read = 0; read < 8 || (!disabled && read < 40); read++) begin
+    ahb_read(ADDRESS_ACTIVE, data);
+    if (!data[16] || !data[31] || data[15:1] != 15'h0 || (disabled && data[0]))
+      fail($sformatf("DR-32: ACTIVE 0x%08x while the first tile request waits", data));
+    if (!data[0])
+      disabled = 1'b1;
+  end
+  if (!disabled)
+    fail("DR-32: ENABLE 0 never came into use");
+
+  // DR-33: BUSY held between the snapshot and the read, at jittered hclk
+  // phases, first while the request waits and then while idle
+  hclk_jitter = clk_period;
+  active_read_train(30, ACTIVE_VALID | ACTIVE_BUSY, "DR-33 while the request waits");
+  hclk_jitter = 0.0;
+  if (!wt_req_valid || segment.first_request_edge >= 0)
+    fail("DR-32: the first tile request did not wait for wt_req_ready");
+  set_traffic(100, 100, 100, 100);
+  for (int waited = 0; !segment.done && waited < 20000; waited++)
+    @(posedge clk);
+  if (!segment.done)
+    fail("DR-32: the segment did not complete after wt_req_ready rose");
+  ahb_read(ADDRESS_ACTIVE, data);
+  if (data !== ACTIVE_VALID)
+    fail($sformatf("DR-32: ACTIVE 0x%08x after the segment ended, expected 0x%08x", data, ACTIVE_VALID));
+  hclk_jitter = clk_period;
+  active_read_train(30, ACTIVE_VALID, "DR-33 while idle");
+  hclk_jitter = 0.0;
+  set_control(32'h0000_0001);
+  wait_idle();
+  check_counters("DR-32");
   ahb_idle_select = 1'b0;
 endtask
diff -ruN a/tb/unit/ahb_registers_tb.sv b/tb/unit/ahb_registers_tb.sv
--- a/tb/unit/ahb_registers_tb.sv	2026-12-22 04:18:38.314961210 +0000
+++ b/tb/unit/ahb_registers_tb.sv	2026-12-22 04:27:55.752210698 +0000
@@ -22,6 +22,7 @@
 
   localparam logic [31:0] ID_VALUE         = 32'h504C_5241;
   localparam logic [31:0] CONTROL_RESET    = 32'h0000_0001;
+  localparam logic [7:0]  REVISION         = 8'h01;
   localparam logic [1:0]  HTRANS_IDLE      = 2'b00;
   localparam logic [1:0]  HTRANS_BUSY      = 2'b01;
   localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;
@@ -83,6 +84,7 @@
   logic              error_wt_framing;
   logic              error_base_tag;
   logic              requant_saturated;
+  logic              segment_busy;
 
   // the only slave on the bus
   assign ahb_hready = ahb_hreadyout;
@@ -134,6 +136,7 @@
 
   bit          counting      = 1'b0;
   bit          error_storm   = 1'b0;
+  bit          busy_level    = 1'b0;
   logic [31:0] model_tokens;
   logic [31:0] model_segments;
   logic [31:0] model_stalls;
@@ -177,6 +180,7 @@
     error_wt_framing  <= error_storm || (counting && $urandom_range(31, 0) == 0);
     error_base_tag    <= error_storm || (counting && $urandom_range(63, 0) == 0);
     requant_saturated <= error_storm || (counting && $urandom_range(47, 0) == 0);
+    segment_busy      <= busy_level;
   end
 
   function automatic logic [31:0] model_word(input logic [11:0] address);
@@ -381,6 +385,7 @@
     do begin
       bus_read(ADDRESS_STATUS, data, waits);
       check(waits == 0, $sformatf("read of STATUS had %0d wait states", waits));
+      check(data[31:2] == {16'd0, REVISION, 6'd0}, $sformatf("STATUS gave %08h, expected REVISION %02h", data, REVISION));
       reads++;
     end while ((data & mask) != expected && reads < WAIT_LIMIT);
     check((data & mask) == expected, $sformatf("STATUS stayed %08h", data));
@@ -405,12 +410,12 @@
     end
   endtask
 
-  task automatic expect_active(input logic [31:0] control);
+  task automatic expect_active(input logic [31:0] control, input logic busy = 1'b0);
     logic [31:0] data;
     int          waits;
     bus_read(ADDRESS_ACTIVE, data, waits);
-    check(data == {1'b1, 18'd0, control[12:8], 7'd0, control[0]},
-          $sformatf("ACTIVE gave %08h for CONTROL %08h", data, control));
+    check(data == {1'b1, 14'd0, busy, 3'd0, control[12:8], 7'd0, control[0]},
+          $sformatf("ACTIVE gave %08h for CONTROL %08h and BUSY %0b", data, control, busy));
     check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read of ACTIVE had %0d wait states", waits));
   endtask
 
@@ -539,6 +544,32 @@
     end_test();
   endtask
 
+  // BUSY is copied with the rest of the snapshot and held until the read
+  // completes. The level changes only between reads, and the reads come
+  // at different spacings, so a value that did not hold would show.
+  task automatic test_busy_snapshot();
+    logic [31:0] data;
+    int          waits;
+    logic        level;
+    start_test("busy_snapshot");
+    counting = 1'b1;
+    for (int round = 0; round < 48; round++) begin
+      level = round < 16 ? 1'b1 : round < 32 ? 1'b0 : 1'($urandom_range(1, 0));
+      busy_level = level;
+      repeat (2 + round % 5) @(posedge clk);
+      repeat (round % 4) @(posedge hclk);
+      bus_read(ADDRESS_ACTIVE, data, waits);
+      check(data == {1'b1, 14'd0, level, 3'd0, 5'h03, 7'd0, 1'b0},
+            $sformatf("ACTIVE gave %08h with BUSY held at %0b", data, level));
+      check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read of ACTIVE had %0d wait states", waits));
+    end
+    counting = 1'b0;
+    busy_level = 1'b0;
+    repeat (4) @(posedge clk);
+    expect_counters();
+    end_test();
+  endtask
+
   task automatic test_status();
     start_test("status");
     wait_for_status(32'h3, 32'h0);
@@ -556,6 +587,12 @@
     int          waits;
     start_test("read_in_compute_reset");
     count_for(200);
+
+    // the holding register keeps BUSY 1 from the last snapshot, and the
+    // reads in reset must still return zero
+    busy_level = 1'b1;
+    repeat (4) @(posedge clk);
+    expect_active(32'h0000_0300, 1'b1);
     compute_reset_begin();
     wait_for_status(32'h1, 32'h1);
     for (int index = 0; index < 5; index++) begin
@@ -569,6 +606,10 @@
     wait_for_status(32'h3, 32'h0);
     expect_counters();
     check(model_tokens == 0, "counters kept their values through the compute reset");
+    expect_active(32'h0000_0300, 1'b1);
+    busy_level = 1'b0;
+    repeat (4) @(posedge clk);
+    expect_active(32'h0000_0300, 1'b0);
     end_test();
   endtask
 
@@ -611,6 +652,18 @@
     end_test();
   endtask
 
+  // read whose address phase is the first hclk cycle after a fabric reset
+  task automatic first_cycle_read(input logic [11:0] address, output logic [31:0] data, output int waits);
+    fabric_reset_begin();
+    #(drive_delay());
+    hrst = 1'b0;
+    drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, address);
+    @(posedge hclk);
+    #(drive_delay());
+    drive_idle();
+    finish_data_phase(data, waits);
+  endtask
+
   task automatic test_first_cycle();
     logic [31:0] data;
     int          waits;
@@ -656,6 +709,16 @@
     check(data == model_tokens, $sformatf("first read of TOKENS gave %08h, expected %08h",
                                           data, model_tokens));
     check(config_in_use() == config_of(32'h0000_1101), "fabric reset changed the configuration");
+
+    // STATUS and ACTIVE
+    first_cycle_read(ADDRESS_STATUS, data, waits);
+    check(data == {16'd0, REVISION, 8'd0} && waits == 0,
+          $sformatf("first read of STATUS gave %08h after %0d wait states", data, waits));
+    busy_level = 1'b1;
+    first_cycle_read(ADDRESS_ACTIVE, data, waits);
+    check(data == {1'b1, 14'd0, 1'b1, 3'd0, 5'h11, 7'd0, 1'b1},
+          $sformatf("first read of ACTIVE gave %08h with BUSY held at 1", data));
+    busy_level = 1'b0;
     end_test();
   endtask
 
@@ -796,6 +859,7 @@
     test_id_control();
     test_config_transfer();
     test_snapshot_reads();
+    test_busy_snapshot();
     test_status();
     test_reset_read_at_once();
     test_reset_during_read();
diff -ruN a/tb/unit/top_smoke_tb.sv b/tb/unit/top_smoke_tb.sv
--- a/tb/unit/top_smoke_tb.sv	2026-12-22 04:18:38.315082416 +0000
+++ b/tb/unit/top_smoke_tb.sv	2026-12-22 04:27:56.023081649 +0000
@@ -667,6 +667,18 @@
         ahb_access(1'b0, 12'h018, 32'h0, value);
         $display("STALLS %0d", value);
 
+        // revision and an idle configuration snapshot
+        ahb_access(1'b0, 12'h008, 32'h0, value);
+        if (value != 32'h0000_0100) begin
+            failures++;
+            $error("STATUS %h, expected REVISION 01", value);
+        end
+        ahb_access(1'b0, 12'h020, 32'h0, value);
+        if (value != (32'h8000_0001 | (32'(BIAS & 5'h1F) << 8))) begin
+            failures++;
+            $error("ACTIVE %h with every segment complete", value);
+        end
+
         per_token = real'(segment_end[SEGMENTS-1] - segment_end[2]) / real'(2 * (SEGMENTS - 3));
         $display("FIGURE latency_cycles %0d", latency_seen);
         $display("FIGURE cycles_per_token %0.1f", per_token);
