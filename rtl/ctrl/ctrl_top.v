// Control domain: host commands, registers, counters, sequencer, MDIO, watchdog
module ctrl_top #(
    parameter PHY_RESET_CYCLES = 500000,
    parameter MDIO_POLL_CYCLES = 50000,
    parameter RX_WATCHDOG_CYCLES = 50
) (
    input  wire         clk,
    input  wire         rst,

    // host commands and engine messages, {last, byte}
    input  wire         host_valid,
    output wire         host_ready,
    input  wire [8:0]   host_data,
    input  wire         host_held,
    output wire         engine_valid,
    input  wire         engine_ready,
    output wire [8:0]   engine_data,

    // configuration for io
    output wire [47:0]  mac_address,
    output wire [31:0]  ip_address,
    output wire [15:0]  udp_port,
    output reg          config_changed,

    // area claims and scan reader in io
    output wire         claim_valid,
    input  wire         claim_ready,
    output wire [34:0]  claim_data,
    input  wire         answer_valid,
    output wire         answer_ready,
    input  wire [7:0]   answer_code,
    output wire         scan_valid,
    input  wire         scan_ready,
    output wire [17:0]  scan_data,

    // core commands and events
    output wire         core_valid,
    input  wire         core_ready,
    output wire [365:0] core_data,
    input  wire         event_valid,
    output wire         event_ready,
    input  wire [49:0]  event_data,

    // io and core state, already in this domain
    input  wire [15:0]  frames_sent,
    input  wire [15:0]  frames_dropped,
    input  wire [15:0]  records_sent,
    input  wire [19:0]  neighbors_dropped,
    input  wire         results_clear,
    input  wire         io_in_reset,
    input  wire         core_in_reset,
    input  wire         inband_link,
    input  wire         data_refused,
    input  wire [1:0]   data_refused_area,
    input  wire [32*11-1:0] io_counters,

    // result drop in io and the core reset request
    output wire         results_drop,
    output wire         core_reset_request,

    // RX clock watch
    input  wire         rx_toggle,
    output wire         rx_reset_request,

    // PHY management
    output wire         phy_reset_n,
    output wire         mdc,
    output wire         mdio_out,
    output wire         mdio_oe,
    input  wire         mdio_in
);

    // registers
    reg [15:0] mac_high;
    reg [31:0] mac_low;
    reg [31:0] ip_register;
    reg [15:0] port_register;
    reg        poll_enable;
    reg [31:0] timeout_register;
    reg [31:0] radius_register;
    reg        abort_strobe;
    reg        mdio_start;
    reg        mdio_read;
    reg [4:0]  mdio_phy;
    reg [4:0]  mdio_register;
    reg [15:0] mdio_write_data;

    assign mac_address = {mac_high, mac_low};
    assign ip_address  = ip_register;
    assign udp_port    = port_register;

    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    reg  [31:0] reg_read_data;

    // host command handling
    wire         cmd_valid;
    wire         cmd_ready;
    wire [1:0]   cmd_op;
    wire [7:0]   cmd_area;
    wire [15:0]  cmd_tile;
    wire [15:0]  cmd_count;
    wire [7:0]   cmd_depth;
    wire [15:0]  cmd_batch;
    wire [15:0]  cmd_scan;
    wire [15:0]  cmd_length;
    wire [7:0]   cmd_k;
    wire [287:0] cmd_rotation;
    wire [95:0]  cmd_translation;
    wire         status_valid;
    wire         status_ready;
    wire [163:0] status_record;
    wire         count_bad_message;

    reg  [31:0]  counter_aborted;
    // refusals counted from their pulses, so a status frame never runs ahead of its count
    reg  [15:0]  refusals_seen;

    ctrl_host host (
        .clk(clk), .rst(rst),
        .in_valid(host_valid), .in_ready(host_ready), .in_data(host_data), .in_held(host_held),
        .out_valid(engine_valid), .out_ready(engine_ready), .out_data(engine_data),
        .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_area(cmd_area),
        .cmd_tile(cmd_tile), .cmd_count(cmd_count), .cmd_depth(cmd_depth), .cmd_batch(cmd_batch),
        .cmd_scan(cmd_scan), .cmd_length(cmd_length), .cmd_k(cmd_k),
        .cmd_rotation(cmd_rotation), .cmd_translation(cmd_translation),
        .status_valid(status_valid), .status_ready(status_ready), .status_record(status_record),
        .aborts_total(counter_aborted[15:0]), .refused_total(refusals_seen),
        .count_bad_message(count_bad_message)
    );

    // link state
    wire rx_running;
    wire rx_stop_event;
    wire mdio_link;
    wire mdio_busy;
    wire [15:0] mdio_read_data;

    rx_watchdog #(.LIMIT_CYCLES(RX_WATCHDOG_CYCLES)) watchdog (
        .clk(clk), .rst(rst), .rx_toggle(rx_toggle),
        .rx_running(rx_running), .stop_event(rx_stop_event)
    );

    // After a drop the link comes back only on a poll that started with the
    // in-band link already up, so a poll that was under way during the outage
    // cannot take it down a second time.
    wire mdio_poll_start;
    wire mdio_poll_done;
    reg  poll_armed;
    reg  poll_confirmed;
    wire inband_up = rx_running && inband_link;

    always @(posedge clk) begin
        if (rst) begin
            poll_armed     <= 1'b0;
            poll_confirmed <= 1'b0;
        end else begin
            if (!inband_up) begin
                poll_armed     <= 1'b0;
                poll_confirmed <= 1'b0;
            end else if (mdio_poll_start) begin
                poll_armed <= 1'b1;
            end
            if (inband_up && mdio_poll_done)
                poll_confirmed <= poll_armed && mdio_link;
        end
    end

    wire link_up = inband_up && (!poll_enable || poll_confirmed);
    assign rx_reset_request = !rx_running;

    // sequencer
    wire [1:0]  copy0_state;
    wire [1:0]  copy1_state;
    wire [15:0] copy0_tile;
    wire [15:0] copy1_tile;
    wire [3:0]  last_depth;
    wire [10:0] last_rows;
    wire        batch_running;
    wire        batch_waiting;
    wire        build_running;
    wire [3:0]  areas_complete;
    wire        count_build_done;
    wire        count_build_refused;
    wire        count_batch_done;
    wire        count_batch_refused;
    wire        count_batch_aborted;
    wire        count_timeout;
    wire        count_link_drop;
    wire [15:0] count_dropped_queries;
    wire [19:0] count_dropped_neighbors;

    sequencer sequencer (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_area(cmd_area),
        .cmd_tile(cmd_tile), .cmd_count(cmd_count), .cmd_depth(cmd_depth), .cmd_batch(cmd_batch),
        .cmd_scan(cmd_scan), .cmd_length(cmd_length), .cmd_k(cmd_k),
        .cmd_rotation(cmd_rotation), .cmd_translation(cmd_translation),
        .register_abort(abort_strobe), .link_up(link_up), .timeout_cycles(timeout_register),
        .radius_squared(radius_register),
        .io_in_reset(io_in_reset), .core_in_reset(core_in_reset),
        .claim_valid(claim_valid), .claim_ready(claim_ready), .claim_data(claim_data),
        .answer_valid(answer_valid), .answer_ready(answer_ready), .answer_code(answer_code),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_data(scan_data),
        .core_valid(core_valid), .core_ready(core_ready), .core_data(core_data),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .frames_sent(frames_sent), .frames_dropped(frames_dropped),
        .records_sent(records_sent), .neighbors_dropped(neighbors_dropped),
        .results_clear(results_clear), .results_drop(results_drop), .core_reset_request(core_reset_request),
        .data_refused(data_refused), .data_refused_area(data_refused_area),
        .status_valid(status_valid), .status_ready(status_ready), .status_record(status_record),
        .copy0_state(copy0_state), .copy1_state(copy1_state),
        .copy0_tile(copy0_tile), .copy1_tile(copy1_tile),
        .last_depth(last_depth), .last_rows(last_rows),
        .batch_running(batch_running), .batch_waiting(batch_waiting), .build_running(build_running),
        .areas_complete(areas_complete),
        .count_build_done(count_build_done), .count_build_refused(count_build_refused),
        .count_batch_done(count_batch_done), .count_batch_refused(count_batch_refused),
        .count_batch_aborted(count_batch_aborted), .count_timeout(count_timeout),
        .count_link_drop(count_link_drop),
        .count_dropped_queries(count_dropped_queries), .count_dropped_neighbors(count_dropped_neighbors)
    );

    // PHY management
    mdio_master #(.POLL_CYCLES(MDIO_POLL_CYCLES)) mdio (
        .clk(clk), .rst(rst),
        .command_start(mdio_start), .command_read(mdio_read), .command_phy(mdio_phy),
        .command_register(mdio_register), .command_data(mdio_write_data),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .poll_enable(poll_enable), .link_up(mdio_link),
        .poll_start(mdio_poll_start), .poll_done(mdio_poll_done),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
    );

    reg [31:0] phy_reset_count;
    assign phy_reset_n = (phy_reset_count == 32'd0);

    // local counters
    reg [31:0] counter_builds_done;
    reg [31:0] counter_builds_refused;
    reg [31:0] counter_batches_done;
    reg [31:0] counter_batches_refused;
    reg [31:0] counter_link_drops;
    reg [31:0] counter_rx_stops;
    reg [31:0] counter_timeouts;
    reg [31:0] counter_io_resets;
    reg [31:0] counter_core_resets;
    reg [31:0] counter_bad_messages;
    reg [31:0] counter_dropped_queries;
    reg [31:0] counter_dropped_neighbors;
    reg        io_reset_last;
    reg        core_reset_last;

    always @(posedge clk) begin
        if (rst) begin
            counter_builds_done     <= 32'd0;
            counter_builds_refused  <= 32'd0;
            counter_batches_done    <= 32'd0;
            counter_batches_refused <= 32'd0;
            counter_aborted         <= 32'd0;
            counter_link_drops      <= 32'd0;
            counter_rx_stops        <= 32'd0;
            counter_timeouts        <= 32'd0;
            counter_io_resets       <= 32'd0;
            counter_core_resets     <= 32'd0;
            counter_bad_messages    <= 32'd0;
            counter_dropped_queries   <= 32'd0;
            counter_dropped_neighbors <= 32'd0;
            refusals_seen           <= 16'd0;
            io_reset_last           <= 1'b1;
            core_reset_last         <= 1'b1;
        end else begin
            io_reset_last   <= io_in_reset;
            core_reset_last <= core_in_reset;
            counter_builds_done     <= counter_builds_done + count_build_done;
            counter_builds_refused  <= counter_builds_refused + count_build_refused;
            counter_batches_done    <= counter_batches_done + count_batch_done;
            counter_batches_refused <= counter_batches_refused + count_batch_refused;
            counter_aborted         <= counter_aborted + count_batch_aborted;
            counter_link_drops      <= counter_link_drops + count_link_drop;
            counter_rx_stops        <= counter_rx_stops + rx_stop_event;
            counter_timeouts        <= counter_timeouts + count_timeout;
            counter_bad_messages    <= counter_bad_messages + count_bad_message;
            counter_dropped_queries   <= counter_dropped_queries + {16'd0, count_dropped_queries};
            counter_dropped_neighbors <= counter_dropped_neighbors + {12'd0, count_dropped_neighbors};
            refusals_seen           <= refusals_seen + data_refused;
            // power-on resets are not counted
            if (io_in_reset && !io_reset_last)
                counter_io_resets <= counter_io_resets + 1'b1;
            if (core_in_reset && !core_reset_last)
                counter_core_resets <= counter_core_resets + 1'b1;
        end
    end

    // register writes
    always @(posedge clk) begin
        if (rst) begin
            mac_high         <= 16'h024E;
            mac_low          <= 32'h4B4E4E01;
            ip_register      <= 32'hC0A80A02;
            port_register    <= 16'h4E4E;
            poll_enable      <= 1'b1;
            timeout_register <= 32'd50000;
            radius_register  <= 32'hFFFFFFFF;
            abort_strobe     <= 1'b0;
            mdio_start       <= 1'b0;
            mdio_read        <= 1'b0;
            mdio_phy         <= 5'd0;
            mdio_register    <= 5'd0;
            mdio_write_data  <= 16'd0;
            phy_reset_count  <= PHY_RESET_CYCLES;
            config_changed   <= 1'b0;
        end else begin
            abort_strobe <= 1'b0;
            mdio_start   <= 1'b0;
            if (phy_reset_count != 32'd0)
                phy_reset_count <= phy_reset_count - 1'b1;
            // io takes a new station address once this toggle has settled
            if (reg_write && reg_address >= 16'h0010 && reg_address <= 16'h001C)
                config_changed <= ~config_changed;

            if (reg_write) begin
                case (reg_address)
                    16'h0010: mac_high      <= reg_write_data[15:0];
                    16'h0014: mac_low       <= reg_write_data;
                    16'h0018: ip_register   <= reg_write_data;
                    16'h001C: port_register <= reg_write_data[15:0];
                    16'h002C: begin
                        abort_strobe <= reg_write_data[0];
                        poll_enable  <= reg_write_data[1];
                    end
                    16'h0030: begin
                        mdio_start      <= reg_write_data[31];
                        mdio_read       <= reg_write_data[26];
                        mdio_phy        <= reg_write_data[25:21];
                        mdio_register   <= reg_write_data[20:16];
                        mdio_write_data <= reg_write_data[15:0];
                    end
                    16'h0040: timeout_register <= reg_write_data;
                    16'h0044: radius_register  <= reg_write_data;
                    default: ;
                endcase
            end
        end
    end

    // register reads
    wire [31:0] status_word = {17'd0, core_in_reset, io_in_reset, areas_complete, copy1_state, copy0_state,
                               build_running, batch_waiting, batch_running, rx_running, link_up};

    always @(*) begin
        case (reg_address)
            16'h0000: reg_read_data = 32'h4E4B4E4E;
            16'h0004: reg_read_data = 32'h00010004;
            16'h0010: reg_read_data = {16'd0, mac_high};
            16'h0014: reg_read_data = mac_low;
            16'h0018: reg_read_data = ip_register;
            16'h001C: reg_read_data = {16'd0, port_register};
            16'h0020: reg_read_data = status_word;
            16'h0024: reg_read_data = {(copy1_state == 2'd0) ? 16'd0 : copy1_tile,
                                       (copy0_state == 2'd0) ? 16'd0 : copy0_tile};
            16'h0028: reg_read_data = {5'd0, last_rows, 12'd0, last_depth};
            16'h002C: reg_read_data = {30'd0, poll_enable, 1'b0};
            16'h0030: reg_read_data = {mdio_start, 4'd0, mdio_read, mdio_phy, mdio_register, mdio_write_data};
            16'h0034: reg_read_data = {mdio_busy, 15'd0, mdio_read_data};
            16'h0040: reg_read_data = timeout_register;
            16'h0044: reg_read_data = radius_register;
            16'h0100: reg_read_data = io_counters[32*0 +: 32];
            16'h0104: reg_read_data = io_counters[32*1 +: 32];
            16'h0108: reg_read_data = io_counters[32*2 +: 32];
            16'h010C: reg_read_data = io_counters[32*3 +: 32] + counter_bad_messages;
            16'h0110: reg_read_data = io_counters[32*4 +: 32];
            16'h0114: reg_read_data = io_counters[32*5 +: 32];
            16'h0118: reg_read_data = io_counters[32*6 +: 32];
            16'h011C: reg_read_data = io_counters[32*7 +: 32];
            16'h0120: reg_read_data = counter_builds_done;
            16'h0124: reg_read_data = counter_builds_refused;
            16'h0128: reg_read_data = counter_batches_done;
            16'h012C: reg_read_data = counter_batches_refused;
            16'h0130: reg_read_data = counter_aborted;
            16'h0134: reg_read_data = io_counters[32*8 +: 32];
            16'h0138: reg_read_data = io_counters[32*9 +: 32];
            16'h013C: reg_read_data = counter_link_drops;
            16'h0140: reg_read_data = counter_rx_stops;
            16'h0144: reg_read_data = io_counters[32*10 +: 32];
            16'h0148: reg_read_data = counter_timeouts;
            16'h014C: reg_read_data = counter_io_resets;
            16'h0150: reg_read_data = counter_core_resets;
            16'h0154: reg_read_data = counter_dropped_queries;
            16'h0158: reg_read_data = counter_dropped_neighbors;
            default:  reg_read_data = 32'd0;
        endcase
    end

endmodule
