#!/bin/bash
# usage: tools/equiv.sh NETLIST WORK_DIR
# Proves NETLIST equal to the RTL of design.json. Scan outputs are taken off both
# designs and scan_en is held at 0, so the chains may or may not be stitched. The
# clock gates are proved as enables.
#
# The synthesized netlist is proved against the RTL with the synthesis hints. A
# later netlist is proved in two steps, the synthesized netlist against the RTL
# and the later netlist against the synthesized one: the floorplan stage merges
# the gates that synthesis put behind a unit's gate, and the checker left the
# later netlist against the RTL undecided in one step (exit 2).
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"

synthesized=$(realpath "$NRC_SYNTH_DIR/$NRC_TOP.v")

strip_scan_out() {
    python3 - "$1" "$2" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
STRIP
}

quoted=$(for lib in $NRC_CHECK_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)

# $1 job folder, $2 and $3 the two input lines, $4 ignored cells, $5 hints
write_job() {
    cat > "$1/job.yaml" <<JOB
input_paths:
  - $2
  - $3
verilog_design1_top: '$NRC_TOP'
verilog_design2_top: '$NRC_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
cloned_gates: allow
ignored_cells: [$4]
hints: [$5]
threads: $NRC_THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
}

# tap, fill and decap cells have no function
physical_cells() {
    grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$1" | sort -u | sed "s/^\s*/'/; s/$/'/" | paste -sd, - || true
}

# step 1: the synthesized netlist against the RTL
# the checker refuses paths through links and inputs in its own folder
rtl_job=$work/rtl
mkdir -p "$rtl_job/in"
cp -r "$NRC_SYNTH_DIR/hints" "$rtl_job/in/hints"
strip_scan_out "$synthesized" "$rtl_job/in/netlist.v"
libs=()
for lib in $NRC_CHECK_LIBS; do
    libs+=(--lib "$lib")
done
parameters=()
if [ -n "${NRC_LANES:-}" ]; then
    parameters+=(-G "LANES=$NRC_LANES")
fi
gatesyn ref --top "$NRC_TOP" "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$rtl_job/findings.txt" --threads "$NRC_THREADS" \
    -o "$rtl_job/in/reference.v" $NRC_RTL
write_job "$rtl_job" "['in/reference.v', 'in/reference.v.boxes']" "['in/netlist.v', 'in/reference.v.boxes']" \
    "$(physical_cells "$rtl_job/in/netlist.v")" "'in/hints'"
(cd "$rtl_job" && eqcheck --config job.yaml)

if [ "$(realpath "$netlist")" = "$synthesized" ]; then
    exit 0
fi

# step 2: the later netlist against the synthesized one
netlist_job=$work/netlist
mkdir -p "$netlist_job/in"
cp "$rtl_job/in/netlist.v" "$netlist_job/in/golden.v"
strip_scan_out "$netlist" "$netlist_job/in/netlist.v"
write_job "$netlist_job" "['in/golden.v']" "['in/netlist.v']" "$(physical_cells "$netlist_job/in/netlist.v")" ""
sed -i '/^coarse_cells:/d; /^hints:/d' "$netlist_job/job.yaml"
(cd "$netlist_job" && eqcheck --config job.yaml)
