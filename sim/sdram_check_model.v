// Checking model of an x16 SDR SDRAM (4 banks x 8192 rows x 512 columns)
`timescale 1ns / 1fs

`ifdef BOARD_DELAYS_OFF_MARGIN
`ifndef BOARD_DELAYS_OFF_SDRAM
`define BOARD_DELAYS_OFF_SDRAM
`endif
`endif
`ifdef BOARD_DELAYS_OFF_SDRAM
`ifndef BOARD_DELAYS_BUDGET
`define BOARD_DELAYS_BUDGET
`endif
`endif

// Every figure below is assumed for the part, not taken from a data sheet of the
// board's device: CL 3, tRCD 20 ns, tRP 20 ns, tRAS 44 ns, tRC 66 ns, tRRD 12 ns,
// tWR 15 ns (2 clocks), tMRD 2 clocks, tRFC 66 ns, 8,192 refreshes in 64 ms with at most
// eight postponed, a 100 us pause before initialization, and the -7 interface
// figures tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns and tIH 0.8 ns.
//
// The pause can be shortened with INIT_PAUSE_NS for a simulation build of the
// controller. Only ROW_BITS_MODELED row bits are backed by memory, and an access
// above them is an error, so a testbench can keep the array small.
//
// BOARD_DELAYS_BUDGET adds the board and the FPGA output cells of the SDRAM
// budget. Commands, masks and write data leave through PIO output registers,
// which are 0.28 ns slower than the ODDRX1F that forwards the clock, and may
// skew by 0.5 ns more, so the setup and hold checks move by those amounts. Read
// data crosses the clock and DQ traces (0.8 to 1.6 ns together) before it
// reaches the FPGA pins, and it is not sure there between the earliest end of
// the old word and the latest start of the new one. BOARD_DELAYS_OFF_SDRAM
// lengthens the traces by 1.5 ns.
module sdram_check_model #(
    parameter real INIT_PAUSE_NS = 100000.0,
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RAS = 44.0,
    parameter real T_RC = 66.0,
    parameter real T_RRD = 12.0,
    parameter integer T_WR_CK = 2,
    parameter integer T_MRD_CK = 2,
    parameter real T_RFC = 66.0,
    parameter real T_REFI = 7812.5,
    parameter integer REFRESH_SLACK = 8,
    parameter integer CAS_LATENCY = 3,
    parameter real T_AC = 5.4,
    parameter real T_OH = 2.7,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8,
    parameter integer CHECK_SETUP_HOLD = 1,
    parameter integer ROW_BITS_MODELED = 13,
    parameter integer STOP_ON_ERROR = 1
) (
    input             clk,
    input             cke,
    input             cs_n,
    input             ras_n,
    input             cas_n,
    input             we_n,
    input      [1:0]  ba,
    input      [12:0] a,
    input      [1:0]  dqm,
    inout      [15:0] dq,
    output reg [31:0] error_count,
    output reg        initialized
);

    localparam real EPSILON = 0.001;
    localparam integer MEMORY_WORDS = 1 << (ROW_BITS_MODELED + 11);

    // board and output cells
`ifdef BOARD_DELAYS_BUDGET
    localparam real COMMAND_LAG = 0.28;
    localparam real COMMAND_SKEW = 0.5;
`ifdef BOARD_DELAYS_OFF_SDRAM
    localparam real TRACES_MIN = 2.3;
    localparam real TRACES_MAX = 3.1;
`else
    localparam real TRACES_MIN = 0.8;
    localparam real TRACES_MAX = 1.6;
`endif
`else
    localparam real COMMAND_LAG = 0.0;
    localparam real COMMAND_SKEW = 0.0;
    localparam real TRACES_MIN = 0.0;
    localparam real TRACES_MAX = 0.0;
`endif
    localparam real SETUP_NEEDED = T_IS + COMMAND_SKEW + COMMAND_LAG;
    localparam real HOLD_NEEDED = T_IH + COMMAND_SKEW - COMMAND_LAG;

    // With the traces, a word that is not yet sure at the FPGA pins is shown as
    // a new random word every 0.23 ns. A two-state simulator has no X, and one
    // fixed wrong value would match either the old or the new word in some bits.
    // The odd step keeps the changes off the clock edges, where the contention
    // check would read DQ in the middle of a change.
    localparam real UNSURE_STEP = 0.23;
    integer unsure_seed;
    initial unsure_seed = 11;

    reg [1:0]  lane_start;
    reg [15:0] lane_word [0:1];
    reg [1:0]  lane_enable [0:1];
    initial lane_start = 2'b00;

    reg [15:0] memory [0:MEMORY_WORDS-1];

    // error reporting
    reg [8*200-1:0] message;

    task fail(input [8*200-1:0] text);
        begin
            error_count = error_count + 1;
            $display("sdram_check %m: ERROR %0s at %0t", text, $realtime);
            if (STOP_ON_ERROR != 0) begin
                $display("sdram_check: stopping the run on the first violation");
                $finish;
            end
        end
    endtask

    // command counts
    integer count_active, count_read, count_write, count_precharge, count_refresh, count_mode;
    initial begin
        count_active = 0;
        count_read = 0;
        count_write = 0;
        count_precharge = 0;
        count_refresh = 0;
        count_mode = 0;
        error_count = 0;
        initialized = 1'b0;
    end

    // bank state
    reg        bank_open [0:3];
    reg [12:0] open_row [0:3];
    real       act_time [0:3];
    real       precharge_time [0:3];
    real       auto_precharge_time [0:3];
    reg        auto_precharge_pending [0:3];
    integer    last_write_edge [0:3];
    real       last_act_any;
    real       last_refresh;
    integer    last_mode_edge;
    integer    bank;
    initial begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_open[bank] = 1'b0;
            open_row[bank] = 0;
            act_time[bank] = -1.0e9;
            precharge_time[bank] = -1.0e9;
            auto_precharge_time[bank] = -1.0e9;
            auto_precharge_pending[bank] = 1'b0;
            last_write_edge[bank] = -1000;
        end
        last_act_any = -1.0e9;
        last_refresh = -1.0e9;
        last_mode_edge = -1000;
    end

    // mode register
    integer burst_length;
    reg     burst_interleaved;
    reg     single_write;
    reg     mode_set;
    initial begin
        burst_length = 1;
        burst_interleaved = 1'b0;
        single_write = 1'b0;
        mode_set = 1'b0;
    end

    // initialization
    localparam INIT_PAUSE = 0;
    localparam INIT_PRECHARGE = 1;
    localparam INIT_REFRESH = 2;
    localparam INIT_DONE = 3;
    integer init_state;
    integer init_refreshes;
    real    first_edge_time;
    real    init_done_time;
    integer refreshes_since_init;
    initial begin
        init_state = INIT_PAUSE;
        init_refreshes = 0;
        first_edge_time = -1.0;
        init_done_time = 0.0;
        refreshes_since_init = 0;
    end

    // clock edges
    integer edge_index;
    real    now;
    real    last_edge_time;
    real    clock_period;
    reg     cke_previous;
    reg [1:0] dqm_history [0:3];
    initial begin
        edge_index = 0;
        last_edge_time = -1.0;
        clock_period = 8.0;
        cke_previous = 1'b0;
        dqm_history[0] = 2'b11;
        dqm_history[1] = 2'b11;
        dqm_history[2] = 2'b11;
        dqm_history[3] = 2'b11;
    end

    // write burst in progress
    reg     write_burst_active;
    integer write_bank;
    integer write_start_column;
    integer write_beats;
    integer write_beat_number;
    reg     write_auto_precharge;
    initial write_burst_active = 1'b0;

    // read burst still being queued (full page)
    reg     read_burst_active;
    integer read_burst_bank;
    integer read_start_column;
    integer read_beats;
    integer read_beat_number;
    integer read_first_edge;
    initial read_burst_active = 1'b0;

    // read data queue, one slot per edge
    reg        read_valid [0:15];
    reg [23:0] read_address [0:15];
    integer    slot;
    initial
        for (slot = 0; slot < 16; slot = slot + 1)
            read_valid[slot] = 1'b0;

    // data pins
    reg [15:0] dq_out;
    reg [1:0]  dq_enable;
    initial begin
        dq_out = 16'h0000;
        dq_enable = 2'b00;
    end
    assign dq[7:0] = dq_enable[0] ? dq_out[7:0] : 8'bz;
    assign dq[15:8] = dq_enable[1] ? dq_out[15:8] : 8'bz;

    // input timing
    real command_change;
    real cke_change;
    real dqm_change;
    real dq_change;
    reg  edge_had_command;
    reg  edge_had_write_data;
    initial begin
        command_change = -1.0e9;
        cke_change = -1.0e9;
        dqm_change = -1.0e9;
        dq_change = -1.0e9;
        edge_had_command = 1'b0;
        edge_had_write_data = 1'b0;
    end

    always @(cs_n or ras_n or cas_n or we_n or ba or a) begin
        if (CHECK_SETUP_HOLD != 0 && edge_had_command && $realtime - last_edge_time < HOLD_NEEDED - EPSILON)
            fail("hold time of command or address");
        command_change = $realtime;
    end

    always @(cke) begin
        if (CHECK_SETUP_HOLD != 0 && init_state != INIT_PAUSE && $realtime - last_edge_time < HOLD_NEEDED - EPSILON)
            fail("hold time of CKE");
        cke_change = $realtime;
    end

    always @(dqm) begin
        if (CHECK_SETUP_HOLD != 0 && edge_had_write_data && $realtime - last_edge_time < HOLD_NEEDED - EPSILON)
            fail("hold time of DQM");
        dqm_change = $realtime;
    end

    always @(dq) begin
        if (dq_enable == 2'b00) begin
            if (CHECK_SETUP_HOLD != 0 && edge_had_write_data && $realtime - last_edge_time < HOLD_NEEDED - EPSILON)
                fail("hold time of write data");
            dq_change = $realtime;
        end
    end

    // address arithmetic
    function [23:0] word_address(input [12:0] row, input [1:0] bank_number, input [8:0] column);
        word_address = {row, bank_number, column};
    endfunction

    function integer burst_column(input integer start, input integer beat);
        begin
            if (burst_length >= 512)
                burst_column = (start + beat) % 512;
            else if (burst_interleaved)
                burst_column = start ^ beat;
            else
                burst_column = (start & ~(burst_length - 1)) | ((start + beat) & (burst_length - 1));
        end
    endfunction

    task check_row_modeled(input [12:0] row);
        begin
            if (row >= (1 << ROW_BITS_MODELED)) begin
                $sformat(message, "row %0d above the %0d rows this testbench models", row, 1 << ROW_BITS_MODELED);
                fail(message);
            end
        end
    endtask

    // A bank whose auto precharge has started counts as precharged from then on.
    task settle_auto_precharge(input integer bank_number);
        begin
            if (auto_precharge_pending[bank_number] && now + EPSILON >= auto_precharge_time[bank_number]) begin
                auto_precharge_pending[bank_number] = 1'b0;
                bank_open[bank_number] = 1'b0;
                precharge_time[bank_number] = auto_precharge_time[bank_number];
            end
        end
    endtask

    task require_idle(input integer bank_number, input [8*24-1:0] what);
        begin
            settle_auto_precharge(bank_number);
            if (bank_open[bank_number] || auto_precharge_pending[bank_number]) begin
                $sformat(message, "%0s with bank %0d open", what, bank_number);
                fail(message);
            end else if (now - precharge_time[bank_number] < T_RP - EPSILON) begin
                $sformat(message, "tRP: %0s %0.2f ns after precharge of bank %0d", what,
                         now - precharge_time[bank_number], bank_number);
                fail(message);
            end
        end
    endtask

    task require_mode_gap(input [8*24-1:0] what);
        begin
            if (edge_index - last_mode_edge < T_MRD_CK) begin
                $sformat(message, "tMRD: %0s %0d clocks after LOAD MODE", what, edge_index - last_mode_edge);
                fail(message);
            end
        end
    endtask

    task require_refresh_gap(input [8*24-1:0] what);
        begin
            if (now - last_refresh < T_RFC - EPSILON) begin
                $sformat(message, "tRFC: %0s %0.2f ns after AUTO REFRESH", what, now - last_refresh);
                fail(message);
            end
        end
    endtask

    task require_ready(input [8*24-1:0] what);
        begin
            if (init_state != INIT_DONE) begin
                $sformat(message, "init sequence: %0s before PRECHARGE, two AUTO REFRESH and LOAD MODE", what);
                fail(message);
            end
        end
    endtask

    // Read data already in the pipe for edges before from_edge still comes out.
    task cut_reads(input integer from_edge, input integer only_bank);
        integer edge_number;
        begin
            for (edge_number = from_edge; edge_number <= edge_index + 15; edge_number = edge_number + 1)
                if (edge_number > edge_index && (only_bank < 0 || read_address[edge_number % 16][10:9] == only_bank))
                    read_valid[edge_number % 16] = 1'b0;
            if (read_burst_active && (only_bank < 0 || read_burst_bank == only_bank))
                read_burst_active = 1'b0;
        end
    endtask

    // concurrent auto precharge starts when its burst is cut
    task cut_auto_precharge(input integer bank_number, input is_write);
        begin
            if (auto_precharge_pending[bank_number] && auto_precharge_time[bank_number] > now) begin
                auto_precharge_time[bank_number] = now + (is_write ? T_WR_CK * clock_period : 0.0);
                if (auto_precharge_time[bank_number] < act_time[bank_number] + T_RAS)
                    auto_precharge_time[bank_number] = act_time[bank_number] + T_RAS;
            end
        end
    endtask

    task stop_write;
        begin
            if (write_burst_active) begin
                write_burst_active = 1'b0;
                if (write_auto_precharge && write_bank != ba)
                    cut_auto_precharge(write_bank, 1'b1);
            end
        end
    endtask

    // commands
    task do_active;
        integer other;
        begin
            count_active = count_active + 1;
            require_ready("ACTIVE");
            require_mode_gap("ACTIVE");
            require_refresh_gap("ACTIVE");
            require_idle(ba, "ACTIVE");
            if (now - act_time[ba] < T_RC - EPSILON) begin
                $sformat(message, "tRC: ACTIVE %0.2f ns after ACTIVE on bank %0d", now - act_time[ba], ba);
                fail(message);
            end
            if (now - last_act_any < T_RRD - EPSILON) begin
                $sformat(message, "tRRD: ACTIVE on bank %0d %0.2f ns after ACTIVE on another bank", ba, now - last_act_any);
                fail(message);
            end
            check_row_modeled(a);
            bank_open[ba] = 1'b1;
            open_row[ba] = a;
            act_time[ba] = now;
            last_act_any = now;
        end
    endtask

    task start_access(input is_write);
        integer beat;
        integer column;
        integer edge_number;
        integer beats;
        begin
            if (is_write)
                count_write = count_write + 1;
            else
                count_read = count_read + 1;
            require_ready(is_write ? "WRITE" : "READ");
            require_mode_gap(is_write ? "WRITE" : "READ");
            settle_auto_precharge(ba);
            if (auto_precharge_pending[ba]) begin
                $sformat(message, "%0s to bank %0d during its auto precharge", is_write ? "WRITE" : "READ", ba);
                fail(message);
            end else if (!bank_open[ba]) begin
                $sformat(message, "%0s to bank %0d, which is not active", is_write ? "WRITE" : "READ", ba);
                fail(message);
            end else if (now - act_time[ba] < T_RCD - EPSILON) begin
                $sformat(message, "tRCD: %0s %0.2f ns after ACTIVE on bank %0d", is_write ? "WRITE" : "READ",
                         now - act_time[ba], ba);
                fail(message);
            end
            if (a[10] && burst_length >= 512)
                fail("auto precharge with a full-page burst");

            // a new access cuts the running bursts
            if (is_write) begin
                // read data due at this edge would meet the write data on the bus
                if (read_valid[edge_index % 16] && dqm_history[(edge_index - 2) & 3] != 2'b11)
                    fail("WRITE while read data is on DQ (mask it with DQM two clocks ahead)");
                cut_reads(edge_index + 1, -1);
            end else begin
                cut_reads(edge_index + CAS_LATENCY, -1);
            end
            stop_write;

            beats = (is_write && single_write) ? 1 : burst_length;
            if (a[10]) begin
                auto_precharge_pending[ba] = 1'b1;
                if (is_write)
                    auto_precharge_time[ba] = now + (beats - 1 + T_WR_CK) * clock_period;
                else
                    auto_precharge_time[ba] = now + beats * clock_period;
                if (auto_precharge_time[ba] < act_time[ba] + T_RAS)
                    auto_precharge_time[ba] = act_time[ba] + T_RAS;
            end

            if (is_write) begin
                write_burst_active = 1'b1;
                write_bank = ba;
                write_start_column = a[8:0];
                write_beats = beats;
                write_beat_number = 0;
                write_auto_precharge = a[10];
            end else begin
                for (beat = 0; beat < beats && beat < 16 - CAS_LATENCY; beat = beat + 1) begin
                    column = burst_column(a[8:0], beat);
                    edge_number = edge_index + CAS_LATENCY + beat;
                    read_valid[edge_number % 16] = 1'b1;
                    read_address[edge_number % 16] = word_address(open_row[ba], ba, column);
                end
                if (beats > 16 - CAS_LATENCY) begin
                    read_burst_active = 1'b1;
                    read_burst_bank = ba;
                    read_start_column = a[8:0];
                    read_beats = beats;
                    read_beat_number = 16 - CAS_LATENCY;
                    read_first_edge = edge_index + CAS_LATENCY;
                end
            end
        end
    endtask

    task do_precharge;
        integer bank_number;
        begin
            count_precharge = count_precharge + 1;
            require_mode_gap("PRECHARGE");
            require_refresh_gap("PRECHARGE");
            if (init_state == INIT_PRECHARGE)
                init_state = INIT_REFRESH;
            else if (init_state == INIT_PAUSE)
                fail("init sequence: PRECHARGE during the power-up pause");
            for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1) begin
                if (a[10] || bank_number == ba) begin
                    settle_auto_precharge(bank_number);
                    if (auto_precharge_pending[bank_number]) begin
                        $sformat(message, "PRECHARGE of bank %0d during its auto precharge", bank_number);
                        fail(message);
                    end
                    if (bank_open[bank_number]) begin
                        if (now - act_time[bank_number] < T_RAS - EPSILON) begin
                            $sformat(message, "tRAS: PRECHARGE %0.2f ns after ACTIVE on bank %0d",
                                     now - act_time[bank_number], bank_number);
                            fail(message);
                        end
                        if (edge_index - last_write_edge[bank_number] < T_WR_CK) begin
                            $sformat(message, "tWR: PRECHARGE %0d clocks after write data on bank %0d",
                                     edge_index - last_write_edge[bank_number], bank_number);
                            fail(message);
                        end
                        bank_open[bank_number] = 1'b0;
                        precharge_time[bank_number] = now;
                    end
                    cut_reads(edge_index + CAS_LATENCY, bank_number);
                    if (write_burst_active && write_bank == bank_number)
                        write_burst_active = 1'b0;
                end
            end
        end
    endtask

    task do_refresh;
        integer bank_number;
        begin
            count_refresh = count_refresh + 1;
            require_mode_gap("AUTO REFRESH");
            require_refresh_gap("AUTO REFRESH");
            for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1)
                require_idle(bank_number, "AUTO REFRESH");
            if (init_state == INIT_PAUSE || init_state == INIT_PRECHARGE)
                fail("init sequence: AUTO REFRESH before the PRECHARGE that follows the pause");
            else if (init_state == INIT_REFRESH)
                init_refreshes = init_refreshes + 1;
            else
                refreshes_since_init = refreshes_since_init + 1;
            last_refresh = now;
        end
    endtask

    task do_mode;
        integer bank_number;
        begin
            count_mode = count_mode + 1;
            require_mode_gap("LOAD MODE");
            require_refresh_gap("LOAD MODE");
            for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1)
                require_idle(bank_number, "LOAD MODE");
            if (init_state == INIT_REFRESH && init_refreshes < 2)
                fail("init sequence: LOAD MODE after fewer than two AUTO REFRESH");
            else if (init_state == INIT_PAUSE || init_state == INIT_PRECHARGE)
                fail("init sequence: LOAD MODE before PRECHARGE and two AUTO REFRESH");
            if (ba != 2'b00 || a[12:10] != 3'b000)
                fail("LOAD MODE with reserved bits (BA, A12 to A10) set");
            if (a[8:7] != 2'b00)
                fail("LOAD MODE with a test operating mode in A8:A7");
            if (a[6:4] != CAS_LATENCY) begin
                $sformat(message, "LOAD MODE sets CAS latency %0d, the part runs at %0d", a[6:4], CAS_LATENCY);
                fail(message);
            end
            case (a[2:0])
                3'b000: burst_length = 1;
                3'b001: burst_length = 2;
                3'b010: burst_length = 4;
                3'b011: burst_length = 8;
                3'b111: burst_length = 512;
                default: fail("LOAD MODE with a reserved burst length");
            endcase
            if (a[2:0] == 3'b111 && a[3])
                fail("LOAD MODE with a full-page burst and interleaved order");
            burst_interleaved = a[3];
            single_write = a[9];
            mode_set = 1'b1;
            last_mode_edge = edge_index;
            if (init_state != INIT_DONE) begin
                init_state = INIT_DONE;
                initialized = 1'b1;
                init_done_time = now;
                refreshes_since_init = 0;
                $display("sdram_check %m: initialized at %0t, burst length %0d, CL %0d", $realtime,
                         burst_length, a[6:4]);
            end
        end
    endtask

    // write beat at this edge
    task write_beat;
        integer column;
        reg [23:0] address;
        reg [15:0] value;
        begin
            column = burst_column(write_start_column, write_beat_number);
            address = word_address(open_row[write_bank], write_bank, column);
            value = memory[address[ROW_BITS_MODELED + 10:0]];
            if (CHECK_SETUP_HOLD != 0 && (now - dq_change < SETUP_NEEDED - EPSILON || now - dqm_change < SETUP_NEEDED - EPSILON))
                fail("setup time of write data or DQM");
            if (!dqm[0]) begin
                if ((^dq[7:0]) === 1'bx)
                    fail("write data with unknown bits (DQ 7:0)");
                value[7:0] = dq[7:0];
            end
            if (!dqm[1]) begin
                if ((^dq[15:8]) === 1'bx)
                    fail("write data with unknown bits (DQ 15:8)");
                value[15:8] = dq[15:8];
            end
            memory[address[ROW_BITS_MODELED + 10:0]] = value;
            if (dqm != 2'b11)
                last_write_edge[write_bank] = edge_index;
            edge_had_write_data = 1'b1;
            write_beat_number = write_beat_number + 1;
            if (write_beat_number >= write_beats)
                write_burst_active = 1'b0;
        end
    endtask

    // read data for the next edge goes out tAC after this one
    task schedule_read_output;
        integer next_edge;
        reg [15:0] value;
        reg [1:0] enable;
        reg [23:0] address;
        begin
            next_edge = edge_index + 1;
            enable = 2'b00;
            value = 16'hxxxx;
            if (read_valid[next_edge % 16]) begin
                address = read_address[next_edge % 16];
                value = memory[address[ROW_BITS_MODELED + 10:0]];
                // DQM masks read data two clocks later
                enable = ~dqm_history[(next_edge - 2) & 3];
            end
            if (TRACES_MAX > 0.0) begin
                lane_word[edge_index % 2] = value;
                lane_enable[edge_index % 2] = enable;
                lane_start[edge_index % 2] = ~lane_start[edge_index % 2];
            end else begin
                fork
                    begin
                        #(T_OH);
                        if (enable != 2'b00)
                            dq_out = 16'hxxxx;
                        dq_enable = enable;
                        #(T_AC - T_OH);
                        dq_out = value;
                    end
                join_none
            end
        end
    endtask

    // Read words over the traces. Two lanes take alternate edges, because a word
    // can still be on its way when the next edge comes.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : read_lane
            real unsure_until;
            always @(lane_start[lane]) begin
                #(T_OH);
                dq_enable = lane_enable[lane];
                #(TRACES_MIN);
                unsure_until = $realtime + T_AC + TRACES_MAX - T_OH - TRACES_MIN;
                while (lane_enable[lane] != 2'b00 && $realtime + UNSURE_STEP < unsure_until) begin
                    dq_out = lane_word[lane] ^ $random(unsure_seed);
                    #(UNSURE_STEP);
                end
                #(unsure_until - $realtime);
                dq_out = lane_word[lane];
            end
        end
    endgenerate

    // refill the read queue for full-page bursts
    task continue_read_burst;
        integer edge_number;
        begin
            if (read_burst_active) begin
                edge_number = read_first_edge + read_beat_number;
                if (edge_number <= edge_index + 15) begin
                    read_valid[edge_number % 16] = 1'b1;
                    read_address[edge_number % 16] = word_address(open_row[read_burst_bank], read_burst_bank,
                                                                  burst_column(read_start_column, read_beat_number));
                    read_beat_number = read_beat_number + 1;
                    if (read_beat_number >= read_beats)
                        read_burst_active = 1'b0;
                end
            end
        end
    endtask

    always @(posedge clk) begin : clock_edge
        reg [2:0] command;
        reg       selected;
        reg       interrupts;
        now = $realtime;
        if (last_edge_time >= 0.0)
            clock_period = now - last_edge_time;
        if (first_edge_time < 0.0)
            first_edge_time = now;
        edge_index = edge_index + 1;
        edge_had_command = 1'b0;
        edge_had_write_data = 1'b0;
        dqm_history[edge_index & 3] = dqm;

        selected = (cs_n === 1'b0);
        command = {ras_n, cas_n, we_n};

        // setup
        if (CHECK_SETUP_HOLD != 0) begin
            if (now - cke_change < SETUP_NEEDED - EPSILON && init_state != INIT_PAUSE)
                fail("setup time of CKE");
            if (selected && command != 3'b111 && now - command_change < SETUP_NEEDED - EPSILON)
                fail("setup time of command or address");
        end

        // read data on the bus must not be fought over
        if (read_valid[edge_index % 16] && dq_enable != 2'b00) begin
            if ((dq_enable[0] && dq[7:0] !== dq_out[7:0]) || (dq_enable[1] && dq[15:8] !== dq_out[15:8]))
                fail("DQ driven by both the controller and the SDRAM");
        end

        // write data of the running burst, unless a command cuts it here
        interrupts = selected && cke_previous === 1'b1 &&
                     (command == 3'b101 || command == 3'b100 || command == 3'b110 ||
                      (command == 3'b010 && (a[10] || ba == write_bank)));
        if (write_burst_active && !interrupts)
            write_beat;

        if (cke_previous !== 1'b1) begin
            if (selected && command != 3'b111 && init_state != INIT_PAUSE)
                fail("command while CKE was low at the previous edge");
        end else if (cke !== 1'b1 && selected && command == 3'b001) begin
            fail("self refresh entry, which this model does not support");
        end else if (selected && ((^command) === 1'bx || (^ba) === 1'bx)) begin
            fail("unknown command or bank bits with CS_N low");
        end else if (selected && command != 3'b111) begin
            edge_had_command = 1'b1;
            if (init_state == INIT_PAUSE) begin
                if (now - first_edge_time < INIT_PAUSE_NS - EPSILON) begin
                    $sformat(message, "init sequence: command %b after %0.1f ns of the %0.1f ns pause",
                             command, now - first_edge_time, INIT_PAUSE_NS);
                    fail(message);
                end
                init_state = INIT_PRECHARGE;
                if (command != 3'b010)
                    fail("init sequence: the first command after the pause is not PRECHARGE");
            end
            case (command)
                3'b011: do_active;
                3'b101: start_access(1'b0);
                3'b100: begin
                    start_access(1'b1);
                    write_beat;
                end
                3'b010: do_precharge;
                3'b001: do_refresh;
                3'b000: do_mode;
                3'b110: begin
                    require_mode_gap("BURST TERMINATE");
                    cut_reads(edge_index + CAS_LATENCY, -1);
                    write_burst_active = 1'b0;
                end
                default: ;
            endcase
        end
        read_valid[edge_index % 16] = 1'b0;
        cke_previous = cke;

        continue_read_burst;
        schedule_read_output;

        // refresh rate
        if (init_state == INIT_DONE) begin
            if ((now - init_done_time) / T_REFI > refreshes_since_init + REFRESH_SLACK + 1) begin
                $sformat(message, "refresh: %0d AUTO REFRESH in %0.1f us since initialization, %0d due",
                         refreshes_since_init, (now - init_done_time) / 1000.0,
                         $rtoi((now - init_done_time) / T_REFI));
                fail(message);
                init_done_time = now;
                refreshes_since_init = 0;
            end
        end
        last_edge_time = now;
    end

    task report;
        $display("sdram_check %m: ACTIVE %0d READ %0d WRITE %0d PRECHARGE %0d REFRESH %0d LOAD MODE %0d errors %0d",
                 count_active, count_read, count_write, count_precharge, count_refresh, count_mode, error_count);
    endtask

endmodule
