// Splits the result queue's 16-bit words into bytes, high byte first, and puts
// each frame's record count from its descriptor into payload byte 1.
// Lengths and levels are doubled so the arbiter still counts bytes.
module word_unpack (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_desc_valid,
    output wire        in_desc_ready,
    input  wire [10:0] in_desc_length,
    input  wire        in_desc_discard,
    input  wire [7:0]  in_desc_count,
    input  wire [12:0] in_level,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [15:0] in_data,

    output wire        out_desc_valid,
    input  wire        out_desc_ready,
    output wire [10:0] out_desc_length,
    output wire        out_desc_discard,
    output wire [13:0] out_level,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [7:0]  out_data
);

    reg       low_next;
    reg [7:0] low_byte;
    reg       count_next;
    reg [7:0] count_byte;

    // a frame is at most 736 words, so the top length bit is never set
    wire unused_length_top = in_desc_length[10];

    assign out_desc_valid   = in_desc_valid;
    assign in_desc_ready    = out_desc_ready;
    assign out_desc_length  = {in_desc_length[9:0], 1'b0};
    assign out_desc_discard = in_desc_discard;
    assign out_level        = {in_level, 1'b0} - {13'd0, low_next};

    assign out_valid = in_valid;
    assign out_data  = low_next ? low_byte : in_data[15:8];
    assign in_ready  = out_ready && low_next;

    // The low byte is registered while the high byte waits, so the count
    // adds no mux level to the byte path. A frame's descriptor is always taken
    // before its first byte, and its first word's low byte is the count byte.
    always @(posedge clk) begin
        if (!low_next)
            low_byte <= count_next ? count_byte : in_data[7:0];
        if (in_desc_valid && in_desc_ready)
            count_byte <= in_desc_count;
    end

    always @(posedge clk) begin
        if (rst) begin
            low_next   <= 1'b0;
            count_next <= 1'b0;
        end else begin
            if (out_valid && out_ready)
                low_next <= ~low_next;
            if (in_desc_valid && in_desc_ready)
                count_next <= 1'b1;
            else if (out_valid && out_ready && !low_next)
                count_next <= 1'b0;
        end
    end

endmodule
