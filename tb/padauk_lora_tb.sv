// ======================================================================
// padauk_lora_tb.sv
// Self-checking top-level testbench of padauk_lora
// ======================================================================

`timescale 1ns/1ps

module padauk_lora_tb;

`include "padauk_lora_arith.svh"

// ======================================================================
// Ports
// ======================================================================

logic         clk = 1'b0;
logic         rst_n = 1'b0;

logic         wt_tvalid = 1'b0;
wire          wt_tready;
logic [255:0] wt_tdata = '0;
logic         wt_tlast = 1'b0;
wire          wt_req_valid;
logic         wt_req_ready = 1'b0;
wire  [7:0]   wt_req_adapter;
wire  [2:0]   wt_req_tile;

logic         act_tvalid = 1'b0;
wire          act_tready;
logic [127:0] act_tdata = '0;
logic         act_tuser = 1'b0;
logic         act_tlast = 1'b0;

logic         base_valid = 1'b0;
wire          base_ready;
logic [127:0] base_data = '0;
logic [9:0]   base_column = '0;
logic [2:0]   base_token = '0;

wire          res_valid;
wire  [127:0] res_data;
wire  [9:0]   res_column;
wire  [2:0]   res_token;

logic         hclk = 1'b0;
logic         hresetn = 1'b0;
logic         ahb_hsel = 1'b0;
logic [11:0]  ahb_haddr = '0;
logic [1:0]   ahb_htrans = '0;
logic         ahb_hwrite = 1'b0;
logic [2:0]   ahb_hsize = 3'b010;
logic [2:0]   ahb_hburst = '0;
logic [3:0]   ahb_hprot = 4'b0011;
logic [31:0]  ahb_hwdata = '0;
wire          ahb_hready;
wire          ahb_hreadyout;
wire  [31:0]  ahb_hrdata;
wire          ahb_hresp;

logic         scan_en = 1'b0;
logic [11:0]  scan_in = '0;
wire  [11:0]  scan_out;

// The block is the only slave, so the bus ready follows it during its
// own data phases and is high otherwise.
logic         ahb_data_selected = 1'b0;
assign ahb_hready = ahb_data_selected ? ahb_hreadyout : 1'b1;

padauk_lora dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .wt_tvalid      (wt_tvalid),
  .wt_tready      (wt_tready),
  .wt_tdata       (wt_tdata),
  .wt_tlast       (wt_tlast),
  .wt_req_valid   (wt_req_valid),
  .wt_req_ready   (wt_req_ready),
  .wt_req_adapter (wt_req_adapter),
  .wt_req_tile    (wt_req_tile),
  .act_tvalid     (act_tvalid),
  .act_tready     (act_tready),
  .act_tdata      (act_tdata),
  .act_tuser      (act_tuser),
  .act_tlast      (act_tlast),
  .base_valid     (base_valid),
  .base_ready     (base_ready),
  .base_data      (base_data),
  .base_column    (base_column),
  .base_token     (base_token),
  .res_valid      (res_valid),
  .res_data       (res_data),
  .res_column     (res_column),
  .res_token      (res_token),
  .hclk           (hclk),
  .hresetn        (hresetn),
  .ahb_hsel       (ahb_hsel),
  .ahb_haddr      (ahb_haddr),
  .ahb_htrans     (ahb_htrans),
  .ahb_hwrite     (ahb_hwrite),
  .ahb_hsize      (ahb_hsize),
  .ahb_hburst     (ahb_hburst),
  .ahb_hprot      (ahb_hprot),
  .ahb_hwdata     (ahb_hwdata),
  .ahb_hready     (ahb_hready),
  .ahb_hreadyout  (ahb_hreadyout),
  .ahb_hrdata     (ahb_hrdata),
  .ahb_hresp      (ahb_hresp),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

// ======================================================================
// Run settings and failure reporting
// ======================================================================

localparam bit [11:0] ADDRESS_ID       = 12'h000;
localparam bit [11:0] ADDRESS_CONTROL  = 12'h004;
localparam bit [11:0] ADDRESS_STATUS   = 12'h008;
localparam bit [11:0] ADDRESS_TOKENS   = 12'h010;
localparam bit [11:0] ADDRESS_SEGMENTS = 12'h014;
localparam bit [11:0] ADDRESS_STALLS   = 12'h018;
localparam bit [11:0] ADDRESS_ERRORS   = 12'h01c;
localparam bit [11:0] ADDRESS_ACTIVE   = 12'h020;
localparam bit [31:0] ID_VALUE         = 32'h504c5241;
localparam bit [31:0] CONTROL_MASK     = 32'h00001f01;
localparam bit [31:0] ACTIVE_VALID     = 32'h80000000;
localparam bit [31:0] ACTIVE_BUSY      = 32'h00010000;
localparam bit [7:0]  REVISION_VALUE   = 8'h01;

string    test_name = "workload";
int       seed = 1;
int       columns = 4;
int       latency = 13;
real      clk_period = 0.8333;
real      hclk_period = 2.5;
longint   watchdog_cycles = 250000;
int       control_value = 1;

int       error_count = 0;
bit       failing = 1'b0;
longint   edge_count = 0;
longint   hclk_count = 0;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 8)
    $display("BENCH FAIL %s [%0s, clk edge %0d, %0.1f ns]", message, test_name, edge_count, $realtime);
  failing = 1'b1;
endfunction

function automatic void note(input string message);
  $display("[%0s %0d] %s", test_name, edge_count, message);
endfunction

initial begin
  wait (failing);
  repeat (200)
    @(posedge clk);
  $display("BENCH FAIL %0d errors in test %0s, first listed above", error_count, test_name);
  $finish;
end

initial begin
  wait (edge_count >= watchdog_cycles);
  $display("BENCH FAIL watchdog after %0d clk cycles in test %0s", edge_count, test_name);
  $finish;
end

// ======================================================================
// Random helpers and weight generator
// ======================================================================

// Functions that touch no module state carry a pragma that keeps the
// simulator from copying their bodies into every caller, which would make
// the build many times slower.

function automatic int random_range(input int low, input int high);
  /* verilator no_inline_task */
  return low + int'($urandom % (high - low + 1));
endfunction

function automatic bit chance(input int percent);
  /* verilator no_inline_task */
  return int'($urandom % 100) < percent;
endfunction

function automatic bit [31:0] mix32(input bit [31:0] value);
  /* verilator no_inline_task */
  value = value ^ (value >> 16);
  value = value * 32'h85ebca6b;
  value = value ^ (value >> 13);
  value = value * 32'hc2b2ae35;
  value = value ^ (value >> 16);
  return value;
endfunction

localparam int STYLE_NORMAL  = 0;
localparam int STYLE_WIDE    = 1;
localparam int STYLE_NAN     = 2;
localparam int STYLE_SMALL   = 3;
localparam int STYLE_ZERO    = 4;
localparam int STYLE_CRAFTED = 5;
localparam int STYLE_NAN_RANK = 6;   // normal weights, one NaN in row (adapter % 16) of A
localparam int STYLE_NAN_UP   = 7;   // normal weights, one NaN in each of the first 256 rows of B

function automatic bit [7:0] style_byte(input int style, input bit [7:0] bits);
  /* verilator no_inline_task */
  case (style)
    STYLE_NORMAL: begin
      if (bits[6:3] == 0)
        return 8'h00;
      return {bits[7], 4'(3 + int'(bits[6:3]) % 7), bits[2:0]};
    end
    STYLE_SMALL:
      return {bits[7], 2'b00, bits[4:0]};
    STYLE_ZERO:
      return 8'h00;
    default:
      return (bits[6:0] == 7'h7f) ? {bits[7], 7'h7e} : bits;
  endcase
endfunction

function automatic bit [127:0] random_vector(input int style);
  /* verilator no_inline_task */
  bit [127:0] vector;
  for (int i = 0; i < 16; i++)
    vector[8*i +: 8] = style_byte(style, 8'($urandom));
  if (style == STYLE_NAN && ($urandom % 256) == 0)
    vector[8*($urandom % 16) +: 8] = ($urandom % 2) ? 8'hff : 8'h7f;
  return vector;
endfunction

function automatic int crafted_down_key(input int adapter, input int row, input int column);
  /* verilator no_inline_task */
  return adapter * 65536 + row * 256 + column / 16;
endfunction

function automatic int crafted_up_key(input int adapter, input int row);
  /* verilator no_inline_task */
  return adapter * 4096 + row;
endfunction

// Weights come from a hash of the seed, the adapter and the position, so
// that no adapter is ever stored. Crafted adapters read tables instead.
class Weights;
  static bit [31:0]  seed;
  static int         style[256];
  static bit [127:0] down[int];
  static bit [127:0] up[int];

  // Sixteen weights of one row of A (down) or B (up), from `column` on
  static function bit [127:0] vector(input int adapter, input bit is_up, input int row, input int column);
    bit [127:0] data;
    bit [31:0] key;
    bit [31:0] hash;

    if (style[adapter] == STYLE_CRAFTED) begin
      if (is_up)
        return up.exists(crafted_up_key(adapter, row)) ? up[crafted_up_key(adapter, row)] : '0;
      return down.exists(crafted_down_key(adapter, row, column)) ? down[crafted_down_key(adapter, row, column)] : '0;
    end

    key = {adapter[7:0], is_up, row[11:0], 11'(column / 16)};
    for (int w = 0; w < 4; w++) begin
      hash = mix32(seed ^ mix32(key + 32'h9e3779b9 * w));
      for (int b = 0; b < 4; b++)
        data[32*w + 8*b +: 8] = style_byte((style[adapter] == STYLE_NAN_RANK || style[adapter] == STYLE_NAN_UP)
                                           ? STYLE_NORMAL : style[adapter], hash[8*b +: 8]);
    end
    // Rank r of a NaN-rank adapter gets one NaN weight, so that element r
    // alone of the intermediate vector is NaN. Output 4m+j of a NaN-up
    // adapter gets one at element (m + 5j) mod 16, so that every column
    // meets a NaN weight in every element position.
    if (style[adapter] == STYLE_NAN_RANK && !is_up && row == adapter % 16 && column / 16 == (3 * row + 1) % 64)
      data[8*((5 * row + 3) % 16) +: 8] = {1'(row), 7'h7f};
    if (style[adapter] == STYLE_NAN_UP && is_up && row < 256)
      data[8*((row / 4 + 5 * (row % 4)) % 16) +: 8] = {1'(row / 4), 7'h7f};
    if (style[adapter] == STYLE_NAN) begin
      hash = mix32(seed ^ mix32(key ^ 32'h5bd1e995));
      if (hash[8:0] == 0)
        data[8*hash[15:12] +: 8] = {hash[20], 7'h7f};
    end
    return data;
  endfunction

  // Beat of a weight tile laid out as the interface specifies
  static function bit [255:0] tile_beat(input int adapter, input bit [2:0] tile, input int beat);
    bit [255:0] data;
    int word;
    int lane;

    word = beat / 2;
    for (int half = 0; half < 2; half++) begin
      lane = 2 * (beat % 2) + half;
      if (!tile[2])
        data[128*half +: 128] = vector(adapter, 1'b0, 4 * lane + word % 4, 1024 * int'(tile[1:0]) + 16 * (word / 4));
      else
        data[128*half +: 128] = vector(adapter, 1'b1, 4 * (256 * int'(tile[1:0]) + word) + lane, 0);
    end
    return data;
  endfunction
endclass

function automatic bit [31:0] random_base_value();
  /* verilator no_inline_task */
  if ($urandom % 64 == 0)
    return {1'($urandom), 31'b0};
  return {1'($urandom), 8'(random_range(118, 136)), 23'($urandom)};
endfunction

// ======================================================================
// Segments and the block's transaction model
// ======================================================================

class Segment;
  int         id;
  int         adapter;
  int         tokens;
  int         slices;
  int         tiles;
  int         scale;
  int         bias;
  bit [127:0] descriptor;
  bit [127:0] activation[];
  bit [31:0]  hidden[8][16];
  bit [127:0] intermediate[8];
  int         saturated;
  bit [1:0]   framing[int];
  bit [127:0] base_override[int];
  int         tag_error_percent;
  int         hold_beat;
  bit         hold_released;
  bit         hold_last_base;
  bit         last_base_released;
  longint     last_act_edge;
  longint     descriptor_edge;
  longint     first_raise_edge;
  longint     first_request_edge;
  longint     first_accept_edge;
  longint     last_accept_edge;
  longint     last_result_edge;
  bit         done;

  function new();
    descriptor_edge = -1;
    first_raise_edge = -1;
    first_request_edge = -1;
    first_accept_edge = -1;
    last_accept_edge = -1;
    last_result_edge = -1;
    done = 1'b0;
    tag_error_percent = 0;
    hold_beat = -1;
    hold_released = 1'b0;
    hold_last_base = 1'b0;
    last_base_released = 1'b0;
    last_act_edge = -1;
  endfunction

  // Down projection and requantization of every token
  function void compute();
    bit [31:0] sum[8];
    bit [127:0] weights;

    saturated = 0;
    for (int r = 0; r < 16; r++) begin
      for (int t = 0; t < tokens; t++)
        sum[t] = 32'h0;
      for (int k = 0; k < 64 * slices; k++) begin
        weights = Weights::vector(adapter, 1'b0, r, 16 * k);
        for (int t = 0; t < tokens; t++)
          sum[t] = fp32_add(sum[t], chunk_sum(weights, activation[t * 256 + k]));
      end
      for (int t = 0; t < tokens; t++) begin
        hidden[t][r] = sum[t];
        intermediate[t][8*r +: 8] = requantize(sum[t], scale + bias);
        saturated += int'(requantize_saturates(sum[t], scale + bias));
      end
    end
  endfunction

  // Result beat of token t for output group `group`, and its chunk sums
  function bit [127:0] result(input int token, input int group, input bit [127:0] base,
                              output bit [127:0] chunk);
    bit [127:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      chunk[32*lane +: 32] = chunk_sum(Weights::vector(adapter, 1'b1, 4 * group + lane, 0), intermediate[token]);
      data[32*lane +: 32] = fp32_add(base[32*lane +: 32], chunk[32*lane +: 32]);
    end
    return data;
  endfunction
endclass

Segment segments[$];
int     expected_bias = 0;

function automatic Segment make_segment(input int adapter, input int tokens, input int slices,
                                        input int tiles, input int scale, input int style);
  Segment segment;
  segment = new();
  segment.id = segments.size();
  segment.adapter = adapter;
  segment.tokens = tokens;
  segment.slices = slices;
  segment.tiles = tiles;
  segment.scale = scale;
  segment.activation = new[tokens * 256];
  for (int t = 0; t < tokens; t++)
    for (int k = 0; k < 64 * slices; k++)
      segment.activation[t * 256 + k] = random_vector(style);
  segments.push_back(segment);
  return segment;
endfunction

function automatic bit [127:0] make_descriptor(input Segment segment);
  /* verilator no_inline_task */
  bit [127:0] descriptor;
  descriptor = {$urandom, $urandom, $urandom, $urandom};
  descriptor[7:0] = 8'(segment.adapter);
  descriptor[10:8] = 3'(segment.tokens - 1);
  descriptor[12:11] = 2'(segment.slices - 1);
  descriptor[14:13] = 2'(segment.tiles - 1);
  descriptor[21:16] = 6'(segment.scale);
  return descriptor;
endfunction

// ----------------------------------------------------------------------
// Stimulus queues and expectations
// ----------------------------------------------------------------------

typedef struct {
  int        adapter;
  bit [2:0]  tile;
  int        segment;
} request_t;

typedef struct {
  longint     accept_edge;
  bit [127:0] data;
  bit [127:0] base;
  bit [127:0] chunk;
  bit [9:0]   column;
  bit [2:0]   token;
  int         segment;
  int         pass;
  bit         last;
} result_t;

Segment   act_queue[$];
Segment   base_queue[$];
request_t expected_requests[$];
result_t  result_fifo[$];

int       tokens_done = 0;
int       segments_done = 0;
int       act_errors = 0;
int       weight_errors = 0;
int       tag_errors = 0;
int       requant_saturated = 0;
longint   last_completion_edge = -1000;
int       last_completion_tokens = 0;

function automatic void queue_segment(input Segment segment);
  segment.bias = expected_bias;
  segment.descriptor = make_descriptor(segment);
  segment.compute();
  act_queue.push_back(segment);
  base_queue.push_back(segment);
  for (int s = 0; s < segment.slices; s++)
    expected_requests.push_back('{segment.adapter, 3'(s), segment.id});
  for (int u = 0; u < segment.tiles; u++)
    expected_requests.push_back('{segment.adapter, 3'(4 + u), segment.id});
endfunction

// The block counts a saturated value when it requantizes it, and the bench
// when its segment completes, so a check made while a segment is still in
// progress passes that segment's count as pending.
function automatic bit [31:0] expected_errors(input int pending_saturated = 0);
  int saturated;
  saturated = requant_saturated + pending_saturated;
  return {8'(saturated > 255 ? 255 : saturated), 8'(tag_errors > 255 ? 255 : tag_errors),
          8'(weight_errors > 255 ? 255 : weight_errors), 8'(act_errors > 255 ? 255 : act_errors)};
endfunction

// ======================================================================
// Compute-domain sources, engine and checkers
// ======================================================================

int       wt_valid_percent = 100;
int       wt_req_ready_percent = 100;
int       wt_framing_percent = 0;
int       act_valid_percent = 100;
int       base_valid_percent = 100;
bit       base_in_order = 1'b0;

int       reset_low_edges = 0;
int       release_edges = 1000;

typedef struct {
  int        adapter;
  bit [2:0]  tile;
  int        early_beat;
  bit        drop_last;
  bit        every_beat;
} tile_job_t;

tile_job_t tile_jobs[$];
int        tile_beat_index = 0;
bit        request_waiting = 1'b0;
bit [10:0] request_fields = '0;
int        force_weight_fault = 0;
bit        hold_up_tiles = 1'b0;

int        act_beat = 0;

int        base_pass = 0;
int        base_count = 0;
bit [7:0]  base_order[256];
bit        base_ready_previous = 1'b0;
longint    pass_end_edge = -10;
longint    base_ready_high_edges = 0;
longint    request_valid_edges = 0;
longint    back_to_back_accepts = 0;
longint    last_base_accept_edge = -10;

// Segments whose first tile request has been raised and whose last
// result beat has not yet left, and the clk edges spent in the columns
Segment    open_segments[$];
longint    column_cycles = 0;
longint    word_cycles = 0;

int        latency_min = 1 << 30;
int        latency_max = 0;
longint    results_checked = 0;
int        result_mismatches = 0;

function automatic void shuffle_order();
  for (int i = 0; i < 256; i++)
    base_order[i] = 8'(i);
  if (base_in_order)
    return;
  for (int i = 255; i > 0; i--) begin
    int j;
    bit [7:0] swap;
    j = random_range(0, i);
    swap = base_order[i];
    base_order[i] = base_order[j];
    base_order[j] = swap;
  end
endfunction

function automatic void sources_reset();
  act_queue.delete();
  base_queue.delete();
  expected_requests.delete();
  result_fifo.delete();
  tile_jobs.delete();
  tile_beat_index = 0;
  request_waiting = 1'b0;
  act_beat = 0;
  base_pass = 0;
  base_count = 0;
  shuffle_order();
  tokens_done = 0;
  segments_done = 0;
  act_errors = 0;
  weight_errors = 0;
  tag_errors = 0;
  requant_saturated = 0;
  open_segments.delete();
  column_cycles = 0;
  word_cycles = 0;
  foreach (segments[i])
    segments[i].done = 1'b1;
endfunction

// ----------------------------------------------------------------------
// Reset behaviour of the compute outputs
// ----------------------------------------------------------------------

function automatic void check_reset_outputs();
  bit in_window;
  in_window = (reset_low_edges >= 4) || (rst_n && release_edges <= 3);
  if (!in_window)
    return;
  if (wt_tready !== 1'b0 || wt_req_valid !== 1'b0 || act_tready !== 1'b0 ||
      base_ready !== 1'b0 || res_valid !== 1'b0)
    fail($sformatf("valid or ready output not 0 in compute reset: wt_tready %b wt_req_valid %b act_tready %b base_ready %b res_valid %b",
                   wt_tready, wt_req_valid, act_tready, base_ready, res_valid));
endfunction

// The result register is reset, and the clock gates are open in reset so
// that the reset reaches it. It therefore reads zero from the reset until
// the first pass after it reaches the adders, which cannot be before a
// whole tile has arrived.
// With two columns lanes 0 and 2 come from registers that hold the first
// lane of each column, which have no reset, so only lanes 1 and 3 count.
bit res_quiet = 1'b0;

function automatic void check_quiet_results();
  if (res_quiet && (reset_low_edges >= 4 || rst_n)) begin
    for (int lane = 0; lane < 4; lane++)
      if ((columns == 4 || lane % 2 == 1) && res_data[32*lane +: 32] !== 32'h0)
        fail($sformatf("res_data lane %0d is 0x%08x after a compute reset, before any pass reached the adders",
                       lane, res_data[32*lane +: 32]));
  end
  if (reset_low_edges >= 3)
    res_quiet = 1'b1;
endfunction

// ----------------------------------------------------------------------
// Weight stream source
// ----------------------------------------------------------------------

function automatic bit tile_last_bit(input tile_job_t job, input int beat);
  /* verilator no_inline_task */
  if (job.every_beat)
    return 1'b1;
  if (beat == job.early_beat)
    return 1'b1;
  if (beat == 511)
    return !job.drop_last;
  return 1'b0;
endfunction

function automatic void weight_source();
  if ($isunknown(wt_req_valid) || $isunknown(wt_tready))
    fail("wt_req_valid or wt_tready unknown");

  // The block receives only tiles that it has requested, so
  // wt_tready rises only while a requested tile is still to be received.
  if (wt_tready && tile_jobs.size() == 0)
    fail("wt_tready high with no requested tile left to receive");

  // weight beats
  if (wt_tvalid && wt_tready) begin
    if (wt_tlast != (tile_beat_index == 511))
      weight_errors++;
    tile_beat_index++;
    if (tile_beat_index == 512) begin
      tile_jobs.pop_front();
      tile_beat_index = 0;
      res_quiet = 1'b0;
    end
  end

  // tile requests
  if (wt_req_valid)
    request_valid_edges++;
  if (wt_req_valid && !request_waiting && expected_requests.size() > 0) begin
    Segment segment;
    segment = segments[expected_requests[0].segment];
    if (segment.first_raise_edge < 0) begin
      segment.first_raise_edge = edge_count;
      open_segments.push_back(segment);
    end
  end
  if (request_waiting && (!wt_req_valid || {wt_req_adapter, wt_req_tile} != request_fields))
    fail("wt_req_valid fell or its fields changed before wt_req_ready");
  if (wt_req_valid && wt_req_ready) begin
    tile_job_t job;
    if (expected_requests.size() == 0) begin
      fail($sformatf("tile request adapter %0d tile %0d with no segment needing it",
                     wt_req_adapter, wt_req_tile));
    end else begin
      if (wt_req_adapter != 8'(expected_requests[0].adapter) || wt_req_tile != expected_requests[0].tile)
        fail($sformatf("tile request adapter %0d tile %0d, expected adapter %0d tile %0d",
                       wt_req_adapter, wt_req_tile, expected_requests[0].adapter, expected_requests[0].tile));
      if (segments[expected_requests[0].segment].first_request_edge < 0)
        segments[expected_requests[0].segment].first_request_edge = edge_count;
      void'(expected_requests.pop_front());
    end
    job.adapter = wt_req_adapter;
    job.tile = wt_req_tile;
    job.early_beat = -1;
    job.drop_last = 1'b0;
    job.every_beat = 1'b0;
    if (force_weight_fault == 3) begin
      job.every_beat = 1'b1;
      force_weight_fault = 0;
    end else if (force_weight_fault != 0 || chance(wt_framing_percent)) begin
      case (force_weight_fault != 0 ? force_weight_fault : random_range(1, 2))
        1: job.early_beat = random_range(0, 510);
        default: job.drop_last = 1'b1;
      endcase
      force_weight_fault = 0;
    end
    tile_jobs.push_back(job);
    if (tile_jobs.size() > 2)
      fail("a second tile request was taken ahead of the tile being received");
  end
  request_waiting = wt_req_valid && !wt_req_ready;
  request_fields = {wt_req_adapter, wt_req_tile};
  wt_req_ready <= chance(wt_req_ready_percent);

  if (!(wt_tvalid && !wt_tready)) begin
    if (tile_jobs.size() > 0 && !(hold_up_tiles && tile_jobs[0].tile[2]) && chance(wt_valid_percent)) begin
      wt_tvalid <= 1'b1;
      wt_tdata <= Weights::tile_beat(tile_jobs[0].adapter, tile_jobs[0].tile, tile_beat_index);
      wt_tlast <= tile_last_bit(tile_jobs[0], tile_beat_index);
    end else begin
      wt_tvalid <= 1'b0;
      wt_tdata <= {8{$urandom}};
      wt_tlast <= 1'($urandom);
    end
  end
endfunction

// ----------------------------------------------------------------------
// Activation stream source
// ----------------------------------------------------------------------

function automatic bit [1:0] act_flags(input Segment segment, input int beat);
  /* verilator no_inline_task */
  if (segment.framing.exists(beat))
    return segment.framing[beat];
  return {beat == 0, beat == segment.tokens * segment.slices * 64};
endfunction

function automatic bit [127:0] act_beat_data(input Segment segment, input int beat);
  /* verilator no_inline_task */
  int index;
  int slice;
  int token;
  if (beat == 0)
    return segment.descriptor;
  index = beat - 1;
  slice = index / (segment.tokens * 64);
  token = (index / 64) % segment.tokens;
  return segment.activation[token * 256 + slice * 64 + index % 64];
endfunction

function automatic void activation_source();
  if ($isunknown(act_tready))
    fail("act_tready unknown");

  if (act_tvalid && act_tready) begin
    Segment segment;
    segment = act_queue[0];
    if ({act_tuser, act_tlast} != {act_beat == 0, act_beat == segment.tokens * segment.slices * 64})
      act_errors++;
    if (act_beat == 0)
      segment.descriptor_edge = edge_count;
    if (act_beat == segment.tokens * segment.slices * 64)
      segment.last_act_edge = edge_count;
    act_beat++;
    if (act_beat > segment.tokens * segment.slices * 64) begin
      void'(act_queue.pop_front());
      act_beat = 0;
    end
  end

  if (!(act_tvalid && !act_tready)) begin
    if (act_queue.size() > 0 && !(act_queue[0].hold_beat == act_beat && !act_queue[0].hold_released) &&
        chance(act_valid_percent)) begin
      bit [1:0] flags;
      flags = act_flags(act_queue[0], act_beat);
      act_tvalid <= 1'b1;
      act_tdata <= act_beat_data(act_queue[0], act_beat);
      act_tuser <= flags[1];
      act_tlast <= flags[0];
    end else begin
      act_tvalid <= 1'b0;
      act_tdata <= {4{$urandom}};
      act_tuser <= 1'($urandom);
      act_tlast <= 1'($urandom);
    end
  end
endfunction

// ----------------------------------------------------------------------
// Base output engine
// ----------------------------------------------------------------------

function automatic bit last_base_held();
  Segment segment;
  if (base_queue.size() == 0)
    return 1'b0;
  segment = base_queue[0];
  return segment.hold_last_base && !segment.last_base_released &&
         base_pass == segment.tokens * segment.tiles - 1 && base_count == 255;
endfunction

function automatic void base_engine();
  if ($isunknown(base_ready))
    fail("base_ready unknown");
  if (base_ready)
    base_ready_high_edges++;
  if (columns == 2 && base_ready && base_ready_previous)
    fail("base_ready high on two cycles running with two columns");
  if (edge_count == pass_end_edge + 1 && base_ready)
    fail("base_ready still high after the 256th beat of a pass");
  base_ready_previous = base_ready;

  if (base_valid && base_ready) begin
    Segment segment;
    result_t entry;
    int tile;
    int token;
    int group;

    segment = base_queue[0];
    tile = base_pass / segment.tokens;
    token = base_pass % segment.tokens;
    if (base_column[9:8] != 2'(tile) || base_token != 3'(token))
      tag_errors++;
    group = 256 * tile + int'(base_column[7:0]);
    entry.data = segment.result(token, group, base_data, entry.chunk);
    entry.accept_edge = edge_count;
    entry.base = base_data;
    entry.column = base_column;
    entry.token = base_token;
    entry.segment = segment.id;
    entry.pass = base_pass;
    entry.last = (base_pass == segment.tokens * segment.tiles - 1) && (base_count == 255);
    result_fifo.push_back(entry);
    if (last_base_accept_edge == edge_count - 1)
      back_to_back_accepts++;
    last_base_accept_edge = edge_count;
    if (segment.first_accept_edge < 0)
      segment.first_accept_edge = edge_count;
    segment.last_accept_edge = edge_count;

    base_count++;
    if (base_count == 256) begin
      base_count = 0;
      base_pass++;
      pass_end_edge = edge_count;
      shuffle_order();
      if (base_pass == segment.tokens * segment.tiles) begin
        void'(base_queue.pop_front());
        base_pass = 0;
      end
    end
  end

  if (!(base_valid && !base_ready)) begin
    if (base_queue.size() > 0 && !last_base_held() && chance(base_valid_percent)) begin
      Segment segment;
      int tile;
      int token;
      bit [9:0] column;
      bit [2:0] tag_token;
      bit [127:0] data;

      segment = base_queue[0];
      tile = base_pass / segment.tokens;
      token = base_pass % segment.tokens;
      column = {2'(tile), base_order[base_count]};
      tag_token = 3'(token);
      if (chance(segment.tag_error_percent)) begin
        if ($urandom % 2)
          column[9:8] = column[9:8] + 2'(random_range(1, 3));
        else
          tag_token = tag_token + 3'(random_range(1, 7));
      end
      if (segment.base_override.exists(token * 1024 + int'(column)))
        data = segment.base_override[token * 1024 + int'(column)];
      else
        for (int lane = 0; lane < 4; lane++)
          data[32*lane +: 32] = random_base_value();
      base_valid <= 1'b1;
      base_data <= data;
      base_column <= column;
      base_token <= tag_token;
    end else begin
      base_valid <= 1'b0;
      base_data <= {4{$urandom}};
      base_column <= 10'($urandom);
      base_token <= 3'($urandom);
    end
  end
endfunction

// ----------------------------------------------------------------------
// Result checker
// ----------------------------------------------------------------------

function automatic void segment_complete(input int id);
  Segment segment;
  segment = segments[id];
  segment.done = 1'b1;
  segment.last_result_edge = edge_count;
  foreach (open_segments[i])
    if (open_segments[i].id == id) begin
      open_segments.delete(i);
      break;
    end
  word_cycles += (segment.slices + segment.tiles) * segment.tokens * 256 * 4 / columns;
  tokens_done += segment.tokens;
  segments_done++;
  requant_saturated += segment.saturated;
  last_completion_edge = edge_count;
  last_completion_tokens = segment.tokens;
endfunction

function automatic void result_checker();
  if ($isunknown(res_valid)) begin
    fail("res_valid unknown");
    return;
  end

  if (res_valid) begin
    if (result_fifo.size() == 0) begin
      fail($sformatf("result beat column 0x%03x token %0d with no base beat outstanding", res_column, res_token));
    end else begin
      result_t entry;
      int measured;
      entry = result_fifo.pop_front();
      measured = int'(edge_count - entry.accept_edge);
      results_checked++;
      if (measured < latency_min)
        latency_min = measured;
      if (measured > latency_max)
        latency_max = measured;
      if (measured != latency)
        fail($sformatf("result latency %0d cycles, expected %0d", measured, latency));
      if (res_column != entry.column || res_token != entry.token)
        fail($sformatf("result tag column 0x%03x token %0d, expected column 0x%03x token %0d",
                       res_column, res_token, entry.column, entry.token));
      for (int lane = 0; lane < 4; lane++) begin
        if (res_data[32*lane +: 32] !== entry.data[32*lane +: 32]) begin
          Segment segment;
          segment = segments[entry.segment];
          result_mismatches++;
          fail($sformatf("result segment %0d (adapter %0d T%0d S%0d U%0d scale %0d bias %0d) pass %0d column 0x%03x token %0d lane %0d: got %08x expected %08x (base %08x + chunk %08x)",
                         segment.id, segment.adapter, segment.tokens, segment.slices, segment.tiles,
                         segment.scale, segment.bias, entry.pass, entry.column, entry.token, lane,
                         res_data[32*lane +: 32], entry.data[32*lane +: 32],
                         entry.base[32*lane +: 32], entry.chunk[32*lane +: 32]));
        end
      end
      if (entry.last)
        segment_complete(entry.segment);
    end
  end

  if (result_fifo.size() > 0 && edge_count - result_fifo[0].accept_edge > latency) begin
    fail($sformatf("no result %0d cycles after base beat column 0x%03x token %0d",
                   latency, result_fifo[0].column, result_fifo[0].token));
    void'(result_fifo.pop_front());
  end
endfunction

// ----------------------------------------------------------------------
// Segment occupancy
// ----------------------------------------------------------------------

// BUSY and STALLS follow the ports edge by edge. The history keeps, for
// each recent clk edge, whether a segment was open and whether a compute
// reset left the compute domain's state unknown at that edge.
localparam int HISTORY = 1024;

bit busy_history[HISTORY];
bit unsure_history[HISTORY];

function automatic void track_occupancy();
  bit completed;
  bit in_columns;
  completed = (last_completion_edge == edge_count);

  // A segment enters the columns on the second edge after its first tile
  // request is accepted. One that waits behind the segment before it is
  // covered by that segment's own time in the columns.
  in_columns = completed;
  foreach (open_segments[i])
    if (open_segments[i].first_request_edge >= 0 && edge_count >= open_segments[i].first_request_edge + 2)
      in_columns = 1'b1;
  if (in_columns)
    column_cycles++;
  busy_history[edge_count % HISTORY] = completed || open_segments.size() > 0;
  unsure_history[edge_count % HISTORY] = !rst_n || release_edges <= 2;
endfunction

function automatic longint expected_stalls();
  return column_cycles - word_cycles;
endfunction

// ----------------------------------------------------------------------
// Compute clock edge
// ----------------------------------------------------------------------

always @(posedge clk) begin
  edge_count++;
  if (!rst_n) begin
    reset_low_edges++;
    release_edges = 0;
  end else begin
    reset_low_edges = 0;
    release_edges++;
  end
  check_reset_outputs();
  check_quiet_results();

  if (!rst_n) begin
    if (reset_low_edges == 1)
      sources_reset();
    wt_tvalid <= 1'b0;
    wt_req_ready <= 1'b0;
    act_tvalid <= 1'b0;
    base_valid <= 1'b0;
  end else begin
    result_checker();
    weight_source();
    activation_source();
    base_engine();
  end
  track_occupancy();
end

// ======================================================================
// AHB-Lite master
// ======================================================================

typedef struct {
  int        id;
  bit        write;
  bit        select;
  bit [1:0]  trans;
  bit [11:0] address;
  bit [31:0] wdata;
} ahb_op_t;

ahb_op_t    ahb_ops[$];
bit [31:0]  ahb_read_data[int];
int         ahb_waits[int];
bit         ahb_complete[int];
bit         ahb_abandoned[int];
longint     ahb_address_edge[int];
longint     ahb_complete_edge[int];
int         ahb_next_id = 0;
int         ahb_waits_max = 0;
bit         ahb_address_active = 1'b0;
ahb_op_t    ahb_address_op;
bit         ahb_data_active = 1'b0;
ahb_op_t    ahb_data_op;
int         ahb_data_waits = 0;
int         ahb_stall_cycles = 0;
bit         fabric_release_request = 1'b0;
bit         ahb_idle_select = 1'b0;

function automatic void ahb_present_next();
  if (ahb_ops.size() > 0) begin
    ahb_address_op = ahb_ops.pop_front();
    ahb_address_active = 1'b1;
    ahb_hsel <= ahb_address_op.select;
    ahb_htrans <= ahb_address_op.trans;
    ahb_haddr <= ahb_address_op.address;
    ahb_hwrite <= ahb_address_op.write;
  end else begin
    ahb_address_active = 1'b0;
    ahb_hsel <= ahb_idle_select && chance(50);
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
  end
  ahb_hsize <= 3'($urandom);
  ahb_hburst <= 3'($urandom);
  ahb_hprot <= 4'($urandom);
endfunction

function automatic void ahb_drop(inout ahb_op_t op);
  ahb_complete[op.id] = 1'b1;
  ahb_abandoned[op.id] = 1'b1;
  ahb_read_data[op.id] = 32'h0;
  ahb_waits[op.id] = 0;
endfunction

always @(posedge hclk) begin
  hclk_count++;
  if (!hresetn) begin
    if (ahb_data_active)
      ahb_drop(ahb_data_op);
    if (ahb_address_active)
      ahb_drop(ahb_address_op);
    ahb_data_active = 1'b0;
    ahb_address_active = 1'b0;
    ahb_data_selected <= 1'b0;
    if (fabric_release_request) begin
      fabric_release_request = 1'b0;
      hresetn <= 1'b1;
      ahb_present_next();
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end else begin
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp not OKAY");
    if ($isunknown(ahb_hready))
      fail("ahb_hreadyout unknown");
    if (ahb_hready) begin
      if (ahb_data_active) begin
        ahb_complete[ahb_data_op.id] = 1'b1;
        ahb_complete_edge[ahb_data_op.id] = edge_count;
        ahb_abandoned[ahb_data_op.id] = 1'b0;
        ahb_waits[ahb_data_op.id] = ahb_data_waits;
        ahb_read_data[ahb_data_op.id] = ahb_data_op.select ? ahb_hrdata : 32'h0;
        if (!ahb_data_op.write && ahb_data_op.select && $isunknown(ahb_hrdata))
          fail("ahb_hrdata unknown at the end of a read");
      end
      ahb_stall_cycles = 0;
      ahb_data_waits = 0;
      if (ahb_address_active) begin
        ahb_data_op = ahb_address_op;
        ahb_data_active = 1'b1;
        ahb_address_edge[ahb_address_op.id] = edge_count;
        ahb_hwdata <= ahb_address_op.write ? ahb_address_op.wdata : $urandom;
        ahb_data_selected <= ahb_address_op.select;
      end else begin
        ahb_data_active = 1'b0;
        ahb_hwdata <= $urandom;
        ahb_data_selected <= ahb_hsel;
      end
      ahb_present_next();
    end else begin
      ahb_data_waits++;
      ahb_stall_cycles++;
      if (ahb_stall_cycles == 64)
        fail("ahb_hreadyout low for 64 hclk cycles");
    end
  end
end

function automatic int ahb_issue(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                 input bit select = 1'b1, input bit [1:0] trans = 2'b10);
  ahb_op_t op;
  op.id = ahb_next_id++;
  op.write = write;
  op.select = select;
  op.trans = trans;
  op.address = address;
  op.wdata = wdata;
  ahb_ops.push_back(op);
  return op.id;
endfunction

task automatic ahb_wait(input int id);
  int limit;
  limit = 0;
  while (!ahb_complete.exists(id)) begin
    @(posedge hclk);
    limit++;
    if (limit > 2000) begin
      fail($sformatf("AHB-Lite transfer %0d never completed", id));
      return;
    end
  end
endtask

function automatic bit snapshot_address(input bit [11:0] address);
  /* verilator no_inline_task */
  return address[11:2] >= 10'h004 && address[11:2] <= 10'h008;
endfunction

// ----------------------------------------------------------------------
// STATUS and BUSY judges
// ----------------------------------------------------------------------

function automatic void check_status_fields(input bit [31:0] data);
  if (data[31:16] != 16'h0 || data[15:8] != REVISION_VALUE || data[7:2] != 6'h0)
    fail($sformatf("STATUS read 0x%08x, expected REVISION 0x%02x and zeros outside [15:8] and [1:0]",
                   data, REVISION_VALUE));
endfunction

// The snapshot of a read is taken at some clk edge after the address
// phase and before the read completes. BUSY is judged only where every
// edge of that window agrees.
localparam int WINDOW_IDLE  = 0;
localparam int WINDOW_BUSY  = 1;
localparam int WINDOW_MIXED = 2;
localparam int WINDOW_RESET = 3;

int busy_windows[4] = '{default: 0};

function automatic int busy_window(input longint first, input longint last);
  bit seen_busy;
  bit seen_idle;
  seen_busy = 1'b0;
  seen_idle = 1'b0;
  if (first < 0 || last - first >= HISTORY)
    return WINDOW_RESET;
  for (longint position = first; position <= last; position++) begin
    if (unsure_history[position % HISTORY])
      return WINDOW_RESET;
    if (busy_history[position % HISTORY])
      seen_busy = 1'b1;
    else
      seen_idle = 1'b1;
  end
  if (seen_busy && seen_idle)
    return WINDOW_MIXED;
  return seen_busy ? WINDOW_BUSY : WINDOW_IDLE;
endfunction

function automatic void check_busy(input int id, input bit [31:0] data);
  int window;
  window = busy_window(ahb_address_edge[id], ahb_complete_edge[id]);
  busy_windows[window]++;
  if (window == WINDOW_BUSY && !data[16])
    fail($sformatf("ACTIVE 0x%08x shows BUSY 0, while a segment was open from clk edge %0d to %0d",
                   data, ahb_address_edge[id], ahb_complete_edge[id]));
  if (window == WINDOW_IDLE && data[16])
    fail($sformatf("ACTIVE 0x%08x shows BUSY 1, while no segment was open from clk edge %0d to %0d",
                   data, ahb_address_edge[id], ahb_complete_edge[id]));
endfunction

task automatic ahb_write_now(input bit [11:0] address, input bit [31:0] data);
  int id;
  id = ahb_issue(1'b1, address, data);
  ahb_wait(id);
  if (ahb_complete.exists(id) && ahb_waits[id] != 0)
    fail($sformatf("write of 0x%03x took %0d wait states", address, ahb_waits[id]));
endtask

// Plain reads complete with no wait state and snapshot reads with one or
// more, unless the fabric side sees the compute domain in reset.
task automatic ahb_read_now(input bit [11:0] address, output bit [31:0] data, input bit compute_in_reset);
  int id;
  id = ahb_issue(1'b0, address, 32'h0);
  ahb_wait(id);
  data = ahb_read_data.exists(id) ? ahb_read_data[id] : 32'hx;
  if (!ahb_complete.exists(id) || ahb_abandoned[id])
    return;
  if (address[11:2] == ADDRESS_STATUS[11:2])
    check_status_fields(data);
  if (address[11:2] == ADDRESS_ACTIVE[11:2] && !compute_in_reset)
    check_busy(id, data);
  if (!snapshot_address(address) || compute_in_reset) begin
    if (ahb_waits[id] != 0)
      fail($sformatf("read of 0x%03x took %0d wait states, expected none", address, ahb_waits[id]));
  end else if (ahb_waits[id] == 0) begin
    fail($sformatf("snapshot read of 0x%03x completed with no wait state", address));
  end else if (ahb_waits[id] > 11) begin
    fail($sformatf("snapshot read of 0x%03x took %0d wait states, more than 12 hclk cycles", address, ahb_waits[id]));
  end
  if (ahb_waits[id] > ahb_waits_max)
    ahb_waits_max = ahb_waits[id];
endtask

// BUSY of an ACTIVE read outside a compute reset is judged by the
// occupancy model, so the expected value leaves it out.
task automatic ahb_expect_now(input bit [11:0] address, input bit [31:0] expected, input string what,
                              input bit compute_in_reset, output bit [31:0] data);
  bit [31:0] mask;
  ahb_read_now(address, data, compute_in_reset);
  mask = (address[11:2] == ADDRESS_ACTIVE[11:2] && !compute_in_reset) ? ~ACTIVE_BUSY : '1;
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: read 0x%03x gave 0x%08x, expected 0x%08x", what, address, data, expected));
endtask

// Waits for a configuration transfer to finish and checks the result.
task automatic wait_config_now(input string what);
  bit [31:0] status;
  bit [31:0] data;
  int polls;
  polls = 0;
  do begin
    ahb_read_now(ADDRESS_STATUS, status, 1'b0);
    polls++;
  end while (status[1] && polls < 100);
  if (status[1])
    fail($sformatf("%s: CONFIG_PENDING never cleared", what));
  ahb_expect_now(ADDRESS_ACTIVE, (control_value & CONTROL_MASK) | ACTIVE_VALID, {what, ": ACTIVE"}, 1'b0, data);
endtask

// ----------------------------------------------------------------------
// Register access jobs
// ----------------------------------------------------------------------

// Test sequences hand register accesses to one agent process, which keeps
// the simulator from copying the access code into every call.
localparam int JOB_READ   = 0;
localparam int JOB_WRITE  = 1;
localparam int JOB_EXPECT = 2;
localparam int JOB_CONFIG = 3;

typedef struct {
  int        kind;
  bit [11:0] address;
  bit [31:0] value;
  bit        in_reset;
  string     what;
} ahb_job_t;

ahb_job_t  ahb_jobs[$];
bit [31:0] ahb_job_data[int];
int        ahb_jobs_queued = 0;
int        ahb_jobs_finished = 0;

task automatic ahb_job(input int kind, input bit [11:0] address, input bit [31:0] value, input string what,
                       input bit in_reset, output bit [31:0] data);
  int ticket;
  ahb_job_t job;
  job.kind = kind;
  job.address = address;
  job.value = value;
  job.in_reset = in_reset;
  job.what = what;
  ticket = ahb_jobs_queued++;
  ahb_jobs.push_back(job);
  while (ahb_jobs_finished <= ticket)
    @(posedge hclk);
  data = ahb_job_data[ticket];
endtask

initial begin : ahb_agent
  ahb_job_t job;
  bit [31:0] data;
  forever begin
    while (ahb_jobs.size() == 0)
      @(posedge hclk);
    job = ahb_jobs.pop_front();
    data = 32'h0;
    case (job.kind)
      JOB_READ:   ahb_read_now(job.address, data, job.in_reset);
      JOB_WRITE:  ahb_write_now(job.address, job.value);
      JOB_EXPECT: ahb_expect_now(job.address, job.value, job.what, job.in_reset, data);
      default:    wait_config_now(job.what);
    endcase
    ahb_job_data[ahb_jobs_finished] = data;
    ahb_jobs_finished++;
  end
end

task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, input bit compute_in_reset = 1'b0);
  ahb_job(JOB_READ, address, 32'h0, "", compute_in_reset, data);
endtask

task automatic ahb_write(input bit [11:0] address, input bit [31:0] value);
  bit [31:0] data;
  ahb_job(JOB_WRITE, address, value, "", 1'b0, data);
endtask

task automatic ahb_expect(input bit [11:0] address, input bit [31:0] expected, input string what,
                          input bit compute_in_reset = 1'b0);
  bit [31:0] data;
  ahb_job(JOB_EXPECT, address, expected, what, compute_in_reset, data);
endtask

task automatic wait_config(input string what);
  bit [31:0] data;
  ahb_job(JOB_CONFIG, 12'h0, 32'h0, what, 1'b0, data);
endtask

// ======================================================================
// Clocks
// ======================================================================

initial begin
  void'($value$plusargs("period_ns=%f", clk_period));
  #0.1;
  forever begin
    #(clk_period / 2.0);
    clk = ~clk;
  end
end

// A test can lengthen each low phase of hclk at random. The number of clk
// edges between a snapshot and the hclk edge that reads it back then
// changes from read to read, which a fixed ratio of the periods never does.
real hclk_jitter = 0.0;

initial begin
  #0.37;
  forever begin
    #(hclk_period / 2.0);
    if (!hclk && hclk_jitter > 0.0)
      #(hclk_jitter * real'($urandom % 1000) / 1000.0);
    hclk = ~hclk;
  end
end

// ======================================================================
// Sequence helpers
// ======================================================================

task automatic cycles(input int count);
  repeat (count)
    @(posedge clk);
endtask

// Waits for every queued segment to return all its results.
task automatic wait_idle_now();
  int limit;
  int waited;
  limit = 100000;
  waited = 0;
  while (act_queue.size() > 0 || base_queue.size() > 0 || result_fifo.size() > 0) begin
    @(posedge clk);
    waited++;
    if (waited == limit) begin
      fail($sformatf("traffic stalled: %0d segments to send, %0d waiting for base passes (pass %0d beat %0d), %0d results outstanding, %0d tiles requested",
                     act_queue.size(), base_queue.size(), base_pass, base_count, result_fifo.size(), tile_jobs.size()));
      return;
    end
  end
  cycles(4);
  if (tile_jobs.size() > 0 || expected_requests.size() > 0)
    fail($sformatf("after the last result %0d tile requests are unanswered and %0d never came",
                   tile_jobs.size(), expected_requests.size()));
endtask

int idle_requests = 0;
int idle_served = 0;

task automatic wait_idle();
  int ticket;
  ticket = idle_requests++;
  while (idle_served <= ticket)
    @(posedge clk);
endtask

initial begin : idle_agent
  forever begin
    while (idle_served == idle_requests)
      @(posedge clk);
    wait_idle_now();
    idle_served++;
  end
end

// Background reads of ACTIVE during traffic, each judged for BUSY
bit active_polling = 1'b0;

initial begin : active_poller
  bit [31:0] data;
  forever begin
    while (!active_polling)
      @(posedge hclk);
    ahb_read(ADDRESS_ACTIVE, data);
    if (!data[31])
      fail($sformatf("ACTIVE 0x%08x shows no VALID during traffic", data));
    repeat (random_range(0, 15))
      @(posedge hclk);
  end
end

task automatic wait_until_edge(input longint target);
  /* verilator no_inline_task */
  while (edge_count < target)
    @(posedge clk);
endtask

task automatic set_control(input bit [31:0] value, input string what = "CONTROL write");
  ahb_write(ADDRESS_CONTROL, value);
  control_value = value & CONTROL_MASK;
  wait_config(what);
  expected_bias = int'($signed(control_value[12:8]));
endtask

task automatic check_counters(input string what);
  ahb_expect(ADDRESS_TOKENS, tokens_done, {what, ": TOKENS"});
  ahb_expect(ADDRESS_SEGMENTS, segments_done, {what, ": SEGMENTS"});
  ahb_expect(ADDRESS_ERRORS, expected_errors(), {what, ": ERRORS"});
  ahb_expect(ADDRESS_STALLS, 32'(expected_stalls()), {what, ": STALLS"});
endtask

// Compute reset alone, pin edges placed anywhere in the clock period
task automatic compute_reset(input int length);
  #(clk_period * ($urandom % 1000) / 1000.0);
  rst_n = 1'b0;
  cycles(length);
  #(clk_period * ($urandom % 1000) / 1000.0);
  rst_n = 1'b1;
endtask

// Fabric reset alone. Its release is synchronous, and transfers already
// queued start in the first hclk cycle after it.
task automatic fabric_reset_assert();
  hresetn = 1'b0;
  control_value = 1;
endtask

task automatic fabric_reset_release();
  fabric_release_request = 1'b1;
  while (fabric_release_request || !hresetn)
    @(posedge hclk);
endtask

task automatic start_clocks_and_resets();
  rst_n = 1'b0;
  hresetn = 1'b0;
  repeat (6)
    @(posedge hclk);
  fabric_reset_release();
  repeat (2)
    @(posedge hclk);
  #0.21;
  rst_n = 1'b1;
  cycles(2);
endtask

function automatic Segment random_segment(input int adapter_low, input int adapter_high,
                                          input int max_tokens, input int max_slices, input int max_tiles,
                                          input int scale_low, input int scale_high, input int style);
  /* verilator no_inline_task */
  return make_segment(random_range(adapter_low, adapter_high), random_range(1, max_tokens),
                      random_range(1, max_slices), random_range(1, max_tiles),
                      random_range(scale_low, scale_high), style);
endfunction

task automatic set_traffic(input int weight_valid, input int request_ready, input int act_valid,
                           input int base_valid_chance);
  wt_valid_percent = weight_valid;
  wt_req_ready_percent = request_ready;
  act_valid_percent = act_valid;
  base_valid_percent = base_valid_chance;
endtask

`include "padauk_lora_tests.svh"

// ======================================================================
// Main sequence
// ======================================================================

initial begin
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  if (!$value$plusargs("columns=%d", columns))
    columns = 4;
  latency = (columns == 2) ? 14 : 13;
  watchdog_cycles = watchdog_cycles * 4 / columns;
  void'($urandom(seed));
  Weights::seed = mix32(32'(seed) ^ 32'h2545f491);
  foreach (Weights::style[i])
    Weights::style[i] = STYLE_NORMAL;
  shuffle_order();
  note($sformatf("seed %0d, %0d columns, expected latency %0d", seed, columns, latency));

  start_clocks_and_resets();
  case (test_name)
    "workload":      test_workload();
    "random":        test_random();
    "tokens":        test_tokens();
    "arith":         test_arith();
    "compute_reset": test_compute_reset();
    "fabric_reset":  test_fabric_reset();
    "framing":       test_framing();
    "dr1":           test_dr1();
    "dr2":           test_dr2();
    "dr4":           test_dr4();
    "ahb":           test_ahb();
    default:         fail($sformatf("unknown test %0s", test_name));
  endcase

  wait_idle();
  cycles(20);
  if (result_fifo.size() != 0)
    fail("results still outstanding at the end");
  note($sformatf("%0d result beats checked, latency %0d to %0d cycles, %0d segments, %0d tokens, at most %0d AHB-Lite wait states",
                 results_checked, latency_min, latency_max, segments_done, tokens_done, ahb_waits_max));
  note($sformatf("ACTIVE reads judged for BUSY: %0d open throughout, %0d idle throughout, %0d either, %0d near a compute reset",
                 busy_windows[WINDOW_BUSY], busy_windows[WINDOW_IDLE], busy_windows[WINDOW_MIXED],
                 busy_windows[WINDOW_RESET]));
  if (failing || error_count != 0) begin
    wait (0);
  end
  $display("BENCH PASS");
  $finish;
end

endmodule
