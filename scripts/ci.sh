#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count. Steps whose inputs are
# ready run beside the flow: the function checks beside the partition's flow, each level's early
# checks beside the next layout step (the top's beside its own clock tree and routing), and
# equivalence beside flat timing.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
STEPS=$BUILD/ci/steps.txt
: > "$STEPS"

# step NAME COMMAND...: runs COMMAND into BUILD/ci/NAME.log and appends its result to STEPS
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$BUILD/ci/$name.log" 2>&1; then
        echo "$name passed $((SECONDS - start))" >> "$STEPS"
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        echo "$name FAILED $((SECONDS - start))" >> "$STEPS"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 25 "$BUILD/ci/$name.log"
    fi
    tail -n 1 "$BUILD/ci/$name.log"
}

# Locked limits and bench
step lock signoff lock

# The ECO revisions' sources: each ECO's patch, with those before it, still applies to the sources
# of main (the first step of the ECO chain)
step eco-sources make BUILD="$BUILD" eco-writeback_credits-sources eco-load_sector-sources

# Function: design rules, bench, coverage and mutants at both levels, then the bench of both ECO
# revisions with a mutant of each ECO's rule and every bench run at 16 lanes a pass, beside the
# flow
(
    step partition-function signoff run signoff/bank_partition.toml --only lock,design,bench,coverage,mutants -D build="$BUILD" --out "$BUILD/ci/so_partition_function"
    step top-function signoff run signoff/appledore_lsu.toml --only lock,design,bench,coverage,mutants -D build="$BUILD" --out "$BUILD/ci/so_top_function"
    step eco-bench make BUILD="$BUILD" eco-bench
    step lanes16 make BUILD="$BUILD" lanes16
) &
function_checks=$!

# Flow at full size through detailed routing, the partition first since the top is built on its views
step partition-flow make BUILD="$BUILD" bank_partition-place-report bank_partition-final bank_partition-views
step partition-early signoff run signoff/bank_partition.toml --early "$BUILD/bank_partition/results/3_place.def" -D build="$BUILD" --out "$BUILD/ci/so_partition_early" &
partition_early=$!
step partition-route-check python3 scripts/check_route.py --level bank_partition --build "$BUILD"
step top-place make BUILD="$BUILD" appledore_lsu-place-report
wait "$partition_early"
step top-early signoff run signoff/appledore_lsu.toml --early "$BUILD/appledore_lsu/results/3_place.def" -D build="$BUILD" --out "$BUILD/ci/so_top_early" &
top_early=$!
step top-flow make BUILD="$BUILD" appledore_lsu-final
step top-route-check python3 scripts/check_route.py --level appledore_lsu --build "$BUILD" --repaired

# The committed feed points must be those of the routed top
step bump-points diff "$BUILD/appledore_lsu/final/bump_points.toml" signoff/appledore_lsu.bumps.toml

# Floorplan and scan targets
step floorplan-check make BUILD="$BUILD" check-floorplan

# The routed netlists against the RTL, beside timing, insertion and skew through both levels
step equivalence make BUILD="$BUILD" bank_partition-equivalence appledore_lsu-equivalence &
equivalence=$!
step flat-timing make BUILD="$BUILD" flat-timing
wait "$equivalence"
wait "$top_early" "$function_checks"

passed=$(grep -c ' passed ' "$STEPS")
failed=$(grep -c ' FAILED ' "$STEPS")
echo "failed steps: $(awk '$2 == "FAILED" {printf "%s ", $1}' "$STEPS")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 17 ]
