# Full-length testbench runs

The four long cases of the top-level testbench ran once in Verilator on the RTL
of commit c597936 with the SDRAM unit's work then in progress, which differs from
the next commit, 4a66a11, in rtl/mem/sort_port.v and rtl/mem/upload_dma.v:

    make tb-long

Each case builds its own tile and scan through the RGMII PHY model and the
SDRAM checker, and every result record is compared with the bit-exact model.

| Case | Finding covered | Checks | Figure |
|---|---|---|---|
| long_full_tile | DR-1, DR-5 | 630,884 passed, 0 failed | 16,384-point tile built and every neighbor index correct; build 22.2 ms after BUILD |
| long_batch_k1 | 5 ms batch | 165,511 passed, 0 failed | last of 32,768 k = 1 results 2.91 ms after BATCH, 11.24 million queries a second |
| long_batch_upload | DR-4 | 165,511 passed, 0 failed | the same batch with a line-rate tile upload alongside: 2.91 ms |
| long_k8_rate | DR-10 | 630,885 passed, 0 failed | 32,768 k = 8 queries at the port in 14.34 ms, 2.285 million a second |

    TIME long_batch_k1 label 1 batch 1: last result 2914.5 us after the mark, 32768 records, 11.243 million a second
    TIME long_k8_rate label 8 batch 1: last result 14338.5 us after the mark, 32768 records, 2.285 million a second
    sdram_check tb_top.sdram.report: ACTIVE 17173 READ 780160 WRITE 1025920 PRECHARGE 17174 REFRESH 4621 LOAD MODE 1 errors 0

The k = 8 rate is the link's: 28 records a frame at line rate give 2.29 million a
second, and the lanes could go faster. The batch with the upload alongside took the
same time as the batch alone, because at 6 bytes a query the scan reads never
wait for the upload's writes in this run. No SDRAM timing error was reported.

A tile made of worst-case 320-point leaves, which the specification derives at
9.0 million queries a second at k = 1, is not covered by these runs.

## The four cases again

We ran the four cases again, each once, with the testbench that also runs the
builds below. The RTL moved between the runs, so each run is named by its commit.
`git status` showed uncommitted changes under rtl/ in other units at every run,
so the RTL may differ from the commit named.

| Case | Commit | Uncommitted under rtl/ |
|---|---|---|
| long_batch_k1, long_batch_upload | 3d6e21c | rtl/ctrl/sequencer.v, rtl/net/rgmii_rx_cells.v |
| long_full_tile, long_k8_rate | 6570ea8 | rtl/net/rgmii_rx_cells.v |

    TB_OUT=build/tb-build-during/old3 PYTHON=build/venv/bin/python scripts/run_tb.sh --sim verilator --set long --jobs 1 long_batch_k1 long_batch_upload
    TB_OUT=build/tb-build-during/old4 PYTHON=build/venv/bin/python scripts/run_tb.sh --sim verilator --set long --jobs 2 long_full_tile long_k8_rate

| Case | Checks before | Checks now | Figure before | Figure now | Wall time now |
|---|---|---|---|---|---|
| long_full_tile | 630,884 passed, 0 failed | 630,884 passed, 0 failed | build 22.2 ms | build 22174.9 us, k = 8 batch 14339.3 us | 14.6 min for 39 ms |
| long_batch_k1 | 165,511 passed, 0 failed | 165,511 passed, 0 failed | batch 2914.5 us | build 22174.9 us, batch 2914.5 us | 10.0 min for 28 ms |
| long_batch_upload | 165,511 passed, 0 failed | 165,511 passed, 0 failed | batch 2.91 ms | build 22174.9 us, batch 2914.5 us | 10.9 min for 30 ms |
| long_k8_rate | 630,885 passed, 0 failed | 630,885 passed, 0 failed | 14338.5 us, 2.285 million a second | 14338.5 us, 2.285 million a second | 14.2 min for 39 ms |

    TIME long_batch_k1 label 6: group 2 complete 22174.9 us after the mark
    TIME long_batch_k1 label 1 batch 1: last result 2914.5 us after the mark, 32768 records, 11.243 million a second
    TIME long_batch_upload label 1 batch 1: last result 2914.5 us after the mark, 32768 records, 11.243 million a second
    TIME long_full_tile label 8 batch 1: last result 14339.3 us after the mark, 32768 records, 2.285 million a second
    TIME long_k8_rate label 8 batch 1: last result 14338.5 us after the mark, 32768 records, 2.285 million a second

Every figure is the same as before, to the precision that the earlier record
gives, and the SDRAM checker reported no error in any run. The wall times were
taken with up to four runs in parallel.

An earlier run of the same four cases, long_batch_k1 and long_batch_upload on
7c7bd87 and long_full_tile and long_k8_rate on e43ab08 (each with uncommitted
changes under rtl/), gave the same counts and TIME lines.

## Builds while batches run

The requirements ask for a new tile's tree within 50 ms while queries continue,
and every k = 1 batch of 32,768 queries within 5 ms. Three long cases build a
16,384-point tile into the idle copy while back-to-back batches run on the other
copy, and then swap.

| Case | Tile built while batches run |
|---|---|
| long_build_during_batches | the corridor scene tile (seed 1) of the other long cases, depth 6 |
| long_build_equal_during_batches | all 16,384 points equal, depth 6 |
| long_build_gaps_during_batches | geometric gaps on every axis, depth 6 |

The adversarial tiles come from the model's point generator (knnmodel.limits)
with the seeds of the builder's unit cases layer_n16384_d6_equal and
layer_n16384_d6_geo, whose build times the specification gives ("Tree builder").

Each case uploads tile 1 (4,096 points drawn from the corridor tile) into tile
area 0, the tile under test as tile 2 into area 1, and the corridor scan of
32,768 points. Tile 1 is built into copy 0 at depth 4. Its leaves hold about 256
points like those of a full tile at depth 6, so a batch on it costs about as much,
while its own build takes only a few milliseconds of simulation. Batch 1 then starts
on tile 1, and the BUILD of tile 2 follows it at once and goes to copy 1. Every later
BATCH is sent as soon as the BATCH_DONE of the one before arrives. Batches 1 to 17
name tile 1 and run on copy 0, about 51 ms of batches, so queries run for the whole
50 ms that the build may take. The script then waits for BUILD_DONE, and batches 18
and 19 name tile 2 and must run on copy 1. The transforms step through four
translations of the scene pose by up to 24 mm, as ICP iterations would.

Every record of every batch is compared with the model's search of the tree that
the batch named, and each BATCH_DONE must give the copy of that tree (0 before the
swap, 1 after). The build time runs from the start of the BUILD frame to the
BUILD_DONE status frame at the host, and each batch's time from the start of its
BATCH frame to its last result frame.

    TB_OUT=build/tb-build-during/out PYTHON=build/venv/bin/python scripts/run_tb.sh --sim verilator --set long --jobs 3 \
        long_build_during_batches long_build_equal_during_batches long_build_gaps_during_batches

The three cases ran on commit 7c7bd87, with uncommitted changes under rtl/ in
rtl/core/core_control.v, rtl/ctrl/ctrl_host.v, rtl/mem/sdram_ctrl.v,
rtl/mem/upload_dma.v, rtl/net/rgmii_rx_cells.v and rtl/top/novella_knn_top.v, and
again on commit 3d6e21c, with rtl/ctrl/sequencer.v and rtl/net/rgmii_rx_cells.v
uncommitted. All three passed in both runs, and the two runs printed the same
counts and TIME lines. Each case takes 21 to 25 minutes of wall time for 64 to 66 ms
of simulated time, with three runs in parallel.

| Case | Build to BUILD_DONE (limit 50 ms) | Batches 1 to 17, tile 1 on copy 0 (limit 5 ms) | Batches 18 and 19, tile 2 on copy 1 | Checks |
|---|---|---|---|---|
| long_build_during_batches | 23.96 ms, during batch 8 | 3035.4 to 3036.3 us | 2914.4, 2913.8 us | 3,143,357 passed, 0 failed |
| long_build_equal_during_batches | 26.17 ms, during batch 9 | 3035.4 to 3036.5 us | 2928.8, 2928.8 us | 3,143,357 passed, 0 failed |
| long_build_gaps_during_batches | 27.53 ms, during batch 10 | 3035.4 to 3036.5 us | 3580.7, 3581.3 us | 3,143,357 passed, 0 failed |

    TIME long_build_during_batches label 1 batch 1: last result 3035.4 us after the mark, 32768 records, 10.795 million a second
    TIME long_build_during_batches label 6: group 4 complete 23964.7 us after the mark
    TIME long_build_during_batches label 1 batch 18: last result 2914.4 us after the mark, 32768 records, 11.243 million a second
    TIME long_build_equal_during_batches label 6: group 4 complete 26167.6 us after the mark
    TIME long_build_gaps_during_batches label 6: group 4 complete 27527.0 us after the mark
    TIME long_build_gaps_during_batches label 1 batch 19: last result 3581.3 us after the mark, 32768 records, 9.150 million a second
    sdram_check tb_top.sdram.report: ACTIVE 37811 READ 2772864 WRITE 958336 PRECHARGE 37812 REFRESH 10212 LOAD MODE 1 errors 0

The build beside the batches took 23.96 ms for the corridor tile, against 22.17 ms
with no batch running (long_batch_k1), and at most 27.53 ms for the adversarial
tiles, so the worst of the three leaves 22.5 ms of the 50 ms. These are shorter than
the unit testbench's 34.7 ms (all equal) and 37.0 ms (geometric gaps) beside scan
reads, whose memory model is held to 172 MB/s in all. The difference is the
memory rate, as "SDRAM share of the builds" below shows.

### SDRAM share of the builds

The testbench now counts the SDRAM traffic of each build at the SDRAM pins, from
the first read of a tile area to the build's status frame at the host. It sorts
the words by address into upload writes, scan reads and sort-run reads and writes,
and every io cycle into data, refresh, other busy (ACT to PRE and tRP) or idle,
and prints two SHARE lines a build. The three cases ran again with it on a clean
clone of commit a40196f (three runs in parallel), and the builder testbench ran
the same tiles at its usual +rate=172 +scan=72 and at the rates that the top level
showed. All three long cases passed with the same counts as above, and the build
times were within 1 us of the table above.

    SHARE long_build_equal_during_batches build 2 done: 26146.9 us, 3268366 io cycles, words upload 0 scan 846336 run read 737280 run write 655360, bursts 20797, refreshes 3974, cycles data 2238976 other busy 129905 refresh 31792 idle 867694
    SHARE long_build_equal_during_batches build 2 MB/s: upload 0.0 scan 64.7 run 106.5 (read 56.4 write 50.1), all 171.3 of 250.0 raw

The builder moves exactly the same bytes in both testbenches, and the top level
gives it more of them a second:

| Tile | Builder bytes (both) | Top level: builder, scan MB/s | Top level build | Builder testbench, 172 / 72 MB/s | Builder testbench, 233 / 65 MB/s |
|---|---|---|---|---|---|
| corridor scene | 2,530,816 | 105.7, 64.8 | 23,944.5 us | 31,979 us | 23,867 us |
| all points equal | 2,785,280 | 106.5, 64.7 | 26,146.9 us | 34,668 us | 26,114 us |
| geometric gaps | 3,028,992 | 110.1, 64.7 | 27,506.4 us | 36,965 us | 27,502 us |

During a build the controller moves data in 68% to 70% of io cycles, spends 4% on
activates and precharges and 1% on refresh, and is idle for the rest, while the
builder sorts on chip. Counting only the cycles it is not idle, it runs at 93% of
the raw 250 MB/s, about 233 MB/s, with bursts of 104 to 108 words. With 65 MB/s of
scan reads that leaves about 168 MB/s for the builder whenever it asks, against at
most 100 MB/s in the builder testbench. Run at 233 MB/s with 65 MB/s of scan
reads, the builder testbench lands within 0.3% of the top-level times, so the gap
is the memory rate and nothing else. For the all-equal tile about 8.0 ms of the
8.5 ms comes from the rate (172 against 233 MB/s) and 0.5 ms from the scan reads
(72 MB/s assumed, 64.7 MB/s at the measured 10.79 million queries a second).

The worst case of the specification ("Tree build time") budgets the SDRAM at the
70% of the requirements, so it stays conservative. The top-level margin holds only
if the board's SDRAM timing is the modelled one (tRCD and tRP of 3 cycles, tRFC of
8). The monitor's time window starts about 20 us after the BUILD frame, so its
times are that much below the host-side figures.

The build did not slow the batches. We summed max(rows, D + 1) cycles over each
lane's queries with the model's trees and leaf walk, and the search alone takes
3.018 ms on tile 1, 2.899 ms on the corridor tile, 2.913 ms on the all-equal tile
(every leaf is 16 rows) and 3.566 ms on the geometric tile. Every measured batch is
these figures plus 15 to 18 us of pipeline and last frame, whether or not the build
was running. The geometric tile is the slowest because most queries land in its
20-row leaves. Its 3.58 ms is still 1.42 ms inside the 5 ms.

The testbench gained three script operations for these cases: a wait for a batch's
end status, and a store and a recall of the time mark, so that the build and each
batch are timed from their own frames. Batches with the same copy, scan and
transform share their stored result frames, and the testbench takes each record's
batch number from the expected frame's key. This keeps the 19 batches within the
4 MB of expected frames. We checked these with a short case run once outside the
repository, with a batch limit and a build limit of 1 ns, a batch on tile 2 expected
from tile 1's tree, and a wait for a batch that was never sent. It reported exactly
those faults (the time limits, the tile id and the neighbors of every frame of the
wrong batch, and the time-out), and a batch that reused another's stored frames
passed. With the changed testbench the CI set under Verilator (scripts/run_tb.sh
--sim verilator) passed with 236,212 checks and none failed, on commit e43ab08 with
uncommitted changes under rtl/. The testbench also compiles under Icarus, but no
case was run there.

Not covered: builds of the floor and twelve-shelf tiles beside batches, a build
beside a line-rate upload, and batches at k = 8 during a build. Each tile was
built on one seed only. The wall times were taken on a shared machine.
