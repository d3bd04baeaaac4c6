# novella-knn build and test

PYTHON ?= $(if $(wildcard build/venv/bin/python),build/venv/bin/python,python3)
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

BUILD := build
TOP   := novella_knn_top

RTL_DIRS    := rtl/common rtl/net rtl/mem rtl/ctrl rtl/build rtl/search rtl/core rtl/top
RTL_SOURCES := $(sort $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.v)))

.PHONY: test lint pins model-test

# CI: everything that fits in about twenty minutes
test: lint pins model-test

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
