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
netlist (make gate-top). The checks run side by side and the output closes with
one line a check with its wall time and "N passed, N failed". A clean-clone run of
`.ci/run` on commit 2155e7e took 5.8 minutes on 15 cores shared with a release
run. `.ci/run` stops `make test` after 45 minutes as a failure. Placement and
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
| make unit-search-full | the search unit's full suite, each batch held to the cycle count derived from its leaves |
| make tb-misses | the listed misses: top-level cases that fail on the RTL as it stands (none at present, so only the testbench's self-tests run) |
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

Release 1.1.1 (commit 3fdbfcf) is the current release: `make release` passed all
ten of its parts from a clean clone, and seeds 1 (committed) and 3 met every clock
(runs/release-run, "Release 1.1.1"). It is release 1.1 with the sequencer's fix
for an abort that times out, whose top-level case failed on release 1.1 and now
runs in CI. Release 1.1 (commit 3af8898) carries the rejection radius, the fixes
of the thin paths and listed weaknesses of release 1.0.1, and a floorplan that
ends the placer stall; its release run passed all ten parts too, with seeds 1, 3
and 4 meeting every clock. Release 1.0.1 was commit 2155e7e and release 1.0
commit 222b300. The commits after 3fdbfcf add documents and records only, so
main's RTL, constraints, flow and tests are those of release 1.1.1. Everything
that is not met is listed under "Not met or open".

### Release 1.1.1 against the requirements (commit 3fdbfcf)

The radius's growth, the ICP study and the accuracy are those of release 1.1
below, because the fix touches neither the selectors nor the packer nor the model.

| Requirement | Target | Figure | Run | Verdict |
|---|---|---|---|---|
| k = 1 batch of 32,768 queries | last result within 5 ms | 2,914.6 us; 2,907.9 us at a radius that keeps half the records | make tb-long, release run of 3fdbfcf | met |
| k = 1 rate | 8 million queries a second | 11.24 million; 11.27 million with the radius | the same | met |
| k = 8 rate at the port | 2 million queries a second | 2.285 million; 2.822 million with the radius (queries covered) | the same | met |
| New tile's tree while queries continue | ready within 50 ms | 23.98, 26.17 and 27.53 ms, every batch within 3,581.3 us | the same | met |
| Rejection radius: drops and counts, host can tell drops from losses | specified, reviewed, tested | nine CI cases, among them an abort that times out with drops, and two long cases against the model, the host's loss check on every batch, the packer's unit testbench (34 of 34) | make tb-verilator, make unit-core, clean-clone CI of 3fdbfcf | met in simulation |
| Every clock, setup and hold, no allow-fail option | committed seed and at least one of three others | seed 1 (committed): rx_clk 145.20, io_clk 138.91, core_clk 103.47, ctrl_clk 77.86 MHz; seed 3: 161.86, 130.46, 95.61, 73.25; against 125, 125, 90 and 50. Seed 2 misses rx_clk (111.17) and core_clk (89.33), seed 4 stopped in the router at the bound | make pnr-seeds, release run of 3fdbfcf | met |
| Hold | no negative slack | 91,748 and 91,743 same-clock endpoints on seeds 1 and 3, none negative | timing_paths.py --hold, release run of 3fdbfcf | met |
| Clock crossings, I/O packing | pass | 142 groups within bound on seeds 1 and 3; 51 pins and 82 registers in I/O cells (seed 1) | release run of 3fdbfcf | met |
| Line coverage of rtl/ | at least 90% | 94.3% (3,798 of 4,029 lines) | make coverage, release run of 3fdbfcf | met |
| Smoke test on the synthesized netlist | scan_basic passes | 3,764 checks passed, 0 failed, 1,599 s | make gate-smoke, release run of 3fdbfcf | met |
| Four-state run in Icarus | no unknown control output after reset | no X or Z on any checked port or control signal; a planted X on batch_ready is caught | make four-state, release run of 3fdbfcf | met |
| Bitstream | packs | 1,484,348 bytes from the routed image of seed 1 | make pack, release run of 3fdbfcf | met |
| CI | about 20 minutes | 15 of 15 checks in about 9 minutes beside a release run | clean-clone `.ci/run` of 3fdbfcf | met |

### Release 1.1 against the requirements (commit 3af8898)

| Requirement | Target | Figure | Run | Verdict |
|---|---|---|---|---|
| k = 1 batch of 32,768 queries | last result within 5 ms | 2,914.6 us; 2,907.9 us at a radius that keeps half the records | make tb-long, release run of 3af8898 | met |
| k = 1 rate | 8 million queries a second | 11.24 million; 11.27 million with the radius | the same | met |
| k = 8 rate at the port | 2 million queries a second | 2.285 million; 2.822 million with the radius (queries covered) | the same | met |
| New tile's tree while queries continue | ready within 50 ms | 23.98, 26.17 and 27.53 ms, every batch within 3,581.3 us | the same | met |
| Rejection radius: drops and counts, host can tell drops from losses | specified, reviewed, tested | doc/specification.rst "Rejection radius", review rows RR-1 to RR-8; eight CI cases and two long cases against the model, the host's loss check on every batch, the packer's unit testbench written from the specification (34 of 34); one listed miss (an abort that times out, fixed in release 1.1.1) | make tb-verilator, make unit-core, clean-clone CI of 13f8b3d | met in simulation, one listed miss |
| Radius grows selectors and packer by at most a tenth | +10% | +1.5% LUTs, +0.6% flip-flops, no block RAM or multiplier | make radius-growth (CI), runs/radius-growth | met |
| ICP on the model with the radius | within 20 mm and 0.5° | 200 of 200 runs within 10.14 mm and 0.255°, the engine doing the rejection | runs/icp, "Rejection radius in the engine" | met |
| Accuracy at a disabled radius | unchanged | byte-identical figures and misses on seeds 1 to 10 | runs/accuracy | met |
| Every clock, setup and hold, no allow-fail option | committed seed and at least one of three others | seed 1 (committed): rx_clk 131.34, io_clk 139.66, core_clk 102.88, ctrl_clk 70.88 MHz; seed 3: 125.36, 125.83, 98.65, 78.29; seed 4: 139.20, 134.35, 98.55, 70.60; against 125, 125, 90 and 50. Seed 2 misses rx_clk at 120.54 MHz | make pnr-seeds, release run of 3af8898 | met |
| Hold | no negative slack | 91,735 to 91,737 same-clock endpoints on seeds 1, 3 and 4, none negative, smallest 0.408 ns (seed 1) | timing_paths.py --hold, release run of 3af8898 | met |
| Clock crossings, I/O packing | pass | 142 groups within bound on seeds 1, 3 and 4; 51 pins and 82 registers in I/O cells (seed 1) | release run of 3af8898 | met |
| Line coverage of rtl/ | at least 90% | 94.3% (3,781 of 4,010 lines) | make coverage, release run of 3af8898 | met |
| Smoke test on the synthesized netlist | scan_basic passes | 3,764 checks passed, 0 failed, 1,162 s | make gate-smoke, release run of 3af8898 | met |
| Four-state run in Icarus | no unknown control output after reset | no X or Z on any checked port or control signal; a planted X on batch_ready is caught | make four-state, release run of 3af8898 | met |
| Bitstream | packs | 1,484,508 bytes from the routed image of seed 1 | make pack, release run of 3af8898 | met |
| CI | about 20 minutes | 15 of 15 checks in about 9 minutes beside a release run | clean-clone `.ci/run` of 13f8b3d | met |

### Release 1.0.1 against the requirements

| Requirement | Target | Figure | Run | Verdict |
|---|---|---|---|---|
| k = 1 batch of 32,768 queries | last result within 5 ms of the transform | 2,914.5 us, also with a line-rate upload alongside | make tb-long, release run of 2155e7e | met |
| k = 1 rate | 8 million queries a second | 11.24 million | make tb-long, release run of 2155e7e | met |
| k = 8 rate at the port | 2 million queries a second | 2.285 million (the link's limit) | make tb-long, release run of 2155e7e | met |
| New tile's tree while queries continue | ready within 50 ms | scene, all-equal and geometric-gap tiles ready 23.96, 26.17 and 27.53 ms after BUILD with back-to-back k = 1 batches, each batch within 3,581.2 us; worst allowed tile derived at 41.7 ms with scan reads beside it | make tb-long, release run of 2155e7e; doc/specification.rst, "Tree build time" | met |
| Accuracy, k = 1, in-map queries | at least 95% on each scene, misses printed | seeds 1 to 10: corridor 97.52%, warehouse 96.62%, lowest seed 95.96%; seeds 11 to 30: 97.45% and 96.61%, lowest seed 95.62% | runs/accuracy, work trees of eadd5bc and a40196f (the split rule of the release) | met |
| ICP on the model | within 20 mm and 0.5° | point-to-plane fit: 200 of 200 runs of seeds 1 to 5 and 11 to 30 within 10.14 mm and 0.255°. The point-to-point fit used up to release 1.0 passed 40 of 40 on seeds 1 to 5 but missed one run of seeds 11 to 20 (0.572°) | runs/icp, "Point-to-plane", work tree after cbe9c45; point-to-point on eadd5bc and a40196f | met with point-to-plane |
| Every clock, setup and hold, no allow-fail option | committed seed and at least one of three others | seed 1 (committed): rx_clk 171.29, io_clk 134.41, core_clk 90.08, ctrl_clk 78.47 MHz; seed 4: 164.15, 133.30, 95.82, 81.28 MHz; against 125, 125, 90 and 50. Seed 2 stopped in the placer, seed 3 io_clk 121.55 (see below) | make pnr-seeds, release run of 2155e7e | met |
| Hold | no negative slack | 86,908 same-clock endpoints on seeds 1 and 4, none negative, smallest 0.408 ns (seed 1) and 0.327 ns (seed 4) | timing_paths.py --hold, release run of 2155e7e | met |
| Pins and I/O standards | every port | 56 ports in 4 banks, checked against the package database, 16 bad variants caught | make pins, pytest 138 passed in the release run of 2155e7e | met |
| Clock crossings | listed, synchronized, bounded in routed delays | 142 crossing groups, each within its bound, on seeds 1 and 4 | scripts/crossings.py, release run of 2155e7e | met |
| External interface budgets | each with its assumed figures marked | SDRAM commands 1.05 / 3.65 ns, read data 1.15 / 1.75 ns; RGMII receive +0.19 / +0.20 ns, transmit 0.5 ns each side; all on assumed figures | doc/interface.rst, "Timing budgets"; make tb-io-timing | met, figures assumed |
| Line coverage of rtl/ | at least 90% | 94.0% (3,662 of 3,895 lines), uncovered lines listed by file with reasons | make coverage, release run of 2155e7e (the reasons in runs/coverage were written for 222b300) | met |
| Smoke test on the synthesized netlist | scan_basic passes | 3,763 checks passed, 0 failed, 1,519 s | make gate-smoke, release run of 2155e7e | met |
| Four-state run in Icarus | no unknown control output after reset | no X or Z on any checked port or control signal; a planted X on batch_ready is caught | make four-state, release run of 2155e7e | met |
| Bitstream | packs | 1,468,434 bytes from the routed image of seed 1 | make pack, release run of 2155e7e | met |
| CI | lint, self-checking top-level testbench, synthesis and packing, planted faults caught, about 20 minutes | 13 of 13 checks in 5.8 minutes, 5 planted faults (one in the constraints) caught | clean-clone `.ci/run` of 2155e7e | met |
| Hand-off | pin and bank plan, clock and reset plan, floorplan, interface | doc/pins.rst, doc/clocks_resets.rst, doc/floorplan.rst, doc/interface.rst | documents | written |
| Rejection radius | after the release | not started | | open |

### Other results

| Item | Figure | Run |
|---|---|---|
| Protocol model | 7 configurations pass, 13 rules shown needed | make model, commit 9a4458b |
| Model tests | 636 passed, among them the radius, the host's loss check and a replay of 24 cases with the radius off against the earlier model | make model-test, clean-clone CI run of 3fdbfcf |
| Top-level testbench, CI cases in Verilator | 37 of 37 cases (nine of them for the radius) and the three self-tests, 422,776 checks, and the host's loss check on every received batch (215 passed), no failure | make tb-verilator, clean-clone CI run of 3fdbfcf |
| Top-level testbench under Icarus | rx_errors and scan_basic, 3,976 checks, no failure | make tb-icarus-smoke, clean-clone CI run of 3fdbfcf |
| Every protocol rule and kept counterexample has its own top-level case | 15 CI cases and 3 long sweeps pass | doc/protocol_model.rst, "Testbench cases" |
| Full 16,384-point tile built and every neighbor index compared | 630,884 checks passed | make tb-long, release run of 3af8898 |
| All twelve long cases | 12,711,288 checks, no failure, and the host's loss check (1,068 passed) | make tb-long, release run of 3af8898 |
| Build time, top level against the builder testbench | the builder moves the same bytes in both; the top-level SDRAM model runs at 93% when busy and gives the builder about 168 MB/s against the testbench's 100 MB/s, and the builder testbench at the top level's rates lands within 0.3% of the top-level build times | runs/tb-long, "SDRAM share of the builds", clean clone of a40196f |
| Heaviest tile found in the builder testbench | 41.1 ms, below the derived 41.7 ms | doc/specification.rst, "Tree build time" |
| The three paths the requirements call hard (core_clk) | slack on seed 1 of 3af8898 2.611 ns (store into multipliers), 1.391 ns (merge comparators), 3.910 ns (compare-and-insert); on seed 4 2.418, 1.336 and 3.405 ns; on seed 1 of 2155e7e 0.145, 0.177 and 3.758 ns | timing_paths.py --hard, release run of 3af8898, runs/pnr-margins |
| RGMII and SDRAM pin registers in their I/O cells | 51 pins, 82 registers | seed 1 of the release run of 3af8898, scripts/check_io_packing.py |
| Reset trees | io and core synchronizers feed only 35 and 6 reset copies, each on its synchronizer's clock net and edge, and other domains' synchronizers; no data pin on a global net | make reset-tree (CI, and on the netlist of the release run of 4522e99); timing_paths.py --global-data-paths on seeds 1, 3 and 4 of the release run of 3af8898 |
| Gate-level top level | scan_basic with the top level's own logic as its netlist | make gate-top, in CI since b4a7f1a |
| Synthesis and packing for the device | 41,968 of 83,640 logic cells, 43,016 of 83,640 flip-flops, 164 of 208 DP16KD, 115 of 156 MULT18X18D | seed 1 of the release run of 3af8898 |

### Fixed in release 1.0.1

Both defects were found in release 1.0 and kept as failing cases until the fix.

| Defect in 222b300 | Fix | Case, in CI |
|---|---|---|
| The sequencer looked for a core reset only when idle, so a core reset that started and ended while it was busy in a long step was missed. The copies stayed READY and a build could wait for an event that core no longer owed. | A core reset seen in any state is kept until the idle state takes it. | core_reset_while_link_loss_ends_batches: PLL B loses lock 20 us after a link drop while two batches are being ended. On 222b300 the build's BUILD_ABORTED never came; it passes now (6,905 checks). |
| Rule 7 of doc/interface.rst asks for room for one status frame per held command plus one. The queue's full flag follows a push by one cycle, so a command could be taken at 5 of 8 records with a push on its way, and with a build and a batch held, a DATA_REFUSED, a link loss and a core reset, the last record (BUILD_ABORTED, RESET) was dropped without a count. | A push on its way holds commands and events as a full queue does. | tests/unit/ctrl/tb_status_push_lag.v in make unit-ctrl: 1 passed and 4 failed on 222b300, 5 passed now. The one-cycle alignment cannot be set up from the pins. |

### Fixed in release 1.1

These are the defects of release 1.0.1 (2155e7e) and the paths that kept the first commits with the radius from closing.

| Defect | Fix | Case or run |
|---|---|---|
| The static placer's refinement stalled on seeds 2 and 3 of most commits since 7fcfb16. Its swap tests the region of the cell it moves but not of the one it displaces, so a free search block RAM pushed a network or upload block RAM out of its region, and with a search diameter of one tile the refinement looked forever for a region site beside it. | Every block RAM has a region: the 146 free ones take the 148 sites the two unit regions leave (flow/floorplan.py, doc/floorplan.rst). | runs/pnr-stall: seed 2 stalls at refinement iteration 10 with the old floorplan and places without regions, and all four seeds place with the partition, on the netlist of 2155e7e. scripts/check_regions.py (tests/flow, in CI) checks every met seed of the release. |
| DATA_REFUSED could be queued into the room that rule 7 keeps for the held commands' end statuses, and with a build, a running batch and a waiting batch held the sequencer took a host message with room for 3 where rule 7 asks for 4. | A DATA_REFUSED record, and a host message, is taken only with room for one record per held command plus one; a refusal without room is reported when room is free. | tests/unit/ctrl/tb_refusal_reserve.v in make unit-ctrl: 5 of 7 pass on ce5c0c5 and with the DATA_REFUSED fix alone, 7 of 7 now. |
| The abort-wait timeout path was read from the code, never run. | None needed: the RTL agreed with doc/interface.rst, "Abort", which now also gives the build's and the copies' outcome. | tb_ctrl_top's case "abort never confirmed by core" (make unit-ctrl): core takes an ABORT and never reports; the batch ends HOST_ABORT or LINK_LOST with the frames that had left, TIMEOUTS and CORE_RESETS count one each, and the core reset request is raised and held. Three of four planted faults fail it. |
| The leaf locator took 4 cycles a query at depth 2, against the D + 1 of the specification, and the search unit's full suite failed k = 8 at depth 8 on a measured limit. | A two-entry queue on each side of the locator's ring; the suite's limit is now each batch's cycle count derived from its leaves (doc/specification.rst, "Batch timing"). The k = 8 miss was the figure: the lanes share an input and the gatherer's order. | tests/unit/search: tiny, mid (CI) and full (make unit-search-full) pass, every batch without stalls ends in its derived cycle. |
| Five thin path classes of the routed image: the rotation into the transform multipliers (0.010 ns on the committed seed), the square multipliers (0.145 ns), the merge comparators' enables (0.177 ns), the command FIFO's hold into the parser (seed 3, io_clk 121.55 MHz) and the message queue's block RAM into the transmit slice. | The multipliers' own input and output registers; the merge decisions a cycle early; the router registers the hold with its flow control; an output register after two network queues' block RAMs. | runs/pnr-margins (before and after), runs/ooc-search, runs/ooc-build, runs/ooc-net; tb_command_hold and tb_registered_multiplier in CI. |
| The DMA reported a frame's points while marking them in the received bitmap, before the SDRAM write, so an io reset between the two added to POINTS_FIRST and POINTS_REPEATED for a frame that DATA_ACCEPTED never counted. The interface defines both as points written. | The DMA keeps the frame's first and repeated totals and reports them with frame_accepted, when the last word is taken, so a frame cut by an io reset counts in none of the three. | tests/unit/mem/tb_counter_reset.v in make unit-mem now checks the points against the frames written, and sweeps the io reset across the end of marking as well. On 2155e7e 26 of 171 checks fail; all pass now. The bitmap and the area's count are also ahead of the SDRAM in that window, but the io reset makes every area invalid, so no claim can see them. |
| On c4b51f2 the sort port's write select reached the SDRAM DQ pins' output registers with 7.26 ns of routing (seed 1, io_clk 118.01 MHz), and the sort-run FIFOs' write pointers reached their block RAMs, which the placer had put 37 columns away (seeds 3 and 4, io_clk 120.69 and 124.07 MHz). | The SDRAM controller takes each write word a cycle before its WRITE into a fabric register; the sort-run FIFOs' block RAMs are in the sdram region. | tb_sdram_ctrl asserts that the early take is the next write data phase (fails on a controller that takes late); runs/release-run, "Attempt at commit deb254e". |
| On c4b51f2 and 2aff385 the row sequencer's start popped the leaf locator's output queue across the device (seed 4 of c4b51f2, core_clk 88.64 MHz). With a register slice between them, on deb254e, the start still reached the slice's 158 enables from search_core's k through three levels of room tests (seeds 2 and 4, 89.89 and 88.26 MHz). | A two-entry slice with registered ready; the sequencer holds k a cycle and decides from flags set the cycle before. Every derived cycle count has one more cycle per query path. | tb_search_core asserts that k never changes while a sequencer is active (fails on a core that changes k mid-batch), and a batch without stalls must now end exactly in its derived cycle (fails on a case file one cycle off); tiny, mid and full pass. |
| On deb254e the arbiter's grant selected the request address into the SDRAM address pins' registers in the same cycle (seed 1, io_clk 119.99 MHz). | The arbiter selects the granted address a cycle early into a register and offers a request only once its client has held it for a cycle; the controller drives the row on every idle command; the upload DMA's address resets. | tb_mem_top asserts that every offered request carries its client's live address; it failed on the scan reader's slice before the one-cycle hold. |

### Clocks after place and route

The exploration runs use `make pnr-seeds` with --timing-allow-fail to get
complete reports (runs/pnr-floorplan, runs/pnr-io-closure, runs/pnr-network-row,
runs/pnr-stall with the P runs, runs/pnr-margins with the M runs). The release runs use
no allow-fail option, so a seed that misses a clock leaves no routed image.
Figures in MHz; targets rx_clk 125, io_clk 125, core_clk 90, ctrl_clk 50. Runs of
earlier commits are in the records.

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
| Release 1.0 | 222b300 | 1 | 167.81 | 136.72 | 100.32 | 82.23 |
| Release 1.0 | 222b300 | 2 | placement stopped by the 90-minute bound | | | |
| Release 1.0 | 222b300 | 3 | placement stopped by the 90-minute bound | | | |
| Release 1.0 | 222b300 | 4 | 170.15 | 131.35 | 94.62 | 75.63 |
| Release attempt | 4522e99 | 1 | placement stopped by the 90-minute bound | | | |
| Release attempt | 4522e99 | 2 | 145.92 | 121.20 (not met) | 96.61 | 78.06 |
| Release attempt | 4522e99 | 3 | 162.07 | 121.89 (not met) | 92.70 | 80.50 |
| Release attempt | 4522e99 | 4 | 174.73 | 122.80 (not met) | 103.48 | 76.51 |
| Release 1.0.1 | 2155e7e | 1 | 171.29 | 134.41 | 90.08 | 78.47 |
| Release 1.0.1 | 2155e7e | 2 | placement stopped by the 90-minute bound | | | |
| Release 1.0.1 | 2155e7e | 3 | 169.46 | 121.55 (not met) | 94.97 | 78.64 |
| Release 1.0.1 | 2155e7e | 4 | 164.15 | 133.30 | 95.82 | 81.28 |
| P1 (partition) | ce5c0c5 | 1 | 162.28 | 123.78 (not met) | 98.04 | 78.89 |
| P2 (partition) | ce5c0c5 | 2 | router stopped by the 90-minute bound | | | |
| P3 (partition) | ce5c0c5 | 3 | 171.26 | 134.23 | 92.22 | 76.75 |
| P4 (partition) | ce5c0c5 | 4 | 157.06 | 118.30 (not met) | 99.50 | 84.02 |
| M1 | 2aff385 | 1 | 161.60 | 132.36 | 84.32 (not met) | 74.48 |
| M2 | 2aff385 | 2 | 149.16 | 128.34 | 90.12 | 71.11 |
| M3 | 2aff385 | 3 | 166.44 | 133.07 | 91.08 | 78.19 |
| M4 | 2aff385 | 4 | router stopped by hand after 80 minutes | | | |
| Release attempt | c4b51f2 | 1 | 155.40 | 118.01 (not met) | 95.67 | 73.54 |
| Release attempt | c4b51f2 | 2 | router stopped by the 90-minute bound | | | |
| Release attempt | c4b51f2 | 3 | 165.76 | 120.69 (not met) | 97.27 | 72.06 |
| Release attempt | c4b51f2 | 4 | 161.71 | 124.07 (not met) | 88.64 (not met) | 70.53 |
| Release attempt | deb254e | 1 | 144.24 | 119.99 (not met) | 96.52 | 79.60 |
| Release attempt | deb254e | 2 | 123.23 (not met) | 126.17 | 89.89 (not met) | 74.01 |
| Release attempt | deb254e | 3 | router stopped by hand when the run was stopped | | | |
| Release attempt | deb254e | 4 | 131.15 | 128.17 | 88.26 (not met) | 78.81 |
| Release 1.1 | 3af8898 | 1 | 131.34 | 139.66 | 102.88 | 70.88 |
| Release 1.1 | 3af8898 | 2 | 120.54 (not met) | 135.96 | 98.49 | 75.90 |
| Release 1.1 | 3af8898 | 3 | 125.36 | 125.83 | 98.65 | 78.29 |
| Release 1.1 | 3af8898 | 4 | 139.20 | 134.35 | 98.55 | 70.60 |
| Release 1.1.1 | 3fdbfcf | 1 | 145.20 | 138.91 | 103.47 | 77.86 |
| Release 1.1.1 | 3fdbfcf | 2 | 111.17 (not met) | 142.27 | 89.33 (not met) | 73.57 |
| Release 1.1.1 | 3fdbfcf | 3 | 161.86 | 130.46 | 95.61 | 73.25 |
| Release 1.1.1 | 3fdbfcf | 4 | router stopped by the 90-minute bound | | | |

Seed 1 is the committed seed.

### Not met or open

| Item | State and reason |
|---|---|
| Seeds that stop | The placer stall is fixed (see above). Every seed of the release run of 3af8898 placed and routed within the bound, and every seed of 3fdbfcf placed, but its seed 4 was stopped in the router by the bound. Earlier, seed 2 with the partitioned floorplan on the netlist of 2155e7e placed but stopped in the router at the 90-minute bound with 1,354 overused wires left, seed 4 of the intermediate run at 2aff385 was stopped in the router after 80 minutes, and seed 2 of c4b51f2 reached the bound in the router (runs/pnr-stall, runs/pnr-margins, runs/release-run). A seed that does not route within the bound counts as not met. |
| rx_clk on seed 2 of release 1.1 | Seed 2 misses rx_clk at 120.54 MHz (-0.296 ns) on the rx reset into a write enable of the receive queue's descriptor RAM, a distributed RAM, through the MAC's rewind, both FIFOs' hold flags and the push logic. The same class is the worst rx_clk path of every seed (0.386 ns on seed 1) and missed by 0.115 ns on seed 2 of deb254e. A registered rewind on reset was tried and failed tb_mac_rx, and was not pursued (runs/release-run, "Release 1.1"). |
| Seed 2 of release 1.1.1 | Seed 2 of 3fdbfcf misses rx_clk at 111.17 MHz on the receive MAC's error flag into its commit (7.52 ns of routing, the MAC spread from row 90 to row 14) and core_clk at 89.33 MHz on the packer's sequence number enable (9.90 ns of routing over four rows). Neither class was read further (runs/release-run, "Release 1.1.1"). |
| io reset in the middle of a host command | Fixed in ctrl, not yet run at the top level. ctrl did not watch the host command FIFO's hold, so an io reset alone in the middle of a command could leave ctrl holding the first bytes of that command, which ctrl_host joined to the next command. ctrl now takes no byte while the FIFO is held, and drops a message that the hold cuts and counts it in RX_UNKNOWN (interface specification, "Host command path"). Four cases of tb_ctrl_top in make unit-ctrl cut a REG_WRITE after its first, sixth and fifteenth byte, a BATCH after 20 and 52 bytes, and reset after a message's last byte. Without the fix the three cases that cut a message fail, in one of them with the next REG_WRITE executed under the cut one's tag and count. The testbench models the hold at ctrl's port and does not run the FIFO itself. The router side is covered by tests/unit/net/tb_command_hold.v. |
| RGMII receive margins | 0.19 and 0.20 ns on assumed figures (clock tree insertion, the 25 ps DELAYG tap, the PHY's valid window); the first things to measure on a board. |
| Icarus | CI runs only the two shortest top-level cases under Icarus, which is about thirty times slower than Verilator. |
| CI time | Clean-clone runs of `.ci/run` took about 9 minutes on 3fdbfcf and 13f8b3d, 11 minutes on deb254e and 12.5 minutes on c4b51f2, 15 of 15 checks passing in each, each beside a release run on the same machine. The run of 3af8898 (7.5 minutes) failed one check: the planted fault M2 no longer found its line after the sequencer's rewrite, so the mutant check failed as it must, and M2 now plants the same logic's fault on the new line (13f8b3d). A planted run stopped at its bound fails the planted-fault check instead of counting as caught (tests/flow/test_mutants.py); the bound is six times the unplanted run, at least two minutes. |
| Search throughput in unit tests | tb_search_core holds every batch to the cycle count that tests/unit/search/gen_cases.py derives from its leaf rows and the lanes' stage counts (doc/specification.rst, "Batch timing"), plus 3 cycles for each cycle the testbench held data back, and a batch with no held cycle must end exactly in its derived cycle. The 3, a whole turn of the locator ring, is argued in "Held cycles" for queries that keep their ring positions and not proved for a query that moves to another position; one held cycle was seen to cost 2 in a sweep that is not kept. A batch with held cycles has no lower bound, so a core that is too fast passes a batch with stalls on its count and is caught only by the exact batches and the records. The claim that a pair of queries never costs more than its slower query is argued in the specification and was checked only on the suites' batches. The tiny suite's second tree has leaves of one to four rows, so that a sequencer that issues rows every second cycle at k > 1 fails tiny on its records and on the exact counts of its two batches without stalls. That fault (swap-equality on the decrement condition of spacing_next in rtl/search/row_sequencer.v) is not a row of tests/mutants/table.tsv. Row M2 plants a fault that stops every start at k > 1, and tiny catches it by its time-out. |
| Hard-path classes | timing_paths.py --hard chooses its three classes by instance name, so a renamed cell can leave its class. |
| Split rule span | Spans 1 to 3 of the layer rule's gap score were compared only on seeds 1 to 10, from a script that was not kept. On seeds 11 to 30, which no recorded run had used, span 4 gives 97.45% and 96.61% (lowest seeds 95.67% and 95.62%) and span 0 gives 97.04% and 96.19% (runs/accuracy, "Seeds 11 to 30"). |
| Frames that leave after an end status | Found by reading: frames committed before a core reset that PLL B or a timed-out wait on a build command causes, or before a drain that times out, can leave after the batch's end status, and would then count in the next batch's frames, records and drops if it started first. This was so for the frames field before the radius. After a core reset the next batch needs a build first, which makes it unlikely. An abort that times out no longer lets them leave, because io drops every result frame from the timeout to the next batch start (row "Abort that times out"), and radius_abort_timeout checks that no frame of the batch begins after the core reset or arrives after its end status. The other causes are not changed. |
| Radius checks | Three top-level cases run what was missing, each against the model and the host's check, all three in CI. radius_abort_short_frames queues empty frames behind full ones and sends an ABORT while one of the last full frames is on the wire. Each of its four batches gets 16 result frames after the ABORT (the full frame and 15 empty ones), all of them before BATCH_ABORTED and counted in its frames, count and dropped fields, so the bound of 16 is met with no margin. Sweeps of the ABORT over the last four full frames in 1 us steps (47 batches, outside CI) never gave more than 16. radius_counter_wrap preloads DROPPED_QUERIES, DROPPED_NEIGHBORS and io's totals of the frames that left (which RESULT_FRAMES shows) just short of 2<sup>32</sup> with a testbench force released at once, and reads all three wrapped after two batches, with both end statuses right across the wrap of io's totals. It passes, under Icarus too. radius_abort_timeout, an abort that times out, passes since the fixes of the row "Abort that times out". Not run: the wrap of the other counters, and a core that takes the abort and never reports it, because the planted fault keeps the ABORT from reaching core. Register accesses in the first cycle after an rx, io or ctrl reset are checked to read the old or the new value, because the access may be dropped. The packer's last-word flag, which nothing read and which was not set on a frame that ends with a dropped query, is removed, because the result queue ends each frame on the packer's commit. |
| Abort that times out | Fixed in the sequencer. radius_abort_timeout now passes (14,868 checks, 0 failed) and runs in CI. The testbench holds core's command input low until core enters reset, so core never takes the ABORT (a planted missed abort), with TIMEOUT at 50 us and the drops of a radius. Before the fix it failed 3 of 15,547 checks. TIMEOUTS counted 2 because the sequencer held its core reset request until it was idle again, while the abort's stop of the scan reader needs io's scan gate, which the scan FIFO's joint reset keeps shut while core is in reset. The stop therefore waited out a second TIMEOUT period, and BATCH_ABORTED left 51.8 us after the core reset. The request is now released once core is seen in reset while the scan reader is being stopped, and BATCH_ABORTED leaves 2.5 us after the core reset. The same wait held up the end of a batch whose start core never took. tb_ctrl_top's io model now takes no scan command while core is in reset, and with it "cross-domain waits time out" and "abort never confirmed by core" fail without the release. Two result frames that were already in the result FIFO began on the wire after core entered reset, because a core reset only rewinds the result queue. ctrl now has io drop every result frame from the abort's timeout to the next batch start, so the batch's end status counts the 11 frames the host holds instead of 13. Each fix alone leaves the case failing (TIMEOUTS 2, or two frames after the end status), and tb_ctrl_top's "abort never confirmed by core" checks the drop. Still open is that ctrl cannot see when the result FIFO is empty, so the drop ends at the next batch start. If a build and a batch started before io had dropped what the FIFO held (at most 16 frames and 8 KB, about 70 us at a byte a cycle, longer while status and register frames take the transmitter), the old frames would be sent and counted in the new batch. Not run. io sees the drop one to three of its cycles after core's reset is requested, and a frame that the transmitter takes in that window is sent and counted. A core that takes the abort and never reports it runs only in tb_ctrl_top. |
