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

    logic gated_clk;

    clock_gate adder_gate (
        .clk         (clk),
        .enable      (adder_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic valid_10;
    logic valid_11;

    always_ff @(posedge clk) begin
        if (rst) begin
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
        if (rst) begin
            sum_9 <= '0;
            tag_9 <= '0;
        end else begin
            sum_9 <= sum_8;
            tag_9 <= tag_8;
        end
    end

    // ------------------------------------------------------------------
    // Stage 10: classification, exponent difference and swap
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
    // formed beside the magnitude comparison and not behind it.
    logic        first_larger;
    logic [7:0]  first_exponent;
    logic [7:0]  second_exponent;
    logic [8:0]  forward_difference;
    logic [7:0]  backward_difference;
    logic [7:0]  difference;
    logic [23:0] first_significand;
    logic [23:0] second_significand;

    assign first_larger        = greater_tree[5][0] | equal_tree[5][0];
    assign first_exponent      = sum_9[30:23] | {7'd0, sum_9[30:23] == 8'd0};
    assign second_exponent     = operand_9[30:23] | {7'd0, operand_9[30:23] == 8'd0};
    assign forward_difference  = {1'b0, first_exponent} - {1'b0, second_exponent};
    assign backward_difference = second_exponent - first_exponent;
    assign difference          = forward_difference[8] ? backward_difference : forward_difference[7:0];
    assign first_significand   = {sum_9[30:23] != 8'd0, sum_9[22:0]};
    assign second_significand  = {operand_9[30:23] != 8'd0, operand_9[22:0]};

    logic                 sign_10;
    logic                 subtract_10;
    logic [7:0]           exponent_10;
    logic [23:0]          larger_10;
    logic [23:0]          smaller_10;
    logic [7:0]           difference_10;
    logic                 nan_10;
    logic                 infinite_10;
    logic [TAG_WIDTH-1:0] tag_10;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            sign_10       <= 1'b0;
            subtract_10   <= 1'b0;
            exponent_10   <= '0;
            larger_10     <= '0;
            smaller_10    <= '0;
            difference_10 <= '0;
            nan_10        <= 1'b0;
            infinite_10   <= 1'b0;
            tag_10        <= '0;
        end else begin
            sign_10       <= first_larger ? sum_9[31] : operand_9[31];
            subtract_10   <= sum_9[31] ^ operand_9[31];
            exponent_10   <= first_larger ? first_exponent : second_exponent;
            larger_10     <= first_larger ? first_significand : second_significand;
            smaller_10    <= first_larger ? second_significand : first_significand;
            difference_10 <= difference;
            nan_10        <= result_nan;
            infinite_10   <= result_infinite;
            tag_10        <= tag_9;
        end
    end

    // ------------------------------------------------------------------
    // Stage 11: alignment and addition
    // ------------------------------------------------------------------

    // The smaller significand keeps guard and round bits, and every bit
    // shifted past them sets the sticky bit, which enters the sum as a
    // bit of its own. That keeps the rounding exact for both signs.
    logic [4:0]  shift;
    logic [25:0] aligned;
    logic [23:0] lost_mask;
    logic        sticky;
    logic [26:0] larger_extended;
    logic [26:0] smaller_extended;
    logic [27:0] result;

    assign shift            = difference_10[7:5] != 3'd0 ? 5'd31 : difference_10[4:0];
    assign aligned          = {smaller_10, 2'b00} >> shift;
    assign lost_mask        = shift > 5'd2 ? ~(24'hFFFFFF << (shift - 5'd2)) : 24'd0;
    assign sticky           = |(smaller_10 & lost_mask);
    assign larger_extended  = {larger_10, 3'b000};
    assign smaller_extended = {aligned, sticky};
    assign result           = 28'(larger_extended) + (28'(smaller_extended) ^ {28{subtract_10}}) + 28'(subtract_10);

    logic                 sign_11;
    logic                 subtract_11;
    logic [7:0]           exponent_11;
    logic [27:0]          result_11;
    logic                 nan_11;
    logic                 infinite_11;
    logic [TAG_WIDTH-1:0] tag_11;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            sign_11     <= 1'b0;
            subtract_11 <= 1'b0;
            exponent_11 <= '0;
            result_11   <= '0;
            nan_11      <= 1'b0;
            infinite_11 <= 1'b0;
            tag_11      <= '0;
        end else begin
            sign_11     <= sign_10;
            subtract_11 <= subtract_10;
            exponent_11 <= exponent_10;
            result_11   <= result;
            nan_11      <= nan_10;
            infinite_11 <= infinite_10;
            tag_11      <= tag_10;
        end
    end

    // ------------------------------------------------------------------
    // Stage 12: normalization, rounding and special values
    // ------------------------------------------------------------------

    // result_11 holds the sum as 1 carry bit, 24 significand bits, guard,
    // round and sticky, so a leading one at bit 27 needs no left shift.
    logic [4:0]  leading_zeros;
    logic [27:0] normalized;
    logic [9:0]  exponent_normalized;
    logic        round_up;
    logic [30:0] rounded;
    logic        result_zero;
    logic        result_flushed;
    logic        result_overflow;

    always_comb begin
        leading_zeros = 5'd28;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            if (result_11[bit_index]) begin
                leading_zeros = 5'(27 - bit_index);
            end
        end
    end

    assign normalized          = result_11 << leading_zeros;
    assign exponent_normalized = 10'(exponent_11) + 10'd1 - 10'(leading_zeros);
    assign round_up            = normalized[3] & (|normalized[2:0] | normalized[4]);
    assign rounded             = {exponent_normalized[7:0], normalized[26:4]} + 31'(round_up);
    assign result_zero         = result_11 == '0;

    // The exact sum of two FP32 numbers is a multiple of 2^-149, so one
    // below 2^-126 is an exact subnormal and no rounding can lift it.
    assign result_flushed      = $signed(exponent_normalized) <= 0;
    assign result_overflow     = $signed(exponent_normalized) >= 255 || rounded[30:23] == 8'hFF;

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
        if (rst) begin
            sum_12 <= '0;
            tag_12 <= '0;
        end else begin
            sum_12 <= sum_result;
            tag_12 <= tag_11;
        end
    end

endmodule
