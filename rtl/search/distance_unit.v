// Squared distance from the query to one stored point, five stages
module distance_unit (
    input  wire        clk,
    input  wire [47:0] query,
    input  wire        point_valid,
    input  wire [47:0] point,
    output reg         valid,
    output reg  [33:0] distance
);

    // The query arrives one cycle ahead of the point. Every unit keeps its
    // own copy so that no register drives all sixteen subtractors.
    reg [47:0] query_local;
    (* keep *) always @(posedge clk)
        query_local <= query;

    // differences in 17 bits
    reg signed [17:0] diff_x, diff_y, diff_z;
    reg               valid_diff;

    always @(posedge clk) begin
        diff_x     <= {{2{query_local[47]}}, query_local[47:32]} - {{2{point[47]}}, point[47:32]};
        diff_y     <= {{2{query_local[31]}}, query_local[31:16]} - {{2{point[31]}}, point[31:16]};
        diff_z     <= {{2{query_local[15]}}, query_local[15:0]}  - {{2{point[15]}}, point[15:0]};
        valid_diff <= point_valid;
    end

    // The multipliers sit in their own row, away from the subtractors, so
    // the operands get a register of their own on the way there.
    reg signed [17:0] operand_x, operand_y, operand_z;
    reg               valid_operand;

    always @(posedge clk) begin
        operand_x     <= diff_x;
        operand_y     <= diff_y;
        operand_z     <= diff_z;
        valid_operand <= valid_diff;
    end

    // squares, below 2^32
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product_x = operand_x * operand_x;
    wire signed [35:0] product_y = operand_y * operand_y;
    wire signed [35:0] product_z = operand_z * operand_z;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [31:0] square_x, square_y, square_z;
    reg        valid_square;

    always @(posedge clk) begin
        square_x     <= product_x[31:0];
        square_y     <= product_y[31:0];
        square_z     <= product_z[31:0];
        valid_square <= valid_operand;
    end

    // sums
    reg [32:0] sum_xy;
    reg [31:0] square_z_late;
    reg        valid_sum;

    always @(posedge clk) begin
        sum_xy        <= {1'b0, square_x} + {1'b0, square_y};
        square_z_late <= square_z;
        valid_sum     <= valid_square;
    end

    // Padding slots read as all ones, which no real distance reaches.
    always @(posedge clk) begin
        distance <= valid_sum ? {1'b0, sum_xy} + {2'b00, square_z_late} : {34{1'b1}};
        valid    <= valid_sum;
    end

endmodule
