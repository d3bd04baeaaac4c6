#!/bin/bash
# Control domain testbenches of known misses in the RTL, under Icarus
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

# CTRL_OUT moves the outputs, RTL_ROOT runs another copy of the RTL tree
out=${CTRL_OUT:-build/ctrl-misses}
rtl=${RTL_ROOT:-rtl}
mkdir -p "$out"

passed=0
failed=0

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# Every case line is counted, and the bench's own summary must agree with them,
# so a run cut short or a line not recognized cannot pass.
tally() {
    local log=$1 top=$2 summary case_passed=0 case_failed=0
    summary=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "FAIL $top: no summary line, see $log"
        failed=$((failed + 1))
        return
    fi
    while read -r line; do
        case "$line" in
            PASS*) case_passed=$((case_passed + 1)); echo "$line" ;;
            FAIL*) case_failed=$((case_failed + 1)); echo "$line" ;;
        esac
    done < <(grep -E "^(PASS|FAIL) " "$log")
    if [ "$summary" != "$top: $case_passed passed, $case_failed failed" ]; then
        echo "FAIL $top: summary \"$summary\" disagrees with its case lines, see $log"
        case_failed=$((case_failed + 1))
    fi
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
}

# mismatches of every failed case
mismatches() {
    awk '/^case / { name = substr($0, 6) }
         /^    mismatch/ { print "    " name ": " substr($0, 15) }' "$1"
}

# command taken while a status push is on its way
top=tb_status_push_lag
log="$out/$top.log"
if iverilog -g2012 -o "$out/$top.vvp" -s "$top" tests/unit/ctrl/$top.v \
        "$rtl/ctrl/sequencer.v" "$rtl/ctrl/status_queue.v" > "$log" 2>&1 &&
   vvp -n "$out/$top.vvp" >> "$log" 2>&1; then
    tally "$log" "$top"
    mismatches "$log"
else
    echo "FAIL Icarus build or run of $top, see $log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
