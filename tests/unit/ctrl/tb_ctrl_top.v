// Unit testbench of the control domain with io and core emulated at their buses
`timescale 1ns/1ps
module tb_ctrl_top;

    localparam PHY_RESET_CYCLES   = 200;
    localparam MDIO_POLL_CYCLES   = 2000;
    localparam RX_WATCHDOG_CYCLES = 50;
    localparam WAIT_LIMIT         = 20000;

    // register map
    localparam REG_ID          = 16'h0000;
    localparam REG_VERSION     = 16'h0004;
    localparam REG_MAC_HIGH    = 16'h0010;
    localparam REG_MAC_LOW     = 16'h0014;
    localparam REG_IP_ADDRESS  = 16'h0018;
    localparam REG_UDP_PORT    = 16'h001C;
    localparam REG_STATUS      = 16'h0020;
    localparam REG_COPY_TILES  = 16'h0024;
    localparam REG_LAST_BUILD  = 16'h0028;
    localparam REG_CONTROL     = 16'h002C;
    localparam REG_MDIO_CMD    = 16'h0030;
    localparam REG_MDIO_DATA   = 16'h0034;
    localparam REG_TIMEOUT     = 16'h0040;
    localparam REG_RADIUS      = 16'h0044;

    localparam CNT_RX_UNKNOWN      = 16'h010C;
    localparam CNT_BUILDS_DONE     = 16'h0120;
    localparam CNT_BUILDS_REFUSED  = 16'h0124;
    localparam CNT_BATCHES_DONE    = 16'h0128;
    localparam CNT_BATCHES_REFUSED = 16'h012C;
    localparam CNT_BATCHES_ABORTED = 16'h0130;
    localparam CNT_LINK_DROPS      = 16'h013C;
    localparam CNT_RX_CLOCK_STOPS  = 16'h0140;
    localparam CNT_TIMEOUTS        = 16'h0148;
    localparam CNT_IO_RESETS       = 16'h014C;
    localparam CNT_CORE_RESETS     = 16'h0150;

    // status kinds and codes
    localparam BUILD_DONE    = 1;
    localparam BUILD_REFUSED = 2;
    localparam BATCH_DONE    = 3;
    localparam BATCH_REFUSED = 4;
    localparam BATCH_ABORTED = 5;
    localparam BUILD_ABORTED = 6;
    localparam DATA_REFUSED  = 7;

    localparam OK            = 0;
    localparam BAD_DEPTH     = 1;
    localparam INCOMPLETE    = 2;
    localparam BUSY          = 3;
    localparam NO_TILE       = 4;
    localparam BAD_TRANSFORM = 5;
    localparam BAD_LENGTH    = 6;
    localparam WRONG_SCAN    = 7;
    localparam LINK_LOST     = 8;
    localparam RESET         = 9;
    localparam TIMEOUT       = 10;
    localparam HOST_ABORT    = 11;
    localparam BAD_K         = 12;

    localparam ANY = -1;
    localparam NONE = 255;

    // area numbers on the claim bus and in DATA_REFUSED
    localparam TILE0 = 0;
    localparam TILE1 = 1;
    localparam SCAN0 = 2;
    localparam SCAN1 = 3;

    `include "model_messages.vh"

    // clock, resets
    reg clk = 1'b0;
    always #10 clk = !clk;

    reg     rst      = 1'b1;
    reg     rst_io   = 1'b1;
    reg     rst_core = 1'b1;
    integer cycle    = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // core reset: the case's own, or the sequencer's request through a
    // synchronizer that asserts at once and releases three cycles after it
    wire      core_reset_request;
    reg [2:0] core_reset_chain = 3'b111;

    always @(posedge clk or posedge core_reset_request) begin
        if (core_reset_request)
            core_reset_chain <= 3'b111;
        else
            core_reset_chain <= {core_reset_chain[1:0], 1'b0};
    end

    wire core_reset = rst_core || core_reset_chain[2];

    integer request_rises = 0;
    integer request_rise_cycle = 0;
    integer request_early_releases = 0;
    reg     request_last = 1'b0;

    // io and core reset as seen in ctrl, two flops late as behind sync_bits
    reg [1:0] io_reset_sync   = 2'b11;
    reg [1:0] core_reset_sync = 2'b11;

    always @(posedge clk) begin
        io_reset_sync   <= {io_reset_sync[0], rst_io};
        core_reset_sync <= {core_reset_sync[0], core_reset};
    end

    wire io_in_reset   = io_reset_sync[1];
    wire core_in_reset = core_reset_sync[1];

    always @(posedge clk) begin
        request_last <= core_reset_request;
        if (core_reset_request && !request_last) begin
            request_rises <= request_rises + 1;
            request_rise_cycle <= cycle;
        end
        if (!core_reset_request && request_last && !core_in_reset)
            request_early_releases <= request_early_releases + 1;
    end

    reg plant = 1'b0;
    reg trace = 1'b0;
    integer seed = 7;

    // device under test
    reg          host_valid = 1'b0;
    wire         host_ready;
    reg  [8:0]   host_data = 9'd0;
    reg          host_held = 1'b0;
    wire         engine_valid;
    reg          engine_ready = 1'b1;
    wire [8:0]   engine_data;
    wire [47:0]  mac_address;
    wire [31:0]  ip_address;
    wire [15:0]  udp_port;
    wire         claim_valid;
    wire         claim_ready;
    wire [34:0]  claim_data;
    wire         answer_valid;
    wire         answer_ready;
    wire [7:0]   answer_code;
    wire         scan_valid;
    wire         scan_ready;
    wire [17:0]  scan_data;
    wire         core_valid;
    wire         core_ready;
    wire [365:0] core_data;
    wire         event_valid;
    wire         event_ready;
    wire [49:0]  event_data;
    reg  [15:0]  frames_sent = 16'd0;
    reg  [15:0]  frames_dropped = 16'd0;
    reg  [15:0]  records_sent = 16'd0;
    wire         results_drop;
    wire         results_clear;
    reg          inband_link = 1'b1;
    reg          data_refused = 1'b0;
    reg  [1:0]   data_refused_area = 2'd0;
    reg  [31:0]  io_counter [0:10];
    wire [32*11-1:0] io_counters;
    reg          rx_toggle = 1'b0;
    wire         rx_reset_request;
    wire         phy_reset_n;
    wire         mdc;
    wire         mdio_out;
    wire         mdio_oe;
    wire         mdio_in;

    genvar g;
    generate
        for (g = 0; g < 11; g = g + 1) begin : pack_counters
            assign io_counters[32*g +: 32] = io_counter[g];
        end
    endgenerate

    ctrl_top #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .MDIO_POLL_CYCLES(MDIO_POLL_CYCLES),
        .RX_WATCHDOG_CYCLES(RX_WATCHDOG_CYCLES)
    ) dut (
        .clk(clk), .rst(rst),
        .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data), .host_held(host_held),
        .engine_valid(engine_valid), .engine_ready(engine_ready), .engine_data(engine_data),
        .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .core_valid(core_valid), .core_ready(core_ready), .core_data(core_data),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .frames_sent(frames_sent), .frames_dropped(frames_dropped),
        .records_sent(records_sent), .neighbors_dropped(20'd0),
        .results_clear(results_clear), .results_drop(results_drop), .core_reset_request(core_reset_request),
        .io_in_reset(io_in_reset), .core_in_reset(core_in_reset),
        .inband_link(inband_link), .data_refused(data_refused),
        .data_refused_area(data_refused_area), .io_counters(io_counters),
        .rx_toggle(rx_toggle), .rx_reset_request(rx_reset_request),
        .phy_reset_n(phy_reset_n), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
        .mdio_in(mdio_in)
    );

    // crossings, all on the one clock
    wire         claim_io_valid;
    reg          claim_io_ready = 1'b0;
    wire [34:0]  claim_io_data;
    reg          answer_io_valid = 1'b0;
    wire         answer_io_ready;
    reg  [7:0]   answer_io_code = 8'd0;
    wire         scan_io_valid;
    reg          scan_io_ready = 1'b0;
    wire [17:0]  scan_io_data;
    wire         core_cmd_valid;
    reg          core_cmd_ready = 1'b0;
    wire [365:0] core_cmd_data;
    reg          event_core_valid = 1'b0;
    wire         event_core_ready;
    reg  [49:0]  event_core_data = 50'd0;

    cdc_bus #(.WIDTH(35)) claim_crossing (
        .src_clk(clk), .src_rst(rst), .src_valid(claim_valid), .src_data(claim_data),
        .src_ready(claim_ready),
        .dst_clk(clk), .dst_rst(rst_io), .dst_valid(claim_io_valid), .dst_data(claim_io_data),
        .dst_ready(claim_io_ready)
    );

    cdc_bus #(.WIDTH(8)) answer_crossing (
        .src_clk(clk), .src_rst(rst_io), .src_valid(answer_io_valid), .src_data(answer_io_code),
        .src_ready(answer_io_ready),
        .dst_clk(clk), .dst_rst(rst), .dst_valid(answer_valid), .dst_data(answer_code),
        .dst_ready(answer_ready)
    );

    cdc_bus #(.WIDTH(18)) scan_crossing (
        .src_clk(clk), .src_rst(rst), .src_valid(scan_valid), .src_data(scan_data),
        .src_ready(scan_ready),
        .dst_clk(clk), .dst_rst(rst_io), .dst_valid(scan_io_valid), .dst_data(scan_io_data),
        .dst_ready(scan_io_ready)
    );

    cdc_bus #(.WIDTH(366)) core_crossing (
        .src_clk(clk), .src_rst(rst), .src_valid(core_valid), .src_data(core_data),
        .src_ready(core_ready),
        .dst_clk(clk), .dst_rst(core_reset), .dst_valid(core_cmd_valid), .dst_data(core_cmd_data),
        .dst_ready(core_cmd_ready)
    );

    cdc_bus #(.WIDTH(50)) event_crossing (
        .src_clk(clk), .src_rst(core_reset), .src_valid(event_core_valid), .src_data(event_core_data),
        .src_ready(event_core_ready),
        .dst_clk(clk), .dst_rst(rst), .dst_valid(event_valid), .dst_data(event_data),
        .dst_ready(event_ready)
    );

    // RX clock activity
    reg     rx_clock_running = 1'b1;
    integer rx_phase = 0;

    always @(posedge clk) begin
        rx_phase <= (rx_phase == 2) ? 0 : rx_phase + 1;
        if (rx_clock_running && rx_phase == 0)
            rx_toggle <= !rx_toggle;
    end

    // PHY and MDIO line with a pull-up
    reg  phy_link = 1'b1;
    wire phy_drive;
    wire phy_bit;
    wire mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_bit : 1'b1);
    assign mdio_in = mdio_line;

    mdio_phy phy (
        .clk(clk), .phy_reset_n(phy_reset_n), .mdc(mdc), .mdio_line(mdio_line),
        .mdio_oe(mdio_oe), .link(phy_link), .drive(phy_drive), .drive_bit(phy_bit)
    );

    // ------------------------------------------------------------------
    // host command stream

    reg [7:0] message [0:1023];
    integer   message_length = 0;
    reg [8:0] host_queue [0:8191];
    integer   host_head = 0;
    integer   host_tail = 0;
    integer   host_gap_percent = 20;
    reg [31:0] random_word = 32'd0;

    always @(posedge clk) begin
        random_word = $random(seed);
        if (rst || host_held) begin
            host_valid <= 1'b0;
            // the FIFO's reset empties it, and io loses what it had not sent yet
            if (host_held)
                host_head <= host_tail;
        end else if (!host_valid || host_ready) begin
            if (host_head != host_tail && random_word[6:0] >= host_gap_percent) begin
                host_valid <= 1'b1;
                host_data  <= host_queue[host_head];
                host_head  <= (host_head + 1) % 8192;
            end else begin
                host_valid <= 1'b0;
            end
        end
    end

    task queue_message;
        integer i;
        begin
            for (i = 0; i < message_length; i = i + 1)
                host_queue[(host_tail + i) % 8192] = {i == message_length - 1, message[i]};
            host_tail = (host_tail + message_length) % 8192;
        end
    endtask

    // The command FIFO's hold after an io reset. It rises in the cycle after the
    // byte numbered hold_after is taken, while the FIFO may still offer the next.
    integer host_taken = 0;
    integer hold_after = ANY;
    integer hold_left = 0;
    integer held_takes = 0;

    always @(posedge clk) begin
        if (host_valid && host_ready)
            host_taken <= host_taken + 1;
        if (host_held && host_valid && host_ready)
            held_takes <= held_takes + 1;
        if (hold_left > 0) begin
            hold_left <= hold_left - 1;
            host_held <= hold_left > 1;
        end else if (hold_after != ANY && host_valid && host_ready && host_taken + 1 == hold_after) begin
            host_held <= 1'b1;
            hold_left <= 40;
        end
    end

    task do_send_message;
        begin
            queue_message;
            while (host_head != host_tail || host_valid)
                @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // engine message collection

    reg [7:0] engine_bytes [0:262143];
    integer   engine_fill = 0;
    integer   message_start = 0;
    integer   msg_start [0:8191];
    integer   msg_length [0:8191];
    integer   msg_cycle [0:8191];
    reg       msg_used [0:8191];
    integer   msg_count = 0;

    // batches whose end status the sequencer has queued since their last start in core
    reg       batch_ended [0:65535];

    always @(posedge clk)
        if (dut.sequencer.status_push &&
            (dut.sequencer.status_in[127:125] == 3'd3 || dut.sequencer.status_in[127:125] == 3'd5))
            batch_ended[dut.sequencer.status_in[112:97]] <= 1'b1;
    integer   engine_stall_percent = 10;
    reg [31:0] engine_random = 32'd0;

    always @(posedge clk) begin
        engine_random = $random(seed);
        engine_ready <= (engine_random[6:0] >= engine_stall_percent);
        if (engine_valid && engine_ready) begin
            engine_bytes[engine_fill] <= engine_data[7:0];
            engine_fill <= engine_fill + 1;
            if (engine_data[8]) begin
                msg_start[msg_count]  <= message_start;
                msg_length[msg_count] <= engine_fill + 1 - message_start;
                msg_cycle[msg_count]  <= cycle;
                msg_used[msg_count]   <= 1'b0;
                msg_count             <= msg_count + 1;
                message_start         <= engine_fill + 1;
            end
        end
    end

    function [7:0] msg_byte;
        input integer index;
        input integer offset;
        msg_byte = engine_bytes[msg_start[index] + offset];
    endfunction

    // ------------------------------------------------------------------
    // case bookkeeping and checks

    reg [8*48:1] case_name;
    integer case_errors = 0;
    integer cases_passed = 0;
    integer cases_failed = 0;
    integer case_first_message = 0;
    integer case_protocol_errors = 0;
    integer case_gap_errors = 0;
    integer case_late_errors = 0;
    integer case_early_releases = 0;
    integer case_held_takes = 0;
    reg [8*160:1] text;

    task mismatch;
        input [8*160:1] what;
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 40)
                $display("    mismatch at cycle %0d: %0s", cycle, what);
        end
    endtask

    task check_value;
        input [8*48:1] what;
        input [63:0]   got;
        input [63:0]   expected;
        begin
            if (got !== expected) begin
                $sformat(text, "%0s = 0x%0h, expected 0x%0h", what, got, expected);
                mismatch(text);
            end
        end
    endtask

    // a field compared only when the expectation is not ANY
    task check_field;
        input [8*48:1] what;
        input integer  got;
        input integer  expected;
        begin
            if (expected != ANY && got != expected) begin
                $sformat(text, "%0s = %0d, expected %0d", what, got, expected);
                mismatch(text);
            end
        end
    endtask

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // engine message parsing

    integer status_cursor = 0;
    integer response_cursor = 0;
    integer st_index;
    integer st_kind;
    integer st_code;
    integer st_copy;
    integer st_id;
    integer st_tile;
    integer st_count;
    integer st_frames;
    integer st_depth;
    integer st_aborts;
    integer st_refused;
    integer st_cycle;
    integer aborts_reported = 0;
    integer refused_reported = 0;

    // next status frame within limit cycles; found is 0 on a time-out
    task next_status;
        input  integer limit;
        output reg     found;
        integer waited;
        integer m;
        integer i;
        begin
            found = 1'b0;
            waited = 0;
            while (!found && waited <= limit) begin
                for (m = status_cursor; m < msg_count && !found; m = m + 1) begin
                    if (msg_byte(m, 0) == 8'hA0) begin
                        found = 1'b1;
                        st_index = m;
                    end
                end
                if (!found) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
            if (found) begin
                msg_used[st_index] = 1'b1;
                status_cursor = st_index + 1;
                st_kind    = msg_byte(st_index, 1);
                st_code    = msg_byte(st_index, 2);
                st_copy    = msg_byte(st_index, 3);
                st_id      = {msg_byte(st_index, 4), msg_byte(st_index, 5)};
                st_tile    = {msg_byte(st_index, 6), msg_byte(st_index, 7)};
                st_count   = {msg_byte(st_index, 8), msg_byte(st_index, 9), msg_byte(st_index, 10),
                              msg_byte(st_index, 11)};
                st_frames  = {msg_byte(st_index, 12), msg_byte(st_index, 13)};
                st_depth   = msg_byte(st_index, 14);
                st_aborts  = {msg_byte(st_index, 16), msg_byte(st_index, 17)};
                st_refused = {msg_byte(st_index, 18), msg_byte(st_index, 19)};
                st_cycle   = msg_cycle[st_index];
                aborts_reported  = aborts_reported + st_aborts;
                refused_reported = refused_reported + st_refused;
                if (trace)
                    $display("      status at cycle %0d: kind %0d code %0d copy %0d id 0x%0h tile 0x%0h count %0d frames %0d depth %0d aborts %0d refused %0d",
                             st_cycle, st_kind, st_code, st_copy, st_id, st_tile, st_count, st_frames, st_depth,
                             st_aborts, st_refused);
                check_value("status frame length", msg_length[st_index], 32);
                check_value("status pad byte 15", msg_byte(st_index, 15), 0);
                // io here drops no neighbors, and every sent frame holds its whole range
                for (i = 20; i < 32; i = i + 1)
                    if (msg_byte(st_index, i) != 8'd0)
                        mismatch("status dropped figures and pad bytes 20-31 not zero");
            end
        end
    endtask

    task check_status;
        input integer kind;
        input integer code;
        input integer copy;
        input integer id;
        input integer tile;
        input integer count;
        input integer frames;
        input integer depth;
        begin
            check_field("status kind", st_kind, kind);
            check_field("status code", st_code, code);
            check_field("status copy", st_copy, copy);
            check_field("status id", st_id, id);
            check_field("status tile id", st_tile, tile);
            check_field("status count", st_count, count);
            check_field("status frames", st_frames, frames);
            check_field("status depth", st_depth, depth);
        end
    endtask

    task do_expect_status;
        input integer kind;
        input integer code;
        input integer copy;
        input integer id;
        input integer tile;
        input integer count;
        input integer frames;
        input integer depth;
        reg found;
        begin
            next_status(WAIT_LIMIT, found);
            if (!found) begin
                $sformat(text, "no status frame, expected kind %0d code %0d id 0x%0h", kind, code, id);
                mismatch(text);
            end else begin
                check_status(kind, code, copy, id, tile, count, frames, depth);
            end
        end
    endtask

    // refusals leave count, frames and depth open
    task expect_refusal;
        input integer kind;
        input integer code;
        input integer id;
        input integer tile;
        begin
            expect_status(kind, code, NONE, id, tile, ANY, ANY, ANY);
        end
    endtask

    task do_expect_no_status;
        input integer cycles;
        reg found;
        begin
            next_status(cycles, found);
            if (found) begin
                $sformat(text, "unexpected status frame kind %0d code %0d id 0x%0h", st_kind, st_code, st_id);
                mismatch(text);
            end
        end
    endtask

    // register responses
    integer response_index;
    integer response_count;
    integer response_tag;
    reg [31:0] read_values [0:63];

    task next_response;
        input  integer limit;
        output reg     found;
        integer waited;
        integer m;
        integer kind;
        begin
            found = 1'b0;
            waited = 0;
            while (!found && waited <= limit) begin
                for (m = response_cursor; m < msg_count && !found; m = m + 1) begin
                    kind = msg_byte(m, 0);
                    if (kind == 8'h81 || kind == 8'h82) begin
                        found = 1'b1;
                        response_index = m;
                    end
                end
                if (!found) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
            if (found) begin
                msg_used[response_index] = 1'b1;
                response_cursor = response_index + 1;
                response_count = msg_byte(response_index, 1);
                response_tag = {msg_byte(response_index, 2), msg_byte(response_index, 3)};
            end
        end
    endtask

    // message packing
    integer    tag = 16'h1000;
    integer    register_count;
    reg [15:0] register_address [0:63];
    reg [31:0] register_data [0:63];

    task put16;
        input integer offset;
        input [15:0]  value;
        begin
            message[offset]     = value[15:8];
            message[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer offset;
        input [31:0]  value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task pack_reg_write;
        input integer tag_value;
        integer i;
        begin
            message[0] = 8'h01;
            message[1] = register_count;
            put16(2, tag_value);
            for (i = 0; i < register_count; i = i + 1) begin
                put16(4 + 6 * i, register_address[i]);
                put32(6 + 6 * i, register_data[i]);
            end
            message_length = 4 + 6 * register_count;
        end
    endtask

    task pack_reg_read;
        input integer tag_value;
        integer i;
        begin
            message[0] = 8'h02;
            message[1] = register_count;
            put16(2, tag_value);
            for (i = 0; i < register_count; i = i + 1)
                put16(4 + 2 * i, register_address[i]);
            message_length = 4 + 2 * register_count;
        end
    endtask

    task pack_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        begin
            message[0] = 8'h20;
            message[1] = area;
            put16(2, tile_id);
            put16(4, count);
            message[6] = depth;
            message[7] = 8'h00;
            message_length = 8;
        end
    endtask

    reg [31:0] rotation [0:8];
    reg [31:0] translation [0:2];

    task pack_batch;
        input integer area;
        input integer batch;
        input integer tile_id;
        input integer scan_id;
        input integer length;
        input integer k;
        integer i;
        begin
            message[0] = 8'h21;
            message[1] = area;
            put16(2, batch);
            put16(4, tile_id);
            put16(6, scan_id);
            put16(8, length);
            message[10] = k;
            message[11] = 8'h00;
            for (i = 0; i < 9; i = i + 1)
                put32(12 + 4 * i, rotation[i]);
            for (i = 0; i < 3; i = i + 1)
                put32(48 + 4 * i, translation[i]);
            message_length = 60;
        end
    endtask

    task pack_abort;
        input integer tag_value;
        begin
            message[0] = 8'h22;
            message[1] = 8'h00;
            put16(2, tag_value);
            message_length = 4;
        end
    endtask

    task default_transform;
        begin
            rotation[0] = 65536;
            rotation[1] = -131072;
            rotation[2] = 131071;
            rotation[3] = 1;
            rotation[4] = -1;
            rotation[5] = 0;
            rotation[6] = 12345;
            rotation[7] = -54321;
            rotation[8] = 65536;
            translation[0] = 32'h12345678;
            translation[1] = -32'h01020304;
            translation[2] = 32'h7FFFFFFF;
        end
    endtask

    // register access through messages
    task do_register_write_message;
        reg found;
        begin
            tag = (tag + 1) & 16'hFFFF;
            pack_reg_write(tag);
            do_send_message;
            next_response(WAIT_LIMIT, found);
            if (!found) begin
                mismatch("no REG_WRITE_ACK");
            end else begin
                check_value("REG_WRITE_ACK type", msg_byte(response_index, 0), 8'h81);
                check_value("REG_WRITE_ACK length", msg_length[response_index], 4);
                check_value("REG_WRITE_ACK n", response_count, register_count);
                check_value("REG_WRITE_ACK tag", response_tag, tag);
            end
        end
    endtask

    task do_register_read_message;
        reg found;
        integer i;
        begin
            tag = (tag + 1) & 16'hFFFF;
            pack_reg_read(tag);
            do_send_message;
            next_response(WAIT_LIMIT, found);
            for (i = 0; i < 64; i = i + 1)
                read_values[i] = 32'hDEADBEEF;
            if (!found) begin
                mismatch("no REG_READ_RESP");
            end else begin
                check_value("REG_READ_RESP type", msg_byte(response_index, 0), 8'h82);
                check_value("REG_READ_RESP length", msg_length[response_index], 4 + 4 * register_count);
                check_value("REG_READ_RESP n", response_count, register_count);
                check_value("REG_READ_RESP tag", response_tag, tag);
                for (i = 0; i < register_count && 4 + 4 * i + 3 < msg_length[response_index]; i = i + 1)
                    read_values[i] = {msg_byte(response_index, 4 + 4 * i), msg_byte(response_index, 5 + 4 * i),
                                      msg_byte(response_index, 6 + 4 * i), msg_byte(response_index, 7 + 4 * i)};
            end
        end
    endtask

    task write_register;
        input [15:0] address;
        input [31:0] data;
        begin
            register_count = 1;
            register_address[0] = address;
            register_data[0] = data;
            register_write_message;
        end
    endtask

    reg [31:0] register_value;

    task read_register;
        input [15:0] address;
        begin
            register_count = 1;
            register_address[0] = address;
            register_read_message;
            register_value = read_values[0];
        end
    endtask

    task do_expect_register;
        input [15:0] address;
        input [31:0] expected;
        input [31:0] mask;
        begin
            register_count = 1;
            register_address[0] = address;
            do_register_read_message;
            register_value = read_values[0];
            if ((register_value & mask) !== (expected & mask)) begin
                $sformat(text, "register 0x%04h = 0x%08h, expected 0x%08h under mask 0x%08h",
                         address, register_value, expected, mask);
                mismatch(text);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // io emulation: data areas, claims, scan reader, result frames

    reg [15:0] area_id [0:3];
    integer    area_count [0:3];
    integer    area_high [0:3];
    // claims nest in io: each success adds one, each release takes one away
    integer    area_locked [0:3];
    reg        io_take_claims = 1'b1;
    reg        io_answer_claims = 1'b1;
    reg        io_take_scan = 1'b1;
    // core in a reset that its stopped clock has not yet taken
    reg        core_clock_stopped = 1'b0;
    integer    io_answer_delay = 3;
    reg        answer_pending = 1'b0;
    integer    answer_timer = 0;

    reg [34:0] claim_log [0:1023];
    integer    claim_log_cycle [0:1023];
    integer    claim_count = 0;
    integer    claim_checked = 0;
    reg [17:0] scan_log [0:1023];
    integer    scan_log_cycle [0:1023];
    integer    scan_count = 0;
    integer    scan_checked = 0;
    integer    releases_unlocked = 0;

    // decided when io takes the claim, as the upload DMA does
    function [7:0] claim_answer;
        input [34:0] claim;
        integer a;
        begin
            a = claim[33:32];
            if (!claim[34])
                claim_answer = 8'd0;
            else if (claim[33] && area_id[a] != claim[31:16])
                claim_answer = 8'd7;
            else if (area_id[a] != claim[31:16] || area_count[a] != claim[15:0] || area_high[a] > claim[15:0])
                claim_answer = 8'd2;
            else
                claim_answer = 8'd0;
        end
    endfunction

    integer a_index;

    always @(posedge clk) begin
        if (rst_io) begin
            claim_io_ready  <= 1'b0;
            answer_io_valid <= 1'b0;
            answer_pending  <= 1'b0;
            scan_io_ready   <= 1'b0;
            for (a_index = 0; a_index < 4; a_index = a_index + 1) begin
                area_id[a_index]     = 16'h0000;
                area_count[a_index]  = 0;
                area_high[a_index]   = 0;
                area_locked[a_index] = 0;
            end
        end else begin
            // claims
            claim_io_ready <= 1'b0;
            if (claim_io_valid && claim_io_ready) begin
                if (trace)
                    $display("      claim at cycle %0d: 0x%09h", cycle, claim_io_data);
                claim_log[claim_count]       <= claim_io_data;
                claim_log_cycle[claim_count] <= cycle;
                claim_count                  <= claim_count + 1;
                answer_io_code <= claim_answer(claim_io_data);
                answer_pending <= 1'b1;
                answer_timer   <= io_answer_delay;
                if (!claim_io_data[34]) begin
                    if (area_locked[claim_io_data[33:32]] == 0)
                        releases_unlocked <= releases_unlocked + 1;
                    else
                        area_locked[claim_io_data[33:32]] = area_locked[claim_io_data[33:32]] - 1;
                end else if (claim_answer(claim_io_data) == 8'd0) begin
                    area_locked[claim_io_data[33:32]] = area_locked[claim_io_data[33:32]] + 1;
                end
            end else if (claim_io_valid && !answer_pending && io_take_claims) begin
                claim_io_ready <= 1'b1;
            end

            if (answer_pending && !answer_io_valid && io_answer_claims) begin
                if (answer_timer > 0)
                    answer_timer <= answer_timer - 1;
                else
                    answer_io_valid <= 1'b1;
            end
            if (answer_io_valid && answer_io_ready) begin
                answer_io_valid <= 1'b0;
                answer_pending  <= 1'b0;
            end

            // scan reader commands, taken only with core out of reset, because the
            // scan FIFO's joint reset keeps io's gate shut while core is in reset.
            // A core whose clock stopped with its reset has not taken it into its
            // side of the FIFO, so the gate stays open then.
            scan_io_ready <= 1'b0;
            if (scan_io_valid && scan_io_ready) begin
                if (trace)
                    $display("      scan command at cycle %0d: 0x%05h", cycle, scan_io_data);
                scan_log[scan_count]       <= scan_io_data;
                scan_log_cycle[scan_count] <= cycle;
                scan_count                 <= scan_count + 1;
            end else if (scan_io_valid && io_take_scan && (!core_reset || core_clock_stopped)) begin
                scan_io_ready <= 1'b1;
            end
        end
    end

    task set_area;
        input integer area;
        input integer id;
        input integer count;
        begin
            area_id[area]    = id;
            area_count[area] = count;
            area_high[area]  = count;
        end
    endtask

    // ------------------------------------------------------------------
    // core emulation: builder, batch, events; the result FIFO and its sender

    reg [365:0] core_log [0:255];
    integer     core_log_cycle [0:255];
    integer     core_count = 0;
    integer     core_checked = 0;
    reg         core_take = 1'b1;
    reg         core_confirms_abort = 1'b1;
    integer     core_take_delay = 2;
    integer     core_take_timer = 0;

    reg         build_active = 1'b0;
    reg         build_hold = 1'b0;
    integer     build_timer = 0;
    integer     build_cycles = 100;
    reg [10:0]  build_rows = 11'd0;
    integer     build_rows_override = ANY;

    reg         batch_active = 1'b0;
    reg         batch_hold = 1'b0;
    integer     batch_hold_after = ANY;
    reg         batch_starved = 1'b0;
    integer     batch_length = 0;
    integer     batch_per_frame = 1;
    integer     batch_frames = 0;
    integer     batch_frames_done = 0;
    integer     batch_timer = 0;
    integer     frame_cycles = 20;

    integer     event_taken_cycle = 0;
    integer     aborted_records = 0;
    reg [49:0]  event_queue [0:15];
    integer     event_head = 0;
    integer     event_tail = 0;

    integer     frames_committed = 0;
    // records of each committed frame, which io adds up as the frame is sent
    integer     frame_records [0:255];
    integer     frames_taken = 0;
    reg         io_send = 1'b1;
    integer     send_budget = ANY;
    integer     send_cycles = 8;
    integer     send_timer = 0;
    integer     frames_sent_preset = ANY;
    integer     frames_sent_cycle = 0;
    integer     protocol_errors = 0;
    integer     build_fail_code = 0;

    // a frame sent after a dropped one of the same batch leaves a gap at the host
    reg         dropped_in_batch = 1'b0;
    integer     gap_errors = 0;

    // A frame that io sends after its batch's end status was queued reaches the
    // host after it, and one that io drops once the next batch has started counts
    // in that batch. Only a drop between the two is harmless, after a flush that
    // ran out of time.
    reg  [15:0] core_batch = 16'd0;
    reg  [15:0] frame_batch [0:255];
    integer     late_errors = 0;

    // A frame committed in the first cycle out of a core reset, as by a packer
    // whose clock stopped with the reset. The case asks for one at a time.
    integer     late_commits_wanted = 0;
    integer     late_commits_made = 0;

    // io's empty report reaches ctrl late, as through the snapshot
    localparam  CLEAR_DELAY = 12;
    reg [CLEAR_DELAY-1:0] clear_line = {CLEAR_DELAY{1'b0}};
    assign results_clear = clear_line[CLEAR_DELAY-1];

    // the table of the interface specification, which keeps 42 at k = 5
    function integer records_per_frame;
        input integer k;
        case (k)
            1: records_per_frame = 146;
            2: records_per_frame = 91;
            3: records_per_frame = 66;
            4: records_per_frame = 52;
            5: records_per_frame = 42;
            6: records_per_frame = 36;
            7: records_per_frame = 31;
            default: records_per_frame = 28;
        endcase
    endfunction

    function integer batch_records;
        input integer frames;
        begin
            batch_records = frames * batch_per_frame;
            if (batch_records > batch_length)
                batch_records = batch_length;
        end
    endfunction

    always @(posedge clk) begin
        if (core_reset) begin
            core_cmd_ready   <= 1'b0;
            event_core_valid <= 1'b0;
            build_active     <= 1'b0;
            batch_active     <= 1'b0;
            event_head       <= 0;
            event_tail       <= 0;
        end else begin
            // commands
            core_cmd_ready <= 1'b0;
            if (core_cmd_valid && core_cmd_ready) begin
                if (trace)
                    $display("      core command at cycle %0d: op %0d copy %0d", cycle, core_cmd_data[333:331],
                             core_cmd_data[330]);
                core_log[core_count]       <= core_cmd_data;
                core_log_cycle[core_count] <= cycle;
                core_count                 <= core_count + 1;
                case (core_cmd_data[333:331])
                    3'd1: begin
                        if (build_active)
                            protocol_errors <= protocol_errors + 1;
                        build_active <= 1'b1;
                        build_timer  <= build_cycles;
                        build_rows   <= (build_rows_override != ANY) ? build_rows_override
                                                                     : (core_cmd_data[328:314] + 15) / 16;
                    end
                    3'd2: begin
                        if (batch_active)
                            protocol_errors <= protocol_errors + 1;
                        core_batch        <= core_cmd_data[289:274];
                        batch_ended[core_cmd_data[289:274]] <= 1'b0;
                        dropped_in_batch  <= 1'b0;
                        batch_active      <= 1'b1;
                        batch_starved     <= 1'b0;
                        batch_length      <= core_cmd_data[305:290];
                        batch_per_frame   <= records_per_frame(core_cmd_data[309:306]);
                        batch_frames      <= (core_cmd_data[305:290] + records_per_frame(core_cmd_data[309:306]) - 1)
                                             / records_per_frame(core_cmd_data[309:306]);
                        batch_frames_done <= 0;
                        batch_timer       <= frame_cycles;
                    end
                    3'd3: begin
                        if (batch_active && core_confirms_abort) begin
                            aborted_records = batch_records(batch_frames_done);
                            event_queue[event_tail % 16] <= {3'd3, 4'd0, 11'd0, aborted_records[15:0],
                                                             batch_frames_done[15:0]};
                            event_tail   <= event_tail + 1;
                            batch_active <= 1'b0;
                        end
                    end
                    // an aborted build returns no event
                    3'd4: build_active <= 1'b0;
                    default: protocol_errors <= protocol_errors + 1;
                endcase
                core_take_timer <= core_take_delay;
            end else if (core_cmd_valid && core_take) begin
                if (core_take_timer > 0)
                    core_take_timer <= core_take_timer - 1;
                else
                    core_cmd_ready <= 1'b1;
            end

            // builder
            if (build_active && !(core_cmd_valid && core_cmd_ready)) begin
                if (build_timer > 0)
                    build_timer <= build_timer - 1;
                else if (!build_hold) begin
                    event_queue[event_tail % 16] <= {(build_fail_code != 0) ? 3'd4 : 3'd1, build_fail_code[3:0],
                                                     build_rows, 16'd0, 16'd0};
                    event_tail   <= event_tail + 1;
                    build_active <= 1'b0;
                end
            end

            // batch: one frame committed every frame_cycles
            if (batch_active && !(core_cmd_valid && core_cmd_ready) && !batch_hold && !batch_starved &&
                (batch_hold_after == ANY || batch_frames_done < batch_hold_after)) begin
                if (batch_timer > 0) begin
                    batch_timer <= batch_timer - 1;
                end else if (batch_frames_done < batch_frames) begin
                    batch_frames_done <= batch_frames_done + 1;
                    frames_committed  <= frames_committed + 1;
                    frame_records[frames_committed % 256] <= batch_records(batch_frames_done + 1) -
                                                             batch_records(batch_frames_done);
                    frame_batch[frames_committed % 256] <= core_batch;
                    batch_timer       <= frame_cycles;
                end else begin
                    event_queue[event_tail % 16] <= {3'd2, 4'd0, 11'd0, batch_length[15:0], batch_frames[15:0]};
                    event_tail   <= event_tail + 1;
                    batch_active <= 1'b0;
                end
            end

            // late commit of the batch that the reset ended
            if (late_commits_made < late_commits_wanted) begin
                late_commits_made <= late_commits_made + 1;
                frames_committed  <= frames_committed + 1;
                frame_records[frames_committed % 256] <= batch_per_frame;
                frame_batch[frames_committed % 256]   <= core_batch;
            end

            // events
            if (event_core_valid && event_core_ready) begin
                if (trace)
                    $display("      core event at cycle %0d: kind %0d", cycle, event_core_data[49:47]);
                event_core_valid <= 1'b0;
                event_taken_cycle <= cycle;
            end else if (!event_core_valid && event_head != event_tail) begin
                event_core_valid <= 1'b1;
                event_core_data  <= event_queue[event_head % 16];
                event_head       <= event_head + 1;
            end
        end

        // result frames leave through io, sent, or dropped while ctrl asks for it
        clear_line <= {clear_line[CLEAR_DELAY-2:0], results_drop && !rst_io && frames_taken >= frames_committed};
        if (rst_io) begin
            frames_taken <= frames_committed;
            batch_starved <= batch_active;
        end else if (frames_sent_preset != ANY) begin
            frames_sent <= frames_sent_preset;
            records_sent <= frames_sent_preset;
            frames_sent_preset <= ANY;
        end else if (send_timer > 0) begin
            send_timer <= send_timer - 1;
        end else if (io_send && (send_budget != 0 || results_drop) && frames_taken < frames_committed) begin
            // the budget holds back frames to be sent, never a drop
            if (send_budget != ANY && !results_drop)
                send_budget <= send_budget - 1;
            frames_taken <= frames_taken + 1;
            if (batch_ended[frame_batch[frames_taken % 256]] &&
                (!results_drop || core_batch != frame_batch[frames_taken % 256])) begin
                $display("      frame of batch 0x%04h taken by io after its end status, cycle %0d",
                         frame_batch[frames_taken % 256], cycle);
                late_errors <= late_errors + 1;
            end
            if (results_drop) begin
                frames_dropped   <= frames_dropped + 1'b1;
                dropped_in_batch <= 1'b1;
            end else begin
                frames_sent <= frames_sent + 1'b1;
                records_sent <= records_sent + frame_records[frames_taken % 256];
                frames_sent_cycle <= cycle;
                if (dropped_in_batch)
                    gap_errors <= gap_errors + 1;
            end
            send_timer   <= send_cycles;
        end
    end

    task emulator_defaults;
        begin
            io_take_claims   <= 1'b1;
            io_answer_claims <= 1'b1;
            io_take_scan     <= 1'b1;
            io_answer_delay  <= 3;
            core_clock_stopped <= 1'b0;
            core_take        <= 1'b1;
            core_confirms_abort <= 1'b1;
            core_take_delay  <= 2;
            build_hold       <= 1'b0;
            build_cycles     <= 100;
            build_rows_override <= ANY;
            batch_hold       <= 1'b0;
            batch_hold_after <= ANY;
            send_budget      <= ANY;
            build_fail_code  <= 0;
            frame_cycles     <= 20;
            io_send          <= 1'b1;
            send_cycles      <= 8;
            engine_stall_percent <= 10;
            host_gap_percent <= 20;
        end
    endtask

    // ------------------------------------------------------------------
    // bus traffic checks

    // waits for the next claim; fields given as ANY are not compared
    task do_expect_claim;
        input integer take;
        input integer area;
        input integer id;
        input integer length;
        integer waited;
        begin
            waited = 0;
            while (claim_checked >= claim_count && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (claim_checked >= claim_count) begin
                $sformat(text, "no claim, expected op %0d area %0d id 0x%0h", take, area, id);
                mismatch(text);
            end else begin
                check_field("claim op", claim_log[claim_checked][34], take);
                check_field("claim area", claim_log[claim_checked][33:32], area);
                check_field("claim id", claim_log[claim_checked][31:16], id);
                check_field("claim length", claim_log[claim_checked][15:0], length);
                claim_checked = claim_checked + 1;
            end
        end
    endtask

    task expect_release;
        input integer area;
        begin
            expect_claim(0, area, ANY, ANY);
        end
    endtask

    // a stop may be sent at any time, so starts skip over stops
    task do_expect_scan;
        input integer start;
        input integer area;
        input integer length;
        integer waited;
        reg found;
        begin
            waited = 0;
            found = 1'b0;
            while (!found && waited < WAIT_LIMIT) begin
                while (scan_checked < scan_count && start == 1 && !scan_log[scan_checked][17])
                    scan_checked = scan_checked + 1;
                if (scan_checked < scan_count)
                    found = 1'b1;
                else begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
            if (!found) begin
                $sformat(text, "no scan reader command, expected start %0d area %0d", start, area);
                mismatch(text);
            end else begin
                check_field("scan command start", scan_log[scan_checked][17], start);
                check_field("scan command area", scan_log[scan_checked][16], area);
                check_field("scan command length", scan_log[scan_checked][15:0], length);
                scan_checked = scan_checked + 1;
            end
        end
    endtask

    integer core_index;

    task next_core_command;
        output reg found;
        integer waited;
        begin
            waited = 0;
            while (core_checked >= core_count && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            found = (core_checked < core_count);
            if (found) begin
                core_index = core_checked;
                core_checked = core_checked + 1;
            end
        end
    endtask

    integer build_copy;

    task do_expect_core_build;
        input integer copy;
        input integer area;
        input integer count;
        input integer depth;
        reg found;
        begin
            build_copy = ANY;
            next_core_command(found);
            if (!found) begin
                mismatch("no core build command");
            end else begin
                check_field("core op", core_log[core_index][333:331], 1);
                check_field("core build copy", core_log[core_index][330], copy);
                check_field("core build area", core_log[core_index][329], area);
                check_field("core build count", core_log[core_index][328:314], count);
                check_field("core build depth", core_log[core_index][313:310], depth);
                build_copy = core_log[core_index][330];
            end
        end
    endtask

    integer batch_copy;

    task do_expect_core_batch;
        input integer copy;
        input integer area;
        input integer depth;
        input integer k;
        input integer length;
        input integer batch;
        input integer tile;
        reg found;
        integer i;
        begin
            batch_copy = ANY;
            next_core_command(found);
            if (!found) begin
                mismatch("no core batch command");
            end else begin
                check_field("core op", core_log[core_index][333:331], 2);
                check_field("core batch copy", core_log[core_index][330], copy);
                check_field("core batch area", core_log[core_index][329], area);
                check_field("core batch depth", core_log[core_index][313:310], depth);
                check_field("core batch k", core_log[core_index][309:306], k);
                check_field("core batch length", core_log[core_index][305:290], length);
                check_field("core batch number", core_log[core_index][289:274], batch);
                check_field("core batch tile", core_log[core_index][273:258], tile);
                for (i = 0; i < 9; i = i + 1)
                    check_value("core batch rotation entry", core_log[core_index][257 - 18 * i -: 18],
                                rotation[i][17:0]);
                for (i = 0; i < 3; i = i + 1)
                    check_value("core batch translation", core_log[core_index][95 - 32 * i -: 32],
                                translation[i]);
                batch_copy = core_log[core_index][330];
            end
        end
    endtask

    task do_expect_core_op;
        input integer op;
        reg found;
        begin
            next_core_command(found);
            if (!found) begin
                $sformat(text, "no core command, expected op %0d", op);
                mismatch(text);
            end else begin
                check_field("core op", core_log[core_index][333:331], op);
            end
        end
    endtask

    task do_expect_quiet;
        input integer cycles;
        begin
            do_expect_no_status(cycles);
            if (core_checked != core_count) begin
                $sformat(text, "unexpected core command op %0d", core_log[core_checked][333:331]);
                mismatch(text);
                core_checked = core_count;
            end
            if (claim_checked != claim_count) begin
                $sformat(text, "unexpected claim 0x%09h", claim_log[claim_checked]);
                mismatch(text);
                claim_checked = claim_count;
            end
        end
    endtask


    // releases of the areas in the mask, in any order
    task do_expect_releases;
        input [3:0] areas;
        integer waited;
        reg [3:0] pending;
        begin
            pending = areas;
            waited = 0;
            while (pending != 4'd0 && waited < WAIT_LIMIT) begin
                if (claim_checked < claim_count) begin
                    if (!claim_log[claim_checked][34] && pending[claim_log[claim_checked][33:32]]) begin
                        pending[claim_log[claim_checked][33:32]] = 1'b0;
                    end else begin
                        $sformat(text, "claim 0x%09h while releases of areas 0b%04b were expected",
                                 claim_log[claim_checked], pending);
                        mismatch(text);
                    end
                    claim_checked = claim_checked + 1;
                end else begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
            if (pending != 4'd0) begin
                $sformat(text, "no release of areas 0b%04b", pending);
                mismatch(text);
            end
        end
    endtask

    // a release after a refused claim is harmless when nothing else holds the area
    task allow_release;
        input integer area;
        begin
            wait_cycles(200);
            if (claim_checked < claim_count && !claim_log[claim_checked][34] &&
                claim_log[claim_checked][33:32] == area)
                claim_checked = claim_checked + 1;
        end
    endtask

    // status frames expected in any order, matched on their id field
    integer expected_total = 0;
    integer expected_kind [0:7];
    integer expected_code [0:7];
    integer expected_copy [0:7];
    integer expected_id [0:7];
    integer expected_tile [0:7];
    integer expected_count [0:7];
    integer expected_frames [0:7];
    integer expected_depth [0:7];
    reg     expected_seen [0:7];

    task expect_later;
        input integer kind;
        input integer code;
        input integer copy;
        input integer id;
        input integer tile;
        input integer count;
        input integer frames;
        input integer depth;
        begin
            expected_kind[expected_total]   = kind;
            expected_code[expected_total]   = code;
            expected_copy[expected_total]   = copy;
            expected_id[expected_total]     = id;
            expected_tile[expected_total]   = tile;
            expected_count[expected_total]  = count;
            expected_frames[expected_total] = frames;
            expected_depth[expected_total]  = depth;
            expected_seen[expected_total]   = 1'b0;
            expected_total = expected_total + 1;
        end
    endtask

    task do_expect_all;
        integer n;
        integer j;
        integer match;
        reg found;
        begin
            for (n = 0; n < expected_total; n = n + 1) begin
                next_status(WAIT_LIMIT, found);
                if (!found) begin
                    mismatch("status frame missing from an unordered group");
                end else begin
                    match = ANY;
                    for (j = expected_total - 1; j >= 0; j = j - 1)
                        if (!expected_seen[j] && expected_id[j] == st_id)
                            match = j;
                    if (match == ANY) begin
                        $sformat(text, "unexpected status frame kind %0d code %0d id 0x%0h", st_kind, st_code, st_id);
                        mismatch(text);
                    end else begin
                        expected_seen[match] = 1'b1;
                        check_status(expected_kind[match], expected_code[match], expected_copy[match],
                                     expected_id[match], expected_tile[match], expected_count[match],
                                     expected_frames[match], expected_depth[match]);
                    end
                end
            end
            expected_total = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // Checks run in one service process and the cases call thin wrappers,
    // because Verilator expands every task call in place and the build
    // time grows with each call site otherwise.

    localparam OP_SEND_MESSAGE           = 1;
    localparam OP_REG_WRITE_MESSAGE      = 2;
    localparam OP_REG_READ_MESSAGE       = 3;
    localparam OP_EXPECT_STATUS          = 4;
    localparam OP_EXPECT_NO_STATUS       = 5;
    localparam OP_EXPECT_REGISTER        = 6;
    localparam OP_EXPECT_CLAIM           = 7;
    localparam OP_EXPECT_SCAN            = 8;
    localparam OP_EXPECT_CORE_BUILD      = 9;
    localparam OP_EXPECT_CORE_BATCH      = 10;
    localparam OP_EXPECT_CORE_OP         = 11;
    localparam OP_EXPECT_QUIET           = 12;
    localparam OP_EXPECT_RELEASES        = 13;
    localparam OP_EXPECT_ALL             = 14;
    localparam OP_EXPECT_STATUS_REGISTER = 15;

    reg [7:0]  service_op = 8'd0;
    reg        service_busy = 1'b0;
    integer    argument [0:7];

    task call;
        input [7:0] op;
        begin
            service_op = op;
            service_busy = 1'b1;
            wait (!service_busy);
        end
    endtask

    always begin
        wait (service_busy);
        case (service_op)
            OP_SEND_MESSAGE:           do_send_message;
            OP_REG_WRITE_MESSAGE:      do_register_write_message;
            OP_REG_READ_MESSAGE:       do_register_read_message;
            OP_EXPECT_STATUS:          do_expect_status(argument[0], argument[1], argument[2], argument[3],
                                                        argument[4], argument[5], argument[6], argument[7]);
            OP_EXPECT_NO_STATUS:       do_expect_no_status(argument[0]);
            OP_EXPECT_REGISTER:        do_expect_register(argument[0], argument[1], argument[2]);
            OP_EXPECT_CLAIM:           do_expect_claim(argument[0], argument[1], argument[2], argument[3]);
            OP_EXPECT_SCAN:            do_expect_scan(argument[0], argument[1], argument[2]);
            OP_EXPECT_CORE_BUILD:      do_expect_core_build(argument[0], argument[1], argument[2], argument[3]);
            OP_EXPECT_CORE_BATCH:      do_expect_core_batch(argument[0], argument[1], argument[2], argument[3],
                                                            argument[4], argument[5], argument[6]);
            OP_EXPECT_CORE_OP:         do_expect_core_op(argument[0]);
            OP_EXPECT_QUIET:           do_expect_quiet(argument[0]);
            OP_EXPECT_RELEASES:        do_expect_releases(argument[0]);
            OP_EXPECT_ALL:             do_expect_all;
            OP_EXPECT_STATUS_REGISTER: do_expect_status_register(argument[0], argument[1]);
            default:                   mismatch("unknown service operation");
        endcase
        service_busy = 1'b0;
    end

    task send_message;
        call(OP_SEND_MESSAGE);
    endtask

    task register_write_message;
        call(OP_REG_WRITE_MESSAGE);
    endtask

    task register_read_message;
        call(OP_REG_READ_MESSAGE);
    endtask

    task expect_status;
        input integer kind;
        input integer code;
        input integer copy;
        input integer id;
        input integer tile;
        input integer count;
        input integer frames;
        input integer depth;
        begin
            argument[0] = kind;
            argument[1] = code;
            argument[2] = copy;
            argument[3] = id;
            argument[4] = tile;
            argument[5] = count;
            argument[6] = frames;
            argument[7] = depth;
            call(OP_EXPECT_STATUS);
        end
    endtask

    task expect_no_status;
        input integer cycles;
        begin
            argument[0] = cycles;
            call(OP_EXPECT_NO_STATUS);
        end
    endtask

    task expect_register;
        input [15:0] address;
        input [31:0] expected;
        input [31:0] mask;
        begin
            argument[0] = address;
            argument[1] = expected;
            argument[2] = mask;
            call(OP_EXPECT_REGISTER);
        end
    endtask

    task expect_claim;
        input integer take;
        input integer area;
        input integer id;
        input integer length;
        begin
            argument[0] = take;
            argument[1] = area;
            argument[2] = id;
            argument[3] = length;
            call(OP_EXPECT_CLAIM);
        end
    endtask

    task expect_scan;
        input integer start;
        input integer area;
        input integer length;
        begin
            argument[0] = start;
            argument[1] = area;
            argument[2] = length;
            call(OP_EXPECT_SCAN);
        end
    endtask

    task expect_core_build;
        input integer copy;
        input integer area;
        input integer count;
        input integer depth;
        begin
            argument[0] = copy;
            argument[1] = area;
            argument[2] = count;
            argument[3] = depth;
            call(OP_EXPECT_CORE_BUILD);
        end
    endtask

    task expect_core_batch;
        input integer copy;
        input integer area;
        input integer depth;
        input integer k;
        input integer length;
        input integer batch;
        input integer tile;
        begin
            argument[0] = copy;
            argument[1] = area;
            argument[2] = depth;
            argument[3] = k;
            argument[4] = length;
            argument[5] = batch;
            argument[6] = tile;
            call(OP_EXPECT_CORE_BATCH);
        end
    endtask

    task expect_core_op;
        input integer op;
        begin
            argument[0] = op;
            call(OP_EXPECT_CORE_OP);
        end
    endtask

    task expect_quiet;
        input integer cycles;
        begin
            argument[0] = cycles;
            call(OP_EXPECT_QUIET);
        end
    endtask

    task expect_releases;
        input [3:0] areas;
        begin
            argument[0] = areas;
            call(OP_EXPECT_RELEASES);
        end
    endtask

    task expect_all;
        call(OP_EXPECT_ALL);
    endtask

    task expect_status_register;
        input [31:0] expected;
        input [31:0] mask;
        begin
            argument[0] = expected;
            argument[1] = mask;
            call(OP_EXPECT_STATUS_REGISTER);
        end
    endtask

    // ------------------------------------------------------------------
    // case control

    task reset_all;
        integer i;
        begin
            rst      <= 1'b1;
            rst_io   <= 1'b1;
            rst_core <= 1'b1;
            inband_link <= 1'b1;
            rx_clock_running <= 1'b1;
            phy_link <= 1'b1;
            data_refused <= 1'b0;
            for (i = 0; i < 11; i = i + 1)
                io_counter[i] = 32'h01000000 * (i + 1) + 32'h00010203 * i + 32'h11;
            emulator_defaults;
            wait_cycles(10);
            host_head = host_tail;
            rst <= 1'b0;
            wait_cycles(5);
            rst_io   <= 1'b0;
            rst_core <= 1'b0;
            wait_cycles(10);
        end
    endtask

    task begin_case;
        input [8*48:1] name;
        begin
            case_name = name;
            case_errors = 0;
            $display("case %0s", name);
            reset_all;
            case_first_message = msg_count;
            status_cursor = msg_count;
            response_cursor = msg_count;
            aborts_reported = 0;
            refused_reported = 0;
            claim_checked = claim_count;
            scan_checked = scan_count;
            core_checked = core_count;
            case_protocol_errors = protocol_errors;
            case_gap_errors = gap_errors;
            case_late_errors = late_errors;
            case_early_releases = request_early_releases;
            case_held_takes = held_takes;
        end
    endtask

    task start_with_poll_off;
        input [8*48:1] name;
        begin
            begin_case(name);
            write_register(REG_CONTROL, 32'h0);
        end
    endtask

    task end_case;
        integer m;
        integer i;
        begin
            wait_cycles(50);
            for (m = case_first_message; m < msg_count; m = m + 1) begin
                if (!msg_used[m]) begin
                    $sformat(text, "unexpected engine message of type 0x%02h, %0d bytes, kind %0d code %0d",
                             msg_byte(m, 0), msg_length[m], msg_byte(m, 1), msg_byte(m, 2));
                    mismatch(text);
                end
            end
            if (core_checked != core_count) begin
                $sformat(text, "%0d unexpected core command(s), first op %0d", core_count - core_checked,
                         core_log[core_checked][333:331]);
                mismatch(text);
            end
            if (claim_checked != claim_count) begin
                $sformat(text, "%0d unexpected claim(s), first 0x%09h", claim_count - claim_checked,
                         claim_log[claim_checked]);
                mismatch(text);
            end
            for (i = scan_checked; i < scan_count; i = i + 1)
                if (scan_log[i][17])
                    mismatch("unexpected scan reader start");
            if (protocol_errors != case_protocol_errors)
                mismatch("core command while the same job was running, or an unknown core op");
            if (gap_errors != case_gap_errors)
                mismatch("result frame sent after a dropped frame of the same batch");
            if (late_errors != case_late_errors)
                mismatch("result frame sent after its batch's end status, or counted in the next");
            if (request_early_releases != case_early_releases)
                mismatch("core reset request released before ctrl saw core in reset");
            if (held_takes != case_held_takes)
                mismatch("host byte taken while the command FIFO was held");
            if (case_errors == 0) begin
                cases_passed = cases_passed + 1;
                $display("PASS %0s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("FAIL %0s (%0d mismatches)", case_name, case_errors);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // cases


    // phy_reset_n timing after the ctrl reset
    integer reset_release_cycle = 0;
    integer phy_release_cycle = 0;
    reg     phy_reset_seen = 1'b0;

    always @(posedge clk) begin
        phy_reset_seen <= phy_reset_n;
        if (rst)
            reset_release_cycle <= cycle + 1;
        if (phy_reset_n && !phy_reset_seen)
            phy_release_cycle <= cycle;
    end

    task compare_with_model;
        input [8*48:1]  what;
        input [479:0]   reference;
        input integer   length;
        integer i;
        begin
            check_value(what, message_length, length);
            for (i = 0; i < length && i < message_length; i = i + 1)
                if (message[i] !== reference[8 * (length - 1 - i) +: 8]) begin
                    $sformat(text, "%0s byte %0d = 0x%02h, model 0x%02h", what, i, message[i],
                             reference[8 * (length - 1 - i) +: 8]);
                    mismatch(text);
                end
        end
    endtask

    task case_model_packing;
        begin
            begin_case("message packing agrees with the model");
            register_count = 2;
            register_address[0] = 16'h0010;
            register_data[0] = 32'h0000ABCD;
            register_address[1] = 16'h0040;
            register_data[1] = 1500;
            pack_reg_write(16'h1234);
            compare_with_model("REG_WRITE", MODEL_REG_WRITE, MODEL_REG_WRITE_LEN);

            register_count = 3;
            register_address[0] = 16'h0000;
            register_address[1] = 16'h0004;
            register_address[2] = 16'h0020;
            pack_reg_read(16'h0042);
            compare_with_model("REG_READ", MODEL_REG_READ, MODEL_REG_READ_LEN);

            pack_build(1, 16'h0105, 16384, 6);
            compare_with_model("BUILD", MODEL_BUILD, MODEL_BUILD_LEN);

            default_transform;
            pack_batch(0, 16'h0A01, 16'h0105, 16'h0033, 300, 3);
            compare_with_model("BATCH", MODEL_BATCH, MODEL_BATCH_LEN);

            pack_abort(16'h5555);
            compare_with_model("ABORT", MODEL_ABORT, MODEL_ABORT_LEN);
            end_case;
        end
    endtask

    task case_register_reset;
        integer i;
        begin
            begin_case("register reset values");
            i = 0;
            while (!phy_reset_n && i < 10 * PHY_RESET_CYCLES) begin
                @(posedge clk);
                i = i + 1;
            end
            wait_cycles(2);
            if (phy_release_cycle - reset_release_cycle < PHY_RESET_CYCLES - 2 ||
                phy_release_cycle - reset_release_cycle > PHY_RESET_CYCLES + 2) begin
                $sformat(text, "phy_reset_n low for %0d cycles after the ctrl reset, expected %0d",
                         phy_release_cycle - reset_release_cycle, PHY_RESET_CYCLES);
                mismatch(text);
            end
            check_value("mac_address port", mac_address, 48'h024E4B4E4E01);
            check_value("ip_address port", ip_address, 32'hC0A80A02);
            check_value("udp_port port", udp_port, 16'h4E4E);

            register_count = 13;
            register_address[0]  = REG_ID;
            register_address[1]  = REG_VERSION;
            register_address[2]  = REG_MAC_HIGH;
            register_address[3]  = REG_MAC_LOW;
            register_address[4]  = REG_IP_ADDRESS;
            register_address[5]  = REG_UDP_PORT;
            register_address[6]  = REG_STATUS;
            register_address[7]  = REG_COPY_TILES;
            register_address[8]  = REG_LAST_BUILD;
            register_address[9]  = REG_CONTROL;
            register_address[10] = REG_MDIO_CMD;
            register_address[11] = REG_TIMEOUT;
            register_address[12] = REG_RADIUS;
            register_read_message;
            check_value("ID", read_values[0], 32'h4E4B4E4E);
            check_value("VERSION", read_values[1], 32'h00010004);
            check_value("MAC_HIGH", read_values[2], 32'h0000024E);
            check_value("MAC_LOW", read_values[3], 32'h4B4E4E01);
            check_value("IP_ADDRESS", read_values[4], 32'hC0A80A02);
            check_value("UDP_PORT", read_values[5], 32'h00004E4E);
            // link up waits for the first PHY poll
            check_value("STATUS without bit 0", read_values[6] & 32'hFFFFFFFE, 32'h00000002);
            check_value("COPY_TILES", read_values[7], 32'h0);
            check_value("LAST_BUILD", read_values[8], 32'h0);
            check_value("CONTROL", read_values[9], 32'h00000002);
            check_value("MDIO_COMMAND", read_values[10], 32'h0);
            check_value("TIMEOUT", read_values[11], 32'h0000C350);
            check_value("RADIUS_SQUARED", read_values[12], 32'hFFFFFFFF);

            // a poll may be running, so busy is left open
            expect_register(REG_MDIO_DATA, 32'h0, 32'h7FFFFFFF);

            register_count = 23;
            for (i = 0; i < 23; i = i + 1)
                register_address[i] = 16'h0100 + 4 * i;
            register_read_message;
            for (i = 0; i < 8; i = i + 1)
                check_value("io counter 0x100-0x11C", read_values[i], io_counter[i]);
            check_value("RESULT_FRAMES", read_values[13], io_counter[8]);
            check_value("SATURATED", read_values[14], io_counter[9]);
            check_value("TX_FRAMES", read_values[17], io_counter[10]);
            for (i = 8; i < 23; i = i + 1)
                if (i != 13 && i != 14 && i != 17)
                    check_value("ctrl counter", read_values[i], 0);

            wait_cycles(2 * MDIO_POLL_CYCLES + 3000);
            expect_register(REG_STATUS, 32'h00000003, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_register_access;
        integer i;
        begin
            start_with_poll_off("register writes and reads");
            register_count = 6;
            register_address[0] = REG_MAC_HIGH;   register_data[0] = 32'h0000ABCD;
            register_address[1] = REG_MAC_LOW;    register_data[1] = 32'h01020304;
            register_address[2] = REG_IP_ADDRESS; register_data[2] = 32'h0A000001;
            register_address[3] = REG_UDP_PORT;   register_data[3] = 32'h00001234;
            register_address[4] = REG_TIMEOUT;    register_data[4] = 32'h00001000;
            register_address[5] = REG_RADIUS;     register_data[5] = 32'h0003D090;
            register_write_message;
            register_count = 6;
            register_address[0] = REG_MAC_HIGH;
            register_address[1] = REG_MAC_LOW;
            register_address[2] = REG_IP_ADDRESS;
            register_address[3] = REG_UDP_PORT;
            register_address[4] = REG_TIMEOUT;
            register_address[5] = REG_RADIUS;
            register_read_message;
            check_value("MAC_HIGH after write", read_values[0], 32'h0000ABCD);
            check_value("MAC_LOW after write", read_values[1], 32'h01020304);
            check_value("IP_ADDRESS after write", read_values[2], 32'h0A000001);
            check_value("UDP_PORT after write", read_values[3], 32'h00001234);
            check_value("TIMEOUT after write", read_values[4], 32'h00001000);
            check_value("RADIUS_SQUARED after write", read_values[5], 32'h0003D090);
            check_value("mac_address port", mac_address, 48'hABCD01020304);
            check_value("ip_address port", ip_address, 32'h0A000001);
            check_value("udp_port port", udp_port, 16'h1234);

            // message order within one message
            register_count = 2;
            register_address[0] = REG_TIMEOUT; register_data[0] = 32'h00000111;
            register_address[1] = REG_TIMEOUT; register_data[1] = 32'h00000222;
            register_write_message;
            register_count = 3;
            register_address[0] = REG_TIMEOUT;
            register_address[1] = REG_ID;
            register_address[2] = REG_TIMEOUT;
            register_read_message;
            check_value("TIMEOUT, last of two writes", read_values[0], 32'h00000222);
            check_value("ID between two reads", read_values[1], 32'h4E4B4E4E);
            check_value("TIMEOUT read twice", read_values[2], 32'h00000222);

            // read-only registers keep their values
            register_count = 8;
            register_address[0] = REG_ID;          register_data[0] = 32'h0;
            register_address[1] = REG_VERSION;     register_data[1] = 32'hFFFFFFFF;
            register_address[2] = REG_STATUS;      register_data[2] = 32'hFFFFFFFF;
            register_address[3] = REG_COPY_TILES;  register_data[3] = 32'h12345678;
            register_address[4] = REG_LAST_BUILD;  register_data[4] = 32'h0F0F0F0F;
            register_address[5] = REG_MDIO_DATA;   register_data[5] = 32'h0000FFFF;
            register_address[6] = CNT_BUILDS_DONE; register_data[6] = 32'h5;
            register_address[7] = 16'h0100;        register_data[7] = 32'h7;
            register_write_message;
            register_read_message;
            check_value("ID after write", read_values[0], 32'h4E4B4E4E);
            check_value("VERSION after write", read_values[1], 32'h00010004);
            check_value("STATUS after write", read_values[2], 32'h00000003);
            check_value("COPY_TILES after write", read_values[3], 32'h0);
            check_value("LAST_BUILD after write", read_values[4], 32'h0);
            check_value("MDIO_DATA after write", read_values[5], 32'h0);
            check_value("BUILDS_DONE after write", read_values[6], 32'h0);
            check_value("RX_GOOD after write", read_values[7], io_counter[0]);

            // unused addresses, written and read
            register_count = 12;
            register_address[0]  = 16'h0008;
            register_address[1]  = 16'h000C;
            register_address[2]  = 16'h0038;
            register_address[3]  = 16'h003C;
            register_address[4]  = 16'h0048;
            register_address[5]  = 16'h0080;
            register_address[6]  = 16'h00FC;
            register_address[7]  = 16'h015C;
            register_address[8]  = 16'h0200;
            register_address[9]  = 16'hFFFC;
            register_address[10] = 16'h8000;
            register_address[11] = 16'h0002;
            for (i = 0; i < 12; i = i + 1)
                register_data[i] = 32'hA5A5A5A5 + i;
            register_write_message;
            register_read_message;
            for (i = 0; i < 12; i = i + 1)
                if (read_values[i] !== 32'h0) begin
                    $sformat(text, "unused address 0x%04h reads 0x%08h", register_address[i], read_values[i]);
                    mismatch(text);
                end

            // largest read message
            register_count = 64;
            for (i = 0; i < 64; i = i + 1)
                register_address[i] = (i % 2) ? REG_ID : REG_VERSION;
            register_read_message;
            for (i = 0; i < 64; i = i + 1)
                check_value("64-read message", read_values[i], (i % 2) ? 32'h4E4B4E4E : 32'h00010004);

            // abort bit with no batch, poll bit
            write_register(REG_CONTROL, 32'h00000003);
            expect_register(REG_CONTROL, 32'h00000002, 32'hFFFFFFFF);
            write_register(REG_CONTROL, 32'h00000000);
            expect_register(REG_CONTROL, 32'h00000000, 32'hFFFFFFFF);
            expect_quiet(200);
            end_case;
        end
    endtask

    // bytes 4 on of a malformed message are filler
    task send_raw;
        input [7:0]   first;
        input [7:0]   second;
        input integer length;
        integer i;
        begin
            message[0] = first;
            message[1] = second;
            message[2] = 8'h10;
            message[3] = 8'h01;
            for (i = 4; i < length; i = i + 1)
                message[i] = 8'h00;
            message_length = length;
            send_message;
        end
    endtask

    task case_malformed;
        begin
            start_with_poll_off("malformed messages dropped and counted");
            set_area(TILE0, 16'h1001, 640);
            send_raw(8'h01, 8'd0, 4);
            send_raw(8'h01, 8'd2, 10);
            send_raw(8'h01, 8'd1, 11);
            send_raw(8'h01, 8'd65, 394);
            send_raw(8'h02, 8'd65, 134);
            send_raw(8'h02, 8'd1, 5);
            send_raw(8'h02, 8'd0, 1);
            pack_build(0, 16'h1001, 640, 1);
            message_length = 7;
            send_message;
            pack_build(0, 16'h1001, 640, 1);
            message[8] = 8'h00;
            message_length = 9;
            send_message;
            default_transform;
            pack_batch(0, 1, 16'h1001, 16'h2001, 10, 1);
            message_length = 59;
            send_message;
            pack_batch(0, 1, 16'h1001, 16'h2001, 10, 1);
            message[60] = 8'h00;
            message_length = 61;
            send_message;
            pack_abort(16'h0001);
            message_length = 3;
            send_message;
            pack_abort(16'h0001);
            message[4] = 8'h00;
            message_length = 5;
            send_message;
            send_raw(8'h33, 8'd0, 4);
            send_raw(8'h81, 8'd1, 4);
            expect_quiet(300);
            expect_register(CNT_RX_UNKNOWN, io_counter[3] + 15, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_REFUSED, 0, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    // ------------------------------------------------------------------
    // build and batch steps

    task send_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        begin
            pack_build(area, tile_id, count, depth);
            send_message;
        end
    endtask

    task send_batch;
        input integer area;
        input integer batch;
        input integer tile_id;
        input integer scan_id;
        input integer length;
        input integer k;
        begin
            pack_batch(area, batch, tile_id, scan_id, length, k);
            send_message;
        end
    endtask

    // an accepted build up to its core command; build_copy holds the copy used
    task start_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        input integer copy;
        begin
            send_build(area, tile_id, count, depth);
            expect_claim(1, area, tile_id, count);
            expect_core_build(copy, area, count, depth);
        end
    endtask

    task finish_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        begin
            expect_status(BUILD_DONE, OK, build_copy, tile_id, tile_id, count, (count + 15) / 16, depth);
            expect_release(area);
        end
    endtask

    task run_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        input integer copy;
        begin
            start_build(area, tile_id, count, depth, copy);
            finish_build(area, tile_id, count, depth);
        end
    endtask

    function integer frames_of;
        input integer length;
        input integer k;
        frames_of = (length + records_per_frame(k) - 1) / records_per_frame(k);
    endfunction

    // an accepted batch up to its start; batch_copy holds the copy used
    task start_batch;
        input integer area;
        input integer batch;
        input integer tile_id;
        input integer scan_id;
        input integer length;
        input integer k;
        input integer copy;
        input integer depth;
        begin
            send_batch(area, batch, tile_id, scan_id, length, k);
            expect_claim(1, 2 + area, scan_id, length);
            expect_scan(1, area, length);
            expect_core_batch(copy, ANY, depth, k, length, batch, tile_id);
        end
    endtask

    task finish_batch;
        input integer area;
        input integer batch;
        input integer tile_id;
        input integer length;
        input integer k;
        begin
            expect_status(BATCH_DONE, OK, batch_copy, batch, tile_id, length, frames_of(length, k), ANY);
            expect_release(2 + area);
        end
    endtask

    function [31:0] status_word;
        input integer batch_running;
        input integer batch_waiting;
        input integer build_running;
        input integer copy0;
        input integer copy1;
        input [3:0]   areas;
        status_word = 32'h3 | (batch_running << 2) | (batch_waiting << 3) | (build_running << 4) |
                      (copy0 << 5) | (copy1 << 7) | (areas << 9);
    endfunction

    // the area bits are reported apart from the rest
    task do_expect_status_register;
        input [31:0] expected;
        input [31:0] mask;
        begin
            register_count = 1;
            register_address[0] = REG_STATUS;
            do_register_read_message;
            register_value = read_values[0];
            if ((register_value & mask & ~32'h1E00) !== (expected & mask & ~32'h1E00)) begin
                $sformat(text, "STATUS = 0x%08h, expected 0x%08h under mask 0x%08h (area bits aside)",
                         register_value, expected, mask & ~32'h1E00);
                mismatch(text);
            end
            if ((register_value & mask & 32'h1E00) !== (expected & mask & 32'h1E00)) begin
                $sformat(text, "STATUS areas complete (12:9) = 0b%04b, expected 0b%04b",
                         register_value[12:9], expected[12:9]);
                mismatch(text);
            end
        end
    endtask

    // copy states and tiles for one copy only
    task expect_copy;
        input integer copy;
        input integer state;
        input integer tile_id;
        begin
            expect_register(REG_STATUS, state << (5 + 2 * copy), 32'h3 << (5 + 2 * copy));
            if (state == 2)
                expect_register(REG_COPY_TILES, tile_id << (16 * copy), 32'hFFFF << (16 * copy));
        end
    endtask

    task case_build_accepted;
        integer c;
        begin
            start_with_poll_off("BUILD accepted");
            set_area(TILE1, 16'h0105, 16384);
            build_hold <= 1'b1;
            build_rows_override <= 1000;
            start_build(1, 16'h0105, 16384, 6, ANY);
            c = build_copy;
            expect_status_register(status_word(0, 0, 1, c == 0, c == 1, 4'b0010), 32'hFFFFFFFF);
            expect_no_status(300);
            build_hold <= 1'b0;
            expect_status(BUILD_DONE, OK, c, 16'h0105, 16'h0105, plant ? 16383 : 16384, 1000, 6);
            expect_release(TILE1);
            expect_status_register(status_word(0, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b0010),
                            32'hFFFFFFFF);
            expect_register(REG_COPY_TILES, 16'h0105 << (16 * c), 32'hFFFF << (16 * c));
            expect_register(REG_LAST_BUILD, 32'h03E80006, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_DONE, 1, 32'hFFFFFFFF);

            // an EMPTY copy comes first
            build_rows_override <= ANY;
            set_area(TILE0, 16'h0200, 16);
            run_build(0, 16'h0200, 16, 1, 1 - c);
            expect_register(REG_COPY_TILES, (16'h0105 << (16 * c)) | (16'h0200 << (16 * (1 - c))), 32'hFFFFFFFF);
            expect_register(REG_LAST_BUILD, 32'h00010001, 32'hFFFFFFFF);

            // then the READY copy built first
            run_build(1, 16'h0105, 16384, 8, c);
            expect_register(REG_LAST_BUILD, 32'h04000008, 32'hFFFFFFFF);

            // a copy holding the tile just built becomes EMPTY
            run_build(0, 16'h0200, 16, 0, 1 - c);
            run_build(0, 16'h0200, 16, 0, c);
            expect_status_register(status_word(0, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b0011),
                            32'hFFFFFFFF);
            expect_register(REG_COPY_TILES, 16'h0200 << (16 * c), 32'hFFFF << (16 * c));
            expect_register(CNT_BUILDS_DONE, 5, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_REFUSED, 0, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task refuse_build;
        input integer area;
        input integer tile_id;
        input integer count;
        input integer depth;
        input integer code;
        begin
            send_build(area, tile_id, count, depth);
            expect_refusal(BUILD_REFUSED, code, tile_id, tile_id);
        end
    endtask

    task case_build_refusals;
        integer c;
        begin
            start_with_poll_off("BUILD refusals in order");
            set_area(TILE0, 16'h0007, 640);

            // depth check, no claim
            refuse_build(0, 16'h0007, 0, 0, BAD_LENGTH);
            refuse_build(0, 16'h0007, 16385, 6, BAD_LENGTH);
            refuse_build(2, 16'h0007, 640, 1, BAD_LENGTH);
            refuse_build(255, 16'h0007, 0, 12, BAD_LENGTH);
            refuse_build(0, 16'h0007, 0, 12, BAD_LENGTH);
            refuse_build(0, 16'h0007, 16384, 9, BAD_DEPTH);
            refuse_build(0, 16'h0007, 640, 9, BAD_DEPTH);
            refuse_build(0, 16'h0007, 640, 255, BAD_DEPTH);
            refuse_build(0, 16'h0007, 15, 1, BAD_DEPTH);
            refuse_build(0, 16'h0007, 7, 1, BAD_DEPTH);
            refuse_build(0, 16'h0007, 641, 1, BAD_DEPTH);
            refuse_build(0, 16'h0007, 16384, 5, BAD_DEPTH);
            refuse_build(0, 16'h0007, 2560, 1, BAD_DEPTH);
            expect_quiet(100);

            // the area, through the claim
            send_build(0, 16'h0007, 639, 1);
            expect_claim(1, TILE0, 16'h0007, 639);
            expect_refusal(BUILD_REFUSED, INCOMPLETE, 16'h0007, 16'h0007);
            allow_release(TILE0);
            send_build(0, 16'h0008, 640, 1);
            expect_claim(1, TILE0, 16'h0008, 640);
            expect_refusal(BUILD_REFUSED, INCOMPLETE, 16'h0008, 16'h0008);
            allow_release(TILE0);
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0000), 32'hFFFFFFFF);

            // BUSY comes before INCOMPLETE and after the depth check
            set_area(TILE1, 16'h0009, 1000);
            build_hold <= 1'b1;
            start_build(1, 16'h0009, 1000, 2, ANY);
            c = build_copy;
            refuse_build(0, 16'h0007, 640, 1, BUSY);
            refuse_build(0, 16'h0008, 640, 1, BUSY);
            refuse_build(1, 16'h0009, 1000, 2, BUSY);
            refuse_build(0, 16'h0007, 0, 1, BAD_LENGTH);
            refuse_build(0, 16'h0007, 640, 9, BAD_DEPTH);
            expect_quiet(100);
            build_hold <= 1'b0;
            finish_build(1, 16'h0009, 1000, 2);
            expect_register(CNT_BUILDS_REFUSED, 20, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_DONE, 1, 32'hFFFFFFFF);

            // limits that pass
            run_build(0, 16'h0007, 640, 1, 1 - c);
            set_area(TILE0, 16'h000A, 16);
            run_build(0, 16'h000A, 16, 1, c);
            set_area(TILE1, 16'h000B, 1);
            run_build(1, 16'h000B, 1, 0, 1 - c);
            set_area(TILE1, 16'h000C, 16384);
            run_build(1, 16'h000C, 16384, 6, c);
            end_case;
        end
    endtask

    task wait_core_idle;
        integer waited;
        begin
            waited = 0;
            while ((batch_active || build_active || event_head != event_tail || event_core_valid || event_valid) &&
                   waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wait_cycles(5);
        end
    endtask

    task case_batch_run;
        integer c;
        integer last_frame;
        integer i;
        begin
            start_with_poll_off("BATCH accepted and run");
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;

            // five frames across the wrap of frames_sent, held in io
            set_area(SCAN1, 16'h0033, 300);
            frames_sent_preset <= 16'hFFFC;
            io_send <= 1'b0;
            wait_cycles(3);
            default_transform;
            start_batch(1, 16'h0A01, 16'h0021, 16'h0033, 300, 3, c, 2);
            expect_status_register(status_word(1, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b1001),
                            32'hFFFFFFFF);
            wait_core_idle;
            expect_no_status(300);
            send_budget <= 4;
            io_send <= 1'b1;
            wait_cycles(200);
            check_value("frames_sent after four frames", frames_sent, 16'h0000);
            expect_no_status(300);
            expect_status_register(status_word(1, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b1001),
                            32'h0000001C);
            send_budget <= ANY;
            finish_batch(1, 16'h0A01, 16'h0021, 300, 3);
            last_frame = frames_sent_cycle;
            check_value("frames_sent after the batch", frames_sent, 16'h0001);
            if (st_cycle <= last_frame) begin
                $sformat(text, "BATCH_DONE at cycle %0d, last frame left at cycle %0d", st_cycle, last_frame);
                mismatch(text);
            end
            expect_status_register(status_word(0, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b1001),
                            32'h0000001C);
            expect_register(CNT_BATCHES_DONE, 1, 32'hFFFFFFFF);

            // longest scan at k = 1
            frame_cycles <= 2;
            send_cycles <= 2;
            set_area(SCAN0, 16'h0034, 32768);
            start_batch(0, 16'h0A02, 16'h0021, 16'h0034, 32768, 1, c, 2);
            finish_batch(0, 16'h0A02, 16'h0021, 32768, 1);

            // k = 8 and another transform
            for (i = 0; i < 9; i = i + 1)
                rotation[i] = (i % 2) ? -131072 + 4099 * i : 131071 - 7919 * i;
            translation[0] = 32'h80000000;
            translation[1] = 32'h00000001;
            translation[2] = 32'hFFFFFFFF;
            set_area(SCAN1, 16'h0035, 57);
            start_batch(1, 16'hFFFF, 16'h0021, 16'h0035, 57, 8, c, 2);
            finish_batch(1, 16'hFFFF, 16'h0021, 57, 8);
            default_transform;
            expect_register(CNT_BATCHES_DONE, 3, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task refuse_batch;
        input integer area;
        input integer batch;
        input integer tile_id;
        input integer scan_id;
        input integer length;
        input integer k;
        input integer code;
        begin
            send_batch(area, batch, tile_id, scan_id, length, k);
            expect_refusal(BATCH_REFUSED, code, batch, tile_id);
        end
    endtask

    task case_batch_refusals;
        integer c;
        begin
            start_with_poll_off("BATCH refusals in order");
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0044, 500);
            default_transform;

            // fields, no claim
            refuse_batch(0, 16'h0B10, 16'h0021, 16'h0044, 500, 0, BAD_K);
            refuse_batch(0, 16'h0B11, 16'h0021, 16'h0044, 500, 9, BAD_K);
            refuse_batch(0, 16'h0B12, 16'h0021, 16'h0044, 500, 255, BAD_K);
            refuse_batch(0, 16'h0B13, 16'h0021, 16'h0044, 0, 9, BAD_K);
            refuse_batch(0, 16'h0B14, 16'h0021, 16'h0044, 0, 1, BAD_LENGTH);
            refuse_batch(0, 16'h0B15, 16'h0021, 16'h0044, 32769, 1, BAD_LENGTH);
            refuse_batch(0, 16'h0B16, 16'h0021, 16'h0044, 65535, 1, BAD_LENGTH);
            refuse_batch(2, 16'h0B17, 16'h0021, 16'h0044, 500, 1, BAD_LENGTH);
            rotation[0] = 131072;
            refuse_batch(0, 16'h0B18, 16'h0021, 16'h0044, 500, 1, BAD_TRANSFORM);
            refuse_batch(0, 16'h0B19, 16'h0021, 16'h0044, 0, 1, BAD_LENGTH);
            refuse_batch(0, 16'h0B1A, 16'h0021, 16'h0044, 500, 0, BAD_K);
            refuse_batch(0, 16'h0B1B, 16'h0099, 16'h0044, 500, 1, BAD_TRANSFORM);
            default_transform;
            rotation[8] = -131073;
            refuse_batch(0, 16'h0B1C, 16'h0021, 16'h0044, 500, 1, BAD_TRANSFORM);
            default_transform;
            rotation[4] = 32'h7FFFFFFF;
            refuse_batch(0, 16'h0B1D, 16'h0021, 16'h0044, 500, 1, BAD_TRANSFORM);
            default_transform;
            rotation[5] = 32'h80000000;
            refuse_batch(0, 16'h0B1E, 16'h0021, 16'h0044, 500, 1, BAD_TRANSFORM);
            default_transform;
            refuse_batch(0, 16'h0B1F, 16'h0099, 16'h0044, 500, 1, NO_TILE);
            refuse_batch(0, 16'h0B20, 16'h0099, 16'h0045, 499, 1, NO_TILE);
            expect_quiet(100);

            // the scan area, through the claim
            send_batch(0, 16'h0B21, 16'h0021, 16'h0045, 500, 1);
            expect_claim(1, SCAN0, 16'h0045, 500);
            expect_refusal(BATCH_REFUSED, WRONG_SCAN, 16'h0B21, 16'h0021);
            allow_release(SCAN0);
            send_batch(0, 16'h0B22, 16'h0021, 16'h0045, 10, 1);
            expect_claim(1, SCAN0, 16'h0045, 10);
            expect_refusal(BATCH_REFUSED, WRONG_SCAN, 16'h0B22, 16'h0021);
            allow_release(SCAN0);
            send_batch(0, 16'h0B23, 16'h0021, 16'h0044, 499, 1);
            expect_claim(1, SCAN0, 16'h0044, 499);
            expect_refusal(BATCH_REFUSED, INCOMPLETE, 16'h0B23, 16'h0021);
            allow_release(SCAN0);
            send_batch(0, 16'h0B24, 16'h0021, 16'h0044, 501, 1);
            expect_claim(1, SCAN0, 16'h0044, 501);
            expect_refusal(BATCH_REFUSED, INCOMPLETE, 16'h0B24, 16'h0021);
            allow_release(SCAN0);

            // one running, a refused claim on its area keeps the lock, one waiting, then BUSY
            batch_hold <= 1'b1;
            start_batch(0, 16'h0B01, 16'h0021, 16'h0044, 500, 2, c, 2);
            send_batch(0, 16'h0B25, 16'h0021, 16'h0046, 500, 1);
            expect_claim(1, SCAN0, 16'h0046, 500);
            expect_refusal(BATCH_REFUSED, WRONG_SCAN, 16'h0B25, 16'h0021);
            wait_cycles(200);
            check_value("lock of scan area 0 after a refused claim", area_locked[SCAN0], 1);
            send_batch(0, 16'h0B02, 16'h0021, 16'h0044, 500, 3);
            expect_claim(1, SCAN0, 16'h0044, 500);
            expect_status_register(status_word(1, 1, 0, 0, 0, 4'b0), 32'h0000001C);
            refuse_batch(0, 16'h0B03, 16'h0021, 16'h0044, 500, 1, BUSY);
            refuse_batch(1, 16'h0B04, 16'h0099, 16'h0044, 500, 1, BUSY);
            refuse_batch(0, 16'h0B05, 16'h0021, 16'h0044, 500, 9, BAD_K);
            expect_quiet(200);

            // the area stays claimed until the second batch ends, each batch releasing its own claim
            batch_hold <= 1'b0;
            allow_release(SCAN0);
            expect_status(BATCH_DONE, OK, c, 16'h0B01, 16'h0021, 500, frames_of(500, 2), ANY);
            expect_scan(1, 0, 500);
            expect_core_batch(c, ANY, 2, 3, 500, 16'h0B02, 16'h0021);
            check_value("lock of scan area 0 between the batches", area_locked[SCAN0], 1);
            finish_batch(0, 16'h0B02, 16'h0021, 500, 3);
            expect_register(CNT_BATCHES_REFUSED, 25, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_DONE, 2, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_batch_waits_for_build;
        integer c;
        begin
            start_with_poll_off("BATCH waiting for a build of its tile");
            set_area(TILE0, 16'h000E, 2048);
            set_area(SCAN0, 16'h0050, 100);
            build_hold <= 1'b1;
            start_build(0, 16'h000E, 2048, 3, ANY);
            c = build_copy;
            default_transform;
            send_batch(0, 16'h0C01, 16'h000E, 16'h0050, 100, 4);
            expect_claim(1, SCAN0, 16'h0050, 100);
            expect_status_register(status_word(0, 1, 1, (c == 0) ? 1 : 0, (c == 1) ? 1 : 0, 4'b0), 32'h000001FC);
            expect_quiet(500);
            check_value("scan reader starts while waiting", scan_count - scan_checked, 0);
            build_hold <= 1'b0;
            finish_build(0, 16'h000E, 2048, 3);
            expect_scan(1, 0, 100);
            expect_core_batch(c, ANY, 3, 4, 100, 16'h0C01, 16'h000E);
            finish_batch(0, 16'h0C01, 16'h000E, 100, 4);
            end_case;
        end
    endtask

    task case_batch_queue;
        integer copy_a;
        integer copy_b;
        integer last_frame;
        integer first_event;
        begin
            start_with_poll_off("BATCH queue, copy choice and swap");
            default_transform;
            set_area(TILE0, 16'h000A, 1000);
            run_build(0, 16'h000A, 1000, 2, ANY);
            copy_a = build_copy;
            copy_b = 1 - copy_a;
            set_area(TILE1, 16'h000B, 2000);
            run_build(1, 16'h000B, 2000, 3, copy_b);
            set_area(SCAN0, 16'h0061, 200);
            set_area(SCAN1, 16'h0062, 150);

            // one running, one waiting on the other copy: no room for a build or a batch
            batch_hold <= 1'b1;
            start_batch(0, 16'h0D01, 16'h000A, 16'h0061, 200, 2, copy_a, 2);
            send_batch(1, 16'h0D02, 16'h000B, 16'h0062, 150, 5);
            expect_claim(1, SCAN1, 16'h0062, 150);
            expect_status_register(status_word(1, 1, 0, 2, 2, 4'b0), 32'h000001FC);
            refuse_build(0, 16'h000A, 1000, 2, BUSY);
            refuse_batch(0, 16'h0D03, 16'h000A, 16'h0061, 200, 1, BUSY);
            expect_quiet(300);

            // the waiting batch starts only after the running one's frames have left
            io_send <= 1'b0;
            batch_hold <= 1'b0;
            wait_core_idle;
            batch_hold <= 1'b1;
            first_event = event_taken_cycle;
            expect_quiet(400);
            io_send <= 1'b1;
            expect_status(BATCH_DONE, OK, copy_a, 16'h0D01, 16'h000A, 200, frames_of(200, 2), ANY);
            last_frame = frames_sent_cycle;
            expect_release(SCAN0);
            expect_scan(1, 1, 150);
            if (scan_log_cycle[scan_checked - 1] <= first_event)
                mismatch("scan reader started before the running batch's core event");
            expect_core_batch(copy_b, ANY, 3, 5, 150, 16'h0D02, 16'h000B);
            if (core_log_cycle[core_index] <= last_frame) begin
                $sformat(text, "second batch started at cycle %0d, first batch's last frame at %0d",
                         core_log_cycle[core_index], last_frame);
                mismatch(text);
            end

            // a build finishing during the batch: READY at once, the batch keeps its copy
            set_area(TILE0, 16'h000C, 1000);
            run_build(0, 16'h000C, 1000, 2, copy_a);
            expect_copy(copy_a, 2, 16'h000C);
            expect_status_register(status_word(1, 0, 0, 0, 0, 4'b0), 32'h0000001C);
            expect_quiet(200);
            batch_hold <= 1'b0;
            finish_batch(1, 16'h0D02, 16'h000B, 150, 5);
            refuse_batch(0, 16'h0D04, 16'h000A, 16'h0061, 200, 1, NO_TILE);
            start_batch(0, 16'h0D05, 16'h000C, 16'h0061, 200, 1, copy_a, 2);
            finish_batch(0, 16'h0D05, 16'h000C, 200, 1);

            // both READY: the one built first is the target
            set_area(TILE1, 16'h000D, 1000);
            run_build(1, 16'h000D, 1000, 2, copy_b);

            // the same tile in both copies: the next batch takes the newer one
            batch_hold <= 1'b1;
            start_batch(0, 16'h0D06, 16'h000C, 16'h0061, 200, 1, copy_a, 2);
            run_build(0, 16'h000C, 1000, 3, copy_b);
            expect_copy(copy_a, 2, 16'h000C);
            expect_copy(copy_b, 2, 16'h000C);
            send_batch(1, 16'h0D07, 16'h000C, 16'h0062, 150, 1);
            expect_claim(1, SCAN1, 16'h0062, 150);
            expect_quiet(200);
            batch_hold <= 1'b0;
            finish_batch(0, 16'h0D06, 16'h000C, 200, 1);
            expect_scan(1, 1, 150);
            expect_core_batch(copy_b, ANY, 3, 1, 150, 16'h0D07, 16'h000C);
            finish_batch(1, 16'h0D07, 16'h000C, 150, 1);
            expect_copy(copy_a, 0, 16'h0000);
            expect_copy(copy_b, 2, 16'h000C);
            run_build(1, 16'h000D, 1000, 2, copy_a);
            end_case;
        end
    endtask

    task wait_batch_idle;
        integer waited;
        begin
            waited = 0;
            while ((batch_active || event_head != event_tail || event_core_valid || event_valid) &&
                   waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wait_cycles(5);
        end
    endtask

    task wait_frames_committed;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (batch_frames_done < count && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wait_cycles(100);
        end
    endtask

    // an abort sent to a core that has nothing to abort is harmless
    task allow_core_aborts;
        begin
            wait_cycles(200);
            while (core_checked < core_count && (core_log[core_checked][333:331] == 3'd3 ||
                                                 core_log[core_checked][333:331] == 3'd4))
                core_checked = core_checked + 1;
        end
    endtask

    task case_abort;
        integer c;
        begin
            start_with_poll_off("ABORT message and abort register");
            default_transform;
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0071, 1000);
            set_area(SCAN1, 16'h0072, 500);

            // two frames held in io, one batch waiting, a build on the free copy
            batch_hold_after <= 2;
            io_send <= 1'b0;
            start_batch(0, 16'h0E01, 16'h0021, 16'h0071, 1000, 1, c, 2);
            send_batch(1, 16'h0E02, 16'h0021, 16'h0072, 500, 1);
            expect_claim(1, SCAN1, 16'h0072, 500);
            set_area(TILE1, 16'h0022, 1000);
            build_hold <= 1'b1;
            start_build(1, 16'h0022, 1000, 2, 1 - c);
            wait_frames_committed(2);

            // frames still in io hold the status back
            pack_abort(16'h5555);
            send_message;
            expect_core_op(3);
            expect_scan(0, ANY, ANY);
            wait_batch_idle;
            expect_no_status(300);
            io_send <= 1'b1;
            expect_later(BATCH_ABORTED, HOST_ABORT, c, 16'h0E01, 16'h0021, 292, 2, ANY);
            expect_later(BATCH_ABORTED, HOST_ABORT, NONE, 16'h0E02, ANY, 0, 0, ANY);
            expect_all;
            expect_releases(4'b1100);
            expect_status_register(status_word(0, 0, 1, 0, 0, 4'b0), 32'h0000001C);
            expect_register(CNT_BATCHES_ABORTED, 2, 32'hFFFFFFFF);

            // the build carries on
            build_hold <= 1'b0;
            finish_build(1, 16'h0022, 1000, 2);

            // the next batch runs with no reload
            batch_hold_after <= ANY;
            start_batch(0, 16'h0E03, 16'h0021, 16'h0071, 1000, 1, c, 2);
            finish_batch(0, 16'h0E03, 16'h0021, 1000, 1);

            // abort register
            batch_hold <= 1'b1;
            start_batch(1, 16'h0E04, 16'h0022, 16'h0072, 500, 1, 1 - c, 2);
            write_register(REG_CONTROL, 32'h00000001);
            expect_core_op(3);
            expect_scan(0, ANY, ANY);
            expect_status(BATCH_ABORTED, HOST_ABORT, 1 - c, 16'h0E04, 16'h0022, 0, 0, ANY);
            expect_release(SCAN1);
            batch_hold <= 1'b0;

            // nothing to abort
            pack_abort(16'h5556);
            send_message;
            write_register(REG_CONTROL, 32'h00000001);
            expect_quiet(300);

            // every abort reported once in the aborts field
            refuse_build(0, 16'h0021, 0, 0, BAD_LENGTH);
            expect_register(CNT_BATCHES_ABORTED, 3, 32'hFFFFFFFF);
            check_value("aborts fields summed over status frames", aborts_reported, 3);
            end_case;
        end
    endtask

    task case_link_loss;
        integer c;
        integer waited;
        begin
            start_with_poll_off("link loss and RX clock stop during a batch");
            default_transform;
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0081, 1000);
            set_area(SCAN1, 16'h0082, 500);

            batch_hold_after <= 3;
            start_batch(0, 16'h0F01, 16'h0021, 16'h0081, 1000, 1, c, 2);
            send_batch(1, 16'h0F02, 16'h0021, 16'h0082, 500, 1);
            expect_claim(1, SCAN1, 16'h0082, 500);
            set_area(TILE1, 16'h0023, 1000);
            build_hold <= 1'b1;
            start_build(1, 16'h0023, 1000, 2, 1 - c);
            wait_frames_committed(3);

            // in-band link down: abort now, report when it returns; the build ends meanwhile
            inband_link <= 1'b0;
            expect_core_op(3);
            expect_scan(0, ANY, ANY);
            build_hold <= 1'b0;
            expect_no_status(2000);
            inband_link <= 1'b1;
            expect_later(BATCH_ABORTED, LINK_LOST, c, 16'h0F01, 16'h0021, 438, 3, ANY);
            expect_later(BATCH_ABORTED, LINK_LOST, NONE, 16'h0F02, ANY, 0, 0, ANY);
            expect_later(BUILD_DONE, OK, 1 - c, 16'h0023, 16'h0023, 1000, 63, 2);
            expect_all;
            expect_releases(4'b1110);
            expect_register(CNT_LINK_DROPS, 1, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_ABORTED, 2, 32'hFFFFFFFF);
            expect_status_register(status_word(0, 0, 0, 2, 2, 4'b0), 32'h000001FF);

            // RX clock stop
            batch_hold_after <= ANY;
            batch_hold <= 1'b1;
            start_batch(0, 16'h0F03, 16'h0021, 16'h0081, 1000, 1, c, 2);
            rx_clock_running <= 1'b0;
            waited = 0;
            while (!rx_reset_request && waited < 1000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited < RX_WATCHDOG_CYCLES - 5 || waited > RX_WATCHDOG_CYCLES + 30) begin
                $sformat(text, "rx_reset_request %0d cycles after the RX clock stopped", waited);
                mismatch(text);
            end
            expect_core_op(3);
            expect_scan(0, ANY, ANY);
            expect_no_status(500);
            rx_clock_running <= 1'b1;
            waited = 0;
            while (rx_reset_request && waited < 1000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check_value("rx_reset_request after the RX clock returned", rx_reset_request, 0);
            expect_status(BATCH_ABORTED, LINK_LOST, c, 16'h0F03, 16'h0021, 0, 0, ANY);
            expect_release(SCAN0);
            expect_register(CNT_RX_CLOCK_STOPS, 1, 32'hFFFFFFFF);
            batch_hold <= 1'b0;
            start_batch(0, 16'h0F04, 16'h0021, 16'h0081, 1000, 1, c, 2);
            finish_batch(0, 16'h0F04, 16'h0021, 1000, 1);
            end_case;
        end
    endtask

    task pulse_io_reset;
        begin
            rst_io <= 1'b1;
            wait_cycles(20);
            expect_status_register(32'h00002000, 32'h00006000);
            rst_io <= 1'b0;
        end
    endtask

    task pulse_core_reset;
        begin
            rst_core <= 1'b1;
            wait_cycles(20);
            expect_status_register(32'h00004000, 32'h00006000);
            rst_core <= 1'b0;
        end
    endtask

    task case_io_reset;
        integer c;
        begin
            start_with_poll_off("io reset during a batch and a build");
            default_transform;
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0091, 1000);
            batch_hold <= 1'b1;
            start_batch(0, 16'h1001, 16'h0021, 16'h0091, 1000, 1, c, 2);
            pulse_io_reset;
            expect_core_op(3);
            expect_status(BATCH_ABORTED, RESET, c, 16'h1001, 16'h0021, ANY, ANY, ANY);
            allow_release(SCAN0);
            expect_status_register(status_word(0, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b0), 32'h00007FFF);
            expect_register(CNT_IO_RESETS, 1, 32'hFFFFFFFF);

            // copies kept, areas lost
            batch_hold <= 1'b0;
            send_batch(0, 16'h1002, 16'h0021, 16'h0091, 1000, 1);
            expect_claim(1, SCAN0, 16'h0091, 1000);
            expect_refusal(BATCH_REFUSED, WRONG_SCAN, 16'h1002, 16'h0021);
            allow_release(SCAN0);
            set_area(SCAN0, 16'h0091, 1000);
            start_batch(0, 16'h1003, 16'h0021, 16'h0091, 1000, 1, c, 2);
            finish_batch(0, 16'h1003, 16'h0021, 1000, 1);

            // during a build
            set_area(TILE1, 16'h0024, 1000);
            build_hold <= 1'b1;
            start_build(1, 16'h0024, 1000, 2, 1 - c);
            pulse_io_reset;
            expect_core_op(4);
            expect_status(BUILD_ABORTED, RESET, ANY, 16'h0024, 16'h0024, ANY, ANY, ANY);
            allow_release(TILE1);
            build_hold <= 1'b0;
            expect_status_register(status_word(0, 0, 0, (c == 0) ? 2 : 0, (c == 1) ? 2 : 0, 4'b0), 32'h00007FFF);
            expect_register(CNT_IO_RESETS, 2, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_DONE, 1, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    // io reset once ctrl has taken the byte numbered hold_after
    task io_reset_at_hold;
        integer waited;
        begin
            waited = 0;
            while (!host_held && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!host_held)
                mismatch("ctrl never took the byte that starts the hold");
            rst_io <= 1'b1;
            wait_cycles(20);
            rst_io <= 1'b0;
            wait (!host_held);
            hold_after = ANY;
            wait_cycles(5);
        end
    endtask

    task cut_after;
        input integer taken;
        begin
            hold_after = host_taken + taken;
            queue_message;
            io_reset_at_hold;
        end
    endtask

    task pack_two_writes;
        input integer radius;
        input integer timeout;
        begin
            tag = (tag + 1) & 16'hFFFF;
            register_count = 2;
            register_address[0] = REG_RADIUS;
            register_data[0] = radius;
            register_address[1] = REG_TIMEOUT;
            register_data[1] = timeout;
            pack_reg_write(tag);
        end
    endtask

    task expect_write_ack;
        input integer tag_value;
        input integer count;
        reg found;
        begin
            next_response(WAIT_LIMIT, found);
            if (!found) begin
                mismatch("no REG_WRITE_ACK");
            end else begin
                check_value("REG_WRITE_ACK type", msg_byte(response_index, 0), 8'h81);
                check_value("REG_WRITE_ACK n", response_count, count);
                check_value("REG_WRITE_ACK tag", response_tag, tag_value);
            end
        end
    endtask

    integer cuts;
    integer resets;

    // a REG_WRITE of two entries cut, then a REG_WRITE of one entry
    task cut_write;
        input integer position;
        begin
            pack_two_writes(32'h00010000 + position, 32'h00020000 + position);
            cut_after(position);
            cuts = cuts + 1;
            resets = resets + 1;
            write_register(REG_RADIUS, 32'h00030000 + position);
            expect_register(REG_RADIUS, 32'h00030000 + position, 32'hFFFFFFFF);
            expect_register(REG_TIMEOUT, 32'd50000, 32'hFFFFFFFF);
            expect_register(CNT_RX_UNKNOWN, io_counter[3] + cuts, 32'hFFFFFFFF);
        end
    endtask

    task case_register_write_cut;
        begin
            start_with_poll_off("io reset cuts a REG_WRITE part-way in");
            cuts = 0;
            resets = 0;

            // cut after its first byte, after six bytes (where the next message would
            // make up its length) and before its last byte
            cut_write(1);
            cut_write(6);
            cut_write(15);
            expect_quiet(300);
            expect_register(CNT_IO_RESETS, resets, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_reset_after_last_byte;
        integer whole_tag;
        begin
            start_with_poll_off("io reset after a message's last byte");

            // that message is whole, and the one queued behind it is lost in io
            pack_two_writes(32'h00040000, 32'h00050000);
            whole_tag = tag;
            hold_after = host_taken + message_length;
            queue_message;
            register_count = 1;
            register_address[0] = REG_RADIUS;
            register_data[0] = 32'h00060000;
            tag = (tag + 1) & 16'hFFFF;
            pack_reg_write(tag);
            queue_message;
            io_reset_at_hold;
            expect_write_ack(whole_tag, 2);
            expect_register(REG_RADIUS, 32'h00040000, 32'hFFFFFFFF);
            expect_register(REG_TIMEOUT, 32'h00050000, 32'hFFFFFFFF);
            expect_register(CNT_RX_UNKNOWN, io_counter[3], 32'hFFFFFFFF);
            expect_quiet(300);
            expect_register(CNT_IO_RESETS, 1, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_batch_cut_then_build;
        begin
            start_with_poll_off("io reset cuts a BATCH, a BUILD follows");
            default_transform;

            // the 8 bytes of the BUILD would make up the BATCH's 60
            pack_batch(0, 16'h2001, 16'h0031, 16'h0091, 1000, 1);
            cut_after(52);
            set_area(TILE0, 16'h0031, 1000);
            run_build(0, 16'h0031, 1000, 2, ANY);
            expect_quiet(300);
            expect_register(CNT_RX_UNKNOWN, io_counter[3] + 1, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_REFUSED, 0, 32'hFFFFFFFF);
            expect_register(CNT_BUILDS_DONE, 1, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_batch_cut_then_batch;
        integer c;
        begin
            start_with_poll_off("io reset cuts a BATCH, a BATCH follows");
            default_transform;
            set_area(TILE0, 16'h0031, 1000);
            run_build(0, 16'h0031, 1000, 2, ANY);
            c = build_copy;

            pack_batch(0, 16'h2002, 16'h0031, 16'h0091, 1000, 1);
            cut_after(20);
            set_area(SCAN0, 16'h0091, 1000);
            translation[0] = 32'h00000100;
            start_batch(0, 16'h2003, 16'h0031, 16'h0091, 1000, 1, c, 2);
            finish_batch(0, 16'h2003, 16'h0031, 1000, 1);
            expect_quiet(300);
            expect_register(CNT_RX_UNKNOWN, io_counter[3] + 1, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_REFUSED, 0, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_DONE, 1, 32'hFFFFFFFF);
            expect_register(CNT_IO_RESETS, 1, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task case_core_reset;
        integer c;
        integer sent_before;
        integer dropped_before;
        begin
            start_with_poll_off("core reset during a batch and a build");
            default_transform;
            set_area(TILE0, 16'h0021, 1000);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            set_area(TILE1, 16'h0025, 1000);
            run_build(1, 16'h0025, 1000, 2, 1 - c);
            set_area(SCAN0, 16'h00A1, 1000);

            // two frames committed and still in the result FIFO, which io drops
            batch_hold_after <= 2;
            io_send <= 1'b0;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1101, 16'h0021, 16'h00A1, 1000, 1, c, 2);
            wait_frames_committed(2);
            pulse_core_reset;
            io_send <= 1'b1;
            expect_status(BATCH_ABORTED, RESET, c, 16'h1101, 16'h0021, 0, 0, ANY);
            expect_scan(0, ANY, ANY);
            expect_release(SCAN0);
            allow_core_aborts;
            check_value("frames sent after the core reset", (frames_sent - sent_before) & 16'hFFFF, 0);
            check_value("frames dropped after the core reset", (frames_dropped - dropped_before) & 16'hFFFF, 2);
            check_value("results dropped once the FIFO is empty", results_drop, 0);
            batch_hold_after <= ANY;
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000061FF);
            expect_register(CNT_CORE_RESETS, 1, 32'hFFFFFFFF);

            // copies lost, areas kept
            refuse_batch(0, 16'h1102, 16'h0021, 16'h00A1, 1000, 1, NO_TILE);
            run_build(0, 16'h0021, 1000, 2, ANY);
            c = build_copy;
            start_batch(0, 16'h1103, 16'h0021, 16'h00A1, 1000, 1, c, 2);
            finish_batch(0, 16'h1103, 16'h0021, 1000, 1);

            // during a build with a batch waiting for it
            set_area(TILE1, 16'h0026, 2048);
            build_hold <= 1'b1;
            start_build(1, 16'h0026, 2048, 3, 1 - c);
            send_batch(0, 16'h1104, 16'h0026, 16'h00A1, 1000, 2);
            expect_claim(1, SCAN0, 16'h00A1, 1000);
            pulse_core_reset;
            expect_later(BUILD_ABORTED, RESET, ANY, 16'h0026, 16'h0026, ANY, ANY, ANY);
            expect_later(BATCH_ABORTED, RESET, NONE, 16'h1104, ANY, ANY, ANY, ANY);
            expect_all;
            expect_releases(4'b0110);
            allow_core_aborts;
            build_hold <= 1'b0;
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000061FF);
            expect_register(CNT_CORE_RESETS, 2, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    // status of a timed-out wait, as a refusal or an abort of its kind
    task expect_timeout;
        input integer refused_kind;
        input integer aborted_kind;
        input integer id;
        input integer start;
        input integer limit;
        reg found;
        begin
            next_status(WAIT_LIMIT, found);
            if (!found) begin
                mismatch("no status frame after a time-out");
            end else begin
                if (st_kind != refused_kind && st_kind != aborted_kind) begin
                    $sformat(text, "time-out status kind %0d, expected %0d or %0d", st_kind, refused_kind,
                             aborted_kind);
                    mismatch(text);
                end
                check_field("time-out status code", st_code, TIMEOUT);
                check_field("time-out status id", st_id, id);
                if (st_cycle - start < limit - 20 || st_cycle - start > limit + 400) begin
                    $sformat(text, "time-out status %0d cycles after the wait began, TIMEOUT is %0d",
                             st_cycle - start, limit);
                    mismatch(text);
                end
            end
        end
    endtask

    task case_timeout;
        begin
            start_with_poll_off("cross-domain waits time out");
            default_transform;
            write_register(REG_TIMEOUT, 400);

            // claim taken, never answered
            set_area(TILE0, 16'h0031, 640);
            io_answer_claims <= 1'b0;
            send_build(0, 16'h0031, 640, 1);
            expect_claim(1, TILE0, 16'h0031, 640);
            expect_timeout(BUILD_REFUSED, BUILD_ABORTED, 16'h0031, claim_log_cycle[claim_checked - 1], 400);
            expect_quiet(200);
            expect_register(CNT_TIMEOUTS, 1, 32'hFFFFFFFF);
            pulse_io_reset;
            io_answer_claims <= 1'b1;
            allow_release(TILE0);
            set_area(TILE0, 16'h0031, 640);
            run_build(0, 16'h0031, 640, 1, ANY);

            // scan reader command never taken
            set_area(SCAN0, 16'h0032, 100);
            io_take_scan <= 1'b0;
            batch_hold <= 1'b1;
            send_batch(0, 16'h1201, 16'h0031, 16'h0032, 100, 1);
            expect_claim(1, SCAN0, 16'h0032, 100);
            expect_timeout(BATCH_REFUSED, BATCH_ABORTED, 16'h1201, claim_log_cycle[claim_checked - 1], 400);
            expect_release(SCAN0);
            expect_register(CNT_TIMEOUTS, 2, 32'hFFFFFFFF);
            pulse_io_reset;
            io_take_scan <= 1'b1;
            core_checked = core_count;
            scan_checked = scan_count;
            pulse_core_reset;
            batch_hold <= 1'b0;
            wait_cycles(100);
            core_checked = core_count;
            allow_release(SCAN0);

            // core command never taken
            set_area(TILE0, 16'h0031, 640);
            run_build(0, 16'h0031, 640, 1, ANY);
            set_area(SCAN0, 16'h0032, 100);
            core_take <= 1'b0;
            send_batch(0, 16'h1202, 16'h0031, 16'h0032, 100, 1);
            expect_claim(1, SCAN0, 16'h0032, 100);
            expect_timeout(BATCH_REFUSED, BATCH_ABORTED, 16'h1202, claim_log_cycle[claim_checked - 1], 400);
            expect_release(SCAN0);
            expect_register(CNT_TIMEOUTS, 3, 32'hFFFFFFFF);
            scan_checked = scan_count;
            pulse_core_reset;
            core_take <= 1'b1;
            wait_cycles(100);
            end_case;
        end
    endtask

    task refuse_data;
        input integer area;
        begin
            @(posedge clk);
            data_refused <= 1'b1;
            data_refused_area <= area;
            io_counter[5] = io_counter[5] + 1;
            @(posedge clk);
            data_refused <= 1'b0;
        end
    endtask

    // DATA_REFUSED frames at least a period apart; a refusal after the quiet period is reported at once
    integer last_refusal_frame = 0;

    task refusal_burst;
        input integer period;
        input integer first_area;
        input integer last_area;
        integer first;
        integer previous;
        reg found;
        begin
            refuse_data(first_area);
            first = cycle;
            expect_status(DATA_REFUSED, ANY, ANY, first_area, ANY, ANY, ANY, ANY);
            if (st_cycle - first > 200) begin
                $sformat(text, "first DATA_REFUSED %0d cycles after the refusal", st_cycle - first);
                mismatch(text);
            end
            if (st_refused < 1)
                mismatch("refused field of the first DATA_REFUSED is zero");
            previous = st_cycle;
            wait_cycles(period / 50);
            refuse_data(TILE1);
            wait_cycles(period / 2);
            refuse_data(SCAN1);
            wait_cycles(period / 3);
            refuse_data(TILE0);
            found = 1'b1;
            while (found) begin
                next_status(first + 2 * period + period / 5 - cycle, found);
                if (found) begin
                    check_field("status kind in a refusal burst", st_kind, DATA_REFUSED);
                    if (st_cycle - previous < period - 100) begin
                        $sformat(text, "DATA_REFUSED frames %0d cycles apart, period %0d", st_cycle - previous,
                                 period);
                        mismatch(text);
                    end
                    previous = st_cycle;
                end
            end
            refuse_data(last_area);
            first = cycle;
            expect_status(DATA_REFUSED, ANY, ANY, last_area, ANY, ANY, ANY, ANY);
            if (st_cycle - first > 200) begin
                $sformat(text, "DATA_REFUSED %0d cycles after a refusal past the period", st_cycle - first);
                mismatch(text);
            end
            last_refusal_frame = st_cycle;
        end
    endtask

    task case_data_refused;
        begin
            start_with_poll_off("DATA_REFUSED once a period");
            refusal_burst(50000, SCAN0, TILE1);
            // a period already running keeps its length
            write_register(REG_TIMEOUT, 3000);
            wait_cycles(last_refusal_frame + 50000 + 200 - cycle);
            refusal_burst(3000, SCAN1, TILE0);
            refuse_build(0, 16'h0001, 0, 0, BAD_LENGTH);
            check_value("refused fields summed over status frames", refused_reported,
                        io_counter[5] - (32'h01000000 * 6 + 32'h00010203 * 5 + 32'h11));
            end_case;
        end
    endtask

    task mdio_command;
        input [31:0] command;
        integer start;
        begin
            write_register(REG_MDIO_CMD, command);
            start = cycle;
            register_value = 32'h80000000;
            while (register_value[31] && cycle - start < 10000)
                read_register(REG_MDIO_DATA);
            if (register_value[31])
                mismatch("MDIO_DATA busy does not clear");
        end
    endtask

    task case_mdio;
        integer first_edge;
        integer waited;
        integer reads_before;
        begin
            begin_case("MDIO commands and link poll");

            // link poll with the PHY up
            waited = 0;
            register_value = 0;
            while (!register_value[0] && waited < 20) begin
                wait_cycles(MDIO_POLL_CYCLES / 2);
                read_register(REG_STATUS);
                waited = waited + 1;
            end
            check_value("STATUS link with the PHY link up", register_value[1:0], 2'b11);
            if (phy.status_reads == 0)
                mismatch("no poll of the basic status register");

            // MDC at 2.5 MHz
            @(posedge mdc);
            first_edge = cycle;
            @(posedge mdc);
            check_value("MDC period in ctrl cycles", cycle - first_edge, 20);

            // read and write commands to different PHY addresses
            mdio_command(32'h84A20000);
            check_value("MDIO read data", register_value[15:0], 16'h1234);
            check_value("MDIO read PHY address", phy.last_address, 5);
            check_value("MDIO read register", phy.last_register, 2);
            mdio_command(32'h8064BEEF);
            check_value("PHY register 4 after an MDIO write", phy.registers[4], 16'hBEEF);
            check_value("MDIO write PHY address", phy.last_address, 3);
            mdio_command(32'h84640000);
            check_value("MDIO read after write", register_value[15:0], 16'hBEEF);

            // PHY link down seen through the poll
            phy_link <= 1'b0;
            waited = 0;
            register_value = 1;
            while (register_value[0] && waited < 20) begin
                wait_cycles(MDIO_POLL_CYCLES / 2);
                read_register(REG_STATUS);
                waited = waited + 1;
            end
            check_value("STATUS link with the PHY link down", register_value[1:0], 2'b10);
            expect_register(CNT_LINK_DROPS, 1, 32'hFFFFFFFF);
            phy_link <= 1'b1;
            waited = 0;
            register_value = 0;
            while (!register_value[0] && waited < 20) begin
                wait_cycles(MDIO_POLL_CYCLES / 2);
                read_register(REG_STATUS);
                waited = waited + 1;
            end
            check_value("STATUS link with the PHY link back", register_value[1:0], 2'b11);

            // poll off: the PHY is ignored and no longer read
            write_register(REG_CONTROL, 32'h0);
            wait_cycles(200);
            reads_before = phy.status_reads;
            phy_link <= 1'b0;
            wait_cycles(3 * MDIO_POLL_CYCLES);
            expect_register(REG_STATUS, 32'h3, 32'h3);
            check_value("status register polls with the poll off", phy.status_reads - reads_before, 0);
            phy_link <= 1'b1;
            check_value("MDIO line contention", phy.contentions, 0);
            check_value("malformed MDIO frames", phy.bad_frames, 0);
            end_case;
        end
    endtask

    // rules of the protocol model: result drop, final drain, BATCH while down,
    // core timeouts and aborted builds

    task case_drop_after_link_loss;
        integer c;
        integer sent_before;
        integer dropped_before;
        begin
            start_with_poll_off("result frames after a link loss dropped");
            default_transform;
            set_area(TILE0, 16'h0041, 1000);
            run_build(0, 16'h0041, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0141, 1000);

            // two frames sent, two held in io
            batch_hold_after <= 4;
            send_budget <= 2;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1301, 16'h0041, 16'h0141, 1000, 1, c, 2);
            wait_frames_committed(4);
            check_value("frames sent before the link loss", (frames_sent - sent_before) & 16'hFFFF, 2);

            // one frame leaves while the link is down, the other after it returns
            inband_link <= 1'b0;
            expect_core_op(3);
            expect_scan(0, ANY, ANY);
            send_budget <= 1;
            wait_cycles(100);
            inband_link <= 1'b1;
            wait_cycles(100);
            send_budget <= ANY;
            expect_status(BATCH_ABORTED, LINK_LOST, c, 16'h1301, 16'h0041, 292, 2, ANY);
            expect_release(SCAN0);
            check_value("frames dropped", frames_dropped - dropped_before, 2);

            // the next batch sends every frame
            batch_hold_after <= ANY;
            start_batch(0, 16'h1302, 16'h0041, 16'h0141, 1000, 1, c, 2);
            finish_batch(0, 16'h1302, 16'h0041, 1000, 1);
            check_value("frames dropped in the next batch", frames_dropped - dropped_before, 2);
            end_case;
        end
    endtask

    task case_link_loss_in_drain;
        integer c;
        begin
            start_with_poll_off("link loss in the final drain");
            default_transform;
            set_area(TILE0, 16'h0042, 1000);
            run_build(0, 16'h0042, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0142, 300);

            // the search has finished and one of three frames has left
            send_budget <= 1;
            start_batch(0, 16'h1401, 16'h0042, 16'h0142, 300, 1, c, 2);
            wait_core_idle;
            expect_no_status(300);
            inband_link <= 1'b0;
            wait_cycles(50);
            send_budget <= ANY;
            wait_cycles(100);
            inband_link <= 1'b1;
            expect_status(BATCH_ABORTED, LINK_LOST, c, 16'h1401, 16'h0042, 146, 1, ANY);
            expect_release(SCAN0);
            expect_register(CNT_BATCHES_DONE, 0, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_ABORTED, 1, 32'hFFFFFFFF);

            // a link loss after the status is queued changes nothing
            start_batch(0, 16'h1402, 16'h0042, 16'h0142, 300, 1, c, 2);
            finish_batch(0, 16'h1402, 16'h0042, 300, 1);
            inband_link <= 1'b0;
            wait_cycles(50);
            inband_link <= 1'b1;
            expect_quiet(300);
            end_case;
        end
    endtask

    task case_batch_while_link_down;
        integer c;
        begin
            start_with_poll_off("BATCH while the link is down");
            default_transform;
            set_area(TILE0, 16'h0043, 1000);
            run_build(0, 16'h0043, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0143, 500);
            set_area(TILE1, 16'h0044, 1000);

            // refused with its status kept; a BUILD is handled as usual
            inband_link <= 1'b0;
            wait_cycles(20);
            send_batch(0, 16'h1501, 16'h0043, 16'h0143, 500, 1);
            start_build(1, 16'h0044, 1000, 2, 1 - c);
            expect_no_status(500);
            inband_link <= 1'b1;
            expect_later(BATCH_REFUSED, LINK_LOST, NONE, 16'h1501, 16'h0043, 0, 0, ANY);
            expect_later(BUILD_DONE, OK, 1 - c, 16'h0044, 16'h0044, 1000, 63, 2);
            expect_all;
            expect_release(TILE1);
            expect_register(CNT_BATCHES_REFUSED, 1, 32'hFFFFFFFF);

            // the same BATCH once the link is back
            start_batch(0, 16'h1501, 16'h0043, 16'h0143, 500, 1, c, 2);
            finish_batch(0, 16'h1501, 16'h0043, 500, 1);
            end_case;
        end
    endtask

    task case_core_timeout_resets_core;
        integer c;
        integer rises;
        begin
            start_with_poll_off("core timeout resets core");
            default_transform;
            set_area(TILE0, 16'h0045, 1000);
            run_build(0, 16'h0045, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0145, 1000);
            batch_hold <= 1'b1;
            start_batch(0, 16'h1601, 16'h0045, 16'h0145, 1000, 1, c, 2);
            write_register(REG_TIMEOUT, 400);

            // the build's START is never taken
            rises = request_rises;
            set_area(TILE1, 16'h0046, 1000);
            core_take <= 1'b0;
            send_build(1, 16'h0046, 1000, 2);
            expect_claim(1, TILE1, 16'h0046, 1000);
            expect_later(BUILD_ABORTED, TIMEOUT, 1 - c, 16'h0046, 16'h0046, ANY, ANY, ANY);
            expect_later(BATCH_ABORTED, TIMEOUT, c, 16'h1601, 16'h0045, 0, 0, ANY);
            expect_all;
            expect_releases(4'b0110);
            expect_scan(0, ANY, ANY);
            check_value("core reset requests", request_rises - rises, 1);
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000061FF);
            expect_register(CNT_TIMEOUTS, 1, 32'hFFFFFFFF);
            expect_register(CNT_CORE_RESETS, 1, 32'hFFFFFFFF);

            // the START was withdrawn, so nothing reaches core once it takes commands again
            core_take <= 1'b1;
            batch_hold <= 1'b0;
            expect_quiet(1000);
            write_register(REG_TIMEOUT, 50000);
            refuse_batch(0, 16'h1602, 16'h0045, 16'h0145, 1000, 1, NO_TILE);
            run_build(0, 16'h0045, 1000, 2, 0);
            start_batch(0, 16'h1603, 16'h0045, 16'h0145, 1000, 1, 0, 2);
            finish_batch(0, 16'h1603, 16'h0045, 1000, 1);
            end_case;
        end
    endtask

    // the abort waits one TIMEOUT period for core's batch event
    task expect_abort_timeout;
        input integer taken_cycle;
        input integer limit;
        begin
            if (request_rise_cycle - taken_cycle < limit || request_rise_cycle - taken_cycle > limit + 40) begin
                $sformat(text, "core reset request %0d cycles after core took the abort, TIMEOUT is %0d",
                         request_rise_cycle - taken_cycle, limit);
                mismatch(text);
            end
        end
    endtask

    task case_abort_timeout;
        integer c;
        integer rises;
        integer sent_before;
        integer dropped_before;
        integer taken_cycle;
        begin
            start_with_poll_off("abort never confirmed by core");
            default_transform;
            set_area(TILE0, 16'h0048, 1000);
            run_build(0, 16'h0048, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h0148, 1000);
            set_area(SCAN1, 16'h0149, 500);
            write_register(REG_TIMEOUT, 400);

            // four frames committed and two sent, a batch waiting, a build on the other copy
            batch_hold_after <= 4;
            send_budget <= 2;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1801, 16'h0048, 16'h0148, 1000, 1, c, 2);
            send_batch(1, 16'h1802, 16'h0048, 16'h0149, 500, 1);
            expect_claim(1, SCAN1, 16'h0149, 500);
            set_area(TILE1, 16'h0049, 1000);
            build_hold <= 1'b1;
            start_build(1, 16'h0049, 1000, 2, 1 - c);
            wait_frames_committed(4);

            // core takes the ABORT and never reports the batch, and one more frame leaves
            rises = request_rises;
            core_confirms_abort <= 1'b0;
            pack_abort(16'h5557);
            send_message;
            expect_core_op(3);
            taken_cycle = core_log_cycle[core_checked - 1];
            send_budget <= 1;
            expect_scan(0, ANY, ANY);
            expect_status(BATCH_ABORTED, HOST_ABORT, c, 16'h1801, 16'h0048, 438, 3, ANY);
            expect_abort_timeout(taken_cycle, 400);
            expect_later(BATCH_ABORTED, HOST_ABORT, NONE, 16'h1802, ANY, 0, 0, ANY);
            expect_later(BUILD_ABORTED, TIMEOUT, 1 - c, 16'h0049, 16'h0049, ANY, ANY, ANY);
            expect_all;
            expect_releases(4'b1110);
            check_value("core reset requests", request_rises - rises, 1);

            // the frame still in the result FIFO is dropped, and the drop ends with the batch
            send_budget <= ANY;
            wait_cycles(200);
            check_value("frames sent by the batch", (frames_sent - sent_before) & 16'hFFFF, 3);
            check_value("frames dropped after the abort's core reset", (frames_dropped - dropped_before) & 16'hFFFF, 1);
            check_value("results dropped once the FIFO is empty", results_drop, 0);
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000061FF);
            expect_register(CNT_TIMEOUTS, 1, 32'hFFFFFFFF);
            expect_register(CNT_CORE_RESETS, 1, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_ABORTED, 2, 32'hFFFFFFFF);

            // a link loss with no batch event, and the third frame dropped
            build_hold <= 1'b0;
            batch_hold_after <= 3;
            send_budget <= 2;
            run_build(0, 16'h0048, 1000, 2, 0);
            rises = request_rises;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1803, 16'h0048, 16'h0148, 1000, 1, 0, 2);
            check_value("results dropped once the next batch runs", results_drop, 0);
            wait_frames_committed(3);
            inband_link <= 1'b0;
            expect_core_op(3);
            taken_cycle = core_log_cycle[core_checked - 1];
            send_budget <= 1;
            expect_scan(0, ANY, ANY);
            expect_no_status(1000);
            inband_link <= 1'b1;
            expect_status(BATCH_ABORTED, LINK_LOST, 0, 16'h1803, 16'h0048, 292, 2, ANY);
            expect_abort_timeout(taken_cycle, 400);
            expect_release(SCAN0);
            check_value("core reset requests after the link loss", request_rises - rises, 1);
            check_value("frames dropped", (frames_dropped - dropped_before) & 16'hFFFF, 1);
            check_value("frames sent by the second batch", (frames_sent - sent_before) & 16'hFFFF, 2);
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000061FF);
            expect_register(CNT_TIMEOUTS, 2, 32'hFFFFFFFF);
            expect_register(CNT_CORE_RESETS, 2, 32'hFFFFFFFF);
            expect_register(CNT_LINK_DROPS, 1, 32'hFFFFFFFF);

            // core confirms again, and the areas were kept
            core_confirms_abort <= 1'b1;
            batch_hold_after <= ANY;
            send_budget <= ANY;
            run_build(0, 16'h0048, 1000, 2, 0);
            start_batch(0, 16'h1804, 16'h0048, 16'h0148, 1000, 1, 0, 2);
            finish_batch(0, 16'h1804, 16'h0048, 1000, 1);
            check_value("aborts fields summed over status frames", aborts_reported, 3);
            end_case;
        end
    endtask

    // frames of a batch left in the result FIFO by each cause of a core reset,
    // and by a drain that times out
    task case_result_fifo_flush;
        integer c;
        integer sent_before;
        integer dropped_before;
        integer taken_cycle;
        begin
            start_with_poll_off("result FIFO emptied before the end status");
            default_transform;
            set_area(TILE0, 16'h004A, 1000);
            run_build(0, 16'h004A, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h014A, 1000);
            set_area(TILE1, 16'h004B, 1000);

            // a core reset with two frames sent and three held
            batch_hold_after <= 5;
            send_budget <= 2;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1901, 16'h004A, 16'h014A, 1000, 1, c, 2);
            wait_frames_committed(5);
            pulse_core_reset;
            expect_status(BATCH_ABORTED, RESET, c, 16'h1901, 16'h004A, 292, 2, ANY);
            expect_scan(0, ANY, ANY);
            expect_release(SCAN0);
            allow_core_aborts;
            send_budget <= ANY;
            wait_cycles(200);
            check_value("frames sent after the core reset", (frames_sent - sent_before) & 16'hFFFF, 2);
            check_value("frames dropped after the core reset", (frames_dropped - dropped_before) & 16'hFFFF, 3);
            check_value("results dropped once the FIFO is empty", results_drop, 0);
            batch_hold_after <= ANY;

            // a build command that core never takes, one frame sent and two held
            write_register(REG_TIMEOUT, 400);
            run_build(0, 16'h004A, 1000, 2, 0);
            batch_hold_after <= 3;
            send_budget <= 1;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1902, 16'h004A, 16'h014A, 1000, 1, 0, 2);
            wait_frames_committed(3);
            core_take <= 1'b0;
            send_build(1, 16'h004B, 1000, 2);
            expect_claim(1, TILE1, 16'h004B, 1000);
            expect_later(BUILD_ABORTED, TIMEOUT, 1, 16'h004B, 16'h004B, ANY, ANY, ANY);
            expect_later(BATCH_ABORTED, TIMEOUT, 0, 16'h1902, 16'h004A, 146, 1, ANY);
            expect_all;
            expect_releases(4'b0110);
            expect_scan(0, ANY, ANY);
            core_take <= 1'b1;
            send_budget <= ANY;
            allow_core_aborts;
            check_value("frames sent after the build timeout", (frames_sent - sent_before) & 16'hFFFF, 1);
            check_value("frames dropped after the build timeout", (frames_dropped - dropped_before) & 16'hFFFF, 2);
            expect_register(CNT_TIMEOUTS, 1, 32'hFFFFFFFF);
            batch_hold_after <= ANY;

            // core reports all seven frames, io sends three within the drain's period
            run_build(0, 16'h004A, 1000, 2, 0);
            send_budget <= 3;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1903, 16'h004A, 16'h014A, 1000, 1, 0, 2);
            expect_status(BATCH_ABORTED, TIMEOUT, 0, 16'h1903, 16'h004A, 438, 3, ANY);
            expect_release(SCAN0);
            send_budget <= ANY;
            wait_cycles(200);
            check_value("frames sent after the drain timeout", (frames_sent - sent_before) & 16'hFFFF, 3);
            check_value("frames dropped after the drain timeout", (frames_dropped - dropped_before) & 16'hFFFF, 4);
            expect_register(CNT_TIMEOUTS, 2, 32'hFFFFFFFF);
            expect_register(CNT_CORE_RESETS, 2, 32'hFFFFFFFF);

            // An abort that times out while io is stalled. Its end status waits one
            // more period, and the next batch waits for io to empty the FIFO.
            batch_hold_after <= 4;
            send_budget <= 1;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1904, 16'h004A, 16'h014A, 1000, 1, 0, 2);
            wait_frames_committed(4);
            io_send <= 1'b0;
            core_confirms_abort <= 1'b0;
            pack_abort(16'h5558);
            send_message;
            expect_core_op(3);
            taken_cycle = core_log_cycle[core_checked - 1];
            expect_scan(0, ANY, ANY);
            expect_status(BATCH_ABORTED, HOST_ABORT, 0, 16'h1904, 16'h004A, 146, 1, ANY);
            expect_abort_timeout(taken_cycle, 400);
            expect_release(SCAN0);
            expect_register(CNT_TIMEOUTS, 4, 32'hFFFFFFFF);
            core_confirms_abort <= 1'b1;
            batch_hold_after <= ANY;
            send_budget <= ANY;
            run_build(0, 16'h004A, 1000, 2, 0);
            send_batch(0, 16'h1905, 16'h004A, 16'h014A, 1000, 1);
            expect_claim(1, SCAN0, 16'h014A, 1000);
            expect_quiet(1000);
            check_value("results dropped while io holds the old frames", results_drop, 1);
            io_send <= 1'b1;
            expect_scan(1, 0, 1000);
            expect_core_batch(0, ANY, 2, 1, 1000, 16'h1905, 16'h004A);
            finish_batch(0, 16'h1905, 16'h004A, 1000, 1);
            check_value("frames dropped after the stalled abort", (frames_dropped - dropped_before) & 16'hFFFF, 3);
            check_value("frames sent after the stalled abort", (frames_sent - sent_before) & 16'hFFFF, 8);
            write_register(REG_TIMEOUT, 50000);
            end_case;
        end
    endtask

    // io empties the result FIFO during a long core reset and the end status goes
    // out, and then core commits one more frame of the batch as the reset ends
    task case_commit_as_core_reset_ends;
        integer c;
        integer sent_before;
        integer dropped_before;
        begin
            start_with_poll_off("frame committed as a long core reset ends");
            default_transform;
            set_area(TILE0, 16'h004C, 1000);
            run_build(0, 16'h004C, 1000, 2, ANY);
            c = build_copy;
            set_area(SCAN0, 16'h014C, 1000);

            // two frames held, dropped during the reset
            batch_hold_after <= 2;
            io_send <= 1'b0;
            sent_before = frames_sent;
            dropped_before = frames_dropped;
            start_batch(0, 16'h1A01, 16'h004C, 16'h014C, 1000, 1, c, 2);
            wait_frames_committed(2);
            rst_core <= 1'b1;
            core_clock_stopped <= 1'b1;
            wait_cycles(20);
            io_send <= 1'b1;
            expect_status(BATCH_ABORTED, RESET, c, 16'h1A01, 16'h004C, 0, 0, ANY);
            expect_scan(0, ANY, ANY);
            expect_release(SCAN0);
            batch_hold_after <= ANY;
            wait_cycles(1000);
            check_value("results dropped late in the core reset", results_drop, 1);

            // the late frame is held in io past the release, with a batch ready to start
            late_commits_wanted <= late_commits_made + 1;
            io_send <= 1'b0;
            rst_core <= 1'b0;
            core_clock_stopped <= 1'b0;
            run_build(0, 16'h004C, 1000, 2, 0);
            send_batch(0, 16'h1A02, 16'h004C, 16'h014C, 1000, 1);
            expect_claim(1, SCAN0, 16'h014C, 1000);
            expect_quiet(1000);
            check_value("results dropped while io holds the late frame", results_drop, 1);
            io_send <= 1'b1;
            expect_scan(1, 0, 1000);
            expect_core_batch(0, ANY, 2, 1, 1000, 16'h1A02, 16'h004C);
            finish_batch(0, 16'h1A02, 16'h004C, 1000, 1);
            check_value("frames sent after the core reset", (frames_sent - sent_before) & 16'hFFFF, 7);
            check_value("frames dropped after the core reset", (frames_dropped - dropped_before) & 16'hFFFF, 3);
            end_case;
        end
    endtask

    task case_waiting_batch_of_aborted_build;
        integer c;
        begin
            start_with_poll_off("waiting batch of an aborted build");
            default_transform;
            set_area(TILE0, 16'h0047, 2048);
            set_area(SCAN0, 16'h0147, 100);

            // the builder gives up on its own with code TIMEOUT
            build_hold <= 1'b1;
            build_fail_code <= TIMEOUT;
            start_build(0, 16'h0047, 2048, 3, ANY);
            c = build_copy;
            send_batch(0, 16'h1701, 16'h0047, 16'h0147, 100, 4);
            expect_claim(1, SCAN0, 16'h0147, 100);
            build_hold <= 1'b0;
            expect_later(BUILD_ABORTED, TIMEOUT, c, 16'h0047, 16'h0047, ANY, ANY, ANY);
            expect_later(BATCH_ABORTED, TIMEOUT, NONE, 16'h1701, 16'h0047, 0, 0, ANY);
            expect_all;
            expect_releases(4'b0101);
            allow_core_aborts;
            expect_status_register(status_word(0, 0, 0, 0, 0, 4'b0), 32'h000001FF);
            expect_register(CNT_BATCHES_ABORTED, 1, 32'hFFFFFFFF);
            expect_register(CNT_BATCHES_REFUSED, 0, 32'hFFFFFFFF);
            end_case;
        end
    endtask

    task run_cases;
        begin
            case_model_packing;
            case_register_reset;
            case_register_access;
            case_malformed;
            case_build_accepted;
            case_build_refusals;
            case_batch_run;
            case_batch_refusals;
            case_batch_waits_for_build;
            case_batch_queue;
            case_abort;
            case_link_loss;
            case_io_reset;
            case_register_write_cut;
            case_reset_after_last_byte;
            case_batch_cut_then_build;
            case_batch_cut_then_batch;
            case_core_reset;
            case_timeout;
            case_drop_after_link_loss;
            case_link_loss_in_drain;
            case_batch_while_link_down;
            case_core_timeout_resets_core;
            case_abort_timeout;
            case_result_fifo_flush;
            case_commit_as_core_reset_ends;
            case_waiting_batch_of_aborted_build;
            case_data_refused;
            case_mdio;
        end
    endtask

    integer batch_number;

    initial begin
        for (batch_number = 0; batch_number < 65536; batch_number = batch_number + 1)
            batch_ended[batch_number] = 1'b0;
        if ($test$plusargs("plant"))
            plant = 1'b1;
        if ($test$plusargs("trace"))
            trace = 1'b1;
        default_transform;
        emulator_defaults;

        run_cases;

        if (protocol_errors != 0)
            $display("core emulation saw %0d protocol errors", protocol_errors);
        $display("tb_ctrl_top: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

endmodule
