// Squared distance from the query to one stored point, six stages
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

    // Squares, below 2^32. The operand and product registers are the
    // MULT18X18D's own. Its site can lie far from the rest of the unit, and
    // fabric registers on both sides would put that distance twice into the
    // multiplier's cycle.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product_x, product_y, product_z;
    /* verilator lint_on UNUSEDSIGNAL */

    registered_multiplier multiplier_x (
        .clk(clk), .load_a(1'b1), .load_b(1'b1), .load_product(1'b1), .a(diff_x), .b(diff_x), .product(product_x)
    );
    registered_multiplier multiplier_y (
        .clk(clk), .load_a(1'b1), .load_b(1'b1), .load_product(1'b1), .a(diff_y), .b(diff_y), .product(product_y)
    );
    registered_multiplier multiplier_z (
        .clk(clk), .load_a(1'b1), .load_b(1'b1), .load_product(1'b1), .a(diff_z), .b(diff_z), .product(product_z)
    );

    reg valid_operand, valid_product;

    always @(posedge clk) begin
        valid_operand <= valid_diff;
        valid_product <= valid_operand;
    end

    // The squares are registered once more in the fabric, so the route back
    // from the multiplier site also runs register to register.
    reg [31:0] square_x, square_y, square_z;
    reg        valid_square;

    always @(posedge clk) begin
        square_x     <= product_x[31:0];
        square_y     <= product_y[31:0];
        square_z     <= product_z[31:0];
        valid_square <= valid_product;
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
