// ======================================================================
// padauk_lora_tests.svh
// Test sequences of the padauk_lora testbench
// ======================================================================

// ----------------------------------------------------------------------
// Shared steps
// ----------------------------------------------------------------------

task automatic wait_descriptor(input Segment segment, input int extra);
  int waited;
  waited = 0;
  while (segment.descriptor_edge < 0 && waited < 50000) begin
    @(posedge clk);
    waited++;
  end
  if (segment.descriptor_edge < 0)
    fail($sformatf("descriptor of segment %0d never taken", segment.id));
  cycles(extra);
endtask

task automatic wait_first_result(input Segment segment, input int extra);
  int waited;
  waited = 0;
  while (segment.first_accept_edge < 0 && waited < 50000) begin
    @(posedge clk);
    waited++;
  end
  if (segment.first_accept_edge < 0)
    fail($sformatf("no base beat of segment %0d taken", segment.id));
  cycles(extra);
endtask

// Snapshot read during traffic, checked against what completed before
// the read started and after it ended.
task automatic check_tokens_during_traffic(input string what);
  int low;
  int high;
  bit [31:0] data;
  low = tokens_done;
  if (edge_count - last_completion_edge < 8)
    low -= last_completion_tokens;
  ahb_read(ADDRESS_TOKENS, data);
  cycles(8);
  high = tokens_done;
  if (int'(data) < low || int'(data) > high)
    fail($sformatf("%s: TOKENS read %0d during traffic, expected %0d to %0d", what, data, low, high));
endtask

function automatic bit [31:0] active_value(input bit [31:0] control);
  /* verilator no_inline_task */
  return (control & CONTROL_MASK) | ACTIVE_VALID;
endfunction

function automatic bit [31:0] active_fields(input bit [31:0] data);
  /* verilator no_inline_task */
  return data & ~ACTIVE_BUSY;
endfunction

task automatic expect_compute_reset_status(input string what);
  bit [31:0] data;
  int polls;
  polls = 0;
  do begin
    ahb_read(ADDRESS_STATUS, data, 1'b1);
    polls++;
  end while (!data[0] && polls < 20);
  if (!data[0])
    fail($sformatf("%s: STATUS COMPUTE_RESET not set during compute reset", what));
  else if (!data[1])
    fail($sformatf("%s: STATUS CONFIG_PENDING not set during compute reset", what));
endtask

// Counter reads while the fabric side sees the compute reset complete at
// once with zero.
task automatic expect_counters_in_reset(input string what);
  ahb_expect(ADDRESS_TOKENS, 32'h0, {what, ": TOKENS in compute reset"}, 1'b1);
  ahb_expect(ADDRESS_SEGMENTS, 32'h0, {what, ": SEGMENTS in compute reset"}, 1'b1);
  ahb_expect(ADDRESS_ERRORS, 32'h0, {what, ": ERRORS in compute reset"}, 1'b1);
  ahb_expect(ADDRESS_ACTIVE, 32'h0, {what, ": ACTIVE in compute reset"}, 1'b1);
endtask

// The background reads must have met both an open segment and an idle
// block, or BUSY went unjudged.
task automatic expect_busy_classes(input string what);
  if (busy_windows[WINDOW_BUSY] == 0 || busy_windows[WINDOW_IDLE] == 0)
    fail($sformatf("%s: ACTIVE reads found %0d windows with a segment open throughout and %0d idle throughout",
                   what, busy_windows[WINDOW_BUSY], busy_windows[WINDOW_IDLE]));
endtask

task automatic run_segment(input int adapter, input int tokens, input int slices, input int tiles,
                           input int scale, input int style);
  Segment segment;
  segment = make_segment(adapter, tokens, slices, tiles, scale, style);
  queue_segment(segment);
endtask

// ----------------------------------------------------------------------
// Sustained workload
// ----------------------------------------------------------------------

task automatic test_workload();
  Segment list[$];
  longint span;
  int tokens;
  bit [31:0] stalls;

  set_traffic(100, 100, 100, 100);
  active_polling = 1'b1;
  cycles(200);
  for (int i = 0; i < 7; i++) begin
    Segment segment;
    segment = make_segment(random_range(0, 255), 2, 4, 4, random_range(-6, -3), STYLE_NORMAL);
    queue_segment(segment);
    list.push_back(segment);
  end
  wait_first_result(list[2], 100);
  check_tokens_during_traffic("workload");
  wait_idle();
  cycles(200);
  active_polling = 1'b0;
  expect_busy_classes("workload");

  span = list[6].last_result_edge - list[0].last_result_edge;
  tokens = 0;
  for (int i = 1; i < 7; i++)
    tokens += list[i].tokens;
  $display("FIGURE cycles_per_token %0d", (span + tokens / 2) / tokens);
  $display("FIGURE latency_cycles %0d", latency_max);
  check_counters("workload");
  ahb_read(ADDRESS_STALLS, stalls);
  note($sformatf("%0d stall cycles over %0d segments", stalls, segments_done));
endtask

// ----------------------------------------------------------------------
// Random segments, gaps and backpressure
// ----------------------------------------------------------------------

task automatic random_framing(input Segment segment);
  /* verilator no_inline_task */
  int last;
  last = segment.tokens * segment.slices * 64;
  case (random_range(0, 4))
    0: segment.framing[random_range(1, last - 1)] = 2'b01;
    1: segment.framing[last] = 2'b00;
    2: segment.framing[0] = 2'b00;
    3: segment.framing[random_range(1, last)] = 2'b10 | 2'(random_range(0, 1));
    default: segment.framing[0] = 2'b11;
  endcase
endtask

task automatic test_random();
  active_polling = 1'b1;
  for (int i = 0; i < 256; i++)
    case (random_range(0, 9))
      0, 1:    Weights::style[i] = STYLE_WIDE;
      2:       Weights::style[i] = STYLE_SMALL;
      3:       Weights::style[i] = STYLE_NAN;
      default: Weights::style[i] = STYLE_NORMAL;
    endcase
  wt_framing_percent = 4;
  for (int batch = 0; batch < 3; batch++) begin
    set_traffic(random_range(60, 100), random_range(30, 100), random_range(40, 100), random_range(30, 100));
    for (int i = 0; i < 3; i++) begin
      Segment segment;
      int tokens;
      int slices;
      int tiles;
      int adapter;
      tokens = (random_range(0, 3) == 0) ? 8 : random_range(1, 3);
      slices = random_range(1, tokens > 4 ? 2 : 4);
      tiles = random_range(1, tokens > 4 ? 2 : 4);
      adapter = random_range(0, 255);
      segment = make_segment(adapter, tokens, slices, tiles,
                             Weights::style[adapter] == STYLE_NORMAL ? random_range(-8, 0) : random_range(-32, 31),
                             (random_range(0, 3) == 0) ? STYLE_WIDE : STYLE_NORMAL);
      if (chance(25))
        random_framing(segment);
      if (chance(20))
        segment.tag_error_percent = random_range(1, 5);
      queue_segment(segment);
    end
    cycles(random_range(500, 3000));
    check_tokens_during_traffic("random");
    wait_idle();
    check_counters($sformatf("random batch %0d", batch));
    set_control({19'b0, 5'($urandom), 7'b0, 1'b1});
  end
  active_polling = 1'b0;
  expect_busy_classes("random");
endtask

// ----------------------------------------------------------------------
// Segments of one and eight tokens, one to four slices and tiles
// ----------------------------------------------------------------------

task automatic test_tokens();
  int shapes[8][3];
  shapes = '{'{1, 2, 1}, '{8, 1, 1}, '{1, 3, 1}, '{1, 4, 2}, '{8, 2, 2}, '{1, 1, 4}, '{2, 4, 1}, '{1, 4, 1}};
  set_traffic(90, 80, 90, 90);
  foreach (shapes[i])
    run_segment(random_range(0, 255), shapes[i][0], shapes[i][1], shapes[i][2], random_range(-7, -2),
                STYLE_NORMAL);
  wait_idle();
  check_counters("tokens");

  // one-token segments alone, each slice count
  for (int slices = 2; slices <= 4; slices++) begin
    run_segment(random_range(0, 255), 1, slices, 1, random_range(-7, -2), STYLE_WIDE);
    wait_idle();
  end
  check_counters("one-token segments");

  late_activation_segment(1);
  late_activation_segment(2);
  check_counters("late last activation");
endtask

// A one-token segment whose last activation beat is held back until both
// its tiles are resident. Its up pass then waits only for the last chunk to
// pass the columns, the requantizer and the partial store, a path of fixed
// length that the interface gives as the late-activation bound. A pass that
// waits for the store shows as a longer delay, so LATE_ACTIVATION_SLACK
// cycles more are allowed.
localparam int LATE_ACTIVATION_SLACK = 2;

task automatic late_activation_segment(input int slices);
  Segment segment;
  int delay;
  int expected;
  expected = (columns == 2) ? 53 : 49;
  set_traffic(100, 100, 100, 100);
  segment = make_segment(random_range(0, 255), 1, slices, 1, -4, STYLE_NORMAL);
  segment.hold_beat = slices * 64;
  queue_segment(segment);
  while (expected_requests.size() > 0 || tile_jobs.size() > 0)
    @(posedge clk);
  cycles(40);
  segment.hold_released = 1'b1;
  wait_idle();
  delay = int'(segment.first_accept_edge - segment.last_act_edge);
  note($sformatf("one-token segment of %0d slices: first base beat %0d cycles after its last activation beat",
                 slices, delay));
  if (delay > expected + LATE_ACTIVATION_SLACK)
    fail($sformatf("first base beat %0d cycles after the last activation beat of a one-token segment whose tiles were resident, expected %0d",
                   delay, expected));
endtask

// ----------------------------------------------------------------------
// Arithmetic corners
// ----------------------------------------------------------------------

localparam int CRAFTED_ADAPTER = 8'hc0;
localparam int NAN_ADAPTER     = 8'hc1;
localparam int NAN_UP_ADAPTER  = 8'hdf;
localparam int NAN_RANK_ADAPTER = 8'he0;
localparam int STICKY_ADAPTER  = 8'hc5;

function automatic bit [127:0] e4m3_vector(input bit [7:0] values[16]);
  /* verilator no_inline_task */
  bit [127:0] vector;
  for (int i = 0; i < 16; i++)
    vector[8*i +: 8] = values[i];
  return vector;
endfunction

function automatic bit [127:0] one_element(input int index, input bit [7:0] value);
  /* verilator no_inline_task */
  bit [127:0] vector;
  vector = '0;
  vector[8*index +: 8] = value;
  return vector;
endfunction

function automatic bit [127:0] two_elements(input int first, input bit [7:0] first_value,
                                             input int second, input bit [7:0] second_value);
  /* verilator no_inline_task */
  bit [127:0] vector;
  vector = one_element(first, first_value);
  vector[8*second +: 8] = second_value;
  return vector;
endfunction

task automatic expect_word(input bit [31:0] got, input bit [31:0] expected, input string what);
  if (got !== expected)
    fail($sformatf("model check %s: %08x, expected %08x", what, got, expected));
endtask

// Known answers worked by hand, so that a fault in the bench's own model
// shows as a failure of its own.
task automatic check_model();
  bit [127:0] ones;
  ones = {16{8'h38}};
  expect_word(chunk_sum(128'h0000_0000_0000_0000_0000_0000_0081_fe7e, 128'h0000_0000_0000_0000_0000_0000_0001_7e7e),
              32'h0000_0000, "448x448 - 448x448 - 2^-18");
  expect_word(chunk_sum(128'h7e, 128'h7e), 32'h4844_0000, "448x448");
  expect_word(chunk_sum(128'h01_50, 128'h01_50), 32'h4280_0000, "64 + 2^-18 tie");
  expect_word(chunk_sum(128'h01_01_50, 128'h02_01_50), 32'h4280_0002, "64 + 3x2^-18");
  expect_word(chunk_sum(128'h87_7e_7e, 128'h07_fe_7e), 32'hb940_0000, "truncated -49x2^-18");
  expect_word(chunk_sum(128'h7f_38, ones), FP32_QNAN, "NaN operand");
  expect_word(fp32_add(32'h4b80_0000, 32'h3f80_0000), 32'h4b80_0000, "2^24 + 1 tie");
  expect_word(fp32_add(32'h4b80_0000, 32'h4040_0000), 32'h4b80_0002, "2^24 + 3 tie");
  expect_word(fp32_add(32'h8001_2345, 32'h0000_0000), 32'h8000_0000, "subnormal flushed");
  expect_word(fp32_add(32'h8000_0000, 32'h0000_0000), 32'h0000_0000, "-0 + +0");
  expect_word(fp32_add(32'h3f80_0000, 32'hbf80_0000), 32'h0000_0000, "1 - 1");
  expect_word(fp32_add(32'h7f80_0000, 32'hff80_0000), FP32_QNAN, "inf - inf");
  expect_word(fp32_add(32'h0080_0000, 32'h8040_0000), 32'h0000_0000, "2^-126 - 2^-127 flushed");
  expect_word(fp32_add(32'h3f80_0000, 32'h3380_0000), 32'h3f80_0000, "1 + 2^-24 tie");
  expect_word(fp32_add(32'h3f80_0001, 32'h3380_0000), 32'h3f80_0002, "1+ulp + 2^-24 tie");
  expect_word(fp32_add(32'h3f80_0000, 32'h34a8_0000), 32'h3f80_0003, "1 + 1.3125x2^-22 above tie");
  expect_word(fp32_add(32'h3f80_0000, 32'h3588_0000), 32'h3f80_0008, "1 + 1.0625x2^-20 tie");
  expect_word(32'(requantize(32'h3f88_0000, 0)), 32'h38, "1.0625 to E4M3");
  expect_word(32'(requantize(32'h3f98_0000, 0)), 32'h3a, "1.1875 to E4M3");
  expect_word(32'(requantize(32'h43e8_0000, 0)), 32'h7e, "464 to E4M3");
  expect_word(32'(requantize(32'hc3f0_0000, 0)), 32'hfe, "-480 to E4M3");
  expect_word(32'(requantize(32'h3b40_0000, 0)), 32'h02, "3x2^-10 to E4M3");
  expect_word(32'(requantize(32'hba80_0000, 0)), 32'h80, "-2^-10 to E4M3");
  expect_word(32'(requantize(32'h3ac0_0000, 0)), 32'h01, "3x2^-11 to E4M3");
  expect_word(32'(requantize(32'h3a40_0000, 0)), 32'h00, "3x2^-12 to E4M3");
  expect_word(32'(requantize(32'h43e0_0000, -9)), 32'h36, "448 x 2^-9 to E4M3");
  expect_word(32'(requantize(32'hff80_0000, 0)), 32'hfe, "-inf to E4M3");
  expect_word(32'(requantize(32'hffc0_0001, 3)), 32'h7f, "NaN to E4M3");
  expect_word(32'(requantize(32'h3f80_0000, 46)), 32'h7e, "1 x 2^46 to E4M3");
  expect_word(32'(requantize(32'h3f80_0000, -48)), 32'h00, "1 x 2^-48 to E4M3");

  // clamped values
  expect_word(32'(requantize_saturates(32'h43e0_0000, 0)), 32'h0, "448 clamped");
  expect_word(32'(requantize_saturates(32'h43e8_0000, 0)), 32'h0, "464 clamped");
  expect_word(32'(requantize_saturates(32'h43e8_0001, 0)), 32'h1, "464+ulp clamped");
  expect_word(32'(requantize_saturates(32'h43f0_0000, 0)), 32'h1, "480 clamped");
  expect_word(32'(requantize_saturates(32'h4400_0000, 0)), 32'h1, "512 clamped");
  expect_word(32'(requantize_saturates(32'hc3e8_0000, 0)), 32'h0, "-464 clamped");
  expect_word(32'(requantize_saturates(32'hc3e8_0001, 0)), 32'h1, "-464-ulp clamped");
  expect_word(32'(requantize_saturates(32'h43e0_0000, 1)), 32'h1, "448 x 2 clamped");
  expect_word(32'(requantize_saturates(32'h4400_0000, -1)), 32'h0, "512 x 2^-1 clamped");
  expect_word(32'(requantize_saturates(32'h47e8_0000, -8)), 32'h0, "464 x 2^8 x 2^-8 clamped");
  expect_word(32'(requantize_saturates(32'h47e8_0001, -8)), 32'h1, "(464 x 2^8)+ulp x 2^-8 clamped");
  expect_word(32'(requantize_saturates(32'h3ee8_0000, 10)), 32'h0, "464 x 2^-10 x 2^10 clamped");
  expect_word(32'(requantize_saturates(32'h3ee8_0001, 10)), 32'h1, "(464 x 2^-10)+ulp x 2^10 clamped");
  expect_word(32'(requantize_saturates(32'h3ee0_0000, 11)), 32'h1, "448 x 2^-10 x 2^11 clamped");
  expect_word(32'(requantize_saturates(32'h7f80_0000, 0)), 32'h1, "inf clamped");
  expect_word(32'(requantize_saturates(32'hff80_0000, -48)), 32'h1, "-inf x 2^-48 clamped");
  expect_word(32'(requantize_saturates(32'h7f7f_ffff, -48)), 32'h1, "largest finite x 2^-48 clamped");
  expect_word(32'(requantize_saturates(32'h7fc0_0000, 46)), 32'h0, "NaN x 2^46 clamped");
  expect_word(32'(requantize_saturates(32'hffc0_0001, 0)), 32'h0, "-NaN clamped");
  expect_word(32'(requantize_saturates(32'h3f80_0000, 46)), 32'h1, "1 x 2^46 clamped");
  expect_word(32'(requantize_saturates(32'h3f80_0000, 0)), 32'h0, "1 clamped");
  expect_word(32'(requantize_saturates(32'h0000_0001, 46)), 32'h0, "2^-149 x 2^46 clamped");
  expect_word(32'(requantize_saturates(32'h8000_0000, 46)), 32'h0, "-0 x 2^46 clamped");
endtask

// Rank r of token 0 gets the sum of row r, chunk 0, against ones, plus
// chunk 1 against (448, 448, 2^-9), so each intermediate is set by hand.
task automatic craft_adapter();
  bit [7:0] ranks[16][4];
  Weights::style[CRAFTED_ADAPTER] = STYLE_CRAFTED;
  Weights::down.delete();
  Weights::up.delete();

  ranks = '{'{8'h7e, 0, 0, 0}, '{8'hfe, 0, 0, 0}, '{8'h01, 0, 0, 0}, '{8'h07, 0, 0, 0},
            '{8'h50, 0, 0, 0}, '{8'h38, 0, 0, 0}, '{8'h02, 0, 0, 0}, '{8'h38, 8'h18, 0, 0},
            '{8'h38, 8'h20, 8'h18, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{8'h7e, 8'h7e, 8'h7e, 0},
            '{8'h7e, 8'h50, 0, 0}, '{8'h7e, 8'h58, 0, 0}, '{8'h7e, 8'h60, 0, 0}, '{0, 0, 0, 0}};
  for (int r = 0; r < 16; r++) begin
    bit [127:0] row;
    row = '0;
    for (int i = 0; i < 4; i++)
      row[8*i +: 8] = ranks[r][i];
    Weights::down[crafted_down_key(CRAFTED_ADAPTER, r, 0)] = row;
    for (int k = 2; k < 64; k++)
      Weights::down[crafted_down_key(CRAFTED_ADAPTER, r, 16 * k)] = random_vector(STYLE_WIDE);
  end
  // element 15 of chunk 0 meets 0.5, for the subnormal ties
  Weights::down[crafted_down_key(CRAFTED_ADAPTER, 9, 0)] = one_element(15, 8'h03);
  Weights::down[crafted_down_key(CRAFTED_ADAPTER, 10, 0)] = one_element(15, 8'h81);
  // the chunk whose sum is +0
  Weights::down[crafted_down_key(CRAFTED_ADAPTER, 15, 16)] = 128'h81_fe_7e;

  // rows 0 to 15 pick one rank each, so the intermediate shows directly
  for (int o = 0; o < 16; o++)
    Weights::up[crafted_up_key(CRAFTED_ADAPTER, o)] = one_element(o, 8'h38);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 16)] = 128'h81_7e_7e;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 17)] = two_elements(4, 8'h50, 2, 8'h01);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 18)] = two_elements(4, 8'h50, 2, 8'h01) | one_element(6, 8'h01);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 19)] = 128'h87_00_7e_7e;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 20)] = 128'h81_7e_7e;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 21)] = 128'h01_fe_fe;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 22)] = two_elements(0, 8'h7e, 2, 8'h01);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 23)] = two_elements(0, 8'h7e, 3, 8'h87);
  for (int o = 24; o < 32; o++)
    Weights::up[crafted_up_key(CRAFTED_ADAPTER, o)] = one_element(o % 16, 8'h38);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 33)] = one_element(5, 8'h44);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 34)] = one_element(5, 8'h7f);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 35)] = one_element(0, 8'h7e);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 36)] = '0;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 37)] = '0;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 38)] = '0;
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 39)] = one_element(9, 8'hff);
  for (int o = 40; o < 44; o++)
    Weights::up[crafted_up_key(CRAFTED_ADAPTER, o)] = one_element(o == 43 ? 5 : o - 40, 8'h38);
  Weights::up[crafted_up_key(CRAFTED_ADAPTER, 32)] = one_element(5, 8'h38);
  for (int o = 44; o < 1024; o++)
    Weights::up[crafted_up_key(CRAFTED_ADAPTER, o)] = random_vector(o < 600 ? STYLE_WIDE : STYLE_SMALL);
endtask

// Base value for the sticky cases, against a chunk sum of 1.0. Its lowest
// set significand bit (23 for the hidden bit alone) lands on the guard
// bit, an exact tie, or one place below the round bit under a set guard
// bit, where only the sticky bit breaks the tie.
function automatic bit [31:0] sticky_base(input int lowest, input bit guard_tie, input bit sign);
  /* verilator no_inline_task */
  bit [22:0] fraction;
  int distance;

  fraction = '0;
  if (lowest < 23)
    fraction[lowest] = 1'b1;
  if (guard_tie) begin
    distance = lowest + 1;
  end else begin
    distance = lowest + 3;
    if (lowest < 21)
      fraction[lowest + 2] = 1'b1;
  end
  return {sign, 8'(127 - distance), fraction};
endfunction

// Every output of the sticky adapter is h[0] = 1.0 times 1 or -1, with
// the sign of its group's base value. Token 0 carries each sticky case in
// all four lanes, so that the adder of every column meets it with the base
// value as its smaller operand.
function automatic Segment sticky_segment();
  Segment segment;
  int group;

  Weights::style[STICKY_ADAPTER] = STYLE_CRAFTED;
  Weights::down[crafted_down_key(STICKY_ADAPTER, 0, 0)] = one_element(0, 8'h38);
  for (int o = 0; o < 1024; o++)
    Weights::up[crafted_up_key(STICKY_ADAPTER, o)] = one_element(0, (o / 4) % 2 ? 8'hb8 : 8'h38);

  segment = make_segment(STICKY_ADAPTER, 1, 1, 1, 0, STYLE_ZERO);
  segment.activation[0] = one_element(0, 8'h38);

  group = 0;
  for (int lowest = 0; lowest < 24; lowest++)
    for (int guard_tie = 0; guard_tie < 2; guard_tie++) begin
      if (!guard_tie && lowest > 21)
        continue;
      for (int sign = 0; sign < 2; sign++) begin
        segment.base_override[group] = {4{sticky_base(lowest, 1'(guard_tie), 1'(sign))}};
        group++;
      end
    end
  return segment;
endfunction

function automatic Segment crafted_segment(input int scale);
  Segment segment;
  segment = make_segment(CRAFTED_ADAPTER, 2, 1, 1, scale, STYLE_WIDE);
  segment.activation[0] = {8'h30, {15{8'h38}}};
  segment.activation[1] = 128'h01_7e_7e;
  for (int k = 2; k < 64; k++)
    segment.activation[k] = '0;

  // base outputs of token 0 for groups 4 to 10
  segment.base_override[4] = {32'h0, 32'h0, 32'h0, 32'h8000_0000};
  segment.base_override[5] = {32'h8000_0000, 32'h0, 32'h8000_0000, 32'h0};
  segment.base_override[8] = {32'h7f80_0000, 32'h4b80_0000, 32'h4b80_0000, 32'h4b80_0000};
  segment.base_override[9] = {32'hff80_0000, 32'h8001_2345, 32'h0001_2345, 32'hffc1_2345};
  segment.base_override[10] = {32'hbf7f_ffff, 32'hbb00_0000, 32'h43e0_0000, 32'hc3e0_0000};
  segment.base_override[11] = {32'h7f7f_ffff, 32'h7f80_0000, 32'h8000_0000, 32'h0};
  // normal base values below 2^-94, whose exponent fields are 1 to 33
  segment.base_override[12] = {32'h1080_0000, 32'h1000_0000, 32'h8100_0000, 32'h0080_0000};
  for (int m = 0; m < 4; m++)
    segment.base_override[m] = '0;
  segment.base_override[6] = '0;
  segment.base_override[7] = '0;
  return segment;
endfunction

// ----------------------------------------------------------------------
// Requantizer saturation count
// ----------------------------------------------------------------------

localparam int SATURATION_ADAPTER = 8'hc6;

// Rank r sums row r of chunk 0 against sixteen equal activations a. With
// a x 2^(scale + SCALE_BIAS) = 1 the scaled h[r] of ranks 0 to 15 is 448,
// 464, 465, 480, 512, NaN, -465, -464, -448, -480, 464 + 2^-9, 463.75, 496,
// 0, 7168 and -512, and nine of the sixteen are clamped. Slice 1 takes
// ranks 0, 1 and 4 on to 480, 464 + 2^-9 and 448.
task automatic saturation_adapter();
  bit [127:0] rows[16];
  Weights::style[SATURATION_ADAPTER] = STYLE_CRAFTED;

  rows = '{128'h7e, 128'h58_7e, 128'h38_58_7e, 128'h60_7e, 128'h68_7e, 128'h7f_7e, 128'hb8_d8_fe, 128'hd8_fe,
           128'hfe, 128'he0_fe, 128'h01_58_7e, 128'h28_30_38_40_48_50_7e, 128'h58_60_7e, 128'h0, {16{8'h7e}},
           128'he8_fe};
  for (int r = 0; r < 16; r++)
    Weights::down[crafted_down_key(SATURATION_ADAPTER, r, 0)] = rows[r];
  Weights::down[crafted_down_key(SATURATION_ADAPTER, 0, 1024)] = 128'h60;
  Weights::down[crafted_down_key(SATURATION_ADAPTER, 1, 1024)] = 128'h01;
  Weights::down[crafted_down_key(SATURATION_ADAPTER, 4, 1024)] = 128'he8;

  // each output shows one intermediate, clamped or not
  for (int o = 0; o < 1024; o++)
    Weights::up[crafted_up_key(SATURATION_ADAPTER, o)] = one_element(o % 16, 8'h38);
endtask

// Odd tokens take -a, so every segment of two tokens or more clamps values
// of both signs.
function automatic Segment saturation_segment(input int tokens, input int slices, input int tiles,
                                              input bit [7:0] activation, input int scale);
  Segment segment;
  segment = make_segment(SATURATION_ADAPTER, tokens, slices, tiles, scale, STYLE_ZERO);
  for (int t = 0; t < tokens; t++)
    for (int s = 0; s < slices; s++)
      segment.activation[t * 256 + s * 64] = {16{activation ^ {t[0], 7'b0}}};
  return segment;
endfunction

// Counts from the reference model, checked against the bench's own
task automatic queue_saturation(input Segment segment, input int expected, input string what);
  queue_segment(segment);
  if (segment.saturated != expected)
    fail($sformatf("model check %s: %0d values clamped, expected %0d", what, segment.saturated, expected));
endtask

// A one-token segment whose up tile is held back, so that its values are
// requantized while the columns wait for the tile. The count must show
// before the first pass opens. The requantizer finishes later with two
// columns than with four, so ERRORS is polled up to a bound, and each read
// on the way may show only part of the segment's count.
localparam int LATE_UP_TILE_BOUND = 4000;

task automatic late_up_tile_segment();
  Segment segment;
  bit [31:0] errors_before;
  bit [31:0] errors_after;
  bit [31:0] data;
  longint start;
  hold_up_tiles = 1'b1;
  segment = saturation_segment(1, 1, 1, 8'h38, 0);
  queue_saturation(segment, 9, "one token, up tile late");
  while (segment.last_act_edge < 0 || tile_jobs.size() == 0 || !tile_jobs[0].tile[2])
    @(posedge clk);

  errors_before = expected_errors();
  errors_after = expected_errors(segment.saturated);
  start = edge_count;
  do begin
    ahb_read(ADDRESS_ERRORS, data);
    if (data[23:0] != errors_after[23:0] || data[31:24] < errors_before[31:24] || data[31:24] > errors_after[31:24])
      fail($sformatf("ERRORS 0x%08x while the columns wait for the up tile, expected 0x%08x to 0x%08x",
                     data, errors_before, errors_after));
  end while (data != errors_after && edge_count - start < LATE_UP_TILE_BOUND);
  if (data != errors_after)
    fail($sformatf("ERRORS 0x%08x %0d cycles after the up tile was requested, expected 0x%08x",
                   data, edge_count - start, errors_after));
  else
    note($sformatf("saturation count complete %0d cycles after the up tile was requested", edge_count - start));
  if (segment.first_accept_edge >= 0)
    fail("a pass opened while its up tile was held back");
  hold_up_tiles = 1'b0;
  wait_idle();
  check_counters("one token, up tile late");
endtask

task automatic saturation_counts();
  saturation_adapter();

  // the rule at scale 0, with two up tiles and with two slices
  set_control(32'h0000_0001);
  queue_saturation(saturation_segment(2, 1, 2, 8'h38, 0), 18, "scale 0, two tiles");
  wait_idle();
  check_counters("saturation at scale 0");
  queue_saturation(saturation_segment(2, 2, 1, 8'h38, 0), 20, "scale 0, two slices");
  wait_idle();
  check_counters("saturation over two slices");

  // the same sums at other scales, descriptor and SCALE_BIAS together
  set_control(32'h0000_1b01);
  queue_saturation(saturation_segment(2, 1, 1, 8'h04, 12), 18, "a = 2^-7, scale 12, bias -5");
  wait_idle();
  set_control(32'h0000_0c01);
  queue_saturation(saturation_segment(2, 1, 1, 8'h78, -20), 18, "a = 2^8, scale -20, bias 12");
  wait_idle();
  set_control(32'h0000_0001);
  queue_saturation(saturation_segment(2, 1, 1, 8'h01, 9), 18, "a = 2^-9, scale 9");
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 1), 28, "scale 1");
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -1), 2, "scale -1");
  wait_idle();
  check_counters("saturation at several scales");

  late_up_tile_segment();

  // up to 255, where the count holds
  set_control(32'h0000_0f01);
  queue_saturation(saturation_segment(8, 1, 1, 8'h38, 31), 112, "eight tokens, scale 46");
  wait_idle();
  set_control(32'h0000_1001);
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -32), 0, "scale -48");
  wait_idle();
  if (requant_saturated != 243)
    fail($sformatf("model check: %0d values clamped before the count saturates, expected 243", requant_saturated));
  check_counters("saturation count at 243");
  set_control(32'h0000_0f01);
  queue_saturation(saturation_segment(1, 1, 1, 8'h38, 31), 14, "one token, scale 46");
  wait_idle();
  check_counters("saturation count at 255");
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 31), 28, "two tokens, scale 46");
  wait_idle();
  check_counters("saturation count held at 255");
  set_control(32'h0000_0001);
endtask

task automatic test_arith();
  Segment segment;
  check_model();
  craft_adapter();
  set_traffic(90, 90, 90, 90);
  saturation_counts();

  segment = crafted_segment(0);
  queue_segment(segment);
  wait_idle();
  if (segment.intermediate[0] != 128'h00_7e_7e_7e_7e_80_02_3a_38_02_38_50_07_01_fe_7e)
    fail($sformatf("model check intermediate of the crafted segment: %032x", segment.intermediate[0]));

  // the +0 chunk sum of rank 15 would show as -64 at this scale
  segment = crafted_segment(20);
  queue_segment(segment);
  if (segment.intermediate[0][127:120] != 8'h00)
    fail("model check: rank 15 of the crafted segment is not +0");
  queue_segment(crafted_segment(-9));
  queue_segment(crafted_segment(7));
  wait_idle();

  // scale limits with the bias added
  set_control(32'h0000_0f01);
  queue_segment(crafted_segment(31));
  wait_idle();
  set_control(32'h0000_1001);
  queue_segment(crafted_segment(-32));
  queue_segment(crafted_segment(3));
  wait_idle();
  set_control(32'h0000_0001);

  // a NaN activation in token 1, then NaN weights here and there
  Weights::style[NAN_ADAPTER] = STYLE_NORMAL;
  segment = make_segment(NAN_ADAPTER, 2, 1, 1, -4, STYLE_NORMAL);
  segment.activation[256 + 5][8*3 +: 8] = 8'hff;
  queue_segment(segment);
  Weights::style[NAN_ADAPTER + 1] = STYLE_NAN;
  queue_segment(make_segment(NAN_ADAPTER + 1, 2, 2, 1, -4, STYLE_NORMAL));

  // A NaN weight of B in every element position of every column, then one
  // segment for each rank whose intermediate alone is NaN, so that each
  // element position of the up operand is the only NaN in its pass
  Weights::style[NAN_UP_ADAPTER] = STYLE_NAN_UP;
  queue_segment(make_segment(NAN_UP_ADAPTER, 1, 1, 1, -4, STYLE_NORMAL));
  for (int rank = 0; rank < 16; rank++) begin
    Weights::style[NAN_RANK_ADAPTER + rank] = STYLE_NAN_RANK;
    segment = make_segment(NAN_RANK_ADAPTER + rank, 1, 1, 1, -4, STYLE_NORMAL);
    queue_segment(segment);
    for (int r = 0; r < 16; r++)
      if ((segment.intermediate[0][8*r +: 8] == 8'h7f) != (r == rank))
        fail($sformatf("model check: NaN-rank segment %0d has intermediate %032x", rank, segment.intermediate[0]));
  end
  wait_idle();

  // wide spreads and subnormal-heavy data
  Weights::style[8'hc3] = STYLE_WIDE;
  Weights::style[8'hc4] = STYLE_SMALL;
  queue_segment(make_segment(8'hc3, 2, 1, 1, -12, STYLE_WIDE));
  queue_segment(make_segment(8'hc4, 2, 1, 1, 14, STYLE_SMALL));
  queue_segment(make_segment(8'hc3, 1, 1, 1, 0, STYLE_SMALL));
  wait_idle();

  // sticky bit at the edge of the sticky limit
  segment = sticky_segment();
  queue_segment(segment);
  if (segment.intermediate[0] != 128'h38)
    fail($sformatf("model check intermediate of the sticky segment: %032x", segment.intermediate[0]));
  wait_idle();
  check_counters("arith");
endtask

// ----------------------------------------------------------------------
// Compute reset alone
// ----------------------------------------------------------------------

// The compute domain asks for its configuration only once it leaves
// reset, so ACTIVE is polled until it shows VALID.
task automatic restart_after_compute_reset(input string what);
  bit [31:0] data;
  int polls;
  expected_bias = int'($signed(control_value[12:8]));
  polls = 0;
  do begin
    ahb_read(ADDRESS_STATUS, data);
    polls++;
  end while (data[0] && polls < 50);
  if (data[0])
    fail($sformatf("%s: STATUS COMPUTE_RESET still set long after the reset", what));
  polls = 0;
  do begin
    ahb_read(ADDRESS_ACTIVE, data);
    polls++;
  end while (!data[31] && polls < 50);
  if (active_fields(data) !== active_value(control_value))
    fail($sformatf("%s: ACTIVE 0x%08x after compute reset, expected 0x%08x", what, data, active_value(control_value)));
  ahb_expect(ADDRESS_CONTROL, control_value, {what, ": CONTROL after compute reset"});
endtask

// Two reads issued as the compute reset ends, the first taking the first
// hclk cycle after it. The fabric side still sees the reset in that
// cycle, so a first ACTIVE read returns zero at once. A second ACTIVE
// read may already take a snapshot, but no segment can have started
// before the configuration arrives.
task automatic reads_after_compute_reset(input bit status_first, input string what);
  int active_id;
  int status_id;
  bit [31:0] active;
  bit [31:0] status;
  if (ahb_ops.size() != 0 || ahb_address_active || ahb_data_active)
    fail($sformatf("%s: bus busy as the compute reset ends", what));
  if (status_first) begin
    status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
    active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
  end else begin
    active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
    status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
  end
  ahb_wait(active_id);
  ahb_wait(status_id);
  active = ahb_read_data[active_id];
  status = ahb_read_data[status_id];

  check_status_fields(status);
  if (!status[1])
    fail($sformatf("%s: STATUS 0x%08x right after a compute reset shows no CONFIG_PENDING", what, status));
  if (status_first) begin
    if (active[16])
      fail($sformatf("%s: ACTIVE 0x%08x in the second hclk cycle after a compute reset shows BUSY", what, active));
  end else if (active !== 32'h0 || ahb_waits[active_id] != 0) begin
    fail($sformatf("%s: ACTIVE read in the first hclk cycle after a compute reset gave 0x%08x after %0d wait states",
                   what, active, ahb_waits[active_id]));
  end
endtask

task automatic test_compute_reset();
  Segment segment;
  bit [31:0] data;
  int id;

  set_control(32'h0000_0301);
  set_traffic(95, 90, 95, 95);

  // saturation count cleared in mid-traffic, and zero when read in the
  // first hclk cycle after the reset
  saturation_adapter();
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, -3), 18, "scale 0 before a compute reset");
  wait_idle();
  check_counters("saturations before a compute reset");
  segment = saturation_segment(8, 1, 2, 8'h38, 31);
  queue_saturation(segment, 112, "scale 34 across a compute reset");
  wait_first_result(segment, 100);
  compute_reset(40);
  id = ahb_issue(1'b0, ADDRESS_ERRORS, 32'h0);
  ahb_wait(id);
  if (ahb_read_data[id] !== 32'h0)
    fail($sformatf("ERRORS read in the first hclk cycle after a compute reset gave 0x%08x", ahb_read_data[id]));
  queue_saturation(saturation_segment(1, 1, 1, 8'h38, -3), 9, "scale 0 after a compute reset");
  restart_after_compute_reset("after reset with saturations");
  wait_idle();
  check_counters("saturations after a compute reset");

  // in the down projection of the first segment
  segment = make_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
  queue_segment(segment);
  run_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
  wait_descriptor(segment, 900);

  // The last snapshot before the reset holds BUSY 1, and reads during
  // the reset must still return zero in every bit
  ahb_read(ADDRESS_ACTIVE, data);
  if (!data[16])
    fail($sformatf("ACTIVE 0x%08x in the down projection shows BUSY 0", data));
  fork
    compute_reset(80);
    begin
      repeat (6)
        @(posedge hclk);
      expect_compute_reset_status("down projection");
      expect_counters_in_reset("down projection");
    end
  join
  // queued while the block comes out of reset, so the first beats wait on ready
  run_segment(random_range(0, 255), 1, 2, 1, -3, STYLE_NORMAL);
  restart_after_compute_reset("after reset in down projection");
  wait_idle();
  check_counters("after reset in down projection");

  // in the up passes, with counts from the segment before
  segment = make_segment(random_range(0, 255), 2, 1, 3, -4, STYLE_NORMAL);
  queue_segment(segment);
  wait_first_result(segment, 300);
  compute_reset(20);
  reads_after_compute_reset(1'b0, "reset in up passes");
  cycles(1);
  segment = make_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
  queue_segment(segment);
  restart_after_compute_reset("after reset in up passes");
  wait_idle();
  check_counters("after reset in up passes");

  // in the middle of a weight tile, with backpressure
  set_traffic(70, 50, 70, 70);
  segment = make_segment(random_range(0, 255), 1, 3, 1, -4, STYLE_NORMAL);
  queue_segment(segment);
  while (!(tile_jobs.size() > 0 && tile_beat_index > 200))
    @(posedge clk);
  compute_reset(3);
  reads_after_compute_reset(1'b1, "reset in a weight tile");
  run_segment(random_range(0, 255), 3, 1, 2, -4, STYLE_NORMAL);
  restart_after_compute_reset("after reset in a weight tile");
  wait_idle();
  check_counters("after reset in a weight tile");

  // a counter read waiting for its acknowledge when the reset begins
  set_traffic(100, 100, 100, 100);
  for (int trial = 0; trial < 12; trial++) begin
    id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
    @(posedge hclk);
    #(0.25 * trial);
    rst_n = 1'b0;
    ahb_wait(id);
    data = ahb_read_data.exists(id) ? ahb_read_data[id] : 32'hx;
    if (data !== 32'h0 && data !== active_value(control_value))
      fail($sformatf("ACTIVE read across a compute reset gave 0x%08x", data));
    repeat (8)
      @(posedge hclk);
    expect_counters_in_reset("read across reset");
    #(clk_period * ($urandom % 1000) / 1000.0);
    rst_n = 1'b1;
    restart_after_compute_reset("read across reset");
  end

  // CONTROL written just before, during and after the start of a reset
  for (int trial = 0; trial < 8; trial++) begin
    bit [31:0] value;
    value = {19'b0, 5'(trial * 5 + 1), 7'b0, 1'b1};
    fork
      ahb_write(ADDRESS_CONTROL, value);
      begin
        #(0.9 * trial);
        compute_reset(6 + 4 * trial);
      end
    join
    control_value = value;
    restart_after_compute_reset($sformatf("CONTROL write %0.1f ns before a compute reset", 0.9 * trial));
  end

  // reset while idle, then traffic at once
  compute_reset(5);
  run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
  restart_after_compute_reset("after idle reset");
  wait_idle();
  check_counters("after idle reset");
endtask

// ----------------------------------------------------------------------
// Fabric reset alone
// ----------------------------------------------------------------------

task automatic test_fabric_reset();
  Segment segment;
  bit [31:0] old_control;
  bit [31:0] new_control;
  bit [31:0] data;
  int id;
  int second;

  set_control(32'h0000_1b01);
  set_traffic(95, 90, 95, 95);
  saturation_adapter();
  queue_saturation(saturation_segment(2, 1, 1, 8'h38, 5), 18, "scale 0 before a fabric reset");
  wait_idle();
  check_counters("saturations before a fabric reset");

  // in mid-segment, compute goes on with the configuration it holds
  segment = make_segment(random_range(0, 255), 2, 2, 2, -4, STYLE_NORMAL);
  queue_segment(segment);
  queue_saturation(saturation_segment(2, 2, 1, 8'h38, 5), 20, "scale 0 across a fabric reset");
  run_segment(random_range(0, 255), 2, 1, 2, -4, STYLE_NORMAL);
  wait_descriptor(segment, 900);
  for (int order = 0; order < 2; order++) begin
    int active_id;
    int status_id;
    string active_place;
    string status_place;
    active_place = "first";
    status_place = "second";
    if (order == 1) begin
      active_place = "second";
      status_place = "first";
    end
    #(hclk_period * ($urandom % 1000) / 1000.0);
    fabric_reset_assert();
    repeat (3 - order)
      @(posedge hclk);
    if (order == 0) begin
      active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
      status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
    end else begin
      status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
      active_id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
    end
    fabric_reset_release();
    ahb_wait(active_id);
    ahb_wait(status_id);
    data = ahb_read_data[active_id];
    check_busy(active_id, data);
    if (active_fields(data) !== active_value(32'h0000_1b01) || !data[16])
      fail($sformatf("ACTIVE read %s after a fabric reset in mid-segment gave 0x%08x, expected 0x%08x",
                     active_place, data, active_value(32'h0000_1b01) | ACTIVE_BUSY));
    if (ahb_read_data[status_id] !== {16'h0, REVISION_VALUE, 8'h00})
      fail($sformatf("STATUS read %s after a fabric reset in mid-segment gave 0x%08x, expected 0x%08x",
                     status_place, ahb_read_data[status_id], {16'h0, REVISION_VALUE, 8'h00}));
  end
  ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after fabric reset");
  ahb_expect(ADDRESS_ID, ID_VALUE, "ID after fabric reset");
  run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
  wait_idle();
  check_counters("fabric reset in mid-segment");

  // a snapshot read of ERRORS in the first hclk cycle after the reset
  fabric_reset_assert();
  repeat (2)
    @(posedge hclk);
  id = ahb_issue(1'b0, ADDRESS_ERRORS, 32'h0);
  fabric_reset_release();
  ahb_wait(id);
  if (ahb_read_data[id] !== expected_errors())
    fail($sformatf("ERRORS read in the first hclk cycle after a fabric reset gave 0x%08x, expected 0x%08x",
                   ahb_read_data[id], expected_errors()));

  // a write in the first hclk cycle after the reset
  fabric_reset_assert();
  repeat (2)
    @(posedge hclk);
  id = ahb_issue(1'b1, ADDRESS_CONTROL, 32'h0000_0601);
  fabric_reset_release();
  ahb_wait(id);
  control_value = 32'h0000_0601;
  ahb_expect(ADDRESS_CONTROL, control_value, "CONTROL written in the first cycle after fabric reset");
  wait_config("first-cycle write");
  expected_bias = 6;
  run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
  wait_idle();

  // a read in the first hclk cycle, and a write then a read back to back
  set_control(32'h0000_0501);
  fabric_reset_assert();
  repeat (2)
    @(posedge hclk);
  id = ahb_issue(1'b0, ADDRESS_CONTROL, 32'h0);
  fabric_reset_release();
  ahb_wait(id);
  if (ahb_read_data[id] !== 32'h0000_0001 || ahb_waits[id] != 0)
    fail($sformatf("first-cycle read of CONTROL after fabric reset gave 0x%08x after %0d waits",
                   ahb_read_data[id], ahb_waits[id]));
  fabric_reset_assert();
  repeat (2)
    @(posedge hclk);
  id = ahb_issue(1'b1, ADDRESS_CONTROL, 32'h0000_1d01);
  second = ahb_issue(1'b0, ADDRESS_CONTROL, 32'h0);
  fabric_reset_release();
  ahb_wait(second);
  if (ahb_read_data[second] !== 32'h0000_1d01)
    fail($sformatf("CONTROL read right after a first-cycle write gave 0x%08x", ahb_read_data[second]));
  control_value = 32'h0000_1d01;
  wait_config("first-cycle write and read");
  expected_bias = -3;

  // a snapshot read waiting for its acknowledge is dropped by the reset
  for (int trial = 0; trial < 6; trial++) begin
    id = ahb_issue(1'b0, trial % 2 ? ADDRESS_ACTIVE : ADDRESS_TOKENS, 32'h0);
    repeat (1 + trial / 2)
      @(posedge hclk);
    #(0.4 * trial);
    fabric_reset_assert();
    repeat (2)
      @(posedge hclk);
    fabric_reset_release();
    ahb_wait(id);
    check_counters($sformatf("after a snapshot read dropped %0d", trial));
    ahb_expect(ADDRESS_ACTIVE, active_value(32'h0000_1d01), "ACTIVE after a snapshot read was dropped");
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after a snapshot read was dropped");
  end

  // fabric reset at every phase of a configuration transfer, with traffic
  // whose results do not depend on the scale
  Weights::style[8'hd0] = STYLE_ZERO;
  set_traffic(100, 100, 100, 60);
  run_segment(8'hd0, 8, 1, 2, 0, STYLE_NORMAL);
  old_control = 32'h0000_0a01;
  new_control = 32'h0000_1501;
  for (int trial = 0; trial < 24; trial++) begin
    set_control(old_control, "before fabric reset trial");
    id = ahb_issue(1'b1, ADDRESS_CONTROL, new_control);
    ahb_wait(id);
    #(0.3125 * trial);
    fabric_reset_assert();
    repeat (2)
      @(posedge hclk);
    fabric_reset_release();
    repeat (12)
      @(posedge hclk);
    ahb_read(ADDRESS_ACTIVE, data);
    if (active_fields(data) !== active_value(old_control) && active_fields(data) !== active_value(new_control))
      fail($sformatf("fabric reset %0.3f ns after a CONTROL write left ACTIVE 0x%08x, expected 0x%08x or 0x%08x",
                     0.3125 * trial, data, active_value(old_control), active_value(new_control)));
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after fabric reset trial");
    expected_bias = int'($signed(data[12:8]));
  end
  wait_idle();
  note($sformatf("configuration in use after the trials 0x%08x", data));

  // results follow the configuration that ACTIVE reports
  run_segment(random_range(0, 200), 2, 1, 1, -4, STYLE_NORMAL);
  wait_idle();
  check_counters("fabric reset");
endtask

// ----------------------------------------------------------------------
// Framing errors, weight framing and base tags
// ----------------------------------------------------------------------

task automatic test_framing();
  Segment list[$];
  set_traffic(90, 90, 90, 90);
  wt_framing_percent = 30;
  for (int i = 0; i < 9; i++)
    list.push_back(make_segment(random_range(0, 255), 1 + i % 2, 1, 1, -4, STYLE_NORMAL));
  list[1].framing[10] = 2'b01;
  list[2].framing[list[2].tokens * 64] = 2'b00;
  list[3].framing[list[3].tokens * 64] = 2'b00;
  list[4].framing[0] = 2'b11;
  list[5].framing[0] = 2'b00;
  list[6].framing[7] = 2'b10;
  list[7].framing[20] = 2'b11;
  list[2].tag_error_percent = 10;
  list[6].tag_error_percent = 3;
  foreach (list[i])
    queue_segment(list[i]);
  wait_idle();
  check_counters("framing between segments");
  wt_framing_percent = 0;

  // the last segment before idle, with its tlast missing and the late
  // tlast on the next descriptor after a gap
  list.delete();
  list.push_back(make_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL));
  list[0].framing[list[0].tokens * 64] = 2'b00;
  list[0].framing[0] = 2'b01;
  queue_segment(list[0]);
  wait_idle();
  cycles(500);
  list.push_back(make_segment(random_range(0, 255), 1, 2, 1, -4, STYLE_NORMAL));
  list[1].framing[0] = 2'b11;
  list[1].framing[37] = 2'b01;
  queue_segment(list[1]);
  wait_idle();
  check_counters("framing before idle");

  // every count saturates at 255
  list.delete();
  list.push_back(make_segment(random_range(0, 255), 4, 1, 1, -4, STYLE_NORMAL));
  for (int beat = 1; beat <= 256; beat++)
    list[0].framing[beat] = {1'b1, beat == 256};
  list[0].tag_error_percent = 100;
  force_weight_fault = 3;
  queue_segment(list[0]);
  wait_idle();
  if ((expected_errors() & 32'h00ff_ffff) != 32'h00ff_ffff)
    fail($sformatf("saturation segment gave expected counts 0x%08x", expected_errors()));
  check_counters("saturated error counts");
  run_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
  wait_idle();
  check_counters("after saturation");
endtask

// ----------------------------------------------------------------------
// DR-1: no idle word issue across down-pass changes
// ----------------------------------------------------------------------

task automatic lone_segment(input int tokens, output longint down_cycles, output int stalls);
  Segment segment;
  bit [31:0] stalls_start;
  bit [31:0] stalls_end;
  int busy;
  int span;
  ahb_read(ADDRESS_STALLS, stalls_start);
  segment = make_segment(random_range(0, 255), tokens, 4, 1, -5, STYLE_NORMAL);
  queue_segment(segment);
  wait_idle();
  cycles(20);
  ahb_read(ADDRESS_STALLS, stalls_end);
  down_cycles = segment.first_accept_edge - segment.descriptor_edge;
  stalls = int'(stalls_end - stalls_start);
  busy = (4 + 1) * tokens * 256 * 4 / columns;
  span = int'(segment.last_result_edge - segment.first_request_edge);
  note($sformatf("lone segment of %0d tokens: %0d cycles to the first up pass, %0d stall cycles in %0d",
                 tokens, down_cycles, stalls, span));
  if (stalls != span - 1 - busy)
    fail($sformatf("STALLS counted %0d cycles for a lone segment in the columns for %0d cycles with %0d busy",
                   stalls, span - 1, busy));
endtask

task automatic test_dr1();
  Segment list[$];
  longint span;
  int per_token;
  int limit;
  longint down_three;
  longint down_four;
  int stalls_three;
  int stalls_four;

  set_traffic(100, 100, 100, 100);
  for (int i = 0; i < 4; i++) begin
    list.push_back(make_segment(random_range(0, 255), 2, 4, 4, -5, STYLE_NORMAL));
    queue_segment(list[i]);
  end
  wait_idle();
  span = list[3].last_result_edge - list[0].last_result_edge;
  per_token = int'((span + 5) / 6);
  limit = 2089 * 4 / columns;
  note($sformatf("two-token four-slice segments: %0d cycles a token", per_token));
  if (per_token > limit)
    fail($sformatf("two-token four-slice segments take %0d cycles a token, limit %0d", per_token, limit));

  // one more token adds four down passes and four token changes
  lone_segment(3, down_three, stalls_three);
  lone_segment(4, down_four, stalls_four);
  if (down_four - down_three > 1024 * 4 / columns + 8)
    fail($sformatf("a fourth token lengthened the down projection by %0d cycles, expected %0d",
                   down_four - down_three, 1024 * 4 / columns));
  if (stalls_four - stalls_three > 8)
    fail($sformatf("a fourth token added %0d stall cycles", stalls_four - stalls_three));
  check_counters("dr1");
endtask

// ----------------------------------------------------------------------
// DR-2: back-to-back base beats
// ----------------------------------------------------------------------

task automatic test_dr2();
  int shapes[5][3];
  shapes = '{'{2, 1, 2}, '{1, 1, 1}, '{8, 1, 1}, '{3, 2, 2}, '{2, 2, 1}};
  set_traffic(100, 100, 100, 100);
  foreach (shapes[i])
    run_segment(random_range(0, 255), shapes[i][0], shapes[i][1], shapes[i][2], random_range(-6, -3),
                STYLE_NORMAL);
  wait_idle();
  note($sformatf("%0d cycles with base_ready high, %0d results", base_ready_high_edges, results_checked));
  if (columns == 4 && back_to_back_accepts < 1000)
    fail($sformatf("only %0d base beats taken on consecutive cycles", back_to_back_accepts));
  check_counters("dr2");
endtask

// ----------------------------------------------------------------------
// DR-4: configuration and counters across each reset alone
// ----------------------------------------------------------------------

task automatic test_dr4();
  Segment first;
  bit [31:0] values[2];
  bit [31:0] last_value;
  int tokens_before;

  set_traffic(95, 95, 95, 95);
  for (int writes = 1; writes <= 2; writes++) begin
    for (int kind = 0; kind < 2; kind++) begin
      string what;
      what = $sformatf("%0d write%s then %s reset", writes, writes == 2 ? "s" : "", kind == 0 ? "compute" : "fabric");
      values[0] = {19'b0, 5'(random_range(1, 7)), 7'b0, 1'b1};
      values[1] = {19'b0, 5'(random_range(-7, -1)), 7'b0, 1'b1};
      last_value = values[writes - 1];
      if (writes == 1) begin
        ahb_write(ADDRESS_CONTROL, values[0]);
      end else begin
        int id;
        id = ahb_issue(1'b1, ADDRESS_CONTROL, values[0]);
        id = ahb_issue(1'b1, ADDRESS_CONTROL, values[1]);
        ahb_wait(id);
      end
      control_value = last_value;
      wait_config(what);
      expected_bias = int'($signed(last_value[12:8]));

      first = make_segment(random_range(0, 255), 2, 1, 2, -4, STYLE_NORMAL);
      queue_segment(first);
      run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
      wait_descriptor(first, 250);
      if (kind == 0) begin
        fork
          compute_reset(80);
          begin
            repeat (6)
              @(posedge hclk);
            expect_compute_reset_status(what);
            expect_counters_in_reset(what);
          end
        join
        run_segment(random_range(0, 255), 2, 1, 1, -4, STYLE_NORMAL);
        restart_after_compute_reset(what);
        ahb_expect(ADDRESS_CONTROL, last_value, {what, ": CONTROL"});
      end else begin
        tokens_before = tokens_done;
        #(hclk_period * ($urandom % 1000) / 1000.0);
        fabric_reset_assert();
        repeat (3)
          @(posedge hclk);
        fabric_reset_release();
        ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, {what, ": CONTROL"});
        ahb_expect(ADDRESS_ACTIVE, active_value(last_value), {what, ": ACTIVE"});
        run_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
      end
      wait_idle();
      check_counters(what);
      if (kind == 1 && tokens_done != tokens_before + 5)
        fail($sformatf("%s: %0d tokens completed across the fabric reset, expected %0d",
                       what, tokens_done - tokens_before, 5));
      ahb_expect(ADDRESS_ACTIVE, active_value(last_value), {what, ": ACTIVE at the end"});
    end
  end
endtask

// ----------------------------------------------------------------------
// AHB-Lite register rules, ENABLE, SCALE_BIAS and BUSY
// ----------------------------------------------------------------------

// Drain: ENABLE written 0, then ACTIVE read until one snapshot shows
// VALID 1, ENABLE 0 and BUSY 0. Every segment that had started must then
// have returned its last result.
task automatic drain(input string what);
  bit [31:0] data;
  int reads;
  ahb_write(ADDRESS_CONTROL, control_value & ~32'h1);
  control_value = control_value & ~32'h1;
  reads = 0;
  do begin
    ahb_read(ADDRESS_ACTIVE, data);
    reads++;
  end while (!(data[31] && !data[0] && !data[16]) && reads < 2000);
  if (!(data[31] && !data[0] && !data[16]))
    fail($sformatf("%s: ACTIVE 0x%08x, no drain after %0d reads", what, data, reads));
  if (open_segments.size() != 0 || result_fifo.size() != 0)
    fail($sformatf("%s: drained with %0d segments started and %0d results still to leave",
                   what, open_segments.size(), result_fifo.size()));
  note($sformatf("%s: drained after %0d ACTIVE reads", what, reads));
endtask

// BUSY must be 1 in the cycle after the first tile request is accepted,
// before the segment reaches the columns, and until the last result beat
// has left, up to the latency after the passes end. Each lone segment
// waits with wt_req_ready low at its first tile request and with its last
// base beat held back, and each is let go a number of clk cycles after an
// ACTIVE read begins that grows from segment to segment, so that the
// snapshots sweep over both ends of the segment.
task automatic sweep_segment_ends(input int count);
  for (int offset = 0; offset < count; offset++) begin
    Segment segment;
    int id;
    segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
    segment.hold_last_base = 1'b1;
    wt_req_ready_percent = 0;
    queue_segment(segment);
    for (int waited = 0; segment.first_raise_edge < 0 && waited < 5000; waited++)
      @(posedge clk);
    if (segment.first_raise_edge < 0)
      fail($sformatf("end sweep %0d: the first tile request was never raised", offset));
    @(posedge hclk);
    id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
    cycles(offset);
    wt_req_ready_percent = 100;
    ahb_wait(id);
    check_busy(id, ahb_read_data[id]);

    for (int waited = 0; !(last_base_held() && base_queue[0] == segment) && waited < 20000; waited++)
      @(posedge clk);
    if (!last_base_held())
      fail($sformatf("end sweep %0d: the last base beat was never due", offset));
    @(posedge hclk);
    id = ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0);
    cycles(offset);
    segment.last_base_released = 1'b1;
    ahb_wait(id);
    check_busy(id, ahb_read_data[id]);
    wait_idle();
  end
endtask

// Reads of ACTIVE at spacings of zero to five idle hclk cycles, each
// expected to give the same value
task automatic active_read_train(input int count, input bit [31:0] expected, input string what);
  int ids[$];
  for (int read = 0; read < count; read++) begin
    if (read % 6 != 0 && ids.size() > 0) begin
      ahb_wait(ids[$]);
      repeat (read % 6 - 1)
        @(posedge hclk);
    end
    ids.push_back(ahb_issue(1'b0, ADDRESS_ACTIVE, 32'h0));
  end
  ahb_wait(ids[$]);
  foreach (ids[i]) begin
    bit [31:0] data;
    data = ahb_read_data[ids[i]];
    check_busy(ids[i], data);
    if (data !== expected)
      fail($sformatf("%s: ACTIVE read %0d of %0d gave 0x%08x, expected 0x%08x", what, i + 1, count, data, expected));
  end
endtask

task automatic test_ahb();
  bit [31:0] data;
  bit [31:0] stalls;
  Segment segment;
  longint ready_before;
  longint requests_before;
  Segment first;
  Segment list[$];
  bit disabled;
  int id;
  int status_id;
  bit [11:0] unlisted[7];

  ahb_idle_select = 1'b1;
  ahb_expect(ADDRESS_ID, ID_VALUE, "ID");
  ahb_expect(12'h001, ID_VALUE, "ID at byte 1");
  ahb_expect(12'h003, ID_VALUE, "ID at byte 3");
  ahb_expect(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL reset value");
  ahb_read(ADDRESS_STATUS, data);
  if (data[31:16] != 16'h0 || data[15:8] != REVISION_VALUE || data[7:2] != 6'h0 || data[0])
    fail($sformatf("STATUS 0x%08x out of reset, expected REVISION 0x%02x", data, REVISION_VALUE));
  ahb_expect(ADDRESS_ACTIVE, 32'h8000_0001, "ACTIVE out of reset");
  check_counters("out of reset");

  // register widths and read-only registers
  set_control(32'hffff_ffff);
  ahb_expect(ADDRESS_CONTROL, 32'h0000_1f01, "CONTROL after writing ones");
  ahb_write(ADDRESS_ID, 32'h1234_5678);
  ahb_write(ADDRESS_STATUS, 32'hffff_ffff);
  ahb_write(ADDRESS_TOKENS, 32'h0000_0077);
  ahb_write(ADDRESS_ERRORS, 32'h00ff_ffff);
  ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
  ahb_read(ADDRESS_STATUS, data);
  ahb_expect(ADDRESS_TOKENS, 32'h0, "TOKENS after a write");
  ahb_expect(ADDRESS_ERRORS, 32'h0, "ERRORS after a write");
  unlisted = '{12'h00c, 12'h024, 12'h028, 12'h040, 12'h100, 12'h804, 12'hffc};
  foreach (unlisted[i]) begin
    bit [11:0] address;
    address = unlisted[i];
    ahb_write(address, $urandom);
    ahb_expect(address, 32'h0, $sformatf("unlisted address 0x%03x", address));
  end
  ahb_expect(ADDRESS_CONTROL, 32'h0000_1f01, "CONTROL after writes elsewhere");

  // transfers that must not write
  id = ahb_issue(1'b1, ADDRESS_CONTROL, 32'h0000_0501, 1'b0);
  ahb_wait(id);
  id = ahb_issue(1'b1, ADDRESS_CONTROL, 32'h0000_0601, 1'b1, 2'b00);
  ahb_wait(id);
  ahb_expect(ADDRESS_CONTROL, 32'h0000_1f01, "CONTROL after unselected and idle writes");

  // sequential transfer type, byte address bits, and STATUS right after a write
  id = ahb_issue(1'b1, ADDRESS_CONTROL | 12'h002, 32'h0000_0201, 1'b1, 2'b11);
  status_id = ahb_issue(1'b0, ADDRESS_STATUS, 32'h0);
  ahb_wait(status_id);
  if (!ahb_read_data[status_id][1])
    fail($sformatf("STATUS right after a CONTROL write shows no CONFIG_PENDING: 0x%08x", ahb_read_data[status_id]));
  control_value = 32'h0000_0201;
  ahb_expect(ADDRESS_CONTROL, control_value, "CONTROL written at byte 2 as SEQ");
  wait_config("SEQ write");
  expected_bias = 2;

  // writes during a transfer, the last value arrives
  for (int i = 0; i < 5; i++)
    id = ahb_issue(1'b1, ADDRESS_CONTROL, {19'b0, 5'(i * 7), 7'h55, 1'b1});
  ahb_wait(id);
  control_value = {19'b0, 5'(4 * 7), 7'h00, 1'b1};
  wait_config("five writes in a row");
  expected_bias = int'($signed(5'(4 * 7)));

  // SCALE_BIAS moves the requantization
  set_traffic(90, 90, 90, 90);
  set_control(32'h0000_0201);
  segment = make_segment(random_range(0, 255), 2, 1, 2, -6, STYLE_NORMAL);
  queue_segment(segment);
  cycles(600);
  check_tokens_during_traffic("ahb");
  wait_idle();
  set_control(32'h0000_1d01);
  run_segment(segment.adapter, 2, 1, 2, -1, STYLE_NORMAL);
  wait_idle();

  // stall count holds while idle
  ahb_read(ADDRESS_STALLS, stalls);
  cycles(500);
  ahb_expect(ADDRESS_STALLS, stalls, "STALLS while idle");

  // SCALE_BIAS is taken when a segment starts, so a write during one
  // segment reaches only the next
  set_control(32'h0000_0301);
  first = make_segment(random_range(0, 255), 2, 2, 2, -5, STYLE_NORMAL);
  queue_segment(first);
  segment = make_segment(random_range(0, 255), 2, 1, 1, -5, STYLE_NORMAL);
  queue_segment(segment);
  wait_descriptor(first, 600);
  if (segment.first_request_edge >= 0)
    fail("the second segment started before the bias test could change SCALE_BIAS");
  set_control(32'h0000_1e01);
  segment.bias = expected_bias;
  segment.compute();
  wait_idle();

  // the saturation count follows the SCALE_BIAS of each segment's start,
  // and ERRORS ignores writes
  saturation_adapter();
  set_control(32'h0000_0001);
  first = saturation_segment(2, 2, 2, 8'h38, 0);
  queue_saturation(first, 20, "scale 0 before a SCALE_BIAS write");
  segment = saturation_segment(2, 1, 1, 8'h38, 0);
  queue_saturation(segment, 18, "scale 0 before its SCALE_BIAS write");
  wait_descriptor(first, 600);
  if (segment.first_request_edge >= 0)
    fail("the second segment started before the saturation test could change SCALE_BIAS");
  set_control(32'h0000_0101);
  segment.bias = expected_bias;
  segment.compute();
  if (segment.saturated != 28)
    fail($sformatf("model check scale 0, bias 1: %0d values clamped, expected 28", segment.saturated));
  wait_idle();
  check_counters("saturation count against SCALE_BIAS");
  ahb_write(ADDRESS_ERRORS, 32'hffff_ffff);
  ahb_expect(ADDRESS_ERRORS, expected_errors(), "ERRORS after a write with saturations");

  // ENABLE low holds back a new segment at its first tile request, while
  // its descriptor and activations are still taken
  set_control(32'h0000_0000);
  ready_before = base_ready_high_edges;
  requests_before = request_valid_edges;
  segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
  queue_segment(segment);
  cycles(3000);
  if (base_ready_high_edges != ready_before || request_valid_edges != requests_before || segment.done)
    fail("a segment started with ENABLE low");
  if (act_queue.size() != 0)
    fail("descriptor and activations not taken while ENABLE was low");
  set_control(32'h0000_0001);
  wait_idle();

  // ENABLE falling during a segment lets it complete and holds back the
  // next, whose first tile request would come in the last up tile
  first = make_segment(random_range(0, 255), 2, 1, 4, -4, STYLE_NORMAL);
  queue_segment(first);
  segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
  queue_segment(segment);
  wait_first_result(first, 10);
  ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
  control_value = 32'h0;
  for (int waited = 0; !first.done && waited < 8000; waited++)
    @(posedge clk);
  if (!first.done)
    fail("segment in progress did not complete after ENABLE fell");
  cycles(1500);
  if (segment.first_request_edge >= 0 || segment.first_accept_edge >= 0)
    fail("a segment started after ENABLE fell");
  set_control(32'h0000_0001);
  wait_idle();
  check_counters("ahb");

  // BUSY in mid-segment, then a drain with descriptors still queued
  set_traffic(90, 90, 90, 90);
  list.delete();
  for (int i = 0; i < 4; i++) begin
    list.push_back(make_segment(random_range(0, 255), 1 + i % 2, 1 + i % 2, 2, -4, STYLE_NORMAL));
    queue_segment(list[i]);
  end
  wait_descriptor(list[0], 300);
  ahb_read(ADDRESS_ACTIVE, data);
  if (!data[16])
    fail($sformatf("ACTIVE 0x%08x in mid-segment shows BUSY 0", data));
  drain("drain in mid-traffic");
  if (base_queue.size() == 0)
    fail("no segment was left queued by the drain");
  requests_before = request_valid_edges;
  cycles(2000);
  ahb_read(ADDRESS_ACTIVE, data);
  if (data[16] || data[0])
    fail($sformatf("ACTIVE 0x%08x after the drain, expected ENABLE 0 and BUSY 0", data));
  if (request_valid_edges != requests_before)
    fail("a tile request followed the drain before ENABLE was set again");
  set_control(32'h0000_0001);
  wait_idle();
  check_counters("after the drain");
  set_traffic(100, 100, 100, 100);
  sweep_segment_ends(12);
  check_counters("segment end sweep");

  // DR-32: ENABLE cleared while a segment's first tile request waits
  set_traffic(100, 0, 100, 100);
  segment = make_segment(random_range(0, 255), 1, 1, 1, -4, STYLE_NORMAL);
  queue_segment(segment);
  for (int waited = 0; segment.first_raise_edge < 0 && waited < 5000; waited++)
    @(posedge clk);
  if (segment.first_raise_edge < 0)
    fail("DR-32: the first tile request was never raised");
  ahb_write(ADDRESS_CONTROL, 32'h0000_0000);
  control_value = 32'h0;
  disabled = 1'b0;
  for (int read = 0; read < 8 || (!disabled && read < 40); read++) begin
    ahb_read(ADDRESS_ACTIVE, data);
    if (!data[16] || !data[31] || data[15:1] != 15'h0 || (disabled && data[0]))
      fail($sformatf("DR-32: ACTIVE 0x%08x while the first tile request waits", data));
    if (!data[0])
      disabled = 1'b1;
  end
  if (!disabled)
    fail("DR-32: ENABLE 0 never came into use");

  // DR-33: BUSY held between the snapshot and the read, at jittered hclk
  // phases, first while the request waits and then while idle
  hclk_jitter = clk_period;
  active_read_train(30, ACTIVE_VALID | ACTIVE_BUSY, "DR-33 while the request waits");
  hclk_jitter = 0.0;
  if (!wt_req_valid || segment.first_request_edge >= 0)
    fail("DR-32: the first tile request did not wait for wt_req_ready");
  set_traffic(100, 100, 100, 100);
  for (int waited = 0; !segment.done && waited < 20000; waited++)
    @(posedge clk);
  if (!segment.done)
    fail("DR-32: the segment did not complete after wt_req_ready rose");
  ahb_read(ADDRESS_ACTIVE, data);
  if (data !== ACTIVE_VALID)
    fail($sformatf("DR-32: ACTIVE 0x%08x after the segment ended, expected 0x%08x", data, ACTIVE_VALID));
  hclk_jitter = clk_period;
  active_read_train(30, ACTIVE_VALID, "DR-33 while idle");
  hclk_jitter = 0.0;
  set_control(32'h0000_0001);
  wait_idle();
  check_counters("DR-32");
  ahb_idle_select = 1'b0;
endtask
