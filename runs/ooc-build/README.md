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
