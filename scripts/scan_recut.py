#!/usr/bin/env python3
"""Recut the scan chains of a database for added flip-flops, with as few new links as can be.

The chains keep the placement rule by which they were stitched: chain 0 opens with the
smaller clock domains, each chain then takes a column of the core clock's flip-flops in
the order of its pins along the edge, runs north up the column's far half and back down
its near half, and all chains are within one flip-flop of equal length. A new flip-flop
goes into the column that holds its x, at its place by y in the leg that its x gives.
Chains then pass their last flip-flops, which lie by the pins, to their neighbours until
every chain has its length. Every other link stays as it was.
"""

import argparse
import re
import sys


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^chain (\d+)$", line)
            if found:
                current = int(found.group(1))
                chains[current] = []
                continue
            if current is None or not line.startswith("  "):
                continue
            text = line.strip()
            if text.startswith(("scan_in[", "scan_out[")):
                continue
            found = re.match(r"^(\S+) \((.*)\)$", text)
            if not found:
                raise SystemExit(f"unread line in {path}: {line.rstrip()}")
            chains[current].append((found.group(1), found.group(2)))
    if not chains:
        raise SystemExit(f"no chains in {path}")
    return chains


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            rows.append(dict(zip(header, line.split())))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the chain report of the start database")
    parser.add_argument("--flops", required=True, help="name clock falling first_stage x y of every scan flip-flop now")
    parser.add_argument("--pins", required=True, help="chain and pin x of every chain")
    parser.add_argument("--out", required=True, help="the new chain report")
    parser.add_argument("--links", required=True, help="the links that change: chain, driver, load")
    args = parser.parse_args()

    old = read_report(args.report)
    flops = {row["name"]: row for row in read_table(args.flops)}
    pins = {int(row["chain"]): float(row["x"]) for row in read_table(args.pins)}
    count = len(old)
    if sorted(pins) != list(range(count)):
        raise SystemExit("the pin table does not match the chains of the report")

    listed = {name for members in old.values() for name, note in members if not note.startswith("lockup")}
    missing = sorted(listed - set(flops))
    if missing:
        raise SystemExit(f"{len(missing)} flip-flops of the report are not in the database, such as {missing[0]}")
    added = sorted(set(flops) - listed)
    if any(flops[name]["clock"] != "clk" for name in added):
        raise SystemExit("this recut adds flip-flops of the core clock only")

    def position(name):
        return float(flops[name]["x"]), float(flops[name]["y"])

    # the core clock's column of each chain; chain 0 keeps its opening in front
    opening = []
    columns = {}
    for chain, members in old.items():
        column = []
        for name, note in members:
            clock = note.split(",")[0]
            if chain == 0 and (note.startswith("lockup") or clock != "clk") and not column:
                opening.append((name, note))
            else:
                column.append(name)
        columns[chain] = column
    order = sorted(range(count), key=lambda chain: pins[chain])
    opening_flops = sum(1 for name, note in opening if not note.startswith("lockup"))

    # the column's middle splits its two legs: the far leg runs north, the near leg south
    legs = {}
    for chain in range(count):
        xs = sorted(position(name)[0] for name in columns[chain])
        middle = xs[len(xs) // 2]
        near_side = pins[chain] < middle
        split = len(columns[chain])
        for index, name in enumerate(columns[chain]):
            if (position(name)[0] < middle) == near_side:
                split = index
                break
        legs[chain] = {"middle": middle, "near_side": near_side,
                       "far": columns[chain][:split], "near": columns[chain][split:]}

    def insert(chain, name):
        leg = legs[chain]
        x, y = position(name)
        if (x < leg["middle"]) == leg["near_side"]:
            members = leg["near"]
            index = next((i for i, other in enumerate(members) if position(other)[1] < y), len(members))
        else:
            members = leg["far"]
            index = next((i for i, other in enumerate(members) if position(other)[1] > y), len(members))
        members.insert(index, name)

    def remove(chain, name):
        for side in ("far", "near"):
            if name in legs[chain][side]:
                legs[chain][side].remove(name)
                return
        raise SystemExit(f"{name} is not in chain {chain}")

    def members_of(chain):
        return legs[chain]["far"] + legs[chain]["near"]

    # new flip-flops into the column whose x range holds them, else the nearest
    for name in added:
        x = position(name)[0]
        best = None
        for chain in order:
            xs = [position(other)[0] for other in columns[chain]]
            distance = 0.0 if min(xs) <= x <= max(xs) else min(abs(x - min(xs)), abs(x - max(xs)))
            if best is None or distance < best[0]:
                best = (distance, chain)
        insert(best[1], name)

    # lengths by the same rule as at stitching
    total = len(listed) + len(added)
    lengths = [total // count + (1 if chain < total % count else 0) for chain in range(count)]

    # Chains that are too long or too short then pass flip-flops along the pin order, west to
    # east. What passes is the end of the giving chain, which lies by the pins as does the end
    # of its neighbour, so each pass changes three links whatever its length.
    members = {chain: members_of(chain) for chain in range(count)}
    moves = 0
    passes = 0
    for position_index, chain in enumerate(order[:-1]):
        following = order[position_index + 1]
        size = len(members[chain]) + (opening_flops if chain == 0 else 0)
        surplus = size - lengths[chain]
        if surplus > 0:
            members[following] += members[chain][-surplus:]
            members[chain] = members[chain][:-surplus]
        elif surplus < 0:
            members[chain] += members[following][surplus:]
            members[following] = members[following][:surplus]
        if surplus:
            moves += abs(surplus)
            passes += 1
    last = order[-1]
    size = len(members[last]) + (opening_flops if last == 0 else 0)
    if size != lengths[last]:
        raise SystemExit(f"chain {last} ends with {size} flip-flops against {lengths[last]}")

    # no chain ends on a synchronizer's first stage
    new_chains = {}
    for chain in range(count):
        chain_members = members[chain]
        if flops[chain_members[-1]]["first_stage"] == "1":
            index = max(i for i, name in enumerate(chain_members) if flops[name]["first_stage"] != "1")
            chain_members = chain_members[:index] + chain_members[index + 1:] + [chain_members[index]]
        new_chains[chain] = ([name for name, note in opening] if chain == 0 else []) + chain_members

    # links as driver and load, with the ports and the output buffer at the ends
    def links(names, chain):
        sequence = [f"scan_in[{chain}]"] + names + [f"scan_out[{chain}]"]
        return list(zip(sequence[:-1], sequence[1:]))

    old_links = set()
    for chain, members in old.items():
        old_links.update(links([name for name, note in members], chain))
    changed = []
    for chain in range(count):
        for link in links(new_chains[chain], chain):
            if link not in old_links:
                changed.append((chain, *link))

    notes = {name: note for members in old.values() for name, note in members}
    with open(args.out, "w") as handle:
        handle.write(f"scan chains: {count}, flip-flops: {total}, recut from the start database's chains for "
                     f"{len(added)} added flip-flops\n")
        handle.write("every SDFH and SDFL inverts (QN only), lockup latches and output buffers do not\n\n")
        handle.write("chain length lockups inversions   out/in  head .. tail\n")
        for chain in range(count):
            names = new_chains[chain]
            length = sum(1 for name in names if not notes.get(name, "").startswith("lockup"))
            lockups = len(names) - length
            handle.write(f"{chain:5d} {length:6d} {lockups:7d} {length:10d} {'inverted' if length % 2 else 'true':>9s}"
                         f"  {names[0]} .. {names[-1]}\n")
        handle.write("\n")
        for chain in range(count):
            handle.write(f"chain {chain}\n  scan_in[{chain}]\n")
            for name in new_chains[chain]:
                if name in notes:
                    note = notes[name]
                else:
                    note = flops[name]["clock"]
                handle.write(f"  {name} ({note})\n")
            handle.write(f"  scan_out[{chain}]\n")
    with open(args.links, "w") as handle:
        handle.write("chain driver load\n")
        for chain, driver, load in changed:
            handle.write(f"{chain} {driver} {load}\n")

    lengths_now = [sum(1 for name in new_chains[chain] if not notes.get(name, "").startswith("lockup"))
                   for chain in range(count)]
    print(f"flip-flops added      {len(added)}")
    print(f"chains                {count}, {min(lengths_now)} to {max(lengths_now)} flip-flops")
    print(f"flip-flops passed     {moves} in {passes} chain ends between neighbours")
    print(f"links changed         {len(changed)} of {sum(len(names) + 1 for names in new_chains.values())}")
    if max(lengths_now) - min(lengths_now) > 1:
        raise SystemExit("the chains differ by more than one flip-flop")


if __name__ == "__main__":
    main()
