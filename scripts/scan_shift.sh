#!/usr/bin/env bash
# Scan shift through every chain of both routed levels
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
# A revision of the top in a folder of its own (an ECO) is shifted with the base's partitions
top=${SCAN_TOP_LEVEL:-appledore_lsu}
if [ "$top" = appledore_lsu ]; then
    out=$BUILD/scan_shift
    levels="bank_partition appledore_lsu"
else
    out=$BUILD/$top/scan_shift
    levels="bank_partition $top"
fi
mkdir -p "$out"

if [ -z "${OPENROAD_EXE:-}" ]; then
    echo "error: OPENROAD_EXE is not set; the make include in tools/ sets the router's command"
    exit 1
fi
bash tests/kit_models.sh "$out/models" || exit 1

failed=0

# Netlists from the routed databases
for level in $levels; do
    database=$BUILD/$level/final/$level.odb
    if [ ! -f "$database" ]; then
        echo "$level: FAIL, $database is missing (run the flow to the final stage)"
        failed=1
        continue
    fi
    if ! NETLIST_DB=$database NETLIST_FILE=$out/$level.v "$OPENROAD_EXE" -exit -no_init tests/write_netlist.tcl \
            > "$out/${level}_netlist.log" 2>&1; then
        echo "$level: FAIL, no netlist written, see $out/${level}_netlist.log"
        failed=1
    fi

done
[ "$failed" -eq 0 ] || exit 1

# $1 level, $2 its module, $3 the partitions it holds, then its netlists: traces the chains and
# shifts a pattern through them
shift_level() {
    local level=$1
    local module=$2
    local blocks=$3
    shift 3
    local folder=$out/$level
    mkdir -p "$folder"

    echo "$level chains:"
    if ! python3 tests/scan_chains.py --top "$module" --blocks "$blocks" --include "$folder/scan_chains.svh" "$@" | tee "$folder/chains.rpt"; then
        echo "$level: FAIL, the chains are not as stitched"
        failed=1
    fi

    {
        printf '%s\n' "$@"
        ls macros/*.sv
        cat "$out/models/models.f"
        echo tests/scan_shift_tb.sv
    } > "$folder/files.f"

    # The top's model compiles in minutes only in small functions and without optimization
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BUILD_THREADS:-4}" \
            --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --top-module scan_shift_tb "+incdir+$folder" -f "$folder/files.f" -Mdir "$folder/obj" \
            > "$folder/build.log" 2>&1; then
        echo "$level: shift FAIL, no build, see $folder/build.log"
        failed=1
        return
    fi
    if "$folder/obj/Vscan_shift_tb" +verilator+error+limit+100 > "$folder/shift.log" 2>&1 \
            && grep -q '^SCAN SHIFT PASS' "$folder/shift.log"; then
        echo "$level: shift pass"
    else
        echo "$level: shift FAIL, see $folder/shift.log"
        grep -m10 -E 'Error|FAIL' "$folder/shift.log"
        failed=1
    fi
}

if [ "$top" = appledore_lsu ]; then
    shift_level bank_partition bank_partition 0 "$out/bank_partition.v"
fi

# The top runs with the partitions' placed netlist in each of its four instances
shift_level "$top" appledore_lsu 4 "$out/$top.v" "$out/bank_partition.v"

exit $failed
