`timescale 1ns / 1ps
// mem_top against the SDRAM model: uploads with lost, resent, duplicate and bad
// frames, claims, scan reads, sort-run reads and writes, aborts and resets of
// each domain, with every point and record checked against a reference model
module tb_mem_top;

    localparam INIT_CYCLES = 1300;
    localparam real T_INIT = 10000.0;

    localparam [7:0] OK         = 8'd0;
    localparam [7:0] INCOMPLETE = 8'd2;
    localparam [7:0] WRONG_SCAN = 8'd7;

    localparam TILE0 = 0, TILE1 = 1, SCAN0 = 2, SCAN1 = 3;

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
    reg         answer_ready = 1'b1;
    wire [7:0]  answer_code;

    reg         scan_valid = 1'b0;
    wire        scan_ready;
    reg  [17:0] scan_data = 18'd0;

    wire        scan_point_valid;
    reg         scan_point_ready = 1'b0;
    wire [47:0] scan_point_data;

    reg         run_request_valid = 1'b0;
    wire        run_request_ready;
    reg  [40:0] run_request_data = 41'd0;
    wire        run_read_valid;
    reg         run_read_ready = 1'b0;
    wire [63:0] run_read_data;
    reg         run_write_valid = 1'b0;
    wire        run_write_ready;
    reg  [63:0] run_write_data = 64'd0;

    wire        sdram_ready, data_refused;
    wire [1:0]  data_refused_area;
    wire [31:0] count_accepted, count_refused, count_dropped, count_first, count_duplicate;
    wire [31:0] count_refreshes, count_read_words, count_write_words;

    mem_top #(.INIT_CYCLES(INIT_CYCLES)) dut (
        .io_clk(io_clk), .rst_io(rst_io), .core_clk(core_clk), .rst_core(rst_core),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
        .sdram_dq_o(dq_o), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_i(dq_i),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .scan_point_valid(scan_point_valid), .scan_point_ready(scan_point_ready),
        .scan_point_data(scan_point_data),
        .run_request_valid(run_request_valid), .run_request_ready(run_request_ready),
        .run_request_data(run_request_data),
        .run_read_valid(run_read_valid), .run_read_ready(run_read_ready), .run_read_data(run_read_data),
        .run_write_valid(run_write_valid), .run_write_ready(run_write_ready), .run_write_data(run_write_data),
        .sdram_ready(sdram_ready), .data_refused(data_refused), .data_refused_area(data_refused_area),
        .counter_clear(counter_clear),
        .count_frames_accepted(count_accepted), .count_frames_refused(count_refused),
        .count_frames_dropped(count_dropped), .count_points_first(count_first),
        .count_points_duplicate(count_duplicate), .count_refreshes(count_refreshes),
        .count_read_words(count_read_words), .count_write_words(count_write_words)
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

    // The arbiter selects the granted client's address a cycle early into a
    // register, so every offered request must carry its client's live address.
    integer requests_compared = 0;
    reg [23:0] granted_address;

    always @(posedge io_clk) begin
        granted_address = dut.arbiter.grant == 2'd0 ? dut.arbiter.upload_address :
                          dut.arbiter.grant == 2'd1 ? dut.arbiter.scan_address : dut.arbiter.run_address;
        if (!dut.arbiter.rst && dut.arbiter.req_valid) begin
            requests_compared = requests_compared + 1;
            if (dut.arbiter.req_address !== granted_address)
                fail("arbiter's registered address differs from the granted client's");
        end
    end

    // reference model of the four areas
    reg [47:0] expected_point [0:4 * 32768 - 1];
    reg        written        [0:4 * 32768 - 1];
    reg [15:0] area_id    [0:3];
    reg        area_valid [0:3];
    integer    area_count [0:3];
    integer    area_high  [0:3];
    integer    area_lock  [0:3];
    integer    frames_sent = 0;
    integer    expect_accepted = 0, expect_refused = 0, expect_dropped = 0;
    integer    expect_first = 0, expect_duplicate = 0;
    integer    n;

    task areas_invalid;
        integer area;
        begin
            for (area = 0; area < 4; area = area + 1) begin
                area_valid[area] = 1'b0;
                area_lock[area]  = 0;
            end
        end
    endtask

    function [47:0] point_value(input integer area, input [15:0] id, input integer index, input integer salt);
        reg [31:0] h;
        begin
            h = index * 32'h9E3779B1 + id * 32'h85EBCA77 + salt * 32'hC2B2AE3D + area * 32'h27D4EB2F;
            point_value = {h[31:16], h[15:0] ^ 16'h5A5A, h[23:8] ^ h[31:16]};
        end
    endfunction

    // upload stream driver
    reg [7:0] frame [0:2047];
    integer   frame_length;
    integer   up_stall = 20;
    integer   frame_i;
    reg       abort_send = 1'b0;
    reg       release_io = 1'b0;

    // Stimulus changes on falling edges only. Ready is looked at on the falling
    // edge where valid is driven, and a transfer counts at the rising edge after
    // it, so both simulators agree whatever order they run processes at an edge.
    task send_bytes;
        begin
            @(negedge io_clk);
            // optionally end the io reset under the first byte
            if (release_io) begin
                rst_io <= 1'b0;
                if (up_ready)
                    fail("upload port ready in the first cycle after reset");
                release_io = 1'b0;
            end
            for (frame_i = 0; frame_i < frame_length && !abort_send; frame_i = frame_i + 1) begin
                while (($urandom % 100) < up_stall) begin
                    up_valid <= 1'b0;
                    @(negedge io_clk);
                end
                up_valid <= 1'b1;
                up_data  <= frame[frame_i];
                up_last  <= frame_i == frame_length - 1;
                while (!up_ready && !abort_send)
                    @(negedge io_clk);
                @(negedge io_clk);
            end
            up_valid <= 1'b0;
            up_last  <= 1'b0;
        end
    endtask

    // bad: 0 good, 1 one point short, 2 one byte long, 3 header only
    task send_frame(input [7:0] kind, input [7:0] area_field, input [15:0] id, input [15:0] offset,
                    input [15:0] count, input integer salt, input integer bad);
        integer p, area, index, good;
        reg [47:0] value;
        begin
            area = (kind == 8'h11 ? 2 : 0) + area_field[0];
            frame[0] = kind;
            frame[1] = area_field;
            frame[2] = id[15:8];
            frame[3] = id[7:0];
            frame[4] = offset[15:8];
            frame[5] = offset[7:0];
            frame[6] = count[15:8];
            frame[7] = count[7:0];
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
            if (bad == 1)
                frame_length = frame_length - 6;
            if (bad == 2) begin
                frame[frame_length] = 8'hAA;
                frame_length = frame_length + 1;
            end
            if (bad == 3)
                frame_length = 8;
            send_bytes;
            frames_sent = frames_sent + 1;

            // the frame as the DMA must take it
            good = bad == 0 && (kind == 8'h10 || kind == 8'h11) && area_field <= 1 && count >= 1 &&
                   count <= 244 && offset + count <= (kind == 8'h11 ? 32768 : 16384);
            if (!good) begin
                expect_dropped = expect_dropped + 1;
            end else if (area_lock[area] != 0) begin
                expect_refused = expect_refused + 1;
            end else begin
                if (!area_valid[area] || area_id[area] != id) begin
                    area_valid[area] = 1'b1;
                    area_id[area]    = id;
                    area_count[area] = 0;
                    area_high[area]  = 0;
                    for (index = 0; index < 32768; index = index + 1)
                        written[area * 32768 + index] = 1'b0;
                end
                for (p = 0; p < count; p = p + 1) begin
                    index = area * 32768 + offset + p;
                    if (written[index]) begin
                        expect_duplicate = expect_duplicate + 1;
                    end else begin
                        expect_first = expect_first + 1;
                        area_count[area] = area_count[area] + 1;
                    end
                    written[index] = 1'b1;
                    expected_point[index] = point_value(area, id, offset + p, salt);
                end
                if (offset + count > area_high[area])
                    area_high[area] = offset + count;
                expect_accepted = expect_accepted + 1;
            end
        end
    endtask

    // upload a range as full frames in the order given by step
    task upload(input [7:0] kind, input [7:0] area_field, input [15:0] id, input integer first,
                input integer last, input integer salt);
        integer offset, count;
        begin
            for (offset = first; offset < last; offset = offset + 244) begin
                count = (last - offset < 244) ? last - offset : 244;
                send_frame(kind, area_field, id, offset, count, salt, 0);
            end
        end
    endtask

    task wait_uploads;
        integer limit;
        begin
            limit = 0;
            while (count_accepted + count_refused + count_dropped < frames_sent && limit < 200000) begin
                @(negedge io_clk);
                limit = limit + 1;
            end
            if (limit >= 200000)
                fail("uploads never finished");
        end
    endtask

    task check_counters;
        begin
            checks = checks + 1;
            if (count_accepted != expect_accepted || count_refused != expect_refused ||
                count_dropped != expect_dropped || count_first != expect_first ||
                count_duplicate != expect_duplicate) begin
                $display("counters: accepted %0d/%0d refused %0d/%0d dropped %0d/%0d first %0d/%0d repeated %0d/%0d",
                         count_accepted, expect_accepted, count_refused, expect_refused,
                         count_dropped, expect_dropped, count_first, expect_first,
                         count_duplicate, expect_duplicate);
                fail("upload counters differ from the reference");
            end
        end
    endtask

    // claims from ctrl: valid drops at the edge that takes it, and every answer is taken
    reg [7:0] answer;
    reg [7:0] last_answer;
    integer   answers_received = 0;

    always @(posedge ctrl_clk) begin
        if (claim_valid && claim_ready)
            claim_valid <= 1'b0;
        if (answer_valid && answer_ready) begin
            last_answer      <= answer_code;
            answers_received <= answers_received + 1;
        end
    end

    task wait_answer(input integer seen);
        integer limit;
        begin
            limit = 0;
            while (answers_received == seen && limit < 20000) begin
                @(negedge ctrl_clk);
                limit = limit + 1;
            end
            answer = last_answer;
            if (limit >= 20000) begin
                fail("claim never answered");
                answer = 8'hFF;
            end
        end
    endtask

    task claim_raw(input take, input integer area, input [15:0] id, input [15:0] length);
        integer seen;
        begin
            seen = answers_received;
            @(negedge ctrl_clk);
            claim_valid <= 1'b1;
            claim_data  <= {take, area[1:0], id, length};
            wait_answer(seen);
        end
    endtask

    function [7:0] claim_expected(input integer area, input [15:0] id, input integer length);
        begin
            if (!area_valid[area] || area_id[area] != id)
                claim_expected = area >= 2 ? WRONG_SCAN : INCOMPLETE;
            else if (area_count[area] == length && area_high[area] <= length)
                claim_expected = OK;
            else
                claim_expected = INCOMPLETE;
        end
    endfunction

    task claim(input integer area, input [15:0] id, input integer length, input [7:0] expected);
        begin
            checks = checks + 1;
            if (claim_expected(area, id, length) != expected)
                fail("claim expectation disagrees with the reference model");
            claim_raw(1'b1, area, id, length);
            if (answer != expected) begin
                $display("claim area %0d id %0d length %0d answered %0d, expected %0d", area, id, length, answer, expected);
                fail("claim answer");
            end
            if (answer == OK)
                area_lock[area] = area_lock[area] + 1;
        end
    endtask

    task release_area(input integer area);
        begin
            claim_raw(1'b0, area, 16'd0, 16'd0);
            if (answer != OK)
                fail("release answer");
            if (area_lock[area] != 0)
                area_lock[area] = area_lock[area] - 1;
        end
    endtask

    // scan commands from ctrl, and the point consumer in core
    task scan_command(input start, input area, input [15:0] length);
        begin
            @(negedge ctrl_clk);
            scan_valid <= 1'b1;
            scan_data  <= {start, area, length};
            while (!scan_ready)
                @(negedge ctrl_clk);
            @(negedge ctrl_clk);
            scan_valid <= 1'b0;
            @(negedge ctrl_clk);
            while (!scan_ready)
                @(negedge ctrl_clk);
        end
    endtask

    integer scan_area = SCAN0;
    integer scan_received = 0;
    integer scan_stall = 10;
    reg     scan_take = 1'b0;
    reg     scan_check = 1'b1;

    always @(posedge core_clk) begin
        if (scan_point_valid && scan_point_ready) begin
            if (scan_check) begin
                checks = checks + 1;
                if (scan_point_data !== expected_point[scan_area * 32768 + scan_received]) begin
                    $display("scan area %0d point %0d read %h, expected %h", scan_area, scan_received,
                             scan_point_data, expected_point[scan_area * 32768 + scan_received]);
                    fail("scan point");
                end
            end
            scan_received = scan_received + 1;
        end
        scan_point_ready <= scan_take && ($urandom % 100) >= scan_stall;
    end

    task scan_all(input integer area, input integer length);
        integer limit;
        begin
            scan_area     = area;
            scan_received = 0;
            scan_check    = 1'b1;
            scan_take     = 1'b1;
            scan_command(1'b1, area - 2, length);
            limit = 0;
            while (scan_received < length && limit < 400000) begin
                @(negedge core_clk);
                limit = limit + 1;
            end
            repeat (300) @(negedge core_clk);
            if (scan_received != length) begin
                $display("scan of %0d points delivered %0d", length, scan_received);
                fail("scan point count");
            end
            scan_take = 1'b0;
        end
    endtask

    // sort-run port in core
    reg [63:0] read_expect [0:4095];
    integer    read_expect_tail = 0, read_expect_head = 0;
    reg        run_take = 1'b0;
    reg        run_check = 1'b1;
    integer    run_stall = 10;
    reg [15:0] buffer_word [0:32767];

    always @(posedge core_clk) begin
        if (run_read_valid && run_read_ready) begin
            if (run_check) begin
                checks = checks + 1;
                if (read_expect_head == read_expect_tail)
                    fail("sort-run record with none expected");
                else if (run_read_data !== read_expect[read_expect_head % 4096]) begin
                    $display("sort-run record %0d read %h, expected %h", read_expect_head,
                             run_read_data, read_expect[read_expect_head % 4096]);
                    fail("sort-run record");
                end
            end
            read_expect_head = read_expect_head + 1;
        end
        run_read_ready <= run_take && ($urandom % 100) >= run_stall;
    end

    task run_request(input write, input [23:0] address, input [15:0] count);
        begin
            @(negedge core_clk);
            run_request_valid <= 1'b1;
            run_request_data  <= {write, address, count};
            while (!run_request_ready)
                @(negedge core_clk);
            @(negedge core_clk);
            run_request_valid <= 1'b0;
        end
    endtask

    task run_read_tile(input integer area, input integer first, input integer count);
        integer r;
        reg [47:0] point;
        begin
            for (r = 0; r < count; r = r + 1) begin
                point = expected_point[area * 32768 + first + r];
                read_expect[read_expect_tail % 4096] = {point, 16'd0};
                read_expect_tail = read_expect_tail + 1;
            end
            run_request(1'b0, (area == TILE1 ? 24'h010000 : 24'h000000) + 3 * first, count);
        end
    endtask

    task run_read_buffer(input [23:0] address, input integer count);
        integer r;
        begin
            for (r = 0; r < count; r = r + 1) begin
                read_expect[read_expect_tail % 4096] =
                    {buffer_word[(address - 24'h060000 + 4 * r) % 32768],
                     buffer_word[(address - 24'h060000 + 4 * r + 1) % 32768],
                     buffer_word[(address - 24'h060000 + 4 * r + 2) % 32768],
                     buffer_word[(address - 24'h060000 + 4 * r + 3) % 32768]};
                read_expect_tail = read_expect_tail + 1;
            end
            run_request(1'b0, address, count);
        end
    endtask

    task push_records(input [23:0] address, input integer count, input integer salt);
        integer r;
        reg [63:0] record;
        begin
            @(negedge core_clk);
            for (r = 0; r < count; r = r + 1) begin
                record = {point_value(5, salt, r, 3), r[15:0] ^ salt[15:0]};
                {buffer_word[(address - 24'h060000 + 4 * r) % 32768],
                 buffer_word[(address - 24'h060000 + 4 * r + 1) % 32768],
                 buffer_word[(address - 24'h060000 + 4 * r + 2) % 32768],
                 buffer_word[(address - 24'h060000 + 4 * r + 3) % 32768]} = record;
                while (($urandom % 100) < run_stall) begin
                    run_write_valid <= 1'b0;
                    @(negedge core_clk);
                end
                run_write_valid <= 1'b1;
                run_write_data  <= record;
                while (!run_write_ready)
                    @(negedge core_clk);
                @(negedge core_clk);
            end
            run_write_valid <= 1'b0;
        end
    endtask

    // request first, then the data, or the data first
    task run_write(input [23:0] address, input integer count, input integer salt, input data_first);
        begin
            if (data_first) begin
                push_records(address, count, salt);
                run_request(1'b1, address, count);
            end else begin
                run_request(1'b1, address, count);
                push_records(address, count, salt);
            end
        end
    endtask

    task wait_run_reads;
        integer limit;
        begin
            limit = 0;
            while (read_expect_head != read_expect_tail && limit < 200000) begin
                @(negedge core_clk);
                limit = limit + 1;
            end
            if (limit >= 200000)
                fail("sort-run reads never finished");
        end
    endtask

    task wait_writes_landed;
        begin
            repeat (400) @(negedge io_clk);
        end
    endtask

    // data refusals seen on the io side
    integer refusals_seen = 0;
    reg [1:0] last_refused_area;
    always @(posedge io_clk)
        if (data_refused) begin
            refusals_seen = refusals_seen + 1;
            last_refused_area = data_refused_area;
        end

    integer r, refusals_before, held_points, count_saved;
    integer frames_total, refresh_total, read_total, write_total;
    integer race, races_before = 0, races_after = 0;

    // A claim and a data frame wait at the ports while the resets end. Neither
    // may be taken while io is still in reset.
    task release_all;
        integer seen;
        begin
            repeat (4) @(negedge ctrl_clk);
            seen = answers_received;
            claim_valid <= 1'b1;
            claim_data  <= {1'b1, 2'd0, 16'd7, 16'd10};
            @(negedge ctrl_clk);
            rst_ctrl      <= 1'b0;
            counter_clear <= 1'b0;
            repeat (6) @(negedge ctrl_clk);
            if (claim_ready)
                fail("claim port ready while io is in reset");
            repeat (3) @(negedge core_clk);
            rst_core <= 1'b0;
            repeat (3) @(negedge io_clk);
            up_stall = 0;
            release_io = 1'b1;
            send_frame(8'h11, 8'd0, 16'd40, 16'd0, 16'd20, 13, 0);
            wait_answer(seen);
            if (answer != INCOMPLETE)
                fail("claim waiting at reset release");
            up_stall = 20;
            while (!sdram_ready)
                @(negedge io_clk);
            wait_uploads;
            check_counters;
            claim(SCAN0, 16'd40, 20, OK);
            release_area(SCAN0);
        end
    endtask

    initial begin
        areas_invalid;
        for (n = 0; n < 4 * 32768; n = n + 1)
            written[n] = 1'b0;
        for (n = 0; n < 32768; n = n + 1)
            buffer_word[n] = 16'd0;

        // reset release, ctrl first, with accesses waiting in the first cycle after each
        release_all;

        // tile 0: lost, resent and duplicate frames
        $display("INFO: tile upload with lost, resent and bad frames");
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd244, 1, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd488, 16'd112, 1, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd10, 1, 1);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd10, 1, 2);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd10, 1, 3);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd0, 1, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd245, 1, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd16380, 16'd10, 1, 0);
        send_frame(8'h10, 8'd2, 16'd7, 16'd0, 16'd10, 1, 0);
        send_frame(8'h12, 8'd0, 16'd7, 16'd0, 16'd10, 1, 0);
        send_frame(8'h11, 8'd0, 16'd9, 16'd32760, 16'd9, 1, 0);
        wait_uploads;
        check_counters;
        claim(TILE0, 16'd7, 600, INCOMPLETE);
        send_frame(8'h10, 8'd0, 16'd7, 16'd244, 16'd244, 1, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd0, 16'd244, 2, 0);
        send_frame(8'h10, 8'd0, 16'd7, 16'd16383, 16'd1, 2, 0);
        wait_uploads;
        check_counters;
        claim(TILE0, 16'd7, 600, INCOMPLETE);
        claim(TILE0, 16'd7, 16384, INCOMPLETE);
        send_frame(8'h10, 8'd0, 16'd8, 16'd0, 16'd244, 3, 0);
        upload(8'h10, 8'd0, 16'd8, 244, 600, 3);
        send_frame(8'h10, 8'd0, 16'd8, 16'd100, 16'd50, 4, 0);
        wait_uploads;
        check_counters;
        claim(TILE0, 16'd7, 600, INCOMPLETE);
        claim(TILE0, 16'd8, 599, INCOMPLETE);
        claim(TILE0, 16'd8, 600, OK);
        refusals_before = refusals_seen;
        send_frame(8'h10, 8'd0, 16'd8, 16'd0, 16'd20, 5, 0);
        wait_uploads;
        check_counters;
        if (refusals_seen != refusals_before + 1 || last_refused_area != 2'd0)
            fail("refusal of data to a claimed tile area");

        $display("INFO: sort-run reads of the tile area");
        run_take = 1'b1;
        run_read_tile(TILE0, 0, 600);
        run_read_tile(TILE0, 170, 1);
        run_read_tile(TILE0, 169, 5);
        run_read_tile(TILE0, 599, 1);
        wait_run_reads;

        // scan 1: out of order, overlapping, beyond its length, then a new id
        $display("INFO: scan upload and reads");
        send_frame(8'h11, 8'd1, 16'd3, 16'd0, 16'd244, 1, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd732, 16'd244, 1, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd244, 16'd244, 1, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd100, 16'd200, 2, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd976, 16'd24, 1, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd488, 16'd244, 1, 0);
        send_frame(8'h11, 8'd1, 16'd3, 16'd1000, 16'd10, 1, 0);
        wait_uploads;
        check_counters;
        claim(SCAN1, 16'd3, 1000, INCOMPLETE);
        claim(SCAN1, 16'd3, 1010, OK);
        release_area(SCAN1);
        upload(8'h11, 8'd1, 16'd4, 0, 1000, 6);
        wait_uploads;
        check_counters;
        claim(SCAN1, 16'd3, 1000, WRONG_SCAN);
        claim(SCAN0, 16'd4, 1000, WRONG_SCAN);
        claim(SCAN1, 16'd4, 1000, OK);

        // scan of area 1 while area 0 uploads and the sort-run port moves records
        fork
            begin
                scan_all(SCAN1, 1000);
            end
            begin
                upload(8'h11, 8'd0, 16'd11, 0, 1500, 7);
            end
            begin
                run_write(24'h060000, 300, 1, 1'b0);
                run_write(24'h061000, 257, 2, 1'b1);
                run_read_buffer(24'h060000, 300);
                run_read_tile(TILE0, 10, 400);
                run_read_buffer(24'h061000, 257);
                wait_run_reads;
            end
        join
        wait_uploads;
        check_counters;
        refusals_before = refusals_seen;
        send_frame(8'h11, 8'd1, 16'd4, 16'd0, 16'd5, 8, 0);
        wait_uploads;
        check_counters;
        if (refusals_seen != refusals_before + 1 || last_refused_area != 2'd3)
            fail("refusal of data to a claimed scan area");
        release_area(SCAN1);
        send_frame(8'h11, 8'd1, 16'd4, 16'd0, 16'd5, 9, 0);
        wait_uploads;
        check_counters;
        claim(SCAN1, 16'd4, 1000, OK);
        claim(SCAN1, 16'd4, 1000, OK);
        release_area(SCAN1);
        send_frame(8'h11, 8'd1, 16'd4, 16'd5, 16'd5, 9, 0);
        wait_uploads;
        check_counters;
        release_area(SCAN1);
        claim(SCAN0, 16'd11, 1500, OK);
        scan_all(SCAN0, 1500);
        scan_all(SCAN0, 1);
        scan_all(SCAN1, 1000);

        // sort-run writes across row ends, single records and a zero count
        $display("INFO: sort-run writes");
        run_write(24'h0601FC, 3, 3, 1'b0);
        run_write(24'h060400, 1, 4, 1'b1);
        run_request(1'b1, 24'h060800, 16'd0);
        run_read_buffer(24'h0601F8, 6);
        run_read_buffer(24'h060400, 1);
        run_read_tile(TILE0, 0, 1);
        wait_run_reads;

        // abort in the middle of a scan, drain, then a fresh scan from point 0
        $display("INFO: scan abort and restart");
        scan_area     = SCAN0;
        scan_received = 0;
        scan_check    = 1'b1;
        scan_stall    = 80;
        scan_take     = 1'b1;
        scan_command(1'b1, 1'b0, 16'd1500);
        while (scan_received < 100)
            @(negedge core_clk);
        scan_take = 1'b0;
        scan_command(1'b0, 1'b0, 16'd0);
        scan_check = 1'b0;
        scan_stall = 0;
        scan_take  = 1'b1;
        repeat (600) @(negedge core_clk);
        held_points = scan_received;
        repeat (600) @(negedge core_clk);
        if (scan_received != held_points)
            fail("points arrived after the abort had completed");
        scan_take  = 1'b0;
        scan_stall = 10;
        scan_all(SCAN0, 1500);

        // core reset during a scan and during a sort-run read
        $display("INFO: core reset during a scan and a sort-run read");
        scan_area     = SCAN1;
        scan_received = 0;
        scan_take     = 1'b1;
        scan_command(1'b1, 1'b1, 16'd1000);
        while (scan_received < 200)
            @(negedge core_clk);
        rst_core <= 1'b1;
        scan_take = 1'b0;
        repeat (10) @(negedge core_clk);
        rst_core <= 1'b0;
        scan_command(1'b0, 1'b1, 16'd0);
        repeat (100) @(negedge core_clk);
        if (scan_point_valid)
            fail("scan FIFO not empty after a core reset and abort");
        scan_all(SCAN1, 1000);
        run_check = 1'b0;
        run_request(1'b0, 24'h000000, 16'd500);
        run_take = 1'b1;
        repeat (100) @(negedge core_clk);
        rst_core <= 1'b1;
        run_take = 1'b0;
        repeat (10) @(negedge core_clk);
        rst_core <= 1'b0;
        read_expect_head = 0;
        read_expect_tail = 0;
        run_check = 1'b1;
        repeat (50) @(negedge core_clk);
        run_take = 1'b1;
        run_read_tile(TILE0, 50, 300);
        run_read_buffer(24'h060000, 300);
        wait_run_reads;
        repeat (100) @(negedge core_clk);
        if (read_expect_head != read_expect_tail)
            fail("sort-run records left over after a core reset");

        // a claim that races the frame completing the area
        $display("INFO: claim racing the last frame of an area");
        for (race = 0; race < 7; race = race + 1) begin
            upload(8'h10, 8'd1, 16'd21 + race, 0, 488, 10);
            wait_uploads;
            fork
                begin
                    send_frame(8'h10, 8'd1, 16'd21 + race, 16'd488, 16'd100, 10, 0);
                end
                begin
                    repeat (300 + 150 * race) @(negedge io_clk);
                    claim_raw(1'b1, TILE1, 16'd21 + race, 16'd588);
                end
            join
            wait_uploads;
            if (answer == INCOMPLETE) begin
                races_before = races_before + 1;
                claim(TILE1, 16'd21 + race, 588, OK);
            end else if (answer == OK) begin
                races_after = races_after + 1;
                area_lock[TILE1] = area_lock[TILE1] + 1;
            end else begin
                fail("racing claim answer");
            end
            check_counters;
            run_read_tile(TILE1, 0, 588);
            wait_run_reads;
            if (race != 6)
                release_area(TILE1);
        end
        $display("INFO: claims racing the last frame: %0d decided before its commit, %0d after", races_before, races_after);
        if (races_before == 0 || races_after == 0)
            fail("the claim race did not take both orders");
        // a resent frame racing a claim of the complete area: written before it or refused after it
        release_area(TILE1);
        count_saved = count_refused;
        fork
            begin
                send_frame(8'h10, 8'd1, 16'd27, 16'd0, 16'd244, 10, 0);
            end
            begin
                repeat (150) @(negedge io_clk);
                claim_raw(1'b1, TILE1, 16'd27, 16'd588);
            end
        join
        wait_uploads;
        if (answer != OK)
            fail("claim of a complete area racing a resent frame");
        area_lock[TILE1] = 1;
        $display("INFO: resent frame racing a claim was %0s", count_refused == count_saved + 1 ? "refused" : "written");
        if (count_refused == count_saved + 1) begin
            expect_accepted  = expect_accepted - 1;
            expect_refused   = expect_refused + 1;
            expect_duplicate = expect_duplicate - 244;
        end
        check_counters;
        release_area(TILE1);

        // io reset during an upload and a scan: areas invalid, counters kept
        $display("INFO: io reset in mid-traffic");
        scan_area     = SCAN0;
        scan_received = 0;
        scan_check    = 1'b0;
        scan_take     = 1'b1;
        scan_command(1'b1, 1'b0, 16'd1500);
        fork
            begin
                send_frame(8'h10, 8'd1, 16'd30, 16'd0, 16'd244, 11, 0);
            end
            begin
                repeat (900) @(negedge io_clk);
                rst_io <= 1'b1;
                abort_send = 1'b1;
            end
        join
        abort_send = 1'b0;
        count_saved = count_accepted;
        repeat (20) @(negedge io_clk);
        if (count_accepted != count_saved)
            fail("counters changed during io reset");
        scan_take = 1'b0;
        areas_invalid;
        frames_sent = frames_sent - 1;
        expect_accepted = count_accepted;
        expect_refused  = count_refused;
        expect_dropped  = count_dropped;
        expect_first    = count_first;
        expect_duplicate = count_duplicate;
        frames_sent = count_accepted + count_refused + count_dropped;
        up_stall = 0;
        release_io = 1'b1;
        send_frame(8'h10, 8'd0, 16'd50, 16'd0, 16'd30, 14, 0);
        up_stall = 20;
        scan_command(1'b0, 1'b0, 16'd0);
        scan_take = 1'b1;
        repeat (200) @(negedge core_clk);
        scan_take = 1'b0;
        while (!sdram_ready)
            @(negedge io_clk);
        wait_uploads;
        check_counters;
        claim(TILE0, 16'd8, 600, INCOMPLETE);
        claim(TILE0, 16'd50, 30, OK);
        release_area(TILE0);
        claim(SCAN1, 16'd4, 1000, WRONG_SCAN);
        upload(8'h11, 8'd1, 16'd4, 0, 700, 12);
        wait_uploads;
        check_counters;
        claim(SCAN1, 16'd4, 700, OK);
        scan_stall = 0;
        scan_all(SCAN1, 700);
        release_area(SCAN1);

        if (count_refreshes == 0 || count_read_words == 0 || count_write_words == 0)
            fail("refresh or word counters idle");
        frames_total   = frames_sent;
        refresh_total  = count_refreshes;
        read_total     = count_read_words;
        write_total    = count_write_words;

        // A ctrl reset is fed into io and core as well. A claim is in flight when
        // it starts, and everything is back at its power-on state afterwards.
        $display("INFO: ctrl reset with a claim in flight");
        claim(SCAN1, 16'd4, 700, OK);
        @(negedge ctrl_clk);
        claim_valid <= 1'b1;
        claim_data  <= {1'b0, 2'd3, 16'd0, 16'd0};
        @(negedge ctrl_clk);
        rst_ctrl      <= 1'b1;
        rst_io        <= 1'b1;
        rst_core      <= 1'b1;
        counter_clear <= 1'b1;
        claim_valid   <= 1'b0;
        repeat (20) @(negedge ctrl_clk);
        areas_invalid;
        frames_sent = 0;
        expect_accepted = 0;
        expect_refused = 0;
        expect_dropped = 0;
        expect_first = 0;
        expect_duplicate = 0;
        if (count_accepted != 0 || count_first != 0 || count_refreshes != 0)
            fail("counters not cleared by the ctrl reset");
        release_all;
        claim(SCAN1, 16'd4, 700, WRONG_SCAN);

        if (requests_compared == 0)
            fail("no SDRAM request was compared with its client's address");
        if (errors != 0) begin
            $display("FAIL: tb_mem_top, %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $display("PASS: tb_mem_top, %0d checks, %0d frames, %0d refreshes, %0d words read, %0d written, %0d request addresses",
                 checks, frames_total, refresh_total, read_total, write_total, requests_compared);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("state: rst %b%b%b up %b/%b claim %b/%b answer %b/%b frames %0d",
                 rst_ctrl, rst_core, rst_io, up_valid, up_ready, claim_valid, claim_ready,
                 answer_valid, answer_ready, frames_sent);
        $display("FAIL: tb_mem_top timed out");
        $fatal(1);
    end

endmodule
