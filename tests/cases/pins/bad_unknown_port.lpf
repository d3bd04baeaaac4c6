# Copy of constraints/novella_knn.lpf with one planted fault: LOCATE for sdram_a[13], a bit the port does not have
# expect: LOCATE names sdram_a[13], which is not a port of the top level
# exit: 1

# Clocks
# Both balls are dedicated clock inputs (URC_GPLL0T_IN and PCLKT6_0). They can
# move only to a pad of the same kind (W25, or H3, N6, K4), or the direct path
# to the PLL and to the clock tree is lost.
FREQUENCY PORT "clk_25m" 25 MHz;
FREQUENCY PORT "phy_rxc" 125 MHz;
LOCATE COMP "clk_25m" SITE "C25";
LOCATE COMP "phy_rxc" SITE "H2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
IOBUF PORT "phy_rxc" IO_TYPE=LVCMOS25;

# Board reset
LOCATE COMP "board_reset_n" SITE "D23";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# RGMII receive
LOCATE COMP "phy_rx_ctl" SITE "H1";
LOCATE COMP "phy_rxd[0]" SITE "J3";
LOCATE COMP "phy_rxd[1]" SITE "K2";
LOCATE COMP "phy_rxd[2]" SITE "J1";
LOCATE COMP "phy_rxd[3]" SITE "K3";
IOBUF PORT "phy_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_rxd[3]" IO_TYPE=LVCMOS25;

# RGMII transmit
# No DRIVE on the 2.5 V outputs, because nextpnr writes DRIVE into the
# bitstream for 3.3 V pins only and would drop it with a warning.
LOCATE COMP "phy_txc" SITE "L2";
LOCATE COMP "phy_tx_ctl" SITE "M1";
LOCATE COMP "phy_txd[0]" SITE "K1";
LOCATE COMP "phy_txd[1]" SITE "L1";
LOCATE COMP "phy_txd[2]" SITE "N1";
LOCATE COMP "phy_txd[3]" SITE "N3";
IOBUF PORT "phy_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management
LOCATE COMP "phy_mdc" SITE "J6";
LOCATE COMP "phy_mdio" SITE "K6";
LOCATE COMP "phy_reset_n" SITE "H4";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SDRAM clock and command
LOCATE COMP "sdram_clk" SITE "L26";
LOCATE COMP "sdram_cke" SITE "J26";
LOCATE COMP "sdram_cs_n" SITE "L24";
LOCATE COMP "sdram_ras_n" SITE "L25";
LOCATE COMP "sdram_cas_n" SITE "M26";
LOCATE COMP "sdram_we_n" SITE "K26";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM address
LOCATE COMP "sdram_a[0]" SITE "F22";
LOCATE COMP "sdram_a[1]" SITE "F23";
LOCATE COMP "sdram_a[2]" SITE "H21";
LOCATE COMP "sdram_a[3]" SITE "J21";
LOCATE COMP "sdram_a[4]" SITE "K21";
LOCATE COMP "sdram_a[5]" SITE "H23";
LOCATE COMP "sdram_a[6]" SITE "L22";
LOCATE COMP "sdram_a[7]" SITE "K22";
LOCATE COMP "sdram_a[8]" SITE "J23";
LOCATE COMP "sdram_a[9]" SITE "M21";
LOCATE COMP "sdram_a[10]" SITE "M23";
LOCATE COMP "sdram_a[11]" SITE "K23";
LOCATE COMP "sdram_a[12]" SITE "L23";
LOCATE COMP "sdram_a[13]" SITE "N26";
LOCATE COMP "sdram_ba[0]" SITE "N21";
LOCATE COMP "sdram_ba[1]" SITE "N22";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data, low byte
LOCATE COMP "sdram_dq[0]" SITE "P23";
LOCATE COMP "sdram_dq[1]" SITE "P22";
LOCATE COMP "sdram_dq[2]" SITE "P21";
LOCATE COMP "sdram_dq[3]" SITE "N23";
LOCATE COMP "sdram_dq[4]" SITE "R23";
LOCATE COMP "sdram_dq[5]" SITE "T22";
LOCATE COMP "sdram_dq[6]" SITE "R21";
LOCATE COMP "sdram_dq[7]" SITE "T23";
LOCATE COMP "sdram_dqm[0]" SITE "U21";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data, high byte
LOCATE COMP "sdram_dq[8]" SITE "T24";
LOCATE COMP "sdram_dq[9]" SITE "U24";
LOCATE COMP "sdram_dq[10]" SITE "R24";
LOCATE COMP "sdram_dq[11]" SITE "P24";
LOCATE COMP "sdram_dq[12]" SITE "P25";
LOCATE COMP "sdram_dq[13]" SITE "P26";
LOCATE COMP "sdram_dq[14]" SITE "T25";
LOCATE COMP "sdram_dq[15]" SITE "R26";
LOCATE COMP "sdram_dqm[1]" SITE "U26";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
