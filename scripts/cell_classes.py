#!/usr/bin/env python3
"""Counts the cells of a final DEF by class, for comparing two layouts."""

import argparse
import re
import sys
from collections import Counter

CLASSES = ["logic", "setup repair", "hold", "clock tree", "spare", "revision", "tap", "fill"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    clock_drivers = set()
    for section, body in re.findall(r"^(COMPONENTS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        for statement in body.split(";"):
            if not statement.strip():
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise ValueError("cannot read the component '%s'" % statement.strip()[:80])
                components[match.group(1)] = match.group(2)
            elif "+ USE CLOCK" in statement:
                for inst, pin in PIN.findall(statement):
                    if pin in ("Y", "GCLK"):
                        clock_drivers.add(inst)
    if not components:
        raise ValueError("%s holds no COMPONENTS section" % path)
    return components, clock_drivers


def classify(name, master, clock_drivers):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("spare_"):
        return "spare"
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
            components, clock_drivers = read_def(path)
        except (OSError, ValueError) as error:
            print("cell_classes: %s" % error, file=sys.stderr)
            return 2
        counted = Counter(classify(name, master, clock_drivers) for name, master in components.items())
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
