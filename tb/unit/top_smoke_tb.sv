// ======================================================================
// top_smoke_tb.sv
// Smoke testbench of padauk_lora with its own model
// ======================================================================

`timescale 1ns/1ps

module top_smoke_tb;

    parameter int COLUMNS = 4;

    localparam int SEGMENTS = 6;
    localparam int LATENCY  = (COLUMNS == 4) ? 13 : 14;
    localparam int BIAS     = -2;

    // ==================================================================
    // Arithmetic model
    // ==================================================================

    function automatic logic [31:0] round_fp32(input logic sign, input logic [63:0] magnitude, input int exponent);
        int          msb;
        int          shift;
        int          biased;
        logic [63:0] kept;
        logic [63:0] rest;
        logic [63:0] half;

        if (magnitude == 0) begin
            return {sign, 31'd0};
        end
        msb = 63;
        while (!magnitude[msb]) begin
            msb--;
        end
        if (msb <= 23) begin
            kept = magnitude << (23 - msb);
        end else begin
            shift = msb - 23;
            kept  = magnitude >> shift;
            rest  = magnitude & ((64'd1 << shift) - 1);
            half  = 64'd1 << (shift - 1);
            if (rest > half || (rest == half && kept[0])) begin
                kept = kept + 1;
            end
            if (kept[24]) begin
                kept = kept >> 1;
                msb  = msb + 1;
            end
        end
        biased = msb + exponent + 127;
        if (biased >= 255) begin
            return {sign, 8'hFF, 23'd0};
        end
        if (biased <= 0) begin
            return {sign, 31'd0};
        end
        return {sign, 8'(biased), kept[22:0]};
    endfunction

    // Chunk sum: exact products in a 32-bit window at the largest exponent
    function automatic logic [31:0] chunk_sum(input logic [127:0] a, input logic [127:0] b);
        int     emax;
        bit     any;
        bit     nan;
        longint total;
        int     product [16];
        int     exponent [16];
        bit     sign [16];

        any  = 0;
        nan  = 0;
        emax = 0;
        for (int i = 0; i < 16; i++) begin
            logic [7:0] x;
            logic [7:0] y;
            int         significand_x;
            int         significand_y;

            x = a[8*i +: 8];
            y = b[8*i +: 8];
            if (x[6:0] == 7'h7F || y[6:0] == 7'h7F) begin
                nan = 1;
            end
            significand_x = (x[6:3] != 0) ? 8 + int'(x[2:0]) : int'(x[2:0]);
            significand_y = (y[6:3] != 0) ? 8 + int'(y[2:0]) : int'(y[2:0]);
            product[i]    = significand_x * significand_y;
            exponent[i]   = ((x[6:3] != 0) ? int'(x[6:3]) - 7 : -6) + ((y[6:3] != 0) ? int'(y[6:3]) - 7 : -6);
            sign[i]       = x[7] ^ y[7];
            if (product[i] != 0 && (!any || exponent[i] > emax)) begin
                emax = exponent[i];
                any  = 1;
            end
        end
        if (nan) begin
            return 32'h7FC00000;
        end
        total = 0;
        for (int i = 0; i < 16; i++) begin
            longint window;
            int     distance;

            distance = emax - exponent[i];
            if (product[i] == 0 || distance >= 32) begin
                window = 0;
            end else if (distance <= 24) begin
                window = longint'(product[i]) << (24 - distance);
            end else begin
                window = longint'(product[i]) >> (distance - 24);
            end
            total = sign[i] ? total - window : total + window;
        end
        if (total == 0) begin
            return 32'h0;
        end
        if (total < 0) begin
            return round_fp32(1'b1, 64'(-total), emax - 30);
        end
        return round_fp32(1'b0, 64'(total), emax - 30);
    endfunction

    function automatic logic [31:0] add_fp32(input logic [31:0] a, input logic [31:0] b);
        int          exponent_a;
        int          exponent_b;
        int          exponent_big;
        logic [63:0] aligned_a;
        logic [63:0] aligned_b;
        logic [63:0] magnitude;
        logic        sign;

        if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0)) begin
            return 32'h7FC00000;
        end
        if (a[30:23] == 8'hFF && b[30:23] == 8'hFF) begin
            return (a[31] == b[31]) ? a : 32'h7FC00000;
        end
        if (a[30:23] == 8'hFF) begin
            return a;
        end
        if (b[30:23] == 8'hFF) begin
            return b;
        end
        if (a[30:0] == 0 && b[30:0] == 0) begin
            return {a[31] & b[31], 31'd0};
        end
        exponent_a   = (a[30:23] == 0) ? -126 : int'(a[30:23]) - 127;
        exponent_b   = (b[30:23] == 0) ? -126 : int'(b[30:23]) - 127;
        exponent_big = (exponent_a > exponent_b) ? exponent_a : exponent_b;
        aligned_a    = {40'd0, a[30:23] != 0, a[22:0]} << 30;
        aligned_b    = {40'd0, b[30:23] != 0, b[22:0]} << 30;
        aligned_a    = sticky_shift(aligned_a, exponent_big - exponent_a);
        aligned_b    = sticky_shift(aligned_b, exponent_big - exponent_b);
        if (a[31] == b[31]) begin
            magnitude = aligned_a + aligned_b;
            sign      = a[31];
        end else if (aligned_a >= aligned_b) begin
            magnitude = aligned_a - aligned_b;
            sign      = a[31];
        end else begin
            magnitude = aligned_b - aligned_a;
            sign      = b[31];
        end
        if (magnitude == 0) begin
            return 32'h0;
        end
        return round_fp32(sign, magnitude, exponent_big - 53);
    endfunction

    function automatic logic [63:0] sticky_shift(input logic [63:0] value, input int distance);
        if (distance == 0) begin
            return value;
        end
        if (distance > 60) begin
            return (value != 0) ? 64'd1 : 64'd0;
        end
        return (value >> distance) | (((value & ((64'd1 << distance) - 1)) != 0) ? 64'd1 : 64'd0);
    endfunction

    function automatic logic [7:0] requantize(input logic [31:0] value, input int scale);
        longint mantissa;
        longint quantum_count;
        longint rest;
        longint half;
        int     exponent;
        int     msb;
        int     value_exponent;
        int     quantum_exponent;
        int     shift;
        logic   sign;

        sign = value[31];
        if (value[30:23] == 8'hFF && value[22:0] != 0) begin
            return 8'h7F;
        end
        if (value[30:23] == 8'hFF) begin
            return {sign, 7'h7E};
        end
        if (value[30:0] == 0) begin
            return {sign, 7'd0};
        end
        mantissa = longint'({value[30:23] != 0, value[22:0]});
        exponent = ((value[30:23] == 0) ? -126 : int'(value[30:23]) - 127) - 23 + scale;
        msb      = 23;
        while (!mantissa[msb]) begin
            msb--;
        end
        value_exponent   = msb + exponent;
        quantum_exponent = (value_exponent >= -6) ? value_exponent - 3 : -9;
        shift            = quantum_exponent - exponent;
        if (shift <= 0) begin
            quantum_count = mantissa << (-shift);
        end else if (shift > 40) begin
            quantum_count = 0;
        end else begin
            quantum_count = mantissa >> shift;
            rest          = mantissa & ((longint'(1) << shift) - 1);
            half          = longint'(1) << (shift - 1);
            if (rest > half || (rest == half && quantum_count[0])) begin
                quantum_count = quantum_count + 1;
            end
        end
        if (quantum_exponent == -9) begin
            return {sign, 7'(quantum_count)};
        end
        if (quantum_count == 16) begin
            quantum_count    = 8;
            quantum_exponent = quantum_exponent + 1;
        end
        if (quantum_exponent > 5 || (quantum_exponent == 5 && quantum_count > 14)) begin
            return {sign, 7'h7E};
        end
        return {sign, 4'(quantum_exponent + 10), 3'(quantum_count - 8)};
    endfunction

    // ==================================================================
    // Test data
    // ==================================================================

    function automatic logic [31:0] mix(input int a, input int b, input int c, input int d);
        logic [31:0] h;

        h = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D ^ 32'(d) * 32'h27D4EB2F;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A2D39;
        h = h ^ (h >> 15);
        return h;
    endfunction

    function automatic logic [7:0] e4m3(input logic [31:0] h);
        return (h[6:0] == 7'h7F) ? h[7:0] ^ 8'h01 : h[7:0];
    endfunction

    // Weight lane j of word a of a tile, as 16 E4M3 elements
    function automatic logic [127:0] weight_lane(input int adapter, input int code, input int word, input int lane);
        logic [127:0] value;

        for (int i = 0; i < 16; i++) begin
            value[8*i +: 8] = e4m3(mix(adapter, code, 4 * word + lane, i));
        end
        return value;
    endfunction

    function automatic logic [127:0] activation_beat(input int segment, input int slice, input int token, input int beat);
        logic [127:0] value;

        for (int i = 0; i < 16; i++) begin
            value[8*i +: 8] = e4m3(mix(1000 + segment, 8 * slice + token, beat, i));
        end
        return value;
    endfunction

    function automatic logic [127:0] base_beat(input int segment, input int tile, input int token, input int group);
        logic [127:0] value;
        logic [31:0]  h;

        for (int j = 0; j < 4; j++) begin
            h                = mix(2000 + segment, 8 * tile + token, group, j);
            value[32*j +: 32] = {h[31], 8'(110 + h[30:26]), h[22:0]};
        end
        return value;
    endfunction

    // Segments: one small one, one token over four slices, then the
    // throughput case back to back
    int segment_tokens [SEGMENTS] = '{1, 1, 2, 2, 2, 2};
    int segment_slices [SEGMENTS] = '{1, 4, 4, 4, 4, 4};
    int segment_tiles  [SEGMENTS] = '{1, 2, 4, 4, 4, 4};
    int segment_scale  [SEGMENTS] = '{-6, -7, -8, -7, -9, -8};

    logic [127:0] intermediate [SEGMENTS][8];

    task automatic build_intermediates();
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            for (int token = 0; token < segment_tokens[segment]; token++) begin
                for (int rank = 0; rank < 16; rank++) begin
                    logic [31:0] accumulator;

                    accumulator = 32'h0;
                    for (int slice = 0; slice < segment_slices[segment]; slice++) begin
                        for (int chunk = 0; chunk < 64; chunk++) begin
                            accumulator = add_fp32(accumulator,
                                chunk_sum(weight_lane(segment + 7, slice, 4 * chunk + rank % 4, rank / 4),
                                          activation_beat(segment, slice, token, chunk)));
                        end
                    end
                    intermediate[segment][token][8*rank +: 8] = requantize(accumulator, segment_scale[segment] + BIAS);
                end
            end
        end
    endtask

    // ==================================================================
    // Design
    // ==================================================================

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         wt_tvalid = 1'b0;
    logic         wt_tready;
    logic [255:0] wt_tdata = '0;
    logic         wt_tlast = 1'b0;
    logic         wt_req_valid;
    logic         wt_req_ready = 1'b1;
    logic [7:0]   wt_req_adapter;
    logic [2:0]   wt_req_tile;
    logic         act_tvalid = 1'b0;
    logic         act_tready;
    logic [127:0] act_tdata = '0;
    logic         act_tuser = 1'b0;
    logic         act_tlast = 1'b0;
    logic         base_valid = 1'b0;
    logic         base_ready;
    logic [127:0] base_data = '0;
    logic [9:0]   base_column = '0;
    logic [2:0]   base_token = '0;
    logic [2:0]   base_segment = '0;
    logic         res_valid;
    logic [127:0] res_data;
    logic [9:0]   res_column;
    logic [2:0]   res_token;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic [11:0]  scan_out;

    always #0.4165 clk = !clk;
    always #1.25 hclk = !hclk;

    padauk_lora #(
        .COLUMNS (COLUMNS)
    ) dut (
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
        .ahb_hsize      (3'd2),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'd3),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hreadyout),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ==================================================================
    // Weight stream
    // ==================================================================

    int tile_adapter [$];
    int tile_code [$];
    int weight_beat = 0;
    int requests_seen = 0;

    always @(posedge clk) begin
        if (wt_req_valid && wt_req_ready) begin
            tile_adapter.push_back(int'(wt_req_adapter));
            tile_code.push_back(int'(wt_req_tile));
            requests_seen++;
            if (tile_code.size() > 2) begin
                $error("more than one request ahead of the tile being received");
            end
        end
        if (wt_tvalid && wt_tready) begin
            weight_beat++;
            if (weight_beat == 512) begin
                weight_beat = 0;
                void'(tile_adapter.pop_front());
                void'(tile_code.pop_front());
            end
        end
        if (tile_code.size() != 0) begin
            int word;
            int pair;

            word = weight_beat / 2;
            pair = weight_beat % 2;
            wt_tvalid <= 1'b1;
            wt_tlast  <= weight_beat == 511;
            wt_tdata  <= {weight_lane(tile_adapter[0], tile_code[0], word, 2 * pair + 1),
                          weight_lane(tile_adapter[0], tile_code[0], word, 2 * pair)};
        end else begin
            wt_tvalid <= 1'b0;
        end
    end

    // ==================================================================
    // Activation and base streams
    // ==================================================================

    logic [129:0] activation_queue [$];
    logic [143:0] base_queue [$];

    task automatic build_streams();
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            logic [127:0] descriptor;

            descriptor          = '0;
            descriptor[7:0]     = 8'(segment + 7);
            descriptor[10:8]    = 3'(segment_tokens[segment] - 1);
            descriptor[12:11]   = 2'(segment_slices[segment] - 1);
            descriptor[14:13]   = 2'(segment_tiles[segment] - 1);
            descriptor[21:16]   = 6'(segment_scale[segment]);
            activation_queue.push_back({1'b1, 1'b0, descriptor});
            for (int slice = 0; slice < segment_slices[segment]; slice++) begin
                for (int token = 0; token < segment_tokens[segment]; token++) begin
                    for (int beat = 0; beat < 64; beat++) begin
                        logic last;

                        last = slice == segment_slices[segment] - 1 && token == segment_tokens[segment] - 1 && beat == 63;
                        activation_queue.push_back({1'b0, last, activation_beat(segment, slice, token, beat)});
                    end
                end
            end
            for (int tile = 0; tile < segment_tiles[segment]; tile++) begin
                for (int token = 0; token < segment_tokens[segment]; token++) begin
                    for (int step = 0; step < 256; step++) begin
                        int group;

                        // Each pass takes its groups in a scrambled order
                        group = (step * 167 + 45 * token + 13 * tile) % 256;
                        base_queue.push_back({3'(segment), 10'(256 * tile + group), 3'(token),
                                              base_beat(segment, tile, token, group)});
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (act_tvalid && act_tready) begin
            void'(activation_queue.pop_front());
        end
        if (activation_queue.size() != 0) begin
            act_tvalid <= 1'b1;
            act_tuser  <= activation_queue[0][129];
            act_tlast  <= activation_queue[0][128];
            act_tdata  <= activation_queue[0][127:0];
        end else begin
            act_tvalid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (base_valid && base_ready) begin
            void'(base_queue.pop_front());
        end
        if (base_queue.size() != 0) begin
            base_valid  <= 1'b1;
            base_column  <= base_queue[0][140:131];
            base_token   <= base_queue[0][130:128];
            base_data    <= base_queue[0][127:0];
            base_segment <= base_queue[0][143:141];
        end else begin
            base_valid   <= 1'b0;
        end
    end

    // ==================================================================
    // Result check
    // ==================================================================

    logic [127:0] expected_data [$];
    logic [12:0]  expected_tag [$];
    longint       accepted_cycle [$];
    int           results = 0;
    int           failures = 0;
    int           latency_seen = -1;
    int           results_per_segment [SEGMENTS];
    longint       segment_end [SEGMENTS];

    always @(posedge clk) begin
        if (base_valid && base_ready) begin
            int           segment;
            int           group;
            int           token;
            int           tile;
            logic [127:0] expected;

            segment = int'(base_segment);
            group   = int'(base_column[7:0]);
            tile    = int'(base_column[9:8]);
            token   = int'(base_token);
            for (int j = 0; j < 4; j++) begin
                expected[32*j +: 32] = add_fp32(base_data[32*j +: 32],
                    chunk_sum(weight_lane(segment + 7, 4 + tile, group, j), intermediate[segment][token]));
            end
            expected_data.push_back(expected);
            expected_tag.push_back({base_column, base_token});
            accepted_cycle.push_back(cycle);
        end
        if (res_valid) begin
            int     segment;
            longint latency;

            if (expected_data.size() == 0) begin
                $error("result beat with no accepted base beat");
            end else begin
                latency = cycle - accepted_cycle.pop_front();
                if (latency_seen < 0) begin
                    latency_seen = int'(latency);
                end
                if (latency != LATENCY) begin
                    failures++;
                    $error("latency %0d, expected %0d", latency, LATENCY);
                end
                if ({res_column, res_token} != expected_tag[0] || res_data != expected_data[0]) begin
                    failures++;
                    if (failures < 10) begin
                        $error("result %0d: got %h %h %h, expected %h %h", results, res_column, res_token,
                               res_data, expected_tag[0], expected_data[0]);
                    end
                end
                void'(expected_data.pop_front());
                void'(expected_tag.pop_front());
                segment = segment_of_result(results);
                results++;
                results_per_segment[segment]++;
                if (results_per_segment[segment] == 256 * segment_tiles[segment] * segment_tokens[segment]) begin
                    segment_end[segment] = cycle;
                end
            end
        end
    end

    // ==================================================================
    // AHB-Lite access
    // ==================================================================

    task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(posedge hclk);
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= write;
        ahb_haddr  <= address;
        @(posedge hclk);
        while (!ahb_hreadyout) begin
            @(posedge hclk);
        end
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= data;
        @(posedge hclk);
        while (!ahb_hreadyout) begin
            @(posedge hclk);
        end
        read_data = ahb_hrdata;
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        logic [31:0] value;
        int          expected_tokens;
        real         per_token;

        build_intermediates();
        build_streams();

        repeat (4) @(posedge hclk);
        hresetn <= 1'b1;
        ahb_access(1'b1, 12'h004, 32'h1 | (32'(BIAS & 5'h1F) << 8), value);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        fork
            begin
                wait (results == base_queue_total());
            end
            begin
                repeat (40000) @(posedge clk);
                $error("watchdog: %0d results", results);
            end
        join_any
        repeat (20) @(posedge clk);

        // counters through the snapshot registers
        expected_tokens = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
            expected_tokens += segment_tokens[s];
        end
        ahb_access(1'b0, 12'h010, 32'h0, value);
        if (value != 32'(expected_tokens)) begin
            failures++;
            $error("TOKENS %0d, expected %0d", value, expected_tokens);
        end
        ahb_access(1'b0, 12'h014, 32'h0, value);
        if (value != 32'(SEGMENTS)) begin
            failures++;
            $error("SEGMENTS %0d, expected %0d", value, SEGMENTS);
        end
        // This bench has no model of the requantizer's clamps, so the
        // saturation count in ERRORS[31:24] is only shown here. The
        // top-level testbench checks it against its model in every run.
        ahb_access(1'b0, 12'h01C, 32'h0, value);
        if (value[23:0] != 24'h0) begin
            failures++;
            $error("ERRORS %h", value);
        end
        $display("SATURATIONS %0d", value[31:24]);
        ahb_access(1'b0, 12'h018, 32'h0, value);
        $display("STALLS %0d", value);

        // revision and an idle configuration snapshot
        ahb_access(1'b0, 12'h008, 32'h0, value);
        if (value != 32'h0000_0100) begin
            failures++;
            $error("STATUS %h, expected REVISION 01", value);
        end
        ahb_access(1'b0, 12'h020, 32'h0, value);
        if (value != (32'h8000_0001 | (32'(BIAS & 5'h1F) << 8))) begin
            failures++;
            $error("ACTIVE %h with every segment complete", value);
        end

        per_token = real'(segment_end[SEGMENTS-1] - segment_end[2]) / real'(2 * (SEGMENTS - 3));
        $display("FIGURE latency_cycles %0d", latency_seen);
        $display("FIGURE cycles_per_token %0.1f", per_token);
        if (results != base_queue_total() || failures != 0) begin
            $error("%0d results, %0d failures", results, failures);
            $display("0 passed, 1 failed");
        end else begin
            $display("1 passed, 0 failed");
        end
        $finish;
    end

    function automatic int segment_of_result(input int index);
        int total;

        total = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
            total += 256 * segment_tiles[s] * segment_tokens[s];
            if (index < total) begin
                return s;
            end
        end
        return SEGMENTS - 1;
    endfunction

    function automatic int base_queue_total();
        int total;

        total = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
            total += 256 * segment_tiles[s] * segment_tokens[s];
        end
        return total;
    endfunction

endmodule
