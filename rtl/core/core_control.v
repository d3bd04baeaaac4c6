// Core command dispatch: takes build, batch and abort commands from the
// sequencer, starts the tree builder, the search lanes and the packer, and
// returns exactly one event for each build or batch that ends. An abort asked
// for by the sequencer returns an event only for a batch that has not yet
// reported, because the sequencer waits for that one alone, and a DONE that
// meets the abort ends the batch in its place.
module core_control (
    input  wire         clk,
    input  wire         rst,

    // commands from the sequencer
    input  wire         cmd_valid,
    output reg          cmd_ready,
    input  wire [365:0] cmd_data,

    // events to the sequencer
    output reg          event_valid,
    input  wire         event_ready,
    output reg  [49:0]  event_data,

    // tree builder
    output reg          build_valid,
    input  wire         build_ready,
    output reg          build_copy,
    output reg          build_area,
    output reg  [14:0]  build_count,
    output reg  [3:0]   build_depth,
    output reg          build_abort,
    input  wire         build_done,
    input  wire [7:0]   build_code,
    input  wire [10:0]  build_rows,

    // search lanes
    output reg          batch_valid,
    input  wire         batch_ready,
    output reg          batch_copy,
    output reg  [3:0]   batch_depth,
    output reg  [3:0]   batch_k,
    output reg  [15:0]  batch_length,
    output reg  [15:0]  batch_number,
    output reg  [15:0]  batch_tile,
    output reg  [161:0] batch_rotation,
    output reg  [95:0]  batch_translation,
    output reg  [31:0]  batch_radius,
    output reg          batch_abort,
    input  wire         search_busy,

    // packer
    output reg          pack_start,
    output reg          pack_abort,
    input  wire         pack_busy,
    input  wire         pack_done,
    input  wire [15:0]  pack_records,
    input  wire [15:0]  pack_frames
);

    localparam OP_BUILD       = 3'd1;
    localparam OP_BATCH       = 3'd2;
    localparam OP_ABORT_BATCH = 3'd3;
    localparam OP_ABORT_BUILD = 3'd4;

    localparam EVENT_BUILD_DONE    = 3'd1;
    localparam EVENT_BATCH_DONE    = 3'd2;
    localparam EVENT_BATCH_ABORTED = 3'd3;
    localparam EVENT_BUILD_ABORTED = 3'd4;

    wire [2:0] op = cmd_data[333:331];

    // one pending event of each kind
    reg        build_event;
    reg [49:0] build_event_data;
    reg        batch_event;
    reg [49:0] batch_event_data;
    reg        abort_wait;
    reg [2:0]  abort_delay;

    // from the batch's start until its one event is queued
    reg        batch_live;

    always @(posedge clk) begin
        if (rst) begin
            cmd_ready   <= 1'b0;
            event_valid <= 1'b0;
            build_valid <= 1'b0;
            build_abort <= 1'b0;
            batch_valid <= 1'b0;
            batch_abort <= 1'b0;
            pack_start  <= 1'b0;
            pack_abort  <= 1'b0;
            build_event <= 1'b0;
            batch_event <= 1'b0;
            abort_wait  <= 1'b0;
            abort_delay <= 3'd0;
            batch_live  <= 1'b0;
        end else begin
            cmd_ready   <= 1'b0;
            build_abort <= 1'b0;
            batch_abort <= 1'b0;
            pack_start  <= 1'b0;
            pack_abort  <= 1'b0;

            // commands
            if (cmd_valid && !cmd_ready && !build_valid && !batch_valid) begin
                case (op)
                    OP_BUILD: begin
                        build_valid <= 1'b1;
                        build_copy  <= cmd_data[330];
                        build_area  <= cmd_data[329];
                        build_count <= cmd_data[328:314];
                        build_depth <= cmd_data[313:310];
                    end
                    OP_BATCH: begin
                        batch_valid       <= 1'b1;
                        batch_copy        <= cmd_data[330];
                        batch_depth       <= cmd_data[313:310];
                        batch_k           <= cmd_data[309:306];
                        batch_length      <= cmd_data[305:290];
                        batch_number      <= cmd_data[289:274];
                        batch_tile        <= cmd_data[273:258];
                        batch_rotation    <= cmd_data[257:96];
                        batch_translation <= cmd_data[95:0];
                        batch_radius      <= cmd_data[365:334];
                    end
                    OP_ABORT_BATCH: begin
                        cmd_ready <= 1'b1;
                        if (batch_live && !pack_done) begin
                            batch_abort <= 1'b1;
                            pack_abort  <= 1'b1;
                            abort_wait  <= 1'b1;
                            abort_delay <= 3'd0;
                        end
                    end
                    OP_ABORT_BUILD: begin
                        cmd_ready   <= 1'b1;
                        build_abort <= 1'b1;
                    end
                    default: cmd_ready <= 1'b1;
                endcase
            end

            if (build_valid && build_ready) begin
                build_valid <= 1'b0;
                cmd_ready   <= 1'b1;
            end

            if (batch_valid && batch_ready) begin
                batch_valid <= 1'b0;
                batch_live  <= 1'b1;
                pack_start  <= 1'b1;
                cmd_ready   <= 1'b1;
            end

            // events out, batch first; a completion in the same cycle is kept below
            if (event_valid && event_ready)
                event_valid <= 1'b0;
            if (!event_valid || event_ready) begin
                if (batch_event) begin
                    event_valid <= 1'b1;
                    event_data  <= batch_event_data;
                    batch_event <= 1'b0;
                end else if (build_event) begin
                    event_valid <= 1'b1;
                    event_data  <= build_event_data;
                    build_event <= 1'b0;
                end
            end

            // completions
            if (build_done && !build_abort) begin
                build_event      <= 1'b1;
                build_event_data <= {(build_code == 8'd0) ? EVENT_BUILD_DONE : EVENT_BUILD_ABORTED,
                                     build_code[3:0], build_rows, 32'd0};
            end

            if (pack_done && batch_live) begin
                batch_live       <= 1'b0;
                abort_wait       <= 1'b0;
                batch_event      <= 1'b1;
                batch_event_data <= {EVENT_BATCH_DONE, 4'd0, 11'd0, pack_records, pack_frames};
            end

            // an abort is reported once the lanes and the packer have let go of the batch
            if (abort_wait && !pack_done) begin
                abort_delay <= abort_delay + 1'b1;
                if (abort_delay == 3'd7 && !search_busy && !pack_busy) begin
                    abort_wait       <= 1'b0;
                    batch_live       <= 1'b0;
                    batch_event      <= 1'b1;
                    batch_event_data <= {EVENT_BATCH_ABORTED, 4'd0, 11'd0, pack_records, pack_frames};
                end else if (abort_delay == 3'd7) begin
                    abort_delay <= 3'd7;
                end
            end
        end
    end

endmodule
