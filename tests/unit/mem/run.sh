#!/usr/bin/env bash
# Memory subsystem unit tests under Icarus and Verilator, ending with "N passed, N failed"
set -u
cd "$(dirname "$0")/../../.."

out=build/mem/unit
mkdir -p "$out"
passed=0
failed=0

for tool in iverilog vvp verilator python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "mem: required tool '$tool' is not on PATH"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "pass  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1 (log: $3)"
    fi
}

# a run passes when it exits 0, prints a PASS line and no FAIL line
check_pass() {
    local name=$1 log=$2
    shift 2
    if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

# a run that must stop with a non-zero exit and the given message
check_stop() {
    local name=$1 log=$2 message=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        record "$name" fail "$log"
    elif grep -q "$message" "$log"; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

# a message that a stopped run must also have printed
check_message() {
    local name=$1 log=$2 message=$3
    if grep -q "$message" "$log"; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

verilate() {
    local name=$1 top=$2
    shift 2
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -Mdir "$out/vl_$name" -o tb -j 8 "$@" > "$out/vl_$name.build.log" 2>&1; then
        return 0
    fi
    record "verilator build $name" fail "$out/vl_$name.build.log"
    return 1
}

model=sim/sdram_model.v
board="tests/unit/mem/sdram_board.v $model"
mem_rtl="rtl/common/skid_buffer.v rtl/mem/mem_arbiter.v rtl/mem/mem_top.v rtl/mem/scan_reader.v rtl/mem/sdram_ctrl.v
         rtl/mem/sort_port.v rtl/mem/upload_dma.v rtl/mem/upload_parser.v"
common_rtl="rtl/common/async_fifo.v rtl/common/cdc_bus.v rtl/common/sync_bits.v rtl/common/reset_copy.v"

# Icarus refuses a declaration after its use, which two crossing cells contain,
# so its runs read copies with those declarations moved up.
icarus_common=$common_rtl
if ! iverilog -g2005 -o /dev/null $common_rtl > "$out/common_check.log" 2>&1; then
    if python3 tests/unit/mem/reorder_declarations.py "$out/common" $common_rtl > "$out/reorder.log" 2>&1; then
        icarus_common="$out/common/async_fifo.v $out/common/cdc_bus.v $out/common/sync_bits.v $out/common/reset_copy.v"
        echo "note  Icarus runs use reordered copies of the crossing cells (see $out/common_check.log)"
    else
        record "icarus copies of the crossing cells" fail "$out/reorder.log"
    fi
fi

# SDRAM model against legal and illegal command scripts
iverilog -g2005 -o "$out/tb_sdram_model.vvp" tests/unit/mem/tb_sdram_model.v $model > "$out/ivl_model.build.log" 2>&1 \
    || record "icarus build tb_sdram_model" fail "$out/ivl_model.build.log"
verilate model tb_sdram_model tests/unit/mem/tb_sdram_model.v $model
for case_file in tests/cases/mem/model_*.txt; do
    case_name=$(basename "$case_file" .txt)
    expect=$(sed -n 's/^# expect: //p' "$case_file" | head -n 1)
    if [ -z "$expect" ]; then
        record "$case_name" fail "$case_file has no expect line"
        continue
    fi
    for sim in icarus verilator; do
        if [ "$sim" = icarus ]; then
            run=(vvp -n "$out/tb_sdram_model.vvp" "+case=$case_file")
        else
            run=("$out/vl_model/tb" "+case=$case_file")
        fi
        log="$out/$sim.$case_name.log"
        if [ "$expect" = pass ]; then
            check_pass "$sim $case_name" "$log" "${run[@]}"
        else
            check_stop "$sim $case_name" "$log" "$expect violated" "${run[@]}"
        fi
    done
done

# controller with random bursts and resets
iverilog -g2005 -o "$out/tb_sdram_ctrl.vvp" tests/unit/mem/tb_sdram_ctrl.v $board rtl/mem/sdram_ctrl.v \
    > "$out/ivl_ctrl.build.log" 2>&1 || record "icarus build tb_sdram_ctrl" fail "$out/ivl_ctrl.build.log"
check_pass "icarus tb_sdram_ctrl" "$out/icarus.tb_sdram_ctrl.log" vvp -n "$out/tb_sdram_ctrl.vvp"
if verilate ctrl tb_sdram_ctrl tests/unit/mem/tb_sdram_ctrl.v $board rtl/mem/sdram_ctrl.v; then
    check_pass "verilator tb_sdram_ctrl" "$out/verilator.tb_sdram_ctrl.log" "$out/vl_ctrl/tb"
fi
if verilate ctrl_full tb_sdram_ctrl -DFULL_INIT tests/unit/mem/tb_sdram_ctrl.v $board rtl/mem/sdram_ctrl.v; then
    check_pass "verilator tb_sdram_ctrl, 100 us init" "$out/verilator.tb_sdram_ctrl_full.log" "$out/vl_ctrl_full/tb"
fi

# sort-run port into the run-read FIFO, read in runs and pauses from core
iverilog -g2005 -o "$out/tb_sort_port.vvp" tests/unit/mem/tb_sort_port.v rtl/mem/sort_port.v $icarus_common \
    > "$out/ivl_sort_port.build.log" 2>&1 || record "icarus build tb_sort_port" fail "$out/ivl_sort_port.build.log"
check_pass "icarus tb_sort_port" "$out/icarus.tb_sort_port.log" vvp -n "$out/tb_sort_port.vvp"
if verilate sort_port tb_sort_port tests/unit/mem/tb_sort_port.v rtl/mem/sort_port.v $common_rtl; then
    check_pass "verilator tb_sort_port" "$out/verilator.tb_sort_port.log" "$out/vl_sort_port/tb"
fi

# whole subsystem
iverilog -g2005 -o "$out/tb_mem_top.vvp" tests/unit/mem/tb_mem_top.v $board $mem_rtl $icarus_common \
    > "$out/ivl_top.build.log" 2>&1 || record "icarus build tb_mem_top" fail "$out/ivl_top.build.log"
check_pass "icarus tb_mem_top" "$out/icarus.tb_mem_top.log" vvp -n "$out/tb_mem_top.vvp"
if verilate top tb_mem_top tests/unit/mem/tb_mem_top.v $board $mem_rtl $common_rtl; then
    check_pass "verilator tb_mem_top" "$out/verilator.tb_mem_top.log" "$out/vl_top/tb"
fi

# upload counters across an io reset swept around each DMA result
rm -f "$out/tb_counter_reset.vvp"
iverilog -g2005 -o "$out/tb_counter_reset.vvp" tests/unit/mem/tb_counter_reset.v $board $mem_rtl $icarus_common \
    > "$out/ivl_counter_reset.build.log" 2>&1 \
    || record "icarus build tb_counter_reset" fail "$out/ivl_counter_reset.build.log"
check_pass "icarus tb_counter_reset" "$out/icarus.tb_counter_reset.log" vvp -n "$out/tb_counter_reset.vvp"
if verilate counter_reset tb_counter_reset tests/unit/mem/tb_counter_reset.v $board $mem_rtl $common_rtl; then
    check_pass "verilator tb_counter_reset" "$out/verilator.tb_counter_reset.log" "$out/vl_counter_reset/tb"
fi

# Area restarts over stale bitmap blocks, claims behind four held frames and
# random frames, each frame against a per-point model. Icarus takes a short
# random run because it is about forty times slower here.
rm -f "$out/tb_upload_blocks.vvp"
iverilog -g2005 -o "$out/tb_upload_blocks.vvp" tests/unit/mem/tb_upload_blocks.v $board $mem_rtl $icarus_common \
    > "$out/ivl_upload_blocks.build.log" 2>&1 \
    || record "icarus build tb_upload_blocks" fail "$out/ivl_upload_blocks.build.log"
check_pass "icarus tb_upload_blocks, 40 random frames" "$out/icarus.tb_upload_blocks.log" \
    vvp -n "$out/tb_upload_blocks.vvp" +frames=40
if verilate upload_blocks tb_upload_blocks tests/unit/mem/tb_upload_blocks.v $board $mem_rtl $common_rtl; then
    check_pass "verilator tb_upload_blocks, 3,000 random frames" "$out/verilator.tb_upload_blocks.log" \
        "$out/vl_upload_blocks/tb" +frames=3000
fi

# bandwidth under a line-rate upload, and its overflow check seen to fail once
if verilate bandwidth tb_mem_bandwidth tests/unit/mem/tb_mem_bandwidth.v $board $mem_rtl $common_rtl; then
    check_pass "verilator tb_mem_bandwidth" "$out/verilator.tb_mem_bandwidth.log" "$out/vl_bandwidth/tb"
    # The upload path's four frame slots keep the receive FIFO's peak at a byte or
    # two at line rate, so only a FIFO with no room at all is sure to overflow.
    check_stop "verilator tb_mem_bandwidth with no room in the receive FIFO" \
        "$out/verilator.tb_mem_bandwidth_small.log" "receive FIFO overflowed" \
        "$out/vl_bandwidth/tb" +rx_limit=0
fi

# Short data frames at line rate beside sort-run and scan traffic, then the
# same run with each fault it must catch. The upload hold can only be forced
# where mem_top has one.
hold_define=
if grep -qw upload_hold rtl/mem/mem_top.v; then
    hold_define=-DUPLOAD_HOLD
fi
if verilate short_frames tb_mem_short_frames $hold_define tests/unit/mem/tb_mem_short_frames.v $board \
        $mem_rtl $common_rtl; then
    short="$out/vl_short_frames/tb"
    check_pass "verilator tb_mem_short_frames, scan at 10 Mpoints/s" "$out/verilator.tb_mem_short_frames.log" \
        "$short"
    check_pass "verilator tb_mem_short_frames, unthrottled scan" "$out/verilator.tb_mem_short_frames_scan.log" \
        "$short" +scan_period=1
    check_stop "verilator tb_mem_short_frames with a receive queue shorter than a frame" \
        "$out/verilator.tb_mem_short_frames_small.log" "receive queue overflowed" "$short" +rx_limit=59
    check_stop "verilator tb_mem_short_frames with the upload streak held at zero" \
        "$out/verilator.tb_mem_short_frames_streak.log" "while a scan read waits" "$short" +starve_scan
    hold_log="$out/verilator.tb_mem_short_frames_hold.log"
    if [ -n "$hold_define" ]; then
        check_stop "verilator tb_mem_short_frames with the upload hold held low" "$hold_log" \
            "receive queue overflowed" "$short" +drop_hold
        check_message "verilator tb_mem_short_frames with the upload hold held low, sort-run grants" "$hold_log" \
            "sort-run burst granted .* while a frame waits"
        check_message "verilator tb_mem_short_frames with the upload hold held low, early scan grants" "$hold_log" \
            "scan burst granted .* while a frame waits"
    else
        echo "mem_top has no upload_hold to hold low" > "$hold_log"
        record "verilator tb_mem_short_frames with the upload hold held low" fail "$hold_log"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
