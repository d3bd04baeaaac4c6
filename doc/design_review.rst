Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. A second set of cases came later from
another reading of the plan and the requirements. Each row below gives the
failing case, its severity, the fix in the design, and the test or run that
covers it. "Not built yet" marks a test that does not exist yet, so the row is
open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A point takes three 18-bit words, 48 bits of coordinates and a valid flag,
       so a store word has no room for the 14-bit tile index and no neighbor record
       can carry it.
     - breaks a requirement
     - Each copy has an index table from store location to tile index (fourteen
       16K × 1 blocks), read once per neighbor by the packer.
     - tests/model/test_tree.py::test_store_and_index_table. Top-level full-tile
       case long_full_tile (make tb-long), which passes with every neighbor index
       checked (runs/tb-long, commit 6570ea8).
   * - DR-2
     - A rack bay of 1,024 points with three decks of 256 at z = 0, 1,500 and
       3,000 mm. The rank median falls inside the middle deck and cuts it 128 to 128
       by tile order, so about half of that deck's queries miss.
     - breaks a requirement
     - The layer rule: a dense layer around the median moves the cut to the layer's
       edge, and otherwise the split value comes from the widest row gap near a
       16-rank cut. Leaves are capped at 320 points.
     - Builder unit cases with decks, floors and shelves, compared bit for bit with
       the model's layer rule (tests/unit/build). Accuracy run per scene with the
       misses by leaf: runs/accuracy. The first plan's window alone still cuts the
       review's deck at W = 4 (tests/model/test_tree.py::test_rack_bay_of_the_review_at_window_4).
   * - DR-3
     - A compact leaf of n points on one surface misses about 2/(π√n) of its
       queries with no backtracking, 4% at 256 points, against a 95% bar.
     - degrades
     - The split rule and the depth are chosen by the accuracy study on both scene
       types before the search RTL.
     - Accuracy run on corridor and warehouse-rack scenes: runs/accuracy. The first
       plan's rule missed the bar (94.79% and 93.22%); the layer rule meets it.
   * - DR-4
     - The 5 ms batch was stated without a concurrent upload. During a line-rate
       upload scan reads still get 55 MB/s, so the condition eased a target for
       nothing.
     - breaks a requirement
     - The condition is dropped. Points are stored in 6 bytes, so a line-rate upload
       needs 119.0 MB/s, and upload bursts are limited so scan reads keep 56.0 MB/s.
     - Top-level case long_batch_upload (make tb-long), which passes: the batch
       ends 2.91 ms after BATCH with the upload alongside (runs/tb-long, commit
       3d6e21c).
   * - DR-5
     - A sort record of key, x, y, z and index is 78 bits, and a stored key needs a
       fifth block per 1,024-record buffer.
     - minor
     - Records are (x, y, z, index) in 62 bits. The merge inputs select the key
       from the node's dimension and register it.
     - Builder unit test comparing nodes, leaves and index tables with the model:
       tests/unit/build.
   * - DR-6
     - Frame 10 of a tile is lost and frame 20 resent, so a count of frames reads
       full and the build runs with stale points. A late resend of tile 7 lands in
       tile 8. Tile 8 sent just after build 7 starts overwrites the area build 7
       reads.
     - breaks a requirement
     - Data frames carry area, identifier and offset. A received bitmap counts first
       writes only, and a build or batch needs full coverage. Two areas of each kind,
       and data aimed at an area being read is refused and counted.
     - Protocol model (make model). Top-level case upload_order (CI), which passes.
   * - DR-7
     - PLL A loses lock at query 10,000. The io side of the scan FIFO returns to 0
       while core's read pointer is at 419, so core runs 605 stale entries under
       valid query numbers and then waits forever.
     - breaks a requirement
     - Every asynchronous FIFO resets as a unit and neither side moves until both
       have left reset. An io reset aborts batch and build with a status frame, a
       core reset cancels the scan DMA, and every cross-domain wait has a timeout.
     - Top-level cases reset_io, reset_core, reset_ctrl and reset_rx (CI), which pass.
       Joint reset of every FIFO: rtl/common/async_fifo.v.
   * - DR-8
     - The depth was never checked. 16,384 points at depth 5 give 512-point leaves,
       2,000 points at depth 8 give 7-point leaves and an empty k = 8 slot, and 15
       points at depth 4 leave a leaf empty.
     - breaks a requirement
     - The build checks that leaves lie within min(N, 8) to 320 points and that the
       depth is at most 8. Depth 0 is allowed below 16 points, and the depth used is
       reported.
     - tests/model/test_depth.py. Top-level case tile_sizes (CI), which passes.
   * - DR-9
     - ctrl_clk came from PLL A, so when PLL A unlocked the control domain kept
       running on an unguaranteed clock with any corrupted state.
     - breaks a requirement
     - ctrl_clk has its own PLL (PLL C), whose lock gates the ctrl reset.
     - Top-level case pll_a_lock (CI), which passes.
   * - DR-10
     - At k = 8, draining four insertion lists serially costs 24 cycles a query and
       leaves exactly 2.0 million queries a second with no margin.
     - breaks a requirement
     - The lists are copied into shadow registers and merged while the next query
       fills them.
     - Top-level case long_k8_rate (make tb-long), which passes at 2.285 million
       queries a second at the port (runs/tb-long, commit 6570ea8).
   * - DR-11
     - With ties broken on the tile index every compare is 48 bits, and the
       selector grows to about 4,900 LUTs against 4,000.
     - degrades
     - Leaves are stored in ascending tile index, so the insertion loops compare 34
       bits and the earlier candidate wins a tie.
     - Out-of-context synthesis and timing of the selector: runs/ooc-search.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - Scan 7 of 240 points fills area 0. Scan 9's only frame to area 0 is lost,
       and a batch for area 0 of length 240 starts on scan 7's points, because the
       bitmap is full and the batch named no scan.
     - breaks a requirement
     - The batch message names the scan id, and the batch is refused WRONG_SCAN
       unless the area holds that id.
     - Protocol model (make model). Top-level case wrong_scan (CI), which passes.
   * - SR-2
     - A 16,384-point tile at depth 9 passes the leaf checks (32 points a leaf) but
       needs 1,023 node table entries where a copy has 511, so it overwrites the
       running copy's nodes.
     - breaks a requirement
     - Depths above 8 are refused (BAD_DEPTH), whatever the leaf sizes.
     - tests/model/test_depth.py::test_depth_nine_refused_for_every_size. Top-level
       case tile_sizes (CI), which passes.
   * - SR-3
     - The root of a 16,384-point tile at depth 6 moves one 16-rank step. The larger
       half becomes 16 leaves of 257 points and 16 of 256, and the tile needs 1,040
       rows where the store has 1,024.
     - breaks a requirement
     - When the average leaf holds at least 32 points the median is rounded down to
       a multiple of 16 from the node's first record, so only the tile's last leaf
       is partly filled.
     - tests/model/test_tree.py::test_full_tile_off_median_root_fits_rows and
       ::test_row_budget_after_repeated_moves.
   * - SR-4
     - At k = 2, bank 15 of row 0 and bank 0 of row 1 tie for second place. They sit
       in lists 3 and 0, so a merge with a fixed list preference returns the higher
       tile index in one case or the other.
     - breaks a requirement
     - The final merge compares distance and then store location. The insertion
       loops keep their 34-bit compares.
     - tests/model/test_search.py::test_tie_for_second_place_across_lists. RTL
       selector unit test: tests/unit/search.

Review of the closure changes
-----------------------------

The changes made to close timing and the input budgets (the SDRAM clock phase, the
RGMII input delay, the io and core resets on global nets, the register slices, the
frame builder's decide cycle, the protocol rules 4, 5, 6 and 9, and the floorplan)
were reviewed against the requirements by a reader who had no part in them. The
review also recomputed the tree build-time bound of the specification ("Tree build
time") and found every figure to reproduce.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-1
     - The host sends its first ARP request within the 2 ms after the PHY link comes
       up, before the MDIO poll confirms it. results_drop is still set, the arbiter
       marks the ARP grant as a frame to discard, and the frame builder waits in
       DRAIN for payload that an ARP reply never has. The transmitter stops for good.
     - breaks a requirement
     - An ARP grant is never discarded.
     - tests/unit/net/tb_arp_drop.v (make unit-net): fails 20 of 25 checks on the
       earlier arbiter and passes now.
   * - CR-2
     - The RGMII receive budget took the assumed 1.5 to 2.5 ns as the whole path from
       the RXC pin to the IDDRX1F clock, but called it the clock tree's insertion.
       With RXC's own input pad and its route to the DCCA added to the clock, and the
       I/O cell's routes added to the data, the hold margin with a 44-tap delay is
       -0.75 ns.
     - breaks a requirement
     - The budget defines the clock path from pin to IDDRX1F and counts every term,
       and the delay on RXD and RX_CTL is set from it.
     - Interface specification, "Timing budgets". make tb-io-timing with the board
       delay defines.
   * - CR-3
     - nextpnr gives the global network no delay, also to data pins. A reset that
       leaves its synchronizer, passes a DCCA and reaches a clock enable through the
       tree carries the tree's insertion delay in its data path, which the launching
       clock does not cancel, so the reported slack is optimistic by 1.5 to 2.5 ns.
     - degrades
     - scripts/timing_paths.py --global-data-paths adds an assumed insertion to
       every such path. The paths themselves are not yet fixed (README, known
       issues).
     - runs/timing-method: about a thousand io_clk endpoints fail with 2.5 ns on
       seeds 1 and 3 of commit 7c7bd87.
   * - CR-4
     - The sequencer's wait for core's abort event times out and requests a core
       reset. Core had raised BATCH_DONE two to seven core cycles earlier, so the
       event still crosses into ctrl, and back in idle it ends the batch a second
       time and releases the scan area's claim again.
     - breaks a requirement
     - The sequencer drops a batch or build event that finds no such job running.
     - tests/unit/ctrl/tb_stale_event.v (make unit-ctrl): fails 6 of 21 sweep points
       on the earlier sequencer and passes now.
   * - CR-5
     - The floorplan script cited a document by its file name, and that document did
       not exist.
     - minor
     - The floorplan document was written and the script cites it by title.
     - The floorplan document.

Review of the reset trees and the io register stages
----------------------------------------------------

The registered reset copies of the io domain, the register stage on the upload
DMA's per-frame results and the middle upload slice were reviewed against the
requirements by a reader who had no part in them, working cycle-level cases through
the change (power-up, an io reset in mid-traffic, a refused frame, counters across
an io reset, the crossings' handshakes). The rows also hold the faults that the
authors of the reset-tree check's tests found in that check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-6
     - The DMA accepts a frame on edge E and an io reset rises just before E + 8 ns.
       The new result stage holds the pulse until E + 8, and the counters, gated by
       their reset copy, drop it, so DATA_ACCEPTED misses a frame that was written.
       The same holds for refused frames and the point counts, and before the change
       for one cycle instead of two.
     - degrades
     - The five DMA-derived counters add without the reset gate; the DMA holds its
       results at zero in reset.
     - tests/unit/mem/tb_counter_reset.v (make unit-mem): 15 of 69 checks failed on
       the gated counters. The test has since grown to 171 checks, which also
       compare the point counters with the frames written, and all pass.
   * - CR-7
     - One data frame is refused, then an io reset comes. The refusal pulse crosses
       to ctrl as a toggle that the io reset cleared, so ctrl saw a second refusal
       and sent a DATA_REFUSED status frame with area 0 for a frame that never came.
     - breaks a requirement
     - The toggle clears with clear_io (the ctrl reset brought into io), not with
       the io reset.
     - Top-level case refusal_then_io_reset (make tb-verilator).
   * - CR-8
     - The clock and reset plan said the io global net drove only reset copies (it
       also drove six synchronizer inputs), that io flops enter reset up to two
       cycles apart (one), and that the synchronizer has two stages (three). A
       comment in the top level still described tens of thousands of flops on the
       global.
     - minor
     - Text corrected; the DCCAs have since been removed and the plan describes the
       fabric trees.
     - The clock and reset plan, "Resets"; make reset-tree.
   * - CR-9
     - Nothing in the change makes the middle upload slice sit between the two
       others.
     - minor
     - None needed: each hop is register to register.
     - runs/pnr-io-closure, T1: the middle slice sat at x = 107 beside the far one,
       and no upload hop was on the failing list.
   * - CR-10
     - The reset-tree check passed a netlist whose reset net also went to a
       top-level port, passed a reset_copy merged into another flop, and passed a
       copy clocked by another clock than its synchronizer.
     - degrades
     - The check fails on each.
     - tests/flow/test_reset_tree.py, with a case for each: the port, the merged
       copy and the copy on another clock (test_net_copy_on_other_clock_fails).
       The --buffer mode, unused since the DCCAs went, does not compare clocks,
       and a copy on the falling edge of the same clock net would pass.

Review of the last closure changes
----------------------------------

The registered held flag of the frame queue, the lanes' pop seen a cycle late by
the room test and the per-row coordinate copies of the lane transform were
reviewed against the requirements by a reader who had no part in them, with
scratch testbenches of net_top around every kind of reset, of the row sequencer
against a buffer model, and the search and transform unit testbenches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-11
     - The frame queue's comment said a queue is held only while its readers are in
       reset. At the end of a hold the readers have left reset for four to six io
       cycles (until the RX clock returns, for the receive queue). The lag is still
       not seen, because the FIFO outputs stay empty for three cycles after the raw
       flag falls, and at the start of a hold the readers are reset within a cycle.
     - minor
     - The comment and the closure record give the right reason.
     - Scratch testbench of net_top: 200 holds each after io and ctrl resets, no
       transfer in a lag cycle outside an io reset. Not kept in tests/.
   * - CR-12
     - A write-side reset without an io reset would let a reader take a descriptor
       or byte in the lag cycle and cut the frame. No reset in the design does
       that today: each write-side reset comes from rst_io or rst_ctrl, which also
       resets io. The earlier RTL already lost a frame the same way one cycle
       earlier.
     - risk
     - The assumption is written in the frame queue and in the clock and reset plan.
     - Scratch testbench with a write-side reset wired alone: 20 transfers in lag
       cycles over 200 trials, against none with the design's wiring.
   * - CR-13
     - The lanes' room test sees a pop one cycle late; at full buffer a start can
       slip by one cycle per buffer turnaround.
     - none
     - None needed. At most one cycle in 32 queries at k = 1 and in 4 at k = 8.
     - tb_search_core full suite: batch cycles change by at most 1 (k = 1) and 6
       (k = 8); make tb-long in the release run gives the same batch times as
       before.

Gate-level flow
---------------

The gate-level smoke test failed on every commit after the SDRAM clock phase moved
to 3.33 ns. Running scan_basic with one part of the design as its netlist at a time
(make gate-hybrid) showed every unit passing alone and the top level's own logic
failing, which led to the pads.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-14
     - synth_ecp5 maps each BB to a TRELLIS_IO whose Yosys model has no delay,
       while the RTL runs give BB the pad round trip of the board model. The SDRAM
       read capture relies on that delay, so in the netlist every read was taken
       one io_clk edge early and the queries came from the wrong words. The
       design was not at fault, but the gate-level evidence was lost.
     - degrades
     - scripts/gate_pads.py turns each BIDIR TRELLIS_IO of the netlist back into
       BB and checks that the pads are exactly the inout pins.
     - tests/flow/test_gate_pads.py; make gate-top in CI (scan_basic with the top
       level as netlist: 1,251 passed and 2,592 failed without the script, all
       pass with it); make gate-smoke in the release run.

Review of the rejection radius
------------------------------

The rejection radius was specified in doc/specification.rst ("Rejection radius")
and doc/interface.rst before any RTL was written. A reader who had no part in the
change got only the requirements and those two documents, and worked the cases of
the boundary, a write during a batch, a reset of each domain, a link drop with
drops and k = 8 at the link's limit through them. Eleven of the cases held. The
rows below are the faults it showed, all fixed in the documents before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RR-1
     - The documents gave no baseline and no figure for the requirement that the
       radius grow the selectors and the packer by at most a tenth. At about 160
       logic cells the change is inside a tenth of the selectors and packer
       together, but not inside a tenth of the packer alone.
     - breaks a requirement
     - The bar is stated in the specification: the sum of the two selectors, the
       packer and the core statistics synthesized alone at release 1.0.1, 12,533
       LUTs and 10,013 flip-flops. Logic outside them is reported beside it.
     - make radius-growth (CI): 12,722 LUTs (+1.5%) and 10,072 flip-flops (+0.6%),
       no block RAM or multiplier added (runs/radius-growth). The closure of the
       whole image is in runs/release-run.
   * - RR-2
     - At k = 5 the table gives 42 records a frame where 43 fit in a 1,500-byte
       packet. A host that computes Q from the packet size puts queries 84 and 85
       of a batch in the wrong frame's range and calls them dropped when that frame
       is lost.
     - degrades
     - Q is the table, not a formula. The specification says so and keeps 42, so
       that frames stay the same as in release 1.0.
     - Top-level case radius_mixed (CI) runs k = 5 with drops, so queries 84 and
       85 must open frame 2.
   * - RR-3
     - With 64-point leaves the lanes outrun the link at k = 1, and when the radius
       then drops a run of whole ranges, the result FIFO holds two full frames and
       about six empty ones. An ABORT is followed by seven or eight frames, not the
       five the interface gave.
     - degrades
     - The interface bounds the frames after an ABORT by the 16 frame descriptors
       of the result FIFO, and by five when the frames are full.
     - Top-level case radius_link_drop (CI) aborts a k = 1 batch on 64-point
       leaves, whose frames 3 to 30 carry no records, after its first frame. Each
       frame after the ABORT must be counted and come before BATCH_ABORTED.
       radius_abort_short_frames (CI) measures the bound. Its ABORTs go out while
       15 empty frames wait behind a full one on the wire, and 16 frames follow
       each of them, the most that sweeps of the ABORT's time found.
   * - RR-4
     - After a core reset, an io reset or an abort that times out, the packer's
       snapshot of the dropped counts never reaches ctrl, so the dropped fields of
       BATCH_ABORTED (RESET or TIMEOUT) and the counters had no defined value. The
       count field of an aborted batch assumed full frames too.
     - breaks a requirement
     - The packer passes each frame's record count and dropped neighbors with its
       commit. io adds them to totals as the frame leaves, in the snapshot that
       carries the frames sent, and every batch end reports the frames that left,
       their records and their drops.
     - Top-level cases radius_link_drop (LINK_LOST, HOST_ABORT),
       radius_reset_rx_io (LINK_LOST, io RESET) and radius_reset_core_ctrl (core
       RESET), in CI. Each end status must carry the records and drops of the
       frames its frames field counts. radius_abort_timeout, also in CI, runs an
       abort that times out with drops, core missing it by a planted fault. It
       passes, with TIMEOUTS at 1 and no frame begun after the core reset.
   * - RR-5
     - The host sends BATCH 5 and then a REG_WRITE of RADIUS_SQUARED meant for the
       next batch. Batch 5's claim waits for data frames still in the upload path,
       the REG_WRITE is handled meanwhile, and a radius read "when the batch is
       accepted" gives batch 5 the new value.
     - breaks a requirement
     - The radius is read when the sequencer takes the BATCH message, before any
       later message is handled. The Registers and "Where requests meet" text say
       which row decides.
     - Top-level case radius_write_during_batch (CI): a scan frame resent, then
       BATCH and REG_WRITE back to back, and writes during a running and a
       waiting batch.
   * - RR-6
     - A saturated query whose record is dropped may or may not count in
       SATURATED, depending on where the counter sits, so no check could be
       written.
     - ambiguous
     - SATURATED counts every query searched with the flag, dropped or not.
     - Top-level case radius_mixed (CI): three saturated queries are dropped and
       SATURATED must still count them.
   * - RR-7
     - The counters equal the sum of the status fields only modulo 2\ :sup:`32` and
       only over end statuses queued, and the dropped fields of non-batch status
       kinds were not given.
     - ambiguous
     - Both are stated. The fields are zero in every other kind.
     - Every radius case (CI) reads both counters against the sum of the end
       statuses received and checks the dropped fields of every other status
       kind for zero. radius_counter_wrap (CI) preloads both counters and io's
       result totals near 2\ :sup:`32` from the testbench and reads them wrapped.
   * - RR-8
     - "Empty slots appear only when the leaf holds fewer than k points" became
       false, so a checker written from it would fail every dropped neighbor. Other
       sentences said every frame is full with rejection off, and left out the
       padding of a frame with no records.
     - ambiguous
     - The sentences are reworded.
     - Top-level cases radius_mixed and radius_boundary (CI) compare every record
       and empty frame with the model, and tests/tb/check_receipts.py runs the
       model's host check on the payloads of every case's batches.

Defects at the ports
--------------------

Reading release 1.1.1 (3fdbfcf) against the interface specification showed the
defects below. Each has a top-level case that fails on 3fdbfcf, and the new
outcome was written into the interface specification and the clock and reset
plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PD-1
     - PLL A loses lock while a REG_WRITE or a BATCH is part-way into ctrl. ctrl
       did not watch the command FIFO's hold and joined the first bytes of the cut
       message to the next one, so the next REG_WRITE ran under the cut message's
       tag and count, and the next BATCH never ended.
     - breaks a requirement
     - ctrl takes no byte while the FIFO is held, and drops a message that the hold
       cuts, counting it once in RX_UNKNOWN (interface specification, "Host command
       path").
     - io_reset_cuts_reg_write and io_reset_cuts_batch (CI) cut at 3, 16 and 25 of
       a REG_WRITE's bytes and 3, 32 and 57 of a BATCH's; both fail on 3fdbfcf.
       tb_ctrl_top (make unit-ctrl) cuts after bytes 1, 6, 15, 20 and 52.
   * - PD-2
     - PLL B loses lock, or a wait on a build command times out, with result frames
       in the result FIFO. A core reset rewinds only the open frame, so the frames
       committed before it left after BATCH_ABORTED and counted in the next batch.
     - breaks a requirement
     - io reports its result path empty while dropping, inside the snapshot of its
       totals. The sequencer raises the drop on every core reset that ends a
       running batch and queues the end status only on a report at least 32 ctrl
       cycles old ("Core reset during a batch").
     - core_reset_with_results_queued and build_timeout_with_results_queued (CI),
       both failing on 3fdbfcf with a frame after the end status. tb_ctrl_top's case
       "result FIFO emptied before the end status".
   * - PD-3
     - A drain that times out queued BATCH_DONE with the frames that had left,
       and the rest of the batch followed it.
     - breaks a requirement
     - The rest is dropped as after a core reset, the time-out is counted, and the
       batch ends BATCH_ABORTED with code TIMEOUT ("Drain time-out").
     - drain_timeout_with_results_queued (CI), failing on 3fdbfcf with a
       BATCH_DONE that reports 41 frames of 43.
   * - PD-4
     - An abort times out with the result FIFO full, and a BUILD and a BATCH follow
       at once. The drop ended at the next batch start, so old frames were sent
       inside the new batch and counted in its end status.
     - breaks a requirement
     - The next batch starts only once io has reported the FIFO empty.
     - abort_timeout_then_build_and_batch (CI), with ARP requests holding the
       transmitter; on 3fdbfcf the new batch's BATCH_DONE counts 156 records
       where it sent 43.
   * - PD-5
     - io sees the drop one to three io cycles after core's reset is requested,
       and a frame that the transmitter takes in that window is sent.
     - ambiguous
     - Stated: such a frame is sent whole, counted in the end status and arrives
       before it ("Core reset during a batch").
     - frame_begun_at_core_reset_request (CI) places five build time-outs so that
       frames begin 245 to 263 ns after the reset, and fails unless at least one
       lands in the window.
   * - PD-6
     - The packer's last-word flag was documented as marking a frame's final word,
       but was not set on a frame ending with a dropped query.
     - editorial
     - The flag is removed. Nothing read it, because the result queue ends each
       frame on the packer's commit.
     - tb_packer_radius (make unit-core), 34 of 34. A check of the flag failed 6 of
       16 cases on 3fdbfcf before the flag was removed.
   * - PD-7
     - The statistics counters other than the three radius totals had never been
       run across their wrap at 2\ :sup:`32`.
     - degrades
     - None needed: every counter wraps.
     - counter_wrap (CI) preloads all 23 counters at their sources and wraps each
       through its own events. It passes on 3fdbfcf as well, and fails on copies of
       the RTL whose IO_RESETS or snapshot counters saturate.

Review of the reset and abort rules
-----------------------------------

A reader who had no part in the changed rules got only the requirements and the
documents, and worked an io reset at each byte of each host message, each
core-reset cause with frames in the result FIFO, and a build and batch right
behind an abort time-out through them. The io reset at every byte, each cause
with a running core clock and a TIMEOUT above the drop time, and the abort
followed by a build and batch held. The rows below are the faults and gaps the
reading showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RA-1
     - An abort whose confirmation times out, or a PLL B loss, with core_clk
       stopped and the packer on a frame's last word. The reset copies take the
       reset only on the first edge after the clock returns, so the packer can
       commit that frame after ctrl has taken io's report and queued the end
       status, and the next batch would count it.
     - breaks a requirement
     - The sequencer keeps the drop raised from any core reset that meets a batch
       or a flush until core has left it, 32 more ctrl cycles have passed and io
       reports the result path empty again, and starts no batch before then.
     - tb_ctrl_top's case "frame committed as a long core reset ends" (make
       unit-ctrl) fails 2 checks on the sequencer of f49cab6 and passes now.
       core_clock_stops_with_reset (CI) stops core_clk 0 to 3 core cycles after a
       frame's last word, one stop with a commit pending, and passes on f49cab6
       too, because there the open frame's words already keep io's report from
       coming until the clock returns, and the frame is dropped under the same
       flush. The settle drop is then a second guard.
   * - RA-2
     - The specification says every asynchronous FIFO resets as a unit, and the
       clock and reset plan that a write-side reset alone could cut a frame, while
       a core reset leaves the result queue's committed frames in place.
     - ambiguous
     - Stated: the result queue's FIFOs reset with io only, and a core reset only
       ends the open frame, as a rewind does.
     - core_reset_with_results_queued (CI) compares every frame received after the
       reset with the model.
   * - RA-3
     - With a TIMEOUT below 32 ctrl cycles the wait for io's report always runs out,
       and a frame granted before io sees the drop can be sent and counted in
       RESULT_FRAMES but missing from the end status.
     - ambiguous
     - Stated in "Core reset during a batch". The RTL is not changed.
     - Not run.
   * - RA-4
     - TIMEOUT has no floor. A small value turns every link-loss abort into a core
       reset that empties both copies, against the requirement that a dropped link
       keeps both trees, and makes normal batches end TIMEOUT.
     - breaks a requirement at a value the register accepts
     - Not changed. The reset value is 1 ms, and no figure for core's abort
       confirmation is derived from which a floor could be set.
     - Open.
   * - RA-5
     - The interface gave the abort's code to a batch whose abort timed out, the
       specification and the protocol model's decision 9 gave TIMEOUT.
     - ambiguous
     - The specification and decision 9 now give the abort's code.
     - radius_abort_timeout (CI) checks HOST_ABORT after the time-out.
   * - RA-6
     - The core row of the clock and reset plan's reset table refused a BATCH
       NO_TILE after the reset, where the interface lets it wait for a build of its
       tile, and had io drop from the reset rather than from when the sequencer
       takes it.
     - ambiguous
     - The row is reworded to match the interface.
     - abort_timeout_then_build_and_batch (CI) sends the BUILD and the BATCH of
       the same tile right behind the time-out.
   * - RA-7
     - What an io reset does to the result FIFO and to the drain wait was not
       stated.
     - ambiguous
     - Stated: the frames are lost and counted nowhere, the drain ends without a
       time-out, and the batch ends RESET (interface, "Drain time-out").
     - reset_io (CI) resets io during a batch. No case checks TIMEOUTS after an io
       reset in the drain.
   * - RA-8
     - An io reset empties the engine message queue, so a status frame held in io
       (for example while the link is down) is lost, which other sections rule out.
     - ambiguous
     - Stated in "Host command path", with the host's rule that every command
       running or waiting at the reset has ended. ctrl keeps no copy of a status
       frame to send again.
     - Not run. The protocol model sends a status frame the moment it is queued,
       so it cannot show the loss.
   * - RA-9
     - The host's resend rule after an io reset left out the invalid data areas
       and the two register writes that act each time they are written.
     - ambiguous
     - The procedure is given: upload again before resending a BUILD or BATCH, and
       read the state behind the CONTROL abort bit and the MDIO start bit first.
     - Documents only.
   * - RA-10
     - A whole BUILD or BATCH taken while io is in reset can be refused INCOMPLETE
       or RESET, and the check lists give no place for the RESET check.
     - ambiguous
     - Open. The check lists are unchanged.
     - Open.
   * - RA-11
     - After a drain time-out core is not reset, so the start of the 32-cycle wait
       "from seeing core in reset" was undefined.
     - editorial
     - The clock and reset plan counts from raising the drop in that case.
     - drain_timeout_with_results_queued (CI).
   * - RA-12
     - "16 full frames (about 0.2 ms)" cannot happen: the result FIFO holds 8,192
       bytes, at most five full frames.
     - editorial
     - The figures are derived from the 8,192 bytes (about 66 µs at a byte an io
       cycle).
     - Documents only.
   * - RA-13
     - A link loss during the drop after a drain time-out, a second core reset
       during the drop, a PLL B loss while a wait on core runs out, and an io reset
       with an ABORT on one batch have no stated outcome.
     - ambiguous
     - Open.
     - Open.
   * - RA-14
     - While the sequencer waits for io's report, whether register messages are
       answered was not stated.
     - editorial
     - Stated: ctrl answers them, except those queued behind a BUILD, BATCH or
       ABORT.
     - Documents only.
   * - RA-15
     - The freshness margin was given as 285 ns, measured from the core reset;
       from the drop's side it is 268 ns.
     - editorial
     - The smaller figure is given.
     - Documents only.
   * - RA-16
     - The new outcomes had no named case.
     - gap
     - The cases of PD-1 to PD-5.
     - make tb-verilator (CI).

Defects of release 1.2
----------------------

Reading release 1.2 (cebe82d) against the specification and the interface
specification at its pins showed five defects and two sign-off checks that
could not see what they claimed to. Each has a case that fails on cebe82d.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PD-8
     - Every AUTO REFRESH, of initialisation and periodic, was followed by the
       next command after 8 io cycles (64 ns), inside the assumed part's tRFC of
       66 ns and against the "9 cycles each" of "SDRAM budget".
     - breaks a requirement
     - The controller waits 9 cycles (72 ns) after AUTO REFRESH.
     - The SDRAM models hold the assumed part's figures, so every top-level case
       fails on cebe82d at the first refresh. tb_sdram_ctrl (make unit-mem)
       measures every AUTO REFRESH to the next command and fails below 72 ns.
   * - PD-9
     - Data frames at line rate were dropped. A new identifier cleared the whole
       received bitmap (1,024 or 2,048 cycles) while both frame slots were held,
       and a short frame between full ones left the next full frame waiting for
       a slot while the parser read at exactly line rate, so the receive FIFO
       filled (RX_DROPPED 1 to 27).
     - breaks a requirement
     - Four frame slots. A restart clears the area's block flags, and a frame
       clears the bitmap words of each 256-point block it is the first to touch,
       at most 32 cycles ("FIFO depths").
     - new_ids_at_line_rate, new_id_in_every_frame_at_line_rate,
       next_tile_and_scan_at_line_rate, short_and_full_frames_at_line_rate,
       full_scan_random_frame_sizes_at_line_rate and
       scan_upload_beside_batch_and_build (make tb-line-rate, CI), all failing on
       cebe82d. tb_upload_blocks (make unit-mem) checks restarts over stale
       blocks against a per-point model.
   * - PD-10
     - A BATCH naming a tile READY in one copy and being built into the other ran
       at once on the old copy.
     - breaks a requirement
     - A waiting batch whose tile is being built waits for the build and runs on
       the new copy ("Where requests meet").
     - batch_waits_for_rebuild_of_ready_tile (make tb-port-defects, CI), failing
       on cebe82d with the batch's frames before BUILD_DONE.
   * - PD-11
     - A reset of the sort-run writer on the edge after a block's 32nd push left
       its block count at 32, and after the release it raised a 32-record write
       with no build running, so every later BUILD timed out.
     - breaks a requirement
     - The writer's cursor, counts and block reset with its other control state,
       and a request needs a build running.
     - tb_run_writer (make unit-build), failing on cebe82d.
   * - PD-12
     - The scan reader judged room in the scan point FIFO from a snapshot that
       missed the point pushed in that cycle, so a burst could reserve one point
       too many and the FIFO dropped a point when it filled. The batch then
       stopped before its last frame. The sort port's run-read FIFO had the same
       snapshot.
     - breaks a requirement
     - Both snapshots count the registered push as in flight.
     - scan_fifo_full_batch_sends_every_frame (make tb-port-defects, CI) with the
       testbench's check of writes into a full FIFO, and tb_sort_port (make
       unit-mem), failing on cebe82d.
   * - PD-13
     - The four-state run simulated the RTL, where an unknown condition takes the
       else branch, so control state without a reset never showed.
     - weakens a check
     - The run simulates the synthesized netlist, with flip-flops that start
       unknown unless the RTL declares a power-up value. It covers power-up, a
       line-rate upload and a build through its first sorted runs in SDRAM, and
       checks every output and every unit handshake that keeps its name in the
       netlist.
     - make four-state (release run). On the netlist of cebe82d the run writer's
       request goes unknown at 2.2 µs and the SDRAM command, address and DQ
       output-enable pins at 90.6 µs (PD-11).
   * - PD-14
     - The crossing report bounded each gray pointer group by the destination
       clock's period, though a gray pointer can change every source cycle.
     - weakens a check
     - A gray pointer group is held to the shorter of its source and destination
       periods.
     - tests/flow/test_crossings.py (CI) holds a group whose 11.4 ns skew lies
       between its 8 ns source and 20 ns destination periods; the old bound
       passed it. The crossing report of the release run.

Defects of release 1.3
----------------------

Short data frames sent at line rate during a tree build showed one more defect
of release 1.3 (4ac775d). Its cases fail on 4ac775d.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PD-15
     - Data frames of one to eight points sent back to back 30 µs into a build
       were dropped (RX_DROPPED 2 to 36 of 400, and 42 to 54 beside a batch as
       well). The upload DMA raised its SDRAM request only after each frame's
       bitmap work, so the arbiter granted a sort-run burst of up to 128 words or
       a scan burst of 96 words between two frames, which is longer than a
       one-point frame on the wire.
     - breaks a requirement
     - The DMA holds its turn at the arbiter while a whole frame waits, so the
       sort-run port is granted only while no frame waits and a scan read only
       after two upload bursts in a row. A frame's points are written while its
       bitmap words are marked ("SDRAM budget", "FIFO depths").
     - one_point_frames_beside_build, two_point_frames_beside_build,
       four_point_frames_beside_build, eight_point_frames_beside_build and
       short_frames_beside_batch_and_build (make tb-short-frames, CI), all failing
       on 4ac775d; sixteen_point_frames_beside_build passes on both.
       tb_mem_short_frames (make unit-mem) sends frames of 1 to 244 points beside
       continuous sort-run and scan bursts, loses 506 frames on 4ac775d and none
       now, and asserts the arbiter's rule; it loses frames again with the hold
       forced low.
