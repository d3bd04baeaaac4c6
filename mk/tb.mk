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
