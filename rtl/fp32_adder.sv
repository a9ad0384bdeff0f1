// ======================================================================
// fp32_adder.sv
// Three-stage FP32 adder with round to nearest even
// ======================================================================

module fp32_adder #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 adder_enable,
    input  logic                 scan_en,
    input  logic                 valid_8,
    input  logic [31:0]          sum_8,
    input  logic [TAG_WIDTH-1:0] tag_8,
    output logic                 valid_9,
    output logic [31:0]          sum_9,
    output logic [TAG_WIDTH-1:0] tag_9,
    input  logic [31:0]          operand_9,
    output logic                 valid_12,
    output logic [31:0]          sum_12,
    output logic [TAG_WIDTH-1:0] tag_12
);

    // ------------------------------------------------------------------
    // Clock gate and valid pipeline
    // ------------------------------------------------------------------

    // The reset has a kept net of its own, from which synthesis buffers
    // this adder's reset apart from the rest of the block
    (* keep *) logic adder_reset;

    assign adder_reset = rst;

    logic gated_clk;

    clock_gate adder_gate (
        .clk         (clk),
        .enable      (adder_enable | adder_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic valid_10;
    logic valid_11;

    always_ff @(posedge clk) begin
        if (adder_reset) begin
            valid_9  <= 1'b0;
            valid_10 <= 1'b0;
            valid_11 <= 1'b0;
            valid_12 <= 1'b0;
        end else begin
            valid_9  <= valid_8;
            valid_10 <= valid_9;
            valid_11 <= valid_10;
            valid_12 <= valid_11;
        end
    end

    // ------------------------------------------------------------------
    // Stage 9: chunk sum and tag
    // ------------------------------------------------------------------

    always_ff @(posedge gated_clk) begin
        if (adder_reset) begin
            sum_9 <= '0;
            tag_9 <= '0;
        end else begin
            sum_9 <= sum_8;
            tag_9 <= tag_8;
        end
    end

    // ------------------------------------------------------------------
    // Stage 10: classification, alignment shift and swap
    // ------------------------------------------------------------------

    logic        first_nan;
    logic        second_nan;
    logic        first_infinite;
    logic        second_infinite;
    logic        result_nan;
    logic        result_infinite;

    assign first_nan       = sum_9[30:23] == 8'hFF && sum_9[22:0] != '0;
    assign second_nan      = operand_9[30:23] == 8'hFF && operand_9[22:0] != '0;
    assign first_infinite  = sum_9[30:23] == 8'hFF && sum_9[22:0] == '0;
    assign second_infinite = operand_9[30:23] == 8'hFF && operand_9[22:0] == '0;
    assign result_nan      = first_nan | second_nan | (first_infinite & second_infinite & (sum_9[31] ^ operand_9[31]));
    assign result_infinite = first_infinite | second_infinite;

    // Magnitude comparison as a tree, since operand_9 arrives late
    logic [31:0] greater_tree [6];
    logic [31:0] equal_tree [6];

    always_comb begin
        for (int level = 0; level < 6; level++) begin
            greater_tree[level] = '0;
            equal_tree[level]   = '0;
        end
        greater_tree[0] = {1'b0, sum_9[30:0] & ~operand_9[30:0]};
        equal_tree[0]   = {1'b1, ~(sum_9[30:0] ^ operand_9[30:0])};
        for (int level = 1; level < 6; level++) begin
            for (int node = 0; node < (32 >> level); node++) begin
                greater_tree[level][node] = greater_tree[level-1][2*node+1]
                                          | (equal_tree[level-1][2*node+1] & greater_tree[level-1][2*node]);
                equal_tree[level][node]   = equal_tree[level-1][2*node+1] & equal_tree[level-1][2*node];
            end
        end
    end

    // A subnormal operand has exponent field 0 and counts as exponent 1.
    // The exponent difference depends on the exponents alone, so it is
    // formed beside the magnitude comparison and not behind it. The
    // subtraction takes the raw fields, and a zero field is handled beside
    // it (the distance is then the other field minus 1), which keeps the
    // zero tests off the borrow path. A distance of 32 or more saturates
    // the shift to 28 to 31 with the distance's two low bits kept, which
    // aligns exactly as 31 does and lets those bits be found from the
    // exponents' low bits alone.
    logic        first_larger;
    logic [7:0]  first_field;
    logic [7:0]  second_field;
    logic        first_zero;
    logic        second_zero;
    logic [7:0]  first_exponent;
    logic [7:0]  second_exponent;
    logic [7:0]  distance [2];
    logic [1:0]  no_borrow;
    logic [7:0]  difference;
    logic [7:0]  first_below;
    logic [7:0]  second_below;
    logic [4:0]  field_shift;
    logic [4:0]  first_below_shift;
    logic [4:0]  second_below_shift;
    logic [4:0]  shift;
    logic [23:0] first_significand;
    logic [23:0] second_significand;

    assign first_larger        = greater_tree[5][0] | equal_tree[5][0];
    assign first_field         = sum_9[30:23];
    assign second_field        = operand_9[30:23];
    assign first_zero          = first_field == 8'd0;
    assign second_zero         = second_field == 8'd0;
    assign first_exponent      = first_field | {7'd0, first_zero};
    assign second_exponent     = second_field | {7'd0, second_zero};
    assign difference          = no_borrow[0] ? distance[0] : distance[1];
    assign first_below         = first_field - 8'd1;
    assign second_below        = second_field - 8'd1;
    assign field_shift         = difference[7:5] != 3'd0 ? {3'b111, difference[1:0]} : difference[4:0];
    assign first_below_shift   = first_below[7:5] != 3'd0 ? {3'b111, first_below[1:0]} : first_below[4:0];
    assign second_below_shift  = second_below[7:5] != 3'd0 ? {3'b111, second_below[1:0]} : second_below[4:0];
    assign first_significand   = {!first_zero, sum_9[22:0]};
    assign second_significand  = {!second_zero, operand_9[22:0]};

    // Both distances are carried ahead by a prefix tree. The operands come
    // over long wires, and synthesis, which sees no wires, would ripple the
    // subtractions, so the tree levels are kept.
    for (genvar direction = 0; direction < 2; direction++) begin : distances
        logic [7:0]            minuend;
        logic [7:0]            subtrahend;
        (* keep *) logic [7:0] generate_prefix [4];
        (* keep *) logic [7:0] propagate_prefix [4];
        logic [8:0]            carry;

        assign minuend    = direction == 0 ? first_field : second_field;
        assign subtrahend = direction == 0 ? second_field : first_field;

        always_comb begin
            generate_prefix[0]  = minuend & ~subtrahend;
            propagate_prefix[0] = minuend ^ ~subtrahend;
            for (int level = 1; level < 4; level++) begin
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    if (bit_index >= (1 << (level - 1))) begin
                        generate_prefix[level][bit_index]  = generate_prefix[level-1][bit_index]
                                                           | (propagate_prefix[level-1][bit_index]
                                                           & generate_prefix[level-1][bit_index - (1 << (level - 1))]);
                        propagate_prefix[level][bit_index] = propagate_prefix[level-1][bit_index]
                                                           & propagate_prefix[level-1][bit_index - (1 << (level - 1))];
                    end else begin
                        generate_prefix[level][bit_index]  = generate_prefix[level-1][bit_index];
                        propagate_prefix[level][bit_index] = propagate_prefix[level-1][bit_index];
                    end
                end
            end
        end

        // The carry into the subtraction is 1, so a group carries out when
        // it generates or propagates
        assign carry                = {generate_prefix[3] | propagate_prefix[3], 1'b1};
        assign distance[direction]  = propagate_prefix[0] ^ carry[7:0];
        assign no_borrow[direction] = carry[8];
    end

    // For a subtraction the smaller significand is stored inverted, which
    // takes the inversion out of stage 11 at no cost here. Each addend
    // takes the two low bits of its own distance ahead of the swap, since
    // they need no comparison, and keeps the guard and round positions.
    // The shifted addends are kept, so that synthesis leaves the swap as
    // the last step and does not shift behind the comparison.
    logic                   subtract;
    logic [23:0]            first_addend;
    logic [23:0]            second_addend;
    logic [1:0]             first_low_shift;
    logic [1:0]             second_low_shift;
    (* keep *) logic [25:0] first_aligned;
    (* keep *) logic [25:0] second_aligned;

    function automatic logic [25:0] low_aligned(input logic [23:0] addend, input logic fill, input logic [1:0] amount);
        logic [28:0] source;
        logic [28:0] shifted;

        source  = {{3{fill}}, addend, {2{fill}}};
        shifted = source >> amount;
        return shifted[25:0];
    endfunction

    assign subtract         = sum_9[31] ^ operand_9[31];
    assign first_addend     = first_significand ^ {24{subtract}};
    assign second_addend    = second_significand ^ {24{subtract}};
    assign first_low_shift  = second_exponent[1:0] - first_exponent[1:0];
    assign second_low_shift = first_exponent[1:0] - second_exponent[1:0];
    assign first_aligned    = low_aligned(first_addend, subtract, first_low_shift);
    assign second_aligned   = low_aligned(second_addend, subtract, second_low_shift);

    // The smaller significand loses a set bit to the sticky bit when the
    // shift passes its lowest set bit and the two guard positions. The
    // limit is that bit's index plus 2, or 31 for a zero significand, and
    // comes from each operand alone, beside the comparison. The hidden
    // bit waits for the zero test, so it is taken apart from the fraction.
    function automatic logic [4:0] fraction_limit(input logic [22:0] fraction);
        logic [4:0] limit;

        limit = 5'd31;
        for (int bit_index = 22; bit_index >= 0; bit_index--) begin
            if (fraction[bit_index]) begin
                limit = 5'(bit_index + 2);
            end
        end
        return limit;
    endfunction

    logic [4:0] first_limit;
    logic [4:0] second_limit;

    assign first_limit  = (sum_9[22:0] == '0 && !first_zero) ? 5'd25 : fraction_limit(sum_9[22:0]);
    assign second_limit = (operand_9[22:0] == '0 && !second_zero) ? 5'd25 : fraction_limit(operand_9[22:0]);

    always_comb begin
        if (first_zero & second_zero) begin
            shift = 5'd0;
        end else if (first_zero) begin
            shift = second_below_shift;
        end else if (second_zero) begin
            shift = first_below_shift;
        end else begin
            shift = field_shift;
        end
    end

    logic                 sign_10;
    logic                 subtract_10;
    logic [7:0]           exponent_10;
    logic [23:0]          larger_10;
    logic [25:0]          smaller_10;
    logic [4:0]           sticky_limit_10;
    logic [4:0]           shift_10;
    logic                 nan_10;
    logic                 infinite_10;
    logic [TAG_WIDTH-1:0] tag_10;

    always_ff @(posedge gated_clk) begin
        if (adder_reset) begin
            sign_10         <= 1'b0;
            subtract_10     <= 1'b0;
            exponent_10     <= '0;
            larger_10       <= '0;
            smaller_10      <= '0;
            sticky_limit_10 <= '0;
            shift_10        <= '0;
            nan_10          <= 1'b0;
            infinite_10     <= 1'b0;
            tag_10          <= '0;
        end else begin
            sign_10         <= first_larger ? sum_9[31] : operand_9[31];
            subtract_10     <= subtract;
            exponent_10     <= first_larger ? first_exponent : second_exponent;
            larger_10       <= first_larger ? first_significand : second_significand;
            smaller_10      <= first_larger ? second_aligned : first_aligned;
            sticky_limit_10 <= first_larger ? second_limit : first_limit;
            shift_10        <= shift;
            nan_10          <= result_nan;
            infinite_10     <= result_infinite;
            tag_10          <= tag_9;
        end
    end

    // ------------------------------------------------------------------
    // Stage 11: alignment and addition
    // ------------------------------------------------------------------

    // The smaller significand keeps guard and round bits, and every bit
    // shifted past them sets the sticky bit, which enters the sum as a
    // bit of its own. That keeps the rounding exact for both signs. For a
    // subtraction smaller_10 is already inverted, so the shift fills with
    // ones and the sticky bit is the inverse of a lost one. Stage 10 took
    // the shift's two low bits, so only multiples of 4 remain.
    logic [57:0] aligned_source;
    logic [57:0] aligned_shifted;
    logic        lost_any;
    logic [27:0] larger_extended;
    logic [27:0] smaller_extended;
    logic [27:0] result;

    assign aligned_source   = {{32{subtract_10}}, smaller_10};
    assign aligned_shifted  = aligned_source >> {shift_10[4:2], 2'b00};
    assign lost_any         = shift_10 > sticky_limit_10;
    assign larger_extended  = {1'b0, larger_10, 3'b000};
    assign smaller_extended = {subtract_10, aligned_shifted[25:0], lost_any ^ subtract_10};
    assign result           = larger_extended + smaller_extended + 28'(subtract_10);

    // The exponent tests of stage 12 compare the leading-zero count with
    // limits taken from the larger exponent here, and not its difference
    // with that exponent, which would wait for the count. A result with
    // leading_zeros >= exponent_10 + 1 is flushed, and one with exponent
    // field 255 or over overflows. Field 254 overflows if rounding carries
    // out of the fraction.
    logic [8:0] exponent_next;
    logic [5:0] flush_limit;
    logic [2:0] exponent_top;

    assign exponent_next = 9'(exponent_10) + 9'd1;
    assign flush_limit   = exponent_next > 9'd63 ? 6'd63 : exponent_next[5:0];
    assign exponent_top  = {exponent_10 == 8'd255, exponent_10 == 8'd254, exponent_10 == 8'd253};

    logic                 sign_11;
    logic                 subtract_11;
    logic [7:0]           exponent_next_11;
    logic [5:0]           flush_limit_11;
    logic [2:0]           exponent_top_11;
    logic [27:0]          result_11;
    logic                 nan_11;
    logic                 infinite_11;
    logic [TAG_WIDTH-1:0] tag_11;

    always_ff @(posedge gated_clk) begin
        if (adder_reset) begin
            sign_11          <= 1'b0;
            subtract_11      <= 1'b0;
            exponent_next_11 <= '0;
            flush_limit_11   <= '0;
            exponent_top_11  <= '0;
            result_11        <= '0;
            nan_11           <= 1'b0;
            infinite_11      <= 1'b0;
            tag_11           <= '0;
        end else begin
            sign_11          <= sign_10;
            subtract_11      <= subtract_10;
            exponent_next_11 <= exponent_next[7:0];
            flush_limit_11   <= flush_limit;
            exponent_top_11  <= exponent_top;
            result_11        <= result;
            nan_11           <= nan_10;
            infinite_11      <= infinite_10;
            tag_11           <= tag_10;
        end
    end

    // ------------------------------------------------------------------
    // Stage 12: normalization, rounding and special values
    // ------------------------------------------------------------------

    // result_11 holds the sum as 1 carry bit, 24 significand bits, guard,
    // round and sticky, so a leading one at bit 27 needs no left shift.
    logic [4:0]             leading_zeros;
    logic [27:0]            normalized;
    logic [7:0]             exponent_normalized;
    logic                   round_up;
    logic [22:0]            fraction;
    (* keep *) logic [22:0] ones_prefix [6];
    logic                   round_carry;
    logic [7:0]             exponent_above;
    logic [7:0]             zeros_extended;
    logic [7:0]             exponent_match;
    logic [30:0]            rounded;
    logic                   result_zero;
    logic                   result_flushed;
    logic                   result_overflow;

    always_comb begin
        leading_zeros = 5'd28;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            if (result_11[bit_index]) begin
                leading_zeros = 5'(27 - bit_index);
            end
        end
    end

    assign normalized          = result_11 << leading_zeros;
    assign exponent_normalized = exponent_next_11 - 8'(leading_zeros);
    assign fraction            = normalized[26:4];

    // Rounding reads result_11 itself, not the output of the normalizing
    // shift. A sum with three or more leading zeros comes from a shift of 0
    // or 1 or from two subnormals, is exact and never rounds, so only a
    // leading one at bit 27, 26 or 25 can round.
    assign round_up = result_11[27] ? result_11[3] & (|result_11[2:0] | result_11[4])
                    : result_11[26] ? result_11[2] & (|result_11[1:0] | result_11[3])
                    : result_11[25] & result_11[1] & (result_11[0] | result_11[2]);

    // The increment is a prefix AND, as in the column's stage 8, kept so
    // that synthesis does not fold it into a chain. The round bit enters
    // as its lowest term.
    always_comb begin
        ones_prefix[0] = {fraction[21:0], round_up};
        for (int level = 1; level <= 5; level++) begin
            for (int bit_index = 0; bit_index < 23; bit_index++) begin
                if (bit_index >= (1 << (level - 1))) begin
                    ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index]
                                                  & ones_prefix[level-1][bit_index - (1 << (level - 1))];
                end else begin
                    ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index];
                end
            end
        end
    end

    // The carry out of the fraction comes from result_11 in the same way
    assign round_carry = result_11[27] ? &result_11[26:3]
                       : result_11[26] ? &result_11[25:2]
                       : result_11[25] & (&result_11[24:1]);

    // The carry reaches exponent bit j when the j bits below it are all
    // ones, which holds when exponent_next_11 + 1 and the leading-zero
    // count agree in those bits. That test waits for the count alone.
    assign exponent_above = exponent_next_11 + 8'd1;
    assign zeros_extended = 8'(leading_zeros);

    assign exponent_match[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 8; bit_index++) begin : exponent_matches
        assign exponent_match[bit_index] = exponent_match[bit_index-1]
                                         & (exponent_above[bit_index-1] == zeros_extended[bit_index-1]);
    end

    assign rounded     = {exponent_normalized ^ (exponent_match & {8{round_carry}}), fraction ^ ones_prefix[5]};
    assign result_zero = result_11 == '0;

    // The exact sum of two FP32 numbers is a multiple of 2^-149, so one
    // below 2^-126 is an exact subnormal and no rounding can lift it.
    assign result_flushed  = 6'(leading_zeros) >= flush_limit_11;
    assign result_overflow = (exponent_top_11[2] & (leading_zeros <= 5'd1))
                           | (exponent_top_11[1] & (leading_zeros == 5'd0))
                           | (round_carry & ((exponent_top_11[2] & (leading_zeros == 5'd2))
                                           | (exponent_top_11[1] & (leading_zeros == 5'd1))
                                           | (exponent_top_11[0] & (leading_zeros == 5'd0))));

    logic [31:0] sum_result;

    always_comb begin
        if (nan_11) begin
            sum_result = 32'h7FC00000;
        end else if (infinite_11) begin
            sum_result = {sign_11, 8'hFF, 23'd0};
        end else if (result_zero) begin
            sum_result = {sign_11 & ~subtract_11, 31'd0};
        end else if (result_flushed) begin
            sum_result = {sign_11, 31'd0};
        end else if (result_overflow) begin
            sum_result = {sign_11, 8'hFF, 23'd0};
        end else begin
            sum_result = {sign_11, rounded};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (adder_reset) begin
            sum_12 <= '0;
            tag_12 <= '0;
        end else begin
            sum_12 <= sum_result;
            tag_12 <= tag_11;
        end
    end

endmodule
