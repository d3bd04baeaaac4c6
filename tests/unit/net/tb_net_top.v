// Self-checking testbench for net_top: RGMII PHY model, DMA, ctrl and packer
`timescale 1ns / 1ps

module tb_net_top;

    // station and host addresses
    localparam [47:0] OUR_MAC   = 48'h02_00_00_4E_4E_01;
    localparam [31:0] OUR_IP    = 32'hC0A8_0A14;
    localparam [31:0] NEW_IP    = 32'hC0A8_0A15;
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
    reg rx_clock_run = 1'b1;

    always begin
        #4.002;
        if (rx_clock_run)
            rx_clk = ~rx_clk;
    end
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
    reg         up_ready = 1'b0;
    wire [7:0]  up_data;
    wire        up_last;

    wire        cmd_valid;
    reg         cmd_ready = 1'b0;
    wire [7:0]  cmd_data;
    wire        cmd_last;
    wire        cmd_held;

    reg         msg_valid = 1'b0;
    wire        msg_ready;
    reg  [7:0]  msg_data  = 8'd0;
    reg         msg_last  = 1'b0;
    wire        msg_held;

    reg         res_valid = 1'b0;
    wire        res_ready;
    reg  [15:0] res_data  = 16'd0;
    reg         res_final = 1'b0;
    reg         res_commit_late = 1'b0;
    reg         res_commit_with_last = 1'b0;
    reg         res_rewind = 1'b0;
    wire        res_held;
    wire [7:0]  res_count;
    wire        res_commit = res_commit_late |
                             (res_commit_with_last && res_valid && res_ready && res_final);

    reg  [47:0] cfg_mac     = OUR_MAC;
    reg  [31:0] cfg_ip      = OUR_IP;
    reg  [15:0] cfg_port    = OUR_PORT;
    reg         cfg_changed = 1'b0;

    wire        link_up;
    wire [1:0]  link_speed;
    wire        link_duplex;
    wire        rx_frame_toggle;
    wire [31:0] count_rx_good;
    wire [31:0] count_rx_crc_error;
    wire [31:0] count_rx_too_long;
    wire [31:0] count_rx_too_short;
    wire [31:0] count_rx_overflow;
    wire [31:0] count_not_for_us;
    wire [31:0] count_malformed;
    wire [31:0] count_unknown_type;
    wire [31:0] count_command_too_long;
    wire [31:0] count_arp_replies;
    wire [31:0] count_tx_frames;
    wire [31:0] count_tx_oversize;

    // result drop from ctrl and io's totals and empty report back
    reg         result_drop = 1'b0;
    wire [31:0] result_frames_taken;
    wire [15:0] result_frames_dropped;
    wire        result_clear;

    net_top dut (
        .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
        .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl), .phy_txc(phy_txc),
        .rx_clk(rx_clk), .rst_rx(rst_rx), .io_clk(io_clk), .rst_io(rst_io),
        .txc_clk(io_clk), .core_clk(core_clk), .rst_core(rst_core),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .cmd_last(cmd_last), .cmd_held(cmd_held),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_last(msg_last), .msg_held(msg_held),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
        .res_commit(res_commit), .res_rewind(res_rewind), .res_count(res_count), .res_dropped(11'd0),
        .res_held(res_held), .res_frames_taken(result_frames_taken),
        .res_frames_dropped(result_frames_dropped), .res_records_taken(),
        .res_neighbors_dropped(), .res_drop(result_drop), .res_clear(result_clear),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .cfg_port(cfg_port), .cfg_changed(cfg_changed),
        .link_up(link_up), .link_speed(link_speed), .link_duplex(link_duplex),
        .rx_frame_toggle(rx_frame_toggle),
        .count_rx_good(count_rx_good), .count_rx_crc_error(count_rx_crc_error),
        .count_rx_too_long(count_rx_too_long), .count_rx_too_short(count_rx_too_short),
        .count_rx_overflow(count_rx_overflow), .count_not_for_us(count_not_for_us),
        .count_malformed(count_malformed), .count_unknown_type(count_unknown_type),
        .count_command_too_long(count_command_too_long),
        .count_arp_replies(count_arp_replies), .count_tx_frames(count_tx_frames),
        .count_tx_oversize(count_tx_oversize)
    );

    // bookkeeping
    integer passes   = 0;
    integer failures = 0;
    integer plant    = 0;

    task check;
        input        condition;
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

    // CRC and checksum helpers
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

    // frame under construction
    reg [7:0] fb [0:4095];
    integer   fb_len;
    reg [7:0] pb [0:4095];

    // io writes the count from the commit into byte 1 of a result frame, so the
    // writer commits each frame with that byte of its own payload
    assign res_count = pb[1];

    task put8;
        input [7:0] value;
        begin
            fb[fb_len] = value;
            fb_len = fb_len + 1;
        end
    endtask

    task put16;
        input [15:0] value;
        begin
            put8(value[15:8]);
            put8(value[7:0]);
        end
    endtask

    task put32;
        input [31:0] value;
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    task put48;
        input [47:0] value;
        begin
            put16(value[47:32]);
            put32(value[31:0]);
        end
    endtask

    function [15:0] ip_checksum;
        input integer unused;
        integer i;
        reg [31:0] sum;
        begin
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {fb[i], fb[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            ip_checksum = ~sum[15:0];
        end
    endfunction

    // Ethernet, IPv4 and UDP frame with payload pb[0 .. length-1]
    task build_udp;
        input [47:0] dst_mac;
        input [47:0] src_mac;
        input [31:0] src_ip;
        input [31:0] dst_ip;
        input [15:0] src_port;
        input [15:0] dst_port;
        input [15:0] ident;
        input [7:0]  version_ihl;
        input [15:0] flags;
        input integer length;
        input integer extra_length;
        input integer bad_checksum;
        integer i;
        reg [15:0] checksum;
        begin
            fb_len = 0;
            put48(dst_mac);
            put48(src_mac);
            put16(16'h0800);
            put8(version_ihl);
            put8(8'h00);
            put16(28 + length + extra_length);
            put16(ident);
            put16(flags);
            put8(8'd64);
            put8(8'd17);
            put16(16'h0000);
            put32(src_ip);
            put32(dst_ip);
            put16(src_port);
            put16(dst_port);
            put16(8 + length + extra_length);
            put16(16'h0000);
            for (i = 0; i < length; i = i + 1)
                put8(pb[i]);
            checksum = ip_checksum(0);
            if (bad_checksum != 0)
                checksum = checksum ^ 16'h0100;
            fb[24] = checksum[15:8];
            fb[25] = checksum[7:0];
        end
    endtask

    task build_arp;
        input [47:0] dst_mac;
        input [47:0] src_mac;
        input [15:0] operation;
        input [47:0] sender_mac;
        input [31:0] sender_ip;
        input [47:0] target_mac;
        input [31:0] target_ip;
        begin
            fb_len = 0;
            put48(dst_mac);
            put48(src_mac);
            put16(16'h0806);
            put16(16'h0001);
            put16(16'h0800);
            put8(8'd6);
            put8(8'd4);
            put16(operation);
            put48(sender_mac);
            put32(sender_ip);
            put48(target_mac);
            put32(target_ip);
        end
    endtask

    // standard host frame to our port
    task build_host;
        input integer length;
        begin
            build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                      16'h1234, 8'h45, 16'h4000, length, 0, 0);
        end
    endtask

    task fill_payload;
        input [7:0]   kind;
        input integer length;
        input integer seed;
        integer i;
        begin
            pb[0] = kind;
            for (i = 1; i < length; i = i + 1)
                pb[i] = (i * 7 + seed) & 8'h3F;
        end
    endtask

    // RGMII receive driver, data centered on RXC
    task rx_cycle;
        input [7:0] value;
        input       dv;
        input       er;
        begin
            @(negedge rx_clk);
            #2;
            phy_rxd    = value[3:0];
            phy_rx_ctl = dv;
            @(posedge rx_clk);
            #2;
            phy_rxd    = value[7:4];
            phy_rx_ctl = dv ^ er;
        end
    endtask

    task rx_idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                rx_cycle({INBAND, INBAND}, 1'b0, 1'b0);
        end
    endtask

    // preamble, fb, FCS and gap; stop_after cuts the frame with DV still high
    task send_frame_ex;
        input integer bad_fcs;
        input integer pad;
        input integer error_at;
        input integer stop_after;
        integer i;
        reg [31:0] crc;
        begin
            if (pad != 0)
                while (fb_len < 60)
                    put8(8'h00);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < fb_len; i = i + 1)
                crc = crc_byte(crc, fb[i]);
            crc = ~crc;
            if (bad_fcs != 0)
                crc = crc ^ 32'h0001_0000;
            for (i = 0; i < 7; i = i + 1)
                rx_cycle(8'h55, 1'b1, 1'b0);
            rx_cycle(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < fb_len && (stop_after < 0 || i < stop_after); i = i + 1)
                rx_cycle(fb[i], 1'b1, i == error_at);
            if (stop_after < 0) begin
                for (i = 0; i < 4; i = i + 1)
                    rx_cycle(crc[i * 8 +: 8], 1'b1, 1'b0);
                rx_idle(12);
            end
        end
    endtask

    task send_frame;
        input integer bad_fcs;
        begin
            send_frame_ex(bad_fcs, 1, -1, -1);
        end
    endtask

    // expected upload payloads
    reg [7:0] up_expect      [0:65535];
    reg       up_expect_last [0:65535];
    integer   up_expect_count = 0;
    integer   up_got          = 0;
    integer   up_errors       = 0;
    integer   up_stall        = 1;

    task expect_upload;
        input integer length;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                up_expect[up_expect_count]      = pb[i];
                up_expect_last[up_expect_count] = (i == length - 1);
                up_expect_count = up_expect_count + 1;
            end
        end
    endtask

    always @(posedge io_clk) begin
        if (rst_io && up_valid === 1'b1)
            up_errors = up_errors + 1;
        if (up_valid === 1'b1 && up_ready) begin
            if (up_got >= up_expect_count) begin
                up_errors = up_errors + 1;
                $display("upload: unexpected byte %h", up_data);
            end else if (up_data !== up_expect[up_got] || up_last !== up_expect_last[up_got]) begin
                up_errors = up_errors + 1;
                $display("upload: byte %0d is %h/%b, expected %h/%b", up_got, up_data, up_last,
                         up_expect[up_got], up_expect_last[up_got]);
            end
            up_got = up_got + 1;
        end
        up_ready <= (up_stall == 0) ? 1'b1 : (up_stall == 1) ? ($random & 1) : 1'b0;
    end

    // expected host commands
    reg [7:0] cmd_expect      [0:65535];
    reg       cmd_expect_last [0:65535];
    integer   cmd_expect_count = 0;
    integer   cmd_got          = 0;
    integer   cmd_errors       = 0;

    task expect_command;
        input integer length;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                cmd_expect[cmd_expect_count]      = pb[i];
                cmd_expect_last[cmd_expect_count] = (i == length - 1);
                cmd_expect_count = cmd_expect_count + 1;
            end
        end
    endtask

    always @(posedge ctrl_clk) begin
        if (rst_ctrl && cmd_valid === 1'b1)
            cmd_errors = cmd_errors + 1;
        if (cmd_valid === 1'b1 && cmd_ready) begin
            if (cmd_got >= cmd_expect_count) begin
                cmd_errors = cmd_errors + 1;
                $display("command: unexpected byte %h", cmd_data);
            end else if (cmd_data !== cmd_expect[cmd_got] || cmd_last !== cmd_expect_last[cmd_got]) begin
                cmd_errors = cmd_errors + 1;
                $display("command: byte %0d is %h/%b, expected %h/%b", cmd_got, cmd_data, cmd_last,
                         cmd_expect[cmd_got], cmd_expect_last[cmd_got]);
            end
            cmd_got = cmd_got + 1;
        end
        cmd_ready <= $random & 1;
    end

    // expected transmit frames, without padding and FCS
    reg [7:0] tx_expect       [0:65535];
    integer   tx_expect_start [0:255];
    integer   tx_expect_len   [0:255];
    integer   tx_expect_count = 0;
    integer   tx_expect_fill  = 0;
    integer   tx_seen         = 0;
    integer   tx_errors       = 0;
    integer   tx_ignored      = 0;
    reg       tx_ignore       = 1'b0;
    reg [15:0] tx_ident       = 16'd0;

    task expect_tx_fb;
        integer i;
        begin
            tx_expect_start[tx_expect_count] = tx_expect_fill;
            tx_expect_len[tx_expect_count]   = fb_len;
            for (i = 0; i < fb_len; i = i + 1) begin
                tx_expect[tx_expect_fill] = fb[i];
                tx_expect_fill = tx_expect_fill + 1;
            end
            if (plant != 0 && tx_expect_count == 0)
                tx_expect[tx_expect_start[0] + 30] = tx_expect[tx_expect_start[0] + 30] ^ 8'h01;
            tx_expect_count = tx_expect_count + 1;
        end
    endtask

    // engine frame carrying pb[0 .. length-1] to a given reply address
    task expect_reply_to;
        input [47:0]  mac;
        input [31:0]  ip;
        input [15:0]  port;
        input integer length;
        begin
            build_udp(mac, OUR_MAC, OUR_IP, ip, OUR_PORT, port,
                      tx_ident, 8'h45, 16'h4000, length, 0, 0);
            tx_ident = tx_ident + 1'b1;
            expect_tx_fb;
        end
    endtask

    task expect_reply;
        input integer length;
        begin
            expect_reply_to(HOST_MAC, HOST_IP, HOST_PORT, length);
        end
    endtask

    task expect_arp_reply;
        input [31:0] ip;
        begin
            build_arp(HOST_MAC, OUR_MAC, 16'h0002, OUR_MAC, ip, HOST_MAC, HOST_IP);
            expect_tx_fb;
        end
    endtask

    // RGMII transmit monitor, sampling 2 ns after each TXC edge
    reg [7:0] capture [0:4095];
    integer   capture_len    = 0;
    reg       capture_error  = 1'b0;
    reg       in_frame       = 1'b0;
    integer   idle_run       = 0;
    integer   frames_seen    = 0;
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
            if (tx_ignore) begin
                tx_ignored = tx_ignored + 1;
            end else if (tx_seen >= tx_expect_count) begin
                tx_errors = tx_errors + 1;
                $display("tx: unexpected frame of %0d bytes at %t", capture_len, $time);
                if ($test$plusargs("verbose")) begin
                    for (i = 8; i < capture_len && i < 128; i = i + 1)
                        $write("%h%s", capture[i], ((i - 8) % 32 == 31) ? "\n" : " ");
                    $write("\n");
                end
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
                    crc = crc_byte(crc, capture[8 + i]);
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
                if (bad != 0 && $test$plusargs("verbose")) begin
                    for (i = 0; i < capture_len - 8 && i < 120; i = i + 1)
                        $write("%h%s", capture[8 + i], (i % 32 == 31) ? "\n" : " ");
                    $write("\n");
                    for (i = 0; i < length && i < 120; i = i + 1)
                        $write("%h%s", tx_expect[start + i], (i % 32 == 31) ? "\n" : " ");
                    $write("\n");
                end
                if (bad != 0)
                    tx_errors = tx_errors + 1;
                tx_seen = tx_seen + 1;
            end
        end
    endtask

    task tx_byte;
        input [7:0] value;
        input       en;
        input       er;
        begin
            if (en === 1'b1) begin
                if (!in_frame) begin
                    in_frame      = 1'b1;
                    capture_len   = 0;
                    capture_error = 1'b0;
                    if (frames_seen > 0 && idle_run < 12 && !tx_ignore) begin
                        tx_errors = tx_errors + 1;
                        $display("tx: gap of %0d bytes before frame at %t", idle_run, $time);
                    end
                end
                if (capture_len < 4096)
                    capture[capture_len] = value;
                capture_len = capture_len + 1;
                if (er === 1'b1)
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

    // engine message writer, ctrl domain. Inputs change 1 ns after an edge and
    // ready is looked at on the falling edge, so the transfer edge is never in doubt.
    task message_byte;
        input [7:0] value;
        input       last;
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

    task send_message;
        input integer length;
        integer i;
        begin
            @(posedge ctrl_clk);
            #1;
            for (i = 0; i < length; i = i + 1)
                message_byte(pb[i], i == length - 1);
        end
    endtask

    // result writer, core domain, same timing rules as the message writer.
    // Results cross as 16-bit words, high byte first on the wire.
    task result_word;
        input [15:0] value;
        input        last_word;
        begin
            if (($random & 7) == 0) begin
                res_valid = 1'b0;
                @(posedge core_clk);
                #1;
            end
            res_valid = 1'b1;
            res_data  = value;
            res_final = last_word;
            @(negedge core_clk);
            while (!res_ready) begin
                @(posedge core_clk);
                @(negedge core_clk);
            end
            @(posedge core_clk);
            #1;
            res_valid = 1'b0;
            res_final = 1'b0;
        end
    endtask

    // finish 0 commits with the last word, 1 commits a cycle later,
    // 2 rewinds, 3 leaves the frame open
    task finish_result;
        input integer finish;
        begin
            res_commit_with_last = 1'b0;
            if (finish == 1 || finish == 2) begin
                res_commit_late = (finish == 1);
                res_rewind      = (finish == 2);
                @(posedge core_clk);
                #1;
                res_commit_late = 1'b0;
                res_rewind      = 1'b0;
            end
        end
    endtask

    // bytes first to length-1 of pb; a result frame is always whole words
    task send_result_part;
        input integer first;
        input integer length;
        input integer finish;
        integer i;
        begin
            if (first % 2 != 0 || length % 2 != 0)
                check(1'b0, "result frame in whole words");
            @(posedge core_clk);
            #1;
            res_commit_with_last = (finish == 0);
            // the count byte is left zero, as the packer leaves it
            for (i = first; i < length; i = i + 2)
                result_word({pb[i], (i == 0) ? 8'h00 : pb[i + 1]}, i == length - 2);
            finish_result(finish);
        end
    endtask

    task send_result;
        input integer length;
        input integer finish;
        begin
            send_result_part(0, length, finish);
        end
    endtask

    // waits; the longest in a passing run is about 6,300 io cycles
    localparam WAIT_LIMIT = 20000;

    task wait_timed_out;
        input [8*64-1:0] name;
        begin
            failures = failures + 1;
            $display("FAIL at %t: %0s timed out", $time, name);
        end
    endtask

    task io_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(posedge io_clk);
        end
    endtask

    task wait_upload;
        integer t;
        begin
            t = 0;
            while (up_got < up_expect_count && t < WAIT_LIMIT) begin
                @(posedge io_clk);
                t = t + 1;
            end
            if (t >= WAIT_LIMIT)
                wait_timed_out("wait for uploads");
        end
    endtask

    task wait_commands;
        integer t;
        begin
            t = 0;
            while (cmd_got < cmd_expect_count && t < WAIT_LIMIT) begin
                @(posedge io_clk);
                t = t + 1;
            end
            if (t >= WAIT_LIMIT)
                wait_timed_out("wait for commands");
        end
    endtask

    task wait_tx;
        integer t;
        begin
            t = 0;
            while ((tx_seen < tx_expect_count || in_frame) && t < WAIT_LIMIT) begin
                @(posedge io_clk);
                t = t + 1;
            end
            if (t >= WAIT_LIMIT)
                wait_timed_out("wait for transmit frames");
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
            if (t >= WAIT_LIMIT)
                wait_timed_out("wait for a transmit frame to start");
        end
    endtask

    // expected counters
    integer exp_good = 0, exp_crc = 0, exp_long = 0, exp_short = 0, exp_overflow = 0;
    integer exp_not_for_us = 0, exp_malformed = 0, exp_unknown = 0, exp_command_long = 0;
    integer exp_arp = 0, exp_tx = 0, exp_oversize = 0;

    task check_counters;
        input [8*24-1:0] label;
        begin
            repeat (200) @(posedge ctrl_clk);
            check(count_rx_good == exp_good, {label, " rx good"});
            check(count_rx_crc_error == exp_crc, {label, " rx CRC errors"});
            check(count_rx_too_long == exp_long, {label, " rx too long"});
            check(count_rx_too_short == exp_short, {label, " rx too short"});
            check(count_rx_overflow == exp_overflow, {label, " rx overflow"});
            check(count_not_for_us == exp_not_for_us, {label, " not for us"});
            check(count_malformed == exp_malformed, {label, " malformed"});
            check(count_unknown_type == exp_unknown, {label, " unknown type"});
            check(count_command_too_long == exp_command_long, {label, " command too long"});
            check(count_arp_replies == exp_arp, {label, " ARP replies"});
            check(count_tx_frames == exp_tx, {label, " tx frames"});
            check(count_tx_oversize == exp_oversize, {label, " tx oversize"});
            if (count_rx_good != exp_good || count_not_for_us != exp_not_for_us ||
                count_tx_frames != exp_tx || count_malformed != exp_malformed)
                $display("counters: good %0d/%0d nfu %0d/%0d malformed %0d/%0d tx %0d/%0d",
                         count_rx_good, exp_good, count_not_for_us, exp_not_for_us,
                         count_malformed, exp_malformed, count_tx_frames, exp_tx);
        end
    endtask

    task check_streams;
        input [8*40-1:0] label;
        begin
            check(up_got == up_expect_count && up_errors == 0, {label, ": upload stream"});
            check(cmd_got == cmd_expect_count && cmd_errors == 0, {label, ": command stream"});
            check(tx_seen == tx_expect_count && tx_errors == 0, {label, ": transmit frames"});
        end
    endtask

    integer i;
    integer frames;
    reg [31:0] crc_check;
    reg     toggle_before;
    reg     held_seen;
    reg     on_wire;
    integer waited;
    integer taken_before;
    integer dropped_before;
    realtime release_phase;
    realtime rx_rise_at = 0.0;

    always @(posedge rx_clk)
        rx_rise_at = $realtime;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        if ($test$plusargs("plant"))
            plant = 1;

        // the reference CRC itself
        crc_check = 32'hFFFFFFFF;
        for (i = 0; i < 9; i = i + 1)
            crc_check = crc_byte(crc_check, 8'h31 + i);
        check(~crc_check == 32'hCBF43926, "reference CRC of 123456789");

        // resets leave one domain at a time
        repeat (5) @(posedge ctrl_clk);
        rst_ctrl <= 1'b0;
        repeat (3) @(posedge io_clk);
        rst_io <= 1'b0;
        repeat (4) @(posedge core_clk);
        rst_core <= 1'b0;
        repeat (6) @(posedge rx_clk);
        rst_rx <= 1'b0;
        rx_idle(200);

        // no unknown output once every domain is out of reset
        check(^{up_valid, up_last, cmd_valid, cmd_held, msg_ready, msg_held,
                res_ready, res_held, phy_txd, phy_tx_ctl, phy_txc, link_up, link_speed,
                link_duplex, rx_frame_toggle, count_rx_good, count_rx_crc_error,
                count_rx_too_long, count_rx_too_short, count_rx_overflow, count_not_for_us,
                count_malformed, count_unknown_type, count_command_too_long,
                count_arp_replies, count_tx_frames, count_tx_oversize} !== 1'bx,
              "outputs known after reset");

        // in-band status
        check(link_up === 1'b1 && link_speed === 2'd2 && link_duplex === 1'b1,
              "in-band link status");

        // data message to the DMA
        fill_payload(8'h10, 68, 1);
        build_host(68);
        expect_upload(68);
        toggle_before = rx_frame_toggle;
        send_frame(0);
        exp_good = exp_good + 1;
        wait_upload;
        check(up_got == up_expect_count && up_errors == 0, "tile data payload to the DMA");
        repeat (10) @(posedge ctrl_clk);
        check(rx_frame_toggle !== toggle_before, "frame received toggle");

        // host command to ctrl
        fill_payload(8'h21, 60, 2);
        build_host(60);
        expect_command(60);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        check(cmd_got == cmd_expect_count && cmd_errors == 0, "batch command to ctrl");

        // bad FCS and a receive error are dropped
        fill_payload(8'h20, 8, 3);
        build_host(8);
        send_frame(1);
        exp_crc = exp_crc + 1;
        build_host(8);
        send_frame_ex(0, 1, 20, -1);
        exp_crc = exp_crc + 1;
        io_cycles(300);
        check(cmd_got == cmd_expect_count, "bad FCS and RX_ER frames dropped");

        // ARP request for us, then for someone else
        expect_arp_reply(OUR_IP);
        build_arp(BROADCAST, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, OUR_IP);
        send_frame(0);
        exp_good = exp_good + 1;
        exp_arp  = exp_arp + 1;
        exp_tx   = exp_tx + 1;
        build_arp(BROADCAST, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, 32'hC0A80A63);
        send_frame(0);
        exp_good       = exp_good + 1;
        exp_not_for_us = exp_not_for_us + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "ARP reply bytes and FCS");

        // engine message from ctrl
        fill_payload(8'h81, 4, 4);
        expect_reply(4);
        send_message(4);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "short engine message, padded");

        fill_payload(8'hA0, 32, 5);
        expect_reply(32);
        send_message(32);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "status message");

        // result frames: commit with last, rewind, commit later
        fill_payload(8'h90, 100, 6);
        expect_reply(100);
        send_result(100, 0);
        exp_tx = exp_tx + 1;
        fill_payload(8'h90, 50, 7);
        send_result(50, 2);
        fill_payload(8'h90, 30, 8);
        expect_reply(30);
        send_result(30, 1);
        exp_tx = exp_tx + 1;
        // a frame whose whole query range was dropped: header only, padded by the MAC
        fill_payload(8'h90, 8, 18);
        pb[1] = 8'h00;
        expect_reply(8);
        send_result(8, 0);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "result frames, rewound one not sent");

        // priority: ARP, then message, then results, behind a long result frame
        fill_payload(8'h90, 1400, 9);
        expect_reply(1400);
        expect_arp_reply(OUR_IP);
        fill_payload(8'h82, 12, 10);
        expect_reply(12);
        fill_payload(8'h90, 40, 11);
        expect_reply(40);
        fill_payload(8'h90, 1400, 9);
        send_result(1400, 1);
        wait_tx_start;
        fork
            begin
                fill_payload(8'h90, 40, 11);
                send_result(40, 1);
                fill_payload(8'h82, 12, 10);
                send_message(12);
            end
            begin
                build_arp(BROADCAST, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, OUR_IP);
                send_frame(0);
            end
        join
        exp_tx   = exp_tx + 4;
        exp_arp  = exp_arp + 1;
        exp_good = exp_good + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "transmit priority order");

        // filters
        fill_payload(8'h55, 20, 12);
        build_host(20);
        send_frame(0);
        exp_unknown = exp_unknown + 1;

        fill_payload(8'h21, 60, 13);
        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, 16'h4E4F,
                  16'h1, 8'h45, 16'h4000, 60, 0, 0);
        send_frame(0);
        exp_not_for_us = exp_not_for_us + 1;

        build_udp(48'h02_00_00_4E_4E_02, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h4000, 60, 0, 0);
        send_frame(0);
        exp_not_for_us = exp_not_for_us + 1;

        build_udp(BROADCAST, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h4000, 60, 0, 0);
        send_frame(0);
        exp_not_for_us = exp_not_for_us + 1;

        build_udp(OUR_MAC, HOST_MAC, HOST_IP, 32'hC0A80A63, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h4000, 60, 0, 0);
        send_frame(0);
        exp_not_for_us = exp_not_for_us + 1;

        build_host(60);
        fb[12] = 8'h86;
        fb[13] = 8'hDD;
        send_frame(0);
        exp_not_for_us = exp_not_for_us + 1;

        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h4000, 60, 0, 1);
        send_frame(0);
        exp_malformed = exp_malformed + 1;

        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h46, 16'h4000, 60, 0, 0);
        send_frame(0);
        exp_malformed = exp_malformed + 1;

        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h2000, 60, 0, 0);
        send_frame(0);
        exp_malformed = exp_malformed + 1;

        build_udp(OUR_MAC, HOST_MAC, HOST_IP, OUR_IP, HOST_PORT, OUR_PORT,
                  16'h1, 8'h45, 16'h4000, 60, 40, 0);
        send_frame(0);
        exp_malformed = exp_malformed + 1;

        fill_payload(8'h01, 420, 14);
        build_host(420);
        send_frame(0);
        exp_command_long = exp_command_long + 1;

        fill_payload(8'h01, 400, 15);
        build_host(400);
        expect_command(400);
        send_frame(0);

        exp_good = exp_good + 12;
        wait_commands;
        io_cycles(200);
        check_streams("filters");
        check_counters("filters");

        // runt and giant
        fill_payload(8'h10, 2, 16);
        build_host(2);
        send_frame_ex(0, 0, -1, -1);
        exp_short = exp_short + 1;
        fill_payload(8'h10, 1480, 17);
        build_host(1480);
        send_frame(0);
        exp_long = exp_long + 1;
        io_cycles(200);
        check_streams("runt and giant");

        // back-to-back frames with a slow DMA
        for (frames = 0; frames < 3; frames = frames + 1) begin
            fill_payload(8'h11, 1000, 20 + frames);
            build_host(1000);
            expect_upload(1000);
            send_frame_ex(0, 1, -1, -1);
        end
        exp_good = exp_good + 3;
        wait_upload;
        check(up_got == up_expect_count && up_errors == 0, "back-to-back frames, DMA stalls");

        // queue overflow while the DMA is stopped
        up_stall = 2;
        for (frames = 0; frames < 4; frames = frames + 1) begin
            fill_payload(8'h11, 1000, 30 + frames);
            build_host(1000);
            if (frames < 3)
                expect_upload(1000);
            send_frame(0);
        end
        exp_good     = exp_good + 3;
        exp_overflow = exp_overflow + 1;
        io_cycles(100);
        up_stall = 1;
        wait_upload;
        io_cycles(200);
        check(up_got == up_expect_count && up_errors == 0, "RX queue overflow drops one frame");
        check_counters("overflow");

        // station address change
        cfg_ip = NEW_IP;
        repeat (3) @(posedge ctrl_clk);
        cfg_changed = ~cfg_changed;
        io_cycles(50);
        expect_arp_reply(NEW_IP);
        build_arp(BROADCAST, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, NEW_IP);
        send_frame(0);
        exp_good = exp_good + 1;
        exp_arp  = exp_arp + 1;
        exp_tx   = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "ARP after an address change");
        cfg_ip = OUR_IP;
        repeat (3) @(posedge ctrl_clk);
        cfg_changed = ~cfg_changed;
        io_cycles(50);

        // rx reset in mid-frame, clock running
        fill_payload(8'h21, 60, 40);
        build_host(60);
        fork
            send_frame(0);
            begin
                repeat (40) @(posedge rx_clk);
                rst_rx <= 1'b1;
                repeat (4) @(posedge rx_clk);
                rst_rx <= 1'b0;
            end
        join
        fill_payload(8'h22, 4, 41);
        build_host(4);
        expect_command(4);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        check(cmd_got == cmd_expect_count && cmd_errors == 0, "rx reset drops only the cut frame");

        // RX clock stops mid-frame, reset while stopped, a frame in the first cycle after
        fill_payload(8'h21, 60, 42);
        build_host(60);
        send_frame_ex(0, 1, -1, 30);
        rx_clock_run = 1'b0;
        phy_rx_ctl   = 1'b0;
        phy_rxd      = INBAND;
        #2000;
        rst_rx = 1'b1;
        #100;
        rx_clock_run = 1'b1;
        repeat (3) @(posedge rx_clk);
        rst_rx <= 1'b0;
        fill_payload(8'h02, 6, 43);
        build_host(6);
        expect_command(6);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        check(cmd_got == cmd_expect_count && cmd_errors == 0, "frame right after RX clock stop");

        // core reset in mid-frame; the next frame goes out alone
        fill_payload(8'h90, 20, 44);
        send_result(20, 3);
        rst_core <= 1'b1;
        held_seen = 1'b0;
        repeat (3) begin
            @(posedge core_clk);
            held_seen = held_seen | res_held;
        end
        rst_core <= 1'b0;
        fill_payload(8'h90, 64, 45);
        expect_reply(64);
        send_result(64, 1);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(held_seen === 1'b0, "result queue not reset by a core reset");
        check(tx_seen == tx_expect_count && tx_errors == 0, "core reset drops the open frame");

        // core reset while a result frame is on the wire, one more is
        // committed behind it and a third is open
        fill_payload(8'h90, 1400, 70);
        expect_reply(1400);
        send_result(1400, 1);
        fill_payload(8'h90, 40, 71);
        expect_reply(40);
        send_result(40, 0);
        fill_payload(8'h90, 30, 72);
        send_result(30, 3);
        on_wire = in_frame && (tx_seen == tx_expect_count - 2);
        rst_core <= 1'b1;
        held_seen = 1'b0;
        repeat (5) begin
            @(posedge core_clk);
            held_seen = held_seen | res_held;
        end
        rst_core <= 1'b0;
        fill_payload(8'h90, 50, 73);
        expect_reply(50);
        send_result(50, 1);
        exp_tx = exp_tx + 3;
        wait_tx;
        check(on_wire === 1'b1 && held_seen === 1'b0, "core reset lands with a frame on the wire");
        check(tx_seen == tx_expect_count && tx_errors == 0,
              "core reset keeps sent and committed frames");

        // Two frames wait behind one on the wire when core resets. With the drop
        // raised, io reports its result path empty only once both are dropped, in
        // the same snapshot as the totals that count them.
        repeat (40) @(posedge ctrl_clk);
        check(result_clear === 1'b0, "result path not reported empty without the drop");
        taken_before = result_frames_taken;
        dropped_before = result_frames_dropped;
        fill_payload(8'h90, 1400, 74);
        expect_reply(1400);
        send_result(1400, 1);
        wait_tx_start;
        fill_payload(8'h90, 40, 75);
        send_result(40, 1);
        fill_payload(8'h90, 30, 76);
        send_result(30, 1);
        rst_core <= 1'b1;
        repeat (3) @(posedge core_clk);
        rst_core <= 1'b0;
        @(posedge ctrl_clk);
        result_drop <= 1'b1;
        waited = 0;
        while (result_clear !== 1'b1 && waited < 20000) begin
            @(posedge ctrl_clk);
            waited = waited + 1;
        end
        check(result_clear === 1'b1 && result_frames_taken - taken_before == 1 &&
              result_frames_dropped - dropped_before == 2,
              "result path empty once the held frames are dropped");
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "held frames dropped, not sent");
        result_drop <= 1'b0;
        repeat (20) @(posedge ctrl_clk);
        check(result_clear === 1'b0, "result path report ends with the drop");

        // ctrl reset in mid-message: the open message is lost, the next one goes
        fill_payload(8'h82, 10, 46);
        @(posedge ctrl_clk);
        #1;
        for (i = 0; i < 5; i = i + 1)
            message_byte(pb[i], 1'b0);
        rst_ctrl <= 1'b1;
        repeat (3) @(posedge ctrl_clk);
        held_seen = msg_ready | cmd_valid;
        rst_ctrl <= 1'b0;
        exp_good = 0; exp_crc = 0; exp_long = 0; exp_short = 0; exp_overflow = 0;
        exp_not_for_us = 0; exp_malformed = 0; exp_unknown = 0; exp_command_long = 0;
        exp_arp = 0; exp_tx = 0; exp_oversize = 0;
        // the ctrl reset also clears the reply address
        fill_payload(8'h81, 4, 47);
        expect_reply_to(48'h0, 32'h0, 16'h0, 4);
        send_message(4);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(held_seen === 1'b0, "ctrl ports idle in ctrl reset");
        check(tx_seen == tx_expect_count && tx_errors == 0,
              "ctrl reset drops the open message and the reply address");
        fill_payload(8'h01, 16, 48);
        build_host(16);
        expect_command(16);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        check(cmd_got == cmd_expect_count && cmd_errors == 0, "command after ctrl reset");
        check_counters("after ctrl reset");

        // A lone ctrl reset released early and late in the RX clock period.
        // The RX counters must come back after both, because the snapshot
        // source may ask again within three RX cycles of the release.
        for (i = 0; i < 2; i = i + 1) begin
            @(posedge ctrl_clk);
            rst_ctrl <= 1'b1;
            repeat (3) @(posedge ctrl_clk);
            release_phase = -1.0;
            waited        = 0;
            while (!(i == 0 ? (release_phase > 0.5 && release_phase < 3.0) :
                              (release_phase > 5.0 && release_phase < 7.5)) && waited < 1000) begin
                @(posedge ctrl_clk);
                #0.001;
                release_phase = $realtime - 0.001 - rx_rise_at;
                waited        = waited + 1;
            end
            check(waited < 1000, "ctrl reset release phase found");
            rst_ctrl <= 1'b0;
            exp_good = 0; exp_crc = 0; exp_long = 0; exp_short = 0; exp_overflow = 0;
            exp_not_for_us = 0; exp_malformed = 0; exp_unknown = 0; exp_command_long = 0;
            exp_arp = 0; exp_tx = 0; exp_oversize = 0;
            fill_payload(8'h02, 6, 56 + i);
            build_host(6);
            expect_command(6);
            send_frame(0);
            exp_good = exp_good + 1;
            wait_commands;
            check(cmd_got == cmd_expect_count && cmd_errors == 0, "command after a lone ctrl reset");
            check_counters(i == 0 ? "ctrl reset, RX edge late" : "ctrl reset, RX edge soon");
        end

        // oversized result frame is read out and not sent
        fill_payload(8'h90, 1500, 53);
        send_result(1500, 1);
        exp_oversize = exp_oversize + 1;
        fill_payload(8'h90, 16, 54);
        expect_reply(16);
        send_result(16, 1);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "oversized result frame dropped");

        // io reset while a result frame is on the wire
        fill_payload(8'h90, 1000, 50);
        send_result(1000, 1);
        exp_tx = exp_tx + 1;
        wait_tx_start;
        tx_ignore = 1'b1;
        io_cycles(100);
        rst_io <= 1'b1;
        io_cycles(20);
        held_seen = msg_ready | res_ready | up_valid;
        rst_io <= 1'b0;
        tx_ident = 16'd0;
        io_cycles(100);
        tx_ignore = 1'b0;
        check(held_seen === 1'b0, "io-side ports idle in io reset");
        check(tx_ignored == 1, "frame on the wire cut by io reset");
        // the reply address survives, so the host need not speak first
        fill_payload(8'hA0, 32, 55);
        expect_reply(32);
        send_message(32);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "reply address kept through io reset");
        fill_payload(8'h01, 16, 51);
        build_host(16);
        expect_command(16);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        fill_payload(8'h81, 4, 52);
        expect_reply(4);
        send_message(4);
        exp_tx = exp_tx + 1;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "engine message after io reset");

        // io reset while ctrl and core are part way through a frame; the
        // rest of each of those frames must be dropped
        fill_payload(8'h82, 10, 60);
        @(posedge ctrl_clk);
        #1;
        for (i = 0; i < 5; i = i + 1)
            message_byte(pb[i], 1'b0);
        fill_payload(8'h90, 40, 61);
        send_result_part(0, 20, 3);
        rst_io <= 1'b1;
        io_cycles(20);
        rst_io <= 1'b0;
        tx_ident = 16'd0;
        io_cycles(100);
        fill_payload(8'h82, 10, 60);
        @(posedge ctrl_clk);
        #1;
        for (i = 5; i < 10; i = i + 1)
            message_byte(pb[i], i == 9);
        fill_payload(8'h90, 40, 61);
        send_result_part(20, 40, 1);
        fill_payload(8'h01, 16, 62);
        build_host(16);
        expect_command(16);
        send_frame(0);
        exp_good = exp_good + 1;
        wait_commands;
        fill_payload(8'h81, 4, 63);
        expect_reply(4);
        send_message(4);
        fill_payload(8'h90, 24, 64);
        expect_reply(24);
        send_result(24, 0);
        exp_tx = exp_tx + 2;
        wait_tx;
        check(tx_seen == tx_expect_count && tx_errors == 0, "frames cut by io reset are dropped");

        check_streams("final");
        check_counters("final");

        $display("tb_net_top: %0d passed, %0d failed", passes, failures);
        $finish;
    end

    // watchdog
    initial begin
        #30000000;
        $display("FAIL: watchdog expired");
        $display("tb_net_top: %0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
