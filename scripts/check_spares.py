#!/usr/bin/env python3
"""Holds a layout to its spare cell groups and revision cells."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import InputError, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GROUP_CELLS = 15
UNIT_BAR = 20.0
PAIR_GAP = 1.0
REVISION_BITS = {"u_regs": 8, "u_tap": 4}
UNIT_GROUPS = {"unit_regs": "u_regs", "unit_tap": "u_tap", "unit_corrector": "u_corrector", "unit_seq": "u_seq"}
MAPPING_HEADER = ["gate", "function", "spare", "cell", "group", "pins", "distance_um"]

# outputs are known by name, because the cell views give no pin directions
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")

POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
BOX = r"\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\)"
WIRE_ITEM = r"(?:%s|RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|VIRTUAL\s*%s|MASK\s+\d+|[A-Za-z_][^\s()]*)" % (POINT, POINT)
WIRE_SEGMENT = re.compile(r"[A-Za-z]\w*(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?(?:\s+%s)+\s*" % WIRE_ITEM)
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*")
DIEAREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
CONNECTIONS = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_cells(paths):
    """Returns each cell's size, class and signal pins with their direction where the view gives one."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("LEF %s is missing" % path)
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "class": None, "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del cell["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def is_output(cells, master, pin):
    direction = cells.get(master, {}).get("pins", {}).get(pin)
    if direction is not None:
        return direction == "OUTPUT"
    return pin in OUTPUT_PINS


class Layout:
    """Reads the components, ports and net connections of a DEF and refuses any statement it cannot read."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise InputError("DEF %s is missing" % path)
        self.path = path
        self.components = {}
        self.port_nets = {}
        self.nets = {}
        self.clock_nets = set()
        self.dbu = None
        self.die = None
        sections = {"COMPONENTS": self.component, "PINS": self.port, "NETS": self.net}
        found = {}
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*", line.strip())
                    if not match:
                        raise InputError("%s line %d: cannot read %r" % (path, number, line.strip()))
                    self.dbu = float(match.group(1))
                elif words[0] == "DIEAREA":
                    match = DIEAREA.fullmatch(line.strip())
                    if not match:
                        raise InputError("%s line %d: cannot read %r" % (path, number, line.strip()))
                    self.die = [int(value) for value in match.groups()]
                elif words[0] in sections and len(words) == 3 and words[2] == ";":
                    if self.dbu is None:
                        raise InputError("%s line %d: %s before UNITS" % (path, number, words[0]))
                    if words[0] in found:
                        raise InputError("%s line %d: a second %s section" % (path, number, words[0]))
                    found[words[0]] = self.read_section(lines, words[0], int(words[1]), sections[words[0]])
        missing = [name for name in sections if name not in found]
        if missing or self.die is None:
            raise InputError("%s has no %s" % (path, ", ".join(missing + ([] if self.die else ["DIEAREA"]))))

    def read_section(self, lines, name, count, reader):
        statements = 0
        text = None
        for number, line in lines:
            stripped = line.strip()
            if text is None:
                if not stripped:
                    continue
                if stripped == "END %s" % name:
                    if statements != count:
                        raise InputError("%s: %s holds %d statements, its header %d" % (self.path, name, statements, count))
                    return statements
                if not stripped.startswith("- "):
                    raise InputError("%s line %d: cannot read %r" % (self.path, number, stripped[:80]))
                text = []
                start = number
            text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)[:-1]
                problem = reader(body)
                if problem:
                    raise InputError("%s line %d: cannot read %s in %r" % (self.path, start, problem, body[:80]))
                statements += 1
                text = None
        raise InputError("%s ends inside %s" % (self.path, name))

    @staticmethod
    def split(body):
        parts = re.split(r"\s\+\s+", body)
        properties = []
        for part in parts[1:]:
            keyword, _, rest = part.strip().partition(" ")
            properties.append((keyword, rest.strip()))
        return parts[0], properties

    def component(self, body):
        head, properties = self.split(body)
        words = head.split()
        if len(words) != 3:
            return repr(head)
        entry = {"cell": words[2], "status": None}
        for keyword, rest in properties:
            if keyword in ("PLACED", "FIXED", "COVER"):
                match = PLACEMENT.fullmatch("%s %s" % (keyword, rest))
                if not match:
                    return repr(rest)
                entry["status"] = keyword
                entry["x"] = int(match.group(2)) / self.dbu
                entry["y"] = int(match.group(3)) / self.dbu
                entry["orient"] = match.group(4)
            elif keyword == "SOURCE" and rest in ("NETLIST", "DIST", "USER", "TIMING"):
                continue
            elif keyword == "WEIGHT" and rest.isdigit():
                continue
            elif keyword == "UNPLACED" and not rest:
                entry["status"] = "UNPLACED"
            else:
                return "+ %s %s" % (keyword, rest)
        self.components[words[1]] = entry
        return None

    def port(self, body):
        head, properties = self.split(body)
        words = head.split()
        if len(words) != 2:
            return repr(head)
        for keyword, rest in properties:
            if keyword == "NET":
                if len(rest.split()) != 1:
                    return "+ NET %s" % rest
                self.port_nets[words[1]] = rest
            elif keyword in ("SPECIAL", "PORT") and not rest:
                continue
            elif keyword in ("DIRECTION", "USE") and len(rest.split()) == 1:
                continue
            elif keyword == "LAYER" and re.fullmatch(r"\S+(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+" + BOX, rest):
                continue
            elif keyword in ("PLACED", "FIXED", "COVER") and PLACEMENT.fullmatch("%s %s" % (keyword, rest)):
                continue
            else:
                return "+ %s %s" % (keyword, rest)
        return None

    def net(self, body):
        head, properties = self.split(body)
        match = CONNECTIONS.fullmatch(head)
        if not match:
            return repr(head)
        name = match.group(1)
        self.nets[name] = CONNECTION.findall(match.group(2))
        for keyword, rest in properties:
            if keyword == "USE" and len(rest.split()) == 1:
                if rest == "CLOCK":
                    self.clock_nets.add(name)
            elif keyword in ("SOURCE", "NONDEFAULTRULE", "WEIGHT") and len(rest.split()) == 1:
                continue
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                for segment in re.split(r"\s+NEW\s+", rest):
                    if not WIRE_SEGMENT.fullmatch(segment):
                        return "wiring %r" % segment[:60]
            else:
                return "+ %s %s" % (keyword, rest[:40])
        return None


def read_spares(path):
    if not os.path.exists(path):
        raise InputError("spare cell list %s is missing" % path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["group", "instance", "master", "x_um", "y_um", "clock"]:
            raise InputError("%s: header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError("%s line %d: %d fields" % (path, number, len(row)))
            try:
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise InputError("%s line %d: location %s, %s" % (path, number, row[3], row[4]))
            rows.append({"group": row[0], "instance": row[1], "master": row[2], "x": x, "y": y, "clock": row[5]})
    if not rows:
        raise InputError("%s lists no spare cells" % path)
    return rows


def read_chains(path):
    """Returns the chain and the annotation of every member of the stitching report."""
    if not os.path.exists(path):
        raise InputError("scan chain report %s is missing" % path)
    members = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"chain (\d+)", line)
            if match:
                chain = int(match.group(1))
                continue
            if chain is None or not line.strip():
                continue
            match = re.fullmatch(r"  (\S+)(?: \((.*)\))?", line)
            if not match:
                raise InputError("%s line %d: cannot read %r" % (path, number, line))
            members[match.group(1)] = (chain, match.group(2) or "")
    if chain is None:
        raise InputError("%s lists no chains" % path)
    return members


def read_mapping(path):
    """Returns the rows of a spare mapping table with their line numbers and pin nets."""
    if not os.path.exists(path):
        raise InputError("mapping table %s is missing" % path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != MAPPING_HEADER:
            raise InputError("%s: header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != len(MAPPING_HEADER):
                raise InputError("%s line %d: %d fields" % (path, number, len(row)))
            entry = dict(zip(MAPPING_HEADER, row))
            entry["line"] = number
            entry["nets"] = {}
            for item in row[5].split(";"):
                pin, equals, net = (part.strip() for part in item.partition("="))
                if not equals or not pin or not net or pin in entry["nets"]:
                    raise InputError("%s line %d: cannot read the pins %r" % (path, number, row[5]))
                entry["nets"][pin] = net
            try:
                float(entry["distance_um"])
            except ValueError:
                raise InputError("%s line %d: distance %r" % (path, number, entry["distance_um"]))
            rows.append(entry)
    return rows


def plain(net):
    return net.replace("\\", "") if net else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--def", dest="def_file", help="layout (default: $NRC_BUILD/6_final.def)")
    parser.add_argument("--spares", help="spare cell list (default: $NRC_BUILD/reports/place/spares.csv)")
    parser.add_argument("--chains", help="stitching report (default: $NRC_BUILD/reports/cts/scan_chains.txt)")
    parser.add_argument("--reach-bar", type=float, default=24.0,
                        help="farthest a logic cell may lie from a group centre, um (default 24)")
    parser.add_argument("--used", metavar="MAPPING_CSV",
                        help="spare mapping table of a metal-only change; its spares may be connected")
    options = parser.parse_args()

    try:
        values, lists = read_settings(options.settings)
        build_dir = values["build_dir"]
        if not os.path.isabs(build_dir):
            build_dir = os.path.join(ROOT, build_dir)
        def_file = options.def_file or os.path.join(build_dir, "6_final.def")
        cells = read_cells(lists["cell_lefs"] + lists["macro_lefs"])
        spares = read_spares(options.spares or os.path.join(build_dir, "reports", "place", "spares.csv"))
        chain_members = read_chains(options.chains or os.path.join(build_dir, "reports", "cts", "scan_chains.txt"))
        mapping = read_mapping(options.used) if options.used else []
        layout = Layout(def_file)
        unknown = sorted({entry["cell"] for entry in layout.components.values() if entry["cell"] not in cells})
        if unknown:
            raise InputError("cells without a LEF view: %s" % ", ".join(unknown[:5]))
    except (InputError, KeyError, OSError, UnicodeDecodeError) as error:
        print("check_spares: cannot run: %s" % error)
        return 2

    faults = []
    notes = []
    components = layout.components

    def box(name):
        entry = components[name]
        width, height = cells[entry["cell"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # connectivity
    pins_of = defaultdict(dict)
    ports_on = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                ports_on[net].append(pin)
            elif inst not in components:
                faults.append("net %s connects the missing component %s" % (net, inst))
            else:
                pins_of[inst][pin] = net

    def driver(net):
        drivers = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                   if inst != "PIN" and inst in components and is_output(cells, components[inst]["cell"], pin)]
        return drivers[0] if len(drivers) == 1 else None

    def loads(net, own):
        return [connection for connection in layout.nets.get(net, []) if connection != own]

    def readers(net):
        return [(inst, pin) for inst, pin in layout.nets.get(net, [])
                if inst == "PIN" or (inst in components and not is_output(cells, components[inst]["cell"], pin))]

    def clock_root(net):
        """Follows a clock net up through repeaters and clock gates to its port."""
        gated = False
        for _ in range(64):
            inputs = [pin for pin in ports_on.get(net, []) if pin in layout.port_nets]
            if inputs:
                return inputs[0], gated
            source = driver(net)
            if source is None:
                return None, gated
            master = components[source[0]]["cell"]
            if master.startswith("ICG"):
                gated = True
                net = pins_of[source[0]].get("CLK")
            elif REPEATER.match(master):
                net = pins_of[source[0]].get("A")
            else:
                return None, gated
            if net is None:
                return None, gated
        return None, gated

    # spare cells in place and fixed
    groups = defaultdict(list)
    for row in spares:
        groups[row["group"]].append(row)
        name = row["instance"]
        entry = components.get(name)
        if entry is None:
            faults.append("spare cell %s is not in the layout" % name)
            continue
        if entry["cell"] != row["master"]:
            faults.append("spare cell %s is a %s, listed as %s" % (name, entry["cell"], row["master"]))
        if entry["status"] in (None, "UNPLACED"):
            faults.append("spare cell %s is not placed" % name)
            continue
        if round(entry["x"] * 1000) != round(row["x"] * 1000) or round(entry["y"] * 1000) != round(row["y"] * 1000):
            faults.append("spare cell %s lies at (%.3f, %.3f), listed at (%.3f, %.3f)"
                          % (name, entry["x"], entry["y"], row["x"], row["y"]))
        if entry["status"] != "FIXED":
            faults.append("spare cell %s is %s, not FIXED" % (name, entry["status"]))
    listed = {row["instance"] for row in spares}
    strays = sorted(name for name in components if name.startswith("spare_") and name not in listed)
    if strays:
        faults.append("%d components named spare_ are not in the list, such as %s" % (len(strays), strays[0]))
    for group, rows in sorted(groups.items()):
        names = {row["instance"]: row for row in rows}
        tie = names.get("spare_%s_tie" % group)
        flop = names.get("spare_%s_flop" % group)
        if len(rows) != GROUP_CELLS or tie is None or not tie["master"].startswith("TIELOx1") \
                or flop is None or not flop["master"].startswith("SDFHx1"):
            faults.append("group %s holds %d cells, not %d with its TIELOx1 tie and SDFHx1 flip-flop"
                          % (group, len(rows), GROUP_CELLS))
        if any(not row["instance"].startswith("spare_%s_" % group) for row in rows):
            faults.append("group %s holds cells named for another group" % group)
    placed = {name for name in listed if name in components and components[name]["status"] not in (None, "UNPLACED")}

    # spares in use
    used = {}
    spare_rows = {row["instance"]: row for row in spares}
    for entry in mapping:
        name = entry["spare"]
        row = spare_rows.get(name)
        if row is None:
            faults.append("mapping table line %d maps %s to %s, which is not a spare cell" % (entry["line"], entry["gate"], name))
        elif name in used:
            faults.append("mapping table line %d maps %s a second time (line %d)" % (entry["line"], name, used[name]["line"]))
        elif (entry["cell"], entry["group"]) != (row["master"], row["group"]):
            faults.append("mapping table line %d gives %s as a %s of group %s, the spare list as a %s of group %s"
                          % (entry["line"], name, entry["cell"], entry["group"], row["master"], row["group"]))
        else:
            unknown = sorted(pin for pin in entry["nets"] if pin not in cells.get(row["master"], {}).get("pins", {}))
            if unknown:
                faults.append("mapping table line %d names pins %s, which %s has not"
                              % (entry["line"], " ".join(unknown), row["master"]))
            used[name] = entry
    if options.used:
        notes.append("mapping table %s: %d spares in use in %d groups"
                     % (options.used, len(used), len({entry["group"] for entry in used.values()})))
    counted = [name for name, entry in components.items() if not PHYSICAL.match(entry["cell"])]
    grid_groups = sum(1 for group in groups if group not in UNIT_GROUPS)
    notes.append("%d spare groups (%d grid, %d unit), %d cells, %.2f %% of the %d components other than fill, decap and tap cells"
                 % (len(groups), grid_groups, len(groups) - grid_groups, len(spares),
                    100.0 * len(spares) / max(1, len(counted)), len(counted)))

    # ties, outputs and the flip-flops
    clocks = defaultdict(list)
    enabled = {}
    stack = [(layout.port_nets.get("scan_en"), 0)]
    while stack:
        net, inverted = stack.pop()
        if net is None or net in enabled:
            continue
        enabled[net] = inverted
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or inst not in components or pin != "A":
                continue
            master = components[inst]["cell"]
            if REPEATER.match(master):
                stack.append((pins_of[inst].get("Y"), inverted ^ master.startswith("INV")))
    for group, rows in sorted(groups.items()):
        tie = "spare_%s_tie" % group
        tie_net = "spare_%s_low" % group
        flop = "spare_%s_flop" % group
        if pins_of[tie].get("L") != tie_net or driver(tie_net) != (tie, "L"):
            faults.append("tie net %s is not driven by %s alone" % (tie_net, tie))
        expected = {(tie, "L")}
        unlisted = ", and the spare is not in the mapping table" if options.used else ""
        for row in rows:
            name = row["instance"]
            if name not in components or name == tie:
                continue
            master = components[name]["cell"]
            entry = used.get(name)
            connected = False
            for pin in cells[master]["pins"]:
                net = pins_of[name].get(pin)
                wanted = entry["nets"].get(pin) if entry else None
                if wanted is not None:
                    # a pin left tied low may be given as 0 or as the tie net
                    tied = wanted in ("0", tie_net)
                    if (net != tie_net) if tied else (plain(net) != plain(wanted)):
                        faults.append("mapped spare pin %s/%s is on %s, mapping table line %d gives %s"
                                      % (name, pin, net or "no net", entry["line"], wanted))
                if name == flop and pin != "D":
                    continue
                if is_output(cells, master, pin):
                    reached = loads(net, (name, pin)) if net else []
                    if reached and entry is None:
                        faults.append("spare output %s/%s drives %s%s"
                                      % (name, pin, " ".join("%s/%s" % item for item in reached[:3]), unlisted))
                    connected = connected or bool(reached)
                elif net == tie_net:
                    expected.add((name, pin))
                elif entry is None:
                    faults.append("spare input %s/%s is on %s, not %s%s" % (name, pin, net, tie_net, unlisted))
                elif wanted is None:
                    faults.append("mapped spare pin %s/%s is on %s, which mapping table line %d does not give"
                                  % (name, pin, net or "no net", entry["line"]))
                else:
                    connected = connected or name == flop
            if entry is not None and not connected:
                faults.append("spare %s is mapped to %s on mapping table line %d, but is not connected in the layout"
                              % (name, entry["gate"], entry["line"]))
        foreign = [item for item in layout.nets.get(tie_net, []) if item not in expected]
        if foreign:
            faults.append("tie net %s reaches %s" % (tie_net, " ".join("%s/%s" % item for item in foreign[:3])))

        if flop not in components:
            continue
        clock_net = pins_of[flop].get("CLK")
        source = driver(clock_net) if clock_net else None
        if clock_net is None:
            faults.append("%s/CLK is not connected" % flop)
        elif clock_net in layout.port_nets.values():
            faults.append("%s/CLK is on the port net %s, not on the clock tree" % (flop, clock_net))
        elif source is None or not re.match(r"^(BUF|INV)", components[source[0]]["cell"]) \
                or clock_net not in layout.clock_nets:
            faults.append("%s/CLK is on %s, driven by %s, not on a clock buffer of the tree" % (
                flop, clock_net, "%s (%s)" % (source[0], components[source[0]]["cell"]) if source else "nothing"))
        root, gated = clock_root(clock_net) if clock_net else (None, False)
        if gated:
            faults.append("%s/CLK sits behind a clock gate" % flop)
        if enabled.get(pins_of[flop].get("SE")) != 0:
            faults.append("%s/SE is on %s, not on scan_en or its buffers" % (flop, pins_of[flop].get("SE")))
        si_net = pins_of[flop].get("SI")
        qn_net = pins_of[flop].get("QN")
        if si_net is None or driver(si_net) is None or qn_net is None or not loads(qn_net, (flop, "QN")):
            faults.append("%s is not stitched in the layout (SI %s, QN %s)" % (flop, si_net, qn_net))
        member = chain_members.get(flop)
        if member is None:
            faults.append("%s is in no scan chain" % flop)
            continue
        chain, note = member
        domain = note.split(",")[0].strip()
        listed_clock = next((row["clock"] for row in rows if row["instance"] == flop), "")
        if domain != listed_clock or (root is not None and root != domain):
            faults.append("%s: chain report says %s, spare list %s, clock tree %s" % (flop, domain, listed_clock, root))
        if root is None and clock_net is not None:
            faults.append("%s/CLK does not trace back to a clock port" % flop)
        clocks[domain].append("%s/%d" % (group, chain))
    for domain, members in sorted(clocks.items()):
        notes.append("flip-flops on %s (group/chain): %s" % (domain, " ".join(members)))

    # coverage of the logic cells
    centres = {}
    for group, rows in groups.items():
        boxes = [box(row["instance"]) for row in rows if row["instance"] in placed]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    logic = []
    unplaced = []
    for name, entry in components.items():
        if name.startswith("spare_") or PHYSICAL.match(entry["cell"]) or cells[entry["cell"]]["class"] == "BLOCK":
            continue
        if entry["status"] in (None, "UNPLACED"):
            unplaced.append(name)
        else:
            logic.append(name)
    if unplaced:
        faults.append("%d logic cells are not placed, such as %s" % (len(unplaced), unplaced[0]))
    reach = []
    group_points = sorted(centres.items())
    if not group_points or not logic:
        faults.append("no placed spare groups or logic cells to measure coverage")
        logic = []
    for name in logic:
        x, y = centre(name)
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in group_points)
        reach.append((distance, name, group))
    reach.sort(reverse=True)
    if reach:
        distances = [item[0] for item in reversed(reach)]
        percentile = distances[max(0, math.ceil(0.999 * len(distances)) - 1)]
        beyond_20 = sum(1 for distance in distances if distance > 20.0)
        beyond_bar = sum(1 for distance in distances if distance > options.reach_bar)
        notes.append("coverage of %d logic cells: farthest %.2f um, 99.9th percentile %.2f um, %d beyond 20 um, %d beyond %g um"
                     % (len(reach), reach[0][0], percentile, beyond_20, beyond_bar, options.reach_bar))
        for distance, name, group in reach[:10]:
            x, y = centre(name)
            notes.append("  %6.2f um  %-14s (%7.2f, %7.2f)  %s" % (distance, group, x, y, name))
        if beyond_bar:
            faults.append("%d logic cells lie beyond %g um of every group centre, the farthest %s at %.2f um"
                          % (beyond_bar, options.reach_bar, reach[0][1], reach[0][0]))

    # unit groups against their units
    unit_cells = defaultdict(list)
    for name in logic:
        unit = name.split(".")[0]
        if unit in UNIT_GROUPS.values():
            unit_cells[unit].append(name)
    front_end = []
    for name in unit_cells["u_regs"]:
        if re.match(r"^(DFF|SDF)", components[name]["cell"]) and pins_of[name].get("CLK") \
                and clock_root(pins_of[name]["CLK"])[0] == "reg_clk":
            front_end.append(name)
    notes.append("unit groups: group centre to the centroid and to the nearest cell of the unit")
    for group, unit in UNIT_GROUPS.items():
        members = front_end if group == "unit_regs" else unit_cells[unit]
        if group not in centres or not members:
            faults.append("unit group %s has %s" % (group, "no cells of %s" % unit if group in centres else "no placed cells"))
            continue
        gx, gy = centres[group]
        points = [centre(name) for name in members]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        nearest = min(math.hypot(x - gx, y - gy) for x, y in points)
        notes.append("  %-15s (%7.2f, %7.2f)  %5d cells  centroid %6.2f um  nearest %5.2f um"
                     % (group, gx, gy, len(members), math.hypot(cx - gx, cy - gy), nearest))
        if nearest > UNIT_BAR:
            faults.append("group %s lies %.2f um from the nearest cell of %s" % (group, nearest, unit))

    # revision bits
    pairs = 0
    for unit, count in REVISION_BITS.items():
        for bit in range(count):
            stem = r"%s.revision\[%d\].u_bit" % (unit, bit)
            driving = []
            missing = False
            for kind, master, pin in (("high", "TIEHIx1", "H"), ("low", "TIELOx1", "L")):
                name = "%s.u_%s" % (stem, kind)
                entry = components.get(name)
                if entry is None or entry["status"] in (None, "UNPLACED"):
                    faults.append("revision cell %s is %s" % (name, "missing" if entry is None else "not placed"))
                    missing = True
                    continue
                if not entry["cell"].startswith(master + "_"):
                    faults.append("revision cell %s is a %s, not %s" % (name, entry["cell"], master))
                net = pins_of[name].get(pin)
                if net is not None and readers(net):
                    driving.append(kind)
            if missing:
                continue
            if len(driving) != 1:
                faults.append("revision bit %s has %d ties driving logic (%s), not one"
                              % (stem, len(driving), " and ".join(driving) or "neither"))
            high = box(stem + ".u_high")
            low = box(stem + ".u_low")
            gap = max(high[0], low[0]) - min(high[2], low[2])
            if high[1] != low[1] or gap > PAIR_GAP:
                faults.append("revision bit %s: high at (%.3f, %.3f) and low at (%.3f, %.3f) are not side by side"
                              % (stem, high[0], high[1], low[0], low[1]))
            else:
                pairs += 1
    notes.append("revision bits: %d of %d pairs side by side" % (pairs, sum(REVISION_BITS.values())))

    shown = os.path.relpath(def_file, ROOT) if os.path.abspath(def_file).startswith(ROOT + os.sep) else def_file
    print("check_spares: layout %s" % shown)
    for note in notes:
        print("check_spares: %s" % note)
    for fault in faults:
        print("check_spares: FAIL %s" % fault)
    if faults:
        return 1
    print("check_spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
