#!/usr/bin/env bash
# Rebuilds every level to GDS and the ECO revision, signs each off in turn, runs the project's own
# checks, and ends with a count. Sign-off runs one level at a time, partition first.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# The top's run needs more memory a core
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-7}
mkdir -p "$BUILD/signoff"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$BUILD/signoff/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    grep -E '^SIGNOFF|: (PASS|FAIL)$|passed, [0-9]+ failed' "$BUILD/signoff/$name.log" | tail -n 3
}

step layout make BUILD="$BUILD" layouts
step bank_partition signoff run signoff/bank_partition.toml -j "$SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/bank_partition"
step appledore_lsu signoff run signoff/appledore_lsu.toml -j "$TOP_SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/appledore_lsu"

# Functional ECOs on the routed top, and the ECO revision
step appledore_lsu_eco signoff run signoff/appledore_lsu_eco.toml -j "$TOP_SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/appledore_lsu_eco"

# The project's own checks, on the base and then on the ECO revision
step flat-timing make BUILD="$BUILD" flat-timing
step equivalence make BUILD="$BUILD" bank_partition-equivalence appledore_lsu-equivalence
step scan-shift make BUILD="$BUILD" scan-shift
step reset-x make BUILD="$BUILD" reset-x
step floorplan make BUILD="$BUILD" check-floorplan
step route-partition python3 scripts/check_route.py --level bank_partition --build "$BUILD"
step route-top python3 scripts/check_route.py --level appledore_lsu --build "$BUILD" --repaired
step eco-bench make BUILD="$BUILD" eco-bench
step eco-flat-timing make BUILD="$BUILD" appledore_lsu_eco-flat-timing
step eco-equivalence make BUILD="$BUILD" appledore_lsu_eco-equivalence
step eco-scan-shift make BUILD="$BUILD" appledore_lsu_eco-scan-shift

step handoff make BUILD="$BUILD" handoff

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
