# Out-of-context runs of the search datapath

The search datapath runs on core_clk at 90 MHz (11.1 ns). We time its three hard parts alone on the LFE5U-85F and ask each to close at 120 MHz, a third above its clock, so that it keeps margin once the rest of the chip is placed around it. The parts are the reference store feeding the distance units, the k-nearest selector and the lane front. We also place the whole `search_core` alone, as a check of the two lanes and the store together.

| Harness | Contents |
|---|---|
| `ooc_store_distance` | Both copies of the reference store (96 DP16KD) feeding the 32 distance units of both lanes, row and query registers in front |
| `knn_select` | One lane's comparator tree, four insertion lists and shadow merge |
| `ooc_lane_front` | One lane's transform (9 MULT18X18D), node table and leaf locator |
| `search_core` | Everything: store, index and node tables, two lanes, record gatherer |

The harnesses are in `tests/unit/search/`. Every run is `tests/unit/search/run_ooc.sh UNIT...`, which for each unit does

```
yosys -p "read_verilog rtl/search/*.v tests/unit/search/ooc_*.v" -p "synth_ecp5 -nowidelut -top UNIT -json build/search/ooc/UNIT.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/search/ooc/UNIT.json \
    --freq 120 --placer static --seed S --report build/search/ooc/UNIT.seedS.report.json
```

for seeds 1, 2 and 3 side by side, and fails if any seed misses 120 MHz. Tools were Yosys 0.69 and nextpnr-0.11.1.

## Results

Final round, routed Fmax in MHz. LUT4, CCU2C and FF are from Yosys, and TRELLIS_COMB is nextpnr's count of logic cells after packing (the LUT4s, two for each CCU2C and the few that packing adds).

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| `ooc_store_distance` | 1,638 | 1,952 | 6,184 | 13,318 | 96 | 96 | 151.95 | 161.45 | 157.43 |
| `knn_select` | 4,098 | 888 | 6,080 | 4,650 | 0 | 0 | 175.38 | 174.95 | 174.46 |
| `ooc_lane_front` | 203 | 204 | 671 | 1,209 | 1 | 9 | 132.08 | 142.35 | 133.60 |
| `search_core` | 10,640 | 4,181 | 20,640 | 26,559 | 126 | 114 | 129.48 | 125.49 | 128.22 |

All twelve runs pass 120 MHz.

The per-instance figures from a synthesis without flattening set the units against the plan's estimates (LUTs here are LUT4 plus two for each CCU2C):

| Unit | Plan | Result |
|---|---|---|
| Reference store with index tables | 2,500 LUTs, 124 DP16KD | 1,622 LUTs, 124 DP16KD |
| Lane front (transform, locator, row sequencer) | 1,600 LUTs, 1 DP16KD, 9 MULT18X18D | about 710 LUTs, 1 DP16KD, 9 MULT18X18D |
| Squared-distance unit | 220 LUTs, 3 MULT18X18D | 123 LUTs, 3 MULT18X18D |
| Comparator tree and k-nearest selector | 4,000 LUTs | about 5,980 LUTs |

The selector is above its estimate. The shadow lists cost one LUT a bit for their load-or-shift choice (1,726 LUT4 in the merge), and each insertion list adds 136 CCU2C of comparators to 337 LUT4. The units as a whole stay below the plan's total for them (20,740 LUTs).

## Worst paths and fixes

The first round put the store path at 121.24 MHz on seed 1, against 159.01 and 154.73 on the others. Its worst path was a squarer, with both fabric registers placed far from the multiplier:

```
Info:   clk-to-q  0.40  0.40 Source unit[5].square0.diff_y_TRELLIS_FF_Q_3.Q
Info:    routing  2.21  2.60 Net unit[5].square0.diff_y[6] (85,59) -> (100,58)
Info:      logic  3.07  5.67 Source unit[5].square0.product_y_MULT18X18D_P9.P2
Info:    routing  2.58  8.25 Net unit[5].square0.product_y[2] (100,58) -> (73,59)
Info: 3.46 ns logic, 4.79 ns routing
```

The multipliers are combinational (Yosys maps `*` to MULT18X18D without its internal registers), and they sit in their own rows, away from the block RAMs and the subtractors. We gave the operands a register of their own between the subtractor and the multiplier, so the long trip to the DSP row no longer shares a cycle with the multiplier. The distance unit went from four stages to five.

The first round of the whole core reached 120.96, 131.54 and 123.49 MHz. On seeds 1 and 3 its worst path was the record gatherer, and on seed 2 a squarer. A lane's LUT-RAM result buffer was read, the lane chosen, a 34-input AND found the missing neighbors and the result slot was chosen, all in one cycle:

```
Info:   clk-to-q  0.40  0.40 Source lane0.buffer.memory.0.7_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:    routing  1.67  2.07 Net lane0.buffer.memory.0.7_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q[3] (36,52) -> (58,52)
Info:      logic  0.18  7.71 Source neighbor_LUT4_Z_43.F
Info:    routing  0.56  8.27 Net neighbor[34] (55,55) -> (56,54)
Info: 1.48 ns logic, 6.79 ns routing
```

The selector now marks a missing neighbor itself and writes it as all ones from a registered output, and the result buffer has a registered output. The gatherer only picks a lane and a slot.

| Unit | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `ooc_store_distance` | before | 121.24 | 159.01 | 154.73 |
| `ooc_store_distance` | operand register | 151.95 | 161.45 | 157.43 |
| `knn_select` | before | 172.41 | 167.98 | 172.71 |
| `knn_select` | registered output | 175.38 | 174.95 | 174.46 |
| `search_core` | before | 120.96 | 131.54 | 123.49 |
| `search_core` | both changes | 129.48 | 125.49 | 128.22 |

A run with seeds 1, 4 and 5 on the store harness with only the operand register gave 151.95, 163.16 and 153.82 MHz.

Seed 2 of the whole core came out lower than before (125.49 against 131.54). Its worst path was a squarer in the first round (7.60 ns) and is the locator now (7.97 ns). Neither change touched the locator, so we read this as placement variation.

What is left at the top is expected. On the store path it is the block RAM's own clock-to-output of 4.26 ns, then the copy select into the point register (6.58 ns on seed 1). In the selector it is the registered pop through the head select into a 48-bit compare (5.70 ns). In the lane front and in the whole core it is the locator, from the node register or the query through the dimension select, the 16-bit split compare and the child select into the ring (7.57 ns alone, 7.72 and 7.97 ns in the core). In the core's seed 3 it is again a squarer whose operand register was placed 33 rows from its DSP (7.80 ns). Each of these leaves more than 3 ns at 90 MHz, so we stopped there. If the full chip needs more, the next step on the squarers is a register after each multiplier. Splitting the locator compare three ways would not shorten it, because selecting among three results takes two LUT4 levels, the same as selecting the coordinate.

## Result stream of search_core

A record leaves `search_core` for each query, in query order, as a 408-bit word on `result_data` with `result_valid` and `result_ready`. Neighbor 0 is the nearest. A neighbor slot that holds no neighbor, because the leaf has fewer than k points or the slot is at k or above, is all ones: none set, location 16383 and distance 2^34 - 1. The store location is row × 16 + bank, and the packer turns it into the tile index through `idx_rd_en`, `idx_rd_loc` and `idx_rd_value`.

| Bits | Field |
|---|---|
| 407:393 | query number |
| 392 | saturated |
| 391 | neighbor 0 none |
| 390:377 | neighbor 0 store location |
| 376:343 | neighbor 0 squared distance |
| 342 | neighbor 1 none |
| 341:328 | neighbor 1 store location |
| 327:294 | neighbor 1 squared distance |
| 293 | neighbor 2 none |
| 292:279 | neighbor 2 store location |
| 278:245 | neighbor 2 squared distance |
| 244 | neighbor 3 none |
| 243:230 | neighbor 3 store location |
| 229:196 | neighbor 3 squared distance |
| 195 | neighbor 4 none |
| 194:181 | neighbor 4 store location |
| 180:147 | neighbor 4 squared distance |
| 146 | neighbor 5 none |
| 145:132 | neighbor 5 store location |
| 131:98 | neighbor 5 squared distance |
| 97 | neighbor 6 none |
| 96:83 | neighbor 6 store location |
| 82:49 | neighbor 6 squared distance |
| 48 | neighbor 7 none |
| 47:34 | neighbor 7 store location |
| 33:0 | neighbor 7 squared distance |

Only the distance can mark a missing neighbor. A tile of 16,384 points has a real point with index 16383 (0x3FFF), which is also the index that a missing neighbor gets on the wire.

## Cycle counts

Each lane issues its queries back to back. The per-query costs below are exact in steady state. They are checked against `tests/unit/search/tb_search_core.v`, which prints the measured batch cycles beside the bound that `gen_cases.py` computes from the model's leaf sizes.

| k | Cycles a query in one lane |
|---|---|
| 1 | max(rows, D + 1) |
| 2 to 8 | max(4 × rows, 2k, D + 1) |

Rows is the leaf's row count and D the depth. D + 1 is the locator's rate, and 2k is the merge of one query's four lists, which overlaps the next query's rows. A batch adds about 60 cycles of fill and drain. Measured in Verilator with no stalls:

| Batch | Queries | Cycles | Bound, lane 0 / lane 1 |
|---|---|---|---|
| k = 1, N = 16,384, D = 6 | 2,000 | 16,340 | 16,279 / 16,247 |
| k = 1, N = 16,384, D = 8 | 2,000 | 9,053 | 9,046 / 9,045 |
| k = 2, N = 16,384, D = 6 | 600 | 19,248 | 19,196 / 19,076 |
| k = 8, N = 16,384, D = 6 | 600 | 19,579 | 19,276 / 19,516 |
| k = 8, N = 16,384, D = 8 | 600 | 7,388 | 7,180 / 7,044 |

At depth 6 a 256-point leaf takes 16 cycles at k = 1, so the two lanes answer 11.25 million queries a second at 90 MHz. At depth 8 the locator sets the pace at 9 cycles. The k = 8, D = 8 batch runs 3% over its bound, because small leaves let one lane's 32-entry result buffer fill while the record gatherer waits on the other lane. With a 64-entry buffer the same batch took 7,256 cycles, 1% over, which we did not think worth another 34 distributed RAM cells a lane.

## Not checked

Timing to and from the ports of each harness is not constrained out of context. The whole core was placed alone, not with the builder, network and memory units around it. Hold time and the other seeds were not examined.
