// Packer testbench for the rejection radius
`timescale 1ns/1ps
module tb_packer_radius;

    `include "cases.vh"

    localparam CASE_GAP      = 3;
    localparam SETTLE_CYCLES = 8;
    localparam ABORT_CYCLES  = 200;
    localparam FRAME_WORDS   = 1024;
    localparam TIME_LIMIT    = 2000000;

    // allowance from the start pulse to done beyond the cost of records and frames
    localparam FILL_CYCLES   = 8;

    localparam READY_ALWAYS = 0;
    localparam READY_RANDOM = 1;
    localparam READY_BURSTS = 2;

    reg clk = 1'b0;
    always #5 clk = !clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // packer
    reg          rst = 1'b1;
    reg          start = 1'b0;
    reg  [15:0]  start_batch = 16'd0;
    reg  [15:0]  start_tile = 16'd0;
    reg  [3:0]   start_k = 4'd0;
    reg  [15:0]  start_length = 16'd0;
    reg  [31:0]  start_radius = 32'd0;
    reg          abort = 1'b0;

    reg          result_valid = 1'b0;
    wire         result_ready;
    reg  [407:0] result_data = 408'd0;

    wire         index_read;
    wire [13:0]  index_location;
    reg  [13:0]  index_value = 14'd0;

    wire         out_valid;
    reg          out_ready = 1'b1;
    wire [15:0]  out_data;
    wire         out_commit;
    wire         out_rewind;
    wire [7:0]   out_count;
    wire [10:0]  out_dropped;

    wire         busy;
    wire         done;
    wire [15:0]  records_committed;
    wire [15:0]  frames_committed;
    wire         count_saturated;

    packer dut (
        .clk(clk), .rst(rst),
        .start(start), .start_batch(start_batch), .start_tile(start_tile), .start_k(start_k),
        .start_length(start_length), .start_radius(start_radius), .abort(abort),
        .result_valid(result_valid), .result_ready(result_ready), .result_data(result_data),
        .index_read(index_read), .index_location(index_location), .index_value(index_value),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .out_commit(out_commit), .out_rewind(out_rewind),
        .out_count(out_count), .out_dropped(out_dropped),
        .busy(busy), .done(done), .records_committed(records_committed),
        .frames_committed(frames_committed), .count_saturated(count_saturated)
    );

    // case table and vectors
    reg [8*32:1] case_name_table [0:CASES-1];
    reg [15:0]   case_batch [0:CASES-1];
    reg [15:0]   case_tile [0:CASES-1];
    integer      case_k [0:CASES-1];
    integer      case_length [0:CASES-1];
    reg [31:0]   case_radius [0:CASES-1];
    integer      case_record_first [0:CASES-1];
    integer      case_neighbor_first [0:CASES-1];
    integer      case_frame_first [0:CASES-1];
    integer      case_frames [0:CASES-1];
    integer      case_word_first [0:CASES-1];
    integer      case_words [0:CASES-1];
    integer      case_records [0:CASES-1];
    integer      case_saturated [0:CASES-1];
    integer      case_ready [0:CASES-1];
    integer      case_offer [0:CASES-1];
    integer      case_abort_frames [0:CASES-1];
    integer      case_abort_words [0:CASES-1];
    integer      case_abort_saturated [0:CASES-1];

    task define_case;
        input integer    number;
        input [8*32:1]   name;
        input [15:0]     batch;
        input [15:0]     tile;
        input integer    k;
        input integer    length;
        input [31:0]     radius;
        input integer    record_first;
        input integer    neighbor_first;
        input integer    frame_first;
        input integer    frames;
        input integer    word_first;
        input integer    words;
        input integer    records;
        input integer    saturated;
        input integer    ready;
        input integer    offer;
        input integer    abort_frames;
        input integer    abort_words;
        input integer    abort_saturated;
        begin
            case_name_table[number]      = name;
            case_batch[number]           = batch;
            case_tile[number]            = tile;
            case_k[number]               = k;
            case_length[number]          = length;
            case_radius[number]          = radius;
            case_record_first[number]    = record_first;
            case_neighbor_first[number]  = neighbor_first;
            case_frame_first[number]     = frame_first;
            case_frames[number]          = frames;
            case_word_first[number]      = word_first;
            case_words[number]           = words;
            case_records[number]         = records;
            case_saturated[number]       = saturated;
            case_ready[number]           = ready;
            case_offer[number]           = offer;
            case_abort_frames[number]    = abort_frames;
            case_abort_words[number]     = abort_words;
            case_abort_saturated[number] = abort_saturated;
        end
    endtask

    reg [15:0] record_table [0:RECORD_LINES-1];
    reg [48:0] neighbor_table [0:NEIGHBOR_LINES-1];
    reg [39:0] frame_table [0:FRAME_LINES-1];
    reg [15:0] word_table [0:WORD_LINES-1];
    reg [13:0] index_table [0:16383];

    // index table, value one cycle after the address
    always @(posedge clk)
        if (index_read)
            index_value <= index_table[index_location];

    // pattern source for stalls
    reg [31:0] pattern = 32'h1;
    always @(posedge clk)
        pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};

    // ------------------------------------------------------------------
    // checks

    integer  cases_passed = 0;
    integer  cases_failed = 0;
    integer  case_errors = 0;
    reg [8*32:1]  case_name;
    reg [8*160:1] text;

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
            if (got !== expected) begin
                $sformat(text, "%0s = %0d, expected %0d", what, got, expected);
                mismatch(text);
            end
        end
    endtask

    task begin_case;
        input [8*32:1] name;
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

    // ------------------------------------------------------------------
    // record source

    integer current = 0;
    reg     feeding = 1'b0;
    integer offered = 0;
    integer taken = 0;
    integer taken_saturated = 0;

    function [407:0] input_record(input integer number, input integer position);
        integer j;
        integer k;
        reg [407:0] value;
        begin
            k = case_k[number];
            value = {408{1'b1}};
            value[407:392] = record_table[case_record_first[number] + position];
            for (j = 0; j < 8; j = j + 1)
                if (j < k)
                    value[391 - 49 * j -: 49] = neighbor_table[case_neighbor_first[number] + position * k + j];
            input_record = value;
        end
    endfunction

    // a record once offered stays until taken
    always @(posedge clk) begin
        if (result_valid && result_ready) begin
            taken = taken + 1;
            taken_saturated = taken_saturated + result_data[392];
        end

        if (rst || !feeding) begin
            result_valid <= 1'b0;
        end else if (!result_valid || result_ready) begin
            if (offered < case_length[current] && (case_offer[current] == 0 || pattern[3])) begin
                result_valid <= 1'b1;
                result_data  <= input_record(current, offered);
                offered = offered + 1;
            end else begin
                result_valid <= 1'b0;
            end
        end
    end

    // back-pressure on the result FIFO
    integer burst = 0;
    always @(posedge clk) begin
        burst <= (burst == 29) ? 0 : burst + 1;
        case (case_ready[current])
            READY_RANDOM: out_ready <= pattern[7] | pattern[12];
            READY_BURSTS: out_ready <= burst >= 12;
            default:      out_ready <= 1'b1;
        endcase
    end

    // ------------------------------------------------------------------
    // result FIFO: words since the last commit or rewind form the open frame,
    // a word taken in the commit cycle included

    reg [15:0] open_words [0:FRAME_WORDS-1];
    integer    open_count = 0;
    integer    commits = 0;
    integer    rewinds = 0;
    integer    dones = 0;
    integer    saturated_pulses = 0;
    integer    records_seen = 0;
    integer    stray_events = 0;
    integer    held_words = 0;
    integer    start_cycle = 0;
    integer    done_cycle = 0;
    reg        in_case = 1'b0;
    reg        aborted = 1'b0;

    task check_frame;
        integer frame;
        integer expected_words;
        integer expected_count;
        integer expected_dropped;
        integer i;
        integer word_errors;
        begin
            frame = case_frame_first[current] + commits;
            if (commits >= case_frames[current]) begin
                $sformat(text, "frame %0d committed, the batch has %0d", commits, case_frames[current]);
                mismatch(text);
            end else begin
                expected_words   = frame_table[frame][39:24];
                expected_count   = frame_table[frame][23:16];
                expected_dropped = frame_table[frame][15:0];
                $sformat(text, "frame %0d out_count", commits);
                check_value(text, out_count, expected_count);
                $sformat(text, "frame %0d out_dropped", commits);
                check_value(text, out_dropped, expected_dropped);
                $sformat(text, "frame %0d words", commits);
                check_value(text, open_count, expected_words);
                word_errors = 0;
                for (i = 0; i < open_count && i < expected_words; i = i + 1) begin
                    if (open_words[i] !== word_table[case_word_first[current] + frame_word_offset(frame) + i]) begin
                        word_errors = word_errors + 1;
                        if (word_errors <= 4) begin
                            $sformat(text, "frame %0d word %0d = %04h, expected %04h", commits, i, open_words[i],
                                     word_table[case_word_first[current] + frame_word_offset(frame) + i]);
                            mismatch(text);
                        end
                    end
                end
                if (word_errors > 4) begin
                    $sformat(text, "frame %0d: %0d wrong words in all", commits, word_errors);
                    mismatch(text);
                end
                records_seen = records_seen + out_count;
            end
        end
    endtask

    // words of the case's frames before this one
    function integer frame_word_offset(input integer frame);
        integer f;
        begin
            frame_word_offset = 0;
            for (f = case_frame_first[current]; f < frame; f = f + 1)
                frame_word_offset = frame_word_offset + frame_table[f][39:24];
        end
    endfunction

    always @(posedge clk) begin
        if (!rst) begin
            if (!in_case && (out_valid && out_ready || out_commit || out_rewind || done || count_saturated))
                stray_events = stray_events + 1;

            if (out_valid && out_ready) begin
                if (open_count < FRAME_WORDS)
                    open_words[open_count] = out_data;
                open_count = open_count + 1;
            end

            if (out_rewind) begin
                rewinds = rewinds + 1;
                open_count = 0;
            end else if (out_commit) begin
                if (aborted)
                    mismatch("frame committed after the abort");
                if (in_case)
                    check_frame;
                commits = commits + 1;
                open_count = 0;
            end

            if (out_valid && !out_ready)
                held_words = held_words + 1;
            if (done) begin
                dones = dones + 1;
                done_cycle = cycle;
            end
            if (count_saturated)
                saturated_pulses = saturated_pulses + 1;
        end
    end

    // ------------------------------------------------------------------
    // stimulus

    integer number;
    integer limit;
    integer bound;
    integer waited;
    reg     timed_out;

    task reset_packer;
        begin
            rst = 1'b1;
            feeding = 1'b0;
            repeat (4) @(posedge clk);
            rst <= 1'b0;
            @(posedge clk);
        end
    endtask

    task start_batch_of_case;
        begin
            @(posedge clk);
            start        <= 1'b1;
            start_batch  <= case_batch[number];
            start_tile   <= case_tile[number];
            start_k      <= case_k[number];
            start_length <= case_length[number];
            start_radius <= case_radius[number];
            if (number == PLANT_CASE && $test$plusargs("plant"))
                start_radius <= case_radius[number] - 1;
            @(posedge clk);
            start_cycle = cycle;

            // the packer must have taken the fields with start
            start        <= 1'b0;
            start_batch  <= ~case_batch[number];
            start_tile   <= ~case_tile[number];
            start_k      <= 4'd9 - case_k[number];
            start_length <= 16'hFFFF;
            start_radius <= (case_radius[number] == 32'hFFFFFFFF) ? 32'd0 : 32'hFFFFFFFF;
        end
    endtask

    task run_case;
        begin
            begin_case(case_name_table[number]);
            current   = number;
            offered   = 0;
            taken     = 0;
            taken_saturated = 0;
            commits   = 0;
            rewinds   = 0;
            dones     = 0;
            saturated_pulses = 0;
            records_seen = 0;
            held_words = 0;
            aborted   = 1'b0;
            timed_out = 1'b0;
            in_case   = 1'b1;
            limit     = 20 * (case_words[number] + case_length[number]) + 1000;

            check_value("stray words, commits or pulses between cases", stray_events, 0);
            stray_events = 0;
            check_value("open words before the batch", open_count, 0);
            check_value("busy before the batch", busy, 0);

            start_batch_of_case;
            feeding = 1'b1;

            if (case_abort_frames[number] != 0) begin
                waited = 0;
                while (!(commits == case_abort_frames[number] && open_count >= case_abort_words[number])
                       && waited < limit) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
                if (waited >= limit) begin
                    mismatch("abort point never reached");
                    timed_out = 1'b1;
                end else begin
                    abort   <= 1'b1;
                    feeding = 1'b0;
                    @(posedge clk);
                    abort   <= 1'b0;
                    aborted <= 1'b1;
                    waited = 0;
                    while ((busy || rewinds == 0) && waited < ABORT_CYCLES) begin
                        @(posedge clk);
                        waited = waited + 1;
                    end
                    check_value("busy after the abort", busy, 0);
                    check_value("rewinds after the abort", rewinds != 0, 1);
                    repeat (SETTLE_CYCLES * 4) @(posedge clk);
                    check_value("frames committed before the abort", commits, case_abort_frames[number]);
                    check_value("open words after the rewind", open_count, 0);
                    check_value("frames_committed", frames_committed, case_abort_frames[number]);
                    check_value("records_committed", records_committed, records_seen);
                    check_value("count_saturated above the records taken", saturated_pulses > taken_saturated, 0);
                    check_value("count_saturated below the committed ranges",
                                saturated_pulses < case_abort_saturated[number], 0);
                end
            end else begin
                waited = 0;
                while (dones == 0 && waited < limit) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
                if (dones == 0) begin
                    $sformat(text, "no done within %0d cycles (%0d of %0d frames, %0d of %0d records taken)",
                             limit, commits, case_frames[number], taken, case_length[number]);
                    mismatch(text);
                    timed_out = 1'b1;
                end else begin
                    repeat (SETTLE_CYCLES) @(posedge clk);
                    check_value("frames", commits, case_frames[number]);
                    check_value("records", records_seen, case_records[number]);
                    check_value("records taken", taken, case_length[number]);
                    check_value("done pulses", dones, 1);
                    check_value("rewinds", rewinds, 0);
                    check_value("open words after the batch", open_count, 0);
                    check_value("busy after done", busy, 0);
                    check_value("frames_committed", frames_committed, case_frames[number]);
                    check_value("records_committed", records_committed, case_records[number]);
                    check_value("count_saturated pulses", saturated_pulses, case_saturated[number]);
                    check_value("saturated records taken", taken_saturated, case_saturated[number]);

                    // a kept record costs 3k + 3 cycles, a dropped one 1 and a frame 5
                    if (case_ready[number] == READY_ALWAYS && case_offer[number] == 0) begin
                        bound = case_records[number] * (3 * case_k[number] + 3)
                              + (case_length[number] - case_records[number])
                              + 5 * case_frames[number] + FILL_CYCLES;
                        $sformat(text, "batch cycles = %0d, the bound is %0d", done_cycle - start_cycle, bound);
                        if (done_cycle - start_cycle > bound)
                            mismatch(text);
                    end
                end
            end

            in_case = 1'b0;
            feeding = 1'b0;
            if (timed_out) begin
                reset_packer;
                open_count = 0;
            end
            repeat (CASE_GAP) @(posedge clk);
            if (aborted)
                $display("    aborted in frame %0d, %0d records taken, %0d cycles with a word held",
                         commits, taken, held_words);
            else
                $display("    %0d frames, %0d records taken, %0d cycles, %0d cycles with a word held",
                         commits, taken, done_cycle - start_cycle, held_words);
            end_case;
        end
    endtask

    initial begin
        $readmemh("tests/cases/packer/records.hex", record_table);
        $readmemh("tests/cases/packer/neighbors.hex", neighbor_table);
        $readmemh("tests/cases/packer/frames.hex", frame_table);
        $readmemh("tests/cases/packer/words.hex", word_table);

        // locations no case uses read as their own complement
        for (number = 0; number < 16384; number = number + 1)
            index_table[number] = ~number[13:0];
        $readmemh("tests/cases/packer/index.hex", index_table);
        load_cases;

        reset_packer;
        for (number = 0; number < CASES; number = number + 1)
            run_case;

        $display("tb_packer_radius: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

    initial begin
        #(TIME_LIMIT * 10);
        $display("FAIL simulation time limit reached");
        $finish;
    end

endmodule
