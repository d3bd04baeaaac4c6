// Row sequencer: turns each located leaf into row reads of the store.
// At k = 1 it reads one row a cycle, back to back across queries. At k > 1
// rows go out every fourth cycle for the insertion lists, and the last rows
// of two queries are kept at least 2k cycles apart so that the merge of one
// query ends before the lists of the next are copied. A query starts only
// when the lane's result buffer has room reserved for all its neighbors.
module row_sequencer #(
    parameter BUFFER_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  k,

    input  wire        leaf_valid,
    output wire        leaf_ready,
    input  wire [47:0] leaf_point,
    input  wire        leaf_saturated,
    input  wire [14:0] leaf_query,
    input  wire [9:0]  leaf_base,
    input  wire [4:0]  leaf_rows,
    input  wire        leaf_short,

    input  wire        result_pop,

    output reg         row_valid,
    output reg         row_first,
    output reg         row_last,
    output reg  [9:0]  row,
    output reg  [47:0] row_point,
    output reg         row_saturated,
    output reg  [14:0] row_query
);

    reg [4:0] left;
    reg [9:0] next_row;
    reg [1:0] spacing;
    reg [4:0] merge_wait;
    reg [6:0] reserved;

    // The start decision fans out to the slice's clock enables across the lane,
    // so it is made from flags that the cycle before has set: k held here a cycle
    // after search_core's copy, the counters' zero and one tests, and the room
    // test, which blocks starts for the cycle after a change of k.
    reg [3:0] lane_k;
    reg       single;
    reg       busy;
    reg       left_one;
    reg       spacing_done;
    reg       merge_done;
    reg       reserve_ok;

    wire is_last    = busy ? left_one : leaf_short;
    wire spacing_ok = single || spacing_done;
    wire merge_ok   = single || !is_last || merge_done;
    wire start      = !busy && leaf_valid && reserve_ok && spacing_ok && merge_ok;
    wire issue      = busy ? spacing_ok && merge_ok : start;

    assign leaf_ready = start;

    wire [4:0] left_next = !issue ? left :
                           busy   ? left - 5'd1 :
                           leaf_rows == 5'd0 ? 5'd0 : leaf_rows - 5'd1;
    wire [4:0] merge_wait_next = (issue && is_last) ? {lane_k, 1'b0} - 5'd1 :
                                 (merge_wait != 5'd0) ? merge_wait - 5'd1 : 5'd0;
    wire [1:0] spacing_next = issue ? 2'd3 : (spacing != 2'd0) ? spacing - 2'd1 : 2'd0;

    // reservation update
    wire [6:0] kept         = reserved - {6'd0, result_pop};
    wire [6:0] kept_started = reserved + {3'd0, lane_k} - {6'd0, result_pop};
    wire [6:0] reserved_next = start ? kept_started : kept;

    wire [7:0] need_kept         = {1'b0, reserved} + {4'd0, lane_k};
    wire [7:0] need_kept_started = {1'b0, reserved} + {3'd0, lane_k, 1'b0};
    wire room_kept         = need_kept - {7'd0, result_pop} <= BUFFER_DEPTH;
    wire room_kept_started = need_kept_started - {7'd0, result_pop} <= BUFFER_DEPTH;
    wire room_next         = start ? room_kept_started : room_kept;

    always @(posedge clk) begin
        lane_k <= k;
        single <= k == 4'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            left         <= 5'd0;
            spacing      <= 2'd0;
            merge_wait   <= 5'd0;
            reserved     <= 7'd0;
            busy         <= 1'b0;
            left_one     <= 1'b0;
            spacing_done <= 1'b1;
            merge_done   <= 1'b1;
            reserve_ok   <= 1'b0;
            row_valid    <= 1'b0;
        end else begin
            reserved     <= reserved_next;
            reserve_ok   <= room_next && lane_k == k;
            left         <= left_next;
            busy         <= left_next != 5'd0;
            left_one     <= left_next == 5'd1;
            spacing      <= spacing_next;
            spacing_done <= spacing_next == 2'd0;
            merge_wait   <= merge_wait_next;
            merge_done   <= merge_wait_next == 5'd0;
            row_valid    <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            row       <= busy ? next_row : leaf_base;
            next_row  <= (busy ? next_row : leaf_base) + 10'd1;
            row_first <= !busy;
            row_last  <= is_last;
        end
        if (start) begin
            row_point     <= leaf_point;
            row_saturated <= leaf_saturated;
            row_query     <= leaf_query;
        end
    end

endmodule
