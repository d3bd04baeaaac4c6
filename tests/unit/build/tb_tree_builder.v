// tree_builder against the model's tree, case files from gen_cases.py
`timescale 1ns / 1ps
module tb_tree_builder;

    parameter SPLIT_RULE     = 0;
    parameter TILE_STRIDE    = 3;
    parameter TIMEOUT_CYCLES = 90000;

    reg clk = 1'b0;
    always #5.556 clk = ~clk;

    reg rst = 1'b1;

    // case files
    reg [8*256-1:0] case_dir;
    reg [8*300-1:0] file_name;
    reg [31:0] params [0:5];
    reg [47:0] points [0:16383];
    reg [17:0] expected_nodes [0:510];
    reg [48:0] expected_store [0:16383];
    reg [13:0] expected_index [0:16383];

    integer stall_percent = 0;
    integer rate = 720;
    integer scan_rate = 0;
    integer abort_at = 0;
    integer hang_at = 0;
    integer twice = 0;
    integer abort_late = 0;
    integer seed = 1;

    // builder
    reg         cmd_valid = 1'b0;
    wire        cmd_ready;
    reg         cmd_copy = 1'b0;
    reg         cmd_area = 1'b0;
    reg  [14:0] cmd_count = 15'd0;
    reg  [3:0]  cmd_depth = 4'd0;
    reg         abort = 1'b0;
    wire        busy, done;
    wire [7:0]  done_code;
    wire [10:0] done_rows;
    wire        run_req_valid, run_req_ready, run_rd_valid, run_rd_ready, run_wr_valid, run_wr_ready;
    wire [40:0] run_req_data;
    wire [63:0] run_rd_data, run_wr_data;
    wire        wr_copy, store_we, store_valid, index_we, node_we;
    wire [9:0]  store_row;
    wire [3:0]  store_bank;
    wire [15:0] store_x, store_y, store_z;
    wire [13:0] index_loc, index_value;
    wire [8:0]  node_addr;
    wire [17:0] node_data;

    tree_builder #(.SPLIT_RULE(SPLIT_RULE), .TILE_STRIDE(TILE_STRIDE), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (
        .core_clk(clk), .rst_core(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_copy(cmd_copy), .cmd_area(cmd_area),
        .cmd_count(cmd_count), .cmd_depth(cmd_depth), .abort(abort),
        .busy(busy), .done(done), .done_code(done_code), .done_rows(done_rows),
        .run_req_valid(run_req_valid), .run_req_ready(run_req_ready), .run_req_data(run_req_data),
        .run_rd_valid(run_rd_valid), .run_rd_ready(run_rd_ready), .run_rd_data(run_rd_data),
        .run_wr_valid(run_wr_valid), .run_wr_ready(run_wr_ready), .run_wr_data(run_wr_data),
        .wr_copy(wr_copy), .store_we(store_we), .store_row(store_row), .store_bank(store_bank),
        .store_x(store_x), .store_y(store_y), .store_z(store_z), .store_valid(store_valid),
        .index_we(index_we), .index_loc(index_loc), .index_value(index_value),
        .node_we(node_we), .node_addr(node_addr), .node_data(node_data)
    );

    reg        memory_rst = 1'b1;
    reg        hang = 1'b0;

`ifdef ASYNC_FIFOS
    // the sort-run memory on a 125 MHz io clock behind the project's crossing FIFOs
    reg io_clk = 1'b0;
    always #4 io_clk = ~io_clk;

    wire        mem_req_valid, mem_req_ready, mem_rd_valid, mem_rd_ready, mem_wr_valid, mem_wr_ready;
    wire [40:0] mem_req_data;
    wire [63:0] mem_rd_data, mem_wr_data;

    async_fifo #(.WIDTH(41), .ADDR_BITS(4)) request_fifo (
        .wr_clk(clk), .wr_rst(rst), .wr_valid(run_req_valid), .wr_ready(run_req_ready), .wr_data(run_req_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_held(),
        .rd_clk(io_clk), .rd_rst(memory_rst), .rd_valid(mem_req_valid), .rd_ready(mem_req_ready),
        .rd_data(mem_req_data), .rd_level(), .rd_held()
    );
    async_fifo #(.WIDTH(64), .ADDR_BITS(9)) read_fifo (
        .wr_clk(io_clk), .wr_rst(memory_rst), .wr_valid(mem_rd_valid), .wr_ready(mem_rd_ready), .wr_data(mem_rd_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_held(),
        .rd_clk(clk), .rd_rst(rst), .rd_valid(run_rd_valid), .rd_ready(run_rd_ready),
        .rd_data(run_rd_data), .rd_level(), .rd_held()
    );
    async_fifo #(.WIDTH(64), .ADDR_BITS(9)) write_fifo (
        .wr_clk(clk), .wr_rst(rst), .wr_valid(run_wr_valid), .wr_ready(run_wr_ready), .wr_data(run_wr_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_held(),
        .rd_clk(io_clk), .rd_rst(memory_rst), .rd_valid(mem_wr_valid), .rd_ready(mem_wr_ready),
        .rd_data(mem_wr_data), .rd_level(), .rd_held()
    );

    sort_run_memory #(.TILE_STRIDE(TILE_STRIDE), .CORE_MHZ(125)) memory (
        .clk(io_clk), .rst(memory_rst),
        .stall_percent(stall_percent), .rate(rate), .scan_rate(scan_rate), .hang(hang),
        .tile_area(cmd_area), .tile_count(cmd_count),
        .req_valid(mem_req_valid), .req_ready(mem_req_ready), .req_data(mem_req_data),
        .rd_valid(mem_rd_valid), .rd_ready(mem_rd_ready), .rd_data(mem_rd_data),
        .wr_valid(mem_wr_valid), .wr_ready(mem_wr_ready), .wr_data(mem_wr_data)
    );
`else
    sort_run_memory #(.TILE_STRIDE(TILE_STRIDE)) memory (
        .clk(clk), .rst(memory_rst),
        .stall_percent(stall_percent), .rate(rate), .scan_rate(scan_rate), .hang(hang),
        .tile_area(cmd_area), .tile_count(cmd_count),
        .req_valid(run_req_valid), .req_ready(run_req_ready), .req_data(run_req_data),
        .rd_valid(run_rd_valid), .rd_ready(run_rd_ready), .rd_data(run_rd_data),
        .wr_valid(run_wr_valid), .wr_ready(run_wr_ready), .wr_data(run_wr_data)
    );
`endif

    // search-side tables, captured from the write port
    reg [48:0] store_seen [0:32767];
    reg [13:0] index_seen [0:32767];
    reg [17:0] node_seen  [0:1023];
    integer    store_writes [0:32767];
    integer    index_writes [0:32767];
    integer    node_writes  [0:1023];
    integer    n;

    task clear_tables;
        begin
            for (n = 0; n < 32768; n = n + 1) begin
                store_seen[n]   = 49'h1_5555_5555_5555;
                index_seen[n]   = 14'h2aaa;
                store_writes[n] = 0;
                index_writes[n] = 0;
            end
            for (n = 0; n < 1024; n = n + 1) begin
                node_seen[n]   = 18'h2aaaa;
                node_writes[n] = 0;
            end
        end
    endtask

    always @(posedge clk) begin
        if (store_we) begin
            store_seen[{wr_copy, store_row, store_bank}]   <= {store_valid, store_x, store_y, store_z};
            store_writes[{wr_copy, store_row, store_bank}] <= store_writes[{wr_copy, store_row, store_bank}] + 1;
        end
        if (index_we) begin
            index_seen[{wr_copy, index_loc}]   <= index_value;
            index_writes[{wr_copy, index_loc}] <= index_writes[{wr_copy, index_loc}] + 1;
        end
        if (node_we) begin
            node_seen[{wr_copy, node_addr}]   <= node_data;
            node_writes[{wr_copy, node_addr}] <= node_writes[{wr_copy, node_addr}] + 1;
        end
    end

    integer cycle = 0;
    integer unknown = 0;

    // no port takes a transfer in reset
    always @(posedge clk)
        if (rst && (cmd_ready || run_rd_ready || run_req_valid || run_wr_valid ||
                    store_we || index_we || node_we || done)) begin
            $display("FAIL: port active in reset at cycle %0d", cycle);
            unknown = unknown + 1;
        end

    // X on any control output after reset is a failure
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && ((^{cmd_ready, busy, done, run_req_valid, run_rd_ready, run_wr_valid,
                        store_we, index_we, node_we}) === 1'bx)) begin
            if (unknown < 5)
                $display("FAIL: unknown control output at cycle %0d", cycle);
            unknown = unknown + 1;
        end
    end

    // no done in the cycle after an abort, and count the dones held back
    reg     abort_sampled = 1'b0;
    integer held_dones = 0;

    always @(posedge clk)
        abort_sampled <= abort;

    always @(negedge clk) begin
        if (done && abort_sampled) begin
            $display("FAIL: done in the cycle after an abort at cycle %0d", cycle);
            unknown = unknown + 1;
        end
        if (dut.control_done && !done)
            held_dones = held_dones + 1;
    end

    // stimulus and sampling on the falling edge, away from the DUT's updates
    task run_build(input issued, output integer code, output integer rows, output integer cycles);
        integer started;
        reg     finished;
        begin
            if (!issued) begin
                @(negedge clk);
                cmd_valid = 1'b1;
                while (!cmd_ready)
                    @(negedge clk);
                @(negedge clk);
                cmd_valid = 1'b0;
            end
            started  = cycle;
            finished = 1'b0;
            code     = -1;
            rows     = 0;
            while (!finished) begin
                if (done) begin
                    code     = done_code;
                    rows     = done_rows;
                    finished = 1'b1;
                end else if (abort_at != 0 && cycle - started == abort_at) begin
                    abort      = 1'b1;
                    memory_rst = 1'b1;
                    @(negedge clk);
                    abort = 1'b0;
                    @(negedge clk);
                    memory_rst = 1'b0;
                    abort_at = 0;
                    finished = 1'b1;
                end
                if (hang_at != 0 && cycle - started == hang_at)
                    hang = 1'b1;
                if (cycle - started > 20000000) begin
                    $display("FAIL: no done after %0d cycles", cycle - started);
                    $finish;
                end
                if (!finished)
                    @(negedge clk);
            end
            cycles = cycle - started;
        end
    endtask

    integer code, rows, cycles;
    integer store_bad, index_bad, node_bad, write_bad, other_bad;
    integer failures;
    integer other;
    reg     first_taken = 1'b1;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL: no +case=DIR");
            $finish;
        end
        if ($value$plusargs("stall=%d", stall_percent)) ;
        if ($value$plusargs("rate=%d", rate)) ;
        if ($value$plusargs("scan=%d", scan_rate)) ;
        if ($value$plusargs("abort_at=%d", abort_at)) ;
        if ($value$plusargs("hang_at=%d", hang_at)) ;
        if ($test$plusargs("twice")) twice = 1;
        if ($test$plusargs("abort_late")) abort_late = 1;
        if ($value$plusargs("seed=%d", seed)) ;
        n = $urandom(seed);

        $sformat(file_name, "%0s/params.hex", case_dir);
        $readmemh(file_name, params);
        $sformat(file_name, "%0s/points.hex", case_dir);
        $readmemh(file_name, points, 0, params[0] - 1);
        $sformat(file_name, "%0s/nodes.hex", case_dir);
        $readmemh(file_name, expected_nodes, 0, params[5] - 1);
        $sformat(file_name, "%0s/store.hex", case_dir);
        $readmemh(file_name, expected_store);
        $sformat(file_name, "%0s/index.hex", case_dir);
        $readmemh(file_name, expected_index);

        cmd_count = params[0];
        cmd_depth = params[1];
        cmd_copy  = params[2];
        cmd_area  = params[3];

        // tile area and a poisoned rest of the memory
        for (n = 0; n < 524288; n = n + 1)
            memory.words[n] = 16'hDEAD;
        for (n = 0; n < params[0]; n = n + 1) begin
            memory.words[params[3] * 65536 + TILE_STRIDE * n]     = points[n][47:32];
            memory.words[params[3] * 65536 + TILE_STRIDE * n + 1] = points[n][31:16];
            memory.words[params[3] * 65536 + TILE_STRIDE * n + 2] = points[n][15:0];
            if (TILE_STRIDE == 4)
                memory.words[params[3] * 65536 + TILE_STRIDE * n + 3] = n;
        end

        // the first command waits at the port through reset and must be taken
        // in the first cycle after it
        clear_tables;
        cmd_valid = 1'b1;
        repeat (5) @(negedge clk);
        rst        = 1'b0;
        memory_rst = 1'b0;
        #1;
        if (!cmd_ready) begin
            $display("FAIL: command not offered in the first cycle after reset");
            $finish;
        end
        @(negedge clk);
        cmd_valid = 1'b0;
        if (!busy) begin
            $display("FAIL: command not taken in the first cycle after reset");
            $finish;
        end

        // an interrupted build first, when asked for
        if (abort_at != 0) begin
            run_build(1'b1, code, rows, cycles);
            if (code != -1) begin
                $display("FAIL: build finished before the abort");
                $finish;
            end
            $display("aborted the first build");
            first_taken = 1'b0;
            clear_tables;
        end
        if (hang_at != 0) begin
            run_build(1'b1, code, rows, cycles);
            if (code != 10) begin
                $display("FAIL: stalled build ended with code %0d, expected 10", code);
                $finish;
            end
            $display("first build timed out after %0d cycles", cycles);
            first_taken = 1'b0;
            hang    = 1'b0;
            hang_at = 0;
            memory_rst = 1'b1;
            @(negedge clk);
            memory_rst = 1'b0;
            clear_tables;
        end

        // a complete build first, when asked for, so the checked one follows it
        if (twice != 0) begin
            run_build(first_taken, code, rows, cycles);
            if (code != 0) begin
                $display("FAIL: first of two builds ended with code %0d", code);
                $finish;
            end
            $display("first of two builds done");
            first_taken = 1'b0;
            clear_tables;
        end

        // The same build again, aborted in the cycle before its done. This
        // relies on the second build taking exactly as long as the first, so
        // it is run with no stalls, and the count of held dones shows the hit.
        if (abort_late != 0) begin
            run_build(first_taken, code, rows, cycles);
            if (code != 0) begin
                $display("FAIL: build before the late abort ended with code %0d", code);
                $finish;
            end
            first_taken = 1'b0;
            abort_at = cycles - 1;
            run_build(1'b0, code, rows, cycles);
            if (code != -1) begin
                $display("FAIL: build finished before the late abort");
                $finish;
            end
            if (held_dones != 1) begin
                $display("FAIL: %0d dones held back by the late abort, expected 1", held_dones);
                $finish;
            end
            $display("aborted a build in the cycle before its done");
            clear_tables;
        end

        run_build(first_taken, code, rows, cycles);
        repeat (4) @(negedge clk);

        failures = 0;
        if (code != 0) begin
            $display("FAIL: done code %0d", code);
            failures = failures + 1;
        end
        if (rows != params[4]) begin
            $display("FAIL: rows used %0d, model %0d", rows, params[4]);
            failures = failures + 1;
        end

        node_bad = 0;
        for (n = 0; n < params[5]; n = n + 1)
            if (node_seen[params[2] * 512 + n] !== expected_nodes[n] || node_writes[params[2] * 512 + n] != 1) begin
                if (node_bad < 5)
                    $display("FAIL: node %0d is %h (%0d writes), model %h", n, node_seen[params[2] * 512 + n],
                             node_writes[params[2] * 512 + n], expected_nodes[n]);
                node_bad = node_bad + 1;
            end

        store_bad = 0;
        index_bad = 0;
        write_bad = 0;
        for (n = 0; n < 16384; n = n + 1) begin
            if (store_seen[params[2] * 16384 + n] !== expected_store[n]) begin
                if (store_bad < 5)
                    $display("FAIL: store location %0d is %h, model %h", n, store_seen[params[2] * 16384 + n],
                             expected_store[n]);
                store_bad = store_bad + 1;
            end
            if (index_seen[params[2] * 16384 + n] !== expected_index[n]) begin
                if (index_bad < 5)
                    $display("FAIL: index location %0d is %h, model %h", n, index_seen[params[2] * 16384 + n],
                             expected_index[n]);
                index_bad = index_bad + 1;
            end
            if (store_writes[params[2] * 16384 + n] != 1 || index_writes[params[2] * 16384 + n] != 1)
                write_bad = write_bad + 1;
        end

        other = 1 - params[2];
        other_bad = 0;
        for (n = 0; n < 16384; n = n + 1)
            if (store_writes[other * 16384 + n] != 0 || index_writes[other * 16384 + n] != 0)
                other_bad = other_bad + 1;
        for (n = 0; n < 512; n = n + 1)
            if (node_writes[other * 512 + n] != 0)
                other_bad = other_bad + 1;

        failures = failures + node_bad + store_bad + index_bad + write_bad + other_bad + unknown + memory.errors;
        $display("build %0s: %0d points depth %0d, %0d cycles (%0d us at 90 MHz), %0d rows",
                 case_dir, params[0], params[1], cycles, cycles / 90, rows);
        $display("sdram: %0d bytes read, %0d written, %0d requests, %0d bytes of scan reads",
                 memory.bytes_read, memory.bytes_written, memory.requests, memory.bytes_scanned);
        $display("mismatches: nodes %0d, store %0d, index %0d, locations not written once %0d, other copy %0d",
                 node_bad, store_bad, index_bad, write_bad, other_bad);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL: %0d faults", failures);
        $finish;
    end

endmodule
