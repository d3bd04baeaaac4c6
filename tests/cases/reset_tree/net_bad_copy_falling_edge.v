// One unit takes its copy of rst_io on the falling edge of io_clk
module novella_knn_top (
    input  wire       io_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] mem_count
);

    wire rst_io;
    reset_sync reset_io (.clk(io_clk), .async_reset(board_reset), .reset(rst_io));

    // one copy a unit, the second on the inverted clock
    wire rst_io_net;
    wire rst_io_mem;
    reset_copy copy_net (.clk(io_clk), .in(rst_io), .out(rst_io_net));
    reset_copy copy_mem (.clk(~io_clk), .in(rst_io), .out(rst_io_mem));

    always @(posedge io_clk)
        if (rst_io_net)
            net_count <= 8'd0;
        else if (enable)
            net_count <= net_count + data;

    always @(negedge io_clk)
        if (rst_io_mem)
            mem_count <= 8'd0;
        else
            mem_count <= mem_count ^ data;

endmodule
