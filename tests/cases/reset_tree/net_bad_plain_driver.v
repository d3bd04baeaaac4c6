// rst_io comes from an ordinary register instead of a reset_sync cell
module novella_knn_top (
    input  wire       io_clk,
    input  wire       board_reset,
    input  wire       enable,
    input  wire [7:0] data,
    output reg  [7:0] net_count,
    output reg  [7:0] mem_count
);

    // plain register in place of the synchronizer
    reg rst_io = 1'b1;
    always @(posedge io_clk)
        rst_io <= board_reset;

    // one copy a unit
    wire rst_io_net;
    wire rst_io_mem;
    reset_copy copy_net (.clk(io_clk), .in(rst_io), .out(rst_io_net));
    reset_copy copy_mem (.clk(io_clk), .in(rst_io), .out(rst_io_mem));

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

endmodule
