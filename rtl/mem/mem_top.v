// SDRAM subsystem: controller, arbiter, upload DMA, scan reader and sort-run port.
// Everything runs on io_clk. The ports from ctrl cross through cdc_bus cells and
// the core-side streams through async_fifo cells, all instantiated here. The
// pin outputs come straight from I/O flops, and the top level adds the BB cells
// and the forwarded clock.
module mem_top #(
    parameter INIT_CYCLES      = 12500,
    parameter REFRESH_INTERVAL = 780,
    parameter READ_LATENCY     = 4
) (
    input  wire        io_clk,
    input  wire        rst_io,
    input  wire        core_clk,
    input  wire        rst_core,
    input  wire        ctrl_clk,
    input  wire        rst_ctrl,

    // SDRAM pins (io)
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    output wire [15:0] sdram_dq_o,
    output wire [15:0] sdram_dq_oe_n,
    input  wire [15:0] sdram_dq_i,

    // data messages from the router (io)
    input  wire        up_valid,
    output wire        up_ready,
    input  wire [7:0]  up_data,
    input  wire        up_last,

    // area claims and answers (ctrl): {claim, scan, area, id, length}, code
    input  wire        claim_valid,
    output wire        claim_ready,
    input  wire [34:0] claim_data,
    output wire        answer_valid,
    input  wire        answer_ready,
    output wire [7:0]  answer_code,

    // scan reader command (ctrl): {start, area, length}
    input  wire        scan_valid,
    output wire        scan_ready,
    input  wire [17:0] scan_data,

    // scan points (core)
    output wire        scan_point_valid,
    input  wire        scan_point_ready,
    output wire [47:0] scan_point_data,

    // sort-run port (core)
    input  wire        run_request_valid,
    output wire        run_request_ready,
    input  wire [40:0] run_request_data,
    output wire        run_read_valid,
    input  wire        run_read_ready,
    output wire [63:0] run_read_data,
    input  wire        run_write_valid,
    output wire        run_write_ready,
    input  wire [63:0] run_write_data,

    // status, refusals and counters (io, held)
    output wire        sdram_ready,
    output wire        data_refused,
    output wire [1:0]  data_refused_area,
    input  wire        counter_clear,
    output reg  [31:0] count_frames_accepted,
    output reg  [31:0] count_frames_refused,
    output reg  [31:0] count_frames_dropped,
    output reg  [31:0] count_points_first,
    output reg  [31:0] count_points_duplicate,
    output reg  [31:0] count_refreshes,
    output reg  [31:0] count_read_words,
    output reg  [31:0] count_write_words
);

    // io reset tree: rst_io comes straight from its synchronizer, and each unit
    // takes a registered copy of its own, which the placer puts beside the unit.
    // Every io flop is the same two stages from the synchronizer, so the whole
    // domain still leaves reset in one cycle. The exceptions are safe: the scan
    // FIFO's write side leaves a cycle later through scan_fifo_reset, and the
    // stages on the DMA's results and on the scan read data have no reset.
    wire rst_io_controller;
    wire rst_io_arbiter;
    wire rst_io_claim_crossing;
    wire rst_io_answer_crossing;
    wire rst_io_upload;
    wire rst_io_scan_command_crossing;
    wire rst_io_scan_flush;
    wire rst_io_scan_request_slice;
    wire rst_io_scan;
    wire rst_io_scan_point_fifo;
    wire rst_io_run_request_fifo;
    wire rst_io_run_read_fifo;
    wire rst_io_run_write_fifo;
    wire rst_io_run;
    reset_copy copy_controller            (.clk(io_clk), .in(rst_io), .out(rst_io_controller));
    reset_copy copy_arbiter               (.clk(io_clk), .in(rst_io), .out(rst_io_arbiter));
    reset_copy copy_claim_crossing        (.clk(io_clk), .in(rst_io), .out(rst_io_claim_crossing));
    reset_copy copy_answer_crossing       (.clk(io_clk), .in(rst_io), .out(rst_io_answer_crossing));
    reset_copy copy_upload                (.clk(io_clk), .in(rst_io), .out(rst_io_upload));
    reset_copy copy_scan_command_crossing (.clk(io_clk), .in(rst_io), .out(rst_io_scan_command_crossing));
    reset_copy copy_scan_flush            (.clk(io_clk), .in(rst_io), .out(rst_io_scan_flush));
    reset_copy copy_scan_request_slice    (.clk(io_clk), .in(rst_io), .out(rst_io_scan_request_slice));
    reset_copy copy_scan                  (.clk(io_clk), .in(rst_io), .out(rst_io_scan));
    reset_copy copy_scan_point_fifo       (.clk(io_clk), .in(rst_io), .out(rst_io_scan_point_fifo));
    reset_copy copy_run_request_fifo      (.clk(io_clk), .in(rst_io), .out(rst_io_run_request_fifo));
    reset_copy copy_run_read_fifo         (.clk(io_clk), .in(rst_io), .out(rst_io_run_read_fifo));
    reset_copy copy_run_write_fifo        (.clk(io_clk), .in(rst_io), .out(rst_io_run_write_fifo));
    reset_copy copy_run                   (.clk(io_clk), .in(rst_io), .out(rst_io_run));

    // controller and arbiter
    wire        req_valid, req_ready, req_write;
    wire [23:0] req_address;
    wire [7:0]  req_words;
    wire [1:0]  req_client;
    wire        wr_take;
    wire [1:0]  wr_client;
    wire [15:0] wr_data;
    wire        rd_valid;
    wire [1:0]  rd_client;
    wire [15:0] rd_data;
    wire        refresh_pulse;

    sdram_ctrl #(
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .READ_LATENCY(READ_LATENCY)
    ) controller (
        .clk(io_clk), .rst(rst_io_controller),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_address(req_address), .req_words(req_words), .req_client(req_client),
        .wr_take(wr_take), .wr_client(wr_client), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_client(rd_client), .rd_data(rd_data),
        .ready(sdram_ready), .refresh_pulse(refresh_pulse),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o), .sdram_dq_oe_n(sdram_dq_oe_n),
        .sdram_dq_i(sdram_dq_i)
    );

    wire        upload_valid, upload_hold, upload_ready, upload_take;
    wire [23:0] upload_address;
    wire [7:0]  upload_words;
    wire [15:0] upload_data;
    wire        scan_mem_valid, scan_mem_ready, scan_rd_valid;
    wire [23:0] scan_address;
    wire [7:0]  scan_words;
    wire        run_valid, run_ready, run_write, run_take, run_rd_valid;
    wire [23:0] run_address;
    wire [7:0]  run_words;
    wire [15:0] run_data;

    mem_arbiter arbiter (
        .clk(io_clk), .rst(rst_io_arbiter),
        .upload_valid(upload_valid), .upload_hold(upload_hold), .upload_ready(upload_ready),
        .upload_address(upload_address), .upload_words(upload_words), .upload_wr_data(upload_data),
        .upload_wr_take(upload_take),
        .scan_valid(scan_mem_valid), .scan_ready(scan_mem_ready), .scan_address(scan_address),
        .scan_words(scan_words), .scan_rd_valid(scan_rd_valid),
        .run_valid(run_valid), .run_ready(run_ready), .run_write(run_write), .run_address(run_address),
        .run_words(run_words), .run_wr_data(run_data), .run_wr_take(run_take), .run_rd_valid(run_rd_valid),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_address(req_address),
        .req_words(req_words), .req_client(req_client),
        .wr_take(wr_take), .wr_client(wr_client), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_client(rd_client)
    );

    // area claims from ctrl and their answers
    wire        claim_io_valid, claim_io_ready;
    wire [34:0] claim_io_data;
    wire        answer_io_valid, answer_io_ready;
    wire [7:0]  answer_io_code;

    cdc_bus #(.WIDTH(35)) claim_crossing (
        .src_clk(ctrl_clk), .src_rst(rst_ctrl), .src_valid(claim_valid),
        .src_data(claim_data), .src_ready(claim_ready),
        .dst_clk(io_clk), .dst_rst(rst_io_claim_crossing), .dst_valid(claim_io_valid),
        .dst_data(claim_io_data), .dst_ready(claim_io_ready)
    );

    cdc_bus #(.WIDTH(8)) answer_crossing (
        .src_clk(io_clk), .src_rst(rst_io_answer_crossing), .src_valid(answer_io_valid),
        .src_data(answer_io_code), .src_ready(answer_io_ready),
        .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_valid(answer_valid),
        .dst_data(answer_code), .dst_ready(answer_ready)
    );

    // upload DMA
    wire       dma_frame_accepted, dma_frame_refused, dma_frame_dropped;
    wire [7:0] dma_points_first, dma_points_duplicate;
    wire [1:0] dma_refused_area;

    upload_dma upload (
        .clk(io_clk), .rst(rst_io_upload),
        .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_last(up_last),
        .claim_valid(claim_io_valid), .claim_ready(claim_io_ready),
        .claim_take(claim_io_data[34]), .claim_area(claim_io_data[33:32]),
        .claim_id(claim_io_data[31:16]), .claim_length(claim_io_data[15:0]),
        .answer_valid(answer_io_valid), .answer_ready(answer_io_ready), .answer_code(answer_io_code),
        .mem_valid(upload_valid), .mem_hold(upload_hold), .mem_ready(upload_ready), .mem_address(upload_address),
        .mem_words(upload_words), .mem_take(upload_take), .mem_data(upload_data),
        .frame_accepted(dma_frame_accepted), .frame_refused(dma_frame_refused),
        .refused_area(dma_refused_area), .frame_dropped(dma_frame_dropped),
        .points_first(dma_points_first), .points_duplicate(dma_points_duplicate)
    );

    // The DMA's per-frame results go to the counters and to the refusal crossing,
    // which the placer may put on the far side of the device. One more register
    // stage here keeps the DMA's own output registers, and the state logic that
    // drives their enables, beside the DMA. No reset: during an io reset the DMA
    // holds these at zero and the stage follows a cycle later.
    reg       frame_accepted, frame_refused, frame_dropped;
    reg [7:0] points_first, points_duplicate;
    reg [1:0] refused_area;

    always @(posedge io_clk) begin
        frame_accepted   <= dma_frame_accepted;
        frame_refused    <= dma_frame_refused;
        frame_dropped    <= dma_frame_dropped;
        points_first     <= dma_points_first;
        points_duplicate <= dma_points_duplicate;
        refused_area     <= dma_refused_area;
    end

    assign data_refused_area = refused_area;

    // scan reader, its command from ctrl and its points to core
    wire        scan_command_io_valid, scan_command_io_ready;
    wire [17:0] scan_command_io_data;
    wire        point_valid, point_held;
    wire [47:0] point_data;
    wire [9:0]  point_free;

    cdc_bus #(.WIDTH(18)) scan_command_crossing (
        .src_clk(ctrl_clk), .src_rst(rst_ctrl), .src_valid(scan_valid),
        .src_data(scan_data), .src_ready(scan_ready),
        .dst_clk(io_clk), .dst_rst(rst_io_scan_command_crossing), .dst_valid(scan_command_io_valid),
        .dst_data(scan_command_io_data), .dst_ready(scan_command_io_ready)
    );

    // A stop empties the scan FIFO through its joint reset, so no point of an
    // aborted batch is left for the next one. The next command waits for it.
    // The gate and the FIFO reset are flops, to keep the FIFO's reset logic off
    // the command path.
    reg  [2:0] scan_flush;
    reg        scan_gate;
    reg        scan_fifo_reset;
    wire       scan_reader_ready;
    wire       scan_command_open = scan_command_io_valid && scan_gate;
    assign     scan_command_io_ready = scan_reader_ready && scan_gate;

    wire [2:0] scan_flush_next = (scan_command_open && scan_reader_ready && !scan_command_io_data[17]) ? 3'd7 :
                                 (scan_flush != 3'd0) ? scan_flush - 3'd1 : 3'd0;

    always @(posedge io_clk) begin
        if (rst_io_scan_flush) begin
            scan_flush      <= 3'd0;
            scan_gate       <= 1'b0;
            scan_fifo_reset <= 1'b1;
        end else begin
            scan_flush      <= scan_flush_next;
            scan_gate       <= scan_flush_next == 3'd0 && !point_held;
            scan_fifo_reset <= scan_flush_next != 3'd0;
        end
    end

    // The scan reader sits beside the search, across the device from the SDRAM
    // pins, so its requests are registered on the way to the arbiter.
    wire        scan_request_valid, scan_request_ready;
    wire [23:0] scan_request_address;
    wire [7:0]  scan_request_words;
    skid_buffer #(.WIDTH(32)) scan_request_slice (
        .clk(io_clk), .rst(rst_io_scan_request_slice),
        .in_valid(scan_request_valid), .in_ready(scan_request_ready),
        .in_data({scan_request_address, scan_request_words}),
        .out_valid(scan_mem_valid), .out_ready(scan_mem_ready), .out_data({scan_address, scan_words})
    );

    // The read data goes back across the device to the scan reader through one
    // register stage, as its requests come out through the slice above. No reset:
    // the controller holds rd_valid low through an io reset, and the stage has
    // dropped it before the scan reader leaves reset.
    reg        scan_return_valid;
    reg [15:0] scan_return_data;

    always @(posedge io_clk) begin
        scan_return_valid <= scan_rd_valid;
        scan_return_data  <= rd_data;
    end

    scan_reader scan (
        .clk(io_clk), .rst(rst_io_scan),
        .command_valid(scan_command_open), .command_ready(scan_reader_ready),
        .command_start(scan_command_io_data[17]), .command_area(scan_command_io_data[16]),
        .command_length(scan_command_io_data[15:0]),
        .mem_valid(scan_request_valid), .mem_ready(scan_request_ready), .mem_address(scan_request_address),
        .mem_words(scan_request_words), .mem_rd_valid(scan_return_valid), .mem_rd_data(scan_return_data),
        .point_valid(point_valid), .point_data(point_data), .fifo_free(point_free),
        .fifo_held(point_held)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(48), .ADDR_BITS(9)) scan_point_fifo (
        .wr_clk(io_clk), .wr_rst(rst_io_scan_point_fifo || scan_fifo_reset), .wr_valid(point_valid), .wr_ready(),
        .wr_data(point_data), .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(point_free), .wr_held(point_held),
        .rd_clk(core_clk), .rd_rst(rst_core), .rd_valid(scan_point_valid), .rd_ready(scan_point_ready),
        .rd_data(scan_point_data), .rd_level(), .rd_held()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // sort-run port and its three FIFOs
    wire        request_io_valid, request_io_ready, request_held;
    wire [40:0] request_io_data;
    wire        record_valid, record_held;
    wire [63:0] record_data;
    wire [9:0]  record_free;
    wire        write_io_valid, write_io_ready, write_held;
    wire [63:0] write_io_data;
    wire [9:0]  write_level;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(41), .ADDR_BITS(4)) run_request_fifo (
        .wr_clk(core_clk), .wr_rst(rst_core), .wr_valid(run_request_valid), .wr_ready(run_request_ready),
        .wr_data(run_request_data), .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_held(),
        .rd_clk(io_clk), .rd_rst(rst_io_run_request_fifo), .rd_valid(request_io_valid), .rd_ready(request_io_ready),
        .rd_data(request_io_data), .rd_level(), .rd_held(request_held)
    );

    async_fifo #(.WIDTH(64), .ADDR_BITS(9)) run_read_fifo (
        .wr_clk(io_clk), .wr_rst(rst_io_run_read_fifo), .wr_valid(record_valid), .wr_ready(),
        .wr_data(record_data), .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(record_free), .wr_held(record_held),
        .rd_clk(core_clk), .rd_rst(rst_core), .rd_valid(run_read_valid), .rd_ready(run_read_ready),
        .rd_data(run_read_data), .rd_level(), .rd_held()
    );

    async_fifo #(.WIDTH(64), .ADDR_BITS(9)) run_write_fifo (
        .wr_clk(core_clk), .wr_rst(rst_core), .wr_valid(run_write_valid), .wr_ready(run_write_ready),
        .wr_data(run_write_data), .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_held(),
        .rd_clk(io_clk), .rd_rst(rst_io_run_write_fifo), .rd_valid(write_io_valid), .rd_ready(write_io_ready),
        .rd_data(write_io_data), .rd_level(write_level), .rd_held(write_held)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    sort_port run (
        .clk(io_clk), .rst(rst_io_run),
        .request_valid(request_io_valid), .request_ready(request_io_ready),
        .request_write(request_io_data[40]), .request_address(request_io_data[39:16]),
        .request_count(request_io_data[15:0]),
        .record_valid(record_valid), .record_data(record_data), .record_free(record_free),
        .write_valid(write_io_valid), .write_ready(write_io_ready), .write_data(write_io_data),
        .write_level(write_level),
        .core_held(request_held | record_held | write_held),
        .mem_valid(run_valid), .mem_ready(run_ready), .mem_write(run_write), .mem_address(run_address),
        .mem_words(run_words), .mem_take(run_take), .mem_data(run_data),
        .mem_rd_valid(run_rd_valid), .mem_rd_data(rd_data)
    );

    assign data_refused = frame_refused;

    // Counters clear only on counter_clear (the ctrl reset brought into io), so
    // they survive an io reset of their own.
    always @(posedge io_clk) begin
        if (counter_clear) begin
            count_frames_accepted  <= 32'd0;
            count_frames_refused   <= 32'd0;
            count_frames_dropped   <= 32'd0;
            count_points_first     <= 32'd0;
            count_points_duplicate <= 32'd0;
            count_refreshes        <= 32'd0;
            count_read_words       <= 32'd0;
            count_write_words      <= 32'd0;
        end else begin
            // The DMA holds its results at zero in reset, so they are added with no
            // gate. A gate would lose a frame the DMA finished in the last cycles
            // before an io reset, which the register stage above makes two cycles.
            count_frames_accepted  <= count_frames_accepted + frame_accepted;
            count_frames_refused   <= count_frames_refused + frame_refused;
            count_frames_dropped   <= count_frames_dropped + frame_dropped;
            count_points_first     <= count_points_first + {24'd0, points_first};
            count_points_duplicate <= count_points_duplicate + {24'd0, points_duplicate};
            if (!rst_io_controller) begin
                count_refreshes   <= count_refreshes + refresh_pulse;
                count_read_words  <= count_read_words + rd_valid;
                count_write_words <= count_write_words + wr_take;
            end
        end
    end

endmodule
