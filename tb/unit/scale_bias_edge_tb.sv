// ======================================================================
// scale_bias_edge_tb.sv
// SCALE_BIAS taken at a segment's first tile request
// ======================================================================

`timescale 1ns/1ps

module scale_bias_edge_tb;

    parameter int COLUMNS = 4;

    localparam int          ROUNDS           = 2;
    localparam int          SEGMENT_D        = 3 * ROUNDS;
    localparam int          SEGMENTS         = 3 * ROUNDS + 1;
    localparam int          BEATS            = 256;
    localparam int          ADAPTER_FIRST    = 16;
    localparam int          OLD_BIAS         = 0;
    localparam int          NEW_BIAS         = 7;
    localparam int          IDLE_BIAS        = 0;
    localparam int          ENABLE_BIAS      = 5;
    localparam logic [31:0] CONTROL_OLD      = 32'h0000_0001;
    localparam logic [31:0] CONTROL_NEW      = 32'h0000_0701;
    localparam logic [31:0] CONTROL_IDLE     = 32'h0000_0000;
    localparam logic [31:0] CONTROL_ENABLE   = 32'h0000_0501;
    localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
    localparam int          POLL_LIMIT       = 40;
    localparam int          IDLE_CYCLES      = 300;
    localparam int          ROUND_LIMIT      = 20000;
    localparam int          REPORT_LIMIT     = 4;

    `include "padauk_lora_arith.svh"

    // Segments of a round: A, then B right behind it, then C once the new
    // configuration is in. B is the segment under test. A last round sends
    // D alone while ENABLE is 0, so D arrives before the write and raises
    // its first request after it.
    localparam int POSITION_A = 0;
    localparam int POSITION_B = 1;
    localparam int POSITION_C = 2;

    int write_delay   [ROUNDS]   = '{17, 300};
    int segment_scale [SEGMENTS] = '{-9, -8, -10, -10, -9, -8, -9};

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("scale_bias_edge_tb: FAIL  %s", message);
    endtask

    function automatic string segment_name(input int segment);
        if (segment == SEGMENT_D) begin
            return "D";
        end
        return $sformatf("%s%0d", (segment % 3 == POSITION_A) ? "A" : (segment % 3 == POSITION_B) ? "B" : "C",
                         segment / 3 + 1);
    endfunction

    // Bias in use before the CONTROL write of the segment's round, choice
    // 0, and the bias written, choice 1
    function automatic int candidate_bias(input int segment, input int choice);
        if (segment == SEGMENT_D) begin
            return (choice == 0) ? IDLE_BIAS : ENABLE_BIAS;
        end
        return (choice == 0) ? OLD_BIAS : NEW_BIAS;
    endfunction

    // Choice that the rule gives each segment: A and B raise their first
    // request before the write, C and D after it
    function automatic int required_choice(input int segment);
        return (segment == SEGMENT_D || segment % 3 == POSITION_C) ? 1 : 0;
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

    // Operands between 0.5 and 3.75 keep every intermediate clear of both
    // the clamp and the subnormal range at either bias, so a bias of 7
    // shows as a factor of 128 in the up projection.
    function automatic logic [7:0] operand(input logic [31:0] h);
        return {h[7], 4'(6 + int'(h[9:8]) % 3), h[2:0]};
    endfunction

    function automatic logic [127:0] weight_lane(input int segment, input int code, input int word, input int lane);
        logic [127:0] value;

        for (int i = 0; i < 16; i++) begin
            value[8*i +: 8] = operand(mix(ADAPTER_FIRST + segment, code, 4 * word + lane, i));
        end
        return value;
    endfunction

    function automatic logic [127:0] activation_beat(input int segment, input int beat);
        logic [127:0] value;

        for (int i = 0; i < 16; i++) begin
            value[8*i +: 8] = operand(mix(1000 + segment, 0, beat, i));
        end
        return value;
    endfunction

    function automatic logic [127:0] base_beat(input int segment, input int group);
        logic [127:0] value;
        logic [31:0]  h;

        for (int j = 0; j < 4; j++) begin
            h                 = mix(2000 + segment, 0, group, j);
            value[32*j +: 32] = {h[31], 8'(119 + int'(h[28:27])), h[22:0]};
        end
        return value;
    endfunction

    // ==================================================================
    // Model
    // ==================================================================

    // Intermediate vector of each segment's single token, one for each
    // candidate bias
    logic [127:0] intermediate [SEGMENTS][2];
    int           saturations = 0;

    task automatic build_intermediates();
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            for (int rank = 0; rank < 16; rank++) begin
                logic [31:0] accumulator;

                accumulator = 32'h0;
                for (int chunk = 0; chunk < 64; chunk++) begin
                    accumulator = fp32_add(accumulator,
                        chunk_sum(weight_lane(segment, 0, 4 * chunk + rank % 4, rank / 4),
                                  activation_beat(segment, chunk)));
                end
                for (int choice = 0; choice < 2; choice++) begin
                    int scale;

                    scale                                      = segment_scale[segment] + candidate_bias(segment, choice);
                    intermediate[segment][choice][8*rank +: 8] = requantize(accumulator, scale);
                    saturations                               += requantize_saturates(accumulator, scale);
                end
            end
        end
    endtask

    function automatic logic [127:0] expected_result(input int segment, input int choice, input int group,
                                                     input logic [127:0] base);
        logic [127:0] value;

        for (int j = 0; j < 4; j++) begin
            value[32*j +: 32] = fp32_add(base[32*j +: 32],
                chunk_sum(weight_lane(segment, 4, group, j), intermediate[segment][choice]));
        end
        return value;
    endfunction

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

    // ==================================================================
    // Weight stream and request edges
    // ==================================================================

    int      tile_segment [$];
    int      tile_code [$];
    int      weight_beat = 0;
    int      request_cycles = 0;
    logic    request_valid_seen = 1'b0;
    realtime previous_edge = 0.0;
    realtime clock_period = 1.0;

    // Edge that raised each segment's down 0 and up 0 requests, and the
    // edge that took the last beat of its up tile
    realtime first_request [SEGMENTS];
    realtime up_request [SEGMENTS];
    realtime up_tile_end [SEGMENTS];

    initial begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            first_request[segment] = -1.0;
            up_request[segment]    = -1.0;
            up_tile_end[segment]   = -1.0;
        end
    end

    always @(posedge clk) begin
        int segment;

        // wt_req_valid sampled high for the first time here was raised by
        // the edge before
        if (wt_req_valid && !request_valid_seen) begin
            segment = int'(wt_req_adapter) - ADAPTER_FIRST;
            if (segment < 0 || segment >= SEGMENTS) begin
                fail($sformatf("request for adapter %0d, which no segment uses", wt_req_adapter));
            end else if (wt_req_tile == 3'b000) begin
                first_request[segment] = previous_edge;
            end else if (wt_req_tile == 3'b100) begin
                up_request[segment] = previous_edge;
            end
        end
        if (wt_req_valid) begin
            request_cycles++;
        end
        request_valid_seen = wt_req_valid;
        clock_period       = $realtime - previous_edge;
        previous_edge      = $realtime;

        if (wt_req_valid && wt_req_ready) begin
            tile_segment.push_back(int'(wt_req_adapter) - ADAPTER_FIRST);
            tile_code.push_back(int'(wt_req_tile));
            if (tile_code.size() > 2) begin
                fail("more than one request ahead of the tile being received");
            end
        end
        if (wt_tvalid && wt_tready) begin
            weight_beat++;
            if (weight_beat == 512) begin
                weight_beat = 0;
                if (tile_code[0] == 3'b100) begin
                    up_tile_end[tile_segment[0]] = $realtime;
                end
                void'(tile_segment.pop_front());
                void'(tile_code.pop_front());
            end
        end
        if (tile_code.size() != 0) begin
            wt_tvalid <= 1'b1;
            wt_tlast  <= weight_beat == 511;
            wt_tdata  <= {weight_lane(tile_segment[0], tile_code[0], weight_beat / 2, 2 * (weight_beat % 2) + 1),
                          weight_lane(tile_segment[0], tile_code[0], weight_beat / 2, 2 * (weight_beat % 2))};
        end else begin
            wt_tvalid <= 1'b0;
        end
    end

    // ==================================================================
    // Activation and base streams
    // ==================================================================

    logic [129:0] activation_queue [$];
    logic [143:0] base_queue [$];
    int           activation_segment = 0;
    int           activations_taken [SEGMENTS];
    realtime      descriptor_taken [SEGMENTS];

    initial begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            activations_taken[segment] = 0;
            descriptor_taken[segment]  = -1.0;
        end
    end

    task automatic send_activations(input int segment);
        logic [127:0] descriptor;

        descriptor        = '0;
        descriptor[7:0]   = 8'(ADAPTER_FIRST + segment);
        descriptor[21:16] = 6'(segment_scale[segment]);
        activation_queue.push_back({1'b1, 1'b0, descriptor});
        for (int beat = 0; beat < 64; beat++) begin
            activation_queue.push_back({1'b0, beat == 63, activation_beat(segment, beat)});
        end
    endtask

    task automatic send_base(input int segment);
        for (int step = 0; step < BEATS; step++) begin
            int group;

            group = (step * 167 + 45 * segment) % BEATS;
            base_queue.push_back({3'(segment), 10'(group), 3'd0, base_beat(segment, group)});
        end
    endtask

    always @(posedge clk) begin
        if (act_tvalid && act_tready) begin
            if (act_tuser) begin
                activation_segment                   = int'(act_tdata[7:0]) - ADAPTER_FIRST;
                descriptor_taken[activation_segment] = $realtime;
            end else begin
                activations_taken[activation_segment]++;
            end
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
            base_valid   <= 1'b1;
            base_column  <= base_queue[0][140:131];
            base_token   <= base_queue[0][130:128];
            base_data    <= base_queue[0][127:0];
            base_segment <= base_queue[0][143:141];
        end else begin
            base_valid <= 1'b0;
        end
    end

    // ==================================================================
    // Result check
    // ==================================================================

    int           expected_segment [$];
    logic [127:0] expected_old [$];
    logic [127:0] expected_new [$];
    logic [12:0]  expected_tag [$];
    int           results [SEGMENTS];
    int           matched_old [SEGMENTS];
    int           matched_new [SEGMENTS];
    int           matched_both [SEGMENTS];
    int           matched_none [SEGMENTS];
    int           tag_errors = 0;
    realtime      last_result [SEGMENTS];

    always @(posedge clk) begin
        if (base_valid && base_ready) begin
            int segment;
            int group;

            segment = int'(base_segment);
            group   = int'(base_column[7:0]);
            expected_segment.push_back(segment);
            expected_old.push_back(expected_result(segment, 0, group, base_data));
            expected_new.push_back(expected_result(segment, 1, group, base_data));
            expected_tag.push_back({base_column, base_token});
        end
        if (res_valid) begin
            int segment;
            bit old_match;
            bit new_match;

            if (expected_segment.size() == 0) begin
                fail("result beat with no accepted base beat");
            end else begin
                segment   = expected_segment.pop_front();
                old_match = res_data == expected_old[0];
                new_match = res_data == expected_new[0];
                if ({res_column, res_token} != expected_tag[0]) begin
                    tag_errors++;
                end
                if (old_match && new_match) begin
                    matched_both[segment]++;
                end else if (old_match) begin
                    matched_old[segment]++;
                end else if (new_match) begin
                    matched_new[segment]++;
                end else begin
                    matched_none[segment]++;
                    if (matched_none[segment] <= REPORT_LIMIT) begin
                        $display("scale_bias_edge_tb: %s beat %0d: got %h, bias %0d gives %h, bias %0d gives %h",
                                 segment_name(segment), results[segment], res_data,
                                 candidate_bias(segment, 0), expected_old[0],
                                 candidate_bias(segment, 1), expected_new[0]);
                    end
                end
                void'(expected_old.pop_front());
                void'(expected_new.pop_front());
                void'(expected_tag.pop_front());
                results[segment]++;
                if (results[segment] == BEATS) begin
                    last_result[segment] = $realtime;
                end
            end
        end
    end

    // ==================================================================
    // AHB-Lite access
    // ==================================================================

    realtime access_done;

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
        read_data   = ahb_hrdata;
        access_done = $realtime;
    endtask

    // Poll STATUS until the compute domain holds the configuration
    task automatic wait_configuration(input string what);
        logic [31:0] status;
        int          polls;

        polls = 0;
        do begin
            ahb_access(1'b0, ADDRESS_STATUS, 32'h0, status);
            polls++;
        end while (status[1:0] != 2'b00 && polls < POLL_LIMIT);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("%s: STATUS %h after %0d reads", what, status, polls));
        end
    endtask

    // ==================================================================
    // Rounds
    // ==================================================================

    function automatic string after_r(input realtime time_value, input realtime edge_r);
        real cycles;

        if (time_value < 0.0) begin
            return "never";
        end
        cycles = (time_value - edge_r) / clock_period;
        return $sformatf("R%s%0.1f", (cycles < 0.0) ? "" : "+", cycles);
    endfunction

    task automatic check_bias(input int segment);
        int    required;
        int    other;
        int    right;
        int    wrong;
        string used;

        required = candidate_bias(segment, required_choice(segment));
        other    = candidate_bias(segment, 1 - required_choice(segment));
        right    = (required_choice(segment) == 0) ? matched_old[segment] : matched_new[segment];
        wrong    = (required_choice(segment) == 0) ? matched_new[segment] : matched_old[segment];
        if (right != 0 && right + matched_both[segment] == BEATS) begin
            used = $sformatf("%0d", required);
        end else if (wrong != 0 && wrong + matched_both[segment] == BEATS) begin
            used = $sformatf("%0d", other);
        end else begin
            used = "of neither model";
        end
        $display("scale_bias_edge_tb: %s scale %0d: %0d beats, bias %0d matched %0d, bias %0d matched %0d, both %0d, neither %0d: used bias %s, required %0d",
                 segment_name(segment), segment_scale[segment], results[segment],
                 candidate_bias(segment, 0), matched_old[segment], candidate_bias(segment, 1), matched_new[segment],
                 matched_both[segment], matched_none[segment], used, required);
        if (results[segment] != BEATS || right == 0 || right + matched_both[segment] != BEATS) begin
            fail($sformatf("%s computed with SCALE_BIAS %s, required %0d (scale %0d + %0d)",
                           segment_name(segment), used, required, segment_scale[segment], required));
        end
    endtask

    task automatic run_round(input int round);
        int          a;
        int          b;
        int          c;
        logic [31:0] unused;
        realtime     write_done;
        realtime     taken;
        realtime     edge_r;

        a = 3 * round + POSITION_A;
        b = 3 * round + POSITION_B;
        c = 3 * round + POSITION_C;

        for (int segment = a; segment <= c; segment++) begin
            send_base(segment);
        end
        send_activations(a);
        send_activations(b);

        fork
            begin
                wait (first_request[b] >= 0.0);
                edge_r = first_request[b];
                repeat (write_delay[round]) @(posedge clk);
                ahb_access(1'b1, ADDRESS_CONTROL, CONTROL_NEW, unused);
                write_done = access_done;
                wait_configuration($sformatf("round %0d, new CONTROL", round + 1));
                taken = access_done;

                // C's descriptor follows only now, so its first request
                // cannot come before the new configuration is in
                send_activations(c);
                wait (results[a] == BEATS && results[b] == BEATS && results[c] == BEATS);
            end
            begin
                repeat (ROUND_LIMIT) @(posedge clk);
                fail($sformatf("round %0d: watchdog, results %0d %0d %0d", round + 1,
                               results[a], results[b], results[c]));
            end
        join_any
        disable fork;

        // Scenario order
        $display("scale_bias_edge_tb: round %0d, write delay %0d: R (%s down 0 raised) at %0.3f ns; in clk cycles, %s up request %s, %s up tile in %s, write done %s, taken by %s, %s last result %s, %s first request %s",
                 round + 1, write_delay[round], segment_name(b), edge_r,
                 segment_name(a), after_r(up_request[a], edge_r), segment_name(a), after_r(up_tile_end[a], edge_r),
                 after_r(write_done, edge_r), after_r(taken, edge_r),
                 segment_name(a), after_r(last_result[a], edge_r),
                 segment_name(c), after_r(first_request[c], edge_r));
        if (!(up_request[a] >= 0.0 && up_request[a] < edge_r && edge_r < up_tile_end[a])) begin
            fail($sformatf("round %0d: %s first request not raised during %s up tile", round + 1,
                           segment_name(b), segment_name(a)));
        end
        if (!(write_done > edge_r && write_done < last_result[a])) begin
            fail($sformatf("round %0d: CONTROL write not between R and the last result of %s", round + 1,
                           segment_name(a)));
        end
        if (!(first_request[c] > taken)) begin
            fail($sformatf("round %0d: %s first request before the new configuration was taken", round + 1,
                           segment_name(c)));
        end

        // Bias of each segment
        for (int segment = a; segment <= c; segment++) begin
            check_bias(segment);
        end

        // Old configuration back for the next round
        ahb_access(1'b1, ADDRESS_CONTROL, CONTROL_OLD, unused);
        wait_configuration($sformatf("round %0d, old CONTROL", round + 1));
    endtask

    // D arrives while ENABLE is 0 and may not start before the write that
    // sets ENABLE with a new SCALE_BIAS
    task automatic run_enable_round();
        int          d;
        int          idle_requests;
        int          idle_activations;
        logic [31:0] unused;
        realtime     idle_done;
        realtime     write_done;
        realtime     taken;

        d = SEGMENT_D;

        ahb_access(1'b1, ADDRESS_CONTROL, CONTROL_IDLE, unused);
        wait_configuration("round 3, CONTROL with ENABLE 0");

        // D into the buffers, no request
        idle_requests = request_cycles;
        send_base(d);
        send_activations(d);
        repeat (IDLE_CYCLES) @(posedge clk);
        idle_requests    = request_cycles - idle_requests;
        idle_activations = activations_taken[d];
        idle_done        = $realtime;

        ahb_access(1'b1, ADDRESS_CONTROL, CONTROL_ENABLE, unused);
        write_done = access_done;
        wait_configuration("round 3, CONTROL with ENABLE 1");
        taken = access_done;

        fork
            wait (results[d] == BEATS);
            begin
                repeat (ROUND_LIMIT) @(posedge clk);
                fail($sformatf("round 3: watchdog, results %0d", results[d]));
            end
        join_any
        disable fork;

        // Scenario order
        $display("scale_bias_edge_tb: round 3, ENABLE 0 for %0d cycles: R (CONTROL %h written) at %0.3f ns; in clk cycles, %s descriptor in %s, %0d of 64 activations in by R-%0.1f, %0d request cycles with ENABLE 0, taken by %s, %s first request %s, last result %s",
                 IDLE_CYCLES, CONTROL_ENABLE, write_done, segment_name(d),
                 after_r(descriptor_taken[d], write_done), idle_activations, (write_done - idle_done) / clock_period,
                 idle_requests, after_r(taken, write_done), segment_name(d),
                 after_r(first_request[d], write_done), after_r(last_result[d], write_done));
        if (!(descriptor_taken[d] >= 0.0 && descriptor_taken[d] < idle_done)) begin
            fail($sformatf("round 3: %s descriptor not accepted while ENABLE was 0", segment_name(d)));
        end
        if (idle_requests != 0) begin
            fail($sformatf("round 3: wt_req_valid high for %0d cycles while ENABLE was 0", idle_requests));
        end
        if (!(first_request[d] > write_done)) begin
            fail($sformatf("round 3: %s first request not raised after the write that sets ENABLE",
                           segment_name(d)));
        end

        check_bias(d);
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        logic [31:0] unused;

        build_intermediates();
        if (saturations != 0) begin
            fail($sformatf("%0d intermediates clamp in the model, so the biases are not told apart", saturations));
        end

        repeat (4) @(posedge hclk);
        hresetn <= 1'b1;
        ahb_access(1'b1, ADDRESS_CONTROL, CONTROL_OLD, unused);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait_configuration("reset");

        for (int round = 0; round < ROUNDS; round++) begin
            run_round(round);
        end
        run_enable_round();

        if (tag_errors != 0) begin
            fail($sformatf("%0d result beats with a wrong column or token", tag_errors));
        end
        if (failures != 0) begin
            $display("scale_bias_edge_tb: FAIL  %0d failures", failures);
            $fatal(1, "scale_bias_edge_tb failed");
        end
        $display("scale_bias_edge_tb: PASS  %0d rounds, B and D on the bias of their first request", ROUNDS + 1);
        $finish;
    end

endmodule
