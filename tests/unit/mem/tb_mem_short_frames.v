`timescale 1ns / 1ps
// Short data frames at line rate beside sort-run bursts, scan reads and refresh
module tb_mem_short_frames;

    localparam INIT_CYCLES   = 1300;
    localparam real T_INIT   = 10000.0;
    localparam SCAN_POINTS   = 8192;
    localparam MAX_FRAMES    = 1024;
    localparam RUN_RECORDS   = 256;
    localparam [15:0] RUN_COUNT = RUN_RECORDS;
    localparam RUN_BUFFER    = 16384;
    localparam RX_DEPTH      = 4096;
    localparam RX_FRAMES     = 32;
    localparam WINDOW_CYCLES = 40000;

    localparam [1:0] CLIENT_UPLOAD = 2'd0;
    localparam [1:0] CLIENT_SCAN   = 2'd1;
    localparam [1:0] CLIENT_RUN    = 2'd2;

    reg io_clk = 1'b0, core_clk = 1'b0, ctrl_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    always #5.555 core_clk = ~core_clk;
    always #10 ctrl_clk = ~ctrl_clk;
    reg rst_io = 1'b1, rst_core = 1'b1, rst_ctrl = 1'b1;

    wire        cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba, dqm;
    wire [12:0] a;
    wire [15:0] dq_o, dq_oe_n, dq_i;

    reg         up_valid = 1'b0;
    wire        up_ready;
    reg  [7:0]  up_data = 8'd0;
    reg         up_last = 1'b0;
    wire        claim_ready;
    wire        answer_valid;
    wire [7:0]  answer_code;
    reg         scan_valid = 1'b0;
    wire        scan_ready;
    reg  [17:0] scan_data = 18'd0;
    wire        scan_point_valid;
    wire        scan_point_ready;
    wire [47:0] scan_point_data;
    reg         run_request_valid = 1'b0;
    wire        run_request_ready;
    reg  [40:0] run_request_data = 41'd0;
    wire        run_read_valid;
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
        .claim_valid(1'b0), .claim_ready(claim_ready), .claim_data(35'd0),
        .answer_valid(answer_valid), .answer_ready(1'b1), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .scan_point_valid(scan_point_valid), .scan_point_ready(scan_point_ready),
        .scan_point_data(scan_point_data),
        .run_request_valid(run_request_valid), .run_request_ready(run_request_ready),
        .run_request_data(run_request_data),
        .run_read_valid(run_read_valid), .run_read_ready(1'b1), .run_read_data(run_read_data),
        .run_write_valid(run_write_valid), .run_write_ready(run_write_ready), .run_write_data(run_write_data),
        .sdram_ready(sdram_ready), .data_refused(data_refused), .data_refused_area(data_refused_area),
        .counter_clear(rst_ctrl),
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
    integer cycle = 0;

    always @(posedge io_clk)
        cycle <= cycle + 1;

    function [47:0] point_value(input [15:0] id, input integer index);
        reg [31:0] h;
        begin
            h = index * 32'h9E3779B1 + id * 32'h27D4EB2F + 32'h1234567;
            h = h ^ (h >> 15);
            point_value = {h[31:16], h[15:0] ^ 16'hA5C3, h[23:8] ^ id};
        end
    endfunction

    function [63:0] run_record(input integer index);
        reg [31:0] h;
        begin
            h = index * 32'h85EBCA6B + 32'h0C2B2AE3;
            run_record = {h, h[15:0] ^ 16'h5A5A, index[15:0]};
        end
    endfunction

    // SDRAM word address {row, bank, column} to the model's {bank, row, column}
    function [23:0] model_index(input [23:0] address);
        model_index = {address[10:9], address[23:11], address[8:0]};
    endfunction

    function [23:0] area_base(input integer area);
        area_base = area == 3 ? 24'h040000 : area == 2 ? 24'h020000 : area == 1 ? 24'h010000 : 24'h000000;
    endfunction

    // Ethernet frame less its FCS, as the receive queue holds it: 42 header
    // bytes, the 8-byte data header and the points, padded to 60
    function integer stored_bytes(input integer points);
        stored_bytes = (50 + 6 * points < 60) ? 60 : 50 + 6 * points;
    endfunction

    // preamble and SFD, FCS and the 12-byte gap
    function integer wire_cycles(input integer points);
        wire_cycles = stored_bytes(points) + 24;
    endfunction

    // frames to send, in order, with the expected SDRAM image of scan area 1
    integer    list_count = 0;
    integer    list_area   [0:MAX_FRAMES - 1];
    reg [15:0] list_id     [0:MAX_FRAMES - 1];
    integer    list_offset [0:MAX_FRAMES - 1];
    integer    list_points [0:MAX_FRAMES - 1];
    reg [47:0] expect_value [0:32767];
    reg        expect_set   [0:32767];
    integer    expect_points = 0;

    task list_clear;
        integer o;
        begin
            list_count = 0;
            expect_points = 0;
            for (o = 0; o < 32768; o = o + 1)
                expect_set[o] = 1'b0;
        end
    endtask

    task list_add(input integer area, input [15:0] id, input integer offset, input integer points);
        integer p;
        begin
            list_area[list_count]   = area;
            list_id[list_count]     = id;
            list_offset[list_count] = offset;
            list_points[list_count] = points;
            list_count = list_count + 1;
            for (p = 0; p < points; p = p + 1) begin
                expect_value[offset + p] = point_value(id, offset + p);
                expect_set[offset + p]   = 1'b1;
            end
            expect_points = expect_points + points;
        end
    endtask

    function [7:0] payload_byte(input integer frame, input integer index);
        integer point, part;
        reg [47:0] value;
        begin
            case (index)
                0: payload_byte = list_area[frame] >= 2 ? 8'h11 : 8'h10;
                1: payload_byte = list_area[frame] % 2;
                2: payload_byte = list_id[frame][15:8];
                3: payload_byte = list_id[frame][7:0];
                4: payload_byte = list_offset[frame] / 256;
                5: payload_byte = list_offset[frame] % 256;
                6: payload_byte = list_points[frame] / 256;
                7: payload_byte = list_points[frame] % 256;
                default: begin
                    point = (index - 8) / 6;
                    part  = (index - 8) % 6;
                    value = point_value(list_id[frame], list_offset[frame] + point);
                    payload_byte = value[47 - 8 * part -: 8];
                end
            endcase
        end
    endfunction

    // Receive queue model. The line writes each frame's stored bytes from its
    // 14th byte time, and the frame becomes readable once the MAC has committed
    // it after the FCS and its descriptor has crossed to io. The queue takes a
    // byte only with three bytes and three descriptors free as it last saw
    // them, and a frame that loses a byte is rewound but still holds its bytes
    // and a descriptor until io drains it, as in the receive MAC and frame queue.
    integer rx_limit  = RX_DEPTH;
    reg     line_on = 1'b0;
    integer line_frame = 0, line_time = 0;
    integer frame_pushed  [0:MAX_FRAMES - 1];
    reg     frame_lost    [0:MAX_FRAMES - 1];
    integer desc_frame    [0:MAX_FRAMES - 1];
    integer desc_visible  [0:MAX_FRAMES - 1];
    integer bytes_written = 0, bytes_read = 0, descs_written = 0, descs_read = 0;
    integer written_seen [0:1];
    integer read_seen    [0:4];
    integer descs_written_seen [0:1];
    integer descs_read_seen    [0:4];
    integer frames_lost = 0;
    integer rx_peak_bytes = 0, rx_peak_frames = 0;
    integer step;

    // +rx_limit=N shrinks the queue's byte store, to see the overflow check fail
    initial
        if ($value$plusargs("rx_limit=%d", rx_limit))
            $display("INFO: receive queue limited to %0d bytes", rx_limit);

    // io side: descriptor, 42 header bytes, two check cycles and two router
    // cycles, then the payload at the DMA's pace and the padding
    localparam READ_IDLE    = 0;
    localparam READ_LEAD    = 1;
    localparam READ_PAYLOAD = 2;
    localparam READ_PAD     = 3;
    localparam LEAD_CYCLES  = 46;

    integer read_state = READ_IDLE, read_desc = 0, read_frame = 0, read_count = 0, read_index = 0;
    integer stored, payload;
    reg     room;

    always @(posedge io_clk) begin
        // line
        if (line_on && line_frame < list_count) begin
            stored = stored_bytes(list_points[line_frame]);
            if (line_time == 0) begin
                frame_pushed[line_frame] = 0;
                frame_lost[line_frame]   = 1'b0;
            end
            if (line_time >= 13 && line_time < 13 + stored) begin
                room = rx_limit - (written_seen[1] - read_seen[4]) >= 3 &&
                       RX_FRAMES - (descs_written_seen[1] - descs_read_seen[4]) >= 3;
                if (!room && !frame_lost[line_frame]) begin
                    frame_lost[line_frame] = 1'b1;
                    frames_lost = frames_lost + 1;
                    if (frames_lost <= 5)
                        $display("FAIL: receive queue overflowed at %0t ns, frame %0d lost (%0d bytes, %0d frames held)",
                                 $time, line_frame, bytes_written - bytes_read, descs_written - descs_read);
                end
                if (!frame_lost[line_frame]) begin
                    bytes_written = bytes_written + 1;
                    frame_pushed[line_frame] = frame_pushed[line_frame] + 1;
                end
            end
            // commit two cycles after the FCS, three more to cross
            if (line_time == stored + 14) begin
                if (frame_pushed[line_frame] != 0) begin
                    desc_frame[descs_written]   = line_frame;
                    desc_visible[descs_written] = cycle + 3;
                    descs_written = descs_written + 1;
                end
            end
            line_time = line_time + 1;
            if (line_time == wire_cycles(list_points[line_frame])) begin
                line_time  = 0;
                line_frame = line_frame + 1;
            end
        end

        // reader
        case (read_state)
            READ_IDLE:
                if (read_desc < descs_written && desc_visible[read_desc] <= cycle) begin
                    read_frame = desc_frame[read_desc];
                    descs_read = descs_read + 1;
                    read_count = 0;
                    if (frame_lost[read_frame]) begin
                        read_index = frame_pushed[read_frame];
                        read_state = READ_PAD;
                    end else begin
                        read_state = READ_LEAD;
                    end
                end
            READ_LEAD: begin
                if (read_count < 42)
                    bytes_read = bytes_read + 1;
                read_count = read_count + 1;
                if (read_count == LEAD_CYCLES) begin
                    read_index = 0;
                    read_state = READ_PAYLOAD;
                    up_valid <= 1'b1;
                    up_data  <= payload_byte(read_frame, 0);
                    up_last  <= 1'b0;
                end
            end
            READ_PAYLOAD:
                if (up_valid && up_ready) begin
                    bytes_read = bytes_read + 1;
                    read_index = read_index + 1;
                    payload = 8 + 6 * list_points[read_frame];
                    if (read_index == payload) begin
                        up_valid <= 1'b0;
                        read_index = stored_bytes(list_points[read_frame]) - 42 - payload;
                        read_state = READ_PAD;
                        if (read_index == 0) begin
                            read_desc  = read_desc + 1;
                            read_state = READ_IDLE;
                        end
                    end else begin
                        up_data <= payload_byte(read_frame, read_index);
                        up_last <= read_index == payload - 1;
                    end
                end
            default: begin
                bytes_read = bytes_read + 1;
                read_index = read_index - 1;
                if (read_index == 0) begin
                    read_desc  = read_desc + 1;
                    read_state = READ_IDLE;
                end
            end
        endcase

        // what the queue's room check sees next cycle
        written_seen[1] = written_seen[0];
        written_seen[0] = bytes_written;
        descs_written_seen[1] = descs_written_seen[0];
        descs_written_seen[0] = descs_written;
        for (step = 4; step > 0; step = step - 1) begin
            read_seen[step] = read_seen[step - 1];
            descs_read_seen[step] = descs_read_seen[step - 1];
        end
        read_seen[0] = bytes_read;
        descs_read_seen[0] = descs_read;

        if (bytes_written - bytes_read > rx_peak_bytes)
            rx_peak_bytes = bytes_written - bytes_read;
        if (descs_written - descs_read > rx_peak_frames)
            rx_peak_frames = descs_written - descs_read;
    end

    // the line is done when every frame has been read out of the queue
    wire line_done = line_frame == list_count && read_desc == descs_written && read_state == READ_IDLE;

    // Arbiter rule, checked at each handshake (req_valid and req_ready). A frame
    // counts as waiting once the slots have held one for three cycles in a row,
    // which allows a cycle for the hold to rise and one for the registered choice.
    reg  [3:0] slots_before = 4'd0, slots_before2 = 4'd0;
    reg        scan_before = 1'b0;
    integer    streak = 0;
    integer    run_while_frame = 0, scan_early = 0, scan_starved = 0;
    wire [3:0] slots = dut.upload.slot_full;
    wire       frame_waits = slots != 4'd0 && slots_before != 4'd0 && slots_before2 != 4'd0;
    wire       scan_waits = dut.arbiter.scan_valid && scan_before;
    wire       handshake = dut.arbiter.req_valid && dut.arbiter.req_ready;
    wire [1:0] client = dut.arbiter.req_client;

    always @(posedge io_clk) begin
        if (sdram_ready && handshake) begin
            if (client == CLIENT_RUN && frame_waits) begin
                run_while_frame = run_while_frame + 1;
                if (run_while_frame <= 5)
                    $display("FAIL: sort-run burst granted at %0t ns while a frame waits in a slot (slots %b)",
                             $time, slots);
            end
            if (client == CLIENT_SCAN && frame_waits && streak < 2) begin
                scan_early = scan_early + 1;
                if (scan_early <= 5)
                    $display("FAIL: scan burst granted at %0t ns while a frame waits, after %0d upload bursts in a row",
                             $time, streak);
            end
            if (client == CLIENT_UPLOAD && scan_waits && streak >= 2) begin
                scan_starved = scan_starved + 1;
                if (scan_starved <= 5)
                    $display("FAIL: upload burst %0d in a row granted at %0t ns while a scan read waits",
                             streak + 1, $time);
            end
            streak = client == CLIENT_UPLOAD ? streak + 1 : 0;
        end
        slots_before2 <= slots_before;
        slots_before  <= slots;
        scan_before   <= dut.arbiter.scan_valid;
    end

    // Slot times, from a frame landing in its slot to the slot's release, and
    // the DMA's own time, counted from the later of the landing and the
    // previous release. Words on DQ by client while the window is open.
    reg     window_on = 1'b0;
    integer slot_since [0:3];
    integer last_release = 0;
    integer slot_frames = 0, slot_total = 0, slot_max = 0, dma_total = 0, dma_max = 0;
    integer words_upload = 0, words_scan = 0, words_run = 0, run_words_written = 0;
    integer s, duration, service;

    always @(posedge io_clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (slots[s] && !slots_before[s])
                slot_since[s] = cycle;
            if (!slots[s] && slots_before[s]) begin
                duration = cycle - slot_since[s];
                service  = cycle - (slot_since[s] > last_release ? slot_since[s] : last_release);
                last_release = cycle;
                if (window_on) begin
                    slot_frames = slot_frames + 1;
                    slot_total  = slot_total + duration;
                    dma_total   = dma_total + service;
                    if (duration > slot_max)
                        slot_max = duration;
                    if (service > dma_max)
                        dma_max = service;
                end
            end
        end
        if (dut.wr_take && dut.wr_client == CLIENT_RUN)
            run_words_written = run_words_written + 1;
        if (window_on) begin
            if (dut.wr_take && dut.wr_client == CLIENT_UPLOAD)
                words_upload = words_upload + 1;
            if (dut.wr_take && dut.wr_client == CLIENT_RUN)
                words_run = words_run + 1;
            if (dut.rd_valid && dut.rd_client == CLIENT_SCAN)
                words_scan = words_scan + 1;
            if (dut.rd_valid && dut.rd_client == CLIENT_RUN)
                words_run = words_run + 1;
        end
    end

    // Fault injection, to see the checks fail: +starve_scan holds the arbiter's
    // upload streak at zero, and +drop_hold holds the upload hold low.
    initial begin
        if ($test$plusargs("starve_scan")) begin
            $display("INFO: arbiter upload streak held at zero");
            force dut.arbiter.upload_streak = 2'd0;
        end
`ifdef UPLOAD_HOLD
        if ($test$plusargs("drop_hold")) begin
            $display("INFO: upload hold held low");
            force dut.upload_hold = 1'b0;
        end
`else
        if ($test$plusargs("drop_hold"))
            $fatal(1, "FAIL: +drop_hold needs a build with UPLOAD_HOLD defined");
`endif
    end

    // ctrl commands
    always @(posedge ctrl_clk)
        if (scan_valid && scan_ready)
            scan_valid <= 1'b0;

    task scan_start(input integer area, input integer length);
        begin
            @(negedge ctrl_clk);
            scan_valid <= 1'b1;
            scan_data  <= {1'b1, area[0], length[15:0]};
            @(negedge ctrl_clk);
            while (scan_valid || !scan_ready)
                @(negedge ctrl_clk);
        end
    endtask

    // Scan of scan area 0, read again as soon as it ends. The consumer takes a
    // point, then waits scan_period - 1 cycles.
    reg [15:0] scan_id = 16'h5C00;
    reg        scan_on = 1'b0;
    integer    scan_received = 0, scan_target = 0, scan_period = 9, cooldown = 0;

    initial
        if ($value$plusargs("scan_period=%d", scan_period))
            $display("INFO: scan consumer takes a point every %0d core cycles", scan_period);

    assign scan_point_ready = scan_on && cooldown == 0;

    always @(posedge core_clk) begin
        if (scan_point_valid && scan_point_ready) begin
            if (scan_point_data !== point_value(scan_id, scan_received % SCAN_POINTS)) begin
                if (errors < 10)
                    $display("FAIL: scan point %0d read %h, expected %h", scan_received % SCAN_POINTS,
                             scan_point_data, point_value(scan_id, scan_received % SCAN_POINTS));
                errors = errors + 1;
            end
            scan_received = scan_received + 1;
            cooldown <= scan_period - 1;
        end else if (cooldown > 0) begin
            cooldown <= cooldown - 1;
        end
    end

    initial begin
        wait (scan_on);
        forever begin
            scan_target = scan_received + SCAN_POINTS;
            scan_start(0, SCAN_POINTS);
            while (scan_received < scan_target)
                @(negedge core_clk);
        end
    end

    // Build traffic: 256-record reads of sort-run buffer 0 and writes to
    // buffer 1 in turn, each made while at most one of either kind is open.
    reg     run_on = 1'b0;
    reg     run_next_write = 1'b0;
    integer run_read_asked = 0, run_read_done = 0, run_write_asked = 0, run_write_pushed = 0;
    integer run_pushed_next;
    reg [23:0] run_address;

    always @(posedge core_clk) begin
        if (run_read_valid)
            run_read_done = run_read_done + 1;
        if (run_request_valid && run_request_ready) begin
            run_request_valid <= 1'b0;
            if (run_request_data[40])
                run_write_asked = run_write_asked + RUN_RECORDS;
            else
                run_read_asked = run_read_asked + RUN_RECORDS;
            run_next_write = !run_request_data[40];
        end else if (run_on && !run_request_valid && run_read_asked - run_read_done <= RUN_RECORDS &&
                     run_write_asked - run_write_pushed <= RUN_RECORDS) begin
            run_request_valid <= 1'b1;
            if (run_next_write)
                run_address = 24'h070000 + 4 * (run_write_asked % RUN_BUFFER);
            else
                run_address = 24'h060000 + 4 * (run_read_asked % RUN_BUFFER);
            run_request_data <= {run_next_write, run_address, RUN_COUNT};
        end

        run_pushed_next = run_write_pushed + (run_write_valid && run_write_ready ? 1 : 0);
        run_write_pushed = run_pushed_next;
        run_write_valid <= run_pushed_next < run_write_asked;
        run_write_data  <= run_record(run_pushed_next);
    end

    // upload one list at line rate and wait until the DMA has released every slot
    integer window_start, window_cycles, timeout;
    integer accepted_before, first_before, duplicate_before, dropped_before, refused_before, refreshes_before;
    integer lost_before, violations_before;
    integer total_violations;

    task upload_list(input integer gap_cycles);
        integer k;
        begin
            @(negedge io_clk);
            for (k = 0; k < 5; k = k + 1) begin
                read_seen[k] = 0;
                descs_read_seen[k] = 0;
            end
            written_seen[0] = 0;
            written_seen[1] = 0;
            descs_written_seen[0] = 0;
            descs_written_seen[1] = 0;
            line_frame = 0;
            line_time  = 0;
            read_desc  = 0;
            descs_written = 0;
            descs_read = 0;
            bytes_written = 0;
            bytes_read = 0;
            rx_peak_bytes = 0;
            rx_peak_frames = 0;
            slot_frames = 0;
            slot_total = 0;
            slot_max = 0;
            dma_total = 0;
            dma_max = 0;
            words_upload = 0;
            words_scan = 0;
            words_run = 0;
            accepted_before  = count_accepted;
            first_before     = count_first;
            duplicate_before = count_duplicate;
            dropped_before   = count_dropped;
            refused_before   = count_refused;
            refreshes_before = count_refreshes;
            lost_before      = frames_lost;
            window_start = cycle;
            window_on = 1'b1;
            line_on   = 1'b1;
            timeout = 4 * WINDOW_CYCLES + 20000;
            while ((!line_done || slots != 4'd0) && timeout > 0) begin
                @(negedge io_clk);
                timeout = timeout - 1;
            end
            window_cycles = cycle - window_start;
            window_on = 1'b0;
            line_on   = 1'b0;
            if (timeout == 0) begin
                $display("FAIL: upload did not finish, %0d of %0d frames sent, %0d read from the queue",
                         line_frame, list_count, read_desc);
                errors = errors + 1;
            end
            repeat (gap_cycles) @(negedge io_clk);
        end
    endtask

    task check_counters(input [8*24-1:0] label);
        begin
            if (count_accepted - accepted_before != list_count || count_first - first_before != expect_points ||
                count_duplicate != duplicate_before || count_dropped != dropped_before ||
                count_refused != refused_before || frames_lost != lost_before) begin
                $display("FAIL: %0s: %0d of %0d frames accepted, %0d of %0d points first, %0d repeated, %0d dropped, %0d refused, %0d lost in the receive queue",
                         label, count_accepted - accepted_before, list_count, count_first - first_before,
                         expect_points, count_duplicate - duplicate_before, count_dropped - dropped_before,
                         count_refused - refused_before, frames_lost - lost_before);
                errors = errors + 1;
            end
        end
    endtask

    task check_area(input [8*24-1:0] label, input integer area);
        integer o, w, wrong;
        reg [23:0] address;
        reg [47:0] stored_value;
        begin
            wrong = 0;
            for (o = 0; o < 32768; o = o + 1) begin
                if (expect_set[o]) begin
                    address = area_base(area) + 3 * o;
                    for (w = 0; w < 3; w = w + 1)
                        stored_value[47 - 16 * w -: 16] = board.part.mem[model_index(address + w)];
                    if (stored_value !== expect_value[o]) begin
                        if (wrong < 5)
                            $display("FAIL: %0s: point %0d holds %h, expected %h", label, o, stored_value,
                                     expect_value[o]);
                        wrong = wrong + 1;
                    end
                end
            end
            if (wrong != 0) begin
                $display("FAIL: %0s: %0d points wrong in SDRAM", label, wrong);
                errors = errors + 1;
            end
        end
    endtask

    task report(input [8*24-1:0] label);
        real window_us;
        begin
            window_us = window_cycles * 0.008;
            total_violations = run_while_frame + scan_early + scan_starved;
            $display("INFO: %0s: %0d frames in %0.1f us, receive queue peak %0d bytes in %0d frames, %0d frames lost",
                     label, list_count, window_us, rx_peak_bytes, rx_peak_frames, frames_lost - lost_before);
            $display("INFO: %0s: slot time mean %0.1f max %0d cycles, DMA time mean %0.1f max %0d cycles",
                     label, slot_frames == 0 ? 0.0 : 1.0 * slot_total / slot_frames, slot_max,
                     slot_frames == 0 ? 0.0 : 1.0 * dma_total / slot_frames, dma_max);
            $display("INFO: %0s: DQ cycles upload %0.1f%%, scan %0.1f%%, sort-run %0.1f%%, %0d refreshes, arbiter rule broken %0d times",
                     label, 100.0 * words_upload / window_cycles, 100.0 * words_scan / window_cycles,
                     100.0 * words_run / window_cycles, count_refreshes - refreshes_before,
                     total_violations - violations_before);
            violations_before = total_violations;
        end
    endtask

    // shuffled frame order, reproducible from +seed
    integer seed = 7;
    integer order [0:MAX_FRAMES - 1];

    task shuffle(input integer count);
        integer i, j, t;
        begin
            for (i = 0; i < count; i = i + 1)
                order[i] = i;
            for (i = count - 1; i > 0; i = i - 1) begin
                j = {$random(seed)} % (i + 1);
                t = order[i];
                order[i] = order[j];
                order[j] = t;
            end
        end
    endtask

    integer size_index, points, frames, f, block, next_id;
    integer sizes [0:6];
    reg [8*24-1:0] label;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("INFO: seed %0d", seed);
        violations_before = 0;
        sizes[0] = 1;
        sizes[1] = 2;
        sizes[2] = 4;
        sizes[3] = 8;
        sizes[4] = 16;
        sizes[5] = 33;
        sizes[6] = 244;
        next_id = 16'h0100;

        repeat (3) @(negedge ctrl_clk);
        rst_ctrl <= 1'b0;
        repeat (3) @(negedge core_clk);
        rst_core <= 1'b0;
        repeat (3) @(negedge io_clk);
        rst_io <= 1'b0;
        while (!sdram_ready)
            @(negedge io_clk);

        // scan area 0 in full frames, with nothing else running
        list_clear;
        for (f = 0; f < (SCAN_POINTS + 243) / 244; f = f + 1)
            list_add(2, scan_id, 244 * f, (SCAN_POINTS - 244 * f < 244) ? SCAN_POINTS - 244 * f : 244);
        upload_list(200);
        check_counters("scan load");
        check_area("scan load", 2);
        violations_before = run_while_frame + scan_early + scan_starved;

        run_on  = 1'b1;
        scan_on = 1'b1;
        repeat (4000) @(negedge io_clk);

        // n-point frames at consecutive offsets in shuffled order, a new id each
        for (size_index = 0; size_index < 7; size_index = size_index + 1) begin
            points = sizes[size_index];
            frames = WINDOW_CYCLES / wire_cycles(points);
            if (frames * points > 32768)
                frames = 32768 / points;
            $sformat(label, "%0d-point frames", points);
            list_clear;
            shuffle(frames);
            for (f = 0; f < frames; f = f + 1)
                list_add(3, next_id, order[f] * points, points);
            next_id = next_id + 1;
            upload_list(500);
            report(label);
            check_counters(label);
            check_area(label, 3);
        end

        // Every frame on a block its id has not touched: one point, two points
        // inside a block, two points across two blocks, one point again, each
        // id following the last with no gap.
        list_clear;
        shuffle(128);
        for (f = 0; f < 128; f = f + 1)
            list_add(3, next_id, 256 * order[f] + {$random(seed)} % 256, 1);
        shuffle(128);
        for (f = 0; f < 128; f = f + 1)
            list_add(3, next_id + 1, 256 * order[f] + {$random(seed)} % 255, 2);
        shuffle(64);
        for (f = 0; f < 64; f = f + 1)
            list_add(3, next_id + 2, 512 * order[f] + 255, 2);
        shuffle(128);
        for (f = 0; f < 128; f = f + 1)
            list_add(3, next_id + 3, 256 * order[f] + {$random(seed)} % 256, 1);
        next_id = next_id + 4;
        upload_list(500);
        report("fresh blocks");
        check_counters("fresh blocks");
        check_area("fresh blocks", 3);

        // Sort-run writes land as pushed. The scan stops first, because it
        // comes ahead of the sort-run port and can hold it off indefinitely.
        run_on  = 1'b0;
        scan_on = 1'b0;
        timeout = 200000;
        while ((run_request_valid || run_words_written < 4 * run_write_asked) && timeout > 0) begin
            @(negedge io_clk);
            timeout = timeout - 1;
        end
        repeat (100) @(negedge io_clk);
        begin : run_check
            integer r, w, wrong;
            reg [63:0] record;
            wrong = 0;
            for (r = (run_write_asked > RUN_BUFFER ? run_write_asked - RUN_BUFFER : 0); r < run_write_asked; r = r + 1) begin
                for (w = 0; w < 4; w = w + 1)
                    record[63 - 16 * w -: 16] = board.part.mem[model_index(24'h070000 + 4 * (r % RUN_BUFFER) + w)];
                if (record !== run_record(r)) begin
                    if (wrong < 5)
                        $display("FAIL: sort-run record %0d holds %h, expected %h", r, record, run_record(r));
                    wrong = wrong + 1;
                end
            end
            if (timeout == 0 || wrong != 0) begin
                $display("FAIL: sort-run writes, %0d of %0d words written, %0d records wrong",
                         run_words_written, 4 * run_write_asked, wrong);
                errors = errors + 1;
            end
            $display("INFO: sort-run port read %0d and wrote %0d records, scan consumer took %0d points",
                     run_read_done, run_write_asked, scan_received);
        end

        total_violations = run_while_frame + scan_early + scan_starved;
        if (total_violations != 0) begin
            $display("FAIL: arbiter rule broken: %0d sort-run grants while a frame waits, %0d scan grants while a frame waits before two upload bursts, %0d third upload bursts while a scan waits",
                     run_while_frame, scan_early, scan_starved);
            errors = errors + 1;
        end
        if (frames_lost != 0)
            $display("FAIL: receive queue overflowed, %0d frames lost", frames_lost);
        if (errors != 0) begin
            $display("FAIL: tb_mem_short_frames, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: tb_mem_short_frames, %0d frames, %0d refreshes", count_accepted, count_refreshes);
        $finish;
    end

endmodule
