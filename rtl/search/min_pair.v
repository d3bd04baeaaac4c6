// One registered compare of {distance, bank}, ties to the low input
module min_pair (
    input  wire        clk,
    input  wire [37:0] low,
    input  wire [37:0] high,
    output reg  [37:0] winner
);

    always @(posedge clk)
        winner <= high[37:4] < low[37:4] ? high : low;

endmodule
