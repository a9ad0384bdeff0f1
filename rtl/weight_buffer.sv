// ======================================================================
// weight_buffer.sv
// Double-buffered weight store, fill and read control
// ======================================================================

module weight_buffer #(
    parameter int COLUMNS = 4
) (
    input  logic                               clk,
    input  logic                               rst,
    input  logic                               scan_en,
    input  logic                               cfg_valid,

    // weight stream
    input  logic                               wt_tvalid,
    output logic                               wt_tready,
    input  logic [255:0]                       wt_tdata,
    input  logic                               wt_tlast,
    output logic                               error_wt_framing,

    // half ownership
    input  logic [2:0]                         request_count,
    input  logic [2:0]                         release_count,
    output logic [2:0]                         fill_count,

    // reads, stage 0
    input  logic                               down_valid_0,
    input  logic [7:0]                         down_word_0,
    input  logic                               down_half_0,
    input  logic                               down_lane_0,
    input  logic                               chunk_pop_0,
    input  logic                               up_valid_0,
    input  logic [7:0]                         up_address_0,
    input  logic                               up_half_0,
    input  logic                               up_lane_0,
    input  logic                               up_first_0,

    // columns, stage 1
    output logic [COLUMNS-1:0]                 valid_1,
    output logic [COLUMNS-1:0]                 half_1,
    output logic [COLUMNS-1:0]                 lane_1,
    output logic [COLUMNS-1:0]                 operand_load_1,
    output logic [COLUMNS*(4/COLUMNS)*128-1:0] weight_half0,
    output logic [COLUMNS*(4/COLUMNS)*128-1:0] weight_half1
);

    localparam int LANES = 4 / COLUMNS;
    localparam int WIDTH = LANES * 128;

    // ==================================================================
    // Stream input
    // ==================================================================

    logic [2:0]   receive_tile;
    logic [8:0]   receive_beat;
    logic         accept;
    logic         tile_end;
    logic [2:0]   requested_ahead;
    logic [2:0]   filled_ahead;
    logic         permit_current;
    logic         permit_following;

    assign accept   = wt_tvalid & wt_tready;
    assign tile_end = receive_beat == 9'd511;

    // A tile may be received once it is requested and its half holds no
    // tile that is still being read.
    assign requested_ahead  = request_count - receive_tile;
    assign filled_ahead     = receive_tile - release_count;
    assign permit_current   = (requested_ahead != 3'd0) & (filled_ahead[2:1] == 2'd0);
    assign permit_following = (requested_ahead == 3'd2) & (filled_ahead == 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            wt_tready        <= 1'b0;
            receive_tile     <= '0;
            receive_beat     <= '0;
            error_wt_framing <= 1'b0;
        end else begin
            wt_tready        <= cfg_valid & ((accept & tile_end) ? permit_following : permit_current);
            error_wt_framing <= accept & (wt_tlast != tile_end);
            if (accept) begin
                receive_beat <= receive_beat + 9'd1;
                if (tile_end) begin
                    receive_tile <= receive_tile + 3'd1;
                end
            end
        end
    end

    // Beat register, clocked only while the stream may deliver
    logic         fill_clk;
    logic [255:0] fill_data;
    logic         fill_valid;
    logic [8:0]   fill_beat;
    logic         fill_half;

    clock_gate fill_gate (
        .clk         (clk),
        .enable      (wt_tready | rst),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_data <= wt_tdata;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_valid <= 1'b0;
            fill_beat  <= '0;
            fill_half  <= 1'b0;
            fill_count <= '0;
        end else begin
            fill_valid <= accept;
            fill_beat  <= receive_beat;
            fill_half  <= receive_tile[0];
            if (fill_valid & (fill_beat == 9'd511)) begin
                fill_count <= fill_count + 3'd1;
            end
        end
    end

    // ==================================================================
    // Banks
    // ==================================================================

    logic       read_valid;
    logic [7:0] read_address;
    logic       read_half;
    logic       read_lane;
    logic       read_load;

    assign read_valid   = up_valid_0 | down_valid_0;
    assign read_address = up_valid_0 ? up_address_0 : down_word_0;
    assign read_half    = up_valid_0 ? up_half_0 : down_half_0;
    assign read_lane    = up_valid_0 ? up_lane_0 : down_lane_0;
    assign read_load    = up_valid_0 ? (up_first_0 & !up_lane_0) : chunk_pop_0;

    logic [255:0] read_data [2][2];

    for (genvar half = 0; half < 2; half++) begin : halves
        for (genvar pair = 0; pair < 2; pair++) begin : pairs
            logic       bank_read;
            logic       bank_write;
            logic [7:0] bank_address;

            assign bank_read    = read_valid & (read_half == 1'(half));
            assign bank_write   = fill_valid & (fill_half == 1'(half)) & (fill_beat[0] == 1'(pair));
            assign bank_address = bank_write ? fill_beat[8:1] : read_address;

            sram_256x256 bank (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .ce      (bank_read | bank_write),
                .we      (bank_write),
                .addr    (bank_address),
                .wdata   (fill_data),
                .rdata   (read_data[half][pair])
            );

            // A half is never read and written in one cycle
            assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_read & bank_write));
        end
    end

    // ==================================================================
    // Column read registers, stage 1
    // ==================================================================

    // One copy a column, to keep each column's controls local
    for (genvar column = 0; column < COLUMNS; column++) begin : columns
        localparam int FIRST_LANE = column * LANES;
        localparam int PAIR       = FIRST_LANE / 2;
        localparam int OFFSET     = (FIRST_LANE % 2) * 128;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid_1[column]        <= 1'b0;
                half_1[column]         <= 1'b0;
                lane_1[column]         <= 1'b0;
                operand_load_1[column] <= 1'b0;
            end else begin
                valid_1[column]        <= read_valid;
                half_1[column]         <= read_half;
                lane_1[column]         <= read_lane;
                operand_load_1[column] <= read_valid & read_load;
            end
        end

        assign weight_half0[column*WIDTH +: WIDTH] = read_data[0][PAIR][OFFSET +: WIDTH];
        assign weight_half1[column*WIDTH +: WIDTH] = read_data[1][PAIR][OFFSET +: WIDTH];
    end

    // Reads come from one source at a time
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(up_valid_0 & down_valid_0));

endmodule
