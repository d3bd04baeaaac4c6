#!/bin/sh
# Out-of-context synthesis, placement and timing of the search datapath units.
# Usage: run_ooc.sh [unit ...]   (default: the three unit harnesses; search_core can be named too)
set -eu
cd "$(dirname "$0")/../../.."

out=${OOC_OUT:-build/search/ooc}
mkdir -p "$out"
units=${*:-"ooc_store_distance knn_select ooc_lane_front"}
seeds=${SEEDS:-"1 2 3"}
freq=${FREQ:-120}

for unit in $units; do
    yosys -q -l "$out/$unit.synth.log" \
        -p "read_verilog rtl/search/*.v rtl/common/skid_buffer.v tests/unit/search/ooc_*.v" \
        -p "synth_ecp5 -nowidelut -top $unit -json $out/$unit.json" \
        -p "tee -o $out/$unit.stat.txt stat"
done

# One unit at a time, its seeds side by side. Each seed folder holds what
# scripts/timing_paths.py reads: placed.json, report.json and route_delays.json.
for unit in $units; do
    for seed in $seeds; do
        run="$out/$unit/seed$seed"
        rm -rf "$run" && mkdir -p "$run"
        ROUTE_DELAYS="$run/route_delays.json" \
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
            --json "$out/$unit.json" --freq "$freq" --placer static --seed "$seed" \
            --write "$run/placed.json" --post-route flow/route_delays.py \
            --report "$run/report.json" --detailed-timing-report -l "$run/nextpnr.log" \
            > /dev/null 2>&1 &
    done
    wait
done

status=0
for unit in $units; do
    for seed in $seeds; do
        line=$(grep "Max frequency for clock" "$out/$unit/seed$seed/nextpnr.log" | tail -1)
        if [ -z "$line" ]; then
            echo "$unit seed $seed: no timing result"
            status=1
        else
            echo "$unit seed $seed:$line" | sed 's/Info: Max frequency for clock//'
            case "$line" in *FAIL*) status=1 ;; esac
        fi
    done
done
exit $status
