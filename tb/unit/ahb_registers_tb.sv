// ======================================================================
// ahb_registers_tb.sv
// Unit testbench of the AHB-Lite registers and crossings
// ======================================================================

`timescale 1ns/1ps

module ahb_registers_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_TOKENS   = 12'h010;
  localparam logic [11:0] ADDRESS_SEGMENTS = 12'h014;
  localparam logic [11:0] ADDRESS_STALLS   = 12'h018;
  localparam logic [11:0] ADDRESS_ERRORS   = 12'h01C;
  localparam logic [11:0] ADDRESS_ACTIVE   = 12'h020;

  localparam logic [31:0] ID_VALUE         = 32'h504C_5241;
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_0001;
  localparam logic [7:0]  REVISION         = 8'h01;
  localparam logic [1:0]  HTRANS_IDLE      = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY      = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;

  // Longest wait for a snapshot acknowledge or a configuration transfer
  localparam int          WAIT_LIMIT       = 40;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic hclk = 1'b0;
  logic clk  = 1'b0;

  // hclk at 400 MHz from a random phase
  initial begin
    #(real'($urandom_range(2499, 1)) / 1000.0);
    forever #1.25 hclk = !hclk;
  end

  // clk at 1.2 GHz on average, with half periods of 416 or 417 ps, so the
  // phase against hclk wanders through every value during a run
  initial begin
    #(real'($urandom_range(833, 1)) / 1000.0);
    forever begin
      if ($urandom_range(1, 0) == 1)
        #0.417;
      else
        #0.416;
      clk = !clk;
    end
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  logic              hrst;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic              rst;
  logic              cfg_valid;
  logic              cfg_enable;
  logic signed [4:0] cfg_scale_bias;
  logic              count_segment;
  logic [3:0]        count_tokens;
  logic              count_stall;
  logic              error_act_framing;
  logic              error_wt_framing;
  logic              error_base_tag;
  logic              requant_saturated;
  logic              segment_busy;

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ahb_registers dut (.*);

  // ====================================================================
  // Results
  // ====================================================================

  string test_name      = "start";
  int    checks_failed  = 0;
  int    test_failures  = 0;
  int    tests_passed   = 0;
  int    tests_failed   = 0;

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      checks_failed++;
      $display("%0t ps  FAIL  %s: %s", $time, test_name, message);
    end
  endtask

  task automatic start_test(input string name);
    test_name     = name;
    test_failures = checks_failed;
  endtask

  task automatic end_test();
    if (checks_failed == test_failures) begin
      tests_passed++;
      $display("pass  %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL  %s (%0d checks)", test_name, checks_failed - test_failures);
    end
  endtask

  // watchdog
  initial begin
    #2_000_000;
    $display("%0t ps  FAIL  %s: watchdog expired", $time, test_name);
    $fatal(1, "watchdog");
  end

  // ====================================================================
  // Compute domain stimulus and counter model
  // ====================================================================

  bit          counting      = 1'b0;
  bit          error_storm   = 1'b0;
  bit          busy_level    = 1'b0;
  logic [31:0] model_tokens;
  logic [31:0] model_segments;
  logic [31:0] model_stalls;
  logic [7:0]  model_activation_errors;
  logic [7:0]  model_weight_errors;
  logic [7:0]  model_tag_errors;
  logic [7:0]  model_saturations;

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic pulse);
    return (pulse && count != 8'hFF) ? count + 8'd1 : count;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      model_tokens            <= '0;
      model_segments          <= '0;
      model_stalls            <= '0;
      model_activation_errors <= '0;
      model_weight_errors     <= '0;
      model_tag_errors        <= '0;
      model_saturations       <= '0;
    end else begin
      if (count_segment) begin
        model_tokens   <= model_tokens + 32'(count_tokens);
        model_segments <= model_segments + 32'd1;
      end
      if (count_stall)
        model_stalls <= model_stalls + 32'd1;
      model_activation_errors <= saturating_add(model_activation_errors, error_act_framing);
      model_weight_errors     <= saturating_add(model_weight_errors, error_wt_framing);
      model_tag_errors        <= saturating_add(model_tag_errors, error_base_tag);
      model_saturations       <= saturating_add(model_saturations, requant_saturated);
    end
  end

  always @(posedge clk) begin
    count_segment     <= counting && $urandom_range(7, 0) == 0;
    count_tokens      <= 4'($urandom_range(8, 1));
    count_stall       <= counting && $urandom_range(3, 0) == 0;
    error_act_framing <= error_storm || (counting && $urandom_range(15, 0) == 0);
    error_wt_framing  <= error_storm || (counting && $urandom_range(31, 0) == 0);
    error_base_tag    <= error_storm || (counting && $urandom_range(63, 0) == 0);
    requant_saturated <= error_storm || (counting && $urandom_range(47, 0) == 0);
    segment_busy      <= busy_level;
  end

  function automatic logic [31:0] model_word(input logic [11:0] address);
    case (address)
      ADDRESS_TOKENS:   return model_tokens;
      ADDRESS_SEGMENTS: return model_segments;
      ADDRESS_STALLS:   return model_stalls;
      ADDRESS_ERRORS:   return {model_saturations, model_tag_errors, model_weight_errors, model_activation_errors};
      default:          return 32'd0;
    endcase
  endfunction

  // counts for a while, then lets the counters settle
  task automatic count_for(input int cycles);
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    counting = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // ====================================================================
  // Configuration monitor
  // ====================================================================

  // A value of {scale_bias, enable} that the compute side may hold
  bit allowed_config [64];
  bit watch_config = 1'b0;

  function automatic logic [5:0] config_of(input logic [31:0] control);
    return {control[12:8], control[0]};
  endfunction

  function automatic logic [5:0] config_in_use();
    return {cfg_scale_bias, cfg_enable};
  endfunction

  task automatic allow_only(input logic [5:0] first, input logic [5:0] second, input logic [5:0] third);
    foreach (allowed_config[index])
      allowed_config[index] = 1'b0;
    allowed_config[first]  = 1'b1;
    allowed_config[second] = 1'b1;
    allowed_config[third]  = 1'b1;
  endtask

  logic [6:0] config_seen;

  always @(posedge clk) begin
    if (watch_config && cfg_valid && {cfg_valid, config_in_use()} != config_seen)
      check(allowed_config[config_in_use()],
            $sformatf("compute side took configuration %02h", config_in_use()));
    config_seen <= {cfg_valid, config_in_use()};
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // rst comes from a flop in the compute domain
  task automatic compute_reset_begin();
    @(posedge clk);
    rst <= 1'b1;
  endtask

  task automatic compute_reset_end();
    @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic compute_reset(input int cycles);
    compute_reset_begin();
    repeat (cycles) @(posedge clk);
    compute_reset_end();
  endtask

  // hresetn may fall anywhere in a cycle and rises after an hclk edge
  task automatic fabric_reset_begin();
    #(real'($urandom_range(2400, 50)) / 1000.0);
    hrst = 1'b1;
    @(posedge hclk);
  endtask

  task automatic fabric_reset_end();
    #(drive_delay());
    hrst = 1'b0;
  endtask

  task automatic fabric_reset(input int cycles);
    fabric_reset_begin();
    repeat (cycles - 1) @(posedge hclk);
    fabric_reset_end();
    @(posedge hclk);
  endtask

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  // Inputs change 0.1 to 1.2 ns after a rising edge of hclk, inside the
  // AHB-Lite input budget, and bus tasks return just after a rising edge.

  function automatic real drive_delay();
    return real'($urandom_range(1200, 100)) / 1000.0;
  endfunction

  task automatic drive_address(input logic [1:0] htrans, input logic hsel, input logic write,
                               input logic [11:0] address);
    ahb_hsel   = hsel;
    ahb_htrans = htrans;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'($urandom_range(2, 0));
    ahb_hburst = 3'($urandom_range(7, 0));
    ahb_hprot  = 4'($urandom_range(15, 0));
  endtask

  task automatic drive_idle();
    drive_address(HTRANS_IDLE, 1'b0, 1'($urandom_range(1, 0)), 12'($urandom));
  endtask

  task automatic finish_data_phase(output logic [31:0] read_data, output int waits);
    waits = 0;
    @(negedge hclk);
    while (!ahb_hreadyout && waits < 1000) begin
      waits++;
      @(negedge hclk);
    end
    check(ahb_hreadyout, "transfer never completed");
    check(ahb_hresp == 1'b0, "response is not OKAY");
    read_data = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output int waits);
    #(drive_delay());
    drive_address(HTRANS_NONSEQ, 1'b1, write, address);
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    ahb_hwdata = write ? write_data : $urandom;
    finish_data_phase(read_data, waits);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          waits;
    transfer(1'b1, address, data, ignored, waits);
    check(waits == 0, $sformatf("write to %03h had %0d wait states", address, waits));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output int waits);
    transfer(1'b0, address, 32'd0, data, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int          waits;
    bus_read(address, data, waits);
    check(data == expected, $sformatf("read %03h gave %08h, expected %08h", address, data, expected));
    check(waits == 0, $sformatf("read %03h had %0d wait states", address, waits));
  endtask

  // write in one address phase and read in the next
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    logic [31:0] ignored;
    int          waits;
    #(drive_delay());
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b1, write_address);
    @(posedge hclk);
    #(drive_delay());
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, read_address);
    ahb_hwdata = write_data;
    finish_data_phase(ignored, waits);
    check(waits == 0, $sformatf("write to %03h had %0d wait states", write_address, waits));
    #(drive_delay());
    drive_idle();
    ahb_hwdata = $urandom;
    finish_data_phase(read_data, waits);
    check(waits == 0, $sformatf("read %03h had %0d wait states", read_address, waits));
  endtask

  // ====================================================================
  // Helpers
  // ====================================================================

  task automatic wait_for_config(input logic [5:0] expected);
    int cycles = 0;
    while (!(cfg_valid && config_in_use() == expected) && cycles < 3 * WAIT_LIMIT) begin
      cycles++;
      @(posedge clk);
    end
    check(cfg_valid && config_in_use() == expected,
          $sformatf("configuration %02h never arrived (valid %0b, holds %02h)",
                    expected, cfg_valid, config_in_use()));
  endtask

  task automatic wait_for_status(input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    int          waits;
    int          reads = 0;
    do begin
      bus_read(ADDRESS_STATUS, data, waits);
      check(waits == 0, $sformatf("read of STATUS had %0d wait states", waits));
      check(data[31:2] == {16'd0, REVISION, 6'd0}, $sformatf("STATUS gave %08h, expected REVISION %02h", data, REVISION));
      reads++;
    end while ((data & mask) != expected && reads < WAIT_LIMIT);
    check((data & mask) == expected, $sformatf("STATUS stayed %08h", data));
  endtask

  task automatic settle_config(input logic [31:0] control);
    bus_write(ADDRESS_CONTROL, control);
    wait_for_config(config_of(control));
    repeat (WAIT_LIMIT) @(posedge hclk);
  endtask

  task automatic expect_counters();
    logic [31:0] data;
    int          waits;
    logic [11:0] address;
    for (int index = 0; index < 4; index++) begin
      address = ADDRESS_TOKENS + 12'(4 * index);
      bus_read(address, data, waits);
      check(data == model_word(address),
            $sformatf("read %03h gave %08h, expected %08h", address, data, model_word(address)));
      check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read %03h had %0d wait states", address, waits));
    end
  endtask

  task automatic expect_active(input logic [31:0] control, input logic busy = 1'b0);
    logic [31:0] data;
    int          waits;
    bus_read(ADDRESS_ACTIVE, data, waits);
    check(data == {1'b1, 14'd0, busy, 3'd0, control[12:8], 7'd0, control[0]},
          $sformatf("ACTIVE gave %08h for CONTROL %08h and BUSY %0b", data, control, busy));
    check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read of ACTIVE had %0d wait states", waits));
  endtask

  // distinct values, none equal to the reset value or to a bitwise mix of
  // two neighbours
  function automatic logic [31:0] pattern(input int index);
    logic [31:0] patterns [6] = '{32'h0000_1500, 32'h0000_0A01, 32'h0000_1F00,
                                  32'h0000_0C01, 32'h0000_1300, 32'h0000_0601};
    return patterns[index % 6];
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_id_control();
    logic [31:0] data;
    start_test("id_control");
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);
    bus_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CONTROL, 32'h0000_1F01);
    bus_write(ADDRESS_CONTROL, 32'h0000_0A00);
    expect_read(ADDRESS_CONTROL, 32'h0000_0A00);

    // byte lanes and size are ignored
    bus_write(ADDRESS_CONTROL | 12'h003, 32'hAAAA_1501);
    expect_read(ADDRESS_CONTROL | 12'h002, 32'h0000_1501);

    // writes elsewhere change nothing, unlisted addresses read zero
    bus_write(ADDRESS_ID, 32'h0000_0000);
    bus_write(12'h00C, 32'hFFFF_FFFF);
    bus_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CONTROL, 32'h0000_1501);
    expect_read(12'h00C, 32'd0);
    expect_read(12'h024, 32'd0);
    expect_read(12'h800, 32'd0);

    // no transfer without select or with IDLE or BUSY
    #(drive_delay());
    drive_address(HTRANS_NONSEQ, 1'b0, 1'b1, ADDRESS_CONTROL);
    @(posedge hclk);
    #(drive_delay());
    drive_address(HTRANS_IDLE, 1'b1, 1'b1, ADDRESS_CONTROL);
    ahb_hwdata = 32'h0000_0000;
    @(posedge hclk);
    #(drive_delay());
    drive_address(HTRANS_BUSY, 1'b1, 1'b1, ADDRESS_CONTROL);
    ahb_hwdata = 32'h0000_0000;
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    ahb_hwdata = 32'h0000_0000;
    @(posedge hclk);
    expect_read(ADDRESS_CONTROL, 32'h0000_1501);

    // a read right behind a write sees the new value
    write_then_read(ADDRESS_CONTROL, 32'h0000_0E00, ADDRESS_CONTROL, data);
    check(data == 32'h0000_0E00, $sformatf("read behind write gave %08h", data));
    settle_config(32'h0000_0E00);
    end_test();
  endtask

  task automatic test_config_transfer();
    logic [31:0] data;
    start_test("config_transfer");
    write_then_read(ADDRESS_CONTROL, 32'h0000_1301, ADDRESS_STATUS, data);
    check(data[1] == 1'b1, "CONFIG_PENDING low right after a write");
    wait_for_config(config_of(32'h0000_1301));
    check(cfg_enable == 1'b1 && cfg_scale_bias == -5'sd13, "scale bias is not signed as written");
    wait_for_status(32'h2, 32'h0);
    expect_active(32'h0000_1301);

    // back-to-back writes during a transfer, the last one arrives
    bus_write(ADDRESS_CONTROL, 32'h0000_0100);
    bus_write(ADDRESS_CONTROL, 32'h0000_0201);
    bus_write(ADDRESS_CONTROL, 32'h0000_0300);
    wait_for_config(config_of(32'h0000_0300));
    repeat (2 * WAIT_LIMIT) @(posedge hclk);
    check(config_in_use() == config_of(32'h0000_0300), "an older write arrived last");
    wait_for_status(32'h2, 32'h0);
    expect_active(32'h0000_0300);
    end_test();
  endtask

  task automatic test_snapshot_reads();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] address;
    int          waits;
    start_test("snapshot_reads");

    // reads while counting lie between the counts at request and completion
    counting = 1'b1;
    for (int round = 0; round < 40; round++) begin
      address = ADDRESS_TOKENS + 12'(4 * $urandom_range(3, 0));
      low = model_word(address);
      bus_read(address, data, waits);
      high = model_word(address);
      check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read %03h had %0d wait states", address, waits));
      if (address == ADDRESS_ERRORS)
        for (int lane = 0; lane < 4; lane++)
          check(data[8*lane +: 8] >= low[8*lane +: 8] && data[8*lane +: 8] <= high[8*lane +: 8],
                $sformatf("ERRORS lane %0d gave %02h outside %02h..%02h",
                          lane, data[8*lane +: 8], low[8*lane +: 8], high[8*lane +: 8]));
      else
        check(data >= low && data <= high,
              $sformatf("read %03h gave %0d outside %0d..%0d", address, data, low, high));
    end
    counting = 1'b0;
    repeat (4) @(posedge clk);
    expect_counters();
    check(model_tokens != 0 && model_stalls != 0, "counters did not move");

    // error counts saturate
    error_storm = 1'b1;
    repeat (300) @(posedge clk);
    error_storm = 1'b0;
    repeat (4) @(posedge clk);
    bus_read(ADDRESS_ERRORS, data, waits);
    check(data == 32'hFFFF_FFFF, $sformatf("ERRORS gave %08h after saturation", data));
    expect_counters();
    expect_active(32'h0000_0300);
    end_test();
  endtask

  // BUSY is copied with the rest of the snapshot and held until the read
  // completes. The level changes only between reads, and the reads come
  // at different spacings, so a value that did not hold would show.
  task automatic test_busy_snapshot();
    logic [31:0] data;
    int          waits;
    logic        level;
    start_test("busy_snapshot");
    counting = 1'b1;
    for (int round = 0; round < 48; round++) begin
      level = round < 16 ? 1'b1 : round < 32 ? 1'b0 : 1'($urandom_range(1, 0));
      busy_level = level;
      repeat (2 + round % 5) @(posedge clk);
      repeat (round % 4) @(posedge hclk);
      bus_read(ADDRESS_ACTIVE, data, waits);
      check(data == {1'b1, 14'd0, level, 3'd0, 5'h03, 7'd0, 1'b0},
            $sformatf("ACTIVE gave %08h with BUSY held at %0b", data, level));
      check(waits > 0 && waits < WAIT_LIMIT, $sformatf("read of ACTIVE had %0d wait states", waits));
    end
    counting = 1'b0;
    busy_level = 1'b0;
    repeat (4) @(posedge clk);
    expect_counters();
    end_test();
  endtask

  task automatic test_status();
    start_test("status");
    wait_for_status(32'h3, 32'h0);
    compute_reset_begin();
    wait_for_status(32'h1, 32'h1);
    repeat (20) @(posedge hclk);
    wait_for_status(32'h1, 32'h1);
    compute_reset_end();
    wait_for_status(32'h3, 32'h0);
    end_test();
  endtask

  task automatic test_reset_read_at_once();
    logic [31:0] data;
    int          waits;
    start_test("read_in_compute_reset");
    count_for(200);

    // the holding register keeps BUSY 1 from the last snapshot, and the
    // reads in reset must still return zero
    busy_level = 1'b1;
    repeat (4) @(posedge clk);
    expect_active(32'h0000_0300, 1'b1);
    compute_reset_begin();
    wait_for_status(32'h1, 32'h1);
    for (int index = 0; index < 5; index++) begin
      bus_read(ADDRESS_TOKENS + 12'(4 * index), data, waits);
      check(data == 32'd0 && waits == 0,
            $sformatf("read %03h in compute reset gave %08h after %0d wait states",
                      ADDRESS_TOKENS + 12'(4 * index), data, waits));
    end
    compute_reset_end();
    wait_for_config(config_of(32'h0000_0300));
    wait_for_status(32'h3, 32'h0);
    expect_counters();
    check(model_tokens == 0, "counters kept their values through the compute reset");
    expect_active(32'h0000_0300, 1'b1);
    busy_level = 1'b0;
    repeat (4) @(posedge clk);
    expect_active(32'h0000_0300, 1'b0);
    end_test();
  endtask

  task automatic test_reset_during_read();
    logic [31:0] data;
    logic [31:0] previous_count;
    logic [11:0] address;
    int          waits;
    int          delay;
    start_test("compute_reset_during_read");
    for (int round = 0; round < 12; round++) begin
      count_for(100);
      @(posedge hclk);
      address        = ADDRESS_TOKENS + 12'(4 * $urandom_range(3, 0));
      previous_count = model_word(address);
      delay          = round < 6 ? $urandom_range(2, 0) : $urandom_range(12, 0);

      // the reset begins while the read waits and lasts far longer
      fork
        begin
          @(posedge hclk);
          repeat (delay) @(posedge clk);
          rst <= 1'b1;
          repeat (400) @(posedge clk);
          rst <= 1'b0;
        end
        begin
          bus_read(address, data, waits);
          check(waits > 0, "read did not wait");
          check(waits < 12, $sformatf("read waited %0d cycles into the compute reset", waits));
          if (round < 6)
            check(data == 0, $sformatf("read %03h gave %08h, expected zero", address, data));
          else
            check(data == 0 || data == previous_count,
                  $sformatf("read %03h gave %08h, expected zero or %08h", address, data, previous_count));
        end
      join
      wait_for_config(config_of(32'h0000_0300));
    end
    end_test();
  endtask

  // read whose address phase is the first hclk cycle after a fabric reset
  task automatic first_cycle_read(input logic [11:0] address, output logic [31:0] data, output int waits);
    fabric_reset_begin();
    #(drive_delay());
    hrst = 1'b0;
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, address);
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    finish_data_phase(data, waits);
  endtask

  task automatic test_first_cycle();
    logic [31:0] data;
    int          waits;
    start_test("first_cycle_after_fabric_reset");
    count_for(100);

    // write
    fabric_reset_begin();
    repeat ($urandom_range(3, 0)) @(posedge hclk);
    #(drive_delay());
    hrst = 1'b0;
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b1, ADDRESS_CONTROL);
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    ahb_hwdata = 32'h0000_1101;
    finish_data_phase(data, waits);
    check(waits == 0, "first write waited");
    expect_read(ADDRESS_CONTROL, 32'h0000_1101);
    wait_for_config(config_of(32'h0000_1101));

    // read
    fabric_reset_begin();
    #(drive_delay());
    hrst = 1'b0;
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_CONTROL);
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    finish_data_phase(data, waits);
    check(data == CONTROL_RESET && waits == 0,
          $sformatf("first read of CONTROL gave %08h after %0d wait states", data, waits));

    // snapshot read
    fabric_reset_begin();
    #(drive_delay());
    hrst = 1'b0;
    drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_TOKENS);
    @(posedge hclk);
    #(drive_delay());
    drive_idle();
    finish_data_phase(data, waits);
    check(data == model_tokens, $sformatf("first read of TOKENS gave %08h, expected %08h",
                                          data, model_tokens));
    check(config_in_use() == config_of(32'h0000_1101), "fabric reset changed the configuration");

    // STATUS and ACTIVE
    first_cycle_read(ADDRESS_STATUS, data, waits);
    check(data == {16'd0, REVISION, 8'd0} && waits == 0,
          $sformatf("first read of STATUS gave %08h after %0d wait states", data, waits));
    busy_level = 1'b1;
    first_cycle_read(ADDRESS_ACTIVE, data, waits);
    check(data == {1'b1, 14'd0, 1'b1, 3'd0, 5'h11, 7'd0, 1'b1},
          $sformatf("first read of ACTIVE gave %08h with BUSY held at 1", data));
    busy_level = 1'b0;
    end_test();
  endtask

  // A reset of one domain, after one or two writes, while the transfer is
  // in flight
  task automatic test_reset_after_writes(input bit fabric, input int writes);
    logic [31:0] old_control;
    logic [31:0] first_control;
    logic [31:0] last_control;
    logic [5:0]  taken;
    string       domain = "compute";
    string       plural = "s";
    if (fabric)
      domain = "fabric";
    if (writes == 1)
      plural = "";
    start_test($sformatf("%s_reset_after_%0d_write%s", domain, writes, plural));
    for (int round = 0; round < 8; round++) begin
      old_control   = pattern(3 * round);
      first_control = pattern(3 * round + 1);
      last_control  = writes == 1 ? first_control : pattern(3 * round + 2);
      settle_config(old_control);
      count_for(150);

      allow_only(config_of(old_control), config_of(first_control), config_of(last_control));
      watch_config = fabric;
      bus_write(ADDRESS_CONTROL, first_control);
      if (writes == 2)
        bus_write(ADDRESS_CONTROL, last_control);
      repeat ($urandom_range(4, 0)) @(posedge hclk);

      if (fabric) begin
        fabric_reset($urandom_range(3, 1));
        repeat (2 * WAIT_LIMIT) @(posedge hclk);
        taken = config_in_use();
        check(cfg_valid, "configuration lost");
        expect_read(ADDRESS_CONTROL, CONTROL_RESET);
        wait_for_status(32'h3, 32'h0);
        expect_counters();
        check(model_tokens != 0, "counters cleared");

        // nothing more arrives until the next write
        repeat (2 * WAIT_LIMIT) @(posedge hclk);
        check(config_in_use() == taken, "configuration changed without a write");
        watch_config = 1'b0;
        expect_active({19'd0, taken[5:1], 7'd0, taken[0]});
        settle_config(pattern(3 * round + 5));
      end else begin
        compute_reset($urandom_range(8, 1));
        wait_for_config(config_of(last_control));
        expect_read(ADDRESS_CONTROL, last_control);
        wait_for_status(32'h3, 32'h0);
        expect_counters();
        check(model_tokens == 0, "counters kept their values");
        expect_active(last_control);
      end
    end
    watch_config = 1'b0;
    end_test();
  endtask

  // A fabric reset at any point of a transfer leaves the compute side with
  // the old or the new configuration
  task automatic test_fabric_reset_hazard();
    logic [31:0] old_control;
    logic [31:0] new_control;
    start_test("fabric_reset_during_handshake");
    for (int round = 0; round < 40; round++) begin
      old_control = pattern(round);
      new_control = pattern(round + 1);
      settle_config(old_control);
      allow_only(config_of(old_control), config_of(new_control), config_of(new_control));
      watch_config = 1'b1;
      bus_write(ADDRESS_CONTROL, new_control);
      repeat (round % 5) @(posedge hclk);
      fabric_reset($urandom_range(2, 1));
      repeat (2 * WAIT_LIMIT) @(posedge hclk);
      check(cfg_valid, "configuration lost");
      watch_config = 1'b0;
    end
    end_test();
  endtask

  // A fabric reset drops a waiting snapshot read and frees the bus
  task automatic test_fabric_reset_drops_read();
    start_test("fabric_reset_drops_read");
    for (int round = 0; round < 6; round++) begin
      #(drive_delay());
      drive_address(HTRANS_NONSEQ, 1'b1, 1'b0, ADDRESS_SEGMENTS);
      @(posedge hclk);
      #(drive_delay());
      drive_idle();
      repeat ($urandom_range(1, 0)) @(posedge hclk);
      check(!ahb_hreadyout, "snapshot read did not wait");
      fabric_reset_begin();
      #0.01;
      check(ahb_hreadyout, "bus still held after the fabric reset");
      fabric_reset_end();
      @(posedge hclk);
      expect_read(ADDRESS_CONTROL, CONTROL_RESET);
      expect_counters();
    end
    end_test();
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    hrst              = 1'b1;
    rst               = 1'b1;
    counting          = 1'b0;
    ahb_hwdata        = '0;
    count_segment     = 1'b0;
    count_tokens      = 4'd1;
    count_stall       = 1'b0;
    error_act_framing = 1'b0;
    error_wt_framing  = 1'b0;
    error_base_tag    = 1'b0;
    requant_saturated = 1'b0;
    drive_idle();
    foreach (allowed_config[index])
      allowed_config[index] = 1'b1;

    repeat (4) @(posedge hclk);
    compute_reset_end();
    @(posedge hclk);
    fabric_reset_end();
    @(posedge hclk);

    start_test("power_up");
    wait_for_config(config_of(CONTROL_RESET));
    wait_for_status(32'h3, 32'h0);
    expect_counters();
    end_test();

    test_id_control();
    test_config_transfer();
    test_snapshot_reads();
    test_busy_snapshot();
    test_status();
    test_reset_read_at_once();
    test_reset_during_read();
    test_first_cycle();
    test_reset_after_writes(1'b1, 1);
    test_reset_after_writes(1'b1, 2);
    test_reset_after_writes(1'b0, 1);
    test_reset_after_writes(1'b0, 2);
    test_fabric_reset_hazard();
    test_fabric_reset_drops_read();

    $display("registers: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0)
      $fatal(1, "ahb_registers_tb failed");
    $finish;
  end

endmodule

// ======================================================================
// Synchronizer with metastability
// ======================================================================

// Stands in for rtl/sync_cell.sv in this testbench. An input that changed
// since the previous edge is taken one edge late at random, as a first flop
// that went metastable would, so crossings whose synchronizers settle in
// different cycles are exercised.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic input_seen;
  logic sync_first;
  logic sync_second;

  always @(posedge clk) begin
    if (d === input_seen || $urandom_range(1, 0) == 0)
      sync_first <= d;
    input_seen  <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
