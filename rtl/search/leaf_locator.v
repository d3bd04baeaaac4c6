// Leaf locator: walks the split planes of the node table, one level a cycle
// on average. A level takes three cycles around a ring (address, table read,
// compare), so three queries share the ring and the table is read every
// cycle. Queries reach the ring through a two-entry queue and leave it
// through another, in order, and a query that reaches its leaf before its
// turn or finds the output queue full goes round again. The compare stage
// registers only its decision and both candidate children, and the address
// stage picks the child, so the table read and the compare stay apart.
module leaf_locator (
    input  wire        clk,
    input  wire        rst,
    input  wire        copy,
    input  wire [3:0]  depth,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_point,
    input  wire        in_saturated,
    input  wire [14:0] in_query,

    output wire [9:0]  node_address,
    input  wire [17:0] node_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [47:0] out_point,
    output reg         out_saturated,
    output reg  [14:0] out_query,
    output reg  [9:0]  out_base,
    output reg  [4:0]  out_rows
);

    // slot = {valid, order[1:0], saturated, query[14:0], point[47:0], levels[3:0], heap[8:0]}
    localparam WIDTH = 80;

    reg [WIDTH-1:9] slot_a;
    reg [WIDTH-1:0] slot_b, slot_c;
    reg [17:0]      node;
    reg [1:0]       order_in, order_out;
    reg             held_valid;

    // address stage
    reg        go_left_a;
    reg [8:0]  left_a, right_a;
    wire [8:0] heap_a = go_left_a ? left_a : right_a;

    assign node_address = {copy, heap_a};

    // compare stage
    wire        c_valid     = slot_c[79];
    wire [1:0]  c_order     = slot_c[78:77];
    wire [63:0] c_payload   = slot_c[76:13];
    wire [47:0] c_point     = slot_c[60:13];
    wire [3:0]  c_levels    = slot_c[12:9];
    wire [7:0]  c_heap      = slot_c[7:0];

    wire [1:0]  dimension = node[17:16];
    wire [15:0] coord = dimension == 2'd0 ? c_point[47:32] :
                        dimension == 2'd1 ? c_point[31:16] : c_point[15:0];
    wire        go_left = $signed(coord) < $signed(node[15:0]);

    // Ready is registered and the input queue has a second entry, so the
    // transform keeps moving and squeezes out its bubbles while the ring is
    // full. Taking straight from the transform would leave a ring turn empty
    // whenever a bubble followed the query just taken.
    reg        queue_valid, second_valid;
    reg [63:0] queue_payload, second_payload;   // {saturated, query, point}

    wire at_leaf = c_levels == 4'd0;
    wire leaving = c_valid && at_leaf && c_order == order_out && !held_valid;
    wire c_free  = !c_valid || leaving;
    wire enter   = c_free && queue_valid;
    wire push    = in_valid && !second_valid;

    assign in_ready = !second_valid;

    always @(posedge clk) begin
        if (rst) begin
            queue_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else if (enter || !queue_valid) begin
            queue_valid  <= second_valid || push;
            second_valid <= 1'b0;
        end else if (push) begin
            second_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (enter || !queue_valid)
            queue_payload <= second_valid ? second_payload : {in_saturated, in_query, in_point};
        if (push)
            second_payload <= {in_saturated, in_query, in_point};
    end

    // Ring. A new query or a query at its leaf gets the same heap on both
    // sides, so the decision registered with it has no effect.
    always @(posedge clk) begin
        if (rst) begin
            slot_a    <= {(WIDTH-9){1'b0}};
            left_a    <= 9'd0;
            right_a   <= 9'd0;
            slot_b    <= {WIDTH{1'b0}};
            slot_c    <= {WIDTH{1'b0}};
            order_in  <= 2'd0;
            order_out <= 2'd0;
        end else begin
            if (c_free) begin
                slot_a  <= {queue_valid, order_in, queue_payload, depth};
                left_a  <= 9'd0;
                right_a <= 9'd0;
                if (queue_valid)
                    order_in <= order_in + 2'd1;
            end else if (at_leaf) begin
                slot_a  <= slot_c[WIDTH-1:9];
                left_a  <= slot_c[8:0];
                right_a <= slot_c[8:0];
            end else begin
                slot_a  <= {1'b1, c_order, c_payload, c_levels - 4'd1};
                left_a  <= {c_heap, 1'b1};
                right_a <= {c_heap + 8'd1, 1'b0};
            end
            slot_b <= {slot_a, heap_a};
            slot_c <= slot_b;
            if (leaving)
                order_out <= order_out + 2'd1;
        end
    end

    always @(posedge clk) begin
        node      <= node_data;
        go_left_a <= go_left;
    end

    // The output queue lets two queries leave in consecutive cycles. A single
    // register would send the second one round a whole turn, which sets the
    // pace at depths below 3.
    reg [78:0] held;   // {saturated, query, point, base, rows}

    wire [78:0] leaf = {slot_c[76:61], c_point, node[9:0], node[14:10]};
    wire        pop  = out_valid && out_ready;

    always @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            held_valid <= 1'b0;
        end else if (pop || !out_valid) begin
            out_valid  <= held_valid || leaving;
            held_valid <= 1'b0;
        end else if (leaving) begin
            held_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (leaving)
            held <= leaf;
        if (pop || !out_valid)
            {out_saturated, out_query, out_point, out_base, out_rows} <= held_valid ? held : leaf;
    end

endmodule
