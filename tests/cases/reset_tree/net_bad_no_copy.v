// rst_io feeds only synchronizers into other domains and no reset copy
module novella_knn_top (
    input  wire       io_clk,
    input  wire       core_clk,
    input  wire       ctrl_clk,
    input  wire       board_reset,
    input  wire       enable,
    output reg  [7:0] core_count,
    output reg  [7:0] ctrl_count
);

    // synchronizers
    wire rst_ctrl;
    wire rst_io;
    reset_sync reset_ctrl (.clk(ctrl_clk), .async_reset(board_reset), .reset(rst_ctrl));
    reset_sync reset_io (.clk(io_clk), .async_reset(rst_ctrl), .reset(rst_io));

    // io reset into the core domain
    wire rst_core;
    reset_sync reset_core (.clk(core_clk), .async_reset(rst_io), .reset(rst_core));

    // io reset state into the ctrl domain
    wire io_in_reset;
    sync_bits #(.RESET_VALUE(1'b1)) sync_io_reset (
        .clk(ctrl_clk), .rst(1'b0), .in(rst_io), .out(io_in_reset)
    );

    always @(posedge core_clk)
        if (rst_core)
            core_count <= 8'd0;
        else if (enable)
            core_count <= core_count + 8'd1;

    always @(posedge ctrl_clk)
        if (rst_ctrl)
            ctrl_count <= 8'd0;
        else if (io_in_reset)
            ctrl_count <= ctrl_count + 8'd1;

endmodule
