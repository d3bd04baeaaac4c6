# Out-of-context timing of the tree builder

The sorter's merge comparators are one of the three paths the requirements expect
to be hard, so we timed them alone before the builder joins the full image. The
builder has two merge engines. `run_merger` sorts a range of an on-chip buffer
with a two-way merge, one record a cycle, and its loop is a 30-bit key compare
between the heads of two queues. `merge_tree` merges up to sixteen SDRAM runs
through a loser tree, one level a cycle, and its loop is a 31-bit compare between
the candidate and the node's resident. Each was placed and routed alone, and so
was the whole `tree_builder`, at a 120 MHz target (90 MHz × 1.33).

```
yosys -p "read_verilog rtl/build/*.v; synth_ecp5 -nowidelut -top TOP -json build/build/ooc/TOP.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/build/ooc/TOP.json \
    --out-of-context --placer static --freq 120 --seed N
```

## Causes and fixes

The first builder reached 68.2 MHz, and its critical path was not a comparator.
It was the bookkeeping of `merge_tree` for data arriving from SDRAM: the in-flight
queue (distributed RAM) named the run, the run selected its landed-halves count
out of sixteen, and from that and the run's length the logic worked out how many
records the current half expected before comparing the fill count, 14.6 ns in
all. The requester now stores the run, the window half and the record count in
the queue when it issues the request, and the head entry is loaded into registers
before its data arrives. The same engine's requester (a run's counters, then its
remaining length, then the decision to issue and the queue write) came next at
105.6 MHz. It now looks a run up in one cycle and decides on the next. A decision
never uses a stale lookup, because an issued request blocks the following
decision.

In between, `node_plan` (the median and the allowed cut range, a chain of shifts,
subtractions and compares from the node's count) limited the builder to 96.0 MHz.
It is used once a node, so it was split into five register stages and the
controller waits for it.

At 107.4 MHz the path started at a block RAM output. DP16KD has a clock-to-output
of 4.3 ns without its output register, and the read data then went through the
three-way buffer select and the key select into the merger's input queue. The
merger now registers the buffer data first and selects the key in the following
cycle. The extra record in flight is counted against the merger's four-entry
queue, which still streams one record a cycle.

The last fix moved two decisions out of loops: the split unit's key select is
registered with the record, and `run_merger`'s last-pass flag, which gates the
output handshake, is set at the start of each pass instead of being compared every
cycle. What limits the builder now is the comparator loop of `run_merger` itself:

```
Info:   clk-to-q  0.40  0.40 Source merger.get_b_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      logic  0.18  1.47 Source merger.key_b.0.0$DPRAM_COMB2.F
Info:      logic  0.35  2.66 Source merger.key_b.0.0_DO_3_CCU2C_B1$CCU2_COMB0.FCO
...
Info:      setup  0.00  8.15 Source merger.out_record_TRELLIS_FF_Q_63.CE
Info: Max frequency for clock 'core_clk': 122.65 MHz (PASS at 120.00 MHz)
```

That is the queue's read pointer, the key read from distributed RAM, the 30-bit
carry chain, the take decision and the enable of the 64-bit output register.

## Before and after

Whole builder, one placement each, in the order the fixes were made:

| Step | Change | Fmax | Critical path after the change |
|---|---|---|---|
| 0 | first RTL | 68.2 MHz | `merge_tree` arrival bookkeeping |
| 1 | queue entries carry run, half and count | 96.0 MHz | `node_plan` cut range |
| 2 | `node_plan` in five stages | 105.6 MHz | `merge_tree` requester |
| 3 | requester looks one run ahead | 107.4 MHz | DP16KD output, buffer and key select |
| 4 | buffer data registered before the key select | 113.5 MHz | split unit key select and gap compare |
| 5 | split key and last-pass flag registered | 128.7 MHz | split gap compare |

Final RTL, seeds 1 to 3:

| Top | Before | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `merge_tree` | 68.4 MHz | 134.9 MHz | 125.4 MHz | 125.5 MHz |
| `run_merger` | 121.4 MHz | 123.6 MHz | 127.0 MHz | 130.1 MHz |
| `tree_builder` | 68.2 MHz | 122.7 MHz | 126.4 MHz | 125.1 MHz |

The "before" figures of the two engines come from their first RTL, synthesized
again alone. `run_merger` alone never saw the block RAM path, which only shows up
with the buffers around it.

## Resources

Yosys `synth_ecp5 -nowidelut` of `tree_builder`, flattened:

| Cell | Count |
|---|---|
| LUT4 | 2,770 |
| CCU2C | 705 |
| TRELLIS_DPR16X4 | 75 |
| TRELLIS_FF | 2,593 |
| DP16KD | 12 |
| MULT18X18D | 0 |

nextpnr packs this into 5,102 TRELLIS_COMB, 2,593 TRELLIS_FF and 75 TRELLIS_RAMW,
against the builder's budget of 12,000 LUTs and 16 block RAMs. The twelve DP16KD
are the three 1,024 × 64 record buffers. `merge_tree` alone is 848 LUT4, 79
CCU2C, 15 DPR16X4 and 679 FF, and `run_merger` alone 370 LUT4, 95 CCU2C, 48
DPR16X4 and 305 FF.

## Not checked

These runs are out of context, so the FIFO ports and the write port into the
search store are not timed against their real neighbours, and nothing is said here
about hold. Only three seeds were tried, all with the static placer. The full
image will move the builder next to the reference store, whose block RAMs it
writes through, and must be timed again there.

# Layer rule

The accuracy study replaced the widest-gap split by the layer rule, so the builder
now has a second split unit, `layer_split`, selected with `SPLIT_RULE = 1` on
`tree_builder` (`0`, the default, keeps `node_split` and the widest-gap rule). The
rest of the builder is shared. The layer rule cannot decide while the stream goes
by, because the layer around the median, the gap near a grid cut and the cut
itself are known only after the records within 128 ranks past the median have been
seen, and the children's spreads depend on that cut.

## Structure

`layer_split` watches the same sorted stream as `node_split` and keeps the 273
records within 136 ranks of the median (128 of lookback and 8 of reach) in a
512 × 48 window memory, three DP16KD in true dual-port mode. Beside it we gather
the spread of the whole node and of the records before and after the window. When
the stream ends, four sweeps over the window run through one five-stage read
pipeline:

| Sweep | Ranks | Result |
|---|---|---|
| layer | median − 128 to median + 128 | keys below centre − 32 and up to centre + 32, so both edges and the layer size |
| gap | median − 72 to median + 72 | widest key[i + 4] − key[i − 5] at a rank that snaps within 8 of a grid cut, its snapped cut and midpoint |
| value | the chosen layer edge only | midpoint of key[edge + 4] and key[edge − 5] |
| spread | the whole window | left and right spreads for the chosen cut, added to the before and after spreads |

Between the gap and value sweeps a short sequence works out the layer edges,
snaps them and applies the model's tie rules. The unit then reports the cut, the
split value and the children's widest dimensions, or asks for the node to be sorted
again. It keeps the node's spread order, so the second attempt uses the next
dimension, the third the one after, and the fourth goes back to the widest
dimension with the gap search forced. `build_control` serves a request from where
the records are: an on-chip node is merge-sorted again in place, and an SDRAM node
is dispatched again, reading its range of sort buffer 0 (or the tile, for the root)
into new runs. The sweeps add 600 to 700 cycles a node.

## Checks

`python3 tests/unit/build/run_tests.py` builds 19 layer cases with `SPLIT_RULE = 1`
and compares every node, store word and index entry with `LayerSplit()`. All 92
jobs of the full run ended as expected, among them the widest-gap jobs unchanged.
We planted one fault by hand in a copy of `layer_split.v`, the tie between the two
layer edges (`distance_lower <= distance_upper` made `<`). Of the eight layer cases
that reach a layer edge, it failed three (`layer_n5000_d5_floor`,
`layer_n16384_d6_decks`, `layer_n16384_d6_scene`) and passed the other five.

## Build time

Full tiles from `tests/unit/build/run_tests.py` (Verilator, sort-run memory limited
to 107 MB/s, 90 MHz core):

| Case | Rule | Sorts on another dimension | Cycles | Time |
|---|---|---|---|---|
| `n16384_d6_scene` (warehouse seed 17) | widest gap | | 2,712,803 | 30.1 ms |
| `layer_n16384_d6_scene` (warehouse seed 3) | layer | 4 | 2,805,486 | 31.2 ms |
| `layer_n16384_d6_corridor` (corridor seed 1) | layer | 0 | 2,750,296 | 30.6 ms |
| `layer_n16384_d6_decks` | layer | 0 | 2,772,518 | 30.8 ms |
| `layer_n16384_d8` | layer | 0 | 3,087,020 | 34.3 ms |

A sort on another dimension costs one more sort of the node. For the whole tile
that is about 490 kB through the sort-run port, 4.6 ms at this rate. We also built three 16,384-point tiles at depth 6 that were
made to defeat the layer rule, with the same command outside the test list:

| Tile | Sorts on another dimension | Back to the widest | Time |
|---|---|---|---|
| floor of 55% of the points | 2 | 1 | 44.6 ms |
| geometric gaps | 15 | 6 | 48.2 ms |
| all points equal | 126 | 63 | 101.9 ms |

The all-equal tile sorts every node four times and misses the 50 ms target by a
factor of two. The scene tiles of the accuracy study sort 0 to 4 nodes again, and
none of them comes near the limit, but a tile with thick layers on all three axes
can exceed it.

## Timing and resources

Same flow as above, with `chparam -set SPLIT_RULE 1 tree_builder` before
`synth_ecp5`:

| Top | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| `tree_builder`, layer rule | 121.7 MHz | 129.0 MHz | 128.4 MHz | 127.1 MHz | 120.8 MHz |
| `tree_builder`, widest gap (this RTL) | 114.2 MHz | 121.9 MHz | 125.9 MHz | 119.1 MHz | 115.9 MHz |
| `tree_builder`, widest gap (RTL before the change) | 122.7 MHz | | | 122.2 MHz | 128.6 MHz |
| `layer_split` alone | 149.5 MHz | 145.8 MHz | 149.2 MHz | | |

The critical path of every `tree_builder` run is still a merge comparator,
`run_merger`'s head compare on seed 1 and `merge_tree`'s candidate compare on seeds 2
and 3, for example on the layer build, seed 1:

```
Info:   clk-to-q  0.40  0.40 Source merger.get_b_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      logic  0.18  1.64 Source merger.key_b.0.1$DPRAM_COMB1.F
Info:      setup  0.29  8.22 Source merger.open_b_TRELLIS_FF_Q.LSR
Info: Max frequency for clock 'core_clk': 121.65 MHz (PASS at 120.00 MHz)
```

The layer-rule builder passes 120 MHz on all five seeds. The widest-gap build of the
same RTL changed only in `build_control` and in instance names, by a few LUTs (2,744
LUT4 against 2,770), yet it passes on two seeds of five. On seeds 1, 4 and 5 the
failing path is the `run_merger` head compare, which this change did not touch. The
RTL from before the change, synthesized and placed again with the same tools, passes
on seeds 1, 4 and 5. The merge compare has about 2% of slack at 120 MHz in a good
placement, so a small change elsewhere moves it below the target. This is still
open for `SPLIT_RULE = 0`.

Yosys `synth_ecp5 -nowidelut`, flattened:

| Cell | Widest gap | Layer rule | `layer_split` alone |
|---|---|---|---|
| LUT4 | 2,744 | 3,958 | 1,366 |
| CCU2C | 707 | 1,236 | 862 |
| TRELLIS_DPR16X4 | 75 | 75 | 0 |
| TRELLIS_FF | 2,593 | 3,664 | 1,573 |
| DP16KD | 12 | 15 | 3 |

nextpnr packs the layer-rule builder into 7,646 TRELLIS_COMB, 3,664 TRELLIS_FF and
75 TRELLIS_RAMW, within the builder's budget of 12,000 LUTs and 16 block RAMs.

## Not checked

The all-equal tile above exceeds 50 ms and no change was made for it. The
widest-gap configuration misses 120 MHz on three seeds of five (see above). The
out-of-context runs say nothing about hold or the FIFO ports, as before. The layer
unit was timed alone and inside the builder, never in the full image.

# Sort budget

A tile whose nodes all fail the layer test with no allowed edge sorts every node
four times: on its widest dimension, on the next two, and on the widest again for
the gap search. The all-equal tile above took 101.9 ms. The split rule now charges
every further sort of a node to a budget of 16,384 records a build (specification,
"Split rule", step 9). `build_control` clears a 15-bit count at the build command,
adds the node's count whenever it dispatches a node again, and registers one bit,
`split_budget`, that says whether the count plus the node's count is within
16,384. `layer_split` reads it at its decision. When the layer has no allowed edge
and the bit is clear, it finishes the node with the gap result it already has
instead of asking for another sort. The model (`LayerSplit`, `budget`) does the
same in the same node order.

## Build time

Verilator, 90 MHz core, from `tests/unit/build/run_tests.py` on the working tree
after commit eadd5bc with the bounded rule. "Beside scan" is `+rate=172 +scan=72`:
the memory serves 72 MB/s of scan reads in 32-point bursts ahead of the builder,
which leaves it at most 100 MB/s.

| Case | Sorted again before | After | Before, 107 MB/s | After, 107 MB/s | After, beside scan |
|---|---|---|---|---|---|
| `layer_n16384_d6_scene` | 2,640 | 2,640 | 31.2 ms | 31.2 ms | 32.6 ms |
| `layer_n16384_d6_corridor` | 0 | 0 | 30.6 ms | 30.6 ms | 32.0 ms |
| `layer_n16384_d6_decks` | 0 | 0 | 30.8 ms | 30.8 ms | 32.3 ms |
| `layer_n16384_d8` | 0 | 0 | 34.3 ms | 34.3 ms | 35.7 ms |
| `layer_n16384_d6_floor` | 49,152 | 16,384 | 44.6 ms | 35.6 ms | 37.3 ms |
| `layer_n16384_d6_geo` | 65,472 | 16,384 | 48.2 ms | 35.3 ms | 37.0 ms |
| `layer_n16384_d6_equal` | 294,912 | 16,384 | 101.9 ms | 33.1 ms | 34.7 ms |
| `layer_n16384_d8_shelves` | | 16,384 | | 39.4 ms | 41.1 ms |

The "before" times of the floor, geometric and all-equal tiles are those of the
table above, which were built from generators of the same kinds outside the test
list. Their "sorted again" counts come from the model without the budget on the
tiles of the new cases, whose node counts (2 next and 1 widest, 15 and 6, 126 and
63) match that table. The four scene and uniform tiles build exactly as before.
The twelve-shelf tile at depth 8 is the heaviest we found in SDRAM traffic,
3,070,976 bytes. The testbench prints the traffic of each build, for example:

```
build .../layer_n16384_d6_equal: 16384 points depth 6, 3120194 cycles (34668 us at 90 MHz), 1024 rows
sdram: 1474560 bytes read, 1310720 written, 7777 requests, 2496000 bytes of scan reads
build .../layer_n16384_d8_shelves: 16384 points depth 8, 3698053 cycles (41089 us at 90 MHz), 1024 rows
sdram: 1617408 bytes read, 1453568 written, 8665 requests, 2958336 bytes of scan reads
```

The specification ("Tree build time") bounds the worst allowed tile at 41.7 ms at
101.3 MB/s.

## Checks

The full run of `tests/unit/build/run_tests.py` (23 layer cases, among them the four
new 16,384-point tiles, and every 16,384-point layer tile timed at both shares)
ended 111 of 111 jobs as expected. The case `unbounded_n3000_d4_equal` is the
model's tree without the budget and must fail against the builder, which it does
(node 7 differs in its dimension). We planted two faults by hand in copies of
`build_control.v`. The budget compare made strict (`<=` to `<`, so a whole root no
longer fits) failed `layer_n16384_d6_equal` on 6 nodes and `layer_n16384_d6_floor`
on 120 nodes and every store location, and passed `layer_n3000_d4_equal` and
`layer_n2000_d7`. Removing the clear of the count at the build command passed a
single build of `layer_n3000_d4_equal` (Verilator starts the register at zero) and
failed the same case with `+twice` on node 7, so that job is now in the list.

## Timing and resources

Same flow as above with `chparam -set SPLIT_RULE 1 tree_builder`, seed 1 only:

```
Info: Max frequency for clock 'core_clk': 127.06 MHz (PASS at 120.00 MHz)
```

| Top | Seed 1 before | Seed 1 after |
|---|---|---|
| `tree_builder`, layer rule | 121.7 MHz | 127.1 MHz |

The critical path is now in `merge_tree`: the final-run register, the address
select of buffer L, the state logic and the enable of the candidate key, 7.87 ns.
The budget compare is registered and does not appear on the critical path.

| Cell | Layer rule before | After |
|---|---|---|
| LUT4 | 3,958 | 3,935 |
| CCU2C | 1,236 | 1,247 |
| TRELLIS_DPR16X4 | 75 | 75 |
| TRELLIS_FF | 3,664 | 3,680 |
| DP16KD | 15 | 15 |

nextpnr packs it into 7,653 TRELLIS_COMB, 3,680 TRELLIS_FF and 75 TRELLIS_RAMW.

## Not checked

Only seed 1 was placed, so the spread across seeds is not known for this RTL. The
widest-gap configuration (`SPLIT_RULE = 0`) was not placed again; it does not use
the new bit. Hold, the FIFO ports and the full image are unchecked, as before. The
testbench's scan reads are a rate and a burst size in the memory stand-in, not the
real arbiter and scan reader.

# Merge comparator enables

On the committed seed of release 1.0.1 (N1 in runs/pnr-network-row) the merge
comparators were the second of the three hard paths, with 0.177 ns of slack at
90 MHz: from `builder.multiway.taken` into the LSR pin of one bit of
`candidate_key`, 2.84 ns of logic and 8.09 ns of routing. The builder alone at
120 MHz showed the same thing, and seed 2 failed on it.

## Cause

Yosys maps every load of `merge_tree`'s 31-bit `candidate_key` onto the CE pin of
its 31 flip-flops, and the constant top bit of a record key (`{1'b0, key}`) onto
the LSR pin of bit 30. Both pins were functions of two 16-way selects. In
`E_NEXT` the run's end was tested as `taken[candidate_run] == length_of(candidate_run)`,
so a bit of `candidate_run` (a register Yosys names after its input net) went
through the count select, an 11-bit compare and the state decode. In `E_WALK` the
walk read `seated[node]`, a 16-way select of the node. Either one left five to
eight LUTs in front of a control net that reaches 16 slices.

`run_merger` had the same shape on a wider register. Its 64-bit `out_record` was
loaded on `take_a || take_b`, and both terms came after the 30-bit key compare, so
the compare's carry output passed four more LUTs before it reached the CE pins of
32 slices and the LSR of the pair flags.

## Fix

- `merge_tree` decides the run's end in `E_EMIT_DATA`, from the count before it
  is incremented, and registers it (`winner_spent`). `E_NEXT` reads only that
  flip-flop, so the count select and its compare end at one register's D input.
- `merge_tree` keeps `seated[node]` in its own register (`node_seated`), loaded
  wherever `node` is loaded. `seated` never changes in a cycle that loads a node,
  so the copy always equals the select it replaces.
- `run_merger` splits the take decision into a contest between two heads and a
  lone head on either side. Whether a record is taken (`take`) no longer depends
  on the compare, so it alone drives the enable of `out_record` and `out_valid`.
  The compare now selects the data only, and moves the queue pointers and pair
  flags.

Neither engine changes its cycle behaviour. In a full run of
`tests/unit/build/run_tests.py` every timed tile took the same cycle count as
before the change (for example `layer_n16384_d8_shelves` beside scan reads,
3,698,053 cycles, and `n16384_d6_scene` at 107 MB/s, 2,712,803 cycles). We also
proved the new modules equal to those of release 1.0.1 with Yosys. The old module
is renamed `*_gold` and the new one `*_gate`, then:

```
read_verilog gold.v gate.v; proc; opt_clean; memory; opt_clean
equiv_make merge_tree_gold merge_tree_gate equiv; hierarchy -top equiv; flatten; opt_clean
equiv_simple -seq 2; equiv_induct -seq 4; equiv_status -assert
```

The same script with `run_merger` and `equiv_induct` at its default window proves
all 1,273 equivalence cells of `run_merger`. For `merge_tree` all 1,680 cells are
proven (every output and every register the two versions share). Each proof was
seen to fail on a planted fault:

| Planted in the new RTL | Unproven cells |
|---|---|
| `run_merger`: `take_b` on `a_first` instead of `!a_first` | 1 of 1,273 |
| `merge_tree`: `winner_spent` compared without the increment (`winner_taken == winner_length`) | 72 of 1,680 |
| `merge_tree`: `node_seated` loaded with `seated[node]` instead of `seated[node >> 1]` in the walk | 345 of 1,680 |

## Before and after

Builder with the layer rule, out of context at 120 MHz, with the flow at the top
of this file. The nextpnr command also had `--threads 1 --write placed.json
--report report.json --detailed-timing-report` and `--post-route
flow/route_delays.py`, so that `scripts/timing_paths.py RUN --count 100000` could
trace every endpoint. Out of context the cells have no `builder.` prefix, so
`--hard` finds no class. The merge class here is every endpoint whose name starts
with `merger.` or `multiway.` (3,390 before, 3,394 after).

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| release 1.0.1, Fmax | 123.87 MHz | 119.56 MHz (fails) | 120.38 MHz |
| end test registered only, Fmax | 126.31 MHz | 125.60 MHz | 125.09 MHz |
| all three changes, Fmax | 131.46 MHz | 128.11 MHz | 121.94 MHz |
| release 1.0.1, merge class worst | 0.260 ns | −0.031 ns | 0.279 ns |
| end test registered only, merge class worst | 0.416 ns | 0.371 ns | 0.339 ns |
| all three changes, merge class worst | 0.726 ns | 0.527 ns | 0.519 ns |

The comparator loops themselves, worst endpoint of each group in ns:

| Endpoints | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|
| `multiway.candidate_key` CE and LSR | 0.260 / −0.031 / 0.369 | 2.214 / 2.464 / 2.287 |
| `merger.out_record` | 0.721 / 0.198 / 0.894 | 1.268 / 1.540 / 1.442 |
| `merger.open_a`, `merger.open_b` | 0.654 / 0.361 / 0.279 | 1.142 / 1.180 / 1.111 |

Before, seed 2:

```
| -0.031 | multiway.tree.0.8_DO_2_LUT4_B_Z_LUT4_C_Z_TRELLIS_FF_DI | multiway.candidate_key_TRELLIS_FF_Q_1.LSR | 2.30 / 6.06 | (62,59) | (65,62) |
|  0.198 | merger.get_b_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI | merger.out_record_TRELLIS_FF_Q_30.CE | 2.71 / 5.43 | (74,69) | (77,73) |
ERROR: Max frequency for clock 'core_clk': 119.56 MHz (FAIL at 120.00 MHz)
```

After, seed 2:

```
| 0.527 | multiway.taken[2]_TRELLIS_FF_Q | multiway.winner_spent_TRELLIS_FF_Q.DI | 2.51 / 5.30 | (48,37) | (53,37) |
| 0.900 | buffer_l.memory.0.1 | multiway.candidate_key_TRELLIS_FF_Q_17.DI | 4.80 / 2.63 | (55,46) | (54,51) |
Info: Max frequency for clock 'core_clk': 128.11 MHz (PASS at 120.00 MHz)
```

The worst merge endpoints are now single registers, not the comparator
loops. They are the count compare into `winner_spent`, the key loaded from
buffer L's DP16KD (4.3 ns of clock-to-output without the output register), and
`run_merger`'s position and last-pass arithmetic. On seed 3 the builder is limited by
`layer_split` (`size` into `index`, 0.132 ns), which this change does not touch.

Yosys `synth_ecp5 -nowidelut` of the builder gives 3,944 LUT4, 1,247 CCU2C,
3,682 TRELLIS_FF, 75 TRELLIS_DPR16X4 and 15 DP16KD, against 3,952, 1,244, 3,680,
75 and 15 before.

## In the full image

We ran seed 1 of the whole image once (`make pnr SEED=1
PNR_EXPLORE=--timing-allow-fail`, an exploration run, though no clock failed).

| Figure | N1, release 1.0.1 | Seed 1, this change |
|---|---|---|
| core_clk | 90.08 MHz | 97.88 MHz |
| rx_clk, io_clk, ctrl_clk | 171.29, 134.41, 78.47 MHz | 136.26, 130.57, 76.63 MHz |
| merge comparators (`--hard`) | 0.177 ns | 1.681 ns |
| store blocks into the multiplier columns | 0.145 ns | 2.559 ns |
| k-nearest compare-and-insert | 3.758 ns | 3.415 ns |

```
| sorter merge comparators | core_clk | 3392 | 0 | 1.681 | builder.multiway.tree.0.8_DO_2_LUT4_B_Z_LUT4_C_Z_TRELLIS_FF_DI | builder.multiway.winner_spent_TRELLIS_FF_Q.DI | 2.89 / 6.54 |
```

`builder.multiway.candidate_key` now has 2.515 ns on its worst CE or LSR pin,
`builder.merger.out_record` has 3.604 ns and `builder.merger.open_b` has 2.016 ns. The
pattern of the class in `scripts/timing_paths.py` (`builder\.(merger|multiway)\.`)
still matches 3,392 endpoints. On the same run, hold has no negative slack on
86,912 same-clock endpoints (smallest 0.408 ns), `scripts/crossings.py` passes
142 of 142 crossing groups and `scripts/check_io_packing.py` finds 51 pins and 82
registers in their I/O cells. The whole netlist grew by 57 LUT4 and 2 flip-flops.
The rest of the placement moved too, so the gains outside the builder most likely
come from the new placement rather than from this change.

## Checks

| Check | Result |
|---|---|
| `tests/unit/build/run_tests.py --quick --jobs 3` | 77 of 77 as expected |
| `tests/unit/build/run_tests.py --jobs 3` (full) | 111 of 111 as expected |
| `scripts/run_tb.sh --sim verilator --jobs 2` (the cases of `make tb-verilator`) | 28 of 28 cases, 277,411 checks passed, 0 failed |
| `make lint` | passes |

## Widest-gap configuration

With `SPLIT_RULE = 0`, which the image does not use, the builder misses 120 MHz on
all three seeds both before (93.73, 113.33 and 112.33 MHz) and after (112.23,
109.93 and 108.71 MHz). In every run the failing paths are in the widest-gap
split unit (`rule.distance` or `key` into the enable of `best_distance`), not in
the merge class. The merge class worst there went from −0.494, 0.047 and 0.115 ns
to 0.379, 0.748 and 0.080 ns. This differs from the record above, where the same
configuration failed in `run_merger`. We did not look into why the split unit
got worse.

## Not checked

Only seed 1 of the full image was placed. Seeds 2 to 4 and a release run without
an allow-fail option were not run, so the release table still stands on N1 and
N4. `make tb-long`, `make gate-smoke`, `make coverage`, `make four-state` and the
CI script were not run. `make tb-verilator` was run through its script with two
jobs instead of the target's twelve. The equivalence proofs cover `merge_tree` and
`run_merger` alone, not `tree_builder`, whose other modules did not change.
