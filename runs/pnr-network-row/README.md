# io_clk closure after the sequencer fixes

The two sequencer fixes after release 1.0 (commit 4522e99) change only the control
domain, but they change the placement of the whole device. `make release` from a
clean clone of 4522e99 passed every simulated part and failed place and route:
seeds 2, 3 and 4 routed with io_clk short of 125 MHz, and seed 1 stayed in the
static placer's refinement until the 90-minute bound stopped it.

## Cause

Each routed seed failed on one endpoint, and the same path class led every list:

    seed 4: -0.143 | net.command_fifo.wr_flag_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 2.38 / 5.77 | (10,55) | (12,33)
    seed 2: -0.251 | net.command_fifo.wr_flag_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 2.38 / 5.88 | (3,65) | (4,49)

The command FIFO's hold is an OR of its reset handshake registers. It reaches the
router's payload handshake and from there the frame parser's state, so a hold
register placed far from the parser costs the whole period. The network region
of the floorplan allowed the unit's block RAMs anywhere from y = 8 to 88, and on
seed 4 they sat in three rows: the command FIFO's at y = 22, the receive and
message queues' at y = 46 and the result queue's at y = 70. The FIFO's hold
registers landed between the FIFO and the control domain, 22 rows from the
parser.

## Fix

The network region now spans only the block RAM row at y = 46, beside the PHY pins
(rows 38 to 56), whose 12 sites at x = 4 to 28 take the unit's 8 block RAMs
(commit 2155e7e, doc/floorplan.rst). The RTL is that of 4522e99.

We also tried registering the hold in the message router on top of the new region
(scratch copy, not committed). Its seed 4 met every clock (io_clk 131.77, core_clk
96.84 MHz), but seeds 1 to 3 stayed in the placer's refinement for half an hour
and were stopped, so it gave no better evidence than the region alone.

## Runs

Each used `make pnr-seeds` with `PNR_EXPLORE=--timing-allow-fail` except the
release run, four seeds side by side. Figures in MHz against 125, 125, 90 and 50.

| Run | Floorplan | Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|---|
| release run of 4522e99 | network y 8 to 88 | 1 | stopped in the refinement at 90 minutes | | | |
| release run of 4522e99 | network y 8 to 88 | 2 | 145.92 | 121.20 (not met) | 96.61 | 78.06 |
| release run of 4522e99 | network y 8 to 88 | 3 | 162.07 | 121.89 (not met) | 92.70 | 80.50 |
| release run of 4522e99 | network y 8 to 88 | 4 | 174.73 | 122.80 (not met) | 103.48 | 76.51 |
| N1 | network y 40 to 52 | 1 | 171.29 | 134.41 | 90.08 | 78.47 |
| N2 | network y 40 to 52 | 2 | stopped in the refinement after 52 minutes | | | |
| N3 | network y 40 to 52 | 3 | 169.46 | 121.55 (not met) | 94.97 | 78.64 |
| N4 | network y 40 to 52 | 4 | 164.15 | 133.30 | 95.82 | 81.28 |

N1 and N4 meet every clock. N3 still misses io_clk on the same class, from the
FIFO's read-flag synchronizer at (5,67) to the parser at (28,30):

    -0.227 | net.command_fifo.sync_rd_flag_to_wr.stage2_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 2.38 / 5.85 | (5,67) | (28,30)

So the region shortens the path on most seeds but does not bound it. Registering
the hold, as tried above, would take it off the parser's path altogether, and is
the next step if a later netlist misses here again.

N1's core_clk margin is 0.01 ns, on the path from the active rotation registers
into lane 1's transform multipliers (3.46 ns of logic, 7.64 ns of routing). The
three hard paths have slack 0.145 ns (store blocks into the multiplier columns),
0.177 ns (merge comparators) and 3.758 ns (compare-and-insert):

    Info: Max frequency for clock '$glbnet$phy_rxc$TRELLIS_IO_IN': 171.29 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$io_clk': 134.41 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$ctrl_clk': 78.47 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$core_clk': 90.08 MHz (PASS at 90.00 MHz)

## Placement of N1

![placement of N1](placement-n1.png)

Drawn by scripts/placement_picture.py from N1's placed netlist. Blue is the
network unit, red the memory unit, yellow the control domain, green the tree
builder, purple the search and cyan the packer.

## Not run

- Seeds beyond 1 to 4 with the new region.
- The release run of the new region is recorded in runs/release-run.
