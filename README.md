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
`.ci/run` on commit cebe82d took 11 minutes on 15 cores shared with a release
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

Release 1.2 (commit cebe82d) is the current release. `make release` passed all ten of its parts from a clean clone, and all four seeds met every clock, setup and hold (runs/release-run, "Release 1.2"). It is release
1.1.1 with the defects at the ports fixed (every core reset and a drain time-out
now drop the result frames left in the result FIFO before the end status, and ctrl
drops a host message that an io reset cuts), two search-suite checks that could
not fail made to fail, and the place-and-route fixes of runs/pnr-seeds-closure.
The commits after cebe82d add documents and records only, so main's RTL,
constraints, flow and tests are those of release 1.2. The figures of earlier
releases, the defects each fixed and the clocks of every recorded run are in
doc/release_notes.rst. Everything that is not met is listed under "Not met or
open".

### Release 1.2 against the requirements (commit cebe82d)

| Requirement | Target | Figure | Run | Verdict |
|---|---|---|---|---|
| k = 1 batch of 32,768 queries | last result within 5 ms | 2,914.6 us; 2,907.9 us at a radius that keeps half the records | make tb-long, release run of cebe82d | met |
| k = 1 rate | 8 million queries a second | 11.24 million; 11.27 million with the radius | the same | met |
| k = 8 rate at the port | 2 million queries a second | 2.285 million; 2.822 million with the radius (queries covered) | the same | met |
| New tile's tree while queries continue | ready within 50 ms | 23.98, 26.17 and 27.53 ms, every batch within 3,581.3 us | the same | met |
| Every result carries its batch and query number, so the host can detect any loss | specified, tested | no result frame of a batch leaves after its end status for any core reset or a drain time-out, and the end status counts exactly the frames the host holds: six CI cases against the model and the host's loss check (doc/design_review.rst, PD-2 to PD-5, RA-1) | make tb-verilator, clean-clone CI run of cebe82d | met in simulation |
| No port accepts a transfer while the logic behind it is in reset | every port | a host message cut by an io reset is dropped, counted and never executed, and the next one runs as sent: two CI cases (PD-1) | the same | met in simulation |
| Rejection radius: drops and counts, host can tell drops from losses | specified, reviewed, tested | as release 1.1, with every counter wrapped at 2<sup>32</sup> (counter_wrap) and the long cases with the radius | make tb-verilator, make tb-long | met in simulation |
| Radius grows selectors and packer by at most a tenth | +10% | +1.5% LUTs (12,723 against 12,533), +0.6% flip-flops | make radius-growth, clean-clone CI run of cebe82d | met |
| ICP and accuracy | within 20 mm and 0.5°; at least 95% | those of release 1.1, because neither the model nor the split rule has changed | runs/icp, runs/accuracy | met (release 1.1) |
| Every clock, setup and hold, no allow-fail option | committed seed and at least one of three others | all four seeds: seed 1 (committed) rx_clk 166.22, io_clk 143.76, core_clk 100.32, ctrl_clk 79.28 MHz; seed 2: 166.33, 142.45, 99.99, 78.90; seed 3: 168.72, 140.86, 102.01, 82.09; seed 4: 151.03, 145.07, 103.37, 74.40; against 125, 125, 90 and 50 | make pnr-seeds, release run of cebe82d | met, on all four seeds |
| Hold | no negative slack | 91,839 to 91,851 same-clock endpoints on each of the four seeds, none negative, smallest 0.408 ns | timing_paths.py --hold, release run of cebe82d | met |
| Clock crossings, I/O packing | pass | 142 groups within bound on all four seeds; 51 pins and 82 registers in I/O cells (seed 1) | release run of cebe82d | met |
| Pins and I/O standards | every port | 56 ports in 4 banks, checked against the package database | make pins, release run of cebe82d | met |
| External interface budgets | each with its assumed figures marked | unchanged since release 1.0.1, on assumed figures (doc/interface.rst, "Timing budgets") | make tb-io-timing, not run again for release 1.2 | met, figures assumed |
| Line coverage of rtl/ | at least 90% | 94.5% (3,874 of 4,101 lines) | make coverage, release run of cebe82d | met |
| Smoke test on the synthesized netlist | scan_basic passes | 3,764 checks passed, 0 failed, 1,571 s | make gate-smoke, release run of cebe82d | met |
| Four-state run in Icarus | no unknown control output after reset | no X or Z on any checked port or control signal; a planted X on batch_ready is caught | make four-state, release run of cebe82d | met |
| Bitstream | packs | 1,474,175 bytes from the routed image of seed 1 | make pack, release run of cebe82d | met |
| CI | about 20 minutes | 15 of 15 checks in 11 minutes beside a release run | clean-clone `.ci/run` of cebe82d | met |
| Hand-off | pin and bank plan, clock and reset plan, floorplan, interface | doc/pins.rst, doc/clocks_resets.rst, doc/floorplan.rst, doc/interface.rst | documents | written |

### Other results

| Item | Figure | Run |
|---|---|---|
| Protocol model | 7 configurations pass, 13 rules shown needed; not run again for release 1.2, whose ordering rules add only that after a core reset or a drain time-out the last frame leaves when io reports the result FIFO empty | make model, commit 9a4458b |
| Model tests | 636 passed, among them the radius, the host's loss check and a replay of 24 cases with the radius off against the earlier model | make model-test, clean-clone CI run of 6fd0063 |
| Top-level testbench, CI cases in Verilator | 46 of 46 cases and the three self-tests, 604,050 checks, and the host's loss check on every received batch (238 passed), no failure | make tb-verilator, clean-clone CI run of 6fd0063 |
| Top-level testbench under Icarus | rx_errors and scan_basic, 3,976 checks, no failure | make tb-icarus-smoke, clean-clone CI run of 6fd0063 |
| Search unit suites | tiny and mid pass, every batch with no held cycle in its derived cycle and every other within 3 cycles a held cycle; a sequencer that issues rows every second cycle fails tiny | make unit-search, clean-clone CI run of 6fd0063 |
| Every protocol rule and kept counterexample has its own top-level case | 15 CI cases and 3 long sweeps | doc/protocol_model.rst, "Testbench cases" |
| Full 16,384-point tile built and every neighbor index compared | 630,884 checks passed | make tb-long, release run of cebe82d |
| All twelve long cases | 12,710,679 checks, no failure, and the host's loss check (1,068 passed) | make tb-long, release run of cebe82d |
| Worst path of each clock on seed 1 | core_clk 1.143 ns (merge tree into winner_spent), rx_clk 1.984 ns (receive queue's hold into its descriptor RAM), io_clk 1.044 ns (sort-run FIFO pointer into its block RAM), ctrl_clk 7.386 ns | timing_paths.py, release run of cebe82d |
| RGMII and SDRAM pin registers in their I/O cells | 51 pins, 82 registers | seed 1 of the release run of cebe82d, scripts/check_io_packing.py |
| Heaviest tile found in the builder testbench | 41.1 ms, below the derived 41.7 ms | doc/specification.rst, "Tree build time" |
| Reset trees | io and core synchronizers feed only their reset copies and other domains' synchronizers | make reset-tree, clean-clone CI run of 6fd0063 |
| Gate-level top level | scan_basic with the top level's own logic as its netlist | make gate-top, clean-clone CI run of 6fd0063 |

### Not met or open

| Item | State and reason |
|---|---|
| Seeds | All four seeds met every clock in the release run of cebe82d, but seed 4's router took 4,398 s and the whole run of that seed about 88 of its 90 minutes, so a small change can put a seed past the bound again. Seeds 2 and 4 of 3fdbfcf, and seeds of c4b51f2, ce5c0c5 and 2aff385, had stopped in the router; the narrow sdram region ended the crowding that caused it (runs/pnr-seeds-closure). A seed that does not route within the bound counts as not met. |
| RGMII receive margins | 0.19 and 0.20 ns on assumed figures (clock tree insertion, the 25 ps DELAYG tap, the PHY's valid window); the first things to measure on a board. |
| Icarus | CI runs only the two shortest top-level cases under Icarus, which is about thirty times slower than Verilator. |
| CI time | The clean-clone run of `.ci/run` on cebe82d took 11.3 minutes and that of 6fd0063 12 minutes, 15 of 15 checks passing in each, each beside a release run on the same machine. A planted run stopped at its bound fails the planted-fault check instead of counting as caught (tests/flow/test_mutants.py); the bound is six times the unplanted run, at least two minutes. |
| Search throughput in unit tests | tb_search_core holds every batch to the cycle count that tests/unit/search/gen_cases.py derives from its leaf rows and the lanes' stage counts (doc/specification.rst, "Batch timing"), plus 3 cycles for each cycle the testbench held data back, and a batch with no held cycle must end exactly in its derived cycle. The 3, a whole turn of the locator ring, is argued in "Held cycles" for queries that keep their ring positions and not proved for a query that moves to another position; one held cycle was seen to cost 2 in a sweep that is not kept. A batch with held cycles has no lower bound, so a core that is too fast passes a batch with stalls on its count and is caught only by the exact batches and the records. The claim that a pair of queries never costs more than its slower query is argued in the specification and was checked only on the suites' batches. The tiny suite's second tree has leaves of one to four rows, so that a sequencer that issues rows every second cycle at k > 1 fails tiny on its records and on the exact counts of its two batches without stalls. That fault (swap-equality on the decrement condition of spacing_next in rtl/search/row_sequencer.v) is not a row of tests/mutants/table.tsv. Row M2 plants a fault that stops every start at k > 1, and tiny catches it by its time-out. |
| Hard-path classes | timing_paths.py --hard chooses its three classes by instance name, so a renamed cell can leave its class. |
| Split rule span | Spans 1 to 3 of the layer rule's gap score were compared only on seeds 1 to 10, from a script that was not kept. On seeds 11 to 30, which no recorded run had used, span 4 gives 97.45% and 96.61% (lowest seeds 95.67% and 95.62%) and span 0 gives 97.04% and 96.19% (runs/accuracy, "Seeds 11 to 30"). |
| Reset and abort rules still open | The review of the changed rules (doc/design_review.rst, RA rows) left five rows open. RA-3: with a TIMEOUT below 32 ctrl cycles the wait for io's report always runs out, and a frame granted before io sees the drop can be sent and counted in RESULT_FRAMES but missing from the end status; stated, not run. RA-4: TIMEOUT has no floor, so a small value turns a link-loss abort into a core reset that empties both copies, against the requirement that a dropped link keeps both trees; not changed, because no figure for core's abort confirmation is derived from which a floor could be set. RA-8: an io reset loses the status frames queued in io, held ones included, and ctrl keeps no copy to send again; stated with the host's rule. RA-10: a whole BUILD or BATCH taken while io is in reset can be refused INCOMPLETE or RESET, and the check lists give no place for the RESET check. RA-13: a link loss during the drop after a drain time-out, a second core reset during the drop, a PLL B loss while a wait on core runs out, and an io reset with an ABORT on one batch have no stated outcome. |
| Cases of the port defects | Each case of doc/design_review.rst, PD-1 to PD-5, fails on release 1.1.1 and passes now, except where stated here. counter_wrap (PD-7) passes on release 1.1.1 as well, because no counter had a wrap defect; it fails on copies whose IO_RESETS or snapshot counters saturate. core_clock_stops_with_reset passes on the RTL before the settle drop too, because there the open frame's words already keep io's report from coming until the clock returns; only tb_ctrl_top's case shows the settle drop, and with a stopped core clock the end status comes one TIMEOUT period after the loss, with TIMEOUTS counting one. The sequencer's 32-cycle wait for a fresh report is derived (clock and reset plan, "Result FIFO after a core reset") and not tested: tb_ctrl_top passes with it set to zero. A results_clear without its level and word-slice terms passes tb_net_top. abort_timeout_then_build_and_batch holds the transmitter with ARP requests, which is not airtight (BATCH_ABORTED got out during the flood, and five old frames stayed). core_reset_with_results_queued has one reset point. frame_begun_at_core_reset_request depends on frame timings measured on release 1.1.1, and one of its two hits sits 0.5 ns inside its window. The cut cases aim the reset from a trigger about two bytes early and check the bytes held, and the outcome "none of its bytes taken" is not run at the top level. The new testbench operations read RTL signals by name (inside the TB_NO_RTL_PROBES guard), so a rename breaks the build. tb_ctrl_top models the command FIFO's hold at ctrl's port and does not run the FIFO. |
| Timing fixes not proven | The registered descriptor take of the result and message queues rests on the arbiter holding a grant for a whole frame and choosing again three cycles after its last byte, argued in the clock and reset plan and checked by tests, not proved; a take flop that ignored its own gap cycle passes the testbench, because no reader raises ready in that cycle. Out of context io_clk still misses the 167 MHz aim on every seed on the result queue's byte level into the arbiter (runs/ooc-net). The builder alone misses its 120 MHz aim on seed 3 after the abort register (110.5 MHz on run_merger's out_valid into open_b, which the change does not touch; runs/build-abort). In search_core alone the locator's child select is still the worst path of seed 2 (0.420 ns at 120 MHz; runs/ooc-search). The receive queue's hold flags still reach its descriptor RAM's write enable through four to five logic levels, the worst rx path out of context. |
| Receive region | A region that bound the receive domain beside its pins closed rx_clk with 1.8 to 2.4 ns on all four seeds of the floorplan trial, but on the next netlist it held seeds 2 and 3 in the static placer's strict legaliser for half an hour, so it is not used (doc/floorplan.rst, "The receive domain"). |
| Mutant table | The spacing fault that the tiny suite used to miss (swap-equality on spacing_next's decrement condition in the row sequencer) is not a row of tests/mutants/table.tsv, because rows come from seeded draws; tiny now catches it when planted by hand. Row M1's planted run came within about 10% of its bound on a quiet machine. |
| Radius growth record | runs/radius-growth still shows the packer of release 1.1 (935 LUTs and 632 flip-flops); make radius-growth in CI measures the current one, 936 and 632 in the clean-clone CI run of 6fd0063, and the whole bar at 12,723 LUTs (+1.5%) and 10,072 flip-flops (+0.6%). |
