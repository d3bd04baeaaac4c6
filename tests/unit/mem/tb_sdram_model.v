`timescale 1ns / 1ps
// Drives the SDRAM model from a command script (+case=FILE) and checks read data
module tb_sdram_model;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg        cke = 1'b1;
    reg        cs_n = 1'b1;
    reg        ras_n = 1'b1;
    reg        cas_n = 1'b1;
    reg        we_n = 1'b1;
    reg [1:0]  ba = 2'd0;
    reg [12:0] a = 13'd0;
    reg [1:0]  dqm = 2'b00;
    reg [1:0]  dqm_next = 2'b00;
    reg [15:0] drive_data = 16'd0;
    reg        drive = 1'b0;
    wire [15:0] dq;

    assign dq = drive ? drive_data : 16'bz;

    sdram_model memory (
        .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq)
    );

    // read checks, indexed by the edge at which the word is due
    integer    edge_count = 0;
    reg        check_valid [0:15];
    reg        check_z     [0:15];
    reg [15:0] check_data  [0:15];
    integer    checks_done = 0;
    integer    failures = 0;
    integer    n;

    initial
        for (n = 0; n < 16; n = n + 1)
            check_valid[n] = 1'b0;

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (check_valid[edge_count % 16]) begin
            check_valid[edge_count % 16] = 1'b0;
            checks_done = checks_done + 1;
            if (check_z[edge_count % 16]) begin
`ifndef VERILATOR
                if (dq !== 16'bz) begin
                    $display("FAIL: edge %0d read %h, expected high impedance", edge_count, dq);
                    failures = failures + 1;
                end
`endif
            end else if (dq !== check_data[edge_count % 16]) begin
                $display("FAIL: edge %0d read %h, expected %h", edge_count, dq, check_data[edge_count % 16]);
                failures = failures + 1;
            end
        end
    end

    task expect_word(input integer due, input [15:0] data, input z);
        begin
            check_valid[due % 16] = 1'b1;
            check_data[due % 16] = data;
            check_z[due % 16] = z;
        end
    endtask

    // one command per cycle, set up half a cycle before the edge
    integer skew_ps = 0;

    task issue(input [3:0] command, input [1:0] bank, input [12:0] address);
        begin
            @(negedge clk);
            if (skew_ps != 0)
                #(skew_ps * 0.001);
            {cs_n, ras_n, cas_n, we_n} = command;
            dqm = dqm_next;
            ba = bank;
            a = address;
        end
    endtask

    task nops(input integer count);
        integer j;
        begin
            for (j = 0; j < count; j = j + 1) begin
                issue(4'b0111, 2'd0, 13'd0);
                drive = 1'b0;
            end
        end
    endtask

    task init_sequence;
        begin
            nops(12501);
            issue(4'b0010, 2'd0, 13'h0400);
            nops(2);
            issue(4'b0001, 2'd0, 13'd0);
            nops(8);
            issue(4'b0001, 2'd0, 13'd0);
            nops(8);
            issue(4'b0000, 2'd0, 13'h0030);
            nops(1);
        end
    endtask

    reg [8*256-1:0] case_file;
    reg [8*16-1:0]  op;
    reg [31:0]      arg1, arg2, arg3, arg4;
    reg [31:0]      burst_data [0:7];
    integer         fd, items, status, ch, w;

    // Commands take a fixed number of arguments. Counts, banks, rows and
    // columns are decimal, data and mode words hexadecimal, # starts a comment.
    initial begin
        if (!$value$plusargs("case=%s", case_file)) begin
            $display("FAIL: no +case=FILE given");
            $fatal(1);
        end
        fd = $fopen(case_file, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %0s", case_file);
            $fatal(1);
        end
        ch = $fgetc(fd);
        while (ch != -1) begin
            if (ch == "#") begin
                while (ch != -1 && ch != 10)
                    ch = $fgetc(fd);
            end else if (ch == " " || ch == 9 || ch == 10 || ch == 13) begin
                ch = $fgetc(fd);
            end else begin
                status = $ungetc(ch, fd);
                op = 0;
                items = $fscanf(fd, "%s", op);
                if (op == "init") begin
                    init_sequence;
                end else if (op == "nop") begin
                    items = $fscanf(fd, "%d", arg1);
                    nops(arg1);
                end else if (op == "pause_ns") begin
                    items = $fscanf(fd, "%d", arg1);
                    nops((arg1 + 7) / 8);
                end else if (op == "skew_ps") begin
                    items = $fscanf(fd, "%d", arg1);
                    skew_ps = arg1;
                end else if (op == "cke") begin
                    items = $fscanf(fd, "%d", arg1);
                    @(negedge clk);
                    cke = arg1[0];
                    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
                end else if (op == "dqm") begin
                    items = $fscanf(fd, "%d", arg1);
                    dqm_next = arg1[1:0];
                end else if (op == "act") begin
                    items = $fscanf(fd, "%d %d", arg1, arg2);
                    issue(4'b0011, arg1[1:0], arg2[12:0]);
                    drive = 1'b0;
                end else if (op == "write") begin
                    items = $fscanf(fd, "%d %d %h", arg1, arg2, arg3);
                    issue(4'b0100, arg1[1:0], {4'b0000, arg2[8:0]});
                    drive = 1'b1;
                    drive_data = arg3[15:0];
                end else if (op == "burst") begin
                    items = $fscanf(fd, "%h", arg1);
                    issue(4'b0111, 2'd0, 13'd0);
                    drive = 1'b1;
                    drive_data = arg1[15:0];
                end else if (op == "read") begin
                    items = $fscanf(fd, "%d %d %h", arg1, arg2, arg3);
                    issue(4'b0101, arg1[1:0], {4'b0000, arg2[8:0]});
                    drive = 1'b0;
                    expect_word(edge_count + 4, arg3[15:0], 1'b0);
                end else if (op == "readz" || op == "readx") begin
                    items = $fscanf(fd, "%d %d", arg1, arg2);
                    issue(4'b0101, arg1[1:0], {4'b0000, arg2[8:0]});
                    drive = 1'b0;
                    if (op == "readz")
                        expect_word(edge_count + 4, 16'd0, 1'b1);
                end else if (op == "rdburst") begin
                    items = $fscanf(fd, "%d %d %d", arg1, arg2, arg4);
                    for (w = 0; w < arg4 && w < 8; w = w + 1)
                        items = $fscanf(fd, "%h", burst_data[w]);
                    issue(4'b0101, arg1[1:0], {4'b0000, arg2[8:0]});
                    drive = 1'b0;
                    for (w = 0; w < arg4 && w < 8; w = w + 1)
                        expect_word(edge_count + 4 + w, burst_data[w][15:0], 1'b0);
                end else if (op == "pre") begin
                    items = $fscanf(fd, "%d", arg1);
                    issue(4'b0010, arg1[1:0], 13'd0);
                    drive = 1'b0;
                end else if (op == "preall") begin
                    issue(4'b0010, 2'd0, 13'h0400);
                    drive = 1'b0;
                end else if (op == "ref") begin
                    issue(4'b0001, 2'd0, 13'd0);
                    drive = 1'b0;
                end else if (op == "bst") begin
                    issue(4'b0110, 2'd0, 13'd0);
                    drive = 1'b0;
                end else if (op == "mrs") begin
                    items = $fscanf(fd, "%h", arg1);
                    issue(4'b0000, 2'd0, arg1[12:0]);
                    drive = 1'b0;
                end else begin
                    $display("FAIL: %0s: unknown command %0s", case_file, op);
                    $fatal(1);
                end
                ch = $fgetc(fd);
            end
        end
        $fclose(fd);
        nops(8);
        if (failures != 0) begin
            $display("FAIL: %0d of %0d read checks failed", failures, checks_done);
            $fatal(1);
        end
        $display("PASS: %0s, %0d read checks, %0d refreshes", case_file, checks_done, memory.refresh_count);
        $finish;
    end

endmodule
