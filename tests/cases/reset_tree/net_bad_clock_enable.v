// A register takes rst_io as its clock enable
module novella_knn_top (
    input  wire       io_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] captured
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

    // clock enable straight from rst_io
    always @(posedge io_clk)
        if (rst_io)
            captured <= data;

endmodule
