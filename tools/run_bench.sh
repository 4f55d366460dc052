#!/usr/bin/env bash
# runs the top-level bench in poppy, once for each plusargs entry of design.json, or for the runs named
set -u
cd "$(dirname "$0")/.."

out=build/bench/poppy
mkdir -p "$out"
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > "$out/files.f"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ $# -gt 0 ]; then
  runs=$(printf '+test=%s\n' "$@")
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
while read -r args; do
  name=$(echo "$args" | sed 's/ *+verilator+rand+reset+2/ +random_start/' | tr -d '+' | tr ' ' ',')
  options=()
  plusargs=()
  for word in $args; do
    # verilator's random start becomes poppy's own
    if [ "$word" = "+verilator+rand+reset+2" ]; then
      options+=(--two-state=random:1 --two-state-module qm_top)
    else
      plusargs+=("$word")
    fi
  done
  start=$(date +%s.%N)
  poppy sim --threads 4 --build-threads 4 -f "$out/files.f" -Itb -v "$cells" --top qm_top_tb --seed 1 "${options[@]}" "${plusargs[@]}" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict (exit $code)}"
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done <<< "$runs"
exit $status
