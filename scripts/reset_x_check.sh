#!/usr/bin/env bash
# No control output unknown after reset, from an unknown start, on the RTL and the synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
out=$BUILD/reset_x
mkdir -p "$out"
bash tests/kit_models.sh "$out/models" || exit 1

failed=0

# $1 name, $2 file list: runs the bench and judges its log
check() {
    local log=$out/$1.log
    if tools/simulate.sh reset_x_tb "$2" > "$log" 2>&1 && grep -q '^RESET X CHECK PASS' "$log"; then
        echo "$1: pass ($(grep -m1 'cycles,' "$log"))"
    else
        echo "$1: FAIL, see $log"
        grep -m10 -i 'error' "$log"
        failed=1
    fi
}

# RTL
{
    ls rtl/lsu_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv macros/*.sv
    cat "$out/models/models.f"
    echo tests/reset_x_tb.sv
} > "$out/rtl.f"
check rtl "$out/rtl.f"

# Synthesized netlists of both levels
top_netlist=$BUILD/appledore_lsu/synth/appledore_lsu.v
partition_netlist=$BUILD/bank_partition/synth/bank_partition.v
if [ -f "$top_netlist" ] && [ -f "$partition_netlist" ]; then
    {
        echo "$top_netlist"
        echo "$partition_netlist"
        ls macros/*.sv
        cat "$out/models/models.f"
        echo tests/reset_x_tb.sv
    } > "$out/netlist.f"
    check netlist "$out/netlist.f"
else
    echo "netlist: FAIL, $top_netlist or $partition_netlist is missing (run synthesis of both levels)"
    failed=1
fi

exit $failed
