`timescale 1ns / 1ps
// SDRAM bandwidth under load: a full tile uploaded at line rate through a model
// of the 4,096-byte receive FIFO while a full 32,768-point scan is read and the
// sort-run port reads continuously. Checks that the receive FIFO never
// overflows, that scan reads keep at least 56.0 MB/s, and every scan point.
module tb_mem_bandwidth;

    localparam INIT_CYCLES  = 1300;
    localparam real T_INIT  = 10000.0;
    localparam RX_DEPTH     = 4096;
    localparam FRAME_BYTES  = 1472;
    localparam WIRE_BYTES   = 1538;
    localparam SCAN_POINTS  = 32768;
    localparam TILE_POINTS  = 16384;

    reg io_clk = 1'b0, core_clk = 1'b0, ctrl_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    always #5.555 core_clk = ~core_clk;
    always #10 ctrl_clk = ~ctrl_clk;
    reg rst_io = 1'b1, rst_core = 1'b1, rst_ctrl = 1'b1;

    wire        cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba, dqm;
    wire [12:0] a;
    wire [15:0] dq_o, dq_oe_n, dq_i;

    wire        up_valid;
    wire        up_ready;
    wire [7:0]  up_data;
    wire        up_last;
    reg         claim_valid = 1'b0;
    wire        claim_ready;
    reg  [34:0] claim_data = 35'd0;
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
    wire        run_write_ready;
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
        .answer_valid(answer_valid), .answer_ready(1'b1), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .scan_point_valid(scan_point_valid), .scan_point_ready(scan_point_ready),
        .scan_point_data(scan_point_data),
        .run_request_valid(run_request_valid), .run_request_ready(run_request_ready),
        .run_request_data(run_request_data),
        .run_read_valid(run_read_valid), .run_read_ready(1'b1), .run_read_data(run_read_data),
        .run_write_valid(1'b0), .run_write_ready(run_write_ready), .run_write_data(64'd0),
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

    function [47:0] point_value(input integer area, input integer index);
        reg [31:0] h;
        begin
            h = index * 32'h9E3779B1 + area * 32'h27D4EB2F;
            point_value = {h[31:16], h[15:0] ^ 16'h5A5A, h[23:8] ^ h[31:16]};
        end
    endfunction

    // Receive FIFO model: the line delivers a frame's payload at one byte a
    // cycle, then idles for the rest of its 1,538 byte times. The DMA drains it.
    reg [7:0] rx_fifo [0:RX_DEPTH - 1];
    reg       rx_last [0:RX_DEPTH - 1];
    integer   rx_limit = RX_DEPTH;
    integer   measure_limit = RX_DEPTH;

    // +rx_limit=N shrinks the modelled FIFO while measuring, to see the overflow check fail
    initial
        if ($value$plusargs("rx_limit=%d", measure_limit))
            $display("INFO: receive FIFO limited to %0d bytes while measuring", measure_limit);
    integer   rx_head = 0, rx_tail = 0, rx_level = 0, rx_peak = 0;
    reg       line_on = 1'b0;
    reg       line_fast = 1'b0;
    integer   line_area = 0, line_id = 0, line_frames = 0, line_frame = 0, line_byte = 0;
    integer   line_points = 0, line_gap = 0;
    integer   overflows = 0;

    function [7:0] frame_byte(input integer area, input integer id, input integer frame, input integer index,
                              input integer points);
        integer offset, point, part;
        reg [47:0] value;
        begin
            offset = frame * 244;
            case (index)
                0: frame_byte = area >= 2 ? 8'h11 : 8'h10;
                1: frame_byte = area % 2;
                2: frame_byte = id / 256;
                3: frame_byte = id % 256;
                4: frame_byte = offset / 256;
                5: frame_byte = offset % 256;
                6: frame_byte = points / 256;
                7: frame_byte = points % 256;
                default: begin
                    point = (index - 8) / 6;
                    part  = (index - 8) % 6;
                    value = point_value(area, offset + point);
                    frame_byte = value[47 - 8 * part -: 8];
                end
            endcase
        end
    endfunction

    assign up_valid = rx_level != 0;
    assign up_data  = rx_fifo[rx_head % RX_DEPTH];
    assign up_last  = rx_last[rx_head % RX_DEPTH];

    integer frame_points, frame_length;

    always @(posedge io_clk) begin
        if (up_valid && up_ready) begin
            rx_head  = rx_head + 1;
            rx_level = rx_level - 1;
        end
        if (line_on && line_frame < line_frames) begin
            frame_points = (line_points - line_frame * 244 < 244) ? line_points - line_frame * 244 : 244;
            frame_length = 8 + 6 * frame_points;
            if (line_gap > 0) begin
                line_gap = line_gap - 1;
            end else begin
                if (rx_level >= rx_limit) begin
                    overflows = overflows + 1;
                end else begin
                    rx_fifo[rx_tail % RX_DEPTH] = frame_byte(line_area, line_id, line_frame, line_byte, frame_points);
                    rx_last[rx_tail % RX_DEPTH] = line_byte == frame_length - 1;
                    rx_tail  = rx_tail + 1;
                    rx_level = rx_level + 1;
                end
                line_byte = line_byte + 1;
                if (line_byte == frame_length) begin
                    line_byte  = 0;
                    line_frame = line_frame + 1;
                    line_gap   = line_fast ? 4 : WIRE_BYTES - frame_length;
                end
            end
        end
        if (rx_level > rx_peak)
            rx_peak = rx_level;
    end

    task send_area(input integer area, input integer id, input integer points, input fast);
        begin
            line_area   = area;
            line_id     = id;
            line_points = points;
            line_frames = (points + 243) / 244;
            line_frame  = 0;
            line_byte   = 0;
            line_gap    = 0;
            line_fast   = fast;
            line_on     = 1'b1;
        end
    endtask

    task wait_line;
        begin
            while (line_frame < line_frames || rx_level != 0)
                @(negedge io_clk);
            line_on = 1'b0;
        end
    endtask

    // ctrl commands
    always @(posedge ctrl_clk) begin
        if (claim_valid && claim_ready)
            claim_valid <= 1'b0;
        if (scan_valid && scan_ready)
            scan_valid <= 1'b0;
    end

    task claim(input integer area, input integer id, input integer length);
        begin
            @(negedge ctrl_clk);
            claim_valid <= 1'b1;
            claim_data  <= {1'b1, area[1:0], id[15:0], length[15:0]};
            while (!answer_valid)
                @(negedge ctrl_clk);
            if (answer_code != 8'd0) begin
                $display("FAIL: claim of area %0d answered %0d", area, answer_code);
                errors = errors + 1;
            end
            @(negedge ctrl_clk);
        end
    endtask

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

    // scan consumer: after each point it waits scan_period - 1 cycles, then
    // takes the next one as soon as it is there
    integer scan_area = 2, scan_received = 0, scan_period = 9, cooldown = 0;
    integer scan_first_time = 0, scan_last_time = 0;
    reg     scan_on = 1'b0;

    assign scan_point_ready = scan_on && cooldown == 0;

    always @(posedge core_clk) begin
        if (scan_point_valid && scan_point_ready) begin
            if (scan_point_data !== point_value(scan_area, scan_received)) begin
                if (errors < 10)
                    $display("FAIL: scan point %0d read %h, expected %h", scan_received, scan_point_data,
                             point_value(scan_area, scan_received));
                errors = errors + 1;
            end
            if (scan_received == 0)
                scan_first_time = $time;
            scan_last_time = $time;
            scan_received = scan_received + 1;
            cooldown <= scan_period - 1;
        end else if (cooldown > 0) begin
            cooldown <= cooldown - 1;
        end
    end

    // sort-run reader: 512-record reads of tile area 0, at most two outstanding
    reg     run_on = 1'b0;
    integer run_records = 0, run_requested = 0;

    always @(posedge core_clk) begin
        if (run_read_valid)
            run_records = run_records + 1;
        if (run_request_valid && run_request_ready) begin
            run_request_valid <= 1'b0;
            run_requested = run_requested + 512;
        end else if (run_on && !run_request_valid && run_requested - run_records < 1024) begin
            run_request_valid <= 1'b1;
        end
        run_request_data <= {1'b0, 24'h000000, 16'd512};
    end

    integer start_time, upload_time, scan_before, scan_upload_points, records_before, records_upload;
    real    scan_rate, upload_rate, run_rate, scan_upload_rate, run_upload_rate;

    task measure(input integer period, input [8*40-1:0] label);
        begin
            rx_limit      = measure_limit;
            scan_period   = period;
            scan_received = 0;
            records_before = run_records;
            run_on  = 1'b1;
            scan_on = 1'b1;
            scan_start(0, SCAN_POINTS);
            while (scan_received < 1024)
                @(negedge io_clk);
            start_time  = $time;
            scan_before = scan_received;
            send_area(1, 9 + period, TILE_POINTS, 1'b0);
            wait_line;
            upload_time = $time - start_time;
            records_upload = run_records - records_before;
            scan_upload_points = scan_received - scan_before;
            while (scan_received < SCAN_POINTS)
                @(negedge core_clk);
            run_on  = 1'b0;
            scan_on = 1'b0;
            upload_rate      = (1.0 * TILE_POINTS * 6) / upload_time * 1000.0;
            scan_upload_rate = (1.0 * scan_upload_points * 6) / upload_time * 1000.0;
            run_upload_rate  = (1.0 * records_upload) / upload_time * 1000.0;
            scan_rate        = (1.0 * (SCAN_POINTS - 1) * 6) / (scan_last_time - scan_first_time) * 1000.0;
            $display("INFO: %0s, during the upload: upload %0.1f MB/s, receive FIFO peak %0d bytes, scan %0.1f MB/s, sort-run %0.2f Mrecords/s",
                     label, upload_rate, rx_peak, scan_upload_rate, run_upload_rate);
            $display("INFO: %0s, whole scan: %0.1f MB/s", label, scan_rate);
            if (overflows != 0)
                $display("INFO: receive FIFO overflowed %0d times", overflows);
            rx_limit = RX_DEPTH;
            repeat (2000) @(negedge io_clk);
        end
    endtask

    initial begin
        repeat (3) @(negedge ctrl_clk);
        rst_ctrl <= 1'b0;
        repeat (3) @(negedge core_clk);
        rst_core <= 1'b0;
        repeat (3) @(negedge io_clk);
        rst_io <= 1'b0;
        while (!sdram_ready)
            @(negedge io_clk);

        // areas filled as fast as the DMA takes them
        send_area(2, 1, SCAN_POINTS, 1'b1);
        wait_line;
        send_area(0, 2, TILE_POINTS, 1'b1);
        wait_line;
        repeat (3000) @(negedge io_clk);
        if (count_accepted != 135 + 68 || count_first != SCAN_POINTS + TILE_POINTS) begin
            $display("FAIL: %0d frames and %0d points accepted", count_accepted, count_first);
            errors = errors + 1;
        end
        claim(2, 1, SCAN_POINTS);
        claim(0, 2, TILE_POINTS);

        // a batch at the k = 1 rate, then a consumer as fast as the FIFO allows
        rx_peak = 0;
        measure(9, "scan consumer at 10 Mpoints/s");
        if (overflows != 0 || scan_upload_rate < 56.0 || scan_received != SCAN_POINTS) begin
            $display("FAIL: line-rate upload with a 10 Mpoints/s scan");
            errors = errors + 1;
        end
        rx_peak = 0;
        measure(1, "scan consumer unthrottled");
        if (overflows != 0 || scan_upload_rate < 56.0 || scan_received != SCAN_POINTS) begin
            $display("FAIL: line-rate upload with an unthrottled scan");
            errors = errors + 1;
        end

        if (count_dropped != 0 || count_refused != 0) begin
            $display("FAIL: %0d frames dropped, %0d refused", count_dropped, count_refused);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $display("FAIL: tb_mem_bandwidth, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: tb_mem_bandwidth, %0d frames, %0d refreshes, %0d words read, %0d written",
                 count_accepted, count_refreshes, count_read_words, count_write_words);
        $finish;
    end

endmodule
