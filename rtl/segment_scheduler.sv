// ======================================================================
// segment_scheduler.sv
// Segment sequencing, tile requests and down-pass issue
// ======================================================================

module segment_scheduler #(
    parameter int COLUMNS   = 4,
    parameter int TAG_WIDTH = 13
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 cfg_valid,
    input  logic                 cfg_enable,
    input  logic signed [4:0]    cfg_scale_bias,

    // descriptors
    input  logic                 desc_valid,
    output logic                 desc_ready,
    input  logic [21:0]          desc_word,

    // tile requests
    output logic                 wt_req_valid,
    input  logic                 wt_req_ready,
    output logic [7:0]           wt_req_adapter,
    output logic [2:0]           wt_req_tile,

    // weight store ownership
    output logic [2:0]           request_count,
    output logic [2:0]           release_count,
    input  logic [2:0]           fill_count,

    // down-pass issue
    output logic                 down_valid_0,
    output logic [7:0]           down_word_0,
    output logic                 down_half_0,
    output logic                 down_lane_0,
    output logic                 chunk_pop_0,
    output logic [TAG_WIDTH-1:0] down_tag_0,
    input  logic                 chunk_available,

    // partial store
    output logic                 restore_request,
    output logic [2:0]           restore_token,
    input  logic                 restore_ready,
    output logic                 segment_start,
    output logic signed [6:0]    segment_scale,
    output logic                 preload_request,
    output logic [2:0]           preload_token,
    input  logic                 intermediate_ready,

    // up passes
    output logic                 up_next_ready,
    output logic [1:0]           up_next_tile,
    output logic [2:0]           up_next_token,
    output logic                 up_next_half,
    output logic                 up_next_tile_last,
    output logic                 up_next_segment_last,
    output logic [2:0]           up_next_tokens,
    input  logic                 up_pass_open,
    input  logic                 tile_done_0,
    input  logic                 segment_done_0,
    output logic                 segment_active,

    // A segment's first tile request is raised, or a segment has started
    output logic                 segment_busy
);

    localparam int LANES = 4 / COLUMNS;

    // Tag fields, as base_pipeline and partial_control read them
    localparam int TAG_LANE    = 1;
    localparam int TAG_GROUP   = 2;
    localparam int TAG_FIRST   = 4;
    localparam int TAG_ZERO    = 5;
    localparam int TAG_RESTORE = 6;
    localparam int TAG_LAST    = 7;
    localparam int TAG_CAPTURE = 8;
    localparam int TAG_FINAL   = 9;
    localparam int TAG_TOKEN   = 10;

    // ==================================================================
    // Descriptor queue
    // ==================================================================

    logic [21:0]       queue_word [2];
    logic signed [4:0] queue_bias [2];
    logic [1:0]  write_pointer;
    logic [1:0]  head_pointer;
    logic [1:0]  request_pointer;
    logic [2:0]  request_position;
    logic        queue_push;
    logic        queue_pop;

    assign desc_ready = (write_pointer - head_pointer) != 2'd2;
    assign queue_push = desc_valid & desc_ready;
    assign queue_pop  = segment_done_0;

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_word[write_pointer[0]] <= desc_word;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            head_pointer  <= '0;
        end else begin
            if (queue_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (queue_pop) begin
                head_pointer <= head_pointer + 2'd1;
            end
        end
    end

    // ==================================================================
    // Tile requests
    // ==================================================================

    logic [7:0]  request_adapter;
    logic [1:0]  request_slices;
    logic [1:0]  request_tiles;
    logic [2:0]  request_last_position;
    logic        request_entry_valid;
    logic        request_allowed;
    logic        request_fire;
    logic        request_last_tile;
    logic [1:0]  request_up_index;
    logic [2:0]  request_code;

    assign request_adapter       = queue_word[request_pointer[0]][7:0];
    assign request_slices        = queue_word[request_pointer[0]][12:11];
    assign request_tiles         = queue_word[request_pointer[0]][14:13];
    assign request_last_position = 3'(request_slices) + 3'(request_tiles) + 3'd1;
    assign request_entry_valid   = request_pointer != write_pointer;
    assign request_last_tile     = request_position == request_last_position;
    assign request_up_index      = request_position[1:0] - request_slices - 2'd1;
    assign request_code          = (request_position > 3'(request_slices))
                               ? {1'b1, request_up_index}
                               : {1'b0, request_position[1:0]};

    // A new segment starts with its first request, which needs ENABLE.
    // At most one request runs ahead of the tile being received.
    assign request_allowed = cfg_valid
                           & request_entry_valid
                           & (request_position != 3'd0 | cfg_enable)
                           & ((request_count - fill_count) < 3'd2);

    assign request_fire = wt_req_valid & wt_req_ready;

    // A segment takes SCALE_BIAS with ENABLE, at the edge that raises its
    // first request. Its start may come a whole segment later.
    always_ff @(posedge clk) begin
        if (!wt_req_valid & request_allowed & (request_position == 3'd0)) begin
            queue_bias[request_pointer[0]] <= cfg_scale_bias;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wt_req_valid     <= 1'b0;
            wt_req_adapter   <= '0;
            wt_req_tile      <= '0;
            request_count    <= '0;
            request_pointer  <= '0;
            request_position <= '0;
        end else begin
            if (wt_req_valid) begin
                wt_req_valid <= !wt_req_ready;
            end else if (request_allowed) begin
                wt_req_valid   <= 1'b1;
                wt_req_adapter <= request_adapter;
                wt_req_tile    <= request_code;
            end

            if (request_fire) begin
                request_count <= request_count + 3'd1;
                if (request_last_tile) begin
                    request_position <= '0;
                    request_pointer  <= request_pointer + 2'd1;
                end else begin
                    request_position <= request_position + 3'd1;
                end
            end
        end
    end

    // ==================================================================
    // Segment in the columns
    // ==================================================================

    logic        head_valid;
    logic        head_committed;
    logic [2:0]  tokens_less_one;
    logic [1:0]  slices_less_one;
    logic [1:0]  tiles_less_one;

    logic signed [5:0] head_scale;

    assign head_valid      = head_pointer != write_pointer;
    assign head_committed  = (request_pointer != head_pointer) | (request_position != 3'd0);
    assign head_scale      = queue_word[head_pointer[0]][21:16];

    logic start;

    assign start = !segment_active & head_valid & head_committed;

    // From the first tile request of a segment (wt_req_valid, then a
    // position past 0) until the segment ends in the columns
    assign segment_busy = wt_req_valid | (request_position != 3'd0) | segment_active;

    // The segment's counts are copied at its start, to keep the queue
    // select out of the issue path
    always_ff @(posedge clk) begin
        if (rst) begin
            segment_active  <= 1'b0;
            segment_start   <= 1'b0;
            segment_scale   <= '0;
            tokens_less_one <= '0;
            slices_less_one <= '0;
            tiles_less_one  <= '0;
        end else begin
            segment_start <= start;
            if (start) begin
                segment_active  <= 1'b1;
                segment_scale   <= 7'(head_scale) + 7'(queue_bias[head_pointer[0]]);
                tokens_less_one <= queue_word[head_pointer[0]][10:8];
                slices_less_one <= queue_word[head_pointer[0]][12:11];
                tiles_less_one  <= queue_word[head_pointer[0]][14:13];
            end else if (segment_done_0) begin
                segment_active <= 1'b0;
            end
        end
    end

    // ==================================================================
    // Down passes
    // ==================================================================

    logic       phase_up;
    logic [1:0] pass_slice;
    logic [2:0] pass_token;
    logic [7:0] pass_word;
    logic       pass_lane;
    logic       tile_ready;
    logic       word_first;
    logic       chunk_needed;
    logic       needs_restore;
    logic       issue;
    logic       lane_last;
    logic       word_last;
    logic       token_last;
    logic       slice_last;
    logic [1:0] next_slice;
    logic [2:0] next_token;
    logic       next_is_down;

    assign tile_ready    = fill_count != release_count;
    assign word_first    = (pass_word == 8'd0) & !pass_lane;
    assign chunk_needed  = (pass_word[1:0] == 2'd0) & !pass_lane;
    assign needs_restore = (pass_slice != 2'd0) & (tokens_less_one != 3'd0);
    assign lane_last     = (LANES == 1) | pass_lane;
    assign word_last     = (pass_word == 8'd255) & lane_last;
    assign token_last    = pass_token == tokens_less_one;
    assign slice_last    = pass_slice == slices_less_one;

    assign issue = segment_active
                 & !phase_up
                 & tile_ready
                 & (!word_first | !needs_restore | restore_ready)
                 & (!chunk_needed | chunk_available);

    // Pass after the current one, for its restore
    assign next_token   = token_last ? 3'd0 : pass_token + 3'd1;
    assign next_slice   = token_last ? pass_slice + 2'd1 : pass_slice;
    assign next_is_down = !token_last | !slice_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            down_valid_0    <= 1'b0;
            down_word_0     <= '0;
            down_half_0     <= 1'b0;
            down_lane_0     <= 1'b0;
            chunk_pop_0     <= 1'b0;
            down_tag_0      <= '0;
            restore_request <= 1'b0;
            restore_token   <= '0;
        end else begin
            down_valid_0    <= issue;
            chunk_pop_0     <= issue & chunk_needed;
            restore_request <= issue & word_first & next_is_down & (next_slice != 2'd0) & (tokens_less_one != 3'd0);
            if (issue) begin
                down_word_0                <= pass_word;
                down_half_0                <= release_count[0];
                down_lane_0                <= pass_lane;
                restore_token              <= next_token;
                down_tag_0                 <= '0;
                down_tag_0[TAG_LANE]       <= pass_lane;
                down_tag_0[TAG_GROUP +: 2] <= pass_word[1:0];
                down_tag_0[TAG_FIRST]      <= pass_word[7:2] == 6'd0;
                down_tag_0[TAG_ZERO]       <= pass_slice == 2'd0;
                down_tag_0[TAG_RESTORE]    <= needs_restore;
                down_tag_0[TAG_LAST]       <= pass_word[7:2] == 6'd63;
                down_tag_0[TAG_CAPTURE]    <= slice_last | (tokens_less_one != 3'd0);
                down_tag_0[TAG_FINAL]      <= slice_last;
                down_tag_0[TAG_TOKEN +: 3] <= pass_token;
            end
        end
    end

    // ==================================================================
    // Pass sequence and tile release
    // ==================================================================

    logic       up_next_valid;
    logic [2:0] up_next_tile_index;
    logic [1:0] up_next_difference;
    logic [2:0] up_fill_difference;
    logic       down_tile_done;

    assign down_tile_done = issue & word_last & token_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_up      <= 1'b0;
            pass_slice    <= '0;
            pass_token    <= '0;
            pass_word     <= '0;
            pass_lane     <= 1'b0;
            release_count <= '0;
        end else begin
            if (start) begin
                phase_up   <= 1'b0;
                pass_slice <= '0;
                pass_token <= '0;
                pass_word  <= '0;
                pass_lane  <= 1'b0;
            end else if (issue) begin
                if (!lane_last) begin
                    pass_lane <= 1'b1;
                end else begin
                    pass_lane <= 1'b0;
                    pass_word <= pass_word + 8'd1;
                    if (pass_word == 8'd255) begin
                        pass_token <= next_token;
                        if (token_last) begin
                            pass_slice <= pass_slice + 2'd1;
                            if (slice_last) begin
                                phase_up <= 1'b1;
                            end
                        end
                    end
                end
            end

            if (down_tile_done | tile_done_0) begin
                release_count <= release_count + 3'd1;
            end
        end
    end

    // ==================================================================
    // Up passes
    // ==================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            up_next_valid      <= 1'b0;
            up_next_tile       <= '0;
            up_next_token      <= '0;
            up_next_tile_index <= '0;
        end else begin
            if (start) begin
                up_next_valid      <= 1'b1;
                up_next_tile       <= '0;
                up_next_token      <= '0;
                up_next_tile_index <= release_count + 3'(queue_word[head_pointer[0]][12:11]) + 3'd1;
            end else if (up_pass_open) begin
                if (up_next_token != tokens_less_one) begin
                    up_next_token <= up_next_token + 3'd1;
                end else begin
                    up_next_token      <= '0;
                    up_next_tile       <= up_next_tile + 2'd1;
                    up_next_tile_index <= up_next_tile_index + 3'd1;
                    if (up_next_tile == tiles_less_one) begin
                        up_next_valid <= 1'b0;
                    end
                end
            end
        end
    end

    assign up_fill_difference = fill_count - up_next_tile_index;
    assign up_next_difference = up_fill_difference[1:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            up_next_ready <= 1'b0;
        end else begin
            up_next_ready <= segment_active
                           & phase_up
                           & up_next_valid
                           & !up_pass_open
                           & intermediate_ready
                           & !up_fill_difference[2]
                           & (up_next_difference != 2'd0)
                           & (up_next_difference != 2'd3);
        end
    end

    assign up_next_half         = up_next_tile_index[0];
    assign up_next_tile_last    = up_next_token == tokens_less_one;
    assign up_next_segment_last = up_next_tile_last & (up_next_tile == tiles_less_one);
    assign up_next_tokens       = tokens_less_one;
    assign preload_request      = segment_active & up_next_valid;
    assign preload_token        = up_next_token;

endmodule
