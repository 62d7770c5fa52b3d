#!/usr/bin/env python3
"""Prints the layout figures of the integration notes from one grade's build and hand-off."""

import argparse
import collections
import filecmp
import json
import os
import re
import sys

DBU = 1000
CLOCKS = ("clk", "reg_clk", "tck")
PIN_GROUPS = [
    ("sample", re.compile(r"smp_")),
    ("encoder", re.compile(r"(qp_|bits_)")),
    ("register", re.compile(r"reg_")),
    ("core", re.compile(r"(clk|rst_n)$")),
    ("test", re.compile(r"((tck|tms|tdi|tdo|tdo_en)$|scan_)")),
]
REVISION_BITS = {"u_regs": 8, "u_tap": 4}
VIEW_MODES = ("func", "shift", "capture", "bist")


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing("%s: missing" % path)
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        raise Missing("%s: no line matches %r" % (where, pattern))
    return match


def um(value):
    return value / DBU


def show(label, text):
    print("%s: %s" % (label, text))


def spans(values):
    values = sorted(values)
    if len(values) == 2:
        return "%.2f, %.2f" % tuple(values)
    return "%.2f to %.2f" % (values[0], values[-1])


def layer_list(layers):
    numbers = sorted(int(name[1:]) for name in layers)
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    parts = []
    for first, last in runs:
        if last - first >= 2:
            parts.append("M%d to M%d" % (first, last))
        else:
            parts.extend("M%d" % number for number in range(first, last + 1))
    return ", ".join(parts)


# layout

def def_sections(path):
    text = read(path)
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if match is None:
            raise Missing("%s: no %s section" % (path, name))
        sections[name] = match.group(1)
    die = find(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, path, re.M)
    sections["die"] = tuple(int(value) for value in die.groups())
    sections["rows"] = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not sections["rows"]:
        raise Missing("%s: no ROW lines" % path)
    return sections


def components(section, path):
    result = {}
    for line in section.split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line, re.S)
        if match is None:
            raise Missing("%s: component not understood: %s" % (path, line[:120]))
        name, master, _, x, y, _ = match.groups()
        result[name] = (master, int(x), int(y))
    return result


def routed_shapes(statement):
    """Yields (kind, layer, x0, y0, x1, y1, width) for every wire, via and patch of one net."""
    body = statement.split("+ ROUTED", 1)
    if len(body) < 2:
        return
    for piece in re.split(r"\bNEW\b", body[1]):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = 0
        if index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2 or not points and "*" in values[:2]:
                    raise Missing("point not understood in: %s" % piece.strip()[:120])
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                if not points or tokens[index + 1] != "(":
                    raise Missing("patch not understood in: %s" % piece.strip()[:120])
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
                x, y = points[-1]
                yield "patch", layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3], 0
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("+", ";"):
                break
            elif points:
                x, y = points[-1]
                yield "via", layer, x, y, x, y, 0
                index += 1
            else:
                raise Missing("wire not understood: %s" % piece.strip()[:120])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield "wire", layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width


def overlaps(shape, box):
    x0, y0, x1, y1, width = shape[-5:]
    half = width / 2
    return x1 + half > box[0] and x0 - half < box[2] and y1 + half > box[1] and y0 - half < box[3]


# abstract

def lef_pins(path):
    text = read(path)
    size = find(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, path, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = find(r"USE (\w+)", body, "%s pin %s" % (path, name)).group(1)
        rects = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                values = [float(value) for value in line.split()[1:5]]
                rects.append((layer, *values))
        if not rects:
            raise Missing("%s: pin %s has no RECT" % (path, name))
        pins[name] = (use, rects)
    if not pins:
        raise Missing("%s: no PIN" % path)
    return width, height, pins


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


# report readers

def table_rows(path, header):
    lines = read(path).splitlines()
    for number, line in enumerate(lines):
        if line.split() == header:
            break
    else:
        raise Missing("%s: no table headed %s" % (path, " ".join(header)))
    rows = []
    for line in lines[number + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != len(header):
            raise Missing("%s: row not understood: %s" % (path, line))
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Missing("%s: table %s is empty" % (path, " ".join(header)))
    return rows


def check_item(report, check, name, path):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise Missing("%s: no item %s/%s" % (path, check, name))


def check_note(report, check, pattern, path):
    for note in report["checks"].get(check, {}).get("notes", []):
        match = re.search(pattern, note)
        if match:
            return match
    raise Missing("%s: no note of %s matches %r" % (path, check, pattern))


def figure(report, name, path):
    value = report["figures"].get(name)
    if value is None:
        raise Missing("%s: no figure %s" % (path, name))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with layout/, signoff/NAME/, clock_arrivals/ and tester_hold/")
    parser.add_argument("--handoff", help="hand-off folder (default: BUILD/handoff)")
    parser.add_argument("--paths", help="output folder of make paths (default: BUILD/paths)")
    parser.add_argument("--name", default="nickeline_rc", help="sign-off run name (nickeline_rc_1250 for 1.25 GHz)")
    parser.add_argument("--top", default="nickeline_rc")
    args = parser.parse_args()
    try:
        report_figures(args)
    except (Missing, OSError, ValueError, KeyError, IndexError) as error:
        print("integration_figures: FAIL %s" % error, file=sys.stderr)
        return 1
    return 0


def report_figures(args):
    build = args.build
    layout = os.path.join(build, "layout")
    signoff = os.path.join(build, "signoff", args.name)
    handoff = args.handoff or os.path.join(build, "handoff")
    reports = os.path.join(handoff, "reports")
    paths_dir = args.paths or os.path.join(build, "paths")
    top = args.top

    # release file
    release_path = os.path.join(handoff, "release.txt")
    release = read(release_path)
    show("release", "layout revision %s" % find(r"layout revision (\S+)", release, release_path).group(1))
    grade = re.search(r"^speed grade: (.+)$", release, re.M)
    show("release", "speed grade %s" % (grade.group(1) if grade else "not named in release.txt"))
    marks = find(r"ID (0x[0-9A-F]+), IDCODE (0x[0-9A-F]+)", release, release_path)
    show("release", "function marks ID %s, IDCODE %s" % marks.groups())

    report_path = os.path.join(signoff, "report.json")
    report = json.loads(read(report_path))
    show("signoff", "%s verdict %s" % (report_path, report.get("verdict")))
    periods = [figure(report, "period_%s_ns" % clock, report_path) * 1000 for clock in CLOCKS]
    show("clocks", "periods clk %.0f ps, reg_clk %.0f ps, tck %.0f ps" % tuple(periods))

    # outline and cells
    def_path = os.path.join(layout, "6_final.def")
    sections = def_sections(def_path)
    die = sections["die"]
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    show("outline", "die %.2f x %.2f um (%.0f um2)" % (width, height, width * height))
    show("outline", "core %.2f x %.2f um" % (figure(report, "core_width_um", report_path),
                                             figure(report, "core_height_um", report_path)))
    cells = components(sections["COMPONENTS"], def_path)
    macros = [name for name, (master, _, _) in cells.items() if master.startswith("fakeram")]
    physical = re.compile(r"(FILLER|DECAP|TAPCELL)")
    standard = [name for name, (master, _, _) in cells.items()
                if not physical.match(master) and not master.startswith("fakeram")]
    spares = [name for name in standard if name.startswith("spare_")]
    spare_groups = {re.match(r"spare_((grid_\d+)|(unit_[a-z]+))_", name).group(1) for name in spares}
    revision = [name for name in standard if re.search(r"\.revision\\?\[\d+\\?\]\.u_bit\.u_(high|low)$", name)]
    show("outline", "standard cells placed %d (fill, decap, taps left out)" % len(standard))
    show("outline", "spare cells %d in %d groups" % (len(spares), len(spare_groups)))
    show("outline", "revision cells %d (%d bits)" % (len(revision), len(revision) // 2))
    show("outline", "SRAM macros %d" % len(macros))
    show("outline", "placed cells in sign-off %d" % figure(report, "placed_cells", report_path))

    floorplan_path = os.path.join(layout, "reports", "floorplan", "floorplan.txt")
    floorplan = read(floorplan_path)
    start = find(r"^utilization\s+([\d.]+) % \(target ([\d.]+) %\)", floorplan, floorplan_path, re.M)
    show("outline", "starting utilization %s %% of the core, target %s %%" % start.groups())
    show("outline", "utilization after routing %.2f %%" % figure(report, "utilisation_pct", report_path))

    # routing and supply layers
    signal_shapes = [shape for statement in sections["NETS"].split(";") for shape in routed_shapes(statement)]
    signal_wires = {shape[1] for shape in signal_shapes if shape[0] == "wire"}
    if not signal_wires:
        raise Missing("%s: no routed signal wire" % def_path)
    show("outline", "signal wires on %s, vias from %s" % (layer_list(signal_wires),
         layer_list({shape[1] for shape in signal_shapes if shape[0] == "via"})))
    supply_shapes = collections.defaultdict(list)
    straps = collections.defaultdict(list)
    for statement in sections["SPECIALNETS"].split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if net is None:
            continue
        for piece in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
            match = re.match(r"\s*(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?", piece)
            if match is None:
                raise Missing("%s: supply shape not understood: %s" % (def_path, piece.strip()[:100]))
            layer, wire_width, kind, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), int(wire_width))
            supply_shapes[net.group(1)].append(shape)
            if int(wire_width) > 0 and kind in ("STRIPE", "FOLLOWPIN"):
                straps[layer].append((net.group(1), shape))
    if not straps:
        raise Missing("%s: no supply strap" % def_path)
    show("outline", "supply straps on %s" % layer_list(straps))

    lef_path = os.path.join(handoff, top + ".lef")
    lef_width, lef_height, pins = lef_pins(lef_path)
    signal_pins = {name: rects for name, (use, rects) in pins.items() if use == "SIGNAL"}
    by_edge = collections.defaultdict(set)
    for rects in signal_pins.values():
        for rect in rects:
            by_edge[edge_of(rect, lef_width, lef_height)].add(rect[0])
    show("outline", "pin layers " + ", ".join("%s %s" % (edge, " ".join(sorted(layers)))
                                              for edge, layers in sorted(by_edge.items())))

    # pin groups
    for name in signal_pins:
        if sum(1 for _, pattern in PIN_GROUPS if pattern.match(name)) != 1:
            raise Missing("%s: pin %s is not in exactly one group" % (lef_path, name))
    for group, pattern in PIN_GROUPS:
        members = [name for name in signal_pins if pattern.match(name)]
        if not members:
            raise Missing("%s: no pin of group %s" % (lef_path, group))
        edges = set()
        layers = set()
        centres = set()
        for name in members:
            for rect in signal_pins[name]:
                edge = edge_of(rect, lef_width, lef_height)
                edges.add(edge)
                layers.add(rect[0])
                along = (rect[2] + rect[4]) / 2 if edge in ("west", "east") else (rect[1] + rect[3]) / 2
                centres.add(round(along, 3))
        axis = "y" if edges <= {"west", "east"} else "x"
        show("pins", "%-9s %-11s %-7s %3d pins, %s %s" % (group, "/".join(sorted(edges)), ", ".join(sorted(layers)),
                                                         len(members), axis, spans(centres)))

    pin_check_path = os.path.join(reports, "pin_check.txt")
    pin_check = read(pin_check_path)
    rows = find(r"rows compared: (\d+) in the reference, (\d+) in the abstract", pin_check, pin_check_path)
    differ = find(r"(\d+) of (\d+) pins, keep-out layers and outlines differ", pin_check, pin_check_path)
    verdict = find(r"^(PASS|FAIL)", pin_check, pin_check_path, re.M).group(1)
    show("pin check", "%s rows compared, %s of %s differ, %s"
         % (rows.group(1), differ.group(1), differ.group(2), verdict))

    # keep-out
    keepout = find(r"^keep-out\s+\(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)", floorplan, floorplan_path, re.M)
    square = [int(round(float(value) * DBU)) for value in keepout.groups()]
    show("keep-out", "(%s, %s) to (%s, %s) um" % keepout.groups())
    inside = [shape for shape in signal_shapes if overlaps(shape, square)]
    show("keep-out", "signal wire and via shapes in the square %d" % len(inside))
    placed_inside = [name for name, (_, x, y) in cells.items()
                     if square[0] <= x < square[2] and square[1] <= y < square[3]]
    show("keep-out", "cells with their origin in the square %d" % len(placed_inside))
    row_ys = sorted({int(row[1]) for row in sections["rows"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    rows_inside = 0
    for x, y, count_x, _, step_x, _ in sections["rows"]:
        x, y = int(x), int(y)
        if x + int(count_x) * int(step_x) > square[0] and y + row_height > square[1] and y < square[3]:
            rows_inside += 1
    show("keep-out", "rows reaching into the square %d" % rows_inside)
    supply_inside = collections.Counter()
    vias_inside = collections.Counter()
    for shapes in supply_shapes.values():
        for shape in shapes:
            if overlaps(shape, square):
                (supply_inside if shape[5] > 0 else vias_inside)[shape[0]] += 1
    show("keep-out", "supply wires in the square " +
         (", ".join("%s %d" % item for item in sorted(supply_inside.items())) or "none"))
    show("keep-out", "supply vias in the square, by lower layer " +
         (", ".join("%s %d" % item for item in sorted(vias_inside.items())) or "none"))
    abstract_path = os.path.join(reports, "abstract.txt")
    abstract = read(abstract_path)
    covered = re.findall(r"^\s+(M\d)\s+obstructed\s+([\d.]+) %", abstract, re.M)
    if not covered:
        raise Missing("%s: no obstruction line of the keep-out" % abstract_path)
    show("keep-out", "abstract obstructs " + ", ".join("%s %s %%" % item for item in covered))

    # abstract
    supply_names = sorted(name for name, (use, _) in pins.items() if use in ("POWER", "GROUND"))
    show("abstract", "%d signal pins, supply pins %s" % (len(signal_pins), " ".join(supply_names)))
    shapes = collections.defaultdict(lambda: [set(), collections.Counter()])
    for rects in signal_pins.values():
        for rect in rects:
            layer, x0, y0, x1, y1 = rect
            shapes[layer][0].add(edge_of(rect, lef_width, lef_height))
            shapes[layer][1]["%.3f x %.3f" % (x1 - x0, y1 - y0)] += 1
    for layer in sorted(shapes):
        edges, sizes = shapes[layer]
        show("abstract", "%s %s, %d pins, shape %s um" % (layer, "/".join(sorted(edges)), sum(sizes.values()),
                                                      ", ".join("%s (%d)" % item for item in sorted(sizes.items()))))
    under = find(r"signal pin shapes under an obstruction of their layer: (\d+) of (\d+)", abstract, abstract_path)
    show("abstract", "signal pins under an obstruction of their layer %s of %s" % under.groups())
    pieces = re.findall(r"^\s+(M\d)\s+(\d+) pieces, (\d+) of them away", abstract, re.M)
    if not pieces:
        raise Missing("%s: no drawn metal lines" % abstract_path)
    show("abstract", "drawn metal left open %d pieces, %d away from a pin's own clearance (%s)"
         % (sum(int(count) for _, count, _ in pieces), sum(int(away) for _, _, away in pieces),
            ", ".join("%s %s" % (layer, count) for layer, count, _ in pieces if count != "0")))
    show("abstract", "check %s" % find(r"^(\d+ faults)$", abstract, abstract_path, re.M).group(1))

    access_path = os.path.join(reports, "abstract_access.txt")
    header = ["edge", "layer", "pins", "with", "access", "across", "the", "edge", "without", "access"]
    text = read(access_path)
    if not any(line.split() == header for line in text.splitlines()):
        raise Missing("%s: no access table" % access_path)
    for match in re.finditer(r"^(east|west|south|north|all)\s+(M\d+)?\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$", text, re.M):
        edge, layer, count, access, across, without = match.groups()
        show("access", "%-5s %-3s %s pins, %s with access, %s across the edge, %s without"
             % (edge, layer or "", count, access, across, without))
    if not re.search(r"^all\s", text, re.M):
        raise Missing("%s: no row for all pins" % access_path)
    show("access", "check %s" % find(r"^(\d+ faults)$", text, access_path, re.M).group(1))

    # supply straps and bumps
    for layer in ("M9", "M8"):
        for net in ("VDD", "VSS"):
            members = [shape for owner, shape in straps[layer] if owner == net]
            if not members:
                raise Missing("%s: no %s strap on %s" % (def_path, net, layer))
            vertical = members[0][1] == members[0][3]
            centres = sorted(shape[1] if vertical else shape[2] for shape in members)
            pitches = {b - a for a, b in zip(centres, centres[1:])}
            start = min(shape[2 if vertical else 1] for shape in members)
            end = max(shape[4 if vertical else 3] for shape in members)
            pitch = "%.2f" % um(pitches.pop()) if len(pitches) == 1 else "uneven"
            show("supply", "%s %s %s, width %.2f um, %d straps, %s = %.2f + %s k, from %.2f to %.2f um"
                 % (layer, net, "vertical" if vertical else "horizontal", um(members[0][5]), len(members),
                    "x" if vertical else "y", um(centres[0]), pitch, um(start), um(end)))
    bumps_path = os.path.join(layout, "reports", "power", "bumps.txt")
    bumps = []
    for line in read(bumps_path).splitlines()[1:]:
        match = re.match(r"(\d+\.\d+)\s+(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+\S", line)
        if match is None:
            raise Missing("%s: bump row not understood: %s" % (bumps_path, line))
        bumps.append(dict(zip(("bump", "net", "x_um", "y_um"), match.groups())))
    if not bumps:
        raise Missing("%s: no bump" % bumps_path)
    columns = sorted({float(row["x_um"]) for row in bumps})
    rows_y = sorted({float(row["y_um"]) for row in bumps})
    first = min(bumps, key=lambda row: (float(row["x_um"]), float(row["y_um"])))
    show("bumps", "%d x %d at %.0f um, first at (%s, %s) um, %s" % (len(columns), len(rows_y), columns[1] - columns[0],
                                                                    first["x_um"], first["y_um"], first["net"]))
    supply_voltage = None
    for net in ("VDD", "VSS"):
        path = os.path.join(layout, "bumps_%s.vsrc" % net)
        points = [line.split(",") for line in read(path).splitlines() if line.strip()]
        if not points or any(len(point) != 4 for point in points):
            raise Missing("%s: feed points not understood" % path)
        if net == "VDD":
            supply_voltage = float(points[0][3])
        show("bumps", "%s feed points %d" % (net, len(points)))

    # static drop
    power = figure(report, "power_mw", report_path)
    show("drop", "workload power %.2f mW, macros %.2f mW, supply %.2f V"
         % (power, figure(report, "macro_power_mw", report_path), supply_voltage))
    limit = 3.0
    for net in ("VDD", "VSS"):
        text = check_item(report, "ir", "drop/" + net, report_path)
        match = find(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text, report_path)
        percent, bar, millivolts, where, x, y = match.groups()
        percent, millivolts = float(percent), float(millivolts)
        scaled = 1.25 * percent
        show("drop", "%s %.2f mV, %.2f %% (bar %s %%) at %s (%s, %s); at 1.25 x %.2f mV, %.2f %%, %.0f %% of %.0f %%, "
             "left for the chip %.2f %% (%.1f mV)"
             % (net, millivolts, percent, bar, where, x, y, 1.25 * millivolts, scaled, 100 * scaled / limit, limit,
                limit - scaled, (limit - scaled) / 100 * supply_voltage * 1000))

    # clocks and trees
    show("clocks", "worst hold, scan modes at FF %+.1f ps (shift), %+.1f ps (capture)"
         % (1000 * figure(report, "hold_slack_shift_FF_ns", report_path),
            1000 * figure(report, "hold_slack_capture_FF_ns", report_path)))
    for clock in CLOCKS:
        root = cells.get("clkbuf_0_%s" % clock)
        if root is None:
            raise Missing("%s: no tree root clkbuf_0_%s" % (def_path, clock))
        delays = sorted((name for name in standard if re.fullmatch(r"%s_root_delay\d+" % clock, name)),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
        show("root delay", "%s %d cells%s, tree root %s" % (clock, len(delays),
             " (%s)" % ", ".join(cells[name][0] for name in delays) if delays else "", root[0]))

    header = ["group", "clock", "registers", "min", "mean", "max", "spread"]
    for corner, name in (("SS", "slow"), ("FF", "fast")):
        path = os.path.join(build, "clock_arrivals", name + ".rpt")
        for row in table_rows(path, header):
            show("insertion %s" % corner, "%-9s %-8s %6s registers  min %6s  mean %6s  max %6s  spread %5s"
                 % tuple(row[column] for column in header))
    for corner in ("SS", "FF"):
        show("signoff means %s" % corner, ", ".join(
            "%s %.2f ps" % (clock, 1000 * figure(report, "clock_arrival_%s_func_%s_ns" % (clock, corner), report_path))
            for clock in CLOCKS))
    show("signoff", "core clock skew %.1f ps" % (1000 * figure(report, "clock_skew_ns", report_path)))

    # tester rules
    path = os.path.join(build, "tester_hold", "slow.rpt")
    for row in table_rows(path, ["group", "clock", "latest_clock", "kind", "change", "hold_slack"]):
        show("tester", "%-9s %-8s latest clock %6s  %-5s change %6s  hold at SS %+.1f"
             % (row["group"], row["clock"], row["latest_clock"], row["kind"], row["change"], float(row["hold_slack"])))

    # resets in the scan modes
    path = os.path.join(paths_dir, "worst_paths.rpt")
    text = read(path)
    block = find(r"^hold endpoints of rst_n and reg_rst_n.*?\n(mode .*?)\n\n", text, path, re.M | re.S).group(1)
    resets = []
    for line in block.splitlines()[1:]:
        if "no hold path timed" in line:
            continue
        fields = line.split()
        if len(fields) != 7:
            raise Missing("%s: reset row not understood: %s" % (path, line))
        resets.append(fields)
        show("reset hold", "%-8s %s %+6.1f ps  %-9s to %s"
             % (fields[0], fields[1], float(fields[2]), fields[3], fields[4]))
    scan_resets = [float(fields[2]) for fields in resets if fields[0] in ("shift", "capture")]
    if not scan_resets:
        raise Missing("%s: no reset hold path in shift or capture" % path)
    show("reset hold", "scan modes at FF %+.1f to %+.1f ps" % (min(scan_resets), max(scan_resets)))

    # scan chains
    path = os.path.join(reports, "scan_description.txt")
    text = read(path)
    chains = re.findall(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(\S+)\s+(\S+) \.\. (\S+)$", text, re.M)
    if not chains:
        raise Missing("%s: no chain rows" % path)
    lengths = collections.Counter(int(chain[1]) for chain in chains)
    by_length = sorted(lengths.items(), reverse=True)
    show("scan", "%d chains, %s" % (len(chains), ", ".join("%d of %d" % (count, length) for length, count in by_length)))
    flops = find(r"^flops (\d+) in (\d+) chains", text, path, re.M)
    show("scan", "flip-flops %s" % flops.group(1))
    for chain in chains:
        if int(chain[2]) or "clk" != chain[4]:
            show("scan", "chain %s: %s flip-flops, %s lockups, clocks %s, head %s" % (chain[0], chain[1], chain[2],
                                                                                     chain[4], chain[5]))
    cells_path = os.path.join(handoff, top + "_scan_cells.csv")
    rows = [line.split(",") for line in read(cells_path).splitlines()[1:] if line.strip()]
    if not rows or any(len(row) != 11 for row in rows):
        raise Missing("%s: scan cell rows not understood" % cells_path)
    falling = collections.defaultdict(list)
    for row in rows:
        if row[6] == "falling":
            falling[row[0]].append(row[1])
    spare_flops = sum(1 for row in rows if row[2].startswith("spare_"))
    show("scan", "falling-edge flip-flops " + ", ".join("chain %s at %s" % (chain, ", ".join(positions))
                                                        for chain, positions in sorted(falling.items())))
    show("scan", "spare flip-flops in the chains %d" % spare_flops)
    show("scan", "check %s" % find(r"^(\d+ faults)$", text, path, re.M).group(1))
    path = os.path.join(build, "scan_shift", "scan_shift.log")
    text = read(path)
    shifted = re.findall(r"^SCAN\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(true|inverted)\s+(\d+)$", text, re.M)
    if len(shifted) != len(chains):
        raise Missing("%s: %d chain rows against %d chains" % (path, len(shifted), len(chains)))
    latencies = collections.defaultdict(list)
    for chain, expected, measured, parity, measured_parity, errors in shifted:
        if expected != measured or parity != measured_parity or errors != "0":
            raise Missing("%s: chain %s measured apart from its report" % (path, chain))
        length = next(int(row[1]) for row in chains if row[0] == chain)
        latencies[(length, int(measured), parity)].append(int(chain))
    for (length, latency, parity), members in sorted(latencies.items()):
        show("scan", "latency %d shift cycles, %s, on %d chains of %d (%s)" % (
            latency, parity, len(members), length, ", ".join(str(chain) for chain in members)))
    show("scan", find(r"^(SCAN SHIFT \w+: .*)$", text, path, re.M).group(1))

    # revision marks in the hand-off netlist
    netlist_path = os.path.join(handoff, top + ".v")
    netlist = read(netlist_path)
    uses = collections.Counter(net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", netlist))
    values = {}
    for unit, count in REVISION_BITS.items():
        value = 0
        for bit in range(count):
            stem = r"\%s.revision[%d].u_bit" % (unit, bit)
            driving = []
            for kind, pin in (("high", "H"), ("low", "L")):
                match = re.search(re.escape(stem + ".u_" + kind) + r"\s+\(\." + pin + r"\(([^()]*)\)\);", netlist)
                if match is None:
                    raise Missing("%s: no revision cell %s.u_%s" % (netlist_path, stem, kind))
                if uses[match.group(1).strip()] > 1:
                    driving.append(kind)
            if len(driving) != 1:
                raise Missing("%s: revision bit %s drives from %s" % (netlist_path, stem, driving or "neither tie"))
            value |= (driving[0] == "high") << bit
        values[unit] = value
    show("revision", "IDCODE version 0x%X, ID minor revision 0x%02X" % (values["u_tap"], values["u_regs"]))
    svf_path = os.path.join(handoff, top + "_bist.svf")
    show("revision", "BIST SVF expects IDCODE 0x%s" % find(r"TDO \(([0-9A-F]{8})\)", read(svf_path), svf_path).group(1))

    # hand-off views
    views = [top + ".gds", top + ".v", top + ".lef", top + "_max.spef", top + "_min.spef", top + "_scan.def",
             top + "_scan_cells.csv", top + "_bist.svf", "release.txt"]
    views += ["%s_%s_%s.lib" % (top, mode, corner) for mode in ("func", "shift") for corner in ("ss", "ff")]
    views += ["%s_%s_%s.sdc" % (top, mode, corner) for mode in VIEW_MODES for corner in ("ss", "ff")]
    for view in views:
        need(os.path.join(handoff, view))
    show("views", "%d files present in %s" % (len(views), handoff))
    same = filecmp.cmp(os.path.join(handoff, top + "_max.spef"), os.path.join(handoff, top + "_min.spef"),
                       shallow=False)
    show("views", "max and min SPEF %s" % ("identical" if same else "differ"))
    same = filecmp.cmp(need(os.path.join(signoff, "parasitics", "SS.spef")),
                       need(os.path.join(signoff, "parasitics", "FF.spef")), shallow=False)
    show("views", "sign-off SS and FF parasitics %s" % ("identical" if same else "differ"))
    path = os.path.join(reports, "sdc_timing.txt")
    show("views", "written constraints %s" % find(r"^(\d+ faults)$", read(path), path, re.M).group(1))

    # bench and estimates
    show("bench", "workload %.3f Gsample/s" % figure(report, "bench_gsample_per_s", report_path))
    match = check_note(report, "rtl", r"(\d+) of (\d+) compare points rest on", report_path)
    show("estimates", "RTL compare points on random simulation %s of %s" % match.groups())
    match = check_note(report, "drc", r"ran on (\d+) of the die's (\d+) windows", report_path)
    show("estimates", "DRC windows %s of %s" % match.groups())
    match = check_note(report, "drc", r"(\d+) markers lie in (\d+) rules", report_path)
    show("estimates", "DRC markers not judged %s in %s rules" % match.groups())


if __name__ == "__main__":
    sys.exit(main())
