// ======================================================================
// base_pipeline.sv
// Base port, pass count, base buffer, tags and results
// ======================================================================

module base_pipeline #(
    parameter int COLUMNS   = 4,
    parameter int TAG_WIDTH = 13
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // base outputs and results
    input  logic                 base_valid,
    output logic                 base_ready,
    input  logic [127:0]         base_data,
    input  logic [9:0]           base_column,
    input  logic [2:0]           base_token,
    output logic                 res_valid,
    output logic [127:0]         res_data,
    output logic [9:0]           res_column,
    output logic [2:0]           res_token,

    // up passes
    input  logic                 up_next_ready,
    input  logic [1:0]           up_next_tile,
    input  logic [2:0]           up_next_token,
    input  logic                 up_next_half,
    input  logic                 up_next_tile_last,
    input  logic                 up_next_segment_last,
    input  logic [2:0]           up_next_tokens,
    output logic                 up_pass_open,
    output logic                 tile_done_0,
    output logic                 segment_done_0,
    input  logic                 segment_active,

    // weight reads, stage 0
    output logic                 up_valid_0,
    output logic [7:0]           up_address_0,
    output logic                 up_half_0,
    output logic                 up_lane_0,
    output logic                 up_first_0,
    input  logic                 down_valid_0,
    input  logic [TAG_WIDTH-1:0] down_tag_0,

    // column and adder pipeline
    output logic                 valid_8,
    output logic [TAG_WIDTH-1:0] tag_8,
    output logic                 column_enable,
    output logic                 adder_enable,
    output logic [127:0]         base_lanes_8,
    input  logic [COLUMNS*32-1:0] sum_12,

    // counters
    output logic                 count_segment,
    output logic [3:0]           count_tokens,
    output logic                 count_stall,
    output logic                 results_draining,
    output logic                 error_base_tag
);

    localparam int LANES   = 4 / COLUMNS;
    localparam int ENTRIES = 12;

    localparam int TAG_UP   = 0;
    localparam int TAG_LANE = 1;

    // ==================================================================
    // Pass count and base_ready
    // ==================================================================

    logic       pass_open;
    logic [7:0] beat_count;
    logic [1:0] pass_tile;
    logic [2:0] pass_token;
    logic       pass_half;
    logic       pass_tile_last;
    logic       pass_segment_last;
    logic [2:0] pass_tokens;
    logic       accept;
    logic       closing;
    logic       opening;
    logic       pass_open_next;
    logic       beat_ready;

    assign accept         = base_valid & beat_ready;
    assign closing        = accept & (beat_count == 8'd255);
    assign opening        = !pass_open & up_next_ready & !up_pass_open;
    assign pass_open_next = opening | (pass_open & !closing);

    // With two columns a beat takes two read cycles, so base_ready is high
    // on every other cycle at most. The port register drives the pin alone,
    // and beat_ready is its copy for the logic inside.
    always_ff @(posedge clk) begin
        if (rst) begin
            base_ready        <= 1'b0;
            beat_ready        <= 1'b0;
            pass_open         <= 1'b0;
            up_pass_open      <= 1'b0;
            beat_count        <= '0;
            pass_tile         <= '0;
            pass_token        <= '0;
            pass_half         <= 1'b0;
            pass_tile_last    <= 1'b0;
            pass_segment_last <= 1'b0;
            pass_tokens       <= '0;
        end else begin
            base_ready   <= pass_open_next & !(beat_ready & (LANES == 2));
            beat_ready   <= pass_open_next & !(beat_ready & (LANES == 2));
            pass_open    <= pass_open_next;
            up_pass_open <= opening;
            if (opening) begin
                beat_count        <= '0;
                pass_tile         <= up_next_tile;
                pass_token        <= up_next_token;
                pass_half         <= up_next_half;
                pass_tile_last    <= up_next_tile_last;
                pass_segment_last <= up_next_segment_last;
                pass_tokens       <= up_next_tokens;
            end else if (accept) begin
                beat_count <= beat_count + 8'd1;
            end
        end
    end

    // ==================================================================
    // Port registers, stage 0
    // ==================================================================

    logic         port_clk;
    logic         base_valid_0;
    logic [127:0] base_data_0;
    logic [9:0]   base_column_0;
    logic [2:0]   base_token_0;
    logic         first_0;
    logic         last_0;
    logic         half_0;
    logic         tile_last_0;
    logic         segment_last_0;
    logic [1:0]   expected_tile_0;
    logic [2:0]   expected_token_0;

    clock_gate port_gate (
        .clk         (clk),
        .enable      (beat_ready | rst),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        base_data_0   <= base_data;
        base_column_0 <= base_column;
        base_token_0  <= base_token;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            base_valid_0     <= 1'b0;
            first_0          <= 1'b0;
            last_0           <= 1'b0;
            half_0           <= 1'b0;
            tile_last_0      <= 1'b0;
            segment_last_0   <= 1'b0;
            expected_tile_0  <= '0;
            expected_token_0 <= '0;
        end else begin
            base_valid_0     <= accept;
            first_0          <= beat_count == 8'd0;
            last_0           <= beat_count == 8'd255;
            half_0           <= pass_half;
            tile_last_0      <= pass_tile_last;
            segment_last_0   <= pass_segment_last;
            expected_tile_0  <= pass_tile;
            expected_token_0 <= pass_token;
        end
    end

    assign tile_done_0    = base_valid_0 & last_0 & tile_last_0;
    assign segment_done_0 = base_valid_0 & last_0 & segment_last_0;

    // A beat of another pass is counted and computed in this one
    always_ff @(posedge clk) begin
        if (rst) begin
            error_base_tag <= 1'b0;
        end else begin
            error_base_tag <= base_valid_0 & ((base_column_0[9:8] != expected_tile_0) | (base_token_0 != expected_token_0));
        end
    end

    // ==================================================================
    // Base buffer
    // ==================================================================

    logic [3:0]   write_entry;
    logic [127:0] entry_data [ENTRIES];
    logic [9:0]   entry_column [ENTRIES];
    logic [2:0]   entry_token [ENTRIES];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_entry <= '0;
        end else if (base_valid_0) begin
            write_entry <= (write_entry == 4'(ENTRIES - 1)) ? 4'd0 : write_entry + 4'd1;
        end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
        logic entry_clk;

        clock_gate entry_gate (
            .clk         (clk),
            .enable      ((base_valid_0 & (write_entry == 4'(entry))) | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [127:0] data;
        logic [9:0]   column;
        logic [2:0]   token;

        always_ff @(posedge entry_clk) begin
            data   <= base_data_0;
            column <= base_column_0;
            token  <= base_token_0;
        end

        assign entry_data[entry]   = data;
        assign entry_column[entry] = column;
        assign entry_token[entry]  = token;
    end

    // ==================================================================
    // Second lane with two columns, stage 0
    // ==================================================================

    logic       lane1_valid_0;
    logic [7:0] lane1_address_0;
    logic       lane1_half_0;
    logic [3:0] lane1_entry_0;
    logic       lane1_segment_last_0;

    if (LANES == 2) begin : two_lanes
        always_ff @(posedge clk) begin
            if (rst) begin
                lane1_valid_0        <= 1'b0;
                lane1_address_0      <= '0;
                lane1_half_0         <= 1'b0;
                lane1_entry_0        <= '0;
                lane1_segment_last_0 <= 1'b0;
            end else begin
                lane1_valid_0        <= base_valid_0;
                lane1_address_0      <= base_column_0[7:0];
                lane1_half_0         <= half_0;
                lane1_entry_0        <= write_entry;
                lane1_segment_last_0 <= segment_done_0;
            end
        end
    end else begin : one_lane
        assign lane1_valid_0        = 1'b0;
        assign lane1_address_0      = '0;
        assign lane1_half_0         = 1'b0;
        assign lane1_entry_0        = '0;
        assign lane1_segment_last_0 = 1'b0;
    end

    assign up_valid_0   = base_valid_0 | lane1_valid_0;
    assign up_address_0 = lane1_valid_0 ? lane1_address_0 : base_column_0[7:0];
    assign up_half_0    = lane1_valid_0 ? lane1_half_0 : half_0;
    assign up_lane_0    = lane1_valid_0;
    assign up_first_0   = first_0;

    // ==================================================================
    // Tag pipeline, stages 1 to 12
    // ==================================================================

    logic [TAG_WIDTH-1:0] up_tag_0;
    logic                 entry_last_lane_0;

    always_comb begin
        up_tag_0           = '0;
        up_tag_0[TAG_UP]   = 1'b1;
        up_tag_0[TAG_LANE] = lane1_valid_0;
    end

    assign entry_last_lane_0 = (LANES == 2) ? lane1_segment_last_0 : segment_done_0;

    logic [12:1]          valid;
    logic [12:1]          segment_last;
    logic [3:0]           entry [1:12];
    logic [TAG_WIDTH-1:0] tag [1:8];
    logic [12:9]          up;
    logic [12:9]          lane;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid        <= '0;
            segment_last <= '0;
            up           <= '0;
            lane         <= '0;
            for (int stage = 1; stage <= 12; stage++) begin
                entry[stage] <= '0;
            end
            for (int stage = 1; stage <= 8; stage++) begin
                tag[stage] <= '0;
            end
        end else begin
            valid[1]        <= up_valid_0 | down_valid_0;
            segment_last[1] <= entry_last_lane_0;
            entry[1]        <= lane1_valid_0 ? lane1_entry_0 : write_entry;
            tag[1]          <= up_valid_0 ? up_tag_0 : down_tag_0;
            for (int stage = 2; stage <= 12; stage++) begin
                valid[stage]        <= valid[stage-1];
                segment_last[stage] <= segment_last[stage-1];
                entry[stage]        <= entry[stage-1];
            end
            for (int stage = 2; stage <= 8; stage++) begin
                tag[stage] <= tag[stage-1];
            end
            up[9]   <= tag[8][TAG_UP];
            lane[9] <= tag[8][TAG_LANE];
            for (int stage = 10; stage <= 12; stage++) begin
                up[stage]   <= up[stage-1];
                lane[stage] <= lane[stage-1];
            end
        end
    end

    assign tag_8         = tag[8];
    assign valid_8       = valid[8];
    assign column_enable = |valid[7:1];
    assign adder_enable  = |valid[11:8];

    // Entries 12 to 15 do not exist. Bit 2 of a read index is cleared when
    // bit 3 is set, so every read lands on an entry.
    logic [3:0] read_entry_8;
    logic [3:0] read_entry_11;

    assign read_entry_8  = {entry[8][3], entry[8][2] & !entry[8][3], entry[8][1:0]};
    assign read_entry_11 = {entry[11][3], entry[11][2] & !entry[11][3], entry[11][1:0]};

    // Base lanes for the adders' stage-9 operand register
    assign base_lanes_8 = entry_data[read_entry_8];

    // ==================================================================
    // Result register, stage 12
    // ==================================================================

    logic       result_11;
    logic       res_valid_12;
    logic [9:0] res_column_12;
    logic [2:0] res_token_12;
    logic       segment_done_12;

    assign result_11 = valid[11] & up[11] & (lane[11] | (LANES == 1));

    // The entry select is a kept wire, so that synthesis applies the reset
    // behind it. Merged into the select, the reset tree's delay adds to the
    // select's own.
    (* keep *) logic [9:0] column_11;
    (* keep *) logic [2:0] token_11;

    assign column_11 = entry_column[read_entry_11];
    assign token_11  = entry_token[read_entry_11];

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid_12    <= 1'b0;
            res_column_12   <= '0;
            res_token_12    <= '0;
            segment_done_12 <= 1'b0;
        end else begin
            res_valid_12    <= result_11;
            segment_done_12 <= result_11 & segment_last[11];
            if (result_11) begin
                res_column_12 <= column_11;
                res_token_12  <= token_11;
            end
        end
    end

    assign res_valid  = res_valid_12;
    assign res_column = res_column_12;
    assign res_token  = res_token_12;

    if (LANES == 2) begin : two_lane_results
        // Lane 0 of each column finishes one cycle before lane 1
        logic [31:0] held_12 [COLUMNS];

        for (genvar column = 0; column < COLUMNS; column++) begin : held
            always_ff @(posedge clk) begin
                if (valid[12] & up[12] & !lane[12]) begin
                    held_12[column] <= sum_12[column*32 +: 32];
                end
            end

            assign res_data[64*column +: 32]      = held_12[column];
            assign res_data[64*column + 32 +: 32] = sum_12[column*32 +: 32];
        end
    end else begin : one_lane_results
        assign res_data = sum_12;
    end

    // ==================================================================
    // Counters
    // ==================================================================

    logic       draining;
    logic [2:0] finishing_tokens;

    always_ff @(posedge clk) begin
        if (rst) begin
            draining         <= 1'b0;
            finishing_tokens <= '0;
            count_stall      <= 1'b0;
        end else begin
            if (segment_done_0) begin
                draining         <= 1'b1;
                finishing_tokens <= pass_tokens;
            end else if (segment_done_12) begin
                draining <= 1'b0;
            end
            count_stall <= (segment_active | draining) & !valid[1];
        end
    end

    assign count_segment    = segment_done_12;
    assign results_draining = draining;
    assign count_tokens  = 4'(finishing_tokens) + 4'd1;

    // Beats are taken only while a pass is open
    assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> pass_open);

endmodule
