// ======================================================================
// sram_gates_tb.sv
// Unit testbench of the SRAM wrappers' clock gates
// ======================================================================

`timescale 1ns/1ps

module sram_gates_tb;

  // Random cycles after each wrapper's fill
  parameter int CYCLES = 4000;

  // ====================================================================
  // Clock and seed
  // ====================================================================

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #((CYCLES + 1024) * 2);
    $display("%0t ps  FAIL  watchdog expired", $time);
    $fatal(1, "watchdog");
  end

  // ====================================================================
  // Wrappers under test
  // ====================================================================

  logic         rst_128x64;
  logic         scan_en_128x64;
  logic         ce_128x64;
  logic         we_128x64;
  logic [6:0]   addr_128x64;
  logic [63:0]  wdata_128x64;
  logic [63:0]  rdata_128x64;
  logic         done_128x64;
  int           failures_128x64;

  logic         rst_256x128;
  logic         scan_en_256x128;
  logic         ce_256x128;
  logic         we_256x128;
  logic [7:0]   addr_256x128;
  logic [127:0] wdata_256x128;
  logic [127:0] rdata_256x128;
  logic         done_256x128;
  int           failures_256x128;

  logic         rst_256x256;
  logic         scan_en_256x256;
  logic         ce_256x256;
  logic         we_256x256;
  logic [7:0]   addr_256x256;
  logic [255:0] wdata_256x256;
  logic [255:0] rdata_256x256;
  logic         done_256x256;
  int           failures_256x256;

  sram_128x64 dut_128x64 (
    .clk     (clk),
    .rst     (rst_128x64),
    .scan_en (scan_en_128x64),
    .ce      (ce_128x64),
    .we      (we_128x64),
    .addr    (addr_128x64),
    .wdata   (wdata_128x64),
    .rdata   (rdata_128x64)
  );

  sram_256x128 dut_256x128 (
    .clk     (clk),
    .rst     (rst_256x128),
    .scan_en (scan_en_256x128),
    .ce      (ce_256x128),
    .we      (we_256x128),
    .addr    (addr_256x128),
    .wdata   (wdata_256x128),
    .rdata   (rdata_256x128)
  );

  sram_256x256 dut_256x256 (
    .clk     (clk),
    .rst     (rst_256x256),
    .scan_en (scan_en_256x256),
    .ce      (ce_256x256),
    .we      (we_256x256),
    .addr    (addr_256x256),
    .wdata   (wdata_256x256),
    .rdata   (rdata_256x256)
  );

  // ====================================================================
  // Stimulus and checks
  // ====================================================================

  sram_gate_check #(.NAME("sram_128x64"), .ADDRESS_BITS(7), .DATA_BITS(64), .CYCLES(CYCLES), .STREAM(0)) check_128x64 (
    .clk       (clk),
    .macro_clk (dut_128x64.u_macro.clk),
    .rdata     (rdata_128x64),
    .rst       (rst_128x64),
    .scan_en   (scan_en_128x64),
    .ce        (ce_128x64),
    .we        (we_128x64),
    .addr      (addr_128x64),
    .wdata     (wdata_128x64),
    .done      (done_128x64),
    .failures  (failures_128x64)
  );

  sram_gate_check #(.NAME("sram_256x128"), .ADDRESS_BITS(8), .DATA_BITS(128), .CYCLES(CYCLES), .STREAM(1)) check_256x128 (
    .clk       (clk),
    .macro_clk (dut_256x128.u_macro.clk),
    .rdata     (rdata_256x128),
    .rst       (rst_256x128),
    .scan_en   (scan_en_256x128),
    .ce        (ce_256x128),
    .we        (we_256x128),
    .addr      (addr_256x128),
    .wdata     (wdata_256x128),
    .done      (done_256x128),
    .failures  (failures_256x128)
  );

  sram_gate_check #(.NAME("sram_256x256"), .ADDRESS_BITS(8), .DATA_BITS(256), .CYCLES(CYCLES), .STREAM(2)) check_256x256 (
    .clk       (clk),
    .macro_clk (dut_256x256.u_macro.clk),
    .rdata     (rdata_256x256),
    .rst       (rst_256x256),
    .scan_en   (scan_en_256x256),
    .ce        (ce_256x256),
    .we        (we_256x256),
    .addr      (addr_256x256),
    .wdata     (wdata_256x256),
    .done      (done_256x256),
    .failures  (failures_256x256)
  );

  // ====================================================================
  // Result
  // ====================================================================

  initial begin
    int failures;

    wait (done_128x64 && done_256x128 && done_256x256);
    failures = failures_128x64 + failures_256x128 + failures_256x256;
    $display("sram gates: seed %0d, %0d failures", seed, failures);
    if (failures != 0) begin
      $display("FAIL  sram_gates_tb (%0d failures)", failures);
      $error("sram_gates_tb failed");
      $display("0 passed, 1 failed");
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule

// ======================================================================
// Stimulus, reference model and checks of one wrapper
// ======================================================================

// Inputs change at a random point of each cycle, in either clock phase,
// as a flop's output or a slow path would, so the gate's latch must hold
// them while the clock is high. A cycle is checked 50 ps after its rising
// edge. The reference returns the old word on a write, as the macro does.
module sram_gate_check #(
  parameter string NAME         = "sram",
  parameter int    ADDRESS_BITS = 7,
  parameter int    DATA_BITS    = 64,
  parameter int    CYCLES       = 4000,
  parameter int    STREAM       = 0
) (
  input  logic                    clk,
  input  logic                    macro_clk,
  input  logic [DATA_BITS-1:0]    rdata,
  output logic                    rst      = 1'b0,
  output logic                    scan_en  = 1'b0,
  output logic                    ce       = 1'b0,
  output logic                    we       = 1'b0,
  output logic [ADDRESS_BITS-1:0] addr     = '0,
  output logic [DATA_BITS-1:0]    wdata    = '0,
  output logic                    done     = 1'b0,
  output int                      failures = 0
);

  localparam int DEPTH       = 1 << ADDRESS_BITS;
  localparam int PRINT_LIMIT = 10;

  // Reference model
  logic [DATA_BITS-1:0] memory [DEPTH];
  bit                   written [DEPTH];
  logic [DATA_BITS-1:0] expected_rdata;
  bit                   rdata_known = 1'b0;

  // Macro clock edges
  int macro_edges = 0;

  always @(posedge macro_clk)
    macro_edges++;

  // Counts
  int cycles         = 0;
  int ce_cycles      = 0;
  int scan_cycles    = 0;
  int reset_cycles   = 0;
  int expected_edges = 0;
  int reads          = 0;
  int writes         = 0;
  int compares       = 0;
  int edge_errors    = 0;
  int data_errors    = 0;

  // Only the first few failures of each kind are printed
  task automatic report(input int kind_count, input string message);
    failures++;
    if (kind_count <= PRINT_LIMIT) begin
      $display("%0t ps  FAIL  %s cycle %0d: %s", $time, NAME, cycles, message);
      $error("%s: %s", NAME, message);
    end
  endtask

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [DATA_BITS-1:0] word;

    for (int i = 0; i < DATA_BITS; i += 32)
      word[i +: 32] = $urandom();
    return word;
  endfunction

  // Next cycle's inputs
  task automatic drive(input bit filling);
    if (filling) begin
      rst     = 1'b0;
      scan_en = 1'b0;
      ce      = 1'b1;
      we      = 1'b1;
      addr    = ADDRESS_BITS'(cycles);
    end else begin
      // scan_en comes in bursts of about 20 cycles, a quarter of the time
      if ($urandom_range(19, 0) == 0)
        scan_en = !scan_en && $urandom_range(2, 0) == 0;
      // reset in bursts too, about a tenth of the time
      if ($urandom_range(19, 0) == 0)
        rst = !rst && $urandom_range(4, 0) == 0;
      ce   = $urandom_range(1, 0);
      we   = $urandom_range(1, 0);
      addr = ADDRESS_BITS'($urandom());
    end
    wdata = random_word();
  endtask

  // One cycle's checks
  task automatic check(input int edges);
    int expected;

    expected = (ce || scan_en || rst) ? 1 : 0;
    expected_edges += expected;
    ce_cycles      += ce;
    scan_cycles    += scan_en && !ce;
    reset_cycles   += rst && !scan_en && !ce;
    if (edges != expected) begin
      edge_errors++;
      report(edge_errors, $sformatf("%0d macro clock edges, expected %0d (ce %b, scan_en %b, rst %b, we %b)",
                                    edges, expected, ce, scan_en, rst, we));
    end else if (macro_clk !== 1'(expected)) begin
      edge_errors++;
      report(edge_errors, $sformatf("macro clock %b after the rising edge, expected %0d", macro_clk, expected));
    end

    if (ce) begin
      rdata_known    = written[addr];
      expected_rdata = memory[addr];
      if (we) begin
        memory[addr]  = wdata;
        written[addr] = 1'b1;
        writes++;
      end else begin
        reads++;
      end
    end

    if (rdata_known) begin
      compares++;
      if (rdata !== expected_rdata) begin
        data_errors++;
        report(data_errors, $sformatf("rdata %h, expected %h (ce %b, we %b, addr %0d)",
                                      rdata, expected_rdata, ce, we, addr));
      end
    end
  endtask

  initial begin
    int unsigned seed;
    int          edges_seen;

    // Each wrapper takes its own stream of the seed given by +seed
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 3 + STREAM));

    edges_seen = 0;
    drive(1'b1);
    for (int cycle = 0; cycle < DEPTH + CYCLES; cycle++) begin
      @(posedge clk);
      #0.05;
      check(macro_edges - edges_seen);
      edges_seen = macro_edges;
      cycles++;
      #(real'($urandom_range(850, 10)) / 1000.0);
      drive(cycle + 1 < DEPTH);
    end

    if (expected_edges != macro_edges)
      report(1, $sformatf("%0d macro clock edges in all, expected %0d", macro_edges, expected_edges));

    // A run that exercised too little is a failure too
    if (reads < CYCLES / 8 || writes < DEPTH || scan_cycles < CYCLES / 50 || reset_cycles < CYCLES / 100 ||
        compares < CYCLES / 2)
      report(1, $sformatf("too little exercised: %0d reads, %0d writes, %0d scan cycles, %0d reset cycles, %0d compares",
                          reads, writes, scan_cycles, reset_cycles, compares));

    if (edge_errors > PRINT_LIMIT || data_errors > PRINT_LIMIT)
      $display("FAIL  %s: %0d failures, the first %0d of each kind printed", NAME, failures, PRINT_LIMIT);
    $display("%s %s: %0d cycles, %0d with ce, %0d with scan_en alone, %0d with rst alone, macro edges %0d of %0d expected, %0d reads, %0d writes, %0d rdata compares, %0d edge and %0d data errors",
             (failures == 0) ? "pass " : "FAIL ", NAME, cycles, ce_cycles, scan_cycles, reset_cycles, macro_edges,
             expected_edges, reads, writes, compares, edge_errors, data_errors);
    done = 1'b1;
  end

endmodule
