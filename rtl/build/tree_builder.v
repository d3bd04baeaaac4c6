// Tree builder: sorts the tile in SDRAM and on chip, chooses every split, and
// writes the leaves, the index table and the node table of the standby copy.
// This level holds the three record buffers (P and Q for sorting, L for loads
// and merge staging), routes the record streams between the engines, and shares
// the sort-run request FIFO among them. SPLIT_RULE selects the split unit: 0 the
// widest gap on the 16-rank window, 1 the layer rule.
module tree_builder #(
    parameter SPLIT_RULE     = 0,
    parameter WINDOW         = 4,
    parameter TILE_STRIDE    = 3,
    parameter TIMEOUT_CYCLES = 90000
) (
    input  wire        core_clk,
    input  wire        rst_core,

    // build command, held while valid
    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire        cmd_copy,
    input  wire        cmd_area,
    input  wire [14:0] cmd_count,
    input  wire [3:0]  cmd_depth,
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */
    output wire        busy,
    output wire        done,
    output wire [7:0]  done_code,
    output wire [10:0] done_rows,

    // sort-run port: requests {write, address, count}, read data, write data
    output wire        run_req_valid,
    input  wire        run_req_ready,
    output wire [40:0] run_req_data,
    input  wire        run_rd_valid,
    output wire        run_rd_ready,
    input  wire [63:0] run_rd_data,
    output wire        run_wr_valid,
    input  wire        run_wr_ready,
    output wire [63:0] run_wr_data,

    // builder write port into the search store
    output wire        wr_copy,
    output wire        store_we,
    output wire [9:0]  store_row,
    output wire [3:0]  store_bank,
    output wire [15:0] store_x,
    output wire [15:0] store_y,
    output wire [15:0] store_z,
    output wire        store_valid,
    output wire        index_we,
    output wire [13:0] index_loc,
    output wire [13:0] index_value,
    output wire        node_we,
    output wire [8:0]  node_addr,
    output wire [17:0] node_data
);

    localparam [2:0] ROUTE_LOAD = 3'd1, ROUTE_NODE = 3'd2, ROUTE_LEAF = 3'd3,
                     ROUTE_RUNS = 3'd4, ROUTE_MERGE = 3'd5;

    wire clk = core_clk;

    // The abort is registered here, beside the registers it resets, because
    // core_control sits far from the builder and its flop could not reach the
    // merge tree's resets and enables in one core cycle. The builder therefore
    // runs one cycle past the abort, and a done from that cycle is held back,
    // so core_control still sees no done after an abort it has sent.
    reg abort_held;
    always @(posedge clk)
        abort_held <= abort;

    wire control_rst = rst_core || abort_held;
    wire clear;
    wire engine_rst  = control_rst || clear;
    wire control_done;

    assign done = control_done && !abort_held;

    // control
    wire        waiting;
    wire [3:0]  depth;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        coarse;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        loader_start, loader_store, loader_number, loader_done;
    wire [23:0] loader_address;
    wire [14:0] loader_count;
    wire [13:0] loader_first;
    wire        merger_start, merger_target_start, merger_first_done, merger_done;
    wire [1:0]  merger_source_start, merger_key;
    wire [9:0]  merger_offset;
    wire [10:0] merger_count;
    wire        tree_start, tree_done;
    wire [23:0] tree_base;
    wire [4:0]  tree_runs;
    wire [10:0] tree_last;
    wire [14:0] tree_total;
    wire        writer_start, writer_busy;
    wire [23:0] writer_address;
    wire [14:0] writer_count;
    wire        split_start, split_choose, split_done, split_resort;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        split_retry, split_budget;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  split_resort_dim;
    wire [14:0] split_count, split_median, split_low, split_high, split_cut;
    wire [1:0]  split_dim, dim_all, dim_left, dim_right;
    wire [15:0] split_value;
    wire        leaf_start, tail_start, bucket_done;
    wire [7:0]  leaf_number;
    wire [10:0] leaf_count, rows_used;
    wire [2:0]  route;
    wire        inner_we;
    wire [8:0]  inner_addr;
    wire [17:0] inner_data;
    wire [1:0]  merger_source;
    wire        merger_target;

    build_control #(.TILE_STRIDE(TILE_STRIDE), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) control (
        .clk(clk), .rst(control_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_copy(cmd_copy), .cmd_area(cmd_area),
        .cmd_count(cmd_count), .cmd_depth(cmd_depth),
        .busy(busy), .done(control_done), .done_code(done_code), .done_rows(done_rows),
        .copy(wr_copy), .depth(depth), .coarse(coarse), .clear(clear), .waiting(waiting),
        .loader_start(loader_start), .loader_address(loader_address), .loader_count(loader_count),
        .loader_store(loader_store), .loader_number(loader_number), .loader_first(loader_first),
        .loader_done(loader_done),
        .merger_start(merger_start), .merger_source(merger_source_start), .merger_target(merger_target_start),
        .merger_offset(merger_offset), .merger_count(merger_count), .merger_key(merger_key),
        .merger_first_done(merger_first_done), .merger_done(merger_done), .merger_result(merger_target),
        .tree_start(tree_start), .tree_base(tree_base), .tree_runs(tree_runs), .tree_last(tree_last),
        .tree_total(tree_total), .tree_done(tree_done),
        .writer_start(writer_start), .writer_address(writer_address), .writer_count(writer_count),
        .writer_busy(writer_busy),
        .split_start(split_start), .split_choose(split_choose), .split_retry(split_retry),
        .split_count(split_count),
        .split_dim(split_dim), .split_budget(split_budget),
        .split_median(split_median), .split_low(split_low), .split_high(split_high),
        .split_done(split_done), .split_cut(split_cut), .split_value(split_value),
        .dim_all(dim_all), .dim_left(dim_left), .dim_right(dim_right),
        .split_resort(split_resort), .split_resort_dim(split_resort_dim),
        .leaf_start(leaf_start), .leaf_number(leaf_number), .leaf_count(leaf_count),
        .tail_start(tail_start), .bucket_done(bucket_done), .rows_used(rows_used),
        .route(route),
        .node_we(inner_we), .node_addr(inner_addr), .node_data(inner_data)
    );

    // record buffers: 0 P, 1 Q, 2 L
    wire        merger_busy;
    wire [9:0]  merger_read_a, merger_read_b, merger_write_address;
    wire        merger_write;
    wire [63:0] merger_write_data;
    wire        loader_busy, loader_stage_write;
    wire [9:0]  loader_stage_address;
    wire [63:0] loader_stage_data;
    wire        tree_stage_write;
    wire [9:0]  tree_stage_write_address, tree_stage_read_address;

    wire [63:0] p_read_a, p_read_b, q_read_a, q_read_b, l_read_a, l_read_b;

    wire merger_reads_p = merger_busy && merger_source == 2'd0;
    wire merger_reads_q = merger_busy && merger_source == 2'd1;
    wire merger_reads_l = merger_busy && merger_source == 2'd2;

    build_buffer buffer_p (
        .clk(clk),
        .write_a(merger_write && !merger_target),
        .address_a(merger_reads_p ? merger_read_a : merger_write_address),
        .data_a(merger_write_data), .read_a(p_read_a),
        .address_b(merger_read_b), .read_b(p_read_b)
    );

    build_buffer buffer_q (
        .clk(clk),
        .write_a(merger_write && merger_target),
        .address_a(merger_reads_q ? merger_read_a : merger_write_address),
        .data_a(merger_write_data), .read_a(q_read_a),
        .address_b(merger_read_b), .read_b(q_read_b)
    );

    build_buffer buffer_l (
        .clk(clk),
        .write_a(loader_stage_write || tree_stage_write),
        .address_a(merger_reads_l ? merger_read_a :
                   loader_busy ? loader_stage_address : tree_stage_write_address),
        .data_a(loader_busy ? loader_stage_data : run_rd_data), .read_a(l_read_a),
        .address_b(merger_reads_l ? merger_read_b : tree_stage_read_address), .read_b(l_read_b)
    );

    wire [63:0] merger_data_a = (merger_source == 2'd0) ? p_read_a :
                                (merger_source == 2'd1) ? q_read_a : l_read_a;
    wire [63:0] merger_data_b = (merger_source == 2'd0) ? p_read_b :
                                (merger_source == 2'd1) ? q_read_b : l_read_b;

    // engines
    wire        merger_final_valid, merger_final_ready;
    wire [63:0] merger_final_data;
    wire        tree_out_valid, tree_out_ready;
    wire [63:0] tree_out_data;
    wire        writer_in_valid, writer_in_ready;
    wire [63:0] writer_in_data;
    wire        loader_tap;

    run_merger merger (
        .clk(clk), .rst(engine_rst),
        .start(merger_start), .start_source(merger_source_start), .start_target(merger_target_start),
        .start_offset(merger_offset), .start_count(merger_count), .start_key(merger_key),
        .busy(merger_busy), .first_done(merger_first_done), .done(merger_done),
        .source(merger_source), .target(merger_target),
        .read_a_address(merger_read_a), .read_a_data(merger_data_a),
        .read_b_address(merger_read_b), .read_b_data(merger_data_b),
        .write(merger_write), .write_address(merger_write_address), .write_data(merger_write_data),
        .final_valid(merger_final_valid), .final_data(merger_final_data), .final_ready(merger_final_ready)
    );

    wire        loader_request_valid, tree_request_valid, writer_request_valid;
    wire        loader_request_ready, tree_request_ready, writer_request_ready;
    wire [23:0] loader_request_address, tree_request_address, writer_request_address;
    wire [14:0] loader_request_count;
    wire [5:0]  tree_request_count, writer_request_count;
    wire        loader_owed, tree_owed;
    wire        loader_in_ready, tree_in_ready;

    run_loader loader (
        .clk(clk), .rst(engine_rst),
        .start(loader_start), .start_address(loader_address), .start_count(loader_count),
        .start_store(loader_store), .start_number(loader_number), .start_first(loader_first),
        .busy(loader_busy), .done(loader_done),
        .request_valid(loader_request_valid), .request_ready(loader_request_ready),
        .request_address(loader_request_address), .request_count(loader_request_count),
        .owed(loader_owed),
        .in_valid(run_rd_valid), .in_ready(loader_in_ready), .in_data(run_rd_data),
        .stage_write(loader_stage_write), .stage_write_address(loader_stage_address),
        .stage_data(loader_stage_data), .tap_valid(loader_tap)
    );

    merge_tree multiway (
        .clk(clk), .rst(engine_rst),
        .start(tree_start), .start_base(tree_base), .start_runs(tree_runs), .start_last(tree_last),
        .start_total(tree_total), .start_key(split_dim),
        .done(tree_done),
        .request_valid(tree_request_valid), .request_ready(tree_request_ready),
        .request_address(tree_request_address), .request_count(tree_request_count),
        .owed(tree_owed),
        .in_valid(run_rd_valid), .in_ready(tree_in_ready),
        .stage_write(tree_stage_write), .stage_write_address(tree_stage_write_address),
        .stage_read_address(tree_stage_read_address), .stage_read_data(l_read_b),
        .out_valid(tree_out_valid), .out_ready(tree_out_ready), .out_data(tree_out_data)
    );

    assign run_rd_ready = loader_in_ready || tree_in_ready;

    // stream routing
    wire merge_route = route == ROUTE_MERGE;

    assign writer_in_valid    = merge_route ? tree_out_valid : (route == ROUTE_RUNS) && merger_final_valid;
    assign writer_in_data     = merge_route ? tree_out_data : merger_final_data;
    assign tree_out_ready     = merge_route && writer_in_ready;
    assign merger_final_ready = (route == ROUTE_RUNS) ? writer_in_ready : 1'b1;

    wire        split_in_valid = (route == ROUTE_LOAD) ? loader_tap :
                                 (route == ROUTE_NODE) ? merger_final_valid :
                                 merge_route && tree_out_valid && writer_in_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] split_in_data  = (route == ROUTE_LOAD) ? run_rd_data :
                                 (route == ROUTE_NODE) ? merger_final_data : tree_out_data;
    /* verilator lint_on UNUSEDSIGNAL */

    run_writer writer (
        .clk(clk), .rst(engine_rst),
        .start(writer_start), .start_address(writer_address), .start_count(writer_count),
        .busy(writer_busy),
        .in_valid(writer_in_valid), .in_ready(writer_in_ready), .in_data(writer_in_data),
        .out_valid(run_wr_valid), .out_ready(run_wr_ready), .out_data(run_wr_data),
        .request_valid(writer_request_valid), .request_ready(writer_request_ready),
        .request_address(writer_request_address), .request_count(writer_request_count)
    );

    generate
        if (SPLIT_RULE == 1) begin : layer
            layer_split #(.WINDOW(WINDOW)) splitter (
                .clk(clk), .rst(engine_rst),
                .start(split_start), .start_choose(split_choose), .start_retry(split_retry),
                .start_count(split_count), .start_dim(split_dim), .coarse(coarse),
                .median(split_median), .low(split_low), .high(split_high),
                .resort_allowed(split_budget),
                .in_valid(split_in_valid), .in_point(split_in_data[63:16]),
                .done(split_done), .cut(split_cut), .split(split_value),
                .dim_all(dim_all), .dim_left(dim_left), .dim_right(dim_right),
                .resort(split_resort), .resort_dim(split_resort_dim)
            );
        end else begin : widest_gap
            node_split #(.WINDOW(WINDOW)) splitter (
                .clk(clk), .rst(engine_rst),
                .start(split_start), .start_choose(split_choose), .start_count(split_count),
                .start_dim(split_dim), .median(split_median), .low(split_low), .high(split_high),
                .in_valid(split_in_valid), .in_point(split_in_data[63:16]),
                .done(split_done), .cut(split_cut), .split(split_value),
                .dim_all(dim_all), .dim_left(dim_left), .dim_right(dim_right)
            );
            assign split_resort     = 1'b0;
            assign split_resort_dim = 2'd0;
        end
    endgenerate

    wire        leaf_we;
    wire [8:0]  leaf_addr;
    wire [17:0] leaf_data;

    bucket_writer bucket (
        .clk(clk), .rst(engine_rst), .depth(depth),
        .leaf_start(leaf_start), .leaf_number(leaf_number), .leaf_count(leaf_count),
        .tail_start(tail_start), .done(bucket_done), .rows_used(rows_used),
        .in_valid((route == ROUTE_LEAF) && merger_final_valid), .in_data(merger_final_data),
        .store_we(store_we), .store_row(store_row), .store_bank(store_bank),
        .store_x(store_x), .store_y(store_y), .store_z(store_z), .store_valid(store_valid),
        .index_we(index_we), .index_loc(index_loc), .index_value(index_value),
        .node_we(leaf_we), .node_addr(leaf_addr), .node_data(leaf_data)
    );

    assign node_we   = inner_we || leaf_we;
    assign node_addr = inner_we ? inner_addr : leaf_addr;
    assign node_data = inner_we ? inner_data : leaf_data;

    // sort-run requests: writes first, then loads, then merge fetches
    assign run_req_valid        = writer_request_valid || loader_request_valid || tree_request_valid;
    assign writer_request_ready = run_req_ready;
    assign loader_request_ready = run_req_ready && !writer_request_valid;
    assign tree_request_ready   = run_req_ready && !writer_request_valid && !loader_request_valid;
    assign run_req_data = writer_request_valid ? {1'b1, writer_request_address, 10'd0, writer_request_count} :
                          loader_request_valid ? {1'b0, loader_request_address, 1'b0, loader_request_count} :
                                                 {1'b0, tree_request_address, 10'd0, tree_request_count};

    // watchdog input: a sort-run transfer is wanted and does not move
    assign waiting = (run_req_valid && !run_req_ready) || (run_wr_valid && !run_wr_ready) ||
                     ((loader_owed || tree_owed) && !run_rd_valid);

endmodule
