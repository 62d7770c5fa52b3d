#!/usr/bin/env python3
"""Counts the cells of a final DEF by class, for comparing two layouts."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["logic", "setup repair", "hold", "clock tree", "spare", "revision", "tap", "fill"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PROPERTY = re.compile(r"\s\+\s")
# outputs are known by name, because the DEF gives no pin directions
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_layout(path):
    """Returns the components, the clock tree drivers and the spare cells that drive logic."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    clock_drivers = set()
    drives = {}
    for section, body in re.findall(r"^(COMPONENTS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        for statement in body.split(";"):
            if not statement.strip():
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise ValueError("cannot read the component '%s'" % statement.strip()[:80])
                components[match.group(1)] = match.group(2)
                continue
            if "+ USE CLOCK" in statement:
                for inst, pin in PIN.findall(statement):
                    if pin in ("Y", "GCLK"):
                        clock_drivers.add(inst)
            connections = PIN.findall(PROPERTY.split(statement, 1)[0])
            loads = [(inst, pin) for inst, pin in connections if inst == "PIN" or pin not in OUTPUT_PINS]
            for inst, pin in connections:
                if inst != "PIN" and pin in OUTPUT_PINS:
                    drives[inst, pin] = loads
    if not components:
        raise ValueError("%s holds no COMPONENTS section" % path)

    def logic_loads(inst, pin):
        if not components[inst].startswith("SDF"):
            return drives.get((inst, pin), [])
        # a spare flip-flop is stitched into a scan chain, so its path through repeaters to a
        # scan input or a scan_out port is no load
        found = []
        stack = [(inst, pin)]
        seen = set()
        while stack:
            source = stack.pop()
            if source in seen:
                continue
            seen.add(source)
            for load in drives.get(source, []):
                name, load_pin = load
                if load_pin == "SI" or (name == "PIN" and load_pin.startswith("scan_out")):
                    continue
                if name != "PIN" and REPEATER.match(components.get(name, "")):
                    stack.append((name, "Y"))
                else:
                    found.append(load)
        return found

    spare_loads = defaultdict(list)
    for inst, pin in drives:
        if inst.startswith("spare_") and inst in components:
            spare_loads[inst].extend(logic_loads(inst, pin))

    # a tie reaching unused spare inputs is still spare, one reaching logic is logic
    driving = {inst for inst, loads in spare_loads.items() if loads and not components[inst].startswith("TIE")}
    for inst, loads in spare_loads.items():
        if components[inst].startswith("TIE") and any(not name.startswith("spare_") or name in driving
                                                      for name, _ in loads):
            driving.add(inst)
    return components, clock_drivers, driving


def read_def(path):
    components, clock_drivers, _ = read_layout(path)
    return components, clock_drivers


def classify(name, master, clock_drivers, driving=()):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("spare_"):
        return "logic" if name in driving else "spare"
    if re.search(r"\.revision\\?\[\d+\\?\]\.u_bit\.u_(high|low)$", name):
        return "revision"
    if name in clock_drivers:
        return "clock tree"
    if name.startswith(("hold", "port_hold_", "port_delay_")):
        return "hold"
    if name.startswith(("rebuffer", "split", "remap", "load_slew", "gate_clone", "clone")):
        return "setup repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()

    counts = []
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            parser.error("give each layout as LABEL=DEF")
        try:
            components, clock_drivers, driving = read_layout(path)
        except (OSError, ValueError) as error:
            print("cell_classes: %s" % error, file=sys.stderr)
            return 2
        counted = Counter(classify(name, master, clock_drivers, driving) for name, master in components.items())
        counts.append((label, counted))

    print("%-14s" % "class" + "".join("%12s" % label for label, _ in counts))
    for name in CLASSES:
        print("%-14s" % name + "".join("%12d" % counted[name] for _, counted in counts))
    print("%-14s" % "all" + "".join("%12d" % sum(counted.values()) for _, counted in counts))
    print("%-14s" % "without fill" + "".join("%12d" % (sum(counted.values()) - counted["fill"] - counted["tap"])
                                            for _, counted in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
