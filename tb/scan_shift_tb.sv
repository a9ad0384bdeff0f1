// ======================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 12;
    localparam int EXTRA  = 32;

    // Both clocks shift at 100 MHz on the tester. hclk runs a little slower
    // here, so that a chain that mixes the clocks loses its pattern.
    localparam real CLK_PERIOD  = 10.0;
    localparam real HCLK_PERIOD = 13.0;

    // ==================================================================
    // Clocks and ports
    // ==================================================================

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(HCLK_PERIOD / 2.0) hclk = !hclk;

    logic         rst_n         = 1'b1;
    logic         hresetn       = 1'b1;
    logic         wt_tvalid     = 1'b0;
    logic         wt_tready;
    logic [255:0] wt_tdata      = '0;
    logic         wt_tlast      = 1'b0;
    logic         wt_req_valid;
    logic         wt_req_ready  = 1'b0;
    logic [7:0]   wt_req_adapter;
    logic [2:0]   wt_req_tile;
    logic         act_tvalid    = 1'b0;
    logic         act_tready;
    logic [127:0] act_tdata     = '0;
    logic         act_tuser     = 1'b0;
    logic         act_tlast     = 1'b0;
    logic         base_valid    = 1'b0;
    logic         base_ready;
    logic [127:0] base_data     = '0;
    logic [9:0]   base_column   = '0;
    logic [2:0]   base_token    = '0;
    logic         res_valid;
    logic [127:0] res_data;
    logic [9:0]   res_column;
    logic [2:0]   res_token;
    logic         ahb_hsel      = 1'b0;
    logic [11:0]  ahb_haddr     = '0;
    logic [1:0]   ahb_htrans    = '0;
    logic         ahb_hwrite    = 1'b0;
    logic [2:0]   ahb_hsize     = '0;
    logic [2:0]   ahb_hburst    = '0;
    logic [3:0]   ahb_hprot     = '0;
    logic [31:0]  ahb_hwdata    = '0;
    logic         ahb_hready    = 1'b1;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en       = 1'b1;
    logic [11:0]  scan_in       = '0;
    logic [11:0]  scan_out;

    padauk_lora dut (.*);

    // ==================================================================
    // Chains
    // ==================================================================

    // One line a chain: length, inversion parity and clock (0 clk, 1 hclk)
    int   chain_length [CHAINS];
    int   chain_parity [CHAINS];
    int   chain_clock  [CHAINS];
    int   chain_faults [CHAINS];
    int   chain_checks [CHAINS];
    logic chain_done   [CHAINS];
    logic loaded = 1'b0;
    int   seed   = 1;

    initial begin
        string path;
        int    file;
        int    fields;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: no +chains=FILE given");
        end
        void'($value$plusargs("seed=%d", seed));
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", path);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            fields = $fscanf(file, "%d %d %d\n", chain_length[chain], chain_parity[chain], chain_clock[chain]);
            if (fields != 3 || chain_length[chain] < 1) begin
                $fatal(1, "scan_shift: line %0d of %s is not 'length parity clock'", chain + 1, path);
            end
        end
        $fclose(file);
        loaded = 1'b1;
    end

    // ==================================================================
    // Shift and compare
    // ==================================================================

    // Chain i sees, before the clock edge after edge c, the bit that was
    // driven before edge c - length + 1, inverted when its parity is 1.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
        logic [31:0] lfsr;
        logic        driven [$];
        int          edges;
        logic        expected;

        initial begin
            chain_done[chain]   = 1'b0;
            chain_faults[chain] = 0;
            chain_checks[chain] = 0;
            wait (loaded);
            lfsr = 32'hACE1_0001 ^ (32'(chain) * 32'h9E37_79B9) ^ 32'(seed);
            scan_in[chain] = lfsr[0];
            driven.push_back(lfsr[0]);
            edges = 0;

            while (edges < chain_length[chain] + EXTRA) begin
                if (chain_clock[chain] == 1) begin
                    @(negedge hclk);
                end else begin
                    @(negedge clk);
                end
                edges++;

                if (edges >= chain_length[chain]) begin
                    expected = driven[edges - chain_length[chain]] ^ chain_parity[chain][0];
                    chain_checks[chain]++;
                    if (scan_out[chain] !== expected) begin
                        chain_faults[chain]++;
                        if (chain_faults[chain] <= 4) begin
                            $error("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
                        end
                    end
                end

                lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA300_0001 : 32'h0);
                scan_in[chain] = lfsr[0];
                driven.push_back(lfsr[0]);
            end
            chain_done[chain] = 1'b1;
        end
    end

    // ==================================================================
    // Summary
    // ==================================================================

    initial begin
        int faults;

        wait (loaded);
        for (int chain = 0; chain < CHAINS; chain++) begin
            wait (chain_done[chain]);
        end
        faults = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %2d  %s  length %5d  parity %0d  checks %3d  faults %3d",
                     chain, chain_clock[chain] == 1 ? "hclk" : "clk ", chain_length[chain],
                     chain_parity[chain], chain_checks[chain], chain_faults[chain]);
            faults += chain_faults[chain];
            if (chain_checks[chain] == 0) begin
                $error("scan_shift: chain %0d was never checked", chain);
            end
        end
        $display("scan_shift: %0d faults", faults);
        $finish;
    end

endmodule
