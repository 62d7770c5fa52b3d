#!/usr/bin/env bash
# Usage: tools/status_read.sh DESIGN_JSON BUILD_DIR PLUSARGS...
# One bench run on the RTL at the design description's core clock, with the STATUS read probe.
# Prints each bench error and the probe lines of the 200 ns before it, and exits with the run's
# status.
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=$1
build=$2
shift 2
mkdir -p "$build"
log=$build/run.log

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")

models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  cells+=(-v "$source")
done

status=0
poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify tb/sram/*.v "${cells[@]}" "${rtl[@]}" \
  "${bench[@]}" tests/probes/status_read.sv --top "$top" --top nrc_status_read_probe "$@" +period_ns="$period" \
  > "$log" 2>&1 || status=$?

python3 - "$log" <<'PYTHON'
import re
import sys

probe = []
errors = 0
for line in open(sys.argv[1]):
    line = line.rstrip("\n")
    match = re.match(r"status_read (\d+) ps ", line)
    if match:
        probe.append((int(match.group(1)), line))
        continue
    match = re.match(r"(\d+\.\d+) ns ERROR ", line)
    if match:
        errors += 1
        at = round(float(match.group(1)) * 1000)
        print(line)
        for time, text in probe:
            if at - 200000 <= time <= at:
                print("  " + text)
print(f"{errors} bench errors")
PYTHON
tail -1 "$log"
exit "$status"
