#!/usr/bin/env bash
# Top-level testbench: model self-tests, then every case under Icarus and Verilator
#
#   scripts/run_tb.sh [--sim icarus|verilator|both] [--set ci|long|all|misses] [--jobs N] [case ...]
#
# The last line is "N passed, N failed", one count per check over all runs.
# Long cases run under Verilator only.
set -u
cd "$(dirname "$0")/.."

sim=both
set_name=ci
jobs=$(( $(nproc) > 12 ? 12 : $(nproc) ))
cases=()
while [ $# -gt 0 ]; do
    case "$1" in
        --sim) sim=$2; shift 2 ;;
        --set) set_name=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        -*) echo "run_tb: unknown option $1" >&2; exit 2 ;;
        *) cases+=("$1"); shift ;;
    esac
done
case "$sim" in icarus|verilator|both) ;; *) echo "run_tb: --sim must be icarus, verilator or both" >&2; exit 2 ;; esac

out=${TB_OUT:-build/tb}
export out
mkdir -p "$out/logs" "$out/icarus" "$out/verilator"
rm -f "$out"/logs/*
python=${PYTHON:-python3}
tally_passed=0
tally_failed=0

fail_run() {
    echo "run_tb: FAIL $1"
    tally_failed=$((tally_failed + 1))
}

# A run counts its own "TB SUMMARY" line; without one it failed to run.
count_log() {
    local log=$1 name=$2 line passed failed
    line=$(grep -a "^TB SUMMARY" "$log" 2>/dev/null | tail -1)
    if [ -z "$line" ]; then
        fail_run "$name did not finish (see $log)"
        grep -a -m 5 -E "ERROR|Error|error" "$log" 2>/dev/null | sed 's/^/    /'
        return
    fi
    passed=$(echo "$line" | sed -n 's/.*passed=\([0-9]*\).*/\1/p')
    failed=$(echo "$line" | sed -n 's/.*failed=\([0-9]*\).*/\1/p')
    if [ -z "$passed" ] || [ -z "$failed" ]; then
        fail_run "$name summary unparsed: $line"
        return
    fi
    tally_passed=$((tally_passed + passed))
    tally_failed=$((tally_failed + failed))
    printf '%-34s passed %7d  failed %5d  %s\n' "$name" "$passed" "$failed" "$(echo "$line" | sed 's/.*status=//')"
    if [ "$failed" != 0 ]; then
        grep -a -m 3 -E "^(FAIL|MISSING)" "$log" | sed 's/^/    /'
        # the step that failed first, in words
        local case_name step
        case_name=${name#* }
        step=$(grep -a -m 1 -E "^(FAIL|MISSING)" "$log" | sed -n 's/.* step \([0-9]*\).*/\1/p')
        if [ -n "$step" ] && [ -f "$out/cases/$case_name/case.txt" ]; then
            grep -m 1 "^step $step:" "$out/cases/$case_name/case.txt" | sed 's/^/    first failure in /'
        fi
    fi
}

for tool in iverilog vvp verilator "$python"; do
    if ! command -v "$tool" >/dev/null; then
        echo "run_tb: required tool $tool is not on PATH"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# case files
if ! "$python" scripts/tb_cases.py --out "$out/cases" --set "$set_name" "${cases[@]}" > "$out/logs/generate.txt" 2>&1 ||
   ! "$python" scripts/tb_cases.py --out "$out/cases" --set selftest >> "$out/logs/generate.txt" 2>&1; then
    cat "$out/logs/generate.txt"
    echo "0 passed, 1 failed"
    exit 1
fi

# RTL_ROOT runs another copy of the RTL (or a netlist, which needs TB_NO_RTL_PROBES
# among the defines), TB_MODELS replaces the list of simulation models, TB_DEFINES
# adds defines for both simulators, TB_VERILATOR_FLAGS adds Verilator options and
# TB_COVERAGE_DIR gives each Verilator run its own coverage file there
models=${TB_MODELS:-"sim/ecp5_models.v sim/ehxplll_model.v sim/phy_model.v sim/sdram_check_model.v"}
rtl=$(find "${RTL_ROOT:-rtl}" -name '*.v' | sort)
tb_defines=${TB_DEFINES:-}
# -fno-life: Verilator 5.046 otherwise lets a suspended initial block read stale values of other modules
verilator_flags="--binary --timing -fno-life --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
    -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Itests/tb -DTB_HOST_BYTES=(1<<22) -DTB_EXPECT_BYTES=(1<<22) $tb_defines ${TB_VERILATOR_FLAGS:-}"

# builds, in parallel; a failed build leaves no binary behind to run
build_pids=()
if [ "$sim" != verilator ]; then
    (
        status=0
        iverilog -g2012 -o "$out/icarus/selftest_pll.vvp" sim/ehxplll_model.v tests/tb/selftest_pll.v || status=1
        iverilog -g2012 -o "$out/icarus/selftest_phy.vvp" sim/phy_model.v tests/tb/selftest_phy.v || status=1
        iverilog -g2012 -o "$out/icarus/selftest_sdram.vvp" sim/sdram_check_model.v tests/tb/selftest_sdram.v ||
            status=1
        iverilog -g2012 -Itests/tb -DTB_NO_RTL_PROBES -s tb_top -o "$out/icarus/tb_stub.vvp" tests/tb/tb_top.v \
            sim/ehxplll_model.v sim/phy_model.v sim/sdram_check_model.v tests/tb/stub_top.v || status=1
        rm -f "$out/icarus/tb_top.vvp"
        iverilog -g2012 -Itests/tb $tb_defines -s tb_top -o "$out/icarus/tb_top.vvp" tests/tb/tb_top.v $models $rtl || status=1
        [ $status = 0 ] || echo "run_tb: build error"
    ) > "$out/logs/build_icarus.txt" 2>&1 &
    build_pids+=($!)
fi
verilate() {
    local name=$1 top=$2 log=$3
    shift 3
    # Verilator skips an unchanged model and then never relinks a lost binary
    if [ ! -x "$out/verilator/$name/$name" ]; then
        rm -rf "$out/verilator/$name"
    fi
    if ! verilator $verilator_flags --top-module "$top" -Mdir "$out/verilator/$name" -o "$name" "$@" > "$log" 2>&1; then
        rm -f "$out/verilator/$name/$name"
        echo "run_tb: build error" >> "$log"
    fi
}
if [ "$sim" != icarus ]; then
    for test in selftest_pll selftest_phy selftest_sdram; do
        case $test in
            selftest_pll) sources="sim/ehxplll_model.v" ;;
            selftest_phy) sources="sim/phy_model.v" ;;
            selftest_sdram) sources="sim/sdram_check_model.v" ;;
        esac
        verilate $test $test "$out/logs/build_verilator_$test.txt" $sources tests/tb/$test.v &
        build_pids+=($!)
    done
    verilate tb_stub tb_top "$out/logs/build_verilator_tb_stub.txt" -DTB_NO_RTL_PROBES tests/tb/tb_top.v \
        sim/ehxplll_model.v sim/phy_model.v sim/sdram_check_model.v tests/tb/stub_top.v &
    build_pids+=($!)
    verilate tb_top tb_top "$out/logs/build_verilator.txt" -j "$jobs" tests/tb/tb_top.v $models $rtl &
    build_pids+=($!)
fi
for pid in "${build_pids[@]}"; do
    wait "$pid"
done

# the list of runs: simulator, name, command
runs=$out/logs/runs.txt
: > "$runs"
bad_sequences="pause lmr_early order cas_latency tmrd trrd trcd twr contention tras row_closed setup hold trp trfc refresh"
for simulator in icarus verilator; do
    if [ "$sim" != both ] && [ "$sim" != "$simulator" ]; then
        continue
    fi
    if [ "$simulator" = icarus ]; then
        run="vvp -n $out/icarus"
        suffix=.vvp
    else
        run="$out/verilator"
        suffix=
    fi
    for test in selftest_pll selftest_phy selftest_sdram; do
        if [ "$simulator" = icarus ]; then
            echo "$simulator $test vvp -n $out/icarus/$test.vvp" >> "$runs"
        else
            echo "$simulator $test $out/verilator/$test/$test" >> "$runs"
        fi
    done
    stub_arguments="+case_dir=$out/cases/selftest_tb +case=selftest_tb +timeout_us=2000"
    if [ "$simulator" = icarus ]; then
        echo "$simulator selftest_tb vvp -n $out/icarus/tb_stub.vvp $stub_arguments" >> "$runs"
    else
        echo "$simulator selftest_tb $out/verilator/tb_stub/tb_stub $stub_arguments" >> "$runs"
    fi
    for bad in $bad_sequences; do
        if [ "$simulator" = icarus ]; then
            echo "$simulator selftest_sdram_$bad vvp -n $out/icarus/selftest_sdram.vvp +bad=$bad" >> "$runs"
        else
            echo "$simulator selftest_sdram_$bad $out/verilator/selftest_sdram/selftest_sdram +bad=$bad" >> "$runs"
        fi
    done
    while read -r name kind timeout; do
        if [ "$kind" = long ] && [ "$simulator" = icarus ]; then
            continue
        fi
        arguments="+case_dir=$out/cases/$name +case=$name +timeout_us=$timeout"
        if [ "$simulator" = icarus ]; then
            echo "$simulator $name vvp -n $out/icarus/tb_top.vvp $arguments" >> "$runs"
        else
            echo "$simulator $name $out/verilator/tb_top/tb_top $arguments" >> "$runs"
        fi
    done < "$out/cases/cases_$set_name.txt"
done
unset run suffix

# runs, in parallel, each with its own log
run_one() {
    local simulator=$1 name=$2
    shift 2
    if [ -n "${TB_COVERAGE_DIR:-}" ] && [ "$simulator" = verilator ]; then
        set -- "$@" "+verilator+coverage+file+$TB_COVERAGE_DIR/$name.dat"
    fi
    # xargs stops at the first exit status of 255, so the status stays here
    timeout "${TB_WALL_SECONDS:-7200}" "$@" > "$out/logs/${simulator}_${name}.log" 2>&1 || true
}
export -f run_one
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$runs"

# results
echo "run_tb: builds"
for log in "$out"/logs/build_*.txt; do
    if grep -q "run_tb: build error" "$log"; then
        fail_run "build failed: $log"
        grep -m 10 -E "^%Error|error|I give up" "$log" | sed 's/^/    /'
    fi
done
echo "run_tb: runs"
while read -r simulator name rest; do
    log="$out/logs/${simulator}_${name}.log"
    case "$name" in
        selftest_tb)
            # against the stand-in engine exactly the two planted faults must be reported
            if grep -q "^TB SUMMARY case=selftest_tb passed=33 failed=3 " "$log" &&
               grep -q "field data\[0\]: got 1313558094 (0x4e4b4e4e), expected 305419896" "$log" &&
               grep -q "time-out after 50000 ns waiting for group 4" "$log"; then
                tally_passed=$((tally_passed + 1))
                printf '%-34s planted faults reported\n' "$simulator $name"
            else
                fail_run "$simulator $name: the testbench did not report exactly its planted faults (see $log)"
            fi
            ;;
        selftest_sdram_*)
            # the checker must stop the run on this bad sequence with its own message
            bad=${name#selftest_sdram_}
            case $bad in
                pause) pattern="init sequence: command" ;;
                lmr_early) pattern="fewer than two AUTO REFRESH" ;;
                order) pattern="ACTIVE before PRECHARGE" ;;
                cas_latency) pattern="CAS latency 2" ;;
                tmrd) pattern="tMRD" ;;
                trrd) pattern="tRRD" ;;
                trcd) pattern="tRCD" ;;
                twr) pattern="tWR" ;;
                contention) pattern="DQ driven by both|WRITE while read data" ;;
                tras) pattern="tRAS" ;;
                row_closed) pattern="which is not active" ;;
                setup) pattern="setup time" ;;
                hold) pattern="hold time" ;;
                trp) pattern="tRP" ;;
                trfc) pattern="tRFC" ;;
                refresh) pattern="refresh:" ;;
            esac
            if grep -q -E "sdram_check.*ERROR .*($pattern)" "$log" && grep -q "stopping the run" "$log" &&
               ! grep -q "^TB SUMMARY" "$log"; then
                tally_passed=$((tally_passed + 1))
                printf '%-34s caught and stopped\n' "$simulator $name"
            else
                fail_run "$simulator $name: the checker did not stop on the bad sequence (see $log)"
            fi
            ;;
        *)
            count_log "$log" "$simulator $name"
            ;;
    esac
done < "$runs"

echo "$tally_passed passed, $tally_failed failed"
[ "$tally_failed" -eq 0 ]
