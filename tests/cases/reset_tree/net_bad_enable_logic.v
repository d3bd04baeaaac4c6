// rst_io is ORed into a clock enable, which puts a LUT on the net
module novella_knn_top (
    input  wire       io_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] held
);

    wire rst_io;
    reset_sync reset_io (.clk(io_clk), .async_reset(board_reset), .reset(rst_io));

    // one copy a unit
    wire rst_io_net;
    reset_copy copy_net (.clk(io_clk), .in(rst_io), .out(rst_io_net));

    always @(posedge io_clk)
        if (rst_io_net)
            net_count <= 8'd0;
        else if (enable)
            net_count <= net_count + data;

    // enable from rst_io through logic
    always @(posedge io_clk)
        if (enable || rst_io)
            held <= data;

endmodule
