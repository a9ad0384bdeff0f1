// ======================================================================
// padauk_lora.sv
// Low-rank adapter GEMV block, top level
// ======================================================================

// Two-column builds set this on the compiler command line, because the
// testbench instantiates the block without a parameter override.
`ifndef PADAUK_LORA_COLUMNS
`define PADAUK_LORA_COLUMNS 4
`endif

module padauk_lora #(
    parameter int COLUMNS = `PADAUK_LORA_COLUMNS
) (
    input  logic         clk,
    input  logic         rst_n,

    // weight stream and tile requests
    input  logic         wt_tvalid,
    output logic         wt_tready,
    input  logic [255:0] wt_tdata,
    input  logic         wt_tlast,
    output logic         wt_req_valid,
    input  logic         wt_req_ready,
    output logic [7:0]   wt_req_adapter,
    output logic [2:0]   wt_req_tile,

    // activations
    input  logic         act_tvalid,
    output logic         act_tready,
    input  logic [127:0] act_tdata,
    input  logic         act_tuser,
    input  logic         act_tlast,

    // base outputs and results
    input  logic         base_valid,
    output logic         base_ready,
    input  logic [127:0] base_data,
    input  logic [9:0]   base_column,
    input  logic [2:0]   base_token,
    output logic         res_valid,
    output logic [127:0] res_data,
    output logic [9:0]   res_column,
    output logic [2:0]   res_token,

    // AHB-Lite
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    // scan
    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    localparam int LANES     = 4 / COLUMNS;
    localparam int TAG_WIDTH = 13;

    // Chains are stitched after placement
    assign scan_out = '0;

    // ==================================================================
    // Resets
    // ==================================================================

    logic rst_n_synchronized;
    logic rst;
    logic hrst;

    sync_cell reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synchronized)
    );

    assign rst  = !rst_n_synchronized;
    assign hrst = !hresetn;

    // ==================================================================
    // Registers and crossings
    // ==================================================================

    logic              cfg_valid;
    logic              cfg_enable;
    logic signed [4:0] cfg_scale_bias;
    logic              count_segment;
    logic [3:0]        count_tokens;
    logic              count_stall;
    logic              error_act_framing;
    logic              error_wt_framing;
    logic              error_base_tag;
    logic              requant_saturated;
    logic              segment_busy;
    logic              results_draining;

    ahb_registers registers (
        .hclk              (hclk),
        .hrst              (hrst),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hburst        (ahb_hburst),
        .ahb_hprot         (ahb_hprot),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .clk               (clk),
        .rst               (rst),
        .cfg_valid         (cfg_valid),
        .cfg_enable        (cfg_enable),
        .cfg_scale_bias    (cfg_scale_bias),
        .count_segment     (count_segment),
        .count_tokens      (count_tokens),
        .count_stall       (count_stall),
        .error_act_framing (error_act_framing),
        .error_wt_framing  (error_wt_framing),
        .error_base_tag    (error_base_tag),
        .requant_saturated (requant_saturated),
        .segment_busy      (segment_busy | results_draining)
    );

    // ==================================================================
    // Scheduling
    // ==================================================================

    logic                 desc_valid;
    logic                 desc_ready;
    logic [21:0]          desc_word;
    logic [2:0]           request_count;
    logic [2:0]           release_count;
    logic [2:0]           fill_count;
    logic                 down_valid_0;
    logic [7:0]           down_word_0;
    logic                 down_half_0;
    logic                 down_lane_0;
    logic                 chunk_pop_0;
    logic [TAG_WIDTH-1:0] down_tag_0;
    logic                 chunk_available;
    logic                 restore_request;
    logic [2:0]           restore_token;
    logic                 restore_ready;
    logic                 segment_start;
    logic signed [6:0]    segment_scale;
    logic                 preload_request;
    logic [2:0]           preload_token;
    logic                 intermediate_ready;
    logic                 up_next_ready;
    logic [1:0]           up_next_tile;
    logic [2:0]           up_next_token;
    logic                 up_next_half;
    logic                 up_next_tile_last;
    logic                 up_next_segment_last;
    logic [2:0]           up_next_tokens;
    logic                 up_pass_open;
    logic                 tile_done_0;
    logic                 segment_done_0;
    logic                 segment_active;

    segment_scheduler #(
        .COLUMNS   (COLUMNS),
        .TAG_WIDTH (TAG_WIDTH)
    ) scheduler (
        .clk                  (clk),
        .rst                  (rst),
        .cfg_valid            (cfg_valid),
        .cfg_enable           (cfg_enable),
        .cfg_scale_bias       (cfg_scale_bias),
        .desc_valid           (desc_valid),
        .desc_ready           (desc_ready),
        .desc_word            (desc_word),
        .wt_req_valid         (wt_req_valid),
        .wt_req_ready         (wt_req_ready),
        .wt_req_adapter       (wt_req_adapter),
        .wt_req_tile          (wt_req_tile),
        .request_count        (request_count),
        .release_count        (release_count),
        .fill_count           (fill_count),
        .down_valid_0         (down_valid_0),
        .down_word_0          (down_word_0),
        .down_half_0          (down_half_0),
        .down_lane_0          (down_lane_0),
        .chunk_pop_0          (chunk_pop_0),
        .down_tag_0           (down_tag_0),
        .chunk_available      (chunk_available),
        .restore_request      (restore_request),
        .restore_token        (restore_token),
        .restore_ready        (restore_ready),
        .segment_start        (segment_start),
        .segment_scale        (segment_scale),
        .preload_request      (preload_request),
        .preload_token        (preload_token),
        .intermediate_ready   (intermediate_ready),
        .up_next_ready        (up_next_ready),
        .up_next_tile         (up_next_tile),
        .up_next_token        (up_next_token),
        .up_next_half         (up_next_half),
        .up_next_tile_last    (up_next_tile_last),
        .up_next_segment_last (up_next_segment_last),
        .up_next_tokens       (up_next_tokens),
        .up_pass_open         (up_pass_open),
        .tile_done_0          (tile_done_0),
        .segment_done_0       (segment_done_0),
        .segment_active       (segment_active),
        .segment_busy         (segment_busy)
    );

    // ==================================================================
    // Activations
    // ==================================================================

    logic [127:0]         intermediate_current;
    logic [COLUMNS*128-1:0] operand_1;

    activation_buffer #(
        .COLUMNS (COLUMNS)
    ) activations (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .cfg_valid            (cfg_valid),
        .act_tvalid           (act_tvalid),
        .act_tready           (act_tready),
        .act_tdata            (act_tdata),
        .act_tuser            (act_tuser),
        .act_tlast            (act_tlast),
        .error_act_framing    (error_act_framing),
        .desc_valid           (desc_valid),
        .desc_ready           (desc_ready),
        .desc_word            (desc_word),
        .chunk_available      (chunk_available),
        .chunk_pop_0          (chunk_pop_0),
        .intermediate_current (intermediate_current),
        .operand_1            (operand_1)
    );

    // ==================================================================
    // Weights
    // ==================================================================

    logic                         up_valid_0;
    logic [7:0]                   up_address_0;
    logic                         up_half_0;
    logic                         up_lane_0;
    logic                         up_first_0;
    logic [COLUMNS-1:0]           valid_1;
    logic [COLUMNS-1:0]           half_1;
    logic [COLUMNS-1:0]           lane_1;
    logic [COLUMNS-1:0]           operand_load_1;
    logic [COLUMNS*LANES*128-1:0] weight_half0;
    logic [COLUMNS*LANES*128-1:0] weight_half1;

    weight_buffer #(
        .COLUMNS (COLUMNS)
    ) weights (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .wt_tvalid        (wt_tvalid),
        .wt_tready        (wt_tready),
        .wt_tdata         (wt_tdata),
        .wt_tlast         (wt_tlast),
        .error_wt_framing (error_wt_framing),
        .request_count    (request_count),
        .release_count    (release_count),
        .fill_count       (fill_count),
        .down_valid_0     (down_valid_0),
        .down_word_0      (down_word_0),
        .down_half_0      (down_half_0),
        .down_lane_0      (down_lane_0),
        .chunk_pop_0      (chunk_pop_0),
        .up_valid_0       (up_valid_0),
        .up_address_0     (up_address_0),
        .up_half_0        (up_half_0),
        .up_lane_0        (up_lane_0),
        .up_first_0       (up_first_0),
        .valid_1          (valid_1),
        .half_1           (half_1),
        .lane_1           (lane_1),
        .operand_load_1   (operand_load_1),
        .weight_half0     (weight_half0),
        .weight_half1     (weight_half1)
    );

    // ==================================================================
    // Base outputs and results
    // ==================================================================

    logic                   valid_8;
    logic [TAG_WIDTH-1:0]   tag_8;
    logic                   column_enable;
    logic                   adder_enable;
    logic [127:0]           base_lanes_8;
    logic [COLUMNS*32-1:0]  sum_12;

    base_pipeline #(
        .COLUMNS   (COLUMNS),
        .TAG_WIDTH (TAG_WIDTH)
    ) base (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .base_valid           (base_valid),
        .base_ready           (base_ready),
        .base_data            (base_data),
        .base_column          (base_column),
        .base_token           (base_token),
        .res_valid            (res_valid),
        .res_data             (res_data),
        .res_column           (res_column),
        .res_token            (res_token),
        .up_next_ready        (up_next_ready),
        .up_next_tile         (up_next_tile),
        .up_next_token        (up_next_token),
        .up_next_half         (up_next_half),
        .up_next_tile_last    (up_next_tile_last),
        .up_next_segment_last (up_next_segment_last),
        .up_next_tokens       (up_next_tokens),
        .up_pass_open         (up_pass_open),
        .tile_done_0          (tile_done_0),
        .segment_done_0       (segment_done_0),
        .segment_active       (segment_active),
        .up_valid_0           (up_valid_0),
        .up_address_0         (up_address_0),
        .up_half_0            (up_half_0),
        .up_lane_0            (up_lane_0),
        .up_first_0           (up_first_0),
        .down_valid_0         (down_valid_0),
        .down_tag_0           (down_tag_0),
        .valid_8              (valid_8),
        .tag_8                (tag_8),
        .column_enable        (column_enable),
        .adder_enable         (adder_enable),
        .base_lanes_8         (base_lanes_8),
        .sum_12               (sum_12),
        .count_segment        (count_segment),
        .count_tokens         (count_tokens),
        .count_stall          (count_stall),
        .results_draining     (results_draining),
        .error_base_tag       (error_base_tag)
    );

    // ==================================================================
    // Columns and adders
    // ==================================================================

    logic [COLUMNS*32-1:0]        operand_9;
    logic [COLUMNS-1:0]           valid_12;
    logic [COLUMNS*TAG_WIDTH-1:0] tag_12;

    for (genvar column = 0; column < COLUMNS; column++) begin : columns
        logic        column_valid_8;
        logic [31:0] sum_8;

        dot_column #(
            .LANES (LANES)
        ) dot (
            .clk            (clk),
            .rst            (rst),
            .column_enable  (column_enable),
            .scan_en        (scan_en),
            .valid_1        (valid_1[column]),
            .half_1         (half_1[column]),
            .lane_1         (lane_1[column]),
            .operand_load_1 (operand_load_1[column]),
            .weight_half0   (weight_half0[column*LANES*128 +: LANES*128]),
            .weight_half1   (weight_half1[column*LANES*128 +: LANES*128]),
            .operand        (operand_1[column*128 +: 128]),
            .valid_8        (column_valid_8),
            .sum_8          (sum_8)
        );

        fp32_adder #(
            .TAG_WIDTH (TAG_WIDTH)
        ) adder (
            .clk          (clk),
            .rst          (rst),
            .adder_enable (adder_enable),
            .scan_en      (scan_en),
            .valid_8      (column_valid_8),
            .sum_8        (sum_8),
            .tag_8        (tag_8),
            .valid_9      (),
            .sum_9        (),
            .tag_9        (),
            .operand_9    (operand_9[column*32 +: 32]),
            .valid_12     (valid_12[column]),
            .sum_12       (sum_12[column*32 +: 32]),
            .tag_12       (tag_12[column*TAG_WIDTH +: TAG_WIDTH])
        );
    end

    // ==================================================================
    // Partial store
    // ==================================================================

    partial_control #(
        .COLUMNS   (COLUMNS),
        .TAG_WIDTH (TAG_WIDTH)
    ) partials (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .valid_8              (valid_8),
        .tag_8                (tag_8),
        .base_lanes_8         (base_lanes_8),
        .operand_9            (operand_9),
        .valid_12             (valid_12),
        .tag_12               (tag_12),
        .sum_12               (sum_12),
        .restore_request      (restore_request),
        .restore_token        (restore_token),
        .restore_ready        (restore_ready),
        .segment_start        (segment_start),
        .segment_scale        (segment_scale),
        .preload_request      (preload_request),
        .preload_token        (preload_token),
        .intermediate_ready   (intermediate_ready),
        .intermediate_swap    (up_pass_open),
        .intermediate_current (intermediate_current),
        .requant_saturated    (requant_saturated)
    );

endmodule
