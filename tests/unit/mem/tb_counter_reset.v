`timescale 1ns / 1ps
// Upload counters of mem_top against an io reset swept across the edge where the DMA finishes a frame
module tb_counter_reset;

    localparam INIT_CYCLES = 1300;
    localparam real T_INIT = 10000.0;

    // MARKED watches the DMA's tally state, after the frame's bits are set in the
    // bitmap and before any of its words is written.
    localparam ACCEPTED = 0, REFUSED = 1, DROPPED = 2, POINTS = 3, MARKED = 4;

    // io cycles after the reset ends
    localparam FIRST_START  = 1500;
    localparam SECOND_START = 3000;

    localparam real CALIBRATION_DELAY = 4000.0;
    localparam RESET_HOLD = 8;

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

    wire        sdram_ready, data_refused;
    wire [1:0]  data_refused_area;
    wire [31:0] count_accepted, count_refused, count_dropped, count_first, count_repeated;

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
        .run_request_valid(1'b0), .run_request_ready(), .run_request_data(41'd0),
        .run_read_valid(), .run_read_ready(1'b0), .run_read_data(),
        .run_write_valid(1'b0), .run_write_ready(), .run_write_data(64'd0),
        .sdram_ready(sdram_ready), .data_refused(data_refused), .data_refused_area(data_refused_area),
        .counter_clear(counter_clear),
        .count_frames_accepted(count_accepted), .count_frames_refused(count_refused),
        .count_frames_dropped(count_dropped), .count_points_first(count_first),
        .count_points_duplicate(count_repeated), .count_refreshes(),
        .count_read_words(), .count_write_words()
    );

    sdram_board #(.T_INIT(T_INIT)) board (
        .io_clk(io_clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_o(dq_o), .dq_oe_n(dq_oe_n), .dq_i(dq_i)
    );

    integer errors = 0;
    integer checks = 0;
    integer trials = 0;

    task fail(input [8*120-1:0] message);
        begin
            if (errors < 40)
                $display("FAIL at %0.1f ns: %0s", $realtime, message);
            errors = errors + 1;
        end
    endtask

    function [8*8-1:0] kind_name(input integer kind);
        case (kind)
            ACCEPTED: kind_name = "accepted";
            REFUSED:  kind_name = "refused";
            DROPPED:  kind_name = "dropped";
            MARKED:   kind_name = "marked";
            default:  kind_name = "points";
        endcase
    endfunction

    // io edge count and time
    integer io_edges = 0;
    integer release_edge = 0;
    real    edge_time = 0.0;

    always @(posedge io_clk) begin
        io_edges  = io_edges + 1;
        edge_time = $realtime;
    end

    // The reference is what the DMA itself reports. Its outputs are registered,
    // so each pulse is seen at exactly one falling edge.
    integer dma_accepted = 0, dma_refused = 0, dma_dropped = 0;
    integer dma_first = 0, dma_repeated = 0;
    integer watch_kind = ACCEPTED;
    reg     watching = 1'b0;
    integer events = 0;
    real    event_time = 0.0;
    reg     event_hit;

    always @(negedge io_clk) begin
        dma_accepted = dma_accepted + dut.upload.frame_accepted;
        dma_refused  = dma_refused + dut.upload.frame_refused;
        dma_dropped  = dma_dropped + dut.upload.frame_dropped;
        dma_first    = dma_first + dut.upload.points_first;
        dma_repeated = dma_repeated + dut.upload.points_duplicate;

        case (watch_kind)
            ACCEPTED: event_hit = dut.upload.frame_accepted;
            REFUSED:  event_hit = dut.upload.frame_refused;
            DROPPED:  event_hit = dut.upload.frame_dropped;
            MARKED:   event_hit = dut.upload.state == dut.upload.ST_TALLY;
            default:  event_hit = dut.upload.points_first != 8'd0 || dut.upload.points_duplicate != 8'd0;
        endcase
        if (watching && event_hit === 1'b1) begin
            events     = events + 1;
            event_time = edge_time;
        end
    end

    // counters and DMA results, each as a change since the trial began
    reg [31:0] counter_base [0:4];
    integer    dma_base     [0:4];
    reg [31:0] counter_rise [0:4];
    integer    dma_rise     [0:4];
    integer    result;

    function [31:0] counter_value(input integer index);
        case (index)
            0:       counter_value = count_accepted;
            1:       counter_value = count_refused;
            2:       counter_value = count_dropped;
            3:       counter_value = count_first;
            default: counter_value = count_repeated;
        endcase
    endfunction

    function integer dma_value(input integer index);
        case (index)
            0:       dma_value = dma_accepted;
            1:       dma_value = dma_refused;
            2:       dma_value = dma_dropped;
            3:       dma_value = dma_first;
            default: dma_value = dma_repeated;
        endcase
    endfunction

    task take_base;
        begin
            for (result = 0; result < 5; result = result + 1) begin
                counter_base[result] = counter_value(result);
                dma_base[result]     = dma_value(result);
            end
        end
    endtask

    task check_counters(input [8*120-1:0] label);
        reg differ;
        begin
            checks = checks + 1;
            differ = 1'b0;
            for (result = 0; result < 5; result = result + 1) begin
                counter_rise[result] = counter_value(result) - counter_base[result];
                dma_rise[result]     = dma_value(result) - dma_base[result];
                if (counter_rise[result] !== dma_rise[result])
                    differ = 1'b1;
            end
            if (differ) begin
                $display("counters rose by accepted %0d refused %0d dropped %0d first %0d repeated %0d, DMA reported %0d %0d %0d %0d %0d",
                         counter_rise[0], counter_rise[1], counter_rise[2], counter_rise[3], counter_rise[4],
                         dma_rise[0], dma_rise[1], dma_rise[2], dma_rise[3], dma_rise[4]);
                fail(label);
            end
        end
    endtask

    // The first frame of a trial writes points 0 to 7 of a fresh area and the
    // second frame points 4 to 11, so a written second frame adds 4 first and 4
    // repeated points. Points count only with the frames DATA_ACCEPTED counts.
    task check_points(input [8*120-1:0] label);
        integer first_expected, repeated_expected;
        begin
            checks = checks + 1;
            first_expected    = counter_rise[ACCEPTED] == 2 ? 12 : 8;
            repeated_expected = counter_rise[ACCEPTED] == 2 ? 4 : 0;
            if (counter_rise[ACCEPTED] < 1 || counter_rise[ACCEPTED] > 2 ||
                    counter_rise[POINTS] != first_expected || counter_rise[POINTS + 1] != repeated_expected) begin
                $display("points counted first %0d repeated %0d, but the %0d frames written hold first %0d repeated %0d",
                         counter_rise[POINTS], counter_rise[POINTS + 1], counter_rise[ACCEPTED],
                         first_expected, repeated_expected);
                fail(label);
            end
        end
    endtask

    // tile 0 data frames, driven from the falling edge the task is called on
    reg [7:0] frame [0:1535];
    integer   frame_length;
    integer   frame_index;

    task send_frame(input [15:0] id, input [15:0] offset, input [7:0] count, input short);
        integer p;
        begin
            frame[0] = 8'h10;
            frame[1] = 8'd0;
            frame[2] = id[15:8];
            frame[3] = id[7:0];
            frame[4] = offset[15:8];
            frame[5] = offset[7:0];
            frame[6] = 8'd0;
            frame[7] = count;
            frame_length = 8 + 6 * count;
            for (p = 8; p < frame_length; p = p + 1)
                frame[p] = p * 37 + id[7:0];
            if (short)
                frame_length = frame_length - 6;

            // The sender gives up at the falling edge after rst_io rises. A byte
            // taken in between is real traffic, and the DMA decides what it was.
            for (frame_index = 0; frame_index < frame_length && !rst_io; frame_index = frame_index + 1) begin
                up_valid <= 1'b1;
                up_data  <= frame[frame_index];
                up_last  <= frame_index == frame_length - 1;
                while (!up_ready && !rst_io)
                    @(negedge io_clk);
                @(negedge io_clk);
            end
            up_valid <= 1'b0;
            up_last  <= 1'b0;
        end
    endtask

    // claims from ctrl
    integer answers = 0;
    reg [7:0] last_answer = 8'hFF;

    always @(posedge ctrl_clk) begin
        if (claim_valid && claim_ready)
            claim_valid <= 1'b0;
        if (answer_valid) begin
            answers     <= answers + 1;
            last_answer <= answer_code;
        end
    end

    task claim_tile0(input [15:0] id, input [15:0] length);
        integer seen, limit;
        begin
            seen = answers;
            @(negedge ctrl_clk);
            claim_valid <= 1'b1;
            claim_data  <= {1'b1, 2'd0, id, length};
            limit = 0;
            while (answers == seen && limit < 1000) begin
                @(negedge ctrl_clk);
                limit = limit + 1;
            end
            if (answers == seen)
                fail("claim never answered");
            else if (last_answer != 8'd0)
                fail("claim of the complete tile area not answered OK");
        end
    endtask

    task wait_cycle(input integer cycle);
        begin
            while (io_edges - release_edge < cycle)
                @(negedge io_clk);
        end
    endtask

    // One trial leaves the io reset that ends the one before, uploads a first
    // frame, and sends a second one with rst_io asserted reset_delay after the
    // rising edge it starts on. The second frame is written, refused or dropped
    // by kind, and the counters are compared while rst_io is still high.
    real    second_time;
    real    reset_time;
    integer last_events;
    real    last_offset;
    reg [8*120-1:0] check_context;

    task trial(input integer kind, input real reset_delay);
        integer accepted_before;
        begin
            trials = trials + 1;
            take_base;

            @(negedge io_clk);
            rst_io <= 1'b0;
            release_edge = io_edges;

            wait_cycle(FIRST_START);
            if (sdram_ready !== 1'b1)
                fail("SDRAM not ready when the first frame starts");
            accepted_before = dma_accepted;
            send_frame(16'd5, 16'd0, 8'd8, 1'b0);
            while (dma_accepted == accepted_before && io_edges - release_edge < SECOND_START)
                @(negedge io_clk);
            if (dma_accepted == accepted_before)
                fail("first frame not written");

            if (kind == REFUSED)
                claim_tile0(16'd5, 16'd8);

            if (io_edges - release_edge >= SECOND_START)
                fail("first frame or claim still busy when the second frame is due");
            wait_cycle(SECOND_START);
            second_time = edge_time;
            watch_kind  = kind;
            events      = 0;
            watching    = 1'b1;

            // second frame and the io reset
            fork
                begin
                    send_frame(16'd5, 16'd4, 8'd8, kind == DROPPED);
                end
                begin
                    if (second_time + reset_delay <= $realtime)
                        fail("io reset due before the second frame starts");
                    else
                        #(second_time + reset_delay - $realtime);
                    rst_io = 1'b1;
                    reset_time = $realtime;
                end
            join

            repeat (RESET_HOLD) @(negedge io_clk);
            watching    = 1'b0;
            last_events = events;
            last_offset = reset_time - event_time;
            if (events > 1)
                fail("more than one watched DMA result in a trial");

            if (events == 0)
                $sformat(check_context, "%0s, rst_io rose %0.1f ns into the second frame and stopped the DMA",
                         kind_name(kind), reset_delay);
            else if (last_offset < 0.0)
                $sformat(check_context, "%0s, rst_io rose %0.1f ns before the DMA's edge", kind_name(kind), -last_offset);
            else
                $sformat(check_context, "%0s, rst_io rose %0.1f ns after the DMA's edge", kind_name(kind), last_offset);
            check_counters(check_context);
            check_points(check_context);
        end
    endtask

    // A calibration trial finds the edge of the watched result. The sweep then
    // asserts rst_io on both sides of the falling edge in each io cycle from four
    // before that edge to three after it.
    task sweep(input integer kind);
        real edge_delay;
        begin
            trial(kind, CALIBRATION_DELAY);
            edge_delay = event_time - second_time;
            if (last_events != 1)
                fail("calibration trial saw no DMA result, sweep skipped");
            else
                sweep_from(kind, edge_delay);
        end
    endtask

    task sweep_from(input integer kind, input real edge_delay);
        real    delay;
        integer cycle, phase;
        integer finished, stopped, before_edge, first_after, second_after;
        begin
            finished = 0;
            stopped = 0;
            before_edge = 0;
            first_after = 0;
            second_after = 0;
            for (cycle = -4; cycle <= 3; cycle = cycle + 1) begin
                for (phase = 0; phase < 2; phase = phase + 1) begin
                    delay = edge_delay + 8.0 * cycle + (phase == 0 ? 1.5 : 6.0);
                    trial(kind, delay);
                    if (last_events == 0) begin
                        stopped = stopped + 1;
                    end else begin
                        finished = finished + 1;
                        if (last_offset < 0.0 && last_offset > -8.0)
                            before_edge = before_edge + 1;
                        if (last_offset > 0.0 && last_offset < 8.0)
                            first_after = first_after + 1;
                        if (last_offset > 8.0 && last_offset < 16.0)
                            second_after = second_after + 1;
                    end
                end
            end

            $display("INFO: %0s: edge %0.1f ns after the second frame starts, %0d trials, %0d finished (%0d with rst_io in the cycle before the edge, %0d and %0d in the two after), %0d stopped",
                     kind_name(kind), edge_delay, finished + stopped, finished, before_edge, first_after,
                     second_after, stopped);
            // the sweep must straddle the edge, or the window it is for went untested
            if (stopped == 0 || first_after == 0 || second_after == 0)
                fail("sweep does not straddle the DMA's edge");
        end
    endtask

    initial begin
        repeat (5) @(negedge ctrl_clk);
        rst_ctrl      <= 1'b0;
        counter_clear <= 1'b0;
        repeat (3) @(negedge core_clk);
        rst_core <= 1'b0;

        sweep(ACCEPTED);
        sweep(REFUSED);
        sweep(DROPPED);
        sweep(POINTS);
        sweep(MARKED);

        // nothing counts as io leaves the last reset
        take_base;
        @(negedge io_clk);
        rst_io <= 1'b0;
        repeat (200) @(negedge io_clk);
        check_counters("counters moved as io left its last reset");

        if (dma_accepted == 0 || dma_refused == 0 || dma_dropped == 0 || dma_first == 0 || dma_repeated == 0)
            fail("a DMA result never occurred");

        if (errors != 0) begin
            $display("FAIL: tb_counter_reset, %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
        $display("PASS: tb_counter_reset, %0d trials, %0d checks, DMA results %0d accepted, %0d refused, %0d dropped, %0d first and %0d repeated points",
                 trials, checks, dma_accepted, dma_refused, dma_dropped, dma_first, dma_repeated);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL: tb_counter_reset timed out");
        $fatal(1);
    end

endmodule
