# Release runs: gate-level smoke test, four-state run and the release table (outside CI)

.PHONY: gate-smoke gate-netlist gate-cells gate-hybrid four-state release release-summary pnr-dir FORCE \
        release-lane-routed release-lane-simulated

FORCE:

# gate-level netlist, synthesized as flow/synth.ys does but with SIM_SHORT set,
# so the testbench's shortened SDRAM and PHY waits hold
GATE_OUT := $(BUILD)/gate
GATE_NETLIST := $(GATE_OUT)/rtl/novella_knn_top.v
GATE_JOBS ?= 4

gate-netlist: $(GATE_NETLIST)

# Each BIDIR TRELLIS_IO of the netlist goes back to the BB that the RTL names, so
# the SDRAM read capture sees the pad round trip of sim/ecp5_models.v as in the
# RTL runs (scripts/gate_pads.py says why).
$(GATE_NETLIST): $(RTL_SOURCES) flow/synth.ys scripts/gate_pads.py constraints/ports.txt
	rm -rf $(GATE_OUT)/rtl && mkdir -p $(GATE_OUT)/rtl
	sed -e 's/ -json [^ ]*//' -e 's#build/synth/work#$(GATE_OUT)#g' \
	    -e 's/^hierarchy -top novella_knn_top$$/& -chparam SIM_SHORT 1/' flow/synth.ys > $(GATE_OUT)/synth.ys
	grep -q -- '-chparam SIM_SHORT 1$$' $(GATE_OUT)/synth.ys
	printf 'delete t:$$scopeinfo\nwrite_verilog -noattr $(GATE_OUT)/rtl/netlist.tmp\n' >> $(GATE_OUT)/synth.ys
	yosys -q -l $(GATE_OUT)/yosys.log $(GATE_OUT)/synth.ys
	$(PYTHON) scripts/gate_pads.py $(GATE_OUT)/rtl/netlist.tmp constraints/ports.txt
	mv $(GATE_OUT)/rtl/netlist.tmp $@

# The ECP5 cell models come from the installed Yosys and are used from a copy in
# the build folder with two changes. Its DP16KD is an empty black box, so it is
# taken out for the model in tests/gate. Verilator takes the "T === 1'bz" test
# in TRELLIS_IO for a tristate port and stops, so the test goes too, which is
# safe because every T in the netlist is driven.
GATE_CELLS := $(GATE_OUT)/cells
GATE_TRISTATE_TEST := if (T === 1'bz) T_pd = 1'b0; else T_pd = T;
GATE_MODELS := $(GATE_CELLS)/cells_sim.v tests/gate/ecp5_blocks.v sim/ecp5_models.v sim/ehxplll_model.v \
               sim/phy_model.v sim/sdram_check_model.v

# The copy is cheap, so it is made anew on every run and never outlives a change of
# Yosys or of this rule.
$(GATE_CELLS)/cells_sim.v: FORCE
	@command -v yosys-config >/dev/null || { echo "gate-smoke: yosys-config not found"; exit 1; }
	rm -rf $(GATE_CELLS) && mkdir -p $(GATE_CELLS)
	cp $$(yosys-config --datdir)/ecp5/*.vh $(GATE_CELLS)/
	grep -qF "$(GATE_TRISTATE_TEST)" $(GATE_CELLS)/common_sim.vh || \
	    { echo "gate-smoke: TRELLIS_IO model has changed, see mk/release.mk"; exit 1; }
	sed -i "s/$(GATE_TRISTATE_TEST)/T_pd = T;/" $(GATE_CELLS)/common_sim.vh
	grep -q "^module DP16KD(" $$(yosys-config --datdir)/ecp5/cells_sim.v || \
	    { echo "gate-smoke: no DP16KD black box in the Yosys cell models, see mk/release.mk"; exit 1; }
	awk '/^\(\* blackbox \*\)$$/ { held = $$0; next } \
	     /^module DP16KD\(/ { skip = 1; held = ""; next } \
	     skip && /^endmodule/ { skip = 0; next } \
	     !skip { if (held != "") { print held; held = "" } print }' \
	    $$(yosys-config --datdir)/ecp5/cells_sim.v > $(GATE_CELLS)/cells_sim.tmp
	! grep -q "DP16KD" $(GATE_CELLS)/cells_sim.tmp
	mv $(GATE_CELLS)/cells_sim.tmp $@

# NO_INCLUDES leaves out the Yosys flip-flop and pad wrappers, which the netlist
# does not use and whose BB would clash with the one in sim/ecp5_models.v. Any
# other module defined twice stops the build.
gate-smoke: $(GATE_NETLIST) $(GATE_CELLS)/cells_sim.v
	start=$$(date +%s); status=0; \
	RTL_ROOT=$(GATE_OUT)/rtl TB_MODELS="$(GATE_MODELS)" TB_DEFINES="-DTB_NO_SIM_SHORT -DTB_NO_RTL_PROBES" \
	    TB_VERILATOR_FLAGS="-I$(GATE_CELLS) -DNO_INCLUDES -Werror-MODDUP -Wno-SPECIFYIGN" TB_OUT=$(GATE_OUT)/tb \
	    PYTHON=$(PYTHON) scripts/run_tb.sh --sim verilator --jobs $(GATE_JOBS) scan_basic || status=$$?; \
	echo "gate-smoke: $$(( $$(date +%s) - start )) s"; \
	exit $$status

gate-cells: $(GATE_CELLS)/cells_sim.v

# one part of the design as its netlist inside the RTL of the rest, PART=search_core
# or another unit, or PART=top for the top level's own logic
gate-hybrid: $(GATE_CELLS)/cells_sim.v
	$(PYTHON) scripts/gate_hybrid.py $(PART)

# four-state run in Icarus on the gate-level netlist, with its planted X
four-state: $(GATE_NETLIST) $(GATE_CELLS)/cells_sim.v
	FOURSTATE_NETLIST=$(GATE_NETLIST) FOURSTATE_CELLS=$(GATE_CELLS) PYTHON=$(PYTHON) bash tests/fourstate/run.sh

# Every full-size result in two lanes side by side: place and route with the
# checks of the routed image, and the simulations. Each part leaves a log and a
# status in build/release, and the table closes the output.
RELEASE_OUT := $(BUILD)/release
RELEASE_SEEDS := 1 2 3 4
RELEASE_ROUTED := pnr-seeds crossings io-packing pack
RELEASE_SIMULATED := checkout pins tb-long coverage gate-smoke four-state
RELEASE_PARTS := $(RELEASE_SIMULATED) $(RELEASE_ROUTED)

release:
	rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)
	-$(MAKE) --no-print-directory -k -j2 release-lane-routed release-lane-simulated
	$(PYTHON) scripts/release_summary.py $(RELEASE_OUT) $(RELEASE_PARTS)

# The checks of the routed images read what pnr-seeds left, so this lane runs its
# parts one after another even under the release's -j2.
release-lane-routed:
	-$(MAKE) --no-print-directory -k -j1 $(addprefix release-part-,$(RELEASE_ROUTED))

release-lane-simulated:
	-$(MAKE) --no-print-directory -k $(addprefix release-part-,$(RELEASE_SIMULATED))

release-summary:
	$(PYTHON) scripts/release_summary.py $(RELEASE_OUT) $(RELEASE_PARTS)

release-part-%:
	@mkdir -p $(RELEASE_OUT)
	@rm -f $(RELEASE_OUT)/$*.status
	@if $(MAKE) --no-print-directory release-run-$* > $(RELEASE_OUT)/$*.log 2>&1; \
	then echo pass > $(RELEASE_OUT)/$*.status; else echo fail > $(RELEASE_OUT)/$*.status; fi
	@echo "release $*: $$(cat $(RELEASE_OUT)/$*.status)"

# a release is built from a clean checkout
release-run-checkout:
	@git rev-parse --is-inside-work-tree >/dev/null 2>&1 || { echo "checkout: not a git checkout"; exit 1; }
	@echo "commit $$(git rev-parse HEAD)"
	@changes=$$(git status --porcelain | wc -l); \
	echo "changed files $$changes"; \
	test "$$changes" = 0

release-run-tb-long: tb-long

release-run-pins: pins

release-run-coverage: coverage

release-run-gate-smoke: gate-smoke

release-run-four-state: four-state

# The committed seed must meet every clock, setup and hold, and at least one other
# seed too. Each seed is reported whether it met or not.
release-run-pnr-seeds:
	-$(MAKE) --no-print-directory -k -j4 pnr-seeds SEEDS="$(RELEASE_SEEDS)"
	@met=0; committed=fail; \
	for seed in $(RELEASE_SEEDS); do \
	    dir=$$($(MAKE) --no-print-directory -s pnr-dir SEED=$$seed); \
	    if [ -f $$dir/routed.config ] && $(PYTHON) scripts/pnr_summary.py $$dir/report.json && \
	            $(PYTHON) scripts/timing_paths.py $$dir --hold --count 5 --global-data-paths \
	                --covered-by pads="the crossing report" --covered-by crossings="the crossing report" \
	                --covered-by io="the I/O budgets" && \
	            $(PYTHON) scripts/check_regions.py $$dir/placed.json; then \
	        echo "seed $$seed: met"; met=$$((met + 1)); \
	        if [ $$seed = $(SEED) ]; then committed=met; fi; \
	    else \
	        echo "seed $$seed: not met"; \
	    fi; \
	done; \
	echo "seeds met $$met of $(words $(RELEASE_SEEDS)), committed seed $(SEED) $$committed"; \
	test $$committed = met && test $$met -ge 2

pnr-dir:
	@echo $(call PNR_DIR,$(SEED))

# A seed that did not route has no crossings to list, but the committed seed must have them.
release-run-crossings:
	@test -f scripts/crossings.py || { echo "crossings: scripts/crossings.py not found"; exit 1; }
	@failed=0; checked=0; \
	for seed in $(RELEASE_SEEDS); do \
	    dir=$$($(MAKE) --no-print-directory -s pnr-dir SEED=$$seed); \
	    if [ ! -f $$dir/routed.config ] && [ $$seed != $(SEED) ]; then echo "seed $$seed: not routed"; continue; fi; \
	    checked=$$((checked + 1)); \
	    if $(PYTHON) scripts/crossings.py $$dir; then echo "seed $$seed: crossings pass"; \
	    else echo "seed $$seed: crossings fail"; failed=$$((failed + 1)); fi; \
	done; \
	echo "crossing reports failed on $$failed of $$checked seeds"; \
	test $$failed = 0

release-run-io-packing:
	@test -f scripts/check_io_packing.py || { echo "io-packing: scripts/check_io_packing.py not found"; exit 1; }
	$(PYTHON) scripts/check_io_packing.py $(call PNR_DIR,$(SEED))

# without a routed image of the committed seed, make pack would place and route it again
release-run-pack:
	@test -f $(call PNR_DIR,$(SEED))/routed.config || { echo "pack: cannot run: seed $(SEED) left no routed image"; exit 1; }
	$(MAKE) --no-print-directory pack
	@ls -l $(BUILD)/novella_knn.bit | awk '{ print "bitstream " $$5 " bytes" }'
