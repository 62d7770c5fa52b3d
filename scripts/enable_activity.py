#!/usr/bin/env python3
"""Enable widths and activity of the inferred clock gates of a netlist, by unit and by enable."""

import argparse
import re
import sys
from collections import Counter, defaultdict

BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 63), (64, None)]
MINIMUM_WIDTHS = [1, 2, 4, 8, 16]
INFERRED = re.compile(r"(^|\.)clockgate\$_\d+$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
COUNT = re.compile(r"^ENABLE_COUNT (\S+) window (\S+) (\S+) (\d+) (\d+) (\d+) run (\d+) (\d+) (\d+)$")
GATE_DETAIL = re.compile(r"behind the clock gate (\S+)")
CELL_FATES = {"kept", "copied", "moved", "made"}
NO_CELL_FATES = {"merged", "removed"}


class InputError(Exception):
    pass


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise InputError("%s: expected one flat module, found %d" % (path, len(modules)))
    ports = set(INPUT.findall(text))
    if not ports:
        raise InputError("%s: no input ports" % path)

    gates = {}
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell == "module" or DECLARATION.match(match.group(0)):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("ICG"):
            if set(pins) != {"GCLK", "CLK", "ENA", "SE"}:
                raise InputError("%s: clock gate %s has pins %s" % (path, name, sorted(pins)))
            gates[name] = pins
        elif cell.startswith(("DFF", "SDF")):
            if "CLK" not in pins:
                raise InputError("%s: flip-flop %s has no CLK pin" % (path, name))
            flops[name] = pins["CLK"]
    if not gates or not flops:
        raise InputError("%s: %d clock gates and %d flip-flops found" % (path, len(gates), len(flops)))

    gate_of_clock = {}
    for name, pins in gates.items():
        if pins["GCLK"] in gate_of_clock:
            raise InputError("%s: net %s is driven by two clock gates" % (path, pins["GCLK"]))
        gate_of_clock[pins["GCLK"]] = name
    for name, pins in gates.items():
        if pins["CLK"] not in ports and pins["CLK"] not in gate_of_clock:
            raise InputError("%s: the clock of gate %s (%s) is neither an input port nor a gate output"
                             % (path, name, pins["CLK"]))
    return ports, gates, flops, gate_of_clock


def read_registers(path, flops, gates, gate_of_clock, ports):
    registers = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = header or line.lstrip("# ").startswith("source\tfate")
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise InputError("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
            fate, instance, detail = fields[1], fields[2], fields[5]
            if fate in NO_CELL_FATES:
                continue
            if fate not in CELL_FATES:
                raise InputError("%s:%d: unknown fate '%s'" % (path, number, fate))
            if instance not in flops:
                raise InputError("%s:%d: %s is not a flip-flop of the netlist" % (path, number, instance))
            if instance in registers:
                raise InputError("%s:%d: %s is listed twice" % (path, number, instance))
            match = GATE_DETAIL.search(detail)
            clock = flops[instance]
            if match:
                gate = match.group(1)
                if gate not in gates:
                    raise InputError("%s:%d: gate %s is not in the netlist" % (path, number, gate))
                if gate_of_clock.get(clock) != gate:
                    raise InputError("%s:%d: %s is clocked by %s, not by gate %s"
                                     % (path, number, instance, clock, gate))
            else:
                gate = None
                if clock not in ports:
                    raise InputError("%s:%d: %s is clocked by gate %s, which the record does not name"
                                     % (path, number, instance, gate_of_clock.get(clock, clock)))
            registers[instance] = gate
    if not header:
        raise InputError("%s: no header line" % path)
    if not registers:
        raise InputError("%s: no registers" % path)
    missing = sorted(set(flops) - set(registers))
    if missing:
        raise InputError("%s: %d flip-flops of the netlist are not listed, such as %s"
                         % (path, len(missing), missing[0]))
    return registers


def read_counts(path, scope, gates):
    counts = {}
    windows = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = COUNT.match(line.rstrip("\n"))
            if not match:
                raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()[:80]))
            instance, start, end = match.group(1), match.group(2), match.group(3)
            if not instance.startswith(scope + "."):
                raise InputError("%s:%d: %s lies outside %s" % (path, number, instance, scope))
            name = instance[len(scope) + 1:]
            if name not in gates:
                raise InputError("%s:%d: %s is not a clock gate of the netlist" % (path, number, name))
            if name in counts:
                raise InputError("%s:%d: %s is counted twice" % (path, number, name))
            values = [int(value) for value in match.groups()[3:]]
            counts[name] = {"window": values[0:3], "run": values[3:6]}
            windows.add((start, end))
    missing = sorted(set(gates) - set(counts))
    if missing:
        raise InputError("%s: %d clock gates are not counted, such as %s" % (path, len(missing), missing[0]))
    if len(windows) != 1:
        raise InputError("%s: the gates report %d different windows" % (path, len(windows)))
    for name, count in counts.items():
        edges, on, unknown = count["window"]
        if unknown:
            raise InputError("%s: gate %s has an unknown enable at %d edges of the window" % (path, name, unknown))
        if on > edges or count["run"][1] + count["run"][2] > count["run"][0]:
            raise InputError("%s: gate %s counts more enabled edges than edges" % (path, name))
    return counts, windows.pop()


def root_of(gate, gates, gate_of_clock):
    clock = gates[gate]["CLK"]
    while clock in gate_of_clock:
        clock = gates[gate_of_clock[clock]]["CLK"]
    return clock


def clock_edges(gates, counts, ports):
    edges = {}
    for period in ("window", "run"):
        for port in ports:
            seen = {counts[name][period][0] for name, pins in gates.items() if pins["CLK"] == port}
            if len(seen) > 1:
                raise InputError("the gates on %s disagree on its %s edges: %s" % (port, period, sorted(seen)))
            if seen == {0}:
                raise InputError("%s has no edge in the %s" % (port, period))
            if seen:
                edges[period, port] = seen.pop()
    return edges


def width_bin(width):
    for index, (low, high) in enumerate(BINS):
        if width >= low and (high is None or width <= high):
            return index
    raise ValueError(width)


def percent(value):
    return "-" if value is None else "%.2f%%" % (100.0 * value)


def weighted(items):
    bits = sum(width for width, _ in items)
    return sum(width * share for width, share in items) / bits if bits else None


def group_enables(gates, roots, behind_rtl, bits_of, shares):
    groups = defaultdict(list)
    for name in gates:
        if INFERRED.search(name):
            groups[unit_of(name), gates[name]["ENA"].lstrip("\\")].append(name)
    enables = []
    for (unit, net), members in groups.items():
        clocks = {roots[name] for name in members}
        if len(clocks) != 1:
            raise InputError("enable %s of %s drives gates on %s" % (net, unit, " and ".join(sorted(clocks))))
        bits = sum(bits_of[name] for name in members)
        if bits == 0:
            raise InputError("enable %s of %s gates no register" % (net, unit))
        behind = {behind_rtl[name] for name in members}
        enables.append({
            "unit": unit, "net": net, "clock": clocks.pop(), "bits": bits, "gates": len(members),
            "window": weighted([(bits_of[name], shares[name, "window"]) for name in members]),
            "run": weighted([(bits_of[name], shares[name, "run"]) for name in members]),
            "behind": "yes" if behind == {True} else "no" if behind == {False} else "part",
        })
    return enables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the synthesis")
    parser.add_argument("--counts", required=True, help="ENABLE_COUNT lines of the workload run")
    parser.add_argument("--scope", default="nrc_tb.dut", help="instance path of the block in the run")
    args = parser.parse_args()

    try:
        ports, gates, flops, gate_of_clock = read_netlist(args.netlist)
        registers = read_registers(args.registers, flops, gates, gate_of_clock, ports)
        counts, window = read_counts(args.counts, args.scope, gates)
        edges = clock_edges(gates, counts, ports)
        roots = {name: root_of(name, gates, gate_of_clock) for name in gates}
        for root in set(roots.values()):
            if ("window", root) not in edges:
                raise InputError("no gate stands directly on %s, so its edges are not known" % root)

        # a gate's activity is the share of its root clock's edges that it passes on
        shares = {(name, period): counts[name][period][1] / edges[period, roots[name]]
                  for name in gates for period in ("window", "run")}
        rtl_gates = sorted(name for name in gates if not INFERRED.search(name))
        behind_rtl = {name: gate_of_clock.get(gates[name]["CLK"]) in rtl_gates for name in gates}
        bits_of = Counter(gate for gate in registers.values() if gate)
        enables = group_enables(gates, roots, behind_rtl, bits_of, shares)
    except (OSError, InputError) as error:
        print("enable_activity: %s" % error, file=sys.stderr)
        return 2

    # per unit
    flop_count = Counter(unit_of(name) for name in registers)
    enabled_bits = Counter()
    rtl_bits = Counter()
    for name, gate in registers.items():
        if gate and INFERRED.search(gate):
            enabled_bits[unit_of(name)] += 1
        if gate and (gate in rtl_gates or behind_rtl[gate]):
            rtl_bits[unit_of(name)] += 1
    units = sorted(flop_count, key=lambda unit: (unit == "top", -flop_count[unit], unit))
    by_unit = defaultdict(list)
    for enable in enables:
        by_unit[enable["unit"]].append(enable)

    start, end = window
    print("Enable activity of %s" % args.netlist)
    print("window %s to %s ns; root clock edges, window and whole run:" % (start, end))
    for port in sorted({root for root in roots.values()}):
        print("  %-8s %8d %8d" % (port, edges["window", port], edges["run", port]))
    print("Activity is the share of the root clock's edges at which an enable is on and its gate")
    print("receives the edge, so an enable behind a unit gate counts only while that gate is open.")
    print("Enables on reg_clk and tck count the edges of their own clock.")
    print()

    labels = ["1", "2-3", "4-7", "8-15", "16-63", "64+"]
    print("Per unit: flip-flops, bits with an enable, distinct enables and their count by width in")
    print("bits, bits-weighted activity in the window and the whole run, bits behind a unit gate")
    head = "%-16s %7s %7s %7s" % ("unit", "flops", "enabled", "enables")
    head += "".join("%6s" % label for label in labels)
    head += " %9s %9s %8s" % ("window", "run", "unit gate")
    print(head)
    for unit in units:
        histogram = Counter(width_bin(enable["bits"]) for enable in by_unit[unit])
        items = by_unit[unit]
        line = "%-16s %7d %7d %7d" % (unit, flop_count[unit], enabled_bits[unit], len(items))
        line += "".join("%6d" % histogram[index] for index in range(len(BINS)))
        line += " %9s %9s %8d" % (percent(weighted([(e["bits"], e["window"]) for e in items])),
                                  percent(weighted([(e["bits"], e["run"]) for e in items])), rtl_bits[unit])
        print(line)
    histogram = Counter(width_bin(enable["bits"]) for enable in enables)
    line = "%-16s %7d %7d %7d" % ("total", sum(flop_count.values()), sum(enabled_bits.values()), len(enables))
    line += "".join("%6d" % histogram[index] for index in range(len(BINS)))
    line += " %9s %9s %8d" % (percent(weighted([(e["bits"], e["window"]) for e in enables])),
                              percent(weighted([(e["bits"], e["run"]) for e in enables])), sum(rtl_bits.values()))
    print(line)
    print()

    print("Per enable: gates grouped by ENA net, and whether their clock comes from a unit gate")
    print("%-16s %-32s %-8s %5s %5s %9s %9s %10s" % ("unit", "net", "clock", "bits", "gates", "window", "run",
                                                       "unit gate"))
    order = {unit: index for index, unit in enumerate(units)}
    for enable in sorted(enables, key=lambda e: (order[e["unit"]], -e["bits"], e["net"])):
        print("%-16s %-32s %-8s %5d %5d %9s %9s %10s" % (
            enable["unit"], enable["net"], enable["clock"], enable["bits"], enable["gates"],
            percent(enable["window"]), percent(enable["run"]), enable["behind"]))
    print()

    print("Unit gates of the RTL: bits clocked directly and through inferred gates below")
    print("%-36s %-8s %7s %7s %9s %9s" % ("gate", "clock", "direct", "below", "window", "run"))
    for name in rtl_gates:
        below = sum(bits_of[gate] for gate in gates if gates[gate]["CLK"] == gates[name]["GCLK"])
        print("%-36s %-8s %7d %7d %9s %9s" % (name, roots[name], bits_of[name], below,
                                              percent(shares[name, "window"]), percent(shares[name, "run"])))
    print()

    print("Minimum enable width: enables, gates and bits gated, bits left ungated, and their activity")
    print("%7s %7s %7s %7s %7s %9s %9s" % ("width", "enables", "gates", "bits", "left", "window", "run"))
    enabled_total = sum(enable["bits"] for enable in enables)
    for minimum in MINIMUM_WIDTHS:
        chosen = [enable for enable in enables if enable["bits"] >= minimum]
        bits = sum(enable["bits"] for enable in chosen)
        print("%7d %7d %7d %7d %7d %9s %9s" % (
            minimum, len(chosen), sum(e["gates"] for e in chosen), bits, enabled_total - bits,
            percent(weighted([(e["bits"], e["window"]) for e in chosen])),
            percent(weighted([(e["bits"], e["run"]) for e in chosen]))))
    unknown = sum(count["run"][2] for count in counts.values())
    print()
    print("%d clock gates, %d inferred; %d gate edges of the whole run had an unknown enable"
          % (len(gates), len(gates) - len(rtl_gates), unknown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
