// Behavioural EHXPLLL for simulation only
`timescale 1ns / 1fs

// The VCO runs at the reference frequency times CLKFB_DIV / CLKI_DIV times the
// divider of the output named by FEEDBK_PATH, so the feedback output comes out at
// CLKI * CLKFB_DIV / CLKI_DIV. Phases are taken relative to the feedback output
// in steps of one VCO period (CPHASE) and an eighth of one (FPHASE).
//
// A testbench forces a loss of lock by writing unlock_request through a
// hierarchical reference, or with +ehxplll_unlock_path=<end of the instance
// path> and the optional +ehxplll_unlock_start=<ns> and +ehxplll_unlock_ns=<ns>.
// While unlocked, LOCK is low and the outputs run at
// unlock_scale times their period (1.0 keeps them, 0.0 stops them).
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter real LOCK_TIME_NS = 2000.0
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // feedback divider
    function integer feedback_divider(input integer dummy);
        begin
            if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
                feedback_divider = CLKOS_DIV;
            else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
                feedback_divider = CLKOS2_DIV;
            else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
                feedback_divider = CLKOS3_DIV;
            else
                feedback_divider = CLKOP_DIV;
        end
    endfunction

    function integer feedback_cphase(input integer dummy);
        begin
            if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
                feedback_cphase = CLKOS_CPHASE * 8 + CLKOS_FPHASE;
            else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
                feedback_cphase = CLKOS2_CPHASE * 8 + CLKOS2_FPHASE;
            else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
                feedback_cphase = CLKOS3_CPHASE * 8 + CLKOS3_FPHASE;
            else
                feedback_cphase = CLKOP_CPHASE * 8 + CLKOP_FPHASE;
        end
    endfunction

    localparam integer FB_DIV = feedback_divider(0);
    localparam integer FB_EIGHTHS = feedback_cphase(0);
    localparam EXTERNAL_FEEDBACK = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                                    FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3");

    // parameter sanity
    initial begin
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 ||
            CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
            CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128) begin
            $display("EHXPLLL %m: ERROR divider outside 1 to 128");
            $finish;
        end
    end

    // reference period
    real ref_period;
    real last_ref_edge;
    integer ref_edges;
    initial begin
        ref_period = 0.0;
        last_ref_edge = 0.0;
        ref_edges = 0;
    end

    always @(posedge CLKI) begin
        if (ref_edges > 0)
            ref_period = $realtime - last_ref_edge;
        last_ref_edge = $realtime;
        ref_edges = ref_edges + 1;
    end

    wire held_in_reset = (RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // VCO figures
    real vco_period;
    always @(*) begin
        if (ref_period > 0.0)
            vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
        else
            vco_period = 0.0;
    end

    // lock control
    reg unlock_request;
    real unlock_scale;
    reg running;
    reg locked;
    reg feedback_seen;
    integer lock_epoch;
    initial begin
        unlock_request = 1'b0;
        unlock_scale = 0.97;
        running = 1'b0;
        locked = 1'b0;
        feedback_seen = 1'b0;
        lock_epoch = 0;
    end

    always @(posedge CLKFB) feedback_seen = 1'b1;

    // unlock by plusarg, for an instance whose path ends in the given text
    string unlock_path;
    string my_path;
    integer unlock_start_ns;
    integer unlock_ns;
    initial begin
        $sformat(my_path, "%m");
        if ($value$plusargs("ehxplll_unlock_path=%s", unlock_path) &&
            unlock_path.len() <= my_path.len() &&
            my_path.substr(my_path.len() - unlock_path.len(), my_path.len() - 1) == unlock_path) begin
            if (!$value$plusargs("ehxplll_unlock_start=%d", unlock_start_ns))
                unlock_start_ns = 10000;
            if (!$value$plusargs("ehxplll_unlock_ns=%d", unlock_ns))
                unlock_ns = 1000;
            #(unlock_start_ns * 1.0);
            $display("EHXPLLL %m: forced loss of lock for %0d ns", unlock_ns);
            unlock_request = 1'b1;
            #(unlock_ns * 1.0);
            unlock_request = 1'b0;
        end
    end

    // Lock waits for a stable reference and, with external feedback, for edges on
    // CLKFB, because a real PLL never locks with its feedback pin left open.
    always begin
        if (held_in_reset || ref_edges < 3 || unlock_request) begin
            locked = 1'b0;
            running = !held_in_reset && ref_edges >= 3;
            @(RST or STDBY or unlock_request or ref_edges);
        end else begin
            running = 1'b1;
            lock_epoch = lock_epoch + 1;
            #(LOCK_TIME_NS);
            if (!held_in_reset && !unlock_request) begin
                if (EXTERNAL_FEEDBACK && !feedback_seen) begin
                    $display("EHXPLLL %m: WARNING no edges on CLKFB with FEEDBK_PATH %0s, staying unlocked",
                             FEEDBK_PATH);
                    @(RST or STDBY or unlock_request);
                end else begin
                    locked = 1'b1;
                    @(RST or STDBY or unlock_request);
                end
            end
        end
    end

    // dynamic phase steps, in eighths of a VCO period
    integer step_op, step_os, step_os2, step_os3;
    initial begin
        step_op = 0;
        step_os = 0;
        step_os2 = 0;
        step_os3 = 0;
    end

    always @(posedge PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED") begin
            case ({PHASESEL1 === 1'b1, PHASESEL0 === 1'b1})
                2'b00: step_os  = step_os  + (PHASEDIR === 1'b1 ? -1 : 1);
                2'b01: step_os2 = step_os2 + (PHASEDIR === 1'b1 ? -1 : 1);
                2'b10: step_os3 = step_os3 + (PHASEDIR === 1'b1 ? -1 : 1);
                default: step_op = step_op + (PHASEDIR === 1'b1 ? -1 : 1);
            endcase
        end
    end

    // outputs
    reg clkop_r, clkos_r, clkos2_r, clkos3_r;
    initial begin
        clkop_r = 1'b0;
        clkos_r = 1'b0;
        clkos2_r = 1'b0;
        clkos3_r = 1'b0;
    end

    function real phase_offset(input integer eighths, input integer divider);
        real period;
        real offset;
        begin
            period = vco_period * divider;
            offset = (eighths - FB_EIGHTHS) * vco_period / 8.0;
            while (offset < 0.0)
                offset = offset + period;
            while (offset >= period)
                offset = offset - period;
            phase_offset = offset;
        end
    endfunction

    function real scaled(input real value);
        begin
            if (locked || unlock_scale <= 0.0)
                scaled = value;
            else
                scaled = value * (2.0 - unlock_scale);
        end
    endfunction

    wire stopped = !running || (!locked && unlock_request && unlock_scale <= 0.0);

    always begin : op_generator
        real half;
        if (stopped || CLKOP_ENABLE != "ENABLED" || vco_period <= 0.0) begin
            clkop_r = 1'b0;
            @(stopped or vco_period);
        end else begin
            #(phase_offset(CLKOP_CPHASE * 8 + CLKOP_FPHASE + step_op, CLKOP_DIV));
            while (!stopped) begin
                half = scaled(vco_period * CLKOP_DIV / 2.0);
                clkop_r = 1'b1;
                #(half);
                clkop_r = 1'b0;
                #(half);
            end
        end
    end

    always begin : os_generator
        real half;
        if (stopped || CLKOS_ENABLE != "ENABLED" || vco_period <= 0.0) begin
            clkos_r = 1'b0;
            @(stopped or vco_period);
        end else begin
            #(phase_offset(CLKOS_CPHASE * 8 + CLKOS_FPHASE + step_os, CLKOS_DIV));
            while (!stopped) begin
                half = scaled(vco_period * CLKOS_DIV / 2.0);
                clkos_r = 1'b1;
                #(half);
                clkos_r = 1'b0;
                #(half);
            end
        end
    end

    always begin : os2_generator
        real half;
        if (stopped || CLKOS2_ENABLE != "ENABLED" || vco_period <= 0.0) begin
            clkos2_r = 1'b0;
            @(stopped or vco_period);
        end else begin
            #(phase_offset(CLKOS2_CPHASE * 8 + CLKOS2_FPHASE + step_os2, CLKOS2_DIV));
            while (!stopped) begin
                half = scaled(vco_period * CLKOS2_DIV / 2.0);
                clkos2_r = 1'b1;
                #(half);
                clkos2_r = 1'b0;
                #(half);
            end
        end
    end

    always begin : os3_generator
        real half;
        if (stopped || CLKOS3_ENABLE != "ENABLED" || vco_period <= 0.0) begin
            clkos3_r = 1'b0;
            @(stopped or vco_period);
        end else begin
            #(phase_offset(CLKOS3_CPHASE * 8 + CLKOS3_FPHASE + step_os3, CLKOS3_DIV));
            while (!stopped) begin
                half = scaled(vco_period * CLKOS3_DIV / 2.0);
                clkos3_r = 1'b1;
                #(half);
                clkos3_r = 1'b0;
                #(half);
            end
        end
    end

    assign CLKOP = clkop_r;
    assign CLKOS = clkos_r;
    assign CLKOS2 = clkos2_r;
    assign CLKOS3 = clkos3_r;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = (FB_DIV == CLKOS_DIV && (FEEDBK_PATH == "INT_OS")) ? clkos_r : clkop_r;

endmodule
