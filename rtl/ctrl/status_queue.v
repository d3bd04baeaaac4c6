// Eight status records held until the link can carry them
module status_queue (
    input  wire         clk,
    input  wire         rst,
    input  wire         push,
    input  wire [163:0] push_record,
    output wire         full,
    output reg  [3:0]   used,
    output wire         pop_valid,
    input  wire         pop_ready,
    output wire [163:0] pop_record
);

    reg [163:0] records [0:7];
    reg [2:0]   head;
    reg [2:0]   tail;

    // full leaves room for the three records one operation can queue
    assign full       = (used > 4'd5);
    assign pop_valid  = (used != 4'd0);
    assign pop_record = records[head];

    wire do_push = push && (used != 4'd8);
    wire do_pop  = pop_valid && pop_ready;

    always @(posedge clk) begin
        if (do_push)
            records[tail] <= push_record;
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            used <= 4'd0;
        end else begin
            if (do_push)
                tail <= tail + 1'b1;
            if (do_pop)
                head <= head + 1'b1;
            used <= used + do_push - do_pop;
        end
    end

endmodule
