// Scan reader: streams points 0..length-1 of a scan area as {x, y, z}.
// The area holds three words a point, read in bursts of at most 96 words that
// stop at row ends. A burst goes out only when the FIFO to core has room for
// every point it and the bursts before it will complete, so a push never meets
// a full FIFO. Abort, a new start, or a reset on the core side stops the issue,
// and the command handshake completes only after the words already in flight
// have been dropped, so nothing is pushed after it.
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
    output wire [7:0]  mem_words,
    input  wire        mem_rd_valid,
    input  wire [15:0] mem_rd_data,

    output reg         point_valid,
    output reg  [47:0] point_data,
    input  wire [9:0]  fifo_free,
    input  wire        fifo_held
);

    localparam BURST_WORDS = 96;

    reg        running;
    reg [16:0] words_left;
    reg [10:0] in_flight;
    reg        discard;
    reg [1:0]  word_select;
    reg [31:0] partial;

    wire [9:0]  row_room    = 10'd512 - {1'b0, mem_address[8:0]};
    wire [9:0]  burst_limit = (row_room < BURST_WORDS) ? row_room : BURST_WORDS;
    wire [7:0]  burst_words = (words_left < {7'd0, burst_limit}) ? words_left[7:0] : burst_limit[7:0];
    wire [11:0] fifo_words  = {1'b0, fifo_free, 1'b0} + {2'd0, fifo_free};
    wire        room        = {4'd0, burst_words} + {1'b0, in_flight} + {10'd0, word_select} <= fifo_words;
    wire        point_done  = mem_rd_valid && word_select == 2'd2;

    assign mem_words     = burst_words;
    assign command_ready = in_flight == 11'd0 && !mem_valid && !running;

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            mem_valid   <= 1'b0;
            mem_address <= 24'd0;
            words_left  <= 17'd0;
            in_flight   <= 11'd0;
            discard     <= 1'b0;
            word_select <= 2'd0;
            point_valid <= 1'b0;
        end else begin
            point_valid <= 1'b0;

            // issue
            if (mem_valid) begin
                if (mem_ready) begin
                    mem_valid   <= 1'b0;
                    mem_address <= mem_address + {16'd0, burst_words};
                    words_left  <= words_left - {9'd0, burst_words};
                    if (words_left == {9'd0, burst_words})
                        running <= 1'b0;
                end
            end else if (running && room && !fifo_held && !command_valid) begin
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
            in_flight <= in_flight + ((mem_valid && mem_ready) ? {3'd0, burst_words} : 11'd0)
                                   - (mem_rd_valid ? 11'd1 : 11'd0);

            if (in_flight == 11'd0 && !mem_valid)
                discard <= 1'b0;

            // stop on abort, restart or a core-side reset
            if ((command_valid && running) || fifo_held) begin
                running <= 1'b0;
                discard <= 1'b1;
            end

            if (command_valid && command_ready && command_start) begin
                running     <= command_length != 16'd0;
                discard     <= 1'b0;
                word_select <= 2'd0;
                mem_address <= command_area ? 24'h040000 : 24'h020000;
                words_left  <= {1'b0, command_length} + {command_length, 1'b0};
            end
        end
    end

endmodule
