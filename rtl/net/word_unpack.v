// Splits the result queue's 16-bit words into bytes, high byte first.
// Lengths and levels are doubled so the arbiter still counts bytes.
module word_unpack (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_desc_valid,
    output wire        in_desc_ready,
    input  wire [10:0] in_desc_length,
    input  wire        in_desc_discard,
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

    reg low_next;

    // a frame is at most 736 words, so the top length bit is never set
    wire unused_length_top = in_desc_length[10];

    assign out_desc_valid   = in_desc_valid;
    assign in_desc_ready    = out_desc_ready;
    assign out_desc_length  = {in_desc_length[9:0], 1'b0};
    assign out_desc_discard = in_desc_discard;
    assign out_level        = {in_level, 1'b0} - {13'd0, low_next};

    assign out_valid = in_valid;
    assign out_data  = low_next ? in_data[7:0] : in_data[15:8];
    assign in_ready  = out_ready && low_next;

    always @(posedge clk) begin
        if (rst)
            low_next <= 1'b0;
        else if (out_valid && out_ready)
            low_next <= ~low_next;
    end

endmodule
