// Scan reader: streams points 0..length-1 of a scan area as {x, y, z}.
// It reads bursts of at most 96 words that stop at row ends, and only when the
// FIFO to core has room for every point in flight, so a push never meets a full
// FIFO. Abort, a new start or a core-side reset stops the issue, and the
// command handshake completes only after the words in flight have been dropped.
module scan_reader (
    input  wire        clk,
    input  wire        rst,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire        command_start,
    input  wire        command_area,
    input  wire [15:0] command_length,

    output reg         mem_valid,
    input  wire        mem_ready,
    output reg  [23:0] mem_address,
    output reg  [7:0]  mem_words,
    input  wire        mem_rd_valid,
    input  wire [15:0] mem_rd_data,

    output reg         point_valid,
    output reg  [47:0] point_data,
    input  wire [9:0]  fifo_free,
    input  wire        fifo_held
);

    localparam BURST_WORDS = 96;
    localparam [8:0] LAST_FULL_START = 9'd416;

    // the reset state of the core side, one cycle late to keep it off the data paths
    reg        held;
    always @(posedge clk)
        held <= fifo_held;

    reg        running;
    reg [16:0] words_left;
    reg [10:0] in_flight;
    reg        drained;
    reg        discard;
    reg [1:0]  word_select;
    reg [31:0] partial;

    // The burst size and the room check are pipelined and follow a new address
    // four cycles later, so issue waits for settle to run out after every change.
    // The free FIFO entries and the words in flight are sampled together in one
    // snapshot. Room can only grow meanwhile, because in-flight words and free
    // FIFO entries fall together as points are pushed. A point leaves the flight
    // count a cycle before the FIFO counts it, so the registered push is added
    // to the words in flight.
    reg  [7:0]  burst_limit;
    wire [7:0]  burst_words = (words_left < {9'd0, burst_limit}) ? words_left[7:0] : burst_limit;
    reg  [9:0]  snapshot_free;
    reg  [11:0] snapshot_flight;
    reg  [11:0] fifo_words;
    reg  [11:0] reserved;
    reg         room;
    reg         final_burst;
    reg  [2:0]  settle;
    wire        point_done  = mem_rd_valid && word_select == 2'd2;

    always @(posedge clk) begin
        // the row end and the burst limit, whichever is nearer
        burst_limit     <= (mem_address[8:0] > LAST_FULL_START) ? 8'd0 - mem_address[7:0] : BURST_WORDS;
        mem_words       <= burst_words;
        snapshot_free   <= fifo_free;
        snapshot_flight <= {1'b0, in_flight} + {10'd0, word_select} + {10'd0, point_valid, point_valid};
        fifo_words      <= {1'b0, snapshot_free, 1'b0} + {2'd0, snapshot_free};
        reserved        <= {4'd0, mem_words} + snapshot_flight;
        room            <= reserved <= fifo_words;
        final_burst     <= words_left == {9'd0, mem_words};
    end

    // both sums are formed first, so the grant only picks one
    wire [10:0] in_flight_next = (mem_valid && mem_ready) ? in_flight + {3'd0, mem_words} - {10'd0, mem_rd_valid}
                                                          : in_flight - {10'd0, mem_rd_valid};

    assign command_ready = drained && !mem_valid && !running;

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            mem_valid   <= 1'b0;
            mem_address <= 24'd0;
            words_left  <= 17'd0;
            in_flight   <= 11'd0;
            drained     <= 1'b1;
            discard     <= 1'b0;
            word_select <= 2'd0;
            point_valid <= 1'b0;
            settle      <= 3'd4;
        end else begin
            point_valid <= 1'b0;
            if (settle != 3'd0)
                settle <= settle - 3'd1;

            // issue
            if (mem_valid) begin
                if (mem_ready) begin
                    mem_valid   <= 1'b0;
                    mem_address <= mem_address + {16'd0, mem_words};
                    words_left  <= words_left - {9'd0, mem_words};
                    settle      <= 3'd4;
                    if (final_burst)
                        running <= 1'b0;
                end
            end else if (running && room && settle == 3'd0 && !held && !command_valid) begin
                mem_valid <= 1'b1;
            end

            // return
            if (mem_rd_valid) begin
                word_select <= (word_select == 2'd2) ? 2'd0 : word_select + 2'd1;
                partial     <= {partial[15:0], mem_rd_data};
                if (point_done) begin
                    point_valid <= !discard;
                    point_data  <= {partial, mem_rd_data};
                end
            end
            in_flight <= in_flight_next;
            drained   <= !(mem_valid && mem_ready) && in_flight == {10'd0, mem_rd_valid};

            if (drained && !mem_valid)
                discard <= 1'b0;

            // stop on abort, restart or a core-side reset
            if ((command_valid && running) || held) begin
                running <= 1'b0;
                discard <= 1'b1;
            end

            if (command_valid && command_ready && command_start) begin
                running     <= command_length != 16'd0;
                discard     <= 1'b0;
                word_select <= 2'd0;
                mem_address <= command_area ? 24'h040000 : 24'h020000;
                words_left  <= {1'b0, command_length} + {command_length, 1'b0};
                settle      <= 3'd4;
            end
        end
    end

endmodule
