// Frame queue between two clock domains. Bytes cross in one async_fifo, and
// a descriptor {discard, length} crosses in a second one when the writer ends
// the frame, so both pointers only ever step by one. The reader learns each
// frame's length and fate before its first byte, and a frame left open by a
// reset on the far side is dropped up to its end.
module frame_queue #(
    parameter WIDTH       = 8,
    parameter DATA_BITS   = 11,
    parameter DESC_BITS   = 4,
    parameter AUTO_COMMIT = 0,
    // 1 where the writer runs on through a reset of the queue, so the rest of a
    // frame that was open at the reset is dropped instead of sent as a frame
    parameter RESET_DROPS_TAIL = 0,
    // 1 to register the byte RAM's output once more before rd_data
    parameter DATA_OUTPUT_REGISTER = 0,
    // 1 to register the reader's descriptor take, for a reader that takes a
    // descriptor at most every other cycle and can stand a gap after each take
    parameter DESC_REGISTERED_TAKE = 0,
    // writer's figures that travel with each descriptor, taken with the frame end
    parameter INFO_BITS = 1
) (
    input  wire               wr_clk,
    input  wire               wr_rst,
    input  wire               wr_valid,
    output wire               wr_ready,
    input  wire [WIDTH-1:0]   wr_data,
    input  wire               wr_last,
    input  wire               wr_commit,
    input  wire               wr_rewind,
    input  wire [INFO_BITS-1:0] wr_info,
    output wire               wr_held,

    input  wire               rd_clk,
    input  wire               rd_rst,
    output wire               desc_valid,
    input  wire               desc_ready,
    output wire [10:0]        desc_length,
    output wire               desc_discard,
    output wire [INFO_BITS-1:0] desc_info,
    output wire               rd_valid,
    input  wire               rd_ready,
    output wire [WIDTH-1:0]   rd_data,
    output wire [DATA_BITS:0] rd_level,
    output wire               rd_held
);

    localparam [10:0] LONGEST = 11'h7FF;

    // write side
    wire [DATA_BITS:0] data_free;
    wire [DESC_BITS:0] desc_free;
    wire               data_wr_held;
    wire               desc_wr_held;
    wire               held = data_wr_held | desc_wr_held;

    reg  [10:0]        count;
    reg                orphan;
    reg  [DATA_BITS:0] data_free_seen;
    reg  [DESC_BITS:0] desc_free_seen;
    reg                room;

    // Room goes through two registers to keep the gray pointer arithmetic of
    // both FIFOs out of the write path, so it asks for three free entries:
    // what it sees may be two writes old. A byte is only taken with a
    // descriptor slot free, and only its own frame end pushes a descriptor.
    // Neither FIFO can therefore be offered a write while full, and both leave
    // their own full compare out of the write enables.
    always @(posedge wr_clk) begin
        data_free_seen <= data_free;
        desc_free_seen <= desc_free;
        room           <= (data_free_seen >= 3) && (desc_free_seen >= 3);
    end

    assign wr_ready = !held && (orphan || room);
    assign wr_held  = held;

    wire        fire       = wr_valid && wr_ready;
    wire        push       = fire && !orphan;
    wire [10:0] next_count = count + {10'd0, push};
    wire        boundary   = (AUTO_COMMIT != 0) ? (fire && wr_last) : (wr_commit || wr_rewind);
    wire        discard    = (AUTO_COMMIT != 0) ? 1'b0 : wr_rewind;

    // a frame that reaches the length limit is dropped from there to its end
    wire        overlong   = push && (count == LONGEST - 1'b1) && !boundary;

    wire        desc_push  = !held && ((boundary && (count != 11'd0 || push)) || overlong);
    wire [INFO_BITS+11:0] desc_word = {wr_info, discard | overlong, next_count};

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            count  <= 11'd0;
            orphan <= (RESET_DROPS_TAIL != 0) && !boundary && (orphan || count != 11'd0);
        end else if (held) begin
            count <= 11'd0;
            if (boundary)
                orphan <= 1'b0;
            else if (count != 11'd0)
                orphan <= 1'b1;
        end else if (boundary) begin
            count  <= 11'd0;
            orphan <= 1'b0;
        end else if (overlong) begin
            count  <= 11'd0;
            orphan <= 1'b1;
        end else begin
            count <= next_count;
        end
    end

    // crossings
    wire [INFO_BITS+11:0] desc_out;
    wire        desc_rd_valid;
    wire        desc_rd_held;
    wire        data_rd_valid;
    wire        data_rd_held;

    // The held flag is registered, to keep the crossings' reset handshake off the
    // path through the arbiter's grant into the other queue's read enable. Every
    // hold starts with an io reset, whose readers are reset within a cycle, and at
    // its end the FIFO outputs stay empty for three cycles after the raw flag falls,
    // so the cycle of lag is not seen (a write-side reset alone would expose it).
    reg held_registered;
    always @(posedge rd_clk)
        held_registered <= data_rd_held | desc_rd_held;

    assign rd_held = held_registered;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(DATA_BITS), .FRAMED(0), .OUTPUT_REGISTER(DATA_OUTPUT_REGISTER),
                 .FULL_CHECK(0)) data_fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst),
        .wr_valid(push), .wr_ready(), .wr_data(wr_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(data_free), .wr_held(data_wr_held),
        .rd_clk(rd_clk), .rd_rst(rd_rst),
        .rd_valid(data_rd_valid), .rd_ready(rd_ready && !rd_held), .rd_data(rd_data),
        .rd_level(rd_level), .rd_held(data_rd_held)
    );

    async_fifo #(.WIDTH(INFO_BITS + 12), .ADDR_BITS(DESC_BITS), .FRAMED(0), .FULL_CHECK(0),
                 .REGISTERED_TAKE(DESC_REGISTERED_TAKE)) desc_fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst),
        .wr_valid(desc_push), .wr_ready(), .wr_data(desc_word),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(desc_free), .wr_held(desc_wr_held),
        .rd_clk(rd_clk), .rd_rst(rd_rst),
        .rd_valid(desc_rd_valid), .rd_ready(desc_ready && !rd_held), .rd_data(desc_out),
        .rd_level(), .rd_held(desc_rd_held)
    );

    assign rd_valid     = data_rd_valid && !rd_held;
    assign desc_valid   = desc_rd_valid && !rd_held;
    assign desc_discard = desc_out[11];
    assign desc_length  = desc_out[10:0];
    assign desc_info    = desc_out[INFO_BITS+11:12];

endmodule
