// search_core against the reference model's records (cases from gen_cases.py)
`timescale 1ns / 1ps
module tb_search_core;

    localparam BATCH_WORDS = 28;
    localparam MAX_QUERIES = 16384;
    localparam TIMEOUT     = 200000;
    // cycles that one held cycle can cost, a whole turn of the locator ring
    localparam HELD_COST   = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg rst = 1'b1;

    // case files
    reg [8*200-1:0] folder;
    reg [8*240-1:0] name;
    reg [31:0]  header  [0:4];
    reg [48:0]  store0  [0:16383];
    reg [48:0]  store1  [0:16383];
    reg [13:0]  index0  [0:16383];
    reg [13:0]  index1  [0:16383];
    reg [17:0]  nodes0  [0:510];
    reg [17:0]  nodes1  [0:510];
    reg [31:0]  batches [0:64 * BATCH_WORDS - 1];
    reg [47:0]  points  [0:MAX_QUERIES - 1];
    reg [407:0] expected  [0:MAX_QUERIES - 1];
    reg [111:0] expected_index [0:MAX_QUERIES - 1];

    integer batch_count;
    integer seed = 7;

    initial begin
        if (!$value$plusargs("cases=%s", folder)) begin
            $display("FAIL: no +cases=FOLDER given");
            $finish;
        end
        $sformat(name, "%0s/header.hex", folder);       $readmemh(name, header);
        $sformat(name, "%0s/store0.hex", folder);       $readmemh(name, store0, 0, header[1] - 1);
        $sformat(name, "%0s/store1.hex", folder);       $readmemh(name, store1, 0, header[3] - 1);
        $sformat(name, "%0s/index0.hex", folder);       $readmemh(name, index0, 0, header[1] - 1);
        $sformat(name, "%0s/index1.hex", folder);       $readmemh(name, index1, 0, header[3] - 1);
        $sformat(name, "%0s/nodes0.hex", folder);       $readmemh(name, nodes0, 0, header[2] - 1);
        $sformat(name, "%0s/nodes1.hex", folder);       $readmemh(name, nodes1, 0, header[4] - 1);
        $sformat(name, "%0s/batches.hex", folder);      $readmemh(name, batches);
        $sformat(name, "%0s/points.hex", folder);       $readmemh(name, points);
        $sformat(name, "%0s/expected.hex", folder);       $readmemh(name, expected);
        $sformat(name, "%0s/expected_index.hex", folder); $readmemh(name, expected_index);
        batch_count = header[0];
        if (batch_count < 1 || batch_count > 64 || header[1] < 16 || header[3] < 16) begin
            $display("FAIL: bad header in %0s", folder);
            $finish;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
    end

    // DUT
    reg          wr_copy, store_we, store_valid, index_we, node_we;
    reg  [9:0]   store_row;
    reg  [3:0]   store_bank;
    reg  [15:0]  store_x, store_y, store_z;
    reg  [13:0]  index_loc, index_value;
    reg  [8:0]   node_addr;
    reg  [17:0]  node_data;
    reg          batch_valid, batch_copy, batch_abort;
    reg  [3:0]   batch_depth, batch_k;
    reg  [15:0]  batch_length, batch_number, batch_tile;
    reg  [161:0] batch_rotation;
    reg  [95:0]  batch_translation;
    wire         batch_ready, busy, batch_done, abort_done, active_copy;
    wire [3:0]   active_k;
    wire [15:0]  active_length, active_number, active_tile;
    reg          point_valid;
    wire         point_ready;
    reg  [47:0]  point_data;
    wire         result_valid;
    reg          result_ready;
    wire [407:0] result_data;
    reg          idx_rd_en;
    reg  [13:0]  idx_rd_loc;
    wire [13:0]  idx_rd_value;

    // The core can also be reset in mid-batch. The loader keeps its state
    // across that reset, as the block RAMs keep their contents.
    reg mid_reset = 1'b0;

    search_core dut (
        .clk(clk), .rst(rst || mid_reset),
        .wr_copy(wr_copy), .store_we(store_we), .store_row(store_row), .store_bank(store_bank),
        .store_x(store_x), .store_y(store_y), .store_z(store_z), .store_valid(store_valid),
        .index_we(index_we), .index_loc(index_loc), .index_value(index_value),
        .node_we(node_we), .node_addr(node_addr), .node_data(node_data),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_copy(batch_copy),
        .batch_depth(batch_depth), .batch_k(batch_k), .batch_length(batch_length),
        .batch_number(batch_number), .batch_tile(batch_tile),
        .batch_rotation(batch_rotation), .batch_translation(batch_translation),
        .batch_abort(batch_abort),
        .busy(busy), .batch_done(batch_done), .abort_done(abort_done),
        .active_copy(active_copy), .active_k(active_k), .active_length(active_length),
        .active_number(active_number), .active_tile(active_tile),
        .point_valid(point_valid), .point_ready(point_ready), .point_data(point_data),
        .result_valid(result_valid), .result_ready(result_ready), .result_data(result_data),
        .idx_rd_en(idx_rd_en), .idx_rd_loc(idx_rd_loc), .idx_rd_value(idx_rd_value)
    );

    // Loader: copy 0, then copy 1 while the first batches run on copy 0
    integer load_step;
    reg [1:0] loaded;

    always @(posedge clk) begin
        store_we <= 1'b0;
        index_we <= 1'b0;
        node_we  <= 1'b0;
        if (rst) begin
            load_step <= 0;
            loaded    <= 2'b00;
        end else if (loaded != 2'b11) begin
            wr_copy <= loaded[0];
            if (load_step < header[loaded[0] ? 3 : 1]) begin
                store_we    <= 1'b1;
                store_row   <= load_step[13:4];
                store_bank  <= load_step[3:0];
                {store_valid, store_x, store_y, store_z} <= loaded[0] ? store1[load_step] : store0[load_step];
                index_we    <= 1'b1;
                index_loc   <= load_step[13:0];
                index_value <= loaded[0] ? index1[load_step] : index0[load_step];
                load_step   <= load_step + 1;
            end else if (load_step < header[loaded[0] ? 3 : 1] + header[loaded[0] ? 4 : 2]) begin
                node_we   <= 1'b1;
                node_addr <= load_step - header[loaded[0] ? 3 : 1];
                node_data <= loaded[0] ? nodes1[load_step - header[3]] : nodes0[load_step - header[1]];
                load_step <= load_step + 1;
            end else begin
                load_step <= 0;
                loaded    <= {loaded[0], 1'b1};
            end
        end
    end

    // batch sequence
    localparam WAIT = 0, START = 1, RUN = 2, DRAIN = 3, FINISHED = 4, RESET = 5;
    integer state, batch, base, length, abort_after, reset_after, reset_cycles, stall, k;
    integer fed, received, cycles, withheld, limit, idle, checked;
    integer passed, failed, record_errors, index_errors, batch_errors;
    reg     abort_sent, reset_sent, first_after_reset;

    function [31:0] word;
        input integer b, i;
        word = batches[b * BATCH_WORDS + i];
    endfunction

    // index checks run behind the records, one read a cycle
    reg  [13:0] check_location [0:8191];
    reg  [13:0] check_value    [0:8191];
    integer     check_in, check_out;
    reg  [1:0]  check_pending;
    reg  [27:0] check_expected;

    integer j;
    reg [407:0] want;
    reg [48:0]  got_slot, want_slot;

    always @(posedge clk) begin
        batch_valid  <= 1'b0;
        batch_abort  <= 1'b0;
        if (rst) begin
            state         <= WAIT;
            batch         <= 0;
            passed        <= 0;
            failed        <= 0;
            point_valid   <= 1'b0;
            result_ready  <= 1'b0;
            check_in      <= 0;
            idle          <= 0;
        end else begin
            idle <= idle + 1;
            if (idle > TIMEOUT) begin
                if (state != FINISHED) begin
                    $display("FAIL: timeout in batch %0d (state %0d, fed %0d, received %0d)", batch, state, fed, received);
                    failed = failed + 1;
                end
                state <= FINISHED;
            end
            case (state)
            WAIT: begin
                if (batch == batch_count) begin
                    state <= FINISHED;
                end else if (loaded[word(batch, 0)] && check_in == check_out && check_pending == 2'b00 && (!busy || mid_reset)) begin
                    // a reset in the previous batch ends as this start is presented
                    first_after_reset <= mid_reset;
                    mid_reset      <= 1'b0;
                    base           <= word(batch, 6);
                    length         <= word(batch, 3);
                    abort_after    <= word(batch, 7);
                    reset_after    <= word(batch, 13);
                    stall          <= word(batch, 8);
                    k              <= word(batch, 2);
                    batch_copy     <= word(batch, 0);
                    batch_depth    <= word(batch, 1);
                    batch_k        <= word(batch, 2);
                    batch_length   <= word(batch, 3);
                    batch_number   <= word(batch, 4);
                    batch_tile     <= word(batch, 5);
                    for (j = 0; j < 9; j = j + 1)
                        batch_rotation[161 - 18 * j -: 18] <= word(batch, 16 + j);
                    for (j = 0; j < 3; j = j + 1)
                        batch_translation[95 - 32 * j -: 32] <= word(batch, 25 + j);
                    batch_valid    <= 1'b1;
                    fed            <= 0;
                    received       <= 0;
                    cycles         <= 0;
                    withheld       <= 0;
                    record_errors  <= 0;
                    abort_sent     <= 1'b0;
                    reset_sent     <= 1'b0;
                    state          <= START;
                end
            end
            START: begin
                batch_valid <= 1'b1;
                first_after_reset <= 1'b0;
                if (first_after_reset && !(batch_valid && batch_ready)) begin
                    $display("batch %0d: start refused in the first cycle after reset", batch);
                    failed = failed + 1;
                end
                if (batch_valid && batch_ready) begin
                    batch_valid <= 1'b0;
                    state       <= RUN;
                    idle        <= 0;
                end
            end
            RUN: begin
                // The derived count already has the first point in cycle 1.
                cycles <= cycles + 1;
                if (cycles != 0 && ((point_ready && !point_valid) || (result_valid && !result_ready)))
                    withheld <= withheld + 1;

                // feed points
                if (point_valid && point_ready) begin
                    fed  <= fed + 1;
                    idle <= 0;
                end
                if (fed + (point_valid && point_ready) < length && !abort_sent) begin
                    point_valid <= stall ? ($random(seed) & 3) != 0 : 1'b1;
                    point_data  <= points[base + fed + (point_valid && point_ready)];
                end else begin
                    point_valid <= 1'b0;
                end

                // take records
                result_ready <= stall ? ($random(seed) & 7) != 0 : 1'b1;
                if (result_valid && result_ready) begin
                    want = expected[base + received];
                    if (result_data !== want) begin
                        record_errors <= record_errors + 1;
                        if (record_errors < 4) begin
                            $display("batch %0d query %0d: got query %0d sat %0d, want query %0d sat %0d", batch, received,
                                     result_data[407:393], result_data[392], want[407:393], want[392]);
                            for (j = 0; j < 8; j = j + 1) begin
                                got_slot  = result_data[391 - 49 * j -: 49];
                                want_slot = want[391 - 49 * j -: 49];
                                if (got_slot !== want_slot)
                                    $display("  slot %0d: got none %0d loc %0d dist %0d, want none %0d loc %0d dist %0d", j,
                                             got_slot[48], got_slot[47:34], got_slot[33:0], want_slot[48], want_slot[47:34], want_slot[33:0]);
                            end
                        end
                    end
                    for (j = 0; j < 8; j = j + 1) begin
                        got_slot = result_data[391 - 49 * j -: 49];
                        if (!got_slot[48] && j < k) begin
                            check_location[(check_in + j) % 8192] = got_slot[47:34];
                            check_value[(check_in + j) % 8192]    = expected_index[base + received][111 - 14 * j -: 14];
                        end else begin
                            check_location[(check_in + j) % 8192] = 14'd0;
                            check_value[(check_in + j) % 8192]    = 14'h3FFF;
                        end
                    end
                    check_in <= check_in + k;
                    received <= received + 1;
                    idle     <= 0;
                end

                // abort once the set number of records has arrived
                if (!abort_sent && received == abort_after && abort_after != 32'hFFFFFFFF) begin
                    batch_abort  <= 1'b1;
                    abort_sent   <= 1'b1;
                    point_valid  <= 1'b0;
                end

                // or reset the core in mid-batch
                if (!reset_sent && received == reset_after && reset_after != 32'hFFFFFFFF) begin
                    mid_reset    <= 1'b1;
                    reset_sent   <= 1'b1;
                    reset_cycles <= 0;
                    point_valid  <= 1'b0;
                    result_ready <= 1'b0;
                    state        <= RESET;
                end else if (batch_done || abort_done) begin
                    point_valid  <= 1'b0;
                    result_ready <= 1'b0;
                    state        <= DRAIN;
                end
            end
            RESET: begin
                reset_cycles <= reset_cycles + 1;
                // the core has seen the reset from the second cycle on
                if (reset_cycles > 0 && (result_valid !== 1'b0 || busy !== 1'b0 || point_ready !== 1'b0))
                    record_errors <= record_errors + 1;
                if (reset_cycles == 3) begin
                    $display("batch %0d: copy %0d depth %0d k %0d reset after %0d of %0d records, %0d record errors",
                             batch, word(batch, 0), word(batch, 1), k, received, length, record_errors);
                    if (record_errors == 0)
                        passed <= passed + 1;
                    else
                        failed <= failed + 1;
                    batch <= batch + 1;
                    state <= WAIT;
                end
            end
            DRAIN: begin
                batch_errors = record_errors;
                if (batch_done && abort_sent)
                    batch_errors = batch_errors + 1;
                if (!abort_sent && received != length)
                    batch_errors = batch_errors + 1;
                if (busy || result_valid)
                    batch_errors = batch_errors + 1;

                // Cycle limit. A batch that drains may take up to HELD_COST cycles more than its derived
                // count for each cycle in which the testbench held back a point or a record that the core
                // would have taken, and must end exactly at the derived count when no cycle was held.
                limit = word(batch, 14) + HELD_COST * withheld;
                if (!abort_sent && word(batch, 14) == 0) begin
                    $display("FAIL: batch %0d has no derived cycle count", batch);
                    batch_errors = batch_errors + 1;
                end

                if (abort_sent) begin
                    $display("batch %0d: copy %0d depth %0d k %0d aborted after %0d of %0d records, %0d record errors",
                             batch, word(batch, 0), word(batch, 1), k, received, length, record_errors);
                end else begin
                    $display("batch %0d: copy %0d depth %0d k %0d queries %0d cycles %0d limit %0d (derived %0d, held %0d, rows %0d + %0d, issue bound %0d / %0d)%0s, %0d record errors",
                             batch, word(batch, 0), word(batch, 1), k, length, cycles, limit, word(batch, 14), withheld,
                             word(batch, 9), word(batch, 10), word(batch, 11), word(batch, 12), stall ? " with stalls" : "", record_errors);
                    if (cycles > limit) begin
                        $display("FAIL: batch %0d took %0d cycles, %0d over its limit", batch, cycles, cycles - limit);
                        batch_errors = batch_errors + 1;
                    end
                    if (!stall && withheld != 0) begin
                        $display("FAIL: batch %0d ran without stalls but counted %0d held cycles", batch, withheld);
                        batch_errors = batch_errors + 1;
                    end
                    // with no held cycle the derived count is exact, so a faster batch is a fault too
                    if (withheld == 0 && cycles != limit) begin
                        $display("FAIL: batch %0d had no held cycle and took %0d cycles, derived %0d", batch, cycles, limit);
                        batch_errors = batch_errors + 1;
                    end
                end

                if (batch_errors == 0)
                    passed <= passed + 1;
                else
                    failed <= failed + 1;
                batch <= batch + 1;
                state <= WAIT;
            end
            default: ;
            endcase
        end
    end

    // index table reads of the neighbors just checked
    always @(posedge clk) begin
        idx_rd_en <= 1'b0;
        if (rst) begin
            check_out     <= 0;
            check_pending <= 2'b00;
            index_errors  <= 0;
            checked       <= 0;
        end else begin
            // the read is sampled one edge after idx_rd_en is driven and answers after the next
            check_pending  <= {check_pending[0], 1'b0};
            check_expected <= {check_expected[13:0], 14'd0};
            if (check_pending[1]) begin
                checked <= checked + 1;
                if (idx_rd_value !== check_expected[27:14]) begin
                    index_errors <= index_errors + 1;
                    if (index_errors < 4)
                        $display("index read: got %0d, want %0d", idx_rd_value, check_expected[27:14]);
                end
            end
            if (check_out != check_in) begin
                if (check_value[check_out % 8192] != 14'h3FFF) begin
                    idx_rd_en         <= 1'b1;
                    idx_rd_loc        <= check_location[check_out % 8192];
                    check_expected    <= {check_expected[13:0], check_value[check_out % 8192]};
                    check_pending     <= {check_pending[0], 1'b1};
                end
                check_out <= check_out + 1;
            end
        end
    end

    // the merge of the previous query must be over when the lists are copied
    integer overruns = 0;
    always @(posedge clk) begin
        if (dut.lane0.select.merge.copy && (dut.lane0.select.merge.state == 1 ||
            (dut.lane0.select.merge.state == 2 && dut.lane0.select.merge.remaining != 1)))
            overruns = overruns + 1;
        if (dut.lane1.select.merge.copy && (dut.lane1.select.merge.state == 1 ||
            (dut.lane1.select.merge.state == 2 && dut.lane1.select.merge.remaining != 1)))
            overruns = overruns + 1;
    end

    // Each lane loads the rotation into its multipliers once a batch. The batch's first query must enter
    // the transform after the cycle of that load, and no load may come once a query of the batch has entered.
    reg  [1:0] rotation_loaded, lane_entered;
    wire [1:0] rotation_load = {dut.lane1.transform.rotation_load, dut.lane0.transform.rotation_load};
    wire [1:0] lane_entering = {dut.lane1.transform.in_valid && dut.lane1.transform.in_ready,
                                dut.lane0.transform.in_valid && dut.lane0.transform.in_ready};
    wire       batch_start   = batch_valid && batch_ready;
    integer rotation_loads = 0, rotation_faults = 0;
    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            if (rotation_load[lane])
                rotation_loads = rotation_loads + 1;
            if (lane_entering[lane] && !rotation_loaded[lane]) begin
                rotation_faults = rotation_faults + 1;
                if (rotation_faults < 4)
                    $display("lane %0d: query %0d enters the transform before its rotation has loaded, at %0t",
                             lane, lane ? dut.lane1.transform.in_query : dut.lane0.transform.in_query, $time);
            end
            if (rotation_load[lane] && (lane_entering[lane] || (lane_entered[lane] && !batch_start))) begin
                rotation_faults = rotation_faults + 1;
                if (rotation_faults < 4)
                    $display("lane %0d: rotation loads in or after the cycle a query of the batch enters, at %0t", lane, $time);
            end
        end
        if (rst || batch_start) begin
            rotation_loaded <= rst ? 2'b00 : rotation_load;
            lane_entered    <= 2'b00;
        end else begin
            rotation_loaded <= rotation_loaded | rotation_load;
            lane_entered    <= lane_entered | lane_entering;
        end
    end

    // Each row sequencer holds k a cycle after the core. A change of k must find both sequencers idle,
    // with no row to issue and no merge wait running.
    wire [1:0] sequencer_active = {dut.lane1.sequencer.issue || dut.lane1.sequencer.busy || !dut.lane1.sequencer.merge_done,
                                   dut.lane0.sequencer.issue || dut.lane0.sequencer.busy || !dut.lane0.sequencer.merge_done};
    wire [1:0] sequencer_k_late = {dut.lane1.sequencer.lane_k != dut.lane1.sequencer.k,
                                   dut.lane0.sequencer.lane_k != dut.lane0.sequencer.k};
    integer k_changes = 0, k_faults = 0;

    always @(posedge clk) begin
        if (!rst) begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                if (sequencer_k_late[lane])
                    k_changes = k_changes + 1;
                if (sequencer_k_late[lane] && sequencer_active[lane]) begin
                    k_faults = k_faults + 1;
                    if (k_faults < 4)
                        $display("lane %0d: k changes while its row sequencer is active, at %0t", lane, $time);
                end
            end
        end
    end

    // no unknown control output once reset has been seen
    integer unknowns = 0;
    reg     after_reset = 1'b0;
    always @(posedge clk) begin
        if (rst)
            after_reset <= 1'b1;
        else if (after_reset && ^{busy, batch_ready, batch_done, abort_done, point_ready, result_valid} === 1'bx) begin
            unknowns = unknowns + 1;
            if (unknowns < 4)
                $display("unknown control output at %0t", $time);
        end
    end

    always @(posedge clk) begin
        if (state == FINISHED) begin
            if (index_errors != 0 || overruns != 0 || unknowns != 0 || rotation_faults != 0 || rotation_loads == 0 ||
                k_faults != 0 || k_changes == 0) begin
                $display("index reads %0d with %0d errors, merge overruns %0d, unknown outputs %0d, rotation loads %0d with %0d faults, k changes %0d with %0d faults",
                         checked, index_errors, overruns, unknowns, rotation_loads, rotation_faults, k_changes, k_faults);
                failed = failed + 1;
            end
            $display("index reads checked: %0d", checked);
            $display("rotation loads checked: %0d", rotation_loads);
            $display("k changes checked: %0d", k_changes);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

endmodule
