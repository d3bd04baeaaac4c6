// Upload DMA: area state, received bitmaps, point writes and area claims.
// The parser fills two frame slots. The committer takes one whole frame at a
// time: it refuses it if the area is claimed, restarts the area if the
// identifier is new (clearing its bitmap one 16-bit word per cycle), marks the
// points in the bitmap while counting first writes, and writes the points to
// SDRAM as packed x, y, z words in bursts of at most 96 words. Claims are
// decided only between two frames, so a claim never sees half of a frame.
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
    input  wire        mem_ready,
    output wire [23:0] mem_address,
    output wire [7:0]  mem_words,
    input  wire        mem_take,
    output wire [15:0] mem_data,

    output reg         frame_accepted,
    output reg         frame_refused,
    output reg  [1:0]  refused_area,
    output wire        frame_dropped,
    output reg  [4:0]  points_first,
    output reg  [4:0]  points_duplicate
);

    localparam [7:0] CODE_OK         = 8'd0;
    localparam [7:0] CODE_INCOMPLETE = 8'd2;
    localparam [7:0] CODE_WRONG_SCAN = 8'd7;

    localparam BURST_WORDS = 96;

    localparam ST_IDLE   = 4'd0;
    localparam ST_CHECK  = 4'd1;
    localparam ST_CLEAR  = 4'd2;
    localparam ST_SETTLE = 4'd3;
    localparam ST_MARK   = 4'd4;
    localparam ST_FETCH  = 4'd5;
    localparam ST_LOAD   = 4'd6;
    localparam ST_WRITE  = 4'd7;
    localparam ST_BURST  = 4'd8;
    localparam ST_DONE   = 4'd9;

    // parser and frame slots
    wire        buffer_write;
    wire [8:0]  buffer_address;
    wire [47:0] buffer_data;
    wire [1:0]  slot_full;
    wire        slot_release;
    reg         commit_slot;

    wire        frame_scan_0, frame_area_0, frame_scan_1, frame_area_1;
    wire [15:0] frame_id_0, frame_offset_0, frame_id_1, frame_offset_1;
    wire [7:0]  frame_count_0, frame_count_1;

    upload_parser parser (
        .clk(clk), .rst(rst),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .buffer_write(buffer_write), .buffer_address(buffer_address), .buffer_data(buffer_data),
        .slot_full(slot_full), .slot_release(slot_release), .release_slot(commit_slot),
        .frame_scan_0(frame_scan_0), .frame_area_0(frame_area_0), .frame_id_0(frame_id_0),
        .frame_offset_0(frame_offset_0), .frame_count_0(frame_count_0),
        .frame_scan_1(frame_scan_1), .frame_area_1(frame_area_1), .frame_id_1(frame_id_1),
        .frame_offset_1(frame_offset_1), .frame_count_1(frame_count_1),
        .frame_dropped(frame_dropped)
    );

    reg [47:0] frame_buffer [0:511];
    reg [47:0] buffer_q;
    reg        buffer_read;
    reg [7:0]  buffer_read_index;

    always @(posedge clk) begin
        if (buffer_write)
            frame_buffer[buffer_address] <= buffer_data;
        if (buffer_read)
            buffer_q <= frame_buffer[{commit_slot, buffer_read_index}];
    end

    // received bitmaps: tile 0 and 1 at words 0 and 1024, scan 0 and 1 at 2048 and 4096
    reg [15:0] bitmap [0:6143];
    reg [15:0] bitmap_q;
    wire       bitmap_read;
    wire [12:0] bitmap_read_address;
    reg        bitmap_write;
    reg [12:0] bitmap_write_address;
    reg [15:0] bitmap_write_data;

    always @(posedge clk) begin
        if (bitmap_write)
            bitmap[bitmap_write_address] <= bitmap_write_data;
        if (bitmap_read)
            bitmap_q <= bitmap[bitmap_read_address];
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

    wire [12:0] area_word_base = area[1] ? (area[0] ? 13'd4096 : 13'd2048) : (area[0] ? 13'd1024 : 13'd0);
    wire [23:0] area_sdram_base = area[1] ? (area[0] ? 24'h040000 : 24'h020000) : (area[0] ? 24'h010000 : 24'h000000);

    // bitmap clear and mark counters
    reg [11:0] clear_left;
    reg [11:0] word_index;
    reg [11:0] word_last;
    reg        mark_pending;
    reg [11:0] mark_word;
    reg [15:0] mark_mask;
    reg [15:0] first_total;

    function [15:0] word_mask(input [3:0] low, input [3:0] high);
        word_mask = (16'hFFFF << low) & (16'hFFFF >> (4'd15 - high));
    endfunction

    function [4:0] ones(input [15:0] bits);
        integer k;
        begin
            ones = 5'd0;
            for (k = 0; k < 16; k = k + 1)
                ones = ones + bits[k];
        end
    endfunction

    wire [15:0] first_word_bits = frame_offset;
    wire [15:0] last_bit        = frame_end - 16'd1;
    wire [3:0]  mask_low  = (word_index == first_word_bits[15:4]) ? first_word_bits[3:0] : 4'd0;
    wire [3:0]  mask_high = (word_index == word_last) ? last_bit[3:0] : 4'd15;
    wire [15:0] new_bits  = mark_mask & ~bitmap_q;

    // the read of each word is issued in the cycle it is chosen
    assign bitmap_read         = state == ST_MARK && word_index <= word_last;
    assign bitmap_read_address = area_word_base + word_index;
    wire [4:0]  new_count = ones(new_bits);
    wire [4:0]  all_count = ones(mark_mask);

    // point write bursts, three words a point, never across a row
    reg [23:0] address;
    reg [9:0]  words_left;
    reg [7:0]  burst_left;
    reg [1:0]  word_select;
    reg [47:0] point_data;
    reg        request;

    wire [9:0] row_room    = 10'd512 - {1'b0, address[8:0]};
    wire [9:0] burst_limit = (row_room < BURST_WORDS) ? row_room : BURST_WORDS;
    wire [7:0] burst_words = (words_left < burst_limit) ? words_left[7:0] : burst_limit[7:0];

    assign mem_valid   = request;
    assign mem_address = address;
    assign mem_words   = burst_words;
    assign mem_data    = (word_select == 2'd0) ? point_data[47:32] :
                         (word_select == 2'd1) ? point_data[31:16] : point_data[15:0];

    // claims
    wire        claim_handshake = state == ST_IDLE && claim_valid && answer_ready;
    wire        claim_id_ok  = area_valid[claim_area] && area_id[claim_area] == claim_id;
    wire        claim_full   = area_count[claim_area] == claim_length && area_high[claim_area] <= claim_length;
    wire [7:0]  claim_code   = !claim_take   ? CODE_OK :
                               !claim_id_ok  ? (claim_area[1] ? CODE_WRONG_SCAN : CODE_INCOMPLETE) :
                               claim_full    ? CODE_OK : CODE_INCOMPLETE;

    assign claim_ready  = claim_handshake;
    assign answer_valid = claim_handshake;
    assign answer_code  = claim_code;

    assign slot_release = state == ST_DONE;

    integer a;

    always @(posedge clk) begin
        if (rst) begin
            state            <= ST_IDLE;
            commit_slot      <= 1'b0;
            area_valid       <= 4'b0000;
            buffer_read      <= 1'b0;
            bitmap_write     <= 1'b0;
            mark_pending     <= 1'b0;
            request          <= 1'b0;
            frame_accepted   <= 1'b0;
            frame_refused    <= 1'b0;
            refused_area     <= 2'd0;
            points_first     <= 5'd0;
            points_duplicate <= 5'd0;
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
            points_first     <= 5'd0;
            points_duplicate <= 5'd0;

            case (state)
                ST_IDLE:
                    if (claim_handshake) begin
                        if (!claim_take) begin
                            if (area_lock[claim_area] != 2'd0)
                                area_lock[claim_area] <= area_lock[claim_area] - 2'd1;
                        end else if (claim_code == CODE_OK && area_lock[claim_area] != 2'd3) begin
                            area_lock[claim_area] <= area_lock[claim_area] + 2'd1;
                        end
                    end else if (slot_full[commit_slot]) begin
                        area         <= commit_slot ? {frame_scan_1, frame_area_1} : {frame_scan_0, frame_area_0};
                        frame_id     <= commit_slot ? frame_id_1 : frame_id_0;
                        frame_offset <= commit_slot ? frame_offset_1 : frame_offset_0;
                        frame_count  <= commit_slot ? frame_count_1 : frame_count_0;
                        frame_end    <= commit_slot ? frame_offset_1 + {8'd0, frame_count_1} : frame_offset_0 + {8'd0, frame_count_0};
                        state        <= ST_CHECK;
                    end

                ST_CHECK: begin
                    word_index  <= frame_offset[15:4];
                    word_last   <= last_bit[15:4];
                    first_total <= 16'd0;
                    clear_left  <= area[1] ? 12'd2047 : 12'd1023;
                    if (area_lock[area] != 2'd0) begin
                        frame_refused <= 1'b1;
                        refused_area  <= area;
                        state         <= ST_DONE;
                    end else if (!area_valid[area] || area_id[area] != frame_id) begin
                        area_valid[area] <= 1'b1;
                        area_id[area]    <= frame_id;
                        area_count[area] <= 16'd0;
                        area_high[area]  <= 16'd0;
                        state            <= ST_CLEAR;
                    end else begin
                        state <= ST_MARK;
                    end
                end

                ST_CLEAR: begin
                    bitmap_write         <= 1'b1;
                    bitmap_write_address <= area_word_base + clear_left;
                    bitmap_write_data    <= 16'd0;
                    if (clear_left == 12'd0)
                        state <= ST_SETTLE;
                    clear_left <= clear_left - 12'd1;
                end

                // the last cleared word lands now, one cycle before it may be read
                ST_SETTLE:
                    state <= ST_MARK;

                // read a word, then write it back with the frame's bits set
                ST_MARK: begin
                    mark_pending <= word_index <= word_last;
                    if (word_index <= word_last) begin
                        mark_word           <= word_index;
                        mark_mask           <= word_mask(mask_low, mask_high);
                        word_index          <= word_index + 12'd1;
                    end
                    if (mark_pending) begin
                        bitmap_write         <= 1'b1;
                        bitmap_write_address <= area_word_base + mark_word;
                        bitmap_write_data    <= bitmap_q | mark_mask;
                        first_total          <= first_total + {11'd0, new_count};
                        points_first         <= new_count;
                        points_duplicate     <= all_count - new_count;
                    end
                    if (mark_pending && mark_word == word_last) begin
                        area_count[area] <= area_count[area] + first_total + {11'd0, new_count};
                        if (frame_end > area_high[area])
                            area_high[area] <= frame_end;
                        address     <= area_sdram_base + {7'd0, frame_offset} + {6'd0, frame_offset, 1'b0};
                        words_left  <= {1'b0, frame_count, 1'b0} + {2'd0, frame_count};
                        buffer_read       <= 1'b1;
                        buffer_read_index <= 8'd0;
                        state       <= ST_FETCH;
                    end
                end

                // frame buffer reads land two cycles after they are asked for
                ST_FETCH:
                    state <= ST_LOAD;

                // point 0 into point_data, point 1 waiting in buffer_q
                ST_LOAD: begin
                    point_data        <= buffer_q;
                    buffer_read       <= 1'b1;
                    buffer_read_index <= 8'd1;
                    word_select       <= 2'd0;
                    state             <= ST_WRITE;
                end

                ST_WRITE: begin
                    request <= 1'b1;
                    if (request && mem_ready) begin
                        request    <= 1'b0;
                        burst_left <= burst_words;
                        address    <= address + {16'd0, burst_words};
                        words_left <= words_left - {2'd0, burst_words};
                        state      <= ST_BURST;
                    end
                end

                ST_BURST:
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
                                frame_accepted <= 1'b1;
                                state          <= ST_DONE;
                            end else begin
                                state <= ST_WRITE;
                            end
                        end
                    end

                ST_DONE: begin
                    commit_slot <= !commit_slot;
                    state       <= ST_IDLE;
                end

                default:
                    state <= ST_IDLE;
            endcase
        end
    end

endmodule
