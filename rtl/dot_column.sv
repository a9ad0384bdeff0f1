// ======================================================================
// dot_column.sv
// Sixteen-lane E4M3 dot product with FP32 rounding
// ======================================================================

module dot_column #(
    parameter int LANES = 1
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 column_enable,
    input  logic                 scan_en,
    input  logic                 valid_1,
    input  logic                 half_1,
    input  logic                 lane_1,
    input  logic                 operand_load_1,
    input  logic [LANES*128-1:0] weight_half0,
    input  logic [LANES*128-1:0] weight_half1,
    input  logic [127:0]         operand,
    output logic                 valid_8,
    output logic [31:0]          sum_8
);

    localparam int WIDTH     = 37;
    localparam int MAGNITUDE = WIDTH - 1;

    // ------------------------------------------------------------------
    // Clock gate and valid pipeline
    // ------------------------------------------------------------------

    // The reset has a kept net of its own, from which synthesis buffers
    // this column's reset apart from the rest of the block
    (* keep *) logic column_reset;

    assign column_reset = rst;

    logic gated_clk;

    clock_gate column_gate (
        .clk         (clk),
        .enable      (column_enable | column_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic valid_2;
    logic valid_3;
    logic valid_4;
    logic valid_5;
    logic valid_6;
    logic valid_7;

    always_ff @(posedge clk) begin
        if (column_reset) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: weight read, E4M3 decode and exponent sums
    // ------------------------------------------------------------------

    // A decoded code holds the sign, the significand with its hidden bit,
    // the exponent (1 for a subnormal) and a non-zero flag.
    localparam int DECODED = 10;

    function automatic logic [DECODED-1:0] decode(input logic [7:0] code);
        logic normal;

        normal = code[6:3] != 4'd0;
        return {code[7], normal, code[2:0], code[6:4], code[3] | !normal, code[6:0] != 7'd0};
    endfunction

    function automatic logic decoded_nan(input logic [DECODED-1:0] decoded);
        return decoded[4:1] == 4'hF && decoded[7:5] == 3'h7;
    endfunction

    // The exponents are summed for every weight word that stage 1 may
    // select, and the wide half and lane select comes last.
    localparam int WORDS = 2 * LANES;

    logic [127:0]             weight_words [WORDS];
    logic [$clog2(WORDS)-1:0] word_select;

    if (LANES == 2) begin : two_lanes
        assign weight_words[0] = weight_half0[127:0];
        assign weight_words[1] = weight_half1[127:0];
        assign weight_words[2] = weight_half0[255:128];
        assign weight_words[3] = weight_half1[255:128];
        assign word_select     = {lane_1, half_1};
    end else begin : one_lane
        assign weight_words[0] = weight_half0;
        assign weight_words[1] = weight_half1;
        assign word_select     = half_1;
    end

    // The operand is held decoded between loads
    logic [4:0]            weight_2 [16];
    logic [DECODED-1:0]    operand_2 [16];
    logic [4:0]            exponent_2 [16];
    logic [15:0]           nan_2;
    logic [DECODED-1:0]    weight_decoded [16];
    logic [DECODED-1:0]    operand_next [16];
    (* keep *) logic [4:0] exponent_sum [16];
    logic [15:0]           nan_lane;

    for (genvar lane = 0; lane < 16; lane++) begin : decoders
        logic [DECODED-1:0] word_decoded [WORDS];
        logic [4:0]         word_sum [WORDS];

        assign operand_next[lane] = operand_load_1 ? decode(operand[8*lane +: 8]) : operand_2[lane];

        for (genvar word = 0; word < WORDS; word++) begin : words
            // The sum is carried ahead by hand over kept half sums. Synthesis
            // would otherwise build it from full-adder cells, which cannot be
            // sized up for the wire from the weight banks.
            logic [3:0]            weight_exponent;
            logic [3:0]            operand_exponent;
            (* keep *) logic [3:0] half_sum;
            logic [3:0]            both_set;
            logic [4:1]            carry;
            logic [4:0]            sum;

            assign word_decoded[word] = decode(weight_words[word][8*lane +: 8]);
            assign weight_exponent    = word_decoded[word][4:1];
            assign operand_exponent   = operand_next[lane][4:1];
            assign half_sum           = weight_exponent ^ operand_exponent;
            assign both_set           = weight_exponent & operand_exponent;
            assign carry[1]           = both_set[0];
            assign carry[2]           = both_set[1] | (half_sum[1] & both_set[0]);
            assign carry[3]           = both_set[2] | (half_sum[2] & both_set[1]) | (half_sum[2] & half_sum[1] & both_set[0]);
            assign carry[4]           = both_set[3] | (half_sum[3] & carry[3]);
            assign sum                = {carry[4], half_sum ^ {carry[3:1], 1'b0}};

            // A zero product gets exponent 0, below every real product
            // exponent (2 to 30 with both biases kept), so the search for the
            // largest exponent needs no zero flag.
            assign word_sum[word] = (word_decoded[word][0] && operand_next[lane][0]) ? sum : 5'd0;
        end

        // The selected sum is kept so that the reset is applied behind it,
        // not merged into the sum
        assign weight_decoded[lane] = word_decoded[word_select];
        assign exponent_sum[lane]   = word_sum[word_select];

        assign nan_lane[lane] = decoded_nan(weight_decoded[lane]) | decoded_nan(operand_next[lane]);
    end

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            weight_2   <= '{default: '0};
            operand_2  <= '{default: '0};
            exponent_2 <= '{default: '0};
            nan_2      <= '0;
        end else begin
            for (int lane = 0; lane < 16; lane++) begin
                weight_2[lane] <= weight_decoded[lane][9:5];
            end
            operand_2  <= operand_next;
            exponent_2 <= exponent_sum;
            nan_2      <= nan_lane;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: products and the first exponent levels
    // ------------------------------------------------------------------

    // A negative product is inverted here, off the window path of stage 5
    logic [15:0] sign_product;
    logic [7:0]  significand_product [16];

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            sign_product[lane]        = weight_2[lane][4] ^ operand_2[lane][9];
            significand_product[lane] = (weight_2[lane][3:0] * operand_2[lane][8:5]) ^ {8{sign_product[lane]}};
        end
    end

    // The count of negative products sets the correction row of stage 5
    logic [4:0] negative_count;

    always_comb begin
        negative_count = '0;
        for (int lane = 0; lane < 16; lane++) begin
            negative_count = negative_count + 5'(sign_product[lane]);
        end
    end

    // First two levels of the largest-exponent search, as a choice among
    // four by the six comparisons of a quad, which all run at once. Of
    // equal exponents the later one is chosen.
    logic [4:0] quad_maximum [4];

    for (genvar quad = 0; quad < 4; quad++) begin : quads
        logic [4:0] member [4];
        logic       above [4][4];
        logic [3:0] chosen;

        always_comb begin
            for (int index = 0; index < 4; index++) begin
                member[index] = exponent_2[4*quad+index];
            end
            for (int index = 0; index < 4; index++) begin
                for (int other = 0; other < 4; other++) begin
                    above[index][other] = member[index] > member[other];
                end
            end
            for (int index = 0; index < 4; index++) begin
                chosen[index] = 1'b1;
                for (int other = 0; other < 4; other++) begin
                    if (other < index) begin
                        chosen[index] = chosen[index] & !above[other][index];
                    end else if (other > index) begin
                        chosen[index] = chosen[index] & above[index][other];
                    end
                end
            end
            quad_maximum[quad] = '0;
            for (int index = 0; index < 4; index++) begin
                quad_maximum[quad] = quad_maximum[quad] | (member[index] & {5{chosen[index]}});
            end
        end
    end

    logic [15:0] sign_3;
    logic [4:0]  exponent_3 [16];
    logic [7:0]  product_3 [16];
    logic [4:0]  quad_maximum_3 [4];
    logic [4:0]  negative_count_3;
    logic        nan_3;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            sign_3           <= '0;
            exponent_3       <= '{default: '0};
            product_3        <= '{default: '0};
            quad_maximum_3   <= '{default: '0};
            negative_count_3 <= '0;
            nan_3            <= 1'b0;
        end else begin
            sign_3           <= sign_product;
            exponent_3       <= exponent_2;
            product_3        <= significand_product;
            quad_maximum_3   <= quad_maximum;
            negative_count_3 <= negative_count;
            nan_3            <= |nan_2;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: largest exponent and shifts
    // ------------------------------------------------------------------

    // The last level compares the half maxima across the halves, as the
    // quads of stage 3 do.
    logic       first_half_upper;
    logic       second_half_upper;
    logic [3:0] across_halves;
    logic       first_half_larger;
    logic [4:0] half_maximum [2];
    logic [4:0] exponent_max;
    logic [4:0] shift [16];

    assign first_half_upper  = quad_maximum_3[0] > quad_maximum_3[1];
    assign second_half_upper = quad_maximum_3[2] > quad_maximum_3[3];
    assign across_halves     = {quad_maximum_3[1] > quad_maximum_3[3], quad_maximum_3[1] > quad_maximum_3[2],
                                quad_maximum_3[0] > quad_maximum_3[3], quad_maximum_3[0] > quad_maximum_3[2]};
    assign first_half_larger = across_halves[{!first_half_upper, !second_half_upper}];
    assign half_maximum[0]   = first_half_upper ? quad_maximum_3[0] : quad_maximum_3[1];
    assign half_maximum[1]   = second_half_upper ? quad_maximum_3[2] : quad_maximum_3[3];
    assign exponent_max      = first_half_larger ? half_maximum[0] : half_maximum[1];

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            shift[lane] = exponent_max - exponent_3[lane];
        end
    end

    // Each lane's shifter is driven by a shift register of its own, so no
    // register fans out to all sixteen shifters.
    logic [4:0]  exponent_max_4;
    logic [4:0]  shift_4 [16];
    logic [15:0] sign_4;
    logic [7:0]  product_4 [16];
    logic [4:0]  negative_count_4;
    logic        nan_4;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            exponent_max_4   <= '0;
            shift_4          <= '{default: '0};
            sign_4           <= '0;
            product_4        <= '{default: '0};
            negative_count_4 <= '0;
            nan_4            <= 1'b0;
        end else begin
            exponent_max_4   <= exponent_max;
            shift_4          <= shift;
            sign_4           <= sign_3;
            product_4        <= product_3;
            negative_count_4 <= negative_count_3;
            nan_4            <= nan_3;
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: window alignment and two carry-save levels
    // ------------------------------------------------------------------

    // The largest-exponent significand sits at window bits 31:24, and bits
    // shifted below bit 0 are dropped. The product of a negative lane comes
    // inverted, so the bits around it are filled with its sign, and its +1
    // goes into the correction row.
    logic [63:0] window_unshifted [16];
    logic [63:0] window_shifted [16];
    logic [31:0] window_value [16];

    // The unshifted word is a variable of its own, because Verilator 5.046
    // shifts a concatenation arithmetically inside this loop.
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            window_unshifted[lane] = {{32{sign_4[lane]}}, product_4[lane], {24{sign_4[lane]}}};
            window_shifted[lane]   = window_unshifted[lane] >> shift_4[lane];
            window_value[lane]     = window_shifted[lane][31:0];
        end
    end

    // An inverted row stands for row + 1 - 2^32, so n inverted rows need
    // n - n x 2^32 added. The correction row adds one less than that, and
    // the reduction yields the window sum minus 1 (see stage 7).
    logic [4:0] correction_low;
    logic [4:0] correction_high;
    logic       correction_fill;

    assign correction_fill = negative_count_4 == 5'd0;
    assign correction_low  = negative_count_4 - 5'd1;
    assign correction_high = 5'd0 - negative_count_4 - 5'(correction_fill);

    // Lanes 0 to 14 pass a 3:2 level, and nine of its ten rows pass a
    // second one. The carry of lanes 12 to 14, lane 15 and the correction
    // row wait for stage 6.
    logic [31:0] lane_sum [5];
    logic [31:0] lane_carry [5];
    logic [32:0] lane_rows [9];
    logic [32:0] level_sum [3];
    logic [32:0] level_carry [3];

    always_comb begin
        for (int group = 0; group < 5; group++) begin
            lane_sum[group]   = window_value[3*group] ^ window_value[3*group+1] ^ window_value[3*group+2];
            lane_carry[group] = (window_value[3*group] & window_value[3*group+1])
                              | (window_value[3*group] & window_value[3*group+2])
                              | (window_value[3*group+1] & window_value[3*group+2]);
        end
        for (int group = 0; group < 4; group++) begin
            lane_rows[2*group]   = 33'(lane_sum[group]);
            lane_rows[2*group+1] = {lane_carry[group], 1'b0};
        end
        lane_rows[8] = 33'(lane_sum[4]);
        for (int group = 0; group < 3; group++) begin
            level_sum[group]   = lane_rows[3*group] ^ lane_rows[3*group+1] ^ lane_rows[3*group+2];
            level_carry[group] = (lane_rows[3*group] & lane_rows[3*group+1])
                               | (lane_rows[3*group] & lane_rows[3*group+2])
                               | (lane_rows[3*group+1] & lane_rows[3*group+2]);
        end
    end

    logic [32:0] level_sum_5 [3];
    logic [32:0] level_carry_5 [3];
    logic [31:0] lane_carry_5;
    logic [31:0] aligned_5;
    logic [4:0]  correction_low_5;
    logic [4:0]  correction_high_5;
    logic        correction_fill_5;
    logic [4:0]  exponent_max_5;
    logic        nan_5;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            level_sum_5       <= '{default: '0};
            level_carry_5     <= '{default: '0};
            lane_carry_5      <= '0;
            aligned_5         <= '0;
            correction_low_5  <= '0;
            correction_high_5 <= '0;
            correction_fill_5 <= 1'b0;
            exponent_max_5    <= '0;
            nan_5             <= 1'b0;
        end else begin
            level_sum_5       <= level_sum;
            level_carry_5     <= level_carry;
            lane_carry_5      <= lane_carry[4];
            aligned_5         <= window_value[15];
            correction_low_5  <= correction_low;
            correction_high_5 <= correction_high;
            correction_fill_5 <= correction_fill;
            exponent_max_5    <= exponent_max_4;
            nan_5             <= nan_4;
        end
    end

    // ------------------------------------------------------------------
    // Stage 6: carry-save reduction
    // ------------------------------------------------------------------

    localparam int LEVELS = 4;
    localparam int ROWS [LEVELS+1] = '{9, 6, 4, 3, 2};

    logic [WIDTH-1:0] reduction [LEVELS-1][ROWS[0]];

    function automatic logic [WIDTH-1:0] full_add_sum(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                      input logic [WIDTH-1:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [WIDTH-1:0] full_add_carry(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                        input logic [WIDTH-1:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    always_comb begin
        for (int level = 0; level < LEVELS - 1; level++) begin
            for (int row = 0; row < ROWS[0]; row++) begin
                reduction[level][row] = '0;
            end
        end
        for (int group = 0; group < 3; group++) begin
            reduction[0][2*group]   = WIDTH'(level_sum_5[group]);
            reduction[0][2*group+1] = WIDTH'({level_carry_5[group], 1'b0});
        end
        reduction[0][6] = WIDTH'({lane_carry_5, 1'b0});
        reduction[0][7] = WIDTH'(aligned_5);
        reduction[0][8] = {correction_high_5, {27{correction_fill_5}}, correction_low_5};

        for (int level = 0; level < LEVELS - 2; level++) begin
            for (int group = 0; group < ROWS[level] / 3; group++) begin
                reduction[level+1][2*group]   = full_add_sum(reduction[level][3*group],
                                                             reduction[level][3*group+1],
                                                             reduction[level][3*group+2]);
                reduction[level+1][2*group+1] = full_add_carry(reduction[level][3*group],
                                                               reduction[level][3*group+1],
                                                               reduction[level][3*group+2]);
            end
            for (int row = 3 * (ROWS[level] / 3); row < ROWS[level]; row++) begin
                reduction[level+1][row - ROWS[level] / 3] = reduction[level][row];
            end
        end
    end

    // The last two levels are built from two-input gates, whose sum path
    // is shorter than that of the full-adder cell, and the later rows enter
    // them last. The kept half sums stop synthesis from mapping them back
    // onto that cell.
    (* keep *) logic [WIDTH-1:0] next_half_sum;
    logic [WIDTH-1:0]            next_rows [3];
    (* keep *) logic [WIDTH-1:0] last_half_sum;
    logic [WIDTH-1:0]            last_sum;
    logic [WIDTH-1:0]            last_carry;

    assign next_half_sum = reduction[LEVELS-2][0] ^ reduction[LEVELS-2][1];
    assign next_rows[0]  = next_half_sum ^ reduction[LEVELS-2][2];
    assign next_rows[1]  = ((reduction[LEVELS-2][0] & reduction[LEVELS-2][1])
                         | (next_half_sum & reduction[LEVELS-2][2])) << 1;
    assign next_rows[2]  = reduction[LEVELS-2][3];
    assign last_half_sum = next_rows[1] ^ next_rows[2];
    assign last_sum      = last_half_sum ^ next_rows[0];
    assign last_carry    = ((next_rows[1] & next_rows[2]) | (last_half_sum & next_rows[0])) << 1;

    logic [WIDTH-1:0] sum_row_6;
    logic [WIDTH-1:0] carry_row_6;
    logic [4:0]       exponent_max_6;
    logic             nan_6;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            sum_row_6      <= '0;
            carry_row_6    <= '0;
            exponent_max_6 <= '0;
            nan_6          <= 1'b0;
        end else begin
            sum_row_6      <= last_sum;
            carry_row_6    <= last_carry;
            exponent_max_6 <= exponent_max_5;
            nan_6          <= nan_5;
        end
    end

    // ------------------------------------------------------------------
    // Stage 7: carry-propagate sum and magnitude
    // ------------------------------------------------------------------

    // The rows hold the sum minus 1. One prefix tree gives both the rows'
    // sum and that sum plus 1, and a negative sum has magnitude ~(sum - 1).
    localparam int PREFIX_LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] group_generate [PREFIX_LEVELS+1];
    logic [WIDTH-1:0] group_propagate [PREFIX_LEVELS+1];

    always_comb begin
        group_generate[0]  = sum_row_6 & carry_row_6;
        group_propagate[0] = sum_row_6 ^ carry_row_6;
        for (int level = 1; level <= PREFIX_LEVELS; level++) begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (bit_index >= (1 << (level - 1))) begin
                    group_generate[level][bit_index]  = group_generate[level-1][bit_index]
                                                      | (group_propagate[level-1][bit_index]
                                                      & group_generate[level-1][bit_index - (1 << (level - 1))]);
                    group_propagate[level][bit_index] = group_propagate[level-1][bit_index]
                                                      & group_propagate[level-1][bit_index - (1 << (level - 1))];
                end else begin
                    group_generate[level][bit_index]  = group_generate[level-1][bit_index];
                    group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
                end
            end
        end
    end

    logic [WIDTH-1:0]     carry_plain;
    logic [WIDTH-1:0]     carry_incremented;
    logic [MAGNITUDE-1:0] total_minus_one;
    logic [WIDTH-1:0]     total;
    logic [MAGNITUDE-1:0] total_magnitude;

    assign carry_plain       = {group_generate[PREFIX_LEVELS][WIDTH-2:0], 1'b0};
    assign carry_incremented = {group_generate[PREFIX_LEVELS][WIDTH-2:0] | group_propagate[PREFIX_LEVELS][WIDTH-2:0], 1'b1};
    assign total_minus_one   = group_propagate[0][MAGNITUDE-1:0] ^ carry_plain[MAGNITUDE-1:0];
    assign total             = group_propagate[0] ^ carry_incremented;
    assign total_magnitude   = total[WIDTH-1] ? ~total_minus_one : total[MAGNITUDE-1:0];

    logic                 sign_7;
    logic [MAGNITUDE-1:0] magnitude_7;
    logic [4:0]           exponent_max_7;
    logic                 nan_7;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            sign_7         <= 1'b0;
            magnitude_7    <= '0;
            exponent_max_7 <= '0;
            nan_7          <= 1'b0;
        end else begin
            sign_7         <= total[WIDTH-1];
            magnitude_7    <= total_magnitude;
            exponent_max_7 <= exponent_max_6;
            nan_7          <= nan_6;
        end
    end

    // ------------------------------------------------------------------
    // Stage 8: normalization
    // ------------------------------------------------------------------

    // Leading zeros by a binary tree over 64 bits, whose 28 padding bits
    // are ones. A zero magnitude is caught apart.
    logic [63:0] count_valid [7];
    logic [5:0]  count_zeros [7][64];

    always_comb begin
        for (int level = 0; level < 7; level++) begin
            count_valid[level] = '0;
            for (int node = 0; node < 64; node++) begin
                count_zeros[level][node] = '0;
            end
        end
        count_valid[0] = {magnitude_7, 28'hFFFFFFF};
        for (int level = 1; level < 7; level++) begin
            for (int node = 0; node < (64 >> level); node++) begin
                count_valid[level][node] = count_valid[level-1][2*node+1] | count_valid[level-1][2*node];
                count_zeros[level][node] = count_valid[level-1][2*node+1]
                                         ? count_zeros[level-1][2*node+1]
                                         : count_zeros[level-1][2*node] | 6'(1 << (level - 1));
            end
        end
    end

    // Sticky bit from a prefix OR of the low bits, beside the shifter
    localparam int STICKY_BITS = MAGNITUDE - 25;

    // Padded to the reach of the 4-bit sticky index, so every read is in
    // range. The padding is never selected while the sticky bit counts.
    logic [15:0] low_bits_any;

    for (genvar bit_index = 0; bit_index < STICKY_BITS; bit_index++) begin : sticky_prefix
        assign low_bits_any[bit_index] = |magnitude_7[bit_index:0];
    end

    assign low_bits_any[15:STICKY_BITS] = '0;

    // The chunk sum is |window sum| x 2^(exponent_max - 44), with
    // exponent_max the biased sum 2 to 30, so its exponent field is
    // exponent_max + 118 - leading_zeros, from 85 to 148. It is never
    // subnormal and never overflows.
    logic [5:0]           leading_zeros;
    logic [MAGNITUDE-1:0] normalized;
    logic [3:0]           sticky_index;
    logic                 guard;
    logic                 sticky;
    logic                 magnitude_zero;

    assign leading_zeros  = count_zeros[6][0];
    assign magnitude_zero = magnitude_7 == '0;
    assign normalized     = magnitude_7 << leading_zeros;
    assign guard          = normalized[STICKY_BITS];
    assign sticky_index   = 4'(STICKY_BITS - 1) - leading_zeros[3:0];
    assign sticky         = leading_zeros < 6'(STICKY_BITS) && low_bits_any[sticky_index];

    logic        sign_8;
    logic [7:0]  exponent_8;
    logic [22:0] fraction_8;
    logic        round_up_8;

    always_ff @(posedge gated_clk) begin
        if (column_reset) begin
            sign_8     <= 1'b0;
            exponent_8 <= '0;
            fraction_8 <= '0;
            round_up_8 <= 1'b0;
        end else if (nan_7) begin
            sign_8     <= 1'b0;
            exponent_8 <= 8'hFF;
            fraction_8 <= 23'h400000;
            round_up_8 <= 1'b0;
        end else if (magnitude_zero) begin
            sign_8     <= 1'b0;
            exponent_8 <= '0;
            fraction_8 <= '0;
            round_up_8 <= 1'b0;
        end else begin
            sign_8     <= sign_7;
            exponent_8 <= 8'(exponent_max_7) + 8'd118 - 8'(leading_zeros);
            fraction_8 <= normalized[MAGNITUDE-2:STICKY_BITS+1];
            round_up_8 <= guard & (sticky | normalized[STICKY_BITS+1]);
        end
    end

    // ------------------------------------------------------------------
    // Rounding into the stage-9 register
    // ------------------------------------------------------------------

    // The increment is a prefix AND over the stage-8 register, so round_up_8
    // passes two gates before the long wire to the adder. Synthesis sees no
    // wire and would fold the prefix into a chain, so its levels are kept.
    // A carry out of the fraction lands in the exponent field.
    logic [30:0]            rounding_value;
    (* keep *) logic [30:0] ones_prefix [6];
    logic [30:0]            rounding_carry;

    assign rounding_value = {exponent_8, fraction_8};

    always_comb begin
        ones_prefix[0] = rounding_value;
        for (int level = 1; level <= 5; level++) begin
            for (int bit_index = 0; bit_index < 31; bit_index++) begin
                if (bit_index >= (1 << (level - 1))) begin
                    ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index]
                                                  & ones_prefix[level-1][bit_index - (1 << (level - 1))];
                end else begin
                    ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index];
                end
            end
        end
    end

    assign rounding_carry = {ones_prefix[5][29:0], 1'b1} & {31{round_up_8}};
    assign sum_8          = {sign_8, rounding_value ^ rounding_carry};

endmodule
