# io_clk closure after the floorplan

These runs follow runs/pnr-floorplan. Each used `make pnr-seeds` with
`PNR_EXPLORE=--timing-allow-fail` and the static placer with router1
(flow/pnr.mk), four seeds side by side on a machine shared with other jobs. The
worst io_clk paths of each run were read with `scripts/timing_paths.py --clock
io_clk --count 20` before the next change.

## Runs

| Run | Commit | Seed | rx_clk | io_clk | core_clk | ctrl_clk | Failing io_clk endpoints |
|---|---|---|---|---|---|---|---|
| S1 | 5876463, frame builder fields out of the reset block | 1 | 147.84 | 108.31 | 97.70 | 77.78 | 20 |
| T1 | 15ecb38, DMA result stage and middle upload slice | 1 | 151.72 | 118.29 | 97.01 | 77.66 | 8 |
| T4 | 15ecb38 | 4 | 148.57 | 111.47 | 96.02 | 74.66 | 15 |
| V1 | 9fcfa48, reset trees in the fabric, RAM output slice, scan read stage, scan FIFO region | 1 | 157.28 | 120.50 | 97.63 | 77.68 | 3 |
| V2 | 9fcfa48 | 2 | 162.34 | 98.09 | 85.50 (not met) | 81.71 | 70 |
| V3 | 9fcfa48 | 3 | 132.15 | 127.42 (met) | 90.07 | 79.18 | 0 |
| V4 | 9fcfa48 | 4 | 161.24 | 97.30 | 80.26 (not met) | 82.39 | 81 |
| W1 | 7fcfb16, held flag registered, pop a cycle late, coordinate copies | 1 | 167.81 | 136.72 (met) | 100.32 | 82.23 | 0 |
| W2 | 7fcfb16 | 2 | placement stopped in the refinement | | | | |
| W3 | 7fcfb16 | 3 | placement stopped in the refinement | | | | |
| W4 | 7fcfb16 | 4 | 170.15 | 131.35 (met) | 94.62 | 75.63 | 0 |

Targets are 125, 125, 90 and 50 MHz. Seeds 2 to 4 of 5876463 and seeds 2 and 3 of
15ecb38 were stopped while routing once a later commit had replaced them, so
their figures are missing. On commit cfc4b6e (io reset copies behind the DCCA)
seeds 2 and 3 stayed in the static placer's strict legaliser for 20 minutes with
the resets region and were stopped, and seeds 1 and 4 were stopped while routing
when commit 9fcfa48 took the DCCAs and that region out.

## S1: the upload DMA's results pulled across the device

With the frame builder's fields out of the reset block, the io reset's enable
paths into the byte counter were still on the list, and the worst path was new:

    -1.233 | reset_io.reset_TRELLIS_FF_Q | mem.upload.state_TRELLIS_FF_Q_6.DI | 0.94 / 8.30 | (67,4) | (105,19)

The DMA's points_first registers feed the counters, which sit beside the
value snapshot on the network side. The placer put those registers at x = 5, and
the LUT that clears them, shared with the DMA's state logic, in the middle at
(56,48): 3.62 and 3.32 ns of routing for two LUTs. Commit 15ecb38 gives the DMA's
per-frame results one more register stage in mem_top, so the DMA's own registers
stay beside it, and puts a third skid buffer in the upload stream (seed 4 of
19ca2b4 had the SDRAM-side slice 7.4 ns from the parser).

## T1 and T4: block RAM output, scan FIFO and scan read data

The DMA class is gone on both seeds. What is left:

    -0.454 | net.result_queue.data_fifo.mem.0.1 | net.transmit_slice.main_data_TRELLIS_FF_Q_6.DI | 4.98 / 3.47 | (10,82) | (5,76)
    -0.405 | mem.scan_point_fifo.wr_bin_TRELLIS_FF_Q_1 | mem.scan_point_fifo.mem.0.0.ADA3 | 2.06 / 6.35 | (90,67) | (75,82)
    -0.650 | mem.scan_point_fifo.sync_rd_ptr.stage2_TRELLIS_FF_Q_9 | mem.scan_point_fifo.rd_bin_at_wr_TRELLIS_FF_Q.DI | 1.65 / 6.99 | (95,67) | (87,59)
    -0.126 | mem.arbiter.rd_valid_TRELLIS_FF_Q | mem.scan.point_valid_TRELLIS_FF_Q.LSR | 1.40 / 6.72 | (113,51) | (107,50)
    -0.163 | reset_io.reset_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 2.19 / 5.97 | (65,2) | (19,65)

| Class (T1 and T4, worst 20 each) | T1 | T4 |
|---|---|---|
| result queue block RAM to the transmit slice | 1 | 7 |
| scan point FIFO write side (address, pointer decode) | 6 | 5 |
| SDRAM read data into the scan reader | 0 | 1 |
| io reset through the global net | 1 | 1 |
| message queue into the transmit slice | 0 | 1 |

The result queue's block RAM has 4.3 ns from clock to output in nextpnr's model,
and its data passed the byte split, the arbiter's and the frame builder's muxes
before the transmit slice. The scan point FIFO's block RAMs sat at y = 82 inside
the search, 15 to 30 tiles from its write pointer at the scan reader. Commit
9fcfa48 registers the block RAM output in a skid buffer, puts the scan FIFO's
block RAMs in the sdram region, and carries the SDRAM read data to the scan
reader through one register stage. It also takes both resets off the DCCAs
(doc/clocks_resets.rst), which removes the last class.

The three hard paths on T1: store blocks into the multipliers 2.541 ns, merge
comparators 1.214 ns, compare-and-insert 4.460 ns. Hold on T1 (`timing_paths.py --hold`): 86,253 same-clock endpoints, none negative,
smallest 0.327 ns.

The placement of T1 (blue network, red memory, yellow control domain, green
builder, purple search, cyan packer). The middle upload slice landed at x = 107,
beside the far one, so the hop from the network side spans the device; it is
register to register and not on the failing list.

![placement of T1](placement-t1.png)

## V1 to V4: the queues' held flag, the packer's pop and the lane transform

V3 is the first run to meet every clock, with nextpnr's timing, on this design:
io_clk at 127.42 MHz and core_clk at 90.07 MHz, with 0.008 ns to spare on the
packer's path described below. The other three seeds of the same commit miss.

On V1 only three io_clk endpoints fail, by up to 0.30 ns, and the classes of T1 and
T4 are gone. All twenty worst paths start at one synchronizer of the message
queue's reset handshake:

    -0.299 | net.message_queue.desc_fifo.sync_rd_ack_back.stage2_TRELLIS_FF_Q | net.arbiter.grant_TRELLIS_FF_Q_2.DI | 2.02 / 6.28 | (10,77) | (10,73)

V4 fails 81 endpoints by up to 2.28 ns along the same chain, from the result
queue's reset copy:

    -2.278 | net.copy_result_queue.out_TRELLIS_FF_Q | net.result_queue.desc_fifo.rd_gray_TRELLIS_FF_Q.CE | 1.84 / 8.44 | (7,71) | (6,68)

A queue's held flag is the OR of its two FIFOs' handshake states, each an OR of four
flops. It gates the queue's descriptor valid, which feeds the arbiter's choice,
its accept and the other queue's descriptor ready, and that ready enables the read
pointer registers: eight LUTs between two flops a few tiles apart. The next commit
registers the held flag in the frame queue. Every hold of the three queues starts
with an io reset, which resets their readers within a cycle, and at the end of a
hold the FIFO outputs stay empty for three cycles after the raw flag falls, so the
cycle of lag is not seen (design review, CR-11).

V4 also misses core_clk, at 80.26 MHz: the packer's ready at (28,81) reaches the
search lanes' room test at (91,55) through the gather logic (3.81 ns of logic and
8.66 ns of routing, slack -1.35 ns). The same path led core_clk on T1 with 0.80 ns
to spare. The lanes now free a reserved buffer slot one cycle after the pop,
which takes the packer's ready off the room test.

V2 misses core_clk at 85.50 MHz inside the lane transforms:

    -0.585 | search.lane0.transform.coord_z_TRELLIS_FF_Q_9 | search.lane0.transform.row[1].product2_TRELLIS_FF_Q_5.M | 3.46 / 8.24 | (101,59) | (101,57)

One coordinate register feeds the multipliers of all three rows, and with the
multiplier sites spread over the device the placer left a multiplier far from
both the register and the product. Commit 7fcfb16 gives each row its own copy of
the coordinates (one more transform stage).

On V2 the io_clk classes are the held chain again (19 of 20 paths, from the result
queue's data FIFO handshake). On V3 the worst io paths are the parser's length
check (+0.15 ns) and the same held chain (+0.43 ns).

Other checks on V1 and V3:

| Check | V1 | V3 |
|---|---|---|
| timing_paths.py --hard (store into multipliers, merge comparators, compare-and-insert) | 2.970, 1.842, 4.352 ns | 2.299, 0.843, 4.136 ns |
| timing_paths.py --hold | 86,257 same-clock endpoints, none negative, smallest 0.327 ns | 86,257, none negative |
| crossings.py | 142 groups, all synchronized and within bound | the same |
| check_io_packing.py | 51 pins, 82 registers, all in I/O cells | the same |
| timing_paths.py --global-data-paths | no global buffer drives a data pin | the same |

![placement of V1](placement-v1.png)

![placement of V3](placement-v3.png)

## W1 and W4: every clock met on two seeds

With the held flag registered, the lanes' pop a cycle late and a coordinate copy
per transform row, seed 1 meets every clock with margin: io_clk 136.72 MHz
(worst slack +0.69 ns, the command FIFO's handshake into the parser), core_clk
100.32 MHz (+1.14 ns, the sorter's merge tree). Seed 4 meets them too: io_clk
131.35 MHz (+0.39 ns, a sort-port request into its SDRAM address pin register),
core_clk 94.62 MHz (+0.54 ns, the rotation into a lane transform's multiplier).
On seeds 2 and 3 the static
placer's simulated-annealing refinement printed its fifth and tenth iteration
and then nothing for over 30 minutes while using a full core; both were stopped.
The same two seeds of commit 9fcfa48 placed in normal time, and we have not found
what in the change holds the refiner up. A hang of the same annealing placer on
about a fifth of the seeds of another design is nextpnr's open public issue "Hang
in nextpnr-ice40 sa placer for SmolDVI design". flow/pnr.mk now stops a seed after 90
minutes, and such a seed counts as not met.

| Check | W1 | W4 |
|---|---|---|
| timing_paths.py --hard (store into multipliers, merge comparators, compare-and-insert) | 2.987, 1.143, 4.034 ns | 1.482, 1.110, 3.814 ns |
| timing_paths.py --hold | 86,906 same-clock endpoints, none negative, smallest 0.327 ns | 86,906, none negative |
| crossings.py | 142 crossing groups, all synchronized and within bound | the same |
| check_io_packing.py | 51 pins, 82 registers, all in I/O cells | the same |
| timing_paths.py --global-data-paths | no global buffer drives a data pin | the same |
| Utilization | 40,924 of 83,640 LUT sites, 43,494 flip-flops, 164 of 208 DP16KD, 115 of 156 MULT18X18D | |

![placement of W1](placement-w1.png)

![placement of W4](placement-w4.png)
