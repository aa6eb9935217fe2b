#!/usr/bin/env bash
# The block at 16 lanes a pass, outside the signed-off configuration: CAS case and every bench run
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
threads=${BUILD_THREADS:-4}
out=$BUILD/lanes16
mkdir -p "$out"
bash tests/kit_models.sh "$out/models" || exit 1

# Package with 16 lanes a pass
sed 's/^\(\s*parameter int LANES_PER_PASS\s*=\s*\)32;/\116;/' rtl/lsu_pkg.sv > "$out/lsu_pkg.sv"
if ! grep -q 'parameter int LANES_PER_PASS = 16;' "$out/lsu_pkg.sv"; then
    echo "FAIL: LANES_PER_PASS was not set to 16 in $out/lsu_pkg.sv"
    exit 1
fi
{
    echo "$out/lsu_pkg.sv"
    ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv macros/*.sv
    cat "$out/models/models.f"
} > "$out/design.f"

# Bench runs, one plusarg list a line
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ -z "$runs" ]; then
    echo "FAIL: no bench runs read from design.json"
    exit 1
fi

failed=0

# $1 bench top, then its files: builds it into $out/$1
build() {
    local top=$1
    shift
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
            --top-module "$top" -f "$out/design.f" "$@" -Mdir "$out/$top" > "$out/$top.build.log" 2>&1; then
        echo "$top: FAIL, no build at 16 lanes a pass, see $out/$top.build.log"
        failed=1
        return 1
    fi
}

# $1 name, $2 pass line, then the command: runs it and judges its log
run() {
    local name=$1
    local verdict=$2
    shift 2
    if timeout 600 "$@" > "$out/$name.log" 2>&1 && grep -q "^$verdict" "$out/$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL, see $out/$name.log"
        grep -m10 -E '^error|Error' "$out/$name.log"
        return 1
    fi
}

# Operand beat and CAS, with lanes i and i + 16 sharing compare register slots
if build cas_lanes16_tb tests/cas_lanes16_tb.sv; then
    run cas "CAS CHECK PASS" "$out/cas_lanes16_tb/Vcas_lanes16_tb" || failed=1
fi

# Every run of the block's own bench, a few at a time
if build appledore_lsu_tb model/lsu_model_pkg.sv tb/*.sv; then
    jobs_running=0
    while read -r plusargs; do
        name=$(echo "$plusargs" | sed 's/+test=//; s/ +/_/g; s/=//g')
        run "$name" "BENCH PASS" "$out/appledore_lsu_tb/Vappledore_lsu_tb" $plusargs +lanes_per_pass=16 &
        jobs_running=$((jobs_running + 1))
        if [ "$jobs_running" -ge "$threads" ]; then
            wait -n || failed=1
            jobs_running=$((jobs_running - 1))
        fi
    done <<< "$runs"
    while [ "$jobs_running" -gt 0 ]; do
        wait -n || failed=1
        jobs_running=$((jobs_running - 1))
    done
fi

exit $failed
