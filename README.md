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
| doc/release_notes.rst | earlier releases against the requirements, the defects each release fixed, and the clocks of every recorded place-and-route run |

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
`.ci/run` on commit fe4a10d took 10 minutes on 15 cores shared with a routing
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
| make tb-cut-wrap | the cases of host messages cut by an io reset and of every counter's wrap (also in CI) |
| make tb-result-drop | the cases of result frames left in the result FIFO by a core reset, a timed-out wait or a drain time-out (also in CI) |
| make tb-line-rate | the cases of data frames sent back to back at line rate (also in CI) |
| make tb-short-frames | the cases of data frames of 1 to 16 points at line rate beside a build, and beside a batch and a build (also in CI) |
| make tb-port-defects | the cases of a BATCH that meets a rebuild of its tile and of batches that run the scan point FIFO full (also in CI) |
| make tb-io-timing | scan_basic and rx_errors with the board and cell delays of the I/O budgets, and past their margins |
| make coverage | line coverage of rtl/ by every top-level case |
| make gate-smoke | scan_basic on the synthesized netlist with the ECP5 cell models |
| make gate-hybrid PART=unit | scan_basic with one unit (or PART=top, the top level's own logic) as its netlist inside the RTL of the rest |
| make four-state | a short Icarus run of the synthesized netlist, with flip-flops that power up unknown, that checks for X and Z after each domain's reset |
| make reset-tree | the io and core synchronizers feed only reset copies and other domains' synchronizers |
| make release | every full-size result above from one command, in two lanes side by side, with a table of target, figure and verdict |

The reports of a routed run are read with scripts/timing_paths.py (worst paths
by class, `--hold`, `--hard` for the three paths the requirements call hard,
`--global-data-paths` for data pins driven from the global network),
scripts/crossings.py (every clock crossing and its routed bound) and
scripts/check_io_packing.py (every RGMII and SDRAM pin register in its I/O cell).

## Status

Release 1.4 (commit 292b070) is the current release. It is release 1.3 with its
defect fixed (doc/design_review.rst, "Defects of release 1.3", PD-15). Data
frames of one to eight points sent back to back at line rate during a tree build
were dropped, because the arbiter granted a sort-run or scan burst between two
frames. The upload DMA now holds its turn at the arbiter while a frame waits, and
it writes a frame's points while it marks them. The RTL change is commit fe4a10d,
and 292b070 adds its records. All four seeds met every clock in the release run,
and seed 2 stays the committed seed. `make release` passed all ten of its parts
from a clean clone (runs/release-run, "Release 1.4"). No ECO or hand edit of a
routed image was made, so no such script exists. The commits after 292b070 add documents and records only, so main's RTL, constraints, flow commands and tests are those of release 1.4. The figures of
earlier releases, the defects each fixed and the clocks of every recorded run are
in doc/release_notes.rst. Everything that is not met is listed under "Not met or
open".

### Release 1.4 against the requirements (commit 292b070)

| Requirement | Target | Figure | Run | Verdict |
|---|---|---|---|---|
| k = 1 batch of 32,768 queries | last result within 5 ms | 2,914.6 us; 2,907.9 us at a radius that keeps half the records | make tb-long, release run of 292b070 | met |
| k = 1 rate | 8 million queries a second | 11.24 million; 11.27 million with the radius | the same | met |
| k = 8 rate at the port | 2 million queries a second | 2.285 million; 2.822 million with the radius (queries covered) | the same | met |
| New tile's tree while queries continue | ready within 50 ms | 24.00, 26.17 and 27.55 ms, every batch within 3,581.3 us | the same | met |
| Every result carries its batch and query number, so the host can detect any loss | specified, tested | no result frame of a batch leaves after its end status for any core reset or a drain time-out, a batch sends every frame when its scan point FIFO runs full, and the end status counts exactly the frames the host holds: CI cases against the model and the host's loss check (doc/design_review.rst, PD-2 to PD-5, PD-12, RA-1) | make tb-verilator, clean-clone CI run of fe4a10d | met in simulation |
| Data upload at line rate | a host that sends data frames back to back loses none | RX_DROPPED 0 and every frame written in twelve cases: new ids in four areas, a new id in each of 64 frames, the next tile and scan, short and full frames in turn, a 32,768-point scan in random frame sizes, a scan beside a batch and a build (PD-9), 400 frames of 1, 2, 4, 8 or 16 points 30 us into a build, and frames of one or two points on fresh blocks or in one block beside a batch and a build (PD-15); in tb_mem_short_frames frames of 1 to 244 points beside continuous sort-run and scan bursts leave at most one frame in the receive queue | make tb-line-rate, make tb-short-frames, make unit-mem, clean-clone CI run of fe4a10d | met in simulation |
| No port accepts a transfer while the logic behind it is in reset | every port | a host message cut by an io reset is dropped, counted and never executed (PD-1); a reset of the sort-run writer on any edge leaves no request behind (PD-11) | make tb-verilator, make unit-build, make four-state | met in simulation |
| Rejection radius: drops and counts, host can tell drops from losses | specified, reviewed, tested | as release 1.1, with every counter wrapped at 2<sup>32</sup> (counter_wrap) and the long cases with the radius | make tb-verilator, make tb-long | met in simulation |
| Radius grows selectors and packer by at most a tenth | +10% | +1.5% LUTs (12,723 against 12,533), +0.6% flip-flops | make radius-growth, clean-clone CI run of fe4a10d | met |
| ICP and accuracy | within 20 mm and 0.5°; at least 95% | 200 of 200 ICP runs, worst 10.14 mm and 0.255°; 97.52% corridor and 96.62% warehouse, lowest seeds 96.55% and 95.96% | scripts/icp_study.py --engine --seeds 1-5,11-30 and scripts/accuracy_study.py on fe4a10d | met |
| Every clock, setup and hold, no allow-fail option | committed seed and at least one of three others | seed 2 (committed) rx_clk 184.23, io_clk 144.84, core_clk 97.54, ctrl_clk 74.69 MHz; seed 1: 173.43, 144.51, 93.65, 70.52; seed 3: 182.55, 132.29, 94.87, 77.91; seed 4: 169.18, 138.52, 97.69, 74.89; against 125, 125, 90 and 50 | make pnr-seeds, release run of 292b070 | met on all four seeds |
| Hold | no negative slack | 93,551 to 93,561 same-clock endpoints on each seed, none negative, smallest 0.408 ns on seed 2 and 0.327 ns on the others | timing_paths.py --hold, release run of 292b070 | met |
| Clock crossings, I/O packing | pass | 142 groups within bound on each of the four seeds, gray pointers held to the shorter of their two periods (worst skew 1.316 ns, seed 3; 0.668 ns on seed 2); 51 pins and 82 registers in I/O cells (seed 2) | release run of 292b070 | met |
| Pins and I/O standards | every port | 56 ports in 4 banks, checked against the package database | make pins, release run of 292b070 | met |
| External interface budgets | each with its assumed figures marked | scan_basic and rx_errors pass with the budgets' board and cell delays (3,970 checks), and fail with each delay past its margin; the SDRAM part's command timing is now given (doc/interface.rst, "Timing budgets") | make tb-io-timing on 292b070 | met, figures assumed |
| Line coverage of rtl/ | at least 90% | 94.6% (3,916 of 4,141 lines) | make coverage, release run of 292b070 | met |
| Smoke test on the synthesized netlist | scan_basic passes | 3,760 checks passed, 0 failed, 1,852 s | make gate-smoke, release run of 292b070 | met |
| Four-state run in Icarus | no unknown control output after reset | on the synthesized netlist with flip-flops that power up unknown, no X or Z on any output or named handshake in 256 us of power-up, upload and build (24 run-writer requests), 1,885 s; a planted X on batch_valid is caught. On the netlist of cebe82d the same run shows the SDRAM command, address and DQ output-enable pins unknown from 90.6 us | make four-state, release run of 292b070 | met, for that window |
| Bitstream | packs | 1,504,007 bytes from the routed image of seed 2 | make pack, release run of 292b070 | met |
| CI | about 20 minutes | 15 of 15 checks in 9.7 minutes beside a routing run | clean-clone `.ci/run` of fe4a10d | met |
| Hand-off | pin and bank plan, clock and reset plan, floorplan, interface | doc/pins.rst, doc/clocks_resets.rst, doc/floorplan.rst, doc/interface.rst | documents | written |

### Other results

| Item | Figure | Run |
|---|---|---|
| Protocol model | 7 configurations pass, 13 rules shown needed; the upload pipeline model's write queue is four frames deep like the DMA (5,605,306 and 9,933,170 states, 84 s and 198 s) | make model on 292b070, beside the release run |
| Model tests | 636 passed, among them the radius, the host's loss check and a replay of 24 cases with the radius off against the earlier model | make model-test, clean-clone CI run of fe4a10d |
| Top-level testbench, CI cases in Verilator | 60 of 60 cases and the three self-tests, 1,179,956 checks, and the host's loss check on every received batch (264 passed), no failure | make tb-verilator, clean-clone CI run of fe4a10d |
| Top-level testbench under Icarus | rx_errors and scan_basic, 3,970 checks, no failure | make tb-icarus-smoke, clean-clone CI run of fe4a10d |
| Upload DMA against a per-point model | restarts over stale bitmap blocks, ids A, B and A again, four restarts back to back, a claim behind four held frames and 3,000 random frames; planted faults in the block flags and the claim's wait caught | tb_upload_blocks, make unit-mem, clean-clone CI run of fe4a10d |
| Receive FIFO during a line-rate upload beside scan and sort-run reads | peak 1 byte in full frames (637 and 689 bytes on release 1.2); at most one frame for frames of 1 to 244 points beside continuous sort-run bursts (30 frames and 136 of 476 one-point frames lost on release 1.3) | tb_mem_bandwidth and tb_mem_short_frames, make unit-mem, runs/port-defects and runs/short-frames |
| Search unit suites | tiny and mid pass, every batch with no held cycle in its derived cycle and every other within 3 cycles a held cycle; a sequencer that issues rows every second cycle fails tiny | make unit-search, clean-clone CI run of fe4a10d |
| Every protocol rule and kept counterexample has its own top-level case | 15 CI cases and 3 long sweeps | doc/protocol_model.rst, "Testbench cases" |
| Full 16,384-point tile built and every neighbor index compared | 630,884 checks passed | make tb-long, release run of 292b070 |
| All twelve long cases | 12,708,059 checks, no failure, and the host's loss check (1,068 passed) | make tb-long, release run of 292b070 |
| Worst path of each clock on seed 2 | rx_clk 2.572 ns (receive queue's reset into its descriptor RAM), io_clk 1.096 ns (upload DMA state into an area lock's enable), core_clk 0.859 ns (builder control into build_valid), ctrl_clk 6.612 ns | timing_paths.py, release run of 292b070 |
| RGMII and SDRAM pin registers in their I/O cells | 51 pins, 82 registers | seed 2 of the release run of 292b070, scripts/check_io_packing.py |
| Heaviest tile found in the builder testbench | 41.1 ms, below the derived 41.7 ms | doc/specification.rst, "Tree build time" |
| Reset trees | io and core synchronizers feed only their reset copies and other domains' synchronizers | make reset-tree, clean-clone CI run of fe4a10d |
| Gate-level top level | scan_basic with the top level's own logic as its netlist | make gate-top, clean-clone CI run of fe4a10d |
| mem_top out of context at 1.33 times its clocks | io_clk 160.3, 166.9, 164.4 and 161.8 MHz on seeds 1 to 4 against 166.25 (164.1, 152.1, 154.1 and 167.6 on release 1.3), worst paths of seeds 1, 3 and 4 in the async_fifo full checks as in release 1.2 | runs/short-frames |

### Not met or open

| Item | State and reason |
|---|---|
| Seeds | All four seeds met every clock in the release run of 292b070, their routers taking 714 to 1,523 s. On release 1.3 seeds 1 and 3 of a netlist that differs only in mem_top were stopped by the 90-minute bound in the router, with the congestion on the search selectors' and the store's nets (runs/port-defects). No floorplan change was tried, so a small change can again put a seed past the bound. Seed 1 keeps only 3.9% on core_clk (93.65 MHz). A seed that does not route within the bound counts as not met. |
| RGMII receive margins | 0.19 and 0.20 ns on assumed figures (clock tree insertion, the 25 ps DELAYG tap, the PHY's valid window); the first things to measure on a board. |
| Icarus | CI runs only the two shortest top-level cases under Icarus, which is about thirty times slower than Verilator. |
| CI time | The clean-clone run of `.ci/run` on fe4a10d took 9.7 minutes, 15 of 15 checks passing, beside a routing run of four seeds on the same machine; 4ac775d took 11.5 beside a release run. The six cases of short frames add about 80 s each of Verilator time, run side by side. A planted run stopped at its bound fails the planted-fault check instead of counting as caught (tests/flow/test_mutants.py); the bound is six times the unplanted run, at least two minutes. |
| Search throughput in unit tests | tb_search_core holds every batch to the cycle count that tests/unit/search/gen_cases.py derives from its leaf rows and the lanes' stage counts (doc/specification.rst, "Batch timing"), plus 3 cycles for each cycle the testbench held data back, and a batch with no held cycle must end exactly in its derived cycle. The 3, a whole turn of the locator ring, is argued in "Held cycles" for queries that keep their ring positions and not proved for a query that moves to another position; one held cycle was seen to cost 2 in a sweep that is not kept. A batch with held cycles has no lower bound, so a core that is too fast passes a batch with stalls on its count and is caught only by the exact batches and the records. The claim that a pair of queries never costs more than its slower query is argued in the specification and was checked only on the suites' batches. The tiny suite's second tree has leaves of one to four rows, so that a sequencer that issues rows every second cycle at k > 1 fails tiny on its records and on the exact counts of its two batches without stalls. That fault (swap-equality on the decrement condition of spacing_next in rtl/search/row_sequencer.v) is not a row of tests/mutants/table.tsv. Row M2 plants a fault that stops every start at k > 1, and tiny catches it by its time-out. |
| Hard-path classes | timing_paths.py --hard chooses its three classes by instance name, so a renamed cell can leave its class. |
| Split rule span | Spans 1 to 3 of the layer rule's gap score were compared only on seeds 1 to 10, from a script that was not kept. On seeds 11 to 30, which no recorded run had used, span 4 gives 97.45% and 96.61% (lowest seeds 95.67% and 95.62%) and span 0 gives 97.04% and 96.19% (runs/accuracy, "Seeds 11 to 30"). |
| Reset and abort rules still open | The review of the changed rules (doc/design_review.rst, RA rows) left five rows open. RA-3: with a TIMEOUT below 32 ctrl cycles the wait for io's report always runs out, and a frame granted before io sees the drop can be sent and counted in RESULT_FRAMES but missing from the end status; stated, not run. RA-4: TIMEOUT has no floor, so a small value turns a link-loss abort into a core reset that empties both copies, against the requirement that a dropped link keeps both trees; not changed, because no figure for core's abort confirmation is derived from which a floor could be set. RA-8: an io reset loses the status frames queued in io, held ones included, and ctrl keeps no copy to send again; stated with the host's rule. RA-10: a whole BUILD or BATCH taken while io is in reset can be refused INCOMPLETE or RESET, and the check lists give no place for the RESET check. RA-13: a link loss during the drop after a drain time-out, a second core reset during the drop, a PLL B loss while a wait on core runs out, and an io reset with an ABORT on one batch have no stated outcome. |
| Cases of the port defects | Each case of doc/design_review.rst, PD-1 to PD-5, fails on release 1.1.1 and passes now, except where stated here. counter_wrap (PD-7) passes on release 1.1.1 as well, because no counter had a wrap defect; it fails on copies whose IO_RESETS or snapshot counters saturate. core_clock_stops_with_reset passes on the RTL before the settle drop too, because there the open frame's words already keep io's report from coming until the clock returns; only tb_ctrl_top's case shows the settle drop, and with a stopped core clock the end status comes one TIMEOUT period after the loss, with TIMEOUTS counting one. The sequencer's 32-cycle wait for a fresh report is derived (clock and reset plan, "Result FIFO after a core reset") and not tested: tb_ctrl_top passes with it set to zero. A results_clear without its level and word-slice terms passes tb_net_top. abort_timeout_then_build_and_batch holds the transmitter with ARP requests, which is not airtight (BATCH_ABORTED got out during the flood, and five old frames stayed). core_reset_with_results_queued has one reset point. frame_begun_at_core_reset_request depends on frame timings measured on release 1.1.1, and one of its two hits sits 0.5 ns inside its window. The cut cases aim the reset from a trigger about two bytes early and check the bytes held, and the outcome "none of its bytes taken" is not run at the top level. The new testbench operations read RTL signals by name (inside the TB_NO_RTL_PROBES guard), so a rename breaks the build. tb_ctrl_top models the command FIFO's hold at ctrl's port and does not run the FIFO. |
| Cases of the defects of release 1.2 | Each case of PD-8 to PD-14 fails on cebe82d and passes on 4ac775d and fe4a10d, with these weaknesses. The defect's own input of PD-12 does not fail in the testbench; scan_fifo_full_batch_sends_every_frame adds the same data at k = 5 without the radius, which fails on cebe82d at 20 of 25 start phases, so it runs four phases, and it still fails with every other fix in place. Its check of writes into a full FIFO reads RTL names and does not run on gate-level builds. The line-rate cases judge counters, builds and batches, not write time, read the counters 120 us after each burst, and input A and the four-area case pass with either cause of PD-9 mended alone (new_id_in_every_frame_at_line_rate catches the whole-bitmap clear alone). tb_upload_blocks has no io reset in the middle of a frame and no claim racing a frame (tb_mem_top has one), reads no scan area back, and holds four frames only through the SDRAM start-up after an io reset. tb_mem_top compares counters with != and so passes an unknown value under Icarus. tb_run_writer resets for exactly one cycle, and tb_sort_port runs against a stand-in memory. The refresh check measures at the controller's pins, before board delays, and tRRD stays at 12 ns because the assumed part's figures give none. batch_waits_for_rebuild_of_ready_tile relies on the batch's first frame coming after BUILD_DONE, which holds with microseconds to spare. |
| Cases of the defect of release 1.3 | Each case of PD-15 but the 16-point control fails on 4ac775d and passes on fe4a10d, with these weaknesses. The top-level cases start their frames 30 us into a build of their own. On 4ac775d the same frames later in a build lost none, so a change that only moves timing could hide the defect again. eight_point_frames_beside_build fails on 4ac775d by 2 frames only. The frames on fresh blocks are judged by counters only, because no batch can read a sparse scan. tb_mem_short_frames runs a model of the receive queue (4,096 bytes, 32 descriptors) instead of the network RTL, with one clock for receive and io, one seed, and frames of 1, 2, 4, 8, 16, 33 and 244 points only, and reads the SDRAM model's array directly. Its hold check allows three cycles after a slot fills, so a hold one cycle late is caught only if a grant falls in that cycle, and its third-burst check judges only scan requests up for two cycles. Its fault runs force internal signals by name. The receive queue's limit of 32 frames was found in that model and is not reported by the top-level cases. |
| Build time beside short frames | While the DMA holds its turn with no request up (during a frame's lookup, and while its marking outlasts its write) the SDRAM idles, because the hold keeps the sort-run port out. By the derivation in "Tree build time" a scan uploaded in one-point frames costs a running build at most 5.6 ms, so the 8.3 ms margin covers one such upload during a build, against five in full frames. The derivation uses the sort-run shares measured in tb_mem_short_frames; no top-level case times a build beside such an upload. |
| Four-state window | The run covers power-up, a line-rate upload and a build through 24 run-writer requests (256 us), not a batch, a search or a reset during traffic. Twelve handshakes were merged into LUTs by synthesis and are not checked by name (build_ready, claim_ready, engine_ready, host_ready, up_ready, mem_up_ready, point_ready, result_ready, run_request_ready, run_write_ready, run_write_valid, scan_ready), and query_ready only in part. The Yosys flop model treats an unknown clock enable or reset as false, so an X there leaves the flop unchanged, and block and LUT RAMs start at their configured contents. The run took 1,885 s in the release run of 292b070 against its 40-minute limit. |
| Upload pipeline model time | With the write queue four frames deep the io placement of the model took 170 to 198 s against mk/model.mk's 300 s limit on the shared machine (198 s beside the release run of 292b070). |
| Timing fixes not proven | The registered descriptor take of the result and message queues rests on the arbiter holding a grant for a whole frame and choosing again three cycles after its last byte, argued in the clock and reset plan and checked by tests, not proved; a take flop that ignored its own gap cycle passes the testbench, because no reader raises ready in that cycle. Out of context io_clk still misses the 167 MHz aim on every seed on the result queue's byte level into the arbiter (runs/ooc-net). The builder alone misses its 120 MHz aim on seed 3 after the abort register (110.5 MHz on run_merger's out_valid into open_b, which the change does not touch; runs/build-abort). In search_core alone the locator's child select is still the worst path of seed 2 (0.420 ns at 120 MHz; runs/ooc-search). The receive queue's hold flags still reach its descriptor RAM's write enable through four to five logic levels, the worst rx path out of context. mem_top alone misses 166.25 MHz on three of four seeds (160.3 to 164.4 MHz) on the async_fifo full checks into the block RAM write enables, a class that release 1.2 had too (runs/short-frames). |
| Receive region | A region that bound the receive domain beside its pins closed rx_clk with 1.8 to 2.4 ns on all four seeds of the floorplan trial, but on the next netlist it held seeds 2 and 3 in the static placer's strict legaliser for half an hour, so it is not used (doc/floorplan.rst, "The receive domain"). |
| Mutant table | The spacing fault that the tiny suite used to miss (swap-equality on spacing_next's decrement condition in the row sequencer) is not a row of tests/mutants/table.tsv, because rows come from seeded draws; tiny now catches it when planted by hand. Row M1's planted run came within about 10% of its bound on a quiet machine. |
| Radius growth record | runs/radius-growth still shows the packer of release 1.1 (935 LUTs and 632 flip-flops); make radius-growth in CI measures the current one, 936 and 632 in the clean-clone CI run of 6fd0063, and the whole bar at 12,723 LUTs (+1.5%) and 10,072 flip-flops (+0.6%). |
