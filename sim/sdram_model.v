`timescale 1ns / 1ps
// Behavioural x16 SDR SDRAM, 4 banks x 8192 rows x 512 columns, with timing checks.
//
// Assumed part figures, to be carried into the SDRAM interface budget as assumed:
//   256 Mbit x16 SDR SDRAM at 125 MHz (tCK 8 ns), CAS latency 3
//   tRCD 20 ns, tRP 20 ns, tRAS 44 ns min, tRC 66 ns, tRRD 12 ns
//   tWR 15 ns (2 clocks), tMRD 2 clocks, tRFC 66 ns
//   tREF 64 ms for 8192 rows, checked here as a largest gap of 7.8125 us between refreshes
//   tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns, tIH 0.8 ns
//   power-up pause 100 us
//
// Every violation prints one $error line naming the rule and stops with $fatal.
// Auto precharge, full-page and interleaved bursts and CAS latencies other than 3
// are refused as unsupported rather than modelled.
//
// A pause of at least T_INIT with only NOP or INHIBIT (and CKE high at its end)
// followed by PRECHARGE ALL counts as a new init sequence. Its refresh gap is
// forgiven, but the contents are lost and read back as X. T_INIT must therefore
// exceed T_REF_GAP when it is shortened for simulation.
module sdram_model #(
    parameter real T_RCD     = 20.0,
    parameter real T_RP      = 20.0,
    parameter real T_RAS     = 44.0,
    parameter real T_RC      = 66.0,
    parameter real T_RRD     = 12.0,
    parameter real T_RFC     = 66.0,
    parameter real T_REF_GAP = 7812.5,
    parameter real T_AC      = 5.4,
    parameter real T_OH      = 2.7,
    parameter real T_IS      = 1.5,
    parameter real T_IH      = 0.8,
    parameter real T_INIT    = 100000.0,
    parameter      T_WR_CK   = 2,
    parameter      T_MRD_CK  = 2,
    parameter      INIT_REFRESHES = 2
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq
);

    localparam real SLACK = 0.001;
    localparam real NEVER = -1.0e12;

    localparam [3:0] CMD_NOP   = 4'b0111;
    localparam [3:0] CMD_ACT   = 4'b0011;
    localparam [3:0] CMD_READ  = 4'b0101;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_BST   = 4'b0110;
    localparam [3:0] CMD_PRE   = 4'b0010;
    localparam [3:0] CMD_REF   = 4'b0001;
    localparam [3:0] CMD_MRS   = 4'b0000;

    localparam PHASE_PAUSE = 0;
    localparam PHASE_SETUP = 1;
    localparam PHASE_READY = 2;

    // storage and data-loss bookkeeping
    reg [15:0] mem       [0:(1 << 24) - 1];
    reg [7:0]  row_epoch [0:(1 << 15) - 1];
    reg [7:0]  epoch;

    // bank state
    reg      bank_open [0:3];
    reg [12:0] bank_row [0:3];
    realtime t_act [0:3];
    realtime t_pre [0:3];
    integer  last_write_cycle [0:3];

    // device state
    integer  phase;
    integer  cycle;
    integer  mrs_cycle;
    integer  setup_refreshes;
    reg      mode_loaded;
    integer  cas_latency;
    integer  burst_length;
    reg      single_write;
    realtime t_act_any;
    realtime t_ref;
    realtime t_quiet_start;
    realtime t_edge;
    realtime t_input_change;
    realtime t_dq_change;
    realtime t_capture;
    reg      edge_seen;

    // read words waiting to be driven, indexed by due cycle
    reg         pend_valid [0:15];
    integer     pend_due   [0:15];
    reg [23:0]  pend_addr  [0:15];
    reg [1:0]   dqm_hist   [0:3];
    integer     last_drive_due;

    // write burst in progress
    reg         wb_active;
    reg [1:0]   wb_bank;
    reg [12:0]  wb_row;
    reg [8:0]   wb_col;
    integer     wb_index;

    // counters visible to testbenches
    integer refresh_count;
    integer read_count;
    integer write_count;

    reg [15:0] dq_out;
    reg [1:0]  dq_drive;
    assign dq[15:8] = dq_drive[1] ? dq_out[15:8] : 8'bz;
    assign dq[7:0]  = dq_drive[0] ? dq_out[7:0]  : 8'bz;

    integer i;
    initial begin
        epoch = 8'd1;
        for (i = 0; i < (1 << 15); i = i + 1)
            row_epoch[i] = 8'd0;
        for (i = 0; i < 4; i = i + 1) begin
            bank_open[i] = 1'b0;
            bank_row[i] = 13'd0;
            t_act[i] = NEVER;
            t_pre[i] = NEVER;
            last_write_cycle[i] = -1000;
            dqm_hist[i] = 2'b11;
        end
        last_drive_due = -1000;
        for (i = 0; i < 16; i = i + 1) begin
            pend_valid[i] = 1'b0;
            pend_due[i] = -1;
            pend_addr[i] = 24'd0;
        end
        phase = PHASE_PAUSE;
        cycle = 0;
        mrs_cycle = -1000;
        setup_refreshes = 0;
        mode_loaded = 1'b0;
        cas_latency = 3;
        burst_length = 1;
        single_write = 1'b0;
        t_act_any = NEVER;
        t_ref = NEVER;
        t_quiet_start = 0.0;
        t_edge = NEVER;
        t_input_change = NEVER;
        t_dq_change = NEVER;
        t_capture = NEVER;
        edge_seen = 1'b0;
        wb_active = 1'b0;
        wb_bank = 2'd0;
        wb_row = 13'd0;
        wb_col = 9'd0;
        wb_index = 0;
        refresh_count = 0;
        read_count = 0;
        write_count = 0;
        dq_out = 16'd0;
        dq_drive = 2'b00;
    end

    task violation(input [8*40-1:0] rule, input [8*80-1:0] detail);
        begin
            $error("sdram_model: %0s violated at %0.1f ns: %0s", rule, $realtime, detail);
            $fatal(1, "sdram_model: stopping on the violation above");
        end
    endtask

    task unsupported(input [8*80-1:0] detail);
        begin
            $error("sdram_model: unsupported at %0.1f ns: %0s", $realtime, detail);
            $fatal(1, "sdram_model: stopping on the unsupported use above");
        end
    endtask

    function [23:0] word_address(input [1:0] b, input [12:0] r, input [8:0] c);
        word_address = {b, r, c};
    endfunction

    // rows of an earlier epoch hold whatever was lost across an init
    task touch_row(input [1:0] b, input [12:0] r);
        integer c;
        begin
            if (row_epoch[{b, r}] != epoch) begin
                for (c = 0; c < 512; c = c + 1)
                    mem[{b, r, c[8:0]}] = 16'bx;
                row_epoch[{b, r}] = epoch;
            end
        end
    endtask

    task store_word(input [1:0] b, input [12:0] r, input [8:0] c, input [15:0] data, input [1:0] mask);
        reg [15:0] old;
        begin
            touch_row(b, r);
            if ((!mask[0] && ^data[7:0] === 1'bx) || (!mask[1] && ^data[15:8] === 1'bx))
                violation("write data", "unknown bits on DQ in an unmasked byte");
            old = mem[word_address(b, r, c)];
            mem[word_address(b, r, c)] = {mask[1] ? old[15:8] : data[15:8],
                                          mask[0] ? old[7:0]  : data[7:0]};
            last_write_cycle[b] = cycle;
            write_count = write_count + 1;
        end
    endtask

    task cancel_reads_from(input integer first_due, input integer only_bank);
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                if (pend_valid[k] && pend_due[k] >= first_due &&
                    (only_bank < 0 || pend_addr[k][23:22] == only_bank[1:0]))
                    pend_valid[k] = 1'b0;
        end
    endtask

    task check_common(input [3:0] command);
        begin
            if (t_ref != NEVER && $realtime - t_ref + SLACK < T_RFC)
                violation("tRFC", "command issued before the refresh cycle time ended");
            if (cycle - mrs_cycle < T_MRD_CK)
                violation("tMRD", "command issued too soon after LOAD MODE REGISTER");
        end
    endtask

    task check_refresh_gap;
        begin
            if (phase == PHASE_READY && t_ref != NEVER && $realtime - t_ref > T_REF_GAP + SLACK)
                violation("refresh interval", "gap between REFRESH commands exceeded 64 ms / 8192");
        end
    endtask

    // input setup and hold
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        if (edge_seen && $realtime - t_edge + SLACK < T_IH && $realtime != t_edge)
            violation("tIH", "command, address or DQM input changed inside the hold window");
        t_input_change = $realtime;
    end

    always @(dq) begin
        if (t_capture != NEVER && $realtime - t_capture + SLACK < T_IH && $realtime != t_capture)
            violation("tIH", "DQ changed inside the hold window of a write");
        t_dq_change = $realtime;
    end

    // command decode and checks
    reg [3:0]  command;
    reg [23:0] due_addr;
    reg        due_valid;
    reg [1:0]  due_mask;
    reg [15:0] due_data;
    integer    k;
    integer    b;
    integer    slot;

    always @(posedge clk) begin
        if (edge_seen && $realtime - t_input_change + SLACK < T_IS)
            violation("tIS", "command, address or DQM input changed inside the setup window");
        t_edge = $realtime;
        edge_seen = 1'b1;
        dqm_hist[cycle % 4] = dqm;

        if (cke !== 1'b0 && cke !== 1'b1)
            violation("CKE", "CKE is unknown");

        command = {cs_n, ras_n, cas_n, we_n};
        if (cs_n === 1'b1)
            command = CMD_NOP;
        else if (^command === 1'bx)
            violation("command", "unknown level on CS_N, RAS_N, CAS_N or WE_N");

        if (cke !== 1'b1) begin
            if (command != CMD_NOP)
                violation("CKE", "command issued while CKE is low");
            cancel_reads_from(0, -1);
            wb_active = 1'b0;
            t_quiet_start = $realtime;
        end else begin
            // write burst continuation
            if (wb_active) begin
                if (command == CMD_READ || command == CMD_WRITE || command == CMD_BST ||
                    (command == CMD_PRE && (a[10] || ba == wb_bank))) begin
                    wb_active = 1'b0;
                end else begin
                    if ($realtime - t_dq_change + SLACK < T_IS)
                        violation("tIS", "DQ changed inside the setup window of a write");
                    store_word(wb_bank, wb_row,
                               (wb_col & ~(burst_length - 1)) | ((wb_col + wb_index) & (burst_length - 1)),
                               dq, dqm);
                    t_capture = $realtime;
                    wb_index = wb_index + 1;
                    if (wb_index >= burst_length)
                        wb_active = 1'b0;
                end
            end

            if (command != CMD_NOP) begin
                if (^{ba, a} === 1'bx && command != CMD_REF && command != CMD_BST)
                    violation("address", "unknown level on BA or A with a command");
                check_common(command);
                if (!(command == CMD_PRE && a[10] && $realtime - t_quiet_start + SLACK >= T_INIT))
                    check_refresh_gap;
            end

            case (command)
                CMD_ACT: begin
                    if (phase != PHASE_READY)
                        violation("init sequence", "ACTIVE before PRECHARGE ALL, the refreshes and LOAD MODE REGISTER");
                    if (bank_open[ba])
                        violation("bank state", "ACTIVE to a bank that is already open");
                    if ($realtime - t_act[ba] + SLACK < T_RC)
                        violation("tRC", "ACTIVE too soon after the last ACTIVE to the bank");
                    if ($realtime - t_pre[ba] + SLACK < T_RP)
                        violation("tRP", "ACTIVE too soon after PRECHARGE of the bank");
                    if ($realtime - t_act_any + SLACK < T_RRD)
                        violation("tRRD", "ACTIVE too soon after an ACTIVE to another bank");
                    bank_open[ba] = 1'b1;
                    bank_row[ba] = a;
                    t_act[ba] = $realtime;
                    t_act_any = $realtime;
                end

                CMD_READ, CMD_WRITE: begin
                    if (phase != PHASE_READY)
                        violation("init sequence", "READ or WRITE before the init sequence finished");
                    if (!bank_open[ba])
                        violation("bank state", "READ or WRITE to a closed bank");
                    if ($realtime - t_act[ba] + SLACK < T_RCD)
                        violation("tRCD", "READ or WRITE too soon after ACTIVE");
                    if (a[10])
                        unsupported("READ or WRITE with auto precharge");
                    wb_active = 1'b0;
                    if (command == CMD_READ) begin
                        cancel_reads_from(cycle + cas_latency, -1);
                        for (k = 0; k < burst_length; k = k + 1) begin
                            slot = (cycle + cas_latency + k) % 16;
                            pend_valid[slot] = 1'b1;
                            pend_due[slot] = cycle + cas_latency + k;
                            pend_addr[slot] = word_address(ba, bank_row[ba],
                                (a[8:0] & ~(burst_length - 1)) | ((a[8:0] + k) & (burst_length - 1)));
                        end
                        read_count = read_count + 1;
                    end else begin
                        // read data due at this edge or the one before would meet the write data on DQ
                        if (last_drive_due >= cycle - 1)
                            violation("bus turnaround", "WRITE while unmasked read data is on DQ");
                        cancel_reads_from(cycle, -1);
                        if ($realtime - t_dq_change + SLACK < T_IS)
                            violation("tIS", "DQ changed inside the setup window of a write");
                        store_word(ba, bank_row[ba], a[8:0], dq, dqm);
                        t_capture = $realtime;
                        if (burst_length > 1 && !single_write) begin
                            wb_active = 1'b1;
                            wb_bank = ba;
                            wb_row = bank_row[ba];
                            wb_col = a[8:0];
                            wb_index = 1;
                        end
                    end
                end

                CMD_BST: begin
                    wb_active = 1'b0;
                    cancel_reads_from(cycle + cas_latency, -1);
                end

                CMD_PRE: begin
                    if (phase == PHASE_PAUSE || (a[10] && $realtime - t_quiet_start + SLACK >= T_INIT)) begin
                        if (!a[10])
                            violation("init sequence", "expected PRECHARGE ALL after the power-up pause");
                        if ($realtime - t_quiet_start + SLACK < T_INIT)
                            violation("init sequence", "PRECHARGE ALL before the power-up pause ended");
                        if (phase != PHASE_PAUSE)
                            epoch = epoch + 8'd1;
                        phase = PHASE_SETUP;
                        setup_refreshes = 0;
                        mode_loaded = 1'b0;
                    end
                    for (b = 0; b < 4; b = b + 1) begin
                        if ((a[10] || ba == b) && bank_open[b]) begin
                            if ($realtime - t_act[b] + SLACK < T_RAS)
                                violation("tRAS", "PRECHARGE too soon after ACTIVE");
                            if (cycle - last_write_cycle[b] < T_WR_CK)
                                violation("tWR", "PRECHARGE too soon after the last write data");
                            bank_open[b] = 1'b0;
                            t_pre[b] = $realtime;
                            cancel_reads_from(cycle + cas_latency, b);
                        end
                    end
                end

                CMD_REF: begin
                    if (phase == PHASE_PAUSE)
                        violation("init sequence", "REFRESH before PRECHARGE ALL");
                    for (b = 0; b < 4; b = b + 1) begin
                        if (bank_open[b])
                            violation("bank state", "REFRESH with a bank open");
                        if ($realtime - t_pre[b] + SLACK < T_RP)
                            violation("tRP", "REFRESH too soon after PRECHARGE");
                    end
                    if (phase == PHASE_SETUP) begin
                        setup_refreshes = setup_refreshes + 1;
                        if (setup_refreshes >= INIT_REFRESHES && mode_loaded)
                            phase = PHASE_READY;
                    end
                    t_ref = $realtime;
                    refresh_count = refresh_count + 1;
                end

                CMD_MRS: begin
                    if (phase == PHASE_PAUSE)
                        violation("init sequence", "LOAD MODE REGISTER before PRECHARGE ALL");
                    for (b = 0; b < 4; b = b + 1) begin
                        if (bank_open[b])
                            violation("bank state", "LOAD MODE REGISTER with a bank open");
                        if ($realtime - t_pre[b] + SLACK < T_RP)
                            violation("tRP", "LOAD MODE REGISTER too soon after PRECHARGE");
                    end
                    if (a[6:4] != 3'd3)
                        unsupported("CAS latency other than 3");
                    if (a[3])
                        unsupported("interleaved burst order");
                    if (a[8:7] != 2'b00 || a[12:10] != 3'b000)
                        unsupported("reserved operating mode bits set");
                    case (a[2:0])
                        3'd0: burst_length = 1;
                        3'd1: burst_length = 2;
                        3'd2: burst_length = 4;
                        3'd3: burst_length = 8;
                        default: unsupported("burst length code other than 1, 2, 4 or 8");
                    endcase
                    single_write = a[9];
                    cas_latency = 3;
                    mrs_cycle = cycle;
                    mode_loaded = 1'b1;
                    if (phase == PHASE_SETUP && setup_refreshes >= INIT_REFRESHES)
                        phase = PHASE_READY;
                end

                default: ;
            endcase

            if (command != CMD_NOP)
                t_quiet_start = $realtime;
        end

        // drive the word due at the next edge: old data holds for tOH, new data is valid after tAC
        due_valid = 1'b0;
        due_addr = 24'd0;
        slot = (cycle + 1) % 16;
        if (pend_valid[slot] && pend_due[slot] == cycle + 1) begin
            due_valid = 1'b1;
            due_addr = pend_addr[slot];
            pend_valid[slot] = 1'b0;
        end
        due_mask = dqm_hist[(cycle + 3) % 4];
        if (due_valid && due_mask != 2'b11) begin
            if (row_epoch[due_addr[23:9]] == epoch)
                due_data = mem[due_addr];
            else
                due_data = 16'bx;
            last_drive_due = cycle + 1;
            dq_drive <= #(T_OH) ~due_mask;
            dq_out <= #(T_OH) 16'bx;
            dq_out <= #(T_AC) due_data;
        end else begin
            dq_drive <= #(T_OH) 2'b00;
        end

        cycle = cycle + 1;
    end

endmodule
