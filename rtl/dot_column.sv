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

    logic gated_clk;

    clock_gate column_gate (
        .clk         (clk),
        .enable      (column_enable | rst),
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
        if (rst) begin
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
    // Stage 2: weight read and operand
    // ------------------------------------------------------------------

    logic [127:0] weight_selected;

    if (LANES == 2) begin : two_lanes
        logic [255:0] weight_half;

        assign weight_half     = half_1 ? weight_half1 : weight_half0;
        assign weight_selected = lane_1 ? weight_half[255:128] : weight_half[127:0];
    end else begin : one_lane
        assign weight_selected = half_1 ? weight_half1 : weight_half0;
    end

    logic [127:0] weight_2;
    logic [127:0] operand_2;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            weight_2  <= '0;
            operand_2 <= '0;
        end else begin
            weight_2 <= weight_selected;
            if (operand_load_1) begin
                operand_2 <= operand;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: E4M3 decode and products
    // ------------------------------------------------------------------

    // A zero product gets exponent 0, below every real product exponent
    // (2 to 30 with both biases kept), so the search for the largest
    // exponent needs no zero flag.
    logic [15:0] sign_product;
    logic [4:0]  exponent_product [16];
    logic [7:0]  significand_product [16];
    logic [31:0] nan_operand;

    for (genvar lane = 0; lane < 16; lane++) begin : products
        logic [7:0] weight_code;
        logic [7:0] operand_code;
        logic       weight_normal;
        logic       operand_normal;
        logic [3:0] weight_significand;
        logic [3:0] operand_significand;
        logic [3:0] weight_exponent;
        logic [3:0] operand_exponent;

        assign weight_code         = weight_2[8*lane +: 8];
        assign operand_code        = operand_2[8*lane +: 8];
        assign weight_normal       = weight_code[6:3] != 4'd0;
        assign operand_normal      = operand_code[6:3] != 4'd0;
        assign weight_significand  = {weight_normal, weight_code[2:0]};
        assign operand_significand = {operand_normal, operand_code[2:0]};
        assign weight_exponent     = weight_normal ? weight_code[6:3] : 4'd1;
        assign operand_exponent    = operand_normal ? operand_code[6:3] : 4'd1;

        assign sign_product[lane]        = weight_code[7] ^ operand_code[7];
        assign significand_product[lane] = weight_significand * operand_significand;
        assign exponent_product[lane]    = (weight_significand != 4'd0 && operand_significand != 4'd0)
                                         ? 5'(weight_exponent) + 5'(operand_exponent)
                                         : 5'd0;
        assign nan_operand[2*lane]       = weight_code[6:0] == 7'h7F;
        assign nan_operand[2*lane+1]     = operand_code[6:0] == 7'h7F;
    end

    // First two levels of the largest-exponent search
    logic [4:0] pair_maximum [8];
    logic [4:0] quad_maximum [4];

    always_comb begin
        for (int pair = 0; pair < 8; pair++) begin
            pair_maximum[pair] = (exponent_product[2*pair] > exponent_product[2*pair+1])
                               ? exponent_product[2*pair]
                               : exponent_product[2*pair+1];
        end
        for (int quad = 0; quad < 4; quad++) begin
            quad_maximum[quad] = (pair_maximum[2*quad] > pair_maximum[2*quad+1])
                               ? pair_maximum[2*quad]
                               : pair_maximum[2*quad+1];
        end
    end

    logic [15:0] sign_3;
    logic [4:0]  exponent_3 [16];
    logic [7:0]  product_3 [16];
    logic [4:0]  quad_maximum_3 [4];
    logic        nan_3;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            sign_3         <= '0;
            exponent_3     <= '{default: '0};
            product_3      <= '{default: '0};
            quad_maximum_3 <= '{default: '0};
            nan_3          <= 1'b0;
        end else begin
            sign_3         <= sign_product;
            exponent_3     <= exponent_product;
            product_3      <= significand_product;
            quad_maximum_3 <= quad_maximum;
            nan_3          <= |nan_operand;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: largest exponent and shifts
    // ------------------------------------------------------------------

    logic [4:0] half_maximum [2];
    logic [4:0] exponent_max;
    logic [4:0] shift [16];

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            half_maximum[half] = (quad_maximum_3[2*half] > quad_maximum_3[2*half+1])
                               ? quad_maximum_3[2*half]
                               : quad_maximum_3[2*half+1];
        end
        exponent_max = (half_maximum[0] > half_maximum[1]) ? half_maximum[0] : half_maximum[1];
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
    logic        nan_4;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            exponent_max_4 <= '0;
            shift_4        <= '{default: '0};
            sign_4         <= '0;
            product_4      <= '{default: '0};
            nan_4          <= 1'b0;
        end else begin
            exponent_max_4 <= exponent_max;
            shift_4        <= shift;
            sign_4         <= sign_3;
            product_4      <= product_3;
            nan_4          <= nan_3;
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: window alignment
    // ------------------------------------------------------------------

    // The largest-exponent significand sits at window bits 31:24, and bits
    // shifted below bit 0 are dropped before the sign is applied. Negative
    // magnitudes are only inverted here, and their +1 goes into the
    // correction row of stage 6.
    logic [31:0] window_unshifted [16];
    logic [31:0] window_magnitude [16];
    logic [31:0] window_value [16];
    logic [4:0]  negative_count;

    // The unshifted word is a variable of its own, because Verilator 5.046
    // shifts {product_4[lane], 24'd0} arithmetically inside this loop.
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            window_unshifted[lane] = {product_4[lane], 24'd0};
            window_magnitude[lane] = window_unshifted[lane] >> shift_4[lane];
            window_value[lane]     = window_magnitude[lane] ^ {32{sign_4[lane]}};
        end
        negative_count = '0;
        for (int lane = 0; lane < 16; lane++) begin
            negative_count = negative_count + 5'(sign_4[lane]);
        end
    end

    // An inverted row stands for row + 1 - 2^32, so n inverted rows need
    // n - n x 2^32 added. The correction row adds one less than that, and
    // the reduction yields the window sum minus 1 (see stage 7).
    logic [4:0] correction_low;
    logic [4:0] correction_high;
    logic       correction_fill;

    assign correction_fill = negative_count == 5'd0;
    assign correction_low  = negative_count - 5'd1;
    assign correction_high = 5'd0 - negative_count - 5'(correction_fill);

    logic [31:0] aligned_5 [16];
    logic [4:0]  correction_low_5;
    logic [4:0]  correction_high_5;
    logic        correction_fill_5;
    logic [4:0]  exponent_max_5;
    logic        nan_5;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            aligned_5         <= '{default: '0};
            correction_low_5  <= '0;
            correction_high_5 <= '0;
            correction_fill_5 <= 1'b0;
            exponent_max_5    <= '0;
            nan_5             <= 1'b0;
        end else begin
            aligned_5         <= window_value;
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

    localparam int LEVELS = 6;
    localparam int ROWS [LEVELS+1] = '{17, 12, 8, 6, 4, 3, 2};

    logic [WIDTH-1:0] reduction [LEVELS+1][17];

    function automatic logic [WIDTH-1:0] full_add_sum(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                      input logic [WIDTH-1:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [WIDTH-1:0] full_add_carry(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                        input logic [WIDTH-1:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    always_comb begin
        for (int level = 0; level <= LEVELS; level++) begin
            for (int row = 0; row < 17; row++) begin
                reduction[level][row] = '0;
            end
        end
        for (int lane = 0; lane < 16; lane++) begin
            reduction[0][lane] = WIDTH'(aligned_5[lane]);
        end
        reduction[0][16] = {correction_high_5, {27{correction_fill_5}}, correction_low_5};

        for (int level = 0; level < LEVELS; level++) begin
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

    logic [WIDTH-1:0] sum_row_6;
    logic [WIDTH-1:0] carry_row_6;
    logic [4:0]       exponent_max_6;
    logic             nan_6;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            sum_row_6      <= '0;
            carry_row_6    <= '0;
            exponent_max_6 <= '0;
            nan_6          <= 1'b0;
        end else begin
            sum_row_6      <= reduction[LEVELS][0];
            carry_row_6    <= reduction[LEVELS][1];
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
        if (rst) begin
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

    logic [STICKY_BITS-1:0] low_bits_any;

    for (genvar bit_index = 0; bit_index < STICKY_BITS; bit_index++) begin : sticky_prefix
        assign low_bits_any[bit_index] = |magnitude_7[bit_index:0];
    end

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
        if (rst) begin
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

    // A carry out of the fraction lands in the exponent field.
    assign sum_8 = {sign_8, {exponent_8, fraction_8} + 31'(round_up_8)};

endmodule
