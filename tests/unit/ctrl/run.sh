#!/bin/bash
# Control domain testbench under Icarus and Verilator, with a planted fault
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

out=build/ctrl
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

sources="tests/unit/ctrl/tb_ctrl_top.v tests/unit/ctrl/mdio_phy.v rtl/ctrl/*.v rtl/common/*.v"

# reference messages from the model
if ! PYTHONPATH=model python3 tests/unit/ctrl/gen_model_messages.py "$out/model_messages.vh" \
        > "$out/gen_model_messages.log" 2>&1; then
    echo "FAIL model reference messages, see $out/gen_model_messages.log"
    echo "$passed passed, 1 failed"
    exit 1
fi

# per-case lines of one simulator log, counted; no summary line counts as a failure
tally() {
    local log=$1 tool=$2 top=${3:-tb_ctrl_top}
    if ! grep -Eq "^$top: [0-9]+ passed, [0-9]+ failed$" "$log"; then
        echo "FAIL $tool: no summary line, see $log"
        failed=$((failed + 1))
        return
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
if iverilog -g2012 -I "$out" -o "$out/tb_ctrl_top.vvp" -s tb_ctrl_top $sources > "$log" 2>&1 &&
   vvp -n "$out/tb_ctrl_top.vvp" >> "$log" 2>&1; then
    tally "$log" Icarus
    first_mismatches "$log"
else
    echo "FAIL Icarus build or run, see $log"
    failed=$((failed + 1))
fi

# Verilator
log="$out/verilator.log"
rm -rf "$out/verilator"
if verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
       -I"$out" --top-module tb_ctrl_top -Mdir "$out/verilator" $sources > "$log" 2>&1 &&
   "$out/verilator/Vtb_ctrl_top" > "$out/verilator_run.log" 2>&1; then
    tally "$out/verilator_run.log" Verilator
    first_mismatches "$out/verilator_run.log"
else
    echo "FAIL Verilator build or run, see $log and $out/verilator_run.log"
    failed=$((failed + 1))
fi

# stale core event after a core timeout
stale_sources="tests/unit/ctrl/tb_stale_event.v rtl/ctrl/*.v rtl/common/*.v"

log="$out/stale_icarus.log"
if iverilog -g2012 -o "$out/tb_stale_event.vvp" -s tb_stale_event $stale_sources > "$log" 2>&1 &&
   vvp -n "$out/tb_stale_event.vvp" >> "$log" 2>&1; then
    tally "$log" Icarus tb_stale_event
    first_mismatches "$log"
else
    echo "FAIL Icarus build or run of tb_stale_event, see $log"
    failed=$((failed + 1))
fi

log="$out/stale_verilator.log"
rm -rf "$out/verilator_stale"
if verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
       --top-module tb_stale_event -Mdir "$out/verilator_stale" $stale_sources > "$log" 2>&1 &&
   "$out/verilator_stale/Vtb_stale_event" > "$out/stale_verilator_run.log" 2>&1; then
    tally "$out/stale_verilator_run.log" Verilator tb_stale_event
    first_mismatches "$out/stale_verilator_run.log"
else
    echo "FAIL Verilator build or run of tb_stale_event, see $log and $out/stale_verilator_run.log"
    failed=$((failed + 1))
fi

# command taken while a status push is on its way
log="$out/icarus_push_lag.log"
if iverilog -g2012 -o "$out/tb_status_push_lag.vvp" -s tb_status_push_lag tests/unit/ctrl/tb_status_push_lag.v \
        rtl/ctrl/sequencer.v rtl/ctrl/status_queue.v > "$log" 2>&1 &&
   vvp -n "$out/tb_status_push_lag.vvp" >> "$log" 2>&1; then
    tally "$log" Icarus tb_status_push_lag
    first_mismatches "$log"
else
    echo "FAIL Icarus build or run of tb_status_push_lag, see $log"
    failed=$((failed + 1))
fi

# data refusals that meet the status reserve
log="$out/icarus_refusal_reserve.log"
if iverilog -g2012 -o "$out/tb_refusal_reserve.vvp" -s tb_refusal_reserve tests/unit/ctrl/tb_refusal_reserve.v \
        rtl/ctrl/sequencer.v rtl/ctrl/status_queue.v > "$log" 2>&1 &&
   vvp -n "$out/tb_refusal_reserve.vvp" >> "$log" 2>&1; then
    tally "$log" Icarus tb_refusal_reserve
    first_mismatches "$log"
else
    echo "FAIL Icarus build or run of tb_refusal_reserve, see $log"
    failed=$((failed + 1))
fi

# the planted fault expects one count too few in BUILD_DONE and must be caught
log="$out/planted.log"
if [ -x "$out/verilator/Vtb_ctrl_top" ]; then
    "$out/verilator/Vtb_ctrl_top" +plant > "$log" 2>&1
    if grep -q "^FAIL BUILD accepted" "$log" && grep -q "status count = 16384, expected 16383" "$log"; then
        passed=$((passed + 1))
        echo "PASS planted fault in BUILD_DONE caught"
    else
        failed=$((failed + 1))
        echo "FAIL planted fault in BUILD_DONE not caught, see $log"
    fi
else
    failed=$((failed + 1))
    echo "FAIL planted fault: no Verilator build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
