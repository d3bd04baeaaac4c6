// Four-state check of the novella_knn_top netlist: no X or Z on its outputs or on the handshakes between units
//
// Every signal is sampled on the rising edge of its own domain's clock while
// that domain and every unit copy of its reset are out of reset. The first
// unknown value of each signal is printed with its name and time, later ones
// are only counted. The run ends with one "FOURSTATE SUMMARY" line.
//
// The names are those that survive synthesis, with vectors split into single
// bits. A handshake that synthesis folded into the logic around it has no net
// of its own, so where its terms are registers of their own, those are checked.
module fourstate_check;

    integer errors = 0;
    integer samples_io = 0;
    integer samples_core = 0;
    integer samples_ctrl = 0;
    integer writer_requests = 0;
    reg     window_reached = 1'b0;
    reg [8*40-1:0] first_name = "";

    // names already reported, so each is printed once
    reg [8*40-1:0] reported [0:127];
    integer reported_count = 0;

    // counts one unknown sample and says whether its signal is new
    reg print_now;
    task flag(input [8*40-1:0] name);
        integer index;
        reg seen;
        begin
            errors = errors + 1;
            seen = 1'b0;
            for (index = 0; index < reported_count; index = index + 1)
                if (reported[index] == name)
                    seen = 1'b1;
            print_now = !seen;
            if (!seen) begin
                if (reported_count == 0)
                    first_name = name;
                if (reported_count < 128) begin
                    reported[reported_count] = name;
                    reported_count = reported_count + 1;
                end
            end
        end
    endtask

    // an X or a Z in any bit gives an X from the reduction
    `define FOURSTATE_CHECK(NAME, VALUE, DOMAIN) \
        if ((^(VALUE)) === 1'bx) begin \
            flag(NAME); \
            if (print_now) \
                $display("FOURSTATE ERROR %0s is %b at %t in %0s", NAME, VALUE, $realtime, DOMAIN); \
        end

    // the domain resets and the copies each unit gets
    wire io_in_reset = bench.dut.rst_io | bench.dut.rst_io_net | bench.dut.rst_io_mem | bench.dut.rst_io_glue |
                       bench.dut.rst_io_mid_slice | bench.dut.rst_io_far_slice |
                       bench.dut.\net.copy_arbiter.out | bench.dut.\net.copy_builder.out |
                       bench.dut.\net.copy_command_fifo.out | bench.dut.\net.copy_io_counters.out |
                       bench.dut.\net.copy_message_queue.out | bench.dut.\net.copy_parser.out |
                       bench.dut.\net.copy_result_bytes.out | bench.dut.\net.copy_result_counter.out |
                       bench.dut.\net.copy_result_drop_sync.out | bench.dut.\net.copy_result_queue.out |
                       bench.dut.\net.copy_result_word_slice.out | bench.dut.\net.copy_router.out |
                       bench.dut.\net.copy_rx_queue.out | bench.dut.\net.copy_station.out |
                       bench.dut.\net.copy_transmit_slice.out | bench.dut.\net.copy_tx_mac.out |
                       bench.dut.\net.copy_tx_phy.out | bench.dut.\net.copy_upload_slice.out |
                       bench.dut.\mem.copy_answer_crossing.out | bench.dut.\mem.copy_arbiter.out |
                       bench.dut.\mem.copy_claim_crossing.out | bench.dut.\mem.copy_controller.out |
                       bench.dut.\mem.copy_run.out | bench.dut.\mem.copy_run_read_fifo.out |
                       bench.dut.\mem.copy_run_request_fifo.out | bench.dut.\mem.copy_run_write_fifo.out |
                       bench.dut.\mem.copy_scan.out | bench.dut.\mem.copy_scan_command_crossing.out |
                       bench.dut.\mem.copy_scan_flush.out | bench.dut.\mem.copy_scan_point_fifo.out |
                       bench.dut.\mem.copy_scan_request_slice.out | bench.dut.\mem.copy_upload.out ;
    wire core_in_reset = bench.dut.rst_core | bench.dut.rst_core_net | bench.dut.rst_core_mem |
                         bench.dut.rst_core_control | bench.dut.rst_core_builder |
                         bench.dut.rst_core_search | bench.dut.rst_core_pack;
    wire ctrl_in_reset = bench.dut.rst_ctrl | bench.dut.rst_ctrl_net | bench.dut.rst_ctrl_mem |
                         bench.dut.rst_ctrl_domain;

    // A reset that is X counts as "in reset", so the check starts only once
    // the reset itself is known and low.
    wire io_active = (io_in_reset === 1'b0);
    wire core_active = (core_in_reset === 1'b0);
    wire ctrl_active = (ctrl_in_reset === 1'b0);

    // escaped netlist names, which a macro argument cannot carry
    wire builder_writer_request_valid = bench.dut.\builder.writer_request_valid ;
    wire builder_loader_request_valid = bench.dut.\builder.loader_request_valid ;
    wire builder_tree_request_valid = bench.dut.\builder.tree_request_valid ;
    wire builder_loader_in_ready = bench.dut.\builder.loader_in_ready ;
    wire builder_tree_in_ready = bench.dut.\builder.tree_in_ready ;
    wire builder_control_done = bench.dut.\builder.control_done ;
    wire builder_abort_held = bench.dut.\builder.abort_held ;
    wire core_event_crossing_request = bench.dut.\core_event_crossing.request ;
    wire core_event_crossing_ack_at_src = bench.dut.\core_event_crossing.ack_at_src ;
    wire core_event_crossing_dst_rst_at_src = bench.dut.\core_event_crossing.dst_rst_at_src ;
    wire core_event_crossing_armed_at_src = bench.dut.\core_event_crossing.armed_at_src ;
    wire pack_record_loaded = bench.dut.\pack.record_loaded ;
    wire rx_toggle = bench.dut.\rx_divider[3] ;
    wire core_command_crossing_request = bench.dut.\core_command_crossing.request ;
    wire core_command_crossing_ack_at_src = bench.dut.\core_command_crossing.ack_at_src ;
    wire core_command_crossing_dst_rst_at_src = bench.dut.\core_command_crossing.dst_rst_at_src ;
    wire core_command_crossing_armed_at_src = bench.dut.\core_command_crossing.armed_at_src ;
    wire control_domain_watchdog_rx_running = bench.dut.\control_domain.watchdog.rx_running ;
    wire engine_last = bench.dut.\engine_data[8] ;

    wire [15:0] dq_out_enable_n = {
        bench.dut.\dq_out_enable_n[15] , bench.dut.\dq_out_enable_n[14] , bench.dut.\dq_out_enable_n[13] ,
        bench.dut.\dq_out_enable_n[12] , bench.dut.\dq_out_enable_n[11] , bench.dut.\dq_out_enable_n[10] ,
        bench.dut.\dq_out_enable_n[9] , bench.dut.\dq_out_enable_n[8] , bench.dut.\dq_out_enable_n[7] ,
        bench.dut.\dq_out_enable_n[6] , bench.dut.\dq_out_enable_n[5] , bench.dut.\dq_out_enable_n[4] ,
        bench.dut.\dq_out_enable_n[3] , bench.dut.\dq_out_enable_n[2] , bench.dut.\dq_out_enable_n[1] ,
        bench.dut.\dq_out_enable_n[0] };

    // io domain
    always @(posedge bench.dut.io_clk)
        if (io_active) begin
            samples_io = samples_io + 1;
            `FOURSTATE_CHECK("phy_txc", bench.dut.phy_txc, "io")
            `FOURSTATE_CHECK("phy_tx_ctl", bench.dut.phy_tx_ctl, "io")
            `FOURSTATE_CHECK("phy_txd", bench.dut.phy_txd, "io")
            `FOURSTATE_CHECK("sdram_clk", bench.dut.sdram_clk, "io")
            `FOURSTATE_CHECK("sdram_cke", bench.dut.sdram_cke, "io")
            `FOURSTATE_CHECK("sdram_cs_n", bench.dut.sdram_cs_n, "io")
            `FOURSTATE_CHECK("sdram_ras_n", bench.dut.sdram_ras_n, "io")
            `FOURSTATE_CHECK("sdram_cas_n", bench.dut.sdram_cas_n, "io")
            `FOURSTATE_CHECK("sdram_we_n", bench.dut.sdram_we_n, "io")
            `FOURSTATE_CHECK("sdram_ba", bench.dut.sdram_ba, "io")
            `FOURSTATE_CHECK("sdram_a", bench.dut.sdram_a, "io")
            `FOURSTATE_CHECK("sdram_dqm", bench.dut.sdram_dqm, "io")
            `FOURSTATE_CHECK("dq_out_enable_n", dq_out_enable_n, "io")
            `FOURSTATE_CHECK("up_valid", bench.dut.up_valid, "io")
            `FOURSTATE_CHECK("mem_up_valid", bench.dut.mem_up_valid, "io")
            `FOURSTATE_CHECK("data_refused_io", bench.dut.data_refused_io, "io")

            // sdram_dq is released between writes, so only the bits the FPGA drives
            // are checked, and each last flag only with its valid
            `FOURSTATE_CHECK("sdram_dq_driven", bench.dut.sdram_dq & ~dq_out_enable_n, "io")
            if (bench.dut.up_valid === 1'b1)
                `FOURSTATE_CHECK("up_last", bench.dut.up_last, "io")
            if (bench.dut.mem_up_valid === 1'b1)
                `FOURSTATE_CHECK("mem_up_last", bench.dut.mem_up_last, "io")
        end

    // core domain
    always @(posedge bench.dut.core_clk)
        if (core_active) begin
            samples_core = samples_core + 1;
            `FOURSTATE_CHECK("core_cmd_valid_dst", bench.dut.core_cmd_valid_dst, "core")
            `FOURSTATE_CHECK("core_cmd_ready_dst", bench.dut.core_cmd_ready_dst, "core")
            `FOURSTATE_CHECK("event_valid_src", bench.dut.event_valid_src, "core")
            `FOURSTATE_CHECK("build_valid", bench.dut.build_valid, "core")
            `FOURSTATE_CHECK("build_abort", bench.dut.build_abort, "core")
            `FOURSTATE_CHECK("batch_valid", bench.dut.batch_valid, "core")
            `FOURSTATE_CHECK("batch_abort", bench.dut.batch_abort, "core")
            `FOURSTATE_CHECK("search_busy", bench.dut.search_busy, "core")
            `FOURSTATE_CHECK("pack_start", bench.dut.pack_start, "core")
            `FOURSTATE_CHECK("pack_abort", bench.dut.pack_abort, "core")
            `FOURSTATE_CHECK("pack_busy", bench.dut.pack_busy, "core")
            `FOURSTATE_CHECK("pack_done", bench.dut.pack_done, "core")
            `FOURSTATE_CHECK("store_we", bench.dut.store_we, "core")
            `FOURSTATE_CHECK("store_valid", bench.dut.store_valid, "core")
            `FOURSTATE_CHECK("index_we", bench.dut.index_we, "core")
            `FOURSTATE_CHECK("node_we", bench.dut.node_we, "core")
            `FOURSTATE_CHECK("point_valid", bench.dut.point_valid, "core")
            `FOURSTATE_CHECK("run_read_valid", bench.dut.run_read_valid, "core")
            `FOURSTATE_CHECK("query_valid", bench.dut.query_valid, "core")
            `FOURSTATE_CHECK("lookup_read", bench.dut.lookup_read, "core")
            `FOURSTATE_CHECK("result_valid", bench.dut.result_valid, "core")
            `FOURSTATE_CHECK("result_commit", bench.dut.result_commit, "core")
            `FOURSTATE_CHECK("result_rewind", bench.dut.result_rewind, "core")
            `FOURSTATE_CHECK("count_saturated", bench.dut.count_saturated, "core")

            // terms of handshakes that have no net of their own in the netlist:
            // run_request_valid, run_read_ready, build_done, event_ready_src
            `FOURSTATE_CHECK("builder.writer_request_valid", builder_writer_request_valid, "core")
            `FOURSTATE_CHECK("builder.loader_request_valid", builder_loader_request_valid, "core")
            `FOURSTATE_CHECK("builder.tree_request_valid", builder_tree_request_valid, "core")
            `FOURSTATE_CHECK("builder.loader_in_ready", builder_loader_in_ready, "core")
            `FOURSTATE_CHECK("builder.tree_in_ready", builder_tree_in_ready, "core")
            `FOURSTATE_CHECK("builder.control_done", builder_control_done, "core")
            `FOURSTATE_CHECK("builder.abort_held", builder_abort_held, "core")
            `FOURSTATE_CHECK("core_event_crossing.request", core_event_crossing_request, "core")
            `FOURSTATE_CHECK("core_event_crossing.ack_at_src", core_event_crossing_ack_at_src, "core")
            `FOURSTATE_CHECK("core_event_crossing.dst_rst_at_src", core_event_crossing_dst_rst_at_src, "core")
            `FOURSTATE_CHECK("core_event_crossing.armed_at_src", core_event_crossing_armed_at_src, "core")
            `FOURSTATE_CHECK("pack.record_loaded", pack_record_loaded, "core")

            // the builder loads wr_copy when a build starts, so it counts only with a write
            if (bench.dut.store_we === 1'b1 || bench.dut.index_we === 1'b1 || bench.dut.node_we === 1'b1)
                `FOURSTATE_CHECK("wr_copy", bench.dut.wr_copy, "core")
        end

    // run writer requests, which show that the window reached the builder's SDRAM writes
    reg writer_request_before = 1'b0;
    always @(posedge bench.dut.core_clk) begin
        if (core_active && builder_writer_request_valid === 1'b1 && !writer_request_before)
            writer_requests = writer_requests + 1;
        writer_request_before = (builder_writer_request_valid === 1'b1);
    end

    // ctrl domain
    always @(posedge bench.dut.ctrl_clk)
        if (ctrl_active) begin
            samples_ctrl = samples_ctrl + 1;
            `FOURSTATE_CHECK("phy_mdc", bench.dut.phy_mdc, "ctrl")
            `FOURSTATE_CHECK("phy_mdio", bench.dut.phy_mdio, "ctrl")
            `FOURSTATE_CHECK("phy_reset_n", bench.dut.phy_reset_n, "ctrl")
            `FOURSTATE_CHECK("mdio_oe", bench.dut.mdio_oe, "ctrl")
            `FOURSTATE_CHECK("host_valid", bench.dut.host_valid, "ctrl")
            `FOURSTATE_CHECK("engine_valid", bench.dut.engine_valid, "ctrl")
            `FOURSTATE_CHECK("config_changed", bench.dut.config_changed, "ctrl")
            `FOURSTATE_CHECK("inband_link", bench.dut.inband_link, "ctrl")
            `FOURSTATE_CHECK("claim_valid", bench.dut.claim_valid, "ctrl")
            `FOURSTATE_CHECK("answer_valid", bench.dut.answer_valid, "ctrl")
            `FOURSTATE_CHECK("answer_ready", bench.dut.answer_ready, "ctrl")
            `FOURSTATE_CHECK("scan_valid", bench.dut.scan_valid, "ctrl")
            `FOURSTATE_CHECK("core_cmd_valid", bench.dut.core_cmd_valid, "ctrl")
            `FOURSTATE_CHECK("event_valid", bench.dut.event_valid, "ctrl")
            `FOURSTATE_CHECK("event_ready", bench.dut.event_ready, "ctrl")
            `FOURSTATE_CHECK("data_refused", bench.dut.data_refused, "ctrl")
            `FOURSTATE_CHECK("io_in_reset", bench.dut.io_in_reset, "ctrl")
            `FOURSTATE_CHECK("core_in_reset", bench.dut.core_in_reset, "ctrl")
            `FOURSTATE_CHECK("rx_toggle", rx_toggle, "ctrl")

            // terms of core_cmd_ready and rx_reset_request, which have no net of their own
            `FOURSTATE_CHECK("core_command_crossing.request", core_command_crossing_request, "ctrl")
            `FOURSTATE_CHECK("core_command_crossing.ack_at_src", core_command_crossing_ack_at_src, "ctrl")
            `FOURSTATE_CHECK("core_command_crossing.dst_rst_at_src", core_command_crossing_dst_rst_at_src, "ctrl")
            `FOURSTATE_CHECK("core_command_crossing.armed_at_src", core_command_crossing_armed_at_src, "ctrl")
            `FOURSTATE_CHECK("watchdog.rx_running", control_domain_watchdog_rx_running, "ctrl")

            if (bench.dut.host_valid === 1'b1)
                `FOURSTATE_CHECK("host_last", bench.dut.host_last, "ctrl")
            if (bench.dut.engine_valid === 1'b1)
                `FOURSTATE_CHECK("engine_last", engine_last, "ctrl")
        end

    `undef FOURSTATE_CHECK

    final
        $display("FOURSTATE SUMMARY errors=%0d signals=%0d first=%0s samples io=%0d core=%0d ctrl=%0d writer_requests=%0d window=%0s",
                 errors, reported_count, errors ? first_name : "none", samples_io, samples_core, samples_ctrl,
                 writer_requests, window_reached ? "reached" : "not reached");

endmodule
