// ======================================================================
// reset_check_tb.sv
// Four-state reset check of padauk_lora
// ======================================================================

`timescale 1ns / 1ps

module reset_check_tb;

    localparam real CLK_PERIOD    = 0.8333;
    localparam real HCLK_PERIOD   = 2.5;
    localparam int  RESET_CYCLES  = 12;
    localparam int  CONFIG_CYCLES = 400;
    localparam int  AFTER_CYCLES  = 100;

    // ==================================================================
    // Clocks and ports
    // ==================================================================

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(HCLK_PERIOD / 2.0) hclk = !hclk;

    logic         rst_n;
    logic         hresetn;
    logic         wt_tvalid;
    logic         wt_tready;
    logic [255:0] wt_tdata;
    logic         wt_tlast;
    logic         wt_req_valid;
    logic         wt_req_ready;
    logic [7:0]   wt_req_adapter;
    logic [2:0]   wt_req_tile;
    logic         act_tvalid;
    logic         act_tready;
    logic [127:0] act_tdata;
    logic         act_tuser;
    logic         act_tlast;
    logic         base_valid;
    logic         base_ready;
    logic [127:0] base_data;
    logic [9:0]   base_column;
    logic [2:0]   base_token;
    logic         res_valid;
    logic [127:0] res_data;
    logic [9:0]   res_column;
    logic [2:0]   res_token;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [2:0]   ahb_hburst;
    logic [3:0]   ahb_hprot;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en;
    logic [11:0]  scan_in;
    logic [11:0]  scan_out;

    padauk_lora dut (.*);

    // ==================================================================
    // Phases
    // ==================================================================

    // preset       stage registers held at 1, before reset
    // enables_low  column and adder enables held at 0, until reset ends
    // in_reset     both domains are surely in reset
    // checking     compute outputs are judged from here on
    // configured   the compute side holds its configuration
    logic preset      = 1'b1;
    logic enables_low = 1'b1;
    logic in_reset    = 1'b0;
    logic checking    = 1'b0;
    logic configured  = 1'b0;
    event registers_judged;

    int   checks = 0;
    int   faults = 0;

    initial begin
        // The design's own assertions mean nothing before its first reset
        $assertoff(0, dut);

        wt_tvalid    = 1'b0;
        wt_tdata     = '0;
        wt_tlast     = 1'b0;
        wt_req_ready = 1'b0;
        act_tvalid   = 1'b0;
        act_tdata    = '0;
        act_tuser    = 1'b0;
        act_tlast    = 1'b0;
        base_valid   = 1'b0;
        base_data    = '0;
        base_column  = '0;
        base_token   = '0;
        ahb_hsel     = 1'b0;
        ahb_haddr    = '0;
        ahb_htrans   = '0;
        ahb_hwrite   = 1'b0;
        ahb_hsize    = 3'd2;
        ahb_hburst   = '0;
        ahb_hprot    = '0;
        ahb_hwdata   = '0;
        ahb_hready   = 1'b1;
        scan_en      = 1'b0;
        scan_in      = '0;
        rst_n        = 1'b1;
        hresetn      = 1'b1;

        // Power-up state, with the compute reset synchronizer settled at 0
        repeat (4) @(posedge clk);

        // Both resets
        @(negedge clk);
        preset = 1'b0;
        rst_n  = 1'b0;
        @(posedge hclk);
        hresetn <= 1'b0;

        // The compute reset reaches the registers three edges after the pin
        repeat (3) @(posedge clk);
        @(negedge clk);
        in_reset = 1'b1;
        checking = 1'b1;
        $asserton(0, dut);

        repeat (RESET_CYCLES) @(posedge clk);
        @(posedge hclk);
        hresetn <= 1'b1;
        @(negedge clk);
        rst_n    = 1'b1;
        in_reset = 1'b0;

        // Release the enables once the compute domain leaves reset
        wait (dut.rst === 1'b0);
        @(negedge clk);
        enables_low = 1'b0;
        -> registers_judged;

        // Configuration transfer that follows the reset
        fork
            wait (dut.cfg_valid === 1'b1);
            repeat (CONFIG_CYCLES) @(posedge clk);
        join_any
        disable fork;
        if (dut.cfg_valid !== 1'b1) begin
            $error("reset_check: no configuration transfer within %0d clk cycles after reset", CONFIG_CYCLES);
            faults++;
        end
        @(negedge clk);
        configured = 1'b1;

        repeat (AFTER_CYCLES) @(posedge clk);

        if (checks == 0) begin
            $error("reset_check: no output was checked");
            faults++;
        end
        $display("reset_check: not judged: res_data, ahb_hrdata, scan_out, and res_column and res_token while res_valid is low");
        $display("reset_check: not run: a reset of one domain alone, and reset under traffic");
        $display("reset_check: %0d faults in %0d checks", faults, checks);
        $finish;
    end

    // ==================================================================
    // Output checks
    // ==================================================================

    // Compute side, sampled away from the clk edges
    always @(negedge clk) begin
        if (checking) begin
            checks++;
            if ($isunknown({wt_tready, wt_req_valid, wt_req_adapter, wt_req_tile, act_tready, base_ready, res_valid})) begin
                $error("reset_check: unknown compute control output: wt_tready %b wt_req_valid %b wt_req_adapter %b wt_req_tile %b act_tready %b base_ready %b res_valid %b",
                       wt_tready, wt_req_valid, wt_req_adapter, wt_req_tile, act_tready, base_ready, res_valid);
                faults++;
            end
            if (res_valid === 1'b1 && $isunknown({res_column, res_token})) begin
                $error("reset_check: unknown result tag with res_valid high: res_column %b res_token %b", res_column, res_token);
                faults++;
            end
            if (!configured && {wt_tready, wt_req_valid, act_tready, base_ready, res_valid} !== 5'b0) begin
                $error("reset_check: valid or ready high before the configuration arrived: wt_tready %b wt_req_valid %b act_tready %b base_ready %b res_valid %b",
                       wt_tready, wt_req_valid, act_tready, base_ready, res_valid);
                faults++;
            end
        end
    end

    // Fabric side, from the first hclk edge that samples hresetn low
    logic fabric_reset_seen = 1'b0;

    always @(posedge hclk) begin
        if (hresetn === 1'b0) begin
            fabric_reset_seen <= 1'b1;
        end
    end

    always @(negedge hclk) begin
        if (fabric_reset_seen) begin
            checks++;
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                $error("reset_check: unknown AHB-Lite control output: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp);
                faults++;
            end
        end
    end

endmodule

// ======================================================================
// Every clock gate open during reset
// ======================================================================

module reset_check_gate;

    // Partial control's gates clock registers without a reset and take
    // their load terms alone, so they are left out. Its SRAM's gate is not.
    function automatic bit held_in_reset(string path);
        bit partials = 0;
        bit store    = 0;

        for (int i = 0; i + 10 <= path.len(); i++) begin
            partials |= path.substr(i, i + 9) == ".partials.";
        end
        for (int i = 0; i + 7 <= path.len(); i++) begin
            store |= path.substr(i, i + 6) == ".store.";
        end
        return partials && !store;
    endfunction

    bit exempt;

    initial exempt = held_in_reset($sformatf("%m"));

    always @(negedge clock_gate.clk) begin
        if (reset_check_tb.in_reset && !exempt) begin
            reset_check_tb.checks++;
            if (clock_gate.enable !== 1'b1) begin
                $error("reset_check: %m enable is %b during reset", clock_gate.enable);
                reset_check_tb.faults++;
            end
        end
    end

endmodule

bind clock_gate reset_check_gate reset_check_gate_probe ();

// ======================================================================
// Stage registers
// ======================================================================

// Each stage register is held at 1 before reset, and the column and adder
// enables are held at 0 until reset ends. A register that still holds a 1
// after reset was never clocked in reset.
`define RESET_CHECK_HOLD(name) force name = '1;
`define RESET_CHECK_HOLD_ARRAY(name) force name = '{default: '1};
`define RESET_CHECK_RELEASE(name) release name;
`define RESET_CHECK_CLEAR(name) \
    reset_check_tb.checks++; \
    if (name !== '0) begin \
        $error(`"reset_check: %m: name is %h after reset`", name); \
        reset_check_tb.faults++; \
    end
`define RESET_CHECK_CLEAR_ARRAY(name) \
    foreach (name[index]) begin \
        reset_check_tb.checks++; \
        if (name[index] !== '0) begin \
            $error(`"reset_check: %m: name[%0d] is %h after reset`", index, name[index]); \
            reset_check_tb.faults++; \
        end \
    end

`define RESET_CHECK_COLUMN(SCALAR, ARRAY) \
    `SCALAR(dot_column.valid_2) \
    `SCALAR(dot_column.valid_3) \
    `SCALAR(dot_column.valid_4) \
    `SCALAR(dot_column.valid_5) \
    `SCALAR(dot_column.valid_6) \
    `SCALAR(dot_column.valid_7) \
    `SCALAR(dot_column.valid_8) \
    `ARRAY(dot_column.weight_2) \
    `ARRAY(dot_column.operand_2) \
    `ARRAY(dot_column.exponent_2) \
    `SCALAR(dot_column.nan_2) \
    `SCALAR(dot_column.sign_3) \
    `ARRAY(dot_column.exponent_3) \
    `ARRAY(dot_column.product_3) \
    `ARRAY(dot_column.quad_maximum_3) \
    `SCALAR(dot_column.negative_count_3) \
    `SCALAR(dot_column.nan_3) \
    `SCALAR(dot_column.exponent_max_4) \
    `ARRAY(dot_column.shift_4) \
    `SCALAR(dot_column.sign_4) \
    `ARRAY(dot_column.product_4) \
    `SCALAR(dot_column.negative_count_4) \
    `SCALAR(dot_column.nan_4) \
    `ARRAY(dot_column.level_sum_5) \
    `ARRAY(dot_column.level_carry_5) \
    `SCALAR(dot_column.lane_carry_5) \
    `SCALAR(dot_column.aligned_5) \
    `SCALAR(dot_column.correction_low_5) \
    `SCALAR(dot_column.correction_high_5) \
    `SCALAR(dot_column.correction_fill_5) \
    `SCALAR(dot_column.exponent_max_5) \
    `SCALAR(dot_column.nan_5) \
    `SCALAR(dot_column.sum_row_6) \
    `SCALAR(dot_column.carry_row_6) \
    `SCALAR(dot_column.exponent_max_6) \
    `SCALAR(dot_column.nan_6) \
    `SCALAR(dot_column.magnitude_7) \
    `SCALAR(dot_column.sign_7) \
    `SCALAR(dot_column.exponent_max_7) \
    `SCALAR(dot_column.nan_7) \
    `SCALAR(dot_column.sign_8) \
    `SCALAR(dot_column.exponent_8) \
    `SCALAR(dot_column.fraction_8) \
    `SCALAR(dot_column.round_up_8)

`define RESET_CHECK_ADDER(SCALAR, ARRAY) \
    `SCALAR(fp32_adder.valid_9) \
    `SCALAR(fp32_adder.valid_10) \
    `SCALAR(fp32_adder.valid_11) \
    `SCALAR(fp32_adder.valid_12) \
    `SCALAR(fp32_adder.sum_9) \
    `SCALAR(fp32_adder.tag_9) \
    `SCALAR(fp32_adder.sign_10) \
    `SCALAR(fp32_adder.subtract_10) \
    `SCALAR(fp32_adder.exponent_10) \
    `SCALAR(fp32_adder.larger_10) \
    `SCALAR(fp32_adder.smaller_10) \
    `SCALAR(fp32_adder.sticky_limit_10) \
    `SCALAR(fp32_adder.shift_10) \
    `SCALAR(fp32_adder.nan_10) \
    `SCALAR(fp32_adder.infinite_10) \
    `SCALAR(fp32_adder.tag_10) \
    `SCALAR(fp32_adder.sign_11) \
    `SCALAR(fp32_adder.subtract_11) \
    `SCALAR(fp32_adder.exponent_next_11) \
    `SCALAR(fp32_adder.flush_limit_11) \
    `SCALAR(fp32_adder.exponent_top_11) \
    `SCALAR(fp32_adder.result_11) \
    `SCALAR(fp32_adder.nan_11) \
    `SCALAR(fp32_adder.infinite_11) \
    `SCALAR(fp32_adder.tag_11) \
    `SCALAR(fp32_adder.sum_12) \
    `SCALAR(fp32_adder.tag_12)

`define RESET_CHECK_RESULTS(SCALAR, ARRAY) \
    `SCALAR(base_pipeline.valid) \
    `SCALAR(base_pipeline.segment_last) \
    `SCALAR(base_pipeline.up) \
    `SCALAR(base_pipeline.lane) \
    `ARRAY(base_pipeline.entry) \
    `ARRAY(base_pipeline.tag) \
    `SCALAR(base_pipeline.res_valid_12) \
    `SCALAR(base_pipeline.res_column_12) \
    `SCALAR(base_pipeline.res_token_12) \
    `SCALAR(base_pipeline.segment_done_12)

// ======================================================================
// Columns
// ======================================================================

module reset_check_column;

    initial begin
        force dot_column.column_enable = 1'b0;
        `RESET_CHECK_COLUMN(RESET_CHECK_HOLD, RESET_CHECK_HOLD_ARRAY)
        wait (!reset_check_tb.preset);
        `RESET_CHECK_COLUMN(RESET_CHECK_RELEASE, RESET_CHECK_RELEASE)
        wait (!reset_check_tb.enables_low);
        release dot_column.column_enable;
    end

    // Judged before the enable can open the gate again
    always @(reset_check_tb.registers_judged) begin
        `RESET_CHECK_COLUMN(RESET_CHECK_CLEAR, RESET_CHECK_CLEAR_ARRAY)
    end

endmodule

bind dot_column reset_check_column reset_check_column_probe ();

// ======================================================================
// Adders
// ======================================================================

module reset_check_adder;

    initial begin
        force fp32_adder.adder_enable = 1'b0;
        `RESET_CHECK_ADDER(RESET_CHECK_HOLD, RESET_CHECK_HOLD_ARRAY)
        wait (!reset_check_tb.preset);
        `RESET_CHECK_ADDER(RESET_CHECK_RELEASE, RESET_CHECK_RELEASE)
        wait (!reset_check_tb.enables_low);
        release fp32_adder.adder_enable;
    end

    always @(reset_check_tb.registers_judged) begin
        `RESET_CHECK_ADDER(RESET_CHECK_CLEAR, RESET_CHECK_CLEAR_ARRAY)
    end

endmodule

bind fp32_adder reset_check_adder reset_check_adder_probe ();

// ======================================================================
// Result pipeline
// ======================================================================

module reset_check_results;

    initial begin
        `RESET_CHECK_RESULTS(RESET_CHECK_HOLD, RESET_CHECK_HOLD_ARRAY)
        wait (!reset_check_tb.preset);
        `RESET_CHECK_RESULTS(RESET_CHECK_RELEASE, RESET_CHECK_RELEASE)
    end

    always @(reset_check_tb.registers_judged) begin
        `RESET_CHECK_RESULTS(RESET_CHECK_CLEAR, RESET_CHECK_CLEAR_ARRAY)
    end

endmodule

bind base_pipeline reset_check_results reset_check_results_probe ();
