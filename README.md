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
| doc/protocol_model.rst | the Murphi models of command ordering and ownership |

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
Icarus (the two shortest), synthesizes the whole design, places, routes and packs
it, and checks that each planted fault of tests/mutants/table.tsv is caught. The
checks run side by side and the output closes with "N passed, N failed", one count
per check. The run takes about 40 minutes on 15 cores, most of it synthesis and
place and route, which is longer than the twenty minutes aimed at. Other targets:

| Target | What it runs |
|---|---|
| make synth | Yosys synth_ecp5 of the whole design |
| make pnr SEED=n | nextpnr-ecp5 on one seed |
| make pnr-seeds | seeds 1 to 4 side by side (use make -j4) |
| make pack | ecppack of the committed seed |
| make model | the Murphi models (needs the rumur package) |
| make tb-long | full-length testbench cases in Verilator |

## Status

Figures below name the run that made them. The RTL is complete at full width for
every unit; the image does not yet meet its clocks.

### Met

| Item | Figure | Run |
|---|---|---|
| Accuracy, k = 1, in-map queries, layer rule, depth 6 | corridor 97.52%, warehouse 96.62%, lowest seed 95.96% | runs/accuracy, commit 5659bf4 |
| ICP pose recovery | 40 of 40 within 10.4 mm and 0.30° | runs/icp, commit 5659bf4 |
| Pin plan checked against the package database | 56 ports, 4 banks, 16 bad variants caught | make pins |
| Protocol model | 7 configurations pass, 13 rules shown needed | make model, commit 3b583b9 |
| Model tests | 383 passed | make model-test |
| Top-level testbench, CI cases in Verilator | 12 of 12 cases, 108,401 checks, no failure | make tb-verilator, commit 6f4ba29 |
| Top-level testbench under Icarus | rx_errors and scan_basic, 3,975 checks, no failure | make tb-icarus-smoke |
| Search unit, bit-exact with the model | 10,000 queries on two full tiles | tests/unit/search |
| Tree builder, bit-exact with the model (layer rule) | 92 of 92 cases; full scene tile in 31.2 ms | tests/unit/build |
| 32,768-query k = 1 batch, transform to last result | 2.91 ms, 11.24 million queries a second, the same with a line-rate upload alongside | runs/tb-long |
| k = 8 rate at the port | 2.285 million queries a second (the link's limit) | runs/tb-long |
| Full 16,384-point tile built and every neighbor index compared | 22.2 ms build, 630,884 checks passed | runs/tb-long |
| k = 1 rate at the 320-point leaf cap, by cycle count | 9.0 million queries a second | doc/specification.rst |

### Not met or open

| Item | State and reason |
|---|---|
| io_clk and core_clk timing | First routed image (runs/pnr-first): io_clk 65.2 MHz against 125, core_clk 73.1 MHz against 90, led by reset nets crossing the device. After the per-unit reset copies, the CI pack of commit 6fca602 (seed 1) reached rx 136.1, io 76.8, core 73.1 and ctrl 52.3 MHz, so more than the resets limits io and core; those paths have not been read yet. A second seed of the same RTL did not converge in routing (router2) within the session. |
| Sign-off place and route on four seeds | Not run. CI packs the image with nextpnr's timing failure allowed and prints the clock figures; no sign-off claim is made. |
| Build while a batch runs | Not run at full length: the long cases build before their batch. |
| SDRAM read capture timing | Not closed on paper: with the assumed PIO delays no io_clk edge falls inside the read window with margin (doc/interface.rst, "Timing budgets"). |
| RGMII receive timing | Not closed: the global clock insertion delay eats the hold margin; an input delay or an edge clock is needed. |
| All-equal tile build time | 101.9 ms against 50 ms: every node is sorted four times when no dimension has a layer edge. |
| Protocol model rules 4, 5, 6 and 9 | Not followed by the RTL: a gap in a batch's results after a dropped frame, a link loss during the final drain ends in BATCH_DONE, a BATCH taken while the link is down is not refused, and a builder or search timeout does not reset core (doc/interface.rst, "Rules from the protocol model"). |
| Icarus | CI runs only the two shortest top-level cases under Icarus, which is about thirty times slower than Verilator. |
| Coverage, gate-level smoke test, four-state run, crossing report | Not run. |
| Rejection radius | Not started (after the release). |

The figures of the first place and route come from the tree of commit b8f67f7
with the memory unit's work then in progress (runs/pnr-first).
