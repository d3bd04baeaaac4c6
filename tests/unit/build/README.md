# tree_builder unit tests

The testbench builds a tile with `tree_builder` and compares every node table
entry, every store word and every index table entry of the target copy with the
model's tree (`knnmodel.tree.build_tree`, window 4). The cases without a prefix
use the specified split rule (`widest_gap_split`) on a builder with
`SPLIT_RULE = 0`, and the `layer_` cases use the layer rule (`LayerSplit()` with its defaults,
the sort budget included) on a builder with `SPLIT_RULE = 1`. The `unbounded_`
case is the layer rule without the budget, which the builder must not match. The
testbench also checks that every store and index location of the copy is written
exactly once, that the other copy is never written, that no port is active in
reset, that no done follows an abort in the next cycle, and that the first
command is taken in the first cycle after reset.

`tb_run_writer.v` drives `run_writer` alone. It resets the writer in the cycle
after the 32nd record of a block has gone into the write FIFO, before the block's
write request is raised, and then checks that the writer stays idle with no
request, busy or record, and that the next run writes its blocks of 32 and 8
records in order. The runner builds it in Icarus and Verilator beside the builder
testbench.

The sort-run memory (`sort_run_memory.v`) stands in for the SDRAM and its DMA
behind the three FIFO ports. It holds the tile area at three words a point (or
four with `TILE_STRIDE = 4`), stalls at random, limits the byte rate, and flags
any request outside the tile or the sort-run buffers. With `+scan=R` it also
serves R MB/s of scan reads in bursts of 32 points ahead of the builder, out of
the same byte rate. With `ASYNC_FIFOS` defined it runs on a 125 MHz clock behind
`rtl/common/async_fifo.v`, which only Verilator can elaborate at present.

```
python3 tests/unit/build/run_tests.py          # all cases
python3 tests/unit/build/run_tests.py --quick  # without the 16,384-point tiles
python3 tests/unit/build/run_tests.py --jobs 3 --out build/mine
```

`gen_cases.py` writes the cases into `build/build/cases/`, or under `--out`. The runner fails on
any case that does not end in PASS, and it also runs copies of two cases with a
corrupted node, store word or index entry, which must end in FAIL.

For a layer case the README in its directory counts how the model decided each
node: by the gap search (`gap`), at a layer edge (`edge`), by sorting again on the
next dimension (`next`, one count a sort), by the gap search after all three
dimensions failed and the node went back to its widest (`widest`), or by the gap
search because the sort budget could not cover another sort (`budget`). The floor,
shelf, duplicate, equal and geometric cases are there to reach the last four.
For example `layer_n2000_d7` has 87 gap, 26 edge, 32 next and 14 widest,
`layer_n3000_d4_equal` has 7 next, 3 widest and 12 budget, and the warehouse tile
`layer_n16384_d6_scene` has 4 next.

The 16,384-point layer cases are also timed at the builder's planned share
(`+rate=107`) and beside scan reads at the link's k = 1 rate (`+rate=172 +scan=72`,
which leaves the builder at most 100 MB/s). The all-equal, geometric and floor tiles
at depth 6 and the twelve-shelf tile at depth 8 each spend the whole budget.

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | case directory from `gen_cases.py` |
| `+stall=P` | stall each FIFO port and the memory P percent of cycles |
| `+rate=R` | limit the memory to R MB/s (720 is one record a cycle at 90 MHz) |
| `+scan=R` | serve R MB/s of scan reads ahead of the builder, within the `+rate` limit |
| `+abort_at=C` | abort the first build after C cycles together with a memory reset, then build again |
| `+hang_at=C` | stop the memory after C cycles, expect TIMEOUT, reset the memory and build again |
| `+twice` | run one complete build before the checked one |
| `+abort_late` | run one complete build, then the same build aborted in the cycle before its done (use `+stall=0`), then the checked one |
