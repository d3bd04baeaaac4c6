# Clock crossings of the routed images

We listed every clock crossing of the first full place and route (the tree of
commit b8f67f7 with the memory unit's changes then in progress, seed 1, place and
route folder `dfd62ffec2eeb67c-seed1`) and checked each one against the
synchronizer cells of rtl/common:

    python3 scripts/crossings.py build/pnr/dfd62ffec2eeb67c-seed1

The script reads the routed netlist (`placed.json`) and nextpnr's detailed
timing report (`report.json`). A crossing is any register, block RAM port or I/O
register input whose value comes, through combinational cells, from a cell on
another clock or from an input pin of another clock. The clocks fall into five
domains: rx (phy_rxc), io (io_clk and the SDRAM clock), core, ctrl and the
25 MHz reference. Each crossing must enter the first stage of a sync_bits, the
chain of a reset_sync, the register that samples a cdc_bus held bus, or the read
side of an async_fifo memory. Only the FIFO read may pass logic on the way, and a
reset_sync may take an OR of reset requests.

Two further cases pass. Synthesis may fold the sampling enable of a held bus into
the data, as a 2:1 multiplexer in front of the sampling register. Such a LUT is
accepted when exactly one of its inputs comes from the source domain, and that
input is the held bit itself, while every other input comes from the destination
domain (the enable and the register's own output). It cannot combine two foreign
bits, and the enable only selects the held bit once it is stable. The script lists
these bits as "enable folded" and names the LUT. A LUT with two or more foreign
inputs is still an error. A DCCA is treated as a buffer whose output is in the
domain of its input, so the io and core resets on their global nets are
same-domain paths. A DCCA fed from another domain is still a crossing, and is
reported wherever its output is sampled without a synchronizer.

The delays are the arrival times that nextpnr reports at the synchronizer input,
counted from the launching clock edge, so they include clock-to-out, routing and
any logic. Every group is held to one period of its destination clock, except a
gray pointer, which is held to the shorter of its source and destination periods
because it can step on every source edge. Gray pointers, held buses and other
multi-bit groups are judged by their skew (the latest arrival against the
earliest), and single bits and reset synchronizers by their largest arrival. A
FIFO memory has no routed bound because the pointers keep its data stable.

For every reset synchronizer the script also prints the arrival, the routed delay
(the largest sum of routed net delays on a path from the foreign register, taken
from `route_delays.json`)
and the number of destination cycles the arrival spans. The release of a reset
request is retimed by the later stages of the chain, so a path longer than one
period only moves the release by a cycle. We still hold every reset synchronizer
to one destination period, as the project's rule.

## Result

    FAIL: 126 crossing groups, 124 within bound, 2 over bound or unchecked, 2 crossing errors

| Kind | Groups | Pass | Worst figure | Bound |
|---|---|---|---|---|
| Gray pointer (async_fifo) | 22 | 22 | 0.689 ns skew (mem.run_read_fifo.sync_wr_ptr) | 11.111 ns |
| Held bus (cdc_bus) | 5 | 5 | 1.320 ns skew (core_command_crossing, 334 bits) | 11.111 ns |
| Snapshot (value_snapshot) | 5 | 5 | 2.540 ns skew (core_counters.crossing) | 20.000 ns |
| Level bits (sync_bits) | 74 | 74 | 7.504 ns (core_counters.crossing.crossing.sync_dst_rst) | 11.111 ns |
| Reset synchronizer | 9 | 7 | 8.458 ns (net.rx_queue_reset) | 8.000 ns |
| FIFO memory read | 11 | 11 | held by the pointers | |

No register samples another domain's value without a synchronizer. Two bits of
one held bus pass a LUT, and two reset synchronizers in the rx domain are reached
later than one rx period.

## Held bus through a LUT

Bits 33 and 34 of the claim bus from ctrl into io are not sampled straight from
the held register:

    ERROR mem.claim_crossing.armed_LUT4_A_Z_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_1.DI (io): combinational logic
          (mem.claim_crossing.armed_LUT4_A_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z) between mem.claim_crossing.held_TRELLIS_FF_Q_33
    ERROR mem.claim_crossing.armed_LUT4_A_Z_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.DI (io): combinational logic
          (mem.claim_crossing.armed_LUT4_A_Z_LUT4_C_Z_LUT4_D) between mem.claim_crossing.held_TRELLIS_FF_Q_34

Both LUTs have INITVAL 1100110011110000, a 2:1 multiplexer that selects the held
bit (input B) or the register's own output (input C) under an io-domain enable
(input D). Synthesis folded the sampling enable into the data path for these two
bits instead of using the flip-flop's CE. The select is in the destination domain
and the held bit is stable whenever it is selected, so the multiplexer should not
pass a glitch into a sampled value. It still breaks the rule that a held bus
reaches its register directly, and the check counts it as an error. The RTL was
not changed. Keeping the synthesis from merging the enable (for example with a
keep attribute on the sampled register input) is the likely fix.

We later ran the script with the enable-folded rule on this image again. The two
bits are now listed as enable folded, and the claim bus group fails its bound
instead:

    mem.claim_crossing  held bus  ctrl  io  37  9.422  8.710  8.000  FAIL (enable folded on 2 bits, 2 with destination paths under the source label)

The report lists each of the two registers twice under the ctrl clock, once with
a latest arrival of 1.267 ns (1.975 ns for the other bit) and once with 9.422 ns
and an earliest arrival near 0.9 ns. We read the second entry as io-domain paths
through the enable and the register's own output, which nextpnr labels with the
launch clock of the LUT's output net. The held bit is the LUT's only ctrl input,
and 0.9 ns fits the register's own loop. The script cannot tell the two entries
apart, so it keeps the larger and says so in the row. The failure is most likely
caused by the label, but it stays a failure of the check.

## Reset synchronizers over one rx period

| Group | From | Path | Arrival | Bound |
|---|---|---|---|---|
| net.rx_queue_reset | last stage of reset_io (rst_io) at (118,45) | straight to the chain at (3,86) | 8.458 ns | 8.000 ns |
| reset_rx | last stage of reset_ctrl (rst_ctrl) at (109,44) | through the OR LUT at (2,55) | 8.344 ns | 8.000 ns |

Both paths cross the whole device, from the reset synchronizers at the right edge
to the rx logic next to the PHY banks on the left. The rst_io register is the one
whose net led the io failures in the first place-and-route record. The net leaving
the OR LUT of reset_rx is only 0.27 ns long, and its minimum arrival of 2.332 ns
comes from the watchdog's rx_running at (4,39), which is why the table below shows
a 6 ns spread for that group. The assertion is asynchronous and the chain times
the release, so the overrun delays the rx reset by at most one rx cycle. It still
misses the bound. The RTL was not changed for this record. In the current RTL
rx_queue_reset already takes the network unit's own copy (rst_io_net), which should
sit nearer, while reset_rx still takes rst_ctrl itself.

## Largest skews

| Group | Kind | From | To | Bits | Max arrival | Skew | Bound |
|---|---|---|---|---|---|---|---|
| reset_rx | reset | ctrl | rx | 3 | 8.344 | 6.012 | 8.000 |
| net.station.sync_config | level bits | ctrl | io | 97 | 3.837 | 3.132 | 8.000 |
| core_counters.crossing | snapshot | core | ctrl | 32 | 3.440 | 2.540 | 20.000 |
| net.io_counters.crossing | snapshot | io | ctrl | 160 | 3.144 | 2.446 | 20.000 |
| io_snapshot | snapshot | io | ctrl | 160 | 3.100 | 2.395 | 20.000 |
| net.rx_counters.crossing | snapshot | rx | ctrl | 160 | 2.532 | 1.827 | 20.000 |
| clear_at_core | reset | ctrl | core | 3 | 6.976 | 1.570 | 11.111 |
| core_command_crossing | held bus | ctrl | core | 334 | 2.025 | 1.320 | 11.111 |

All figures are in nanoseconds.

## Image with the reset DCCAs

We ran the script again on a place and route of the work tree at commit f4add60,
which had uncommitted changes in ten RTL files at the time, among them the io and
core resets on global nets through a DCCA. The run lives in the scratch folder
`build/reports/full` (seed 1, the options that flow/pnr.mk had at that commit,
with `--timing-allow-fail`) and has a `route_delays.json`.

    python3 scripts/crossings.py build/reports/full

    PASS: 139 crossing groups, 139 within bound, 0 over bound or unchecked, 0 crossing errors

The script as it was before the DCCA rule also passed this image, but with 135
groups. It saw nothing behind a DCCA, so four crossings that take the global io
or core reset were missing from the list:

| Group | Kind | From | To | Max arrival (ns) | Bound (ns) |
|---|---|---|---|---|---|
| core_command_crossing.sync_dst_rst | level bits | core | ctrl | 2.209 | 20.000 |
| mem.claim_crossing.sync_dst_rst | level bits | io | ctrl | 1.492 | 20.000 |
| net.result_queue_reset | reset | io | core | 1.492 | 11.111 |
| net.rx_queue_reset | reset | io | rx | 1.492 | 8.000 |

All four enter a synchronizer and pass. No held bus bit passes a LUT in this
image, so no bit is listed as enable folded. The claim bus bits of the first image
are now sampled straight from the held register.

| Reset synchronizer | From | To | Arrival (ns) | Routed (ns) | Period (ns) | Cycles |
|---|---|---|---|---|---|---|
| clear_at_core | ctrl | core | 3.089 | 2.694 | 11.111 | 0.28 |
| clear_at_io | ctrl | io | 2.903 | 2.508 | 8.000 | 0.36 |
| net.io_clear_reset | ctrl | io | 2.709 | 2.314 | 8.000 | 0.34 |
| net.result_queue_reset | io | core | 1.492 | 1.097 | 11.111 | 0.13 |
| net.rx_clear_reset | ctrl | rx | 1.746 | 1.351 | 8.000 | 0.22 |
| net.rx_queue_reset | io | rx | 1.492 | 1.097 | 8.000 | 0.19 |
| reset_core | async+ctrl | core | 3.861 | 3.286 | 11.111 | 0.35 |
| reset_ctrl | async | ctrl | 1.837 | 5.178 | 20.000 | 0.09 |
| reset_io | async+ctrl | io | 3.384 | 3.153 | 8.000 | 0.42 |
| reset_rx | ctrl | rx | 3.841 | 3.266 | 8.000 | 0.48 |

The two rx reset synchronizers that missed one period in the first image now
arrive within half of it. Note that the routed delay of reset_ctrl is larger than
its arrival. Its OR LUT takes the lock output of pll_ctrl over 3.95 ns of routing,
and nextpnr does not time EHXPLLL ports, so the reported arrival is that of the
board reset pad alone. The cycle count uses the reported arrival. Even the routed
5.18 ns is about a quarter of the ctrl period.

## What the check covers and what it does not

The script was run on the two images above and on the small two-clock test
design of tests/cases/crossings, where it passes the sync_bits crossing and names
the raw one (`other_out_TRELLIS_FF_Q.M (clk_b) takes clk_a data from
other_a_TRELLIS_FF_Q with no synchronizer`). tests/flow/test_crossings.py builds
that design and checks both outcomes. It also runs the script on a hand-made
netlist with a held bus, a reset synchronizer and a global reset DCCA, and on
copies with one change each: a folded LUT that takes a second held bit (error), a
DCCA fed from the other clock (error, no synchronizer), a second arrival of the
folded bit under the source clock (kept, so the group goes over its bound), and a
reset arrival of 10.6 ns against a 10 ns period (over bound, 1.06 cycles). The
following were not checked:

- nextpnr reports one launching clock per net. Where a synchronizer is reached
  from two domains (reset_io and reset_core take PLL lock and rst_ctrl), the
  arrival shown is that of the reported one only, here rst_ctrl. A group whose
  reported clock is not a foreign one fails as unchecked, and none did.
- Clock skew between the launching and the capturing flip-flops is not added.
- Input pins have no clock in the constraints. A pin takes the domain of its I/O
  register, or of the one domain it reaches. A pin that reaches a synchronizer or
  two domains counts as asynchronous (board_reset_n here).
- Synchronizers are recognised by cell names and source attributes (stage1 of
  sync_bits, the chain of reset_sync, the held register of cdc_bus, the memory of
  async_fifo). A later synthesis that renames these cells will show up as errors,
  not as silent passes.
- The first image predates the registered reset copies and the DCCAs. Its two
  reset failures are gone in the second image, which is not a committed state of
  the tree.
- The enable-folded rule was only seen to pass and fail on the hand-made netlist.
  No routed image has had such a LUT since the rule was added.
- The routed delays are those of one seed. A reset synchronizer near its bound on
  another seed would only show on a run of that seed.
