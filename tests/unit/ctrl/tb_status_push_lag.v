// Sequencer and status queue against a command taken while a status record is on its way
`timescale 1ns/1ps
module tb_status_push_lag;

    localparam WAIT_LIMIT     = 2000;
    localparam TIMEOUT_CYCLES = 50000;
    localparam QUEUE_DEPTH    = 8;
    localparam LOG_DEPTH      = 32;

    localparam OP_BUILD = 2'd1;
    localparam OP_BATCH = 2'd2;

    localparam CORE_BUILD       = 3'd1;
    localparam EVENT_BUILD_DONE = 3'd1;

    localparam BUILD_DONE    = 1;
    localparam BUILD_REFUSED = 2;
    localparam BATCH_ABORTED = 5;
    localparam BUILD_ABORTED = 6;

    localparam OK        = 0;
    localparam BUSY      = 3;
    localparam LINK_LOST = 8;
    localparam RESET     = 9;

    localparam FIRST_TILE   = 16'd7;
    localparam SECOND_TILE  = 16'd8;
    localparam BATCH_NUMBER = 16'd2;
    localparam REFUSED_TILE = 16'd1000;
    localparam REFUSALS     = 6;
    localparam LATE_TILE    = REFUSED_TILE + REFUSALS;

    reg clk = 1'b0;
    always #10 clk = !clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg rst = 1'b1;

    // host command side
    reg          cmd_valid = 1'b0;
    wire         cmd_ready;
    reg  [1:0]   cmd_op = 2'd0;
    reg  [7:0]   cmd_area = 8'd0;
    reg  [15:0]  cmd_tile = 16'd0;
    reg  [15:0]  cmd_count = 16'd0;
    reg  [7:0]   cmd_depth = 8'd0;
    reg  [15:0]  cmd_batch = 16'd0;
    reg  [15:0]  cmd_scan = 16'd0;
    reg  [15:0]  cmd_length = 16'd0;
    reg  [7:0]   cmd_k = 8'd0;

    // link and resets
    reg          link_up = 1'b1;
    reg          core_in_reset = 1'b0;
    reg          io_taking = 1'b1;

    wire         claim_valid;
    wire [34:0]  claim_data;
    reg          answer_valid = 1'b0;
    wire         answer_ready;
    wire         scan_valid;
    wire [17:0]  scan_data;
    wire         core_valid;
    wire         core_ready = !core_in_reset;
    wire [365:0] core_data;
    reg          event_valid = 1'b0;
    wire         event_ready;
    reg  [49:0]  event_data = 50'd0;
    wire         results_drop;
    wire         core_reset_request;
    wire         status_valid;
    wire         status_ready = io_taking;
    wire [163:0] status_record;

    wire [1:0]   copy0_state;
    wire [1:0]   copy1_state;
    wire [15:0]  copy0_tile;
    wire [15:0]  copy1_tile;
    wire [3:0]   last_depth;
    wire [10:0]  last_rows;
    wire         batch_running;
    wire         batch_waiting;
    wire         build_running;
    wire [3:0]   areas_complete;
    wire [6:0]   counter_pulses;

    sequencer dut (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_area(cmd_area),
        .cmd_tile(cmd_tile), .cmd_count(cmd_count), .cmd_depth(cmd_depth), .cmd_batch(cmd_batch),
        .cmd_scan(cmd_scan), .cmd_length(cmd_length), .cmd_k(cmd_k),
        .cmd_rotation(288'd0), .cmd_translation(96'd0),
        .register_abort(1'b0), .link_up(link_up), .timeout_cycles(TIMEOUT_CYCLES),
        .radius_squared(32'hFFFFFFFF),
        .io_in_reset(1'b0), .core_in_reset(core_in_reset),
        .claim_valid(claim_valid), .claim_ready(1'b1), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(8'd0),
        .scan_valid(scan_valid), .scan_ready(1'b1), .scan_data(scan_data),
        .core_valid(core_valid), .core_ready(core_ready), .core_data(core_data),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .frames_sent(16'd0), .frames_dropped(16'd0), .records_sent(16'd0), .neighbors_dropped(20'd0),
        .results_clear(results_drop), .results_drop(results_drop),
        .core_reset_request(core_reset_request),
        .data_refused(1'b0), .data_refused_area(2'd0),
        .status_valid(status_valid), .status_ready(status_ready), .status_record(status_record),
        .copy0_state(copy0_state), .copy1_state(copy1_state),
        .copy0_tile(copy0_tile), .copy1_tile(copy1_tile),
        .last_depth(last_depth), .last_rows(last_rows),
        .batch_running(batch_running), .batch_waiting(batch_waiting), .build_running(build_running),
        .areas_complete(areas_complete),
        .count_build_done(counter_pulses[0]), .count_build_refused(counter_pulses[1]),
        .count_batch_done(counter_pulses[2]), .count_batch_refused(counter_pulses[3]),
        .count_batch_aborted(counter_pulses[4]), .count_timeout(counter_pulses[5]),
        .count_link_drop(counter_pulses[6]),
        .count_dropped_queries(), .count_dropped_neighbors()
    );

    // io answers every claim in the cycle after taking it
    always @(posedge clk)
        answer_valid <= claim_valid && !answer_valid;

    // builds that core took
    integer    core_builds = 0;
    reg [15:0] core_build_tile [0:LOG_DEPTH-1];

    always @(posedge clk)
        if (!rst && core_valid && core_ready && core_data[333:331] == CORE_BUILD) begin
            if (core_builds < LOG_DEPTH)
                core_build_tile[core_builds] = core_data[273:258];
            core_builds = core_builds + 1;
        end

    // ------------------------------------------------------------------
    // queue traffic, seen inside the sequencer

    integer     pushes = 0;
    integer     pushes_into_full = 0;
    reg [163:0] pushed [0:LOG_DEPTH-1];
    reg [3:0]   pushed_used [0:LOG_DEPTH-1];

    integer     pops = 0;
    reg [163:0] popped [0:LOG_DEPTH-1];

    always @(posedge clk)
        if (!rst && dut.status_push) begin
            if (pushes < LOG_DEPTH) begin
                pushed[pushes]      = dut.status_in;
                pushed_used[pushes] = dut.queue.used;
            end
            if (dut.queue.used == QUEUE_DEPTH)
                pushes_into_full = pushes_into_full + 1;
            pushes = pushes + 1;
        end

    always @(posedge clk)
        if (!rst && status_valid && status_ready) begin
            if (pops < LOG_DEPTH)
                popped[pops] = status_record;
            pops = pops + 1;
        end

    // Room at each accepted command, with a push already on its way counted as taken.
    // Ordering rule 7 of the interface specification asks for one record for each
    // held command plus one.
    integer commands_taken = 0;
    integer commands_short = 0;
    integer short_tile = 0;
    integer short_used = 0;
    integer short_room = 0;
    integer short_held = 0;
    integer room;
    integer held;

    always @(posedge clk)
        if (!rst && cmd_valid && cmd_ready) begin
            commands_taken = commands_taken + 1;
            room = QUEUE_DEPTH - dut.queue.used - dut.status_push + (status_valid && status_ready);
            held = build_running + batch_running + batch_waiting;
            if (room < held + 1) begin
                if (commands_short == 0) begin
                    short_tile = cmd_tile;
                    short_used = dut.queue.used;
                    short_room = room;
                    short_held = held;
                end
                commands_short = commands_short + 1;
            end
        end

    // the host command FIFO drops a command once it is taken
    always @(posedge clk)
        if (cmd_valid && cmd_ready)
            cmd_valid <= 1'b0;

    // ------------------------------------------------------------------
    // stimulus

    reg [8*64:1]  case_name;
    reg [8*160:1] text;
    integer case_errors = 0;
    integer cases_passed = 0;
    integer cases_failed = 0;
    integer stimulus_errors = 0;

    task stimulus_error;
        input [8*160:1] what;
        begin
            stimulus_errors = stimulus_errors + 1;
            $display("    stimulus at cycle %0d: %0s", cycle, what);
        end
    endtask

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(negedge clk);
        end
    endtask

    // held until taken, as the host command FIFO does
    task present_command;
        input [1:0]  op;
        input [7:0]  area;
        input [15:0] tile;
        input [15:0] batch;
        begin
            cmd_op     = op;
            cmd_area   = area;
            cmd_tile   = tile;
            cmd_batch  = batch;
            cmd_count  = 16'd300;
            cmd_depth  = 8'd1;
            cmd_scan   = 16'd3;
            cmd_length = 16'd100;
            cmd_k      = 8'd1;
            cmd_valid  = 1'b1;
        end
    endtask

    task wait_command_taken;
        integer waited;
        begin
            waited = 0;
            while (cmd_valid && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (cmd_valid) begin
                $sformat(text, "command for tile %0d not taken", cmd_tile);
                stimulus_error(text);
                cmd_valid = 1'b0;
            end
        end
    endtask

    task command;
        input [1:0]  op;
        input [7:0]  area;
        input [15:0] tile;
        input [15:0] batch;
        begin
            @(negedge clk);
            present_command(op, area, tile, batch);
            wait_command_taken;
            wait_cycles(20);
        end
    endtask

    task finish_build;
        input [15:0] tile;
        input        required;
        integer waited;
        integer i;
        reg     found;
        begin
            found = 1'b0;
            waited = 0;
            while (!found && waited < WAIT_LIMIT) begin
                for (i = 0; i < core_builds && i < LOG_DEPTH; i = i + 1)
                    if (core_build_tile[i] == tile)
                        found = 1'b1;
                if (!found) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
            end

            if (found) begin
                event_data  = {EVENT_BUILD_DONE, 4'd0, 11'd10, 32'd0};
                event_valid = 1'b1;
                waited = 0;
                while (!event_ready && waited < WAIT_LIMIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                @(negedge clk);
                event_valid = 1'b0;
                wait_cycles(20);
            end else if (required) begin
                $sformat(text, "core never took the build of tile %0d", tile);
                stimulus_error(text);
            end
        end
    endtask

    integer waited;
    integer refusal;
    reg     window_found = 1'b0;
    integer window_used = -1;
    reg     window_held = 1'b0;

    initial begin
        wait_cycles(5);
        rst = 1'b0;
        wait_cycles(5);

        // tile 7 ready in copy 0, its BUILD_DONE taken by io
        command(OP_BUILD, 8'd0, FIRST_TILE, 16'd0);
        finish_build(FIRST_TILE, 1'b1);

        // build of tile 8 and a batch on tile 7, both left running
        command(OP_BUILD, 8'd1, SECOND_TILE, 16'd0);
        command(OP_BATCH, 8'd0, FIRST_TILE, BATCH_NUMBER);
        wait_cycles(40);
        if (!(batch_running && build_running && !batch_waiting))
            stimulus_error("batch and build not both running");

        // io stops taking statuses, and five builds are refused BUSY
        io_taking = 1'b0;
        for (refusal = 0; refusal < REFUSALS - 1; refusal = refusal + 1)
            command(OP_BUILD, 8'd0, REFUSED_TILE + refusal, 16'd0);

        // a sixth refused build, and a build presented while its BUILD_REFUSED is pushed
        @(negedge clk);
        present_command(OP_BUILD, 8'd0, REFUSED_TILE + REFUSALS - 1, 16'd0);
        wait_command_taken;
        waited = 0;
        while (!(dut.status_push && dut.status_in[127:125] == BUILD_REFUSED) && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        window_found = dut.status_push && dut.status_in[127:125] == BUILD_REFUSED &&
                       dut.status_in[112:97] == REFUSED_TILE + REFUSALS - 1;
        window_used  = dut.queue.used;
        window_held  = batch_running && build_running;
        present_command(OP_BUILD, 8'd0, LATE_TILE, 16'd0);
        wait_cycles(20);

        // link loss, then a core reset while the sequencer is idle
        link_up = 1'b0;
        wait_cycles(20);
        core_in_reset = 1'b1;
        wait_cycles(60);
        core_in_reset = 1'b0;
        wait_cycles(40);

        // Link back and io takes statuses again. The late build runs if it is
        // taken only now, and has been refused if it was taken in the window.
        link_up = 1'b1;
        io_taking = 1'b1;
        wait_command_taken;
        finish_build(LATE_TILE, 1'b0);
        wait_cycles(200);

        run_checks;
        $display("tb_status_push_lag: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

    // ------------------------------------------------------------------
    // checks

    task mismatch;
        input [8*160:1] what;
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 20)
                $display("    mismatch: %0s", what);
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

    task begin_case;
        input [8*64:1] name;
        begin
            case_name = name;
            case_errors = 0;
            $display("case %0s", case_name);
        end
    endtask

    task end_case;
        begin
            if (case_errors == 0) begin
                cases_passed = cases_passed + 1;
                $display("PASS %0s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("FAIL %0s (%0d mismatches)", case_name, case_errors);
            end
        end
    endtask

    function integer record_kind(input [127:0] record);
        record_kind = record[127:125];
    endfunction

    function integer record_code(input [127:0] record);
        record_code = record[124:121];
    endfunction

    function integer record_id(input [127:0] record);
        record_id = record[112:97];
    endfunction

    // statuses the interface specification gives for this sequence
    localparam EXPECTED = 10;
    integer expected_kind    [0:EXPECTED-1];
    integer expected_code    [0:EXPECTED-1];
    integer alternative_code [0:EXPECTED-1];
    integer expected_id      [0:EXPECTED-1];

    task expect_status;
        input integer index;
        input integer kind;
        input integer code;
        input integer alternative;
        input integer id;
        begin
            expected_kind[index]    = kind;
            expected_code[index]    = code;
            alternative_code[index] = alternative;
            expected_id[index]      = id;
        end
    endtask

    function is_expected;
        input [127:0]  record;
        input integer  index;
        begin
            is_expected = record_kind(record) == expected_kind[index] &&
                          record_id(record) == expected_id[index] &&
                          (record_code(record) == expected_code[index] ||
                           record_code(record) == alternative_code[index]);
        end
    endfunction

    task run_checks;
        integer i;
        integer j;
        integer found;
        integer logged;
        begin
            begin_case("BUILD_REFUSED pushed at 5 records with a build presented");
            if (stimulus_errors != 0)
                mismatch("the stimulus did not run as planned");
            if (!window_found)
                mismatch("no BUILD_REFUSED push of the sixth refused build seen");
            check_value("records in the queue at the push", window_used, 5);
            check_value("batch and build running at the push", window_held, 1);
            end_case;

            begin_case("every push finds room in the queue");
            logged = (pushes < LOG_DEPTH) ? pushes : LOG_DEPTH;
            for (i = 0; i < logged; i = i + 1)
                if (pushed_used[i] == QUEUE_DEPTH) begin
                    $sformat(text, "push %0d (kind %0d code %0d id %0d) found %0d records, dropped", i + 1,
                             record_kind(pushed[i]), record_code(pushed[i]), record_id(pushed[i]),
                             pushed_used[i]);
                    mismatch(text);
                end
            check_value("pushes into a full queue", pushes_into_full, 0);
            end_case;

            begin_case("records leave once each in push order");
            check_value("records out", pops, pushes);
            logged = (pops < pushes) ? pops : pushes;
            if (logged > LOG_DEPTH)
                logged = LOG_DEPTH;
            for (i = 0; i < logged; i = i + 1)
                if (popped[i] != pushed[i]) begin
                    $sformat(text, "record %0d out is kind %0d code %0d id %0d, pushed kind %0d code %0d id %0d",
                             i + 1, record_kind(popped[i]), record_code(popped[i]), record_id(popped[i]),
                             record_kind(pushed[i]), record_code(pushed[i]), record_id(pushed[i]));
                    mismatch(text);
                end
            for (i = logged; i < pushes && i < LOG_DEPTH; i = i + 1) begin
                $sformat(text, "push %0d (kind %0d code %0d id %0d) never left", i + 1,
                         record_kind(pushed[i]), record_code(pushed[i]), record_id(pushed[i]));
                mismatch(text);
            end
            end_case;

            begin_case("commands taken with room for each held command plus one");
            if (commands_short != 0) begin
                $sformat(text, "command for tile %0d taken at %0d records plus a push, %0d free, %0d held",
                         short_tile, short_used, short_room, short_held);
                mismatch(text);
            end
            check_value("commands taken short of room", commands_short, 0);
            check_value("commands taken", commands_taken, REFUSALS + 4);
            end_case;

            // The link loss comes first, but a core reset lands before the sequencer
            // has room to report it, and the documents do not say which code the
            // batch then carries, so either is taken.
            begin_case("the statuses of the sequence arrive");
            expect_status(0, BUILD_DONE, OK, OK, FIRST_TILE);
            for (i = 0; i < REFUSALS; i = i + 1)
                expect_status(1 + i, BUILD_REFUSED, BUSY, BUSY, REFUSED_TILE + i);
            expect_status(7, BATCH_ABORTED, LINK_LOST, RESET, BATCH_NUMBER);
            expect_status(8, BUILD_ABORTED, RESET, RESET, SECOND_TILE);
            expect_status(9, BUILD_DONE, OK, OK, LATE_TILE);

            logged = (pops < LOG_DEPTH) ? pops : LOG_DEPTH;
            for (i = 0; i < logged; i = i + 1)
                if (record_kind(popped[i]) == BATCH_ABORTED && record_id(popped[i]) == BATCH_NUMBER)
                    $display("    batch %0d ended with code %0d", BATCH_NUMBER, record_code(popped[i]));
            for (j = 0; j < EXPECTED; j = j + 1) begin
                found = 0;
                for (i = 0; i < logged; i = i + 1)
                    if (is_expected(popped[i], j))
                        found = found + 1;
                if (found != 1) begin
                    $sformat(text, "status kind %0d code %0d id %0d arrived %0d times, expected once",
                             expected_kind[j], expected_code[j], expected_id[j], found);
                    mismatch(text);
                end
            end
            for (i = 0; i < logged; i = i + 1) begin
                found = 0;
                for (j = 0; j < EXPECTED; j = j + 1)
                    if (is_expected(popped[i], j))
                        found = 1;
                if (!found) begin
                    $sformat(text, "unexpected status kind %0d code %0d id %0d",
                             record_kind(popped[i]), record_code(popped[i]), record_id(popped[i]));
                    mismatch(text);
                end
            end
            end_case;
        end
    endtask

    // a hung handshake must not pass for a quiet run
    initial begin
        #2000000;
        $display("FAIL simulation time limit reached");
        $finish;
    end

endmodule
