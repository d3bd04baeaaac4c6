# The build abort into the merge tree

The first routed images of the narrow sdram region floorplan (RTL of 3fdbfcf with
the packer's registered sequence flags) missed core_clk on seed 1 by one path
class. Every one of the clock's 20 worst paths starts at core_control's build
abort flag and ends on a clock enable or reset of the merge tree's candidate key:

```
core_clk: period 11.111 ns, 65559 endpoints, 2 failing
| -0.266 | control.build_abort_TRELLIS_FF_Q | builder.multiway.candidate_key_TRELLIS_FF_Q.LSR | 1.94 / 9.44 | (41,19) | (104,50) |
| -0.047 | control.build_abort_TRELLIS_FF_Q | builder.multiway.candidate_key_TRELLIS_FF_Q_10.CE | 1.47 / 9.68 | (41,19) | (105,53) |
```

The same flag starts 1,428 of the clock's worst 4,000 paths. tree_builder used
the abort directly in its reset (`rst_core || abort`), so one flop beside the
control unit drove the synchronous reset of every register of the builder, 63
columns away and across the whole builder region. The builder's own reset copy
drives the same registers and was not among the worst 4,000 on that image.

## Fix

tree_builder now registers the abort (`abort_held`) and resets its control and
engines from that register, which the placer can put among the flops it drives.
The builder reacts one cycle later, so a done that build_control raises in that
cycle is held back at the port. core_control already drops a done that arrives
with its abort, and it sends an abort only while no build command is held, so the
next build command reaches the builder no earlier than two cycles after the
abort, when the builder is already in reset. Seen from its ports, the builder
behaves as if the abort had arrived one cycle later, which is a legal timing of
the same command, with the one done in between dropped as before.

The builder's unit testbench gained a check that no done follows an abort in the
next cycle, and a mode (`+abort_late`, with no stalls) that runs a build, then the
same build aborted in the cycle before its done, and expects exactly one held
done. With the hold removed from the port (`assign done = control_done`) the
check fails:

```
FAIL: done in the cycle after an abort at cycle 38286
FAIL: 0 dones held back by the late abort, expected 1
```

## Results

| Run | Result |
|---|---|
| `tests/unit/build/run_tests.py --quick` | 80 of 80 as expected, the three `+abort_late` jobs included |
| `tests/unit/core/run.sh` | 34 passed, 0 failed |
| `make lint` | clean |
| `scripts/run_tb.sh --sim verilator` on build_swap, reset_core, build_timeout_with_results_queued, abort_timeout_then_build_and_batch, aborted_build_leaves_old_tile, done_crosses_cancel, radius_abort_short_frames, radius_abort_timeout, late_start_after_build_timeout, reset_io and link_loss | all passed, 194,278 checks with the self-tests |
| `make reset-tree` | rst_core drives 6 reset copies and 1 synchronizer, nothing else |

The builder alone, with `SPLIT_RULE = 1`, placed and routed out of context as in
the builder's out-of-context record (120 MHz target, static placer, nextpnr-0.11.1).
The abort is a port there, so the old path is not timed, and the figures show only
that the register does not limit the builder:

| Seed | Before | After | Worst path from `abort_held`, slack at 120 MHz |
|---|---|---|---|
| 1 | 131.5 MHz | 125.2 MHz | 2.986 ns, into `multiway.taken` CE |
| 2 | 128.1 MHz | 127.8 MHz | 2.631 ns, into `multiway.taken` CE |
| 3 | 121.9 MHz | 110.5 MHz | 1.786 ns, into `multiway.taken` CE |

After the change, seed 3 misses 120 MHz on `merger.out_valid` into the LSR of
`merger.open_b` (-0.716 ns, 2.30 ns logic and 6.75 ns routing), a path that does
not pass the abort register. Before the change the worst path into the same LSR
had 1.142 ns on seed 1 and 1.180 ns on seed 2. We did not find why this seed
spreads run_merger further, and the builder still meets 90 MHz on every seed.

## Not run

The full image has not been placed and routed with this change, so its slack on
the four seeds of `make pnr-seeds` is still open. The builder's full unit tests
(without `--quick`) and the long top-level cases were not run either.
