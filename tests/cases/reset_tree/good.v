// io reset tree as intended: the global feeds two reset copies and one synchronizer
module novella_knn_top (
    input  wire       io_clk,
    input  wire       core_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] mem_count,
    output reg  [7:0] core_count
);

    // synchronizer and global buffer
    wire rst_io;
    wire rst_io_global;
    reset_sync reset_io (.clk(io_clk), .async_reset(board_reset), .reset(rst_io));
    DCCA io_reset_buffer (.CLKI(rst_io), .CE(1'b1), .CLKO(rst_io_global));

    // one copy a unit
    wire rst_io_net;
    wire rst_io_mem;
    reset_copy copy_net (.clk(io_clk), .in(rst_io_global), .out(rst_io_net));
    reset_copy copy_mem (.clk(io_clk), .in(rst_io_global), .out(rst_io_mem));

    // io reset into the core domain
    wire rst_core;
    reset_sync reset_core (.clk(core_clk), .async_reset(rst_io_global), .reset(rst_core));

    always @(posedge io_clk)
        if (rst_io_net)
            net_count <= 8'd0;
        else if (enable)
            net_count <= net_count + data;

    always @(posedge io_clk)
        if (rst_io_mem)
            mem_count <= 8'd0;
        else
            mem_count <= mem_count ^ data;

    always @(posedge core_clk)
        if (rst_core)
            core_count <= 8'd0;
        else if (enable)
            core_count <= core_count + 8'd1;

endmodule
