#!/usr/bin/env bash
# Equivalence of one level's netlist to its RTL with eqcheck, driven by EQUIVALENCE_* from tools.mk
set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd -P)
top=$EQUIVALENCE_TOP
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-1800}

# Working folder
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
mkdir -p "$EQUIVALENCE_DIR"
work=$(cd "$EQUIVALENCE_DIR" && pwd -P)
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/inputs"
cd "$work"
exec > >(tee equivalence.log) 2>&1

netlist=$(realpath -e "$EQUIVALENCE_NETLIST")
stages=$(realpath -e "$EQUIVALENCE_STAGES")
[ -f "$stages/hints.lec" ] || { echo "equivalence: no stages of synthesis in $stages" >&2; exit 5; }
libs=()
for lib in $EQUIVALENCE_LIBS; do
  libs+=("$(realpath -e "$lib")")
done

# Reference
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in ${EQUIVALENCE_BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done
port_args=()
for port in ${EQUIVALENCE_SCAN_OUTPUTS:-}; do
  port_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${port_args[@]}" --threads "$threads" \
  -o inputs/ref_rtl.v --findings inputs/ref.findings $EQUIVALENCE_SOURCES > inputs/ref.log 2>&1 \
  || { tail -n 20 inputs/ref.log >&2; exit 4; }

# Scan ports
# The scan outputs come off both sides. A hardened block's scan inputs are tied low on both
# sides, because the chain stitching puts our own flops and lockup latches in front of them;
# with scan_en at 0 the block's own check shows that nothing reads them.
tie_args=()
if [ -n "${EQUIVALENCE_BLACKBOXES:-}" ]; then
  top_args=()
  for box in $EQUIVALENCE_BLACKBOXES; do
    top_args+=(--top "$box")
  done
  gatesyn ports "${top_args[@]}" --threads "$threads" -o inputs/boxes.json $EQUIVALENCE_SOURCES \
    >> inputs/ref.log 2>&1 || { tail -n 20 inputs/ref.log >&2; exit 4; }
fi
for box in ${EQUIVALENCE_BLACKBOXES:-}; do
  for pin in ${EQUIVALENCE_BOX_SCAN_INPUTS:-}; do
    tie_args+=(--tie-low "$box/$pin")
  done
done
drop_args=()
for port in ${EQUIVALENCE_SCAN_OUTPUTS:-}; do
  drop_args+=(--drop-output "$port")
done
python3 "$tools_dir/equivalence_netlist.py" inputs/ref_rtl.v --top "$top" --output inputs/ref.v \
  --ports inputs/boxes.json "${tie_args[@]}"
python3 "$tools_dir/equivalence_netlist.py" "$netlist" --top "$top" --output inputs/net.v \
  --ports inputs/boxes.json "${drop_args[@]}" "${tie_args[@]}" --drop-unconnected
cp -r "$stages" inputs/stages

# Clocks of the constraints
clocks=$(grep -o 'create_clock.*get_ports  *[A-Za-z_][A-Za-z0-9_]*' "$EQUIVALENCE_SDC" | awk '{print $NF}' | sort -u)
[ -n "$clocks" ] || { echo "equivalence: no clock in $EQUIVALENCE_SDC" >&2; exit 5; }
clock_list=$(printf "'%s', " $clocks)
clock_count=$(echo "$clocks" | wc -w)

# Job
# Golden x values stay free, so the netlist has to agree whatever they hold. With more than one
# clock the control rule is turned off, which leaves glitches and crossings unchecked.
constants=$(for constant in ${EQUIVALENCE_CONSTANTS:-}; do printf '%s: %s, ' "${constant%=*}" "${constant#*=}"; done)
{
  echo "input_paths:"
  echo "  - 'inputs/ref.v'"
  echo "  - 'inputs/net.v'"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  [ -z "$constants" ] || echo "constants: {${constants%, }}"
  [ "$clock_count" -eq 1 ] || echo "control_rule: off"
  echo "hints: ['inputs/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Proof
# The outer limit only guards against a run that outlives its own budget.
status=0
/usr/bin/time -f "Elapsed time: %e s, peak memory %M kB" \
  timeout --kill-after=60 $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "search is at work" run.log | tail -n 8
[ "$status" -eq 0 ] || { echo "equivalence: $top is not proved (exit $status)" >&2; exit "$status"; }
python3 - <<'EOF'
import json
import sys

report = json.load(open("report.json"))
counted = report.get("counted", {})
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or not counted.get("outputs_compared"):
    sys.exit(f"equivalence: the report does not show a proof ({report.get('verdict')})")
print(f"equivalence: proved, {counted['outputs_compared']} outputs and "
      f"{counted['box_pins_compared']} box pins compared in {report['resources']['wall_s']:.0f} s")
EOF
