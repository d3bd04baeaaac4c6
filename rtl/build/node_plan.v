// Median cut and allowed cut range of one node, five cycles after its inputs
module node_plan (
    input  wire        clk,
    input  wire [14:0] count,
    input  wire [2:0]  below,
    input  wire [4:0]  min_leaf,
    input  wire        coarse,
    output reg  [14:0] median,
    output reg  [14:0] low,
    output reg  [14:0] high
);

    // leaf bounds of the children's subtrees
    reg [16:0] cap_leaves, floor_leaves, total;
    reg [14:0] half;

    always @(posedge clk) begin
        cap_leaves   <= 17'd320 << below;
        floor_leaves <= {12'd0, min_leaf} << below;
        total        <= {2'd0, count};
        half         <= coarse ? {1'b0, count[14:5], 4'd0} : {1'b0, count[14:1]};
    end

    // room on each side
    reg [16:0] over, spare, last, floor_held, cap_held;
    reg [14:0] half_1;

    always @(posedge clk) begin
        over       <= (total > cap_leaves) ? total - cap_leaves : 17'd0;
        spare      <= total - floor_leaves;
        last       <= total - 1'b1;
        floor_held <= floor_leaves;
        cap_held   <= cap_leaves;
        half_1     <= half;
    end

    reg [16:0] low_a, high_a, last_held;
    reg [14:0] half_2;

    always @(posedge clk) begin
        low_a     <= (over > floor_held) ? over : floor_held;
        high_a    <= (cap_held < spare) ? cap_held : spare;
        last_held <= last;
        half_2    <= half_1;
    end

    reg [14:0] half_3;

    always @(posedge clk) begin
        low    <= (low_a == 17'd0) ? 15'd1 : low_a[14:0];
        high   <= (high_a < last_held) ? high_a[14:0] : last_held[14:0];
        half_3 <= half_2;
    end

    // median clamped into [low, high]
    always @(posedge clk)
        median <= (half_3 < low) ? low : (half_3 > high) ? high : half_3;

endmodule
