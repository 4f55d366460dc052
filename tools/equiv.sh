#!/bin/bash
# usage: equiv.sh TOP NETLIST STAGES FOLDER FILELIST
# proves a layout netlist against the rtl with scan held off; env LIBS names the liberty files,
# EQUIV_CLOCKS the clocks (default core_clk), EQUIV_BLACKBOX the hardened blocks compared at their pins
# and EQUIV_WALL the time budget in seconds
set -euo pipefail
top=$1
netlist=$2
stages=$3
folder=$(realpath -m "$4")
filelist=$5
root=$(pwd)

# the checker refuses symbolic links and inputs in its own folder, so it runs in the real folder with inputs below it
rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$(realpath "$stages")" "$folder/in/stages"

lib_flags=()
for lib in $LIBS; do
  lib_flags+=(--lib "$lib")
done
sources=$(grep -v '^\s*#' "$filelist" | sed "s#^#$root/#")
box_flags=()
for box in ${EQUIV_BLACKBOX:-}; do
  box_flags+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out -o "$folder/in/ref.v" \
  --findings "$folder/in/ref.findings" $sources > "$folder/ref.log" 2>&1

# scan outputs leave the netlist's ports too; tap and filler cells carry no logic
python3 - "$(realpath "$netlist")" "$folder/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
header_end = text.index(";", start)
header = re.sub(r",\s*scan_out\b", "", text[start:header_end])
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
body = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);", "\n", body, flags=re.S)
open(target, "w").write(text[:start] + header + body)
PY

golden="'in/ref.v'"
candidate="'in/netlist.v'"
if [ -f "$folder/in/ref.v.boxes" ]; then
  golden="['in/ref.v', 'in/ref.v.boxes']"
  candidate="['in/netlist.v', 'in/ref.v.boxes']"
  # the synthesis stages name the hardened blocks too, so each stage gets their pin definitions
  for stage in "$folder"/in/stages/*.v; do
    cat "$folder/in/ref.v.boxes" >> "$stage"
  done
fi
# a value that the rtl leaves open (a read past the end of an array, a written x) may take any value in the
# netlist; held to every value of such an x, the top's proof ends without an answer at its skid reads
golden_x=free
open_values=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$folder/in/ref.findings")
if [ -n "$open_values" ]; then
  golden_x=dont_care
  echo "equiv $top: values left open by the rtl, taken as free in the netlist:"
  echo "$open_values" | sed 's/^/  /'
fi

libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<YAML
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(for clock in ${EQUIV_CLOCKS:-core_clk}; do printf "'%s', " "$clock"; done | sed 's/, $//')]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL:-1500}
threads: ${THREADS:-4}
report_json: 'report.json'
YAML
# with several clocks the guard against pulses and crossings is off; crossings are judged at sign-off
if [ "$(echo ${EQUIV_CLOCKS:-core_clk} | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi

# only a proof passes; no difference, no answer and a refused input all fail
cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "equiv $top: $(grep -o 'Verdict: .*' equiv.log | cut -c10-200 || echo 'no verdict in equiv.log')"
exit $status
