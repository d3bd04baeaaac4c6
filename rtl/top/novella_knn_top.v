// novella-knn top level: clocks, resets, pads and the crossings between units
module novella_knn_top #(
    parameter SIM_SHORT = 0
) (
    input  wire        clk_25m,
    input  wire        board_reset_n,

    input  wire        phy_rxc,
    input  wire        phy_rx_ctl,
    input  wire [3:0]  phy_rxd,
    output wire        phy_txc,
    output wire        phy_tx_ctl,
    output wire [3:0]  phy_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq
);

    // shortened waits for simulation only
    localparam PHY_RESET_CYCLES = SIM_SHORT ? 200    : 500000;
    localparam MDIO_POLL_CYCLES = SIM_SHORT ? 2000   : 50000;
    localparam SDRAM_INIT       = SIM_SHORT ? 200    : 12500;

    // clocks
    wire io_clk;
    wire sdram_clock;
    wire core_clk;
    wire ctrl_clk;
    wire lock_io;
    wire lock_core;
    wire lock_ctrl;

    // CLKOS is the SDRAM clock and lags io_clk by 2.5 VCO steps (3.33 ns). That
    // phase gives the commands their setup at the part and puts the read data
    // window over the fourth io_clk edge at the DQ input registers.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_DIV(6), .CLKOS_CPHASE(7), .CLKOS_FPHASE(4), .CLKOS_ENABLE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD")
    ) pll_io (
        .CLKI(clk_25m), .CLKFB(io_clk), .CLKOP(io_clk), .CLKOS(sdram_clock), .LOCK(lock_io),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD")
    ) pll_core (
        .CLKI(clk_25m), .CLKFB(core_clk), .CLKOP(core_clk), .LOCK(lock_core),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "50" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD")
    ) pll_ctrl (
        .CLKI(clk_25m), .CLKFB(ctrl_clk), .CLKOP(ctrl_clk), .LOCK(lock_ctrl),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );

    wire rx_clk = phy_rxc;

    // resets: the ctrl reset feeds the other three
    wire rst_ctrl;
    wire rst_io;
    wire rst_core;
    wire rst_rx;
    wire rx_reset_request;
    wire core_reset_request;

    reset_sync reset_ctrl (.clk(ctrl_clk), .async_reset(!board_reset_n || !lock_ctrl), .reset(rst_ctrl));
    reset_sync reset_io   (.clk(io_clk),   .async_reset(!lock_io || rst_ctrl),          .reset(rst_io));
    reset_sync reset_core (.clk(core_clk), .async_reset(!lock_core || rst_ctrl || core_reset_request),
                           .reset(rst_core));
    reset_sync reset_rx   (.clk(rx_clk),   .async_reset(rst_ctrl || rx_reset_request),  .reset(rst_rx));

    // The io and core resets reach units on both sides of the device. Each goes
    // from its synchronizer to one registered copy a unit (here, and inside
    // net_top and mem_top for io), and each copy resets its own unit, so every
    // route of the tree is a timed fabric route and every flop of a domain is the
    // same two stages from its synchronizer.
    wire rst_io_net  = rst_io;
    wire rst_io_mem  = rst_io;
    wire rst_io_glue;
    wire rst_io_mid_slice;
    wire rst_io_far_slice;
    reset_copy copy_io_glue      (.clk(io_clk), .in(rst_io), .out(rst_io_glue));
    reset_copy copy_io_mid_slice (.clk(io_clk), .in(rst_io), .out(rst_io_mid_slice));
    reset_copy copy_io_far_slice (.clk(io_clk), .in(rst_io), .out(rst_io_far_slice));

    wire rst_core_net;
    wire rst_core_mem;
    wire rst_core_control;
    wire rst_core_builder;
    wire rst_core_search;
    wire rst_core_pack;
    reset_copy copy_core_net     (.clk(core_clk), .in(rst_core), .out(rst_core_net));
    reset_copy copy_core_mem     (.clk(core_clk), .in(rst_core), .out(rst_core_mem));
    reset_copy copy_core_control (.clk(core_clk), .in(rst_core), .out(rst_core_control));
    reset_copy copy_core_builder (.clk(core_clk), .in(rst_core), .out(rst_core_builder));
    reset_copy copy_core_search  (.clk(core_clk), .in(rst_core), .out(rst_core_search));
    reset_copy copy_core_pack    (.clk(core_clk), .in(rst_core), .out(rst_core_pack));

    // The ctrl copies are reset_copy cells: a keep attribute on the registers
    // alone let Yosys merge the three into one flop.
    wire rst_ctrl_net;
    wire rst_ctrl_mem;
    wire rst_ctrl_domain;
    reset_copy copy_ctrl_net    (.clk(ctrl_clk), .in(rst_ctrl), .out(rst_ctrl_net));
    reset_copy copy_ctrl_mem    (.clk(ctrl_clk), .in(rst_ctrl), .out(rst_ctrl_mem));
    reset_copy copy_ctrl_domain (.clk(ctrl_clk), .in(rst_ctrl), .out(rst_ctrl_domain));

    wire io_in_reset;
    wire core_in_reset;
    sync_bits #(.WIDTH(2), .RESET_VALUE(1'b1)) sync_resets (
        .clk(ctrl_clk), .rst(1'b0), .in({rst_io, rst_core}), .out({io_in_reset, core_in_reset})
    );

    // counters survive their own domain's reset and clear with ctrl
    wire clear_io;
    wire clear_core;
    reset_sync clear_at_io   (.clk(io_clk),   .async_reset(rst_ctrl), .reset(clear_io));
    reset_sync clear_at_core (.clk(core_clk), .async_reset(rst_ctrl), .reset(clear_core));

    // RX clock activity for the watchdog
    // power-up value, because rx has no reset while its clock may be stopped
    /* verilator lint_off PROCASSINIT */
    reg [3:0] rx_divider = 4'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge rx_clk)
        rx_divider <= rx_divider + 1'b1;

    // network
    wire        up_valid;
    wire        up_ready;
    wire [7:0]  up_data;
    wire        up_last;
    wire        host_valid;
    wire        host_ready;
    wire [7:0]  host_byte;
    wire        host_last;
    wire        host_held;
    wire        engine_valid;
    wire        engine_ready;
    wire [8:0]  engine_data;
    wire        result_valid;
    wire        result_ready;
    wire [15:0] result_word;
    wire        result_commit;
    wire        result_rewind;
    wire [7:0]  result_count;
    wire [10:0] result_dropped;
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire [15:0] udp_port;
    wire        config_changed;
    wire        inband_link;
    wire [31:0] result_frames_taken;
    wire [15:0] result_frames_dropped;
    wire [31:0] result_records_taken;
    wire [31:0] result_neighbors_dropped;
    // a batch's records and dropped neighbors fit in the low bits of the totals
    wire [27:0] unused_result_totals_high = {result_records_taken[31:16], result_neighbors_dropped[31:20]};
    wire        results_drop;
    wire        results_clear;
    wire [31:0] count_rx_good;
    wire [31:0] count_rx_crc_error;
    wire [31:0] count_rx_too_long;
    wire [31:0] count_rx_too_short;
    wire [31:0] count_rx_overflow;
    wire [31:0] count_not_for_us;
    wire [31:0] count_malformed;
    wire [31:0] count_unknown_type;
    wire [31:0] count_command_too_long;
    wire [31:0] count_tx_frames;

    net_top net (
        .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
        .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl), .phy_txc(phy_txc),
        .rx_clk(rx_clk), .rst_rx(rst_rx), .io_clk(io_clk), .rst_io(rst_io_net), .txc_clk(io_clk),
        .core_clk(core_clk), .rst_core(rst_core_net), .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl_net),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .cmd_valid(host_valid), .cmd_ready(host_ready), .cmd_data(host_byte), .cmd_last(host_last),
        .cmd_held(host_held),
        .msg_valid(engine_valid), .msg_ready(engine_ready), .msg_data(engine_data[7:0]),
        .msg_last(engine_data[8]), .msg_held(),
        .res_valid(result_valid), .res_ready(result_ready), .res_data(result_word),
        .res_commit(result_commit), .res_rewind(result_rewind),
        .res_count(result_count), .res_dropped(result_dropped), .res_held(),
        .res_frames_taken(result_frames_taken), .res_frames_dropped(result_frames_dropped),
        .res_records_taken(result_records_taken), .res_neighbors_dropped(result_neighbors_dropped),
        .res_drop(results_drop), .res_clear(results_clear),
        .cfg_mac(mac_address), .cfg_ip(ip_address), .cfg_port(udp_port), .cfg_changed(config_changed),
        .link_up(inband_link), .link_speed(), .link_duplex(), .rx_frame_toggle(),
        .count_rx_good(count_rx_good), .count_rx_crc_error(count_rx_crc_error),
        .count_rx_too_long(count_rx_too_long), .count_rx_too_short(count_rx_too_short),
        .count_rx_overflow(count_rx_overflow), .count_not_for_us(count_not_for_us),
        .count_malformed(count_malformed), .count_unknown_type(count_unknown_type),
        .count_command_too_long(count_command_too_long), .count_arp_replies(),
        .count_tx_frames(count_tx_frames), .count_tx_oversize()
    );

    // SDRAM pads
    wire [15:0] dq_out;
    wire [15:0] dq_out_enable_n;
    wire [15:0] dq_in;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : dq_pads
            BB dq_pad (.I(dq_out[i]), .T(dq_out_enable_n[i]), .O(dq_in[i]), .B(sdram_dq[i]));
        end
    endgenerate

    ODDRX1F sdram_clock_pad (.D0(1'b1), .D1(1'b0), .SCLK(sdram_clock), .RST(1'b0), .Q(sdram_clk));

    // SDRAM controller and DMA
    wire        claim_valid;
    wire        claim_ready;
    wire [34:0] claim_data;
    wire        answer_valid;
    wire        answer_ready;
    wire [7:0]  answer_code;
    wire        scan_valid;
    wire        scan_ready;
    wire [17:0] scan_data;
    wire        point_valid;
    wire        point_ready;
    wire [47:0] point_data;
    wire        run_request_valid;
    wire        run_request_ready;
    wire [40:0] run_request_data;
    wire        run_read_valid;
    wire        run_read_ready;
    wire [63:0] run_read_data;
    wire        run_write_valid;
    wire        run_write_ready;
    wire [63:0] run_write_data;
    wire        data_refused_io;
    wire [1:0]  data_refused_area;
    wire [31:0] count_frames_accepted;
    wire [31:0] count_frames_refused;
    wire [31:0] count_frames_dropped;
    wire [31:0] count_points_first;
    wire [31:0] count_points_duplicate;

    // The upload stream crosses the device from the PHY side to the SDRAM side, so
    // it gets a register slice at each end and one between, and no ready path spans
    // more than one hop. With only the two end slices, the far one could sit at
    // either end and leave one hop the width of the device.
    wire        mid_up_valid;
    wire        mid_up_ready;
    wire [7:0]  mid_up_data;
    wire        mid_up_last;
    wire        mem_up_valid;
    wire        mem_up_ready;
    wire [7:0]  mem_up_data;
    wire        mem_up_last;
    skid_buffer #(.WIDTH(9)) upload_mid_slice (
        .clk(io_clk), .rst(rst_io_mid_slice),
        .in_valid(up_valid), .in_ready(up_ready), .in_data({up_last, up_data}),
        .out_valid(mid_up_valid), .out_ready(mid_up_ready), .out_data({mid_up_last, mid_up_data})
    );
    skid_buffer #(.WIDTH(9)) upload_far_slice (
        .clk(io_clk), .rst(rst_io_far_slice),
        .in_valid(mid_up_valid), .in_ready(mid_up_ready), .in_data({mid_up_last, mid_up_data}),
        .out_valid(mem_up_valid), .out_ready(mem_up_ready), .out_data({mem_up_last, mem_up_data})
    );

    mem_top #(.INIT_CYCLES(SDRAM_INIT)) mem (
        .io_clk(io_clk), .rst_io(rst_io_mem), .core_clk(core_clk), .rst_core(rst_core_mem),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl_mem),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(dq_out), .sdram_dq_oe_n(dq_out_enable_n), .sdram_dq_i(dq_in),
        .up_valid(mem_up_valid), .up_ready(mem_up_ready), .up_data(mem_up_data), .up_last(mem_up_last),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .scan_point_valid(point_valid), .scan_point_ready(point_ready), .scan_point_data(point_data),
        .run_request_valid(run_request_valid), .run_request_ready(run_request_ready),
        .run_request_data(run_request_data),
        .run_read_valid(run_read_valid), .run_read_ready(run_read_ready), .run_read_data(run_read_data),
        .run_write_valid(run_write_valid), .run_write_ready(run_write_ready),
        .run_write_data(run_write_data),
        .sdram_ready(), .data_refused(data_refused_io), .data_refused_area(data_refused_area),
        .counter_clear(clear_io),
        .count_frames_accepted(count_frames_accepted), .count_frames_refused(count_frames_refused),
        .count_frames_dropped(count_frames_dropped), .count_points_first(count_points_first),
        .count_points_duplicate(count_points_duplicate), .count_refreshes(),
        .count_read_words(), .count_write_words()
    );

    // io values into ctrl
    wire [159:0] io_values;
    wire         data_refused;
    wire [1:0]   data_refused_area_ctrl;

    value_snapshot #(.WIDTH(160)) io_snapshot (
        .src_clk(io_clk), .src_rst(rst_io_glue),
        .src_value({count_frames_accepted, count_frames_refused, count_frames_dropped,
                    count_points_first, count_points_duplicate}),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl_domain), .dst_value(io_values)
    );

    // The refusal toggle clears with ctrl, not with an io reset: an io reset after
    // an odd number of refusals would flip it back and ctrl would see one more.
    pulse_sync refused_pulse (
        .src_clk(io_clk), .src_rst(clear_io), .src_pulse(data_refused_io),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl_domain), .dst_pulse(data_refused)
    );
    sync_bits #(.WIDTH(2)) sync_refused_area (
        .clk(ctrl_clk), .rst(rst_ctrl_domain), .in(data_refused_area), .out(data_refused_area_ctrl)
    );

    // core
    wire         core_cmd_valid;
    wire         core_cmd_ready;
    wire [365:0] core_cmd_data;
    wire         core_cmd_valid_dst;
    wire         core_cmd_ready_dst;
    wire [365:0] core_cmd_data_dst;
    wire         event_valid_src;
    wire         event_ready_src;
    wire [49:0]  event_data_src;
    wire         event_valid;
    wire         event_ready;
    wire [49:0]  event_data;

    cdc_bus #(.WIDTH(366)) core_command_crossing (
        .src_clk(ctrl_clk), .src_rst(rst_ctrl_domain),
        .src_valid(core_cmd_valid), .src_data(core_cmd_data), .src_ready(core_cmd_ready),
        .dst_clk(core_clk), .dst_rst(rst_core_control),
        .dst_valid(core_cmd_valid_dst), .dst_data(core_cmd_data_dst), .dst_ready(core_cmd_ready_dst)
    );

    cdc_bus #(.WIDTH(50)) core_event_crossing (
        .src_clk(core_clk), .src_rst(rst_core_control),
        .src_valid(event_valid_src), .src_data(event_data_src), .src_ready(event_ready_src),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl_domain),
        .dst_valid(event_valid), .dst_data(event_data), .dst_ready(event_ready)
    );

    wire         build_valid;
    wire         build_ready;
    wire         build_copy;
    wire         build_area;
    wire [14:0]  build_count;
    wire [3:0]   build_depth;
    wire         build_abort;
    wire         build_done;
    wire [7:0]   build_code;
    wire [10:0]  build_rows;
    wire         batch_valid;
    wire         batch_ready;
    wire         batch_copy;
    wire [3:0]   batch_depth;
    wire [3:0]   batch_k;
    wire [15:0]  batch_length;
    wire [15:0]  batch_number;
    wire [15:0]  batch_tile;
    wire [161:0] batch_rotation;
    wire [95:0]  batch_translation;
    wire [31:0]  batch_radius;
    wire         batch_abort;
    wire         search_busy;
    wire         pack_start;
    wire         pack_abort;
    wire         pack_busy;
    wire         pack_done;
    wire [15:0]  pack_records;
    wire [15:0]  pack_frames;
    wire         count_saturated;

    core_control control (
        .clk(core_clk), .rst(rst_core_control),
        .cmd_valid(core_cmd_valid_dst), .cmd_ready(core_cmd_ready_dst), .cmd_data(core_cmd_data_dst),
        .event_valid(event_valid_src), .event_ready(event_ready_src), .event_data(event_data_src),
        .build_valid(build_valid), .build_ready(build_ready), .build_copy(build_copy),
        .build_area(build_area), .build_count(build_count), .build_depth(build_depth),
        .build_abort(build_abort), .build_done(build_done), .build_code(build_code),
        .build_rows(build_rows),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_copy(batch_copy),
        .batch_depth(batch_depth), .batch_k(batch_k), .batch_length(batch_length),
        .batch_number(batch_number), .batch_tile(batch_tile), .batch_rotation(batch_rotation),
        .batch_translation(batch_translation), .batch_radius(batch_radius), .batch_abort(batch_abort),
        .search_busy(search_busy), .pack_start(pack_start), .pack_abort(pack_abort), .pack_busy(pack_busy),
        .pack_done(pack_done), .pack_records(pack_records), .pack_frames(pack_frames)
    );

    wire        wr_copy;
    wire        store_we;
    wire [9:0]  store_row;
    wire [3:0]  store_bank;
    wire [15:0] store_x;
    wire [15:0] store_y;
    wire [15:0] store_z;
    wire        store_valid;
    wire        index_we;
    wire [13:0] index_loc;
    wire [13:0] index_value;
    wire        node_we;
    wire [8:0]  node_addr;
    wire [17:0] node_data;

    // the builder is the last SDRAM client and can wait most of a millisecond
    // behind a line-rate upload and a batch, so its waits get 10 ms
    tree_builder #(.TIMEOUT_CYCLES(900000), .SPLIT_RULE(1)) builder (
        .core_clk(core_clk), .rst_core(rst_core_builder),
        .cmd_valid(build_valid), .cmd_ready(build_ready), .cmd_copy(build_copy),
        .cmd_area(build_area), .cmd_count(build_count), .cmd_depth(build_depth),
        .abort(build_abort), .busy(), .done(build_done), .done_code(build_code),
        .done_rows(build_rows),
        .run_req_valid(run_request_valid), .run_req_ready(run_request_ready),
        .run_req_data(run_request_data),
        .run_rd_valid(run_read_valid), .run_rd_ready(run_read_ready), .run_rd_data(run_read_data),
        .run_wr_valid(run_write_valid), .run_wr_ready(run_write_ready), .run_wr_data(run_write_data),
        .wr_copy(wr_copy), .store_we(store_we), .store_row(store_row), .store_bank(store_bank),
        .store_x(store_x), .store_y(store_y), .store_z(store_z), .store_valid(store_valid),
        .index_we(index_we), .index_loc(index_loc), .index_value(index_value),
        .node_we(node_we), .node_addr(node_addr), .node_data(node_data)
    );

    wire         query_valid;
    wire         query_ready;
    wire [407:0] query_data;
    wire         lookup_read;
    wire [13:0]  lookup_location;
    wire [13:0]  lookup_value;

    search_core search (
        .clk(core_clk), .rst(rst_core_search),
        .wr_copy(wr_copy), .store_we(store_we), .store_row(store_row), .store_bank(store_bank),
        .store_x(store_x), .store_y(store_y), .store_z(store_z), .store_valid(store_valid),
        .index_we(index_we), .index_loc(index_loc), .index_value(index_value),
        .node_we(node_we), .node_addr(node_addr), .node_data(node_data),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_copy(batch_copy),
        .batch_depth(batch_depth), .batch_k(batch_k), .batch_length(batch_length),
        .batch_number(batch_number), .batch_tile(batch_tile), .batch_rotation(batch_rotation),
        .batch_translation(batch_translation), .batch_abort(batch_abort),
        .busy(search_busy), .batch_done(), .abort_done(), .active_copy(), .active_k(),
        .active_length(), .active_number(), .active_tile(),
        .point_valid(point_valid), .point_ready(point_ready), .point_data(point_data),
        .result_valid(query_valid), .result_ready(query_ready), .result_data(query_data),
        .idx_rd_en(lookup_read), .idx_rd_loc(lookup_location), .idx_rd_value(lookup_value)
    );

    packer pack (
        .clk(core_clk), .rst(rst_core_pack),
        .start(pack_start), .start_batch(batch_number), .start_tile(batch_tile),
        .start_k(batch_k), .start_length(batch_length), .start_radius(batch_radius), .abort(pack_abort),
        .result_valid(query_valid), .result_ready(query_ready), .result_data(query_data),
        .index_read(lookup_read), .index_location(lookup_location), .index_value(lookup_value),
        .out_valid(result_valid), .out_ready(result_ready), .out_data(result_word),
        .out_commit(result_commit), .out_rewind(result_rewind),
        .out_count(result_count), .out_dropped(result_dropped), .busy(pack_busy), .done(pack_done), .records_committed(pack_records),
        .frames_committed(pack_frames), .count_saturated(count_saturated)
    );

    // core counters into ctrl
    wire [31:0] count_saturated_ctrl;
    counter_snapshot #(.COUNT(1)) core_counters (
        .src_clk(core_clk), .src_rst(rst_core_pack), .src_clear(clear_core), .src_event(count_saturated),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl_domain), .counters(count_saturated_ctrl)
    );

    // control domain
    wire mdio_out;
    wire mdio_oe;
    wire mdio_in;

    BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(phy_mdio));

    ctrl_top #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .MDIO_POLL_CYCLES(MDIO_POLL_CYCLES)
    ) control_domain (
        .clk(ctrl_clk), .rst(rst_ctrl_domain),
        .host_valid(host_valid), .host_ready(host_ready), .host_data({host_last, host_byte}),
        .host_held(host_held),
        .engine_valid(engine_valid), .engine_ready(engine_ready), .engine_data(engine_data),
        .mac_address(mac_address), .ip_address(ip_address), .udp_port(udp_port),
        .config_changed(config_changed),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .core_valid(core_cmd_valid), .core_ready(core_cmd_ready), .core_data(core_cmd_data),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .frames_sent(result_frames_taken[15:0]), .frames_dropped(result_frames_dropped),
        .records_sent(result_records_taken[15:0]), .neighbors_dropped(result_neighbors_dropped[19:0]),
        .results_clear(results_clear), .results_drop(results_drop), .core_reset_request(core_reset_request),
        .io_in_reset(io_in_reset), .core_in_reset(core_in_reset),
        .inband_link(inband_link), .data_refused(data_refused),
        .data_refused_area(data_refused_area_ctrl),
        .io_counters({count_tx_frames,
                      count_saturated_ctrl,
                      result_frames_taken,
                      io_values[31:0],
                      io_values[63:32],
                      io_values[127:96],
                      io_values[159:128],
                      count_unknown_type + count_command_too_long + io_values[95:64],
                      count_rx_too_long + count_rx_too_short + count_rx_overflow +
                          count_not_for_us + count_malformed,
                      count_rx_crc_error,
                      count_rx_good}),
        .rx_toggle(rx_divider[3]), .rx_reset_request(rx_reset_request),
        .phy_reset_n(phy_reset_n), .mdc(phy_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
        .mdio_in(mdio_in)
    );

endmodule
