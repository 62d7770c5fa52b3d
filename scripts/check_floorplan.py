#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SETTINGS = [
    "build_dir", "tech_lef", "cell_lefs", "macro_lefs", "macro_cells",
    "start_utilization", "die_aspect", "core_margin", "keepout_size",
    "keepout_blocked_layers", "signal_layers", "power_only_layers",
    "min_routing_layer", "max_routing_layer", "pin_layers_horizontal",
    "pin_layers_vertical", "pin_groups", "scan_chain_count", "frozen_core_width",
]

EDGE_LAYERS = {"left": "pin_layers_horizontal", "right": "pin_layers_horizontal",
               "bottom": "pin_layers_vertical", "top": "pin_layers_vertical"}

# DEF orientations that keep the pins on a long edge and the read data at the south end
UNTURNED = {"N", "FN"}


class InputError(Exception):
    pass


def read_settings(path):
    """Evaluates the flow settings in tclsh, with the tool commands stubbed.

    Returns each setting as the list of its elements."""
    script = "proc set_thread_count {args} {}\n"
    script += "cd {%s}\nsource {%s}\n" % (ROOT, path)
    for name in SETTINGS:
        script += 'puts "%s\\t[join $%s \\x1f]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError("settings %s: %s" % (path, result.stderr.strip()))
    lists = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        lists[name] = [item for item in value.split("\x1f") if item != ""]
    missing = [name for name in SETTINGS if name not in lists]
    if missing:
        raise InputError("settings %s lack %s" % (path, ", ".join(missing)))
    values = {name: items[0] if items else "" for name, items in lists.items()}
    return values, lists


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("LEF %s is missing" % path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def netlist_cells(path):
    """Counts the cells of a structural netlist by type."""
    if not os.path.exists(path):
        raise InputError("netlist %s is missing" % path)
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def statements(text):
    """Splits a DEF section into statements that start with '-'."""
    for chunk in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
        yield chunk.rsplit(";", 1)[0] if chunk.rstrip().endswith(";") else chunk


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path):
        if not os.path.exists(path):
            raise InputError("DEF %s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise InputError("DEF %s has no units or die area" % path)
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu))

        self.components = {}
        for chunk in statements(section(text, "COMPONENTS")):
            words = chunk.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
            entry = {"cell": words[1], "placed": place is not None}
            if place:
                entry["x"] = int(place.group(2)) / self.dbu
                entry["y"] = int(place.group(3)) / self.dbu
                entry["orient"] = place.group(4)
                entry["status"] = place.group(1)
            self.components[words[0]] = entry

        self.pins = {}
        for chunk in statements(section(text, "PINS")):
            name = chunk.split()[0]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            net = re.search(r"\+\s+NET\s+(\S+)", chunk)
            entry = {"net": net.group(1) if net else None, "layer": None, "x": None, "y": None}
            if layer and place:
                entry["layer"] = layer.group(1)
                entry["x"] = int(place.group(2)) / self.dbu
                entry["y"] = int(place.group(3)) / self.dbu
            self.pins[name] = entry

        self.nets = {}
        self.wires = []
        for kind in ("SPECIALNETS", "NETS"):
            for chunk in statements(section(text, kind)):
                name = chunk.split()[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk.split("+")[0])
                if kind == "NETS":
                    self.nets[name] = [(inst, pin) for inst, pin in connections]
                self.wires.extend(wire_boxes(chunk, self.dbu))


def wire_boxes(chunk, dbu):
    """Returns (layer, x0, y0, x1, y1) of the routed segments and vias of a net, widths ignored."""
    boxes = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", chunk)[1:]:
        head = re.match(r"(M\d+|Pad)\s+(\d+)?", piece)
        if not head:
            continue
        layer = head.group(1)
        half = int(head.group(2)) / dbu / 2 if head.group(2) else 0.0
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / dbu
            y = previous[1] if y == "*" else int(y) / dbu
            if previous is not None:
                boxes.append((layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                              max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
        if len(points) == 1:
            boxes.append((layer, previous[0], previous[1], previous[0], previous[1]))
    return boxes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(entry, sizes):
    width, height = sizes[entry["cell"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def trace_chains(layout, count):
    """Follows each chain from scan_in[i] through buffers and lockup latches to scan_out."""
    loads = defaultdict(list)
    pins_of = defaultdict(dict)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            else:
                loads[net].append((inst, pin))
                pins_of[inst][pin] = net
    port_net = {name: entry["net"] for name, entry in layout.pins.items()}

    def successors(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                cell = layout.components[inst]["cell"]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, inverted))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", inst, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A" and "Y" in pins_of[inst]:
                    stack.append((pins_of[inst]["Y"], inverted))
                elif cell.startswith("INV") and pin == "A" and "Y" in pins_of[inst]:
                    stack.append((pins_of[inst]["Y"], inverted ^ 1))
        return found

    chains = []
    faults = []
    for index in range(count):
        name = "scan_in[%d]" % index
        net = port_net.get(name)
        if net is None:
            faults.append("%s is not connected" % name)
            continue
        flops = latches = inversions = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                faults.append("chain %d splits or stops after %d flops (%d successors)" % (index, flops, len(found)))
                break
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if item != "scan_out[%d]" % index:
                    faults.append("chain %d ends on %s" % (index, item))
                chains.append((index, flops, latches, inversions))
                break
            if kind == "latch":
                latches += 1
                net = pins_of[item].get("Q")
            else:
                flops += 1
                inversions += 1
                net = pins_of[item].get("QN")
            if net is None or flops > 100000:
                faults.append("chain %d breaks at %s" % (index, item))
                break

    # every shift enable hangs on scan_en, through buffers or pairs of inverters
    enabled = {}
    stack = [(port_net.get("scan_en"), 0)]
    while stack:
        net, inverted = stack.pop()
        if net is None or net in enabled:
            continue
        enabled[net] = inverted
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or pin != "A":
                continue
            cell = layout.components[inst]["cell"]
            if re.match(r"(BUF|HB)", cell):
                stack.append((pins_of[inst].get("Y"), inverted))
            elif cell.startswith("INV"):
                stack.append((pins_of[inst].get("Y"), inverted ^ 1))
    loose = [inst for inst, entry in layout.components.items()
             if entry["cell"].startswith("SDF") and enabled.get(pins_of[inst].get("SE")) != 0]
    if loose:
        faults.append("%d scan flops take SE from elsewhere than scan_en, such as %s" % (len(loose), loose[0]))
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: $NRC_BUILD/3_place.def)")
    parser.add_argument("--netlist", help="synthesized netlist (default: $NRC_NETLIST)")
    parser.add_argument("--unstitched", action="store_true",
                        help="the layout has no chains yet (a floorplan), so they are not traced")
    options = parser.parse_args()

    faults = []
    notes = []
    try:
        values, lists = read_settings(options.settings)
        build_dir = values["build_dir"]
        if not os.path.isabs(build_dir):
            build_dir = os.path.join(ROOT, build_dir)
        def_file = options.def_file or os.path.join(build_dir, "3_place.def")
        netlist = options.netlist or os.environ.get("NRC_NETLIST") or os.path.join(ROOT, "build/synth/nickeline_rc.v")
        if not os.path.isabs(netlist):
            netlist = os.path.join(ROOT, netlist)
        sizes = read_lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
        layout = Layout(def_file)
        cells = netlist_cells(netlist)
    except (InputError, KeyError, OSError) as error:
        print("check_floorplan: cannot run: %s" % error)
        return 2

    # outline and starting utilization
    die_x0, die_y0, die_x1, die_y1 = layout.die
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = die_height / die_width
    target_aspect = float(values["die_aspect"])
    if abs(aspect - target_aspect) > 0.005 * target_aspect:
        faults.append("die is %.3f x %.3f um, aspect %.4f, not %.1f" % (die_width, die_height, aspect, target_aspect))
    margin = float(values["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted(cell for cell in cells if cell not in sizes)
    if unknown:
        faults.append("netlist cells without a LEF: %s" % ", ".join(unknown[:5]))
    macro_area = sum(count * sizes[cell][0] * sizes[cell][1] for cell, count in cells.items()
                     if cell in lists["macro_cells"])
    cell_area = sum(count * sizes[cell][0] * sizes[cell][1] for cell, count in cells.items()
                    if cell in sizes and cell not in lists["macro_cells"])
    start = (macro_area + cell_area) / core_area
    target = float(values["start_utilization"])
    # The outline sized at the RTL freeze stays for the chip, so a netlist with less logic fills
    # it below the target; the check then holds the core to the frozen width, and every netlist
    # must still fit at the target or below.
    frozen = values["frozen_core_width"]
    if frozen:
        if abs((core[2] - core[0]) - float(frozen)) > 0.001:
            faults.append("core is %.3f um wide, not the frozen %s um" % (core[2] - core[0], frozen))
        if start > target + 0.01:
            faults.append("starting utilization %.2f %%, above %.1f %% plus 1 %% in the frozen outline"
                          % (100 * start, 100 * target))
        elif start < target - 0.01:
            notes.append("starting utilization %.2f %% in the frozen outline, below the %.1f %% that sized it"
                         % (100 * start, 100 * target))
    elif abs(start - target) > 0.01:
        faults.append("starting utilization %.2f %%, not %.1f %% within 1 %%" % (100 * start, 100 * target))
    notes.append("die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f %% (macros %.0f um2, cells %.0f um2)"
                 % (die_width, die_height, core[2] - core[0], core[3] - core[1], 100 * start, macro_area, cell_area))

    # keep-out: no cell, row or wire below M6
    size = float(values["keepout_size"])
    keepout = (die_x1 - size, die_y1 - size, die_x1, die_y1)
    blocked = set(lists["keepout_blocked_layers"]) | {"M1"}
    for name, entry in layout.components.items():
        if entry["placed"] and entry["cell"] in sizes and overlaps(component_box(entry, sizes), keepout):
            faults.append("cell %s lies in the keep-out" % name)
    for row in layout.rows:
        if overlaps((row[0], row[1], row[2], row[1] + 0.27), keepout):
            faults.append("a row at y %.3f enters the keep-out" % row[1])
            break
    intruding = [wire for wire in layout.wires if wire[0] in blocked and overlaps(wire[1:], keepout)]
    if intruding:
        faults.append("%d wires on %s lie in the keep-out" % (len(intruding), "/".join(sorted({wire[0] for wire in intruding}))))

    # pins on their sides and layers
    groups = lists["pin_groups"]
    edge_tolerance = 0.5
    for name, entry in layout.pins.items():
        if name in ("VDD", "VSS") or entry["net"] in ("VDD", "VSS"):
            continue
        group = None
        for index in range(0, len(groups), 3):
            patterns = split_patterns(groups[index + 2])
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                group = (groups[index], groups[index + 1])
                break
        if group is None:
            faults.append("port %s belongs to no pin group" % name)
            continue
        if entry["layer"] is None:
            faults.append("port %s is not placed" % name)
            continue
        edge = {"left": abs(entry["x"] - die_x0), "right": abs(entry["x"] - die_x1),
                "bottom": abs(entry["y"] - die_y0), "top": abs(entry["y"] - die_y1)}
        if edge[group[1]] > edge_tolerance:
            faults.append("port %s is not on the %s edge (%.2f, %.2f)" % (name, group[1], entry["x"], entry["y"]))
        if entry["layer"] not in lists[EDGE_LAYERS[group[1]]]:
            faults.append("port %s is on %s, not %s" % (name, entry["layer"], "/".join(lists[EDGE_LAYERS[group[1]]])))
        if group[0] == "core" and abs(entry["x"] - (die_x0 + die_x1) / 2) > 5.0:
            faults.append("port %s is %.1f um from the middle of the south edge" % (name, entry["x"] - (die_x0 + die_x1) / 2))
        if entry["x"] > keepout[0] and entry["y"] > keepout[1]:
            faults.append("port %s lies in the keep-out" % name)

    # macros: placed, fixed, unturned, inside the core and apart
    macros = [(name, entry) for name, entry in layout.components.items() if entry["cell"] in lists["macro_cells"]]
    if len(macros) != sum(cells[cell] for cell in lists["macro_cells"]):
        faults.append("the layout has %d macros, the netlist %d" % (len(macros), sum(cells[cell] for cell in lists["macro_cells"])))
    boxes = []
    for name, entry in macros:
        if not entry["placed"] or entry["status"] not in ("FIXED", "COVER"):
            faults.append("macro %s is not fixed" % name)
            continue
        if entry["orient"] not in UNTURNED:
            faults.append("macro %s is placed %s; only N (R0) and FN (MY) keep it upright" % (name, entry["orient"]))
        box = component_box(entry, sizes)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append("macro %s leaves the core" % name)
        for other, other_box in boxes:
            if overlaps(box, other_box):
                faults.append("macros %s and %s overlap" % (name, other))
        boxes.append((name, box))

    # layers
    expected = ["M%d" % index for index in range(1, 8)]
    if lists["signal_layers"] != expected or values["max_routing_layer"] != "M7" or values["min_routing_layer"] != "M2":
        faults.append("signal layers are %s, routed from %s to %s, not M1 to M7 routed from M2"
                      % (" ".join(lists["signal_layers"]), values["min_routing_layer"], values["max_routing_layer"]))
    if lists["power_only_layers"] != ["M8", "M9"]:
        faults.append("power-only layers are %s, not M8 and M9" % " ".join(lists["power_only_layers"]))
    signal_high = [name for name, entry in layout.pins.items()
                   if entry["layer"] in ("M8", "M9", "Pad") and entry["net"] not in ("VDD", "VSS")]
    if signal_high:
        faults.append("signal ports above M7: %s" % ", ".join(signal_high[:5]))

    # scan chains
    count = int(values["scan_chain_count"])
    if options.unstitched:
        notes.append("scan chains not traced (--unstitched)")
    else:
        chains, chain_faults = trace_chains(layout, count)
        faults.extend(chain_faults)
        if len(chains) != count:
            faults.append("%d of %d scan chains traced" % (len(chains), count))
        elif chains:
            lengths = [flops for _, flops, _, _ in chains]
            if max(lengths) - min(lengths) > 1:
                faults.append("scan chains hold %d to %d flops, more than one apart" % (min(lengths), max(lengths)))
            notes.append("%d scan chains of %d to %d flops, %d lockup latches"
                         % (len(chains), min(lengths), max(lengths), sum(latches for _, _, latches, _ in chains)))

    for note in notes:
        print("check_floorplan: %s" % note)
    for fault in faults:
        print("check_floorplan: FAIL %s" % fault)
    if faults:
        return 1
    print("check_floorplan: pass (%s)" % os.path.relpath(def_file, ROOT))
    return 0


def split_patterns(text):
    return text.replace("{", " ").replace("}", " ").split()


if __name__ == "__main__":
    sys.exit(main())
