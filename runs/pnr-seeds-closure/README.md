# Seeds that stopped in the router or missed a clock

Release 1.1.1 (commit 3fdbfcf) met every clock on seeds 1 and 3. Seed 2 missed
rx_clk (111.17 MHz) and core_clk (89.33 MHz), and seed 4 was still routing when
the 90-minute bound stopped it. Seed 2 of c4b51f2, seed 2 of ce5c0c5 (run P2 of
runs/pnr-stall) and seed 4 of 2aff385 had stopped in the router the same way.
These runs read the reports of the failed seeds, find three classes and fix each
in the floorplan or the packer.

Every figure below is from nextpnr-0.11.1 with the flow's settings (static
placer, router1, `--threads 2`, the floorplan as pre-place script). The new runs
use the RTL of 3fdbfcf with the packer change below (synthesis key
db2f03d58e7978de) and ran as `make pnr SEED=n`, four side by side on the shared
machine, with no allow-fail option.

## Router stops

Router1 prints the arcs left in its queue every 1,000 iterations, not overused
wires, so the 1,354 of run P2 and the 271 below are queued arcs. Seed 4 of 3fdbfcf
was still working through rip-ups when the bound stopped it:

    Info:     601000 |   193951     399966 |  201   691 |     10126|       9.08    3958.28|
    Info:     628000 |   202732     416717 |  357   596 |       621|     105.24    4380.66|
    Info:     635000 |   205609     420772 |  380   595 |       271|      94.42    4718.16|

Its last batches took 90 to 105 s a thousand arcs, against 1 to 2 s at the start.
We placed seed 4 again with `--no-route` (the same placement as the release run,
wirelength 542,879 at refinement iteration 28) and routed that placement with
router2 and `--router2-heatmap`, which writes the overused wires per tile after
each iteration. The placement of seed 1, which router1 had routed in 894 s, was
treated the same way:

| Overused wires after router2 iteration | 1 | 4 | 7 | 10 | 14 |
|---|---|---|---|---|---|
| seed 4 of 3fdbfcf | 68,767 | 18,158 | 10,443 | 8,655 | 9,844 |
| seed 1 of 3fdbfcf | 65,884 | 14,121 | 5,595 | 2,504 | 1,102 |

On seed 4 the overuse stopped falling after iteration 10 and sat in the left half
of the device, between x = 8 and 47 and y = 32 and 79, worst beside the network
unit's block RAM row (x = 8 to 23, y = 48 to 55) and at x = 32 to 39, y = 48 to
63. The cells in the 150 hottest tiles are lane 0's k-nearest selector (308),
lane 1's distance units 12 to 15, the store's second copy, the network unit's
counter and configuration crossings and the control domain's sequencer queue.
The most overused nets are the selector's `copy` and `candidate_first`, the
control domain's reset and the host byte bus. On seed 1 no area stood out.

The block RAMs explain why the search is packed so tightly on the left. The
142 block RAMs of the search, the builder and the control domain were bound to
the 148 sites that the network and sdram regions left, and the sdram region held
48 sites (x = 86 to 126, rows 46, 70 and 82) for 14 block RAMs, so 34 of them
stayed empty. On seeds 1 and 4 of 3fdbfcf the 142 took all 52 sites of the row at
y = 22 and all but 6 of the sites west of x = 86 in the rows at y = 46, 70 and 82.
The search's 96 store blocks and the logic that carries their points to the
multiplier rows had to sit in the left two thirds. A tally of LUTs west of x = 43
points the same way but is no rule. Over the 16 routed images of 3fdbfcf, 3af8898,
deb254e, c4b51f2 and 2aff385, the three slowest to route (2,994 to 4,224 s) had
15,566 to 18,125 LUTs there, twelve of the other thirteen 12,826 to 14,221, and
seed 4 of c4b51f2 had 15,560 and routed in 872 s. The placement of the stopped
seed 4 of 3fdbfcf had 15,306.

Fix: the sdram region now holds the rows at y = 46 and 70 from x = 98, 22 sites
for its 14 block RAMs, so the other block RAMs have 174 sites. We placed seeds 2
and 4 with the receive region below, with and without this change, and routed
the placements with router2 as above:

| Overused wires after router2 iteration | 1 | 4 | 7 | 10 | 14 | 20 | 30 |
|---|---|---|---|---|---|---|---|
| seed 4, receive region only | 69,619 | 18,294 | 10,354 | | | | |
| seed 4, receive region and narrow sdram region | 65,366 | 13,599 | 5,306 | 2,489 | 995 | 346 | 175 |
| seed 2, receive region only | 69,038 | 16,095 | 7,731 | 4,235 | 2,749 | | |
| seed 2, receive region and narrow sdram region | 66,792 | 14,534 | 6,266 | 2,959 | 1,280 | 504 | 337 |

The run of seed 4 with the receive region only was stopped after iteration 8
(8,945), and seed 2's after iteration 15. With the narrow region 37 and 30 of the
142 block RAMs sit east of x = 86 on seeds 4 and 2, against 16 before, and the
refinement ends at a wirelength of 500,778 and 521,298 against 565,702 and 550,490
with the receive region alone. Router1 then routed all four seeds (below), in
856 to 2,299 s.

## core_clk on seed 2: the packer's sequence number

    -0.084 | pack.out_valid_TRELLIS_FF_Q | pack.sequence_number_TRELLIS_FF_Q_9.CE | 1.30 / 9.90 | (7,21) | (7,25)

The two ends are four rows apart, but the path in nextpnr's report leaves the
packer twice. The result FIFO's ready and out_valid meet in word_free at (5,50),
beside the result queue's block RAMs in the network region, and the term that
merges the start's load with the frame's step sits at (30,41), where the other
registers that load on start pull it:

    routing   2.034 pack.out_valid_TRELLIS_FF_Q.Q (7,21) -> pack.word_free_LUT4_Z.A (5,50)
    routing   1.889 pack.word_free_LUT4_Z.F (5,50) -> control.pack_start_LUT4_A.D (6,18)
    routing   2.274 control.pack_start_LUT4_A_Z_LUT4_D.F (6,18) -> ..._LUT4_D_Z_LUT4_D.D (30,41)
    routing   2.495 ..._LUT4_D_Z_LUT4_D.F (30,41) -> ..._LUT4_D_Z_LUT4_D_Z_LUT4_D.D (7,19)
    routing   0.879 ..._LUT4_D_Z_LUT4_D_Z_LUT4_D.F (7,19) -> pack.sequence_number_TRELLIS_FF_Q_9.CE (7,25)

So the class is the enable's cone, not congestion. Fix (rtl/core/packer.v): the
sequence number clears and steps one cycle after two registered flags, set on
start and on the frame's commit, so its 16 enables come from two flip-flops. The
header reads it three words after either flag. The packer's unit testbench passes
34 of 34 (`make unit-core`), and with the step flag never set it fails (radius_off_k3,
mixed_k1 and others, one mismatch each). `remaining` has the same cone (0.200 ns on that seed)
and is not changed, because the next header reads it in the cycle after the commit.
On the new seed 2 no path into the sequence number is among the 4,000 worst of
core_clk, and the worst into remaining has 3.338 ns.

## rx_clk on seed 2: the receive MAC spread over the device

    -0.995 | net.rx_mac.error_seen_TRELLIS_FF_Q | net.rx_mac.wr_commit_TRELLIS_FF_Q.DI | 1.48 / 7.52 | (36,90) | (14,14)

Of the 609 flip-flops and distributed RAM cells on the receive clock, 179 were
within x = 0 to 14 and y = 36 to 62, beside the receive pins at rows 47 to 50.
The rest ran from y = 8 to 93. The counters' 327 cells sat around y = 85 to 93 beside
the control domain that reads them, and the MAC's error flag followed them to
(36,90). On seed 1 the same domain ran from y = 5 to 60.

Fix (flow/floorplan.py, doc/floorplan.rst "The receive domain"): a region at
x = 0 to 14, y = 36 to 62 takes the receive domain's cells whose whole pack cluster
is in the domain. The script finds the domain after packing (the cells on the
receive clock and the LUTs whose loads are all in it), rebuilds the clusters from
the connections that the packer keeps inside a slice and binds 573 cells. The 213
cells in clusters that also hold other logic stay free. The static placer never
stopped on it: each of the ten placements with the region (four trial placements
and six full runs) passed strict legalisation, and the refinement took 298 to 607 s,
against 211 to 347 s on the release runs of 3fdbfcf and 3af8898. Whether the
region or the load of the machine made the difference was not measured. Of the
609 receive-clocked cells, 553, 600, 596 and 537 are inside the region on the new
seeds 1 to 4.

## Runs

Figures in MHz from nextpnr's report, against 125, 125, 90 and 50. Router time is
router1's own figure.

| Seed | Floorplan and RTL | rx_clk | io_clk | core_clk | ctrl_clk | Router |
|---|---|---|---|---|---|---|
| 1 | release 1.1.1 | 145.20 | 138.91 | 103.47 | 77.86 | 894 s |
| 2 | release 1.1.1 | 111.17 (not met) | 142.27 | 89.33 (not met) | 73.57 | 4,224 s |
| 3 | release 1.1.1 | 161.86 | 130.46 | 95.61 | 73.25 | 2,082 s |
| 4 | release 1.1.1 | stopped by the bound, 271 arcs left | | | | over 4,718 s |
| 1 | this change | 178.19 | 120.06 (not met) | 87.90 (not met) | 67.43 | 1,463 s |
| 2 | this change | 170.44 | 135.94 | 82.49 (not met) | 69.57 | 1,172 s |
| 3 | this change | 162.00 | 124.08 (not met) | 89.70 (not met) | 67.35 | 2,299 s |
| 4 | this change | 177.21 | 129.27 | 93.26 | 77.75 | 856 s |

Every seed now routes within the bound, in 856 to 2,299 s of router1, and seed 4
meets every clock. On seed 4 the crossing report passes (142 groups within bound),
the 51 RGMII and SDRAM pins have their 82 registers in I/O cells, and the hard
paths have 2.501 ns (store into the multipliers), 1.877 ns (merge comparators)
and 3.870 ns (compare-and-insert). Hold is met on all four new seeds (91,740 to
91,744 same-clock endpoints, none negative, timing_paths.py --hold), every block
RAM is in its region on all four (scripts/check_regions.py), and 537 to 600 of
the 609 receive-clocked cells are in the receive region. rx_clk has 1.8 to 2.4 ns
of slack on every seed.

The three classes read above are gone on every new seed, and three others miss
on seeds 1 to 3:

    -1.011 | search.lane1.locator.node_TRELLIS_FF_Q_16 | search.lane1.locator.slot_a_TRELLIS_FF_Q_8.DI | 3.18 / 8.94 | (113,35) | (91,32)   seed 2
    -0.037 | search.lane1.locator.node_TRELLIS_FF_Q_16 | search.lane1.locator.slot_a_TRELLIS_FF_Q_8.DI | 3.23 / 7.92 | (76,57) | (85,24)   seed 3
    -0.266 | control.build_abort_TRELLIS_FF_Q | builder.multiway.candidate_key_TRELLIS_FF_Q.LSR | 1.94 / 9.44 | (41,19) | (104,50)   seed 1
    -0.329 | net.result_queue.desc_fifo.out_valid_TRELLIS_FF_Q | net.result_queue.desc_fifo.out_data_TRELLIS_FF_Q_22.CE | 1.48 / 6.85 | (16,18) | (16,27)   seed 1, io_clk
    -0.059 | net.result_queue.desc_fifo.out_valid_TRELLIS_FF_Q | net.result_queue.desc_fifo.out_data_TRELLIS_FF_Q_14.CE | 1.48 / 6.58 | (15,41) | (14,20)   seed 3, io_clk

The leaf locator's compare ring had 1.5 to 1.9 ns on five of the six routed seeds
of 3fdbfcf and 3af8898, with 3.0 to 3.2 ns of logic. On the new seed 2 lane 1's
node table sits at (114,22) among the builder's block RAMs, its compare chain at
(95,71) and its slots at (91,32). The class also leads core_clk on seeds 3 (-0.037 ns) and 4
(0.388 ns). With more free block RAM sites in the east a node table can land
further from its lane, but the class is not the narrow sdram region's: with the
old sdram region seed 2 misses on it too (below). The builder's abort into
candidate_key crosses 63 columns from core control. The result queue's read valid
reaches its output register's enables through 6.6 to 6.9 ns of routing on seeds 1
and 3. None of the three was read further.

![placement of seed 4](placement-s4.png)

The picture is drawn by scripts/placement_picture.py from the routed netlist of
seed 4 of this change. Blue is the network unit, red the memory unit, yellow the
control domain, green the tree builder, purple the search and cyan the packer.

## The receive region with the old sdram region

To tell the two floorplan changes apart on the real router, seeds 2 and 4 were
also placed and routed with the receive region and the old sdram region (x = 86
to 126, y = 24 to 95), the same netlist and the flow's nextpnr options, with the
outputs in the build folder:

| Seed | sdram region | rx_clk | io_clk | core_clk | ctrl_clk | Router |
|---|---|---|---|---|---|---|
| 2 | old | 156.54 | 131.44 | 84.54 (not met) | 66.16 | 1,487 s |
| 2 | narrow | 170.44 | 135.94 | 82.49 (not met) | 69.57 | 1,172 s |
| 4 | old | stopped by hand at 2,417 s of routing, 34,689 arcs left | | | | |
| 4 | narrow | 177.21 | 129.27 | 93.26 | 77.75 | 856 s |

With the old region seed 4 routed no faster than in the release run of 3fdbfcf,
which had 36,654 arcs left at the same time. The run was stopped by hand to report
on time, after the run with the narrow region had finished in 856 s:

    Info:     361000 |    93981     260455 |  238   698 |     34689|       4.41    2417.16|   old sdram region
    Info:     465000 |   136528     322016 |  341   659 |     36654|      14.31    2417.99|   release run of 3fdbfcf

Seed 2 misses core_clk on the leaf locator with either region:

    -0.718 | search.lane1.locator.node_TRELLIS_FF_Q_16 | search.lane1.locator.slot_a_TRELLIS_FF_Q_9.DI | 3.18 / 8.65 | (98,37) | (93,24)   old sdram region

## Not run or not checked

Only seed 4 meets every clock, so the goal of all four seeds is not reached. The
leaf locator's ring, the builder's abort and the result queue's read side are
open and were not read beyond the lines above. The crossing report and the I/O
packing check were run on seed 4 only, and no release run was made. The heatmaps,
the block RAM tallies and the cluster counts come from short scripts outside the
repository, run on the placed netlists. After these runs flow/floorplan.py was
given a check that stops the flow when no cell is on the receive clock, and two
comments were reworded. It binds the same cells (it prints the same counts), but
the place-and-route cache key changed, so `make pnr` places these seeds again. With the clock name misspelt in a copy of the script,
nextpnr stopped with "floorplan: no cell on a clock net named phy_rxclk".

The packer change passed `make lint`, `make unit-core` (34 of 34), `make
radius-growth` (+1.5% LUTs, +0.6% flip-flops), the top-level testbench's CI cases
in Verilator (422,776 checks, 0 failed, and the host's loss check 215 passed) and
rx_errors and scan_basic under Icarus (3,976 checks, 0 failed), outside CI. The
gate-level, coverage and long runs were not made.

## Second attempt: commit 9785224

Commit 9785224 carries the floorplan and packer change above together with the
fixes at the ports, the MAC's registered verdict and the frame queues without
their FIFOs' own full compare. `make -j4 pnr-seeds` ran from a clean clone of it
beside a clean-clone CI run and five other engineers' runs, with no allow-fail
option.

| Seed | rx_clk | io_clk | core_clk | ctrl_clk | Note |
|---|---|---|---|---|---|
| 1 | 175.65 | 140.08 | 107.40 | 81.25 | met, hold 0 negative |
| 2 | placement stopped by hand | | | | strict legaliser from 06:02 to 06:32 |
| 3 | placement stopped by hand | | | | strict legaliser from 06:02 to 06:32 |
| 4 | 174.00 | 116.92 (not met) | 97.26 | 66.95 | |

Seeds 2 and 3 printed "Strict legalising 45195 cells..." and nothing more for half
an hour, the way logic regions had stopped the placer before (doc/floorplan.rst,
"What is not constrained, and why"), while the floor trial above had legalised all
four seeds with the same region on the netlist of 3fdbfcf. The receive region was
therefore taken out (commit b104420). Seed 4 missed io_clk on the class that seed 1
of the trial had shown:

    -0.553 | net.result_queue.desc_fifo.out_valid_TRELLIS_FF_Q | net.result_queue.desc_fifo.rd_bin_TRELLIS_FF_Q.CE | 1.48 / 7.08 | (12,27) | (9,24)

The descriptor FIFOs of the result and message queues now register the arbiter's
take (runs/ooc-net, "Descriptor FIFO take"), the builder registers core control's
abort (runs/build-abort), and the leaf locator selects the child in its address
cycle (runs/ooc-search, "Locator child select"). The release run of the next
commit, 6fd0063, is the third attempt (runs/release-run, "Release 1.2"). The
placement of seed 1 is placement-9785224-s1.png.
