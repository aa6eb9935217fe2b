#!/usr/bin/env bash
# The release bars at each level of each revision: a whole sign-off run of each configuration with
# --release, one at a time, on the build that make signoff left. A release run compares its main
# figures with runs/signoff.csv, which make signoff's runs write (--record) and which is committed
# before this script runs. Ends with a count, like make signoff.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# The top's run needs more memory a core
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-7}
OUT=$BUILD/release
mkdir -p "$OUT"
STEPS=$OUT/steps.txt
: > "$STEPS"

failed=0
for config in bank_partition appledore_lsu appledore_lsu_eco; do
    jobs=$TOP_SIGNOFF_JOBS
    [ "$config" = bank_partition ] && jobs=$SIGNOFF_JOBS
    echo "=== $config"
    start=$SECONDS
    result=FAILED
    if signoff run "signoff/$config.toml" --release -j "$jobs" -D build="$BUILD" --out "$OUT/$config" \
            > "$OUT/$config.log" 2>&1; then
        result=passed
    fi
    [ "$result" = passed ] || failed=$((failed + 1))
    echo "$config $result $((SECONDS - start))" >> "$STEPS"
    tail -n 1 "$OUT/$config.log"
done
echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
