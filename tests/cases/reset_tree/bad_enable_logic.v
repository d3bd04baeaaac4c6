// The global reset is ORed into a clock enable, which puts a LUT on the global net
module novella_knn_top (
    input  wire       io_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] held
);

    // synchronizer and global buffer
    wire rst_io;
    wire rst_io_global;
    reset_sync reset_io (.clk(io_clk), .async_reset(board_reset), .reset(rst_io));
    DCCA io_reset_buffer (.CLKI(rst_io), .CE(1'b1), .CLKO(rst_io_global));

    // one copy a unit
    wire rst_io_net;
    reset_copy copy_net (.clk(io_clk), .in(rst_io_global), .out(rst_io_net));

    always @(posedge io_clk)
        if (rst_io_net)
            net_count <= 8'd0;
        else if (enable)
            net_count <= net_count + data;

    // enable from the global through logic
    always @(posedge io_clk)
        if (enable || rst_io_global)
            held <= data;

endmodule
