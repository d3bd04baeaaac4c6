// The core domain takes a reset_copy of the global io reset on core_clk instead of a reset_sync
module novella_knn_top (
    input  wire       io_clk,
    input  wire       core_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] core_count
);

    // synchronizer and global buffer
    wire rst_io;
    wire rst_io_global;
    reset_sync reset_io (.clk(io_clk), .async_reset(board_reset), .reset(rst_io));
    DCCA io_reset_buffer (.CLKI(rst_io), .CE(1'b1), .CLKO(rst_io_global));

    // one copy a unit
    wire rst_io_net;
    reset_copy copy_net (.clk(io_clk), .in(rst_io_global), .out(rst_io_net));

    // copy clocked by the core clock
    wire rst_core;
    reset_copy copy_core (.clk(core_clk), .in(rst_io_global), .out(rst_core));

    always @(posedge io_clk)
        if (rst_io_net)
            net_count <= 8'd0;
        else if (enable)
            net_count <= net_count + data;

    always @(posedge core_clk)
        if (rst_core)
            core_count <= 8'd0;
        else if (enable)
            core_count <= core_count + 8'd1;

endmodule
