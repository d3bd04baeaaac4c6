# Receive reset and frame verdict out of the queue's write logic

The worst rx_clk path of every routed seed of releases 1.1 and 1.1.1 ended in the
receive queue's write logic. On 3af8898 it started at rst_rx and ended at a write
enable of the descriptor FIFO's distributed RAM, and on seed 2 of 3fdbfcf it
started at the MAC's error flag and ended at its commit register:

    -0.296 | net.rst_rx_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.1$DPRAM_COMB3.WRE | 2.10 / 6.19 | (30,49) | (5,31)   3af8898 seed 2
     0.386 | net.rx_queue.data_fifo.wr_rst_TRELLIS_FF_Q | net.rx_queue.desc_fifo.mem.0.4$DPRAM_COMB3.WRE | 2.28 / 5.33 | (7,18) | (7,15)   3af8898 seed 1
    -0.995 | net.rx_mac.error_seen_TRELLIS_FF_Q | net.rx_mac.wr_commit_TRELLIS_FF_Q.DI | 1.48 / 7.52 | (36,90) | (14,14)   3fdbfcf seed 2

## Cause

The MAC's rewind was `rst_rx || bad_frame`, so the rx reset net, which fans out
to every rx flop, reached the queue's descriptor push through one more LUT and
2.18 ns of routing on seed 2 of 3af8898. In the queue the push passed the hold
flags of both FIFOs and the frame count, and each FIFO then gated the write again
with its own full compare, a subtraction of the two pointers on a carry chain.
The queue never needs that compare, because it takes a byte only while both FIFOs
show three free entries in a view at most two writes old. The commit register took
the whole verdict in one cycle: the 32-bit CRC compare, the error flag, both length
limits and the queue's ready for the last byte.

## Why the registered reset rewind failed tb_mac_rx

An earlier attempt took the reset's rewind from a register of its own and left
the commit as it was. tb_mac_rx then failed 6 of 12 checks, every one of them a
"dropped" check (63-byte, 1,523-byte, bad FCS, RX_ER and both refused bytes). The
testbench counts a rewind as a rejected frame whenever rst_rx is low in the same
cycle. The registered rewind lasts one cycle past the power-on reset, so that cycle
was counted as a rejected frame and every later count was one too high. No frame
was dropped or cut: the commits, the lengths and the data were right, and the
checks of the reset in mid-frame and of the frame after it passed.

The attempt did change one case that the testbench did not have. With the rewind
a cycle later and the commit not, a frame whose commit falls in the first cycle of
a reset is kept, where the design drops it (the commit and the rewind meet and the
queue discards the frame). The new sweep below fails on that version (24 of 25).

## Fix

- mac_rx registers the verdict one cycle after the frame end (`ending` and its
  five flags) and drives commit, rewind and the counter pulses from it a cycle
  later. The reset sets the rewind register itself, so the rewind lasts from the
  second cycle of the reset to the first cycle after it. The MAC writes nothing in
  those cycles, and the next frame's first byte comes six cycles after the release
  at the earliest. Commit and reset rewind both move by one cycle, so every frame
  is kept, dropped and counted as before, which the tests below check. The
  counter pulses take no reset, so a frame whose verdict is out when the reset
  arrives is still counted.
- async_fifo has a parameter FULL_CHECK (default 1). With 0 the full compare is
  left out of wr_ready. frame_queue sets it on both its FIFOs, in every instance
  (receive, message and result queues), because the room rule holds for each.
- async_fifo computes its free count as one subtraction, DEPTH + rd - wr with the
  top bit flipped. Without the full compare Yosys had merged the two subtractions
  into 28 more LUTs per 4,096-entry FIFO.

## Tests

| Run | Before | After |
|---|---|---|
| tb_mac_rx (Icarus and Verilator) | 12 passed | 25 passed |
| tb_mac_rx on the earlier attempt's MAC, old and new testbench | 6 passed, 6 failed | 24 passed, 1 failed (reset at the frame end) |
| tb_frame_queue, both register settings | 13 passed | 18 passed |
| tests/unit/net/run.sh | 15 passed | 15 passed |
| tests/unit/mem/run.sh (its FIFOs keep the full compare) | not run | 45 passed |
| make lint | pass | pass |
| make tb-verilator (CI set, 2 jobs) | not run | 37 cases, 422,773 checks passed, receipts 215 passed |
| make four-state | not run | scan_basic 3,764 passed, 0 unknown values, planted X caught |

The new tb_mac_rx checks move a 3-cycle reset from the cycle the carrier drops to
three cycles later (the frame is dropped for 0 and 1, kept for 2 and 3, and counted
as good from 1 on), send a frame whose SFD and one whose first preamble byte is in
the first cycle after a reset, and cut a frame with a one-cycle reset. They pass on
the MAC of 3fdbfcf as well. A MAC whose reset does not rewind fails 7 of the 25
checks.

A scratch testbench, not kept in tests/, ran the MAC of 3fdbfcf and the new one
side by side on 3,000 random frames (40 to 1,539 bytes, bad FCS, RX_ER, 1 to 8
preamble bytes, gaps of 0 to 13 cycles, a refused byte in about one cycle of
4,000) with 1,431 random resets of 1 to 5 cycles. Each MAC fed its own model of
the queue. Both committed the same 1,168 frames with the same lengths and bytes,
wrote the same bytes in the same cycles, and gave the same counts (1,170 good, 339
FCS errors, 9 too long, 127 too short, 178 overflows). Two good frames were dropped
by a reset that met their commit, in both. With the earlier attempt's MAC in place
of the new one, 1,170 frames were committed.

tb_frame_queue now offers a byte in every cycle to a stopped reader, first as
one-byte frames into the 16-entry descriptor FIFO (17 taken, one of them in the
output register) and then as 256-byte frames into the 2,048-byte data FIFO
(2,049 taken, 2,050 with the data output register), and reads everything back. A
monitor fails the run if any FIFO of the three queues is offered a write while
its free count is zero. With the room rule asking for two free entries instead of
three, 8 of 18 checks fail, the monitor's among them.

## Out of context

`tests/unit/net/run_ooc.sh` at 167 MHz, routed Fmax in MHz. Before is commit
1340fe0, whose RTL is that of 3fdbfcf, and after is the change.

| Run | Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|
| before | 1 | 160.59 (not met) | 164.20 (not met) | 176.71 | 194.70 |
| before | 2 | 175.96 | 171.56 | 159.13 (not met) | 175.16 |
| before | 3 | 173.01 | 179.95 | 168.52 | 202.55 |
| after | 1 | 177.43 | 148.24 (not met) | 169.43 | 211.64 |
| after | 2 | 210.04 | 161.13 (not met) | 183.49 | 193.80 |
| after | 3 | 194.10 | 156.96 (not met) | 207.38 | 192.79 |

Before, the worst rx_clk path of every seed was the data FIFO's write pointer
through its full compare into its block RAM's write enable (-0.239 ns on seed 1).
After, it is a hold flag of the receive queue into the descriptor RAM's write data
or enable, through the hold OR, the push and the frame count (0.352, 1.227 and
0.836 ns at 5.988 ns). The out-of-context netlist of net_top has 614 CCU2C,
1,953 LUT4 and 5,037 flip-flops against 649, 1,947 and 5,030, and the synthesis
in tests/unit/net/run.sh gives 614, 1,916 and 5,011 against 649, 1,951 and 5,004.

io_clk is lower on all three seeds after the change. Its worst paths are the
result queue's descriptor output register enables (-0.758 ns, seed 1), the parser's
header into length_ok (-0.218 and -0.383 ns) and the builder's remaining count,
all on the read side or in io units, which the change does not touch. These classes
are listed in runs/ooc-net ("Not met"). A first run
with the full compare removed but the old free count gave io_clk 162.58, 167.64
and 168.52 MHz on the same seeds, so we read the spread as placement, but the io
paths were not compared endpoint by endpoint.

## Place and route, seed 2

`make pnr SEED=2` on the change has not finished. The static placer ended with
its estimate of rx_clk at 141.26 MHz, against 82.37 MHz at the same point of seed 2
of 3fdbfcf and 106.89 MHz of 3af8898, and io_clk at 104.05 and core_clk at 88.23
MHz. That is the placer's estimate, before routing, and it has been far from the
routed figure before (103.87 against 145.20 MHz on seed 1 of 3fdbfcf). The router
ran slower than on the release run, with 88,000 overused wires after 45 minutes
against 34,000, so it was let run past the flow's 90-minute bound by hand. No
routed figure is recorded here.

## Not run and open

- No seed of the whole chip has been routed with the change, and the long
  top-level cases and the gate-level smoke test were not run.
- Hold out of context, which timing_paths.py does not check on fabric-routed
  clocks.
- The receive queue's hold flags still reach the descriptor RAM's write enable
  and write data, through five levels of logic, or four and the frame count's
  carry chain, out of context.
