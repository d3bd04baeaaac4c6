# novella-knn build and test

PYTHON ?= $(if $(wildcard build/venv/bin/python),build/venv/bin/python,python3)
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

BUILD := build
TOP   := novella_knn_top

RTL_DIRS    := rtl/common rtl/net rtl/mem rtl/ctrl rtl/build rtl/search rtl/core rtl/top
RTL_SOURCES := $(sort $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.v)))

.PHONY: test lint pins model-test unit-ctrl unit-net unit-search unit-build unit-mem unit-core radius-growth mutants gate-top

# CI: every check runs, side by side, and the summary closes the output
CHECKS := lint pins model-test unit-ctrl unit-net unit-search unit-build unit-mem unit-core \
          radius-growth tb-verilator tb-icarus-smoke pack-ci mutants gate-top

test:
	rm -rf $(BUILD)/results && mkdir -p $(BUILD)/results
	-$(MAKE) --no-print-directory -k -j6 $(addprefix check-,$(CHECKS))
	$(PYTHON) scripts/summary.py $(BUILD)/results $(CHECKS)

check-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(BUILD)/results/$*.log 2>&1; \
	then echo pass > $(BUILD)/results/$*.status; else echo fail > $(BUILD)/results/$*.status; fi; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/results/$*.seconds
	@echo "$*: $$(cat $(BUILD)/results/$*.status) in $$(cat $(BUILD)/results/$*.seconds) s"

lint:
	verilator --lint-only -Wall lint.vlt $(RTL_SOURCES) sim/ecp5_models.v sim/ehxplll_model.v --top-module $(TOP)

pins:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_flow.py
	$(PYTHON) -m pytest -q tests/pins tests/flow

model-test:
	$(PYTHON) -m pytest -q tests/model

include flow/pnr.mk
include $(wildcard mk/*.mk)

unit-ctrl:
	bash tests/unit/ctrl/run.sh

unit-net:
	bash tests/unit/net/run.sh

unit-search:
	bash tests/unit/search/run_tests.sh tiny mid

unit-build:
	$(PYTHON) tests/unit/build/run_tests.py --quick

unit-mem:
	bash tests/unit/mem/run.sh

unit-core:
	bash tests/unit/core/run.sh

# growth of the k-nearest selectors and the packer against release 1.0.1
radius-growth:
	$(PYTHON) scripts/unit_resources.py --baseline runs/radius-growth/baseline.tsv

mutants:
	$(PYTHON) scripts/mutants.py run --jobs 10

# CI synthesizes the whole design and packs it for the device, which checks every
# cell, pin and I/O standard against the LFE5U-85F. Placement and routing take most of
# an hour, so they run in make pnr-seeds and make release, outside CI
pack-ci: synth
	$(MAKE) --no-print-directory pack-only
	$(MAKE) --no-print-directory reset-tree

# scan_basic with the top level's own logic (pads, PLL, resets, crossings) as its
# netlist; the whole netlist takes half an hour and runs in make release
gate-top:
	$(MAKE) --no-print-directory gate-hybrid PART=top GATE_JOBS=2

# the io and core synchronizers feed only reset copies and other domains' synchronizers
reset-tree: synth
	$(PYTHON) scripts/check_reset_tree.py $(SYNTH_DIR)/novella_knn.json --net rst_io
	$(PYTHON) scripts/check_reset_tree.py $(SYNTH_DIR)/novella_knn.json --net rst_core

pnr-report:
	$(PYTHON) scripts/pnr_summary.py $(call PNR_DIR,$(SEED))/report.json
