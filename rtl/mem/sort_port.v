// Sort-run port, io side: executes the builder's read and write requests in order.
// A request {write, address, count} moves count 64-bit records {x, y, z, index}.
// In the sort-run buffers a record is four words. Reads below 0x060000 come
// from a tile or scan area, which holds three words a point, and return the
// record with index 0 (the builder numbers tile points itself). Bursts hold at
// most 128 words and never cross a row. A read burst goes out only when the
// read FIFO has room for all it will complete, and a write burst only when the
// write FIFO already holds its records, so the controller never waits for data.
// A reset on the core side drops the current request and read data in flight.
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

    output wire        write_ready,
    input  wire [63:0] write_data,
    input  wire [9:0]  write_level,

    input  wire        core_held,

    output reg         mem_valid,
    input  wire        mem_ready,
    output wire        mem_write,
    output wire [23:0] mem_address,
    output wire [7:0]  mem_words,
    input  wire        mem_take,
    output wire [15:0] mem_data,
    input  wire        mem_rd_valid,
    input  wire [15:0] mem_rd_data
);

    localparam BURST_WORDS = 128;
    localparam [23:0] PACKED_END = 24'h060000;

    reg        active;
    reg        writing;
    reg        packed_read;
    reg        first_burst;
    reg [23:0] address;
    reg [17:0] words_left;
    reg        burst_active;
    reg [7:0]  burst_left;
    reg [1:0]  write_select;
    reg [11:0] in_flight;
    reg        discard;
    reg        read_packed;
    reg [1:0]  read_select;
    reg [47:0] partial;

    // burst size: the request's rest, the burst limit and the room left in the row
    wire [9:0]  row_room    = 10'd512 - {1'b0, address[8:0]};
    wire [9:0]  burst_limit = (row_room < BURST_WORDS) ? row_room : BURST_WORDS;
    wire [7:0]  burst_words = (words_left < {8'd0, burst_limit}) ? words_left[7:0] : burst_limit[7:0];

    // room in read-FIFO words, at three or four words a record
    wire        drained     = in_flight == 12'd0;
    wire        same_stride = read_packed == packed_read || drained;
    wire [11:0] free_words  = packed_read ? {1'b0, record_free, 1'b0} + {2'd0, record_free} : {record_free, 2'b00};
    wire [12:0] reserved    = {5'd0, burst_words} + {1'b0, in_flight} + ((first_burst && drained) ? 13'd0 : {11'd0, read_select});
    wire        read_room   = same_stride && reserved <= {1'b0, free_words};
    wire        write_room  = {4'd0, burst_words[7:2]} <= write_level;

    assign request_ready = !active && !core_held;
    assign mem_write     = writing;
    assign mem_address   = address;
    assign mem_words     = burst_words;
    assign mem_data      = (write_select == 2'd0) ? write_data[63:48] :
                           (write_select == 2'd1) ? write_data[47:32] :
                           (write_select == 2'd2) ? write_data[31:16] : write_data[15:0];
    assign write_ready   = mem_take && write_select == 2'd3;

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
            write_select <= 2'd0;
            in_flight    <= 12'd0;
            discard      <= 1'b0;
            read_packed  <= 1'b0;
            read_select  <= 2'd0;
            record_valid <= 1'b0;
        end else begin
            record_valid <= 1'b0;

            if (request_valid && request_ready) begin
                active      <= request_count != 16'd0;
                first_burst <= 1'b1;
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
                    address    <= address + {16'd0, burst_words};
                    words_left <= words_left - {10'd0, burst_words};
                    if (writing) begin
                        burst_active <= 1'b1;
                        burst_left   <= burst_words;
                    end else begin
                        // a record may straddle two bursts, so only a new request restarts it
                        read_packed <= packed_read;
                        if (first_burst && drained)
                            read_select <= 2'd0;
                        if (words_left == {10'd0, burst_words})
                            active <= 1'b0;
                    end
                end
            end else if (active && !burst_active && !core_held && !discard &&
                         (writing ? write_room : read_room)) begin
                mem_valid <= 1'b1;
            end

            // write data, one record every four words
            if (mem_take) begin
                write_select <= write_select + 2'd1;
                burst_left   <= burst_left - 8'd1;
                if (burst_left == 8'd1) begin
                    burst_active <= 1'b0;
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
            in_flight <= in_flight + ((mem_valid && mem_ready && !writing) ? {4'd0, burst_words} : 12'd0)
                                   - (mem_rd_valid ? 12'd1 : 12'd0);

            if (drained)
                discard <= 1'b0;

            if (core_held) begin
                active <= 1'b0;
                if (!drained || (mem_valid && !writing))
                    discard <= 1'b1;
                if (!(mem_valid && mem_ready))
                    mem_valid <= 1'b0;
            end
        end
    end

endmodule
