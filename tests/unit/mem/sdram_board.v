`timescale 1ns / 1ps
// SDRAM model behind board delays: the forwarded clock lags io_clk by
// CLOCK_DELAY, pins reach the part OUTPUT_DELAY after each io_clk edge, and
// read data comes back INPUT_DELAY after it leaves the part.
module sdram_board #(
    parameter real HALF_PERIOD  = 4.0,
    parameter real CLOCK_DELAY  = 6.0,
    parameter real OUTPUT_DELAY = 1.5,
    parameter real INPUT_DELAY  = 0.5,
    parameter real T_INIT       = 100000.0
) (
    input  wire        io_clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    input  wire [15:0] dq_o,
    input  wire [15:0] dq_oe_n,
    output reg  [15:0] dq_i
);

    reg        sdram_clk = 1'b0;
    reg        pin_cke = 1'b0;
    reg        pin_cs_n = 1'b1;
    reg        pin_ras_n = 1'b1;
    reg        pin_cas_n = 1'b1;
    reg        pin_we_n = 1'b1;
    reg [1:0]  pin_ba = 2'd0;
    reg [12:0] pin_a = 13'd0;
    reg [1:0]  pin_dqm = 2'b11;
    reg [15:0] pin_dq_o = 16'd0;
    reg [15:0] pin_dq_oe_n = 16'hFFFF;
    wire [15:0] dq;

    // The forwarded clock is a copy of io_clk started CLOCK_DELAY later. Pin
    // delays copy the value first, because Verilator samples the right-hand
    // side of a delayed non-blocking assignment late.
    initial begin
        @(posedge io_clk);
        #(CLOCK_DELAY);
        forever begin
            sdram_clk = ~sdram_clk;
            #(HALF_PERIOD);
        end
    end

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm or dq_o or dq_oe_n) begin : outputs
        reg [53:0] value;
        value = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_o, dq_oe_n};
        #(OUTPUT_DELAY);
        {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm, pin_dq_o, pin_dq_oe_n} = value;
    end

    always @(dq) begin : inputs
        reg [15:0] value;
        value = dq;
        #(INPUT_DELAY);
        dq_i = value;
    end

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : pad
            assign dq[g] = pin_dq_oe_n[g] ? 1'bz : pin_dq_o[g];
        end
    endgenerate

    sdram_model #(.T_INIT(T_INIT)) part (
        .clk(sdram_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
        .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq(dq)
    );

endmodule
