// Split unit: watches a node's sorted records go by, lets split_rule pick the
// cut, and keeps the spread of both children so that their dimensions are
// known when the stream ends. The left spread is the prefix spread copied at
// the best cut so far, and the right spread restarts there.
module node_split #(
    parameter WINDOW = 4
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        start_choose,
    input  wire [14:0] start_count,
    input  wire [1:0]  start_dim,
    input  wire [14:0] median,
    input  wire [14:0] low,
    input  wire [14:0] high,

    input  wire        in_valid,
    input  wire [47:0] in_point,

    output reg         done,
    output wire [14:0] cut,
    output wire [15:0] split,
    output reg  [1:0]  dim_all,
    output reg  [1:0]  dim_left,
    output reg  [1:0]  dim_right
);

    function [1:0] widest(input [47:0] low_corner, input [47:0] high_corner);
        reg [15:0] spread_x, spread_y, spread_z;
        begin
            spread_x = high_corner[47:32] - low_corner[47:32];
            spread_y = high_corner[31:16] - low_corner[31:16];
            spread_z = high_corner[15:0]  - low_corner[15:0];
            if (spread_x >= spread_y && spread_x >= spread_z)
                widest = 2'd0;
            else if (spread_y >= spread_z)
                widest = 2'd1;
            else
                widest = 2'd2;
        end
    endfunction

    function [15:0] smaller(input [15:0] a, input [15:0] b);
        smaller = ($signed(a) < $signed(b)) ? a : b;
    endfunction

    function [15:0] larger(input [15:0] a, input [15:0] b);
        larger = ($signed(a) > $signed(b)) ? a : b;
    endfunction

    function [47:0] lower_corner(input [47:0] a, input [47:0] b);
        lower_corner = {smaller(a[47:32], b[47:32]), smaller(a[31:16], b[31:16]), smaller(a[15:0], b[15:0])};
    endfunction

    function [47:0] upper_corner(input [47:0] a, input [47:0] b);
        upper_corner = {larger(a[47:32], b[47:32]), larger(a[31:16], b[31:16]), larger(a[15:0], b[15:0])};
    endfunction

    // stage
    reg        held_valid;
    reg [47:0] held_point;
    reg [1:0]  dim;
    reg [14:0] count;
    reg [14:0] seen;
    reg        finishing;

    reg [15:0] key;

    always @(posedge clk) begin
        held_valid <= in_valid && !rst;
        held_point <= in_point;
        key        <= (dim == 2'd0) ? in_point[47:32] : (dim == 2'd1) ? in_point[31:16] : in_point[15:0];
    end

    wire        take;

    split_rule #(.WINDOW(WINDOW)) rule (
        .clk(clk), .rst(rst),
        .start(start), .choose(start_choose),
        .median(median), .low(low), .high(high),
        .in_valid(held_valid), .in_key(key),
        .take(take), .cut(cut), .split(split)
    );

    // spreads
    reg [47:0] prefix_low, prefix_high;
    reg [47:0] left_low, left_high;
    reg [47:0] right_low, right_high;

    always @(posedge clk) begin
        if (held_valid) begin
            if (seen == 15'd0) begin
                prefix_low  <= held_point;
                prefix_high <= held_point;
            end else begin
                prefix_low  <= lower_corner(prefix_low, held_point);
                prefix_high <= upper_corner(prefix_high, held_point);
            end
            if (take) begin
                left_low   <= prefix_low;
                left_high  <= prefix_high;
                right_low  <= held_point;
                right_high <= held_point;
            end else begin
                right_low  <= lower_corner(right_low, held_point);
                right_high <= upper_corner(right_high, held_point);
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done      <= 1'b0;
            finishing <= 1'b0;
        end else begin
            done      <= 1'b0;
            finishing <= 1'b0;
            if (start) begin
                dim   <= start_dim;
                count <= start_count;
                seen  <= 15'd0;
            end else if (held_valid) begin
                seen <= seen + 1'b1;
                if (seen + 1'b1 == count)
                    finishing <= 1'b1;
            end
            if (finishing) begin
                dim_all   <= widest(prefix_low, prefix_high);
                dim_left  <= widest(left_low, left_high);
                dim_right <= widest(right_low, right_high);
                done      <= 1'b1;
            end
        end
    end

endmodule
