#!/bin/sh
# Unit testbenches of the search datapath under Icarus and Verilator.
# Usage: run_tests.sh [suite ...]   (case suites for Verilator, default: tiny mid)
set -u
cd "$(dirname "$0")/../../.."

out=build/search
suites=${*:-"tiny mid"}
mkdir -p "$out/cases" "$out/verilator"

passed=0
failed=0
record() {
    # a run counts as passed only if its closing line says so
    if grep -q "^[0-9]* passed, 0 failed" "$2"; then
        passed=$((passed + 1))
        echo "pass: $1"
    else
        failed=$((failed + 1))
        echo "FAIL: $1 (see $2)"
    fi
}

# cases from the reference model
for suite in transform $suites; do
    if ! PYTHONPATH=model python3 tests/unit/search/gen_cases.py "$suite" "$out/cases/$suite"; then
        echo "FAIL: case generation for $suite"
        failed=$((failed + 1))
    fi
done

# Icarus
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_lane_transform.vvp" -s tb_lane_transform \
    tests/unit/search/tb_lane_transform.v rtl/search/lane_transform.v rtl/search/registered_multiplier.v
vvp -n "$out/tb_lane_transform.vvp" +cases="$out/cases/transform" > "$out/icarus_transform.log" 2>&1
record "icarus tb_lane_transform" "$out/icarus_transform.log"

# registered_multiplier: the synthesized netlist holds its registers inside one MULT18X18D and
# matches the simulation branch; a failed assertion in Yosys fails the check
if yosys -q -l "$out/multiplier.synth.log" -p "read_verilog rtl/search/registered_multiplier.v" \
        -p "synth_ecp5 -nowidelut -top registered_multiplier" -p "delete t:\$scopeinfo" \
        -p "select -assert-count 1 t:MULT18X18D r:REG_INPUTA_CLK=CLK0 %i r:REG_INPUTB_CLK=CLK0 %i r:REG_OUTPUT_CLK=CLK0 %i" \
        -p "select -assert-none t:* t:MULT18X18D %d" \
        -p "rename registered_multiplier registered_multiplier_netlist" \
        -p "write_verilog -noattr $out/multiplier_netlist.v" > /dev/null 2>&1 &&
    iverilog -g2005 -Wall -Wno-timescale -Wno-portbind -o "$out/tb_registered_multiplier.vvp" -s tb_registered_multiplier \
        tests/unit/search/tb_registered_multiplier.v rtl/search/registered_multiplier.v \
        "$out/multiplier_netlist.v" tests/gate/ecp5_blocks.v; then
    vvp -n "$out/tb_registered_multiplier.vvp" > "$out/icarus_multiplier.log" 2>&1
else
    echo "netlist check or build of tb_registered_multiplier failed (see $out/multiplier.synth.log)" > "$out/icarus_multiplier.log"
fi
record "icarus tb_registered_multiplier" "$out/icarus_multiplier.log"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_knn_select.vvp" -s tb_knn_select \
    tests/unit/search/tb_knn_select.v rtl/search/*.v rtl/common/skid_buffer.v
vvp -n "$out/tb_knn_select.vvp" > "$out/icarus_select.log" 2>&1
record "icarus tb_knn_select" "$out/icarus_select.log"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_search_core.vvp" -s tb_search_core \
    tests/unit/search/tb_search_core.v rtl/search/*.v rtl/common/skid_buffer.v
# Icarus runs the small suites that were asked for
for suite in $suites; do
    case $suite in tiny|mid) ;; *) continue ;; esac
    vvp -n "$out/tb_search_core.vvp" +cases="$out/cases/$suite" > "$out/icarus_core_$suite.log" 2>&1
    record "icarus tb_search_core $suite" "$out/icarus_core_$suite.log"
done

# Verilator
for tb in tb_lane_transform tb_knn_select tb_search_core; do
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$tb" \
        -Mdir "$out/verilator/$tb" -o "$tb" tests/unit/search/$tb.v rtl/search/*.v rtl/common/skid_buffer.v > "$out/verilator/$tb.build.log" 2>&1 \
        || echo "Verilator build of $tb failed" >> "$out/verilator/$tb.build.log"
done
"$out/verilator/tb_lane_transform/tb_lane_transform" +cases="$out/cases/transform" > "$out/verilator_transform.log" 2>&1
record "verilator tb_lane_transform" "$out/verilator_transform.log"
"$out/verilator/tb_knn_select/tb_knn_select" > "$out/verilator_select.log" 2>&1
record "verilator tb_knn_select" "$out/verilator_select.log"
for suite in $suites; do
    "$out/verilator/tb_search_core/tb_search_core" +cases="$out/cases/$suite" > "$out/verilator_core_$suite.log" 2>&1
    record "verilator tb_search_core $suite" "$out/verilator_core_$suite.log"
done

echo "search unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
