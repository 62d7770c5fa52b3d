#!/usr/bin/env python3
"""Writes the metal-only ECO's DEF: the start DEF with the changed nets taken from the router's DEF.

Every other line of the start DEF is kept as it is, so cells, fill, the grid and the wires of
every net that the ECO did not change stay byte for byte those of the start layout.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*-\s+(\S+)")


def sections(lines):
    """The first and last line of each top-level section, by name."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[-1] == ";" and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS"):
            found[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in found:
            found[words[1]][1] = index
    return found


def statements(lines, first, last):
    """The net statements between a section's header and its END line, in order."""
    nets = []
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            found = STATEMENT.match(line)
            if not found:
                raise SystemExit(f"cannot read the net statement line {line.strip()[:80]!r}")
            current = [found.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            nets.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise SystemExit(f"the statement of net {current[0]} does not end")
    return nets


def via_names(text):
    names = set()
    for found in re.finditer(r"(?:NEW\s+\S+|ROUTED\s+\S+)\s+\([^()]*\)\s+([A-Za-z_]\w*)\s*(?=NEW|;|\n|$)", text):
        names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start layout's DEF")
    parser.add_argument("routed", help="the router's DEF, in which the changed nets alone are regular nets")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    start = open(args.start).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        raise SystemExit(f"{args.changed} names no net")

    start_sections = sections(start)
    routed_sections = sections(routed)
    for name, found in (("start", start_sections), ("routed", routed_sections)):
        if "NETS" not in found or found["NETS"][1] is None:
            raise SystemExit(f"the {name} DEF has no NETS section")
    first, last = start_sections["NETS"]
    start_nets = statements(start, first, last)
    routed_nets = dict(statements(routed, *routed_sections["NETS"]))
    start_names = {name for name, _ in start_nets}

    def plain(name):
        return name.replace("\\", "")

    wanted = {plain(name) for name in changed}
    routed_by_plain = {plain(name): name for name in routed_nets}
    missing = sorted(wanted - set(routed_by_plain))
    if missing:
        raise SystemExit(f"changed nets missing from the router's DEF: {', '.join(missing[:5])}")

    # a net that the ECO did not change is a special net in the router's DEF, or unrouted and equal
    for name, text in routed_nets.items():
        if plain(name) in wanted:
            continue
        if "ROUTED" in text:
            raise SystemExit(f"net {name} is routed in the router's DEF but not named as changed")

    out = start[:first + 1]
    kept = 0
    replaced = 0
    for name, text in start_nets:
        if plain(name) in wanted:
            out.append(routed_nets[routed_by_plain[plain(name)]])
            replaced += 1
        else:
            out.append(text)
            kept += 1
    added = 0
    for name in sorted(wanted - {plain(name) for name in start_names}):
        out.append(routed_nets[routed_by_plain[name]])
        added += 1
    out += start[last:]
    header = out[first].split()
    out[first] = f"NETS {kept + replaced + added} ;\n"

    # the new wires may use only vias that the start DEF or the technology defines
    used = set()
    for name in wanted:
        used |= via_names(routed_nets[routed_by_plain[name]])
    defined = set()
    if "VIAS" in start_sections:
        via_first, via_last = start_sections["VIAS"]
        for line in start[via_first + 1:via_last]:
            found = STATEMENT.match(line)
            if found:
                defined.add(found.group(1))
    routed_defined = set()
    if "VIAS" in routed_sections:
        via_first, via_last = routed_sections["VIAS"]
        for line in routed[via_first + 1:via_last]:
            found = STATEMENT.match(line)
            if found:
                routed_defined.add(found.group(1))
    new_vias = sorted((used & routed_defined) - defined)
    if new_vias:
        raise SystemExit(f"the changed nets use vias that the start DEF does not define: {', '.join(new_vias)}")

    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {replaced} nets replaced, {added} added, {kept} kept as in {args.start} "
          f"(header was {' '.join(header)})")


if __name__ == "__main__":
    main()
