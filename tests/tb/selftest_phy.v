// Self-test of the PHY model: its receive pins looped back to its transmit pins
`timescale 1ns / 1fs

module selftest_phy;
    wire       rxc;
    wire       rx_ctl;
    wire [3:0] rxd;
    wire       mdio;
    reg        mdc = 1'b0;
    reg        mdio_out = 1'b1;
    reg        mdio_drive = 1'b0;
    reg        reset_n = 1'b0;
    reg        link_request = 1'b1;
    reg        rxc_enable = 1'b1;
    reg [31:0] drift_center = 0;
    reg [31:0] drift_step = 0;
    reg [31:0] drift_limit = 100000;

    reg        send_toggle = 1'b0;
    reg [15:0] send_length = 0;
    reg [15:0] send_flags = 0;
    reg [15:0] send_gap = 12;
    wire [15:0] send_index;
    wire [31:0] sent_count;
    wire       sent_delivered;
    wire       link_up;
    wire       tx_strobe;
    wire [31:0] tx_event;
    wire [1:0] tx_kind;
    wire [7:0] tx_byte;
    wire [15:0] tx_status;
    wire [15:0] tx_length;
    wire [31:0] error_count;

    reg [7:0] frame [0:2047];
    wire [7:0] send_byte = frame[send_index];

    assign mdio = mdio_drive ? mdio_out : 1'bz;
    pullup (mdio);

    phy_model #(.TX_SAMPLE_DELAY_NS(0.0), .RESET_MIN_NS(500.0), .RESET_TO_LINK_NS(1000.0),
                .MDIO_OUTPUT_DELAY_NS(60.0), .SEED(7)) phy (
        .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
        .txc(rxc), .tx_ctl(rx_ctl), .txd(rxd),
        .mdc(mdc), .mdio(mdio), .reset_n(reset_n),
        .link_request(link_request), .rxc_enable(rxc_enable),
        .drift_center_ppb(drift_center), .drift_step_ppb(drift_step), .drift_limit_ppb(drift_limit),
        .link_up(link_up),
        .send_toggle(send_toggle), .send_length(send_length), .send_flags(send_flags), .send_gap(send_gap),
        .send_byte(send_byte), .send_index(send_index), .sent_count(sent_count),
        .sent_delivered(sent_delivered),
        .tx_strobe(tx_strobe), .tx_event(tx_event), .tx_kind(tx_kind), .tx_byte(tx_byte), .tx_status(tx_status),
        .tx_length(tx_length), .error_count(error_count));

    // a second receiver samples 0.3 ns before the data moves, so it must complain
    wire [31:0] skew_errors;
    wire [31:0] skew_event;
    phy_model #(.TX_SAMPLE_DELAY_NS(1.7), .RESET_TO_LINK_NS(0.0), .SEED(9)) skewed (
        .txc(rxc), .tx_ctl(rx_ctl), .txd(rxd), .mdc(1'b0), .reset_n(1'b1),
        .link_request(1'b1), .rxc_enable(1'b0), .drift_center_ppb(32'd0), .drift_step_ppb(32'd0),
        .drift_limit_ppb(32'd0), .send_toggle(1'b0), .send_length(16'd0), .send_flags(16'd0),
        .send_gap(16'd12), .send_byte(8'd0), .tx_event(skew_event), .error_count(skew_errors));

    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*64-1:0] name, input integer got, input integer want);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL selftest_phy %0s: got %0d (0x%0h), expected %0d (0x%0h)", name, got, got, want, want);
            end
        end
    endtask

    // received frames
    reg [7:0] received [0:2047];
    integer received_bytes = 0;
    integer frames_ended = 0;
    reg [1:0] last_kind;
    reg [15:0] last_status;
    reg [15:0] last_length;
    always @(posedge tx_strobe) begin
        if (tx_kind == 2'd1) begin
            received[received_bytes] = tx_byte;
            received_bytes = received_bytes + 1;
        end else begin
            last_kind = tx_kind;
            last_status = tx_status;
            last_length = tx_length;
            frames_ended = frames_ended + 1;
        end
    end

    integer seed = 11;
    integer i;
    integer mismatches;
    integer errors_before;
    integer ended_before;

    task send(input integer length, input [15:0] flags);
        integer count_before;
        begin
            count_before = sent_count;
            ended_before = frames_ended;
            received_bytes = 0;
            send_length = length;
            send_flags = flags;
            send_toggle = ~send_toggle;
            wait (sent_count != count_before);
            wait (frames_ended != ended_before);
        end
    endtask

    task fill(input integer length);
        begin
            for (i = 0; i < length; i = i + 1)
                frame[i] = $random(seed);
        end
    endtask

    task compare(input integer length, input [8*32-1:0] name);
        begin
            mismatches = 0;
            for (i = 0; i < length; i = i + 1)
                if (received[i] !== frame[i])
                    mismatches = mismatches + 1;
            check(received_bytes == length, {name, " byte count"}, received_bytes, length);
            check(mismatches == 0, {name, " bytes"}, mismatches, 0);
            check(last_kind == 2'd2 && last_status == 0, {name, " status"}, last_status, 0);
            check(last_length == length, {name, " length"}, last_length, length);
        end
    endtask

    // Clause 22 read from the testbench side
    task mdio_bit(input value);
        begin
            mdio_out = value;
            #200 mdc = 1'b1;
            #200 mdc = 1'b0;
        end
    endtask

    task mdio_read(input [4:0] phy_address, input [4:0] register, output [15:0] value);
        integer bit_index;
        reg [13:0] header;
        begin
            mdio_drive = 1'b1;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                mdio_bit(1'b1);
            header = {2'b01, 2'b10, phy_address, register};
            for (bit_index = 13; bit_index >= 0; bit_index = bit_index - 1)
                mdio_bit(header[bit_index]);
            mdio_drive = 1'b0;
            mdio_bit(1'b1);
            // sample just before each rising edge
            value = 0;
            #200;
            check(mdio === 1'b0, "MDIO turnaround driven low", mdio, 0);
            mdc = 1'b1;
            #200 mdc = 1'b0;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                #200;
                value[bit_index] = mdio;
                mdc = 1'b1;
                #200 mdc = 1'b0;
            end
            mdio_bit(1'b1);
        end
    endtask

    // period statistics over a window
    real last_edge;
    real shortest;
    real longest;
    reg  measuring = 1'b0;
    always @(posedge rxc) begin
        if (measuring && last_edge > 0.0) begin
            if ($realtime - last_edge < shortest)
                shortest = $realtime - last_edge;
            if ($realtime - last_edge > longest)
                longest = $realtime - last_edge;
        end
        last_edge = $realtime;
    end

    reg [15:0] status_value;
    integer inband;
    initial begin
        // reset pulse too short is an error
        #100 reset_n = 1'b1;
        #10;
        check(error_count == 1, "short reset pulse flagged", error_count, 1);
        reset_n = 1'b0;
        #600 reset_n = 1'b1;
        #10;
        check(error_count == 1, "long enough reset pulse accepted", error_count, 1);
        wait (link_up);

        // in-band status between frames
        @(posedge rxc) #1 inband = rxd;
        check(inband == 4'hD && rx_ctl == 1'b0, "in-band status with link up", inband, 13);

        // good frames with a wandering clock
        drift_step = 2000;
        last_edge = 0.0;
        shortest = 100.0;
        longest = 0.0;
        measuring = 1'b1;
        fill(60);
        send(60, 0);
        compare(60, "60-byte frame");
        fill(1514);
        send(1514, 0);
        compare(1514, "1514-byte frame");
        fill(333);
        send(333, 0);
        compare(333, "333-byte frame");
        repeat (20000) @(posedge rxc);
        measuring = 1'b0;
        check(shortest >= 8.0 * (1.0 - 100.0e-6) - 1.0e-6, "period above -100 ppm", shortest * 1.0e6, 7999200);
        check(longest <= 8.0 * (1.0 + 100.0e-6) + 1.0e-6, "period below +100 ppm", longest * 1.0e6, 8000800);
        check(longest - shortest > 8.0 * 50.0e-6, "period wanders", (longest - shortest) * 1.0e6, 400);

        // fixed offset at the edge of the range
        drift_step = 0;
        drift_center = -100000;
        repeat (3) @(posedge rxc);
        last_edge = 0.0;
        shortest = 100.0;
        longest = 0.0;
        measuring = 1'b1;
        repeat (100) @(posedge rxc);
        measuring = 1'b0;
        check(shortest > 7.99919 && longest < 7.99921, "fixed -100 ppm period", shortest * 1.0e6, 7999200);
        drift_center = 0;
        drift_step = 2000;

        check(skew_errors == 3, "late sampling point caught", skew_errors, 3);

        // bad inputs must be caught
        errors_before = error_count;
        fill(100);
        send(100, 16'h0001);
        check(last_status[2] == 1'b1, "bad FCS caught", last_status, 4);
        check(error_count == errors_before + 1, "bad FCS counted as an error", error_count, errors_before + 1);
        send(100, 16'h0004);
        check(last_status[0] == 1'b1, "short preamble caught", last_status, 1);
        send(100, 16'h0002);
        check(last_status[3] == 1'b1, "RX_ER in a frame caught", last_status, 8);
        fill(40);
        send(40, 0);
        check(last_status[4] == 1'b1, "runt frame caught", last_status, 16);

        // clock stopped mid-frame: the frame is cut, the next one is good
        fill(1000);
        ended_before = frames_ended;
        received_bytes = 0;
        send_length = 1000;
        send_flags = 0;
        send_toggle = ~send_toggle;
        #2000;
        rxc_enable = 1'b0;
        #3000;
        check(sent_delivered == 1'b0, "frame cut by a stopped clock is not delivered", sent_delivered, 0);
        rxc_enable = 1'b1;
        wait (frames_ended != ended_before);
        check(last_status[2] == 1'b1, "cut frame fails its FCS", last_status, 4);
        fill(200);
        send(200, 0);
        compare(200, "frame after restart");

        // management reads: link bit latches low
        mdio_read(5'd1, 5'd1, status_value);
        check(status_value[2] == 1'b0, "first status read after link-up is latched low", status_value, 16'h7949);
        mdio_read(5'd1, 5'd1, status_value);
        check(status_value[2] == 1'b1, "second status read shows link", status_value, 16'h796D);
        link_request = 1'b0;
        #100;
        mdio_read(5'd3, 5'd1, status_value);
        check(status_value[2] == 1'b0, "status read with link down", status_value, 16'h7949);
        @(posedge rxc) #1 inband = rxd;
        check(inband == 4'hC, "in-band status with link down", inband, 12);
        ended_before = sent_count;
        send_length = 100;
        send_toggle = ~send_toggle;
        wait (sent_count != ended_before);
        check(sent_delivered == 1'b0, "no frame sent with link down", sent_delivered, 0);
        link_request = 1'b1;
        mdio_read(5'd1, 5'd1, status_value);
        mdio_read(5'd1, 5'd1, status_value);
        check(status_value[2] == 1'b1, "status read after link returns", status_value, 16'h796D);

        $display("TB SUMMARY case=selftest_phy passed=%0d failed=%0d status=complete", passed, failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL selftest_phy: time-out");
        $display("TB SUMMARY case=selftest_phy passed=%0d failed=%0d status=aborted", passed, failed + 1);
        $finish;
    end
endmodule
