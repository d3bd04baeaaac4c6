#!/bin/bash
# Network block: lint, unit testbenches under Icarus and Verilator, synthesis
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

out=build/net
common=${NET_COMMON_DIR:-rtl/common}
mkdir -p "$out/icarus" "$out/verilator"

passed=0
failed=0

report() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# a run passes only with its summary line present and no failures in it
summary_ok() {
    grep -Eq "^$2: [0-9]+ passed, 0 failed$" "$1"
}

for tool in iverilog vvp verilator yosys; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; failed=$((failed + 1)); }
done
[ "$failed" -eq 0 ] || { echo "net: $passed passed, $failed failed"; exit 1; }

# lint; rst_io and rst_ctrl also drive reset_sync cells as asynchronous resets
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --top-module net_top \
    rtl/net/*.v "$common"/*.v sim/ecp5_models.v > "$out/lint.log" 2>&1
report $? "verilator lint of net_top"

tb_net_top_sources="tests/unit/net/tb_net_top.v rtl/net/*.v sim/ecp5_models.v"
tb_arp_drop_sources="tests/unit/net/tb_arp_drop.v rtl/net/*.v sim/ecp5_models.v"
tb_frame_queue_sources="tests/unit/net/tb_frame_queue.v rtl/net/frame_queue.v"
tb_frame_queue_registered_sources=$tb_frame_queue_sources
tb_frame_queue_registered_take_sources=$tb_frame_queue_sources
tb_mac_rx_sources="tests/unit/net/tb_mac_rx.v rtl/net/mac_rx.v rtl/net/crc32_byte.v"
tb_command_hold_sources="tests/unit/net/tb_command_hold.v rtl/net/message_router.v"

for run in tb_net_top tb_arp_drop tb_frame_queue tb_frame_queue_registered tb_frame_queue_registered_take tb_mac_rx \
           tb_command_hold; do
    sources_var="${run}_sources"
    sources=${!sources_var}
    tb=$run
    icarus_parameters=""
    verilator_parameters=""

    # the frame queue again, with the data output register
    if [ "$run" = tb_frame_queue_registered ]; then
        tb=tb_frame_queue
        icarus_parameters="-P$tb.OUTPUT_REGISTER=1"
        verilator_parameters="-GOUTPUT_REGISTER=1"
    fi

    # and with the registered descriptor take as the result queue has it
    if [ "$run" = tb_frame_queue_registered_take ]; then
        tb=tb_frame_queue
        icarus_parameters="-P$tb.REGISTERED_TAKE=1"
        verilator_parameters="-GREGISTERED_TAKE=1"
    fi

    # Icarus
    log="$out/icarus/$run.log"
    if iverilog -g2005 $icarus_parameters -o "$out/icarus/$run.vvp" -s "$tb" $sources "$common"/*.v > "$log" 2>&1 &&
       vvp -n "$out/icarus/$run.vvp" >> "$log" 2>&1 && summary_ok "$log" "$tb"; then
        report 0 "$run (Icarus)"
    else
        report 1 "$run (Icarus), see $log"
    fi

    # Verilator
    log="$out/verilator/$run.log"
    rm -rf "$out/verilator/$run"
    if verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD $verilator_parameters \
           --top-module "$tb" -Mdir "$out/verilator/$run" $sources "$common"/*.v > "$log" 2>&1 &&
       "$out/verilator/$run/V$tb" >> "$log" 2>&1 && summary_ok "$log" "$tb"; then
        report 0 "$run (Verilator)"
    else
        report 1 "$run (Verilator), see $log"
    fi
done

# The transmit checker must catch one planted byte error: the planted run
# names the byte and fails more checks than the clean run.
failed_count() {
    sed -nE "s/^tb_net_top: [0-9]+ passed, ([0-9]+) failed$/\1/p" "$1" | tail -1
}

log="$out/verilator/tb_net_top_planted.log"
if [ -x "$out/verilator/tb_net_top/Vtb_net_top" ]; then
    "$out/verilator/tb_net_top/Vtb_net_top" +plant > "$log" 2>&1
    clean=$(failed_count "$out/verilator/tb_net_top.log")
    planted=$(failed_count "$log")
    if [ -n "$clean" ] && [ -n "$planted" ] && [ "$planted" -gt "$clean" ] &&
       grep -q "^tx: frame 0 byte 30 is" "$log"; then
        report 0 "planted transmit error caught"
    else
        report 1 "planted transmit error not caught, see $log"
    fi
else
    report 1 "planted transmit error: no Verilator build"
fi

# synthesis for the device
log="$out/synth_net_top.log"
yosys -l "$log" -p "read_verilog rtl/net/*.v $common/*.v; synth_ecp5 -nowidelut -top net_top; stat" \
    > /dev/null 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "DP16KD" "$log" && grep -q "LUT4" "$log"; then
    report 0 "yosys synth_ecp5 of net_top"
    awk '/^=== net_top ===/ { block = 1 } block && /(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|IDDRX1F|ODDRX1F)$/ { print "    " $0 }' \
        "$log" | tail -7
else
    report 1 "yosys synth_ecp5 of net_top, see $log"
fi

echo "net: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
