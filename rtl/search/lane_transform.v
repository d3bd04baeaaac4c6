// Rigid transform of scan points, q = sat16((R p + t + 2^15) >>> 16).
// Seven stages that stall together while the output is held. A coordinate
// outside int16 is clipped and flags the query as saturated. The multipliers
// take the rotation when rotation_load is asserted, which must come before
// the batch's first point is taken.
module lane_transform (
    input  wire         clk,
    input  wire         rst,
    input  wire         rotation_load,
    input  wire [161:0] rotation,      // {r00, r01, r02, r10, ..., r22}
    input  wire [95:0]  translation,   // {tx, ty, tz}

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [47:0]  in_point,
    input  wire [14:0]  in_query,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [47:0]  out_point,
    output reg          out_saturated,
    output reg  [14:0]  out_query
);

    wire advance = !out_valid || out_ready;
    assign in_ready = advance;

    // valid and query number along the stages
    reg [5:0]  valid_stage;
    reg [89:0] query_stage;

    always @(posedge clk) begin
        if (rst)
            valid_stage <= 6'd0;
        else if (advance)
            valid_stage <= {valid_stage[4:0], in_valid};
        if (advance)
            query_stage <= {query_stage[74:0], in_query};
    end

    // input
    reg signed [17:0] coord_x, coord_y, coord_z;
    always @(posedge clk) begin
        if (advance) begin
            coord_x <= {{2{in_point[47]}}, in_point[47:32]};
            coord_y <= {{2{in_point[31]}}, in_point[31:16]};
            coord_z <= {{2{in_point[15]}}, in_point[15:0]};
        end
    end

    wire [47:0] clipped;
    wire [2:0]  over;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : row
            wire signed [17:0] r0 = rotation[161 - 54 * i -: 18];
            wire signed [17:0] r1 = rotation[143 - 54 * i -: 18];
            wire signed [17:0] r2 = rotation[125 - 54 * i -: 18];
            wire signed [31:0] t  = translation[95 - 32 * i -: 32];

            // translation with the rounding half folded in
            reg signed [36:0] offset;
            always @(posedge clk)
                offset <= {{5{t[31]}}, t} + 37'sd32768;

            // Products, each in one MULT18X18D. Its A register holds the rotation
            // entry, loaded once a batch, and its B register the coordinate. The
            // multiplier sites can lie far from the row's adders and from the
            // batch settings, and with these registers neither route shares a
            // cycle with the multiplier.
            wire signed [35:0] product0, product1, product2;

            registered_multiplier multiplier0 (
                .clk(clk), .load_a(rotation_load), .load_b(advance), .load_product(advance),
                .a(r0), .b(coord_x), .product(product0)
            );
            registered_multiplier multiplier1 (
                .clk(clk), .load_a(rotation_load), .load_b(advance), .load_product(advance),
                .a(r1), .b(coord_y), .product(product1)
            );
            registered_multiplier multiplier2 (
                .clk(clk), .load_a(rotation_load), .load_b(advance), .load_product(advance),
                .a(r2), .b(coord_z), .product(product2)
            );

            // products again, beside the adders
            reg signed [35:0] term0, term1, term2;
            always @(posedge clk) begin
                if (advance) begin
                    term0 <= product0;
                    term1 <= product1;
                    term2 <= product2;
                end
            end

            // partial sums
            reg signed [36:0] pair, last;
            always @(posedge clk) begin
                if (advance) begin
                    pair <= term0 + term1;
                    last <= term2 + offset;
                end
            end

            // sum, whose low 16 bits are rounded away
            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [36:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge clk) begin
                if (advance)
                    sum <= pair + last;
            end

            // shift by 16 and clip
            assign over[i] = sum[36:31] != {6{sum[36]}};
            assign clipped[47 - 16 * i -: 16] = !over[i] ? sum[31:16] : sum[36] ? 16'h8000 : 16'h7FFF;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= valid_stage[5];
        if (advance) begin
            out_point     <= clipped;
            out_saturated <= |over;
            out_query     <= query_stage[89:75];
        end
    end

endmodule
