#!/usr/bin/env python3
"""Sort the worst paths of each mode and corner into classes and compare them with sign-off."""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["macro read", "macro write", "reset", "port", "clock gate enable", "scan shift", "fitter", "other"]
RESETS = {"rst_n", "reg_rst_n"}
BUFFER = re.compile(r"^(BUF|INV|HB)")
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SOURCES = {
    "signoff": "sign-off's register",
    "session": "this session's register nearest the mean",
    "pin": "the clock pin",
    "signoff_only": "the clock pin, where sign-off counts from a register",
}


def path_class(row):
    start, end = row["start"], row["end"]
    if row["start_kind"] == "macro":
        return "macro read"
    if row["end_kind"] == "macro":
        return "macro write"
    if row["start_kind"] == "port" and start in RESETS:
        return "reset"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    if row["end_kind"] == "gate":
        return "clock gate enable"
    if end.endswith("/SI"):
        return "scan shift"
    if start.startswith("u_fitter.") and end.startswith("u_fitter."):
        return "fitter"
    return "other"


def depth(row):
    cells = [item.rsplit(":", 1) for item in row["cells"].split()]
    cells = [(name, master) for name, master in cells if name != row["start"]]
    logic = [name for name, master in cells if not BUFFER.match(master)]
    return len(cells), len(logic)


def short(name, width=44):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def latency(value):
    return "-" if value == "-" else f"{float(value):.1f}"


def read_rows(files):
    rows = []
    for path in files:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                row["slack"] = float(row["slack"])
                row["class"] = path_class(row)
                row["depth"], row["logic"] = depth(row)
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="path tables of the analysis sessions")
    parser.add_argument("--macros", nargs="*", default=[], help="macro clock tables")
    parser.add_argument("--hold-cells", help="hold repair cell table")
    parser.add_argument("--references", nargs="*", default=[], help="reference register tables of the sessions")
    parser.add_argument("--signoff", help="sign-off report.json to compare the worst slacks with")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed difference from sign-off (ps)")
    parser.add_argument("--near", type=float, default=20.0, help="slack below which a path counts as near (ps)")
    parser.add_argument("--parasitics", default="the flow's 6_final.spef", help="parasitics named in the report")
    args = parser.parse_args()

    rows = read_rows(args.tables)
    groups = defaultdict(list)
    for row in rows:
        groups[(row["mode"], row["corner"], row["side"])].append(row)

    print("Worst paths of the final layout, written by scripts/path_classes.py")
    print(f"parasitics: {args.parasitics}; near: slack below {args.near:.0f} ps; latencies in ps, late launch")
    print("and early capture for setup, the reverse for hold")
    print()
    for (mode, corner, side), group in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0])):
        group.sort(key=lambda row: row["slack"])
        check = "setup" if side == "max" else "hold"
        print(f"{check}, {mode}, {SIGNOFF_CORNER[corner]}: ten worst endpoints")
        print(f"{'slack':>7} {'class':<17} {'startpoint':<44} {'endpoint':<44} {'launch':>7} {'capture':>7} {'cells':>5} {'logic':>5}")
        for row in group[:10]:
            print(f"{row['slack']:7.1f} {row['class']:<17} {short(row['start']):<44} {short(row['end']):<44} "
                  f"{latency(row['launch_ps']):>7} {latency(row['capture_ps']):>7} {row['depth']:5d} {row['logic']:5d}")
        print()

    print("by class: worst slack (ps) and, in parentheses, endpoints below the near limit; a dash marks a class")
    print("with no endpoint in the tables, which hold every endpoint within 50 ps, the ten worst of each group and")
    print("every hold endpoint of the resets")
    columns = sorted(groups, key=lambda key: (key[2], key[0]))
    labels = [f"{'setup' if side == 'max' else 'hold'} {mode} {SIGNOFF_CORNER[corner]}" for mode, corner, side in columns]
    print(f"{'class':<18}" + "".join(f"{label:>22}" for label in labels))
    for name in CLASSES:
        cells = []
        for key in columns:
            members = [row for row in groups[key] if row["class"] == name]
            near = sum(1 for row in members if row["slack"] < args.near)
            cells.append(f"{min(row['slack'] for row in members):.1f} ({near})" if members else "-")
        print(f"{name:<18}" + "".join(f"{cell:>22}" for cell in cells))
    print()

    print("hold endpoints of rst_n and reg_rst_n (ps; clock: late arrival at the endpoint's clock pin, data: early")
    print("arrival at the endpoint)")
    print(f"{'mode':<8} {'corner':<6} {'slack':>7} {'start':<10} {'endpoint':<44} {'clock':>7} {'data':>7}")
    for mode, corner, side in columns:
        if side != "min":
            continue
        members = sorted((row for row in groups[(mode, corner, side)] if row["class"] == "reset"),
                         key=lambda row: row["slack"])
        if not members:
            print(f"{mode:<8} {SIGNOFF_CORNER[corner]:<6} no hold path timed")
        for row in members:
            print(f"{mode:<8} {SIGNOFF_CORNER[corner]:<6} {row['slack']:7.1f} {row['start']:<10} {short(row['end']):<44} "
                  f"{latency(row['capture_ps']):>7} {latency(row['data_ps']):>7}")
    print()

    references = defaultdict(list)
    for path in args.references:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                references[(row["mode"], row["corner"])].append(row)
    if references:
        print("registers that the port budgets count from (ps: early and late clock arrival at the register)")
        print(f"{'mode':<8} {'corner':<6} {'clock':<8} {'register':<44} {'early':>7} {'late':>7}  from")
        for (mode, corner), rows in sorted(references.items()):
            for row in rows:
                print(f"{mode:<8} {SIGNOFF_CORNER[corner]:<6} {row['clock']:<8} {short(row['register']):<44} "
                      f"{latency(row['early_ps']):>7} {latency(row['late_ps']):>7}  {SOURCES[row['source']]}")
        print()

    for path in args.macros:
        with open(path) as handle:
            table = list(csv.DictReader(handle, delimiter="\t"))
        if not table:
            continue
        corner = SIGNOFF_CORNER[table[0]["corner"]]
        print(f"macro clock against the registers that drive its inputs, {corner} (ps; ahead = registers' mean - macro)")
        print(f"{'macro':<22} {'macro':>7} {'min':>7} {'mean':>7} {'max':>7} {'regs':>5} {'ahead':>7}")
        for row in table:
            print(f"{row['macro']:<22} {float(row['macro_ps']):7.1f} {float(row['wrapper_min_ps']):7.1f} "
                  f"{float(row['wrapper_mean_ps']):7.1f} {float(row['wrapper_max_ps']):7.1f} {row['registers']:>5} "
                  f"{float(row['ahead_ps']):7.1f}")
        print()

    if args.hold_cells:
        counts = Counter()
        with open(args.hold_cells) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                counts[(row["class"], row["kind"])] += int(row["count"])
        print("hold repair and port delay cells by the timing endpoints that their outputs reach")
        print(f"{'class':<28} {'hold':>6} {'port delay':>11} {'total':>6}")
        for name in sorted({key[0] for key in counts}):
            hold, port = counts[(name, "hold")], counts[(name, "port delay")]
            print(f"{name:<28} {hold:6d} {port:11d} {hold + port:6d}")
        print(f"{'all':<28} {sum(v for k, v in counts.items() if k[1] == 'hold'):6d} "
              f"{sum(v for k, v in counts.items() if k[1] == 'port delay'):11d} {sum(counts.values()):6d}")
        print()

    if not args.signoff:
        return 0
    with open(args.signoff) as handle:
        figures = json.load(handle)["figures"]
    misses = 0
    print(f"worst slack against sign-off (ps; allowed difference {args.tolerance:.1f})")
    for (mode, corner, side), group in sorted(groups.items()):
        check = "setup" if side == "max" else "hold"
        key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
        if key not in figures:
            print(f"{check:<6} {mode:<8} {SIGNOFF_CORNER[corner]}: sign-off gives no {key}")
            misses += 1
            continue
        ours = min(row["slack"] for row in group)
        theirs = figures[key] * 1000.0
        verdict = "agrees" if abs(ours - theirs) <= args.tolerance else "DIFFERS"
        misses += verdict != "agrees"
        print(f"{check:<6} {mode:<8} {SIGNOFF_CORNER[corner]}  here {ours:7.1f}  sign-off {theirs:7.1f}  {verdict}")
    print()

    # A slack compares with sign-off's only where both count the port budgets from the same point.
    print("port budgets against sign-off's constraints as read")
    for mode, corner in sorted({key[:2] for key in groups}):
        rows = references.get((mode, corner))
        if not rows:
            print(f"{mode:<8} {SIGNOFF_CORNER[corner]}: no reference table for this session  DIFFERS")
            misses += 1
            continue
        for row in rows:
            if row["source"] == "pin":
                continue
            verdict = "agrees" if row["source"] == "signoff" else "DIFFERS"
            misses += verdict != "agrees"
            print(f"{mode:<8} {SIGNOFF_CORNER[corner]:<3} {row['clock']:<8} {SOURCES[row['source']]:<46} {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
