#!/usr/bin/env bash
# Four-state simulation: simulate.sh TOP FILE_LIST [OPTIONS AND PLUSARGS]
set -euo pipefail

top=$1
file_list=$2
shift 2
exec poppy sim -nospecify --threads "${SIMULATION_THREADS:-4}" --build-threads "${SIMULATION_THREADS:-4}" --top "$top" -f "$file_list" "$@"
