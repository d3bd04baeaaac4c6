#!/bin/bash
# Core unit testbenches under Icarus and Verilator, with a planted fault
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

out=build/core
mkdir -p "$out"

passed=0
failed=0

for tool in python3 iverilog vvp verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# PACKER=file runs the testbench against another packer source
packer=${PACKER:-rtl/core/packer.v}
cases=tests/cases/packer
sources="tests/unit/core/tb_packer_radius.v $packer"

# committed vectors against their generator
if python3 tests/unit/core/gen_packer_cases.py --check > "$out/gen_packer_cases.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS packer cases match their generator"
else
    failed=$((failed + 1))
    echo "FAIL packer cases, see $out/gen_packer_cases.log"
fi

expected=$(sed -n 's/^localparam CASES *= *\([0-9]*\);$/\1/p' "$cases/cases.vh")
if [ -z "$expected" ]; then
    echo "FAIL no case count in $cases/cases.vh"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# per-case lines of one simulator log, counted; a missing or short summary counts as a failure
tally() {
    local log=$1 tool=$2 top=$3
    local summary
    summary=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed$" "$log")
    if [ -z "$summary" ]; then
        echo "FAIL $tool: no summary line, see $log"
        failed=$((failed + 1))
        return
    fi
    local run
    run=$(echo "$summary" | awk '{ print $2 + $4 }')
    if [ "$run" -ne "$expected" ]; then
        echo "FAIL $tool: $run of $expected cases ran, see $log"
        failed=$((failed + 1))
    fi
    while read -r line; do
        case "$line" in
            PASS*) passed=$((passed + 1)); echo "$line ($tool)" ;;
            FAIL*) failed=$((failed + 1)); echo "$line ($tool)" ;;
        esac
    done < <(grep -E "^(PASS|FAIL) " "$log")
}

# first mismatch of every failed case
first_mismatches() {
    awk '/^case / { name = substr($0, 6); shown = 0 }
         /^    mismatch/ && !shown { print "    " name ":" substr($0, 4); shown = 1 }' "$1"
}

# Icarus
log="$out/icarus.log"
if iverilog -g2012 -I "$cases" -o "$out/tb_packer_radius.vvp" -s tb_packer_radius $sources > "$log" 2>&1 &&
   vvp -n "$out/tb_packer_radius.vvp" >> "$log" 2>&1; then
    tally "$log" Icarus tb_packer_radius
    first_mismatches "$log"
else
    echo "FAIL Icarus build or run, see $log"
    failed=$((failed + 1))
fi

# Verilator
log="$out/verilator.log"
rm -rf "$out/verilator"
if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
       -I"$cases" --top-module tb_packer_radius -Mdir "$out/verilator" $sources > "$log" 2>&1 &&
   "$out/verilator/Vtb_packer_radius" > "$out/verilator_run.log" 2>&1; then
    tally "$out/verilator_run.log" Verilator tb_packer_radius
    first_mismatches "$out/verilator_run.log"
else
    echo "FAIL Verilator build or run, see $log and $out/verilator_run.log"
    failed=$((failed + 1))
fi

# the planted fault gives the boundary case a radius one below its own and must be caught
log="$out/planted.log"
if [ -x "$out/verilator/Vtb_packer_radius" ]; then
    "$out/verilator/Vtb_packer_radius" +plant > "$log" 2>&1
    if ! grep -q "^PASS radius_boundary_k2" "$out/verilator_run.log"; then
        failed=$((failed + 1))
        echo "FAIL planted radius fault undecided: the boundary case fails without it"
    elif grep -q "^FAIL radius_boundary_k2" "$log"; then
        passed=$((passed + 1))
        echo "PASS planted radius fault caught"
    else
        failed=$((failed + 1))
        echo "FAIL planted radius fault not caught, see $log"
    fi
else
    failed=$((failed + 1))
    echo "FAIL planted fault: no Verilator build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
