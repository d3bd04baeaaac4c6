# Mending the defects of release 1.2 at the ports

The RTL changes of the defects of release 1.2 (doc/design_review.rst, PD-8 to
PD-12) were timed out of context in mem_top, where the upload DMA grew, and then
placed and routed on all four seeds before the release run. The RTL of these runs
is that of commit 56a1239, which the release commit keeps unchanged.

## mem_top out of context

Same method as runs/ooc-mem: synth_ecp5 -nowidelut of rtl/mem with rtl/common,
nextpnr-ecp5 --out-of-context --placer static, every clock at 1.33 times its
frequency (io_clk 166.25 MHz).

| Step | io_clk, seeds 1 to 4 (166.25) | Worst path |
|---|---|---|
| release 1.2 (runs/ooc-mem) | 154.2, 156.0, 165.2, 159.3 | async_fifo full check into the block RAM write enable |
| four slots, block flags looked up in one step | 144.0, 137.6, 129.5 (seeds 1 to 3) | frame_last to last_known, eight LUT levels of a 128:1 multiplexer |
| flags looked up sixteen at a time in two states | 160.0, 174.1, 162.2 (seeds 1 to 3) | seed 3: commit_slot through the slot multiplexer and the frame_last adder |
| frame end and last point formed in the parser | 164.1, 152.1, 154.1, 167.6 | async_fifo full checks of the run-read and scan point FIFOs, as in release 1.2 |

mem_top takes 3,523 LUT4, 3,455 flip-flops and 15 DP16KD (the frame buffer of four
slots is three block RAMs instead of two). The upload DMA is no longer on the
worst paths, which are the async_fifo class that runs/ooc-mem left as it is.

## Upload at line rate

tb_mem_bandwidth (make unit-mem) uploads a tile at line rate beside scan and
sort-run reads. The receive FIFO's peak fell from 637 and 689 bytes on release
1.2 to 1 byte, because the parser no longer waits for a slot. The check that the
FIFO overflows is now shown failing with a FIFO of no room (+rx_limit=0); the
512-byte FIFO that showed it before no longer overflows.

The upload pipeline model (make model) has its write queue four frames deep like
the DMA. Its two placements pass in 5,605,306 and 9,933,170 states (84 s and
186 s on the shared machine, against the 300 s limit of mk/model.mk), and the
13 broken rules are still caught.

## Routed trial of the four seeds

make -j4 pnr-seeds on the netlist of 56a1239 (synthesis key 9d410e6f1ca2548d),
with the committed flow and floorplan, four seeds side by side on the shared
machine:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk | Router time | Result |
|---|---|---|---|---|---|---|
| 1 | | | | | stopped at 90 min | 67 arcs left, the last thousand taking 1,018 s |
| 2 | 178.44 | 130.09 | 103.24 | 72.94 | 983 s | met |
| 3 | | | | | stopped at 90 min | about 36,800 arcs left |
| 4 | 166.86 | 137.25 | 103.50 | 72.60 | 1,759 s | met |

Seeds 1 and 3 were placed again and routed with router2 and its heatmaps, as in
runs/pnr-seeds-closure. Their overuse stopped falling the way seed 4 of 3fdbfcf
did:

| Overused wires after router2 iteration | 1 | 4 | 8 | 11 |
|---|---|---|---|---|
| seed 1 | 70,993 | 20,127 | 11,570 | 10,672 |
| seed 3 | 71,442 | 21,665 | 14,495 | |

The overuse of seed 1 lies in the middle of the device, x = 56 to 79 and
y = 32 to 79, and the most overused nets are the search selectors'
candidate_first and copy and the store's point words, the nets that stalled seed
4 of 3fdbfcf. The placement of seed 1 has 14,940 LUTs west of x = 43 against
11,737 and 13,514 on seeds 2 and 4, with both search lanes partly there (2,795
and 2,077 LUTs). None of this touches the upload DMA, whose cells sit beside the
SDRAM banks. The runs were stopped after these iterations to free the cores.

The committed seed is now 2 (flow/pnr.mk), so that the routed image that is
packed is one that meets every clock. The release run of the commit reports all
four seeds again. No floorplan change was tried for seeds 1 and 3.

## Not checked here

Hold, crossings and I/O packing of the trial were not read; the release run
reads them for every seed that routes.
