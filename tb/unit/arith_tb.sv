// ======================================================================
// arith_tb.sv
// Unit testbench of the arithmetic units
// ======================================================================

`timescale 1ns/1ps

module arith_tb;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    // Random cases for each unit, +random_cases=N on the command line
    localparam int RANDOM_DEFAULT = 100000;
    localparam int REPORT_LIMIT   = 12;
    localparam int TIE_MINIMUM    = 20;

    localparam longint COLUMN_LATENCY  = 7;
    localparam longint ADDER_LATENCY   = 4;
    localparam longint REQUANT_LATENCY = 2;

    int random_cases;

    // ------------------------------------------------------------------
    // Clock, reset and counts
    // ------------------------------------------------------------------

    logic   clk = 1'b0;
    logic   rst = 1'b1;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    int errors = 0;
    int reference_errors = 0;
    int chunk_ties = 0;
    int add_ties = 0;
    int requant_ties = 0;
    int chunk_cross_checks = 0;
    int add_cross_checks = 0;
    int truncated_chunks = 0;

    task automatic report_error(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("arith_tb: cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------
    // Reference: FP32 rounding
    // ------------------------------------------------------------------

    // Rounds (-1)^negative x magnitude x 2^scale to FP32 by round to
    // nearest even. Results below 2^-126 become zero of their sign and
    // results of 2^128 or more become infinity. magnitude is not zero.
    function automatic logic [31:0] round_to_fp32(input bit negative, input logic [299:0] magnitude,
                                                  input int scale, output bit tie);
        int          top;
        int          exponent;
        int          shift;
        logic [299:0] kept;
        logic [299:0] remainder;
        logic [299:0] half;

        tie = 1'b0;
        top = 0;
        for (int bit_index = 0; bit_index < 300; bit_index++) begin
            if (magnitude[bit_index]) begin
                top = bit_index;
            end
        end
        exponent = top + scale;
        if (exponent < -126) begin
            return {negative, 31'd0};
        end

        shift = top - 23;
        if (shift > 0) begin
            kept      = magnitude >> shift;
            remainder = magnitude & ((300'd1 << shift) - 300'd1);
            half      = 300'd1 << (shift - 1);
            tie       = remainder == half;
            if (remainder > half || (tie && kept[0])) begin
                kept = kept + 300'd1;
            end
            if (kept[24]) begin
                kept     = kept >> 1;
                exponent = exponent + 1;
            end
        end else begin
            kept = magnitude << (-shift);
        end

        if (exponent > 127) begin
            return {negative, 8'hFF, 23'd0};
        end
        return {negative, 8'(exponent + 127), kept[22:0]};
    endfunction

    // A real rounded to FP32 through its own bits. Every real used here is
    // exact or a double sum of two FP32 values, whose second rounding to
    // FP32 is still correct because a double has over twice the bits.
    function automatic logic [31:0] real_to_fp32(input real value, output bit tie);
        logic [63:0]  bits;
        logic [299:0] magnitude;

        bits = $realtobits(value);
        tie  = 1'b0;
        if (bits[62:0] == '0) begin
            return {bits[63], 31'd0};
        end
        magnitude = 300'({1'b1, bits[51:0]});
        return round_to_fp32(bits[63], magnitude, int'(bits[62:52]) - 1075, tie);
    endfunction

    function automatic real fp32_to_real(input logic [31:0] value);
        int  exponent;
        real magnitude;

        exponent  = value[30:23] == 8'd0 ? 1 : int'(value[30:23]);
        magnitude = real'({value[30:23] != 8'd0, value[22:0]}) * (2.0 ** (exponent - 150));
        return value[31] ? -magnitude : magnitude;
    endfunction

    // ------------------------------------------------------------------
    // Reference: E4M3 chunk sum
    // ------------------------------------------------------------------

    function automatic int e4m3_significand(input logic [7:0] code);
        return code[6:3] == 4'd0 ? int'(code[2:0]) : 8 + int'(code[2:0]);
    endfunction

    function automatic int e4m3_exponent(input logic [7:0] code);
        return code[6:3] == 4'd0 ? -6 : int'(code[6:3]) - 7;
    endfunction

    function automatic bit e4m3_nan(input logic [7:0] code);
        return code[6:0] == 7'h7F;
    endfunction

    function automatic real e4m3_value(input logic [7:0] code);
        real magnitude;

        magnitude = real'(e4m3_significand(code)) * (2.0 ** (e4m3_exponent(code) - 3));
        return code[7] ? -magnitude : magnitude;
    endfunction

    // Each product is P x 2^(Ep - 6). Products are placed in a 32-bit
    // window whose bits 31:24 hold P at the largest Ep, truncated as
    // magnitudes, signed, summed exactly and rounded once to FP32.
    function automatic logic [31:0] reference_chunk(input logic [127:0] weights, input logic [127:0] operands,
                                                    output bit truncated, output bit tie);
        int     product [16];
        int     exponent [16];
        bit     negative [16];
        bit     any_nan;
        bit     any_product;
        int     exponent_max;
        int     distance;
        longint magnitude;
        longint window_sum;

        truncated    = 1'b0;
        tie          = 1'b0;
        any_nan      = 1'b0;
        any_product  = 1'b0;
        exponent_max = 0;
        for (int lane = 0; lane < 16; lane++) begin
            logic [7:0] weight;
            logic [7:0] operand;

            weight         = weights[8*lane +: 8];
            operand        = operands[8*lane +: 8];
            any_nan        = any_nan | e4m3_nan(weight) | e4m3_nan(operand);
            product[lane]  = e4m3_significand(weight) * e4m3_significand(operand);
            exponent[lane] = e4m3_exponent(weight) + e4m3_exponent(operand);
            negative[lane] = weight[7] ^ operand[7];
            if (product[lane] != 0 && (!any_product || exponent[lane] > exponent_max)) begin
                exponent_max = exponent[lane];
                any_product  = 1'b1;
            end
        end
        if (any_nan) begin
            return 32'h7FC00000;
        end
        if (!any_product) begin
            return 32'h00000000;
        end

        window_sum = 0;
        for (int lane = 0; lane < 16; lane++) begin
            if (product[lane] != 0) begin
                distance = exponent_max - exponent[lane];
                if (distance >= 32) begin
                    magnitude = 0;
                end else if (distance <= 24) begin
                    magnitude = longint'(product[lane]) << (24 - distance);
                end else begin
                    magnitude = longint'(product[lane]) >> (distance - 24);
                end
                truncated  = truncated | (distance > 24);
                window_sum = negative[lane] ? window_sum - magnitude : window_sum + magnitude;
            end
        end
        if (window_sum == 0) begin
            return 32'h00000000;
        end
        magnitude = window_sum < 0 ? -window_sum : window_sum;
        return round_to_fp32(window_sum < 0, 300'(magnitude), exponent_max - 30, tie);
    endfunction

    // The exact sum of the products in a real, which the window must match
    // whenever no product lost bits below it
    function automatic logic [31:0] exact_chunk(input logic [127:0] weights, input logic [127:0] operands);
        real sum;
        bit  tie;

        sum = 0.0;
        for (int lane = 0; lane < 16; lane++) begin
            sum = sum + e4m3_value(weights[8*lane +: 8]) * e4m3_value(operands[8*lane +: 8]);
        end
        if (sum == 0.0) begin
            return 32'h00000000;
        end
        return real_to_fp32(sum, tie);
    endfunction

    // ------------------------------------------------------------------
    // Reference: FP32 add
    // ------------------------------------------------------------------

    function automatic bit fp32_nan(input logic [31:0] value);
        return value[30:23] == 8'hFF && value[22:0] != '0;
    endfunction

    function automatic bit fp32_infinite(input logic [31:0] value);
        return value[30:23] == 8'hFF && value[22:0] == '0;
    endfunction

    // Operands as integers in units of 2^-149, summed exactly
    function automatic logic [31:0] reference_add(input logic [31:0] first, input logic [31:0] second,
                                                  output bit tie);
        logic [299:0] first_magnitude;
        logic [299:0] second_magnitude;
        logic [299:0] magnitude;
        bit           negative;

        tie = 1'b0;
        if (fp32_nan(first) || fp32_nan(second)) begin
            return 32'h7FC00000;
        end
        if (fp32_infinite(first) && fp32_infinite(second)) begin
            return first[31] == second[31] ? first : 32'h7FC00000;
        end
        if (fp32_infinite(first)) begin
            return first;
        end
        if (fp32_infinite(second)) begin
            return second;
        end

        first_magnitude  = 300'({first[30:23] != 8'd0, first[22:0]})
                         << (first[30:23] == 8'd0 ? 0 : int'(first[30:23]) - 1);
        second_magnitude = 300'({second[30:23] != 8'd0, second[22:0]})
                         << (second[30:23] == 8'd0 ? 0 : int'(second[30:23]) - 1);
        if (first[31] == second[31]) begin
            magnitude = first_magnitude + second_magnitude;
            negative  = first[31];
        end else if (first_magnitude >= second_magnitude) begin
            magnitude = first_magnitude - second_magnitude;
            negative  = first[31];
        end else begin
            magnitude = second_magnitude - first_magnitude;
            negative  = second[31];
        end
        if (magnitude == '0) begin
            return {first[31] & second[31], 31'd0};
        end
        return round_to_fp32(negative, magnitude, -149, tie);
    endfunction

    // ------------------------------------------------------------------
    // Reference: requantization
    // ------------------------------------------------------------------

    // The nearest of the 127 E4M3 magnitudes, found by search, with ties
    // to the even code. Every magnitude from 448 up gives 448.
    function automatic logic [7:0] reference_requant(input logic [31:0] value, input int scale, output bit tie);
        real magnitude;
        real middle;
        int  lower;

        tie = 1'b0;
        if (fp32_nan(value)) begin
            return 8'h7F;
        end
        if (fp32_infinite(value)) begin
            return {value[31], 7'h7E};
        end
        magnitude = fp32_to_real({1'b0, value[30:0]}) * (2.0 ** scale);
        if (magnitude >= 448.0) begin
            return {value[31], 7'h7E};
        end

        lower = 0;
        for (int code = 1; code < 8'h7F; code++) begin
            if (e4m3_value(8'(code)) <= magnitude) begin
                lower = code;
            end
        end
        if (e4m3_value(8'(lower)) == magnitude) begin
            return {value[31], 7'(lower)};
        end
        middle = (e4m3_value(8'(lower)) + e4m3_value(8'(lower + 1))) / 2.0;
        tie    = magnitude == middle;
        if (magnitude > middle || (tie && lower[0])) begin
            return {value[31], 7'(lower + 1)};
        end
        return {value[31], 7'(lower)};
    endfunction

    // ------------------------------------------------------------------
    // Designs under test
    // ------------------------------------------------------------------

    // Column 0 is built with one lane, column 1 with two
    logic         column_enable [2];
    logic         column_valid_1 [2];
    logic         column_half_1 [2];
    logic         column_lane_1 [2];
    logic         column_load_1 [2];
    logic [255:0] column_weight_half0 [2];
    logic [255:0] column_weight_half1 [2];
    logic [127:0] column_operand [2];
    logic         column_valid_8 [2];
    logic [31:0]  column_sum_8 [2];
    logic         scan_en = 1'b0;

    dot_column #(.LANES(1)) column_one (
        .clk            (clk),
        .rst            (rst),
        .column_enable  (column_enable[0]),
        .scan_en        (scan_en),
        .valid_1        (column_valid_1[0]),
        .half_1         (column_half_1[0]),
        .lane_1         (column_lane_1[0]),
        .operand_load_1 (column_load_1[0]),
        .weight_half0   (column_weight_half0[0][127:0]),
        .weight_half1   (column_weight_half1[0][127:0]),
        .operand        (column_operand[0]),
        .valid_8        (column_valid_8[0]),
        .sum_8          (column_sum_8[0])
    );

    dot_column #(.LANES(2)) column_two (
        .clk            (clk),
        .rst            (rst),
        .column_enable  (column_enable[1]),
        .scan_en        (scan_en),
        .valid_1        (column_valid_1[1]),
        .half_1         (column_half_1[1]),
        .lane_1         (column_lane_1[1]),
        .operand_load_1 (column_load_1[1]),
        .weight_half0   (column_weight_half0[1]),
        .weight_half1   (column_weight_half1[1]),
        .operand        (column_operand[1]),
        .valid_8        (column_valid_8[1]),
        .sum_8          (column_sum_8[1])
    );

    logic        adder_enable;
    logic        adder_valid_8;
    logic [31:0] adder_sum_8;
    logic [7:0]  adder_tag_8;
    logic        adder_valid_9;
    logic [31:0] adder_sum_9;
    logic [7:0]  adder_tag_9;
    logic [31:0] adder_operand_9;
    logic        adder_valid_12;
    logic [31:0] adder_sum_12;
    logic [7:0]  adder_tag_12;
    logic [31:0] operand_table [256];

    // The second operand is chosen by the tag during stage 9, as the
    // accumulator multiplexer does
    assign adder_operand_9 = operand_table[adder_tag_9];

    fp32_adder #(.TAG_WIDTH(8)) adder (
        .clk          (clk),
        .rst          (rst),
        .adder_enable (adder_enable),
        .scan_en      (scan_en),
        .valid_8      (adder_valid_8),
        .sum_8        (adder_sum_8),
        .tag_8        (adder_tag_8),
        .valid_9      (adder_valid_9),
        .sum_9        (adder_sum_9),
        .tag_9        (adder_tag_9),
        .operand_9    (adder_operand_9),
        .valid_12     (adder_valid_12),
        .sum_12       (adder_sum_12),
        .tag_12       (adder_tag_12)
    );

    logic              requant_valid_in;
    logic [31:0]       requant_value_in;
    logic signed [6:0] requant_scale_in;
    logic              requant_valid_out;
    logic [7:0]        requant_e4m3_out;

    requantizer requant (
        .clk       (clk),
        .rst       (rst),
        .valid_in  (requant_valid_in),
        .value_in  (requant_value_in),
        .scale_in  (requant_scale_in),
        .valid_out (requant_valid_out),
        .e4m3_out  (requant_e4m3_out)
    );

    // ------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------

    typedef struct {
        logic [31:0]  expected;
        logic [127:0] weights;
        logic [127:0] operands;
        longint       cycle;
    } chunk_item_t;

    typedef struct {
        logic [31:0] expected;
        logic [31:0] first;
        logic [31:0] second;
        logic [7:0]  tag;
        longint      cycle;
    } add_item_t;

    typedef struct {
        logic [7:0]  expected;
        logic [31:0] value;
        int          scale;
        longint      cycle;
    } requant_item_t;

    chunk_item_t   chunk_expected_one [$];
    chunk_item_t   chunk_expected_two [$];
    add_item_t     add_expected [$];
    requant_item_t requant_expected [$];

    typedef struct {
        logic [127:0] weights;
        logic [127:0] operands;
        logic [31:0]  anchor;
    } chunk_case_t;

    typedef struct {
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] anchor;
    } add_case_t;

    typedef struct {
        logic [31:0] value;
        int          scale;
        logic [7:0]  anchor;
    } requant_case_t;

    chunk_case_t   chunk_cases [$];
    add_case_t     add_cases [$];
    requant_case_t requant_cases [$];

    // ------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------

    // Lanes not named are zero
    function automatic chunk_case_t make_chunk(input logic [7:0] weight_codes [], input logic [7:0] operand_codes [],
                                               input logic [31:0] anchor);
        chunk_case_t chunk;

        chunk.weights  = '0;
        chunk.operands = '0;
        chunk.anchor   = anchor;
        for (int lane = 0; lane < weight_codes.size(); lane++) begin
            chunk.weights[8*lane +: 8]  = weight_codes[lane];
            chunk.operands[8*lane +: 8] = operand_codes[lane];
        end
        return chunk;
    endfunction

    task automatic add_chunk_cases();
        logic [7:0] all_max [] = '{16{8'h7E}};
        logic [7:0] all_tiny [] = '{16{8'h01}};
        chunk_case_t chunk;

        // Largest exponent 16, where -2^-18 truncates to zero and the sum is +0
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h81}, '{8'h7E, 8'h7E, 8'h01}, 32'h00000000));
        chunk_cases.push_back(make_chunk('{8'h00}, '{8'h00}, 32'h00000000));
        chunk_cases.push_back(make_chunk('{16{8'h80}}, '{8'h38, 8'h7E, 8'hB9, 8'h01, 8'h22, 8'h7E, 8'h80, 8'h11,
                                                      8'h38, 8'h7E, 8'hB9, 8'h01, 8'h22, 8'h7E, 8'h80, 8'h11}, 32'h00000000));
        chunk_cases.push_back(make_chunk('{8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h7F}, '{8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38},
                                         32'h7FC00000));
        chunk_cases.push_back(make_chunk('{8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h00},
                                         '{8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'hFF},
                                         32'h7FC00000));
        chunk_cases.push_back(make_chunk('{8'h00, 8'h00, 8'h00, 8'hFF}, '{8'h00, 8'h00, 8'h00, 8'h00}, 32'h7FC00000));
        chunk_cases.push_back(make_chunk(all_max, all_max, 32'h4A440000));
        chunk = make_chunk(all_max, all_max, 32'hCA440000);
        chunk.weights = {16{8'hFE}};
        chunk_cases.push_back(chunk);
        chunk_cases.push_back(make_chunk('{8'h01}, '{8'h01}, 32'h36800000));
        chunk_cases.push_back(make_chunk(all_tiny, all_tiny, 32'h38800000));
        chunk_cases.push_back(make_chunk('{8'h55, 8'hD5}, '{8'h33, 8'h33}, 32'h00000000));

        // Rounding ties: 448^2 plus half an FP32 ulp, then one and a half
        chunk_cases.push_back(make_chunk('{8'h7E, 8'h48}, '{8'h7E, 8'h01}, 32'h48440000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'h48, 8'h48}, '{8'h7E, 8'h01, 8'h02}, 32'h48440002));
        chunk_cases.push_back(make_chunk('{8'hFE, 8'hC8}, '{8'h7E, 8'h01}, 32'hC8440000));
        chunk_cases.push_back(make_chunk('{8'hFE, 8'hC8, 8'hC8}, '{8'h7E, 8'h01, 8'h02}, 32'hC8440002));

        // Window edge at distances 23, 24, 25 and 28, the largest possible.
        // The negative products show that the magnitude is truncated.
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h0F}, '{8'h7E, 8'h7E, 8'h37}, 32'h3CE10000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h0F}, '{8'h7E, 8'h7E, 8'h2F}, 32'h3C610000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h0F}, '{8'h7E, 8'h7E, 8'h27}, 32'h3BE00000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h07}, '{8'h7E, 8'h7E, 8'h07}, 32'h39400000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h8F}, '{8'h7E, 8'h7E, 8'h27}, 32'hBBE00000));
        chunk_cases.push_back(make_chunk('{8'h7E, 8'hFE, 8'h87}, '{8'h7E, 8'h7E, 8'h07}, 32'hB9400000));
    endtask

    task automatic add_adder_cases();
        logic [31:0] table_values [][3] = '{
            // Ties and rounding near 1.0
            '{32'h3F800000, 32'h33800000, 32'h3F800000},
            '{32'h3F800001, 32'h33800000, 32'h3F800002},
            '{32'h3F800000, 32'h33800001, 32'h3F800001},
            '{32'h3F800000, 32'hB3800000, 32'h3F7FFFFF},
            '{32'h3F800000, 32'hB3000000, 32'h3F800000},
            '{32'h3F800000, 32'hB3C00000, 32'h3F7FFFFE},
            '{32'h3F800000, 32'hB3400000, 32'h3F7FFFFF},
            '{32'h4B800000, 32'h3F800000, 32'h4B800000},
            '{32'h4B800001, 32'h3F800000, 32'h4B800002},
            '{32'h3F800000, 32'h32800000, 32'h3F800000},
            '{32'h3F800000, 32'hB2800000, 32'h3F800000},
            // Cancellation and signed zeros
            '{32'h3F800000, 32'hBF800000, 32'h00000000},
            '{32'h3F800001, 32'hBF800000, 32'h34000000},
            '{32'hC0490FDB, 32'h40490FDB, 32'h00000000},
            '{32'h80000000, 32'h80000000, 32'h80000000},
            '{32'h00000000, 32'h80000000, 32'h00000000},
            '{32'h80000000, 32'h00000000, 32'h00000000},
            '{32'h00000000, 32'h00000000, 32'h00000000},
            '{32'h3F800000, 32'h00000000, 32'h3F800000},
            // Subnormal operands and flushed results
            '{32'h00000001, 32'h00000001, 32'h00000000},
            '{32'h80000001, 32'h80000001, 32'h80000000},
            '{32'h00000001, 32'h80000000, 32'h00000000},
            '{32'h00800000, 32'h80000001, 32'h00000000},
            '{32'h80800000, 32'h00000001, 32'h80000000},
            '{32'h00400000, 32'h00400000, 32'h00800000},
            '{32'h00800000, 32'h00000001, 32'h00800001},
            '{32'h3F800000, 32'h00000001, 32'h3F800000},
            // Infinities and NaN
            '{32'h7F800000, 32'h3F800000, 32'h7F800000},
            '{32'h7F800000, 32'hFF800000, 32'h7FC00000},
            '{32'hFF800000, 32'hFF800000, 32'hFF800000},
            '{32'h7F800000, 32'h7F800000, 32'h7F800000},
            '{32'h7FC00000, 32'h3F800000, 32'h7FC00000},
            '{32'h7F800001, 32'h00000000, 32'h7FC00000},
            '{32'hFFFFFFFF, 32'h7F800000, 32'h7FC00000},
            '{32'h3F800000, 32'hFF800001, 32'h7FC00000},
            // Overflow
            '{32'h7F7FFFFF, 32'h7F7FFFFF, 32'h7F800000},
            '{32'h7F7FFFFF, 32'h73000000, 32'h7F800000},
            '{32'h7F7FFFFF, 32'h72FFFFFF, 32'h7F7FFFFF},
            '{32'hFF7FFFFF, 32'hF3000000, 32'hFF800000}
        };

        foreach (table_values[index]) begin
            add_case_t item;

            item.first  = table_values[index][0];
            item.second = table_values[index][1];
            item.anchor = table_values[index][2];
            add_cases.push_back(item);
            item.first  = table_values[index][1];
            item.second = table_values[index][0];
            add_cases.push_back(item);
        end
    endtask

    task automatic add_requant_cases();
        logic [31:0] values [] = '{
            32'h7FC00000, 32'hFFC00000, 32'h7F800001, 32'h7F800000, 32'hFF800000, 32'h00000000, 32'h80000000,
            32'h43E00000, 32'h43E08000, 32'h43E80000, 32'h43F00000, 32'h7149F2CA, 32'hC3FA0000, 32'h3F800000,
            32'h3F880000, 32'h3F980000, 32'h3B000000, 32'h3A800000, 32'hBA800000, 32'h3AC00000, 32'h3B400000,
            32'h3BF00000, 32'h3C700000, 32'h0DA24260, 32'h8DA24260, 32'h3F800000, 32'h3F800000, 32'h00000001,
            32'h80400000, 32'h71800000, 32'h3F800000, 32'h3F800000, 32'h43E00000, 32'h43700000, 32'h43780000,
            32'hBF800000, 32'h3B7FFFFF, 32'h43DFFFFF
        };
        int scales [] = '{
            0, 0, 0, 0, 0, 0, 0,
            0, 0, 0, 0, 0, 0, 8,
            0, 0, 0, 0, 0, 0, 0,
            0, 0, 0, 0, -64, 63, 63,
            63, -64, -9, -10, -1, 0, 0,
            -10, 0, 0
        };
        logic [7:0] anchors [] = '{
            8'h7F, 8'h7F, 8'h7F, 8'h7E, 8'hFE, 8'h00, 8'h80,
            8'h7E, 8'h7E, 8'h7E, 8'h7E, 8'h7E, 8'hFE, 8'h78,
            8'h38, 8'h3A, 8'h01, 8'h00, 8'h80, 8'h01, 8'h02,
            8'h04, 8'h08, 8'h00, 8'h80, 8'h00, 8'h7E, 8'h00,
            8'h80, 8'h7E, 8'h01, 8'h00, 8'h76, 8'h77, 8'h78,
            8'h80, 8'h02, 8'h7E
        };

        foreach (values[index]) begin
            requant_case_t item;

            item.value  = values[index];
            item.scale  = scales[index];
            item.anchor = anchors[index];
            requant_cases.push_back(item);
        end
    endtask

    // Anchors hold the reference itself to hand-worked values
    task automatic check_anchors();
        bit truncated;
        bit tie;

        foreach (chunk_cases[index]) begin
            logic [31:0] result;

            result = reference_chunk(chunk_cases[index].weights, chunk_cases[index].operands, truncated, tie);
            if (result !== chunk_cases[index].anchor) begin
                reference_errors++;
                report_error($sformatf("reference chunk case %0d gives %h, worked value %h",
                                       index, result, chunk_cases[index].anchor));
            end
        end
        foreach (add_cases[index]) begin
            logic [31:0] result;

            result = reference_add(add_cases[index].first, add_cases[index].second, tie);
            if (result !== add_cases[index].anchor) begin
                reference_errors++;
                report_error($sformatf("reference add %h + %h gives %h, worked value %h", add_cases[index].first,
                                       add_cases[index].second, result, add_cases[index].anchor));
            end
        end
        foreach (requant_cases[index]) begin
            logic [7:0] result;

            result = reference_requant(requant_cases[index].value, requant_cases[index].scale, tie);
            if (result !== requant_cases[index].anchor) begin
                reference_errors++;
                report_error($sformatf("reference requant %h x 2^%0d gives %h, worked value %h",
                                       requant_cases[index].value, requant_cases[index].scale, result,
                                       requant_cases[index].anchor));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Random stimulus
    // ------------------------------------------------------------------

    function automatic logic [7:0] random_code(input int exponent_low, input int exponent_high);
        logic [7:0] code;

        code[7]   = 1'($urandom_range(1, 0));
        code[6:3] = 4'($urandom_range(exponent_high, exponent_low));
        code[2:0] = 3'($urandom_range(7, 0));
        if (code[6:0] == 7'h7F) begin
            code[2:0] = 3'($urandom_range(6, 0));
        end
        return code;
    endfunction

    function automatic logic [7:0] extreme_code();
        logic [7:0] codes [8] = '{8'h7E, 8'hFE, 8'h01, 8'h81, 8'h00, 8'h80, 8'h08, 8'h88};

        return codes[$urandom_range(7, 0)];
    endfunction

    // Returns whether the operand must be loaded with the chunk
    function automatic bit random_chunk(output logic [127:0] weights, output logic [127:0] operands);
        int choice;
        int base;
        bit load;

        load   = 1'b1;
        choice = $urandom_range(99, 0);
        for (int lane = 0; lane < 16; lane++) begin
            weights[8*lane +: 8]  = random_code(0, 15);
            operands[8*lane +: 8] = random_code(0, 15);
        end

        if (choice < 20) begin
            load = 1'($urandom_range(1, 0));
        end else if (choice < 35) begin
            base = $urandom_range(14, 0);
            for (int lane = 0; lane < 16; lane++) begin
                weights[8*lane +: 8]  = random_code(base, base + 1);
                operands[8*lane +: 8] = random_code(base, base + 1);
            end
        end else if (choice < 50) begin
            for (int lane = 0; lane < 16; lane++) begin
                if ($urandom_range(1, 0) == 1) begin
                    weights[8*lane +: 8]  = random_code(11, 15);
                    operands[8*lane +: 8] = random_code(11, 15);
                end else begin
                    weights[8*lane +: 8]  = random_code(0, 3);
                    operands[8*lane +: 8] = random_code(0, 3);
                end
            end
        end else if (choice < 62) begin
            for (int pair = 0; pair < 8; pair++) begin
                weights[16*pair+8 +: 8]  = weights[16*pair +: 8] ^ 8'h80;
                operands[16*pair+8 +: 8] = operands[16*pair +: 8];
            end
            for (int count = $urandom_range(3, 0); count > 0; count--) begin
                int lane;

                lane = $urandom_range(15, 0);
                weights[8*lane +: 8]  = random_code(0, 8);
                operands[8*lane +: 8] = random_code(0, 8);
            end
        end else if (choice < 72) begin
            weights  = '0;
            operands = '0;
            for (int count = $urandom_range(3, 1); count > 0; count--) begin
                int lane;

                lane = $urandom_range(15, 0);
                weights[8*lane +: 8]  = random_code(0, 15);
                operands[8*lane +: 8] = random_code(0, 15);
            end
            for (int lane = 0; lane < 16; lane++) begin
                if ($urandom_range(1, 0) == 1 && weights[8*lane +: 8] == 8'h00) begin
                    weights[8*lane +: 8] = 8'h80;
                end
            end
        end else if (choice < 80) begin
            for (int lane = 0; lane < 16; lane++) begin
                weights[8*lane +: 8]  = random_code(0, 0);
                operands[8*lane +: 8] = random_code(0, $urandom_range(1, 0) == 1 ? 0 : 8);
            end
        end else if (choice < 86) begin
            for (int lane = 0; lane < 16; lane++) begin
                weights[8*lane +: 8]  = extreme_code();
                operands[8*lane +: 8] = extreme_code();
            end
        end else if (choice < 90) begin
            if ($urandom_range(1, 0) == 1) begin
                weights[8*$urandom_range(15, 0) +: 8] = $urandom_range(1, 0) == 1 ? 8'h7F : 8'hFF;
            end else begin
                operands[8*$urandom_range(15, 0) +: 8] = $urandom_range(1, 0) == 1 ? 8'h7F : 8'hFF;
            end
        end else begin
            load = 1'b0;
        end
        return load;
    endfunction

    function automatic logic [31:0] random_fp32(input int exponent_low, input int exponent_high);
        return {1'($urandom_range(1, 0)), 8'($urandom_range(exponent_high, exponent_low)), 23'($urandom())};
    endfunction

    function automatic logic [31:0] special_fp32();
        logic [31:0] values [14] = '{
            32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFF800001,
            32'h00800000, 32'h80800000, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h3F800000, 32'hBF800000,
            32'h00000001, 32'h807FFFFF
        };

        return values[$urandom_range(13, 0)];
    endfunction

    task automatic random_add(output logic [31:0] first, output logic [31:0] second);
        int choice;
        int exponent;

        choice = $urandom_range(99, 0);
        first  = $urandom();
        second = $urandom();
        exponent = $urandom_range(254, 1);
        if (choice < 15) begin
            // Uniform bit patterns
        end else if (choice < 35) begin
            first  = random_fp32(exponent, exponent);
            second = random_fp32(exponent < 4 ? 1 : exponent - 3, exponent > 250 ? 254 : exponent + 3);
        end else if (choice < 45) begin
            second = first ^ 32'h80000000;
            if ($urandom_range(1, 0) == 1) begin
                second[3:0] = 4'($urandom());
            end
        end else if (choice < 55) begin
            first  = random_fp32(0, 2);
            second = random_fp32(0, 2);
        end else if (choice < 62) begin
            first  = random_fp32(250, 254);
            second = random_fp32(250, 254);
        end else if (choice < 75) begin
            first  = random_fp32(exponent < 40 ? 40 : exponent, exponent < 40 ? 40 : exponent);
            second = random_fp32(int'(first[30:23]) - $urandom_range(30, 20), int'(first[30:23]) - 20);
        end else if (choice < 82) begin
            first  = special_fp32();
            second = $urandom_range(1, 0) == 1 ? special_fp32() : random_fp32(0, 254);
        end else begin
            // Half an ulp of the first, or close to it, for ties
            first  = random_fp32(exponent < 30 ? 30 : exponent, exponent < 30 ? 30 : exponent);
            second = {1'($urandom()), 8'(int'(first[30:23]) - $urandom_range(25, 23)), 23'd0};
            if ($urandom_range(3, 0) == 0) begin
                second[1:0] = 2'($urandom());
            end
        end
        if ($urandom_range(1, 0) == 1) begin
            logic [31:0] swap;

            swap   = first;
            first  = second;
            second = swap;
        end
    endtask

    task automatic random_requant(output logic [31:0] value, output int scale);
        int choice;
        int target;
        int exponent;

        choice = $urandom_range(99, 0);
        scale  = int'($urandom_range(127, 0)) - 64;
        target = int'($urandom_range(24, 0)) - 6;
        exponent = 120 + target - scale;
        exponent = exponent < 1 ? 1 : exponent > 254 ? 254 : exponent;
        value    = random_fp32(exponent, exponent);
        if (choice < 35) begin
            // Low fraction bits cleared, so that ties occur
            value[22:0] = value[22:0] & (23'h7FFFFF << $urandom_range(23, 17));
        end else if (choice < 42) begin
            value = special_fp32();
        end else if (choice < 50) begin
            value = $urandom();
        end else if (choice < 55) begin
            scale = int'($urandom_range(94, 0)) - 48;
        end
    endtask

    // ------------------------------------------------------------------
    // Column harness
    // ------------------------------------------------------------------

    logic [127:0] operand_model [2];
    int           column_random_issued [2];
    int           column_directed_next [2];
    int           column_checked [2];
    int           column_idle [2];
    bit           column_draining [2];

    function automatic int column_pending(input int column);
        return column == 0 ? chunk_expected_one.size() : chunk_expected_two.size();
    endfunction

    task automatic check_column(input int column);
        chunk_item_t item;

        if (column_valid_8[column] !== 1'b1) begin
            if (column_valid_8[column] !== 1'b0) begin
                report_error($sformatf("column %0d valid_8 is %b", column, column_valid_8[column]));
            end
            return;
        end
        if (column_pending(column) == 0) begin
            report_error($sformatf("column %0d valid_8 with nothing in flight", column));
            return;
        end
        item = column == 0 ? chunk_expected_one.pop_front() : chunk_expected_two.pop_front();
        column_checked[column]++;
        if (cycle - item.cycle != COLUMN_LATENCY) begin
            report_error($sformatf("column %0d latency %0d", column, cycle - item.cycle));
        end
        if (column_sum_8[column] !== item.expected) begin
            report_error($sformatf("column %0d weights %h operands %h: sum_8 %h, expected %h", column,
                                   item.weights, item.operands, column_sum_8[column], item.expected));
        end
    endtask

    task automatic drive_column(input int column, input bit stop);
        logic [127:0] weights;
        logic [127:0] operands;
        bit           load;
        bit           valid;
        bit           truncated;
        bit           tie;
        chunk_item_t  item;

        column_half_1[column]       = 1'($urandom());
        column_lane_1[column]       = column == 1 ? 1'($urandom()) : 1'b0;
        column_weight_half0[column] = {8{$urandom()}};
        column_weight_half1[column] = {8{$urandom()}};
        column_operand[column]      = {4{$urandom()}};
        column_load_1[column]       = 1'b0;
        column_valid_1[column]      = 1'b0;
        column_enable[column]       = 1'b1;

        // Now and then the column drains and idles with its clock gated
        if (column_idle[column] > 0) begin
            column_idle[column]--;
            column_enable[column] = 1'b0;
            return;
        end
        if (column_draining[column]) begin
            if (column_pending(column) == 0) begin
                column_draining[column] = 1'b0;
                column_idle[column]     = $urandom_range(6, 1);
            end
            return;
        end
        if (stop || $urandom_range(9, 0) == 0) begin
            return;
        end
        if ($urandom_range(400, 0) == 0) begin
            column_draining[column] = 1'b1;
            return;
        end

        valid = 1'b1;
        if (column_directed_next[column] < chunk_cases.size()) begin
            weights  = chunk_cases[column_directed_next[column]].weights;
            operands = chunk_cases[column_directed_next[column]].operands;
            load     = 1'b1;
            column_directed_next[column]++;
        end else if (column_random_issued[column] < random_cases) begin
            load = random_chunk(weights, operands);
            column_random_issued[column]++;
        end else begin
            return;
        end

        if (load) begin
            column_load_1[column]  = 1'b1;
            column_operand[column] = operands;
            operand_model[column]  = operands;
        end else if ($urandom_range(3, 0) == 0) begin
            // A load without a chunk, for the next ones to use
            column_load_1[column]  = 1'b1;
            column_operand[column] = operands;
            operand_model[column]  = operands;
            valid = 1'b0;
        end
        if (column_half_1[column]) begin
            column_weight_half1[column][128*column_lane_1[column] +: 128] = weights;
        end else begin
            column_weight_half0[column][128*column_lane_1[column] +: 128] = weights;
        end
        if (!valid) begin
            if (column_random_issued[column] > 0) begin
                column_random_issued[column]--;
            end
            return;
        end

        column_valid_1[column] = 1'b1;
        item.weights  = weights;
        item.operands = operand_model[column];
        item.expected = reference_chunk(weights, operand_model[column], truncated, tie);
        item.cycle    = cycle;
        chunk_ties       += int'(tie);
        truncated_chunks += int'(truncated);
        if (!truncated && item.expected != 32'h7FC00000) begin
            logic [31:0] exact;

            exact = exact_chunk(weights, operand_model[column]);
            chunk_cross_checks++;
            if (exact !== item.expected) begin
                reference_errors++;
                report_error($sformatf("reference chunk %h . %h: window %h, exact sum %h",
                                       weights, operand_model[column], item.expected, exact));
            end
        end
        if (column == 0) begin
            chunk_expected_one.push_back(item);
        end else begin
            chunk_expected_two.push_back(item);
        end
    endtask

    // ------------------------------------------------------------------
    // Adder harness
    // ------------------------------------------------------------------

    int   add_random_issued;
    int   add_directed_next;
    int   add_checked;
    int   adder_idle;
    bit   adder_draining;
    logic [7:0] next_tag;

    task automatic check_adder();
        add_item_t item;

        if (adder_valid_12 !== 1'b1) begin
            if (adder_valid_12 !== 1'b0) begin
                report_error($sformatf("adder valid_12 is %b", adder_valid_12));
            end
            return;
        end
        if (add_expected.size() == 0) begin
            report_error("adder valid_12 with nothing in flight");
            return;
        end
        item = add_expected.pop_front();
        add_checked++;
        if (cycle - item.cycle != ADDER_LATENCY) begin
            report_error($sformatf("adder latency %0d", cycle - item.cycle));
        end
        if (adder_sum_12 !== item.expected || adder_tag_12 !== item.tag) begin
            report_error($sformatf("adder %h + %h: sum_12 %h tag %h, expected %h tag %h", item.first, item.second,
                                   adder_sum_12, adder_tag_12, item.expected, item.tag));
        end
    endtask

    task automatic drive_adder(input bit stop);
        logic [31:0] first;
        logic [31:0] second;
        bit          tie;
        add_item_t   item;

        adder_valid_8 = 1'b0;
        adder_sum_8   = $urandom();
        adder_tag_8   = 8'($urandom());
        adder_enable  = 1'b1;

        if (adder_idle > 0) begin
            adder_idle--;
            adder_enable = 1'b0;
            return;
        end
        if (adder_draining) begin
            if (add_expected.size() == 0) begin
                adder_draining = 1'b0;
                adder_idle     = $urandom_range(6, 1);
            end
            return;
        end
        if (stop || $urandom_range(9, 0) == 0) begin
            return;
        end
        if ($urandom_range(400, 0) == 0) begin
            adder_draining = 1'b1;
            return;
        end

        if (add_directed_next < add_cases.size()) begin
            first  = add_cases[add_directed_next].first;
            second = add_cases[add_directed_next].second;
            add_directed_next++;
        end else if (add_random_issued < random_cases) begin
            random_add(first, second);
            add_random_issued++;
        end else begin
            return;
        end

        adder_valid_8          = 1'b1;
        adder_sum_8            = first;
        adder_tag_8            = next_tag;
        operand_table[next_tag] = second;
        next_tag++;

        item.first    = first;
        item.second   = second;
        item.tag      = adder_tag_8;
        item.cycle    = cycle;
        item.expected = reference_add(first, second, tie);
        add_ties += int'(tie);
        if (!fp32_nan(first) && !fp32_nan(second) && !fp32_infinite(first) && !fp32_infinite(second)) begin
            logic [31:0] through_real;

            through_real = real_to_fp32(fp32_to_real(first) + fp32_to_real(second), tie);
            add_cross_checks++;
            if (through_real !== item.expected) begin
                reference_errors++;
                report_error($sformatf("reference add %h + %h: exact %h, through a real %h", first, second,
                                       item.expected, through_real));
            end
        end
        add_expected.push_back(item);
    endtask

    // ------------------------------------------------------------------
    // Requantizer harness
    // ------------------------------------------------------------------

    int requant_random_issued;
    int requant_directed_next;
    int requant_checked;

    task automatic check_requant();
        requant_item_t item;

        if (requant_valid_out !== 1'b1) begin
            if (requant_valid_out !== 1'b0) begin
                report_error($sformatf("requantizer valid_out is %b", requant_valid_out));
            end
            return;
        end
        if (requant_expected.size() == 0) begin
            report_error("requantizer valid_out with nothing in flight");
            return;
        end
        item = requant_expected.pop_front();
        requant_checked++;
        if (cycle - item.cycle != REQUANT_LATENCY) begin
            report_error($sformatf("requantizer latency %0d", cycle - item.cycle));
        end
        if (requant_e4m3_out !== item.expected) begin
            report_error($sformatf("requantizer %h x 2^%0d: e4m3_out %h, expected %h", item.value, item.scale,
                                   requant_e4m3_out, item.expected));
        end
    endtask

    task automatic drive_requant(input bit stop);
        logic [31:0]   value;
        int            scale;
        bit            tie;
        requant_item_t item;

        requant_valid_in = 1'b0;
        requant_value_in = $urandom();
        requant_scale_in = 7'($urandom());

        if (stop || $urandom_range(9, 0) == 0) begin
            return;
        end
        if (requant_directed_next < requant_cases.size()) begin
            value = requant_cases[requant_directed_next].value;
            scale = requant_cases[requant_directed_next].scale;
            requant_directed_next++;
        end else if (requant_random_issued < random_cases) begin
            random_requant(value, scale);
            requant_random_issued++;
        end else begin
            return;
        end

        requant_valid_in = 1'b1;
        requant_value_in = value;
        requant_scale_in = 7'(scale);
        item.value       = value;
        item.scale       = scale;
        item.cycle       = cycle;
        item.expected    = reference_requant(value, scale, tie);
        requant_ties    += int'(tie);
        requant_expected.push_back(item);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    function automatic bit all_issued();
        return column_random_issued[0] >= random_cases && column_random_issued[1] >= random_cases
            && add_random_issued >= random_cases && requant_random_issued >= random_cases;
    endfunction

    function automatic bit all_drained();
        return chunk_expected_one.size() == 0 && chunk_expected_two.size() == 0
            && add_expected.size() == 0 && requant_expected.size() == 0;
    endfunction

    task automatic check_outputs();
        check_column(0);
        check_column(1);
        check_adder();
        check_requant();
    endtask

    task automatic drive_inputs(input bit stop);
        drive_column(0, stop);
        drive_column(1, stop);
        drive_adder(stop);
        drive_requant(stop);
    endtask

    // Reset with work in flight. Column 0 has its enable low, so only the
    // reset term of its clock gate can clear the operand register.
    task automatic reset_in_flight();
        for (int step = 0; step < 3; step++) begin
            @(negedge clk);
            check_outputs();
            drive_inputs(1'b1);
            rst              = 1'b1;
            column_enable[0] = 1'b0;
        end
        for (int step = 0; step < 3; step++) begin
            @(negedge clk);
            if (column_valid_8[0] !== 1'b0 || column_valid_8[1] !== 1'b0 || adder_valid_9 !== 1'b0
                || adder_valid_12 !== 1'b0 || requant_valid_out !== 1'b0) begin
                report_error("a valid output is high in reset");
            end
            chunk_expected_one.delete();
            chunk_expected_two.delete();
            add_expected.delete();
            requant_expected.delete();
            operand_model[0] = '0;
            operand_model[1] = '0;
            drive_inputs(1'b1);
            rst              = step < 2;
            column_enable[0] = 1'b0;
        end
    endtask

    initial begin
        longint limit;
        bit     reset_done;

        if (!$value$plusargs("random_cases=%d", random_cases)) begin
            random_cases = RANDOM_DEFAULT;
        end
        add_chunk_cases();
        add_adder_cases();
        add_requant_cases();
        check_anchors();

        foreach (operand_table[index]) begin
            operand_table[index] = '0;
        end
        for (int column = 0; column < 2; column++) begin
            operand_model[column]        = '0;
            column_random_issued[column] = 0;
            column_directed_next[column] = 0;
            column_checked[column]       = 0;
            column_idle[column]          = 0;
            column_draining[column]      = 1'b0;
        end
        add_random_issued     = 0;
        add_directed_next     = 0;
        add_checked           = 0;
        adder_idle            = 0;
        adder_draining        = 1'b0;
        next_tag              = '0;
        requant_random_issued = 0;
        requant_directed_next = 0;
        requant_checked       = 0;
        reset_done            = 1'b0;
        drive_inputs(1'b1);

        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        limit = 64'(random_cases) * 4 + 10000;
        while (!(all_issued() && all_drained()) && cycle < limit) begin
            @(negedge clk);
            check_outputs();
            if (!reset_done && column_random_issued[1] >= random_cases / 2) begin
                reset_done = 1'b1;
                reset_in_flight();
            end else begin
                drive_inputs(1'b0);
            end
        end
        if (cycle >= limit) begin
            report_error("watchdog: the run did not finish");
        end

        if (chunk_ties < TIE_MINIMUM || add_ties < TIE_MINIMUM || requant_ties < TIE_MINIMUM) begin
            report_error($sformatf("too few rounding ties: chunk %0d, add %0d, requant %0d",
                                   chunk_ties, add_ties, requant_ties));
        end
        if (errors == 0) begin
            $display("arith_tb: PASS  chunks %0d and %0d, adds %0d, requantizations %0d, ties %0d/%0d/%0d, truncated chunks %0d, reference cross-checks %0d/%0d",
                     column_checked[0], column_checked[1], add_checked, requant_checked, chunk_ties, add_ties,
                     requant_ties, truncated_chunks, chunk_cross_checks, add_cross_checks);
        end else begin
            $display("arith_tb: FAIL  %0d errors, %0d of them in the reference", errors, reference_errors);
            $fatal(1, "arith_tb failed");
        end
        $finish;
    end

endmodule
