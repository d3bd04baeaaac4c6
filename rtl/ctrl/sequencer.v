// Command sequencer. It owns the state of the two tree copies and the users of
// each data area, checks BUILD and BATCH commands, claims areas from io, starts
// builds and batches in core, and queues a status record for every outcome.
// One operation runs at a time; each step that crosses to io or core waits with
// the timeout from the TIMEOUT register and fails with code TIMEOUT. A timeout
// on core also resets core, because its held command bus cannot take a
// request back.
module sequencer (
    input  wire         clk,
    input  wire         rst,

    // host commands from the parser
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [1:0]   cmd_op,
    input  wire [7:0]   cmd_area,
    input  wire [15:0]  cmd_tile,
    input  wire [15:0]  cmd_count,
    input  wire [7:0]   cmd_depth,
    input  wire [15:0]  cmd_batch,
    input  wire [15:0]  cmd_scan,
    input  wire [15:0]  cmd_length,
    input  wire [7:0]   cmd_k,
    input  wire [287:0] cmd_rotation,
    input  wire [95:0]  cmd_translation,

    input  wire         register_abort,
    input  wire         link_up,
    input  wire [31:0]  timeout_cycles,
    input  wire [31:0]  radius_squared,
    input  wire         io_in_reset,
    input  wire         core_in_reset,

    // area claims to io
    output reg          claim_valid,
    input  wire         claim_ready,
    output reg  [34:0]  claim_data,
    input  wire         answer_valid,
    output wire         answer_ready,
    input  wire [7:0]   answer_code,

    // scan reader in io
    output reg          scan_valid,
    input  wire         scan_ready,
    output reg  [17:0]  scan_data,

    // core commands and events
    output reg          core_valid,
    input  wire         core_ready,
    output reg  [365:0] core_data,
    input  wire         event_valid,
    output reg          event_ready,
    input  wire [49:0]  event_data,

    // result frames taken by io, sent or dropped, the records and dropped
    // neighbors of those sent, and io's result path empty while dropping, all
    // from one snapshot
    input  wire [15:0]  frames_sent,
    input  wire [15:0]  frames_dropped,
    input  wire [15:0]  records_sent,
    input  wire [19:0]  neighbors_dropped,
    input  wire         results_clear,
    output reg          results_drop,
    output reg          core_reset_request,

    // data refusals seen in io
    input  wire         data_refused,
    input  wire [1:0]   data_refused_area,

    // status records out
    output wire         status_valid,
    input  wire         status_ready,
    output wire [163:0] status_record,

    // state for registers and counters
    output wire [1:0]   copy0_state,
    output wire [1:0]   copy1_state,
    output wire [15:0]  copy0_tile,
    output wire [15:0]  copy1_tile,
    output reg  [3:0]   last_depth,
    output reg  [10:0]  last_rows,
    output wire         batch_running,
    output wire         batch_waiting,
    output wire         build_running,
    output reg  [3:0]   areas_complete,
    output reg          count_build_done,
    output reg          count_build_refused,
    output reg          count_batch_done,
    output reg          count_batch_refused,
    output reg          count_batch_aborted,
    output reg          count_timeout,
    output reg          count_link_drop,
    output reg  [15:0]  count_dropped_queries,
    output reg  [19:0]  count_dropped_neighbors
);

    // operations and codes
    localparam OP_BUILD = 2'd1;
    localparam OP_BATCH = 2'd2;
    localparam OP_ABORT = 2'd3;

    localparam CODE_OK            = 4'd0;
    localparam CODE_BAD_DEPTH     = 4'd1;
    localparam CODE_BUSY          = 4'd3;
    localparam CODE_NO_TILE       = 4'd4;
    localparam CODE_BAD_TRANSFORM = 4'd5;
    localparam CODE_BAD_LENGTH    = 4'd6;
    localparam CODE_LINK_LOST     = 4'd8;
    localparam CODE_RESET         = 4'd9;
    localparam CODE_TIMEOUT       = 4'd10;
    localparam CODE_HOST_ABORT    = 4'd11;
    localparam CODE_BAD_K         = 4'd12;

    localparam KIND_BUILD_DONE     = 3'd1;
    localparam KIND_BUILD_REFUSED  = 3'd2;
    localparam KIND_BATCH_DONE     = 3'd3;
    localparam KIND_BATCH_REFUSED  = 3'd4;
    localparam KIND_BATCH_ABORTED  = 3'd5;
    localparam KIND_BUILD_ABORTED  = 3'd6;
    localparam KIND_DATA_REFUSED   = 3'd7;

    localparam EMPTY    = 2'd0;
    localparam BUILDING = 2'd1;
    localparam READY    = 2'd2;

    localparam CORE_BUILD       = 3'd1;
    localparam CORE_BATCH       = 3'd2;
    localparam CORE_ABORT_BATCH = 3'd3;
    localparam CORE_ABORT_BUILD = 3'd4;

    localparam EVENT_BUILD_DONE    = 3'd1;
    localparam EVENT_BATCH_DONE    = 3'd2;
    localparam EVENT_BUILD_ABORTED = 3'd4;

    // copies
    reg [1:0]  copy_state [0:1];
    reg [15:0] copy_tile  [0:1];
    reg [3:0]  copy_depth [0:1];
    reg        copy_stale [0:1];
    reg        newest_copy;

    assign copy0_state = copy_state[0];
    assign copy1_state = copy_state[1];
    assign copy0_tile  = copy_tile[0];
    assign copy1_tile  = copy_tile[1];

    // build in progress
    reg        build_active;
    reg        build_copy;
    reg        build_area;
    reg [15:0] build_tile;
    reg [3:0]  build_depth;
    reg [14:0] build_count;

    // running and waiting batches
    reg         run_active;
    reg         run_copy;
    reg         run_area;
    reg [15:0]  run_batch;
    reg [15:0]  run_tile;
    reg [15:0]  run_frames_base;
    reg [15:0]  run_dropped_base;
    reg [15:0]  run_records_base;
    reg [19:0]  run_neighbors_base;
    reg [3:0]   run_k;
    reg [15:0]  run_length;

    reg         wait_active;
    reg         wait_area;
    reg [15:0]  wait_batch;
    reg [15:0]  wait_tile;
    reg [15:0]  wait_length;
    reg [3:0]   wait_k;
    reg [161:0] wait_rotation;
    reg [95:0]  wait_translation;
    reg [31:0]  wait_radius;

    assign batch_running = run_active;
    assign batch_waiting = wait_active;
    assign build_running = build_active;

    // a build event that arrives while an abort waits for its batch event
    reg        build_event_pending;
    reg [3:0]  build_event_code;
    reg [10:0] build_event_rows;
    reg        build_event_aborted;

    // command field checks
    function rotation_in_range(input [287:0] rotation);
        integer i;
        begin
            rotation_in_range = 1'b1;
            for (i = 0; i < 9; i = i + 1)
                if (rotation[i * 32 + 17 +: 15] != {15{rotation[i * 32 + 17]}})
                    rotation_in_range = 1'b0;
        end
    endfunction

    function [161:0] rotation_pack(input [287:0] rotation);
        integer i;
        begin
            for (i = 0; i < 9; i = i + 1)
                rotation_pack[i * 18 +: 18] = rotation[i * 32 +: 18];
        end
    endfunction

    // leaf bounds of the depth check
    wire [3:0]  depth4      = cmd_depth[3:0];
    wire [15:0] leaf_large  = (cmd_count + (16'd1 << depth4) - 16'd1) >> depth4;
    wire [15:0] leaf_small  = cmd_count >> depth4;
    wire [15:0] leaf_floor  = (cmd_count < 16'd8) ? cmd_count : 16'd8;
    wire        count_ok    = (cmd_count != 16'd0) && (cmd_count <= 16'd16384);
    wire        depth_ok    = (cmd_depth <= 8'd8) && (leaf_large <= 16'd320) && (leaf_small >= leaf_floor);

    wire        k_ok        = (cmd_k >= 8'd1) && (cmd_k <= 8'd8);
    wire        length_ok   = (cmd_length != 16'd0) && (cmd_length <= 16'd32768);
    wire        transform_ok = rotation_in_range(cmd_rotation);

    // A core reset leaves the frames that core committed in the result FIFO, and
    // a drain time-out leaves the rest of the batch there. io drops them until it
    // reports the FIFO empty, and the end status and the next batch start wait
    // for that report.
    reg  results_flush;
    reg  [5:0] flush_holdoff;

    // A report is taken only 32 cycles after the drop is raised and core is seen
    // in reset, because the snapshot that carries it can be about 340 ns old and
    // a descriptor committed just before the reset reaches io after it.
    localparam [5:0] FLUSH_HOLDOFF = 6'd32;
    wire flush_done = results_flush && (flush_holdoff == 6'd0) && results_clear;

    // A core whose clock stopped with its reset takes the reset into its units
    // only on the first edge after the clock returns, and on that edge the packer
    // can still commit a frame. io therefore keeps dropping from the reset until
    // core has left it and io reports the result path empty once more, and no
    // batch starts before then. The end status does not wait for this.
    reg  settle_drop;
    reg  [5:0] settle_holdoff;
    wire settle_done = settle_drop && !core_in_reset && (settle_holdoff == 6'd0) && results_clear;

    // copy selection
    wire ready0 = (copy_state[0] == READY) && !copy_stale[0];
    wire ready1 = (copy_state[1] == READY) && !copy_stale[1];

    wire wait_tile_in0 = wait_active && ready0 && (copy_tile[0] == wait_tile);
    wire wait_tile_in1 = wait_active && ready1 && (copy_tile[1] == wait_tile);
    wire held0 = (run_active && run_copy == 1'b0) || wait_tile_in0;
    wire held1 = (run_active && run_copy == 1'b1) || wait_tile_in1;

    // build target: a free copy, EMPTY first, then the older READY one
    wire free0 = !held0 && (copy_state[0] != BUILDING);
    wire free1 = !held1 && (copy_state[1] != BUILDING);
    wire target_found = free0 || free1;
    wire target_copy =
        (free0 && free1) ? ((copy_state[0] == EMPTY) ? 1'b0 :
                            (copy_state[1] == EMPTY) ? 1'b1 : ~newest_copy) :
        (free1 ? 1'b1 : 1'b0);

    // batch tile lookup
    wire cmd_tile_ready0 = ready0 && (copy_tile[0] == cmd_tile);
    wire cmd_tile_ready1 = ready1 && (copy_tile[1] == cmd_tile);
    wire cmd_tile_building = build_active && (build_tile == cmd_tile);
    wire cmd_tile_known = cmd_tile_ready0 || cmd_tile_ready1 || cmd_tile_building;

    // A waiting batch whose tile is being built again waits for that build, even
    // with the tile READY in the other copy, so that it runs on the new tree.
    wire wait_tile_building = build_active && (build_tile == wait_tile);
    wire wait_can_start = wait_active && !run_active && !results_flush && !settle_drop &&
                          !wait_tile_building && (wait_tile_in0 || wait_tile_in1);
    wire wait_start_copy = (wait_tile_in0 && wait_tile_in1) ? newest_copy : wait_tile_in1;
    wire wait_orphaned = wait_active && !(wait_tile_in0 || wait_tile_in1) && !wait_tile_building;

    // An event that core raised just before a core reset can reach this side
    // after the reset's outcome has been queued, because the reset clears only the
    // core side of the crossing. It is dropped when its job has already ended.
    wire event_is_build = (event_data[49:47] == EVENT_BUILD_DONE) ||
                          (event_data[49:47] == EVENT_BUILD_ABORTED);
    wire event_orphaned = event_is_build ? !build_active : !run_active;

    // status queue
    reg          status_push;
    reg  [163:0] status_in;
    wire         status_full;
    wire [3:0]   status_used;

    wire queue_valid;

    status_queue queue (
        .clk(clk), .rst(rst),
        .push(status_push), .push_record(status_in), .full(status_full), .used(status_used),
        .pop_valid(queue_valid), .pop_ready(status_ready),
        .pop_record(status_record)
    );

    // statuses wait in the queue while the link is down
    assign status_valid = queue_valid && link_up;

    // the dropped queries and neighbors above the other fields are zero but for a batch end
    function [163:0] make_status(
        input [2:0] kind, input [3:0] code, input [7:0] copy, input [15:0] id,
        input [15:0] tile, input [31:0] count, input [15:0] frames, input [3:0] depth);
        make_status = {36'd0, kind, code, copy, id, tile, count, frames, depth, 29'd0};
    endfunction

    // abort sources
    reg  link_seen;
    reg  link_lost_pending;
    reg  host_abort_pending;
    reg  io_reset_seen;
    reg  core_reset_seen;
    reg  core_reset_caught;
    wire io_reset_rise   = io_in_reset && !io_reset_seen;
    wire core_reset_rise = (core_in_reset || core_reset_caught) && !core_reset_seen;

    // A core reset that a timeout requested, kept until the idle state has ended
    // what it stopped. It outlasts the request, which the scan stop may release.
    reg  timeout_reset;

    // queries covered by the frames of a batch that left
    function [7:0] records_per_frame(input [3:0] k);
        case (k)
            4'd1: records_per_frame = 8'd146;
            4'd2: records_per_frame = 8'd91;
            4'd3: records_per_frame = 8'd66;
            4'd4: records_per_frame = 8'd52;
            4'd5: records_per_frame = 8'd42;
            4'd6: records_per_frame = 8'd36;
            4'd7: records_per_frame = 8'd31;
            default: records_per_frame = 8'd28;
        endcase
    endfunction

    // Every figure below comes from one snapshot of io's totals. A batch has at
    // most 32,768 records and 262,144 dropped neighbors, so the low 16 and 20
    // bits of the totals suffice. Registered, because the product is only read
    // long after frames_sent moves.
    wire [15:0] frames_left_so_far = frames_sent - run_frames_base;
    reg  [15:0] frames_in_product;
    reg  [15:0] records_in_product;
    reg  [19:0] neighbors_in_product;
    reg  [23:0] queries_in_frames;
    reg  [15:0] frames_so_far;
    reg  [15:0] records_so_far;
    reg  [15:0] queries_dropped_so_far;
    reg  [19:0] neighbors_dropped_so_far;

    // frames of the batch that have left the result FIFO either way, for the drain
    reg  [15:0] frames_out_so_far;

    always @(posedge clk) begin
        frames_out_so_far <= frames_left_so_far + (frames_dropped - run_dropped_base);
        frames_in_product    <= frames_left_so_far;
        records_in_product   <= records_sent - run_records_base;
        neighbors_in_product <= neighbors_dropped - run_neighbors_base;
        queries_in_frames    <= frames_left_so_far * records_per_frame(run_k);
        frames_so_far            <= frames_in_product;
        records_so_far           <= records_in_product;
        neighbors_dropped_so_far <= neighbors_in_product;
        queries_dropped_so_far   <= ((queries_in_frames > {8'd0, run_length}) ? run_length
                                                                             : queries_in_frames[15:0])
                                    - records_in_product;
    end

    // data refusal reports, at most one a millisecond
    reg [31:0] refuse_timer;
    reg        refuse_pending;
    reg [1:0]  refuse_area;

    // A refusal report is queued only with room left for one record per held
    // command plus one, so it never takes the room kept for their end statuses.
    wire [1:0] commands_held = {1'b0, build_active} + {1'b0, run_active} + {1'b0, wait_active};
    wire       refuse_room   = (status_used + {2'b00, commands_held}) <= 4'd6;

    // rule 7: a host message is taken only with room for one record per held
    // command plus one, which the full flag alone gives for two held commands
    wire       command_room  = (status_used + {2'b00, commands_held}) <= 4'd7;

    // operation state machine
    localparam S_IDLE          = 5'd0;
    localparam S_CLAIM         = 5'd1;
    localparam S_CLAIM_ANSWER  = 5'd2;
    localparam S_CORE_SEND     = 5'd4;
    localparam S_CORE_WAIT     = 5'd5;
    localparam S_SCAN_SEND     = 5'd6;
    localparam S_SCAN_WAIT     = 5'd7;
    localparam S_DRAIN         = 5'd10;
    localparam S_ABORT_EVENT   = 5'd12;
    localparam S_NEXT          = 5'd13;

    reg [4:0]  state;
    reg [3:0]  step;
    reg [31:0] wait_count;
    wire       timed_out = (wait_count >= timeout_cycles);

    // the operation in progress
    localparam FLOW_BUILD        = 4'd1;
    localparam FLOW_BATCH        = 4'd2;
    localparam FLOW_START        = 4'd3;
    localparam FLOW_BUILD_DONE   = 4'd4;
    localparam FLOW_BATCH_END    = 4'd5;
    localparam FLOW_ABORT        = 4'd6;
    localparam FLOW_DROP_WAITING = 4'd7;
    localparam FLOW_BUILD_ABORT  = 4'd8;

    reg [3:0]  flow;
    reg [3:0]  flow_code;
    reg [15:0] flow_frames;
    reg [10:0] flow_rows;

    // latched command
    reg         op_area;
    reg [15:0]  op_tile;
    reg [15:0]  op_batch;
    reg [15:0]  op_scan;
    reg [15:0]  op_length;
    reg [14:0]  op_count;
    reg [3:0]   op_depth;
    reg [3:0]   op_k;
    reg [161:0] op_rotation;
    reg [95:0]  op_translation;
    reg [31:0]  op_radius;

    // io counts a batch's records as its frames leave
    wire [15:0] unused_event_records = event_data[31:16];

    wire idle_busy = io_reset_rise || core_reset_rise || (!io_in_reset && io_reset_seen) ||
                     (!core_in_reset && core_reset_seen) || timeout_reset ||
                     status_full || status_push || build_event_pending ||
                     event_valid || link_lost_pending || host_abort_pending || wait_orphaned ||
                     wait_can_start;
    assign cmd_ready    = (state == S_IDLE) && !idle_busy && command_room;
    assign answer_ready = 1'b1;

    reg [7:0] answer_latched;


    always @(posedge clk) begin
        if (rst) begin
            copy_state[0] <= EMPTY;
            copy_state[1] <= EMPTY;
            copy_tile[0]  <= 16'd0;
            copy_tile[1]  <= 16'd0;
            copy_depth[0] <= 4'd0;
            copy_depth[1] <= 4'd0;
            copy_stale[0] <= 1'b0;
            copy_stale[1] <= 1'b0;
            newest_copy   <= 1'b0;
            build_active  <= 1'b0;
            run_active    <= 1'b0;
            wait_active   <= 1'b0;
            last_depth    <= 4'd0;
            last_rows     <= 11'd0;
            claim_valid   <= 1'b0;
            scan_valid    <= 1'b0;
            core_valid    <= 1'b0;
            results_drop  <= 1'b1;
            results_flush <= 1'b0;
            flush_holdoff <= FLUSH_HOLDOFF;
            settle_drop   <= 1'b0;
            settle_holdoff <= FLUSH_HOLDOFF;
            core_reset_request <= 1'b0;
            timeout_reset <= 1'b0;
            event_ready   <= 1'b0;
            status_push   <= 1'b0;
            state         <= S_IDLE;
            flow          <= 4'd0;
            link_seen          <= 1'b0;
            link_lost_pending  <= 1'b0;
            host_abort_pending <= 1'b0;
            io_reset_seen      <= 1'b0;
            core_reset_seen    <= 1'b0;
            core_reset_caught  <= 1'b0;
            refuse_timer       <= 32'd0;
            refuse_pending     <= 1'b0;
            refuse_area        <= 2'd0;
            build_event_pending <= 1'b0;
            areas_complete      <= 4'd0;
            count_build_done    <= 1'b0;
            count_build_refused <= 1'b0;
            count_batch_done    <= 1'b0;
            count_batch_refused <= 1'b0;
            count_batch_aborted <= 1'b0;
            count_timeout       <= 1'b0;
            count_link_drop     <= 1'b0;
            count_dropped_queries   <= 16'd0;
            count_dropped_neighbors <= 20'd0;
        end else begin
            status_push         <= 1'b0;
            event_ready         <= 1'b0;
            count_build_done    <= 1'b0;
            count_build_refused <= 1'b0;
            count_batch_done    <= 1'b0;
            count_batch_refused <= 1'b0;
            count_batch_aborted <= 1'b0;
            count_timeout       <= 1'b0;
            count_link_drop     <= 1'b0;
            count_dropped_queries   <= 16'd0;
            count_dropped_neighbors <= 20'd0;

            // link loss and host aborts wait for the idle state
            link_seen <= link_up;
            if (link_seen && !link_up) begin
                count_link_drop   <= 1'b1;
                link_lost_pending <= 1'b1;
            end

            // once a frame of the running batch may have been lost, io drops the rest of it
            results_drop <= !link_up || (results_drop && run_active) || results_flush || settle_drop;

            // the hold-off runs only once a requested core reset has been seen
            if (!results_flush)
                flush_holdoff <= FLUSH_HOLDOFF;
            else if (!core_reset_request && flush_holdoff != 6'd0)
                flush_holdoff <= flush_holdoff - 1'b1;
            if (flush_done)
                results_flush <= 1'b0;

            // drop on through a core reset that meets a batch or a flush
            if (core_in_reset && (run_active || results_flush || settle_drop))
                settle_drop <= 1'b1;
            else if (settle_done)
                settle_drop <= 1'b0;
            if (core_in_reset || !settle_drop)
                settle_holdoff <= FLUSH_HOLDOFF;
            else if (settle_holdoff != 6'd0)
                settle_holdoff <= settle_holdoff - 1'b1;
            if (register_abort && (run_active || wait_active))
                host_abort_pending <= 1'b1;

            // A core reset can start and end while a long step runs, so it is
            // kept until the idle state takes it.
            if (core_in_reset && !core_reset_seen)
                core_reset_caught <= 1'b1;

            // The scan FIFO keeps io's command gate shut while core is in reset,
            // so a requested core reset is released before the scan reader's stop.
            if (core_in_reset && (state == S_SCAN_SEND || state == S_SCAN_WAIT || state == S_DRAIN))
                core_reset_request <= 1'b0;

            if (refuse_timer != 32'd0)
                refuse_timer <= refuse_timer - 1'b1;
            if (data_refused) begin
                refuse_pending <= 1'b1;
                refuse_area    <= data_refused_area;
            end

            case (state)
            S_IDLE: begin
                wait_count <= 32'd0;
                if (core_in_reset)
                    core_reset_request <= 1'b0;
                if (io_reset_rise || core_reset_rise) begin
                    // a domain reset ends whatever it touched
                    io_reset_seen     <= io_in_reset;
                    core_reset_seen   <= core_in_reset;
                    core_reset_caught <= 1'b0;
                    if (io_reset_rise)
                        areas_complete <= 4'd0;
                    flow_code       <= (core_reset_rise && timeout_reset) ? CODE_TIMEOUT : CODE_RESET;
                    if (core_reset_rise) begin
                        copy_state[0] <= EMPTY;
                        copy_state[1] <= EMPTY;
                        copy_stale[0] <= 1'b0;
                        copy_stale[1] <= 1'b0;
                        if (run_active) begin
                            results_flush <= 1'b1;
                            flush_holdoff <= FLUSH_HOLDOFF;
                            results_drop  <= 1'b1;
                        end
                    end
                    if (run_active) begin
                        flow  <= FLOW_ABORT;
                        step  <= 4'd0;
                        state <= S_NEXT;
                    end else if (build_active) begin
                        flow  <= FLOW_BUILD_ABORT;
                        step  <= 4'd0;
                        state <= S_NEXT;
                    end else if (wait_active) begin
                        flow  <= FLOW_DROP_WAITING;
                        step  <= 4'd0;
                        state <= S_NEXT;
                    end
                end else if (!io_in_reset && io_reset_seen) begin
                    io_reset_seen <= 1'b0;
                end else if (!core_in_reset && core_reset_seen) begin
                    core_reset_seen <= 1'b0;
                end else if (timeout_reset) begin
                    // nothing new until the requested core reset has been seen and taken
                    if (!core_reset_request)
                        timeout_reset <= 1'b0;
                end else if (status_full || status_push) begin
                    // The full flag follows a push by one cycle, so a push on its
                    // way holds commands and events as a full queue does.
                end else if (build_event_pending) begin
                    // a core reset may have ended the build since the event was kept
                    build_event_pending <= 1'b0;
                    if (build_active) begin
                        flow_code <= build_event_code;
                        flow_rows <= build_event_rows;
                        flow      <= build_event_aborted ? FLOW_BUILD_ABORT : FLOW_BUILD_DONE;
                        step      <= 4'd0;
                        state     <= S_NEXT;
                    end
                end else if (event_valid) begin
                    // A dropped event stays valid for one more cycle, so that cycle
                    // waits here rather than taking it twice or a command behind it.
                    if (!event_ready) begin
                        event_ready <= 1'b1;
                        if (!event_orphaned) begin
                            flow_code    <= event_data[46:43];
                            flow_rows    <= event_data[42:32];
                            flow_frames  <= event_data[15:0];
                            step         <= 4'd0;
                            state        <= S_NEXT;
                            case (event_data[49:47])
                                EVENT_BUILD_DONE:    flow <= FLOW_BUILD_DONE;
                                EVENT_BUILD_ABORTED: flow <= FLOW_BUILD_ABORT;
                                EVENT_BATCH_DONE:    flow <= FLOW_BATCH_END;
                                default:             flow <= FLOW_BATCH_END;
                            endcase
                        end
                    end
                end else if (link_lost_pending || host_abort_pending) begin
                    // a batch that ended in the meantime has already been reported
                    link_lost_pending  <= 1'b0;
                    host_abort_pending <= 1'b0;
                    if (run_active || wait_active) begin
                        flow_code <= link_lost_pending ? CODE_LINK_LOST : CODE_HOST_ABORT;
                        step  <= 4'd0;
                        state <= S_NEXT;
                        flow  <= run_active ? FLOW_ABORT : FLOW_DROP_WAITING;
                    end
                end else if (wait_orphaned) begin
                    flow_code <= CODE_NO_TILE;
                    flow      <= FLOW_DROP_WAITING;
                    step      <= 4'd0;
                    state     <= S_NEXT;
                end else if (wait_can_start) begin
                    flow  <= FLOW_START;
                    step  <= 4'd0;
                    state <= S_NEXT;
                end else if (cmd_valid && command_room) begin
                    op_area        <= cmd_area[0];
                    op_tile        <= cmd_tile;
                    op_batch       <= cmd_batch;
                    op_scan        <= cmd_scan;
                    op_length      <= cmd_length;
                    op_count       <= cmd_count[14:0];
                    op_depth       <= cmd_depth[3:0];
                    op_k           <= cmd_k[3:0];
                    op_rotation    <= rotation_pack(cmd_rotation);
                    op_translation <= cmd_translation;
                    // taken with the BATCH, before the next host message is handled
                    op_radius      <= radius_squared;
                    step           <= 4'd0;
                    state          <= S_NEXT;
                    if (cmd_op == OP_BUILD) begin
                        flow <= FLOW_BUILD;
                        if (!count_ok || cmd_area > 8'd1)
                            flow_code <= CODE_BAD_LENGTH;
                        else if (!depth_ok)
                            flow_code <= CODE_BAD_DEPTH;
                        else if (core_in_reset)
                            flow_code <= CODE_RESET;
                        else if (build_active || !target_found)
                            flow_code <= CODE_BUSY;
                        else
                            flow_code <= CODE_OK;
                    end else if (cmd_op == OP_BATCH) begin
                        flow <= FLOW_BATCH;
                        if (!k_ok)
                            flow_code <= CODE_BAD_K;
                        else if (!length_ok || cmd_area > 8'd1)
                            flow_code <= CODE_BAD_LENGTH;
                        else if (!transform_ok)
                            flow_code <= CODE_BAD_TRANSFORM;
                        else if (core_in_reset)
                            flow_code <= CODE_RESET;
                        else if (!link_up)
                            flow_code <= CODE_LINK_LOST;
                        else if (wait_active)
                            flow_code <= CODE_BUSY;
                        else if (!cmd_tile_known)
                            flow_code <= CODE_NO_TILE;
                        else
                            flow_code <= CODE_OK;
                    end else begin
                        flow  <= 4'd0;
                        state <= S_IDLE;
                        if (cmd_op == OP_ABORT && (run_active || wait_active))
                            host_abort_pending <= 1'b1;
                    end
                end else if (refuse_pending && refuse_timer == 32'd0 && refuse_room) begin
                    refuse_pending <= 1'b0;
                    refuse_timer   <= timeout_cycles;
                    status_in      <= make_status(KIND_DATA_REFUSED, CODE_OK, 8'hFF,
                                                  {14'd0, refuse_area}, 16'd0, 32'd0, 16'd0, 4'd0);
                    status_push    <= 1'b1;
                end
            end

            // handshake steps, each returning to S_NEXT
            S_CLAIM: begin
                wait_count <= wait_count + 1'b1;
                if (io_in_reset) begin
                    claim_valid    <= 1'b0;
                    answer_latched <= {4'd0, CODE_RESET};
                    state          <= S_NEXT;
                end else if (claim_valid && claim_ready) begin
                    claim_valid <= 1'b0;
                    wait_count  <= 32'd0;
                    state       <= S_CLAIM_ANSWER;
                end else if (timed_out) begin
                    claim_valid <= 1'b0;
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_CLAIM_ANSWER: begin
                wait_count <= wait_count + 1'b1;
                if (answer_valid) begin
                    answer_latched <= answer_code;
                    if (claim_data[34])
                        areas_complete[{claim_data[33], claim_data[32]}] <= (answer_code == 8'd0);
                    state <= S_NEXT;
                end else if (io_in_reset) begin
                    answer_latched <= {4'd0, CODE_RESET};
                    state <= S_NEXT;
                end else if (timed_out) begin
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_CORE_SEND: begin
                wait_count <= wait_count + 1'b1;
                if (core_valid && core_ready) begin
                    core_valid <= 1'b0;
                    wait_count <= 32'd0;
                    state      <= S_CORE_WAIT;
                end else if (timed_out) begin
                    // the reset counts as new in the idle state, even if core is still in an older one
                    core_valid <= 1'b0;
                    core_reset_request <= 1'b1;
                    timeout_reset      <= 1'b1;
                    core_reset_seen    <= 1'b0;
                    if (run_active) begin
                        results_flush <= 1'b1;
                        flush_holdoff <= FLUSH_HOLDOFF;
                        results_drop  <= 1'b1;
                    end
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_CORE_WAIT: begin
                // the held bus is free again once core has taken the command
                wait_count <= wait_count + 1'b1;
                if (core_ready) begin
                    answer_latched <= 8'd0;
                    state <= S_NEXT;
                end else if (timed_out) begin
                    core_reset_request <= 1'b1;
                    timeout_reset      <= 1'b1;
                    core_reset_seen    <= 1'b0;
                    if (run_active) begin
                        results_flush <= 1'b1;
                        flush_holdoff <= FLUSH_HOLDOFF;
                        results_drop  <= 1'b1;
                    end
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_SCAN_SEND: begin
                wait_count <= wait_count + 1'b1;
                if (io_in_reset) begin
                    scan_valid     <= 1'b0;
                    answer_latched <= {4'd0, CODE_RESET};
                    state          <= S_NEXT;
                end else if (scan_valid && scan_ready) begin
                    scan_valid <= 1'b0;
                    wait_count <= 32'd0;
                    state      <= S_SCAN_WAIT;
                end else if (timed_out) begin
                    scan_valid <= 1'b0;
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_SCAN_WAIT: begin
                wait_count <= wait_count + 1'b1;
                if (scan_ready || io_in_reset) begin
                    answer_latched <= 8'd0;
                    state <= S_NEXT;
                end else if (timed_out) begin
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    count_timeout  <= 1'b1;
                    state <= S_NEXT;
                end
            end

            S_ABORT_EVENT: begin
                // wait for core to report the aborted batch
                wait_count <= wait_count + 1'b1;
                if (event_valid && (event_data[49:47] == EVENT_BUILD_DONE ||
                                    event_data[49:47] == EVENT_BUILD_ABORTED)) begin
                    event_ready         <= 1'b1;
                    build_event_pending <= 1'b1;
                    build_event_code    <= event_data[46:43];
                    build_event_rows    <= event_data[42:32];
                    build_event_aborted <= (event_data[49:47] == EVENT_BUILD_ABORTED);
                end else if (event_valid) begin
                    event_ready  <= 1'b1;
                    flow_frames  <= event_data[15:0];
                    answer_latched <= 8'd0;
                    state <= S_NEXT;
                end else if (timed_out || core_in_reset) begin
                    // the packer's count is lost, so the drain waits only for what has left
                    flow_frames <= frames_out_so_far;
                    if (timed_out) begin
                        count_timeout      <= 1'b1;
                        core_reset_request <= 1'b1;
                        timeout_reset      <= 1'b1;
                        core_reset_seen    <= 1'b0;
                    end
                    results_flush  <= 1'b1;
                    flush_holdoff  <= FLUSH_HOLDOFF;
                    results_drop   <= 1'b1;
                    answer_latched <= {4'd0, CODE_TIMEOUT};
                    state <= S_NEXT;
                end
            end

            S_DRAIN: begin
                // every frame of the batch must leave before its status
                wait_count <= wait_count + 1'b1;
                if (io_in_reset) begin
                    results_flush <= 1'b0;
                    state <= S_NEXT;
                end else if (results_flush) begin
                    // A flush that runs out of time goes on after the status, and
                    // the next batch waits for it.
                    if (flush_done) begin
                        state <= S_NEXT;
                    end else if (timed_out) begin
                        count_timeout <= 1'b1;
                        state <= S_NEXT;
                    end
                end else if (frames_out_so_far >= flow_frames) begin
                    state <= S_NEXT;
                end else if (timed_out) begin
                    // drop what is left and wait again, now for the empty FIFO
                    count_timeout <= 1'b1;
                    results_flush <= 1'b1;
                    flush_holdoff <= FLUSH_HOLDOFF;
                    results_drop  <= 1'b1;
                    wait_count    <= 32'd0;
                    if (flow == FLOW_BATCH_END)
                        flow_code <= CODE_TIMEOUT;
                end
            end

            S_NEXT: begin
                wait_count <= 32'd0;
                step <= step + 1'b1;
                state <= S_IDLE;
                case (flow)
                FLOW_BUILD: begin
                    case (step)
                    4'd0: begin
                        if (flow_code != CODE_OK) begin
                            status_in <= make_status(KIND_BUILD_REFUSED, flow_code, 8'hFF, op_tile,
                                                     op_tile, 32'd0, 16'd0, op_depth);
                            status_push <= 1'b1;
                            count_build_refused <= 1'b1;
                            flow <= 4'd0;
                        end else begin
                            claim_valid <= 1'b1;
                            claim_data  <= {1'b1, 1'b0, op_area, op_tile, 1'b0, op_count};
                            state       <= S_CLAIM;
                        end
                    end
                    4'd1: begin
                        if (answer_latched != 8'd0) begin
                            status_in <= make_status(KIND_BUILD_REFUSED, answer_latched[3:0], 8'hFF,
                                                     op_tile, op_tile, 32'd0, 16'd0, op_depth);
                            status_push <= 1'b1;
                            count_build_refused <= 1'b1;
                            flow <= 4'd0;
                        end else begin
                            build_active <= 1'b1;
                            build_copy   <= target_copy;
                            build_area   <= op_area;
                            build_tile   <= op_tile;
                            build_depth  <= op_depth;
                            build_count  <= op_count;
                            copy_state[target_copy] <= BUILDING;
                            copy_stale[target_copy] <= 1'b0;
                            core_valid <= 1'b1;
                            core_data  <= {32'd0, CORE_BUILD, target_copy, op_area, op_count, op_depth,
                                           4'd0, 16'd0, 16'd0, op_tile, 162'd0, 96'd0};
                            state      <= S_CORE_SEND;
                        end
                    end
                    default: begin
                        if (answer_latched != 8'd0) begin
                            // core never took the build
                            flow_code <= CODE_TIMEOUT;
                            flow <= FLOW_BUILD_ABORT;
                            step <= 4'd1;
                            state <= S_NEXT;
                        end else begin
                            flow <= 4'd0;
                        end
                    end
                    endcase
                end

                FLOW_BATCH: begin
                    case (step)
                    4'd0: begin
                        if (flow_code != CODE_OK) begin
                            status_in <= make_status(KIND_BATCH_REFUSED, flow_code, 8'hFF, op_batch,
                                                     op_tile, 32'd0, 16'd0, 4'd0);
                            status_push <= 1'b1;
                            count_batch_refused <= 1'b1;
                            flow <= 4'd0;
                        end else begin
                            claim_valid <= 1'b1;
                            claim_data  <= {1'b1, 1'b1, op_area, op_scan, op_length};
                            state       <= S_CLAIM;
                        end
                    end
                    default: begin
                        flow <= 4'd0;
                        if (answer_latched != 8'd0) begin
                            // a failed claim leaves the area's lock as it was
                            status_in <= make_status(KIND_BATCH_REFUSED, answer_latched[3:0], 8'hFF,
                                                     op_batch, op_tile, 32'd0, 16'd0, 4'd0);
                            status_push <= 1'b1;
                            count_batch_refused <= 1'b1;
                        end else begin
                            wait_active      <= 1'b1;
                            wait_area        <= op_area;
                            wait_batch       <= op_batch;
                            wait_tile        <= op_tile;
                            wait_length      <= op_length;
                            wait_k           <= op_k;
                            wait_rotation    <= op_rotation;
                            wait_translation <= op_translation;
                            wait_radius      <= op_radius;
                        end
                    end
                    endcase
                end

                FLOW_START: begin
                    case (step)
                    4'd0: begin
                        results_drop    <= !link_up;
                        run_active      <= 1'b1;
                        run_copy        <= wait_start_copy;
                        run_area        <= wait_area;
                        run_batch       <= wait_batch;
                        run_tile        <= wait_tile;
                        run_frames_base <= frames_sent;
                        run_dropped_base <= frames_dropped;
                        run_records_base <= records_sent;
                        run_neighbors_base <= neighbors_dropped;
                        run_k           <= wait_k;
                        run_length      <= wait_length;
                        wait_active     <= 1'b0;
                        scan_valid <= 1'b1;
                        scan_data  <= {1'b1, wait_area, wait_length};
                        state      <= S_SCAN_SEND;
                    end
                    4'd1: begin
                        if (answer_latched != 8'd0) begin
                            // io never took the start, so only the claim is left to undo
                            flow_code    <= answer_latched[3:0];
                            flow_frames  <= 16'd0;
                            flow  <= FLOW_ABORT;
                            step  <= 4'd4;
                            state <= S_NEXT;
                        end else begin
                            core_valid <= 1'b1;
                            core_data  <= {wait_radius, CORE_BATCH, run_copy, 1'b0, 15'd0, copy_depth[run_copy],
                                           wait_k, wait_length, run_batch, run_tile,
                                           wait_rotation, wait_translation};
                            state      <= S_CORE_SEND;
                        end
                    end
                    default: begin
                        if (answer_latched != 8'd0) begin
                            // core never took the batch: stop the scan reader, nothing to drain
                            flow_code    <= answer_latched[3:0];
                            flow_frames  <= 16'd0;
                            flow  <= FLOW_ABORT;
                            step  <= 4'd2;
                            state <= S_NEXT;
                        end else begin
                            flow <= 4'd0;
                        end
                    end
                    endcase
                end

                FLOW_BUILD_DONE: begin
                    case (step)
                    4'd0: begin
                        claim_valid <= 1'b1;
                        claim_data  <= {1'b0, 1'b0, build_area, 16'd0, 16'd0};
                        state       <= S_CLAIM;
                    end
                    default: begin
                        build_active <= 1'b0;
                        copy_state[build_copy] <= READY;
                        copy_tile[build_copy]  <= build_tile;
                        copy_depth[build_copy] <= build_depth;
                        newest_copy <= build_copy;
                        last_depth  <= build_depth;
                        last_rows   <= flow_rows;
                        if (copy_tile[~build_copy] == build_tile && copy_state[~build_copy] == READY) begin
                            if (run_active && run_copy == ~build_copy)
                                copy_stale[~build_copy] <= 1'b1;
                            else
                                copy_state[~build_copy] <= EMPTY;
                        end
                        status_in <= make_status(KIND_BUILD_DONE, CODE_OK, {7'd0, build_copy}, build_tile,
                                                 build_tile, {17'd0, build_count}, {5'd0, flow_rows},
                                                 build_depth);
                        status_push <= 1'b1;
                        count_build_done <= 1'b1;
                        flow <= 4'd0;
                    end
                    endcase
                end

                FLOW_BUILD_ABORT: begin
                    case (step)
                    4'd0: begin
                        // stop the builder unless core has already reported or reset
                        if (core_in_reset || timeout_reset) begin
                            step  <= 4'd1;
                            state <= S_NEXT;
                        end else begin
                            core_valid <= 1'b1;
                            core_data  <= {32'd0, CORE_ABORT_BUILD, 331'd0};
                            state      <= S_CORE_SEND;
                        end
                    end
                    4'd1: begin
                        claim_valid <= 1'b1;
                        claim_data  <= {1'b0, 1'b0, build_area, 16'd0, 16'd0};
                        state       <= S_CLAIM;
                    end
                    default: begin
                        build_active <= 1'b0;
                        copy_state[build_copy] <= EMPTY;
                        status_in <= make_status(KIND_BUILD_ABORTED, flow_code, {7'd0, build_copy},
                                                 build_tile, build_tile, 32'd0, 16'd0, build_depth);
                        status_push <= 1'b1;
                        // a batch waiting for this tile ends with the build's code
                        step <= 4'd0;
                        if (wait_active && !wait_tile_in0 && !wait_tile_in1) begin
                            flow  <= FLOW_DROP_WAITING;
                            state <= S_NEXT;
                        end else begin
                            flow <= 4'd0;
                        end
                    end
                    endcase
                end

                FLOW_BATCH_END, FLOW_ABORT: begin
                    case (step)
                    4'd0: begin
                        if (flow == FLOW_ABORT && !core_in_reset && !timeout_reset) begin
                            core_valid <= 1'b1;
                            core_data  <= {32'd0, CORE_ABORT_BATCH, 331'd0};
                            state      <= S_CORE_SEND;
                        end else begin
                            if (flow == FLOW_ABORT) begin
                                flow_frames   <= frames_out_so_far;
                                results_flush <= 1'b1;
                                flush_holdoff <= FLUSH_HOLDOFF;
                                results_drop  <= 1'b1;
                            end
                            step  <= 4'd2;
                            state <= S_NEXT;
                        end
                    end
                    4'd1: begin
                        state <= S_ABORT_EVENT;
                    end
                    4'd2: begin
                        // stop the scan reader and flush its FIFO
                        scan_valid <= 1'b1;
                        scan_data  <= {1'b0, run_area, 16'd0};
                        state      <= S_SCAN_SEND;
                    end
                    4'd3: begin
                        state <= S_DRAIN;
                    end
                    4'd4: begin
                        // io counts claims, so every batch releases its own
                        claim_valid <= 1'b1;
                        claim_data  <= {1'b0, 1'b1, run_area, 16'd0, 16'd0};
                        state       <= S_CLAIM;
                    end
                    default: begin
                        run_active <= 1'b0;
                        if (copy_stale[run_copy]) begin
                            copy_stale[run_copy] <= 1'b0;
                            copy_state[run_copy] <= EMPTY;
                        end
                        // A link loss up to this point may have cost a result frame,
                        // so the batch is aborted, as it is after a drain time-out.
                        // Either way the status counts only the frames sent.
                        if (flow == FLOW_BATCH_END && flow_code == CODE_OK && !results_drop) begin
                            status_in <= make_status(KIND_BATCH_DONE, CODE_OK, {7'd0, run_copy}, run_batch,
                                                     run_tile, {16'd0, records_so_far}, frames_so_far, 4'd0);
                            count_batch_done <= 1'b1;
                        end else begin
                            status_in <= make_status(KIND_BATCH_ABORTED,
                                                     (flow == FLOW_BATCH_END && flow_code != CODE_TIMEOUT) ?
                                                         CODE_LINK_LOST : flow_code,
                                                     {7'd0, run_copy}, run_batch, run_tile,
                                                     {16'd0, records_so_far}, frames_so_far, 4'd0);
                            count_batch_aborted <= 1'b1;
                        end
                        status_in[163:128]      <= {queries_dropped_so_far, neighbors_dropped_so_far};
                        count_dropped_queries   <= queries_dropped_so_far;
                        count_dropped_neighbors <= neighbors_dropped_so_far;
                        status_push <= 1'b1;
                        step <= 4'd0;
                        if (flow == FLOW_ABORT && wait_active) begin
                            flow  <= FLOW_DROP_WAITING;
                            state <= S_NEXT;
                        end else if (flow == FLOW_ABORT && build_active && flow_code != CODE_HOST_ABORT &&
                                     flow_code != CODE_LINK_LOST) begin
                            flow  <= FLOW_BUILD_ABORT;
                            state <= S_NEXT;
                        end else begin
                            flow <= 4'd0;
                        end
                    end
                    endcase
                end

                FLOW_DROP_WAITING: begin
                    case (step)
                    4'd0: begin
                        if (!status_full) begin
                            claim_valid <= 1'b1;
                            claim_data  <= {1'b0, 1'b1, wait_area, 16'd0, 16'd0};
                            state       <= S_CLAIM;
                        end else begin
                            step  <= 4'd0;
                            state <= S_NEXT;
                        end
                    end
                    default: begin
                        wait_active <= 1'b0;
                        status_in <= make_status(KIND_BATCH_ABORTED, flow_code, 8'hFF, wait_batch,
                                                 wait_tile, 32'd0, 16'd0, 4'd0);
                        count_batch_aborted <= 1'b1;
                        status_push <= 1'b1;
                        step <= 4'd0;
                        if (build_active && (flow_code == CODE_RESET || flow_code == CODE_TIMEOUT)) begin
                            flow  <= FLOW_BUILD_ABORT;
                            state <= S_NEXT;
                        end else begin
                            flow <= 4'd0;
                        end
                    end
                    endcase
                end

                default: begin
                    flow <= 4'd0;
                end
                endcase
            end

            default: state <= S_IDLE;
            endcase
        end
    end

endmodule
