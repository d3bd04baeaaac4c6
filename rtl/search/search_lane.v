// One search lane: transform, leaf locator, row sequencer, sixteen distance
// units, the k-nearest selector and the lane's result buffer. The row
// address goes out to the shared reference store and the 16 points of that
// row come back three cycles later.
module search_lane (
    input  wire         clk,
    input  wire         rst,

    // batch settings, held while the batch runs, except the rotation, which
    // is taken when rotation_load is asserted
    input  wire         copy,
    input  wire [3:0]   depth,
    input  wire [3:0]   k,
    input  wire         rotation_load,
    input  wire [161:0] rotation,
    input  wire [95:0]  translation,

    // scan points of this lane, in query order
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [47:0]  in_point,
    input  wire [14:0]  in_query,

    // node table writes, both copies
    input  wire         node_write,
    input  wire [9:0]   node_address,
    input  wire [17:0]  node_data,

    // reference store
    output wire [9:0]   store_row,
    input  wire [783:0] store_points,

    // results, k entries per query as {query, saturated, none, location, distance}
    output wire         result_valid,
    output wire [64:0]  result_data,
    input  wire         result_pop
);

    localparam BUFFER_BITS = 5;

    // transform
    wire        query_valid, query_ready;
    wire [47:0] query_point;
    wire        query_saturated;
    wire [14:0] query_number;

    lane_transform transform (
        .clk           (clk),
        .rst           (rst),
        .rotation_load (rotation_load),
        .rotation      (rotation),
        .translation   (translation),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_point      (in_point),
        .in_query      (in_query),
        .out_valid     (query_valid),
        .out_ready     (query_ready),
        .out_point     (query_point),
        .out_saturated (query_saturated),
        .out_query     (query_number)
    );

    // leaf locator
    wire [9:0]  locator_address;
    wire [17:0] locator_node;
    wire        leaf_valid, leaf_ready;
    wire [47:0] leaf_point;
    wire        leaf_saturated;
    wire [14:0] leaf_query;
    wire [9:0]  leaf_base;
    wire [4:0]  leaf_rows;

    node_table nodes (
        .clk           (clk),
        .read_address  (locator_address),
        .read_data     (locator_node),
        .write         (node_write),
        .write_address (node_address),
        .write_data    (node_data)
    );

    wire        located_valid, located_ready;
    wire [78:0] located;

    leaf_locator locator (
        .clk           (clk),
        .rst           (rst),
        .copy          (copy),
        .depth         (depth),
        .in_valid      (query_valid),
        .in_ready      (query_ready),
        .in_point      (query_point),
        .in_saturated  (query_saturated),
        .in_query      (query_number),
        .node_address  (locator_address),
        .node_data     (locator_node),
        .out_valid     (located_valid),
        .out_ready     (located_ready),
        .out_point     (located[78:31]),
        .out_saturated (located[30]),
        .out_query     (located[29:15]),
        .out_base      (located[14:5]),
        .out_rows      (located[4:0])
    );

    // The sequencer's start decides the locator's pop, and the two can be
    // placed far apart beside their own block RAMs. The slice's registered
    // ready keeps that decision inside the sequencer, and the slice carries the
    // sequencer's one-row test ready made.
    wire located_short = located[4:0] <= 5'd1;
    wire leaf_short;

    skid_buffer #(.WIDTH(80), .RESET_DATA(0)) leaf_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (located_valid),
        .in_ready  (located_ready),
        .in_data   ({located, located_short}),
        .out_valid (leaf_valid),
        .out_ready (leaf_ready),
        .out_data  ({leaf_point, leaf_saturated, leaf_query, leaf_base, leaf_rows, leaf_short})
    );

    // row sequencer
    wire        row_valid, row_first, row_last;
    wire [9:0]  row;
    wire [47:0] row_point;
    wire        row_saturated;
    wire [14:0] row_query;

    // The reservation count frees a buffer slot a cycle after the pop. The pop
    // follows the packer's ready from across the device, and the room test
    // behind it would not fit in the same cycle.
    reg result_popped;
    always @(posedge clk) begin
        if (rst)
            result_popped <= 1'b0;
        else
            result_popped <= result_pop;
    end

    row_sequencer #(.BUFFER_DEPTH(1 << BUFFER_BITS)) sequencer (
        .clk            (clk),
        .rst            (rst),
        .k              (k),
        .leaf_valid     (leaf_valid),
        .leaf_ready     (leaf_ready),
        .leaf_point     (leaf_point),
        .leaf_saturated (leaf_saturated),
        .leaf_query     (leaf_query),
        .leaf_base      (leaf_base),
        .leaf_rows      (leaf_rows),
        .leaf_short     (leaf_short),
        .result_pop     (result_popped),
        .row_valid      (row_valid),
        .row_first      (row_first),
        .row_last       (row_last),
        .row            (row),
        .row_point      (row_point),
        .row_saturated  (row_saturated),
        .row_query      (row_query)
    );

    assign store_row = row;

    // Row tags wait nine cycles for the distances: three for the store
    // and six in the distance units. The query point is needed after two.
    reg [8:0]   tag_valid;
    reg [8:0]   tag_first, tag_last;
    reg [89:0]  tag_row;
    reg [134:0] tag_query;
    reg [8:0]   tag_saturated;
    reg [95:0]  tag_point;

    always @(posedge clk) begin
        if (rst)
            tag_valid <= 9'd0;
        else
            tag_valid <= {tag_valid[7:0], row_valid};
        tag_first     <= {tag_first[7:0], row_first};
        tag_last      <= {tag_last[7:0], row_last};
        tag_row       <= {tag_row[79:0], row};
        tag_query     <= {tag_query[119:0], row_query};
        tag_saturated <= {tag_saturated[7:0], row_saturated};
        tag_point     <= {tag_point[47:0], row_point};
    end

    // distance units
    wire [15:0]  slot_valid;
    wire [543:0] distance;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : unit
            distance_unit square (
                .clk         (clk),
                .query       (tag_point[95:48]),
                .point_valid (store_points[49 * b + 48]),
                .point       (store_points[49 * b +: 48]),
                .valid       (slot_valid[b]),
                .distance    (distance[34 * b +: 34])
            );
        end
    endgenerate

    // selector
    wire        select_valid;
    wire [64:0] select_data;

    knn_select select (
        .clk           (clk),
        .rst           (rst),
        .k             (k),
        .row_valid     (tag_valid[8]),
        .row_first     (tag_first[8]),
        .row_last      (tag_last[8]),
        .row           (tag_row[89:80]),
        .row_query     (tag_query[134:120]),
        .row_saturated (tag_saturated[8]),
        .slot_valid    (slot_valid),
        .distance      (distance),
        .result_valid  (select_valid),
        .result_data   (select_data)
    );

    result_fifo #(.ADDR_BITS(BUFFER_BITS)) buffer (
        .clk        (clk),
        .rst        (rst),
        .write      (select_valid),
        .write_data (select_data),
        .read_valid (result_valid),
        .read_data  (result_data),
        .read_pop   (result_pop)
    );

endmodule
