// Control domain against a BATCH_DONE that crosses from core after a core timeout
`timescale 1ns/1ps
module tb_stale_event;

    localparam TIMEOUT_CYCLES = 200;
    localparam WAIT_LIMIT     = 20 * TIMEOUT_CYCLES;
    localparam QUIET_CYCLES   = 4 * TIMEOUT_CYCLES;
    localparam BUILD_CYCLES   = 60;
    localparam BATCH_CYCLES   = 150;
    parameter  SWEEP_EARLY    = 16;
    parameter  SWEEP_LATE     = 2;

    localparam REG_CONTROL = 16'h002C;
    localparam REG_TIMEOUT = 16'h0040;

    localparam BUILD_DONE    = 1;
    localparam BATCH_DONE    = 3;
    localparam BATCH_ABORTED = 5;

    localparam OK         = 0;
    localparam HOST_ABORT = 11;

    localparam CORE_BUILD       = 3'd1;
    localparam CORE_BATCH       = 3'd2;
    localparam CORE_ABORT_BATCH = 3'd3;

    localparam TILE_ID      = 16'h0051;
    localparam SCAN_ID      = 16'h0151;
    localparam TILE_POINTS  = 1000;
    localparam SCAN_LENGTH  = 500;

    // ctrl 50 MHz, core 90 MHz, io 125 MHz, with no fixed phase between them
    reg ctrl_clk = 1'b0;
    reg core_clk = 1'b0;
    reg io_clk   = 1'b0;

    always #10    ctrl_clk = !ctrl_clk;
    always #5.556 core_clk = !core_clk;
    always #4     io_clk   = !io_clk;

    integer cycle = 0;

    always @(posedge ctrl_clk)
        cycle <= cycle + 1;

    // resets as in the top level
    reg  rst = 1'b1;
    wire rst_io;
    wire rst_core;
    wire core_reset_request;
    wire io_in_reset;
    wire core_in_reset;

    reset_sync reset_io   (.clk(io_clk),   .async_reset(rst),                      .reset(rst_io));
    reset_sync reset_core (.clk(core_clk), .async_reset(rst || core_reset_request), .reset(rst_core));

    sync_bits #(.WIDTH(2)) reset_state (
        .clk(ctrl_clk), .rst(1'b0), .in({rst_io, rst_core}), .out({io_in_reset, core_in_reset})
    );

    // device under test
    reg          host_valid = 1'b0;
    wire         host_ready;
    reg  [8:0]   host_data = 9'd0;
    wire         engine_valid;
    wire [8:0]   engine_data;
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
    wire         results_drop;
    wire         rx_reset_request;
    wire         phy_reset_n;
    wire         mdc;
    wire         mdio_out;
    wire         mdio_oe;
    wire [47:0]  mac_address;
    wire [31:0]  ip_address;
    wire [15:0]  udp_port;
    wire         config_changed;
    reg          rx_toggle = 1'b0;

    ctrl_top #(
        .PHY_RESET_CYCLES(200),
        .MDIO_POLL_CYCLES(2000),
        .RX_WATCHDOG_CYCLES(50)
    ) dut (
        .clk(ctrl_clk), .rst(rst),
        .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data), .host_held(1'b0),
        .engine_valid(engine_valid), .engine_ready(1'b1), .engine_data(engine_data),
        .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
        .config_changed(config_changed),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .core_valid(core_valid), .core_ready(core_ready), .core_data(core_data),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .frames_sent(16'd0), .frames_dropped(16'd0), .records_sent(16'd0), .neighbors_dropped(20'd0),
        .io_in_reset(io_in_reset), .core_in_reset(core_in_reset),
        .inband_link(1'b1), .data_refused(1'b0), .data_refused_area(2'd0),
        .io_counters({32*11{1'b0}}),
        .results_clear(results_drop), .results_drop(results_drop),
        .core_reset_request(core_reset_request),
        .rx_toggle(rx_toggle), .rx_reset_request(rx_reset_request),
        .phy_reset_n(phy_reset_n), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
        .mdio_in(1'b1)
    );

    always @(posedge ctrl_clk)
        if (cycle % 3 == 0)
            rx_toggle <= !rx_toggle;

    // crossings, wired with the resets of the top level
    wire         claim_io_valid;
    reg          claim_io_ready = 1'b0;
    wire [34:0]  claim_io_data;
    reg          answer_io_valid = 1'b0;
    wire         answer_io_ready;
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
        .src_clk(ctrl_clk), .src_rst(rst), .src_valid(claim_valid), .src_data(claim_data),
        .src_ready(claim_ready),
        .dst_clk(io_clk), .dst_rst(rst_io), .dst_valid(claim_io_valid), .dst_data(claim_io_data),
        .dst_ready(claim_io_ready)
    );

    cdc_bus #(.WIDTH(8)) answer_crossing (
        .src_clk(io_clk), .src_rst(rst_io), .src_valid(answer_io_valid), .src_data(8'd0),
        .src_ready(answer_io_ready),
        .dst_clk(ctrl_clk), .dst_rst(rst), .dst_valid(answer_valid), .dst_data(answer_code),
        .dst_ready(answer_ready)
    );

    cdc_bus #(.WIDTH(18)) scan_crossing (
        .src_clk(ctrl_clk), .src_rst(rst), .src_valid(scan_valid), .src_data(scan_data),
        .src_ready(scan_ready),
        .dst_clk(io_clk), .dst_rst(rst_io), .dst_valid(scan_io_valid), .dst_data(scan_io_data),
        .dst_ready(scan_io_ready)
    );

    cdc_bus #(.WIDTH(366)) core_crossing (
        .src_clk(ctrl_clk), .src_rst(rst), .src_valid(core_valid), .src_data(core_data),
        .src_ready(core_ready),
        .dst_clk(core_clk), .dst_rst(rst_core), .dst_valid(core_cmd_valid), .dst_data(core_cmd_data),
        .dst_ready(core_cmd_ready)
    );

    cdc_bus #(.WIDTH(50)) event_crossing (
        .src_clk(core_clk), .src_rst(rst_core), .src_valid(event_core_valid), .src_data(event_core_data),
        .src_ready(event_core_ready),
        .dst_clk(ctrl_clk), .dst_rst(rst), .dst_valid(event_valid), .dst_data(event_data),
        .dst_ready(event_ready)
    );

    // ------------------------------------------------------------------
    // io: every claim succeeds, nested claims counted per area

    reg     answer_pending = 1'b0;
    integer area_claims [0:3];
    integer area_releases [0:3];
    integer releases_unclaimed = 0;
    integer scan_starts = 0;
    integer scan_stops = 0;
    integer area;

    always @(posedge io_clk) begin
        if (rst_io) begin
            claim_io_ready  <= 1'b0;
            answer_io_valid <= 1'b0;
            answer_pending  <= 1'b0;
            scan_io_ready   <= 1'b0;
            releases_unclaimed <= 0;
            scan_starts <= 0;
            scan_stops  <= 0;
            for (area = 0; area < 4; area = area + 1) begin
                area_claims[area]   = 0;
                area_releases[area] = 0;
            end
        end else begin
            claim_io_ready <= 1'b0;
            if (claim_io_valid && claim_io_ready) begin
                area = claim_io_data[33:32];
                if (claim_io_data[34]) begin
                    area_claims[area] = area_claims[area] + 1;
                end else begin
                    area_releases[area] = area_releases[area] + 1;
                    if (area_claims[area] == 0)
                        releases_unclaimed <= releases_unclaimed + 1;
                    else
                        area_claims[area] = area_claims[area] - 1;
                end
                answer_pending <= 1'b1;
            end else if (claim_io_valid && !answer_pending) begin
                claim_io_ready <= 1'b1;
            end

            if (answer_pending && !answer_io_valid)
                answer_io_valid <= 1'b1;
            if (answer_io_valid && answer_io_ready) begin
                answer_io_valid <= 1'b0;
                answer_pending  <= 1'b0;
            end

            scan_io_ready <= 1'b0;
            if (scan_io_valid && scan_io_ready) begin
                if (scan_io_data[17])
                    scan_starts <= scan_starts + 1;
                else
                    scan_stops <= scan_stops + 1;
            end else if (scan_io_valid) begin
                scan_io_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // core: builds and batches end with an event, except a held batch

    reg        hold_batch = 1'b0;
    integer    raise_delay = -1;

    integer    core_cycle = 0;
    reg        build_active = 1'b0;
    integer    build_timer = 0;
    reg        batch_active = 1'b0;
    integer    batch_timer = 0;
    reg [15:0] batch_length = 16'd0;
    integer    raise_cycle = -1;
    integer    abort_taken_cycle = -1;
    integer    core_reset_cycle = -1;
    integer    event_overruns = 0;
    integer    core_command_count = 0;
    reg [2:0]  core_op [0:15];
    reg [15:0] core_batch [0:15];

    wire       event_free = !event_core_valid || event_core_ready;
    wire [2:0] command_op = core_cmd_data[333:331];

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;

        if (rst) begin
            core_command_count <= 0;
            abort_taken_cycle  <= -1;
            core_reset_cycle   <= -1;
            event_overruns     <= 0;
        end else if (rst_core && abort_taken_cycle >= 0 && core_reset_cycle < 0) begin
            core_reset_cycle <= core_cycle;
        end

        if (rst_core) begin
            core_cmd_ready   <= 1'b0;
            event_core_valid <= 1'b0;
            build_active     <= 1'b0;
            batch_active     <= 1'b0;
            raise_cycle      <= -1;
        end else begin
            // commands
            core_cmd_ready <= 1'b0;
            if (core_cmd_valid && core_cmd_ready) begin
                if (core_command_count < 16) begin
                    core_op[core_command_count]    <= command_op;
                    core_batch[core_command_count] <= core_cmd_data[289:274];
                end
                core_command_count <= core_command_count + 1;
                case (command_op)
                    CORE_BUILD: begin
                        build_active <= 1'b1;
                        build_timer  <= BUILD_CYCLES;
                    end
                    CORE_BATCH: begin
                        batch_active <= 1'b1;
                        batch_timer  <= BATCH_CYCLES;
                        batch_length <= core_cmd_data[305:290];
                    end
                    // The cancel is left unanswered, as by a core that missed it, and the
                    // batch reports its own end at the swept cycle instead.
                    CORE_ABORT_BATCH: begin
                        abort_taken_cycle <= core_cycle;
                        if (raise_delay >= 0)
                            raise_cycle <= core_cycle + raise_delay;
                    end
                    default: ;
                endcase
            end else if (core_cmd_valid) begin
                core_cmd_ready <= 1'b1;
            end

            // events
            if (event_core_valid && event_core_ready)
                event_core_valid <= 1'b0;

            if (build_active) begin
                if (build_timer > 0) begin
                    build_timer <= build_timer - 1;
                end else begin
                    build_active <= 1'b0;
                    if (!event_free)
                        event_overruns <= event_overruns + 1;
                    event_core_valid <= 1'b1;
                    event_core_data  <= {3'd1, 4'd0, 11'd63, 16'd0, 16'd0};
                end
            end

            if (batch_active && ((!hold_batch && batch_timer == 0) || core_cycle == raise_cycle)) begin
                batch_active <= 1'b0;
                if (!event_free)
                    event_overruns <= event_overruns + 1;
                event_core_valid <= 1'b1;
                event_core_data  <= {3'd2, 4'd0, 11'd0, batch_length, 16'd0};
            end else if (batch_active && batch_timer > 0) begin
                batch_timer <= batch_timer - 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // event arrival at the ctrl_top port, against the core reset request

    reg     watching = 1'b0;
    reg     request_seen = 1'b0;
    integer request_cycle = 0;
    reg     event_seen = 1'b0;
    integer event_cycle = 0;
    reg     event_stale = 1'b0;

    always @(posedge ctrl_clk) begin
        if (rst) begin
            request_seen <= 1'b0;
            event_seen   <= 1'b0;
            event_stale  <= 1'b0;
        end else if (watching) begin
            if (core_reset_request && !request_seen) begin
                request_seen  <= 1'b1;
                request_cycle <= cycle;
            end
            if (event_valid && event_data[49:47] == 3'd2 && !event_seen) begin
                event_seen  <= 1'b1;
                event_cycle <= cycle;
                event_stale <= request_seen || core_reset_request;
            end
        end
    end

    // ------------------------------------------------------------------
    // host messages in, engine messages out

    reg [7:0] message [0:63];
    integer   message_length = 0;
    reg [8:0] host_queue [0:1023];
    integer   host_head = 0;
    integer   host_tail = 0;
    integer   tag = 16'h2000;

    always @(posedge ctrl_clk) begin
        if (rst) begin
            host_valid <= 1'b0;
        end else if (!host_valid || host_ready) begin
            if (host_head != host_tail) begin
                host_valid <= 1'b1;
                host_data  <= host_queue[host_head];
                host_head  <= (host_head + 1) % 1024;
            end else begin
                host_valid <= 1'b0;
            end
        end
    end

    task send_message;
        integer i;
        begin
            for (i = 0; i < message_length; i = i + 1)
                host_queue[(host_tail + i) % 1024] = {i == message_length - 1, message[i]};
            host_tail = (host_tail + message_length) % 1024;
            while (host_head != host_tail || host_valid)
                @(posedge ctrl_clk);
        end
    endtask

    task put16;
        input integer    offset;
        input [15:0]     value;
        begin
            message[offset]     = value[15:8];
            message[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer    offset;
        input [31:0]     value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    reg [7:0] frame [0:63];
    integer   frame_fill = 0;
    integer   write_acks = 0;
    integer   other_messages = 0;
    integer   status_total = 0;
    integer   status_kind [0:255];
    integer   status_code [0:255];
    integer   status_id [0:255];
    integer   status_count [0:255];

    always @(posedge ctrl_clk) begin
        if (rst) begin
            frame_fill = 0;
        end else if (engine_valid) begin
            if (frame_fill < 64)
                frame[frame_fill] = engine_data[7:0];
            frame_fill = frame_fill + 1;
            if (engine_data[8]) begin
                if (frame[0] == 8'hA0 && frame_fill == 32 && status_total < 256) begin
                    status_kind[status_total]  = frame[1];
                    status_code[status_total]  = frame[2];
                    status_id[status_total]    = {frame[4], frame[5]};
                    status_count[status_total] = {frame[8], frame[9], frame[10], frame[11]};
                    status_total = status_total + 1;
                end else if (frame[0] == 8'h81) begin
                    write_acks = write_acks + 1;
                end else begin
                    other_messages = other_messages + 1;
                end
                frame_fill = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // checks

    reg [8*64:1]  case_name;
    reg [8*160:1] text;
    integer case_errors = 0;
    integer cases_passed = 0;
    integer cases_failed = 0;

    task mismatch;
        input [8*160:1] what;
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 20)
                $display("    mismatch at cycle %0d: %0s", cycle, what);
        end
    endtask

    task check_value;
        input [8*64:1] what;
        input integer  got;
        input integer  expected;
        begin
            if (got != expected) begin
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
                @(posedge ctrl_clk);
        end
    endtask

    task write_register;
        input [15:0] address;
        input [31:0] data;
        integer acks;
        integer waited;
        begin
            tag = (tag + 1) & 16'hFFFF;
            message[0] = 8'h01;
            message[1] = 8'd1;
            put16(2, tag);
            put16(4, address);
            put32(6, data);
            message_length = 10;
            acks = write_acks;
            send_message;
            waited = 0;
            while (write_acks == acks && waited < WAIT_LIMIT) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            if (write_acks == acks)
                mismatch("no REG_WRITE_ACK");
        end
    endtask

    task send_build;
        begin
            message[0] = 8'h20;
            message[1] = 8'd0;
            put16(2, TILE_ID);
            put16(4, TILE_POINTS);
            message[6] = 8'd2;
            message[7] = 8'd0;
            message_length = 8;
            send_message;
        end
    endtask

    task send_batch;
        input integer batch;
        integer i;
        begin
            message[0] = 8'h21;
            message[1] = 8'd0;
            put16(2, batch);
            put16(4, TILE_ID);
            put16(6, SCAN_ID);
            put16(8, SCAN_LENGTH);
            message[10] = 8'd1;
            message[11] = 8'd0;
            for (i = 0; i < 9; i = i + 1)
                put32(12 + 4 * i, (i % 4 == 0) ? 32'd65536 : 32'd0);
            for (i = 0; i < 3; i = i + 1)
                put32(48 + 4 * i, 32'd0);
            message_length = 60;
            send_message;
        end
    endtask

    task send_abort;
        begin
            message[0] = 8'h22;
            message[1] = 8'd0;
            put16(2, 16'h5A5A);
            message_length = 4;
            send_message;
        end
    endtask

    integer trial_first_status = 0;
    integer trial_first_other = 0;

    // waits for a status frame of this kind and id, from the given frame on
    task wait_status;
        input integer kind;
        input integer id;
        input integer first;
        integer waited;
        integer s;
        reg     found;
        begin
            found = 1'b0;
            waited = 0;
            while (!found && waited < WAIT_LIMIT) begin
                for (s = first; s < status_total; s = s + 1)
                    if (status_kind[s] == kind && status_id[s] == id)
                        found = 1'b1;
                if (!found) begin
                    @(posedge ctrl_clk);
                    waited = waited + 1;
                end
            end
            if (!found) begin
                $sformat(text, "no status frame of kind %0d for id 0x%0h", kind, id);
                mismatch(text);
            end
        end
    endtask

    task wait_core_commands;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (core_command_count < count && waited < WAIT_LIMIT) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            if (core_command_count < count) begin
                $sformat(text, "core took %0d commands, expected %0d", core_command_count, count);
                mismatch(text);
            end
        end
    endtask

    task restart;
        integer waited;
        begin
            rst <= 1'b1;
            wait_cycles(20);
            host_head = host_tail;
            rst <= 1'b0;
            waited = 0;
            while ((io_in_reset || core_in_reset) && waited < WAIT_LIMIT) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            wait_cycles(300);
            write_register(REG_CONTROL, 32'h0);
            write_register(REG_TIMEOUT, TIMEOUT_CYCLES);
        end
    endtask

    // ------------------------------------------------------------------
    // one trial: a batch aborted, the abort timed out, a late BATCH_DONE, a new batch

    integer trials_in_time = 0;
    integer trials_stale = 0;
    integer trials_no_event = 0;
    integer reset_delay = -1;

    task run_trial;
        input integer delay;
        input integer batch;
        integer s;
        integer ends;
        integer waited;
        integer next_batch;
        begin
            case_errors = 0;
            if (delay < 0)
                $sformat(case_name, "core timeout, no BATCH_DONE");
            else if (delay == reset_delay)
                $sformat(case_name, "core timeout, BATCH_DONE raised with the reset");
            else if (delay < reset_delay)
                $sformat(case_name, "core timeout, BATCH_DONE raised at reset - %0d", reset_delay - delay);
            else
                $sformat(case_name, "core timeout, BATCH_DONE raised at reset + %0d", delay - reset_delay);
            $display("case %0s", case_name);
            next_batch = (batch + 1) & 16'hFFFF;

            restart;
            trial_first_status = status_total;
            trial_first_other  = other_messages;
            hold_batch  = 1'b1;
            raise_delay = delay;

            // tile and a running batch
            send_build;
            wait_status(BUILD_DONE, TILE_ID, trial_first_status);
            send_batch(batch);
            wait_core_commands(2);

            // the abort that core leaves unanswered
            watching = 1'b1;
            send_abort;
            wait_status(BATCH_ABORTED, batch, trial_first_status);
            wait_cycles(QUIET_CYCLES);
            watching = 1'b0;
            hold_batch  = 1'b0;
            raise_delay = -1;

            waited = 0;
            while (core_in_reset && waited < WAIT_LIMIT) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end

            // a new batch after the core reset
            s = status_total;
            send_build;
            wait_status(BUILD_DONE, TILE_ID, s);
            send_batch(next_batch);
            wait_status(BATCH_DONE, next_batch, s);
            wait_cycles(QUIET_CYCLES);

            if (event_seen && event_stale) begin
                trials_stale = trials_stale + 1;
                $display("    BATCH_DONE reached ctrl in ctrl cycle %0d after the abort wait timed out",
                         event_cycle - request_cycle + 1);
            end else if (event_seen) begin
                trials_in_time = trials_in_time + 1;
                $display("    BATCH_DONE reached ctrl before the abort wait timed out");
            end else begin
                trials_no_event = trials_no_event + 1;
                $display("    no BATCH_DONE reached ctrl");
            end
            if (delay < 0 && abort_taken_cycle >= 0 && core_reset_cycle >= 0)
                reset_delay = core_reset_cycle - abort_taken_cycle;

            // One end status for each batch, and nothing else. The aborted batch ends
            // HOST_ABORT also when its wait on core times out.
            ends = 0;
            for (s = trial_first_status; s < status_total; s = s + 1) begin
                if (status_id[s] == batch && (status_kind[s] == BATCH_DONE || status_kind[s] == BATCH_ABORTED)) begin
                    ends = ends + 1;
                    if (ends == 1)
                        $display("    batch 0x%0h ended with kind %0d code %0d", batch, status_kind[s], status_code[s]);
                    if (status_kind[s] != BATCH_ABORTED || status_code[s] != HOST_ABORT) begin
                        $sformat(text, "end status of batch 0x%0h is kind %0d code %0d", batch, status_kind[s],
                                 status_code[s]);
                        mismatch(text);
                    end
                end else if (status_id[s] == next_batch &&
                             (status_kind[s] == BATCH_DONE || status_kind[s] == BATCH_ABORTED)) begin
                    // no result frame leaves here, and the count is of the records in frames that left
                    if (status_kind[s] != BATCH_DONE || status_code[s] != OK || status_count[s] != 0) begin
                        $sformat(text, "end status of batch 0x%0h is kind %0d code %0d count %0d",
                                 next_batch, status_kind[s], status_code[s], status_count[s]);
                        mismatch(text);
                    end
                end else if (!(status_kind[s] == BUILD_DONE && status_id[s] == TILE_ID)) begin
                    $sformat(text, "unexpected status frame kind %0d code %0d id 0x%0h",
                             status_kind[s], status_code[s], status_id[s]);
                    mismatch(text);
                end
            end
            $sformat(text, "end status frames of batch 0x%0h", batch);
            check_value(text, ends, 1);
            check_value("status frames", status_total - trial_first_status, 4);
            check_value("other engine messages", other_messages - trial_first_other, 0);

            // area claims balance, one scan start and stop per batch
            check_value("releases of an unclaimed area", releases_unclaimed, 0);
            check_value("scan area 0 releases", area_releases[2], 2);
            check_value("tile area 0 releases", area_releases[0], 2);
            for (s = 0; s < 4; s = s + 1) begin
                $sformat(text, "claims left on area %0d", s);
                check_value(text, area_claims[s], 0);
            end
            check_value("scan reader starts", scan_starts, 2);
            check_value("scan reader stops", scan_stops, 2);

            // core saw the first batch, its abort, then the new build and batch
            check_value("core commands", core_command_count, 5);
            if (core_command_count == 5) begin
                check_value("core command 1", core_op[0], CORE_BUILD);
                check_value("core command 2", core_op[1], CORE_BATCH);
                check_value("core command 3", core_op[2], CORE_ABORT_BATCH);
                check_value("core command 4", core_op[3], CORE_BUILD);
                check_value("core command 5", core_op[4], CORE_BATCH);
                check_value("core batch number", core_batch[4], next_batch);
            end
            check_value("core events raised while one was pending", event_overruns, 0);

            if (case_errors == 0) begin
                cases_passed = cases_passed + 1;
                $display("PASS %0s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("FAIL %0s (%0d mismatches)", case_name, case_errors);
            end
        end
    endtask

    integer delay;
    integer batch;

    initial begin
        // the first trial finds how long core lives after it takes the abort
        batch = 16'h3000;
        run_trial(-1, batch);
        if (reset_delay < 0) begin
            case_errors = 1;
            $display("case core reset delay measured");
            $display("    mismatch at cycle %0d: core reset never followed the abort", cycle);
            $display("FAIL core reset delay measured (1 mismatches)");
            cases_failed = cases_failed + 1;
        end else begin
            $display("    core reset %0d core cycles after core took the abort", reset_delay);
            for (delay = reset_delay - SWEEP_EARLY; delay <= reset_delay + SWEEP_LATE; delay = delay + 1) begin
                batch = batch + 16'h0010;
                run_trial(delay, batch);
            end
        end

        // the sweep must bracket the window in which the event arrives late
        case_errors = 0;
        case_name = "sweep reaches the stale event window";
        $display("case %0s", case_name);
        $display("    %0d in time, %0d stale, %0d with no event", trials_in_time, trials_stale, trials_no_event);
        if (trials_in_time == 0)
            mismatch("no trial delivered BATCH_DONE within the abort wait");
        if (trials_stale == 0)
            mismatch("no trial delivered BATCH_DONE after the core reset request");
        if (trials_no_event == 0)
            mismatch("no trial had core in reset before BATCH_DONE");
        if (case_errors == 0) begin
            cases_passed = cases_passed + 1;
            $display("PASS %0s", case_name);
        end else begin
            cases_failed = cases_failed + 1;
            $display("FAIL %0s (%0d mismatches)", case_name, case_errors);
        end

        $display("tb_stale_event: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

    // a hung handshake must not pass for a quiet run
    initial begin
        #200000000;
        $display("FAIL simulation time limit reached");
        $finish;
    end

endmodule
