// Self-checking testbench for mac_rx with a scripted queue in place of frame_queue
`timescale 1ns / 1ps

module tb_mac_rx;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg        rst_rx  = 1'b1;
    reg        rx_dv   = 1'b0;
    reg        rx_er   = 1'b0;
    reg  [7:0] rx_data = 8'd0;

    wire       wr_valid;
    reg        wr_ready = 1'b1;
    wire [7:0] wr_data;
    wire       wr_commit;
    wire       wr_rewind;
    wire       count_good;
    wire       count_crc_error;
    wire       count_too_long;
    wire       count_too_short;
    wire       count_overflow;

    mac_rx dut (
        .rx_clk(clk), .rst_rx(rst_rx),
        .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
        .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rewind(wr_rewind),
        .count_good(count_good), .count_crc_error(count_crc_error),
        .count_too_long(count_too_long), .count_too_short(count_too_short),
        .count_overflow(count_overflow)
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

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
            crc_byte = c;
        end
    endfunction

    // queue model: bytes since the last commit or rewind
    reg [7:0] written [0:2047];
    integer   written_count = 0;
    integer   commits       = 0;
    integer   rewinds       = 0;
    integer   commit_length = 0;
    integer   refuse_at     = -1;
    integer   goods = 0, crc_errors = 0, longs = 0, shorts = 0, overflows = 0;

    always @(*)
        wr_ready = (written_count != refuse_at);

    // A rewind up to one cycle after a reset belongs to the reset and is not
    // counted with the frames that the MAC rejected.
    reg reset_before = 1'b1;

    always @(posedge clk) begin
        if (wr_valid && wr_ready) begin
            written[written_count] = wr_data;
            written_count = written_count + 1;
        end
        if (wr_rewind) begin
            if (!rst_rx && !reset_before)
                rewinds = rewinds + 1;
            written_count = 0;
        end else if (wr_commit) begin
            commits       = commits + 1;
            commit_length = written_count;
            written_count = 0;
        end
        if (count_good === 1'b1)
            goods = goods + 1;
        if (count_crc_error === 1'b1)
            crc_errors = crc_errors + 1;
        if (count_too_long === 1'b1)
            longs = longs + 1;
        if (count_too_short === 1'b1)
            shorts = shorts + 1;
        if (count_overflow === 1'b1)
            overflows = overflows + 1;
        reset_before = rst_rx;
    end

    // frame body
    reg [7:0] body [0:2047];
    integer   preamble = 8;

    task send;
        input integer length;
        input integer bad_fcs;
        input integer error_at;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1)
                crc = crc_byte(crc, body[i]);
            crc = ~crc ^ (bad_fcs ? 32'h1 : 32'h0);
            for (i = 8 - preamble; i < 8; i = i + 1) begin
                @(posedge clk);
                #1;
                rx_dv   = 1'b1;
                rx_er   = 1'b0;
                rx_data = (i == 7) ? 8'hD5 : 8'h55;
            end
            for (i = 0; i < length + 4; i = i + 1) begin
                @(posedge clk);
                #1;
                rx_data = (i < length) ? body[i] : crc[(i - length) * 8 +: 8];
                rx_er   = (i == error_at);
            end
            @(posedge clk);
            #1;
            rx_dv = 1'b0;
            rx_er = 1'b0;
            repeat (12) @(posedge clk);
            #1;
        end
    endtask

    integer i;
    integer good_bytes;
    integer offset;
    integer commits_before;
    integer goods_before;

    // reset for a number of cycles, starting in the cycle after the call
    task pulse_reset;
        input integer cycles;
        begin
            @(posedge clk);
            #1;
            rst_rx = 1'b1;
            repeat (cycles) @(posedge clk);
            #1;
            rst_rx = 1'b0;
        end
    endtask

    function frame_matches;
        input integer length;
        integer j;
        begin
            frame_matches = (commit_length == length);
            for (j = 0; j < length; j = j + 1)
                if (written[j] !== body[j])
                    frame_matches = 0;
        end
    endfunction

    initial begin
        $timeformat(-9, 0, " ns", 0);
        for (i = 0; i < 2048; i = i + 1)
            body[i] = (i * 13 + 5) & 8'hFF;
        repeat (4) @(posedge clk);
        #1;
        rst_rx = 1'b0;

        // a good frame arrives whole, without its FCS
        send(100, 0, -1);
        good_bytes = 1;
        for (i = 0; i < 100; i = i + 1)
            if (written[i] !== body[i])
                good_bytes = 0;
        check(commits == 1 && commit_length == 100 && good_bytes == 1 && goods == 1,
              "good frame committed without its FCS");

        // shortest and longest legal frames
        send(60, 0, -1);
        check(commits == 2 && commit_length == 60, "64-byte frame kept");
        send(1518, 0, -1);
        check(commits == 3 && commit_length == 1518, "1,522-byte frame kept");

        // one byte outside either limit
        send(59, 0, -1);
        check(commits == 3 && rewinds == 1 && shorts == 1, "63-byte frame dropped");
        send(1519, 0, -1);
        check(commits == 3 && rewinds == 2 && longs == 1, "1,523-byte frame dropped");

        // FCS and RX_ER
        send(80, 1, -1);
        check(commits == 3 && rewinds == 3 && crc_errors == 1, "bad FCS dropped");
        send(80, 0, 30);
        check(commits == 3 && rewinds == 4 && crc_errors == 2, "RX_ER dropped");

        // the queue refuses the last byte only
        refuse_at = 79;
        send(80, 0, -1);
        refuse_at = -1;
        check(commits == 3 && rewinds == 5 && overflows == 1, "refused last byte drops the frame");

        // the queue refuses a middle byte
        refuse_at = 20;
        send(80, 0, -1);
        refuse_at = -1;
        check(commits == 3 && rewinds == 6 && overflows == 2, "refused middle byte drops the frame");

        // reset in mid-frame rewinds, and the next frame is clean
        fork
            send(200, 0, -1);
            begin
                repeat (60) @(posedge clk);
                #1;
                rst_rx = 1'b1;
                repeat (3) @(posedge clk);
                #1;
                rst_rx = 1'b0;
            end
        join
        check(commits == 3 && written_count == 0, "reset in mid-frame rewinds it");
        send(70, 0, -1);
        check(commits == 4 && commit_length == 70, "frame after the reset");
        check(goods == 4, "good frame count");

        // A reset that starts as the carrier drops, or one cycle later, meets
        // the commit and drops the frame. From two cycles on the frame is
        // already committed. The frame is counted as good from one cycle on.
        for (offset = 0; offset < 4; offset = offset + 1) begin
            commits_before = commits;
            goods_before   = goods;
            fork
                send(80, 0, -1);
                begin
                    @(negedge rx_dv);
                    if (offset > 0) begin
                        repeat (offset - 1) @(posedge clk);
                        pulse_reset(3);
                    end else begin
                        rst_rx = 1'b1;
                        repeat (3) @(posedge clk);
                        #1;
                        rst_rx = 1'b0;
                    end
                end
            join
            if (offset < 2)
                check(commits == commits_before && written_count == 0,
                      "reset at the frame end drops the frame");
            else
                check(commits == commits_before + 1 && frame_matches(80),
                      "reset after the frame end keeps the frame");
            check(goods == goods_before + (offset > 0 ? 1 : 0), "good count at a reset");
        end

        // a frame whose SFD is in the first cycle after the reset
        commits_before = commits;
        preamble = 1;
        fork
            pulse_reset(3);
            begin
                repeat (3) @(posedge clk);
                send(90, 0, -1);
            end
        join
        check(commits == commits_before + 1 && frame_matches(90), "SFD in the first cycle after a reset");

        // the same with a full preamble
        commits_before = commits;
        preamble = 8;
        fork
            pulse_reset(3);
            begin
                repeat (3) @(posedge clk);
                send(90, 0, -1);
            end
        join
        check(commits == commits_before + 1 && frame_matches(90), "preamble in the first cycle after a reset");

        // a one-cycle reset in mid-frame, and the frame after it
        commits_before = commits;
        preamble = 1;
        fork
            send(200, 0, -1);
            begin
                repeat (90) @(posedge clk);
                pulse_reset(1);
            end
        join
        check(commits == commits_before && written_count == 0, "one-cycle reset in mid-frame");
        send(70, 0, -1);
        preamble = 8;
        check(commits == commits_before + 1 && frame_matches(70), "frame after a one-cycle reset");
        check(rewinds == 6, "no rewind counted for a reset");

        $display("tb_mac_rx: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: watchdog expired");
        $display("tb_mac_rx: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
