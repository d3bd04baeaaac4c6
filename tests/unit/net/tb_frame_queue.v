// Self-checking testbench for frame_queue: commit, rewind, length limit,
// descriptor backpressure, 16-bit words and the AUTO_COMMIT variant, with or
// without the data output register and the registered descriptor take
`timescale 1ns / 1ps

module tb_frame_queue #(
    parameter OUTPUT_REGISTER = 0,
    parameter REGISTERED_TAKE = 0
);

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #5.556 wr_clk = ~wr_clk;
    always #4 rd_clk = ~rd_clk;

    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;

    // framed queue with a small descriptor FIFO
    reg         wr_valid  = 1'b0;
    wire        wr_ready;
    reg  [7:0]  wr_data   = 8'd0;
    reg         wr_last   = 1'b0;
    reg         wr_commit = 1'b0;
    reg         wr_rewind = 1'b0;
    wire        wr_held;
    wire        desc_valid;
    reg         desc_ready = 1'b0;
    wire [10:0] desc_length;
    wire        desc_discard;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [7:0]  rd_data;
    wire [12:0] rd_level;
    wire        rd_held;

    frame_queue #(.DATA_BITS(12), .DESC_BITS(2), .AUTO_COMMIT(0),
                  .DATA_OUTPUT_REGISTER(OUTPUT_REGISTER), .DESC_REGISTERED_TAKE(REGISTERED_TAKE)) framed (
        .wr_clk(wr_clk), .wr_rst(wr_rst),
        .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data), .wr_last(wr_last),
        .wr_commit(wr_commit), .wr_rewind(wr_rewind), .wr_held(wr_held),
        .rd_clk(rd_clk), .rd_rst(rd_rst),
        .desc_valid(desc_valid), .desc_ready(desc_ready),
        .desc_length(desc_length), .desc_discard(desc_discard),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_level(rd_level), .rd_held(rd_held)
    );

    // the same with AUTO_COMMIT, sharing the write data
    reg         auto_valid = 1'b0;
    wire        auto_ready;
    wire        auto_desc_valid;
    reg         auto_desc_ready = 1'b0;
    wire [10:0] auto_desc_length;
    wire        auto_desc_discard;
    wire        auto_rd_valid;
    reg         auto_rd_ready = 1'b0;
    wire [7:0]  auto_rd_data;

    frame_queue #(.DATA_BITS(11), .DESC_BITS(4), .AUTO_COMMIT(1),
                  .DATA_OUTPUT_REGISTER(OUTPUT_REGISTER), .DESC_REGISTERED_TAKE(REGISTERED_TAKE))
        automatic_commit (
        .wr_clk(wr_clk), .wr_rst(wr_rst),
        .wr_valid(auto_valid), .wr_ready(auto_ready), .wr_data(wr_data), .wr_last(wr_last),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_held(),
        .rd_clk(rd_clk), .rd_rst(rd_rst),
        .desc_valid(auto_desc_valid), .desc_ready(auto_desc_ready),
        .desc_length(auto_desc_length), .desc_discard(auto_desc_discard),
        .rd_valid(auto_rd_valid), .rd_ready(auto_rd_ready), .rd_data(auto_rd_data),
        .rd_level(), .rd_held()
    );

    // 16-bit words, sized like the result queue, sharing commit and rewind
    reg         word_valid = 1'b0;
    wire        word_ready;
    reg  [15:0] word_data  = 16'd0;
    wire        word_desc_valid;
    reg         word_desc_ready = 1'b0;
    wire [10:0] word_desc_length;
    wire        word_desc_discard;
    wire        word_rd_valid;
    reg         word_rd_ready = 1'b0;
    wire [15:0] word_rd_data;
    wire [12:0] word_rd_level;

    frame_queue #(.WIDTH(16), .DATA_BITS(12), .DESC_BITS(4), .AUTO_COMMIT(0),
                  .DATA_OUTPUT_REGISTER(OUTPUT_REGISTER), .DESC_REGISTERED_TAKE(REGISTERED_TAKE)) words (
        .wr_clk(wr_clk), .wr_rst(wr_rst),
        .wr_valid(word_valid), .wr_ready(word_ready), .wr_data(word_data), .wr_last(1'b0),
        .wr_commit(wr_commit), .wr_rewind(wr_rewind), .wr_held(),
        .rd_clk(rd_clk), .rd_rst(rd_rst),
        .desc_valid(word_desc_valid), .desc_ready(word_desc_ready),
        .desc_length(word_desc_length), .desc_discard(word_desc_discard),
        .rd_valid(word_rd_valid), .rd_ready(word_rd_ready), .rd_data(word_rd_data),
        .rd_level(word_rd_level), .rd_held()
    );

    integer passes   = 0;
    integer failures = 0;

    task check;
        input            condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passes = passes + 1;
            end else begin
                failures = failures + 1;
                $display("FAIL at %t: %0s", $time, name);
            end
        end
    endtask

    // writer: inputs change 1 ns after an edge, ready is read on the falling edge
    task write_byte_to;
        input       to_auto;
        input [7:0] value;
        input       last;
        begin
            @(posedge wr_clk);
            #1;
            wr_valid   = !to_auto;
            auto_valid = to_auto;
            wr_data    = value;
            wr_last    = last;
            @(negedge wr_clk);
            while (!(to_auto ? auto_ready : wr_ready)) begin
                @(posedge wr_clk);
                @(negedge wr_clk);
            end
            @(posedge wr_clk);
            #1;
            wr_valid   = 1'b0;
            auto_valid = 1'b0;
            wr_last    = 1'b0;
        end
    endtask

    task write_byte;
        input [7:0] value;
        input       last;
        begin
            write_byte_to(1'b0, value, last);
        end
    endtask

    task write_word;
        input [15:0] value;
        begin
            @(posedge wr_clk);
            #1;
            word_valid = 1'b1;
            word_data  = value;
            @(negedge wr_clk);
            while (!word_ready) begin
                @(posedge wr_clk);
                @(negedge wr_clk);
            end
            @(posedge wr_clk);
            #1;
            word_valid = 1'b0;
        end
    endtask

    task pulse;
        input commit;
        input rewind;
        begin
            wr_commit = commit;
            wr_rewind = rewind;
            @(posedge wr_clk);
            #1;
            wr_commit = 1'b0;
            wr_rewind = 1'b0;
        end
    endtask

    // frame of length bytes with values seed, seed+1, ...
    task write_frame;
        input integer length;
        input integer seed;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1)
                write_byte(seed + i, 1'b0);
        end
    endtask

    // expected descriptors, in order
    integer expect_length  [0:63];
    reg     expect_discard [0:63];
    integer expect_seed    [0:63];
    integer expect_count = 0;
    integer seen_count   = 0;
    integer read_errors  = 0;

    task expect_frame;
        input integer length;
        input         discard;
        input integer seed;
        begin
            expect_length[expect_count]  = length;
            expect_discard[expect_count] = discard;
            expect_seed[expect_count]    = seed;
            expect_count = expect_count + 1;
        end
    endtask

    // reader for the framed queue
    reg     reading  = 1'b0;
    reg     paused   = 1'b1;
    integer position = 0;

    always @(posedge rd_clk) begin
        if (reading && rd_valid && rd_ready) begin
            if (!expect_discard[seen_count] &&
                rd_data !== ((expect_seed[seen_count] + position) & 8'hFF)) begin
                read_errors = read_errors + 1;
                $display("frame %0d byte %0d is %h", seen_count, position, rd_data);
            end
            position = position + 1;
            if (position == expect_length[seen_count]) begin
                reading    = 1'b0;
                seen_count = seen_count + 1;
            end
        end else if (!reading && desc_valid && desc_ready) begin
            if (seen_count >= expect_count) begin
                read_errors = read_errors + 1;
                $display("unexpected descriptor %b/%0d", desc_discard, desc_length);
            end else if (desc_length != expect_length[seen_count] ||
                         desc_discard !== expect_discard[seen_count]) begin
                read_errors = read_errors + 1;
                $display("descriptor %0d is %b/%0d, expected %b/%0d", seen_count, desc_discard,
                         desc_length, expect_discard[seen_count], expect_length[seen_count]);
            end
            reading  = 1'b1;
            position = 0;
        end
        desc_ready <= !paused && !reading;
        rd_ready   <= !paused && reading && ($random & 1);
    end

    // reader for the AUTO_COMMIT queue
    reg     auto_paused  = 1'b0;
    integer auto_frames  = 0;
    integer auto_bytes   = 0;
    integer auto_left    = 0;
    integer auto_errors  = 0;

    always @(posedge rd_clk) begin
        if (auto_left != 0 && auto_rd_valid && auto_rd_ready) begin
            if (auto_rd_data !== ((8'h40 + auto_bytes) & 8'hFF))
                auto_errors = auto_errors + 1;
            auto_bytes = auto_bytes + 1;
            auto_left  = auto_left - 1;
        end else if (auto_left == 0 && auto_desc_valid && auto_desc_ready) begin
            if (auto_desc_discard)
                auto_errors = auto_errors + 1;
            auto_left   = auto_desc_length;
            auto_frames = auto_frames + 1;
        end
        auto_desc_ready <= !auto_paused && (auto_left == 0);
        auto_rd_ready   <= !auto_paused && (auto_left != 0);
    end

    // reader for the word queue, keeping what it saw
    reg  [11:0] word_desc_seen [0:15];
    reg  [15:0] word_seen      [0:4095];
    integer     word_desc_count = 0;
    integer     word_count      = 0;
    integer     word_left       = 0;
    reg         word_reading    = 1'b0;

    always @(posedge rd_clk) begin
        if (word_left != 0 && word_rd_valid && word_rd_ready) begin
            word_seen[word_count] = word_rd_data;
            word_count = word_count + 1;
            word_left  = word_left - 1;
        end else if (word_left == 0 && word_desc_valid && word_desc_ready) begin
            word_desc_seen[word_desc_count] = {word_desc_discard, word_desc_length};
            word_desc_count = word_desc_count + 1;
            word_left       = word_desc_length;
        end
        word_desc_ready <= word_reading && (word_left == 0);
        word_rd_ready   <= word_reading && (word_left != 0) && ($random & 1);
    end

    // The queues' FIFOs have no full compare of their own, so the queue must
    // never offer a write to a full one.
    integer full_offers = 0;

    always @(posedge wr_clk) begin
        if (framed.data_fifo.wr_valid && framed.data_fifo.wr_ready && framed.data_fifo.wr_free == 0)
            full_offers = full_offers + 1;
        if (framed.desc_fifo.wr_valid && framed.desc_fifo.wr_ready && framed.desc_fifo.wr_free == 0)
            full_offers = full_offers + 1;
        if (automatic_commit.data_fifo.wr_valid && automatic_commit.data_fifo.wr_ready &&
            automatic_commit.data_fifo.wr_free == 0)
            full_offers = full_offers + 1;
        if (automatic_commit.desc_fifo.wr_valid && automatic_commit.desc_fifo.wr_ready &&
            automatic_commit.desc_fifo.wr_free == 0)
            full_offers = full_offers + 1;
        if (words.data_fifo.wr_valid && words.data_fifo.wr_ready && words.data_fifo.wr_free == 0)
            full_offers = full_offers + 1;
        if (words.desc_fifo.wr_valid && words.desc_fifo.wr_ready && words.desc_fifo.wr_free == 0)
            full_offers = full_offers + 1;
    end

    // With the take registered, a taken descriptor must be hidden in the next
    // cycle while the FIFO lets it go, or a reader that keeps ready up takes it twice.
    reg     framed_taken = 1'b0;
    reg     auto_taken   = 1'b0;
    reg     word_taken   = 1'b0;
    integer descriptors_shown_after_take = 0;

    always @(posedge rd_clk) begin
        if ((framed_taken && desc_valid) || (auto_taken && auto_desc_valid) ||
            (word_taken && word_desc_valid))
            descriptors_shown_after_take = descriptors_shown_after_take + 1;
        framed_taken <= desc_valid && desc_ready;
        auto_taken   <= auto_desc_valid && auto_desc_ready;
        word_taken   <= word_desc_valid && word_desc_ready;
    end

    // AUTO_COMMIT writer that offers a byte in every cycle, with last every
    // frame_length bytes, and counts what the queue takes
    integer flood_taken = 0;

    task flood;
        input integer cycles;
        input integer frame_length;
        begin
            @(posedge wr_clk);
            #1;
            auto_valid = 1'b1;
            wr_data    = 8'h40 + auto_bytes + flood_taken;
            wr_last    = (frame_length == 1);
            repeat (cycles) begin
                @(negedge wr_clk);
                if (auto_ready)
                    flood_taken = flood_taken + 1;
                @(posedge wr_clk);
                #1;
                wr_data = 8'h40 + auto_bytes + flood_taken;
                wr_last = ((flood_taken + 1) % frame_length == 0);
            end
            auto_valid = 1'b0;
            wr_last    = 1'b0;
        end
    endtask

    task wait_read;
        integer t;
        begin
            t = 0;
            while ((seen_count < expect_count || reading) && t < 20000) begin
                @(posedge rd_clk);
                t = t + 1;
            end
        end
    endtask

    integer i;
    integer accepted;
    integer mismatches;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        $display("data output register: %0d, registered descriptor take: %0d",
                 OUTPUT_REGISTER, REGISTERED_TAKE);
        repeat (4) @(posedge rd_clk);
        rd_rst <= 1'b0;
        repeat (3) @(posedge wr_clk);
        wr_rst <= 1'b0;
        repeat (20) @(posedge wr_clk);
        #1;
        check(wr_ready === 1'b1 && !rd_held, "both sides out of reset");

        // nothing is visible before the commit
        paused = 1'b0;
        write_frame(5, 8'h10);
        repeat (20) @(posedge rd_clk);
        check(desc_valid === 1'b0 && rd_level == 5, "bytes wait for their descriptor");
        expect_frame(5, 1'b0, 8'h10);
        pulse(1'b1, 1'b0);
        expect_frame(1, 1'b0, 8'h20);
        write_frame(1, 8'h20);
        pulse(1'b1, 1'b0);
        expect_frame(300, 1'b0, 8'h30);
        write_frame(300, 8'h30);
        pulse(1'b1, 1'b0);
        wait_read;
        check(seen_count == 3 && read_errors == 0, "committed frames in order");

        // rewind gives a discard descriptor
        expect_frame(10, 1'b1, 8'h00);
        write_frame(10, 8'h50);
        pulse(1'b0, 1'b1);
        expect_frame(7, 1'b0, 8'h60);
        write_frame(7, 8'h60);
        pulse(1'b1, 1'b0);
        wait_read;
        check(seen_count == 5 && read_errors == 0, "rewound frame discarded");

        // a frame reaching 2,047 bytes is discarded from there to its end
        expect_frame(2047, 1'b1, 8'h00);
        write_frame(2100, 8'h00);
        pulse(1'b1, 1'b0);
        expect_frame(9, 1'b0, 8'h70);
        write_frame(9, 8'h70);
        pulse(1'b1, 1'b0);
        wait_read;
        check(seen_count == 7 && read_errors == 0, "length limit");

        // three descriptors fill the four-entry descriptor FIFO: one more sits
        // in its output register and the writer keeps two entries in hand
        paused = 1'b1;
        repeat (10) @(posedge rd_clk);
        for (i = 0; i < 3; i = i + 1) begin
            expect_frame(1, 1'b0, 8'h80 + i);
            write_frame(1, 8'h80 + i);
            pulse(1'b1, 1'b0);
        end
        expect_frame(1, 1'b0, 8'h83);
        repeat (4) @(posedge wr_clk);
        #1;
        wr_valid = 1'b1;
        wr_data  = 8'h83;
        accepted = 0;
        repeat (30) begin
            @(negedge wr_clk);
            if (wr_ready)
                accepted = accepted + 1;
        end
        check(accepted == 0, "writer stopped by a full descriptor FIFO");
        wr_valid = 1'b0;
        paused   = 1'b0;
        write_byte(8'h83, 1'b0);
        pulse(1'b1, 1'b0);
        wait_read;
        check(seen_count == 11 && read_errors == 0, "frames after descriptor backpressure");

        // AUTO_COMMIT ends a frame on the byte that carries last
        for (i = 0; i < 12; i = i + 1)
            write_byte_to(1'b1, 8'h40 + i, (i == 2) || (i == 3) || (i == 11));
        repeat (60) @(posedge rd_clk);
        check(auto_frames == 3 && auto_bytes == 12 && auto_errors == 0, "AUTO_COMMIT frames");

        // 16-bit words: lengths and levels count words
        for (i = 0; i < 5; i = i + 1)
            write_word(16'hA500 + i);
        repeat (20) @(posedge rd_clk);
        check(word_desc_valid === 1'b0 && word_rd_level == 5, "words wait for their descriptor");
        pulse(1'b1, 1'b0);
        for (i = 0; i < 3; i = i + 1)
            write_word(16'h5A00 + i);
        pulse(1'b0, 1'b1);
        for (i = 0; i < 736; i = i + 1)
            write_word(16'h1000 + i);
        pulse(1'b1, 1'b0);
        word_reading = 1'b1;
        i = 0;
        while ((word_desc_count < 3 || word_left != 0) && i < 20000) begin
            @(posedge rd_clk);
            i = i + 1;
        end
        repeat (20) @(posedge rd_clk);
        check(word_desc_count == 3 && word_count == 744, "word frames read out");
        check(word_desc_seen[0] == {1'b0, 11'd5} && word_desc_seen[1] == {1'b1, 11'd3} &&
              word_desc_seen[2] == {1'b0, 11'd736}, "word descriptors in words");
        mismatches = 0;
        for (i = 0; i < 5; i = i + 1)
            if (word_seen[i] !== 16'hA500 + i)
                mismatches = mismatches + 1;
        for (i = 0; i < 736; i = i + 1)
            if (word_seen[8 + i] !== 16'h1000 + i)
                mismatches = mismatches + 1;
        check(mismatches == 0, "word data intact");

        // reader reset in mid-frame: the rest of that frame is dropped
        write_frame(6, 8'h90);
        rd_rst <= 1'b1;
        repeat (3) @(posedge rd_clk);
        rd_rst <= 1'b0;
        repeat (30) @(posedge wr_clk);
        #1;
        write_frame(6, 8'h96);
        pulse(1'b1, 1'b0);
        seen_count   = 0;
        expect_count = 0;
        expect_frame(4, 1'b0, 8'hA0);
        write_frame(4, 8'hA0);
        pulse(1'b1, 1'b0);
        wait_read;
        repeat (50) @(posedge rd_clk);
        check(seen_count == 1 && read_errors == 0, "frame cut by a reader reset dropped");

        // A byte offered in every cycle to a stopped reader. One-byte frames
        // fill the 16-entry descriptor FIFO and 256-byte frames the 2,048-byte
        // data FIFO. The queue must stop the writer in time and lose nothing.
        auto_paused = 1'b1;
        auto_frames = 0;
        auto_bytes  = 0;
        auto_errors = 0;
        flood_taken = 0;
        repeat (10) @(posedge rd_clk);
        flood(60, 1);
        check(flood_taken >= 14 && flood_taken <= 17, "one-byte frames stop at a full descriptor FIFO");
        auto_paused = 1'b0;
        i = 0;
        while (auto_frames < flood_taken && i < 2000) begin
            @(posedge rd_clk);
            i = i + 1;
        end
        repeat (20) @(posedge rd_clk);
        check(auto_frames == flood_taken && auto_bytes == flood_taken && auto_errors == 0,
              "one-byte frames read out after the flood");
        auto_paused = 1'b1;
        auto_frames = 0;
        auto_bytes  = 0;
        flood_taken = 0;
        repeat (10) @(posedge rd_clk);
        flood(2400, 256);
        check(flood_taken >= 2040 && flood_taken <= 2050, "bytes stop at a full data FIFO");
        auto_paused = 1'b0;
        i = 0;
        while (auto_bytes < (flood_taken / 256) * 256 && i < 20000) begin
            @(posedge rd_clk);
            i = i + 1;
        end
        repeat (20) @(posedge rd_clk);
        check(auto_frames == flood_taken / 256 && auto_bytes == (flood_taken / 256) * 256 &&
              auto_errors == 0, "256-byte frames read out after the flood");
        check(full_offers == 0, "no FIFO offered a write while full");
        if (REGISTERED_TAKE != 0)
            check(descriptors_shown_after_take == 0, "no descriptor shown in the cycle after a take");

        $display("tb_frame_queue: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: watchdog expired");
        $display("tb_frame_queue: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
