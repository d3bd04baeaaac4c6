// DDR input cells on the RGMII receive pins
module rgmii_rx_cells (
    input  wire       rx_clk,
    input  wire [3:0] phy_rxd,
    input  wire       phy_rx_ctl,
    output wire [3:0] rxd_rise,
    output wire [3:0] rxd_fall,
    output wire       ctl_rise,
    output wire       ctl_fall
);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_cell
            IDDRX1F iddr (
                .D(phy_rxd[i]), .SCLK(rx_clk), .RST(1'b0),
                .Q0(rxd_rise[i]), .Q1(rxd_fall[i])
            );
        end
    endgenerate

    IDDRX1F ctl_cell (
        .D(phy_rx_ctl), .SCLK(rx_clk), .RST(1'b0),
        .Q0(ctl_rise), .Q1(ctl_fall)
    );

endmodule
