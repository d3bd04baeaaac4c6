Pin and bank plan
=================

novella_knn_top uses 56 pins of the LFE5U-85F in the CABGA554 package. The
Ethernet PHY sits to the left of the device and connects to banks 6 and 7 at
2.5 V (LVCMOS25). The SDRAM sits to the right and connects to banks 2 and 3 at
3.3 V (LVCMOS33), together with the 25 MHz oscillator and the board reset.
Banks 0, 1 and 4 carry no signal of ours, and bank 8 is left to configuration.
The balls are given in constraints/novella_knn.lpf, and the same facts are
listed port by port below. The pinout is frozen for the board after the first
full place and route, so later timing work keeps these pins and changes only
drive and slew settings.

Ball, bank, pad function and DQS group below come from the Trellis package
database (iodb.json of the LFE5U-85F, package CABGA554). A DQS group is a run
of 16 pads sharing one DQS pad pair along the edge of the device. We use the
groups here only as a measure of which pads are close together, since neither
interface needs DQS logic.

.. table:: Banks

   ====  =====  =====  =====  ====  ================================================
   Bank  Side   VCCIO  Balls  Used  Contents
   ====  =====  =====  =====  ====  ================================================
   2     right  3.3 V  32     17    oscillator, board reset, SDRAM address
   3     right  3.3 V  48     24    SDRAM clock, command, data and byte masks
   6     left   2.5 V  48     12    RGMII receive and transmit
   7     left   2.5 V  32     3     MDC, MDIO, PHY reset
   ====  =====  =====  =====  ====  ================================================

Every used bank holds exactly one I/O standard, so each bank has one VCCIO.
Note that nextpnr derives a bank's VCCIO setting from the outputs placed in it,
and every bank in the table has outputs.

Clocks and reset
----------------

The oscillator drives PLL A, which makes io_clk. Its ball C25 is
URC_GPLL0T_IN, the dedicated reference input of the upper right PLL, so the
reference reaches the PLL without fabric routing. W25 (LRC_GPLL0T_IN) is the
only other ball the check accepts for it. C26, the complement pad of C25, is
left unused so that nothing switches next to the reference.

RXC lands on H2, which is PCLKT6_0, a primary clock input of bank 6. It drives
the global clock network directly and sits in the same DQS group as the rest of
the receive pins. Note that the complement pad of a pair (PCLKC6_0 at H1) is not
a clock input for a single-ended clock. We use it for RX_CTL, and the check
rejects it for RXC. The
other primary clock inputs of the left side are H3 (PCLKT6_1), N6 (PCLKT7_0)
and K4 (PCLKT7_1). All three stay unused, so H3 can take RXC if the board
routing ever needs it.

.. table:: Clock and reset pins

   =============  ====  ====  =========  =============  ========
   Port           Ball  Bank  DQS group  Pad function   Standard
   =============  ====  ====  =========  =============  ========
   clk_25m        C25   2     RDQ17      URC_GPLL0T_IN  LVCMOS33
   board_reset_n  D23   2     RDQ17      none           LVCMOS33
   phy_rxc        H2    6     LDQ53      PCLKT6_0       LVCMOS25
   =============  ====  ====  =========  =============  ========

RGMII
-----

All twelve RGMII pins are in DQS group LDQ53 of bank 6, which spans balls H1
to N3. The receive pins take six of the first eight pads of the group, around
RXC, and the transmit pins six of the next eight, so each direction forms its
own compact cluster and the two clusters do not interleave. Every pin is an ordinary PIO
with its own IOLOGIC, so the receive pins get IDDRX1F cells clocked by RXC and
the transmit pins ODDRX1F cells clocked by io_clk. TXC is forwarded through an
ODDRX1F like the data, so clock and data leave through matching output paths.
The skew that RGMII needs between them comes from a PLL phase or the PHY's
internal delay, not from the pins. VREF1_6 (N2) is left unused.

.. table:: RGMII pins

   ==========  ====  ====  =========  ============  ========
   Port        Ball  Bank  DQS group  Pad function  Standard
   ==========  ====  ====  =========  ============  ========
   phy_rx_ctl  H1    6     LDQ53      PCLKC6_0      LVCMOS25
   phy_rxd[0]  J3    6     LDQ53      PCLKC6_1      LVCMOS25
   phy_rxd[1]  K2    6     LDQ53      GR_PCLK6_0    LVCMOS25
   phy_rxd[2]  J1    6     LDQ53      none          LVCMOS25
   phy_rxd[3]  K3    6     LDQ53      GR_PCLK6_1    LVCMOS25
   phy_txc     L2    6     LDQS53     none          LVCMOS25
   phy_tx_ctl  M1    6     LDQSN53    none          LVCMOS25
   phy_txd[0]  K1    6     LDQ53      none          LVCMOS25
   phy_txd[1]  L1    6     LDQ53      none          LVCMOS25
   phy_txd[2]  N1    6     LDQ53      none          LVCMOS25
   phy_txd[3]  N3    6     LDQ53      none          LVCMOS25
   ==========  ====  ====  =========  ============  ========

The management pins are slow and go to bank 7, in the group next to bank 6
(LDQ41). We keep the clock-capable pads of bank 7 (N6, K4, M6, K5) free.

.. table:: PHY management pins

   ===========  ====  ====  =========  ============  ========
   Port         Ball  Bank  DQS group  Pad function  Standard
   ===========  ====  ====  =========  ============  ========
   phy_mdc      J6    7     LDQ41      none          LVCMOS25
   phy_mdio     K6    7     LDQ41      none          LVCMOS25
   phy_reset_n  H4    7     LDQ41      none          LVCMOS25
   ===========  ====  ====  =========  ============  ========

SDRAM
-----

The SDRAM takes three neighboring stretches of the right edge. The address and
bank address (15 pins) fill group RDQ41, the lower half of bank 2, whose 15
pads other than VREF1_2 (H22) match them exactly. The clock and the five
command pins sit across the bank boundary in group RDQ53 of bank 3, so the
clock and the 20 pins that the SDRAM samples with it are close together. The two
byte lanes take the two lower groups of bank 3 (RDQ77 for DQ[7:0] and DQM[0],
RDQ89 for DQ[15:8] and DQM[1]), which keeps each lane and its mask in one
group. This split also spreads the 39 outputs over both banks (15 in bank 2 and
24 in bank 3) to limit the current that switches at once in one bank.

sdram_clk is an ordinary output pad driven by an ODDRX1F from io_clk, like
TXC. Every command, address and data pin has its own IOLOGIC, so its output and
input registers can sit in the pad.

.. table:: SDRAM clock and command pins

   ===========  ====  ====  =========  ============  ========
   Port         Ball  Bank  DQS group  Pad function  Standard
   ===========  ====  ====  =========  ============  ========
   sdram_clk    L26   3     RDQ53      none          LVCMOS33
   sdram_cke    J26   3     RDQ53      none          LVCMOS33
   sdram_cs_n   L24   3     RDQ53      none          LVCMOS33
   sdram_ras_n  L25   3     RDQS53     none          LVCMOS33
   sdram_cas_n  M26   3     RDQSN53    none          LVCMOS33
   sdram_we_n   K26   3     RDQ53      none          LVCMOS33
   ===========  ====  ====  =========  ============  ========

.. table:: SDRAM address pins

   ===========  ====  ====  =========  ============  ========
   Port         Ball  Bank  DQS group  Pad function  Standard
   ===========  ====  ====  =========  ============  ========
   sdram_a[0]   F22   2     RDQ41      none          LVCMOS33
   sdram_a[1]   F23   2     RDQ41      none          LVCMOS33
   sdram_a[2]   H21   2     RDQ41      none          LVCMOS33
   sdram_a[3]   J21   2     RDQ41      none          LVCMOS33
   sdram_a[4]   K21   2     RDQ41      none          LVCMOS33
   sdram_a[5]   H23   2     RDQ41      none          LVCMOS33
   sdram_a[6]   L22   2     RDQ41      none          LVCMOS33
   sdram_a[7]   K22   2     RDQS41     GR_PCLK2_1    LVCMOS33
   sdram_a[8]   J23   2     RDQSN41    none          LVCMOS33
   sdram_a[9]   M21   2     RDQ41      GR_PCLK2_0    LVCMOS33
   sdram_a[10]  M23   2     RDQ41      none          LVCMOS33
   sdram_a[11]  K23   2     RDQ41      PCLKT2_1      LVCMOS33
   sdram_a[12]  L23   2     RDQ41      PCLKC2_1      LVCMOS33
   sdram_ba[0]  N21   2     RDQ41      PCLKT2_0      LVCMOS33
   sdram_ba[1]  N22   2     RDQ41      PCLKC2_0      LVCMOS33
   ===========  ====  ====  =========  ============  ========

.. table:: SDRAM data pins

   ============  ====  ====  =========  ============  ========
   Port          Ball  Bank  DQS group  Pad function  Standard
   ============  ====  ====  =========  ============  ========
   sdram_dq[0]   P23   3     RDQ77      none          LVCMOS33
   sdram_dq[1]   P22   3     RDQ77      none          LVCMOS33
   sdram_dq[2]   P21   3     RDQ77      none          LVCMOS33
   sdram_dq[3]   N23   3     RDQ77      none          LVCMOS33
   sdram_dq[4]   R23   3     RDQ77      none          LVCMOS33
   sdram_dq[5]   T22   3     RDQ77      none          LVCMOS33
   sdram_dq[6]   R21   3     RDQ77      none          LVCMOS33
   sdram_dq[7]   T23   3     RDQ77      none          LVCMOS33
   sdram_dqm[0]  U21   3     RDQ77      none          LVCMOS33
   sdram_dq[8]   T24   3     RDQ89      none          LVCMOS33
   sdram_dq[9]   U24   3     RDQ89      none          LVCMOS33
   sdram_dq[10]  R24   3     RDQ89      none          LVCMOS33
   sdram_dq[11]  P24   3     RDQ89      none          LVCMOS33
   sdram_dq[12]  P25   3     RDQ89      none          LVCMOS33
   sdram_dq[13]  P26   3     RDQ89      none          LVCMOS33
   sdram_dq[14]  T25   3     RDQ89      none          LVCMOS33
   sdram_dq[15]  R26   3     RDQ89      none          LVCMOS33
   sdram_dqm[1]  U26   3     RDQ89      none          LVCMOS33
   ============  ====  ====  =========  ============  ========

Drive, slew and pulls
---------------------

These are starting values for the interface timing budget, which may change
them without moving a pin.

.. table:: I/O settings

   ====================================  ===========  =====  ========  ========
   Pins                                  Standard     DRIVE  SLEWRATE  PULLMODE
   ====================================  ===========  =====  ========  ========
   SDRAM clock, command, address, data   LVCMOS33     8 mA   FAST      default
   RGMII transmit                        LVCMOS25     none   FAST      default
   MDC, PHY reset                        LVCMOS25     none   SLOW      default
   MDIO                                  LVCMOS25     none   SLOW      UP
   board reset                           LVCMOS33     none   none      UP
   oscillator, RGMII receive             as the bank  none   none      default
   ====================================  ===========  =====  ========  ========

The 2.5 V outputs carry no DRIVE. nextpnr writes DRIVE into the Trellis
bitstream for 3.3 V pads only and drops it elsewhere with a warning ("DRIVE can
only be set on 3V3 IO pins"), so those pads keep the default drive of the
bitstream. We have not confirmed what that default is, so the RGMII transmit
budget must not assume a drive strength. The check rejects a DRIVE on any pin that is
not LVCMOS33, to avoid a setting that silently does nothing. The internal
pull-up on MDIO only holds the line while no one drives it and does not
replace the pull-up at the PHY.

Spare pads
----------

Left unused for later needs: in bank 6, H3 (PCLKT6_1), L3 and M3 in LDQ53 and
all 32 pads of LDQ77 and LDQ89. In bank 7, 29 pads including PCLKT7_0 and
PCLKT7_1. In bank 2, the 13 pads of RDQ17 other than C25, C26 and D23. In bank
3, nine pads of RDQ53 (among them the four PCLK3 pads) and seven pads in each of
RDQ77 and RDQ89. The VREF pads of the four banks stay unused.

How the plan is checked
-----------------------

scripts/check_pins.py reads the LPF, the port list constraints/ports.txt and
the package database. It finds the database through the TRELLIS_DB
environment variable, then /usr/local/share/trellis/database, then the install
prefix of the pytrellis module, and it fails if none holds
ECP5/LFE5U-85F/iodb.json. It checks the following rules:

- Every bit of every port in ports.txt has exactly one LOCATE and one IO_TYPE,
  and no LPF line names anything else.
- The IO_TYPE matches the standard in ports.txt.
- Every ball is a user I/O ball of the package and lies in one of the banks
  that ports.txt gives for the port.
- No ball is used twice.
- Banks 2 and 3 hold only LVCMOS33 and banks 6 and 7 only LVCMOS25, so each
  bank has one VCCIO. A pin in any other bank fails.
- No ball is a configuration pin (bank 8, or a sysCONFIG function such as
  D0/MOSI). A ball with any pad function other than PCLK, GR_PCLK, PLL input or
  VREF fails as a special pin. JTAG and the dedicated configuration pins are not
  user I/O balls in the database, so they fail as absent.
- phy_rxc is on PCLKT6_0, PCLKT6_1, PCLKT7_0 or PCLKT7_1, and clk_25m on
  URC_GPLL0T_IN or LRC_GPLL0T_IN, as the database names the pads.
- clk_25m has a FREQUENCY of 25 MHz and phy_rxc one of 125 MHz, and no other
  port has a FREQUENCY. The PLL outputs are constrained by nextpnr from the PLL
  parameters.
- DRIVE and SLEWRATE appear on outputs and bidirectional pins only, DRIVE only
  on LVCMOS33, and every DRIVE, SLEWRATE and PULLMODE value is one that the
  database lists for a PIO.

Exit code 0 means the plan passed and comes with a one-line summary. Exit code
1 lists every fault found. Exit code 2 means the check could not run, for
example because a file is missing or a line of the LPF or the port list could
not be parsed.

ports.txt has one line per port with six columns (name, width, direction,
interface, banks as a comma list, I/O standard), and its first line says so.
The same file is the reference for the port list of the top-level Verilog.

tests/pins/test_check_pins.py runs the check on the plan, which must pass, and
on every LPF in tests/cases/pins/. Each of those is a copy of the plan with one
planted fault (a missing ball, a wrong bank, RXC on a complement pad, a mixed
bank, a configuration pin, the oscillator off its PLL input and others), and it
names in its header the messages and exit code the check must give. The tests
also confirm the clock pads and bank sizes quoted here against the database,
and compare every row of the pin tables in this document with the LPF and the
database.

With the plan we also placed and routed a small stand-in top level (nextpnr-ecp5
0.11.1, with the same LPF, IDDRX1F on the receive pins, ODDRX1F on TXC, the
transmit pins and sdram_clk, and one PLL on clk_25m). nextpnr placed the PLL at
EHXPLL_UR and routed C25 straight into its reference input. It routed H2
onto a global clock, and ecppack packed the result. With DRIVE removed from
the 2.5 V pins the run gave no warnings. We also ran the same stand-in on each
faulty LPF of tests/cases/pins/. nextpnr stopped on a missing ball, a ball used
twice, a mixed bank, a missing IO_TYPE (which defaults to LVCMOS33) and a
missing LOCATE, but it placed and routed the other ten, RXC on a complement pad
and the oscillator off its PLL input among them. That is the reason for a
separate check. These runs are not part of CI, and the stand-in is not kept in
the repository.
