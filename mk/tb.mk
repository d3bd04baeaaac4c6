# Top-level testbench (scripts/run_tb.sh)

.PHONY: tb tb-icarus tb-verilator tb-long

tb: tb-icarus tb-verilator

tb-icarus:
	PYTHON=$(PYTHON) scripts/run_tb.sh --sim icarus

tb-verilator:
	PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator

# full-length cases, outside CI
tb-long:
	PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator --set long

# the two shortest cases under Icarus, which is about thirty times slower
tb-icarus-smoke:
	TB_OUT=build/tb-icarus PYTHON=$(PYTHON) scripts/run_tb.sh --sim icarus rx_errors scan_basic
