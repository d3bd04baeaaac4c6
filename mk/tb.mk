# Top-level testbench (scripts/run_tb.sh)

.PHONY: tb tb-icarus tb-verilator tb-long

tb: tb-icarus tb-verilator

# The host's check (host.receive_batch) then reads the payloads that each case's
# batches sent, so a run passes only if both agree.
TB_CASES_OUT = $${TB_OUT:-build/tb}/cases
TB_RECEIPTS = $(PYTHON) tests/tb/check_receipts.py

tb-icarus:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim icarus || status=1; \
	$(TB_RECEIPTS) --sim icarus $(TB_CASES_OUT) ci || status=1; exit $$status

tb-verilator:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# full-length cases, outside CI
tb-long:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator --set long || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) long || status=1; exit $$status

# listed misses: cases that fail on the RTL as it stands (README, "Not met or open"). With
# none listed only the testbench's self-tests run, and there are no receipts to check.
.PHONY: tb-misses
tb-misses:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator --set misses || status=1; \
	if [ -s $(TB_CASES_OUT)/cases_misses.txt ]; then $(TB_RECEIPTS) $(TB_CASES_OUT) misses || status=1; \
	else echo "tb-misses: no listed misses"; fi; exit $$status

# the two shortest cases under Icarus, which is about thirty times slower
tb-icarus-smoke:
	TB_OUT=build/tb-icarus PYTHON=$(PYTHON) scripts/run_tb.sh --sim icarus rx_errors scan_basic

# the cases of the protocol model's rules and counterexamples; RTL_ROOT=<copy> runs them on another RTL tree
PROTOCOL_CASES = result_gap_after_link_return link_loss_after_search_finished batch_taken_while_link_down \
	late_start_after_build_timeout waiting_batch_dropped_by_link_loss waiting_batch_survives_io_reset \
	aborted_build_leaves_old_tile done_crosses_cancel batch_done_passes_last_result build_reads_area_under_upload \
	claim_granted_with_writes_queued stale_claim_in_io_parser status_frames_overflow_during_link_loss \
	status_queue_full_with_three_commands_held core_reset_while_link_loss_ends_batches

.PHONY: tb-protocol
tb-protocol:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(PROTOCOL_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# the rejection radius's CI cases alone (they are also in tb-verilator)
RADIUS_CASES = radius_mixed radius_boundary radius_write_during_batch radius_link_drop radius_reset_rx_io \
	radius_reset_core_ctrl radius_abort_short_frames radius_counter_wrap radius_abort_timeout

.PHONY: tb-radius
tb-radius:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(RADIUS_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# host messages cut by an io reset and the wrap of every counter (also in tb-verilator)
CUT_WRAP_CASES = io_reset_cuts_reg_write io_reset_cuts_batch counter_wrap

.PHONY: tb-cut-wrap
tb-cut-wrap:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(CUT_WRAP_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# result frames queued at a core reset, a timed-out wait on core, a drain time-out or a core clock that
# stops with its reset (also in tb-verilator)
RESULT_DROP_CASES = core_reset_with_results_queued build_timeout_with_results_queued \
	drain_timeout_with_results_queued abort_timeout_then_build_and_batch frame_begun_at_core_reset_request \
	core_clock_stops_with_reset

.PHONY: tb-result-drop
tb-result-drop:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(RESULT_DROP_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# data frames sent back to back at line rate: new ids, short frames between full ones, random sizes, and an
# upload beside a batch and a build (also in tb-verilator)
LINE_RATE_CASES = new_ids_at_line_rate new_id_in_every_frame_at_line_rate next_tile_and_scan_at_line_rate \
	short_and_full_frames_at_line_rate full_scan_random_frame_sizes_at_line_rate scan_upload_beside_batch_and_build

.PHONY: tb-line-rate
tb-line-rate:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(LINE_RATE_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# short data frames at line rate 30 us into a build, beside a batch and the build, and frames of 16 points
# as a control (also in tb-verilator)
SHORT_FRAME_CASES = one_point_frames_beside_build two_point_frames_beside_build four_point_frames_beside_build \
	eight_point_frames_beside_build sixteen_point_frames_beside_build short_frames_beside_batch_and_build

.PHONY: tb-short-frames
tb-short-frames:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(SHORT_FRAME_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status

# the search unit's full suite, outside CI
.PHONY: unit-search-full
unit-search-full:
	bash tests/unit/search/run_tests.sh full

# a BATCH that meets a rebuild of its tile, and batches that run the scan point FIFO full (also in tb-verilator)
PORT_DEFECT_CASES = batch_waits_for_rebuild_of_ready_tile scan_fifo_full_batch_sends_every_frame

.PHONY: tb-port-defects
tb-port-defects:
	status=0; PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator $(PORT_DEFECT_CASES) || status=1; \
	$(TB_RECEIPTS) $(TB_CASES_OUT) ci || status=1; exit $$status
