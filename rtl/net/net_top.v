// Network block: RGMII, MAC, UDP framing, message router and TX arbiter.
// The receive MAC runs on rx_clk and hands whole frames to io through a frame
// queue. Parsing, routing, building and the transmit MAC run on io_clk. Host
// commands and engine messages cross to and from ctrl, result frames come
// from core, and every crossing uses the common cells.
module net_top (
    // RGMII pins
    input  wire [3:0]  phy_rxd,
    input  wire        phy_rx_ctl,
    output wire [3:0]  phy_txd,
    output wire        phy_tx_ctl,
    output wire        phy_txc,

    // clocks and resets
    input  wire        rx_clk,
    input  wire        rst_rx,
    input  wire        io_clk,
    input  wire        rst_io,
    input  wire        txc_clk,
    input  wire        core_clk,
    input  wire        rst_core,
    input  wire        ctrl_clk,
    input  wire        rst_ctrl,

    // upload DMA (io)
    output wire        up_valid,
    input  wire        up_ready,
    output wire [7:0]  up_data,
    output wire        up_last,

    // host commands (ctrl)
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [7:0]  cmd_data,
    output wire        cmd_last,
    output wire        cmd_held,

    // engine messages (ctrl)
    input  wire        msg_valid,
    output wire        msg_ready,
    input  wire [7:0]  msg_data,
    input  wire        msg_last,
    output wire        msg_held,

    // result frames (core)
    input  wire        res_valid,
    output wire        res_ready,
    input  wire [15:0] res_data,
    input  wire        res_commit,
    input  wire        res_rewind,
    input  wire [7:0]  res_count,
    input  wire [10:0] res_dropped,
    output wire        res_held,
    output wire [31:0] res_frames_taken,
    output wire [15:0] res_frames_dropped,
    output wire [31:0] res_records_taken,
    output wire [31:0] res_neighbors_dropped,
    input  wire        res_drop,
    output wire        res_clear,

    // station address (ctrl)
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_port,
    input  wire        cfg_changed,

    // status (ctrl)
    output wire        link_up,
    output wire [1:0]  link_speed,
    output wire        link_duplex,
    output wire        rx_frame_toggle,
    output wire [31:0] count_rx_good,
    output wire [31:0] count_rx_crc_error,
    output wire [31:0] count_rx_too_long,
    output wire [31:0] count_rx_too_short,
    output wire [31:0] count_rx_overflow,
    output wire [31:0] count_not_for_us,
    output wire [31:0] count_malformed,
    output wire [31:0] count_unknown_type,
    output wire [31:0] count_command_too_long,
    output wire [31:0] count_arp_replies,
    output wire [31:0] count_tx_frames,
    output wire [31:0] count_tx_oversize
);

    // The RX queue and the RX counters ignore rst_rx, so an RX reset loses
    // only the frame on the wire.
    wire rx_queue_rst;
    wire rx_clear;
    wire io_clear;

    reset_sync rx_queue_reset (.clk(rx_clk), .async_reset(rst_io),   .reset(rx_queue_rst));
    reset_sync rx_clear_reset (.clk(rx_clk), .async_reset(rst_ctrl), .reset(rx_clear));
    reset_sync io_clear_reset (.clk(io_clk), .async_reset(rst_ctrl), .reset(io_clear));

    // io reset tree: rst_io comes straight from its synchronizer, and each unit
    // takes a registered copy of its own, which the placer puts beside the unit.
    // Every io flop is the same two stages from the synchronizer, so the whole
    // domain still leaves reset in one cycle. The resets brought into rx and core
    // take rst_io itself, as an asynchronous input of their synchronizers.
    wire rst_io_rx_queue;
    wire rst_io_station;
    wire rst_io_parser;
    wire rst_io_router;
    wire rst_io_upload_slice;
    wire rst_io_command_fifo;
    wire rst_io_message_queue;
    wire rst_io_result_queue;
    wire rst_io_result_bytes;
    wire rst_io_result_word_slice;
    wire rst_io_result_drop_sync;
    wire rst_io_result_counter;
    wire rst_io_arbiter;
    wire rst_io_builder;
    wire rst_io_transmit_slice;
    wire rst_io_tx_mac;
    wire rst_io_tx_phy;
    wire rst_io_io_counters;
    reset_copy copy_rx_queue          (.clk(io_clk), .in(rst_io), .out(rst_io_rx_queue));
    reset_copy copy_station           (.clk(io_clk), .in(rst_io), .out(rst_io_station));
    reset_copy copy_parser            (.clk(io_clk), .in(rst_io), .out(rst_io_parser));
    reset_copy copy_router            (.clk(io_clk), .in(rst_io), .out(rst_io_router));
    reset_copy copy_upload_slice      (.clk(io_clk), .in(rst_io), .out(rst_io_upload_slice));
    reset_copy copy_command_fifo      (.clk(io_clk), .in(rst_io), .out(rst_io_command_fifo));
    reset_copy copy_message_queue     (.clk(io_clk), .in(rst_io), .out(rst_io_message_queue));
    reset_copy copy_result_queue      (.clk(io_clk), .in(rst_io), .out(rst_io_result_queue));
    reset_copy copy_result_bytes      (.clk(io_clk), .in(rst_io), .out(rst_io_result_bytes));
    reset_copy copy_result_word_slice (.clk(io_clk), .in(rst_io), .out(rst_io_result_word_slice));
    reset_copy copy_result_drop_sync  (.clk(io_clk), .in(rst_io), .out(rst_io_result_drop_sync));
    reset_copy copy_result_counter    (.clk(io_clk), .in(rst_io), .out(rst_io_result_counter));
    reset_copy copy_arbiter           (.clk(io_clk), .in(rst_io), .out(rst_io_arbiter));
    reset_copy copy_builder           (.clk(io_clk), .in(rst_io), .out(rst_io_builder));
    reset_copy copy_transmit_slice    (.clk(io_clk), .in(rst_io), .out(rst_io_transmit_slice));
    reset_copy copy_tx_mac            (.clk(io_clk), .in(rst_io), .out(rst_io_tx_mac));
    reset_copy copy_tx_phy            (.clk(io_clk), .in(rst_io), .out(rst_io_tx_phy));
    reset_copy copy_io_counters       (.clk(io_clk), .in(rst_io), .out(rst_io_io_counters));

    // receive pins
    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       ctl_rise;
    wire       ctl_fall;

    rgmii_rx_cells rx_cells (
        .rx_clk(rx_clk), .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
        .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall)
    );

    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    wire       rx_link_up;
    wire [1:0] rx_link_speed;
    wire       rx_link_duplex;

    rgmii_rx rx_phy (
        .rx_clk(rx_clk), .rst_rx(rst_rx),
        .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
        .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
        .link_up(rx_link_up), .link_speed(rx_link_speed), .link_duplex(rx_link_duplex)
    );

    // receive MAC
    wire       rxq_valid;
    wire       rxq_ready;
    wire [7:0] rxq_data;
    wire       rxq_commit;
    wire       rxq_rewind;
    wire [4:0] rx_events;

    mac_rx rx_mac (
        .rx_clk(rx_clk), .rst_rx(rst_rx),
        .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
        .wr_valid(rxq_valid), .wr_ready(rxq_ready), .wr_data(rxq_data),
        .wr_commit(rxq_commit), .wr_rewind(rxq_rewind),
        .count_good(rx_events[0]), .count_crc_error(rx_events[1]),
        .count_too_long(rx_events[2]), .count_too_short(rx_events[3]),
        .count_overflow(rx_events[4])
    );

    reg rx_toggle;
    always @(posedge rx_clk) begin
        if (rx_clear)
            rx_toggle <= 1'b0;
        else if (rx_events[0])
            rx_toggle <= ~rx_toggle;
    end

    // received frames, rx to io
    wire        rx_desc_valid;
    wire        rx_desc_ready;
    wire [10:0] rx_desc_length;
    wire        rx_desc_discard;
    wire        rx_byte_valid;
    wire        rx_byte_ready;
    wire [7:0]  rx_byte;
    wire        rx_held;

    frame_queue #(.DATA_BITS(12), .DESC_BITS(5), .AUTO_COMMIT(0), .DATA_OUTPUT_REGISTER(1)) rx_queue (
        .wr_clk(rx_clk), .wr_rst(rx_queue_rst),
        .wr_valid(rxq_valid), .wr_ready(rxq_ready), .wr_data(rxq_data), .wr_last(1'b0),
        .wr_commit(rxq_commit), .wr_rewind(rxq_rewind), .wr_info(1'b0), .wr_held(),
        .rd_clk(io_clk), .rd_rst(rst_io_rx_queue),
        .desc_valid(rx_desc_valid), .desc_ready(rx_desc_ready),
        .desc_length(rx_desc_length), .desc_discard(rx_desc_discard), .desc_info(),
        .rd_valid(rx_byte_valid), .rd_ready(rx_byte_ready), .rd_data(rx_byte),
        .rd_level(), .rd_held(rx_held)
    );

    // station address
    wire [47:0] our_mac;
    wire [31:0] our_ip;
    wire [15:0] our_port;
    wire        config_valid;

    config_sync station (
        .io_clk(io_clk), .rst_io(rst_io_station),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .cfg_port(cfg_port), .cfg_changed(cfg_changed),
        .our_mac(our_mac), .our_ip(our_ip), .our_port(our_port), .config_valid(config_valid)
    );

    // parse
    wire        pay_valid;
    wire        pay_ready;
    wire [7:0]  pay_data;
    wire        pay_first;
    wire        pay_last;
    wire [10:0] pay_length;
    wire [47:0] source_mac;
    wire [31:0] source_ip;
    wire [15:0] source_port;
    wire        arp_request;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire [6:0]  io_events;

    frame_parser parser (
        .io_clk(io_clk), .rst_io(rst_io_parser),
        .our_mac(our_mac), .our_ip(our_ip), .our_port(our_port), .config_valid(config_valid),
        .desc_valid(rx_desc_valid), .desc_ready(rx_desc_ready),
        .desc_length(rx_desc_length), .desc_discard(rx_desc_discard),
        .rx_valid(rx_byte_valid), .rx_ready(rx_byte_ready), .rx_data(rx_byte), .rx_held(rx_held),
        .pay_valid(pay_valid), .pay_ready(pay_ready), .pay_data(pay_data),
        .pay_first(pay_first), .pay_last(pay_last), .pay_length(pay_length),
        .source_mac(source_mac), .source_ip(source_ip), .source_port(source_port),
        .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
        .count_not_for_us(io_events[0]), .count_malformed(io_events[1])
    );

    // route
    wire        cmdq_valid;
    wire [8:0]  cmdq_data;
    wire [11:0] cmdq_free;
    wire        cmdq_held;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire        route_up_valid;
    wire        route_up_ready;
    wire [7:0]  route_up_data;
    wire        route_up_last;

    message_router router (
        .io_clk(io_clk), .rst_io(rst_io_router), .io_clear(io_clear),
        .pay_valid(pay_valid), .pay_ready(pay_ready), .pay_data(pay_data),
        .pay_first(pay_first), .pay_last(pay_last), .pay_length(pay_length),
        .source_mac(source_mac), .source_ip(source_ip), .source_port(source_port),
        .up_valid(route_up_valid), .up_ready(route_up_ready), .up_data(route_up_data),
        .up_last(route_up_last),
        .cmd_valid(cmdq_valid), .cmd_data(cmdq_data),
        .cmd_free(cmdq_free), .cmd_held(cmdq_held),
        .reply_mac(reply_mac), .reply_ip(reply_ip), .reply_port(reply_port),
        .count_unknown(io_events[2]), .count_command_too_long(io_events[3])
    );

    // registered hand-over to the DMA
    skid_buffer #(.WIDTH(9)) upload_slice (
        .clk(io_clk), .rst(rst_io_upload_slice),
        .in_valid(route_up_valid), .in_ready(route_up_ready),
        .in_data({route_up_last, route_up_data}),
        .out_valid(up_valid), .out_ready(up_ready), .out_data({up_last, up_data})
    );

    // host commands, io to ctrl
    async_fifo #(.WIDTH(9), .ADDR_BITS(11), .FRAMED(0)) command_fifo (
        .wr_clk(io_clk), .wr_rst(rst_io_command_fifo),
        .wr_valid(cmdq_valid), .wr_ready(), .wr_data(cmdq_data),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(cmdq_free), .wr_held(cmdq_held),
        .rd_clk(ctrl_clk), .rd_rst(rst_ctrl),
        .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data({cmd_last, cmd_data}),
        .rd_level(), .rd_held(cmd_held)
    );

    // engine messages, ctrl to io
    wire        msg_desc_valid;
    wire        msg_desc_ready;
    wire [10:0] msg_desc_length;
    wire        msg_desc_discard;
    wire        msgq_valid;
    wire        msgq_ready;
    wire [7:0]  msgq_data;
    wire [11:0] msgq_level;
    wire        msgq_held;

    // The message bytes leave the block RAM through a second register, because
    // its clock-to-output left too little of the cycle for the arbiter and the
    // builder's byte select in front of the transmit slice.
    // Its descriptor take is registered like the result queue's, because the
    // arbiter's grant decides both takes from both queues' descriptors.
    frame_queue #(.DATA_BITS(11), .DESC_BITS(4), .AUTO_COMMIT(1), .DATA_OUTPUT_REGISTER(1),
                  .DESC_REGISTERED_TAKE(1)) message_queue (
        .wr_clk(ctrl_clk), .wr_rst(rst_ctrl),
        .wr_valid(msg_valid), .wr_ready(msg_ready), .wr_data(msg_data), .wr_last(msg_last),
        .wr_commit(1'b0), .wr_rewind(1'b0), .wr_info(1'b0), .wr_held(msg_held),
        .rd_clk(io_clk), .rd_rst(rst_io_message_queue),
        .desc_valid(msg_desc_valid), .desc_ready(msg_desc_ready),
        .desc_length(msg_desc_length), .desc_discard(msg_desc_discard), .desc_info(),
        .rd_valid(msgq_valid), .rd_ready(msgq_ready), .rd_data(msgq_data),
        .rd_level(msgq_level), .rd_held(msgq_held)
    );

    // result frames, core to io
    wire        res_desc_valid;
    wire        res_desc_ready;
    wire [10:0] res_desc_length;
    wire        res_desc_discard;
    wire        resq_valid;
    wire        resq_ready;
    wire [7:0]  resq_data;
    wire [13:0] resq_level;
    wire        resq_held;
    wire        resw_desc_valid;
    wire        resw_desc_ready;
    wire [10:0] resw_desc_length;
    wire        resw_desc_discard;
    wire [18:0] resw_desc_info;
    wire        resw_valid;
    wire        resw_ready;
    wire [15:0] resw_data;
    wire [12:0] resw_level;

    // A core reset only rewinds the result queue, so a frame already on the
    // wire is never cut. The queue itself resets with io.
    wire rst_io_at_core;
    reset_sync result_queue_reset (.clk(core_clk), .async_reset(rst_io), .reset(rst_io_at_core));

    // Results cross as 16-bit words. A byte a core cycle would carry only
    // 90 MB/s, which caps k = 8 below its required rate.
    // The arbiter's descriptor take is registered in the queue, because through
    // its grant logic it arrived too late for the descriptor register's enables.
    // The next descriptor then shows a cycle later, which the arbiter never sees:
    // it holds the grant for the whole frame and looks again only three cycles
    // after the frame's last byte read.
    frame_queue #(.WIDTH(16), .DATA_BITS(12), .DESC_BITS(4), .AUTO_COMMIT(0), .RESET_DROPS_TAIL(1),
                  .DESC_REGISTERED_TAKE(1), .INFO_BITS(19)) result_queue (
        .wr_clk(core_clk), .wr_rst(rst_io_at_core),
        .wr_valid(res_valid), .wr_ready(res_ready), .wr_data(res_data), .wr_last(1'b0),
        .wr_commit(res_commit), .wr_rewind(res_rewind || rst_core), .wr_info({res_dropped, res_count}),
        .wr_held(res_held),
        .rd_clk(io_clk), .rd_rst(rst_io_result_queue),
        .desc_valid(resw_desc_valid), .desc_ready(resw_desc_ready),
        .desc_length(resw_desc_length), .desc_discard(resw_desc_discard), .desc_info(resw_desc_info),
        .rd_valid(resw_valid), .rd_ready(resw_ready), .rd_data(resw_data),
        .rd_level(resw_level), .rd_held(resq_held)
    );

    // The queue's block RAM output takes most of a cycle by itself, so a slice
    // registers it before the byte split and the transmit muxes. The level the
    // arbiter waits on counts the words in the slice too.
    wire        slice_word_valid;
    wire        slice_word_ready;
    wire [15:0] slice_word_data;
    wire [12:0] slice_word_level = resw_level + {12'd0, slice_word_valid} + {12'd0, !resw_ready};

    skid_buffer #(.WIDTH(16)) result_word_slice (
        .clk(io_clk), .rst(rst_io_result_word_slice),
        .in_valid(resw_valid), .in_ready(resw_ready), .in_data(resw_data),
        .out_valid(slice_word_valid), .out_ready(slice_word_ready), .out_data(slice_word_data)
    );

    word_unpack result_bytes (
        .clk(io_clk), .rst(rst_io_result_bytes),
        .in_desc_valid(resw_desc_valid), .in_desc_ready(resw_desc_ready),
        .in_desc_length(resw_desc_length), .in_desc_discard(resw_desc_discard),
        .in_desc_count(resw_desc_info[7:0]),
        .in_level(slice_word_level), .in_valid(slice_word_valid), .in_ready(slice_word_ready),
        .in_data(slice_word_data),
        .out_desc_valid(res_desc_valid), .out_desc_ready(res_desc_ready),
        .out_desc_length(res_desc_length), .out_desc_discard(res_desc_discard),
        .out_level(resq_level), .out_valid(resq_valid), .out_ready(resq_ready), .out_data(resq_data)
    );

    // While ctrl asks for it, every result frame is read out and dropped. ctrl
    // sets the level on a link loss, a core reset or a drain time-out and clears
    // it only between batches, so a batch can lose a tail of its frames but never
    // one in the middle.
    wire results_dropping;

    sync_bits #(.WIDTH(1)) result_drop_sync (
        .clk(io_clk), .rst(rst_io_result_drop_sync), .in(res_drop), .out(results_dropping)
    );

    // Result path empty while dropping, for the end status after a core reset.
    // The level is registered before its zero test, to keep the compare off the
    // pointer arithmetic, and the other two terms are registered with it so that
    // all three come from one edge.
    reg [12:0] result_level_seen;
    reg        result_desc_seen;
    reg        result_slice_seen;
    reg        results_clear;

    always @(posedge io_clk) begin
        result_level_seen <= resw_level;
        result_desc_seen  <= resw_desc_valid;
        result_slice_seen <= slice_word_valid;
        results_clear     <= results_dropping && !result_desc_seen && !result_slice_seen &&
                             (result_level_seen == 13'd0);
    end

    // Result frames sent and dropped, for the sequencer's drain, and the records
    // and dropped neighbors of the frames sent, for the batch's end status. The
    // four totals and the empty flag cross in one snapshot, so ctrl always sees
    // them agree.
    reg        result_sent;
    reg        result_dropped;
    reg [7:0]  result_records;
    reg [10:0] result_neighbors;

    always @(posedge io_clk) begin
        result_sent      <= res_desc_valid && res_desc_ready && !res_desc_discard && !results_dropping;
        result_dropped   <= res_desc_valid && res_desc_ready && !res_desc_discard && results_dropping;
        result_records   <= resw_desc_info[7:0];
        result_neighbors <= resw_desc_info[18:8];
    end

    reg [31:0] sent_total;
    reg [31:0] dropped_total;
    reg [31:0] records_total;
    reg [31:0] neighbors_total;

    // only a ctrl reset clears them, so an io reset keeps the totals
    always @(posedge io_clk) begin
        if (io_clear) begin
            sent_total      <= 32'd0;
            dropped_total   <= 32'd0;
            records_total   <= 32'd0;
            neighbors_total <= 32'd0;
        end else begin
            if (result_sent) begin
                sent_total      <= sent_total + 1'b1;
                records_total   <= records_total + {24'd0, result_records};
                neighbors_total <= neighbors_total + {21'd0, result_neighbors};
            end
            if (result_dropped)
                dropped_total <= dropped_total + 1'b1;
        end
    end

    wire [31:0] dropped_total_ctrl;
    wire [15:0] unused_dropped_high = dropped_total_ctrl[31:16];
    assign res_frames_dropped = dropped_total_ctrl[15:0];

    value_snapshot #(.WIDTH(129)) result_totals (
        .src_clk(io_clk), .src_rst(rst_io_result_counter),
        .src_value({results_clear, neighbors_total, records_total, dropped_total, sent_total}),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl),
        .dst_value({res_clear, res_neighbors_dropped, res_records_taken, dropped_total_ctrl, res_frames_taken})
    );

    // transmit arbiter
    wire        frame_valid;
    wire        frame_ready;
    wire        frame_arp;
    wire        frame_discard;
    wire [10:0] frame_length;
    wire [47:0] frame_mac;
    wire [31:0] frame_ip;
    wire        frame_done;
    wire        payload_valid;
    wire        payload_ready;
    wire [7:0]  payload_data;
    wire        payload_held;

    tx_arbiter arbiter (
        .io_clk(io_clk), .rst_io(rst_io_arbiter),
        .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip),
        .msg_desc_valid(msg_desc_valid), .msg_desc_ready(msg_desc_ready),
        .msg_desc_length(msg_desc_length), .msg_desc_discard(msg_desc_discard),
        .msg_level(msgq_level), .msg_valid(msgq_valid), .msg_ready(msgq_ready),
        .msg_data(msgq_data), .msg_held(msgq_held),
        .res_desc_valid(res_desc_valid), .res_desc_ready(res_desc_ready),
        .res_desc_length(res_desc_length), .res_desc_discard(res_desc_discard),
        .res_level(resq_level), .res_valid(resq_valid), .res_ready(resq_ready),
        .res_data(resq_data), .res_held(resq_held), .res_drop(results_dropping),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_arp(frame_arp),
        .frame_discard(frame_discard), .frame_length(frame_length),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_done(frame_done),
        .payload_valid(payload_valid), .payload_ready(payload_ready),
        .payload_data(payload_data), .payload_held(payload_held)
    );

    // build
    wire       build_valid;
    wire       build_ready;
    wire [7:0] build_data;
    wire       build_last;
    wire       build_error;

    frame_builder builder (
        .io_clk(io_clk), .rst_io(rst_io_builder),
        .our_mac(our_mac), .our_ip(our_ip), .our_port(our_port),
        .reply_mac(reply_mac), .reply_ip(reply_ip), .reply_port(reply_port),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_arp(frame_arp),
        .frame_discard(frame_discard), .frame_length(frame_length),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_done(frame_done),
        .payload_valid(payload_valid), .payload_ready(payload_ready),
        .payload_data(payload_data), .payload_held(payload_held),
        .tx_valid(build_valid), .tx_ready(build_ready), .tx_data(build_data),
        .tx_last(build_last), .tx_error(build_error),
        .count_tx_frame(io_events[5]), .count_arp_reply(io_events[4]),
        .count_oversize(io_events[6])
    );

    // The slice keeps queue RAM outputs and the builder's byte mux apart
    // from the MAC. It streams a byte every cycle once the MAC takes them.
    wire       tx_valid;
    wire       tx_ready;
    wire [7:0] tx_data;
    wire       tx_last;
    wire       tx_error;

    skid_buffer #(.WIDTH(10)) transmit_slice (
        .clk(io_clk), .rst(rst_io_transmit_slice),
        .in_valid(build_valid), .in_ready(build_ready),
        .in_data({build_error, build_last, build_data}),
        .out_valid(tx_valid), .out_ready(tx_ready), .out_data({tx_error, tx_last, tx_data})
    );

    // transmit MAC and pins
    wire       line_en;
    wire       line_er;
    wire [7:0] line_data;

    mac_tx tx_mac (
        .io_clk(io_clk), .rst_io(rst_io_tx_mac),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
        .tx_last(tx_last), .tx_error(tx_error),
        .line_en(line_en), .line_er(line_er), .line_data(line_data)
    );

    wire [3:0] txd_rise;
    wire [3:0] txd_fall;
    wire       txctl_rise;
    wire       txctl_fall;

    rgmii_tx tx_phy (
        .io_clk(io_clk), .rst_io(rst_io_tx_phy),
        .line_en(line_en), .line_er(line_er), .line_data(line_data),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .ctl_rise(txctl_rise), .ctl_fall(txctl_fall)
    );

    rgmii_tx_cells tx_cells (
        .io_clk(io_clk), .txc_clk(txc_clk),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .ctl_rise(txctl_rise), .ctl_fall(txctl_fall),
        .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl), .phy_txc(phy_txc)
    );

    // status into ctrl
    link_status_sync status (
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .rx_link_up(rx_link_up), .rx_link_speed(rx_link_speed),
        .rx_link_duplex(rx_link_duplex), .rx_frame_toggle(rx_toggle),
        .link_up(link_up), .link_speed(link_speed), .link_duplex(link_duplex),
        .frame_toggle(rx_frame_toggle)
    );

    counter_snapshot #(.COUNT(5)) rx_counters (
        .src_clk(rx_clk), .src_rst(rst_rx), .src_clear(rx_clear), .src_event(rx_events),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .counters({count_rx_overflow, count_rx_too_short, count_rx_too_long,
                   count_rx_crc_error, count_rx_good})
    );

    counter_snapshot #(.COUNT(7)) io_counters (
        .src_clk(io_clk), .src_rst(rst_io_io_counters), .src_clear(io_clear), .src_event(io_events),
        .ctrl_clk(ctrl_clk), .rst_ctrl(rst_ctrl),
        .counters({count_tx_oversize, count_tx_frames, count_arp_replies,
                   count_command_too_long, count_unknown_type, count_malformed,
                   count_not_for_us})
    );

endmodule
