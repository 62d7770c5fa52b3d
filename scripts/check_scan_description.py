#!/usr/bin/env python3
"""Holds the scan description of the final layout to the chains as the clock tree stage left them."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 24


def read_def(path):
    """Chain name to (start pin, stop pin, [(instance, in pin, out pin)])."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^SCANCHAINS (\d+) ;\n(.*?)^END SCANCHAINS", text, re.S | re.M)
    if section is None:
        raise ValueError("%s has no SCANCHAINS section" % path)
    chains = {}
    for entry in re.split(r"^- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        start = re.search(r"\+ START PIN (\S+)", entry)
        stop = re.search(r"\+ STOP PIN (\S+) ;", entry)
        cells = re.findall(r"^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)", entry, re.M)
        chains[name] = (start.group(1) if start else None, stop.group(1) if stop else None, cells)
    return int(section.group(1)), chains


def read_table(path):
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            chains[int(row["chain"])].append(row)
    return chains


def read_stitching(path):
    """Chain number to [(instance, clock, falling, lockup)] from the stitching report."""
    chains = {}
    summary = {}
    current = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(inverted|true)\s", line)
            if head and current is None:
                summary[int(head.group(1))] = (int(head.group(2)), int(head.group(3)), head.group(5))
                continue
            start = re.match(r"^chain (\d+)$", line.strip())
            if start:
                current = int(start.group(1))
                chains[current] = []
                continue
            item = re.match(r"^  (\S+) \((.*)\)$", line.rstrip("\n"))
            if item and current is not None:
                name, note = item.groups()
                if note.startswith("lockup latch"):
                    chains[current].append((name, None, False, True))
                else:
                    fields = [field.strip() for field in note.split(",")]
                    chains[current].append((name, fields[0], "falling edge" in fields, False))
    return chains, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("stitching", help="scan chain report of the clock tree stage")
    options = parser.parse_args()

    faults = []
    try:
        count, described = read_def(options.def_file)
        table = read_table(options.table)
        stitched, summary = read_stitching(options.stitching)
    except (OSError, ValueError, KeyError) as error:
        print("check_scan_description: cannot run: %s" % error)
        return 2

    if count != CHAIN_COUNT or len(described) != CHAIN_COUNT:
        faults.append("the description holds %d chains (header %d), not %d" % (len(described), count, CHAIN_COUNT))
    print("chain length lockups  out/in    clock domains       head .. tail")
    flops_total = 0
    lengths = {}
    for chain in range(CHAIN_COUNT):
        start, stop, cells = described.get("chain_%d" % chain, (None, None, []))
        rows = table.get(chain, [])
        report = stitched.get(chain, [])
        if start != "scan_in[%d]" % chain or stop != "scan_out[%d]" % chain:
            faults.append("chain %d runs from %s to %s" % (chain, start, stop))

        # the DEF and the table list the same cells in the same order
        if [cell[0] for cell in cells] != [row["instance"] for row in rows]:
            faults.append("chain %d: the DEF and the table disagree on the cells or their order" % chain)
        for name, pin_in, pin_out in cells:
            if (pin_in, pin_out) not in (("SI", "QN"), ("D", "Q")):
                faults.append("chain %d: %s passes from %s to %s" % (chain, name, pin_in, pin_out))

        # against the stitching report: order, clocks, edges, lockups
        names = [row["instance"] for row in rows]
        expected = [item[0] for item in report]
        if names != expected:
            first = next((index for index, (got, want) in enumerate(zip(names, expected)) if got != want),
                         min(len(names), len(expected)))
            faults.append("chain %d departs from the stitching at position %d: %s where %s was stitched"
                          % (chain, first, names[first] if first < len(names) else "the end",
                             expected[first] if first < len(expected) else "the end"))
        by_name = {item[0]: item for item in report}
        for row in rows:
            item = by_name.get(row["instance"])
            if item is None:
                continue
            if item[3] != (row["kind"] == "lockup"):
                faults.append("chain %d: %s is a %s, stitched as %s" % (chain, row["instance"], row["kind"],
                              "a lockup latch" if item[3] else "a flop"))
            elif not item[3]:
                if item[1] != row["clock"]:
                    faults.append("chain %d: %s is clocked by %s, stitched on %s" % (chain, row["instance"], row["clock"], item[1]))
                if item[2] != (row["edge"] == "falling"):
                    faults.append("chain %d: %s takes the %s edge" % (chain, row["instance"], row["edge"]))

        flops = [row for row in rows if row["kind"] == "flop"]
        lockups = [row for row in rows if row["kind"] == "lockup"]
        flops_total += len(flops)
        lengths[chain] = len(flops)
        parity = "inverted" if rows and rows[-1]["inverted_from_scan_in"] == "1" else "true"
        if chain in summary and summary[chain] != (len(flops), len(lockups), parity):
            faults.append("chain %d: %d flops, %d lockups, %s; stitched %d, %d, %s"
                          % ((chain, len(flops), len(lockups), parity) + summary[chain]))
        # a lockup latch stands at every change of clock, clocked like the flop before it
        for index, row in enumerate(rows):
            if row["kind"] != "lockup":
                continue
            before = rows[index - 1] if index > 0 else None
            after = rows[index + 1] if index + 1 < len(rows) else None
            if before is None or after is None or before["clock"] != row["clock"] or before["clock"] == after["clock"]:
                faults.append("chain %d: lockup %s does not stand between two clocks" % (chain, row["instance"]))
        for before, after in zip(flops, flops[1:]):
            if before["clock"] != after["clock"] and not lockups:
                faults.append("chain %d changes clock from %s to %s without a lockup" % (chain, before["instance"], after["instance"]))
                break
        domains = []
        for row in flops:
            if not domains or domains[-1] != row["clock"]:
                domains.append(row["clock"])
        if rows:
            print("%5d %6d %7d  %-9s %-19s %s .. %s" % (chain, len(flops), len(lockups), parity, ">".join(domains),
                  rows[0]["instance"], rows[-1]["instance"]))

    # chain 0 opens on the falling-edge TAP output
    head = table.get(0, [{}])[0]
    if head.get("edge") != "falling" or head.get("clock") != "tck":
        faults.append("chain 0 opens on %s (%s, %s), not on a falling-edge tck flop"
                      % (head.get("instance"), head.get("clock"), head.get("edge")))
    # the chains must be of equal length within one flop
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append("chain lengths run from %d to %d flops, more than one apart"
                      % (min(lengths.values()), max(lengths.values())))
    print("flops %d in %d chains" % (flops_total, len(described)))

    for fault in faults[:40]:
        print("FAULT " + fault)
    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
