`timescale 1ns / 1ps
// Random bursts through sdram_ctrl into the checking SDRAM model, with refresh,
// resets in mid-traffic and a request waiting in the first cycle after each reset
module tb_sdram_ctrl;

`ifdef FULL_INIT
    localparam INIT_CYCLES = 12500;
    localparam real T_INIT = 100000.0;
`else
    localparam INIT_CYCLES = 1300;
    localparam real T_INIT = 10000.0;
`endif
    localparam BURSTS = 1500;

    reg clk = 1'b0;
    always #4 clk = ~clk;
    reg rst = 1'b1;

    reg         req_valid = 1'b0;
    wire        req_ready;
    reg         req_write = 1'b0;
    reg  [23:0] req_address = 24'd0;
    reg  [7:0]  req_words = 8'd1;
    reg  [1:0]  req_client = 2'd0;
    wire        wr_take;
    wire [1:0]  wr_client;
    reg  [15:0] wr_data;
    wire        rd_valid;
    wire [1:0]  rd_client;
    wire [15:0] rd_data;
    wire        ready, refresh_pulse;

    wire        cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba, dqm;
    wire [12:0] a;
    wire [15:0] dq_o, dq_oe_n, dq_i;

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) dut (
        .clk(clk), .rst(rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_address(req_address), .req_words(req_words), .req_client(req_client),
        .wr_take(wr_take), .wr_client(wr_client), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_client(rd_client), .rd_data(rd_data),
        .ready(ready), .refresh_pulse(refresh_pulse),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
        .sdram_dq_o(dq_o), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_i(dq_i)
    );

    sdram_board #(.T_INIT(T_INIT)) board (
        .io_clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_o(dq_o), .dq_oe_n(dq_oe_n), .dq_i(dq_i)
    );

    // shadow of rows 0..255 of every bank: index {row[7:0], bank, column}
    reg [15:0] shadow [0:(1 << 19) - 1];
    reg        known  [0:(1 << 19) - 1];
    integer    n;

    function [23:0] make_address(input integer row, input integer bank, input integer column);
        make_address = {row[12:0], bank[1:0], column[8:0]};
    endfunction

    function [18:0] shadow_index(input [23:0] address);
        shadow_index = {address[18:11], address[10:9], address[8:0]};
    endfunction

    function [15:0] pattern(input [23:0] address, input integer serial);
        pattern = address[15:0] ^ {address[23:16], address[7:0]} ^ (serial * 16'h9E37);
    endfunction

    task forget_all;
        begin
            for (n = 0; n < (1 << 19); n = n + 1)
                known[n] = 1'b0;
        end
    endtask

    // write data follows the burst the controller is taking
    reg  [23:0] write_base;
    integer     write_index = 0;
    integer     write_serial = 0;
    reg  [1:0]  write_client;

    always @(*) wr_data = pattern(write_base + write_index, write_serial);

    // expected reads, one queue entry per word
    reg [23:0] read_queue_address [0:1023];
    reg [1:0]  read_queue_client  [0:1023];
    integer    read_head = 0, read_tail = 0;

    integer errors = 0;
    integer words_read = 0, words_checked = 0, words_written = 0;
    integer refreshes = 0;
    integer k;

    always @(posedge clk) begin
        if (rst) begin
            read_head = 0;
            read_tail = 0;
        end else begin
            if (req_valid && req_ready) begin
                if (!ready) begin
                    $display("FAIL: request accepted before the init sequence finished");
                    errors = errors + 1;
                end
                if (req_write) begin
                    write_base   = req_address;
                    write_index  = 0;
                    write_serial = write_serial + 1;
                    write_client = req_client;
                end else begin
                    for (k = 0; k < req_words; k = k + 1) begin
                        read_queue_address[read_tail % 1024] = req_address + k;
                        read_queue_client[read_tail % 1024]  = req_client;
                        read_tail = read_tail + 1;
                    end
                end
            end
            if (wr_take) begin
                if (wr_client !== write_client) begin
                    $display("FAIL: write data taken for client %0d, burst of client %0d", wr_client, write_client);
                    errors = errors + 1;
                end
                shadow[shadow_index(write_base + write_index)] = wr_data;
                known[shadow_index(write_base + write_index)]  = 1'b1;
                write_index   = write_index + 1;
                words_written = words_written + 1;
            end
            if (rd_valid) begin
                words_read = words_read + 1;
                if (read_head == read_tail) begin
                    $display("FAIL: read data with no read outstanding");
                    errors = errors + 1;
                end else begin
                    if (rd_client !== read_queue_client[read_head % 1024]) begin
                        $display("FAIL: read word for client %0d, expected client %0d",
                                 rd_client, read_queue_client[read_head % 1024]);
                        errors = errors + 1;
                    end
                    if (known[shadow_index(read_queue_address[read_head % 1024])]) begin
                        words_checked = words_checked + 1;
                        if (rd_data !== shadow[shadow_index(read_queue_address[read_head % 1024])]) begin
                            if (errors < 20)
                                $display("FAIL: address %h read %h, expected %h",
                                         read_queue_address[read_head % 1024], rd_data,
                                         shadow[shadow_index(read_queue_address[read_head % 1024])]);
                            errors = errors + 1;
                        end
                    end
                    read_head = read_head + 1;
                end
            end
            if (refresh_pulse)
                refreshes = refreshes + 1;
        end
    end

    // One burst, held until accepted. Stimulus changes on falling edges only and
    // ready is looked at there, so both simulators see the same handshake.
    task burst(input write, input [23:0] address, input [7:0] words);
        begin
            @(negedge clk);
            req_write   <= write;
            req_address <= address;
            req_words   <= words;
            req_client  <= $urandom % 3;
            req_valid   <= 1'b1;
            while (!req_ready)
                @(negedge clk);
            @(negedge clk);
            req_valid <= 1'b0;
        end
    endtask

    reg [23:0] random_address;
    integer    room, length, gap, i;

    task random_burst(input integer bias_write);
        begin
            random_address = make_address($urandom % 32, $urandom % 4, $urandom % 512);
            room = 512 - random_address[8:0];
            length = 1 + $urandom % 128;
            if (length > room)
                length = room;
            burst(($urandom % 100) < bias_write, random_address, length);
            gap = $urandom % 4;
            for (i = 0; i < gap; i = i + 1)
                @(negedge clk);
        end
    endtask

    task wait_drained;
        begin
            while (read_head != read_tail || req_valid)
                @(negedge clk);
            repeat (150) @(negedge clk);
        end
    endtask

    integer start_cycle, cycles, words_before, burst_count;
    integer cycle = 0;
    always @(posedge clk) cycle = cycle + 1;

    // The controller takes write data a cycle ahead of its data phase, so the
    // take must be the next cycle's write data phase exactly. A reset in the
    // cycle after a take drops that word.
    reg     take_before = 1'b0;
    reg     reset_before = 1'b1;
    integer takes_compared = 0;
    integer takes_dropped = 0;

    always @(posedge clk) begin
        if (!reset_before && rst)
            takes_dropped = takes_dropped + take_before;
        if (!rst && !reset_before) begin
            if ((dut.data_phase && dut.burst_write) !== take_before) begin
                if (errors < 20)
                    $display("FAIL: cycle %0d write data phase %b, taken ahead %b",
                             cycle, dut.data_phase && dut.burst_write, take_before);
                errors = errors + 1;
            end
            takes_compared = takes_compared + take_before;
        end
        take_before  <= wr_take;
        reset_before <= rst;
    end

    // Gap from each AUTO REFRESH to the next command at the controller's pins. tRFC
    // of 66 ns rounds up to 9 io cycles, 72 ns. Refreshes before the first LOAD
    // MODE after a reset belong to the init sequence, the rest are periodic.
    localparam real REFRESH_GAP_NS = 72.0;
    reg     refresh_open = 1'b0;
    reg     refresh_in_init = 1'b0;
    reg     mode_loaded = 1'b0;
    real    refresh_time = 0.0;
    real    refresh_gap;
    real    init_gap_least = 1.0e9;
    real    periodic_gap_least = 1.0e9;
    integer init_gaps = 0;
    integer periodic_gaps = 0;
    integer short_gaps = 0;

    always @(negedge clk) begin
        if (rst)
            mode_loaded = 1'b0;
        if (cke === 1'b1 && cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111) begin
            if (refresh_open) begin
                refresh_gap = $realtime - refresh_time;
                if (refresh_in_init) begin
                    init_gaps = init_gaps + 1;
                    if (refresh_gap < init_gap_least)
                        init_gap_least = refresh_gap;
                end else begin
                    periodic_gaps = periodic_gaps + 1;
                    if (refresh_gap < periodic_gap_least)
                        periodic_gap_least = refresh_gap;
                end
                if (refresh_gap < REFRESH_GAP_NS) begin
                    if (short_gaps < 10)
                        $display("FAIL: %0s AUTO REFRESH at %0.1f ns followed by command %b after %0.1f ns, at least %0.1f ns needed",
                                 refresh_in_init ? "init" : "periodic", refresh_time, {ras_n, cas_n, we_n},
                                 refresh_gap, REFRESH_GAP_NS);
                    short_gaps = short_gaps + 1;
                    errors = errors + 1;
                end
                refresh_open = 1'b0;
            end
            if ({ras_n, cas_n, we_n} === 3'b001) begin
                refresh_open    = 1'b1;
                refresh_in_init = !mode_loaded;
                refresh_time    = $realtime;
            end
            if ({ras_n, cas_n, we_n} === 3'b000)
                mode_loaded = 1'b1;
        end
    end

    initial begin
        forget_all;
        repeat (5) @(negedge clk);
        // a request already waiting when reset ends
        req_valid   <= 1'b1;
        req_write   <= 1'b1;
        req_address <= 24'h000100;
        req_words   <= 8'd16;
        rst <= 1'b0;
        @(negedge clk);
        req_valid <= 1'b0;
        burst(1'b1, 24'h000100, 8'd16);

        // dense fill of a few rows, then random traffic
        for (i = 0; i < 64; i = i + 1)
            burst(1'b1, make_address(i / 4, i % 4, 0), 8'd128);
        for (i = 0; i < 64; i = i + 1)
            burst(1'b0, make_address(i / 4, i % 4, 0), 8'd128);
        for (burst_count = 0; burst_count < BURSTS; burst_count = burst_count + 1)
            random_burst(40);
        wait_drained;

        // reset in the middle of a write burst, then a request in the first cycle after it
        fork
            begin
                burst(1'b1, 24'h001000, 8'd128);
            end
            begin
                repeat (40) @(negedge clk);
                rst <= 1'b1;
            end
        join
        repeat (3) @(negedge clk);
        forget_all;
        req_valid   <= 1'b1;
        req_write   <= 1'b0;
        req_address <= 24'h001000;
        req_words   <= 8'd8;
        req_client  <= 2'd1;
        rst <= 1'b0;
        @(negedge clk);
        while (!req_ready)
            @(negedge clk);
        @(negedge clk);
        req_valid <= 1'b0;
        for (burst_count = 0; burst_count < BURSTS / 2; burst_count = burst_count + 1)
            random_burst(60);
        wait_drained;

        // reset in the middle of a read burst
        fork
            begin
                burst(1'b0, 24'h000000, 8'd128);
            end
            begin
                repeat (60) @(negedge clk);
                rst <= 1'b1;
            end
        join
        repeat (3) @(negedge clk);
        forget_all;
        rst <= 1'b0;
        for (burst_count = 0; burst_count < BURSTS / 2; burst_count = burst_count + 1)
            random_burst(50);
        wait_drained;

        // sustained rate of long bursts in one row each
        words_before = words_written;
        start_cycle = cycle;
        for (i = 0; i < 200; i = i + 1)
            burst(1'b1, make_address(100 + i / 4, i % 4, 128 * (i % 3)), 8'd128);
        wait_drained;
        cycles = cycle - start_cycle;
        $display("INFO: 128-word write bursts: %0d words in %0d cycles, %0d%% of the cycles",
                 words_written - words_before, cycles, 100 * (words_written - words_before) / cycles);
        words_before = words_read;
        start_cycle = cycle;
        for (i = 0; i < 200; i = i + 1)
            burst(1'b0, make_address(100 + i / 4, i % 4, 128 * (i % 3)), 8'd128);
        wait_drained;
        cycles = cycle - start_cycle;
        $display("INFO: 128-word read bursts: %0d words in %0d cycles, %0d%% of the cycles",
                 words_read - words_before, cycles, 100 * (words_read - words_before) / cycles);

        if (refreshes != board.part.refresh_count - 6) begin
            $display("FAIL: controller counted %0d refreshes, the part saw %0d after init",
                     refreshes, board.part.refresh_count - 6);
            errors = errors + 1;
        end
        if (refreshes * 7812 < cycle * 8 - 3 * (INIT_CYCLES * 8 + 20000)) begin
            $display("FAIL: only %0d refreshes in %0d cycles", refreshes, cycle);
            errors = errors + 1;
        end
        if (takes_compared + takes_dropped != words_written || takes_compared == 0) begin
            $display("FAIL: %0d early takes matched a data phase and %0d were dropped by a reset, %0d words written",
                     takes_compared, takes_dropped, words_written);
            errors = errors + 1;
        end
        $display("INFO: AUTO REFRESH to next command: %0d init gaps, least %0.1f ns, %0d periodic gaps, least %0.1f ns",
                 init_gaps, init_gap_least, periodic_gaps, periodic_gap_least);
        if (init_gaps < 6 || periodic_gaps < 10) begin
            $display("FAIL: only %0d init and %0d periodic refresh gaps measured", init_gaps, periodic_gaps);
            errors = errors + 1;
        end
        if (words_checked < 40000) begin
            $display("FAIL: only %0d read words were checked", words_checked);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $display("FAIL: tb_sdram_ctrl, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: tb_sdram_ctrl, %0d words written, %0d read, %0d checked, %0d refreshes, %0d cycles",
                 words_written, words_read, words_checked, refreshes, cycle);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: tb_sdram_ctrl timed out at cycle %0d, reads %0d of %0d, request %b ready %b",
                 cycle, read_head, read_tail, req_valid, req_ready);
        $fatal(1);
    end

endmodule
