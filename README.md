# novella-knn

novella-knn is the FPGA image of a lidar localization module: an approximate
k-d tree nearest-neighbor engine for the Lattice LFE5U-85F (speed grade 8,
CABGA554). The host uploads map tiles of up to 16,384 points and lidar scans of up
to 32,768 points over one gigabit RGMII link. For each rigid transform it sends,
the engine transforms the stored scan, walks the tree to one leaf per point,
searches the whole leaf and returns the k nearest map points (k = 1 to 8) with
their squared distances. A second copy of the tree is built from the next tile
while queries run on the first.

| Document | Contents |
|---|---|
| doc/specification.rst | the design, data formats, split rule, rates and margins |
| doc/interface.rst | ports, UDP messages, registers, status frames, outcomes of colliding requests |
| doc/pins.rst | pin and bank plan |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/protocol_model.rst | the Murphi models of command ordering and ownership, and the testbench case of each rule |
| doc/clocks_resets.rst | clock and reset plan: sources, phases, release order, what a reset of each domain does at the ports |
| doc/floorplan.rst | floorplan: the regions, their reasons and a placement picture |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog by unit: common crossing cells, net, mem, ctrl, build, search, core, top |
| model/knnmodel | bit-exact Python model: scenes, tree, search, transform, frames, host protocol, ICP |
| model/protocol | Murphi models |
| constraints/ | LPF and port list |
| sim/ | simulation models of the PHY, SDRAM, PLL and I/O primitives |
| tests/ | model tests, pin and flow checks, unit testbenches, top-level testbench; tests/cases holds inputs the project writes |
| flow/ | synthesis script and place-and-route make rules |
| scripts/ | checks, studies and runners |
| runs/ | records of the runs that decided something |

## Building and testing

The tools are Yosys (with synth_ecp5), nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13 and Python 3 with NumPy and pytest. `.ci/run` makes a virtual
environment in build/venv and then runs the test command:

    make test

`make test` lints the RTL, runs the pin and flow checks, the model tests, the
unit testbenches and the top-level testbench under Verilator (all CI cases) and
Icarus (the two shortest), synthesizes the whole design and packs it for the
device with nextpnr (every cell and pin checked against the LFE5U-85F), checks
the reset trees in the synthesized netlist (make reset-tree), and checks that
each planted fault of tests/mutants/table.tsv is caught, and runs scan_basic with
the top level's own logic (pads, PLL, resets, crossings) as its synthesized
netlist (make gate-top). The checks run side by
side and the output closes with one line a check with its wall time and "N passed,
N failed". A clean-clone run of `.ci/run` on commit ea35359 took 13.7 minutes on
15 cores shared with a release run. `.ci/run` stops `make test` after 45 minutes
as a failure. Placement and
routing are not part of CI. Other targets:

| Target | What it runs |
|---|---|
| make synth | Yosys synth_ecp5 of the whole design |
| make pack-only | nextpnr packing of the synthesized design, with the cell counts checked |
| make pnr SEED=n | nextpnr-ecp5 on one seed, with the floorplan (about 30 to 45 minutes) |
| make pnr-seeds | seeds 1 to 4 (use make -j4) |
| make pack | ecppack of the committed seed's routed image |
| make model | the Murphi models (needs the rumur package) |
| make tb-long | full-length testbench cases in Verilator |
| make tb-protocol | the cases of the protocol model's rules and counterexamples |
| make known-misses | the cases that today's RTL fails, each a known issue below (expected to fail) |
| make tb-io-timing | scan_basic and rx_errors with the board and cell delays of the I/O budgets, and past their margins |
| make coverage | line coverage of rtl/ by every top-level case |
| make gate-smoke | scan_basic on the synthesized netlist with the ECP5 cell models |
| make gate-hybrid PART=unit | scan_basic with one unit (or PART=top, the top level's own logic) as its netlist inside the RTL of the rest |
| make four-state | a short Icarus run that checks for X and Z after each domain's reset |
| make reset-tree | the io and core synchronizers feed only reset copies and other domains' synchronizers |
| make release | every full-size result above from one command, in two lanes side by side, with a table of target, figure and verdict |

The reports of a routed run are read with scripts/timing_paths.py (worst paths
by class, `--hold`, `--hard` for the three paths the requirements call hard,
`--global-data-paths` for data pins driven from the global network),
scripts/crossings.py (every clock crossing and its routed bound) and
scripts/check_io_packing.py (every RGMII and SDRAM pin register in its I/O cell).

## Status

Figures below name the run that made them. The RTL is complete at full width for
every unit and follows every rule of the protocol model. `make release` ran once
from a clean clone of commit b3fba68 (runs/release-run): every clock is met,
setup and hold, without --timing-allow-fail on the committed seed 1 and on seed 4,
and nine of its ten parts pass. The gate-level smoke test fails there, so no
release is stated. Later commits change comments, documents and checks only (no
RTL logic, constraint or nextpnr option; flow/pnr.mk gained a 90-minute bound per
seed).

### Met

| Item | Figure | Run |
|---|---|---|
| Accuracy, k = 1, in-map queries, layer rule with its sort budget, depth 6 | corridor 97.52%, warehouse 96.62%, lowest seed 95.96% | runs/accuracy, work tree of eadd5bc |
| ICP pose recovery | 40 of 40 within 10.43 mm and 0.299° | runs/icp, work tree of eadd5bc |
| Pin plan checked against the package database | 56 ports, 4 banks, 16 bad variants caught | make pins |
| Protocol model | 7 configurations pass, 13 rules shown needed | make model, commit 9a4458b |
| Model tests | 404 passed | make model-test, CI run of 3ae6986 |
| Top-level testbench, CI cases in Verilator | 26 of 26 cases, 263,671 checks, no failure | make tb-verilator, clean-clone CI runs of 7fcfb16 and ea35359 |
| Top-level testbench under Icarus | rx_errors and scan_basic, no failure | make tb-icarus-smoke, clean-clone CI run of 7fcfb16 |
| Every protocol rule and kept counterexample has its own top-level case | 13 CI cases and 3 long sweeps pass | doc/protocol_model.rst, "Testbench cases" |
| 32,768-query k = 1 batch, transform to last result | 2.9145 ms, 11.24 million queries a second, the same with a line-rate upload alongside | make tb-long in the release run of b3fba68 |
| k = 8 rate at the port | 2.285 million queries a second (the link's limit) | make tb-long in the release run of b3fba68 |
| Full 16,384-point tile built and every neighbor index compared | 630,884 checks passed | make tb-long in the release run of b3fba68 |
| Tile built into the idle copy while back-to-back k = 1 batches run | scene, all-equal and geometric-gap tiles ready 23.96, 26.17 and 27.53 ms after BUILD; every batch within 3.582 ms; 3,143,357 checks each | make tb-long in the release run of b3fba68 |
| All ten long cases | 12,307,049 checks, no failure | make tb-long in the release run of b3fba68 |
| Worst build time of any allowed tile | 41.7 ms derived with scan reads beside it; heaviest tile found 41.1 ms in the builder testbench | doc/specification.rst, "Tree build time" |
| SDRAM command and read-capture budget | setup and hold margins 1.05 / 3.65 ns (commands) and 1.15 / 1.75 ns (read data), figures assumed | doc/interface.rst, "Timing budgets" |
| RGMII receive and transmit budget | +0.19 / +0.20 ns with an 82-tap input delay; 0.5 ns each side on transmit, figures assumed | doc/interface.rst; make tb-io-timing |
| Every clock on two seeds of four, no --timing-allow-fail | seed 1 (committed): rx_clk 167.81, io_clk 136.72, core_clk 100.32, ctrl_clk 82.23 MHz; seed 4: 170.15, 131.35, 94.62, 75.63 MHz; against 125, 125, 90 and 50 | release run of b3fba68 (runs/release-run); the same figures as exploration runs W1 and W4 of 7fcfb16 |
| Bitstream of the committed seed | 1,449,782 bytes from ecppack | release run of b3fba68 |
| The three paths the requirements call hard (core_clk) | slack on W1 2.99 ns (store into multipliers), 1.14 ns (merge comparators), 4.03 ns (compare-and-insert); on W4 1.48, 1.11 and 3.81 ns | timing_paths.py --hard |
| Hold | no violation reported by nextpnr on any run; 86,906 same-clock endpoints checked on seeds 1 and 4, none negative, smallest slack 0.327 ns | timing_paths.py --hold, release run and W1/W4 |
| Clock crossings | 142 crossing groups, each synchronized and within its routed bound | seeds 1 and 4 of the release run, scripts/crossings.py |
| RGMII and SDRAM pin registers in their I/O cells | 51 pins, 82 registers | seed 1 of the release run; W1 and W4, scripts/check_io_packing.py |
| Reset trees | io and core synchronizers feed only 35 and 6 reset copies and other domains' synchronizers; no data pin on a global net | make reset-tree (CI); timing_paths.py --global-data-paths on W1 and W4 |
| Line coverage of rtl/ by the top-level testbench | 94.0% (3,656 of 3,891 lines) | make coverage in the release run of b3fba68 |
| Four-state run | no X or Z on any checked signal after reset; a planted X is caught | make four-state in the release run of b3fba68 |
| Synthesis and packing for the device | 40,924 of 83,640 LUT sites, 43,494 flip-flops, 164 of 208 DP16KD, 115 of 156 MULT18X18D | run W1 (7fcfb16) |

### Clocks after place and route

All runs use `make pnr-seeds` with --timing-allow-fail to get complete reports
(runs/pnr-floorplan, runs/pnr-io-closure). Figures in MHz; targets rx_clk 125,
io_clk 125, core_clk 90, ctrl_clk 50. Runs of earlier commits are in the records.

| Run | Commit | Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|---|
| R3 | 19ca2b4 | 3 | 154.56 | 121.39 (not met) | 101.43 | 77.09 |
| T1 | 15ecb38 | 1 | 151.72 | 118.29 (not met) | 97.01 | 77.66 |
| V1 | 9fcfa48 | 1 | 157.28 | 120.50 (not met) | 97.63 | 77.68 |
| V2 | 9fcfa48 | 2 | 162.34 | 98.09 (not met) | 85.50 (not met) | 81.71 |
| V3 | 9fcfa48 | 3 | 132.15 | 127.42 | 90.07 | 79.18 |
| V4 | 9fcfa48 | 4 | 161.24 | 97.30 (not met) | 80.26 (not met) | 82.39 |
| W1 | 7fcfb16 | 1 | 167.81 | 136.72 | 100.32 | 82.23 |
| W2 | 7fcfb16 | 2 | placement stopped in the refinement after 30 minutes | | | |
| W3 | 7fcfb16 | 3 | placement stopped in the refinement after 30 minutes | | | |
| W4 | 7fcfb16 | 4 | 170.15 | 131.35 | 94.62 | 75.63 |

Seed 1 is the committed seed.

### Not met or open

| Item | State and reason |
|---|---|
| Gate-level smoke test | Fails: scan_basic on the synthesized netlist of b3fba68 passes start-up, uploads and the build, then returns wrong neighbors and saturation flags from the first batch on (1,171 passed, 2,592 failed in the release run; 1,251 and 2,592 in a second clean clone). The same case passes on the RTL. The last gate-level pass was on eadd5bc. The same run on clean clones of 1aa6469, cfc4b6e, 9fcfa48 and b1df193 gives exactly the same counts, so the failure is older than the closure changes of runs/pnr-io-closure and lies between eadd5bc and 1aa6469 (RTL or the gate-level flow); the cause is not found. This is the one failing part of the release run, so release 1.0 is not stated. |
| Seeds 2 and 3 | The static placer's annealing refinement stops making progress on these two seeds of 7fcfb16 (and b3fba68); they were stopped after 30 minutes and count as not met. A hang of the same placer is nextpnr's open public issue "Hang in nextpnr-ice40 sa placer for SmolDVI design". flow/pnr.mk now stops a seed after 90 minutes. |
| Short core reset missed by the sequencer | The sequencer looks for a core reset only when idle, so a core reset that starts and ends while it is busy in a long step is not seen, the copies stay READY and a build or batch can wait for an event core no longer owes. The top-level case core_reset_while_link_loss_ends_batches (make known-misses, outside CI) fails on it: PLL B loses lock 20 us after a link drop, while the sequencer is still ending two batches, and the build's BUILD_ABORTED never comes. Not fixed, because the fix changes the sequencer after the release run. |
| Status queue room (rule 7) | Rule 7 asks for room for one status frame per held command plus one. The queue refuses commands at 6 of 8 records, but its full flag comes a cycle after a push, so a command can be taken at 5 records with a push on its way. With a build and a running batch held, a DATA_REFUSED in that cycle, then a link loss and a core reset, push two records with no room check, and the last one (BUILD_ABORTED, RESET) is dropped without a count. tests/unit/ctrl/tb_status_push_lag.v (make known-misses, outside CI) shows the drop; the one-cycle alignment cannot be set up from the pins. With three commands held the queue keeps three records free, not four. The CI case status_queue_full_with_three_commands_held fills it to exactly 8 with a link loss and a core reset and loses nothing, partly because of the same lag. Holding a command in any cycle with a push on its way passes the unit bench and all CI cases on a scratch copy of the RTL; not made, because it changes the sequencer after the release run. DATA_REFUSED is also pushed at 5 records with two commands held, which leaves nothing beyond rule 7's reserve (found by reading, no test). |
| Code when a core reset overtakes a link loss | If a link-loss abort is still waiting for room in the status queue when a core reset lands, the batches end with RESET, not LINK_LOST. The interface does not say which code wins. Seen in scratch runs and accepted either way by tb_status_push_lag. |
| Code after an abort-wait timeout | Now specified (doc/interface.rst, "Abort"): the batch ends BATCH_ABORTED with HOST_ABORT or LINK_LOST, core is reset and TIMEOUTS counts it. No testbench case makes core miss an abort, so this path is read from the code, not run. |
| Points counted for a frame not written | The DMA counts a frame's points while marking them, before the SDRAM write, so an io reset between the two adds to POINTS_FIRST and POINTS_REPEATED for a frame that DATA_ACCEPTED never counts (seen in tests/unit/mem/tb_counter_reset.v). The interface defines POINTS_FIRST as points written for the first time; not changed. |
| RGMII receive margins | 0.19 and 0.20 ns on assumed figures (clock tree insertion, the 25 ps DELAYG tap, the PHY's valid window); the first things to measure on a board. |
| Reset-tree check | A reset copy on another clock than its synchronizer now has its case (tests/flow/test_reset_tree.py). The script's --buffer mode, unused since the reset DCCAs were removed, does not compare clocks, and a copy on the falling edge of the same clock net would pass. |
| Build time in the top-level testbench | Builds of 24 to 27.5 ms there against 34.7 and 37.0 ms for the same tiles in the builder testbench; the builder's SDRAM share was not measured, so the gap is not explained. |
| Icarus | CI runs only the two shortest top-level cases under Icarus, which is about thirty times slower than Verilator. |
| CI time | A clean-clone run of `.ci/run` on commit ea35359 took 13.7 minutes, 12 of 12 checks passing, on 15 cores shared with the release run; the longest checks were tb-icarus-smoke (635 s) and the planted-fault check (557 s). The planted-fault check stops a planted run at three times its unplanted run and counts it as caught, so a planted run that would have passed very late under uneven load would be counted wrongly. |
| Search throughput in unit tests | tb_search_core now fails a batch that runs past its lanes' issue bound plus a measured fill of 3D + 3k + 36 cycles and one cycle for each cycle the testbench held back data; CI runs the tiny and mid suites, and a planted wait state in one lane fails mid. The full suite (not in CI) fails one batch: k = 8 at depth 8, 600 queries, 6,570 cycles against a limit of 6,517, the lane coupling that runs/ooc-search describes. It stays in as a miss. The fill is measured, not derived, and at depth 2 the leaf locator takes about 4 cycles a query after an input gap against the 3 that the specification gives. |
| Hard-path classes | timing_paths.py --hard chooses its three classes by instance name, so a renamed cell can leave its class. |
| Split rule span | The span-4 parameter of the layer rule has no held-out check. |
| Rejection radius | Not started (after the release). |
