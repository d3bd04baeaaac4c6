// Out-of-context harness: the reference store feeding both lanes' distance units
module ooc_store_distance (
    input  wire          clk,
    input  wire          rst,
    input  wire          active_copy,
    input  wire          write_copy,
    input  wire          write,
    input  wire [9:0]    write_row,
    input  wire [3:0]    write_bank,
    input  wire [15:0]   write_x,
    input  wire [15:0]   write_y,
    input  wire [15:0]   write_z,
    input  wire          write_valid,
    input  wire [9:0]    lane0_row,
    input  wire [9:0]    lane1_row,
    input  wire [47:0]   lane0_query,
    input  wire [47:0]   lane1_query,
    output wire [15:0]   lane0_valid,
    output wire [15:0]   lane1_valid,
    output wire [543:0]  lane0_distance,
    output wire [543:0]  lane1_distance
);

    // row registers as in the row sequencer, query two cycles behind
    reg [9:0]  row0, row1;
    reg [95:0] query0, query1;
    always @(posedge clk) begin
        row0   <= lane0_row;
        row1   <= lane1_row;
        query0 <= {query0[47:0], lane0_query};
        query1 <= {query1[47:0], lane1_query};
    end

    wire [783:0] points0, points1;

    reference_store store (
        .clk          (clk),
        .rst          (rst),
        .active_copy  (active_copy),
        .write_copy   (write_copy),
        .write        (write),
        .write_row    (write_row),
        .write_bank   (write_bank),
        .write_x      (write_x),
        .write_y      (write_y),
        .write_z      (write_z),
        .write_valid  (write_valid),
        .lane0_row    (row0),
        .lane1_row    (row1),
        .lane0_points (points0),
        .lane1_points (points1)
    );

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : unit
            distance_unit square0 (
                .clk(clk), .query(query0[95:48]), .point_valid(points0[49 * b + 48]), .point(points0[49 * b +: 48]),
                .valid(lane0_valid[b]), .distance(lane0_distance[34 * b +: 34])
            );
            distance_unit square1 (
                .clk(clk), .query(query1[95:48]), .point_valid(points1[49 * b + 48]), .point(points1[49 * b +: 48]),
                .valid(lane1_valid[b]), .distance(lane1_distance[34 * b +: 34])
            );
        end
    endgenerate

endmodule
