// Search datapath of the core domain: the double-buffered reference store,
// index tables and two lanes. Lane 0 takes the even query numbers and lane
// 1 the odd ones, and the results come out in query order, one record of
// up to eight neighbors at a time. An abort clears the lanes and drops
// every result not yet accepted, leaving the store and tables untouched.
module search_core (
    input  wire         clk,
    input  wire         rst,

    // builder write port
    input  wire         wr_copy,
    input  wire         store_we,
    input  wire [9:0]   store_row,
    input  wire [3:0]   store_bank,
    input  wire [15:0]  store_x,
    input  wire [15:0]  store_y,
    input  wire [15:0]  store_z,
    input  wire         store_valid,
    input  wire         index_we,
    input  wire [13:0]  index_loc,
    input  wire [13:0]  index_value,
    input  wire         node_we,
    input  wire [8:0]   node_addr,
    input  wire [17:0]  node_data,

    // batch start, held until accepted
    input  wire         batch_valid,
    output wire         batch_ready,
    input  wire         batch_copy,
    input  wire [3:0]   batch_depth,
    input  wire [3:0]   batch_k,
    input  wire [15:0]  batch_length,
    input  wire [15:0]  batch_number,
    input  wire [15:0]  batch_tile,
    input  wire [161:0] batch_rotation,
    input  wire [95:0]  batch_translation,
    input  wire         batch_abort,

    output reg          busy,
    output reg          batch_done,
    output reg          abort_done,
    output reg          active_copy,
    output reg  [3:0]   active_k,
    output reg  [15:0]  active_length,
    output reg  [15:0]  active_number,
    output reg  [15:0]  active_tile,

    // scan points {x, y, z}, in query order
    input  wire         point_valid,
    output wire         point_ready,
    input  wire [47:0]  point_data,

    // finished queries, in query order
    output reg          result_valid,
    input  wire         result_ready,
    output reg  [407:0] result_data,

    // index table of the active copy, value one cycle after the read
    input  wire         idx_rd_en,
    input  wire [13:0]  idx_rd_loc,
    output wire [13:0]  idx_rd_value
);

    // batch settings
    reg [3:0]   active_depth;
    reg [95:0]  active_translation;

    wire start = batch_valid && batch_ready;
    // An abort in the same cycle refuses the start, so abort_done always
    // means that no batch is running.
    assign batch_ready = !busy && !rst && !batch_abort;

    always @(posedge clk) begin
        if (start) begin
            active_copy        <= batch_copy;
            active_depth       <= batch_depth > 4'd8 ? 4'd8 : batch_depth;
            active_k           <= batch_k == 4'd0 ? 4'd1 : batch_k > 4'd8 ? 4'd8 : batch_k;
            active_length      <= batch_length;
            active_number      <= batch_number;
            active_tile        <= batch_tile;
            active_translation <= batch_translation;
        end
    end

    // run control
    reg [15:0] taken;
    reg [15:0] sent;

    always @(posedge clk) begin
        if (rst) begin
            busy       <= 1'b0;
            batch_done <= 1'b0;
            abort_done <= 1'b0;
        end else begin
            batch_done <= busy && !batch_abort && sent == active_length;
            abort_done <= batch_abort;
            if (start)
                busy <= 1'b1;
            else if (batch_abort || sent == active_length)
                busy <= 1'b0;
        end
    end

    // Lanes are held cleared between batches, which is also how an abort
    // drops the queries in flight.
    wire lanes_clear = rst || !busy;

    // The lanes load the rotation into their multipliers' own registers in
    // the start cycle. Points are taken only once busy is set, a cycle later,
    // so the first query of a batch never meets the load (tb_search_core
    // asserts this).
    wire rotation_load = start;

    // Points are taken only while a batch runs. After an abort the points
    // still queued for it stay where they are, so the scan path must drop
    // them before the next batch starts.
    wire [1:0] lane_in_ready;
    wire       more_points = busy && taken != active_length;
    wire       lane_pick   = taken[0];

    assign point_ready = more_points && lane_in_ready[lane_pick];

    always @(posedge clk) begin
        if (!busy)
            taken <= 16'd0;
        else if (point_valid && point_ready)
            taken <= taken + 16'd1;
    end

    // builder writes to the node and index tables
    reg        node_write;
    reg [9:0]  node_address;
    reg [17:0] node_word;
    reg        index_write;
    reg        index_copy;
    reg [13:0] index_location;
    reg [13:0] index_word;

    always @(posedge clk) begin
        if (rst) begin
            node_write  <= 1'b0;
            index_write <= 1'b0;
        end else begin
            node_write  <= node_we;
            index_write <= index_we;
        end
        node_address   <= {wr_copy, node_addr};
        node_word      <= node_data;
        index_copy     <= wr_copy;
        index_location <= index_loc;
        index_word     <= index_value;
    end

    index_table indices (
        .clk            (clk),
        .read_copy      (active_copy),
        .read_enable    (idx_rd_en),
        .read_location  (idx_rd_loc),
        .read_value     (idx_rd_value),
        .write_copy     (index_copy),
        .write          (index_write),
        .write_location (index_location),
        .write_value    (index_word)
    );

    // reference store
    wire [9:0]   lane0_row, lane1_row;
    wire [783:0] lane0_points, lane1_points;

    reference_store store (
        .clk          (clk),
        .rst          (rst),
        .active_copy  (active_copy),
        .write_copy   (wr_copy),
        .write        (store_we),
        .write_row    (store_row),
        .write_bank   (store_bank),
        .write_x      (store_x),
        .write_y      (store_y),
        .write_z      (store_z),
        .write_valid  (store_valid),
        .lane0_row    (lane0_row),
        .lane1_row    (lane1_row),
        .lane0_points (lane0_points),
        .lane1_points (lane1_points)
    );

    // lanes
    wire [1:0]   lane_result_valid;
    wire [129:0] lane_result_data;
    wire [1:0]   lane_result_pop;

    search_lane lane0 (
        .clk           (clk),
        .rst           (lanes_clear),
        .copy          (active_copy),
        .depth         (active_depth),
        .k             (active_k),
        .rotation_load (rotation_load),
        .rotation      (batch_rotation),
        .translation   (active_translation),
        .in_valid      (point_valid && more_points && !lane_pick),
        .in_ready      (lane_in_ready[0]),
        .in_point      (point_data),
        .in_query      (taken[14:0]),
        .node_write    (node_write),
        .node_address  (node_address),
        .node_data     (node_word),
        .store_row     (lane0_row),
        .store_points  (lane0_points),
        .result_valid  (lane_result_valid[0]),
        .result_data   (lane_result_data[64:0]),
        .result_pop    (lane_result_pop[0])
    );

    search_lane lane1 (
        .clk           (clk),
        .rst           (lanes_clear),
        .copy          (active_copy),
        .depth         (active_depth),
        .k             (active_k),
        .rotation_load (rotation_load),
        .rotation      (batch_rotation),
        .translation   (active_translation),
        .in_valid      (point_valid && more_points && lane_pick),
        .in_ready      (lane_in_ready[1]),
        .in_point      (point_data),
        .in_query      (taken[14:0]),
        .node_write    (node_write),
        .node_address  (node_address),
        .node_data     (node_word),
        .store_row     (lane1_row),
        .store_points  (lane1_points),
        .result_valid  (lane_result_valid[1]),
        .result_data   (lane_result_data[129:65]),
        .result_pop    (lane_result_pop[1])
    );

    // Records are gathered from the lane that holds the next query number,
    // one neighbor a cycle, straight into the output register. The next
    // record starts in the cycle that the current one is accepted.
    reg  [2:0]  slot;
    reg         gather_lane;
    wire        entry_valid = lane_result_valid[gather_lane];
    wire [64:0] entry       = gather_lane ? lane_result_data[129:65] : lane_result_data[64:0];
    wire        take        = busy && entry_valid && (!result_valid || result_ready);
    wire        complete    = take && {1'b0, slot} == active_k - 4'd1;

    assign lane_result_pop = {take && gather_lane, take && !gather_lane};

    integer j;
    always @(posedge clk) begin
        if (rst || !busy) begin
            result_valid <= 1'b0;
            slot         <= 3'd0;
            gather_lane  <= 1'b0;
            sent         <= 16'd0;
        end else begin
            if (complete) begin
                result_valid <= 1'b1;
                slot         <= 3'd0;
                gather_lane  <= !gather_lane;
            end else begin
                if (take)
                    slot <= slot + 3'd1;
                if (result_ready)
                    result_valid <= 1'b0;
            end
            if (result_valid && result_ready)
                sent <= sent + 16'd1;
        end

        if (take) begin
            if (slot == 3'd0)
                result_data[407:392] <= entry[64:49];
            for (j = 0; j < 8; j = j + 1) begin
                if (slot == j[2:0])
                    result_data[391 - 49 * j -: 49] <= entry[48:0];
                else if (slot == 3'd0 && j > 0)
                    result_data[391 - 49 * j -: 49] <= {49{1'b1}};
            end
        end
    end

endmodule
