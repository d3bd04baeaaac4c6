#!/usr/bin/env bash
# Four-state run of the top-level testbench on the gate-level netlist under Icarus, with a planted X
set -u
cd "$(dirname "$0")/../.."

out=build/fourstate
netlist=${FOURSTATE_NETLIST:-build/gate/rtl/novella_knn_top.v}
cells=${FOURSTATE_CELLS:-build/gate/cells}
case_name=${FOURSTATE_CASE:-fourstate_build}
window_us=${FOURSTATE_WINDOW_US:-256}
wall_seconds=${FOURSTATE_WALL_SECONDS:-2400}
python=${PYTHON:-python3}
passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

cannot_run() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

start=$(date +%s)
for tool in iverilog vvp yosys "$python"; do
    command -v "$tool" >/dev/null || cannot_run "required tool $tool is not on PATH"
done
[ -f "$netlist" ] || cannot_run "no netlist $netlist (make gate-netlist)"
[ -f "$cells/cells_sim.v" ] || cannot_run "no cell models in $cells (make gate-cells)"

rm -rf "$out" && mkdir -p "$out"

# cell models whose flip-flops power up unknown
"$python" scripts/fourstate_cells.py "$cells" "$out/cells" || cannot_run "cell models not copied"

# Every vector of the netlist is split into single bits. Icarus otherwise sends
# the whole vector to each reader of one of its bits whenever any bit changes,
# which costs a fifth of the run time.
yosys -q -l "$out/split.log" -p "read_verilog $netlist; splitnets; write_verilog -noattr $out/netlist.v;
    write_json $out/netlist.json" || cannot_run "the netlist could not be split, see $out/split.log"

# power-up values that the RTL declares, for the flip-flops that carry them
yosys -q -l "$out/power_up.log" -p "read_verilog -defer $(find rtl -name '*.v' | sort | tr '\n' ' ');
    hierarchy -top novella_knn_top -chparam SIM_SHORT 1; proc; flatten; select a:init;
    write_json -selected $out/power_up.json" || cannot_run "no power-up list from the RTL, see $out/power_up.log"
"$python" scripts/fourstate_power_up.py "$out/power_up.json" "$out/netlist.json" "$out/power_up.vh" ||
    cannot_run "power-up values not placed"

if ! "$python" scripts/tb_cases.py --out "$out/cases" --set fourstate "$case_name" > "$out/generate.txt" 2>&1; then
    cat "$out/generate.txt"
    cannot_run "case $case_name not generated"
fi
timeout_us=$(awk -v name="$case_name" '$1 == name { print $3 }' "$out/cases/cases_fourstate.txt")
[ -n "$timeout_us" ] || cannot_run "no time-out for $case_name in $out/cases/cases_fourstate.txt"

# one build serves the clean run and the planted run
if ! iverilog -g2012 -Itests/tb -I"$out" -I"$out/cells" -DNO_INCLUDES -DTB_NO_SIM_SHORT -DTB_NO_RTL_PROBES \
        -s fourstate_top -o "$out/fourstate.vvp" tests/fourstate/fourstate_top.v tests/fourstate/fourstate_check.v \
        tests/tb/tb_top.v "$out/cells/cells_sim.v" tests/gate/ecp5_blocks.v sim/ecp5_models.v sim/ehxplll_model.v \
        sim/phy_model.v sim/sdram_check_model.v "$out/netlist.v" > "$out/build.txt" 2>&1; then
    grep -m 5 -i "error" "$out/build.txt" | sed 's/^/    /'
    cannot_run "build failed, see $out/build.txt"
fi
echo "prepared in $(( $(date +%s) - start )) s"

# clean run and planted run side by side
for variant in clean plant; do
    plusargs=
    [ $variant = plant ] && plusargs=+plant
    timeout "$wall_seconds" vvp -n "$out/fourstate.vvp" +case_dir="$out/cases/$case_name" +case="$case_name" \
        +timeout_us="$timeout_us" +window_us="$window_us" $plusargs > "$out/$variant.log" 2>&1 &
done
wait

# a summary line is needed from the checker, and the window or the case must have ended the run
summary() {
    grep -a "^FOURSTATE SUMMARY" "$1" | tail -1
}
field() {
    echo "$1" | tr ' ' '\n' | sed -n "s/^$2=//p" | head -1
}

line=$(summary "$out/clean.log")
tb_line=$(grep -a "^TB SUMMARY\|^FOURSTATE WINDOW" "$out/clean.log" | tail -1)
if [ -z "$line" ] || [ -z "$tb_line" ]; then
    fail "clean run of $case_name did not finish within $wall_seconds s, see $out/clean.log"
else
    echo "clean: $tb_line"
    echo "clean: $line"
    errors=$(field "$line" errors)
    requests=$(field "$line" writer_requests)
    samples=$(echo "$line" | sed -n 's/.*samples io=\([0-9]*\) core=\([0-9]*\) ctrl=\([0-9]*\).*/\1 \2 \3/p')
    tb_failed=$(echo "$tb_line" | sed -n 's/.*failed=\([0-9]*\).*/\1/p')
    if [ -z "$errors" ] || [ -z "$requests" ] || [ -z "$samples" ] || [ -z "$tb_failed" ]; then
        fail "clean run: summary unparsed"
    elif [ "$errors" != 0 ]; then
        fail "clean run: $errors unknown values after reset"
        grep -a "^FOURSTATE ERROR" "$out/clean.log" | head -40 | sed 's/^/    /'
    elif [ "$tb_failed" != 0 ]; then
        fail "clean run: the testbench reported $tb_failed failures"
        grep -a -m 5 "^FAIL" "$out/clean.log" | sed 's/^/    /'
    elif echo " $samples " | grep -q " 0 "; then
        fail "clean run: a domain never left reset (samples $samples)"
    elif [ "$requests" = 0 ]; then
        fail "clean run: the run writer made no request within the window, so the builder's SDRAM writes went unchecked"
    else
        passed=$((passed + 1))
    fi
fi

# The planted X must be reported within the three cycles it was forced. A report
# before them means batch_valid was unknown anyway, and the plant proves nothing.
plant=$(grep -a "^FOURSTATE PLANT" "$out/plant.log" | head -1)
report=$(grep -a -m 1 "^FOURSTATE ERROR batch_valid is" "$out/plant.log")
if [ -z "$(summary "$out/plant.log")" ] || [ -z "$plant" ]; then
    fail "planted run did not finish, see $out/plant.log"
elif [ -z "$report" ]; then
    fail "planted run: the checker did not report the X forced on batch_valid"
else
    echo "plant: $plant"
    echo "plant: $report"
    if awk -v plant="$plant" -v report="$report" 'BEGIN {
            split(plant, p, " "); split(report, r, " ");
            exit !(r[7] + 0 >= p[8] + 0 && r[7] + 0 <= p[10] + 0) }'; then
        passed=$((passed + 1))
    else
        fail "planted run: batch_valid was reported outside the planted cycles"
    fi
fi

echo "four-state run: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
