// lane_transform against the model's fixed-point transform, with stalls on both sides
`timescale 1ns / 1ps
module tb_lane_transform;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg [8*200-1:0] folder;
    reg [8*240-1:0] name;
    reg [359:0]     vectors [0:4095];
    reg [31:0]      count_word [0:0];
    integer         count;

    reg          rst = 1'b1;
    reg          rotation_load = 1'b0;
    reg  [161:0] rotation;
    reg  [95:0]  translation;
    reg          in_valid;
    wire         in_ready;
    reg  [47:0]  in_point;
    reg  [14:0]  in_query;
    wire         out_valid;
    reg          out_ready;
    wire [47:0]  out_point;
    wire         out_saturated;
    wire [14:0]  out_query;

    lane_transform dut (
        .clk(clk), .rst(rst), .rotation_load(rotation_load), .rotation(rotation), .translation(translation),
        .in_valid(in_valid), .in_ready(in_ready), .in_point(in_point), .in_query(in_query),
        .out_valid(out_valid), .out_ready(out_ready), .out_point(out_point),
        .out_saturated(out_saturated), .out_query(out_query)
    );

    integer seed = 5;
    integer sent, received, errors, saturated_seen;

    // outputs, checked in order
    always @(posedge clk) begin
        out_ready <= ($random(seed) & 3) != 0;
        if (!rst && out_valid && out_ready) begin
            if (out_query !== received[14:0] || out_point !== vectors[received][51:4] || out_saturated !== vectors[received][0]) begin
                errors = errors + 1;
                if (errors < 6)
                    $display("vector %0d: got query %0d point %h sat %0d, want point %h sat %0d", received, out_query,
                             out_point, out_saturated, vectors[received][51:4], vectors[received][0]);
            end
            saturated_seen = saturated_seen + out_saturated;
            received = received + 1;
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", folder)) begin
            $display("FAIL: no +cases=FOLDER given");
            $finish;
        end
        $sformat(name, "%0s/count.hex", folder);   $readmemh(name, count_word);
        count = count_word[0];
        $sformat(name, "%0s/vectors.hex", folder); $readmemh(name, vectors, 0, count - 1);
        received = 0; errors = 0; saturated_seen = 0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
    end

    // inputs; a new pose waits for the pipeline to empty, as between batches
    localparam FEED = 0, DRAIN = 1, SETTLE = 2, DONE = 3;
    integer state, next, settle;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            sent     <= 0;
            state    <= DRAIN;
        end else begin
            next = sent + (in_valid && in_ready);
            sent <= next;
            in_valid <= 1'b0;
            rotation_load <= 1'b0;
            case (state)
            FEED: begin
                if (next == count)
                    state <= DONE;
                else if (vectors[next][357:100] != vectors[next - 1][357:100])
                    state <= DRAIN;
                else begin
                    in_valid <= in_valid && !in_ready ? 1'b1 : ($random(seed) & 3) != 0;
                    in_point <= vectors[next][99:52];
                    in_query <= next[14:0];
                end
            end
            DRAIN: begin
                if (received == next) begin
                    rotation      <= vectors[next][357:196];
                    rotation_load <= 1'b1;
                    translation   <= vectors[next][195:100];
                    settle        <= 2;
                    state         <= SETTLE;
                end
            end
            SETTLE: begin
                settle <= settle - 1;
                if (settle == 0) begin
                    in_valid <= 1'b1;
                    in_point <= vectors[next][99:52];
                    in_query <= next[14:0];
                    state    <= FEED;
                end
            end
            DONE: begin
                if (received == count) begin
                    $display("%0d vectors, %0d saturated, %0d errors", received, saturated_seen, errors);
                    if (errors == 0 && saturated_seen > 0)
                        $display("1 passed, 0 failed");
                    else
                        $display("0 passed, 1 failed");
                    $finish;
                end
            end
            default: ;
            endcase
        end
    end

endmodule
