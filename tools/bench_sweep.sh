#!/usr/bin/env bash
# Usage: tools/bench_sweep.sh DESIGN_JSON BUILD_DIR JOBS PERIOD_NS...
# The sign-off runs of the design description on the RTL in poppy, once at each clk period. Each run
# leaves BUILD_DIR/PERIOD_NS/RUN.log and RUN.status (its exit code), and scripts/bench_sweep.py
# judges them.
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=$1
build=$2
jobs=$3
shift 3
periods=("$@")
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]] || [ "${#periods[@]}" -eq 0 ]; then
  echo "usage: tools/bench_sweep.sh DESIGN_JSON BUILD_DIR JOBS PERIOD_NS..." >&2
  exit 2
fi

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
tb_dir=$(dirname "${bench[0]}")

# the RTL holds kit clock gates and tie cells
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  cells+=(-v "$source")
done

run_one() {
  local period=$1
  local plusarg=$2
  local log=$build/$period/${plusarg#+test=}.log
  local status=0
  poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify "$tb_dir"/sram/*.v "${cells[@]}" \
    "${rtl[@]}" "${bench[@]}" --top "$top" "$plusarg" +period_ns="$period" > "$log" 2>&1 || status=$?
  echo "$status" > "${log%.log}.status"
}

for period in "${periods[@]}"; do
  rm -rf "${build:?}/$period"
  mkdir -p "$build/$period"
done
rm -f "$build/summary.txt"

# Beside its one simulation thread a run keeps a second thread busy for much of its time, so eight
# runs side by side can take up to 16 CPUs.
started=$SECONDS
for period in "${periods[@]}"; do
  for plusarg in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_one "$period" "$plusarg" &
  done
done
wait
echo "${#runs[@]} runs at ${#periods[@]} clk periods, $jobs at a time: $((SECONDS - started)) s, logs in $build"
