// Top of the four-state run: the top-level testbench on the gate-level netlist, with the checker beside it
`timescale 1ns / 1fs

module fourstate_top;

    tb_top bench ();

    fourstate_check check ();

    // power-up values that the RTL declares, on the flip-flops that carry them
`include "power_up.vh"

    // The run ends after +window_us of simulated time, or earlier with the case.
    integer window_us;
    initial begin
        if (!$value$plusargs("window_us=%d", window_us)) begin
            $display("FOURSTATE ERROR no +window_us=");
            $finish;
        end
        #(window_us * 1000.0);
        $display("FOURSTATE WINDOW %0d us reached in step %0d, testbench passed=%0d failed=%0d",
                 window_us, bench.step_number, bench.passed, bench.failed);
        check.window_reached = 1'b1;
        $finish;
    end

    // With +plant, batch_valid is made unknown for three core cycles, which the
    // checker must report, and the run ends soon after.
    real plant_from;
    initial
        if ($test$plusargs("plant")) begin
            wait (check.core_active === 1'b1);
            #2000;
            @(posedge bench.dut.core_clk);
            plant_from = $realtime;
            force bench.dut.batch_valid = 1'bx;
            repeat (3) @(posedge bench.dut.core_clk);
            release bench.dut.batch_valid;
            $display("FOURSTATE PLANT batch_valid forced to x from %0.1f to %0.1f ns", plant_from, $realtime);
            repeat (20) @(posedge bench.dut.core_clk);
            $finish;
        end

endmodule
