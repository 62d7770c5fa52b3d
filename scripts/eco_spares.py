#!/usr/bin/env python3
"""A metal-only patch: a changed register's new data function built from spare gates.

The target is the register's data input in the netlist synthesized from the patched
RTL, simulated on every pattern of the registers and ports that its cone reads. The
patch is the smallest form of one or two spare gates whose inputs are nets that the
routed base netlist already computes from those signals and whose output equals the
target on every pattern. Its gates are mapped onto free spare cells near the nets
that they join, and revision cells whose value differs between the two netlists move
their output net to the other tie cell. The result is a Tcl file of connections for
the layout's ECO stage, the mapping table and a report.
"""

import argparse
import csv
import itertools
import math
import os
import re
import sys
from collections import defaultdict

from eco_cones import Netlist, base_name, read_libraries

# spare gate families and their input pins, as the groups hold them
FAMILIES = {
    "INV": ("A",),
    "NAND2": ("A", "B"),
    "NOR2": ("A", "B"),
    "XOR2": ("A", "B"),
    "AND3": ("A", "B", "C"),
    "AOI22": ("A1", "A2", "B1", "B2"),
    "OAI22": ("A1", "A2", "B1", "B2"),
    "AO22": ("A1", "A2", "B1", "B2"),
}
OUTPUT_PIN = "Y"
# families of which a group holds two are spent first
PREFERENCE = ["NAND2", "NOR2", "INV", "XOR2", "AND3", "AOI22", "OAI22", "AO22"]
SPARE_FAMILY = re.compile(r"^(INV|NAND2|NOR2|XOR2|AND3|AOI22|OAI22|AO22)x")
REVISION = re.compile(r"^(.*\.revision\[\d+\]\.u_bit)\.u_(high|low)$")
BUFFER = re.compile(r"^(BUF|HB\d)x")
TIE_NET = "0"


def function(family, inputs, mask):
    if family == "INV":
        return mask ^ inputs[0]
    if family == "NAND2":
        return mask ^ (inputs[0] & inputs[1])
    if family == "NOR2":
        return mask ^ (inputs[0] | inputs[1])
    if family == "XOR2":
        return inputs[0] ^ inputs[1]
    if family == "AND3":
        return inputs[0] & inputs[1] & inputs[2]
    both = (inputs[0] & inputs[1]) | (inputs[2] & inputs[3])
    if family == "AOI22":
        return mask ^ both
    if family == "AO22":
        return both
    return mask ^ ((inputs[0] | inputs[1]) & (inputs[2] | inputs[3]))


class Exhaustive(Netlist):
    """A netlist simulated on every pattern of the listed boundary signals."""

    def __init__(self, path, directions, functions, variables):
        self.variables = {key: index for index, key in enumerate(variables)}
        super().__init__(path, directions, functions, 1 << len(variables))

    def boundary(self, key):
        index = self.variables.get(key)
        if index is None:
            return self.random(key)
        block = 1 << index
        unit = ((1 << block) - 1) << block
        value = 0
        period = block << 1
        for start in range(0, self.width, period):
            value |= unit << start
        return value & self.mask


def cone(netlist, net, limit=None):
    """The logic nets and boundary origins of a net's fan-in cone."""
    nets = []
    origins = set()
    seen = set()
    stack = [(net, 0)]
    while stack:
        current, depth = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        origin = netlist.origin(current)
        if origin is not None:
            origins.add(origin)
            nets.append(current)
            continue
        nets.append(current)
        if limit is not None and depth >= limit:
            continue
        name, _ = netlist.driver[current]
        for source in netlist.inputs(name).values():
            stack.append((source, depth + 1))
    return nets, origins


def read_placement(path):
    places = {}
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{path} has no COMPONENTS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"{path} gives no distance units")
    scale = float(units.group(1))
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 body.group(1)):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return places


def read_spares(path):
    spares = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            found = SPARE_FAMILY.match(row["master"])
            if found:
                spares.append({"group": row["group"], "instance": row["instance"], "cell": row["master"],
                               "family": found.group(1), "x": float(row["x_um"]), "y": float(row["y_um"])})
    if not spares:
        raise SystemExit(f"{path} lists no spare logic gates")
    return spares


class Search:
    """Forms of one or two spare gates over candidate nets that equal a target."""

    def __init__(self, candidates, target, mask):
        self.candidates = candidates
        self.target = target
        self.mask = mask
        self.names = list(candidates) + [TIE_NET]
        self.values = dict(candidates)
        self.values[TIE_NET] = 0

    def assignments(self, family):
        count = len(FAMILIES[family])
        names = self.names
        if count == 1:
            return ([name] for name in names)
        if count == 2:
            return (list(pair) for pair in itertools.combinations_with_replacement(names, 2))
        if count == 3:
            return (list(triple) for triple in itertools.combinations_with_replacement(names, 3))
        pairs = list(itertools.combinations_with_replacement(names, 2))
        return (list(first) + list(second) for first, second in itertools.combinations_with_replacement(pairs, 2))

    def single(self):
        found = []
        for family in PREFERENCE:
            for inputs in self.assignments(family):
                if function(family, [self.values[name] for name in inputs], self.mask) == self.target:
                    found.append([(family, inputs)])
        return found

    def inner_gates(self):
        # the inner gate is one of two inputs at most, which keeps the search to a minute
        gates = []
        for family in ("INV", "NAND2", "NOR2", "XOR2"):
            for inputs in self.assignments(family):
                if TIE_NET in inputs:
                    continue
                gates.append((family, inputs, function(family, [self.values[name] for name in inputs], self.mask)))
        return gates

    def double(self):
        """An output gate with one pin on an inner gate: each assignment of its other pins leaves
        the inner signal a required value on the patterns where it matters."""
        mask = self.mask
        target = self.target
        inner = self.inner_gates()
        found = []
        for family in PREFERENCE:
            pins = FAMILIES[family]
            others = len(pins) - 1
            if others == 0:
                required = [(mask, mask ^ target, [])]
            elif others == 1:
                required = []
                for name in self.names:
                    condition = self.condition(family, [self.values[name]])
                    if condition is not None:
                        required.append(condition + ([name],))
            elif others == 2:
                required = []
                for pair in itertools.combinations_with_replacement(self.names, 2):
                    condition = self.condition(family, [self.values[name] for name in pair])
                    if condition is not None:
                        required.append(condition + (list(pair),))
            else:
                # the B pair alone rules most assignments out, so it is chosen first
                required = []
                for pair in itertools.combinations_with_replacement(self.names, 2):
                    if not self.pair_allowed(family, self.values[pair[0]], self.values[pair[1]]):
                        continue
                    for name in self.names:
                        values = [self.values[name], self.values[pair[0]], self.values[pair[1]]]
                        condition = self.condition(family, values)
                        if condition is not None:
                            required.append(condition + ([name] + list(pair),))
            for care, value, rest in required:
                for inner_family, inner_inputs, inner_value in inner:
                    if (inner_value ^ value) & care == 0:
                        found.append([(inner_family, inner_inputs), (family, ["@0"] + rest)])
        return found

    def pair_allowed(self, family, b1, b2):
        mask = self.mask
        if family == "AO22":
            return (b1 & b2) & (mask ^ self.target) == 0
        if family == "AOI22":
            return (b1 & b2) & self.target == 0
        return (mask ^ (b1 | b2)) & (mask ^ self.target) == 0

    def condition(self, family, rest):
        """Where the inner signal s matters and the value it must take, or None when no s serves."""
        mask = self.mask
        target = self.target
        if family == "NAND2":
            (z,) = rest
            if (mask ^ z) & (mask ^ target):
                return None
            return z, mask ^ target
        if family == "NOR2":
            (z,) = rest
            if z & target:
                return None
            return mask ^ z, mask ^ target
        if family == "XOR2":
            (z,) = rest
            return mask, target ^ z
        if family == "AND3":
            z, w = rest
            live = z & w
            if (mask ^ live) & target:
                return None
            return live, target
        # four-input gates with s on A1: s & a2 | b1 & b2, inverted for AOI22, or
        # (s | a2) & (b1 | b2) inverted for OAI22
        a2, b1, b2 = rest
        if family == "AO22":
            fixed = b1 & b2
            if fixed & (mask ^ target):
                return None
            care = a2 & (mask ^ fixed)
            if (mask ^ a2) & (mask ^ fixed) & target:
                return None
            return care, target
        if family == "AOI22":
            fixed = b1 & b2
            if fixed & target:
                return None
            care = a2 & (mask ^ fixed)
            if (mask ^ a2) & (mask ^ fixed) & (mask ^ target):
                return None
            return care, mask ^ target
        sum_b = b1 | b2
        if (mask ^ sum_b) & (mask ^ target):
            return None
        care = sum_b & (mask ^ a2)
        if sum_b & a2 & target:
            return None
        return care, mask ^ target


def evaluate_form(form, values, mask):
    outputs = []
    for family, inputs in form:
        resolved = [outputs[int(name[1:])] if name.startswith("@") else values[name] for name in inputs]
        outputs.append(function(family, resolved, mask))
    return outputs[-1]


def form_text(form):
    parts = []
    for index, (family, inputs) in enumerate(form):
        label = "Y" if index == len(form) - 1 else f"p{index}"
        names = [f"p{name[1:]}" if name.startswith("@") else name for name in inputs]
        parts.append(f"{label} = {family}({', '.join(names)})")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the routed base netlist")
    parser.add_argument("--patched", required=True, help="the netlist synthesized from the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed base DEF")
    parser.add_argument("--spares", required=True, help="the spare group report (CSV)")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="a changed register, by RTL name")
    parser.add_argument("--reach", type=float, default=40.0, help="um from the patch's nets to a usable spare")
    parser.add_argument("--depth", type=int, default=12, help="levels of the base cones searched for terms")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, functions = read_libraries(args.lib)
    report = []

    # revision cells whose value differs
    probe_base = Netlist(args.base, directions, functions, 1)
    probe_patched = Netlist(args.patched, directions, functions, 1)

    def revision_drivers(netlist):
        bits = defaultdict(dict)
        for name, (master, connections) in netlist.cells.items():
            found = REVISION.match(name)
            if found:
                net = next(iter(connections.values()), None)
                loaded = bool(net and netlist.loads.get(net))
                bits[found.group(1)][found.group(2)] = (name, net, loaded)
        return bits

    base_bits = revision_drivers(probe_base)
    patched_bits = revision_drivers(probe_patched)
    if not base_bits:
        raise SystemExit("the base netlist has no revision cells")
    moves = []
    for bit in sorted(base_bits):
        if bit not in patched_bits:
            raise SystemExit(f"revision cell {bit} is missing from the patched netlist")
        base_side = [side for side, (_, _, loaded) in base_bits[bit].items() if loaded]
        patched_side = [side for side, (_, _, loaded) in patched_bits[bit].items() if loaded]
        if len(base_side) != 1 or len(patched_side) != 1:
            raise SystemExit(f"revision cell {bit} does not drive its net from exactly one tie cell")
        if base_side != patched_side:
            source = base_bits[bit][base_side[0]]
            other = base_bits[bit][patched_side[0]]
            pin_from = "H" if base_side[0] == "high" else "L"
            pin_to = "H" if patched_side[0] == "high" else "L"
            moves.append({"bit": bit, "from": source[0], "from_pin": pin_from, "to": other[0], "to_pin": pin_to,
                          "net": source[1], "spare_net": other[1], "value": int(patched_side[0] == "high")})
    report.append(f"revision cells moved: {len(moves)}")
    for move in moves:
        report.append(f"  {move['bit']}: net {move['net']} from {move['from']} to {move['to']} "
                      f"(value {move['value']})")

    places = read_placement(args.def_file)
    spares = read_spares(args.spares)
    used_spares = set()
    connections = []
    new_nets = []
    mapping_rows = []
    changed_pins = []

    for register in args.register:
        key_base = base_name(register)
        base_instance = probe_base.registers.get(key_base)
        patched_instance = probe_patched.registers.get(key_base)
        if base_instance is None or patched_instance is None:
            raise SystemExit(f"register {register} is not in both netlists")
        patched_d = probe_patched.cells[patched_instance][1].get("D")
        base_d = probe_base.cells[base_instance][1].get("D")
        if patched_d is None or base_d is None:
            raise SystemExit(f"register {register} has no D connection")

        # the pin to move: the D pin, or the input of a hold or buffer chain that only feeds it
        pin_instance, pin_name, pin_net = base_instance, "D", base_d
        kept_chain = []
        while pin_net in probe_base.driver:
            driver, _ = probe_base.driver[pin_net]
            master = probe_base.cells[driver][0]
            if not BUFFER.match(master) or len(probe_base.loads[pin_net]) != 1:
                break
            kept_chain.append(f"{driver} ({master})")
            pin_instance, pin_name, pin_net = driver, "A", probe_base.inputs(driver)["A"]

        _, origins = cone(probe_patched, patched_d)
        variables = sorted(origins)
        if len(variables) > 20:
            raise SystemExit(f"{register}: the new cone reads {len(variables)} signals, too many to enumerate")
        base = Exhaustive(args.base, directions, functions, variables)
        patched = Exhaustive(args.patched, directions, functions, variables)
        mask = base.mask
        target = patched.value(patched_d)
        old = base.value(pin_net)
        differing = bin(target ^ old).count("1")
        report.append("")
        report.append(f"register {register}: D pin net {base_d}, patch drives {pin_instance}/{pin_name} "
                      f"(net {pin_net})")
        if kept_chain:
            report.append(f"  kept on the path, ahead of the D pin: {', '.join(kept_chain)}; the patch drives the "
                          f"chain's input so that its hold delay stays on the new path")
        report.append(f"  new cone reads {len(variables)} signals: {', '.join(variables)}")
        patched_nets, _ = cone(probe_patched, patched_d)
        patched_gates = sorted({probe_patched.driver[net][0] for net in patched_nets if net in probe_patched.driver
                                and probe_patched.origin(net) is None})
        report.append(f"  resynthesized cone: {len(patched_gates)} gates: " + ", ".join(
            f"{name} ({probe_patched.cells[name][0]})" for name in patched_gates))
        report.append(f"  old and new functions differ on {differing} of {mask.bit_length()} patterns")
        if differing == 0:
            raise SystemExit(f"{register}: the patched netlist computes the same function")

        # terms: nets of the base cones of the register's bus, reading only the new cone's signals
        bus = re.sub(r"\[\d+\]$", "", key_base)
        roots = [probe_base.cells[name][1].get("D") for key, name in probe_base.registers.items()
                 if re.sub(r"\[\d+\]$", "", key) == bus]
        allowed = set(variables)
        candidates = {}
        order = []
        for root in roots:
            if root is None:
                continue
            nets, _ = cone(probe_base, root, args.depth)
            for net in nets:
                if net in candidates or net == pin_net and kept_chain:
                    continue
                _, net_origins = cone(probe_base, net)
                if not net_origins <= allowed:
                    continue
                driver = probe_base.driver.get(net, (None,))[0]
                if driver and driver.startswith("spare_"):
                    continue
                candidates[net] = base.value(net)
                order.append(net)
        # one net for each function, the one whose driver lies nearest the moved pin
        depths = {}

        def depth(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depths:
                    stack.pop()
                    continue
                if probe_base.origin(current) is not None:
                    depths[current] = 0
                    stack.pop()
                    continue
                sources = list(probe_base.inputs(probe_base.driver[current][0]).values())
                pending = [source for source in sources if source not in depths]
                if pending:
                    stack.extend(pending)
                    continue
                depths[current] = 1 + max(depths[source] for source in sources)
                stack.pop()
            return depths[net]

        home = places.get(pin_instance)

        def nearness(net):
            driver = probe_base.driver.get(net, (None,))[0]
            point = places.get(driver) if driver else None
            if not point or not home:
                return float("inf")
            return math.hypot(point[0] - home[0], point[1] - home[1])

        unique = {}
        for net in sorted(order, key=lambda net: (nearness(net), net)):
            unique.setdefault(candidates[net], net)
        terms = {net: value for value, net in unique.items()}
        search = Search(terms, target, mask)
        forms = search.single() or search.double()
        if not forms:
            raise SystemExit(f"{register}: no form of one or two spare gates over the base's terms")

        def form_cost(form):
            nets = sorted({name for _, inputs in form for name in inputs
                           if not name.startswith("@") and name != TIE_NET})
            rank = sum(PREFERENCE.index(family) for family, _ in form)
            return (len(form), sum(depth(net) for net in nets), round(sum(nearness(net) for net in nets), 1), rank,
                    form_text(form))

        forms.sort(key=form_cost)
        form = forms[0]
        if evaluate_form(form, dict(terms, **{TIE_NET: 0}), mask) != target:
            raise SystemExit(f"{register}: the chosen form does not equal the target")
        report.append(f"  forms found: {len(forms)}, by gates, depth of their terms, distance and cell kinds:")
        for other in forms[:8]:
            gates, total_depth, distance, _, text = form_cost(other)
            report.append(f"    {text}  ({gates} gates, term depth {total_depth}, {distance:.1f} um)")
        report.append(f"  chosen: {form_text(form)}")
        report.append(f"  exhaustive check of the chosen form against the resynthesized cone: equal on all "
                      f"{mask.bit_length()} patterns")

        # the spare gates: the nearest free group that holds the form, the register's unit group first
        def place_of_net(net):
            points = []
            if net in probe_base.driver:
                points.append(places.get(probe_base.driver[net][0]))
            return [point for point in points if point]

        anchor_points = [places.get(pin_instance)]
        for _, inputs in form:
            for name in inputs:
                if not name.startswith("@") and name != TIE_NET:
                    anchor_points += place_of_net(name)
        anchor_points = [point for point in anchor_points if point]
        if not anchor_points:
            raise SystemExit(f"{register}: the patch's nets are not placed in the DEF")
        anchor = (sum(point[0] for point in anchor_points) / len(anchor_points),
                  sum(point[1] for point in anchor_points) / len(anchor_points))
        unit_group = "unit_" + key_base.split(".")[0].removeprefix("u_")
        groups = defaultdict(list)
        for spare in spares:
            if spare["instance"] not in used_spares:
                groups[spare["group"]].append(spare)

        def group_distance(group):
            members = groups[group]
            x = sum(spare["x"] for spare in members) / len(members)
            y = sum(spare["y"] for spare in members) / len(members)
            return math.hypot(x - anchor[0], y - anchor[1])

        needed = defaultdict(int)
        for family, _ in form:
            needed[family] += 1
        fitting = [group for group in groups
                   if all(sum(1 for spare in groups[group] if spare["family"] == family) >= count
                          for family, count in needed.items())]
        # the register's own unit group, then the grid groups; other units' groups are kept for their units
        def group_rank(group):
            return 0 if group == unit_group else 2 if group.startswith("unit_") else 1

        within = sorted((group for group in fitting if group_distance(group) <= args.reach),
                        key=lambda group: (group_rank(group), group_distance(group), group))
        if not within:
            nearest = sorted(fitting, key=group_distance)[:1]
            detail = f"; the nearest that holds it is {nearest[0]} at {group_distance(nearest[0]):.1f} um" \
                if nearest else ""
            raise SystemExit(f"{register}: no free spare group within {args.reach:g} um of the patch's nets "
                             f"({anchor[0]:.1f}, {anchor[1]:.1f}) holds {dict(needed)}{detail}")
        group = within[0]
        report.append(f"  spare group {group}, {group_distance(group):.1f} um from the patch's nets "
                      f"({anchor[0]:.1f}, {anchor[1]:.1f}) um; groups within {args.reach:g} um that hold the form: "
                      f"{len(within)}")

        stem = "eco_" + re.sub(r"\W+", "_", key_base.split(".")[-1]).strip("_")
        outputs = []
        for index, (family, inputs) in enumerate(form):
            spare = next(spare for spare in groups[group] if spare["family"] == family
                         and spare["instance"] not in used_spares)
            used_spares.add(spare["instance"])
            output = f"{stem}_{index}" if index < len(form) - 1 else f"{stem}_next"
            new_nets.append(output)
            outputs.append(output)
            pins = []
            points = []
            for pin, name in zip(FAMILIES[family], inputs):
                net = outputs[int(name[1:])] if name.startswith("@") else name
                if net != TIE_NET:
                    connections.append((spare["instance"], pin, net))
                    points += place_of_net(net)
                    pins.append(f"{pin}={net}")
                else:
                    pins.append(f"{pin}=tie")
            connections.append((spare["instance"], OUTPUT_PIN, output))
            pins.append(f"{OUTPUT_PIN}={output}")
            if index == len(form) - 1:
                points.append(places.get(pin_instance))
            points = [point for point in points if point]
            distance = max((math.hypot(point[0] - spare["x"], point[1] - spare["y"]) for point in points),
                           default=0.0)
            mapping_rows.append({"gate": f"{register} p{index}" if index < len(form) - 1 else f"{register} Y",
                                 "function": family, "spare": spare["instance"], "cell": spare["cell"],
                                 "group": spare["group"], "pins": ";".join(pins),
                                 "distance_um": f"{distance:.1f}"})
        changed_pins.append((pin_instance, pin_name, pin_net, outputs[-1]))
        old_loads = [load for load in probe_base.loads[pin_net] if load != (pin_instance, pin_name)]
        driver = probe_base.driver.get(pin_net, ("none",))[0]
        if old_loads:
            report.append(f"  old driver {driver} keeps {len(old_loads)} other loads on {pin_net}")
        else:
            report.append(f"  old driver {driver} is left in place with its output unconnected")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spare_mapping.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["gate", "function", "spare", "cell", "group", "pins",
                                                    "distance_um"])
        writer.writeheader()
        writer.writerows(mapping_rows)
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# written by scripts/eco_spares.py\n")
        handle.write("set eco_new_nets {%s}\n" % " ".join("{%s}" % net for net in new_nets))
        handle.write("set eco_spare_pins {\n")
        for instance, pin, net in connections:
            handle.write("  {%s %s %s}\n" % ("{%s}" % instance, pin, "{%s}" % net))
        handle.write("}\n")
        handle.write("set eco_moved_pins {\n")
        for instance, pin, old_net, new_net in changed_pins:
            handle.write("  {%s %s %s %s}\n" % ("{%s}" % instance, pin, "{%s}" % old_net, "{%s}" % new_net))
        handle.write("}\n")
        handle.write("set eco_revision_moves {\n")
        for move in moves:
            handle.write("  {%s %s %s %s %s %s}\n" % ("{%s}" % move["from"], move["from_pin"], "{%s}" % move["to"],
                                                     move["to_pin"], "{%s}" % move["net"],
                                                     "{%s}" % move["spare_net"]))
        handle.write("}\n")
    report.append("")
    report.append("mapping (gate, function, spare, cell, group, pins, distance um)")
    for row in mapping_rows:
        report.append("  " + ", ".join(row[key] for key in ("gate", "function", "spare", "cell", "group", "pins",
                                                              "distance_um")))
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
