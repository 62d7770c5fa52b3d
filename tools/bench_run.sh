#!/usr/bin/env bash
# One run of the testbench of a design description in poppy, for a run that the
# sign-off list leaves out. Usage: tools/bench_run.sh DESIGN_JSON [--one-lane] PLUSARGS...
# --one-lane adds the bench top that builds the design with one lane. It passes when the
# run's last line is BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=$1
shift
extra=()
tops=()
if [ "${1:-}" = "--one-lane" ]; then
  shift
  extra=(tb/nrc_tb_one_lane.sv)
  tops=(--top nrc_tb_one_lane)
fi
name=$(echo "${extra[*]:+one_lane }$*" | tr -c 'A-Za-z0-9_\n' '_' | sed 's/^_*//; s/_*$//')
build=build/bench_run/$name
mkdir -p "$build"
log=$build/run.log

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
tb_dir=$(dirname "${bench[0]}")

# the RTL holds kit clock gates and tie cells
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  cells+=(-v "$source")
done

status=0
poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify "$tb_dir"/sram/*.v "$tb_dir"/cells/*.v \
  "${cells[@]}" "${rtl[@]}" "${bench[@]}" "${extra[@]}" --top "$top" "${tops[@]}" "$@" +period_ns=0.909 > "$log" 2>&1 \
  || status=$?

tail -3 "$log"
if [ "$status" -ne 0 ] || [ "$(grep -v '^\s*$' "$log" | tail -1)" != "BENCH PASS" ]; then
  echo "bench run ${extra[*]:+(one lane) }$* failed (exit $status), log in $log"
  exit 1
fi
