// Result packer. Finished queries arrive in query order; the packer looks up
// each neighbor's tile index in the active copy's index table, writes RESULT
// payloads as 16-bit words into the result FIFO and commits each whole frame,
// so io never starts a frame it cannot finish. Each frame covers a fixed range
// of queries, and a query whose nearest neighbor lies beyond the rejection
// radius is left out of it. The record count is therefore known only at the
// frame's end, so it goes with the commit and io writes it into the header.
// The index table read runs every cycle on the location of the next neighbor
// to be written, which hides its one-cycle latency.
module packer (
    input  wire         clk,
    input  wire         rst,

    // batch start and abort
    input  wire         start,
    input  wire [15:0]  start_batch,
    input  wire [15:0]  start_tile,
    input  wire [3:0]   start_k,
    input  wire [15:0]  start_length,
    input  wire [31:0]  start_radius,
    input  wire         abort,

    // finished queries: {query[14:0], sat}, then 8 x {none, location[13:0], distance[33:0]}
    input  wire         result_valid,
    output wire         result_ready,
    input  wire [407:0] result_data,

    // index table, value one cycle after the address
    output wire         index_read,
    output wire [13:0]  index_location,
    input  wire [13:0]  index_value,

    // result FIFO, where out_commit ends a frame. A frame's count and dropped
    // neighbors are valid in the cycle of out_commit.
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [15:0]  out_data,
    output reg          out_commit,
    output reg          out_rewind,
    output reg  [7:0]   out_count,
    output reg  [10:0]  out_dropped,

    output reg          busy,
    output reg          done,
    output reg  [15:0]  records_committed,
    output reg  [15:0]  frames_committed,
    output reg          count_saturated
);

    // records per frame for k = 1 to 8
    function [7:0] records_per_frame(input [3:0] k);
        case (k)
            4'd1: records_per_frame = 8'd146;
            4'd2: records_per_frame = 8'd91;
            4'd3: records_per_frame = 8'd66;
            4'd4: records_per_frame = 8'd52;
            4'd5: records_per_frame = 8'd42;
            4'd6: records_per_frame = 8'd36;
            4'd7: records_per_frame = 8'd31;
            default: records_per_frame = 8'd28;
        endcase
    endfunction

    reg [15:0] batch;
    reg [15:0] tile;
    reg [3:0]  k;
    reg [7:0]  slot_used;
    reg [33:0] limit;
    reg [15:0] remaining;
    reg [15:0] sequence_number;
    reg        sequence_clear;
    reg        sequence_step;
    reg [7:0]  frame_records;
    reg [7:0]  frame_left;
    reg [15:0] records_written;

    reg [407:0] record;
    reg         record_loaded;
    reg [3:0]   neighbor;
    reg [1:0]   word_index;

    localparam S_IDLE   = 3'd0;
    localparam S_HEADER = 3'd1;
    localparam S_FETCH  = 3'd2;
    localparam S_RECORD = 3'd3;
    localparam S_NEIGHBOR = 3'd4;
    localparam S_CLOSE  = 3'd5;

    reg [2:0] state;

    // the record shifts up one neighbor at a time, so the current neighbor is
    // always in the top slot and the next one right below it
    wire [48:0] current = record[391:343];
    wire        current_none = current[48];
    wire [33:0] current_distance = current[33:0];

    // rejection: the neighbor being written and the nearest of the record on offer
    wire        current_beyond = !current_none && (current_distance > limit);
    wire        current_empty  = current_none || current_beyond;
    wire        offered_drop   = !result_data[391] && (result_data[376:343] > limit);

    // real neighbors of the record on offer, all of them beyond the radius when it is dropped
    reg [3:0] offered_neighbors;
    integer i;
    always @(*) begin
        offered_neighbors = 4'd0;
        for (i = 0; i < 8; i = i + 1)
            offered_neighbors = offered_neighbors + {3'd0, slot_used[i] && !result_data[391 - 49 * i]};
    end

    // after a neighbor's first word the next neighbor's lookup starts
    wire [13:0] upcoming_location = record[341:328];
    wire        look_ahead = (state == S_NEIGHBOR) && (word_index != 2'd0);

    assign index_read     = 1'b1;
    assign index_location = look_ahead ? upcoming_location : current[47:34];

    wire [7:0] next_frame_records = (remaining < {8'd0, records_per_frame(k)}) ?
                                    remaining[7:0] : records_per_frame(k);

    wire [15:0] first_word = current_empty ? 16'hFFFF : {index_value, current_distance[33:32]};

    wire word_free = !out_valid || out_ready;
    assign result_ready = (state == S_FETCH) && !record_loaded;

    // The sequence number clears and steps a cycle after the flags that ask for
    // it, so its 16 clock enables come from two registers and not from the
    // FIFO's ready, the state and the abort. The header reads it three words
    // after either flag, by which time it has settled.
    always @(posedge clk) begin
        if (sequence_clear)
            sequence_number <= 16'd0;
        else if (sequence_step)
            sequence_number <= sequence_number + 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            state             <= S_IDLE;
            busy              <= 1'b0;
            done              <= 1'b0;
            out_valid         <= 1'b0;
            out_commit        <= 1'b0;
            out_rewind        <= 1'b0;
            record_loaded     <= 1'b0;
            records_committed <= 16'd0;
            frames_committed  <= 16'd0;
            count_saturated   <= 1'b0;
            out_count         <= 8'd0;
            out_dropped       <= 11'd0;
            sequence_clear    <= 1'b0;
            sequence_step     <= 1'b0;
        end else begin
            done            <= 1'b0;
            out_commit      <= 1'b0;
            sequence_clear  <= 1'b0;
            sequence_step   <= 1'b0;
            out_rewind      <= 1'b0;
            count_saturated <= 1'b0;
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            if (abort && state != S_IDLE) begin
                // the frame in progress never reaches io
                state      <= S_IDLE;
                busy       <= 1'b0;
                out_valid  <= 1'b0;
                out_rewind <= 1'b1;
                record_loaded <= 1'b0;
            end else begin
                case (state)
                S_IDLE: begin
                    if (start) begin
                        batch             <= start_batch;
                        tile              <= start_tile;
                        k                 <= start_k;
                        slot_used         <= ~(8'hFF << start_k);
                        // all ones turns rejection off, even for distances above 2^32 - 1
                        limit             <= (start_radius == 32'hFFFFFFFF) ? {34{1'b1}}
                                                                           : {2'b00, start_radius};
                        remaining         <= start_length;
                        sequence_clear    <= 1'b1;
                        records_committed <= 16'd0;
                        frames_committed  <= 16'd0;
                        records_written   <= 16'd0;
                        busy              <= 1'b1;
                        word_index        <= 2'd0;
                        state             <= S_HEADER;
                    end
                end

                S_HEADER: begin
                    // type and count, batch, tile, sequence number
                    if (word_free) begin
                        out_valid  <= 1'b1;
                        word_index <= word_index + 1'b1;
                        case (word_index)
                            2'd0: begin
                                frame_records <= next_frame_records;
                                frame_left    <= next_frame_records;
                                out_count     <= 8'd0;
                                out_dropped   <= 11'd0;
                                out_data      <= {8'h90, 8'h00};
                            end
                            2'd1: out_data <= batch;
                            2'd2: out_data <= tile;
                            default: begin
                                out_data <= sequence_number;
                                state    <= S_FETCH;
                            end
                        endcase
                    end
                end

                S_FETCH: begin
                    if (result_valid && !record_loaded) begin
                        record     <= result_data;
                        neighbor   <= 4'd0;
                        word_index <= 2'd0;
                        if (result_data[392])
                            count_saturated <= 1'b1;
                        if (offered_drop) begin
                            // dropped in one cycle, possibly the last query of the range
                            out_dropped <= out_dropped + {7'd0, offered_neighbors};
                            frame_left  <= frame_left - 1'b1;
                            state       <= (frame_left == 8'd1) ? S_CLOSE : S_FETCH;
                        end else begin
                            record_loaded <= 1'b1;
                            state         <= S_RECORD;
                        end
                    end
                end

                S_RECORD: begin
                    // batch number, then the saturation flag and query number
                    if (word_free) begin
                        out_valid  <= 1'b1;
                        word_index <= word_index + 1'b1;
                        if (word_index == 2'd0) begin
                            out_data <= batch;
                        end else begin
                            out_data   <= {record[392], record[407:393]};
                            word_index <= 2'd0;
                            state      <= S_NEIGHBOR;
                        end
                    end
                end

                S_NEIGHBOR: begin
                    if (word_free) begin
                        out_valid  <= 1'b1;
                        word_index <= word_index + 1'b1;
                        case (word_index)
                            2'd0: begin
                                out_data <= first_word;
                                if (current_beyond)
                                    out_dropped <= out_dropped + 1'b1;
                            end
                            2'd1: out_data <= current_empty ? 16'hFFFF : current_distance[31:16];
                            default: begin
                                word_index <= 2'd0;
                                out_data   <= current_empty ? 16'hFFFF : current_distance[15:0];
                                if (neighbor + 1'b1 == k) begin
                                    record_loaded   <= 1'b0;
                                    records_written <= records_written + 1'b1;
                                    out_count       <= out_count + 1'b1;
                                    frame_left      <= frame_left - 1'b1;
                                    state           <= (frame_left == 8'd1) ? S_CLOSE : S_FETCH;
                                end else begin
                                    neighbor <= neighbor + 1'b1;
                                    record[391:0] <= {record[342:0], 49'd0};
                                end
                            end
                        endcase
                    end
                end

                S_CLOSE: begin
                    // commit once the last word has entered the FIFO
                    if (!out_valid || out_ready) begin
                        out_commit        <= 1'b1;
                        out_valid         <= 1'b0;
                        frames_committed  <= frames_committed + 1'b1;
                        records_committed <= records_written;
                        sequence_step     <= 1'b1;
                        remaining         <= remaining - {8'd0, frame_records};
                        word_index        <= 2'd0;
                        if (remaining == {8'd0, frame_records}) begin
                            state <= S_IDLE;
                            busy  <= 1'b0;
                            done  <= 1'b1;
                        end else begin
                            state <= S_HEADER;
                        end
                    end
                end

                default: state <= S_IDLE;
                endcase
            end
        end
    end

endmodule
