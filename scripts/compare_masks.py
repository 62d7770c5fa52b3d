#!/usr/bin/env python3
"""Compares two GDS files of the block layer by layer and lists the masks that a change needs.

Only M1 to M7 and the vias V1 to V7 may differ. Any difference on a device layer, V0, M8 and
above, a marker or an unmapped layer, or in the placement of a cell, fails.
"""

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# routing levels from M1 (2) up to V7 (15), counting Mn as 2n and Vn as 2n + 1
FIRST_OPEN = 2
LAST_OPEN = 15
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die", "SRAMDRC"}
SHOWN = 5


class InputError(Exception):
    pass


def read_layer_map(platform):
    """Returns a name for every layer/datatype pair of the platform's KLayout files."""
    names = {}
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp"))):
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and text:
                names.setdefault((int(source.group(1)), int(source.group(2))), text)
    for path in sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt"))):
        for mapping in ElementTree.parse(path).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError("no layer map (*.lyp, *.lyt) under %s" % os.path.join(platform, "KLayout"))
    return names


def layer_class(name):
    if name is None:
        return "unmapped"
    level = re.split(r"[\s.]", name)[0]
    if level in MARKERS:
        return "marker"
    match = re.fullmatch(r"([MV])(\d+)", level)
    if not match:
        return "device"
    rank = 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)
    if rank < FIRST_OPEN:
        return "device"
    return "routing" if rank <= LAST_OPEN else "upper"


class Gds:
    def __init__(self, path, names):
        if not os.path.isfile(path):
            raise InputError("%s is missing" % path)
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError("%s has %d top cells, not one" % (path, len(tops)))
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        used = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = {self.names[index]: self.layout.cell(index) for index in used}

        # via cells of the router come in as VIA_ cells of routing layers alone
        self.wiring = set()
        for name, cell in self.cells.items():
            kinds = {layer_class(names.get(key)) for key, index in self.layers.items() if not cell.shapes(index).is_empty()}
            if name.startswith("VIA_") and cell.child_instances() == 0 and kinds and kinds <= {"routing", "upper"}:
                self.wiring.add(name)

        # top instances, with the flat count of every cell
        self.placements = Counter()
        self.vias = defaultdict(Counter)
        self.copies = Counter({self.top.cell_index(): 1})
        for inst in self.top.each_inst():
            name = self.names[inst.cell_index]
            key = str(inst.dcplx_trans)
            count = 1
            if inst.is_regular_array():
                key += " array %s %s %dx%d" % (inst.a, inst.b, inst.na, inst.nb)
                count = inst.na * inst.nb
            self.copies[inst.cell_index] += count
            if name in self.wiring:
                self.vias[name][key] += 1
            else:
                self.placements[(name, key)] += 1
        for index in self.layout.each_cell_top_down():
            if index == self.top.cell_index() or index not in used:
                continue
            for inst in self.layout.cell(index).each_inst():
                count = inst.na * inst.nb if inst.is_regular_array() else 1
                self.copies[inst.cell_index] += self.copies[index] * count

    def shapes(self, cell, key):
        index = self.layers.get(key)
        if index is None or cell is None:
            return []
        return sorted(str(shape) for shape in cell.shapes(index).each())

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.copies[cell.cell_index()] * cell.shapes(index).size() for cell in self.cells.values())

    def children(self, cell):
        return sorted("%s %s" % (self.names[inst.cell_index], inst.cplx_trans) for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    try:
        platform = args.platform
        if platform is None:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set, so the layer map cannot be found")
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        names = read_layer_map(platform)
        base = Gds(args.base, names)
        eco = Gds(args.eco, names)
    except (InputError, OSError, ElementTree.ParseError) as error:
        print("compare_masks: FAIL %s" % error)
        return 1

    faults = []
    for label, gds in (("base", base), ("eco", eco)):
        print("compare_masks: %-4s %s: top cell %s, %d cells, %d placed cells, %d vias"
              % (label, gds.path, gds.top.name, len(gds.cells), sum(gds.placements.values()),
                 sum(sum(counts.values()) for counts in gds.vias.values())))
    if base.layout.dbu != eco.layout.dbu:
        faults.append("database units differ (%g and %g um)" % (base.layout.dbu, eco.layout.dbu))
    if base.top.name != eco.top.name:
        faults.append("top cells differ (%s and %s)" % (base.top.name, eco.top.name))

    # placements of the top cell
    only_base = sorted((base.placements - eco.placements).elements())
    only_eco = sorted((eco.placements - base.placements).elements())
    for label, items in (("base", only_base), ("eco", only_eco)):
        if items:
            faults.append("%d cell placements only in %s: %s" % (len(items), label,
                          "; ".join("%s %s" % item for item in items[:SHOWN])))

    # every layer of the top cell and of the cells that it calls
    keys = sorted(set(base.layers) | set(eco.layers))
    changed = defaultdict(list)
    for key in keys:
        if base.shapes(base.top, key) != eco.shapes(eco.top, key):
            changed[key].append("top cell shapes")
    for name in sorted(set(base.cells) | set(eco.cells)):
        if name == base.top.name or name == eco.top.name:
            continue
        first = base.cells.get(name)
        second = eco.cells.get(name)
        if first is not None and second is not None and base.children(first) != eco.children(second):
            faults.append("cell %s holds other instances" % name)
        for key in keys:
            if base.shapes(first, key) != eco.shapes(second, key):
                changed[key].append("cell %s" % name)
        if base.vias.get(name, Counter()) != eco.vias.get(name, Counter()):
            for key in keys:
                if base.shapes(first, key) or eco.shapes(second, key):
                    changed[key].append("vias %s" % name)

    print("%-7s  %-20s  %-8s  %11s  %11s  %s" % ("layer", "name", "class", "base shapes", "eco shapes", "result"))
    masks = []
    for key in keys:
        name = names.get(key)
        kind = layer_class(name)
        result = "differs" if changed[key] else "identical"
        print("%-7s  %-20s  %-8s  %11d  %11d  %s" % ("%d/%d" % key, name or "-", kind, base.flat_count(key),
                                                      eco.flat_count(key), result))
        if changed[key]:
            masks.append("%s (%d/%d)" % (name or "unmapped", key[0], key[1]))
            if kind != "routing":
                more = len(changed[key]) - SHOWN
                faults.append("%s layer %s %d/%d differs in %s%s" % (kind, name or "unmapped", key[0], key[1],
                                                                    ", ".join(changed[key][:SHOWN]),
                                                                    " and %d more" % more if more > 0 else ""))
    print("compare_masks: masks to change: %s" % (", ".join(masks) or "none"))
    for fault in faults:
        print("compare_masks: FAIL %s" % fault)
    if faults:
        return 1
    print("compare_masks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
