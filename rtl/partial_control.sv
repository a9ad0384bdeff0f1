// ======================================================================
// partial_control.sv
// Accumulators, swap bank, partial store and intermediates
// ======================================================================

module partial_control #(
    parameter int COLUMNS   = 4,
    parameter int TAG_WIDTH = 13
) (
    input  logic                           clk,
    input  logic                           rst,
    input  logic                           scan_en,

    // adders
    input  logic                           valid_8,
    input  logic [TAG_WIDTH-1:0]           tag_8,
    input  logic [127:0]                   base_lanes_8,
    output logic [COLUMNS*32-1:0]          operand_9,
    input  logic [COLUMNS-1:0]             valid_12,
    input  logic [COLUMNS*TAG_WIDTH-1:0]   tag_12,
    input  logic [COLUMNS*32-1:0]          sum_12,

    // scheduler
    input  logic                           restore_request,
    input  logic [2:0]                     restore_token,
    output logic                           restore_ready,
    input  logic                           segment_start,
    input  logic signed [6:0]              segment_scale,
    input  logic                           preload_request,
    input  logic [2:0]                     preload_token,
    output logic                           intermediate_ready,
    input  logic                           intermediate_swap,
    output logic [127:0]                   intermediate_current,
    output logic                           requant_saturated
);

    localparam int LANES     = 4 / COLUMNS;
    localparam int SLOTS     = LANES * 4;
    localparam int SLOT_BITS = LANES + 1;

    localparam int TAG_UP      = 0;
    localparam int TAG_LANE    = 1;
    localparam int TAG_GROUP   = 2;
    localparam int TAG_FIRST   = 4;
    localparam int TAG_ZERO    = 5;
    localparam int TAG_RESTORE = 6;
    localparam int TAG_LAST    = 7;
    localparam int TAG_CAPTURE = 8;
    localparam int TAG_FINAL   = 9;
    localparam int TAG_TOKEN   = 10;

    // Packed, because words of one array load on different gated clocks,
    // which a memory cannot have
    logic [COLUMNS-1:0][SLOTS-1:0][31:0] accumulator_12;
    logic [15:0][31:0]                   save_12;
    logic [15:0][31:0]                   restore_9;

    // ==================================================================
    // Second operand, stage 9
    // ==================================================================

    // The operand is registered at the adder's stage 9. The previous chunk
    // of a rank can still be in the adder's stage 12 at that edge, four
    // cycles ahead, so its sum is taken there before the accumulator has it.
    logic [SLOT_BITS-1:0] slot_8;
    logic                 up_8;

    assign up_8   = tag_8[TAG_UP];
    assign slot_8 = SLOT_BITS'({tag_8[TAG_LANE] & (LANES == 2), tag_8[TAG_GROUP +: 2]});

    for (genvar column = 0; column < COLUMNS; column++) begin : operands
        logic [TAG_WIDTH-1:0] tag_ahead;
        logic [SLOT_BITS-1:0] slot_ahead;
        logic [1:0]           lane;
        logic [3:0]           rank;
        logic                 forward;
        logic [31:0]          running;
        logic [31:0]          operand;

        assign tag_ahead  = tag_12[column*TAG_WIDTH +: TAG_WIDTH];
        assign slot_ahead = SLOT_BITS'({tag_ahead[TAG_LANE] & (LANES == 2), tag_ahead[TAG_GROUP +: 2]});
        assign forward    = valid_12[column] & !tag_ahead[TAG_UP] & (slot_ahead == slot_8);
        assign lane       = 2'(column * LANES) + 2'(tag_8[TAG_LANE] & (LANES == 2));
        assign rank       = {lane, tag_8[TAG_GROUP +: 2]};
        assign running    = forward ? sum_12[column*32 +: 32] : accumulator_12[column][slot_8];

        always_comb begin
            if (up_8) begin
                operand = base_lanes_8[32*lane +: 32];
            end else if (tag_8[TAG_FIRST] & tag_8[TAG_ZERO]) begin
                operand = '0;
            end else if (tag_8[TAG_FIRST] & tag_8[TAG_RESTORE]) begin
                operand = restore_9[rank];
            end else begin
                operand = running;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_8) begin
                operand_9[column*32 +: 32] <= operand;
            end
        end
    end

    // ==================================================================
    // Accumulators and save bank
    // ==================================================================

    for (genvar column = 0; column < COLUMNS; column++) begin : results
        logic [TAG_WIDTH-1:0] tag;
        logic [31:0]          sum;
        logic [1:0]           lane;
        logic [3:0]           rank;
        logic                 down;

        assign tag  = tag_12[column*TAG_WIDTH +: TAG_WIDTH];
        assign sum  = sum_12[column*32 +: 32];
        assign lane = 2'(column * LANES) + 2'(tag[TAG_LANE] & (LANES == 2));
        assign rank = {lane, tag[TAG_GROUP +: 2]};
        assign down = valid_12[column] & !tag[TAG_UP];

        // The registers behind this unit's gates have no reset, so each
        // gate takes its load term alone and holds them in reset, as the
        // multiplexers that it replaces did. One gate for each slot and
        // each save word.
        for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
            logic selected;
            logic slot_clk;

            assign selected = SLOT_BITS'({tag[TAG_LANE] & (LANES == 2), tag[TAG_GROUP +: 2]}) == SLOT_BITS'(slot);

            clock_gate slot_gate (
                .clk         (clk),
                .enable      (down & selected),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                accumulator_12[column][slot] <= sum;
            end
        end

        logic capture;

        assign capture = down & tag[TAG_LAST] & tag[TAG_CAPTURE];

        for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : capture_lanes
            for (genvar group = 0; group < 4; group++) begin : capture_groups
                localparam int RANK = 4 * (column * LANES + lane_index) + group;

                logic save_clk;

                clock_gate save_gate (
                    .clk         (clk),
                    .enable      (capture & (rank == 4'(RANK))),
                    .test_enable (scan_en),
                    .gated_clk   (save_clk)
                );

                always_ff @(posedge save_clk) begin
                    save_12[RANK] <= sum;
                end
            end
        end
    end

    // Column 0 sees every rank step, so its tags mark the pass events
    logic [TAG_WIDTH-1:0] tag_first_12;
    logic                 last_rank_8;
    logic                 last_rank_12;
    logic                 pass_consumed;
    logic                 pass_captured;

    assign tag_first_12  = tag_12[TAG_WIDTH-1:0];
    assign last_rank_8   = (tag_8[TAG_GROUP +: 2] == 2'd3) & (tag_8[TAG_LANE] | (LANES == 1));
    assign last_rank_12  = (tag_first_12[TAG_GROUP +: 2] == 2'd3) & (tag_first_12[TAG_LANE] | (LANES == 1));
    assign pass_consumed = valid_8 & !up_8 & tag_8[TAG_FIRST] & last_rank_8;
    assign pass_captured = valid_12[0] & !tag_first_12[TAG_UP] & tag_first_12[TAG_LAST]
                         & tag_first_12[TAG_CAPTURE] & last_rank_12;

    // ==================================================================
    // Requantization
    // ==================================================================

    logic        save_full;
    logic        save_final;
    logic [2:0]  save_token;
    logic [3:0]  feed_index;
    logic        feed;
    logic        requant_valid;
    logic [7:0]  requant_code;
    logic [3:0]  collect_index;
    logic [2:0]  collect_token;
    logic [127:0] collect;
    logic        intermediate_full;

    assign feed = save_full & save_final;

    // Register the bank read, to keep the sixteen-way select out of the
    // requantizer's first stage
    logic        feed_valid;
    logic [31:0] feed_value;
    logic        feed_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            feed_valid <= 1'b0;
        end else begin
            feed_valid <= feed;
        end
    end

    clock_gate feed_gate (
        .clk         (clk),
        .enable      (feed),
        .test_enable (scan_en),
        .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
        feed_value <= save_12[feed_index];
    end

    requantizer requant (
        .clk       (clk),
        .rst       (rst),
        .valid_in  (feed_valid),
        .value_in  (feed_value),
        .scale_in  (segment_scale),
        .valid_out     (requant_valid),
        .e4m3_out      (requant_code),
        .saturated_out (requant_saturated)
    );

    // Codes are written by constant slices. A variable part-select write
    // becomes a select at a negative offset in the flattened netlist, and
    // the simulator reads that select without its shift.
    for (genvar code = 0; code < 16; code++) begin : collect_codes
        logic code_clk;

        clock_gate code_gate (
            .clk         (clk),
            .enable      (requant_valid & (collect_index == 4'(code))),
            .test_enable (scan_en),
            .gated_clk   (code_clk)
        );

        always_ff @(posedge code_clk) begin
            collect[8*code +: 8] <= requant_code;
        end
    end

    // ==================================================================
    // Partial store
    // ==================================================================

    // One access a cycle: intermediate write, then save, then restore,
    // then the intermediate preload for the next up pass.
    logic       restore_pending;
    logic       restore_armed;
    logic [2:0] restore_word;
    logic [2:0] restore_held_token;
    logic [2:0] save_word;
    logic       intermediate_word;
    logic [1:0] preload_word;
    logic [7:0] written;
    logic       save_pending;
    logic       do_intermediate;
    logic       do_save;
    logic       do_restore;
    logic       do_preload;
    logic       store_write;
    logic [6:0] store_address;
    logic [63:0] store_wdata;
    logic [63:0] store_rdata;
    logic       access_restore;
    logic       access_preload;
    logic [2:0] access_word;
    logic       return_restore;
    logic       return_preload;
    logic [2:0] return_word;
    logic [127:0] intermediate_next;

    assign save_pending    = save_full & !save_final;
    assign do_intermediate = intermediate_full;
    assign do_save         = !do_intermediate & save_pending;
    assign do_restore      = !do_intermediate & !save_pending & restore_pending & restore_armed;
    // The written flags of the last segment clear at the end of the start
    // cycle, so no preload may read in that cycle.
    assign do_preload      = !do_intermediate & !do_save & !do_restore & !segment_start
                           & preload_request & !intermediate_ready & !preload_word[1] & written[preload_token];
    assign store_write     = do_intermediate | do_save;

    always_comb begin
        if (do_intermediate) begin
            store_address = {1'b1, 2'b00, collect_token, intermediate_word};
            store_wdata   = collect[64*intermediate_word +: 64];
        end else if (do_save) begin
            store_address = {1'b0, save_token, save_word};
            store_wdata   = {save_12[{save_word, 1'b1}], save_12[{save_word, 1'b0}]};
        end else if (do_restore) begin
            store_address = {1'b0, restore_held_token, restore_word};
            store_wdata   = '0;
        end else begin
            store_address = {1'b1, 2'b00, preload_token, preload_word[0]};
            store_wdata   = '0;
        end
    end

    // Accesses are registered at the macro's pins, so read data returns
    // two cycles after the access is chosen
    logic        request_ce;
    logic        request_we;
    logic [6:0]  request_address;
    logic [63:0] request_wdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_ce <= 1'b0;
            request_we <= 1'b0;
        end else begin
            request_ce <= do_intermediate | do_save | do_restore | do_preload;
            request_we <= store_write;
        end
    end

    always_ff @(posedge clk) begin
        request_address <= store_address;
        request_wdata   <= store_wdata;
    end

    sram_128x64 store (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (request_ce),
        .we      (request_we),
        .addr    (request_address),
        .wdata   (request_wdata),
        .rdata   (store_rdata)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            save_full          <= 1'b0;
            save_final         <= 1'b0;
            save_token         <= '0;
            save_word          <= '0;
            feed_index         <= '0;
            collect_index      <= '0;
            collect_token      <= '0;
            intermediate_full  <= 1'b0;
            intermediate_word  <= 1'b0;
            written            <= '0;
            restore_pending    <= 1'b0;
            restore_armed      <= 1'b0;
            restore_ready      <= 1'b0;
            restore_word       <= '0;
            restore_held_token <= '0;
            preload_word       <= '0;
            intermediate_ready <= 1'b0;
            access_restore     <= 1'b0;
            access_preload     <= 1'b0;
            access_word        <= '0;
            return_restore     <= 1'b0;
            return_preload     <= 1'b0;
            return_word        <= '0;
        end else begin
            // save bank
            if (pass_captured) begin
                save_full  <= 1'b1;
                save_final <= tag_first_12[TAG_FINAL];
                save_token <= tag_first_12[TAG_TOKEN +: 3];
            end
            if (do_save) begin
                save_word <= save_word + 3'd1;
                if (save_word == 3'd7) begin
                    save_full <= 1'b0;
                end
            end

            // requantizer
            if (feed) begin
                feed_index <= feed_index + 4'd1;
                if (feed_index == 4'd0) begin
                    collect_token <= save_token;
                end
                if (feed_index == 4'd15) begin
                    save_full <= 1'b0;
                end
            end
            if (requant_valid) begin
                collect_index <= collect_index + 4'd1;
                if (collect_index == 4'd15) begin
                    intermediate_full <= 1'b1;
                end
            end

            // intermediate write
            if (segment_start) begin
                written <= '0;
            end
            if (do_intermediate) begin
                intermediate_word <= !intermediate_word;
                if (intermediate_word) begin
                    intermediate_full      <= 1'b0;
                    written[collect_token] <= 1'b1;
                end
            end

            // restore
            if (restore_request) begin
                restore_pending    <= 1'b1;
                restore_armed      <= 1'b0;
                restore_ready      <= 1'b0;
                restore_word       <= '0;
                restore_held_token <= restore_token;
            end else if (pass_consumed) begin
                restore_armed <= 1'b1;
            end
            if (do_restore) begin
                restore_word <= restore_word + 3'd1;
                if (restore_word == 3'd7) begin
                    restore_pending <= 1'b0;
                end
            end
            if (return_restore & (return_word == 3'd7)) begin
                restore_ready <= 1'b1;
            end

            // preload and swap
            if (do_preload) begin
                preload_word <= preload_word + 2'd1;
            end
            if (return_preload & return_word[0]) begin
                intermediate_ready <= 1'b1;
            end
            if (intermediate_swap) begin
                preload_word       <= '0;
                intermediate_ready <= 1'b0;
            end

            access_restore <= do_restore;
            access_preload <= do_preload;
            access_word    <= do_restore ? restore_word : {2'b00, preload_word[0]};
            return_restore <= access_restore;
            return_preload <= access_preload;
            return_word    <= access_word;
        end
    end

    // restore bank, one gate for each word pair
    for (genvar word = 0; word < 8; word++) begin : restore_words
        logic word_clk;

        clock_gate word_gate (
            .clk         (clk),
            .enable      (return_restore & (return_word == 3'(word))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            restore_9[2*word]     <= store_rdata[31:0];
            restore_9[2*word + 1] <= store_rdata[63:32];
        end
    end

    // intermediate halves and swap
    logic next_low_clk;
    logic next_high_clk;
    logic current_clk;

    clock_gate next_low_gate (
        .clk         (clk),
        .enable      (return_preload & !return_word[0]),
        .test_enable (scan_en),
        .gated_clk   (next_low_clk)
    );

    clock_gate next_high_gate (
        .clk         (clk),
        .enable      (return_preload & return_word[0]),
        .test_enable (scan_en),
        .gated_clk   (next_high_clk)
    );

    clock_gate current_gate (
        .clk         (clk),
        .enable      (intermediate_swap),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge next_low_clk) begin
        intermediate_next[63:0] <= store_rdata;
    end

    always_ff @(posedge next_high_clk) begin
        intermediate_next[127:64] <= store_rdata;
    end

    always_ff @(posedge current_clk) begin
        intermediate_current <= intermediate_next;
    end

    // The bank is written back before the next pass captures into it
    assert property (@(posedge clk) disable iff (rst !== 1'b0) pass_captured |-> !save_full);

endmodule
