#!/usr/bin/env bash
# Check the protocol models: model/protocol/run.sh [OUTPUT_DIR]
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/model}
limit=300
threads=4

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

failed=0
for model in l1_protocol issue_pipeline; do
  rumur --quiet --colour off --threads "$threads" --deadlock-detection stuttering \
    --output "$out/$model.c" "model/protocol/$model.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$SECONDS
  code=0
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1 || code=$?
  elapsed=$((SECONDS - start))

  states=$(grep -Eo '[0-9]+ states' "$out/$model.log" | tail -n 1 || true)
  if [ "$code" -eq 124 ]; then
    verdict="FAILED, timed out after $limit s"
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    verdict="FAILED, see $out/$model.log"
  else
    verdict="passed"
  fi
  case $verdict in
    FAILED*) failed=1 ;;
  esac
  printf '%-15s %-16s %4d s  %s\n' "$model" "${states:-no state count}" "$elapsed" "$verdict"
done

exit "$failed"
