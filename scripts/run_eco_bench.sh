#!/usr/bin/env bash
# The bench on the RTL of each ECO revision, and on a mutant of each ECO's rule, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
threads=${BUILD_THREADS:-4}
out=$BUILD/eco_bench
mkdir -p "$out"
bash tests/kit_models.sh "$out/models" || exit 1
failed=0

runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || {
    echo "FAIL: no run list in design.json"
    exit 1
}

# $1 revision, then patches: a copy of the sources with the patches applied, in $out/$1
sources() {
    local revision=$1
    shift
    rm -rf "$out/$revision"
    mkdir -p "$out/$revision"
    cp -r rtl model tb macros doc "$out/$revision"/
    for patch in "$@"; do
        if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d "$out/$revision" -i "$PWD/$patch"; then
            echo "$revision: FAIL, $patch does not apply"
            return 1
        fi
    done
}

# $1 revision: the bench built from its sources
build() {
    local revision=$1
    local dir=$out/$revision
    {
        echo "$dir/rtl/lsu_pkg.sv"
        ls "$dir"/rtl/common/*.sv "$dir"/rtl/partition/*.sv "$dir"/rtl/top/*.sv "$dir"/macros/*.sv
        cat "$out/models/models.f"
        echo "$dir/model/lsu_model_pkg.sv"
        ls "$dir"/tb/*.sv
    } > "$dir/bench.f"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
            --top-module appledore_lsu_tb -f "$dir/bench.f" -Mdir "$dir/obj" > "$dir/build.log" 2>&1; then
        echo "$revision: FAIL, no build, see $dir/build.log"
        return 1
    fi
}

# $1 revision, $2 run name, $3 expected verdict (PASS or FAIL), then plusargs
run() {
    local revision=$1
    local name=$2
    local expected=$3
    shift 3
    local log=$out/$revision/$name.log
    timeout 300 "$out/$revision/obj/Vappledore_lsu_tb" "$@" > "$log" 2>&1
    if grep -q "^BENCH $expected" "$log"; then
        echo "$revision $name: $expected as expected"
    else
        echo "$revision $name: FAIL, expected BENCH $expected, see $log"
        failed=1
    fi
}

# Every run of the bench on each revision
for revision in writeback_credits load_sector; do
    case $revision in
        writeback_credits) patches=(eco/writeback_credits.patch) ;;
        load_sector) patches=(eco/writeback_credits.patch eco/load_sector.patch) ;;
    esac
    if sources "$revision" "${patches[@]}" && build "$revision"; then
        while read -r plusargs; do
            name=$(echo "$plusargs" | sed 's/+test=//; s/ +/_/g; s/=//g')
            run "$revision" "$name" PASS $plusargs
        done <<< "$runs"
    else
        failed=1
    fi
done

# Mutants of the patched rules
# The credit threshold checked only at an instruction's first reservation (review finding E2), and
# the sector mask chosen as the request leaves the queue instead of when it enters
if sources first_reservation eco/writeback_credits.patch tests/cases/eco1_first_reservation_mutant.patch \
        && build first_reservation; then
    run first_reservation credits FAIL +test=credits
else
    failed=1
fi
if sources sector_at_output eco/writeback_credits.patch eco/load_sector.patch \
        tests/cases/eco2_sector_at_output_mutant.patch && build sector_at_output; then
    run sector_at_output global_loads FAIL +test=global_loads
else
    failed=1
fi

exit $failed
