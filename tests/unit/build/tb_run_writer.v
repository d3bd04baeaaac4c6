`timescale 1ns / 1ps
// run_writer reset in the cycle after the 32nd push of a block, then a new run
module tb_run_writer;

    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg rst = 1'b1;

    reg         start = 1'b0;
    reg  [23:0] start_address = 24'd0;
    reg  [14:0] start_count = 15'd0;
    wire        busy;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [63:0] in_data = 64'd0;
    wire        out_valid;
    reg         out_ready = 1'b1;
    wire [63:0] out_data;
    wire        request_valid;
    reg         request_ready = 1'b0;
    wire [23:0] request_address;
    wire [5:0]  request_count;

    run_writer dut (
        .clk(clk), .rst(rst),
        .start(start), .start_address(start_address), .start_count(start_count), .busy(busy),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .request_valid(request_valid), .request_ready(request_ready),
        .request_address(request_address), .request_count(request_count)
    );

    integer errors = 0;

    task fail(input [8*160-1:0] text);
        begin
            if (errors < 20)
                $display("FAIL: %0s (at %0t)", text, $time);
            errors = errors + 1;
        end
    endtask

    // port monitor: records into the write FIFO and write requests taken
    integer pushes = 0;
    integer requests = 0;
    reg [63:0] pushed_data [0:255];
    reg [23:0] taken_address [0:15];
    reg [5:0]  taken_count [0:15];

    always @(posedge clk) begin
        if (!rst && out_valid && out_ready) begin
            pushed_data[pushes % 256] <= out_data;
            pushes <= pushes + 1;
        end
        if (!rst && request_valid && request_ready) begin
            taken_address[requests % 16] <= request_address;
            taken_count[requests % 16] <= request_count;
            requests <= requests + 1;
        end
    end

    // producer: records numbered from first, offered one a cycle while in_ready
    integer offered = 0;
    integer offer_limit = 0;
    integer first_record = 0;

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            offered <= offered + 1;
            in_data <= first_record + offered + 1;
            in_valid <= offered + 1 < offer_limit;
        end
    end

    task begin_run(input [23:0] address, input integer count, input integer first);
        begin
            @(negedge clk);
            start <= 1'b1;
            start_address <= address;
            start_count <= count;
            first_record = first;
            offered = 0;
            offer_limit = count;
            in_data <= first;
            in_valid <= 1'b1;
            @(negedge clk);
            start <= 1'b0;
        end
    endtask

    // the sort port takes each request a few cycles after it is raised
    reg [2:0] request_wait = 3'd0;
    always @(posedge clk) begin
        if (request_valid && !request_ready)
            request_wait <= request_wait + 3'd1;
        else
            request_wait <= 3'd0;
        request_ready <= request_valid && !request_ready && request_wait == 3'd2;
    end

    integer i;
    integer push_base;
    integer request_base;
    integer quiet_requests;
    integer quiet_busy;
    integer quiet_out;

    initial begin
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        repeat (4) @(negedge clk);

        // run of 40 records, reset in the cycle after the 32nd push
        begin_run(24'h010000, 40, 1000);
        while (pushes < 32)
            @(negedge clk);
        $display("INFO: 32nd record pushed, reset in the next cycle with request_valid %b busy %b out_valid %b",
                 request_valid, busy, out_valid);
        rst <= 1'b1;
        in_valid <= 1'b0;
        @(negedge clk);
        rst <= 1'b0;

        // with no build running the writer stays idle
        quiet_requests = 0;
        quiet_busy = 0;
        quiet_out = 0;
        for (i = 0; i < 200; i = i + 1) begin
            if (request_valid) begin
                if (quiet_requests == 0)
                    $display("FAIL: write request of %0d records at 0x%06h raised %0d cycles after the reset with busy %b",
                             request_count, request_address, i, busy);
                quiet_requests = quiet_requests + 1;
            end
            quiet_busy = quiet_busy + busy;
            quiet_out = quiet_out + out_valid;
            @(negedge clk);
        end
        if (quiet_requests != 0)
            fail("write request raised after the reset with no run started");
        if (quiet_busy != 0)
            fail("busy after the reset with no run started");
        if (quiet_out != 0)
            fail("record offered to the write FIFO after the reset with no run started");

        // a new run of 40 records works as usual: 32 and 8 in order, then idle
        push_base = pushes;
        request_base = requests;
        begin_run(24'h020000, 40, 2000);
        for (i = 0; i < 400 && (busy || request_valid || pushes < push_base + 40); i = i + 1)
            @(negedge clk);
        repeat (50) @(negedge clk);
        if (pushes - push_base != 40 || requests - request_base != 2) begin
            $display("FAIL: new run pushed %0d records in %0d requests, expected 40 in 2", pushes - push_base,
                     requests - request_base);
            errors = errors + 1;
        end else begin
            if (taken_address[request_base % 16] !== 24'h020000 || taken_count[request_base % 16] !== 6'd32 ||
                taken_address[(request_base + 1) % 16] !== 24'h020080 ||
                taken_count[(request_base + 1) % 16] !== 6'd8)
                fail("new run's requests are not 32 records at 0x020000 and 8 at 0x020080");
            for (i = 0; i < 40; i = i + 1)
                if (pushed_data[(push_base + i) % 256] !== 2000 + i) begin
                    $display("FAIL: new run's record %0d is %0d, expected %0d", i,
                             pushed_data[(push_base + i) % 256], 2000 + i);
                    errors = errors + 1;
                end
        end
        if (busy || request_valid)
            fail("writer still busy after the new run");

        if (errors != 0)
            $display("FAIL: tb_run_writer, %0d errors", errors);
        else
            $display("PASS: tb_run_writer");
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL: tb_run_writer timed out");
        $finish;
    end

endmodule
