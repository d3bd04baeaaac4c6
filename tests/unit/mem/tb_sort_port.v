`timescale 1ns / 1ps
// sort_port reads into the run-read FIFO with a core-side reader a little slower
// than the memory, so bursts are reserved at the FIFO's limit while records land
module tb_sort_port;

    reg io_clk = 1'b0, core_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    always #5.555 core_clk = ~core_clk;
    reg rst_io = 1'b1, rst_core = 1'b1;

    reg         request_valid = 1'b0;
    wire        request_ready;
    reg  [23:0] request_address = 24'd0;
    reg  [15:0] request_count = 16'd0;
    wire        record_valid;
    wire [63:0] record_data;
    wire [9:0]  record_free;
    wire        record_held;

    wire        mem_valid;
    reg         mem_ready = 1'b0;
    wire        mem_write;
    wire [23:0] mem_address;
    wire [7:0]  mem_words;
    reg         mem_rd_valid = 1'b0;
    reg  [15:0] mem_rd_data = 16'd0;

    wire        read_valid;
    reg         read_ready = 1'b0;
    wire [63:0] read_data;

    sort_port dut (
        .clk(io_clk), .rst(rst_io),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(1'b0),
        .request_address(request_address), .request_count(request_count),
        .record_valid(record_valid), .record_data(record_data), .record_free(record_free),
        .write_valid(1'b0), .write_ready(), .write_data(64'd0), .write_level(10'd0),
        .core_held(record_held),
        .mem_valid(mem_valid), .mem_ready(mem_ready), .mem_write(mem_write), .mem_address(mem_address),
        .mem_words(mem_words), .mem_take(1'b0), .mem_data(),
        .mem_rd_valid(mem_rd_valid), .mem_rd_data(mem_rd_data)
    );

    // the run-read FIFO as mem_top instantiates it, wr_ready left open
    async_fifo #(.WIDTH(64), .ADDR_BITS(9)) run_read_fifo (
        .wr_clk(io_clk), .wr_rst(rst_io), .wr_valid(record_valid), .wr_ready(),
        .wr_data(record_data), .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(record_free), .wr_held(record_held),
        .rd_clk(core_clk), .rd_rst(rst_core), .rd_valid(read_valid), .rd_ready(read_ready),
        .rd_data(read_data), .rd_level(), .rd_held()
    );

    integer errors = 0;

    task fail(input [8*160-1:0] text);
        begin
            if (errors < 20)
                $display("FAIL: %0s (at %0t)", text, $time);
            errors = errors + 1;
        end
    endtask

    function [15:0] word_at(input [23:0] address);
        word_at = address[15:0] ^ {address[23:16], 8'h5A};
    endfunction

    // Memory: one burst at a time, granted a few cycles after it is offered, its
    // words back one a cycle after a fixed latency, then a precharge gap.
    integer grant_wait = 0;
    integer burst_words = 0;
    integer burst_sent = 0;
    integer burst_delay = 0;
    reg [23:0] burst_address;
    reg        burst_open = 1'b0;

    always @(posedge io_clk) begin
        mem_ready <= 1'b0;
        mem_rd_valid <= 1'b0;
        if (rst_io) begin
            burst_open <= 1'b0;
            grant_wait <= 0;
        end else if (burst_open) begin
            if (burst_delay > 0) begin
                burst_delay <= burst_delay - 1;
            end else if (burst_sent < burst_words) begin
                mem_rd_valid <= 1'b1;
                mem_rd_data  <= word_at(burst_address + burst_sent);
                burst_sent   <= burst_sent + 1;
            end else begin
                burst_open <= 1'b0;
                grant_wait <= 4 + $urandom % 4;
            end
        end else if (mem_valid && !mem_ready) begin
            if (grant_wait > 0) begin
                grant_wait <= grant_wait - 1;
            end else begin
                mem_ready     <= 1'b1;
                burst_open    <= 1'b1;
                burst_address <= mem_address;
                burst_words   <= mem_words;
                burst_sent    <= 0;
                burst_delay   <= 6;
            end
        end else if (grant_wait > 0) begin
            grant_wait <= grant_wait - 1;
        end
    end

    // Each record offered to a full FIFO is lost. A write during the joint reset
    // hold is left out, as in the top-level testbench.
    integer overruns = 0;
    always @(posedge io_clk) begin
        if (record_valid && !run_read_fifo.wr_ready && !record_held) begin
            if (overruns < 5)
                $display("FAIL: run-read FIFO written while full, record %h dropped (at %0t)", record_data, $time);
            overruns = overruns + 1;
        end
    end

    // Reader in core: runs of 20 to 120 records, taking one in about percent of the
    // cycles, each run followed by a pause longer than a burst's return. A pause that
    // begins with the room just short of a burst while a burst still lands is where
    // a reservation one record short fills the FIFO. Every record is checked against
    // the words of the request.
    reg         packed_stride;
    reg  [23:0] expect_base;
    integer     expect_count = 0;
    integer     received = 0;
    integer     mismatches = 0;
    integer     percent = 0;
    integer     run_left = 0;
    integer     pause_left = 0;
    reg  [63:0] expected;
    reg  [23:0] word;

    always @(posedge core_clk) begin
        if (read_valid && read_ready) begin
            run_left = run_left - 1;
            if (run_left <= 0)
                pause_left = 250 + $urandom % 100;
            word = expect_base + (packed_stride ? 3 * received : 4 * received);
            expected = packed_stride ? {word_at(word), word_at(word + 1), word_at(word + 2), 16'd0}
                              : {word_at(word), word_at(word + 1), word_at(word + 2), word_at(word + 3)};
            if (received >= expect_count) begin
                fail("record with none expected");
            end else if (read_data !== expected) begin
                if (mismatches < 3)
                    $display("FAIL: record %0d read %h, expected %h", received, read_data, expected);
                mismatches = mismatches + 1;
                errors = errors + 1;
            end
            received = received + 1;
        end
        if (pause_left > 0) begin
            pause_left = pause_left - 1;
            if (pause_left == 0)
                run_left = 20 + $urandom % 100;
        end
        read_ready <= pause_left == 0 && run_left > 0 && ($urandom % 100) < percent;
    end

    task read_run(input [23:0] address, input integer count, input integer rate);
        integer cycles;
        begin
            packed_stride = address < 24'h060000;
            expect_base = packed_stride ? address : {address[23:2], 2'b00};
            expect_count = count;
            received = 0;
            mismatches = 0;
            percent = 0;
            @(negedge io_clk);
            request_valid <= 1'b1;
            request_address <= address;
            request_count <= count;
            while (!request_ready)
                @(negedge io_clk);
            @(negedge io_clk);
            request_valid <= 1'b0;

            // the FIFO fills before the reader starts
            repeat (3000) @(negedge io_clk);
            percent = rate;
            run_left = 20 + $urandom % 100;
            pause_left = 0;
            cycles = 0;
            while (received < count && cycles < 100000) begin
                @(negedge io_clk);
                cycles = cycles + 1;
            end
            percent = 0;
            if (received != count || mismatches != 0) begin
                $display("FAIL: %0s read of %0d records at 0x%06h: %0d arrived, %0d not as expected",
                         packed_stride ? "packed" : "unpacked", count, address, received, mismatches);
                errors = errors + 1;
            end
            repeat (100) @(negedge io_clk);
        end
    endtask

    integer rate;

    initial begin
        repeat (10) @(negedge io_clk);
        rst_io <= 1'b0;
        rst_core <= 1'b0;
        repeat (100) @(negedge io_clk);

        // unpacked records from the sort-run buffers, then packed ones from a scan area
        for (rate = 40; rate <= 100; rate = rate + 20)
            read_run(24'h060000 + rate * 24'h100, 3000, rate);
        for (rate = 40; rate <= 100; rate = rate + 20)
            read_run(24'h040000 + rate * 24'h101, 3000, rate);

        $display("INFO: %0d writes into a full run-read FIFO", overruns);
        if (overruns != 0 || errors != 0)
            $display("FAIL: tb_sort_port, %0d overruns, %0d errors", overruns, errors);
        else
            $display("PASS: tb_sort_port");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: tb_sort_port timed out");
        $finish;
    end

endmodule
