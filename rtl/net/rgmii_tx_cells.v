// DDR output cells on the RGMII transmit pins and the forwarded TXC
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

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_cell
            ODDRX1F oddr (
                .D0(txd_rise[i]), .D1(txd_fall[i]), .SCLK(io_clk), .RST(1'b0),
                .Q(phy_txd[i])
            );
        end
    endgenerate

    ODDRX1F ctl_cell (
        .D0(ctl_rise), .D1(ctl_fall), .SCLK(io_clk), .RST(1'b0), .Q(phy_tx_ctl)
    );

    // TXC leaves high for the first half cycle, so it is edge-aligned with
    // the data. txc_clk is io_clk unless the PHY lacks its own TX delay.
    ODDRX1F clock_cell (
        .D0(1'b1), .D1(1'b0), .SCLK(txc_clk), .RST(1'b0), .Q(phy_txc)
    );

endmodule
