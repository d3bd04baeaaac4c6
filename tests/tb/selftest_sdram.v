// Self-test of the SDRAM checking model: a legal sequence with data read back,
// or with +bad=<name> one illegal step that the model must catch and stop on
`timescale 1ns / 1fs

module selftest_sdram;
    reg io_clk = 1'b0;
    always #4 io_clk = ~io_clk;
    wire sdram_clk = ~io_clk;

    reg        cke = 1'b0;
    reg        cs_n = 1'b1;
    reg        ras_n = 1'b1;
    reg        cas_n = 1'b1;
    reg        we_n = 1'b1;
    reg [1:0]  ba = 0;
    reg [12:0] a = 0;
    reg [1:0]  dqm = 2'b11;
    reg [15:0] dq_out = 0;
    reg        dq_drive = 1'b0;
    wire [15:0] dq;
    wire [31:0] error_count;
    wire       initialized;

    assign dq = dq_drive ? dq_out : 16'bz;

    sdram_check_model #(.INIT_PAUSE_NS(2000.0), .ROW_BITS_MODELED(4)) sdram (
        .clk(sdram_clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq), .error_count(error_count), .initialized(initialized));

    reg [8*16-1:0] bad;
    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*48-1:0] name, input integer got, input integer want);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL selftest_sdram %0s: got 0x%0h, expected 0x%0h", name, got, want);
            end
        end
    endtask

    // one command per io clock
    task command(input [2:0] code, input [1:0] bank, input [12:0] address);
        begin
            @(posedge io_clk);
            cs_n <= 1'b0;
            {ras_n, cas_n, we_n} <= code;
            ba <= bank;
            a <= address;
        end
    endtask

    task nop(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge io_clk);
                cs_n <= 1'b1;
                {ras_n, cas_n, we_n} <= 3'b111;
            end
        end
    endtask

    localparam ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010;
    localparam REFRESH = 3'b001, MODE = 3'b000;

    task initialize(input integer refreshes);
        integer i;
        begin
            nop(1);
            cke <= 1'b1;
            #2100;
            command(PRECHARGE, 0, 13'h400);
            nop(2);
            for (i = 0; i < refreshes; i = i + 1) begin
                command(REFRESH, 0, 0);
                nop(8);
            end
        end
    endtask

    // burst length 4, sequential, CL 3
    localparam [12:0] MODE_WORD = 13'b000_0_00_011_0_010;

    reg [15:0] captured [0:7];
    integer i;
    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("bad=%s", bad))
            bad = "none";

        if (bad == "pause") begin
            nop(10);
            cke <= 1'b1;
            #800;
            command(PRECHARGE, 0, 13'h400);
            nop(4);
        end else if (bad == "lmr_early") begin
            initialize(1);
            command(MODE, 0, MODE_WORD);
            nop(4);
        end else if (bad == "order") begin
            initialize(2);
            command(ACTIVE, 0, 0);
            nop(4);
        end else if (bad == "cas_latency") begin
            initialize(2);
            command(MODE, 0, 13'b000_0_00_010_0_010);
            nop(4);
        end else begin
            initialize(2);
            command(MODE, 0, MODE_WORD);
            nop(2);
        end
        check(initialized == 1'b1, "initialized after the init sequence", initialized, 1);

        if (bad == "tmrd") begin
            command(MODE, 0, MODE_WORD);
            command(ACTIVE, 0, 0);
            nop(4);
        end

        // write four words with the upper byte of the second masked
        command(ACTIVE, 1, 13'd5);
        if (bad == "trrd")
            command(ACTIVE, 2, 13'd5);
        if (bad == "trcd") begin
            nop(1);
            command(READ, 1, 0);
        end
        nop(2);
        @(posedge io_clk);
        cs_n <= 1'b0;
        {ras_n, cas_n, we_n} <= WRITE;
        ba <= 1;
        a <= 13'd8;
        dq_drive <= 1'b1;
        dq_out <= 16'h1111;
        dqm <= 2'b00;
        @(posedge io_clk);
        cs_n <= 1'b1;
        {ras_n, cas_n, we_n} <= 3'b111;
        dq_out <= 16'h2222;
        dqm <= 2'b10;
        @(posedge io_clk);
        dq_out <= 16'h3333;
        dqm <= 2'b00;
        @(posedge io_clk);
        dq_out <= 16'h4444;
        if (bad == "twr") begin
            command(PRECHARGE, 1, 0);
            dq_drive <= 1'b0;
        end
        @(posedge io_clk);
        dq_drive <= 1'b0;
        dqm <= 2'b00;

        // read them back
        command(READ, 1, 13'd8);
        if (bad == "contention") begin
            nop(2);
            @(posedge io_clk);
            cs_n <= 1'b0;
            {ras_n, cas_n, we_n} <= WRITE;
            a <= 13'd16;
            dq_drive <= 1'b1;
            @(posedge io_clk);
            cs_n <= 1'b1;
            {ras_n, cas_n, we_n} <= 3'b111;
            dq_drive <= 1'b0;
        end
        nop(1);
        @(posedge sdram_clk);
        @(posedge sdram_clk);
        for (i = 0; i < 4; i = i + 1) begin
            @(posedge sdram_clk);
            captured[i] = dq;
        end
        check(captured[0] === 16'h1111, "read word 0", captured[0], 16'h1111);
        check(captured[1][7:0] === 8'h22, "read word 1 (upper byte masked)", captured[1], 16'h0022);
        check(captured[2] === 16'h3333, "read word 2", captured[2], 16'h3333);
        check(captured[3] === 16'h4444, "read word 3", captured[3], 16'h4444);

        // bus released after the burst
        @(posedge sdram_clk);
        #3;
        check(sdram.dq_enable == 2'b00, "DQ released after the burst", sdram.dq_enable, 0);

        if (bad == "tras") begin
            command(ACTIVE, 3, 0);
            nop(2);
            command(PRECHARGE, 3, 0);
        end
        if (bad == "row_closed")
            command(READ, 2, 0);
        if (bad == "setup") begin
            @(posedge io_clk);
            #3.5 cs_n <= 1'b0;
            {ras_n, cas_n, we_n} <= PRECHARGE;
            @(posedge io_clk);
            cs_n <= 1'b1;
        end
        if (bad == "hold") begin
            @(posedge io_clk);
            cs_n <= 1'b0;
            {ras_n, cas_n, we_n} <= PRECHARGE;
            @(posedge sdram_clk);
            #0.4 cs_n <= 1'b1;
        end

        // precharge all, refresh twice at tRFC (9 clocks), open again after tRP
        nop(4);
        command(PRECHARGE, 0, 13'h400);
        if (bad == "trp")
            command(ACTIVE, 1, 0);
        nop(2);
        command(REFRESH, 0, 0);
        if (bad == "trfc") begin
            nop(7);
            command(REFRESH, 0, 0);
        end
        nop(8);
        command(REFRESH, 0, 0);
        nop(8);
        command(ACTIVE, 0, 13'd3);
        nop(6);
        command(PRECHARGE, 0, 13'h400);
        nop(3);

        // refresh every 7.8 us keeps the model quiet; none for 80 us does not
        if (bad == "refresh") begin
            nop(12000);
        end else begin
            repeat (10) begin
                command(REFRESH, 0, 0);
                nop(970);
            end
        end
        check(error_count == 0, "legal sequence raises no error", error_count, 0);

        if (bad != "none") begin
            $display("FAIL selftest_sdram: violation %0s was not caught", bad);
            $display("TB SUMMARY case=selftest_sdram_%0s passed=0 failed=1 status=complete", bad);
        end else begin
            sdram.report;
            $display("TB SUMMARY case=selftest_sdram passed=%0d failed=%0d status=complete", passed, failed);
        end
        $finish;
    end
endmodule
