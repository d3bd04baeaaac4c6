# First full place and route

The whole image was placed and routed once on the LFE5U-85F (CABGA554, speed 8)
to find where it stands. The RTL was the tree of commit b8f67f7 together with the
memory unit's changes that were then in progress, synthesized with
`synth_ecp5 -nowidelut` (flow/synth.ys). The run used seed 1:

    make pnr SEED=1 PNR_EXPLORE=--timing-allow-fail

with `--placer static --parallel-refine --router router2 --threads 4`. The
exploration flag was needed to get complete reports from a design that does not
close; sign-off runs never set it. Synthesis took 6 minutes and place and route
20 minutes.

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 40,280 | 83,640 (48%) |
| TRELLIS_FF | 42,287 | 83,640 (50%) |
| DP16KD | 164 | 208 (78%) |
| MULT18X18D | 115 | 156 (73%) |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 56 | 365 |

## Clocks after routing

| Clock | Target | Achieved |
|---|---|---|
| rx_clk (phy_rxc) | 125 MHz | 125.09 MHz |
| io_clk | 125 MHz | 65.18 MHz, failed |
| core_clk | 90 MHz | 73.09 MHz, failed |
| ctrl_clk | 50 MHz | 55.35 MHz |

## Worst paths

Every failing domain is limited by routing, not logic:

| Domain | Path | Total | Routing |
|---|---|---|---|
| io | rst_io from its synchronizer at (118,45) to the network unit at (24,83) | 15.3 ns | 13.0 ns |
| core | rst_core to the builder's merge tree | 13.7 ns | 12.4 ns |
| ctrl | sequencer wait_tile to op_tile | 18.1 ns | 16.2 ns |

    Info:    routing  7.08  7.48 Net rst_io (118,45) -> (24,83)
    Info:                          Sink net.message_queue.data_fifo.rd_hold_LUT4_Z.D

The domain resets are synchronous, and each reached thousands of flip-flops
across the device from one register. An earlier run of the same flow
(placement only, before this one) had also shown core_clk at 43 MHz after
placement, caused by the packer's variable part-select `record[391 - 49 * n -: 49]`,
which Yosys built as a multiplier and a 408-bit shifter. That was fixed before
this run by shifting the record one neighbor at a time.

## Placement

![placement](placement.png)

Purple is the search datapath, which fills the upper part of the device with its
96 store blocks and 114 multipliers. Blue is the network unit at the left, next to
the PHY banks, red the SDRAM unit at the right next to its banks, green the tree
builder, yellow the control domain, cyan the packer. Drawn by
`scripts/placement_picture.py` from the placed netlist.

## What failed and the fix

io_clk and core_clk fail, and both are led by the reset nets. Commit c1b3392 gives
each unit a registered copy of its domain's resets, one cycle late for all units of
a domain. The next run checks whether that brings both domains within reach, and
what the next paths are. Hold was not looked at in this run. The pinout of this run
is the one frozen for the board (doc/pins.rst).
