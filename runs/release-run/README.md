# Release runs

## Release 1.0.1: commit 2155e7e

`make release` ran from a clean clone of commit 2155e7e with the virtual
environment that `.ci/run` makes, on 15 cores shared with a clean-clone CI run
for its first minutes. It took 93 minutes, most of it waiting for seed 2 to reach
the 90-minute bound.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 2155e7e, 0 changed files | pass |
| pins | pytest 138 passed | pass |
| tb-long | 10 long cases, 12,307,055 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,662 of 3,895) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 1,519 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seed 1: met, seed 2: not met, seed 3: not met, seed 4: met; 2 of 4 met | pass |
| crossings | 142 groups on seeds 1 and 4, all within bound | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,468,434 bytes | pass |

    Info: Max frequency for clock '$glbnet$phy_rxc$TRELLIS_IO_IN': 171.29 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$io_clk': 134.41 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$ctrl_clk': 78.47 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$core_clk': 90.08 MHz (PASS at 90.00 MHz)
    hold: 86908 same-clock endpoints checked, 0 with negative slack
    PASS: 142 crossing groups, 142 within bound, 0 over bound or unchecked, 0 crossing errors
    check_io_packing: 51 RGMII and SDRAM pins, 82 registers, all in I/O cells, clock input phy_rxc needs none

Seeds 1, 3 and 4 gave exactly the figures of exploration runs N1, N3 and N4 of
runs/pnr-network-row, and the placement picture of seed 1 is that of N1, byte for
byte. Seed 3 routed and missed io_clk at 121.55 MHz. Seed 2 stayed in the static
placer's refinement and was stopped by the bound. The long cases gave the same
batch and build times as release 1.0 to the tenth of a microsecond. The smallest
hold slack is 0.408 ns on seed 1 and 0.327 ns on seed 4.

Two faults of the release flow showed in this run and the one before. The table's
io-packing figure read "-" because scripts/release_summary.py looked only for the
failure line; it now quotes the check's line. The parts of the routed lane ran
side by side under the release's -j2, so crossings, io-packing and pack ran at
09:08 while seed 2 was still in its placer. Each read only seeds that had already
routed, and the committed seed had, so the figures above stand, but the lane now
runs with -j1 so that its checks always follow pnr-seeds.

## Attempt at commit 4522e99

The first release run after the sequencer fixes passed every simulated part and
failed place and route: seeds 2, 3 and 4 missed io_clk at 121.20, 121.89 and
122.80 MHz, and seed 1 stayed in the placer's refinement. Crossings, io-packing
and pack failed with it, having no routed image of seed 1, and pack began to place
and route seed 1 again until it was stopped. The cause and the floorplan fix are
in runs/pnr-network-row. The pack part now fails at once when the committed seed
left no routed image.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 4522e99, 0 changed files | pass |
| pins | pytest 132 passed | pass |
| tb-long | 12,307,055 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,662 of 3,895) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 1,901 s | pass |
| four-state | 0 unknown values after reset, planted X caught | pass |
| pnr-seeds | 0 of 4 met | fail |
| crossings | failed on seed 1 (no routed image) | fail |
| io-packing | cannot read seed 1's placed netlist | fail |
| pack | stopped while it placed seed 1 again | fail |

## Release 1.0: commit 222b300

`make release` ran from a clean clone of commit 222b300 with the virtual
environment that `.ci/run` makes. Its RTL, floorplan and nextpnr options are those
of 7fcfb16, as in the earlier run below, and the gate-level flow carries the pad
fix of runs/gate-smoke. The two lanes ran side by side for 119 minutes on 15 cores
that were also running a clean-clone CI run and unit testbench work.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 222b300, 0 changed files | pass |
| pins | pytest 131 passed | pass |
| tb-long | 10 long cases, 12,307,049 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,656 of 3,891) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 2,005 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seeds 1 and 4 met, seeds 2 and 3 not met; 2 of 4 met, committed seed 1 met | pass |
| crossings | 142 groups on seeds 1 and 4, all within bound | pass |
| io-packing | 51 pins, 82 registers in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,449,782 bytes | pass |

All ten parts pass. The figures match the earlier run of b3fba68 wherever both
have one, as they should with the same RTL and a deterministic placer:

    dc3757cf4fc74766-seed1 io_clk                    136.72 MHz against 125.00 MHz  met
    dc3757cf4fc74766-seed1 core_clk                  100.32 MHz against  90.00 MHz  met
    df91c7b762753e71-seed4 io_clk                    131.35 MHz against 125.00 MHz  met
    df91c7b762753e71-seed4 core_clk                   94.62 MHz against  90.00 MHz  met
    hold: 86906 same-clock endpoints checked, 0 with negative slack
    PASS: 142 crossing groups, 142 within bound, 0 over bound or unchecked, 0 crossing errors
    check_io_packing: 51 RGMII and SDRAM pins, 82 registers, all in I/O cells, clock input phy_rxc needs none

The long cases gave a 32,768-query k = 1 batch in 2,914.5 us from the transform
(11.24 million queries a second), 2.285 million k = 8 queries a second at the port,
and the scene, all-equal and geometric-gap tiles ready 23.96, 26.17 and 27.53 ms
after BUILD while k = 1 batches ran, with no batch longer than 3,581.2 us.

Seeds 2 and 3 stalled again in the static placer's annealing refinement (seed 2
printed its fifth iteration, seed 3 its tenth, and nothing after) and were stopped
by the 90-minute bound of flow/pnr.mk, so they count as not met. The placement of
seed 1 is byte for byte the picture of W1 in runs/pnr-io-closure.

Commits after 222b300 and before 4522e99 added testbench cases, checks and documents
only.

## Earlier run: commit b3fba68

`make release` was run once from a clean clone of commit b3fba68, with the
virtual environment that `.ci/run` makes (`python3 -m venv --system-site-packages
build/venv`, then numpy and pytest). The RTL, floorplan and flow options are those
of commit 7fcfb16. The two lanes ran side by side on 15 cores for 105 minutes.

| Part | Figure | Result |
|---|---|---|
| checkout | commit b3fba68, 0 changed files | pass |
| pins | pytest 116 passed | pass |
| tb-long | 10 long cases, 12,307,049 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,656 of 3,891) | pass |
| gate-smoke | scan_basic 1,171 passed, 2,592 failed, 1,969 s | fail |
| four-state | 0 unknown values after reset, planted X on batch_ready caught, 2 passed | pass |
| pnr-seeds | seed 1: met, seed 2: not met, seed 3: not met, seed 4: met; 2 of 4 met | pass |
| crossings | 142 groups on seeds 1 and 4, none failed | pass |
| io-packing | 51 pins, 82 registers in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,449,782 bytes | pass |

Nine of ten parts pass; the release table fails on the gate-level smoke test, so
no release is stated.

### Place and route

The seeds ran without --timing-allow-fail, so a seed that misses a clock leaves no
routed image. Seeds 1 and 4 routed and give the same figures as the exploration
runs W1 and W4 of runs/pnr-io-closure:

    899027c85eff1413-seed1 io_clk                    136.72 MHz against 125.00 MHz  met
    899027c85eff1413-seed1 core_clk                  100.32 MHz against  90.00 MHz  met
    4685886602198a08-seed4 io_clk                    131.35 MHz against 125.00 MHz  met
    4685886602198a08-seed4 core_clk                   94.62 MHz against  90.00 MHz  met
    hold: 86906 same-clock endpoints checked, 0 with negative slack
    seeds met 2 of 4, committed seed 1 met

Seeds 2 and 3 printed their fifth and tenth refinement iteration at 22:56 and
22:57 and nothing more; they were stopped by hand at 23:28, as W2 and W3 had been,
and count as not met. The placement of seed 1 is the picture of W1 in
runs/pnr-io-closure (the same file, byte for byte).

### Gate-level smoke test

scan_basic on the synthesized netlist passes its first six steps (start-up,
uploads, build) and then returns wrong neighbors from the first batch on:

    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: saturation flag 0, expected 1 (at 772476.3 ns)
    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: neighbor 0 index 208, expected 2 (at 772476.3 ns)

The same case passes on the RTL in every CI run. A second clean clone of b3fba68
gave the same result (1,251 passed, 2,592 failed). The last gate-level pass was
on commit eadd5bc. `make gate-smoke` on clean clones of four earlier commits gives
exactly the same counts:

| Commit | scan_basic on the netlist | Wall time |
|---|---|---|
| 1aa6469 | 1,171 passed, 2,592 failed | 2,294 s |
| cfc4b6e | 1,171 passed, 2,592 failed | 2,282 s |
| 9fcfa48 | 1,171 passed, 2,592 failed | 2,132 s |
| b1df193 | 1,171 passed, 2,592 failed | 2,284 s |

So the failure is older than the closure changes and lies between eadd5bc and
1aa6469, in the RTL or in the gate-level flow (the cell models are copied from the
installed Yosys on each run since commit 9fcfa48). The cause is not found. Two quick
probes did not settle it: the lane transform's netlist passes its unit testbench
with the same cell models (1,470 vectors, 0 errors), and a netlist of mem_top under
its unit testbench stops at the SDRAM model's power-up check on both the current
and the eadd5bc RTL, so that probe cannot tell the two apart.

The cause was found afterwards in the gate-level flow, not in the RTL: the
netlist's bidirectional pads lacked the board delay that the SDRAM read capture
relies on (runs/gate-smoke, "The failure after the SDRAM clock phase moved").
