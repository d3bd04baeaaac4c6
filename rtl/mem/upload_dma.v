// Upload DMA: area state, received bitmaps, point writes and area claims.
// The committer takes one whole frame at a time from the parser's four slots:
// it refuses the frame if the area is claimed, restarts the area on a new
// identifier, and then marks the points in the bitmap, counting first writes,
// while a second state machine writes them to SDRAM. The DMA holds its turn at
// the arbiter while any frame waits, so no other burst gets in between two
// frames. A restart only clears the area's block flags. Each block of 256
// points has its bitmap words cleared when a frame first touches it, so a frame
// waits for at most two blocks of 16 words and never for a whole area. The
// frame's first and repeated points are reported with frame_accepted once its
// last word is taken and its marks are counted, so an io reset before that
// leaves every counter as it was. Claims are decided by the same state machine
// between frames, and only after the frames already waiting in the slots when
// the claim arrived, so a claim never sees half of a frame or overtakes an
// earlier one.
module upload_dma (
    input  wire        clk,
    input  wire        rst,

    input  wire        up_valid,
    output wire        up_ready,
    input  wire [7:0]  up_data,
    input  wire        up_last,

    input  wire        claim_valid,
    output wire        claim_ready,
    input  wire        claim_take,
    input  wire [1:0]  claim_area,
    input  wire [15:0] claim_id,
    input  wire [15:0] claim_length,
    output wire        answer_valid,
    input  wire        answer_ready,
    output wire [7:0]  answer_code,

    output wire        mem_valid,
    output reg         mem_hold,
    input  wire        mem_ready,
    output wire [23:0] mem_address,
    output reg  [7:0]  mem_words,
    input  wire        mem_take,
    output wire [15:0] mem_data,

    output reg         frame_accepted,
    output reg         frame_refused,
    output reg  [1:0]  refused_area,
    output wire        frame_dropped,
    output wire [7:0]  points_first,
    output wire [7:0]  points_duplicate
);

    localparam [7:0] CODE_OK         = 8'd0;
    localparam [7:0] CODE_INCOMPLETE = 8'd2;
    localparam [7:0] CODE_WRONG_SCAN = 8'd7;

    localparam BURST_WORDS = 96;
    localparam [8:0] LAST_FULL_START = 9'd416;

    localparam ST_IDLE   = 4'd0;
    localparam ST_LOOKUP = 4'd1;
    localparam ST_CHECK  = 4'd2;
    localparam ST_CLEAR  = 4'd3;
    localparam ST_SETTLE = 4'd4;
    localparam ST_MARK   = 4'd5;
    localparam ST_TALLY  = 4'd6;
    localparam ST_FINISH = 4'd7;
    localparam ST_DONE   = 4'd11;
    localparam ST_CLAIM  = 4'd12;
    localparam ST_JUDGE  = 4'd13;
    localparam ST_ANSWER = 4'd14;
    localparam ST_BLOCKS = 4'd15;

    localparam WRITE_IDLE  = 3'd0;
    localparam WRITE_FETCH = 3'd1;
    localparam WRITE_LOAD  = 3'd2;
    localparam WRITE_ASK   = 3'd3;
    localparam WRITE_BURST = 3'd4;

    // parser and frame slots
    wire        buffer_write;
    wire [9:0]  buffer_address;
    wire [47:0] buffer_data;
    wire [3:0]  slot_full;
    wire        slot_release;
    reg  [1:0]  commit_slot;

    wire [3:0]  slot_scan, slot_area;
    wire [63:0] slot_id, slot_offset;
    wire [31:0] slot_count;
    wire [63:0] slot_high;
    wire [59:0] slot_last;

    upload_parser parser (
        .clk(clk), .rst(rst),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .buffer_write(buffer_write), .buffer_address(buffer_address), .buffer_data(buffer_data),
        .slot_full(slot_full), .slot_release(slot_release), .release_slot(commit_slot),
        .frame_scan(slot_scan), .frame_area(slot_area), .frame_id(slot_id),
        .frame_offset(slot_offset), .frame_count(slot_count),
        .frame_high(slot_high), .frame_last(slot_last),
        .frame_dropped(frame_dropped)
    );

    reg [47:0] frame_buffer [0:1023];
    reg [47:0] buffer_q;
    reg        buffer_read;
    reg [7:0]  buffer_read_index;

    always @(posedge clk) begin
        if (buffer_write)
            frame_buffer[buffer_address] <= buffer_data;
        if (buffer_read)
            buffer_q <= frame_buffer[{commit_slot, buffer_read_index}];
    end

    // area state, index {scan, area}
    reg [15:0] area_id       [0:3];
    reg [15:0] area_count    [0:3];
    reg [15:0] area_high     [0:3];
    reg [3:0]  area_valid;
    reg [1:0]  area_lock     [0:3];

    // frame being committed
    reg [3:0]  state;
    reg [1:0]  area;
    reg [15:0] frame_id;
    reg [15:0] frame_offset;
    reg [7:0]  frame_count;
    reg [15:0] frame_end;
    reg [14:0] frame_last;

    wire [23:0] area_sdram_base = area[1] ? (area[0] ? 24'h040000 : 24'h020000) : (area[0] ? 24'h010000 : 24'h000000);

    // Block flags, one for each 256 points: a clear flag means the block's
    // bitmap words still hold an earlier upload.
    reg [63:0]  blocks_tile0, blocks_tile1;
    reg [127:0] blocks_scan0, blocks_scan1;
    wire [6:0]  block_first = frame_offset[14:8];
    wire [6:0]  block_last  = frame_last[14:8];
    wire [127:0] area_blocks = area[1] ? (area[0] ? blocks_scan1 : blocks_scan0)
                                       : {64'd0, area[0] ? blocks_tile1 : blocks_tile0};
    reg [15:0]  first_group;
    reg [15:0]  last_group;
    reg         one_block;
    reg         first_known;
    reg         last_known;
    reg [6:0]   clear_block;
    reg [3:0]   clear_word;
    reg         clear_second;

    // bitmap mark counters
    reg [11:0] word_index;
    reg [4:0]  marks_left;
    reg        marking;
    reg        first_mark;
    reg [15:0] low_mask;
    reg [15:0] high_mask;
    reg [15:0] first_total;
    reg [7:0]  repeated_total;

    // selected area, looked up one state ahead
    reg        selected_locked;
    reg        selected_same;
    reg [15:0] selected_count;
    reg [15:0] selected_high;
    reg        raises_high;

    // Received bitmaps, one memory an area. All four are read every cycle and
    // each output is registered in the fabric before the area is chosen, because
    // block RAM outputs are too slow to pass through a multiplexer.
    reg [15:0] bitmap_tile0 [0:1023];
    reg [15:0] bitmap_tile1 [0:1023];
    reg [15:0] bitmap_scan0 [0:2047];
    reg [15:0] bitmap_scan1 [0:2047];
    reg [15:0] read_tile0, read_tile1, read_scan0, read_scan1;
    reg        bitmap_write;
    reg [10:0] bitmap_write_address;
    reg [15:0] bitmap_write_data;

    always @(posedge clk) begin
        if (bitmap_write && area == 2'd0)
            bitmap_tile0[bitmap_write_address[9:0]] <= bitmap_write_data;
        if (bitmap_write && area == 2'd1)
            bitmap_tile1[bitmap_write_address[9:0]] <= bitmap_write_data;
        if (bitmap_write && area == 2'd2)
            bitmap_scan0[bitmap_write_address] <= bitmap_write_data;
        if (bitmap_write && area == 2'd3)
            bitmap_scan1[bitmap_write_address] <= bitmap_write_data;
        read_tile0 <= bitmap_tile0[word_index[9:0]];
        read_tile1 <= bitmap_tile1[word_index[9:0]];
        read_scan0 <= bitmap_scan0[word_index[10:0]];
        read_scan1 <= bitmap_scan1[word_index[10:0]];
    end

    // marking pipeline: issue the read, fetch, hold the old word, count, sum, add up
    reg        mark_valid, fetch_valid, hold_valid, count_valid, merge_valid;
    reg        mark_last, fetch_last, hold_last, count_last, merge_last;
    reg [11:0] count_new;
    reg [10:0] mark_word, fetch_word, hold_word;
    reg [15:0] mark_mask, fetch_mask, hold_mask, hold_old;
    reg [15:0] fetch_tile0, fetch_tile1, fetch_scan0, fetch_scan1;
    reg [4:0]  merge_new;

    // popcount in two steps: four 3-bit counts of four bits each, then their sum
    function [11:0] quarter_ones(input [15:0] bits);
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1)
                quarter_ones[3 * k +: 3] = {2'd0, bits[4 * k]} + {2'd0, bits[4 * k + 1]} +
                                           {2'd0, bits[4 * k + 2]} + {2'd0, bits[4 * k + 3]};
        end
    endfunction

    function [4:0] quarter_sum(input [11:0] quarters);
        quarter_sum = ({2'd0, quarters[2:0]} + {2'd0, quarters[5:3]}) +
                      ({2'd0, quarters[8:6]} + {2'd0, quarters[11:9]});
    endfunction


    always @(posedge clk) begin
        raises_high <= frame_end > selected_high;
        fetch_tile0 <= read_tile0;
        fetch_tile1 <= read_tile1;
        fetch_scan0 <= read_scan0;
        fetch_scan1 <= read_scan1;
        fetch_mask  <= mark_mask;
        fetch_word  <= mark_word;
        fetch_last  <= mark_last;
        hold_old    <= area[1] ? (area[0] ? fetch_scan1 : fetch_scan0) : (area[0] ? fetch_tile1 : fetch_tile0);
        hold_mask   <= fetch_mask;
        hold_word   <= fetch_word;
        hold_last   <= fetch_last;
        count_new   <= quarter_ones(hold_mask & ~hold_old);
        count_last  <= hold_last;
        merge_new   <= quarter_sum(count_new);
        merge_last  <= count_last;
    end

    // point write bursts, three words a point, never across a row
    reg [23:0] address;
    reg [9:0]  words_left;
    reg [7:0]  burst_left;
    reg [1:0]  word_select;
    reg [47:0] point_data;
    reg        request;
    reg [2:0]  write_state;
    reg        write_done;

    reg  [7:0]  burst_limit;
    wire [7:0]  burst_words = (words_left < {2'd0, burst_limit}) ? words_left[7:0] : burst_limit;

    // The burst size takes two cycles to follow the address, which settles at
    // least that long before each request.
    always @(posedge clk) begin
        // the row end and the burst limit, whichever is nearer
        burst_limit <= (address[8:0] > LAST_FULL_START) ? 8'd0 - address[7:0] : BURST_WORDS;
        mem_words <= burst_words;
    end

    assign mem_valid   = request;
    assign mem_address = address;
    assign mem_data    = (word_select == 2'd0) ? point_data[47:32] :
                         (word_select == 2'd1) ? point_data[31:16] : point_data[15:0];

    // claims, looked up in ST_CLAIM, compared in ST_JUDGE and answered in ST_ANSWER
    reg        claim_valid_area;
    reg [15:0] claim_stored_id;
    reg [15:0] claim_count;
    reg [15:0] claim_high;
    reg        claim_id_ok;
    reg        claim_full;
    reg [1:0]  claim_lock;
    wire       claim_handshake = state == ST_ANSWER && answer_ready;
    wire [7:0] claim_code      = !claim_take  ? CODE_OK :
                                 !claim_id_ok ? (claim_area[1] ? CODE_WRONG_SCAN : CODE_INCOMPLETE) :
                                 claim_full   ? CODE_OK : CODE_INCOMPLETE;

    // slots a waiting claim must let go first
    reg        claim_seen;
    reg [3:0]  frames_ahead;
    wire [3:0] slot_leaving = (4'b0001 << commit_slot) & {4{slot_release}};

    assign claim_ready  = claim_handshake;
    assign answer_valid = claim_handshake;
    assign answer_code  = claim_code;

    assign slot_release = state == ST_DONE;

    // The totals hold still from the tally until the next frame's lookup, so
    // gating them with the registered frame_accepted keeps the last-word take
    // off their paths.
    assign points_first     = frame_accepted ? first_total[7:0] : 8'd0;
    assign points_duplicate = frame_accepted ? repeated_total : 8'd0;

    integer a;

    always @(posedge clk) begin
        if (rst) begin
            state            <= ST_IDLE;
            commit_slot      <= 2'd0;
            claim_seen       <= 1'b0;
            frames_ahead     <= 4'b0000;
            area_valid       <= 4'b0000;
            blocks_tile0     <= 64'd0;
            blocks_tile1     <= 64'd0;
            blocks_scan0     <= 128'd0;
            blocks_scan1     <= 128'd0;
            buffer_read      <= 1'b0;
            bitmap_write     <= 1'b0;
            mark_valid       <= 1'b0;
            fetch_valid      <= 1'b0;
            hold_valid       <= 1'b0;
            count_valid      <= 1'b0;
            merge_valid      <= 1'b0;
            request          <= 1'b0;
            write_state      <= WRITE_IDLE;
            write_done       <= 1'b0;
            mem_hold         <= 1'b0;
            address          <= 24'd0;
            frame_accepted   <= 1'b0;
            frame_refused    <= 1'b0;
            refused_area     <= 2'd0;
            for (a = 0; a < 4; a = a + 1) begin
                area_id[a]    <= 16'd0;
                area_count[a] <= 16'd0;
                area_high[a]  <= 16'd0;
                area_lock[a]  <= 2'd0;
            end
        end else begin
            buffer_read      <= 1'b0;
            bitmap_write     <= 1'b0;
            frame_accepted   <= 1'b0;
            frame_refused    <= 1'b0;
            mark_valid       <= 1'b0;
            fetch_valid      <= mark_valid;
            hold_valid       <= fetch_valid;
            count_valid      <= hold_valid;
            merge_valid      <= count_valid;
            mem_hold         <= slot_full != 4'b0000;

            if (claim_valid && !claim_seen) begin
                claim_seen   <= 1'b1;
                frames_ahead <= slot_full & ~slot_leaving;
            end else begin
                frames_ahead <= frames_ahead & ~slot_leaving;
            end
            if (claim_handshake)
                claim_seen <= 1'b0;

            // write back each word with the frame's bits set
            if (hold_valid) begin
                bitmap_write         <= 1'b1;
                bitmap_write_address <= hold_word;
                bitmap_write_data    <= hold_old | hold_mask;
            end

            case (state)
                ST_IDLE:
                    if (claim_seen && frames_ahead == 4'b0000) begin
                        state <= ST_CLAIM;
                    end else if (slot_full[commit_slot]) begin
                        area         <= {slot_scan[commit_slot], slot_area[commit_slot]};
                        frame_id     <= slot_id[16 * commit_slot +: 16];
                        frame_offset <= slot_offset[16 * commit_slot +: 16];
                        frame_count  <= slot_count[8 * commit_slot +: 8];
                        frame_end    <= slot_high[16 * commit_slot +: 16];
                        frame_last   <= slot_last[15 * commit_slot +: 15];
                        state        <= ST_LOOKUP;
                    end

                ST_CLAIM: begin
                    claim_valid_area <= area_valid[claim_area];
                    claim_stored_id  <= area_id[claim_area];
                    claim_count      <= area_count[claim_area];
                    claim_high       <= area_high[claim_area];
                    claim_lock       <= area_lock[claim_area];
                    state            <= ST_JUDGE;
                end

                ST_JUDGE: begin
                    claim_id_ok <= claim_valid_area && claim_stored_id == claim_id;
                    claim_full  <= claim_count == claim_length && claim_high <= claim_length;
                    state       <= ST_ANSWER;
                end

                ST_ANSWER:
                    if (claim_handshake) begin
                        if (!claim_take) begin
                            if (claim_lock != 2'd0)
                                area_lock[claim_area] <= claim_lock - 2'd1;
                        end else if (claim_code == CODE_OK && claim_lock != 2'd3) begin
                            area_lock[claim_area] <= claim_lock + 2'd1;
                        end
                        state <= ST_IDLE;
                    end

                ST_LOOKUP: begin
                    selected_locked <= area_lock[area] != 2'd0;
                    selected_same   <= area_valid[area] && area_id[area] == frame_id;
                    selected_count  <= area_count[area];
                    selected_high   <= area_high[area];
                    // the words the frame touches, and the partial masks of the first and last
                    word_index      <= frame_offset[15:4];
                    marks_left      <= frame_last[8:4] - frame_offset[8:4];
                    marking         <= 1'b1;
                    first_mark      <= 1'b1;
                    low_mask        <= 16'hFFFF << frame_offset[3:0];
                    high_mask       <= 16'hFFFF >> (4'd15 - frame_last[3:0]);
                    first_total     <= 16'd0;
                    // the block flags are looked up in two steps, sixteen at a time
                    first_group     <= area_blocks[16 * block_first[6:4] +: 16];
                    last_group      <= area_blocks[16 * block_last[6:4] +: 16];
                    one_block       <= block_last == block_first;
                    address         <= area_sdram_base + {7'd0, frame_offset} + {6'd0, frame_offset, 1'b0};
                    words_left      <= {1'b0, frame_count, 1'b0} + {2'd0, frame_count};
                    state           <= ST_BLOCKS;
                end

                ST_BLOCKS: begin
                    first_known <= first_group[block_first[3:0]];
                    last_known  <= one_block || last_group[block_last[3:0]];
                    state       <= ST_CHECK;
                end

                ST_CHECK:
                    if (selected_locked) begin
                        frame_refused <= 1'b1;
                        refused_area  <= area;
                        state         <= ST_DONE;
                    end else begin
                        write_state       <= WRITE_FETCH;
                        write_done        <= 1'b0;
                        buffer_read       <= 1'b1;
                        buffer_read_index <= 8'd0;

                        // the frame's first block, then its last if that differs
                        clear_block  <= (selected_same && first_known) ? block_last : block_first;
                        clear_word   <= 4'd15;
                        clear_second <= (!selected_same || !first_known) && !one_block &&
                                        (!selected_same || !last_known);
                        if (selected_same && first_known && last_known)
                            state <= ST_MARK;
                        else
                            state <= ST_CLEAR;
                        // a restart's count and high point are written at the tally
                        if (!selected_same) begin
                            area_valid[area] <= 1'b1;
                            area_id[area]    <= frame_id;
                            selected_count   <= 16'd0;
                            selected_high    <= 16'd0;
                            case (area)
                                2'd0: blocks_tile0 <= 64'd0;
                                2'd1: blocks_tile1 <= 64'd0;
                                2'd2: blocks_scan0 <= 128'd0;
                                default: blocks_scan1 <= 128'd0;
                            endcase
                        end
                    end

                ST_CLEAR: begin
                    bitmap_write         <= 1'b1;
                    bitmap_write_address <= {clear_block, clear_word};
                    bitmap_write_data    <= 16'd0;
                    clear_word           <= clear_word - 4'd1;
                    case (area)
                        2'd0: blocks_tile0[clear_block[5:0]] <= 1'b1;
                        2'd1: blocks_tile1[clear_block[5:0]] <= 1'b1;
                        2'd2: blocks_scan0[clear_block] <= 1'b1;
                        default: blocks_scan1[clear_block] <= 1'b1;
                    endcase
                    if (clear_word == 4'd0) begin
                        clear_block  <= block_last;
                        clear_second <= 1'b0;
                        if (!clear_second)
                            state <= ST_SETTLE;
                    end
                end

                // the last cleared word lands now, one cycle before it may be read
                ST_SETTLE:
                    state <= ST_MARK;

                ST_MARK: begin
                    if (marking) begin
                        mark_valid <= 1'b1;
                        mark_last  <= marks_left == 5'd0;
                        mark_word  <= word_index[10:0];
                        mark_mask  <= (first_mark ? low_mask : 16'hFFFF) & (marks_left == 5'd0 ? high_mask : 16'hFFFF);
                        word_index <= word_index + 12'd1;
                        marks_left <= marks_left - 5'd1;
                        marking    <= marks_left != 5'd0;
                        first_mark <= 1'b0;
                    end
                    if (merge_valid)
                        first_total <= first_total + {11'd0, merge_new};
                    if (merge_valid && merge_last)
                        state <= ST_TALLY;
                end

                ST_TALLY: begin
                    area_count[area] <= selected_count + first_total;
                    repeated_total   <= frame_count - first_total[7:0];
                    if (raises_high)
                        area_high[area] <= frame_end;
                    frame_accepted <= write_done;
                    state          <= write_done ? ST_DONE : ST_FINISH;
                end

                ST_FINISH:
                    if (write_done) begin
                        frame_accepted <= 1'b1;
                        state          <= ST_DONE;
                    end

                ST_DONE: begin
                    commit_slot <= commit_slot + 2'd1;
                    state       <= ST_IDLE;
                end

                default:
                    state <= ST_IDLE;
            endcase

            // point writes, beside the marking
            case (write_state)
                // frame buffer reads land two cycles after they are asked for
                WRITE_FETCH:
                    write_state <= WRITE_LOAD;

                // point 0 into point_data, point 1 waiting in buffer_q
                WRITE_LOAD: begin
                    point_data        <= buffer_q;
                    buffer_read       <= 1'b1;
                    buffer_read_index <= 8'd1;
                    word_select       <= 2'd0;
                    write_state       <= WRITE_ASK;
                end

                WRITE_ASK: begin
                    request <= 1'b1;
                    if (request && mem_ready) begin
                        request     <= 1'b0;
                        burst_left  <= mem_words;
                        address     <= address + {16'd0, mem_words};
                        words_left  <= words_left - {2'd0, mem_words};
                        write_state <= WRITE_BURST;
                    end
                end

                WRITE_BURST:
                    if (mem_take) begin
                        burst_left  <= burst_left - 8'd1;
                        word_select <= (word_select == 2'd2) ? 2'd0 : word_select + 2'd1;
                        if (word_select == 2'd2) begin
                            point_data        <= buffer_q;
                            buffer_read       <= 1'b1;
                            buffer_read_index <= buffer_read_index + 8'd1;
                        end
                        if (burst_left == 8'd1) begin
                            if (words_left == 10'd0) begin
                                write_done  <= 1'b1;
                                write_state <= WRITE_IDLE;
                            end else begin
                                write_state <= WRITE_ASK;
                            end
                        end
                    end

                default:
                    ;
            endcase
        end
    end

endmodule
