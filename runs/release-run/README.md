# Release runs

## Release 1.4: commit 292b070

Commit 292b070 is release 1.3 with the defect of release 1.3 mended
(doc/design_review.rst, "Defects of release 1.3", PD-15): the upload DMA holds
its turn at the arbiter while a frame waits and writes a frame's points while it
marks them. Its RTL is that of fe4a10d, and 292b070 adds records only.
`make release` ran from a clean clone of it and passed all ten parts. The routed
lane took 42 minutes (05:12 to 05:54) and the whole run 97 (to 06:49). All four
seeds routed with the same figures as the trial of fe4a10d (runs/short-frames),
because the netlist and the seeds are the same.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 292b070, 0 changed files | pass |
| pins | pytest 147 passed | pass |
| tb-long | 12 long cases, 12,708,059 checks passed, 0 failed, and the host's loss check (1,068 passed) | pass |
| coverage | 94.6% of rtl lines (3,916 of 4,141) | pass |
| gate-smoke | scan_basic 3,760 passed, 0 failed, 1,852 s | pass |
| four-state | netlist with flip-flops that power up unknown, 0 unknown values in the 256 us window (24 run-writer requests), planted X on batch_valid caught, 1,885 s | pass |
| pnr-seeds | seeds 1, 2, 3 and 4 met; 4 of 4 met, committed seed 2 met | pass |
| crossings | 142 groups on each of the four seeds, all within bound, gray pointers against the shorter period | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 2) | pass |
| pack | bitstream of seed 2, 1,504,007 bytes | pass |

| Seed | rx_clk | io_clk | core_clk | ctrl_clk | Router |
|---|---|---|---|---|---|
| 1 | 173.43 | 144.51 | 93.65 | 70.52 | 872 s |
| 2 (committed) | 184.23 | 144.84 | 97.54 | 74.69 | 1,523 s |
| 3 | 182.55 | 132.29 | 94.87 | 77.91 | 1,020 s |
| 4 | 169.18 | 138.52 | 97.69 | 74.89 | 714 s |

Figures in MHz from nextpnr's own report, against 125, 125, 90 and 50. Hold:
93,551 to 93,561 same-clock endpoints on each seed, none negative, smallest
0.408 ns on seed 2 and 0.327 ns on the others (block RAM address inputs).
check_regions found all 165 block RAMs in their regions on every seed. The worst
gray pointer skew is 1.316 ns on seed 3 (the command FIFO's read pointer, ctrl
into io, against 8 ns) and 0.668 ns on seed 2.

| Long case | Figure |
|---|---|
| long_batch_k1 | last result 2,914.6 us after the transform, 11.243 million queries a second |
| long_k8_rate | 14,338.5 us, 2.285 million a second |
| long_radius_k1 (16,406 of 32,768 records kept) | 2,907.9 us, 11.269 million a second |
| long_radius_k8_rate (the same radius) | 11,610.8 us, 2.822 million a second at the port |
| long_build_during_batches, equal, gaps | trees ready 24.00, 26.17, 27.55 ms after BUILD, every batch within 3,581.3 us |

The long cases upload no short frames during a build, so their times are those
of release 1.3.

The worst paths of seed 2 (slack in ns, logic / routing):

    2.572 | net.rx_queue.data_fifo.wr_rst_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.2$DPRAM_COMB3.WRE | 1.92 / 3.51 | (8,39) | (10,35)   rx_clk
    1.096 | mem.upload.state_TRELLIS_FF_Q_5 | mem.upload.area_lock[1]_TRELLIS_FF_Q_1.CE | 1.48 / 5.43 | (88,63) | (94,62)   io_clk
    0.859 | builder.control.state_TRELLIS_FF_Q_2 | build_valid_TRELLIS_FF_Q.LSR | 2.30 / 7.95 | (117,24) | (37,30)   core_clk
    6.612 | control_domain.sequencer.wait_tile_TRELLIS_FF_Q_1 | control_domain.sequencer.op_radius_TRELLIS_FF_Q_10.CE | 2.02 / 11.37 | (29,67) | (18,42)   ctrl_clk

Run beside the release run: make tb-io-timing on 292b070 (budget delays pass,
3,970 checks; each delay past its margin fails), make model on 292b070 (7
configurations pass, 13 broken rules caught; upload_pipeline 5,605,306 states in
84 s, upload_pipeline_io 9,933,170 in 198 s), and on fe4a10d, whose model and
scripts are those of 292b070, the ICP study (200 of 200, worst 10.14 mm and
0.255 degrees) and the accuracy study (97.52% and 96.62%, lowest seeds 96.55%
and 95.96%), the same figures as release 1.3. The clean-clone CI run of fe4a10d
passed 15 of 15 in 9.7 minutes beside the routed trial.

The placement of seed 2 is the trial's, pixel for pixel
(../short-frames/placement-fe4a10d-s2.png).

## Release 1.3: commit 4ac775d

Commit 4ac775d is release 1.2 with the defects of release 1.2 at its ports
mended (doc/design_review.rst, "Defects of release 1.2"), the four-state run on
the synthesized netlist, gray pointers held to the shorter period, and seed 2 as
the committed seed. `make release` ran from a clean clone of it beside a
clean-clone CI run of the same commit (15 of 15 in 11.5 minutes) and passed all ten parts.
The routed lane took 99 minutes (01:02 to 02:41), mostly the 90-minute bound of
seeds 1 and 3, and the whole run 123 (to 03:05). The RTL is that of 56a1239, whose
routed trial (runs/port-defects) gave the same figures on every seed.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 4ac775d, 0 changed files | pass |
| pins | pytest 147 passed | pass |
| tb-long | 12 long cases, 12,708,087 checks passed, 0 failed, and the host's loss check (1,068 passed) | pass |
| coverage | 94.6% of rtl lines (3,905 of 4,130) | pass |
| gate-smoke | scan_basic 3,760 passed, 0 failed, 1,613 s | pass |
| four-state | netlist with flip-flops that power up unknown, 0 unknown values in the 256 us window (24 run-writer requests), planted X on batch_valid caught, 1,727 s | pass |
| pnr-seeds | seeds 2 and 4 met, seeds 1 and 3 stopped by the bound; 2 of 4 met, committed seed 2 met | pass |
| crossings | 142 groups on each of seeds 2 and 4, all within bound, gray pointers against the shorter period | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 2) | pass |
| pack | bitstream of seed 2, 1,493,389 bytes | pass |

| Seed | rx_clk | io_clk | core_clk | ctrl_clk | Router |
|---|---|---|---|---|---|
| 1 | | | | | stopped by the bound, 67 arcs left at 3,579 s |
| 2 (committed) | 178.44 | 130.09 | 103.24 | 72.94 | 925 s |
| 3 | | | | | stopped by the bound, 17,501 arcs left at 4,791 s |
| 4 | 166.86 | 137.25 | 103.50 | 72.60 | 1,533 s |

Figures in MHz from nextpnr's own report, against 125, 125, 90 and 50. Hold:
93,579 and 93,583 same-clock endpoints on seeds 2 and 4, none negative, smallest
0.327 ns. check_regions found all 165 block RAMs in their regions on both seeds.
The worst gray pointer skew is 0.923 ns (the result queue's read pointer, io into
core, against 8 ns); the groups from io into ctrl are now held to 8 ns instead of
20.

| Long case | Figure |
|---|---|
| long_batch_k1 | last result 2,914.6 us after the transform, 11.243 million queries a second |
| long_k8_rate | 14,338.5 us, 2.285 million a second |
| long_radius_k1 (16,406 of 32,768 records kept) | 2,907.9 us, 11.269 million a second |
| long_radius_k8_rate (the same radius) | 11,610.8 us, 2.822 million a second at the port |
| long_build_during_batches, equal, gaps | trees ready 24.00, 26.17, 27.55 ms after BUILD, every batch within 3,581.3 us |

The trees take up to 0.02 ms longer than in release 1.2, because each refresh now
holds the SDRAM a cycle longer.

The worst paths of seed 2 (slack in ns, logic / routing):

    2.396 | net.rx_queue.data_fifo.sync_wr_ack_back.stage2_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.6$DPRAM_COMB3.WRE | 1.92 / 3.68 | (4,45) | (11,44)   rx_clk
    0.313 | net.upload_slice.spare_valid_TRELLIS_FF_Q | net.parser.state_TRELLIS_FF_Q_4.DI | 1.66 / 6.03 | (82,44) | (8,37)   io_clk
    1.425 | search.lane0.select.single_TRELLIS_FF_Q | search.lane1.sequencer.merge_done_TRELLIS_FF_Q.DI | 1.66 / 8.03 | (59,23) | (64,9)   core_clk
    6.291 | control_domain.host.head[37]_TRELLIS_FF_Q_3 | control_domain.sequencer.flow_code_TRELLIS_FF_Q_3.DI | 2.56 / 11.15 | (116,40) | (45,43)   ctrl_clk

io_clk keeps 0.313 ns on seed 2, on the network unit's middle upload slice, placed
at x = 82, into the frame parser beside the PHY pins, 6.03 ns of routing. It was not
among the worst paths of release 1.2 and was not read further.

Run beside the release run on the same commit: make tb-io-timing (budget delays
pass, 3,970 checks; each delay past its margin fails), the ICP study (200 of 200,
worst 10.14 mm and 0.255 degrees), the accuracy study (97.52% and 96.62%,
lowest seeds 96.55% and 95.96%) and make model (7 configurations pass, 13 broken
rules caught).

![placement of seed 2 of 4ac775d](placement-4ac775d-s2.png)

## Release 1.2: commit cebe82d

Commit cebe82d is release 1.1.1 with the defects at the ports fixed (doc/design_review.rst,
"Defects at the ports" and "Review of the reset and abort rules"), the search suites'
two checks that could not fail, and the place-and-route fixes of
runs/pnr-seeds-closure, whose third attempt this is. `make release` ran from a
clean clone of it beside a clean-clone CI run of the same commit and passed all
ten parts. Its routed lane took 93 minutes (07:04 to 08:37) and the whole run 108. An earlier start on 6fd0063 was stopped after 25 minutes,
because that commit's VERSION register still read 1.1.

| Part | Figure | Result |
|---|---|---|
| checkout | commit cebe82d, 0 changed files | pass |
| pins | pytest 145 passed | pass |
| tb-long | 12 long cases, 12,710,679 checks passed, 0 failed, and the host's loss check (1,068 passed) | pass |
| coverage | 94.5% of rtl lines (3,874 of 4,101) | pass |
| gate-smoke | scan_basic 3,764 passed, 0 failed, 1,571 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seeds 1 to 4 met; 4 of 4 met, committed seed 1 met | pass |
| crossings | 142 groups on each of the four seeds, all within bound | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,474,175 bytes | pass |

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 (committed) | 166.22 | 143.76 | 100.32 | 79.28 |
| 2 | 166.33 | 142.45 | 99.99 | 78.90 |
| 3 | 168.72 | 140.86 | 102.01 | 82.09 |
| 4 | 151.03 | 145.07 | 103.37 | 74.40 |

Figures in MHz from nextpnr's own report, against 125, 125, 90 and 50.
Every seed placed and routed within the 90-minute bound, but seed 4's router took
4,398 s (3,530 s with 7,108 arcs left, 4,210 s with 232), and the seed finished
about two minutes before its bound. Hold: 91,839 to 91,851 same-clock endpoints
a seed, none negative, smallest 0.408 ns. check_regions found all 164 block RAMs
in their regions on every seed. The router's last lines of seed 4:

    Info:     563000 |   184170     371331 |  294   650 |      7108|      16.60    3530.06|
    Info:     603000 |   200791     393615 |  394   577 |       232|      43.94    4209.91|
    Info: Router1 time 4398.31s

| Long case | Figure |
|---|---|
| long_batch_k1 | last result 2,914.6 us after the transform, 11.243 million queries a second |
| long_k8_rate | 14,338.5 us, 2.285 million a second |
| long_radius_k1 (16,406 of 32,768 records kept) | 2,907.9 us, 11.269 million a second |
| long_radius_k8_rate (the same radius) | 11,610.8 us, 2.822 million a second at the port |
| long_build_during_batches, equal, gaps | trees ready 23.98, 26.17, 27.53 ms after BUILD, every batch within 3,581.3 us |

The worst paths of seed 1 (slack in ns, logic / routing):

    1.143 | builder.multiway.taken[15]_TRELLIS_FF_Q | builder.multiway.winner_spent_TRELLIS_FF_Q.DI | 2.60 / 7.37 | (123,68) | (117,49)   core_clk
    1.984 | net.rx_queue.data_fifo.sync_rd_flag_to_wr.stage2_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.6$DPRAM_COMB3.WRE | 1.92 / 4.10 | (2,35) | (9,39)   rx_clk
    1.044 | mem.run_read_fifo.wr_bin_TRELLIS_FF_Q_9 | mem.run_read_fifo.mem.0.0.ADA3 | 2.00 / 4.96 | (124,48) | (114,46)   io_clk
    7.386 | control_domain.sequencer.copy_stale[0]_TRELLIS_FF_Q | control_domain.sequencer.op_radius_TRELLIS_FF_Q_9.CE | 2.20 / 10.42 | (26,74) | (19,50)   ctrl_clk

None of the classes that failed on the trial floorplan (the builder abort, the
leaf locator's slot_a, the result queue's descriptor enables) is among these. The
receive queue's hold flags into its descriptor RAM lead rx_clk again, now with
1.98 ns, where they were 0.386 ns on seed 1 of 3af8898 with the reset in the cone.

Before and after, on the seeds that failed in release 1.1.1:

| Seed | Release 1.1.1 (3fdbfcf) | Release 1.2 (cebe82d) |
|---|---|---|
| 1 | met (145.20 / 138.91 / 103.47 / 77.86) | met (166.22 / 143.76 / 100.32 / 79.28) |
| 2 | rx 111.17 and core 89.33 not met | met (166.33 / 142.45 / 99.99 / 78.90) |
| 3 | met (161.86 / 130.46 / 95.61 / 73.25) | met (168.72 / 140.86 / 102.01 / 82.09) |
| 4 | router stopped by the 90-minute bound | met (151.03 / 145.07 / 103.37 / 74.40), router 4,398 s |

Not run in this release run: the protocol model (make model), the accuracy and ICP
studies (the model and the split rule are unchanged since release 1.1), and the
I/O timing runs (make tb-io-timing), whose budgets have not changed.

![placement of seed 1 of cebe82d](placement-cebe82d-s1.png)

## Release 1.1.1: commit 3fdbfcf

Commit 3fdbfcf is release 1.1 with the sequencer's fix for an abort that times
out (doc/release_notes.rst, "Not met or open at release 1.1.1", row "Abort that times out"), whose case returns to CI. `make release` ran
from a clean clone of it alongside the last 25 minutes of the run of 3af8898 and
two clean-clone CI runs, and took 109 minutes, most of it seed 4 in the router
until the 90-minute bound.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 3fdbfcf, 0 changed files | pass |
| pins | pytest 145 passed | pass |
| tb-long | 12 long cases, 12,711,288 checks passed, 0 failed, and the host's loss check (1,068 passed) | pass |
| coverage | 94.3% of rtl lines (3,798 of 4,029) | pass |
| gate-smoke | scan_basic 3,764 passed, 0 failed, 1,599 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seeds 1 and 3 met, seeds 2 and 4 not met; 2 of 4 met, committed seed 1 met | pass |
| crossings | 142 groups on seeds 1 and 3, all within bound | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,484,348 bytes | pass |

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 (committed) | 145.20 | 138.91 | 103.47 | 77.86 |
| 2 | 111.17 (not met) | 142.27 | 89.33 (not met) | 73.57 |
| 3 | 161.86 | 130.46 | 95.61 | 73.25 |
| 4 | router stopped by the 90-minute bound | | | |

    c4c1b794195db6ef-seed1 core_clk                  103.47 MHz against  90.00 MHz  met
    c4c1b794195db6ef-seed1 io_clk                    138.91 MHz against 125.00 MHz  met
    c4c1b794195db6ef-seed1 phy_rxc$TRELLIS_IO_IN     145.20 MHz against 125.00 MHz  met
    hold: 91748 same-clock endpoints checked, 0 with negative slack
    seeds met 2 of 4, committed seed 1 met
    -0.995 | net.rx_mac.error_seen_TRELLIS_FF_Q | net.rx_mac.wr_commit_TRELLIS_FF_Q.DI | 1.48 / 7.52 | (36,90) | (14,14)   seed 2, rx_clk
    -0.084 | pack.out_valid_TRELLIS_FF_Q | pack.sequence_number_TRELLIS_FF_Q_9.CE | 1.30 / 9.90 | (7,21) | (7,25)   seed 2, core_clk

Hold is met on seeds 1 and 3 (91,748 and 91,743 endpoints). On seed 1 the worst
paths are 1.446 ns on core_clk (the packer's slot flag into its dropped count),
0.801 ns on io_clk, 1.113 ns on rx_clk and 7.156 ns on ctrl_clk, and the hard
paths 2.443, 1.490 and 3.898 ns. The long cases give exactly the figures of
3af8898. Seed 2 misses rx_clk on the receive MAC, which the placer spread from
row 90 to row 14 (7.52 ns of routing), and core_clk by 0.084 ns on the packer's
sequence number, whose enable took 9.90 ns of routing over four rows; seed 4 did
not finish routing. Neither class was read further. On seed 1 the merge tree's
path into winner_spent is the second worst of core_clk (1.490 ns), and the
sort-run read FIFO's pointer into its block RAM the fourth worst of io_clk
(0.952 ns).

![placement of seed 1 of 3fdbfcf](placement-3fdbfcf-s1.png)

## Release 1.1: commit 3af8898

`make release` ran from a clean clone of 3af8898 with the virtual environment
that `.ci/run` makes, on 15 cores shared with two clean-clone CI runs and, for its last
25 minutes, a second release run. It took 83 minutes.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 3af8898, 0 changed files | pass |
| pins | pytest 145 passed | pass |
| tb-long | 12 long cases, 12,711,288 checks passed, 0 failed, and the host's loss check (1,068 passed) | pass |
| coverage | 94.3% of rtl lines (3,781 of 4,010) | pass |
| gate-smoke | scan_basic 3,764 passed, 0 failed (3,844 with the self-tests), 1,162 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seeds 1, 3 and 4 met, seed 2 not met; 3 of 4 met, committed seed 1 met | pass |
| crossings | 142 groups on seeds 1, 3 and 4, all within bound | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,484,508 bytes | pass |

Figures in MHz from nextpnr's report, against 125, 125, 90 and 50:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 (committed) | 131.34 | 139.66 | 102.88 | 70.88 |
| 2 | 120.54 (not met) | 135.96 | 98.49 | 75.90 |
| 3 | 125.36 | 125.83 | 98.65 | 78.29 |
| 4 | 139.20 | 134.35 | 98.55 | 70.60 |

    330bd7b7555e4d8f-seed1 core_clk                  102.88 MHz against  90.00 MHz  met
    330bd7b7555e4d8f-seed1 io_clk                    139.66 MHz against 125.00 MHz  met
    330bd7b7555e4d8f-seed1 phy_rxc$TRELLIS_IO_IN     131.34 MHz against 125.00 MHz  met
    hold: 91736 same-clock endpoints checked, 0 with negative slack
    seeds met 3 of 4, committed seed 1 met
    PASS: 142 crossing groups, 142 within bound, 0 over bound or unchecked, 0 crossing errors
    check_io_packing: 51 RGMII and SDRAM pins, 82 registers, all in I/O cells, clock input phy_rxc needs none

Hold is met on seeds 1, 3 and 4 (91,735 to 91,737 endpoints), with the smallest
slack 0.408 ns on seed 1 and 0.327 ns on seeds 3 and 4, and every block RAM is in
its region. On seed 1 the worst paths are 1.391 ns on core_clk (the sorter's
merge comparator, builder.merger), 0.840 ns on io_clk (the upload slice's spare
flag into the frame parser's state), 0.386 ns on rx_clk and 5.892 ns on ctrl_clk.
Every seed's worst rx_clk path ends at a write enable of the receive queue's
descriptor RAM, a distributed RAM, and seed 2 misses on it by 0.296 ns:

    -0.296 | net.rst_rx_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.1$DPRAM_COMB3.WRE | 2.10 / 6.19 | (30,49) | (5,31)   seed 2
     0.386 | net.rx_queue.data_fifo.wr_rst_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.4$DPRAM_COMB3.WRE | 2.28 / 5.33 | (7,18) | (7,15)   seed 1

The descriptor push passes the MAC's rewind (rst_rx itself on a reset), both
FIFOs' hold flags and the frame count through four levels of logic, and on seed 1
its route takes 5.33 ns over three tiles. The same class missed by 0.115 ns on
seed 2 of deb254e. Taking the MAC's reset rewind from a register of its own was
tried and failed tests/unit/net's tb_mac_rx, and was not pursued. It is listed in
the README.

The long cases give the figures of c4b51f2 to the tenth of a microsecond: the k = 1
batch 2,914.6 us after the transform (11.243 million queries a second), the k = 8
rate 2.285 million at the port, the radius cases 2,907.9 us (11.269 million) and
2.822 million, and the three build-during-batch tiles ready 23.98, 26.17 and 27.53
ms after BUILD with every batch within 3,581.3 us. On seed 1 none of the classes
fixed here or in runs/pnr-margins is among the twenty worst paths of its clock,
but the merge tree's paths from the builder's reset copy and its taken flags are,
at ranks 8 to 20 with 1.82 to 2.08 ns (runs/pnr-margins, "Release run of
3af8898").

![placement of seed 1 of 3af8898](placement-3af8898-s1.png)

## Attempt at commit deb254e

`make release` ran from a clean clone of deb254e, which carries the three fixes
that the run of c4b51f2 asked for: the sort-run FIFOs' block RAMs in the sdram
region, write data taken a cycle ahead of its WRITE into a fabric register, and a
register slice with registered ready between the leaf locator and the row
sequencer. Checkout, pins, tb-long (1,068 host checks) and coverage (94.3%, 3,769
of 3,998 lines) passed. The run was stopped by hand after seeds 1, 2 and 4 had
routed, with seed 3 still in the router and gate-smoke and four-state under way,
because each routed seed had shown the next class to fix. Figures in MHz from
nextpnr's report:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 (committed) | 144.24 | 119.99 (not met) | 96.52 | 79.60 |
| 2 | 123.23 (not met) | 126.17 | 89.89 (not met) | 74.01 |
| 3 | stopped in the router | | | |
| 4 | 131.15 | 128.17 | 88.26 (not met) | 78.81 |

    -0.334 | mem.arbiter.grant_TRELLIS_FF_Q_1 | sdram_a[5]$tr_io$IOL.TXDATA0 | 1.76 / 6.58 | (108,72) | (126,38)   seed 1, io_clk
    -0.219 | search.active_k_TRELLIS_FF_Q | search.lane1.leaf_slice.main_data_TRELLIS_FF_Q_52.CE | 1.84 / 9.49 | (37,2) | (73,4)   seed 4, core_clk
    -0.014 | search.active_k_TRELLIS_FF_Q_2 | search.lane1.leaf_slice.main_data_TRELLIS_FF_Q_56.CE | 1.84 / 9.29 | (37,14) | (79,5)   seed 2, core_clk
    -0.115 | net.rx_queue.data_fifo.wr_rst_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.4$DPRAM_COMB3.WRE | 2.46 / 5.65 | (3,32) | (6,24)   seed 2, rx_clk

The three fixed classes left the tops of their clocks. The sort port's write
select is not among the 4,000 worst io paths of any seed, the sort-run FIFOs'
pointers into their block RAMs now have 0.90 to 1.37 ns of slack (ranks 16 to
24), and the leaf locator's queue paths have about 3 ns (ranks 900 and below).
Hold is met on the three routed seeds (91,851 to 91,858 endpoints) and every
block RAM is in its region.

The slice moved the locator's class one step on. The sequencer's start now
drives the slice's clock enables, and it was decided from search_core's active_k
at x = 37, through three levels of room and spacing tests, so seeds 2 and 4 miss
core_clk on it. On seed 1 the arbiter's grant selects the request address and
the controller's row into the SDRAM address pins' output registers in the same
cycle. Both are fixed in 3af8898: the sequencer holds k a cycle and decides from
flags set the cycle before, and the arbiter registers the granted address a
cycle early and offers a request only once its client has held it for a cycle.
The receive queue's reset flag into its descriptor RAM's write enable missed on
seed 2 alone and is not changed.

![placement of seed 1 of deb254e](placement-deb254e-s1.png)

## Attempt at release 1.1: commit c4b51f2

`make release` ran from a clean clone of c4b51f2, the first commit with the
rejection radius, the margin fixes and the partitioned floorplan, on a machine
shared with a clean-clone CI run and a separate gate-level run. It does not
release. Three of its checks could not read the new image, and the routed seeds
miss two new classes.

The simulated parts:

    release checkout: pass
    release pins: pass
    release tb-long: pass      12,711,795 checks, and the host's loss check on every batch (1,068)
    release coverage: pass     rtl line coverage 94.3% (3766 of 3995 lines)
    release gate-smoke: fail   the gate-level multiplier model had no registers (see below)
    release four-state: pass

| Long case | Figure |
|---|---|
| long_batch_k1 | last result 2,914.6 us after the transform, 11.243 million queries a second |
| long_k8_rate | 14,338.5 us, 2.285 million a second |
| long_radius_k1 (radius 1,809 mm², 16,406 of 32,768 records kept) | 2,907.8 us, 11.269 million a second |
| long_radius_k8_rate (the same radius) | 11,610.7 us, 2.822 million a second at the port |
| long_build_during_batches, equal, gaps | trees ready 23.98, 26.17, 27.53 ms after BUILD, every batch within 3,581.3 us |

The routed lane: every seed placed (the refinement took 4.8 to 7.2 minutes), and
no seed met every clock. Figures in MHz, from nextpnr's own report:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 (committed) | 155.40 | 118.01 (not met) | 95.67 | 73.54 |
| 2 | router stopped by the 90-minute bound | | | |
| 3 | 165.76 | 120.69 (not met) | 97.27 | 72.06 |
| 4 | 161.71 | 124.07 (not met) | 88.64 (not met) | 70.53 |

    -0.474 | mem.run.write_select_TRELLIS_FF_Q | dq_pads[8].dq_pad$IOL.TXDATA0 | 1.22 / 7.26 | (110,57) | (126,83)   seed 1, io_clk
    -0.170 | search.lane1.sequencer.left_TRELLIS_FF_Q_1 | search.lane1.locator.held_valid_TRELLIS_FF_Q.LSR | 1.94 / 9.34 | (76,50) | (91,8)   seed 4, core_clk
    -0.060 | mem.run_read_fifo.wr_bin_TRELLIS_FF_Q | mem.run_read_fifo.mem.0.0.ADA3 | 2.00 / 6.06 | (101,72) | (64,46)   seed 4, io_clk

Seed 3 misses io_clk by 0.286 ns on the sort-run read FIFO's write pointer into
its block RAM, which the placer put at (64,22), 37 columns from its write logic:

    -0.286 | mem.run_read_fifo.rd_bin_at_wr_TRELLIS_FF_Q_1 | mem.run_read_fifo.mem.0.0.ADA3 | 2.08 / 6.21 | (101,60) | (64,22)

The sort-run FIFOs are the memory unit's only block RAMs outside the sdram region,
and seeds 3 and 4 both miss on them, so they belong in that region.

On seed 1 the sort port's write select reaches the DQ pins' output registers
with 7.26 ns of routing, and on seed 4 the leaf locator's output queue (the
class of runs/pnr-margins) and a sort-run FIFO's write pointer into its block
RAM miss. Both seeds hold with no negative slack (91,199 and 91,198 endpoints),
keep every block RAM in its region, and pass the crossing report (142 groups)
and the I/O packing check (51 pins, 82 registers). The hard paths on seed 1 are
2.362, 1.559 and 3.723 ns (store into multipliers, merge comparators,
compare-and-insert).

The five classes of runs/pnr-margins on seed 1: no transform multiplier path is
among the 4,000 worst core paths; the worst path through a distance unit is
3.123 ns (rank 1,131) and no longer through its multiplier; the command FIFO's
hold and the message queue's block RAM are not among the 4,000 worst io paths.
candidate_key's reset pin is still at rank 12 (1.687 ns), now from the builder's
reset copy rather than the taken flag, and the merge tree's look_length into its
asked registers' enables leads core_clk at 1.559 ns.

Three checks failed on the image itself rather than on the design, and were fixed
after this run: scripts/timing_paths.py and scripts/crossings.py had no model of a
MULT18X18D with registers and stopped on every seed, and the gate-level model of
the multiplier in tests/gate/ecp5_blocks.v stopped the netlist simulation for the
same reason. The figures above come from the fixed scripts (commit 27ac055) run on
this run's routed images. With the registered model (commit 5d915a9, the same RTL)
`make gate-smoke` ran from a separate clean clone and passed: scan_basic 3,844
checks, 0 failed, in 1,261 s.

![placement of seed 1 of c4b51f2](../pnr-margins/placement-r1.png)

## Release 1.0.1: commit 2155e7e

`make release` ran from a clean clone of commit 2155e7e with the virtual
environment that `.ci/run` makes, on 15 cores shared with a clean-clone CI run
for its first minutes. It took 93 minutes, most of it waiting for seed 2 to reach
the 90-minute bound.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 2155e7e, 0 changed files | pass |
| pins | pytest 138 passed | pass |
| tb-long | 10 long cases, 12,307,055 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,662 of 3,895) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 1,519 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seed 1: met, seed 2: not met, seed 3: not met, seed 4: met; 2 of 4 met | pass |
| crossings | 142 groups on seeds 1 and 4, all within bound | pass |
| io-packing | 51 RGMII and SDRAM pins, 82 registers, all in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,468,434 bytes | pass |

    Info: Max frequency for clock '$glbnet$phy_rxc$TRELLIS_IO_IN': 171.29 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$io_clk': 134.41 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$ctrl_clk': 78.47 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$core_clk': 90.08 MHz (PASS at 90.00 MHz)
    hold: 86908 same-clock endpoints checked, 0 with negative slack
    PASS: 142 crossing groups, 142 within bound, 0 over bound or unchecked, 0 crossing errors
    check_io_packing: 51 RGMII and SDRAM pins, 82 registers, all in I/O cells, clock input phy_rxc needs none

Seeds 1, 3 and 4 gave exactly the figures of exploration runs N1, N3 and N4 of
runs/pnr-network-row, and the placement picture of seed 1 is that of N1, byte for
byte. Seed 3 routed and missed io_clk at 121.55 MHz. Seed 2 stayed in the static
placer's refinement and was stopped by the bound. The long cases gave the same
batch and build times as release 1.0 to the tenth of a microsecond. The smallest
hold slack is 0.408 ns on seed 1 and 0.327 ns on seed 4.

Two faults of the release flow showed in this run and the one before. The table's
io-packing figure read "-" because scripts/release_summary.py looked only for the
failure line; it now quotes the check's line. The parts of the routed lane ran
side by side under the release's -j2, so crossings, io-packing and pack ran at
09:08 while seed 2 was still in its placer. Each read only seeds that had already
routed, and the committed seed had, so the figures above stand, but the lane now
runs with -j1 so that its checks always follow pnr-seeds.

## Attempt at commit 4522e99

The first release run after the sequencer fixes passed every simulated part and
failed place and route: seeds 2, 3 and 4 missed io_clk at 121.20, 121.89 and
122.80 MHz, and seed 1 stayed in the placer's refinement. Crossings, io-packing
and pack failed with it, having no routed image of seed 1, and pack began to place
and route seed 1 again until it was stopped. The cause and the floorplan fix are
in runs/pnr-network-row. The pack part now fails at once when the committed seed
left no routed image.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 4522e99, 0 changed files | pass |
| pins | pytest 132 passed | pass |
| tb-long | 12,307,055 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,662 of 3,895) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 1,901 s | pass |
| four-state | 0 unknown values after reset, planted X caught | pass |
| pnr-seeds | 0 of 4 met | fail |
| crossings | failed on seed 1 (no routed image) | fail |
| io-packing | cannot read seed 1's placed netlist | fail |
| pack | stopped while it placed seed 1 again | fail |

## Release 1.0: commit 222b300

`make release` ran from a clean clone of commit 222b300 with the virtual
environment that `.ci/run` makes. Its RTL, floorplan and nextpnr options are those
of 7fcfb16, as in the earlier run below, and the gate-level flow carries the pad
fix of runs/gate-smoke. The two lanes ran side by side for 119 minutes on 15 cores
that were also running a clean-clone CI run and unit testbench work.

| Part | Figure | Result |
|---|---|---|
| checkout | commit 222b300, 0 changed files | pass |
| pins | pytest 131 passed | pass |
| tb-long | 10 long cases, 12,307,049 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,656 of 3,891) | pass |
| gate-smoke | scan_basic 3,763 passed, 0 failed, 2,005 s | pass |
| four-state | 0 unknown values after reset, planted X on batch_ready caught | pass |
| pnr-seeds | seeds 1 and 4 met, seeds 2 and 3 not met; 2 of 4 met, committed seed 1 met | pass |
| crossings | 142 groups on seeds 1 and 4, all within bound | pass |
| io-packing | 51 pins, 82 registers in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,449,782 bytes | pass |

All ten parts pass. The figures match the earlier run of b3fba68 wherever both
have one, as they should with the same RTL and a deterministic placer:

    dc3757cf4fc74766-seed1 io_clk                    136.72 MHz against 125.00 MHz  met
    dc3757cf4fc74766-seed1 core_clk                  100.32 MHz against  90.00 MHz  met
    df91c7b762753e71-seed4 io_clk                    131.35 MHz against 125.00 MHz  met
    df91c7b762753e71-seed4 core_clk                   94.62 MHz against  90.00 MHz  met
    hold: 86906 same-clock endpoints checked, 0 with negative slack
    PASS: 142 crossing groups, 142 within bound, 0 over bound or unchecked, 0 crossing errors
    check_io_packing: 51 RGMII and SDRAM pins, 82 registers, all in I/O cells, clock input phy_rxc needs none

The long cases gave a 32,768-query k = 1 batch in 2,914.5 us from the transform
(11.24 million queries a second), 2.285 million k = 8 queries a second at the port,
and the scene, all-equal and geometric-gap tiles ready 23.96, 26.17 and 27.53 ms
after BUILD while k = 1 batches ran, with no batch longer than 3,581.2 us.

Seeds 2 and 3 stalled again in the static placer's annealing refinement (seed 2
printed its fifth iteration, seed 3 its tenth, and nothing after) and were stopped
by the 90-minute bound of flow/pnr.mk, so they count as not met. The placement of
seed 1 is byte for byte the picture of W1 in runs/pnr-io-closure.

Commits after 222b300 and before 4522e99 added testbench cases, checks and documents
only.

## Earlier run: commit b3fba68

`make release` was run once from a clean clone of commit b3fba68, with the
virtual environment that `.ci/run` makes (`python3 -m venv --system-site-packages
build/venv`, then numpy and pytest). The RTL, floorplan and flow options are those
of commit 7fcfb16. The two lanes ran side by side on 15 cores for 105 minutes.

| Part | Figure | Result |
|---|---|---|
| checkout | commit b3fba68, 0 changed files | pass |
| pins | pytest 116 passed | pass |
| tb-long | 10 long cases, 12,307,049 checks passed, 0 failed | pass |
| coverage | 94.0% of rtl lines (3,656 of 3,891) | pass |
| gate-smoke | scan_basic 1,171 passed, 2,592 failed, 1,969 s | fail |
| four-state | 0 unknown values after reset, planted X on batch_ready caught, 2 passed | pass |
| pnr-seeds | seed 1: met, seed 2: not met, seed 3: not met, seed 4: met; 2 of 4 met | pass |
| crossings | 142 groups on seeds 1 and 4, none failed | pass |
| io-packing | 51 pins, 82 registers in I/O cells (seed 1) | pass |
| pack | bitstream of seed 1, 1,449,782 bytes | pass |

Nine of ten parts pass; the release table fails on the gate-level smoke test, so
no release is stated.

### Place and route

The seeds ran without --timing-allow-fail, so a seed that misses a clock leaves no
routed image. Seeds 1 and 4 routed and give the same figures as the exploration
runs W1 and W4 of runs/pnr-io-closure:

    899027c85eff1413-seed1 io_clk                    136.72 MHz against 125.00 MHz  met
    899027c85eff1413-seed1 core_clk                  100.32 MHz against  90.00 MHz  met
    4685886602198a08-seed4 io_clk                    131.35 MHz against 125.00 MHz  met
    4685886602198a08-seed4 core_clk                   94.62 MHz against  90.00 MHz  met
    hold: 86906 same-clock endpoints checked, 0 with negative slack
    seeds met 2 of 4, committed seed 1 met

Seeds 2 and 3 printed their fifth and tenth refinement iteration at 22:56 and
22:57 and nothing more; they were stopped by hand at 23:28, as W2 and W3 had been,
and count as not met. The placement of seed 1 is the picture of W1 in
runs/pnr-io-closure (the same file, byte for byte).

### Gate-level smoke test

scan_basic on the synthesized netlist passes its first six steps (start-up,
uploads, build) and then returns wrong neighbors from the first batch on:

    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: saturation flag 0, expected 1 (at 772476.3 ns)
    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: neighbor 0 index 208, expected 2 (at 772476.3 ns)

The same case passes on the RTL in every CI run. A second clean clone of b3fba68
gave the same result (1,251 passed, 2,592 failed). The last gate-level pass was
on commit eadd5bc. `make gate-smoke` on clean clones of four earlier commits gives
exactly the same counts:

| Commit | scan_basic on the netlist | Wall time |
|---|---|---|
| 1aa6469 | 1,171 passed, 2,592 failed | 2,294 s |
| cfc4b6e | 1,171 passed, 2,592 failed | 2,282 s |
| 9fcfa48 | 1,171 passed, 2,592 failed | 2,132 s |
| b1df193 | 1,171 passed, 2,592 failed | 2,284 s |

So the failure is older than the closure changes and lies between eadd5bc and
1aa6469, in the RTL or in the gate-level flow (the cell models are copied from the
installed Yosys on each run since commit 9fcfa48). The cause is not found. Two quick
probes did not settle it: the lane transform's netlist passes its unit testbench
with the same cell models (1,470 vectors, 0 errors), and a netlist of mem_top under
its unit testbench stops at the SDRAM model's power-up check on both the current
and the eadd5bc RTL, so that probe cannot tell the two apart.

The cause was found afterwards in the gate-level flow, not in the RTL: the
netlist's bidirectional pads lacked the board delay that the SDRAM read capture
relies on (runs/gate-smoke, "The failure after the SDRAM clock phase moved").
