#!/bin/sh
# Out-of-context synthesis, placement and timing of net_top.
# Usage: run_ooc.sh   (SEEDS, FREQ and OUT may be set in the environment)
set -eu
cd "$(dirname "$0")/../../.."

out=${OUT:-build/net/ooc}
seeds=${SEEDS:-"1 2 3"}
freq=${FREQ:-167}
mkdir -p "$out"

# the RGMII pin cells need package pins, so fabric stand-ins take their place
sources=$(ls rtl/net/*.v rtl/common/*.v | grep -v -e rgmii_rx_cells.v -e rgmii_tx_cells.v | tr "\n" " ")

yosys -q -l "$out/synth.log" \
    -p "read_verilog $sources tests/unit/net/ooc_rgmii_cells.v" \
    -p "synth_ecp5 -nowidelut -top net_top -json $out/net_top.json" \
    -p "tee -q -o $out/stat.txt stat"

for seed in $seeds; do
    run="$out/seed$seed"
    mkdir -p "$run"
    ROUTE_DELAYS="$run/route_delays.json" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json "$out/net_top.json" --freq "$freq" --placer static --seed "$seed" \
        --write "$run/placed.json" --post-route flow/route_delays.py \
        --report "$run/report.json" --detailed-timing-report -l "$run/nextpnr.log" \
        > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    log="$out/seed$seed/nextpnr.log"
    if ! grep -q "Routing complete" "$log" 2> /dev/null; then
        echo "seed $seed: not routed, see $log"
        status=1
        continue
    fi
    # the last figure of each clock is the routed one
    lines=$(grep "Max frequency for clock" "$log" 2> /dev/null |
            awk -F"'" '{ last[$2] = $0 } END { for (clock in last) print last[clock] }' | sort)
    if [ -z "$lines" ]; then
        echo "seed $seed: no timing result, see $log"
        status=1
        continue
    fi
    echo "$lines" | sed -E "s/^(Info|ERROR): Max frequency for clock/seed $seed:/"
    case "$lines" in *FAIL*) status=1 ;; esac
done
exit $status
