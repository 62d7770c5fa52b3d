#!/usr/bin/env bash
# Usage: tools/release_to_load.sh BUILD_DIR [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=$1
shift
mkdir -p "$build"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
probe=tests/probes/release_to_load.sv

# the RTL holds kit clock gates and tie cells
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  cells+=(-v "$source")
done

run_one() {
  local plusarg=$1
  shift
  local name=${plusarg#+test=}
  local status=0
  mkdir -p "$build/$name"
  poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify tb/sram/*.v "${cells[@]}" "${rtl[@]}" \
    "${bench[@]}" "$probe" --top "$top" "$plusarg" +period_ns=0.909 "$@" > "$build/$name/run.log" 2>&1 || status=$?
  echo "$status" > "$build/$name/status"
}

# A run takes a second thread beside the one that --threads gives, so two runs at a time
# keep the whole to four threads.
for plusarg in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
  run_one "$plusarg" "$@" &
done
wait

# results
passed=0
failed=0
shortest=
format='%-10s %-6s %8s %8s %9s %6s %6s %13s %9s %10s %9s %12s %14s\n'
printf "$format" run result releases control bits_last loads pairs reset_between shortest by geometry from_control from_bits_last
for plusarg in "${runs[@]}"; do
  name=${plusarg#+test=}
  log=$build/$name/run.log
  status=$(cat "$build/$name/status" 2>/dev/null || echo missing)
  last=$(grep -v -e '^\s*$' -e '^release_to_load ' "$log" | tail -1 || true)
  mapfile -t probe_lines < <(grep '^release_to_load ' "$log" || true)
  read -r -a field <<< "${probe_lines[0]:-}"

  result=PASS
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    result=FAIL
  fi

  # the probe line is read by position, so a changed format fails the run
  if [ "${#probe_lines[@]}" -ne 1 ] || [ "${field[13]:-}" != shortest ] || [ "${field[24]:-}" != bits_last_shortest ]; then
    printf '%-10s %-6s no probe line, exit %s, last line "%s", log in %s\n' "$name" FAIL "$status" "$last" "$log"
    failed=$((failed + 1))
    continue
  fi

  printf "$format" "$name" "$result" "${field[2]}" "${field[4]}" "${field[6]}" "${field[8]}" "${field[10]}" \
    "${field[12]}" "${field[14]}" "${field[16]}" "${field[21]}" "${field[23]}" "${field[25]}"
  if [ "$result" = FAIL ]; then
    echo "  $name: exit $status, last line \"$last\", log in $log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + 1))
  if [ "${field[14]}" != none ] && { [ -z "$shortest" ] || [ "${field[14]}" -lt "${shortest%% *}" ]; }; then
    shortest="${field[14]} $name"
  fi
done

if [ -n "$shortest" ]; then
  echo "shortest release to load in the passing runs: ${shortest%% *} clk edges (${shortest#* })"
else
  echo "shortest release to load: no passing run loads a plan after a release"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
