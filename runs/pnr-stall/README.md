# The placer stall of seeds 2 and 3

Since commit 7fcfb16 some seeds never left the static placer's simulated-annealing
refinement: seeds 2 and 3 of 7fcfb16, b3fba68 and 222b300, seed 1 of 4522e99 and
seed 2 of 2155e7e, all stopped by the 90-minute bound or by hand. The release
1.0.1 runs counted them as not met. These runs find the cause and fix it in the
floorplan.

All runs here use the netlist of commit ce5c0c5 (the RTL of release 1.0.1,
synthesis key d3c217c3a47e5f2e), nextpnr-0.11.1, `--router router1 --threads 2`
and `--timing-allow-fail`, so that a run that misses a clock still reports. They
ran side by side on a shared machine; run times are wall times.

## What the stalled seed does

Seed 2 with the committed floorplan and `-v`, which prints every refinement
iteration with its search diameter:

    iter #7: temp = 0.000000, timing cost = 2064, wirelen = 462914, dia = 3, Ra = 0.10
    iter #8: temp = 0.000000, timing cost = 1967, wirelen = 460061, dia = 2, Ra = 0.15
    iter #9: temp = 0.000000, timing cost = 1959, wirelen = 457975, dia = 2, Ra = 0.15
    Info:   at iteration #10: temp = 0.000000, timing cost = 1895, wirelen = 457975

and nothing more for an hour, with one core busy, until it was stopped by hand.
The wirelength 457,975 is the figure at which seed 2 of the clean-clone release
run of ce5c0c5 stopped too. After iteration 9 the diameter update gives
2 × (0.56 + 0.15) = 1.42, rounded to 1, so iteration 10 is the first to run with a
diameter of one tile.

The refinement (nextpnr's placer1 run after the static placer) picks, for every
cell, a random site of its type within the diameter of where it sits, clamped to
its region, and loops until it finds one that its region allows. A swap then
moves the cell there and puts the cell it displaces on the old site. The region
test is made for the cell that moves and not for the one it displaces. Our
floorplan binds the network unit's 8 block RAMs to a region that holds the block
RAM row at y = 46 from x = 4 to 28, and the upload buffers and scan FIFO to a
region beside the SDRAM banks, but leaves the other 146 block RAMs free. A free
search block RAM that picks a site inside the network region pushes the network
block RAM out to the search block RAM's old site, for example in the row at
y = 22. With a diameter of one, the network block RAM then looks for a site within
one tile of the region's edge nearest to it (y = 40), where the region has no
block RAM site, and the loop never ends.

That free block RAMs take region sites is seen in every routed image of the
committed floorplan: the release image of seed 4, reproduced here, has 37 search
block RAMs on sites inside the two regions (scripts/check_regions.py). The
displacement itself cannot be watched in the stalled run, because nextpnr-ecp5 is
installed without symbols. The cause is read from nextpnr's source, and the runs
below test it.

## Runs

| Run | Floorplan | Placer | Seed | Placement | Result |
|---|---|---|---|---|---|
| E1 | committed | static, `-v` | 2 | stalled at refinement iteration 10 (diameter 1) | stopped by hand after 60 min |
| E2 | no regions | static | 2 | placed, refinement 357 s (23 iterations) | routed in 52 min: rx 145.99, io 125.33, core 99.59, ctrl 82.01 MHz; 57 block RAMs of the two units outside their regions |
| E3 | committed | HeAP | 2 | stopped after 54 s: "Unable to find legal placement for cell 'net.rx_counters.crossing.crossing.held_TRELLIS_FF_Q_96'" | failed |
| E3b | committed | HeAP, `--placer-heap-cell-placement-timeout 0` | 2 | placed: HeAP 323 s, refinement 388 s | estimate after placement io 79.53, core 52.06 MHz; routing stopped by hand after 45 min |
| E5 | committed | static, `--parallel-refine` | 2 | the same iterations and wirelength as E1 (471,348 at iteration 5): the static placer does not take the option | stopped after 402 s |
| E6 | committed | static | 1 | placed | routed: 171.29, 134.41, 90.08, 78.47 MHz, exactly the release figures |
| E6 | committed | static | 4 | placed | routed: 164.15, 133.30, 95.82, 81.28 MHz, exactly the release figures |
| P1 | partition | static | 1 | placed, refinement 349 s | routed: rx 162.28, io 123.78, core 98.04, ctrl 78.89 MHz |
| P2 | partition | static | 2 | placed, refinement 350 s | the router did not finish within the 90-minute bound: 1,354 overused wires left after 81 minutes of routing |
| P3 | partition | static | 3 | placed, refinement 378 s | routed: rx 171.26, io 134.23, core 92.22, ctrl 76.75 MHz, every clock met |
| P4 | partition | static | 4 | placed, refinement 302 s | routed: rx 157.06, io 118.30, core 99.50, ctrl 84.02 MHz |

Without regions the stalled seed places, so the regions are the cause and not the
netlist or the seed. The HeAP placer does not take the regions either: it stops
on a flip-flop packed with a region's partner unless its attempt limit is lifted,
and then its placement is far slower than the static placer's (52 MHz core
estimate against 65 to 79 for the static placer's). The static placer ignores
`--parallel-refine`, so the refinement cannot be changed from the command line.

## Fix

flow/floorplan.py now binds every other block RAM to a third region, elsewhere,
made of exactly the 148 block RAM sites that the two regions leave. Every block
RAM then has a region, no two regions share a site, and a swap can only exchange
two block RAMs of one region, so no block RAM is ever pushed out. nextpnr's Python
API builds regions from rectangles only, so the region starts as the corner tile
(0,0), which has no block RAM, and takes its sites one by one. doc/floorplan.rst
gives the reason.

With the partition all four seeds leave the refinement in 5 to 6.5 minutes, which
is what the seeds that never stalled took. Seed 2 then spent the rest of the bound
in the router, which was still clearing congestion when it was stopped, so that
seed now ends with a routing time-out instead of a placer stall. Seed 3 meets every
clock. Seeds 1 and
4 miss io_clk by 0.08 and 0.45 ns, on the message queue's block RAM output into
the transmit slice and on the command FIFO's hold into the frame parser, the two
network paths whose fixes are in the RTL that follows:

    -0.079 | net.message_queue.data_fifo.mem.0.0 | net.transmit_slice.main_data_TRELLIS_FF_Q_5.DI | 4.80 / 3.28 | (22,46) | (27,15)
    -0.453 | net.command_fifo.wr_flag_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 2.38 / 6.08 | (25,47) | (19,47)

scripts/check_regions.py reads the placed image and fails for a block RAM outside
its region or inside another's. It finds 0 on P1, P3 and P4, 57 on E2 and 37 on
the committed floorplan's seed 4, and the release now runs it on every seed that
meets its clocks. tests/flow/test_check_regions.py shows it failing on three bad
images.

![placement of P3](placement-p3.png)

## Not checked

The displaced block RAM is inferred from the source and from E2 and the partition
runs, not observed in E1. The partition was run on the netlist of ce5c0c5 only;
its runs on the RTL of release 1.1 are in runs/release-run.
