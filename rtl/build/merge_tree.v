// Sixteen-way merge of sorted runs held in SDRAM, for ranges longer than one
// on-chip buffer. Each run streams through its own 64-record window of the
// staging buffer in two halves of 32, and a half is requested again as soon as
// it has been emptied. A loser tree of 15 nodes picks the next record, and after
// each output the winner's next key is replayed up the tree one level a cycle,
// so a record takes eight cycles, well inside the SDRAM's pace.
module merge_tree (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [23:0] start_base,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  start_runs,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0] start_last,
    input  wire [14:0] start_total,
    input  wire [1:0]  start_key,
    output reg         done,

    output reg         request_valid,
    input  wire        request_ready,
    output reg  [23:0] request_address,
    output reg  [5:0]  request_count,
    output wire        owed,

    input  wire        in_valid,
    output wire        in_ready,

    output wire        stage_write,
    output wire [9:0]  stage_write_address,
    output reg  [9:0]  stage_read_address,
    input  wire [63:0] stage_read_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data
);

    localparam [30:0] EXHAUSTED = 31'h40000000;

    localparam E_IDLE      = 3'd0;
    localparam E_INIT      = 3'd1;
    localparam E_INIT_KEY  = 3'd2;
    localparam E_WALK      = 3'd3;
    localparam E_EMIT      = 3'd4;
    localparam E_EMIT_DATA = 3'd5;
    localparam E_NEXT      = 3'd6;
    localparam E_NEXT_KEY  = 3'd7;

    /* verilator lint_off UNUSEDSIGNAL */
    function [29:0] record_key(input [63:0] record, input [1:0] mode);
        case (mode)
            2'd0:    record_key = {~record[63], record[62:48], record[13:0]};
            2'd1:    record_key = {~record[47], record[46:32], record[13:0]};
            2'd2:    record_key = {~record[31], record[30:16], record[13:0]};
            default: record_key = {16'd0, record[13:0]};
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg        active;
    reg [23:0] base;
    reg [3:0]  final_run;
    reg [10:0] last_length;
    reg [14:0] total;
    reg [1:0]  key_mode;

    function [10:0] length_of(input [3:0] run);
        if (run == final_run)
            length_of = last_length;
        else if (run < final_run)
            length_of = 11'd1024;
        else
            length_of = 11'd0;
    endfunction

    // per-run progress: records taken, halves asked for, halves landed
    reg [10:0] taken  [0:15];
    reg [5:0]  asked  [0:15];
    reg [5:0]  landed [0:15];

    // requests: one run looked up a cycle and decided on the next. An issued
    // request blocks the following decision, so a lookup taken before the run's
    // own request was counted is never used.
    reg  [3:0]  scan;
    reg         look_valid;
    reg  [3:0]  look_run;
    reg  [10:0] look_length;
    reg  [5:0]  look_asked;
    reg  [5:0]  look_used;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] look_rounded = look_length + 11'd31;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] look_left   = look_length - {look_asked, 5'd0};
    wire        look_wanted = look_valid && (look_asked < look_rounded[10:5]) && (look_used < 6'd2);
    wire [5:0]  look_count  = (look_left > 11'd32) ? 6'd32 : look_left[5:0];
    wire        issue       = !request_valid && look_wanted;

    // requests in flight, oldest first, as {run, window half, count}
    reg  [10:0] queue [0:31];
    reg  [5:0]  queue_put, queue_get;
    reg         arriving;
    reg  [3:0]  arrive_run;
    reg         arrive_half;
    reg  [5:0]  arrive_count;
    reg  [4:0]  arrive_fill;
    wire [10:0] queue_head = queue[queue_get[4:0]];

    assign owed                = (queue_put != queue_get) || arriving;
    assign in_ready            = arriving;
    assign stage_write         = in_valid && arriving;
    assign stage_write_address = {arrive_run, arrive_half, arrive_fill};

    // loser tree, node 1 at the top, run r entering below node 8 + r/2
    reg [34:0] tree [0:15];
    reg [15:0] seated;
    reg [3:0]  node;
    // seated[node] is loaded into its own register with every new node, so the
    // walk's decision does not wait for a 16-way select
    reg        node_seated;
    reg [30:0] candidate_key;
    reg [3:0]  candidate_run;
    reg [3:0]  inserting;
    reg [14:0] emitted;
    reg [2:0]  state;
    reg        winner_spent;

    wire [34:0] resident     = tree[node];
    wire [30:0] resident_key = resident[30:0];
    wire        resident_wins = resident_key < candidate_key;

    wire [10:0] winner_taken   = taken[candidate_run];
    wire [10:0] winner_length  = length_of(candidate_run);
    wire        winner_ready   = winner_taken[10:5] < landed[candidate_run];
    wire        insert_ready   = landed[inserting] != 6'd0;

    always @* begin
        case (state)
            E_INIT:  stage_read_address = {inserting, 6'd0};
            default: stage_read_address = {candidate_run, winner_taken[5:0]};
        endcase
    end

    integer r;

    always @(posedge clk) begin
        if (issue)
            queue[queue_put[4:0]] <= {look_run, look_asked[0], look_count};
        if (state == E_WALK && (!node_seated || resident_wins))
            tree[node] <= {candidate_run, candidate_key};
    end

    always @(posedge clk) begin
        if (rst) begin
            active        <= 1'b0;
            done          <= 1'b0;
            request_valid <= 1'b0;
            out_valid     <= 1'b0;
            arriving      <= 1'b0;
            look_valid    <= 1'b0;
            state         <= E_IDLE;
            queue_put     <= 6'd0;
            queue_get     <= 6'd0;
        end else begin
            done <= 1'b0;

            // requests
            look_valid  <= active;
            look_run    <= scan;
            look_length <= length_of(scan);
            look_asked  <= asked[scan];
            look_used   <= asked[scan] - taken[scan][10:5];
            if (request_valid && request_ready)
                request_valid <= 1'b0;
            if (active && !request_valid)
                scan <= scan + 1'b1;
            if (issue) begin
                request_valid      <= 1'b1;
                request_address    <= base + {8'd0, look_run, look_asked[4:0], 7'd0};
                request_count      <= look_count;
                asked[look_run]    <= look_asked + 1'b1;
                queue_put          <= queue_put + 1'b1;
            end

            // arrivals
            if (!arriving && queue_put != queue_get) begin
                {arrive_run, arrive_half, arrive_count} <= queue_head;
                arrive_fill                             <= 5'd0;
                queue_get                               <= queue_get + 1'b1;
                arriving                                <= 1'b1;
            end
            if (stage_write) begin
                if ({1'b0, arrive_fill} + 1'b1 == arrive_count) begin
                    arriving             <= 1'b0;
                    landed[arrive_run]   <= landed[arrive_run] + 1'b1;
                end else begin
                    arrive_fill <= arrive_fill + 1'b1;
                end
            end

            // output register
            if (state == E_EMIT_DATA) begin
                out_valid <= 1'b1;
                out_data  <= stage_read_data;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end

            case (state)
                E_INIT: begin
                    if (inserting > final_run) begin
                        candidate_key <= EXHAUSTED;
                        candidate_run <= inserting;
                        node          <= 4'd8 + inserting[3:1];
                        node_seated   <= seated[{1'b1, inserting[3:1]}];
                        state         <= E_WALK;
                    end else if (insert_ready) begin
                        state <= E_INIT_KEY;
                    end
                end

                E_INIT_KEY: begin
                    candidate_key <= {1'b0, record_key(stage_read_data, key_mode)};
                    candidate_run <= inserting;
                    node          <= 4'd8 + inserting[3:1];
                    node_seated   <= seated[{1'b1, inserting[3:1]}];
                    state         <= E_WALK;
                end

                E_WALK: begin
                    if (!node_seated) begin
                        seated[node] <= 1'b1;
                        inserting    <= inserting + 1'b1;
                        state        <= E_INIT;
                    end else begin
                        if (resident_wins) begin
                            candidate_key <= resident_key;
                            candidate_run <= resident[34:31];
                        end
                        if (node == 4'd1)
                            state <= E_EMIT;
                        else begin
                            node        <= node >> 1;
                            node_seated <= seated[node >> 1];
                        end
                    end
                end

                E_EMIT: begin
                    if (emitted == total) begin
                        active <= 1'b0;
                        done   <= 1'b1;
                        state  <= E_IDLE;
                    end else if (!out_valid || out_ready) begin
                        state <= E_EMIT_DATA;
                    end
                end

                // The run's end is decided here, from the count before the
                // increment, and registered for E_NEXT. This keeps the run
                // select and the 11-bit compare off the candidate key's enable
                // and reset.
                E_EMIT_DATA: begin
                    emitted                <= emitted + 1'b1;
                    taken[candidate_run]   <= winner_taken + 1'b1;
                    winner_spent           <= winner_taken + 1'b1 == winner_length;
                    state                  <= E_NEXT;
                end

                E_NEXT: begin
                    if (winner_spent) begin
                        candidate_key <= EXHAUSTED;
                        node          <= 4'd8 + candidate_run[3:1];
                        node_seated   <= seated[{1'b1, candidate_run[3:1]}];
                        state         <= E_WALK;
                    end else if (winner_ready) begin
                        state <= E_NEXT_KEY;
                    end
                end

                E_NEXT_KEY: begin
                    candidate_key <= {1'b0, record_key(stage_read_data, key_mode)};
                    node          <= 4'd8 + candidate_run[3:1];
                    node_seated   <= seated[{1'b1, candidate_run[3:1]}];
                    state         <= E_WALK;
                end

                default: ;
            endcase

            if (start) begin
                active      <= 1'b1;
                base        <= start_base;
                final_run   <= start_runs[3:0] - 1'b1;
                last_length <= start_last;
                total       <= start_total;
                key_mode    <= start_key;
                scan        <= 4'd0;
                arriving    <= 1'b0;
                queue_put   <= 6'd0;
                queue_get   <= 6'd0;
                seated      <= 16'd0;
                inserting   <= 4'd0;
                emitted     <= 15'd0;
                state       <= E_INIT;
                for (r = 0; r < 16; r = r + 1) begin
                    taken[r]  <= 11'd0;
                    asked[r]  <= 6'd0;
                    landed[r] <= 6'd0;
                end
            end
        end
    end

endmodule
