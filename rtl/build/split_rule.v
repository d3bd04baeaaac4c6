// Split choice at one node. The node's records stream past in sorted order;
// of the cuts m + 16j (j = -WINDOW..WINDOW) inside [low, high] the one with the
// largest key gap wins, ties going to the smaller |j| and then the smaller cut.
// The split value is the middle of the gap, rounded up.
module split_rule #(
    parameter WINDOW = 4
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        choose,
    input  wire [14:0] median,
    input  wire [14:0] low,
    input  wire [14:0] high,

    input  wire        in_valid,
    input  wire [15:0] in_key,
    output wire        take,
    output reg  [14:0] cut,
    output reg  [15:0] split
);

    localparam [4:0] REACH = WINDOW;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] space_below = median - low;
    wire [14:0] space_above = high - median;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  below = (space_below[14:4] > {6'd0, REACH}) ? REACH : space_below[8:4];
    wire [4:0]  above = (space_above[14:4] > {6'd0, REACH}) ? REACH : space_above[8:4];

    reg  [14:0] position;
    reg  [15:0] previous;
    reg  [14:0] next_at;
    reg  [5:0]  step;
    reg  [5:0]  remaining;
    reg         found;
    reg  [15:0] best_gap;
    reg  [4:0]  best_distance;

    wire [15:0] gap      = in_key - previous;
    wire [4:0]  distance = step[5] ? -step[4:0] : step[4:0];
    wire        here     = in_valid && (remaining != 6'd0) && (position == next_at);
    wire        better   = !found || (gap > best_gap) || (gap == best_gap && distance < best_distance);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] middle   = {previous[15], previous} + {in_key[15], in_key} + 17'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign take = here && better;

    always @(posedge clk) begin
        if (rst) begin
            remaining <= 6'd0;
            found     <= 1'b0;
        end else if (start) begin
            position  <= 15'd0;
            next_at   <= median - {6'd0, below, 4'd0};
            step      <= -{1'b0, below};
            remaining <= choose ? below + above + 1'b1 : 6'd0;
            found     <= 1'b0;
        end else if (in_valid) begin
            position <= position + 1'b1;
            previous <= in_key;
            if (here) begin
                next_at   <= next_at + 15'd16;
                step      <= step + 1'b1;
                remaining <= remaining - 1'b1;
                if (better) begin
                    found         <= 1'b1;
                    best_gap      <= gap;
                    best_distance <= distance;
                    cut           <= position;
                    split         <= middle[16:1];
                end
            end
        end
    end

endmodule
