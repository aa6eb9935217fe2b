#!/usr/bin/env bash
# Rebuilds every level to GDS and the ECO revision, signs each off in turn, runs the project's own
# checks, and ends with a count. Sign-off runs one level at a time, partition first, and one whole
# sign-off run at a time; layout and the project's own checks run beside it where their inputs are
# ready and memory allows, so that the run takes about four and a half hours.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# The top's run needs more memory a core
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-7}
mkdir -p "$BUILD/signoff"
STEPS=$BUILD/signoff/steps.txt
: > "$STEPS"

# step NAME COMMAND...: runs COMMAND into BUILD/signoff/NAME.log and appends its result to STEPS
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    local result=FAILED
    if "$@" > "$BUILD/signoff/$name.log" 2>&1; then
        result=passed
    fi
    echo "$name $result $((SECONDS - start))" >> "$STEPS"
    echo "--- $name $result in $((SECONDS - start)) s"
    grep -E '^SIGNOFF|: (PASS|FAIL)$|passed, [0-9]+ failed' "$BUILD/signoff/$name.log" | tail -n 3
}

# The partition, whose views the top's synthesis reads, with the RTL bench of both ECO revisions
# beside it
step eco-bench make BUILD="$BUILD" eco-bench &
eco_bench=$!
step partition-layout make BUILD="$BUILD" bank_partition-final bank_partition-views

# The partition's sign-off beside the top's layout, the scan shift of both levels and the four-state
# reset check, which simulate whole netlists. Scan shift compiles the flat netlist (about 25 GB), so
# it never runs beside the top's sign-off: in run 21 the two together ran out of memory and the
# top's sign-off was killed.
step bank_partition signoff run signoff/bank_partition.toml -j "$SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/bank_partition" &
partition=$!
step top-layout make BUILD="$BUILD" appledore_lsu-final appledore_lsu-views
step scan-shift make BUILD="$BUILD" scan-shift
step reset-x make BUILD="$BUILD" reset-x
wait "$partition" "$eco_bench"

# The top's sign-off, with the functional ECOs on the routed top and the lighter checks of both
# revisions beside it
step appledore_lsu signoff run signoff/appledore_lsu.toml -j "$TOP_SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/appledore_lsu" &
top=$!
step eco-layout make BUILD="$BUILD" layouts
step flat-timing make BUILD="$BUILD" flat-timing
step equivalence make BUILD="$BUILD" bank_partition-equivalence appledore_lsu-equivalence
step floorplan make BUILD="$BUILD" check-floorplan
step route-partition python3 scripts/check_route.py --level bank_partition --build "$BUILD"
step route-top python3 scripts/check_route.py --level appledore_lsu --build "$BUILD" --repaired
step eco-flat-timing make BUILD="$BUILD" appledore_lsu_eco-flat-timing
step eco-equivalence make BUILD="$BUILD" appledore_lsu_eco-equivalence
wait "$top"

# The ECO revision's sign-off, and then its scan shift
step appledore_lsu_eco signoff run signoff/appledore_lsu_eco.toml -j "$TOP_SIGNOFF_JOBS" -D build="$BUILD" --record --out "$BUILD/signoff/appledore_lsu_eco"
step eco-scan-shift make BUILD="$BUILD" appledore_lsu_eco-scan-shift

step handoff make BUILD="$BUILD" handoff

passed=$(grep -c ' passed ' "$STEPS")
failed=$(grep -c ' FAILED ' "$STEPS")
echo "failed steps: $(awk '$2 == "FAILED" {printf "%s ", $1}' "$STEPS")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 18 ]
