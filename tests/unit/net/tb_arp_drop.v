// ARP replies and engine frames while result frames are being dropped
`timescale 1ns / 1ps

module tb_arp_drop;

    // station and host addresses
    localparam [47:0] OUR_MAC   = 48'h02_00_00_4E_4E_01;
    localparam [31:0] OUR_IP    = 32'hC0A8_0A14;
    localparam [15:0] OUR_PORT  = 16'h4E4E;
    localparam [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
    localparam [31:0] HOST_IP   = 32'hC0A8_0A01;
    localparam [15:0] HOST_PORT = 16'hD000;
    localparam [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
    localparam [3:0]  INBAND    = 4'b1101;

    // clocks, RX slightly slower than io
    reg rx_clk   = 1'b0;
    reg io_clk   = 1'b0;
    reg core_clk = 1'b0;
    reg ctrl_clk = 1'b0;

    always #4.002 rx_clk = ~rx_clk;
    always #4 io_clk = ~io_clk;
    always #5.556 core_clk = ~core_clk;
    always #10 ctrl_clk = ~ctrl_clk;

    reg rst_rx   = 1'b1;
    reg rst_io   = 1'b1;
    reg rst_core = 1'b1;
    reg rst_ctrl = 1'b1;

    // DUT
    reg  [3:0]  phy_rxd    = 4'd0;
    reg         phy_rx_ctl = 1'b0;
    wire [3:0]  phy_txd;
    wire        phy_tx_ctl;
    wire        phy_txc;

    wire        up_valid;
    wire [7:0]  up_data;
    wire        up_last;

    wire        cmd_valid;
    wire [7:0]  cmd_data;
    wire        cmd_last;
    wire        cmd_held;

    reg         msg_valid = 1'b0;
    wire        msg_ready;
    reg  [7:0]  msg_data  = 8'd0;
    reg         msg_last  = 1'b0;
    wire        msg_held;

    reg         res_valid  = 1'b0;
    wire        res_ready;
    reg  [15:0] res_data   = 16'd0;
    reg         res_commit = 1'b0;
    wire        res_held;
    wire [31:0] res_frames_taken;
    wire [15:0] res_frames_dropped;
    wire [7:0]  res_count;

    // ctrl holds the drop level from reset until it has seen the link
    reg         res_drop = 1'b1;

    wire        link_up;
    wire [1:0]  link_speed;
    wire        link_duplex;
    wire        rx_frame_toggle;
    wire [31:0] count_rx_good;
    wire [31:0] count_arp_replies;
    wire [31:0] count_tx_frames;

    net_top dut (
        .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
        .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl), .phy_txc(phy_txc),
        .rx_clk(rx_clk), .rst_rx(rst_rx), .io_clk(io_clk), .rst_io(rst_io),
        .txc_clk(io_clk), .core_clk(core_clk), .rst_core(rst_core),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .up_valid(up_valid), .up_ready(1'b1), .up_data(up_data), .up_last(up_last),
        .cmd_valid(cmd_valid), .cmd_ready(1'b1), .cmd_data(cmd_data),
        .cmd_last(cmd_last), .cmd_held(cmd_held),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_last(msg_last), .msg_held(msg_held),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
        .res_commit(res_commit), .res_rewind(1'b0), .res_count(res_count), .res_dropped(11'd0),
        .res_held(res_held), .res_records_taken(), .res_neighbors_dropped(),
        .res_frames_taken(res_frames_taken), .res_frames_dropped(res_frames_dropped),
        .res_drop(res_drop),
        .cfg_mac(OUR_MAC), .cfg_ip(OUR_IP), .cfg_port(OUR_PORT), .cfg_changed(1'b0),
        .link_up(link_up), .link_speed(link_speed), .link_duplex(link_duplex),
        .rx_frame_toggle(rx_frame_toggle),
        .count_rx_good(count_rx_good), .count_rx_crc_error(), .count_rx_too_long(),
        .count_rx_too_short(), .count_rx_overflow(), .count_not_for_us(),
        .count_malformed(), .count_unknown_type(), .count_command_too_long(),
        .count_arp_replies(count_arp_replies), .count_tx_frames(count_tx_frames),
        .count_tx_oversize()
    );

    // bookkeeping
    integer passes   = 0;
    integer failures = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passes = passes + 1;
            end else begin
                failures = failures + 1;
                $display("FAIL at %t: %0s", $time, name);
            end
        end
    endtask

    function [31:0] crc_next(input [31:0] crc, input [7:0] value);
        integer i;
        begin
            crc_next = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_next = (crc_next >> 1) ^ ((crc_next[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // frame under construction
    reg [7:0] frame [0:2047];
    integer   frame_length;
    reg [7:0] payload [0:2047];

    // io writes the count from the commit into byte 1 of a result frame
    assign res_count = payload[1];

    task put_field(input [47:0] value, input integer bytes);
        integer i;
        begin
            for (i = bytes - 1; i >= 0; i = i - 1) begin
                frame[frame_length] = value[i * 8 +: 8];
                frame_length = frame_length + 1;
            end
        end
    endtask

    task fill_payload(input [7:0] kind, input integer length, input integer seed);
        integer i;
        begin
            payload[0] = kind;
            for (i = 1; i < length; i = i + 1)
                payload[i] = (i * 7 + seed) & 8'h3F;
        end
    endtask

    // Ethernet, IPv4 and UDP frame around payload[0 .. length-1]
    task build_udp(input [47:0] destination_mac, input [47:0] source_mac,
                   input [31:0] source_ip, input [31:0] destination_ip,
                   input [15:0] source_port, input [15:0] destination_port,
                   input [15:0] identification, input integer length);
        integer i;
        reg [31:0] sum;
        begin
            frame_length = 0;
            put_field(destination_mac, 6);
            put_field(source_mac, 6);
            put_field(16'h0800, 2);
            put_field(16'h4500, 2);
            put_field(28 + length, 2);
            put_field(identification, 2);
            put_field(16'h4000, 2);
            put_field(16'h4011, 2);
            put_field(16'h0000, 2);
            put_field(source_ip, 4);
            put_field(destination_ip, 4);
            put_field(source_port, 2);
            put_field(destination_port, 2);
            put_field(8 + length, 2);
            put_field(16'h0000, 2);
            for (i = 0; i < length; i = i + 1)
                put_field(payload[i], 1);

            // header checksum
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            frame[24] = ~sum[15:8];
            frame[25] = ~sum[7:0];
        end
    endtask

    task build_arp(input [47:0] destination_mac, input [15:0] operation,
                   input [47:0] sender_mac, input [31:0] sender_ip,
                   input [47:0] target_mac, input [31:0] target_ip);
        begin
            frame_length = 0;
            put_field(destination_mac, 6);
            put_field(sender_mac, 6);
            put_field(16'h0806, 2);
            put_field(16'h0001, 2);
            put_field(16'h0800, 2);
            put_field(16'h0604, 2);
            put_field(operation, 2);
            put_field(sender_mac, 6);
            put_field(sender_ip, 4);
            put_field(target_mac, 6);
            put_field(target_ip, 4);
        end
    endtask

    // RGMII receive driver, data centred on RXC
    task rx_cycle(input [7:0] value, input valid);
        begin
            @(negedge rx_clk);
            #2;
            phy_rxd    = value[3:0];
            phy_rx_ctl = valid;
            @(posedge rx_clk);
            #2;
            phy_rxd    = value[7:4];
            phy_rx_ctl = valid;
        end
    endtask

    task rx_idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                rx_cycle({INBAND, INBAND}, 1'b0);
        end
    endtask

    // preamble, frame padded to 60 bytes, FCS and gap
    task send_frame;
        integer i;
        reg [31:0] crc;
        begin
            while (frame_length < 60)
                put_field(8'h00, 1);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < frame_length; i = i + 1)
                crc = crc_next(crc, frame[i]);
            crc = ~crc;
            for (i = 0; i < 7; i = i + 1)
                rx_cycle(8'h55, 1'b1);
            rx_cycle(8'hD5, 1'b1);
            for (i = 0; i < frame_length; i = i + 1)
                rx_cycle(frame[i], 1'b1);
            for (i = 0; i < 4; i = i + 1)
                rx_cycle(crc[i * 8 +: 8], 1'b1);
            rx_idle(12);
        end
    endtask

    task send_arp_request;
        begin
            build_arp(BROADCAST, 16'h0001, HOST_MAC, HOST_IP, 48'h0, OUR_IP);
            send_frame;
        end
    endtask

    // command bytes reaching ctrl
    integer commands_received = 0;

    always @(posedge ctrl_clk)
        if (cmd_valid === 1'b1)
            commands_received = commands_received + 1;

    // expected transmit frames, without padding and FCS
    reg [7:0]  tx_expect       [0:16383];
    integer    tx_expect_start [0:63];
    integer    tx_expect_len   [0:63];
    integer    tx_expect_count = 0;
    integer    tx_expect_fill  = 0;
    integer    tx_seen         = 0;
    integer    tx_errors       = 0;
    reg [15:0] tx_ident        = 16'd0;

    task expect_frame;
        integer i;
        begin
            tx_expect_start[tx_expect_count] = tx_expect_fill;
            tx_expect_len[tx_expect_count]   = frame_length;
            for (i = 0; i < frame_length; i = i + 1) begin
                tx_expect[tx_expect_fill] = frame[i];
                tx_expect_fill = tx_expect_fill + 1;
            end
            tx_expect_count = tx_expect_count + 1;
        end
    endtask

    task expect_arp_reply;
        begin
            build_arp(HOST_MAC, 16'h0002, OUR_MAC, OUR_IP, HOST_MAC, HOST_IP);
            expect_frame;
        end
    endtask

    task expect_reply(input integer length);
        begin
            build_udp(HOST_MAC, OUR_MAC, OUR_IP, HOST_IP, OUR_PORT, HOST_PORT, tx_ident, length);
            tx_ident = tx_ident + 1'b1;
            expect_frame;
        end
    endtask

    // RGMII transmit monitor, sampling 2 ns after each TXC edge
    reg [7:0] capture [0:2047];
    integer   capture_len   = 0;
    reg       capture_error = 1'b0;
    reg       in_frame      = 1'b0;
    integer   idle_run      = 0;
    integer   frames_seen   = 0;
    reg [3:0] rise_data;
    reg       rise_ctl;

    task check_capture;
        integer i;
        integer start;
        integer length;
        integer padded;
        integer bad;
        reg [7:0]  expected;
        reg [31:0] crc;
        begin
            if (tx_seen >= tx_expect_count) begin
                tx_errors = tx_errors + 1;
                $display("tx: unexpected frame of %0d bytes at %t", capture_len, $time);
            end else begin
                start  = tx_expect_start[tx_seen];
                length = tx_expect_len[tx_seen];
                padded = (length < 60) ? 60 : length;
                bad    = 0;
                if (capture_len != 8 + padded + 4) begin
                    bad = 1;
                    $display("tx: frame %0d has %0d bytes, expected %0d", tx_seen, capture_len,
                             8 + padded + 4);
                end
                for (i = 0; i < 8 && i < capture_len; i = i + 1)
                    if (capture[i] !== ((i == 7) ? 8'hD5 : 8'h55))
                        bad = 1;
                for (i = 0; i < padded && 8 + i < capture_len; i = i + 1) begin
                    expected = (i < length) ? tx_expect[start + i] : 8'h00;
                    if (capture[8 + i] !== expected) begin
                        if (bad < 2)
                            $display("tx: frame %0d byte %0d is %h, expected %h", tx_seen, i,
                                     capture[8 + i], expected);
                        bad = 2;
                    end
                end
                crc = 32'hFFFFFFFF;
                for (i = 0; i < padded; i = i + 1)
                    crc = crc_next(crc, capture[8 + i]);
                crc = ~crc;
                for (i = 0; i < 4; i = i + 1)
                    if (capture[8 + padded + i] !== crc[i * 8 +: 8])
                        bad = 3;
                if (bad == 3)
                    $display("tx: frame %0d FCS wrong", tx_seen);
                if (capture_error) begin
                    bad = 4;
                    $display("tx: frame %0d carries TX_ER", tx_seen);
                end
                if (bad != 0)
                    tx_errors = tx_errors + 1;
                tx_seen = tx_seen + 1;
            end
        end
    endtask

    task tx_byte(input [7:0] value, input enable, input error);
        begin
            if (enable === 1'b1) begin
                if (!in_frame) begin
                    in_frame      = 1'b1;
                    capture_len   = 0;
                    capture_error = 1'b0;
                    if (frames_seen > 0 && idle_run < 12) begin
                        tx_errors = tx_errors + 1;
                        $display("tx: gap of %0d bytes before frame at %t", idle_run, $time);
                    end
                end
                if (capture_len < 2048)
                    capture[capture_len] = value;
                capture_len = capture_len + 1;
                if (error === 1'b1)
                    capture_error = 1'b1;
            end else begin
                if (in_frame) begin
                    in_frame = 1'b0;
                    check_capture;
                    frames_seen = frames_seen + 1;
                    idle_run = 0;
                end
                idle_run = idle_run + 1;
            end
        end
    endtask

    always @(posedge phy_txc) begin
        #2;
        rise_data = phy_txd;
        rise_ctl  = phy_tx_ctl;
    end

    always @(negedge phy_txc) begin
        #2;
        tx_byte({phy_txd, rise_data}, rise_ctl, rise_ctl ^ phy_tx_ctl);
    end

    // engine message writer, ctrl domain, with random gaps
    task message_byte(input [7:0] value, input last);
        begin
            if (($random & 3) == 0) begin
                msg_valid = 1'b0;
                @(posedge ctrl_clk);
                #1;
            end
            msg_valid = 1'b1;
            msg_data  = value;
            msg_last  = last;
            @(negedge ctrl_clk);
            while (!msg_ready) begin
                @(posedge ctrl_clk);
                @(negedge ctrl_clk);
            end
            @(posedge ctrl_clk);
            #1;
            msg_valid = 1'b0;
            msg_last  = 1'b0;
        end
    endtask

    task send_message(input integer length);
        integer i;
        begin
            @(posedge ctrl_clk);
            #1;
            for (i = 0; i < length; i = i + 1)
                message_byte(payload[i], i == length - 1);
        end
    endtask

    // result writer, core domain, high byte first; commit a cycle after the last word
    task result_word(input [15:0] value);
        begin
            if (($random & 7) == 0) begin
                res_valid = 1'b0;
                @(posedge core_clk);
                #1;
            end
            res_valid = 1'b1;
            res_data  = value;
            @(negedge core_clk);
            while (!res_ready) begin
                @(posedge core_clk);
                @(negedge core_clk);
            end
            @(posedge core_clk);
            #1;
            res_valid = 1'b0;
        end
    endtask

    task send_result(input integer length);
        integer i;
        begin
            @(posedge core_clk);
            #1;
            // the count byte is left zero, as the packer leaves it
            for (i = 0; i < length; i = i + 2)
                result_word({payload[i], (i == 0) ? 8'h00 : payload[i + 1]});
            res_commit = 1'b1;
            @(posedge core_clk);
            #1;
            res_commit = 1'b0;
        end
    endtask

    // drop level, set by ctrl
    task set_drop(input value);
        begin
            @(posedge ctrl_clk);
            #1;
            res_drop = value;
            repeat (4) @(posedge ctrl_clk);
        end
    endtask

    // waits
    task io_cycles(input integer cycles);
        begin
            repeat (cycles) @(posedge io_clk);
        end
    endtask

    // A whole passing run takes under 7,000 io cycles.
    localparam WAIT_LIMIT = 20000;

    // A hung transmitter shows up here as a timeout, so it is reported by name.
    task wait_tx;
        integer t;
        begin
            t = 0;
            while ((tx_seen < tx_expect_count || in_frame) && t < WAIT_LIMIT) begin
                @(posedge io_clk);
                t = t + 1;
            end
            if (t >= WAIT_LIMIT)
                $display("tx: %0d of %0d frames seen when the wait ran out at %t", tx_seen,
                         tx_expect_count, $time);
            io_cycles(40);
        end
    endtask

    task wait_tx_start;
        integer t;
        begin
            t = 0;
            while (!in_frame && t < WAIT_LIMIT) begin
                @(posedge io_clk);
                t = t + 1;
            end
        end
    endtask

    // expected counters
    integer exp_arp     = 0;
    integer exp_tx      = 0;
    integer exp_taken   = 0;
    integer exp_dropped = 0;

    task check_counters(input [8*32-1:0] label);
        begin
            repeat (200) @(posedge ctrl_clk);
            check(count_arp_replies == exp_arp, {label, ": ARP replies"});
            check(count_tx_frames == exp_tx, {label, ": tx frames"});
            check(res_frames_taken == exp_taken, {label, ": result frames sent"});
            check(res_frames_dropped == exp_dropped, {label, ": result frames dropped"});
            if (count_arp_replies != exp_arp || count_tx_frames != exp_tx ||
                res_frames_taken != exp_taken || res_frames_dropped != exp_dropped)
                $display("counters: arp %0d/%0d tx %0d/%0d taken %0d/%0d dropped %0d/%0d",
                         count_arp_replies, exp_arp, count_tx_frames, exp_tx,
                         res_frames_taken, exp_taken, res_frames_dropped, exp_dropped);
        end
    endtask

    // Note whether a result frame was being drained (arbiter grant RESULT, 3,
    // builder state DRAIN, 3) when the parser raised an ARP request, so the
    // overlap case is known to have hit the overlap.
    reg arp_during_drain = 1'b0;

    always @(posedge io_clk)
        if (dut.arp_request === 1'b1 && dut.arbiter.grant === 2'd3 && dut.builder.state === 3'd3)
            arp_during_drain <= 1'b1;

    initial begin
        $timeformat(-9, 0, " ns", 0);

        // resets leave one domain at a time, with results dropping throughout
        repeat (5) @(posedge ctrl_clk);
        rst_ctrl <= 1'b0;
        repeat (3) @(posedge io_clk);
        rst_io <= 1'b0;
        repeat (4) @(posedge core_clk);
        rst_core <= 1'b0;
        repeat (6) @(posedge rx_clk);
        rst_rx <= 1'b0;
        rx_idle(200);
        check(link_up === 1'b1, "in-band link up");

        // a host command sets the reply address
        fill_payload(8'h21, 8, 1);
        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT, 16'h1234, 8);
        send_frame;
        repeat (100) @(posedge ctrl_clk);
        check(commands_received == 8, "host command taken");

        // ARP request while results drop from reset
        expect_arp_reply;
        send_arp_request;
        exp_arp = exp_arp + 1;
        exp_tx  = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "ARP reply while results drop");

        fill_payload(8'h81, 12, 2);
        expect_reply(12);
        send_message(12);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "engine message after that ARP reply");
        check_counters("drop from reset");

        // ARP request and a message arrive while a result frame drains
        fill_payload(8'h90, 1400, 3);
        send_result(1400);
        exp_dropped = exp_dropped + 1;
        expect_arp_reply;
        send_arp_request;
        exp_arp = exp_arp + 1;
        exp_tx  = exp_tx + 1;
        fill_payload(8'h82, 20, 4);
        expect_reply(20);
        send_message(20);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(arp_during_drain === 1'b1, "ARP request lands during a result drain");
        check(tx_seen == tx_expect_count && tx_errors == 0,
              "ARP reply, then message, after a drained result frame");
        check_counters("drain and ARP");

        // the drop level falls while the ARP reply is on the wire
        expect_arp_reply;
        send_arp_request;
        exp_arp = exp_arp + 1;
        exp_tx  = exp_tx + 1;
        wait_tx_start;
        set_drop(1'b0);
        fill_payload(8'h81, 16, 5);
        expect_reply(16);
        send_message(16);
        exp_tx = exp_tx + 1;
        fill_payload(8'h90, 64, 6);
        expect_reply(64);
        send_result(64);
        exp_tx    = exp_tx + 1;
        exp_taken = exp_taken + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0,
              "message and result frame once the drop level falls");
        check_counters("drop level falls");

        // link lost again: ARP, a dropped result frame, then a message
        set_drop(1'b1);
        expect_arp_reply;
        send_arp_request;
        exp_arp = exp_arp + 1;
        exp_tx  = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "ARP reply after the level rises again");

        fill_payload(8'h90, 200, 7);
        send_result(200);
        exp_dropped = exp_dropped + 1;
        fill_payload(8'h82, 24, 8);
        expect_reply(24);
        send_message(24);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0,
              "message after a dropped result frame");
        check_counters("drop level rises again");

        $display("tb_arp_drop: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    // watchdog
    initial begin
        #20000000;
        $display("FAIL: watchdog expired");
        $display("tb_arp_drop: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
