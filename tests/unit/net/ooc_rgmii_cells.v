// Fabric stand-ins for the RGMII pin cells, for placing net_top out of context
//
// nextpnr needs a DELAYG, IDDRX1F or ODDRX1F to sit on a package pin, which an
// out-of-context run does not have. These keep every rise and fall bit in a
// register of its own clock, so the logic behind the pins is placed and timed
// as in the chip. The pin timing itself is not modelled here.
module rgmii_rx_cells #(
    parameter DATA_DELAY_TAPS = 82
) (
    input  wire       rx_clk,
    input  wire [3:0] phy_rxd,
    input  wire       phy_rx_ctl,
    output reg  [3:0] rxd_rise,
    output reg  [3:0] rxd_fall,
    output reg        ctl_rise,
    output reg        ctl_fall
);

    always @(posedge rx_clk) begin
        rxd_rise <= phy_rxd;
        ctl_rise <= phy_rx_ctl;
    end

    // the falling-edge sample is handed to the rising edge, as in IDDRX1F
    reg [3:0] rxd_fall_sample;
    reg       ctl_fall_sample;

    always @(negedge rx_clk) begin
        rxd_fall_sample <= phy_rxd;
        ctl_fall_sample <= phy_rx_ctl;
    end

    always @(posedge rx_clk) begin
        rxd_fall <= rxd_fall_sample;
        ctl_fall <= ctl_fall_sample;
    end

endmodule

module rgmii_tx_cells (
    input  wire       io_clk,
    input  wire       txc_clk,
    input  wire [3:0] txd_rise,
    input  wire [3:0] txd_fall,
    input  wire       ctl_rise,
    input  wire       ctl_fall,
    output wire [3:0] phy_txd,
    output wire       phy_tx_ctl,
    output wire       phy_txc
);

    reg [3:0] txd_rise_out;
    reg [3:0] txd_fall_out;
    reg       ctl_rise_out;
    reg       ctl_fall_out;
    reg       clock_out = 1'b0;

    always @(posedge io_clk) begin
        txd_rise_out <= txd_rise;
        txd_fall_out <= txd_fall;
        ctl_rise_out <= ctl_rise;
        ctl_fall_out <= ctl_fall;
    end

    // txc_clk is io_clk on the board, so the forwarded clock is left out
    always @(posedge io_clk)
        clock_out <= ~clock_out;

    assign phy_txd    = txd_rise_out ^ txd_fall_out;
    assign phy_tx_ctl = ctl_rise_out ^ ctl_fall_out;
    assign phy_txc    = clock_out;

endmodule
