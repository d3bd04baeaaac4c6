# Out-of-context runs of the network unit

We place `net_top` alone on the LFE5U-85F and ask every clock to close at 167 MHz, a third above io_clk's 125 MHz, as the search units are placed in their own record. The runs follow two io_clk path classes that were thin on the routed chip. The first is the command FIFO's hold through the message router into the frame parser, which missed io_clk at 121.55 MHz on seed 3 of release 1.0.1. The second is the message queue's block RAM output into the transmit slice.

## Harness

`tests/unit/net/run_ooc.sh` synthesizes rtl/net and rtl/common with `synth_ecp5 -nowidelut -top net_top` and then runs, for seeds 1, 2 and 3 side by side,

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/net/ooc/net_top.json \
    --freq 167 --placer static --seed S --write build/net/ooc/seedS/placed.json \
    --post-route flow/route_delays.py --report build/net/ooc/seedS/report.json --detailed-timing-report
```

It fails if a seed does not route or any clock misses 167 MHz. The DELAYG, IDDRX1F and ODDRX1F cells of the RGMII pins must sit on package pins, which an out-of-context run does not have, so `tests/unit/net/ooc_rgmii_cells.v` stands in for the two pin-cell modules with registers on the same clocks. The pin timing is therefore not part of these runs. The paths below were read with `scripts/timing_paths.py build/net/ooc/seedS --clock io_clk --count 6000`, which lists the worst path of each endpoint (about 6,030 io_clk endpoints). Tools were Yosys 0.69 and nextpnr-0.11.1.

## Command FIFO hold

The FIFO's hold is an OR of its reset handshake registers, and it reached the parser's state through the router's `pay_ready`. The router now registers it (`cmd_held_seen`), so the hold ends at one router flop. The router then sees a hold a cycle late and can offer a byte in the cycle the hold rises. The FIFO drops a write while it is held, and the hold's pointer reset has already emptied the bytes of that command written before, so the command is lost whatever happens next. The router must drain the rest of it, because writing the tail after the hold would hand ctrl a command without its head. A command of which no byte has been offered goes back to WAIT and is sent whole once the hold ends.

`tests/unit/net/tb_command_hold.v` connects the router and the command FIFO as net_top does and moves a lone ctrl reset across a 12-byte command and the 6-byte command behind it. In 56 trials the hold rises from 4 cycles before the first command arrives to 19 cycles after, and the testbench fails if any distance from 2 before to 15 after is missed. Each trial checks that ctrl only receives whole commands in order, none of them cut by the hold, and that every command with no byte offered by the cycle the hold rose arrives afterwards. We ran it on four routers.

| Router | Checks failed (of 171) | Failing case |
|---|---|---|
| committed (raw hold) | 3 | hold rising in the first COMMAND cycle: the command is dropped although none of it reached the FIFO |
| hold registered alone | 2 | hold rising in the last WAIT cycle: the router enters COMMAND, sees the hold and drops the whole command |
| registered, always back to WAIT | 23 | the tails of cut commands reach ctrl |
| registered, with the drain and the return to WAIT | 0 | |

No case of the top-level testbench reaches this cycle. With a monitor added to a scratch copy of the router, the 28 CI cases in Verilator raised the hold 10 times (in reset_io, reset_ctrl, pll_a_lock, refusal_then_io_reset, waiting_batch_survives_io_reset and aborted_build_leaves_old_tile), every time with the router's own reset copy asserted. On the chip every hold starts with an io reset, because rst_ctrl also feeds io's reset synchronizer, and the router's copy and the FIFO's copy assert on the same edge. Only a lone ctrl reset of net_top, as the unit testbenches apply it, or copies that catch the asynchronous assertion on different edges, leave the router running when the hold rises.

## Message queue output

The message bytes went from the DP16KD's output (4.26 ns clock-to-output without its output register) through the arbiter's payload select, the builder's byte select and the slice's input select into `transmit_slice`. Yosys maps a RAM only without its output register, so `async_fifo` has a parameter `OUTPUT_REGISTER` that adds a fabric register after the RAM's read register. The read register holds its entry while the output register is full, so the RAM output drives only the output register's data inputs and the FIFO still moves one entry a cycle. `frame_queue` passes it on as `DATA_OUTPUT_REGISTER` to its byte FIFO, and only the message queue sets it. `rd_level` counts the extra entry. The first byte of a frame reaches `rd_valid` one cycle later than before, which the arbiter does not see because the builder sends 42 header bytes before the payload. `tb_frame_queue` runs with and without the register and passes 13 of 13 checks each way. A copy whose output register is not cleared by a reset fails 3 checks, and one whose RAM stage overwrites a full output register stops on the watchdog with 5 failed.

## Results

Routed Fmax in MHz against 167 MHz.

| Run | Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|
| before | 1 | 162.23 | 149.84 | 168.95 | 201.90 |
| before | 2 | 184.06 | 142.37 | 172.92 | 201.65 |
| before | 3 | 165.95 | 145.48 | 154.11 | 188.96 |
| after | 1 | 185.94 | 150.08 | 180.93 | 192.57 |
| after | 2 | 184.13 | 149.59 | 162.23 | 190.01 |
| after | 3 | 187.79 | 158.00 | 179.95 | 189.65 |

Worst slack of the two classes at 167 MHz (5.988 ns), and the rank of that endpoint among the io_clk endpoints.

| Class | Seed | Before | After |
|---|---|---|---|
| command FIFO hold into the parser | 1 | 0.837 ns, rank 137 | no path |
| | 2 | 1.053 ns, rank 192 | no path |
| | 3 | 0.659 ns, rank 148 | no path |
| message queue RAM into the transmit slice | 1 | -0.686 ns, rank 1 | no path |
| | 2 | -1.036 ns, rank 1 | no path |
| | 3 | -0.886 ns, rank 1 | no path |

After the change the hold ends at `router.cmd_held_seen` with 4.45 to 4.62 ns of slack, and no parser endpoint has its worst path from the hold or from that flop. The message RAM now ends at the output register with 0.46 to 0.90 ns of slack (4.26 ns of clock-to-output and 0.83 to 1.26 ns of routing), and on seed 1 the output register's worst path into the transmit slice has 1.555 ns. On seeds 2 and 3 no transmit slice endpoint has its worst path from the message queue. Out of context the hold was never near the top, because the placer keeps the unit together. On the chip it was the worst io_clk path because the FIFO's handshake registers were placed toward the control domain.

```
before, seed 2, worst io_clk path
Info:   clk-to-q  4.26  4.26 Source message_queue.data_fifo.mem.0.0.DOB4
Info:    routing  0.81  5.07 Net build_data_LUT4_Z_1_D_LUT4_Z_1_D[0] (46,46) -> (46,43)
Info:      logic  0.18  6.91 Source build_last_LUT4_D_Z_LUT4_Z_5.F
Info: 4.80 ns logic, 2.22 ns routing

after, seed 1
| 0.842 | message_queue.data_fifo.mem.0.0 | message_queue.data_fifo.output_register.stage_data_TRELLIS_FF_Q_2.M | 4.26 / 0.88 | (71,46) | (70,49) |
| 4.616 | command_fifo.sync_wr_ack_back.stage2_TRELLIS_FF_Q | router.cmd_held_seen_TRELLIS_FF_Q.DI | 0.57 / 0.80 | (53,53) | (54,53) |
```

## Not met

net_top does not reach 167 MHz out of context on any seed, before or after, for reasons outside these two classes. io_clk is now limited by these paths:

| Seed | Worst io_clk path | Slack |
|---|---|---|
| 1 | `rx_queue.data_fifo` RAM into `router.command_type` (4.62 / 2.04 ns) | -0.675 ns |
| 2 | `parser.header` into `parser.length_ok` (2.58 / 4.10 ns) | -0.697 ns |
| 3 | `rx_queue.data_fifo` RAM into `router.command_type` (4.62 / 1.71 ns) | -0.341 ns |

The receive queue's RAM output into the router, the command FIFO's write data and the upload slice is the same kind of path as the message queue's, and it fails on every seed. Seeds 1 and 3 also fail on the fan-out of the result queue's registered held flag and of its descriptor FIFO's output. core_clk missed on seed 2 after the change (162.23 MHz) and on seed 3 before it (154.11 MHz), both on the result queue's write pointers into its RAMs. We did not change these.

## Not run

- Place and route of the whole chip with these changes (`make pnr-seeds`), so the in-chip figure of either class has not been measured.
- Hold analysis of the out-of-context runs, and seeds other than 1 to 3.
- The output register on the receive or result queue.
- The long top-level cases. The CI set of the top-level testbench passed in Verilator (277,411 checks, no failure).

## Descriptor FIFO take

On the trial routing of the new floorplan the worst io_clk paths of seeds 1 and 3 ran from the result queue's descriptor FIFO output (`out_valid`) through the arbiter's choice and accept back into `res_desc_ready`, and from there into the FIFO's fetch term, which enables the 31 descriptor flops, the read pointer and its gray copy. The last two hops (1.66 ns to the fetch LUT and 1.00 ns of fan-out to the enables) were spent after the arbiter's grant logic had already taken most of the cycle.

```
-0.329 | net.result_queue.desc_fifo.out_valid_TRELLIS_FF_Q | net.result_queue.desc_fifo.out_data_TRELLIS_FF_Q_22.CE | 1.48 / 6.85 | (16,18) | (16,27)   seed 1
-0.059 | net.result_queue.desc_fifo.out_valid_TRELLIS_FF_Q | net.result_queue.desc_fifo.out_data_TRELLIS_FF_Q_14.CE | 1.48 / 6.58 | (15,41) | (14,20)   seed 3
```

`async_fifo` now has a parameter `REGISTERED_TAKE`. With it set, the reader's take goes into one flop (`registered_take.taken`), and the FIFO lets the entry go a cycle later, so every enable of the read side comes from registers of the FIFO itself. The taken entry is hidden from the reader for that cycle, so `rd_valid` is low in the cycle after each take and `rd_level` no longer counts it. `frame_queue` passes the parameter on to its descriptor FIFO as `DESC_REGISTERED_TAKE`, and net_top sets it on the result and message queues. The message queue needs it too, because the arbiter decides both takes from both queues' descriptors. With the result queue alone changed, seed 3 still failed into the message queue's descriptor enables at -0.157 ns. The arbiter does not see the gap, because it holds the grant for the whole frame and chooses again only three cycles after the frame's last byte read, and the builder reads no payload byte in its DECIDE cycle. With the parameter left at 0 the FIFO is unchanged: a Yosys equivalence check (`equiv_make`, `equiv_simple -seq 3`, `equiv_induct -seq 3`) of the old and new `async_fifo` proved four parameter sets equal (plain, output register without full check, descriptor-like, framed), and it found two unproven cells when the new one had `REGISTERED_TAKE = 1`.

`tb_frame_queue` runs a third time with the registered take and passes 19 of 19 checks. Its added check counts descriptors shown in the cycle after a take. A copy that does not hide the taken entry fails that check. A copy whose take flop ignores its own gap cycle passes, because no reader of the testbench or of net_top raises ready in that cycle.

Routed Fmax in MHz against 167 MHz, with the same harness and tools.

| Run | Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|
| before | 1 | 197.39 | 154.87 | 179.99 | 194.78 |
| before | 2 | 182.58 | 145.65 | 183.39 | 174.70 |
| before | 3 | 180.80 | 151.54 | 189.32 | 205.51 |
| after | 1 | 166.81 | 151.93 | 179.99 | 197.55 |
| after | 2 | 168.66 | 155.11 | 195.73 | 189.75 |
| after | 3 | 194.55 | 148.28 | 183.32 | 194.29 |

Worst slack at 167 MHz (5.988 ns) into the descriptor FIFOs' read enables (`out_data`, `rd_bin`, `rd_gray` and `out_valid`), and into the new take flops.

| Seed | Result queue, before | Result queue, after | Message queue, before | Message queue, after | Take flops, after |
|---|---|---|---|---|---|
| 1 | -0.154 ns | 1.143 ns | 0.565 ns | 1.924 ns | 0.709 ns |
| 2 | -0.364 ns | 1.621 ns | 0.261 ns | 2.148 ns | 1.362 ns |
| 3 | -0.611 ns | 2.059 ns | 0.329 ns | 1.536 ns | 1.359 ns |

io_clk still misses 167 MHz on every seed, limited by the result queue's read pointer into the arbiter's `res_level_seen` (-0.46 to -0.76 ns), which this change does not touch. The arbiter's own accept still fans out to its grant, the word unpacker's `count_next` and `count_byte`, the sent and dropped strobes and the builder's frame fields, and `count_next` reached -0.431 ns on seed 1. We also tried registering the word unpacker's take before it loads `count_next` and `count_byte`, which relies on the builder's DECIDE cycle. The one flop left on the accept then had -0.012, -0.344 and 0.635 ns on seeds 1 to 3, against 0.748, 0.616 and 0.788 ns for the enables before any change, so it bought nothing in these placements and was left out. rx_clk missed by 0.007 ns on seed 1 on the receive queue's write side, whose logic did not change.

Not run for this change: place and route of the whole chip (`make pnr-seeds`), hold analysis out of context, and the top-level cases other than scan_basic, core_reset_with_results_queued and radius_abort_short_frames, which passed in Verilator (62,351 checks, no failure).

