// Self-test of the EHXPLLL model with the three PLL settings of the design
`timescale 1ns / 1fs

module selftest_pll;
    reg clk_25m = 1'b0;
    always #20 clk_25m = ~clk_25m;

    wire io_clk, core_clk, ctrl_clk, io_shifted;
    wire lock_a, lock_b, lock_c;

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOS_DIV(6), .CLKOS_ENABLE("ENABLED"),
              .CLKOP_CPHASE(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4), .FEEDBK_PATH("INT_OP"))
        pll_a (.CLKI(clk_25m), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .CLKOP(io_clk),
               .CLKOS(io_shifted), .LOCK(lock_a));
    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(8), .FEEDBK_PATH("CLKOP"))
        pll_b (.CLKI(clk_25m), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0), .CLKOP(core_clk),
               .LOCK(lock_b));
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(12), .FEEDBK_PATH("INT_OP"))
        pll_c (.CLKI(clk_25m), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .CLKOP(ctrl_clk),
               .LOCK(lock_c));

    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*48-1:0] name, input real got, input real want);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL selftest_pll %0s: got %f, expected %f", name, got, want);
            end
        end
    endtask

    // period over 100 cycles
    real period_a, period_b, period_c;
    task measure(output real a, output real b, output real c);
        fork
            begin : measure_a
                real start;
                integer i;
                @(posedge io_clk) start = $realtime;
                for (i = 0; i < 100; i = i + 1) @(posedge io_clk);
                a = ($realtime - start) / 100.0;
            end
            begin : measure_b
                real start;
                integer i;
                @(posedge core_clk) start = $realtime;
                for (i = 0; i < 90; i = i + 1) @(posedge core_clk);
                b = ($realtime - start) / 90.0;
            end
            begin : measure_c
                real start;
                integer i;
                @(posedge ctrl_clk) start = $realtime;
                for (i = 0; i < 50; i = i + 1) @(posedge ctrl_clk);
                c = ($realtime - start) / 50.0;
            end
        join
    endtask

    real rise_op, rise_os;
    real lock_time;
    initial begin
        // lock after start
        @(posedge lock_a) lock_time = $realtime;
        check(lock_time > 1000.0 && lock_time < 5000.0, "lock time of PLL A", lock_time, 2120.0);
        wait (lock_b && lock_c);
        check(1'b1, "PLL B and C lock", 1.0, 1.0);

        // frequencies
        measure(period_a, period_b, period_c);
        check(period_a > 7.999 && period_a < 8.001, "io_clk period", period_a, 8.0);
        check(period_b > 11.110 && period_b < 11.112, "core_clk period", period_b, 11.111);
        check(period_c > 19.999 && period_c < 20.001, "ctrl_clk period", period_c, 20.0);

        // secondary output phase: one and a half VCO periods after CLKOP
        @(posedge io_clk) rise_op = $realtime;
        @(posedge io_shifted) rise_os = $realtime;
        check((rise_os - rise_op) > 1.99 && (rise_os - rise_op) < 2.01, "CLKOS phase", rise_os - rise_op, 2.0);

        // forced loss of lock in PLL B only
        #100;
        pll_b.unlock_request = 1'b1;
        #50;
        check(!lock_b, "PLL B unlocked", lock_b, 0.0);
        check(lock_a && lock_c, "PLL A and C stay locked", lock_a && lock_c, 1.0);
        measure(period_a, period_b, period_c);
        check(period_b > 11.3, "core_clk slow while unlocked", period_b, 11.44);
        pll_b.unlock_request = 1'b0;
        #1000;
        check(!lock_b, "PLL B still relocking", lock_b, 0.0);
        @(posedge lock_b);
        check(1'b1, "PLL B relocks", 1.0, 1.0);
        measure(period_a, period_b, period_c);
        check(period_b > 11.110 && period_b < 11.112, "core_clk period after relock", period_b, 11.111);

        // stopped outputs
        pll_c.unlock_scale = 0.0;
        pll_c.unlock_request = 1'b1;
        #5;
        begin : stopped_check
            integer edges;
            edges = 0;
            fork
                begin
                    #200;
                end
                forever @(posedge ctrl_clk) edges = edges + 1;
            join_any
            disable fork;
            check(edges == 0, "ctrl_clk stopped while unlocked", edges, 0.0);
        end
        pll_c.unlock_request = 1'b0;
        @(posedge lock_c);
        check(1'b1, "PLL C relocks after a stop", 1.0, 1.0);

        $display("TB SUMMARY case=selftest_pll passed=%0d failed=%0d status=complete", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL selftest_pll: time-out");
        $display("TB SUMMARY case=selftest_pll passed=%0d failed=%0d status=aborted", passed, failed + 1);
        $finish;
    end
endmodule
