#!/usr/bin/env bash
# Usage: tools/wrap_run.sh DESIGN_JSON BUILD_DIR TIMEOUT_S [+PLUSARG...]
# The bench's wrap run (+test=wrap) in poppy at the design description's core clock, outside the
# sign-off list, with any further plusargs passed on to the bench. A run still going after
# TIMEOUT_S seconds of wall time is stopped and fails. It passes when the simulator exits with 0
# and the log's last line is BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=$1
build=$2
limit=$3
shift 3
plusargs=("$@")
usage_ok=1
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || usage_ok=0
for plusarg in "${plusargs[@]}"; do
  [[ "$plusarg" == +?* ]] || usage_ok=0
done
if [ "$usage_ok" -eq 0 ]; then
  echo "usage: tools/wrap_run.sh DESIGN_JSON BUILD_DIR TIMEOUT_S [+PLUSARG...]" >&2
  exit 2
fi
mkdir -p "$build"
log=$build/run.log

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
tb_dir=$(dirname "${bench[0]}")

# the RTL holds kit clock gates and tie cells
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  cells+=(-v "$source")
done

started=$SECONDS
status=0
timeout -k 60 "$limit" poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify "$tb_dir"/sram/*.v \
  "${cells[@]}" "${rtl[@]}" "${bench[@]}" --top "$top" +test=wrap +period_ns="$period" "${plusargs[@]}" > "$log" 2>&1 || status=$?
wall=$((SECONDS - started))

grep -E " ERROR | PLAN_END count |wrap run length" "$log" | head -40 || true
length=$(sed -n 's/.*wrap run length: \([0-9]*\) cycles, \([0-9]*\) frames.*/\1 cycles, \2 frames/p' "$log")
last=$(grep -v '^\s*$' "$log" | tail -1 || true)
echo "wrap run at $period ns${plusargs[*]:+ with ${plusargs[*]}}: ${length:-length not printed}, wall time $wall s, last line: $last"
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "wrap run stopped after $limit s of wall time, log in $log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "wrap run failed (exit $status), log in $log"
  exit 1
fi
