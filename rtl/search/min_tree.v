// Nearest neighbor for k = 1: a four-level comparator tree takes the 16
// distances of a row down to one (ties to the lower bank), and a running
// minimum with a single comparator in its loop keeps the best row winner
// of the query (ties to the earlier row).
module min_tree (
    input  wire         clk,
    input  wire         rst,

    input  wire         row_valid,
    input  wire         row_first,
    input  wire         row_last,
    input  wire [9:0]   row,
    input  wire [14:0]  row_query,
    input  wire         row_saturated,
    input  wire [543:0] distance,

    output reg          done,
    output reg  [14:0]  done_query,
    output reg          done_saturated,
    output reg  [13:0]  done_location,
    output reg  [33:0]  done_distance
);

    // level l holds 16 >> l winners of {distance, bank}
    wire [16*38-1:0] level0;
    wire [8*38-1:0]  level1;
    wire [4*38-1:0]  level2;
    wire [2*38-1:0]  level3;
    wire [37:0]      level4;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : leaf
            localparam [3:0] BANK = i;
            assign level0[38 * i +: 38] = {distance[34 * i +: 34], BANK};
        end
        for (i = 0; i < 8; i = i + 1) begin : pair1
            min_pair stage (.clk(clk), .low(level0[76 * i +: 38]), .high(level0[76 * i + 38 +: 38]), .winner(level1[38 * i +: 38]));
        end
        for (i = 0; i < 4; i = i + 1) begin : pair2
            min_pair stage (.clk(clk), .low(level1[76 * i +: 38]), .high(level1[76 * i + 38 +: 38]), .winner(level2[38 * i +: 38]));
        end
        for (i = 0; i < 2; i = i + 1) begin : pair3
            min_pair stage (.clk(clk), .low(level2[76 * i +: 38]), .high(level2[76 * i + 38 +: 38]), .winner(level3[38 * i +: 38]));
        end
    endgenerate

    min_pair root (.clk(clk), .low(level3[37:0]), .high(level3[75:38]), .winner(level4));

    // row tags follow the tree
    reg [3:0]  tag_valid, tag_first, tag_last;
    reg [39:0] tag_row;
    reg [59:0] tag_query;
    reg [3:0]  tag_saturated;

    always @(posedge clk) begin
        if (rst)
            tag_valid <= 4'd0;
        else
            tag_valid <= {tag_valid[2:0], row_valid};
        tag_first     <= {tag_first[2:0], row_first};
        tag_last      <= {tag_last[2:0], row_last};
        tag_row       <= {tag_row[29:0], row};
        tag_query     <= {tag_query[44:0], row_query};
        tag_saturated <= {tag_saturated[2:0], row_saturated};
    end

    // running minimum
    wire better = tag_first[3] || level4[37:4] < done_distance;

    always @(posedge clk) begin
        if (tag_valid[3] && better) begin
            done_distance <= level4[37:4];
            done_location <= {tag_row[39:30], level4[3:0]};
        end
        if (rst)
            done <= 1'b0;
        else
            done <= tag_valid[3] && tag_last[3];
        done_query     <= tag_query[59:45];
        done_saturated <= tag_saturated[3];
    end

endmodule
