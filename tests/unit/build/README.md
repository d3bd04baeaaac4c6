# tree_builder unit tests

The testbench builds a tile with `tree_builder` and compares every node table
entry, every store word and every index table entry of the target copy with the
model's tree (`knnmodel.tree.build_tree` with the specified split rule,
`widest_gap_split`, window 4). It also checks that every store and index location
of the copy is written exactly once, that the other copy is never written, that
no port is active in reset and that the first command is taken in the first cycle
after reset.

The sort-run memory (`sort_run_memory.v`) stands in for the SDRAM and its DMA
behind the three FIFO ports. It holds the tile area at three words a point (or
four with `TILE_STRIDE = 4`), stalls at random, limits the byte rate, and flags any
request outside the tile or the sort-run buffers. With `ASYNC_FIFOS` defined it
runs on a 125 MHz clock behind `rtl/common/async_fifo.v`, which only Verilator
can elaborate at present.

```
python3 tests/unit/build/run_tests.py          # all cases, about 10 minutes
python3 tests/unit/build/run_tests.py --quick  # without the 16,384-point tiles
```

`gen_cases.py` writes the cases into `build/build/cases/`. The runner fails on
any case that does not end in PASS, and it also runs three copies of one case
with a corrupted node, store word and index entry, which must end in FAIL.

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | case directory from `gen_cases.py` |
| `+stall=P` | stall each FIFO port and the memory P percent of cycles |
| `+rate=R` | limit the memory to R MB/s (720 is one record a cycle at 90 MHz) |
| `+abort_at=C` | abort the first build after C cycles together with a memory reset, then build again |
| `+hang_at=C` | stop the memory after C cycles, expect TIMEOUT, reset the memory and build again |
| `+twice` | run one complete build before the checked one |
