#!/usr/bin/env bash
# Scan shift simulation (tb/scan/scan_shift_tb.sv) of a netlist in poppy.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NRC_SCAN_NETLIST:-build/layout/6_final.v}
report=${NRC_SCAN_CHAINS:-build/layout/reports/cts/scan_chains.txt}
build=${NRC_SCAN_BUILD:-build/scan_shift}

for input in "$netlist" "$report"; do
  if [ ! -s "$input" ]; then
    echo "SCAN SHIFT FAIL: $input is missing"
    exit 1
  fi
done
mkdir -p "$build"
log=$build/scan_shift.log

# expected latency and parity of each chain from the stitching report
python3 - "$report" > "$build/chains.txt" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
header = re.match(r"scan chains: (\d+), flip-flops: (\d+)", lines[0])
if not header:
    sys.exit(f"{sys.argv[1]}: no chain count in the first line")
count = int(header.group(1))

summary = {}
for line in lines:
    match = re.match(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(inverted|true)\s", line)
    if match:
        summary[int(match.group(1))] = (int(match.group(2)), match.group(5) == "inverted")

# Walk each chain in half cycles: rising edges fall on even steps and falling edges on odd
# ones, and the bit is applied just after the rising edge at step 0. A lockup latch opens at
# the falling edge, so it adds half a cycle and never a whole one.
chains = {}
chain = None
for line in lines:
    match = re.match(r"chain (\d+)$", line)
    if match:
        chain = int(match.group(1))
        chains[chain] = {"step": 0, "flops": 0}
        continue
    if chain is None or not line.startswith("  ") or line.strip().startswith(("scan_in", "scan_out")):
        continue
    state = chains[chain]
    if "(lockup latch" in line:
        state["step"] += 0 if state["step"] % 2 else 1
        continue
    falling = ", falling edge" in line
    state["step"] += 1 if (state["step"] % 2 == 0) == falling else 2
    state["flops"] += 1

if sorted(chains) != list(range(count)) or sorted(summary) != list(range(count)):
    sys.exit(f"{sys.argv[1]}: chains listed do not match the count of {count}")
for chain, state in sorted(chains.items()):
    length, inverted = summary[chain]
    if state["flops"] != length or inverted != (length % 2 == 1):
        sys.exit(f"{sys.argv[1]}: chain {chain} lists {state['flops']} flip-flops against a length of {length}")
    print(chain, state["step"] // 2, int(inverted))
EOF

# the kit models RVT cells only, and the other flavours differ in their suffix alone
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=(-v "$models/empty.v")
for source in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$source" .v)
  cp "$source" "$build/$name.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source" > "$build/${name/RVT/LVT}.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source" > "$build/${name/RVT/SLVT}.v"
  cells+=(-v "$build/$name.v" -v "$build/${name/RVT/LVT}.v" -v "$build/${name/RVT/SLVT}.v")
done

status=0
start=$SECONDS
poppy sim --timescale 1ns/1ps --threads 1 -nospecify \
  tb/nrc_port_if.sv tb/nrc_tb_pkg.sv tb/sram/*.v "${cells[@]}" "$netlist" tb/scan/scan_shift_tb.sv \
  --top scan_shift_tb +chains="$build/chains.txt" "$@" > "$log" 2>&1 || status=$?

grep -E "^SCAN" "$log" || true
echo "netlist $netlist, chains from $report, $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  echo "scan shift failed (exit $status), log in $log"
  exit 1
fi
