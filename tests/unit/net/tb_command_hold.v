// Command FIFO hold rising while a host command is on its way to ctrl
`timescale 1ns / 1ps

module tb_command_hold;

    reg io_clk   = 1'b0;
    reg ctrl_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    always #10 ctrl_clk = ~ctrl_clk;

    reg rst_io   = 1'b1;
    reg rst_ctrl = 1'b1;

    // payload source in the frame parser's place
    localparam COMMAND_LENGTH = 12;
    localparam NEXT_LENGTH    = 6;
    localparam GAP            = 3;

    reg  [7:0] source_byte      [0:16383];
    integer    source_start     [0:1023];
    integer    source_length    [0:1023];
    integer    source_not_before[0:1023];
    integer    source_count    = 0;
    integer    source_index    = 0;
    integer    source_position = 0;
    integer    source_gap      = 0;
    integer    source_fill     = 0;
    integer    cycle           = 0;

    wire        pay_valid  = (source_index < source_count) && (source_gap == 0) &&
                             (cycle >= source_not_before[source_index]);
    wire        pay_ready;
    wire [7:0]  pay_data   = source_byte[source_start[source_index] + source_position];
    wire        pay_first  = source_position == 0;
    wire        pay_last   = source_position == source_length[source_index] - 1;
    wire [10:0] pay_length = source_length[source_index];

    always @(posedge io_clk) begin
        cycle <= cycle + 1;
        if (source_gap != 0) begin
            source_gap <= source_gap - 1;
        end else if (pay_valid && pay_ready) begin
            if (pay_last) begin
                source_index    <= source_index + 1;
                source_position <= 0;
                source_gap      <= GAP;
            end else begin
                source_position <= source_position + 1;
            end
        end
    end

    // command type, message number, then a pattern of the number
    task queue_command;
        input integer length;
        input integer not_before;
        integer i;
        begin
            source_start[source_count]      = source_fill;
            source_length[source_count]     = length;
            source_not_before[source_count] = not_before;
            for (i = 0; i < length; i = i + 1)
                source_byte[source_fill + i] = (i == 0) ? 8'h01 :
                                               (i == 1) ? source_count[7:0] : source_count * 7 + i;
            source_fill  = source_fill + length;
            source_count = source_count + 1;
        end
    endtask

    // DUT: the router and the command FIFO as net_top connects them
    wire        cmdq_valid;
    wire [8:0]  cmdq_data;
    wire [11:0] cmdq_free;
    wire        cmdq_held;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [8:0]  rd_data;

    message_router router (
        .io_clk(io_clk), .rst_io(rst_io), .io_clear(rst_io),
        .pay_valid(pay_valid), .pay_ready(pay_ready), .pay_data(pay_data),
        .pay_first(pay_first), .pay_last(pay_last), .pay_length(pay_length),
        .source_mac(48'h02_00_00_00_00_AA), .source_ip(32'hC0A8_0A01), .source_port(16'hD000),
        .up_valid(), .up_ready(1'b1), .up_data(), .up_last(),
        .cmd_valid(cmdq_valid), .cmd_data(cmdq_data),
        .cmd_free(cmdq_free), .cmd_held(cmdq_held),
        .reply_mac(), .reply_ip(), .reply_port(),
        .count_unknown(), .count_command_too_long()
    );

    async_fifo #(.WIDTH(9), .ADDR_BITS(11), .FRAMED(0)) command_fifo (
        .wr_clk(io_clk), .wr_rst(rst_io),
        .wr_valid(cmdq_valid), .wr_ready(), .wr_data(cmdq_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(cmdq_free), .wr_held(cmdq_held),
        .rd_clk(ctrl_clk), .rd_rst(rst_ctrl),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_level(), .rd_held()
    );

    integer passes   = 0;
    integer failures = 0;

    task check;
        input            condition;
        input [8*72-1:0] name;
        begin
            if (condition) begin
                passes = passes + 1;
            end else begin
                failures = failures + 1;
                $display("FAIL at %t: %0s", $time, name);
            end
        end
    endtask

    // hold watch: which commands had a byte offered to the FIFO by the end of
    // the cycle in which the hold rose
    reg     offered       [0:1023];
    reg     begun_at_rise [0:1023];
    reg     received      [0:1023];
    integer arrival       [0:1023];
    reg     held_before   = 1'b1;
    integer rise_cycle    = -1;
    integer rise_count    = 0;
    integer lag_offers    = 0;
    integer m;

    initial begin
        for (m = 0; m < 1024; m = m + 1) begin
            offered[m]       = 1'b0;
            begun_at_rise[m] = 1'b0;
            received[m]      = 1'b0;
            arrival[m]       = -1;
        end
    end

    always @(posedge io_clk) begin
        if (pay_valid && arrival[source_index] < 0)
            arrival[source_index] = cycle;
        if (cmdq_valid)
            offered[source_index] = 1'b1;
        if (cmdq_held && !held_before) begin
            rise_cycle = cycle;
            rise_count = rise_count + 1;
            if (cmdq_valid)
                lag_offers = lag_offers + 1;
            for (m = 0; m < source_count; m = m + 1)
                begun_at_rise[m] = offered[m];
        end
        held_before = cmdq_held;
    end

    // ctrl side: whole commands only, each in order and exactly as sent
    reg  [8:0] got [0:2047];
    integer    got_count      = 0;
    integer    last_received  = -1;
    integer    receive_errors = 0;
    reg        after_reset    = 1'b0;
    integer    number;
    integer    i;

    task take_command;
        begin
            number = got[1][7:0];
            if (got_count < 2 || got[0][7:0] !== 8'h01 || number >= source_count) begin
                receive_errors = receive_errors + 1;
                $display("ctrl: %0d bytes that are not a whole command, first %h", got_count, got[0]);
            end else begin
                if (got_count != source_length[number]) begin
                    receive_errors = receive_errors + 1;
                    $display("ctrl: command %0d has %0d bytes, sent %0d", number, got_count,
                             source_length[number]);
                end
                for (i = 0; i < got_count && i < source_length[number]; i = i + 1)
                    if (got[i] !== {i == source_length[number] - 1, source_byte[source_start[number] + i]}) begin
                        receive_errors = receive_errors + 1;
                        $display("ctrl: command %0d byte %0d is %h", number, i, got[i]);
                    end
                if (number <= last_received) begin
                    receive_errors = receive_errors + 1;
                    $display("ctrl: command %0d after command %0d", number, last_received);
                end
                if (after_reset && begun_at_rise[number]) begin
                    receive_errors = receive_errors + 1;
                    $display("ctrl: command %0d was cut by the hold and still arrived", number);
                end
                received[number] = 1'b1;
                last_received    = number;
            end
        end
    endtask

    always @(posedge ctrl_clk) begin
        if (rst_ctrl) begin
            got_count = 0;
        end else if (rd_valid && rd_ready) begin
            got[got_count] = rd_data;
            got_count      = got_count + 1;
            if (rd_data[8]) begin
                take_command;
                got_count = 0;
            end
        end
        rd_ready <= !rst_ctrl && ($random & 1);
    end

    // one trial: a command and the next one, with a lone ctrl reset placed at
    // a given distance from the first command's arrival
    integer coverage [-8:47];
    integer first;
    integer waited;
    integer quiet;
    integer trial_errors;
    integer offset;
    integer pass;
    integer distance;
    reg     trial_ok;

    // both sides empty and nothing on its way for a while
    task wait_quiet;
        begin
            waited = 0;
            quiet  = 0;
            while (quiet < 8 && waited < 4000) begin
                @(posedge io_clk);
                waited = waited + 1;
                if (source_index == source_count && !cmdq_held && cmdq_free == 12'd2048 && !rd_valid &&
                    got_count == 0)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task trial;
        input integer arrival_delay;
        input real    phase;
        begin
            wait_quiet;
            @(posedge ctrl_clk);
            #(phase);
            @(posedge io_clk);
            #1;
            first = source_count;
            queue_command(COMMAND_LENGTH, cycle + arrival_delay);
            queue_command(NEXT_LENGTH, cycle + arrival_delay);
            trial_errors = receive_errors;
            rise_cycle   = -1;

            repeat (6) @(posedge ctrl_clk);
            #1;
            rst_ctrl    = 1'b1;
            after_reset = 1'b1;
            repeat (3) @(posedge ctrl_clk);
            #1;
            rst_ctrl = 1'b0;

            wait_quiet;
            after_reset = 1'b0;
            offset   = rise_cycle - arrival[first];
            trial_ok = (begun_at_rise[first] || received[first]) &&
                       (begun_at_rise[first + 1] || received[first + 1]);

            check(waited < 4000 && rise_cycle >= 0, "trial ends, with one hold rise");
            check(receive_errors == trial_errors, "ctrl sees whole commands only");
            check(trial_ok, "a command not begun when the hold rose arrives after it");
            if (!trial_ok || receive_errors != trial_errors)
                $display("  hold rose %0d cycles after the command arrived", offset);

            if (rise_cycle >= 0 && offset >= -8 && offset <= 47)
                coverage[offset] = coverage[offset] + 1;
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        for (offset = -8; offset <= 47; offset = offset + 1)
            coverage[offset] = 0;
        repeat (5) @(posedge ctrl_clk);
        rst_ctrl = 1'b0;
        repeat (3) @(posedge io_clk);
        #1;
        rst_io = 1'b0;
        repeat (50) @(posedge io_clk);

        // plain commands with no hold
        queue_command(COMMAND_LENGTH, 0);
        queue_command(NEXT_LENGTH, 0);
        waited = 0;
        while (last_received != 1 && waited < 2000) begin
            @(posedge io_clk);
            waited = waited + 1;
        end
        check(received[0] && received[1] && receive_errors == 0, "commands without a hold");

        // the hold's rise swept across both commands, at two clock phases
        for (pass = 0; pass < 2; pass = pass + 1)
            for (distance = 0; distance < 28; distance = distance + 1)
                trial(22 - distance, pass * 5.0);

        // the sweep must have covered the cycles around the first byte
        m = 0;
        for (offset = -2; offset <= COMMAND_LENGTH + 3; offset = offset + 1)
            if (coverage[offset] == 0) begin
                $display("no trial with the hold rising %0d cycles after the command arrived", offset);
                m = m + 1;
            end
        check(m == 0, "hold rise swept across the command");

        // a command after the sweep
        first = source_count;
        queue_command(COMMAND_LENGTH, 0);
        waited = 0;
        while (!received[first] && waited < 2000) begin
            @(posedge io_clk);
            waited = waited + 1;
        end
        check(received[first] && receive_errors == 0, "command after the sweep");

        $display("%0d hold rises, %0d with a byte offered in the rising cycle", rise_count, lag_offers);
        $display("tb_command_hold: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL: watchdog expired");
        $display("tb_command_hold: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
