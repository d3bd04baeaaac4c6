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
ROUTE_DELAYS=build/search/ooc/UNIT/seedS/route_delays.json \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/search/ooc/UNIT.json \
    --freq 120 --placer static --seed S --write build/search/ooc/UNIT/seedS/placed.json \
    --post-route flow/route_delays.py --report build/search/ooc/UNIT/seedS/report.json --detailed-timing-report
```

for seeds 1, 2 and 3 side by side, one unit after the other, and fails if any seed misses 120 MHz. Each seed's folder is what scripts/timing_paths.py reads. Tools were Yosys 0.69 and nextpnr-0.11.1. The runs up to "Multiplier registers" below wrote only the report.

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

## Multiplier registers

The routed image of the whole chip met core_clk by 0.010 ns on its committed seed, and two classes of the search lanes had the same shape. The active rotation went from `search_core` through a transform multiplier into its product register (3.46 ns of logic, 7.64 ns of routing), and a distance unit's operand register went through a squarer into its square register (3.46 ns and 7.50 ns). The logic is the MULT18X18D's own 3.07 ns. The rest is two routes, out to the multiplier and back, because the placer puts the multipliers wherever it finds free sites. The search uses 114 of the device's 156 multiplier sites, so the three squarers of one unit often end up tens of columns apart.

Yosys does not help here. synth_ecp5 maps a `*` to MULT18X18D through `dsp_map_18x18.v`, which leaves every `REG_*_CLK` at NONE, and no pass moves the flip-flops around it into the cell. In the synthesized `ooc_store_distance` all 96 MULT18X18D have no register parameter at all and the operand and square registers are TRELLIS_FF.

### Fabric registers alone

We first kept the multipliers inferred and added fabric registers: a copy of the rotation per transform row, loaded at the batch start, and a product register right behind each squarer. The placer put those registers beside the rest of their unit, not beside the multiplier, so both routes stayed in the multiplier's cycle. On seed 2 of `search_core`:

```
Info:   clk-to-q  0.40  0.40 Source lane1.unit[14].square.operand_y_TRELLIS_FF_Q_13.Q
Info:    routing  2.98  3.38 Net lane1.unit[14].square.operand_y[13] (49,57) -> (105,58)
Info:      logic  3.07  6.44 Source lane1.unit[14].square.multiplier_y_MULT18X18D_P9.P26
Info:    routing  3.05  9.49 Net lane1.unit[14].square.multiplier_y[26] (105,58) -> (49,59)
Info: 3.46 ns logic, 6.03 ns routing
```

`search_core` came out at 120.90, 105.35 and 111.92 MHz, below the 123.99, 108.11 and 116.73 MHz that it had before. This version was not kept.

### Registers inside the multiplier

`registered_multiplier` instantiates MULT18X18D with its A, B and output registers on CLK0, each with its own clock enable, so every route to and from a multiplier site runs register to register. Simulation uses an equivalent always block in the other branch of an `ifdef SYNTHESIS`. The squarers use it with every enable tied high. The distance unit keeps its 17-bit difference register in the fabric, the multiplier's input and output registers take the operand and product stages, and the square is registered once more in the fabric before the adders, so the unit has six stages instead of five. In the transform the A register holds the rotation entry and loads in the cycle the batch starts, the B register takes the coordinate with the stage enable, and a fabric term register follows the product, so the transform has seven stages instead of six. The row tags in `search_lane` wait nine cycles instead of eight. `active_rotation` is gone, since the lanes load the rotation straight from the batch settings.

| Stage | Distance unit | Transform row |
|---|---|---|
| 1 | difference (fabric) | coordinate (fabric) |
| 2 | operand (MULT18X18D A and B) | coordinate (MULT18X18D B), rotation entry (A, loaded once a batch) |
| 3 | product (MULT18X18D output) | product (MULT18X18D output) |
| 4 | square (fabric) | term (fabric) |
| 5 | sum of x and y | pair and last |
| 6 | distance, padding forced to all ones | sum |
| 7 | | clipped output |

A query is taken no earlier than the cycle after the start, because `point_ready` needs `busy`. tb_search_core checks that order in each lane: a query that enters the transform before the cycle after its batch's rotation load, or a load once a query of the batch has entered, fails the run. The testbench now presents the first point before the start, so that it enters in the first cycle the core can take it. With the load moved one cycle late in a copy of `search_core`, the tiny suite reports 18 faults and fails, while every record still matches, since the multiplier uses the rotation entry only two cycles after the query enters:

```
lane 0: query 0 enters the transform before its rotation has loaded, at 885000
index reads 774 with 0 errors, merge overruns 0, unknown outputs 0, rotation loads 18 with 18 faults
9 passed, 1 failed
```

With no load at all, the check fails 29 times, the first batch's 12 records carry unknown values and the second batch times out.

`run_tests.sh` synthesizes `registered_multiplier` alone and asserts in Yosys that the netlist holds exactly one MULT18X18D with `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` set to CLK0 and no other cell. It then runs `tb_registered_multiplier`, which compares that netlist, simulated with the registered MULT18X18D model in `tests/unit/search/mult18x18d_model.v`, against the simulation branch for 20,000 cycles of random operands and enables (19,995 compared, no error). With `REG_INPUTB_CE` planted as CE0 the comparison fails (6,473 errors), and with `REG_OUTPUT_CLK` planted as NONE the Yosys assertion fails. In the synthesized `search_core` all 114 MULT18X18D carry the three registers.

### Results

Routed Fmax in MHz at 120 MHz, out of context. `knn_select` has the same netlist as before.

| Unit | RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `ooc_lane_front` | before | 137.74 | 134.97 | 132.19 |
| `ooc_lane_front` | fabric registers | 134.84 | 135.94 | 137.04 |
| `ooc_lane_front` | multiplier registers | 137.19 | 140.63 | 138.83 |
| `knn_select` | before and after | 175.38 | 174.95 | 174.46 |
| `ooc_store_distance` | before | 151.95 | 161.45 | 157.43 |
| `ooc_store_distance` | fabric registers | 157.98 | 161.19 | 158.76 |
| `ooc_store_distance` | multiplier registers | 158.25 | 158.78 | 160.57 |
| `search_core` | before | 123.99 | 108.11 (not met) | 116.73 (not met) |
| `search_core` | fabric registers | 120.90 | 105.35 (not met) | 111.92 (not met) |
| `search_core` | multiplier registers | 114.36 (not met) | 130.02 | 130.11 |

Worst slack in ns against the 8.333 ns period of `search_core`, from `scripts/timing_paths.py --count 100000` and the rows of each class. Before, both classes end at the fabric register behind the multiplier. After, they end at the multiplier's own pins or at the fabric register behind it.

| Class | RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| rotation into the transform multipliers | before | 1.612 | -0.917 | 1.671 |
| | after | 3.661 | 3.355 | 4.848 |
| transform multipliers, every start | before | 1.226 | -0.917 | -0.234 |
| | after, data pins and term registers | 2.511 | 2.885 | 3.509 |
| | after, with the stage enable | 1.378 | 0.830 | 3.089 |
| squarers | before | 0.605 | -0.376 | 1.014 |
| | after, data pins and square registers | 3.064 | 3.061 | 3.546 |
| | after, with the enable pins | 1.224 | 0.642 | 3.246 |
| store blocks into the multiplier columns (every endpoint in a distance unit) | before | 0.605 | -0.376 | 1.014 |
| | after | 1.224 | 0.642 | 1.298 |

In `ooc_store_distance` the squarers go from 2.047, 2.154 and 2.152 ns to 4.114, 4.475 and 4.122 ns. The worst rotation path before, on seed 2, and a squarer's worst data path after:

```
-0.917 | active_rotation_TRELLIS_FF_Q_49 | lane1.transform.row[2].product0_TRELLIS_FF_Q_10.M | 3.46 / 5.79 | (34,57) | (38,59)
 3.061 | lane1.unit[14].square.multiplier_x.multiplier | lane1.unit[14].square.square_x_TRELLIS_FF_Q_15.M | 0.58 / 4.69 | (114,58) | (46,59)
```

The rotation's data pins are ports of the harness, which out of context are not timed, so only its load enable (from `busy`) is in the after rows. In the chip the data comes from the batch registers of `core_control` over a bare route.

The multipliers now have enable pins, and nextpnr shares each DSP block's four CE lines among the multipliers placed in it. A squarer in the same block as a transform multiplier therefore has the transform's stage enable on one of its CE pins, which its registers do not select, and nextpnr still times that pin. These are the "with the enable pins" rows. The stage enable itself (`advance`, one LUT behind the locator) now reaches multipliers across the device, 1.32 ns of logic and up to 6.37 ns of routing, which leaves 3.4 ns at 90 MHz.

Seed 1 of `search_core` misses 120 MHz on paths that this change does not touch: the locator's child select (-0.411 ns, 2.59 / 6.15) and the selector's `single` flag into the reset of its result register (-0.161 ns). On seed 1 before they had 0.296 and 1.334 ns, and the flag's path, which runs 6.91 ns across the device, also failed on seed 3 of the fabric version (-0.495 ns). We read both as placement variation, but the flag's fanout to the result register resets is a candidate for a copy per lane if it comes back in the chip. In the harness the flip-flops go from 26,887 to 24,963, LUT4 from 10,685 to 10,681 and CCU2C from 4,244 to 4,256. The multipliers and block RAMs stay at 114 and 126. The whole design, synthesized and packed as in `make pack-ci`, goes from 40,902 to 41,021 logic cells and from 43,495 to 41,571 flip-flops, with 164 of 208 DP16KD and 115 of 156 MULT18X18D as before, and the reset-tree check passes on it.

### Tools that read the new cells

`scripts/timing_paths.py` and `scripts/crossings.py` stop on a multiplier with registers, as a check that cannot run must. The figures above come from a copy of `timing_paths.py` that takes the setup, hold and clock-to-output of MULT18X18D from the timing database entry that nextpnr chooses for the cell (REGS=ALL for the A, B and output registers), starts paths at the product pins and stops them at the input pins. Its traced arrivals matched nextpnr's within 0.002 ns on every run above, and it passes the 27 tests of `tests/flow/test_timing_paths.py`. The gate-level model of MULT18X18D in `tests/gate/ecp5_blocks.v` stops the run on registered modes, so the gate-level smoke test needs the registered model as well. The hard-path pattern of the store class still matches, because every new cell is inside `unit[N].square`.

### Cycle counts

The two product stages add two cycles to every batch. The fill bound of tb_search_core goes from 3D + 3k + 36 to 3D + 3k + 38 cycles for those two. In the runs below the first point is presented earlier, which takes one of them back.

| Suite | Before | After |
|---|---|---|
| tiny, Icarus and Verilator | 9 of 9 batches | 9 of 9 batches |
| mid, Icarus and Verilator | 18 of 18 batches | 18 of 18 batches |
| full, Verilator | 16 of 17; k = 8, D = 8, 600 queries: 6,570 cycles against 6,517 | 16 of 17; the same batch: 6,576 cycles against 6,518 |

Batches without stalls take one cycle more. The failing batch takes six more, because each query now holds its reservation in the 32-entry result buffer for two more cycles, and that batch is limited by the buffer.

### Not run

The whole chip was not placed and routed with this change, so the core_clk figure of the committed seed and the hard-path slacks in the chip are not known. Hold was not examined. The internal path of the multiplier from its input to its output registers is not timed by nextpnr. The timing database has 2.64 ns from an A or B pin to the output register (REGS=OUTPUT), which we take as its bound, against 11.1 ns. The registered MULT18X18D model is our reading of the primitive and was not compared with the device.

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

## Locator child select

In the routed image of the whole chip the worst core_clk class of several seeds ran from the locator's node register into the heap field of its address slot. On seed 2 it missed by 0.962 ns:

```
-0.962 | search.lane1.locator.node_TRELLIS_FF_Q_16 | search.lane1.locator.slot_a_TRELLIS_FF_Q_6.DI | 3.18 / 8.90 | (113,35) | (90,32)
```

The cycle held the dimension select, the 16-bit signed split compare, the child select and the ring's three-way slot choice, so three LUT4 levels followed the carry chain and every one of them added a hop of routing between the node register beside the block RAM and the slots. The address cycle, in contrast, only drove the table's address pins from a register.

The compare cycle now registers the split decision (`go_left_a`) and both candidate children (`left_a`, `right_a`, heap 2i + 1 and 2i + 2), and the address cycle picks one with a LUT4 per bit on its way to the table and to `slot_b`. A new query gets heap 0 on both sides and a query held at its leaf its own heap, so the decision is ignored for them. The ring keeps its three cycles and every query takes the same turns as before, so the batch cycle counts of `gen_cases.py` and the specification are unchanged. The cost is 3 LUT4 and 10 flip-flops a lane in `ooc_lane_front`.

`ooc_lane_front` before and after, routed Fmax in MHz, with the worst slack of the locator compare at 120 MHz (node or query register into the ring before, into `go_left_a` after):

| Change | Seed 1 | Seed 2 | Seed 3 | Compare slack, seeds 1 / 2 / 3 (ns) |
|---|---|---|---|---|
| before | 134.30 | 137.10 | 138.03 | 0.887 / 1.039 / 1.088 |
| child select in the address cycle | 191.98 | 196.35 | 190.66 | 3.422 / 3.449 / 3.194 |

The compare path fell from 2.61 ns of logic and 4.83 ns of routing (seed 1) to 1.92 ns and 2.99 ns. The worst path of the lane front is now the block RAM's clock-to-output into the node register (4.26 ns logic, 0.95 ns routing).

The whole `search_core` with the change came out at 126.07, 126.37 and 133.40 MHz on seeds 1 to 3, all passing 120 MHz. The locator compare into `go_left_a` is the worst path of seed 2 (0.420 ns of slack at 120 MHz, 2.71 ns logic and 5.21 ns routing) and has 1.540 and 1.215 ns on seeds 1 and 3, where a store read (seed 1) and the sequencer's reserve check (seed 3) are worst. In the core, Yosys maps the dimension select to two LUT4 levels ahead of the carry chain and the signed result to two LUT4 levels behind it, against one and one in `ooc_lane_front`. The next step here, if the full chip needs it, is an unsigned compare with both sign bits inverted, which leaves the carry out as the result. On the parent commit the core's seed 2 came out at 128.87 MHz, with the old form of this class worst (0.573 ns, node register into `slot_a`, 2.56 ns logic and 5.20 ns routing), so in the whole core the change gained nothing on that seed. Seeds 1 and 3 were not placed again on the parent commit.

`tests/unit/search/run_tests.sh tiny mid` passes (9 passed, 0 failed), and so do the top-level cases scan_basic, build_swap and radius_mixed in Verilator (33,801 checks, 0 failed). With the two candidates swapped in a copy of the locator, tb_search_core fails the tiny suite (4 passed, 7 failed). The full-chip seeds were not routed again with this change.

## Not checked

Timing to and from the ports of each harness is not constrained out of context. The whole core was placed alone, not with the builder, network and memory units around it. Hold time and the other seeds were not examined.
