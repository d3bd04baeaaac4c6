// x16 SDR SDRAM controller, CAS latency 3, burst length 1, closed page.
// Each request opens one row, issues one READ or WRITE a cycle for up to 128
// consecutive columns of that row, then precharges the bank. Refresh wins over
// any request at the next idle slot. Every pin is driven straight from a
// register so that the flops can be placed in the I/O cells.
module sdram_ctrl #(
    parameter INIT_CYCLES      = 12500,
    parameter REFRESH_INTERVAL = 780,
    parameter READ_LATENCY     = 4
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [23:0] req_address,
    input  wire [7:0]  req_words,
    input  wire [1:0]  req_client,

    output wire        wr_take,
    output wire [1:0]  wr_client,
    input  wire [15:0] wr_data,

    output wire        rd_valid,
    output wire [1:0]  rd_client,
    output wire [15:0] rd_data,

    output reg         ready,
    output reg         refresh_pulse,

    // power-up values hold the part in COMMAND INHIBIT until the first edge
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) output reg         sdram_cke     = 1'b0,
    (* syn_useioff *) output reg         sdram_cs_n    = 1'b1,
    (* syn_useioff *) output reg         sdram_ras_n   = 1'b1,
    (* syn_useioff *) output reg         sdram_cas_n   = 1'b1,
    (* syn_useioff *) output reg         sdram_we_n    = 1'b1,
    (* syn_useioff *) output reg  [1:0]  sdram_ba      = 2'd0,
    (* syn_useioff *) output reg  [12:0] sdram_a       = 13'd0,
    (* syn_useioff *) output reg  [1:0]  sdram_dqm     = 2'b11,
    (* syn_useioff *) output reg  [15:0] sdram_dq_o    = 16'd0,
    (* syn_useioff *) output reg  [15:0] sdram_dq_oe_n = 16'hFFFF,
    /* verilator lint_on PROCASSINIT */
    input  wire [15:0] sdram_dq_i
);

    // Gaps at 125 MHz: tRCD and tRP 20 ns (3 cycles), tRFC 66 ns (9), tRAS 44 ns
    // (6), tWR 15 ns and tMRD 2 clocks (2). The wait counter is loaded with one
    // less than the gap to the next command.
    localparam [3:0] WAIT_RCD = 4'd2;
    localparam [3:0] WAIT_RP  = 4'd2;
    localparam [3:0] WAIT_RFC = 4'd8;
    localparam [3:0] WAIT_MRD = 4'd1;
    localparam [3:0] WAIT_WR  = 4'd1;
    localparam       TRAS     = 6;

    // {RAS_N, CAS_N, WE_N}, with CS_N low
    localparam [2:0] CMD_NOP   = 3'b111;
    localparam [2:0] CMD_ACT   = 3'b011;
    localparam [2:0] CMD_READ  = 3'b101;
    localparam [2:0] CMD_WRITE = 3'b100;
    localparam [2:0] CMD_PRE   = 3'b010;
    localparam [2:0] CMD_REF   = 3'b001;
    localparam [2:0] CMD_MRS   = 3'b000;

    // burst length 1, sequential, CAS latency 3, programmed write burst
    localparam [12:0] MODE_WORD = 13'h0030;

    localparam ST_POWER   = 3'd0;
    localparam ST_INIT_PRE = 3'd1;
    localparam ST_INIT_REF = 3'd2;
    localparam ST_INIT_MRS = 3'd3;
    localparam ST_IDLE    = 3'd4;
    localparam ST_DATA    = 3'd5;
    localparam ST_CLOSE   = 3'd6;

    reg [2:0]  state;
    reg [15:0] power_count;
    reg [3:0]  wait_count;
    reg [2:0]  ras_count;
    reg [9:0]  refresh_timer;
    reg        init_refresh_done;

    reg        burst_write;
    reg [1:0]  burst_client;
    reg [1:0]  burst_bank;
    reg [8:0]  burst_column;
    reg [7:0]  words_left;

    reg  refresh_due;
    // waiting and data_phase are kept as flops beside the counters, so the
    // request and write-data handshakes start from a register
    reg  waiting;
    reg  data_phase;
    wire issue_data  = data_phase;

    // Write data is taken a cycle before its WRITE and held in write_word, so
    // the clients' word selects reach a fabric register and not the DQ pins'
    // output registers at the far edge. take_ahead is data_phase one cycle
    // early for a write burst, which the controller testbench asserts.
    reg        take_ahead;
    reg [15:0] write_word;

    assign req_ready = state == ST_IDLE && !waiting && !refresh_due;
    assign wr_take   = take_ahead;
    assign wr_client = burst_client;

    // next pin values, decided one cycle ahead
    reg [2:0]  command;
    reg [1:0]  pin_ba;
    reg [12:0] pin_a;
    reg        pin_oe;

    always @(*) begin
        command = CMD_NOP;
        pin_ba  = burst_bank;
        pin_a   = {4'b0000, burst_column};
        pin_oe  = 1'b0;
        if (!rst && !waiting) begin
            case (state)
                ST_POWER: begin
                    command = CMD_PRE;
                    pin_a   = 13'h0400;
                end
                ST_INIT_PRE:
                    command = CMD_REF;
                ST_INIT_REF:
                    if (!init_refresh_done) begin
                        command = CMD_REF;
                    end else begin
                        command = CMD_MRS;
                        pin_ba  = 2'd0;
                        pin_a   = MODE_WORD;
                    end
                // The row goes out with every idle command, which REF and NOP
                // ignore, so the address pins never wait for the grant.
                ST_IDLE: begin
                    pin_ba = req_address[10:9];
                    pin_a  = req_address[23:11];
                    if (refresh_due)
                        command = CMD_REF;
                    else if (req_valid)
                        command = CMD_ACT;
                end
                ST_DATA: begin
                    command = burst_write ? CMD_WRITE : CMD_READ;
                    pin_oe  = burst_write;
                end
                ST_CLOSE:
                    if (ras_count >= TRAS - 1) begin
                        command = CMD_PRE;
                        pin_a   = 13'h0000;
                    end
                default: ;
            endcase
        end
    end

    // Pin registers have no enable and no logic after them, so they can sit in
    // the I/O cells.
    always @(posedge clk) begin
        sdram_cke     <= !rst;
        sdram_cs_n    <= rst;
        sdram_ras_n   <= command[2];
        sdram_cas_n   <= command[1];
        sdram_we_n    <= command[0];
        sdram_ba      <= pin_ba;
        sdram_a       <= pin_a;
        sdram_dq_o    <= write_word;
    end

    always @(posedge clk)
        write_word <= wr_data;

    // Every DQ and DQM pin needs its own flop to be packed into its I/O cell.
    // keep on each single-bit process stops Yosys from merging the copies.
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : oe_flop
            (* keep *) always @(posedge clk)
                sdram_dq_oe_n[g] <= !pin_oe;
        end
        for (g = 0; g < 2; g = g + 1) begin : dqm_flop
            (* keep *) always @(posedge clk)
                sdram_dqm[g] <= !ready;
        end
    endgenerate

    // sequencing
    always @(posedge clk) begin
        if (rst) begin
            state             <= ST_POWER;
            power_count       <= INIT_CYCLES;
            wait_count        <= 4'd0;
            waiting           <= 1'b1;
            data_phase        <= 1'b0;
            take_ahead        <= 1'b0;
            ras_count         <= 3'd0;
            refresh_timer     <= 10'd0;
            refresh_due       <= 1'b0;
            init_refresh_done <= 1'b0;
            ready             <= 1'b0;
            refresh_pulse     <= 1'b0;
            burst_write       <= 1'b0;
            burst_client      <= 2'd0;
            burst_bank        <= 2'd0;
            burst_column      <= 9'd0;
            words_left        <= 8'd0;
        end else begin
            refresh_pulse <= 1'b0;
            if (ras_count != 3'd7)
                ras_count <= ras_count + 3'd1;
            if (ready && !refresh_due)
                refresh_timer <= refresh_timer + 10'd1;
            if (refresh_timer == REFRESH_INTERVAL - 1)
                refresh_due <= 1'b1;
            // the power-up pause has its own counter, so the short waits stay narrow
            if (state == ST_POWER) begin
                if (power_count != 16'd0)
                    power_count <= power_count - 16'd1;
                waiting <= power_count > 16'd1;
            end else if (waiting) begin
                wait_count <= wait_count - 4'd1;
                waiting    <= wait_count != 4'd1;
            end
            data_phase <= state == ST_DATA && (waiting ? wait_count == 4'd1 : words_left != 8'd1);
            // the data_phase of the next cycle, one cycle earlier
            take_ahead <= state == ST_DATA && burst_write &&
                          (waiting ? wait_count == 4'd2 || (wait_count == 4'd1 && words_left != 8'd1)
                                   : words_left != 8'd1 && words_left != 8'd2);

            if (!waiting) begin
                case (state)
                    ST_POWER: begin
                        wait_count <= WAIT_RP;
                        waiting    <= 1'b1;
                        state      <= ST_INIT_PRE;
                    end

                    ST_INIT_PRE: begin
                        wait_count <= WAIT_RFC;
                        waiting    <= 1'b1;
                        state      <= ST_INIT_REF;
                    end

                    ST_INIT_REF:
                        if (!init_refresh_done) begin
                            wait_count        <= WAIT_RFC;
                            waiting           <= 1'b1;
                            init_refresh_done <= 1'b1;
                        end else begin
                            wait_count <= WAIT_MRD;
                            waiting    <= 1'b1;
                            state      <= ST_INIT_MRS;
                        end

                    ST_INIT_MRS: begin
                        ready <= 1'b1;
                        state <= ST_IDLE;
                    end

                    ST_IDLE:
                        if (refresh_due) begin
                            wait_count    <= WAIT_RFC;
                            waiting       <= 1'b1;
                            refresh_timer <= 10'd0;
                            refresh_due   <= 1'b0;
                            refresh_pulse <= 1'b1;
                        end else if (req_valid) begin
                            burst_bank   <= req_address[10:9];
                            burst_column <= req_address[8:0];
                            burst_write  <= req_write;
                            burst_client <= req_client;
                            words_left   <= req_words;
                            ras_count    <= 3'd0;
                            wait_count   <= WAIT_RCD;
                            waiting      <= 1'b1;
                            state        <= ST_DATA;
                        end

                    ST_DATA: begin
                        burst_column <= burst_column + 9'd1;
                        words_left   <= words_left - 8'd1;
                        if (words_left == 8'd1) begin
                            wait_count <= burst_write ? WAIT_WR : 4'd0;
                            waiting    <= burst_write;
                            state      <= ST_CLOSE;
                        end
                    end

                    ST_CLOSE:
                        if (ras_count >= TRAS - 1) begin
                            wait_count <= WAIT_RP;
                            waiting    <= 1'b1;
                            state      <= ST_IDLE;
                        end

                    default:
                        state <= ST_POWER;
                endcase
            end
        end
    end

    // Read data is captured in the PIO input registers READ_LATENCY io_clk edges
    // after the READ leaves. With CAS latency 3 that count holds only while the
    // SDRAM clock lags io_clk by about 3.3 ns, so the PLL phase and this count
    // must change together.
    (* syn_useioff *) reg [15:0] dq_capture;
    always @(posedge clk)
        dq_capture <= sdram_dq_i;

    reg [READ_LATENCY:0]       read_pipe;
    reg [2*READ_LATENCY+1:0]   client_pipe;

    always @(posedge clk) begin
        if (rst)
            read_pipe <= 0;
        else
            read_pipe <= {read_pipe[READ_LATENCY-1:0], issue_data && !burst_write};
        client_pipe <= {client_pipe[2*READ_LATENCY-1:0], burst_client};
    end

    assign rd_valid  = read_pipe[READ_LATENCY];
    assign rd_client = client_pipe[2*READ_LATENCY+1:2*READ_LATENCY];
    assign rd_data   = dq_capture;

endmodule
