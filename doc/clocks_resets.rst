Clock and reset plan
====================

The image runs in five clock domains. Three PLLs take the 25 MHz board oscillator
and make io_clk with the SDRAM clock, core_clk and ctrl_clk, each PLL with its own
lock so that a PLL that loses lock resets only what it clocks. The RGMII receive
clock comes from the PHY. Every clock reaches its flip-flops through a DCCA on a
primary clock network. The resets travel in the fabric, as trees of registered
copies.

Clocks
------

.. table:: Clocks

   ===========  ==================  =========  ===================================  ==================================
   Clock        Source              Frequency  Phase                                Clocks
   ===========  ==================  =========  ===================================  ==================================
   rx_clk       phy_rxc pin         125 MHz    centred in RXD by the PHY's delay    RGMII receive cells, receive MAC,
                                                                                    write side of the receive queue
   io_clk       PLL A CLKOP         125 MHz    reference                            transmit MAC and RGMII transmit,
                                                                                    frame queues, upload DMA, SDRAM
                                                                                    controller, DQ capture
   sdram_clock  PLL A CLKOS         125 MHz    3.33 ns after io_clk                 the SDRAM clock pin only (ODDRX1F)
   core_clk     PLL B CLKOP         90 MHz     free                                 search, builder, packer, core
                                                                                    control
   ctrl_clk     PLL C CLKOP         50 MHz     free                                 sequencer, host registers, MDIO,
                                                                                    RX watchdog
   ===========  ==================  =========  ===================================  ==================================

PLL A runs its VCO at 750 MHz (CLKI_DIV 1, CLKFB_DIV 5, output dividers 6), so a
phase step is 0.167 ns. CLKOS sits 2.5 VCO periods after CLKOP (CPHASE 7 and
FPHASE 4 against 5 and 0), which balances the SDRAM command setup against the read
data setup (interface specification, "Timing budgets"). PLL B runs at 720 MHz and PLL C
at 600 MHz. The three PLL outputs that clock logic are unrelated to nextpnr, which
does not time paths between them, so every path between domains goes through a
crossing cell of rtl/common and the crossing report checks each one
(runs/crossings).

The transmit pins TXC, TXD and TX_CTL leave through ODDRX1F cells on io_clk, and
the SDRAM clock leaves through an ODDRX1F on sdram_clock, so each forwarded clock
has the same kind of output path as the signals it samples.

Resets
------

Each domain has a reset_sync cell with asynchronous assertion and a three-stage
synchronous release. The ctrl reset feeds the three others, so a board reset
clears everything.

.. table:: Reset sources and distribution

   ========  ======================================================  ============================================
   Reset     Sources                                                 Distribution
   ========  ======================================================  ============================================
   rst_ctrl  board_reset_n, PLL C lock                               registered copies per unit (20 ns period)
   rst_io    PLL A lock, rst_ctrl                                    a registered copy per unit (35)
   rst_core  PLL B lock, rst_ctrl, the sequencer's core reset        a registered copy per unit (6)
             request
   rst_rx    rst_ctrl, the RX watchdog (no RXC edge for 1 µs or      direct, within the network unit
             link down)
   ========  ======================================================  ============================================

The io and core resets reach units on both sides of the device. Each leaves its
synchronizer on a plain fabric net that drives only the D inputs of reset_copy
flops, one per unit, and each copy then resets its own unit. rst_io has 35 copies
(18 in the network unit, 14 in the memory unit and 3 in the top-level glue) and
rst_core 6 (one for each of the network, memory, control, builder, search and
packer units). Every route of the tree is a fabric route that nextpnr times, and a
copy sits beside the flops it drives. The synchronizer outputs also feed the
synchronizers that bring these resets into other domains. `make reset-tree`
checks the synthesized netlist for any other sink of rst_io and rst_core.

The trees replaced DCCAs that put both resets on global nets. nextpnr gives a
global net no delay, so a reset path through one was timed only as far as the
DCCA, and logic hung on the global directly: in run R3 of the place-and-route
records (commit 19ca2b4) the io reset's global net had 1,198 sink pins (888
flip-flop LSR pins, 192 clock enables, 116 LUT inputs and two others) and the core
reset's 139. With an assumed 2.5 ns tree insertion added by
`scripts/timing_paths.py --global-data-paths`, 710 io endpoints failed on R3. The
DCCAs also needed their synchronizers placed beside them, and the region that did
that stopped the static placer on three seeds of eight (see the floorplan). The
ctrl reset's per-unit copies are reset_copy cells too: as plain registers with a
keep attribute, Yosys had merged them into one flop.

Assertion is asynchronous at the synchronizer, so the copies can catch it on
different edges and the flip-flops of a domain can enter reset up to one cycle apart, which is
harmless because the reset lasts at least three cycles. Release is synchronous:
every flip-flop of a domain is the same number of stages from the synchronizer
and leaves reset on the same edge. The io exceptions are safe by design: the scan
FIFO's write side leaves reset a cycle later through its flush register, and the
register stages on the upload DMA's per-frame results and on the scan reader's
read data have no reset. They follow the DMA and the SDRAM controller, which hold
those signals at zero in reset.

The frame queues register their held flag, which lags the FIFOs' reset handshake
by one io cycle. That is safe only because every write-side reset of a queue
comes with an io reset (rst_io itself, or rst_ctrl, which also resets io); a
write-side reset alone would let a reader take a descriptor or byte in the lag
cycle and cut a frame.

A build abort from core_control resets the builder's control and engines, so
it is one more reset of the builder. The builder registers it before use, because
core_control is placed far from the merge tree and the flag could not reach the
wide registers' resets and enables in one core cycle. The builder therefore runs
one cycle past the abort and holds back a done raised in that cycle, so
core_control still sees no done after an abort it has sent. The builder's unit
tests abort a build in the cycle before its done (`+abort_late`) and check this.

The refusal pulse from io to ctrl is a toggle that clears with clear_io, not with
the io reset, because an io reset after an odd number of refusals would otherwise
flip it back and ctrl would report a refusal that never happened.

After power-up the ctrl domain leaves reset first. Each other domain leaves reset
a few of its own clock edges after rst_ctrl falls at its synchronizer, once its PLL
has locked (io and core one edge after their synchronizers, through their copies). There is no fixed order among rx, io and core, and none is needed,
because every crossing resets as a unit: an asynchronous FIFO clears both pointers
and neither side moves until both sides have left reset, and a held command bus
drops a transfer that a reset on either side catches.

Counters that survive their own domain's reset are cleared by separate io and core
copies of rst_ctrl (clear_io and clear_core), so an io or core reset alone keeps
the counts that the host reads.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset. What a reset of
one domain alone does is given in the specification ("Resets"). At the ports it
looks like this.

.. table:: Ports during and after a reset of one domain

   ======  ================================================  =================================================
   Reset   During reset                                      After release
   ======  ================================================  =================================================
   rx      received frames are ignored; the frame in         the next frame is received whole; no status frame
           progress is dropped and counted
   io      TXD idles, so no frame leaves; SDRAM pins hold    the SDRAM is initialized again (about 100 µs); a
           COMMAND INHIBIT with CKE low                      status frame reports the aborted batch and build
                                                             with code RESET; data frames are taken again
   core    the network side still answers register reads;    the next BUILD or BATCH is taken once io has
           BUILD and BATCH are refused with code RESET;      emptied the result FIFO; both copies are EMPTY, so
           io drops the result frames that core completed    a BATCH is refused NO_TILE unless a build of its
           before the reset, from when the sequencer takes   tile runs, and then it waits for that build
           the reset
   ctrl    every domain is held in reset                     power-on state; the PHY is polled again over MDIO
   ======  ================================================  =================================================

An io reset also holds the host command FIFO into ctrl, and ctrl takes no byte
from it until the hold ends. A host message that ctrl had begun to take but not
finished when the hold reached it is cut. ctrl drops its bytes, counts it once in
RX_UNKNOWN and never executes it. The first message after the release starts in
an empty buffer and is executed exactly as sent. A message that ctrl had taken
whole is handled as sent, and one that ctrl had not begun is lost in io without a
count (interface specification, "Host command path").

Result FIFO after a core reset
------------------------------

A core reset rewinds only the write side of the result queue, so frames that the
packer committed before the reset stay in it. The queue's two FIFOs are reset by
io alone (rst_io, and its copy synchronized into core for the write side), so a
core reset is not a write-side reset of them. It only ends the open frame, as a
rewind does, and the held flags and the lag described above do not come into it.
Whenever a core reset, or a drain
that timed out, ends a running batch, the sequencer raises results_drop and holds
it until io reports the result path empty. io computes that report as a register
(results_clear in net_top): the drop is seen, the queue shows no descriptor and no
word, and the word slice in front of the byte split is empty. The bit crosses to
ctrl inside the result_totals snapshot, beside the totals of frames sent and
dropped, so the totals that the end status takes always include every frame sent
before the report. It is one more bit of that snapshot's group in the crossing
report, which has not yet been run on a routed image that has the bit.

The result and message queues register the arbiter's descriptor take, so in the
cycle after a take a queue shows no descriptor even when the next one is waiting.
The gap cannot clear the report early, because the frame just taken has at least
one word, and no byte of it is read before the builder leaves DECIDE, so that word
is still in the queue or in the word slice during the gap.

A report can be stale in two ways. The snapshot in ctrl may have been sampled
before the drop reached io, and a descriptor that core committed in its last
cycle before the reset may not yet have reached io. The sequencer therefore
counts 32 ctrl cycles from the later of raising the drop and seeing core in reset
(for a reset it requested itself, from the release of the request, which needs
core seen in reset, and after a drain time-out from raising the drop) before it
takes a report. The figures below are upper bounds, with one extra destination
period for each hop of a crossing whose routed delay is held to one period.

.. table:: Age of the result path report

   ==============================================================  ==========
   Step                                                            Bound (ns)
   ==============================================================  ==========
   last committed descriptor visible in io after rst_core rises    35
   (one core cycle to the packer's reset copy, three io cycles)
   results_drop raised to results_dropping in io                   32
   snapshot value in ctrl, age since io sampled it (a full          332
   four-phase round of 196 ns, 80 ns to the output register and
   56 ns for a late edge on each of the four hops)
   results_clear register ahead of the snapshot                    8
   ==============================================================  ==========

ctrl sees core in reset at least one ctrl period (20 ns) after rst_core rises, so
a report taken 640 ns after that point was sampled at least 640 - 340 = 300 ns
after it, well after the 35 ns and 32 ns above. The smaller margin is 268 ns, on
the side of the drop (300 - 32).

Once the report is taken, the FIFO holds nothing of the batch and core adds
nothing, because it is in reset or has reported the batch complete. The one
exception is a core clock that stopped with the reset: the reset copies take the
reset on the first edge after the clock returns, and the packer can commit a
frame on that edge. The sequencer therefore keeps the drop raised from any core
reset that meets a running batch or a flush until core has left the reset, 32
more ctrl cycles have passed and io reports the result path empty again, and
starts no batch before then (settle_drop in the sequencer). A result
frame that the transmitter took before the drop reached io is sent whole and
counted in the totals, and the status frame can follow it only after the
arbiter has released that frame's grant.

First access after each reset
-----------------------------

Each domain reset has a top-level testbench case that asserts it in mid-traffic,
during a batch and during a build, and then sends the next transfer in the first
cycles after the release: reset_rx, reset_io (a data frame right after the io
reset), reset_core (a BATCH and a BUILD right after the core reset) and reset_ctrl.
pll_a_lock drops PLL A's lock alone, and late_start_after_build_timeout covers the
core reset that a timeout requests. All are CI cases of make tb-verilator.
