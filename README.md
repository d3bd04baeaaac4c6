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
unit testbenches and the top-level testbench under Icarus and Verilator,
synthesizes the whole design and packs it, and checks that the planted faults
are caught. Other targets:

| Target | What it runs |
|---|---|
| make synth | Yosys synth_ecp5 of the whole design |
| make pnr SEED=n | nextpnr-ecp5 on one seed |
| make pnr-seeds | seeds 1 to 4 side by side (use make -j4) |
| make pack | ecppack of the committed seed |
| make model | the Murphi models (needs the rumur package) |
| make tb-long | full-length testbench cases in Verilator |

## Status

This section is filled in from the runs in runs/.
