// Event counters kept in their own domain and copied into ctrl as a whole,
// one snapshot after another. Only src_clear zeroes them, so a reset of the
// counting domain keeps the totals.
module counter_snapshot #(
    parameter COUNT = 4
) (
    input  wire                src_clk,
    input  wire                src_rst,
    input  wire                src_clear,
    input  wire [COUNT-1:0]    src_event,

    input  wire                ctrl_clk,
    input  wire                rst_ctrl,
    output wire [COUNT*32-1:0] counters
);

    reg [COUNT*32-1:0] totals;

    integer i;
    always @(posedge src_clk) begin
        if (src_clear)
            totals <= {COUNT*32{1'b0}};
        else
            for (i = 0; i < COUNT; i = i + 1)
                if (src_event[i])
                    totals[i*32 +: 32] <= totals[i*32 +: 32] + 1'b1;
    end

    value_snapshot #(.WIDTH(COUNT*32)) crossing (
        .src_clk(src_clk), .src_rst(src_rst), .src_value(totals),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_value(counters)
    );

endmodule
