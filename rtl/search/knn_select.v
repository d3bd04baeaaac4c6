// k-nearest selector of one lane. It takes the 16 distances of a row and
// writes each query's neighbors, nearest first, as {query, saturated, none,
// location, distance}, with a missing neighbor written as all ones.
// At k = 1 the comparator tree does the work. At k > 1 rows come every fourth
// cycle and list i takes banks 4i..4i+3, one a cycle, so store locations
// reach every list in ascending order.
module knn_select (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   k,

    input  wire         row_valid,
    input  wire         row_first,
    input  wire         row_last,
    input  wire [9:0]   row,
    input  wire [14:0]  row_query,
    input  wire         row_saturated,
    input  wire [15:0]  slot_valid,
    input  wire [543:0] distance,

    output reg          result_valid,
    output reg  [64:0]  result_data
);

    reg single;
    always @(posedge clk)
        single <= k == 4'd1;

    // k = 1
    wire        tree_done;
    wire [14:0] tree_query;
    wire        tree_saturated;
    wire [13:0] tree_location;
    wire [33:0] tree_distance;

    min_tree tree (
        .clk            (clk),
        .rst            (rst),
        .row_valid      (row_valid && single),
        .row_first      (row_first),
        .row_last       (row_last),
        .row            (row),
        .row_query      (row_query),
        .row_saturated  (row_saturated),
        .distance       (distance),
        .done           (tree_done),
        .done_query     (tree_query),
        .done_saturated (tree_saturated),
        .done_location  (tree_location),
        .done_distance  (tree_distance)
    );

    // row held for its four candidate cycles
    reg [9:0]  held_row;
    reg [1:0]  phase;
    reg        candidate_first;
    reg [84:0] last_line;          // {valid, saturated, query} over five cycles

    always @(posedge clk) begin
        if (row_valid) begin
            held_row <= row;
            phase    <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
        if (rst) begin
            candidate_first <= 1'b0;
            last_line       <= 85'd0;
        end else begin
            candidate_first <= row_valid && row_first && !single;
            last_line       <= {last_line[67:0], row_valid && row_last && !single, row_saturated, row_query};
        end
    end

    wire        copy           = last_line[84];
    wire        copy_saturated = last_line[83];
    wire [14:0] copy_query     = last_line[82:68];

    // insertion lists
    wire [1535:0] lists;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : list
            localparam [1:0] LIST = i;

            // {valid, distance} of banks 4i..4i+3, shifted out one a cycle
            reg [139:0] slots;
            always @(posedge clk) begin
                if (row_valid)
                    slots <= {slot_valid[4 * i + 3], distance[34 * (4 * i + 3) +: 34],
                              slot_valid[4 * i + 2], distance[34 * (4 * i + 2) +: 34],
                              slot_valid[4 * i + 1], distance[34 * (4 * i + 1) +: 34],
                              slot_valid[4 * i],     distance[34 * (4 * i) +: 34]};
                else
                    slots <= {1'b0, {34{1'b1}}, slots[139:35]};
            end

            wire [13:0] location = slots[34] ? {held_row, LIST, phase} : 14'h3FFF;

            insertion_list inserter (
                .clk                (clk),
                .candidate_first    (candidate_first),
                .candidate_distance (slots[33:0]),
                .candidate_location (location),
                .entries            (lists[384 * i +: 384])
            );
        end
    endgenerate

    // merge
    wire        merge_valid;
    wire [14:0] merge_query;
    wire        merge_saturated;
    wire [47:0] merge_entry;

    list_merge merge (
        .clk            (clk),
        .rst            (rst),
        .k              (k),
        .copy           (copy),
        .copy_query     (copy_query),
        .copy_saturated (copy_saturated),
        .lists          (lists),
        .out_valid      (merge_valid),
        .out_query      (merge_query),
        .out_saturated  (merge_saturated),
        .out_entry      (merge_entry)
    );

    // result, with missing neighbors made all ones
    wire [15:0] header   = single ? {tree_query, tree_saturated} : {merge_query, merge_saturated};
    wire [47:0] neighbor = single ? {tree_location, tree_distance} : {merge_entry[13:0], merge_entry[47:14]};
    wire        none     = &neighbor[33:0];

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= single ? tree_done : merge_valid;
        result_data <= {header, none ? {49{1'b1}} : {1'b0, neighbor}};
    end

endmodule
