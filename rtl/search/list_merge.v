// Final merge of the four insertion lists for k > 1, on shadow copies taken
// at the end of a query while the next query fills the lists. A neighbor
// takes two cycles: the two pairs of heads are compared, then the pair
// winners, and the winning list is popped. Keys are {distance, location},
// so equal distances from different lists come out in location order.
module list_merge (
    input  wire          clk,
    input  wire          rst,
    input  wire [3:0]    k,

    input  wire          copy,
    input  wire [14:0]   copy_query,
    input  wire          copy_saturated,
    input  wire [1535:0] lists,          // list l entry j at 384l + 48j

    output reg           out_valid,
    output reg  [14:0]   out_query,
    output reg           out_saturated,
    output reg  [47:0]   out_entry
);

    localparam IDLE    = 2'd0;
    localparam COMPARE = 2'd1;
    localparam SELECT  = 2'd2;

    reg [1:0]    state;
    reg [3:0]    remaining;
    reg [14:0]   query;
    reg          saturated;
    reg [1535:0] shadow;

    // The pop of a list is registered and applied in the next compare cycle,
    // which looks past the popped head. Each entry has its own copy of the
    // pop flag because one flag would drive all 384 bits of a list.
    reg [31:0] pop;

    wire [47:0] head0 = pop[0]  ? shadow[48 +: 48]        : shadow[0 +: 48];
    wire [47:0] head1 = pop[8]  ? shadow[384 + 48 +: 48]  : shadow[384 +: 48];
    wire [47:0] head2 = pop[16] ? shadow[768 + 48 +: 48]  : shadow[768 +: 48];
    wire [47:0] head3 = pop[24] ? shadow[1152 + 48 +: 48] : shadow[1152 +: 48];

    // pair compare
    reg [47:0] best_low, best_high;
    reg        from1, from3;

    always @(posedge clk) begin
        if (state == COMPARE) begin
            from1     <= head1 < head0;
            best_low  <= head1 < head0 ? head1 : head0;
            from3     <= head3 < head2;
            best_high <= head3 < head2 ? head3 : head2;
        end
    end

    // pick
    wire       take_high = best_high < best_low;
    wire [3:0] winner = take_high ? (from3 ? 4'b1000 : 4'b0100) : (from1 ? 4'b0010 : 4'b0001);

    (* keep *) always @(posedge clk) begin
        if (rst || copy || state != SELECT)
            pop <= 32'd0;
        else
            pop <= {{8{winner[3]}}, {8{winner[2]}}, {8{winner[1]}}, {8{winner[0]}}};
    end

    // shadow lists
    integer l, j;
    always @(posedge clk) begin
        if (copy) begin
            shadow <= lists;
        end else if (state == COMPARE) begin
            for (l = 0; l < 4; l = l + 1)
                for (j = 0; j < 8; j = j + 1)
                    if (pop[8 * l + j]) begin
                        if (j == 7)
                            shadow[384 * l + 336 +: 48] <= {48{1'b1}};
                        else
                            shadow[384 * l + 48 * j +: 48] <= shadow[384 * l + 48 * j + 48 +: 48];
                    end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state     <= IDLE;
            out_valid <= 1'b0;
        end else begin
            out_valid <= state == SELECT;
            if (copy) begin
                state     <= COMPARE;
                remaining <= k;
            end else if (state == COMPARE) begin
                state <= SELECT;
            end else if (state == SELECT) begin
                remaining <= remaining - 4'd1;
                state     <= remaining == 4'd1 ? IDLE : COMPARE;
            end
        end
    end

    always @(posedge clk) begin
        if (copy) begin
            query     <= copy_query;
            saturated <= copy_saturated;
        end
        if (state == SELECT) begin
            out_entry     <= take_high ? best_high : best_low;
            out_query     <= query;
            out_saturated <= saturated;
        end
    end

endmodule
