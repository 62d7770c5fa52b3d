#!/usr/bin/env bash
# Enable activity of the clock gates of a netlist in the workload run, in poppy with the
# counting gate model tools/enable_count.sv. Usage: tools/enable_activity.sh NETLIST [PLUSARGS...]
# The counts go to $NRC_ENABLE_BUILD/enable_counts.txt for scripts/enable_activity.py.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: tools/enable_activity.sh NETLIST [PLUSARGS...]}
shift
if [ ! -s "$netlist" ]; then
  echo "ENABLE ACTIVITY FAIL: $netlist is missing"
  exit 1
fi
build=${NRC_ENABLE_BUILD:-build/enable_activity}
mkdir -p "$build/cells"
log=$build/workload.log
counts=$build/enable_counts.txt

# power window of the workload run, as the bench reports it in power_from_ns and power_to_ns
window_from=${NRC_ENABLE_FROM_NS:-132728.1}
window_to=${NRC_ENABLE_TO_NS:-160589.8}

# kit models, with its clock gate left out of the RVT copy so that the counting model stands in
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=(-v "$models/empty.v")
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$source" .v)
  awk '/^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$source" > "$build/cells/$name.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source" > "$build/cells/${name/RVT/LVT}.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source" > "$build/cells/${name/RVT/SLVT}.v"
  cells+=(-v "$build/cells/$name.v" -v "$build/cells/${name/RVT/LVT}.v" -v "$build/cells/${name/RVT/SLVT}.v")
done
if grep -q '^module ICGx1_ASAP7_75t_R[ (]' "$build"/cells/*_RVT_*.v; then
  echo "ENABLE ACTIVITY FAIL: the kit clock gate is still in the RVT cell models"
  exit 1
fi

mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
threads=${NRC_ENABLE_THREADS:-4}

# Every register starts at 0, because from X the bench fails at the first plan. bist_start from
# the TAP is still X when rst_n rises, so the BIST unit gate, enabled by start | bist_active | reset,
# holds bist_active at X and the SRAM collars select X. The flip-flops hold their registers
# inverted on QN, so the sequential tables start at 1, and a cell with a Q pin is refused.
if grep -qE '\.Q\(' "$netlist"; then
  echo "ENABLE ACTIVITY FAIL: $netlist has a sequential cell with a Q output"
  exit 1
fi
status=0
start=$SECONDS
poppy sim --timescale 1ns/1ps --threads "$threads" -nospecify -initreg 1 \
  tb/sram/*.v "${cells[@]}" "$netlist" tools/enable_count.sv "${bench[@]}" \
  --top "$top" +test=workload +period_ns=0.909 \
  +enable_from_ns="$window_from" +enable_to_ns="$window_to" "$@" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))

grep '^ENABLE_COUNT ' "$log" > "$counts" || true
grep -v '^ENABLE_COUNT ' "$log" | grep -E 'FIGURE|BENCH' || true
echo "netlist $netlist, four-state, $threads threads, $seconds s, log in $log"

failed=0
# the gates print their counts after the bench's last line
last=$(grep -v '^ENABLE_COUNT ' "$log" | grep -v '^\s*$' | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "ENABLE ACTIVITY FAIL: the workload run did not pass (exit $status)"
  failed=1
fi

# the window must be the one that the run itself reports
reported_from=$(sed -n 's/^.*FIGURE power_from_ns \([0-9.]*\)$/\1/p' "$log")
reported_to=$(sed -n 's/^.*FIGURE power_to_ns \([0-9.]*\)$/\1/p' "$log")
if [ "$reported_from" != "$window_from" ] || [ "$reported_to" != "$window_to" ]; then
  echo "ENABLE ACTIVITY FAIL: counted from $window_from to $window_to ns," \
    "the run reports ${reported_from:-none} to ${reported_to:-none} ns"
  failed=1
fi

gates=$(grep -cE '^\s*ICGx1_ASAP7_75t_R\s' "$netlist" || true)
reported=$(wc -l < "$counts")
if [ "$gates" -eq 0 ] || [ "$reported" -ne "$gates" ]; then
  echo "ENABLE ACTIVITY FAIL: $reported count lines for $gates clock gates in the netlist"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "ENABLE ACTIVITY PASS: $reported clock gates counted in $counts"
