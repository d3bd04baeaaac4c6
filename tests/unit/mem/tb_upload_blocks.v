`timescale 1ns / 1ps
// Upload restarts over stale bitmap blocks and claims behind held frames, frame by frame against a model
module tb_upload_blocks;

    // A long SDRAM start-up leaves room to fill all four frame slots after an io reset.
    localparam INIT_CYCLES = 7000;
    localparam real T_INIT = 10000.0;

    localparam [7:0] OK         = 8'd0;
    localparam [7:0] INCOMPLETE = 8'd2;
    localparam [7:0] WRONG_SCAN = 8'd7;

    localparam TILE0 = 0, TILE1 = 1, SCAN0 = 2, SCAN1 = 3;

    // bad frames, as sent
    localparam GOOD = 0, SHORT = 1, LONG = 2, HEADER_ONLY = 3, BAD_TYPE = 4, BAD_AREA = 5;

    // clocks and resets
    reg io_clk = 1'b0, core_clk = 1'b0, ctrl_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    always #5.555 core_clk = ~core_clk;
    always #10 ctrl_clk = ~ctrl_clk;
    reg rst_io = 1'b1, rst_core = 1'b1, rst_ctrl = 1'b1, counter_clear = 1'b1;

    // DUT ports
    wire        cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba, dqm;
    wire [12:0] a;
    wire [15:0] dq_o, dq_oe_n, dq_i;

    reg         up_valid = 1'b0;
    wire        up_ready;
    reg  [7:0]  up_data = 8'd0;
    reg         up_last = 1'b0;

    reg         claim_valid = 1'b0;
    wire        claim_ready;
    reg  [34:0] claim_data = 35'd0;
    wire        answer_valid;
    wire [7:0]  answer_code;

    reg         run_request_valid = 1'b0;
    wire        run_request_ready;
    reg  [40:0] run_request_data = 41'd0;
    wire        run_read_valid;
    reg         run_read_ready = 1'b0;
    wire [63:0] run_read_data;

    wire        sdram_ready, data_refused;
    wire [1:0]  data_refused_area;
    wire [31:0] count_accepted, count_refused, count_dropped, count_first, count_duplicate;

    mem_top #(.INIT_CYCLES(INIT_CYCLES)) dut (
        .io_clk(io_clk), .rst_io(rst_io), .core_clk(core_clk), .rst_core(rst_core),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
        .sdram_dq_o(dq_o), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_i(dq_i),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(1'b1), .answer_code(answer_code),
        .scan_valid(1'b0), .scan_ready(), .scan_data(18'd0),
        .scan_point_valid(), .scan_point_ready(1'b0), .scan_point_data(),
        .run_request_valid(run_request_valid), .run_request_ready(run_request_ready),
        .run_request_data(run_request_data),
        .run_read_valid(run_read_valid), .run_read_ready(run_read_ready), .run_read_data(run_read_data),
        .run_write_valid(1'b0), .run_write_ready(), .run_write_data(64'd0),
        .sdram_ready(sdram_ready), .data_refused(data_refused), .data_refused_area(data_refused_area),
        .counter_clear(counter_clear),
        .count_frames_accepted(count_accepted), .count_frames_refused(count_refused),
        .count_frames_dropped(count_dropped), .count_points_first(count_first),
        .count_points_duplicate(count_duplicate), .count_refreshes(),
        .count_read_words(), .count_write_words()
    );

    sdram_board #(.T_INIT(T_INIT)) board (
        .io_clk(io_clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_o(dq_o), .dq_oe_n(dq_oe_n), .dq_i(dq_i)
    );

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*100-1:0] message);
        begin
            if (errors < 30)
                $display("FAIL at %0t ns: %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    // reference model, one bit a point, cleared when an area restarts
    reg        written        [0:4 * 32768 - 1];
    reg [47:0] expected_point [0:4 * 32768 - 1];
    reg [15:0] area_id    [0:3];
    reg        area_valid [0:3];
    integer    area_count [0:3];
    integer    area_high  [0:3];
    integer    area_lock  [0:3];
    integer    frames_sent = 0, drops_sent = 0;
    integer    expect_accepted = 0, expect_refused = 0, expect_first = 0, expect_duplicate = 0;
    integer    n;

    // what the frames exercised: blocks of 256 points touched since the restart,
    // and points left by an earlier id
    reg        block_touched [0:4 * 128 - 1];
    reg        ever_written  [0:4 * 32768 - 1];
    integer    seen_restarts = 0, seen_over_stale = 0;
    integer    seen_straddle [0:3];

    function integer area_size(input integer area);
        area_size = area >= SCAN0 ? 32768 : 16384;
    endfunction

    task areas_invalid;
        integer area;
        begin
            for (area = 0; area < 4; area = area + 1) begin
                area_valid[area] = 1'b0;
                area_count[area] = 0;
                area_high[area]  = 0;
                area_lock[area]  = 0;
            end
            for (n = 0; n < 4 * 32768; n = n + 1) begin
                written[n]      = 1'b0;
                ever_written[n] = 1'b0;
            end
            for (n = 0; n < 4 * 128; n = n + 1)
                block_touched[n] = 1'b0;
        end
    endtask

    function [47:0] point_value(input integer area, input [15:0] id, input integer index, input integer salt);
        reg [31:0] h;
        begin
            h = index * 32'h9E3779B1 + id * 32'h85EBCA77 + salt * 32'hC2B2AE3D + area * 32'h27D4EB2F;
            point_value = {h[31:16], h[15:0] ^ 16'h5A5A, h[23:8] ^ h[31:16]};
        end
    endfunction

    // Outcomes of the frames that reach the committer, in arrival order. Dropped
    // frames leave the parser at once, so they are only counted.
    reg        queue_refused [0:255];
    integer    queue_first   [0:255];
    integer    queue_repeat  [0:255];
    integer    queue_area    [0:255];
    integer    queue_frame   [0:255];
    integer    queue_id      [0:255];
    integer    queue_offset  [0:255];
    integer    queue_count   [0:255];
    integer    queue_head = 0, queue_tail = 0;

    task push_outcome(input refused, input integer first, input integer repeated, input integer area,
                      input integer id, input integer offset, input integer count);
        begin
            queue_refused[queue_tail % 256] = refused;
            queue_first[queue_tail % 256]   = first;
            queue_repeat[queue_tail % 256]  = repeated;
            queue_area[queue_tail % 256]    = area;
            queue_frame[queue_tail % 256]   = frames_sent - 1;
            queue_id[queue_tail % 256]      = id;
            queue_offset[queue_tail % 256]  = offset;
            queue_count[queue_tail % 256]   = count;
            queue_tail = queue_tail + 1;
        end
    endtask

    // frame monitor on the counters
    reg [31:0] seen_accepted = 0, seen_refused = 0, seen_dropped = 0, seen_first = 0, seen_duplicate = 0;
    integer    drops_seen = 0, frames_checked = 0;
    integer    step_accepted, step_refused, step_first, step_duplicate;
    integer    slot;
    reg        points_unknown = 1'b0;

    // Icarus starts the bitmap memories unknown, so a word read before its block
    // is cleared gives unknown counts. They are compared with !== to fail, and
    // unknown frame counters end the run, because no later frame could be matched.
    always @(negedge io_clk) begin
        if (^{count_accepted, count_refused, count_dropped} === 1'bx) begin
            $display("FAIL at %0t ns: upload frame counters unknown", $time);
            $fatal(1);
        end
        if (^{count_first, count_duplicate} === 1'bx && !points_unknown)
            fail("upload point counters unknown");
        step_accepted  = count_accepted - seen_accepted;
        step_refused   = count_refused - seen_refused;
        step_first     = count_first - seen_first;
        step_duplicate = count_duplicate - seen_duplicate;
        drops_seen     = drops_seen + (count_dropped - seen_dropped);
        if (drops_seen > drops_sent)
            fail("more frames dropped than bad frames sent");
        if (step_accepted + step_refused > 1)
            fail("two frames counted in one cycle");
        if (step_accepted + step_refused == 1) begin
            slot = queue_head % 256;
            checks = checks + 1;
            frames_checked = frames_checked + 1;
            if (queue_head == queue_tail) begin
                fail("frame counted with none outstanding");
            end else begin
                if (step_refused != queue_refused[slot] || step_first !== queue_first[slot] ||
                    step_duplicate !== queue_repeat[slot] ||
                    (step_refused == 1 && data_refused_area !== queue_area[slot])) begin
                    $display("frame %0d (area %0d id %0d offset %0d count %0d): %0s first %0d repeated %0d, expected %0s first %0d repeated %0d",
                             queue_frame[slot], queue_area[slot], queue_id[slot], queue_offset[slot],
                             queue_count[slot], step_refused ? "refused" : "accepted", step_first,
                             step_duplicate, queue_refused[slot] ? "refused" : "accepted",
                             queue_first[slot], queue_repeat[slot]);
                    fail("frame outcome differs from the reference");
                end
                queue_head = queue_head + 1;
            end
        end else if (!points_unknown && (step_first !== 0 || step_duplicate !== 0)) begin
            fail("points counted without a frame");
        end
        points_unknown = ^{count_first, count_duplicate} === 1'bx;
        seen_accepted  = count_accepted;
        seen_refused   = count_refused;
        seen_dropped   = count_dropped;
        seen_first     = count_first;
        seen_duplicate = count_duplicate;
    end

    // upload stream driver, stimulus on falling edges
    reg [7:0] frame [0:2047];
    integer   frame_length;
    integer   up_stall = 0;
    integer   frame_i;

    task send_bytes;
        begin
            @(negedge io_clk);
            for (frame_i = 0; frame_i < frame_length; frame_i = frame_i + 1) begin
                while (($urandom % 100) < up_stall) begin
                    up_valid <= 1'b0;
                    @(negedge io_clk);
                end
                up_valid <= 1'b1;
                up_data  <= frame[frame_i];
                up_last  <= frame_i == frame_length - 1;
                while (!up_ready)
                    @(negedge io_clk);
                @(negedge io_clk);
            end
            up_valid <= 1'b0;
            up_last  <= 1'b0;
        end
    endtask

    // The model takes the frame as soon as its last byte is taken, before any
    // later frame or claim, which is the order the DMA must keep.
    task send_frame(input integer area, input [15:0] id, input integer offset, input integer count,
                    input integer bad);
        integer p, index, salt, first, repeated, stale, block_first, block_last;
        reg [47:0] value;
        reg [15:0] offset_field, count_field;
        reg good;
        begin
            salt         = frames_sent;
            offset_field = offset;
            count_field  = count;
            frame[0] = bad == BAD_TYPE ? 8'h12 : (area >= SCAN0 ? 8'h11 : 8'h10);
            frame[1] = bad == BAD_AREA ? 8'd2 : area % 2;
            frame[2] = id[15:8];
            frame[3] = id[7:0];
            frame[4] = offset_field[15:8];
            frame[5] = offset_field[7:0];
            frame[6] = count_field[15:8];
            frame[7] = count_field[7:0];
            frame_length = 8;
            for (p = 0; p < count && p < 300; p = p + 1) begin
                value = point_value(area, id, offset + p, salt);
                frame[frame_length + 0] = value[47:40];
                frame[frame_length + 1] = value[39:32];
                frame[frame_length + 2] = value[31:24];
                frame[frame_length + 3] = value[23:16];
                frame[frame_length + 4] = value[15:8];
                frame[frame_length + 5] = value[7:0];
                frame_length = frame_length + 6;
            end
            if (bad == SHORT)
                frame_length = frame_length - 6;
            if (bad == LONG) begin
                frame[frame_length] = 8'hAA;
                frame_length = frame_length + 1;
            end
            if (bad == HEADER_ONLY)
                frame_length = 8;
            send_bytes;
            frames_sent = frames_sent + 1;

            good = bad == GOOD && count >= 1 && count <= 244 && offset + count <= area_size(area);
            if (!good) begin
                drops_sent = drops_sent + 1;
            end else if (area_lock[area] != 0) begin
                expect_refused = expect_refused + 1;
                push_outcome(1'b1, 0, 0, area, id, offset, count);
            end else begin
                if (!area_valid[area] || area_id[area] != id) begin
                    seen_restarts = seen_restarts + 1;
                    for (index = 0; index < area_high[area]; index = index + 1)
                        written[area * 32768 + index] = 1'b0;
                    for (index = 0; index < 128; index = index + 1)
                        block_touched[area * 128 + index] = 1'b0;
                    area_valid[area] = 1'b1;
                    area_id[area]    = id;
                    area_count[area] = 0;
                    area_high[area]  = 0;
                end
                block_first = offset / 256;
                block_last  = (offset + count - 1) / 256;
                if (block_first != block_last)
                    seen_straddle[2 * block_touched[area * 128 + block_first] + block_touched[area * 128 + block_last]] =
                        seen_straddle[2 * block_touched[area * 128 + block_first] + block_touched[area * 128 + block_last]] + 1;
                block_touched[area * 128 + block_first] = 1'b1;
                block_touched[area * 128 + block_last]  = 1'b1;
                first    = 0;
                repeated = 0;
                stale    = 0;
                for (p = 0; p < count; p = p + 1) begin
                    index = area * 32768 + offset + p;
                    if (written[index])
                        repeated = repeated + 1;
                    else
                        first = first + 1;
                    if (ever_written[index] && !written[index])
                        stale = 1;
                    written[index]      = 1'b1;
                    ever_written[index] = 1'b1;
                    expected_point[index] = point_value(area, id, offset + p, salt);
                end
                seen_over_stale  = seen_over_stale + stale;
                area_count[area] = area_count[area] + first;
                if (offset + count > area_high[area])
                    area_high[area] = offset + count;
                expect_accepted  = expect_accepted + 1;
                expect_first     = expect_first + first;
                expect_duplicate = expect_duplicate + repeated;
                push_outcome(1'b0, first, repeated, area, id, offset, count);
            end
        end
    endtask

    task upload(input integer area, input [15:0] id, input integer first, input integer last);
        integer offset;
        begin
            for (offset = first; offset < last; offset = offset + 244)
                send_frame(area, id, offset, (last - offset < 244) ? last - offset : 244, GOOD);
        end
    endtask

    task wait_uploads;
        integer limit;
        begin
            limit = 0;
            while ((queue_head != queue_tail || drops_seen != drops_sent) && limit < 400000) begin
                @(negedge io_clk);
                limit = limit + 1;
            end
            if (limit >= 400000)
                fail("uploads never finished");
        end
    endtask

    task check_totals;
        begin
            checks = checks + 1;
            if (count_accepted !== expect_accepted || count_refused !== expect_refused ||
                count_dropped !== drops_sent || count_first !== expect_first ||
                count_duplicate !== expect_duplicate) begin
                $display("counters: accepted %0d/%0d refused %0d/%0d dropped %0d/%0d first %0d/%0d repeated %0d/%0d",
                         count_accepted, expect_accepted, count_refused, expect_refused,
                         count_dropped, drops_sent, count_first, expect_first,
                         count_duplicate, expect_duplicate);
                fail("upload counters differ from the reference");
            end
        end
    endtask

    // claims from ctrl: valid drops at the edge that takes it
    reg [7:0] answer;
    reg [7:0] last_answer;
    integer   answers_received = 0;

    always @(posedge ctrl_clk) begin
        if (claim_valid && claim_ready)
            claim_valid <= 1'b0;
        if (answer_valid) begin
            last_answer      <= answer_code;
            answers_received <= answers_received + 1;
        end
    end

    task claim_raw(input take, input integer area, input [15:0] id, input [15:0] length);
        integer seen, limit;
        begin
            seen = answers_received;
            @(negedge ctrl_clk);
            claim_valid <= 1'b1;
            claim_data  <= {take, area[1:0], id, length};
            limit = 0;
            while (answers_received == seen && limit < 40000) begin
                @(negedge ctrl_clk);
                limit = limit + 1;
            end
            answer = last_answer;
            if (limit >= 40000) begin
                fail("claim never answered");
                answer = 8'hFF;
            end
        end
    endtask

    function [7:0] claim_expected(input integer area, input [15:0] id, input integer length);
        begin
            if (!area_valid[area] || area_id[area] != id)
                claim_expected = area >= SCAN0 ? WRONG_SCAN : INCOMPLETE;
            else if (area_count[area] == length && area_high[area] <= length)
                claim_expected = OK;
            else
                claim_expected = INCOMPLETE;
        end
    endfunction

    // frames not yet counted when a claim is sent, which it must wait for
    integer claims_behind [0:4];

    // a claim with the answer the model gives, which must also be the one intended
    task claim(input integer area, input [15:0] id, input integer length, input [7:0] intended);
        reg [7:0] expected;
        begin
            checks = checks + 1;
            claims_behind[(queue_tail - queue_head > 4) ? 4 : queue_tail - queue_head] =
                claims_behind[(queue_tail - queue_head > 4) ? 4 : queue_tail - queue_head] + 1;
            expected = claim_expected(area, id, length);
            if (intended != 8'hFF && expected != intended)
                fail("claim expectation disagrees with the reference model");
            claim_raw(1'b1, area, id, length);
            if (answer !== expected) begin
                $display("claim area %0d id %0d length %0d answered %0d, expected %0d (model count %0d high %0d)",
                         area, id, length, answer, expected, area_count[area], area_high[area]);
                fail("claim answer");
            end
            if (expected == OK)
                area_lock[area] = area_lock[area] + 1;
        end
    endtask

    task release_area(input integer area);
        begin
            claim_raw(1'b0, area, 16'd0, 16'd0);
            if (answer !== OK)
                fail("release answer");
            if (area_lock[area] != 0)
                area_lock[area] = area_lock[area] - 1;
        end
    endtask

    // tile readback through the sort-run port, checking points of the area's current id
    reg [47:0] read_expect [0:4095];
    reg        read_care   [0:4095];
    integer    read_head = 0, read_tail = 0, points_read = 0;

    always @(posedge core_clk) begin
        if (run_read_valid && run_read_ready) begin
            checks = checks + 1;
            if (read_head == read_tail) begin
                fail("sort-run record with none expected");
            end else if (read_care[read_head % 4096] &&
                         run_read_data !== {read_expect[read_head % 4096], 16'd0}) begin
                $display("sort-run record %0d read %h, expected %h", read_head, run_read_data,
                         {read_expect[read_head % 4096], 16'd0});
                fail("tile point read back");
            end else if (read_care[read_head % 4096]) begin
                points_read = points_read + 1;
            end
            read_head = read_head + 1;
        end
        run_read_ready <= ($urandom % 100) >= 10;
    end

    task read_tile(input integer area, input integer first, input integer count);
        integer r, index, limit;
        begin
            for (r = 0; r < count; r = r + 1) begin
                index = area * 32768 + first + r;
                read_expect[read_tail % 4096] = expected_point[index];
                read_care[read_tail % 4096]   = written[index];
                read_tail = read_tail + 1;
            end
            @(negedge core_clk);
            run_request_valid <= 1'b1;
            run_request_data  <= {1'b0, (area == TILE1 ? 24'h010000 : 24'h000000) + 24'd3 * first[23:0],
                                  count[15:0]};
            while (!run_request_ready)
                @(negedge core_clk);
            @(negedge core_clk);
            run_request_valid <= 1'b0;
            limit = 0;
            while (read_head != read_tail && limit < 400000) begin
                @(negedge core_clk);
                limit = limit + 1;
            end
            if (limit >= 400000)
                fail("sort-run reads never finished");
        end
    endtask

    // ranges of 256 points with nothing written under the current id are skipped
    task read_whole_tile(input integer area);
        integer first, index;
        reg     any;
        begin
            for (first = 0; first < area_high[area]; first = first + 256) begin
                any = 1'b0;
                for (index = first; index < first + 256 && index < area_high[area]; index = index + 1)
                    any = any | written[area * 32768 + index];
                if (any)
                    read_tile(area, first, (area_high[area] - first < 256) ? area_high[area] - first : 256);
            end
        end
    endtask

    // io reset: every area invalid, counters kept
    task io_reset;
        begin
            wait_uploads;
            @(negedge io_clk);
            rst_io <= 1'b1;
            repeat (20) @(negedge io_clk);
            areas_invalid;
            rst_io <= 1'b0;
            @(negedge io_clk);
        end
    endtask

    task wait_sdram;
        begin
            while (!sdram_ready)
                @(negedge io_clk);
        end
    endtask

    integer errors_before;

    task case_result(input [8*48-1:0] name);
        begin
            if (errors == errors_before)
                $display("INFO: %0s: passed at %0d us", name, $time / 1000);
            else
                $display("INFO: %0s: %0d errors at %0d us", name, errors - errors_before, $time / 1000);
            errors_before = errors;
        end
    endtask

    // four frames held in the slots by the SDRAM start-up, then a claim, then a fifth frame
    task held_frames_claim(input integer area, input [15:0] id, input integer length,
                           input integer late_area, input [15:0] late_id, input integer late_offset);
        integer held;
        reg [7:0] expected;
        begin
            if (sdram_ready)
                fail("SDRAM ready before the four frames were held");
            held = 0;
            repeat (60) begin
                @(negedge io_clk);
                if (!up_ready)
                    held = held + 1;
            end
            if (held != 60)
                fail("upload port ready with four frames held");

            // the claim is the model's next step, so the fifth frame meets its outcome
            expected = claim_expected(area, id, length);
            if (expected != OK)
                fail("held-frame claim would not find the area complete");
            area_lock[area] = area_lock[area] + 1;
            checks = checks + 1;
            fork
                claim_raw(1'b1, area, id, length);
                begin
                    repeat (40) @(negedge io_clk);
                    if (sdram_ready)
                        fail("SDRAM ready before the claim reached io");
                    send_frame(late_area, late_id, late_offset, 1, GOOD);
                end
            join
            if (answer !== expected) begin
                $display("claim with four frames held: area %0d id %0d length %0d answered %0d, expected %0d",
                         area, id, length, answer, expected);
                fail("claim with four frames held");
            end
            wait_uploads;
            check_totals;
        end
    endtask

    // random stress
    integer stress_frames = 3000;
    integer frame_number, choice, stress_area, stress_offset, stress_count, stress_bad, fill_length;
    integer claim_area, claim_length, claims_made = 0, claims_ok = 0, releases_made = 0;
    integer fill_frames, fill_index;
    reg [15:0] stress_id, claim_id;
    integer start_time;

    function integer random_count(input integer dummy);
        integer pick;
        begin
            pick = $urandom % 100;
            if (pick < 45)
                random_count = 1 + $urandom % 8;
            else if (pick < 80)
                random_count = 1 + $urandom % 244;
            else
                random_count = 230 + $urandom % 15;
        end
    endfunction

    task random_claim;
        begin
            claim_area = $urandom % 4;
            if (area_lock[claim_area] != 0 && ($urandom % 2) == 0) begin
                releases_made = releases_made + 1;
                release_area(claim_area);
            end else if (area_lock[claim_area] < 2) begin
                claim_id = (($urandom % 5) == 0 || !area_valid[claim_area]) ? 1 + $urandom % 3 : area_id[claim_area];
                choice = $urandom % 4;
                if (choice < 2)
                    claim_length = area_count[claim_area];
                else if (choice == 2)
                    claim_length = area_high[claim_area];
                else
                    claim_length = area_count[claim_area] + ($urandom % 5) - 2;
                if (claim_length < 1)
                    claim_length = 1;
                if (claim_length > area_size(claim_area))
                    claim_length = area_size(claim_area);
                claims_made = claims_made + 1;
                if (claim_expected(claim_area, claim_id, claim_length) == OK)
                    claims_ok = claims_ok + 1;
                claim(claim_area, claim_id, claim_length, 8'hFF);
            end
        end
    endtask

    initial begin
        if ($value$plusargs("frames=%d", stress_frames))
            $display("INFO: %0d random frames", stress_frames);
        areas_invalid;
        for (n = 0; n < 4 * 32768; n = n + 1)
            expected_point[n] = 48'd0;
        for (n = 0; n < 4; n = n + 1)
            seen_straddle[n] = 0;
        for (n = 0; n < 5; n = n + 1)
            claims_behind[n] = 0;

        repeat (4) @(negedge ctrl_clk);
        rst_ctrl      <= 1'b0;
        counter_clear <= 1'b0;
        repeat (3) @(negedge core_clk);
        rst_core <= 1'b0;
        repeat (3) @(negedge io_clk);
        rst_io <= 1'b0;
        wait_sdram;
        errors_before = errors;

        // 1. id A over many blocks, then id B on some of them
        $display("INFO: stale bitmap blocks");
        send_frame(SCAN0, 16'd100, 240, 30, GOOD);
        send_frame(SCAN0, 16'd100, 500, 20, GOOD);
        send_frame(SCAN0, 16'd100, 750, 20, GOOD);
        send_frame(SCAN0, 16'd100, 1015, 20, GOOD);
        send_frame(SCAN0, 16'd100, 1690, 120, GOOD);
        send_frame(SCAN0, 16'd100, 4085, 15, GOOD);
        send_frame(SCAN0, 16'd100, 32760, 8, GOOD);
        send_frame(SCAN0, 16'd101, 250, 11, GOOD);
        send_frame(SCAN0, 16'd101, 100, 20, GOOD);
        send_frame(SCAN0, 16'd101, 505, 10, GOOD);
        send_frame(SCAN0, 16'd101, 511, 2, GOOD);
        send_frame(SCAN0, 16'd101, 760, 10, GOOD);
        send_frame(SCAN0, 16'd101, 1020, 10, GOOD);
        send_frame(SCAN0, 16'd101, 240, 30, GOOD);
        send_frame(SCAN0, 16'd101, 1792, 5, GOOD);
        send_frame(SCAN0, 16'd101, 1700, 100, GOOD);
        send_frame(SCAN0, 16'd101, 4090, 10, GOOD);
        send_frame(SCAN0, 16'd101, 32760, 8, GOOD);
        send_frame(SCAN0, 16'd101, 32767, 1, GOOD);
        send_frame(SCAN0, 16'd101, 250, 11, GOOD);
        send_frame(SCAN0, 16'd101, 1037, 244, GOOD);
        wait_uploads;
        check_totals;
        claim(SCAN0, 16'd101, 32768, INCOMPLETE);
        claim(SCAN0, 16'd100, 4100, WRONG_SCAN);

        // completeness after a restart over a full earlier upload
        upload(TILE1, 16'd200, 0, 1100);
        send_frame(TILE1, 16'd201, 250, 11, GOOD);
        send_frame(TILE1, 16'd201, 261, 244, GOOD);
        send_frame(TILE1, 16'd201, 505, 244, GOOD);
        send_frame(TILE1, 16'd201, 749, 244, GOOD);
        send_frame(TILE1, 16'd201, 993, 7, GOOD);
        send_frame(TILE1, 16'd201, 0, 244, GOOD);
        claim(TILE1, 16'd201, 1000, INCOMPLETE);
        send_frame(TILE1, 16'd201, 244, 6, GOOD);
        claim(TILE1, 16'd201, 999, INCOMPLETE);
        claim(TILE1, 16'd200, 1100, INCOMPLETE);
        claim(TILE1, 16'd201, 1000, OK);
        release_area(TILE1);
        wait_uploads;
        check_totals;
        case_result("stale bitmap blocks");

        // 2. A, then B, then A again
        $display("INFO: id A, B, then A again");
        upload(TILE0, 16'd300, 0, 600);
        send_frame(TILE0, 16'd301, 200, 100, GOOD);
        send_frame(TILE0, 16'd301, 0, 10, GOOD);
        send_frame(TILE0, 16'd300, 520, 80, GOOD);
        claim(TILE0, 16'd300, 600, INCOMPLETE);
        upload(TILE0, 16'd300, 0, 520);
        claim(TILE0, 16'd301, 300, INCOMPLETE);
        claim(TILE0, 16'd300, 600, OK);
        release_area(TILE0);
        send_frame(TILE0, 16'd301, 599, 1, GOOD);
        send_frame(TILE0, 16'd300, 590, 10, GOOD);
        claim(TILE0, 16'd300, 600, INCOMPLETE);
        upload(SCAN1, 16'd400, 0, 520);
        send_frame(SCAN1, 16'd401, 511, 2, GOOD);
        send_frame(SCAN1, 16'd400, 255, 2, GOOD);
        claim(SCAN1, 16'd400, 257, INCOMPLETE);
        claim(SCAN1, 16'd401, 513, WRONG_SCAN);
        upload(SCAN1, 16'd400, 0, 520);
        claim(SCAN1, 16'd400, 520, OK);
        release_area(SCAN1);
        wait_uploads;
        check_totals;
        case_result("id A, B, A");

        // 3. every area restarted back to back, twice
        $display("INFO: four areas restarted back to back");
        for (n = 0; n < 2; n = n + 1) begin
            send_frame(TILE0, 16'd500 + 10 * n, 255, 1, GOOD);
            send_frame(TILE1, 16'd501 + 10 * n, 16383, 1, GOOD);
            send_frame(SCAN0, 16'd502 + 10 * n, 256, 1, GOOD);
            send_frame(SCAN1, 16'd503 + 10 * n, 32767, 1, GOOD);
            send_frame(TILE0, 16'd500 + 10 * n, 12, 244, GOOD);
            send_frame(TILE1, 16'd501 + 10 * n, 16140, 244, GOOD);
            send_frame(SCAN0, 16'd502 + 10 * n, 256, 244, GOOD);
            send_frame(SCAN1, 16'd503 + 10 * n, 32524, 244, GOOD);
            send_frame(TILE0, 16'd500 + 10 * n, 0, 12, GOOD);
            send_frame(SCAN0, 16'd502 + 10 * n, 12, 244, GOOD);
            send_frame(SCAN0, 16'd502 + 10 * n, 0, 12, GOOD);
            claim(TILE0, 16'd500 + 10 * n, 256, OK);
            claim(TILE1, 16'd501 + 10 * n, 16384, INCOMPLETE);
            claim(SCAN0, 16'd502 + 10 * n, 500, OK);
            claim(SCAN1, 16'd503 + 10 * n, 32768, INCOMPLETE);
            claim(SCAN1, 16'd504 + 10 * n, 244, WRONG_SCAN);
            release_area(TILE0);
            release_area(SCAN0);
        end
        wait_uploads;
        check_totals;
        case_result("four areas restarted");

        // 4. four frames waiting in the slots when a claim arrives
        $display("INFO: claim behind four held frames");
        io_reset;
        send_frame(TILE0, 16'd40, 0, 12, GOOD);
        send_frame(TILE0, 16'd40, 12, 244, GOOD);
        send_frame(TILE0, 16'd40, 256, 244, GOOD);
        send_frame(TILE0, 16'd40, 500, 244, GOOD);
        held_frames_claim(TILE0, 16'd40, 744, TILE0, 16'd40, 744);
        claim(TILE0, 16'd40, 744, OK);
        release_area(TILE0);
        release_area(TILE0);
        read_whole_tile(TILE0);
        io_reset;
        send_frame(TILE1, 16'd50, 0, 244, GOOD);
        send_frame(SCAN1, 16'd51, 100, 244, GOOD);
        send_frame(TILE1, 16'd50, 244, 56, GOOD);
        send_frame(TILE1, 16'd52, 0, 1, GOOD);
        held_frames_claim(TILE1, 16'd52, 1, TILE1, 16'd53, 0);
        claim(TILE1, 16'd50, 300, INCOMPLETE);
        claim(SCAN1, 16'd51, 344, INCOMPLETE);
        release_area(TILE1);
        send_frame(TILE1, 16'd53, 0, 1, GOOD);
        wait_uploads;
        check_totals;
        case_result("claim behind four held frames");

        // 5. random frames and claims
        $display("INFO: random frames and claims");
        wait_sdram;
        start_time      = $time;
        seen_restarts   = 0;
        seen_over_stale = 0;
        for (n = 0; n < 4; n = n + 1)
            seen_straddle[n] = 0;
        for (n = 0; n < 5; n = n + 1)
            claims_behind[n] = 0;
        frame_number = 0;
        while (frame_number < stress_frames) begin
            up_stall    = ($urandom % 10) < 3 ? 30 : 0;
            stress_area = $urandom % 4;
            stress_id   = (($urandom % 10) < 3 || !area_valid[stress_area]) ? 1 + $urandom % 3
                                                                             : area_id[stress_area];
            choice = $urandom % 100;
            if (choice < 6) begin
                // a whole range from 0, in reverse order, often under a new id
                if (($urandom % 2) == 0 && area_valid[stress_area])
                    stress_id = area_id[stress_area] % 3 + 1;
                fill_length = 1 + $urandom % 1500;
                fill_frames = (fill_length + 243) / 244;
                for (fill_index = fill_frames - 1; fill_index >= 0; fill_index = fill_index - 1)
                    send_frame(stress_area, stress_id, 244 * fill_index,
                               (fill_length - 244 * fill_index < 244) ? fill_length - 244 * fill_index : 244, GOOD);
                frame_number = frame_number + fill_frames;
                if (($urandom % 2) == 0 && area_lock[stress_area] < 2) begin
                    claims_made = claims_made + 1;
                    if (claim_expected(stress_area, stress_id, fill_length) == OK)
                        claims_ok = claims_ok + 1;
                    claim(stress_area, stress_id, fill_length, 8'hFF);
                end
            end else begin
                stress_count = random_count(0);
                if (choice < 55)
                    stress_offset = 256 * ($urandom % 12) + ($urandom % 270) - 250;
                else if (choice < 80)
                    stress_offset = $urandom % 3000;
                else if (choice < 88)
                    stress_offset = area_size(stress_area) - ($urandom % 260);
                else
                    stress_offset = $urandom % area_size(stress_area);
                if (stress_offset < 0)
                    stress_offset = 0;
                stress_bad = GOOD;
                choice = $urandom % 100;
                if (choice < 5)
                    stress_bad = 1 + $urandom % 5;
                else if (choice < 7)
                    stress_count = ($urandom % 2) ? 0 : 245 + $urandom % 20;
                send_frame(stress_area, stress_id, stress_offset, stress_count, stress_bad);
                frame_number = frame_number + 1;
            end
            if (($urandom % 100) < 12)
                random_claim;
            if (($urandom % 1000) == 0) begin
                wait_uploads;
                check_totals;
            end
        end
        wait_uploads;
        check_totals;
        for (n = 0; n < 4; n = n + 1)
            while (area_lock[n] != 0)
                release_area(n);
        read_whole_tile(TILE0);
        read_whole_tile(TILE1);
        $display("INFO: %0d random frames in %0d us, %0d claims (%0d complete), %0d releases, %0d tile points read back",
                 frame_number, ($time - start_time) / 1000, claims_made, claims_ok, releases_made, points_read);
        $display("INFO: %0d restarts, %0d frames over an earlier id's points, boundary frames with neither block touched under the id %0d, only the first %0d, only the second %0d, both %0d",
                 seen_restarts, seen_over_stale, seen_straddle[0], seen_straddle[2], seen_straddle[1], seen_straddle[3]);
        $display("INFO: claims sent behind 0, 1, 2, 3 and 4 frames not yet counted: %0d, %0d, %0d, %0d, %0d",
                 claims_behind[0], claims_behind[1], claims_behind[2], claims_behind[3], claims_behind[4]);
        if (stress_frames >= 1000 && (claims_ok == 0 || claims_made == claims_ok || seen_straddle[0] == 0 ||
                                      seen_straddle[1] == 0 || seen_straddle[2] == 0 || seen_straddle[3] == 0))
            fail("random frames or claims missed a case");
        case_result("random frames and claims");

        if (frames_checked != expect_accepted + expect_refused)
            fail("not every frame was checked");
        if (errors != 0) begin
            $display("FAIL: tb_upload_blocks, %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $display("PASS: tb_upload_blocks, %0d checks, %0d frames, %0d committed frames checked one by one",
                 checks, frames_sent, frames_checked);
        $finish;
    end

    initial begin
        #400_000_000;
        $display("FAIL: tb_upload_blocks timed out, %0d frames sent", frames_sent);
        $fatal(1);
    end

endmodule
