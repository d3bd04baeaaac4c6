// Top-level testbench of novella_knn_top, driven by the case files of scripts/tb_cases.py
`timescale 1ns / 1fs
`include "tb_config.vh"

module tb_top;

    // case files
    reg [8*400-1:0] case_dir;
    reg [8*64-1:0]  case_name;
    reg [8*480-1:0] path;

    reg [7:0]  host_mem [0:`TB_HOST_BYTES-1];
    reg [7:0]  expect_mem [0:`TB_EXPECT_BYTES-1];
    reg [31:0] script [0:`TB_SCRIPT_WORDS-1];
    reg [31:0] entries [0:`TB_ENTRY_WORDS-1];
    reg [31:0] checks [0:`TB_CHECK_WORDS-1];
    reg [7:0]  idents [0:63];
    reg [31:0] sizes [0:7];

    integer command_count;
    integer entry_count;
    integer check_count;

    // clocks and reset
    reg clk_25m = 1'b0;
    always #20 clk_25m = ~clk_25m;
    reg board_reset_n = 1'b0;

    // pins
    wire        phy_rxc;
    wire        phy_rx_ctl;
    wire [3:0]  phy_rxd;
    wire        phy_txc;
    wire        phy_tx_ctl;
    wire [3:0]  phy_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] sdram_dq;

    pullup (phy_mdio);

    novella_knn_top
`ifndef TB_NO_SIM_SHORT
        #(.SIM_SHORT(1))
`endif
        dut (
        .clk_25m(clk_25m), .board_reset_n(board_reset_n),
        .phy_rxc(phy_rxc), .phy_rx_ctl(phy_rx_ctl), .phy_rxd(phy_rxd),
        .phy_txc(phy_txc), .phy_tx_ctl(phy_tx_ctl), .phy_txd(phy_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    // PHY
    reg         link_request = 1'b1;
    reg         rxc_enable = 1'b1;
    reg  [31:0] drift_center = 0;
    reg  [31:0] drift_step = 0;
    reg  [31:0] drift_limit = 100000;
    reg         send_toggle = 1'b0;
    reg  [15:0] send_length = 0;
    reg  [15:0] send_flags = 0;
    reg  [15:0] send_gap = 12;
    reg  [31:0] send_base = 0;
    wire [15:0] send_index;
    wire [31:0] sent_count;
    wire        sent_delivered;
    wire        link_up;
    wire        tx_strobe;
    wire [31:0] tx_event;
    wire [1:0]  tx_kind;
    wire [7:0]  tx_byte;
    wire [15:0] tx_status;
    wire [15:0] tx_length;
    wire [31:0] phy_errors;
    wire [7:0]  send_byte = host_mem[send_base + send_index];

    phy_model #(.TX_SAMPLE_DELAY_NS(`TB_PHY_TX_DELAY_NS), .RESET_MIN_NS(`TB_PHY_RESET_MIN_NS),
                .RESET_TO_LINK_NS(2000.0), .SEED(5)) phy (
        .rxc(phy_rxc), .rx_ctl(phy_rx_ctl), .rxd(phy_rxd),
        .txc(phy_txc), .tx_ctl(phy_tx_ctl), .txd(phy_txd),
        .mdc(phy_mdc), .mdio(phy_mdio), .reset_n(phy_reset_n),
        .link_request(link_request), .rxc_enable(rxc_enable),
        .drift_center_ppb(drift_center), .drift_step_ppb(drift_step), .drift_limit_ppb(drift_limit),
        .link_up(link_up),
        .send_toggle(send_toggle), .send_length(send_length), .send_flags(send_flags),
        .send_gap(send_gap), .send_byte(send_byte), .send_index(send_index),
        .sent_count(sent_count), .sent_delivered(sent_delivered),
        .tx_strobe(tx_strobe), .tx_event(tx_event), .tx_kind(tx_kind), .tx_byte(tx_byte),
        .tx_status(tx_status), .tx_length(tx_length), .error_count(phy_errors));

    // SDRAM
    wire [31:0] sdram_errors;
    wire        sdram_initialized;

    sdram_check_model #(.INIT_PAUSE_NS(`TB_SDRAM_PAUSE_NS), .ROW_BITS_MODELED(`TB_SDRAM_ROW_BITS),
                        .STOP_ON_ERROR(0)) sdram (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
        .dq(sdram_dq), .error_count(sdram_errors), .initialized(sdram_initialized));

    // results of the checks
    integer passed = 0;
    integer failed = 0;
    integer reported = 0;
    integer step_number = 0;
    reg     case_over = 1'b0;
    reg     aborted = 1'b0;

    // Result frames print three mismatches each, so that one bad batch cannot
    // hide the other failures of the case.
    integer frame_reported = 0;
    reg     in_result = 1'b0;

    task note_fail(input [8*200-1:0] text);
        begin
            failed = failed + 1;
            if (in_result && frame_reported >= 3) begin
                if (frame_reported == 3)
                    $display("FAIL %0s step %0d: further mismatches in this result frame counted, not printed",
                             case_name, step_number);
            end else if (reported < 400) begin
                $display("FAIL %0s step %0d: %0s (at %0t)", case_name, step_number, text, $realtime);
            end else if (reported == 400) begin
                $display("FAIL %0s: further failures counted but not printed", case_name);
            end
            if (in_result)
                frame_reported = frame_reported + 1;
            if (!in_result || frame_reported <= 4)
                reported = reported + 1;
        end
    endtask

    reg [8*200-1:0] text;

    // tallies kept by the testbench: good host frames delivered, bad-FCS host
    // frames delivered, frames seen from the FPGA, result frames seen,
    // BUILD_REFUSED frames seen, and the dropped queries and dropped neighbors
    // of the batch end statuses seen
    integer tally [0:7];
    integer tally_snap [0:16383];
    integer t;
    initial
        for (t = 0; t < 8; t = t + 1)
            tally[t] = 0;

    // expected entries
    reg     matched [0:16383];
    integer group_missing [0:4095];
    integer open_group = -1;
    integer first_incomplete = 0;
    integer result_next = 0;
    integer batch_frames [0:65535];
    integer batch_records [0:65535];

    // Per batch number since its BATCH message: the next sequence number the
    // host must see, whether its end status has arrived, and when its first
    // result frame began on the wire.
    integer batch_next [0:65535];
    reg     batch_ended [0:65535];
    real    first_result_start [0:65535];
    integer slots [0:63];
    real    group_done_time [0:4095];
    real    last_result_time [0:65535];

    function integer entry_word(input integer entry, input integer word);
        entry_word = entries[entry * 8 + word];
    endfunction

    // a window in which io is reset and a transmitted frame may be cut
    real    disrupt_from = -1.0;
    real    disrupt_to = -1.0;
    integer excused_errors = 0;

    task disruption(input integer length_ns);
        begin
            disrupt_from = $realtime;
            disrupt_to = $realtime + length_ns + 5000.0;
        end
    endtask

    // +show_frames prints every frame from the engine
    reg show_frames = 1'b0;
    initial show_frames = $test$plusargs("show_frames");

    // UDP payloads from the engine, one line of hex each, for the host's check of
    // the case's batches; "end" closes a run that finished
    integer received_file = 0;

    // received frame
    reg [7:0]  frame [0:2047];
    integer    frame_bytes = 0;
    integer    frames_seen = 0;
    real       frame_start_time = 0.0;
    reg        x_watch = 1'b0;

    // result frames of one batch from a mark: the ABORT sent (kind 0) or core
    // entering reset (kind 1)
    integer    mark_batch = -1;
    integer    mark_kind = 0;
    reg        mark_at_core_reset = 1'b0;
    integer    frames_at_mark = 0;
    real       frame_mark_time = 0.0;
    integer    frames_begun_after_mark = 0;
    integer    frames_after_most = -1;

    // per core-reset mark, its batch and how long after it the batch's next result frame began
    real       begun_delay [0:63];
    integer    begun_batch [0:63];
    integer    begun_marks = 0;

    // poll responses
    integer poll_responses = 0;
    reg [31:0] poll_value = 0;

    function [31:0] frame_field(input integer offset, input integer width);
        integer i;
        reg [31:0] value;
        begin
            value = 0;
            for (i = 0; i < width; i = i + 1)
                value = (value << 8) | frame[offset + i];
            frame_field = value;
        end
    endfunction

    function [31:0] expect_field(input integer base, input integer offset, input integer width);
        integer i;
        reg [31:0] value;
        begin
            value = 0;
            for (i = 0; i < width; i = i + 1)
                value = (value << 8) | expect_mem[base + offset + i];
            expect_field = value;
        end
    endfunction

    function [15:0] ones_sum(input integer start, input integer count);
        integer i;
        reg [31:0] sum;
        begin
            sum = 0;
            for (i = 0; i < count; i = i + 2)
                sum = sum + {frame[start + i], frame[start + i + 1]};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            ones_sum = sum[15:0];
        end
    endfunction

    reg [8*24-1:0] field_label;

    task name_field(input [7:0] kind, input integer offset);
        begin
            if (kind == 8'hA0) begin
                case (offset)
                    0: field_label = "type";
                    1: field_label = "kind";
                    2: field_label = "code";
                    3: field_label = "copy";
                    4: field_label = "id";
                    6: field_label = "tile id";
                    8: field_label = "count";
                    12: field_label = "frames";
                    14: field_label = "depth";
                    16: field_label = "aborts";
                    18: field_label = "refused";
                    20: field_label = "dropped queries";
                    24: field_label = "dropped neighbors";
                    default: field_label = "pad";
                endcase
            end else if (kind == 8'h82 || kind == 8'h81) begin
                case (offset)
                    0: field_label = "type";
                    1: field_label = "n";
                    2: field_label = "tag";
                    default: $sformat(field_label, "data[%0d]", (offset - 4) / 4);
                endcase
            end else begin
                $sformat(field_label, "byte %0d", offset);
            end
        end
    endtask

    // headers of a frame from the engine: Ethernet, IPv4, UDP
    integer payload_start;
    integer payload_length;

    task check_headers(input integer destination, input check_destination, output ok);
        reg [8*120-1:0] problem;
        integer i;
        integer ip_length;
        integer udp_length;
        begin
            problem = "";
            for (i = 0; i < 6; i = i + 1) begin
                if (frame[6 + i] !== idents[i])
                    problem = "source MAC";
                if (check_destination && frame[i] !== idents[16 * destination + i])
                    problem = "destination MAC";
            end
            ip_length = {frame[16], frame[17]};
            udp_length = {frame[38], frame[39]};
            if ({frame[12], frame[13]} != 16'h0800)
                problem = "ethertype";
            else if (frame[14] != 8'h45)
                problem = "IPv4 version or header length";
            else if (ip_length < 28 || ip_length + 14 > frame_bytes)
                problem = "IPv4 total length";
            else if (frame[23] != 8'd17)
                problem = "IPv4 protocol";
            else if (({frame[20], frame[21]} & 16'h3FFF) != 0)
                problem = "IPv4 fragment fields";
            else if (ones_sum(14, 20) != 16'hFFFF)
                problem = "IPv4 header checksum";
            else if ({frame[26], frame[27], frame[28], frame[29]} !== {idents[6], idents[7], idents[8], idents[9]})
                problem = "IPv4 source address";
            else if (check_destination && {frame[30], frame[31], frame[32], frame[33]} !==
                     {idents[16 * destination + 6], idents[16 * destination + 7],
                      idents[16 * destination + 8], idents[16 * destination + 9]})
                problem = "IPv4 destination address";
            else if ({frame[34], frame[35]} !== {idents[10], idents[11]})
                problem = "UDP source port";
            else if (check_destination && {frame[36], frame[37]} !==
                     {idents[16 * destination + 10], idents[16 * destination + 11]})
                problem = "UDP destination port";
            else if (udp_length != ip_length - 20)
                problem = "UDP length";
            else if ({frame[40], frame[41]} != 16'h0000)
                problem = "UDP checksum not zero";
            ok = (problem == "");
            if (ok) begin
                passed = passed + 1;
            end else begin
                $sformat(text, "frame %0d from the engine: bad %0s", frames_seen, problem);
                note_fail(text);
            end
        end
    endtask

    // one field check of a message against its entry
    task apply_check(input integer entry, input integer index, input [7:0] kind);
        reg [31:0] word;
        integer offset;
        integer width;
        integer mode;
        reg [31:0] got;
        reg [31:0] want;
        reg [31:0] value;
        reg [31:0] aux;
        reg [31:0] aux2;
        integer row;
        reg ok;
        begin
            word = checks[index * 4];
            offset = word[15:0];
            width = word[23:16];
            mode = word[31:24];
            value = checks[index * 4 + 1];
            aux = checks[index * 4 + 2];
            aux2 = checks[index * 4 + 3];
            got = (offset + width <= payload_length) ? frame_field(payload_start + offset, width) : 32'hDEADDEAD;
            want = value;
            ok = 1'b1;
            case (mode)
                0: ok = (got == value);
                2: slots[value] = got;
                3: begin
                    want = slots[value] + aux;
                    ok = (got >= want && got <= slots[value] + aux2);
                end
                4: begin
                    want = value;
                    ok = ((got & aux) == value);
                    got = got & aux;
                end
                5: ok = (got >= value && got <= aux);
                6: ok = (got == value || got == aux);
                7: begin
                    want = batch_frames[value];
                    ok = aux ? (got == want) : (got >= want);
                end
                // column aux of the row of a table in the expected bytes that the frames field picks
                8: begin
                    row = frame_field(payload_start + 12, 2);
                    if (row < aux2) begin
                        want = expect_field(value, (row * 3 + aux) * 4, 4);
                        ok = (got == want);
                    end else begin
                        want = 32'hFFFFFFFF;
                        ok = 1'b0;
                    end
                end
                9: begin
                    want = tally_snap[aux2 * 8 + value] + aux;
                    ok = (got == want);
                end
                // two counters' changes that must add up
                11: begin
                    want = aux;
                    got = got - slots[value] + slots[aux2];
                    ok = (got == want);
                end
                12: slots[aux2] = got - slots[value];
                default: ;
            endcase
            if (mode != 2 && mode != 10 && mode != 12) begin
                if (ok) begin
                    passed = passed + 1;
                end else begin
                    name_field(kind, offset);
                    if (mode == 5)
                        $sformat(text, "expected entry %0d (step %0d), frame %0d, field %0s: got %0d, expected %0d to %0d",
                                 entry, entry_word(entry, 7), frames_seen, field_label, got, value, aux);
                    else if (mode == 6)
                        $sformat(text, "expected entry %0d (step %0d), frame %0d, field %0s: got %0d, expected %0d or %0d",
                                 entry, entry_word(entry, 7), frames_seen, field_label, got, value, aux);
                    else
                        $sformat(text, "expected entry %0d (step %0d), frame %0d, field %0s: got %0d (0x%0h), expected %0d (0x%0h)",
                                 entry, entry_word(entry, 7), frames_seen, field_label, got, got, want, want);
                    note_fail(text);
                end
            end
        end
    endtask

    // An entry flagged 0x400 and the next one (flagged 0x800) are two outcomes
    // of which exactly one must arrive, so the first to match closes both.
    function counted_entry(input integer entry);
        counted_entry = !optional_entry(entry) && !(entries[entry * 8] & 32'h800);
    endfunction

    task mark_matched(input integer entry);
        integer group;
        begin
            matched[entry] = 1'b1;
            if (entries[entry * 8] & 32'h400)
                matched[entry + 1] = 1'b1;
            if (entries[entry * 8] & 32'h800) begin
                matched[entry - 1] = 1'b1;
                entry = entry - 1;
            end
            group = entry_word(entry, 1);
            if (!optional_entry(entry))
                group_missing[group] = group_missing[group] - 1;
            while (first_incomplete <= open_group && group_missing[first_incomplete] == 0) begin
                group_done_time[first_incomplete] = $realtime;
                first_incomplete = first_incomplete + 1;
            end
        end
    endtask

    task check_message(input integer entry);
        integer base;
        integer length;
        integer first;
        integer count;
        integer i;
        reg [7:0] kind;
        begin
            base = entry_word(entry, 2);
            length = entry_word(entry, 3);
            first = entry_word(entry, 4);
            count = entry_word(entry, 5);
            kind = expect_mem[base];
            if (payload_length != length) begin
                $sformat(text, "expected entry %0d (step %0d), frame %0d: payload of %0d bytes, expected %0d",
                         entry, entry_word(entry, 7), frames_seen, payload_length, length);
                note_fail(text);
            end else begin
                passed = passed + 1;
            end
            if (count == 0) begin
                for (i = 0; i < length && i < payload_length; i = i + 1) begin
                    if (frame[payload_start + i] !== expect_mem[base + i]) begin
                        name_field(kind, i);
                        $sformat(text, "expected entry %0d (step %0d), frame %0d, %0s: got 0x%0h, expected 0x%0h",
                                 entry, entry_word(entry, 7), frames_seen, field_label,
                                 frame[payload_start + i], expect_mem[base + i]);
                        note_fail(text);
                        i = length;
                    end
                end
                if (i == length)
                    passed = passed + 1;
            end else begin
                for (i = 0; i < count; i = i + 1)
                    apply_check(entry, first + i, kind);
            end
        end
    endtask

    // result frame against its entry, field by field
    task check_result(input integer entry);
        integer base;
        integer length;
        integer count;
        integer got_count;
        integer k;
        integer size;
        integer record;
        integer neighbor;
        integer at;
        integer want_at;
        reg [47:0] got_neighbor;
        reg [47:0] want_neighbor;
        reg [15:0] got_word;
        reg [15:0] want_word;
        reg [15:0] want_batch;
        begin
            in_result = 1'b1;
            frame_reported = 0;
            base = entry_word(entry, 2);
            length = entry_word(entry, 3);
            count = expect_mem[base + 1];
            // a frame whose whole range the radius dropped has no records to size k by
            k = (count == 0) ? 0 : ((length - 8) / count - 4) / 6;
            size = 4 + 6 * k;
            got_count = frame[payload_start + 1];

            // The batch number comes from the entry's key, because batches with the
            // same tile, scan and transform share one stored payload.
            want_batch = entry_word(entry, 6);

            if (payload_length != length) begin
                $sformat(text, "result entry %0d, frame %0d (batch %0d, sequence %0d): payload of %0d bytes, expected %0d",
                         entry, frames_seen, want_batch, expect_field(base, 6, 2), payload_length, length);
                note_fail(text);
            end else begin
                passed = passed + 1;
            end
            if (frame_field(payload_start + 1, 1) != count) begin
                $sformat(text, "result entry %0d, frame %0d: record count %0d, expected %0d", entry, frames_seen,
                         got_count, count);
                note_fail(text);
            end else passed = passed + 1;
            if (frame_field(payload_start + 2, 2) != want_batch) begin
                $sformat(text, "result entry %0d, frame %0d: batch %0d, expected %0d", entry, frames_seen,
                         frame_field(payload_start + 2, 2), want_batch);
                note_fail(text);
            end else passed = passed + 1;
            if (frame_field(payload_start + 4, 2) != expect_field(base, 4, 2)) begin
                $sformat(text, "result entry %0d, frame %0d: tile id %0d, expected %0d", entry, frames_seen,
                         frame_field(payload_start + 4, 2), expect_field(base, 4, 2));
                note_fail(text);
            end else passed = passed + 1;
            if (frame_field(payload_start + 6, 2) != expect_field(base, 6, 2)) begin
                $sformat(text, "result entry %0d, frame %0d: sequence %0d, expected %0d", entry, frames_seen,
                         frame_field(payload_start + 6, 2), expect_field(base, 6, 2));
                note_fail(text);
            end else passed = passed + 1;

            for (record = 0; record < count; record = record + 1) begin
                at = payload_start + 8 + record * size;
                want_at = base + 8 + record * size;
                if (8 + (record + 1) * size > payload_length) begin
                    $sformat(text, "result entry %0d, frame %0d: record %0d missing", entry, frames_seen, record);
                    note_fail(text);
                end else begin
                    want_word = {expect_mem[want_at + 2], expect_mem[want_at + 3]};
                    if ({frame[at], frame[at + 1]} != want_batch) begin
                        $sformat(text, "result frame %0d (batch %0d, sequence %0d), query %0d: record batch %0d, expected %0d",
                                 frames_seen, want_batch, expect_field(base, 6, 2), want_word[14:0],
                                 {frame[at], frame[at + 1]}, want_batch);
                        note_fail(text);
                    end else passed = passed + 1;
                    got_word = {frame[at + 2], frame[at + 3]};
                    if (got_word[14:0] != want_word[14:0]) begin
                        $sformat(text, "result frame %0d (batch %0d, sequence %0d), record %0d: query %0d, expected %0d",
                                 frames_seen, want_batch, expect_field(base, 6, 2), record,
                                 got_word[14:0], want_word[14:0]);
                        note_fail(text);
                    end else passed = passed + 1;
                    if (got_word[15] != want_word[15]) begin
                        $sformat(text, "result frame %0d (batch %0d, sequence %0d), query %0d: saturation flag %0d, expected %0d",
                                 frames_seen, want_batch, expect_field(base, 6, 2), want_word[14:0],
                                 got_word[15], want_word[15]);
                        note_fail(text);
                    end else passed = passed + 1;
                    for (neighbor = 0; neighbor < k; neighbor = neighbor + 1) begin
                        got_neighbor = {frame[at + 4 + 6 * neighbor], frame[at + 5 + 6 * neighbor],
                                        frame[at + 6 + 6 * neighbor], frame[at + 7 + 6 * neighbor],
                                        frame[at + 8 + 6 * neighbor], frame[at + 9 + 6 * neighbor]};
                        want_neighbor = {expect_mem[want_at + 4 + 6 * neighbor], expect_mem[want_at + 5 + 6 * neighbor],
                                         expect_mem[want_at + 6 + 6 * neighbor], expect_mem[want_at + 7 + 6 * neighbor],
                                         expect_mem[want_at + 8 + 6 * neighbor], expect_mem[want_at + 9 + 6 * neighbor]};
                        if (got_neighbor[47:34] != want_neighbor[47:34]) begin
                            $sformat(text, "result frame %0d (batch %0d, sequence %0d), query %0d: neighbor %0d index %0d, expected %0d",
                                     frames_seen, want_batch, expect_field(base, 6, 2), want_word[14:0],
                                     neighbor, got_neighbor[47:34], want_neighbor[47:34]);
                            note_fail(text);
                        end else passed = passed + 1;
                        if (got_neighbor[33:0] != want_neighbor[33:0]) begin
                            $sformat(text, "result frame %0d (batch %0d, sequence %0d), query %0d: neighbor %0d distance %0d, expected %0d",
                                     frames_seen, want_batch, expect_field(base, 6, 2), want_word[14:0],
                                     neighbor, got_neighbor[33:0], want_neighbor[33:0]);
                            note_fail(text);
                        end else passed = passed + 1;
                    end
                end
            end
            in_result = 1'b0;
        end
    endtask

    function integer stream_of(input integer entry);
        stream_of = entries[entry * 8] & 3;
    endfunction

    function optional_entry(input integer entry);
        optional_entry = (entries[entry * 8] & 32'h100) != 0;
    endfunction

    // SDRAM area monitor. A read of a tile area comes only from a build and a
    // read of a scan area only from a batch, so a write to an area after such a
    // read and before the build's or batch's status frame is a data frame that
    // should have been refused.
    reg [12:0] open_row [0:3];
    reg        area_read [0:3];
    reg [23:0] word_address;
    integer    area;
    initial
        for (t = 0; t < 4; t = t + 1) begin
            open_row[t] = 0;
            area_read[t] = 1'b0;
        end

    function integer area_of(input [23:0] address);
        if (address < 24'h010000)
            area_of = 0;
        else if (address < 24'h020000)
            area_of = 1;
        else if (address < 24'h038000)
            area_of = 2;
        else if (address >= 24'h040000 && address < 24'h058000)
            area_of = 3;
        else
            area_of = -1;
    endfunction

    always @(posedge sdram_clk) begin
        if (!case_over && sdram_cke === 1'b1 && sdram_cs_n === 1'b0) begin
            if (sdram_ras_n === 1'b0 && sdram_cas_n === 1'b1 && sdram_we_n === 1'b1)
                open_row[sdram_ba] = sdram_a;
            if (sdram_ras_n === 1'b1 && sdram_cas_n === 1'b0) begin
                word_address = {open_row[sdram_ba], sdram_ba, sdram_a[8:0]};
                area = area_of(word_address);
                if (area >= 0 && sdram_we_n === 1'b1) begin
                    area_read[area] = 1'b1;
                end else if (area >= 0 && sdram_we_n === 1'b0 && area_read[area]) begin
                    $sformat(text, "SDRAM write to %0s area %0d (word 0x%0h) while a %0s reads it",
                             area < 2 ? "tile" : "scan", area % 2, word_address, area < 2 ? "build" : "batch");
                    note_fail(text);
                    area_read[area] = 1'b0;
                end
            end
        end
    end

    // SDRAM share of each build, from the first tile-area read to the build's
    // status frame at the host. Every io cycle is counted as data (one READ or
    // WRITE), refresh (REF and the 8 cycles of tRFC after it), other busy (ACT to
    // PRE and the 2 cycles of tRP after it, less the data) or idle.
    reg     share_open = 1'b0;
    reg     share_row_open = 1'b0;
    integer share_builds = 0;
    integer share_start_cycle;
    real    share_start_time;
    integer share_cycles = 0;
    integer share_recover = 0;
    integer share_refresh_left = 0;
    integer share_upload_words, share_scan_words, share_run_read_words, share_run_write_words;
    integer share_data_cycles, share_refresh_cycles, share_busy_cycles, share_idle_cycles;
    integer share_bursts, share_refreshes;
    reg     share_command;
    reg [23:0] share_address;

    always @(posedge sdram_clk) begin
        share_cycles = share_cycles + 1;
        share_command = sdram_cke === 1'b1 && sdram_cs_n === 1'b0 &&
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;

        // build start
        if (share_command && sdram_ras_n === 1'b1 && sdram_cas_n === 1'b0 && sdram_we_n === 1'b1 &&
            !share_open && {open_row[sdram_ba], sdram_ba, sdram_a[8:0]} < 24'h020000) begin
            share_open            = 1'b1;
            share_start_cycle     = share_cycles;
            share_start_time      = $realtime;
            share_upload_words    = 0;
            share_scan_words      = 0;
            share_run_read_words  = 0;
            share_run_write_words = 0;
            share_data_cycles     = 0;
            share_refresh_cycles  = 0;
            share_busy_cycles     = 0;
            share_idle_cycles     = 0;
            share_bursts          = 0;
            share_refreshes       = 0;
        end

        // words by client
        if (share_open && share_command && sdram_ras_n === 1'b1 && sdram_cas_n === 1'b0) begin
            share_data_cycles = share_data_cycles + 1;
            share_address = {open_row[sdram_ba], sdram_ba, sdram_a[8:0]};
            if (sdram_we_n === 1'b0) begin
                if (share_address < 24'h060000)
                    share_upload_words = share_upload_words + 1;
                else
                    share_run_write_words = share_run_write_words + 1;
            end else begin
                if (share_address >= 24'h020000 && share_address < 24'h060000)
                    share_scan_words = share_scan_words + 1;
                else
                    share_run_read_words = share_run_read_words + 1;
            end
        end

        // cycle classes
        if (share_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b001) begin
            share_refresh_left = 9;
            share_refreshes = share_refreshes + 1;
        end
        if (share_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b011) begin
            share_row_open = 1'b1;
            share_bursts = share_bursts + 1;
        end
        if (share_open) begin
            if (share_refresh_left > 0)
                share_refresh_cycles = share_refresh_cycles + 1;
            else if (share_row_open || share_recover > 0)
                share_busy_cycles = share_busy_cycles + 1;
            else
                share_idle_cycles = share_idle_cycles + 1;
        end
        if (share_refresh_left > 0)
            share_refresh_left = share_refresh_left - 1;
        if (share_recover > 0)
            share_recover = share_recover - 1;
        if (share_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b010) begin
            share_row_open = 1'b0;
            share_recover = 2;
        end
    end

    task share_report(input [7:0] kind);
        real elapsed_us;
        integer cycles;
        begin
            elapsed_us = ($realtime - share_start_time) / 1000.0;
            cycles = share_cycles - share_start_cycle;
            share_builds = share_builds + 1;
            $display("SHARE %0s build %0d %0s: %0.1f us, %0d io cycles, words upload %0d scan %0d run read %0d run write %0d, bursts %0d, refreshes %0d, cycles data %0d other busy %0d refresh %0d idle %0d",
                     case_name, share_builds, kind == 8'd1 ? "done" : "aborted", elapsed_us, cycles,
                     share_upload_words, share_scan_words, share_run_read_words, share_run_write_words,
                     share_bursts, share_refreshes, share_data_cycles, share_busy_cycles - share_data_cycles,
                     share_refresh_cycles, share_idle_cycles);
            $display("SHARE %0s build %0d MB/s: upload %0.1f scan %0.1f run %0.1f (read %0.1f write %0.1f), all %0.1f of %0.1f raw",
                     case_name, share_builds, 2.0 * share_upload_words / elapsed_us,
                     2.0 * share_scan_words / elapsed_us,
                     2.0 * (share_run_read_words + share_run_write_words) / elapsed_us,
                     2.0 * share_run_read_words / elapsed_us, 2.0 * share_run_write_words / elapsed_us,
                     2.0 * share_data_cycles / elapsed_us, 2.0 * cycles / elapsed_us);
            share_open = 1'b0;
        end
    endtask

    task forget_reads;
        for (t = 0; t < 4; t = t + 1)
            area_read[t] = 1'b0;
    endtask

    task status_seen(input [7:0] kind, input [15:0] ident);
        begin
            if (kind == 8'd2)
                tally[4] = tally[4] + 1;
            if (kind == 8'd3 || kind == 8'd5) begin
                tally[5] = tally[5] + frame_field(payload_start + 20, 4);
                tally[6] = tally[6] + frame_field(payload_start + 24, 4);
            end
            if (kind == 8'd1 || kind == 8'd6) begin
                if (share_open)
                    share_report(kind);
                area_read[0] = 1'b0;
                area_read[1] = 1'b0;
            end
            if (kind == 8'd3 || kind == 8'd4 || kind == 8'd5) begin
                batch_ended[ident] = 1'b1;
                if (kind != 8'd4) begin
                    area_read[2] = 1'b0;
                    area_read[3] = 1'b0;
                end
            end
        end
    endtask

    // a frame from the engine, as the PHY passed it on
    task take_frame(input [1:0] kind);
        reg headers_ok;
        reg [7:0] type_byte;
        reg [31:0] key;
        integer entry;
        integer found;
        integer batch;
        integer frame_sequence;
        integer i;
        begin
            tally[2] = tally[2] + 1;
            if (kind == 2'd3 || tx_status[8]) begin
                $display("NOTE %0s: frame from the engine dropped by the PHY, link down, at %0t", case_name, $realtime);
                if (show_frames && frame_bytes > 49)
                    $display("FRAME %0s: dropped, type 0x%0h, bytes %0h %0h %0h %0h %0h %0h %0h", case_name, frame[42],
                             frame[43], frame[44], frame[45], frame[46], frame[47], frame[48], frame[49]);
            end else if (tx_status != 0 && $realtime >= disrupt_from && $realtime <= disrupt_to) begin
                // a loss of lock in io or ctrl may cut the frame on the wire
                excused_errors = excused_errors + 1;
                $display("NOTE %0s: frame cut by the io reset at %0t (status %b)", case_name, $realtime, tx_status);
            end else if (tx_status != 0) begin
                $sformat(text, "frame from the engine failed the PHY checks (status %b)", tx_status);
                note_fail(text);
            end else begin
                frames_seen = frames_seen + 1;
                passed = passed + 1;
                found = -1;
                payload_start = 42;
                payload_length = {frame[38], frame[39]} - 8;
                if (payload_length < 0 || payload_start + payload_length > frame_bytes)
                    payload_length = 0;
                type_byte = frame[payload_start];
                if (received_file != 0 && {frame[12], frame[13]} == 16'h0800) begin
                    for (i = 0; i < payload_length; i = i + 1)
                        $fwrite(received_file, "%h", frame[payload_start + i]);
                    $fwrite(received_file, "\n");
                end

                if ({frame[12], frame[13]} == 16'h0806) begin
                    // ARP reply, compared byte for byte
                    for (entry = 0; entry < entry_count && found < 0 && entry_word(entry, 1) <= open_group;
                         entry = entry + 1)
                        if (!matched[entry] && stream_of(entry) == 2)
                            found = entry;
                    if (found < 0) begin
                        $sformat(text, "unexpected ARP frame %0d", frames_seen);
                        note_fail(text);
                    end else begin
                        mark_matched(found);
                        for (i = 0; i < entry_word(found, 3); i = i + 1)
                            if (frame[i] !== expect_mem[entry_word(found, 2) + i]) begin
                                $sformat(text, "ARP frame %0d byte %0d: got 0x%0h, expected 0x%0h", frames_seen, i,
                                         frame[i], expect_mem[entry_word(found, 2) + i]);
                                note_fail(text);
                                i = 1 << 20;
                            end
                        if (i == entry_word(found, 3))
                            passed = passed + 1;
                    end
                end else if (type_byte == 8'h90) begin
                    batch = {frame[payload_start + 2], frame[payload_start + 3]};
                    frame_sequence = {frame[payload_start + 6], frame[payload_start + 7]};
                    if (show_frames)
                        $display("FRAME %0s: result batch %0d sequence %0d, %0d records, at %0t", case_name, batch,
                                 frame_sequence, frame[payload_start + 1], $realtime);
                    key = (frame_sequence << 16) | batch;
                    if (batch_ended[batch]) begin
                        $sformat(text, "result frame %0d: batch %0d sequence %0d after the batch's end status",
                                 frames_seen, batch, frame_sequence);
                        note_fail(text);
                    end
                    if (frame_sequence != batch_next[batch]) begin
                        $sformat(text, "result frame %0d: batch %0d sequence %0d, but the host holds %0d frames of it (gap)",
                                 frames_seen, batch, frame_sequence, batch_next[batch]);
                        note_fail(text);
                    end
                    batch_next[batch] = frame_sequence + 1;
                    if (batch == mark_batch && frame_start_time > frame_mark_time) begin
                        // a mark asked for at the next core reset is not set yet
                        if (mark_kind == 1 && !mark_at_core_reset && frames_begun_after_mark == 0 &&
                            begun_marks < 64) begin
                            begun_delay[begun_marks] = frame_start_time - frame_mark_time;
                            begun_batch[begun_marks] = batch;
                            begun_marks = begun_marks + 1;
                        end
                        frames_begun_after_mark = frames_begun_after_mark + 1;
                    end
                    tally[3] = tally[3] + 1;
                    batch_frames[batch] = batch_frames[batch] + 1;
                    batch_records[batch] = batch_records[batch] + frame[payload_start + 1];
                    last_result_time[batch] = $realtime;
                    for (entry = result_next; entry < entry_count && found < 0 &&
                         entry_word(entry, 1) <= open_group; entry = entry + 1)
                        if (!matched[entry] && stream_of(entry) == 1 && entry_word(entry, 6) == key)
                            found = entry;
                    if (found < 0) begin
                        check_headers(1, 1'b0, headers_ok);
                        $sformat(text, "unexpected result frame %0d: batch %0d, sequence %0d", frames_seen,
                                 batch, frame_sequence);
                        note_fail(text);
                    end else begin
                        for (entry = result_next; entry < found; entry = entry + 1)
                            if (!matched[entry] && stream_of(entry) == 1 && !optional_entry(entry)) begin
                                $sformat(text, "result frame batch %0d sequence %0d skipped (entry %0d)",
                                         entry_word(entry, 6) & 32'hFFFF, entry_word(entry, 6) >> 16, entry);
                                note_fail(text);
                                mark_matched(entry);
                            end
                        result_next = found + 1;
                        mark_matched(found);
                        check_headers(entry_word(found, 0) >> 16, !(entry_word(found, 0) & 32'h200), headers_ok);
                        check_result(found);
                    end
                end else if (type_byte == 8'h82 && frame[payload_start + 2] == 8'hFF) begin
                    check_headers(1, 1'b0, headers_ok);
                    poll_value = frame_field(payload_start + 4, 4);
                    poll_responses = poll_responses + 1;
                end else begin
                    // a DATA_REFUSED frame is matched by kind alone, because its id encoding is open
                    if (type_byte == 8'hA0 && frame[payload_start + 1] == 8'd7)
                        key = 32'hA0070000;
                    else if (type_byte == 8'hA0)
                        key = {8'hA0, frame[payload_start + 1], frame[payload_start + 4], frame[payload_start + 5]};
                    else
                        key = {type_byte, 8'h00, frame[payload_start + 2], frame[payload_start + 3]};
                    for (entry = 0; entry < entry_count && found < 0 && entry_word(entry, 1) <= open_group;
                         entry = entry + 1)
                        if (!matched[entry] && stream_of(entry) == 0 && entry_word(entry, 6) == key)
                            found = entry;
                    if (found < 0) begin
                        check_headers(1, 1'b0, headers_ok);
                        $sformat(text, "unexpected message in frame %0d: type 0x%0h, bytes %0h %0h %0h %0h %0h %0h %0h %0h",
                                 frames_seen, type_byte, frame[payload_start + 1], frame[payload_start + 2],
                                 frame[payload_start + 3], frame[payload_start + 4], frame[payload_start + 5],
                                 frame[payload_start + 6], frame[payload_start + 7], frame[payload_start + 8]);
                        note_fail(text);
                    end else begin
                        mark_matched(found);
                        check_headers(entry_word(found, 0) >> 16, !(entry_word(found, 0) & 32'h200), headers_ok);
                        check_message(found);
                    end
                    if (type_byte == 8'hA0)
                        status_seen(frame[payload_start + 1], {frame[payload_start + 4], frame[payload_start + 5]});
                    if (show_frames)
                        $display("FRAME %0s: type 0x%0h, bytes %0h %0h %0h %0h %0h, at %0t", case_name, type_byte,
                                 frame[payload_start + 1], frame[payload_start + 2], frame[payload_start + 3],
                                 frame[payload_start + 4], frame[payload_start + 5], $realtime);
                end
            end
        end
    endtask

    always @(posedge tx_strobe) begin
        if (tx_kind == 2'd1) begin
            if (frame_bytes == 0)
                frame_start_time = $realtime;
            if (frame_bytes < 2048)
                frame[frame_bytes] = tx_byte;
            frame_bytes = frame_bytes + 1;
            if (frame_bytes == 46 && {frame[12], frame[13]} == 16'h0800 && frame[42] == 8'h90 &&
                first_result_start[{frame[44], frame[45]}] < 0.0)
                first_result_start[{frame[44], frame[45]}] = $realtime;
        end else begin
            if (!case_over)
                take_frame(tx_kind);
            frame_bytes = 0;
        end
    end

    // unknown control outputs, from 20 us on when every domain has left reset
    initial #20000 x_watch = 1'b1;
    reg x_seen_phy = 1'b0;
    reg x_seen_sdram = 1'b0;
    always @(posedge clk_25m) begin
        if (x_watch && !x_seen_phy && (^{phy_txc, phy_tx_ctl, phy_mdc, phy_reset_n}) === 1'bx) begin
            x_seen_phy = 1'b1;
            $sformat(text, "unknown value on PHY_TXC, PHY_TX_CTL, PHY_MDC or PHY_RESET_N (%b %b %b %b)",
                     phy_txc, phy_tx_ctl, phy_mdc, phy_reset_n);
            note_fail(text);
        end
        if (x_watch && !x_seen_sdram && (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                           sdram_we_n, sdram_dqm}) === 1'bx) begin
            x_seen_sdram = 1'b1;
            $sformat(text, "unknown value on an SDRAM control output (CLK %b CKE %b CS %b RAS %b CAS %b WE %b DQM %b)",
                     sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm);
            note_fail(text);
        end
    end

    // PLL control: one process a PLL, so that no fork of the script outlives it
    reg  [2:0] unlock_go = 3'b000;
    integer    unlock_ns [0:2];
    integer    unlock_scale_milli [0:2];

    always @(posedge unlock_go[0]) begin
        `TB_PLL_A.unlock_scale = unlock_scale_milli[0] / 1000.0;
        `TB_PLL_A.unlock_request = 1'b1;
        #(unlock_ns[0] * 1.0);
        `TB_PLL_A.unlock_request = 1'b0;
        unlock_go[0] = 1'b0;
    end

    always @(posedge unlock_go[1]) begin
        `TB_PLL_B.unlock_scale = unlock_scale_milli[1] / 1000.0;
        `TB_PLL_B.unlock_request = 1'b1;
        #(unlock_ns[1] * 1.0);
        `TB_PLL_B.unlock_request = 1'b0;
        unlock_go[1] = 1'b0;
    end

    always @(posedge unlock_go[2]) begin
        `TB_PLL_C.unlock_scale = unlock_scale_milli[2] / 1000.0;
        `TB_PLL_C.unlock_request = 1'b1;
        #(unlock_ns[2] * 1.0);
        `TB_PLL_C.unlock_request = 1'b0;
        unlock_go[2] = 1'b0;
    end

    // Probes into the RTL, for what the pins cannot set up. Gate-level builds and
    // the stand-in engine have no such names and define TB_NO_RTL_PROBES, and a
    // case that asks for a probe there fails.
`ifndef TB_NO_RTL_PROBES
    // Planted missed abort: core's command input is held low until core next
    // enters reset, so core never takes the ABORT that the sequencer sends it.
    reg missed_abort_go = 1'b0;

    always @(posedge missed_abort_go) begin
        force `TB_CORE_COMMAND_VALID = 1'b0;
        $display("NOTE %0s: core command input held low (planted missed abort) at %0t", case_name, $realtime);
        @(posedge `TB_CORE_RESET);
        release `TB_CORE_COMMAND_VALID;
        $display("NOTE %0s: core command input released as core enters reset at %0t", case_name, $realtime);
        missed_abort_go = 1'b0;
    end

    always @(posedge `TB_CORE_RESET)
        if (mark_at_core_reset) begin
            set_frame_mark(mark_batch, 1);
            mark_at_core_reset = 1'b0;
        end

    // Core clock stops placed at a frame end. The clock is held low a given
    // number of core cycles after the packer has written the last word of a
    // frame, and a stop counts as a commit pending when the result queue's
    // commit input is high then, because the queue takes it on the first edge
    // after the clock returns, while its own reset copy still reads low.
    integer stops_at_frame_end = 0;
    integer stops_with_commit = 0;
    reg     frame_end_found;

    task stop_at_frame_end(input integer cycles, input integer limit_ns);
        reg pending;
        begin
            frame_end_found = 1'b0;
            fork
                begin
                    @(posedge `TB_CORE_CLOCK);
                    #1;
                    while (`TB_PACKER_STATE !== `TB_PACKER_CLOSE) begin
                        @(posedge `TB_CORE_CLOCK);
                        #1;
                    end
                    repeat (cycles) begin
                        @(posedge `TB_CORE_CLOCK);
                        #1;
                    end
                    frame_end_found = 1'b1;
                end
                #(limit_ns * 1.0);
            join_any
            disable fork;
            if (frame_end_found) begin
                force `TB_CORE_CLOCK = 1'b0;
                pending = (`TB_RESULT_COMMIT === 1'b1);
                stops_at_frame_end = stops_at_frame_end + 1;
                if (pending)
                    stops_with_commit = stops_with_commit + 1;
                passed = passed + 1;
                $display("NOTE %0s: core_clk stopped %0d core cycles after a frame's last word, packer state %0d, commit %0s, at %0t",
                         case_name, cycles, `TB_PACKER_STATE, pending ? "pending" : "not pending", $realtime);
            end else begin
                $sformat(text, "the packer reached no frame end within %0d ns", limit_ns);
                note_fail(text);
                aborted = 1'b1;
            end
        end
    endtask

    // A preload is forced between two edges of the counter's clock and released
    // at once, so the counter's own logic carries on from the value.
    task preload(input integer which, input [31:0] value);
        begin
            case (which)
                0: begin
                    @(negedge `TB_CTRL_CLOCK);
                    force `TB_DROPPED_QUERIES = value;
                    #1 release `TB_DROPPED_QUERIES;
                end
                1: begin
                    @(negedge `TB_CTRL_CLOCK);
                    force `TB_DROPPED_NEIGHBORS = value;
                    #1 release `TB_DROPPED_NEIGHBORS;
                end
                2: begin
                    @(negedge `TB_IO_CLOCK);
                    force `TB_IO_FRAMES_TOTAL = value;
                    force `TB_IO_RECORDS_TOTAL = value;
                    force `TB_IO_NEIGHBORS_TOTAL = value;
                    #1;
                    release `TB_IO_FRAMES_TOTAL;
                    release `TB_IO_RECORDS_TOTAL;
                    release `TB_IO_NEIGHBORS_TOTAL;
                end
                default: begin
                    $sformat(text, "unknown preload %0d", which);
                    note_fail(text);
                    aborted = 1'b1;
                end
            endcase
            $display("NOTE %0s: preload %0d set to 0x%0h at %0t", case_name, which, value, $realtime);
        end
    endtask

    // Preload of a statistics counter by its place in the counter table, forced at
    // its source like the preloads above. A register that adds several sources
    // gets the value through one of them, less what the others hold.
    `define TB_PRELOAD_AT(clock, target) \
        begin @(negedge clock); force target = value; #1 release target; end

    reg [159:0] preload_rx;
    reg [223:0] preload_io;
    reg [31:0]  preload_aborted;
    reg [15:0]  preload_reported;

    task preload_counter(input integer number, input [31:0] value);
        begin
            case (number)
                0, 1: begin
                    @(negedge `TB_RX_CLOCK);
                    preload_rx = `TB_RX_COUNTER_TOTALS;
                    preload_rx[number * 32 +: 32] = value;
                    force `TB_RX_COUNTER_TOTALS = preload_rx;
                    #1 release `TB_RX_COUNTER_TOTALS;
                end
                // RX_DROPPED through the frames not for us, RX_UNKNOWN through the unknown types
                2, 3: begin
                    @(negedge `TB_IO_CLOCK);
                    preload_rx = `TB_RX_COUNTER_TOTALS;
                    preload_io = `TB_IO_COUNTER_TOTALS;
                    if (number == 2)
                        preload_io[0 +: 32] = value - preload_rx[64 +: 32] - preload_rx[96 +: 32] -
                                              preload_rx[128 +: 32] - preload_io[32 +: 32];
                    else
                        preload_io[64 +: 32] = value - preload_io[96 +: 32] - `TB_MEM.count_frames_dropped -
                                               `TB_CONTROL.counter_bad_messages;
                    force `TB_IO_COUNTER_TOTALS = preload_io;
                    #1 release `TB_IO_COUNTER_TOTALS;
                end
                4: `TB_PRELOAD_AT(`TB_IO_CLOCK, `TB_MEM.count_frames_accepted)
                5: `TB_PRELOAD_AT(`TB_IO_CLOCK, `TB_MEM.count_frames_refused)
                6: `TB_PRELOAD_AT(`TB_IO_CLOCK, `TB_MEM.count_points_first)
                7: `TB_PRELOAD_AT(`TB_IO_CLOCK, `TB_MEM.count_points_duplicate)
                8: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_builds_done)
                9: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_builds_refused)
                10: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_batches_done)
                11: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_batches_refused)
                12: begin
                    // A status frame's aborts field is the low half of this counter less
                    // what the frames before it reported, so that count moves with it.
                    @(negedge `TB_CTRL_CLOCK);
                    preload_aborted = `TB_CONTROL.counter_aborted;
                    preload_reported = `TB_CONTROL.host.aborts_reported + (value[15:0] - preload_aborted[15:0]);
                    force `TB_CONTROL.counter_aborted = value;
                    force `TB_CONTROL.host.aborts_reported = preload_reported;
                    #1;
                    release `TB_CONTROL.counter_aborted;
                    release `TB_CONTROL.host.aborts_reported;
                end
                13: preload(2, value);
                14: `TB_PRELOAD_AT(`TB_CORE_CLOCK, `TB_CORE_COUNTER_TOTALS)
                15: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_link_drops)
                16: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_rx_stops)
                17: begin
                    @(negedge `TB_IO_CLOCK);
                    preload_io = `TB_IO_COUNTER_TOTALS;
                    preload_io[160 +: 32] = value;
                    force `TB_IO_COUNTER_TOTALS = preload_io;
                    #1 release `TB_IO_COUNTER_TOTALS;
                end
                18: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_timeouts)
                19: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_io_resets)
                20: `TB_PRELOAD_AT(`TB_CTRL_CLOCK, `TB_CONTROL.counter_core_resets)
                21: preload(0, value);
                22: preload(1, value);
                default: begin
                    $sformat(text, "no preload for counter %0d", number);
                    note_fail(text);
                    aborted = 1'b1;
                end
            endcase
            $display("NOTE %0s: counter 0x%0h preloaded to 0x%0h at %0t", case_name, 16'h0100 + 4 * number, value,
                     $realtime);
        end
    endtask

    // The scan reader and the sort-run port reserve room in their FIFOs to core
    // themselves and leave wr_ready open, so an entry offered to a full FIFO is lost
    // without a trace. Each such write fails the case. A write during the FIFO's
    // joint reset hold is left out, because that reset ends the batch or build anyway.
    integer scan_fifo_overruns = 0;
    integer run_fifo_overruns = 0;

    always @(posedge `TB_IO_CLOCK) begin
        if (!case_over && `TB_SCAN_POINT_FIFO.wr_valid === 1'b1 && `TB_SCAN_POINT_FIFO.wr_ready !== 1'b1 &&
            `TB_SCAN_POINT_FIFO.wr_held !== 1'b1) begin
            scan_fifo_overruns = scan_fifo_overruns + 1;
            $sformat(text, "scan point FIFO written while full, point %0h dropped (%0d so far)",
                     `TB_SCAN_POINT_FIFO.wr_data, scan_fifo_overruns);
            note_fail(text);
        end
        if (!case_over && `TB_RUN_READ_FIFO.wr_valid === 1'b1 && `TB_RUN_READ_FIFO.wr_ready !== 1'b1 &&
            `TB_RUN_READ_FIFO.wr_held !== 1'b1) begin
            run_fifo_overruns = run_fifo_overruns + 1;
            $sformat(text, "run-read FIFO written while full, record %0h dropped (%0d so far)",
                     `TB_RUN_READ_FIFO.wr_data, run_fifo_overruns);
            note_fail(text);
        end
    end

    // Bytes of the host message in progress that ctrl has taken, and their count
    // when the command FIFO's hold last reached ctrl (-1 until a hold follows op 40).
    // The count starts again at the hold, because ctrl then drops the message.
    integer command_taken = 0;
    integer command_taken_at_hold = -1;
    reg     command_held_before = 1'b0;

    always @(posedge `TB_CTRL_CLOCK) begin
        if (`TB_COMMAND_HELD === 1'b1 && !command_held_before) begin
            command_taken_at_hold = command_taken;
            if (command_taken != 0)
                $display("NOTE %0s: command FIFO held with %0d bytes of a host message in ctrl at %0t", case_name,
                         command_taken, $realtime);
            command_taken = 0;
        end
        command_held_before = (`TB_COMMAND_HELD === 1'b1);
        if (`TB_HOST_VALID === 1'b1 && `TB_HOST_READY === 1'b1)
            command_taken = (`TB_HOST_LAST === 1'b1) ? 0 : command_taken + 1;
    end
`endif

    task pll_unlock(input integer which, input integer duration, input integer scale);
        begin
            unlock_ns[which] = duration;
            unlock_scale_milli[which] = scale;
            unlock_go[which] = 1'b1;
        end
    endtask

    task sync_lock(input integer which, input integer cycles);
        begin
            case (which)
                0: begin
                    @(posedge `TB_PLL_A.LOCK);
                    repeat (cycles) @(posedge `TB_PLL_A.CLKOP);
                end
                1: begin
                    @(posedge `TB_PLL_B.LOCK);
                    repeat (cycles) @(posedge `TB_PLL_B.CLKOP);
                end
                default: begin
                    @(posedge `TB_PLL_C.LOCK);
                    repeat (cycles) @(posedge `TB_PLL_C.CLKOP);
                end
            endcase
        end
    endtask

    // sending host frames
    reg send_pending = 1'b0;
    integer send_before;

    task start_send(input integer base, input integer length, input integer flags, input integer gap);
        integer number;
        begin
            if (length > 46 && {host_mem[base + 12], host_mem[base + 13]} == 16'h0800 &&
                host_mem[base + 23] == 8'd17 && host_mem[base + 42] == 8'h21) begin
                number = {host_mem[base + 44], host_mem[base + 45]};
                batch_next[number] = 0;
                batch_ended[number] = 1'b0;
                first_result_start[number] = -1.0;
            end
            send_base = base;
            send_length = length;
            send_flags = flags;
            send_gap = gap;
            send_before = sent_count;
            send_toggle = ~send_toggle;
            send_pending = 1'b1;
        end
    endtask

    task finish_send(input integer flags, input integer snapshot);
        begin
            wait (sent_count != send_before);
            send_pending = 1'b0;
            if (sent_delivered) begin
                if (flags & 32'h0B)
                    tally[1] = tally[1] + ((flags & 32'h01) ? 1 : 0);
                else
                    tally[0] = tally[0] + 1;
            end
            if (snapshot >= 0 && snapshot < 2048)
                for (t = 0; t < 8; t = t + 1)
                    tally_snap[snapshot * 8 + t] = tally[t];
        end
    endtask

    // group wait with a time limit
    reg wait_done;
    integer wait_target;
    real wait_limit;
    task wait_group(input integer group, input integer limit);
        integer entry;
        integer listed;
        begin
            wait_done = 1'b0;
            wait_target = group;
            wait_limit = limit;
            fork
                begin
                    wait (first_incomplete > wait_target || case_over);
                    wait_done = 1'b1;
                end
                #(wait_limit);
            join_any
            disable fork;
            if (!wait_done && !case_over) begin
                listed = 0;
                for (entry = 0; entry < entry_count; entry = entry + 1)
                    if (!matched[entry] && entry_word(entry, 1) <= group && counted_entry(entry)) begin
                        if (listed < 12)
                            $display("MISSING %0s step %0d: expected entry %0d (group %0d, %0s, key 0x%0h)", case_name,
                                     entry_word(entry, 7), entry, entry_word(entry, 1),
                                     stream_of(entry) == 1 ? "result" : "message", entry_word(entry, 6));
                        listed = listed + 1;
                    end
                $sformat(text, "time-out after %0d ns waiting for group %0d (%0d expected frames missing)",
                         limit, group, listed);
                note_fail(text);
                aborted = 1'b1;
            end
        end
    endtask

    task set_frame_mark(input integer batch, input integer kind);
        begin
            mark_batch = batch;
            mark_kind = kind;
            frames_at_mark = batch_frames[batch];
            frame_mark_time = $realtime;
            frames_begun_after_mark = 0;
        end
    endtask

    // Result frames of the batch since the mark, once its end status is in: at most
    // most_arrived of them arrived and at most most_begun began after it (-1 for no bound).
    task check_frames_after(input integer batch, input integer most_arrived, input integer most_begun);
        integer arrived;
        reg [8*24-1:0] label;
        begin
            arrived = batch_frames[batch] - frames_at_mark;
            label = (mark_kind == 0) ? "the ABORT was sent" : "core entered reset";
            if (mark_batch != batch || mark_at_core_reset || !batch_ended[batch]) begin
                $sformat(text, "no mark or no end status of batch %0d to count its frames by", batch);
                note_fail(text);
            end else begin
                $display("FRAMES %0s batch %0d: %0d result frames arrived after %0s, %0d of them began after it",
                         case_name, batch, arrived, label, frames_begun_after_mark);
                if (mark_kind == 0 && arrived > frames_after_most)
                    frames_after_most = arrived;
                if (most_arrived >= 0) begin
                    if (arrived <= most_arrived) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "batch %0d: %0d result frames arrived after %0s, at most %0d allowed", batch,
                                 arrived, label, most_arrived);
                        note_fail(text);
                    end
                end
                if (most_begun >= 0) begin
                    if (frames_begun_after_mark <= most_begun) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "batch %0d: %0d result frames began after %0s, at most %0d allowed", batch,
                                 frames_begun_after_mark, label, most_begun);
                        note_fail(text);
                    end
                end
            end
        end
    endtask

    // rate and latency reports
    real mark_time;
    real kept_marks [0:7];
    real measured = 0.0;
    real wait_until;
    task time_report(input integer label, input integer batch, input integer limit, input integer records,
                     input integer min_rate);
        real elapsed;
        real rate;
        begin
            elapsed = last_result_time[batch] - mark_time;
            rate = (elapsed > 0.0) ? records / elapsed * 1.0e3 : 0.0;
            $display("TIME %0s label %0d batch %0d: last result %0.1f us after the mark, %0d records, %0.3f million a second",
                     case_name, label, batch, elapsed / 1000.0, records, rate);
            if (limit > 0) begin
                if (elapsed <= limit)
                    passed = passed + 1;
                else begin
                    $sformat(text, "batch %0d took %0.1f us, limit %0.1f us", batch, elapsed / 1000.0, limit / 1000.0);
                    note_fail(text);
                end
            end
            if (min_rate > 0) begin
                if (rate * 1000.0 >= min_rate)
                    passed = passed + 1;
                else begin
                    $sformat(text, "batch %0d ran at %0.3f million queries a second, at least %0.3f needed", batch,
                             rate, min_rate / 1000.0);
                    note_fail(text);
                end
            end
        end
    endtask

    // stop on a SDRAM violation
    wire sdram_failed = sdram_errors != 0;
    always @(posedge sdram_failed) begin
        if (!case_over) begin
            note_fail("SDRAM checker violation (see the sdram_check line above)");
            aborted = 1'b1;
            case_over = 1'b1;
        end
    end

    integer phy_errors_counted = 0;

    task finish_case;
        integer entry;
        integer missing;
        begin
            case_over = 1'b1;
            missing = 0;
            for (entry = 0; entry < entry_count; entry = entry + 1)
                if (!matched[entry] && counted_entry(entry)) begin
                    if (missing < 12)
                        $display("MISSING %0s step %0d: expected entry %0d never arrived (group %0d, key 0x%0h)",
                                 case_name, entry_word(entry, 7), entry, entry_word(entry, 1), entry_word(entry, 6));
                    missing = missing + 1;
                    failed = failed + 1;
                end
            if (phy_errors > excused_errors) begin
                $display("FAIL %0s: %0d PHY model errors", case_name, phy_errors - excused_errors);
                failed = failed + phy_errors - excused_errors;
            end
            sdram.report;
            if (received_file != 0) begin
                $fwrite(received_file, "end\n");
                $fclose(received_file);
            end
            $display("TB SUMMARY case=%0s passed=%0d failed=%0d status=%0s", case_name, passed, failed,
                     aborted ? "aborted" : "complete");
            $finish;
        end
    endtask

    // script
    integer pc;
    integer op;
    integer arg [0:4];
    integer i;
    integer limit_us;
    integer poll_before;
    reg     poll_ok;
    integer hits;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            $display("tb_top: ERROR no +case_dir=");
            $display("TB SUMMARY case=unknown passed=0 failed=1 status=aborted");
            $finish;
        end
        if (!$value$plusargs("case=%s", case_name))
            case_name = "unnamed";
        if (!$value$plusargs("timeout_us=%d", limit_us))
            limit_us = 50000;

        $sformat(path, "%0s/sizes.hex", case_dir);
        $readmemh(path, sizes, 0, 7);
        command_count = sizes[0];
        entry_count = sizes[1];
        check_count = sizes[2];
        if (command_count == 0 || sizes[3] > `TB_HOST_BYTES || sizes[4] > `TB_EXPECT_BYTES ||
            command_count * 6 > `TB_SCRIPT_WORDS || entry_count * 8 > `TB_ENTRY_WORDS ||
            check_count * 4 > `TB_CHECK_WORDS || entry_count > 16384) begin
            $display("tb_top: ERROR case %0s does not fit the testbench memories (sizes %0d %0d %0d %0d %0d)",
                     case_name, sizes[0], sizes[1], sizes[2], sizes[3], sizes[4]);
            $display("TB SUMMARY case=%0s passed=0 failed=1 status=aborted", case_name);
            $finish;
        end
        $sformat(path, "%0s/script.hex", case_dir);
        $readmemh(path, script, 0, command_count * 6 - 1);
        if (sizes[3] > 0) begin
            $sformat(path, "%0s/host.hex", case_dir);
            $readmemh(path, host_mem, 0, sizes[3] - 1);
        end
        if (sizes[4] > 0) begin
            $sformat(path, "%0s/expect.hex", case_dir);
            $readmemh(path, expect_mem, 0, sizes[4] - 1);
        end
        if (entry_count > 0) begin
            $sformat(path, "%0s/entries.hex", case_dir);
            $readmemh(path, entries, 0, entry_count * 8 - 1);
        end
        if (check_count > 0) begin
            $sformat(path, "%0s/checks.hex", case_dir);
            $readmemh(path, checks, 0, check_count * 4 - 1);
        end
        $sformat(path, "%0s/idents.hex", case_dir);
        $readmemh(path, idents, 0, 63);
        if (sizes[5] != 0) begin
`ifdef VERILATOR
            $sformat(path, "%0s/received_verilator.txt", case_dir);
`else
            $sformat(path, "%0s/received_icarus.txt", case_dir);
`endif
            received_file = $fopen(path, "w");
            if (received_file == 0)
                note_fail("cannot open the file of received payloads");
        end

        for (i = 0; i < 4096; i = i + 1)
            group_missing[i] = 0;
        for (i = 0; i < 65536; i = i + 1) begin
            batch_frames[i] = 0;
            batch_records[i] = 0;
            last_result_time[i] = 0.0;
            batch_next[i] = 0;
            batch_ended[i] = 1'b0;
            first_result_start[i] = -1.0;
        end
        for (i = 0; i < entry_count; i = i + 1) begin
            matched[i] = 1'b0;
            if (counted_entry(i))
                group_missing[entry_word(i, 1)] = group_missing[entry_word(i, 1)] + 1;
        end
        $display("tb_top: case %0s, %0d commands, %0d expected frames, %0d field checks", case_name,
                 command_count, entry_count, check_count);

        #200;
        board_reset_n = 1'b1;

        pc = 0;
        while (pc < command_count && !case_over && !aborted) begin
            op = script[pc * 6];
            for (i = 0; i < 5; i = i + 1)
                arg[i] = script[pc * 6 + 1 + i];
            case (op)
                1: begin
                    start_send(arg[0], arg[1], arg[2], arg[3]);
                    if (!(arg[2] & 32'h100))
                        finish_send(arg[2], arg[4]);
                end
                2: #(arg[0] * 1.0);
                3: wait_group(arg[0], arg[1]);
                4: begin
                    open_group = arg[0];
                    while (first_incomplete <= open_group && group_missing[first_incomplete] == 0)
                        first_incomplete = first_incomplete + 1;
                end
                5: link_request = arg[0][0];
                6: rxc_enable = arg[0][0];
                7: begin
                    drift_center = arg[0];
                    drift_step = arg[1];
                    drift_limit = arg[2];
                end
                8: begin
                    pll_unlock(arg[0], arg[1], arg[2]);
                    if (arg[0] != 1)
                        disruption(arg[1] + 2000);
                    if (arg[0] == 2)
                        forget_reads;
                end
                9: begin
                    forget_reads;
                    disruption(arg[0]);
                    board_reset_n = 1'b0;
                    #(arg[0] * 1.0);
                    board_reset_n = 1'b1;
                end
                10: sync_lock(arg[0], arg[1]);
                11: begin
                    poll_ok = 1'b0;
                    fork
                        begin
                            while (!poll_ok) begin
                                poll_before = poll_responses;
                                start_send(arg[0], arg[1], 0, 12);
                                finish_send(0, -1);
                                fork
                                    wait (poll_responses != poll_before);
                                    #20000;
                                join_any
                                disable fork;
                                if (poll_responses != poll_before && (poll_value & arg[2]) == arg[3])
                                    poll_ok = 1'b1;
                                else
                                    #5000;
                            end
                        end
                        #(arg[4] * 1.0);
                    join_any
                    disable fork;
                    if (poll_ok) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "poll of register 0x%0h never showed 0x%0h under mask 0x%0h (last 0x%0h)",
                                 {host_mem[arg[0] + 46], host_mem[arg[0] + 47]}, arg[3], arg[2], poll_value);
                        note_fail(text);
                        aborted = 1'b1;
                    end
                end
                12: mark_time = $realtime;
                13: time_report(arg[0], arg[1], arg[2], arg[3], arg[4]);
                14: begin
                    for (t = 0; t < 8; t = t + 1)
                        tally[t] = 0;
                    forget_reads;
                end
                20: begin
                    $display("TIME %0s label %0d: group %0d complete %0.1f us after the mark", case_name, arg[0],
                             arg[1], (group_done_time[arg[1]] - mark_time) / 1000.0);
                    if (arg[2] > 0) begin
                        if (group_done_time[arg[1]] - mark_time <= arg[2])
                            passed = passed + 1;
                        else begin
                            $sformat(text, "group %0d took %0.1f us, limit %0.1f us", arg[1],
                                     (group_done_time[arg[1]] - mark_time) / 1000.0, arg[2] / 1000.0);
                            note_fail(text);
                        end
                    end
                end
                15: begin
                    step_number = arg[0];
                    $display("STEP %0s %0d at %0t", case_name, step_number, $realtime);
                end
                16: begin
                    #(arg[0] * 1.0);
                    pc = command_count;
                end
                17: if (send_pending) finish_send(arg[0], arg[1]);
                18: wait (link_up);
                19: repeat (arg[0]) @(posedge phy_rxc);
                21: begin
                    // until the host holds arg[1] result frames of batch arg[0]
                    fork
                        wait (batch_next[arg[0]] >= arg[1] || case_over);
                        #(arg[2] * 1.0);
                    join_any
                    disable fork;
                    if (batch_next[arg[0]] >= arg[1]) begin
                        passed = passed + 1;
                    end else if (!case_over) begin
                        $sformat(text, "time-out after %0d ns waiting for %0d result frames of batch %0d (%0d seen)",
                                 arg[2], arg[1], arg[0], batch_next[arg[0]]);
                        note_fail(text);
                        aborted = 1'b1;
                    end
                end
                22: begin
                    if (arg[0] == 0)
                        measured = first_result_start[arg[1]] - mark_time;
                    else
                        measured = group_done_time[arg[1]] - mark_time;
                    $display("TIME %0s: measured %0.3f us (%0s %0d)", case_name, measured / 1000.0,
                             arg[0] == 0 ? "first result of batch" : "group", arg[1]);
                    if (arg[0] == 0 && first_result_start[arg[1]] < 0.0) begin
                        $sformat(text, "no result frame of batch %0d to measure", arg[1]);
                        note_fail(text);
                        aborted = 1'b1;
                    end
                end
                23: begin
                    // a point relative to the last measurement; offsets are signed
                    wait_until = mark_time + measured * arg[0] / arg[1] + arg[2];
                    if (wait_until > $realtime)
                        #(wait_until - $realtime);
                end
                24: begin
                    if (arg[0] == 0)
                        force `TB_CORE_CLOCK = 1'b0;
                    else
                        release `TB_CORE_CLOCK;
                end
                25: begin
                    // until the end status of batch arg[0] has arrived
                    fork
                        wait (batch_ended[arg[0]] || case_over);
                        #(arg[1] * 1.0);
                    join_any
                    disable fork;
                    if (batch_ended[arg[0]]) begin
                        passed = passed + 1;
                    end else if (!case_over) begin
                        $sformat(text, "time-out after %0d ns waiting for the end status of batch %0d", arg[1],
                                 arg[0]);
                        note_fail(text);
                        aborted = 1'b1;
                    end
                end
                26: kept_marks[arg[0]] = mark_time;
                27: mark_time = kept_marks[arg[0]];
                28: begin
                    if (arg[1] == 0) begin
                        set_frame_mark(arg[0], 0);
                    end else begin
`ifndef TB_NO_RTL_PROBES
                        mark_batch = arg[0];
                        mark_at_core_reset = 1'b1;
`else
                        note_fail("a mark at the core reset needs the RTL probes, which this build leaves out");
                        aborted = 1'b1;
`endif
                    end
                end
                29: check_frames_after(arg[0], arg[1], arg[2]);
`ifndef TB_NO_RTL_PROBES
                30: missed_abort_go = 1'b1;
                31: begin
                    if (arg[0] == 3)
                        preload_counter(arg[2], arg[1]);
                    else
                        preload(arg[0], arg[1]);
                end
                40: begin
                    // until ctrl holds arg[0] bytes of the host message in progress
                    command_taken_at_hold = -1;
                    fork
                        wait (command_taken >= arg[0] || case_over);
                        #(arg[1] * 1.0);
                    join_any
                    disable fork;
                    if (command_taken >= arg[0]) begin
                        passed = passed + 1;
                    end else if (!case_over) begin
                        $sformat(text, "time-out after %0d ns waiting for ctrl to take %0d bytes of a host message (%0d taken)",
                                 arg[1], arg[0], command_taken);
                        note_fail(text);
                        aborted = 1'b1;
                    end
                end
                34: stop_at_frame_end(arg[0], arg[1]);
                35: begin
                    // at least arg[0] of the stops of op 34 left a commit pending
                    $display("FRAMES %0s: %0d of %0d core clock stops left a commit pending, at least %0d wanted",
                             case_name, stops_with_commit, stops_at_frame_end, arg[0]);
                    if (stops_with_commit >= arg[0]) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "%0d of %0d core clock stops left a commit pending, the case wants at least %0d",
                                 stops_with_commit, stops_at_frame_end, arg[0]);
                        note_fail(text);
                    end
                end
                41: begin
                    // the hold of the io reset since op 40 must have cut the message
                    if (command_taken_at_hold >= arg[0] && command_taken_at_hold <= arg[1]) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "the command FIFO's hold reached ctrl with %0d bytes of the message taken, the case needs %0d to %0d",
                                 command_taken_at_hold, arg[0], arg[1]);
                        note_fail(text);
                    end
                end
`else
                30, 31, 34, 35, 40, 41: begin
                    $sformat(text, "script operation %0d needs the RTL probes, which this build leaves out", op);
                    note_fail(text);
                    aborted = 1'b1;
                end
`endif
                32: begin
                    // the case must have queued at least arg[0] frames behind one of its ABORTs
                    $display("FRAMES %0s: at most %0d result frames followed an ABORT, at least %0d wanted", case_name,
                             frames_after_most, arg[0]);
                    if (frames_after_most >= arg[0]) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "the most frames after an ABORT were %0d, the case wants at least %0d",
                                 frames_after_most, arg[0]);
                        note_fail(text);
                    end
                end
                33: begin
                    // at least arg[2] batches whose first frame after the core-reset mark began arg[0] to arg[1] ns after it
                    hits = 0;
                    for (i = 0; i < begun_marks; i = i + 1) begin
                        $display("FRAMES %0s batch %0d: first result frame after core entered reset began %0.1f ns after it",
                                 case_name, begun_batch[i], begun_delay[i]);
                        if (begun_delay[i] >= arg[0] && begun_delay[i] <= arg[1])
                            hits = hits + 1;
                    end
                    if (hits >= arg[2]) begin
                        passed = passed + 1;
                    end else begin
                        $sformat(text, "%0d of %0d batches had a frame begin %0d to %0d ns after core entered reset, at least %0d wanted",
                                 hits, begun_marks, arg[0], arg[1], arg[2]);
                        note_fail(text);
                    end
                end
                default: begin
                    $sformat(text, "unknown script operation %0d at command %0d", op, pc);
                    note_fail(text);
                    aborted = 1'b1;
                end
            endcase
            pc = pc + 1;
        end
        finish_case;
    end

    // overall time limit
    initial begin
        #1;
        #(limit_us * 1000.0);
        $sformat(text, "case exceeded its %0d us time limit", limit_us);
        note_fail(text);
        aborted = 1'b1;
        finish_case;
    end

endmodule
