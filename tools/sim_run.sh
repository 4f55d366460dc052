#!/bin/bash
# usage: sim_run.sh [--netlist] [--timeout SECONDS] LOG TOP SOURCES...
# runs one four-state simulation from an unknown start; exit 0 only when the simulator ran clean
set -uo pipefail

netlist=0
limit=600
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=1; shift ;;
    --timeout) limit=$2; shift 2 ;;
    *) break ;;
  esac
done
log=$1
top=$2
shift 2

cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
libraries=(-v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [[ $netlist -eq 1 ]]; then
  libraries=()
  for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
    libraries+=(-v "$model")
  done
  libraries+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
timeout "$limit" poppy sim --top "$top" --seed 1 --threads "${SIDE_THREADS:-4}" --build-threads "${SIDE_THREADS:-4}" \
  --error-exit 1 "${libraries[@]}" "$@" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  echo "sim_run: timed out after $limit s" >> "$log"
  exit 124
fi

# an error report that left the exit code at 0 still fails the run
if [[ $status -eq 0 ]] && grep -q -i -E '^(error|fatal)|: (error|fatal):' "$log"; then
  echo "sim_run: simulator reported an error" >> "$log"
  exit 3
fi
exit $status
