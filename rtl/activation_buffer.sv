// ======================================================================
// activation_buffer.sv
// Descriptor split, activation ring and chunk broadcast
// ======================================================================

module activation_buffer #(
    parameter int COLUMNS = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic                     cfg_valid,

    // activation stream
    input  logic                     act_tvalid,
    output logic                     act_tready,
    input  logic [127:0]             act_tdata,
    input  logic                     act_tuser,
    input  logic                     act_tlast,
    output logic                     error_act_framing,

    // descriptors
    output logic                     desc_valid,
    input  logic                     desc_ready,
    output logic [21:0]              desc_word,

    // chunks
    output logic                     chunk_available,
    input  logic                     chunk_pop_0,
    input  logic [127:0]             intermediate_current,
    output logic [COLUMNS*128-1:0]   operand_1
);

    // ==================================================================
    // Input buffer
    // ==================================================================

    // Two entries, so that act_tready can be a register while a write
    // waits behind a chunk read.
    logic [127:0] entry_data [2];
    logic [1:0]   entry_user;
    logic [1:0]   entry_last;
    logic [1:0]   entry_count;
    logic         entry_head;
    logic         entry_tail;
    logic         accept;
    logic         pop;
    logic [1:0]   entry_count_next;
    logic [1:0]   entry_clk;

    assign accept           = act_tvalid & act_tready;
    assign entry_count_next = entry_count + 2'(accept) - 2'(pop);

    for (genvar entry = 0; entry < 2; entry++) begin : entries
        clock_gate entry_gate (
            .clk         (clk),
            .enable      ((accept & (entry_tail == 1'(entry))) | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic [127:0] data;
        logic         user;
        logic         last;

        always_ff @(posedge entry_clk[entry]) begin
            data <= act_tdata;
            user <= act_tuser;
            last <= act_tlast;
        end

        assign entry_data[entry] = data;
        assign entry_user[entry] = user;
        assign entry_last[entry] = last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            act_tready  <= 1'b0;
            entry_count <= '0;
            entry_head  <= 1'b0;
            entry_tail  <= 1'b0;
        end else begin
            act_tready  <= cfg_valid & (entry_count_next != 2'd2);
            entry_count <= entry_count_next;
            if (accept) begin
                entry_tail <= !entry_tail;
            end
            if (pop) begin
                entry_head <= !entry_head;
            end
        end
    end

    // ==================================================================
    // Framing
    // ==================================================================

    logic         head_valid;
    logic [127:0] head_data;
    logic         head_user;
    logic         head_last;
    logic         expect_descriptor;
    logic [10:0]  beats_remaining;
    logic [10:0]  segment_beats;
    logic         write;

    assign head_valid = entry_count != 2'd0;
    assign head_data  = entry_data[entry_head];
    assign head_user  = entry_user[entry_head];
    assign head_last  = entry_last[entry_head];

    // S x T x 64 beats follow the descriptor
    assign segment_beats = ((11'(head_data[12:11]) + 11'd1) * (11'(head_data[10:8]) + 11'd1) << 6) - 11'd1;

    assign desc_valid = head_valid & expect_descriptor;
    assign desc_word  = head_data[21:0];
    assign pop        = (desc_valid & desc_ready) | write;

    always_ff @(posedge clk) begin
        if (rst) begin
            expect_descriptor <= 1'b1;
            beats_remaining   <= '0;
            error_act_framing <= 1'b0;
        end else begin
            error_act_framing <= 1'b0;
            if (desc_valid & desc_ready) begin
                expect_descriptor <= 1'b0;
                beats_remaining   <= segment_beats;
                error_act_framing <= !head_user | head_last;
            end
            if (write) begin
                beats_remaining   <= beats_remaining - 11'd1;
                expect_descriptor <= beats_remaining == 11'd0;
                error_act_framing <= head_user | (head_last != (beats_remaining == 11'd0));
            end
        end
    end

    // ==================================================================
    // Ring
    // ==================================================================

    // Eight token slices of 64 words, four in each bank. The ring is read
    // in the order it is written, because passes take token slices in
    // stream order.
    logic [8:0]   write_pointer;
    logic [8:0]   read_pointer;
    logic [9:0]   ring_count;
    logic         read_request;
    logic         read_return;
    logic         read_issue;
    logic         collision;
    logic [127:0] ring_data [2];
    logic         return_bank;

    logic         ring_full;
    logic [9:0]   ring_count_plus;
    logic [9:0]   ring_count_minus;
    logic [9:0]   ring_count_next;

    assign collision        = read_request & (read_pointer[8] == write_pointer[8]);
    assign write            = head_valid & !expect_descriptor & !ring_full & !collision;
    assign ring_count_plus  = ring_count + 10'd1;
    assign ring_count_minus = ring_count - 10'd1;

    always_comb begin
        if (write & !read_request) begin
            ring_count_next = ring_count_plus;
        end else if (!write & read_request) begin
            ring_count_next = ring_count_minus;
        end else begin
            ring_count_next = ring_count;
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : banks
        logic       bank_read;
        logic       bank_write;
        logic [7:0] bank_address;

        assign bank_read    = read_request & (read_pointer[8] == 1'(bank));
        assign bank_write   = write & (write_pointer[8] == 1'(bank));
        assign bank_address = bank_write ? write_pointer[7:0] : read_pointer[7:0];

        sram_256x128 ring (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .ce      (bank_read | bank_write),
            .we      (bank_write),
            .addr    (bank_address),
            .wdata   (head_data),
            .rdata   (ring_data[bank])
        );
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            ring_count    <= '0;
            ring_full     <= 1'b0;
            read_request  <= 1'b0;
            read_return   <= 1'b0;
            return_bank   <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 9'(write);
            read_pointer  <= read_pointer + 9'(read_request);
            ring_count    <= ring_count_next;
            ring_full     <= ring_count_next[9];
            read_request  <= read_issue;
            read_return   <= read_request;
            return_bank   <= read_pointer[8];
        end
    end

    // ==================================================================
    // Chunk queue
    // ==================================================================

    logic [127:0] chunk_data [2];
    logic [1:0]   chunk_count;
    logic         chunk_head;
    logic         chunk_tail;
    logic [2:0]   chunk_promised;

    // Reads run ahead so that the next chunk waits in the queue
    assign chunk_promised = 3'(chunk_count) + 3'(read_request) + 3'(read_return);
    assign read_issue     = (ring_count > 10'(read_request)) & (chunk_promised < 3'd2);

    always_ff @(posedge clk) begin
        if (read_return) begin
            chunk_data[chunk_tail] <= ring_data[return_bank];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            chunk_count <= '0;
            chunk_head  <= 1'b0;
            chunk_tail  <= 1'b0;
        end else begin
            chunk_count <= chunk_count + 2'(read_return) - 2'(chunk_pop_0);
            if (read_return) begin
                chunk_tail <= !chunk_tail;
            end
            if (chunk_pop_0) begin
                chunk_head <= !chunk_head;
            end
        end
    end

    assign chunk_available = chunk_count != 2'd0;

    // ==================================================================
    // Operand broadcast, stage 1
    // ==================================================================

    // Two copies, one for each column pair (one for each column with two
    // columns), because the operand crosses the activation banks.
    localparam int COPIES = 2;

    logic [127:0] operand_copy_1 [COPIES];

    for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        always_ff @(posedge clk) begin
            if (chunk_pop_0) begin
                operand_copy_1[copy] <= chunk_data[chunk_head];
            end else begin
                operand_copy_1[copy] <= intermediate_current;
            end
        end
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : columns
        assign operand_1[column*128 +: 128] = operand_copy_1[column * COPIES / COLUMNS];
    end

    // The scheduler takes a chunk only when one waits
    assert property (@(posedge clk) disable iff (rst !== 1'b0) chunk_pop_0 |-> chunk_count != 2'd0);

endmodule
