# Synthesis, place and route, and packing
#
# Each stage's outputs live in a folder named by a hash of its inputs' content,
# so a fresh checkout reuses a cached result whose sources have not changed.

SEEDS ?= 1 2 3 4

# An exploration run may set PNR_EXPLORE=--timing-allow-fail on the command line
# to get complete reports from a design that does not close yet. Sign-off runs
# never set it.

# The committed seed, whose routed image is packed. Seed 1 of this netlist does not
# finish routing within the bound below (runs/port-defects).
SEED  ?= 2

# A seed that has not routed after 90 minutes is stopped and counts as not met.
# Two seeds of commit 7fcfb16 stayed in the static placer's refinement for over
# half an hour without progress.
PNR_TIMEOUT ?= timeout 5400
NEXTPNR_DEVICE := --85k --package CABGA554 --speed 8
NEXTPNR_OPTIONS := --placer static --router router1 --threads 2 --pre-place flow/floorplan.py
LPF := constraints/novella_knn.lpf

SYNTH_KEY := $(shell cat $(RTL_SOURCES) flow/synth.ys | sha256sum | cut -c1-16)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
PNR_KEY    = $(shell echo $(SYNTH_KEY) $(NEXTPNR_DEVICE) $(NEXTPNR_OPTIONS) $(PNR_EXPLORE) $(1) | cat - $(LPF) flow/floorplan.py | sha256sum | cut -c1-16)
PNR_DIR    = $(BUILD)/pnr/$(call PNR_KEY,$(1))-seed$(1)

.PHONY: synth pnr pnr-seeds pack

synth: $(SYNTH_DIR)/novella_knn.json

$(SYNTH_DIR)/novella_knn.json:
	rm -rf $(BUILD)/synth/work && mkdir -p $(BUILD)/synth/work
	yosys -q -l $(BUILD)/synth/work/yosys.log flow/synth.ys
	mkdir -p $(SYNTH_DIR) && mv $(BUILD)/synth/work/* $(SYNTH_DIR)/

pnr: $(call PNR_DIR,$(SEED))/routed.config

pnr-seeds: $(foreach s,$(SEEDS),$(call PNR_DIR,$(s))/routed.config)

$(BUILD)/pnr/%/routed.config: $(SYNTH_DIR)/novella_knn.json
	mkdir -p $(@D)
	ROUTE_DELAYS=$(@D)/route_delays.json \
	$(PNR_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_DEVICE) $(NEXTPNR_OPTIONS) $(PNR_EXPLORE) --seed $(lastword $(subst -seed, ,$*)) \
	    --json $< --lpf $(LPF) --textcfg $(@D)/routed.tmp --write $(@D)/placed.json \
	    --post-route flow/route_delays.py \
	    --report $(@D)/report.json --detailed-timing-report --log $(@D)/nextpnr.log
	mv $(@D)/routed.tmp $@

pack: $(call PNR_DIR,$(SEED))/routed.config
	ecppack --compress $< $(BUILD)/novella_knn.bit

# packing alone, for CI: every cell mapped to a site type and every port to its pin
PACK_DIR := $(BUILD)/pack/$(shell echo $(SYNTH_KEY) $(NEXTPNR_DEVICE) | cat - $(LPF) | sha256sum | cut -c1-16)

pack-only: $(PACK_DIR)/report.json
	$(PYTHON) scripts/pnr_summary.py --packed $<

$(PACK_DIR)/report.json: $(SYNTH_DIR)/novella_knn.json
	mkdir -p $(@D)
	nextpnr-ecp5 -q $(NEXTPNR_DEVICE) --pack-only --json $< --lpf $(LPF) \
	    --report $(@D)/report.tmp --log $(@D)/nextpnr.log
	mv $(@D)/report.tmp $@
