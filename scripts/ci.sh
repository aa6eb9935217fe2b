#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$BUILD/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 25 "$BUILD/ci/$name.log"
    fi
    tail -n 1 "$BUILD/ci/$name.log"
}

# Locked limits
step lock signoff lock

# Function: design rules and bench at both levels
step partition-function signoff run signoff/bank_partition.toml --only lock,design,bench,mutants --out "$BUILD/ci/so_partition_function"
step top-function signoff run signoff/appledore_lsu.toml --only lock,design,bench,mutants --out "$BUILD/ci/so_top_function"

# Flow at full size, as far as each level goes: the partition through routing and its views, the
# top through placement
step partition-flow make BUILD="$BUILD" bank_partition-place-report bank_partition-final bank_partition-views
step partition-early signoff run signoff/bank_partition.toml --early "$BUILD/bank_partition/results/3_place.def" --out "$BUILD/ci/so_partition_early"
step partition-route-check python3 scripts/check_route.py --level bank_partition --build "$BUILD"
step top-flow make BUILD="$BUILD" appledore_lsu-place-report
step top-early signoff run signoff/appledore_lsu.toml --early "$BUILD/appledore_lsu/results/3_place.def" --out "$BUILD/ci/so_top_early"

# Floorplan and scan targets
step floorplan-check make BUILD="$BUILD" check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
