// Sort-run port, io side: executes the builder's read and write requests in order.
// A request moves count 64-bit records {x, y, z, index}, four words each in the
// sort-run buffers, or three words with index 0 when read from a tile or scan
// area below 0x060000. Bursts hold at most 128 words, never cross a row, and go
// out only when the FIFO on the core side can take or already holds all of them.
module sort_port (
    input  wire        clk,
    input  wire        rst,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_write,
    input  wire [23:0] request_address,
    input  wire [15:0] request_count,

    output reg         record_valid,
    output reg  [63:0] record_data,
    input  wire [9:0]  record_free,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [63:0] write_data,
    input  wire [9:0]  write_level,

    input  wire        core_held,

    output reg         mem_valid,
    input  wire        mem_ready,
    output wire        mem_write,
    output wire [23:0] mem_address,
    output reg  [7:0]  mem_words,
    input  wire        mem_take,
    output wire [15:0] mem_data,
    input  wire        mem_rd_valid,
    input  wire [15:0] mem_rd_data
);

    localparam BURST_WORDS = 128;
    localparam [8:0] LAST_FULL_START = 9'd384;
    localparam [23:0] PACKED_END = 24'h060000;

    // the reset state of the core side, one cycle late to keep it off the data paths
    reg        held;
    always @(posedge clk)
        held <= core_held;

    reg        active;
    reg        writing;
    reg        packed_read;
    reg        first_burst;
    reg [23:0] address;
    reg [17:0] words_left;
    reg        burst_active;
    reg [7:0]  burst_left;
    reg        burst_final;
    reg [1:0]  write_select;
    reg [11:0] in_flight;
    reg        drained;
    reg        discard;
    reg        read_packed;
    reg [1:0]  read_select;
    reg [47:0] partial;

    // burst size: the request's rest, the burst limit and the room left in the row
    reg  [7:0]  burst_limit;
    wire [7:0]  burst_words = (words_left < {10'd0, burst_limit}) ? words_left[7:0] : burst_limit;

    // Write records pass through a fabric register, because the FIFO output
    // comes straight from block RAM and is too slow to drive the DQ flops.
    reg  [63:0] staged;
    reg         staged_valid;
    wire        prefetch     = !staged_valid && write_valid && !held;
    wire        record_taken = mem_take && write_select == 2'd3;
    wire        restage      = record_taken && !burst_final;

    // Room in read-FIFO words, at three or four words a record. The burst size
    // and both room checks are pipelined and follow an address change four
    // cycles later, so issue waits for settle to run out after every change.
    // The FIFO levels and the words in flight are sampled together in one
    // snapshot. Room can only grow meanwhile, because words in flight and free
    // FIFO entries fall together as records are pushed, and the records waiting
    // in the write FIFO only grow while no write burst runs. A record leaves the
    // flight count a cycle before the FIFO counts it, so the registered push is
    // added to the words in flight.
    wire        same_stride = read_packed == packed_read || drained;
    reg  [9:0]  snapshot_free;
    reg  [11:0] snapshot_flight;
    reg  [9:0]  snapshot_waiting;
    reg  [11:0] free_words;
    reg  [12:0] reserved;
    reg         read_room;
    reg         write_room;
    reg         final_burst;
    reg  [2:0]  settle;

    always @(posedge clk) begin
        // the row end and the burst limit, whichever is nearer
        burst_limit      <= (address[8:0] > LAST_FULL_START) ? 8'd0 - address[7:0] : BURST_WORDS;
        mem_words        <= burst_words;
        snapshot_free    <= record_free;
        snapshot_flight  <= in_flight + ((first_burst && drained) ? 12'd0 : {10'd0, read_select}) +
                            (record_valid ? (packed_read ? 12'd3 : 12'd4) : 12'd0);
        snapshot_waiting <= write_level + {9'd0, staged_valid};
        free_words       <= packed_read ? {1'b0, snapshot_free, 1'b0} + {2'd0, snapshot_free}
                                        : {snapshot_free, 2'b00};
        reserved         <= {5'd0, mem_words} + {1'b0, snapshot_flight};
        read_room        <= same_stride && reserved <= {1'b0, free_words};
        write_room       <= {4'd0, mem_words[7:2]} <= snapshot_waiting;
        final_burst      <= words_left == {10'd0, mem_words};
    end

    assign request_ready = !active && !held;
    assign mem_write     = writing;
    assign mem_address   = address;
    assign mem_data      = (write_select == 2'd0) ? staged[63:48] :
                           (write_select == 2'd1) ? staged[47:32] :
                           (write_select == 2'd2) ? staged[31:16] : staged[15:0];
    assign write_ready   = prefetch || restage;

    // both sums are formed first, so the grant only picks one
    wire [11:0] in_flight_next = (mem_valid && mem_ready && !writing) ? in_flight + {4'd0, mem_words} - {11'd0, mem_rd_valid}
                                                                      : in_flight - {11'd0, mem_rd_valid};

    wire last_word   = read_select == (read_packed ? 2'd2 : 2'd3);
    wire record_done = mem_rd_valid && last_word;

    always @(posedge clk) begin
        if (rst) begin
            active       <= 1'b0;
            writing      <= 1'b0;
            packed_read  <= 1'b0;
            first_burst  <= 1'b0;
            address      <= 24'd0;
            words_left   <= 18'd0;
            mem_valid    <= 1'b0;
            burst_active <= 1'b0;
            burst_left   <= 8'd0;
            burst_final  <= 1'b0;
            write_select <= 2'd0;
            staged_valid <= 1'b0;
            in_flight    <= 12'd0;
            drained      <= 1'b1;
            discard      <= 1'b0;
            read_packed  <= 1'b0;
            read_select  <= 2'd0;
            record_valid <= 1'b0;
            settle       <= 3'd4;
        end else begin
            record_valid <= 1'b0;
            if (settle != 3'd0)
                settle <= settle - 3'd1;

            if (request_valid && request_ready) begin
                active      <= request_count != 16'd0;
                first_burst <= 1'b1;
                settle      <= 3'd4;
                writing     <= request_write;
                packed_read <= !request_write && request_address < PACKED_END;
                if (request_write) begin
                    address    <= {request_address[23:2], 2'b00};
                    words_left <= {request_count, 2'b00};
                end else if (request_address < PACKED_END) begin
                    address    <= request_address;
                    words_left <= {1'b0, request_count, 1'b0} + {2'd0, request_count};
                end else begin
                    address    <= {request_address[23:2], 2'b00};
                    words_left <= {request_count, 2'b00};
                end
            end

            // issue
            if (mem_valid) begin
                if (mem_ready) begin
                    mem_valid   <= 1'b0;
                    first_burst <= 1'b0;
                    settle      <= 3'd4;
                    address    <= address + {16'd0, mem_words};
                    words_left <= words_left - {10'd0, mem_words};
                    if (writing) begin
                        burst_active <= 1'b1;
                        burst_left   <= mem_words;
                        burst_final  <= mem_words == 8'd1;
                    end else begin
                        // a record may straddle two bursts, so only a new request restarts it
                        read_packed <= packed_read;
                        if (first_burst && drained)
                            read_select <= 2'd0;
                        if (final_burst)
                            active <= 1'b0;
                    end
                end
            end else if (active && !burst_active && !held && !discard && settle == 3'd0 &&
                         (writing ? write_room : read_room)) begin
                mem_valid <= 1'b1;
            end

            // write data, one record every four words
            if (prefetch || restage)
                staged <= write_data;
            if (prefetch)
                staged_valid <= 1'b1;
            else if (record_taken && burst_final)
                staged_valid <= 1'b0;
            if (held)
                staged_valid <= 1'b0;

            if (mem_take) begin
                write_select <= write_select + 2'd1;
                burst_left   <= burst_left - 8'd1;
                burst_final  <= burst_left == 8'd2;
                if (burst_final) begin
                    burst_active <= 1'b0;
                    settle       <= 3'd4;
                    if (words_left == 18'd0)
                        active <= 1'b0;
                end
            end

            // read data
            if (mem_rd_valid) begin
                read_select <= last_word ? 2'd0 : read_select + 2'd1;
                partial     <= {partial[31:0], mem_rd_data};
                if (record_done) begin
                    record_valid <= !discard;
                    record_data  <= read_packed ? {partial[31:0], mem_rd_data, 16'd0}
                                                : {partial, mem_rd_data};
                end
            end
            in_flight <= in_flight_next;
            drained   <= !(mem_valid && mem_ready && !writing) && in_flight == {11'd0, mem_rd_valid};

            if (drained)
                discard <= 1'b0;

            if (held) begin
                active <= 1'b0;
                if (!drained || (mem_valid && !writing))
                    discard <= 1'b1;
                if (!(mem_valid && mem_ready))
                    mem_valid <= 1'b0;
            end
        end
    end

endmodule
