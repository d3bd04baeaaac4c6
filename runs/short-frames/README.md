# Short data frames at line rate during a build

Release 1.3 (4ac775d) dropped data frames of one to eight points sent back to
back at line rate while a tree build ran. The upload DMA raised its SDRAM
request only after a frame's lookup, block check, clear, mark and tally. While
the request was down the arbiter granted the sort-run port, whose burst of up
to 128 words (about 1.1 us with the row opened and closed) then ran to its end,
or a scan read burst of 96 words. A one-point frame takes 84 byte times on the
wire, so the DMA took frames more slowly than they came, the four slots filled,
the parser stopped and the receive FIFO dropped frames (doc/design_review.rst,
PD-15).

We mended it in the arbiter and the DMA (fe4a10d). The DMA raises a registered
hold while any of its slots holds a whole frame, and the arbiter keeps the
upload grant while the hold is up, so a sort-run burst starts only when no frame
waits and a scan burst only after two upload bursts in a row. The point writes
now run in a state machine of their own, started when the area check passes, so
a frame's SDRAM write overlaps its bitmap clear and marking instead of following
them. A trial with 32-word sort-run bursts had also lost no frame, but shorter
bursts cost the builder row overhead, so it was not taken.

## Cases

Top-level cases (make tb-short-frames, Verilator), each with its own build of
tile 5 (3,000 points, depth 4) and frames starting 30 us into it:

| Case | RX_DROPPED on 4ac775d | on fe4a10d |
|---|---|---|
| one_point_frames_beside_build, 400 frames | 33 | 0 |
| two_point_frames_beside_build | 36 | 0 |
| four_point_frames_beside_build | 22 | 0 |
| eight_point_frames_beside_build | 2 | 0 |
| sixteen_point_frames_beside_build (passes on both) | 0 | 0 |
| short_frames_beside_batch_and_build, fresh blocks / one block | 54 / 42 | 0 / 0 |

On 4ac775d each failing case also ends with the batch on the incomplete scan
refused. On fe4a10d the six cases passed 145,541 checks and the six line-rate
cases of release 1.3 343,485.

tb_mem_short_frames (make unit-mem) runs mem_top with a model of the receive
queue (4,096 bytes and 32 descriptors), continuous sort-run reads and writes
and a scan read at the k = 1 rate, and sends each frame size from 1 to 244
points at line rate under a new id. From its log on fe4a10d:

    INFO: 1-point frames: 476 frames in 320.6 us, receive queue peak 60 bytes in 1 frames, 0 frames lost
    INFO: 1-point frames: slot time mean 75.1 max 146 cycles, DMA time mean 63.3 max 146 cycles
    INFO: 1-point frames: DQ cycles upload 3.6%, scan 23.8%, sort-run 56.2%, 49 refreshes, arbiter rule broken 0 times
    INFO: 244-point frames: DQ cycles upload 44.7%, scan 24.0%, sort-run 23.6%, 51 refreshes, arbiter rule broken 0 times

| Frames | lost on 4ac775d | queue peak on 4ac775d | lost on fe4a10d | queue peak on fe4a10d |
|---|---|---|---|---|
| 1 point, 476 | 136 | 30 frames, 1,818 bytes | 0 | 1 frame |
| 2 points, 465 | 131 | 30 frames | 0 | 1 frame |
| 4 points, 408 | 86 | 30 frames | 0 | 1 frame |
| 8 points, 327 | 28 | 30 frames | 0 | 1 frame |
| 16 points, 235 | 0 | 2 frames | 0 | 1 frame |
| fresh blocks, 448 | 125 | 30 frames | 0 | 1 frame |

On 4ac775d the short frames filled the receive queue's 32 descriptors long
before its 4,096 bytes. With the hold forced low on fe4a10d the run loses 463
frames and its assertions see sort-run grants and early scan grants while a
frame waits, which is how the check was seen to fail.

## mem_top out of context

Same method as runs/ooc-mem, every clock at 1.33 times its frequency.

| RTL | io_clk, seeds 1 to 4 (166.25) | Worst path |
|---|---|---|
| 4ac775d (runs/port-defects) | 164.1, 152.1, 154.1, 167.6 | async_fifo full checks |
| mend before the restart simplification | 169.2, 159.4, 169.9, 154.7 | seed 2: the check state's restart into area_high's clock enable |
| fe4a10d | 160.3, 166.9, 164.4, 161.8 | seeds 1, 3, 4: async_fifo full checks of the run-read FIFO |

The first version of the mend still zeroed an area's count and high point at the
check state of a restart. The tally writes both anyway, so that write was
dropped, which took the DMA off the worst paths again. mem_top takes 3,606 LUT4,
3,632 flip-flops and 15 DP16KD (4ac775d: 3,523, 3,455 and 15).

## Routed trial of the four seeds

make -j4 pnr-seeds on the netlist of fe4a10d (synthesis key b1b6912b59545505),
with the committed flow and floorplan, four seeds side by side on the shared
machine, beside a clean-clone CI run for the first ten minutes:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk | Router time | Hold, smallest |
|---|---|---|---|---|---|---|
| 1 | 173.43 | 144.51 | 93.65 | 70.52 | 1,071 s | 0.408 ns |
| 2 | 184.23 | 144.84 | 97.54 | 74.69 | 1,688 s | 0.408 ns |
| 3 | 182.55 | 132.29 | 94.87 | 77.91 | 1,279 s | 0.408 ns |
| 4 | 169.18 | 138.52 | 97.69 | 74.89 | 767 s | 0.408 ns |

Targets are 125, 125, 90 and 50 MHz. Every seed met every clock, and no
same-clock hold slack was negative (93,551 to 93,561 endpoints). On release 1.3
seeds 1 and 3 had not routed within the 90-minute bound; the netlist changed only
in mem_top, so the difference is the placer's, not a floorplan change. Seed 2
stays the committed seed. Its worst io_clk path is now inside the upload DMA:

    | 1.096 | mem.upload.state_TRELLIS_FF_Q_5 | mem.upload.area_lock[1]_TRELLIS_FF_Q_1.CE | 1.48 / 5.43 | (88,63) | (94,62) |

against 0.313 ns on the frame parser's input in release 1.3. Seed 2's core_clk
keeps 0.859 ns (builder control into build_valid), and seed 1's only 0.433 ns
(the packer's limit into its output word).

![Placement of seed 2](placement-fe4a10d-s2.png)

## Not checked here

Crossings, I/O packing and the bitstream of the trial were not read; the
release run reads them for every seed. The receive FIFO's descriptor limit was
found by the unit testbench's model of the receive queue, not by the network RTL
under short frames; the top-level cases run the real queue but do not report
its peak.
