#!/usr/bin/env python3
"""The spare cells that the release 1.2 and 1.3 cones would take on a layout with spare groups."""

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from eco_cones import Expression, read_libraries

HERE = os.path.dirname(os.path.abspath(__file__))
CONES = os.path.join(HERE, "..", "doc", "data", "eco_cones.json")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)xp?\d+\w*_ASAP7_75t_(R|L|SL)$")
CSV_HEADER = ["group", "instance", "master", "x_um", "y_um", "clock"]
GROUP = re.compile(r"^(grid_\d+|unit_(regs|tap|corrector|seq))$")

# spare cell families, with the pins that a form names in order
SPARES = {
    "INV": ("A",),
    "BUF": ("A",),
    "HB1": ("A",),
    "NAND2": ("A", "B"),
    "NOR2": ("A", "B"),
    "AOI22": ("A1", "A2", "B1", "B2"),
    "OAI22": ("A1", "A2", "B1", "B2"),
    "AO22": ("A1", "A2", "B1", "B2"),
    "AND3": ("A", "B", "C"),
    "XOR2": ("A", "B"),
}
SPARE_FUNCTIONS = {
    "INV": lambda mask, a: mask ^ a,
    "BUF": lambda mask, a: a,
    "HB1": lambda mask, a: a,
    "NAND2": lambda mask, a, b: mask ^ (a & b),
    "NOR2": lambda mask, a, b: mask ^ (a | b),
    "AOI22": lambda mask, a1, a2, b1, b2: mask ^ ((a1 & a2) | (b1 & b2)),
    "OAI22": lambda mask, a1, a2, b1, b2: mask ^ ((a1 | a2) & (b1 | b2)),
    "AO22": lambda mask, a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
    "AND3": lambda mask, a, b, c: a & b & c,
    "XOR2": lambda mask, a, b: a ^ b,
}
SPARE_MASTERS = [
    (re.compile(r"^INVx"), "INV"),
    (re.compile(r"^BUFx"), "BUF"),
    (re.compile(r"^HB1x"), "HB1"),
    (re.compile(r"^NAND2x"), "NAND2"),
    (re.compile(r"^NOR2x"), "NOR2"),
    (re.compile(r"^AOI22x"), "AOI22"),
    (re.compile(r"^OAI22x"), "OAI22"),
    (re.compile(r"^AO22x"), "AO22"),
    (re.compile(r"^AND3x"), "AND3"),
    (re.compile(r"^XOR2x"), "XOR2"),
    (re.compile(r"^SDFHx"), "DFF"),
    (re.compile(r"^TIELOx"), "TIE"),
]

# Each cell of a cone as spare gates: a reason for the first form, then the forms in order of
# preference. Only a tie-low cell exists, so an input can be tied to 0 but never to 1, and a
# two-input function is got from a wider gate by joining inputs. The later forms leave out the
# AND3 and AO22, of which a group has one each.
FORMS = {
    "INV": ("the spare inverter",
            "Y = INV(A)"),
    "BUF": ("the spare buffer, or two inverters",
            "Y = BUF(A)",
            "p = INV(A); Y = INV(p)"),
    "NAND2": ("the spare NAND2",
              "Y = NAND2(A, B)"),
    "NOR2": ("the spare NOR2",
             "Y = NOR2(A, B)"),
    "AND2": ("the AND3 with its third input joined to the second",
             "Y = AND3(A, B, B)",
             "Y = AO22(A, B, 0, 0)",
             "p = NAND2(A, B); Y = INV(p)"),
    "AND3": ("the spare AND3",
             "Y = AND3(A, B, C)",
             "p = NAND2(A, B); q = INV(C); Y = NOR2(p, q)"),
    "AND4": ("the AO22 with its B pair tied low is an AND2 ahead of the AND3",
             "p = AO22(C, D, 0, 0); Y = AND3(A, B, p)",
             "p = NAND2(A, B); q = NAND2(C, D); Y = NOR2(p, q)"),
    "AND5": ("the AND3 takes three inputs, a NAND2 the other two, and a NOR2 of the inverted halves joins them",
             "p = AND3(A, B, C); q = INV(p); r = NAND2(D, E); Y = NOR2(q, r)",
             "p = NAND2(A, B); q = NAND2(C, D); r = NOR2(p, q); Y = AO22(r, E, 0, 0)"),
    "AO21": ("the AO22 with both B pins on B",
             "Y = AO22(A1, A2, B, B)",
             "p = NAND2(A1, A2); q = INV(B); Y = NAND2(p, q)"),
    "AOI21": ("the AOI22 with both B pins on B",
              "Y = AOI22(A1, A2, B, B)",
              "p = NAND2(A1, A2); q = INV(p); Y = NOR2(q, B)"),
    "AO221": ("the AOI22 gives the inverted sum of the two pairs, which a NAND2 with the inverted C turns into the OR",
              "p = AOI22(A1, A2, B1, B2); q = INV(C); Y = NAND2(p, q)"),
    "AO32": ("the AND3 forms the three-input term and drives both A pins of the AO22",
             "p = AND3(A1, A2, A3); Y = AO22(p, p, B1, B2)",
             "p = NAND2(A1, A2); q = INV(p); Y = AO22(q, A3, B1, B2)",
             "p = AND3(A1, A2, A3); q = INV(p); r = NAND2(B1, B2); Y = NAND2(q, r)"),
    "AO33": ("the AND3 forms the A term, a NAND2 and an inverter two thirds of the B term, and the AO22 the rest",
             "p = AND3(A1, A2, A3); q = NAND2(B1, B2); r = INV(q); Y = AO22(p, p, r, B3)",
             "p = NAND2(A1, A2); q = INV(p); r = NAND2(B1, B2); s = INV(r); Y = AO22(q, A3, s, B3)"),
    "AO331": ("as AO33, with C on the second pair of the AO22 and the A term added by a NOR2 and an inverter",
              "p = AND3(A1, A2, A3); q = NAND2(B1, B2); r = INV(q); s = AO22(r, B3, C, C); t = NOR2(p, s); Y = INV(t)"),
    "AO332": ("as AO331, with C1 and C2 on the second pair of the AO22",
              "p = AND3(A1, A2, A3); q = NAND2(B1, B2); r = INV(q); s = AO22(r, B3, C1, C2); t = NOR2(p, s); "
              "Y = INV(t)"),
    "OAI21": ("the OAI22 with both B pins on B",
              "Y = OAI22(A1, A2, B, B)",
              "p = NOR2(A1, A2); q = INV(p); Y = NAND2(q, B)"),
    "OAI22": ("the spare OAI22, or the OR of two NORs",
              "Y = OAI22(A1, A2, B1, B2)",
              "p = NOR2(A1, A2); q = AOI22(B1, B1, B2, B2); Y = AO22(p, p, q, q)"),
    "OA21": ("the OAI21 form of the OAI22 and an inverter",
             "p = OAI22(A1, A2, B, B); Y = INV(p)",
             "p = NOR2(A1, A2); q = INV(B); Y = NOR2(p, q)"),
    "OA22": ("the OAI22 and an inverter",
             "p = OAI22(A1, A2, B1, B2); Y = INV(p)",
             "p = NOR2(A1, A2); q = AOI22(B1, B1, B2, B2); Y = NOR2(p, q)"),
    "OA211": ("the AO22 with joined pairs is an OR2 ahead of the AND3",
              "p = AO22(A1, A1, A2, A2); Y = AND3(p, B, C)",
              "p = OAI22(A1, A2, B, B); q = INV(C); Y = NOR2(p, q)"),
    "OA222": ("the OAI22 takes the A and B sums, the AOI22 with joined pairs is a NOR2 of the C sum, and a NOR2 joins them",
              "p = OAI22(A1, A2, B1, B2); q = AOI22(C1, C1, C2, C2); Y = NOR2(p, q)",
              "p = OAI22(A1, A2, B1, B2); q = INV(p); r = AO22(C1, C1, C2, C2); Y = AND3(q, r, r)"),
    "OA331": ("the OAI22 takes A1 and B1 with OR2s of the other inputs, and a NOR2 with the inverted C1 ends it",
              "p = AO22(A2, A2, A3, A3); q = AOI22(B2, B2, B3, B3); r = INV(q); s = OAI22(A1, p, B1, r); "
              "t = INV(C1); Y = NOR2(s, t)"),
    "OA332": ("as OA331, with the B2 and B3 OR from a NAND2 of inverters and the C sum inverted by the AOI22",
              "p = AO22(A2, A2, A3, A3); q = INV(B2); r = INV(B3); s = NAND2(q, r); t = OAI22(A1, p, B1, s); "
              "u = AOI22(C1, C1, C2, C2); Y = NOR2(t, u)"),
    "OR2": ("the AO22 with each pair joined",
            "Y = AO22(A, A, B, B)",
            "p = NOR2(A, B); Y = INV(p)"),
    "OR3": ("a NAND2 of the NOR2 of two inputs and the inverted third",
            "p = NOR2(A, B); q = INV(C); Y = NAND2(p, q)"),
    "OR4": ("a NAND2 of two NOR2s, the second an AOI22 with joined pairs",
            "p = NOR2(A, B); q = AOI22(C, C, D, D); Y = NAND2(p, q)"),
    "XNOR2": ("the XOR2 and an inverter",
              "p = XOR2(A, B); Y = INV(p)"),
}

# a spare gate of another family that stands for one whose cells have run out
STAND_INS = {
    "INV": ("Y = NAND2(A, A)", "Y = NOR2(A, A)"),
    "BUF": ("Y = XOR2(A, 0)", "Y = HB1(A)"),
    "NAND2": ("Y = AOI22(A, B, 0, 0)", "Y = OAI22(A, 0, B, 0)"),
    "NOR2": ("Y = AOI22(A, A, B, B)", "Y = OAI22(A, B, A, B)"),
}


class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is no JSON file: {error}")


def family_of(master):
    found = FAMILY.match(master)
    if not found:
        raise InputError(f"{master} is no ASAP7 cell name")
    return found.group(1)


# forms

def parse_form(text):
    steps = []
    for statement in text.split(";"):
        found = re.fullmatch(r"\s*(\w+)\s*=\s*(\w+)\(([^()]*)\)\s*", statement)
        if not found or found.group(2) not in SPARES:
            raise SystemExit(f"form {text!r}: cannot read {statement!r}")
        arguments = [argument.strip() for argument in found.group(3).split(",")]
        if len(arguments) != len(SPARES[found.group(2)]):
            raise SystemExit(f"form {text!r}: {found.group(2)} takes {len(SPARES[found.group(2)])} inputs")
        steps.append((found.group(1), found.group(2), arguments))
    if steps[-1][0] != "Y":
        raise SystemExit(f"form {text!r} does not end in Y")
    return steps


def evaluate_form(steps, inputs):
    """The form's output on every input pattern at once, one pattern a bit."""
    count = len(inputs)
    mask = (1 << (1 << count)) - 1
    values = {"0": 0}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << pattern for pattern in range(1 << count) if pattern >> index & 1)
    for output, spare, arguments in steps:
        for argument in arguments:
            if argument not in values:
                raise SystemExit(f"form step {output} = {spare} reads {argument}, which is no input or earlier step")
        values[output] = SPARE_FUNCTIONS[spare](mask, *(values[argument] for argument in arguments))
    return values["Y"], values, mask


def form_cells(steps):
    """The spare cells that a form takes, each with whether it needs an input tied low."""
    return [(spare, "0" in arguments) for _, spare, arguments in steps]


def check_forms(functions, families):
    """Every form against the Liberty function of its cell, and every stand-in against its spare."""
    forms = {}
    for family in sorted(families):
        if family not in FORMS:
            raise InputError(f"the cones use {family}, which has no form in spare gates")
        if family not in functions:
            raise InputError(f"the cones file gives no function of {family}")
        expression = Expression(functions[family])
        inputs = sorted(expression.pins())
        forms[family] = []
        for text in FORMS[family][1:]:
            steps = parse_form(text)
            result, values, mask = evaluate_form(steps, inputs)
            wanted = expression.evaluate({pin: values[pin] for pin in inputs}, mask)
            if result != wanted:
                raise SystemExit(f"{family}: the form {text!r} does not give {functions[family]}")
            forms[family].append((text, form_cells(steps)))
    stand_ins = {}
    for spare, texts in STAND_INS.items():
        inputs = list(SPARES[spare])
        stand_ins[spare] = []
        for text in texts:
            steps = parse_form(text)
            if len(steps) != 1:
                raise SystemExit(f"stand-in {text!r} for {spare} is more than one gate")
            result, values, mask = evaluate_form(steps, inputs)
            if result != SPARE_FUNCTIONS[spare](mask, *(values[pin] for pin in inputs)):
                raise SystemExit(f"stand-in {text!r} is no {spare}")
            stand_ins[spare].append(form_cells(steps)[0])
    return forms, stand_ins


# cones file

def cone_report(path):
    """The figures and joins of a cones.txt report."""
    figures = {}
    masters = {}
    joins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            found = re.fullmatch(r"(\w+)\s+(\d+)", line)
            if found:
                figures[found.group(1)] = int(found.group(2))
                continue
            if re.fullmatch(r"  \S+( \(new\))?\s+\d+", line):
                continue
            if line.startswith("copied gates: "):
                for item in line[len("copied gates: "):].split(", "):
                    found = re.fullmatch(r"(\S+) (\d+)", item)
                    if not found:
                        raise InputError(f"{path}:{number}: cannot read {item!r}")
                    masters[found.group(1)] = int(found.group(2))
                continue
            found = re.fullmatch(r"joined: (\S+)/(\w+) onto the net of (\w+), ahead of (\S+)", line)
            if found:
                joins.append({"gate": found.group(1), "pin": found.group(2), "from": found.group(3),
                              "register": found.group(4), "text": line[len("joined: "):].split(", ahead of")[0]})
                continue
            raise InputError(f"{path}:{number}: cannot read {line!r}")
    return figures, masters, joins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rtl_name(name):
    return name.split("$")[0]


def read_release(path, directions):
    patch = load_json(path)
    for key in ("registers", "gates"):
        if key not in patch:
            raise InputError(f"{path} has no {key}")
    report = os.path.join(os.path.dirname(path), "reports", "cones.txt")
    try:
        figures, masters, report_joins = cone_report(report)
    except OSError as error:
        raise InputError(f"cannot read {report}: {error.strerror}")

    gates = {}
    driver = {}
    for gate in patch["gates"]:
        master = gate["master"]
        if master not in directions:
            raise InputError(f"{path}: {master} of {gate['name']} is in no Liberty file read")
        gates[gate["name"]] = gate
        for pin, source in gate["pins"].items():
            if directions[master].get(pin) == "output":
                if source.get("kind") != "new":
                    raise InputError(f"{path}: output {pin} of {gate['name']} drives no new net")
                driver[source["name"]] = gate["name"]

    # the patch against its cone report
    copied = Counter(gate["master"] for gate in patch["gates"])
    checks = [("gates_copied", len(gates)),
              ("registers_changed", sum(1 for entry in patch["registers"] if not entry["new"])),
              ("registers_added", sum(1 for entry in patch["registers"] if entry["new"])),
              ("registers_joined", len(patch.get("joins", [])))]
    for key, count in checks:
        if figures.get(key) != count:
            raise InputError(f"{report} gives {key} {figures.get(key)}, {path} holds {count}")
    if masters != dict(copied):
        raise InputError(f"{report} and {path} count other copied gates")
    if sorted((join["gate"], join["pin"], join["from"], join["register"]) for join in report_joins) != \
            sorted((join["gate"], join["pin"], join["from"], join["register"]) for join in patch.get("joins", [])):
        raise InputError(f"{report} and {path} join other gates")

    registers = {}
    reused = set()
    for entry in patch["registers"]:
        cone = []
        reads = []
        stack = list(entry["pins"].values())
        seen = set()
        while stack:
            source = stack.pop()
            kind = source.get("kind")
            if kind == "old":
                first = source["choices"][0]
                reads.append(f"{first['inst']}/{first['pin']}")
            elif kind == "new":
                if source["name"] not in driver:
                    raise InputError(f"{path}: net {source['name']} has no copied driver")
                gate = driver[source["name"]]
                if gate in seen:
                    continue
                seen.add(gate)
                cone.append(gate)
                master = gates[gate]["master"]
                stack.extend(value for pin, value in gates[gate]["pins"].items()
                             if directions[master].get(pin) != "output")
            elif kind not in ("pin", "port"):
                raise InputError(f"{path}: {entry['name']} reads a source of kind {kind}")
        reused.update(reads)
        clock = entry.get("clock", "")
        registers[rtl_name(entry["name"])] = {
            "new": entry["new"],
            "clock": clock[5:] if clock.startswith("port:") else clock,
            "cone": sorted(cone, key=natural),
        }
    if len(reused) != figures.get("signals_reused"):
        raise InputError(f"{report} gives signals_reused {figures.get('signals_reused')}, the cones read {len(reused)}")
    for join in report_joins:
        registers[rtl_name(join["register"])] = {"new": False, "joined": join["text"], "cone": []}

    by_master = defaultdict(list)
    for name in sorted(gates, key=natural):
        by_master[gates[name]["master"]].append(name)
    return {
        "summary": {key: figures[key] for key in ("registers_changed", "registers_added", "registers_joined",
                                                   "gates_copied", "signals_reused")},
        "gates": dict(sorted(by_master.items())),
        "reads": sorted(reused, key=natural),
        "registers": dict(sorted(registers.items(), key=lambda item: natural(item[0]))),
    }


def layout_json(value, depth=0, flat=4):
    """JSON with one entry a line from the given depth down."""
    if depth >= flat or not isinstance(value, dict) or not value \
            or not any(isinstance(item, (dict, list)) for item in value.values()):
        return json.dumps(value)
    pad = " " * (depth + 1)
    items = [f"{pad}{json.dumps(key)}: {layout_json(item, depth + 1, flat)}" for key, item in value.items()]
    return "{\n" + ",\n".join(items) + "\n" + " " * depth + "}"


def write_cones(args):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
    if not libraries:
        raise InputError(f"no Liberty files in {args.lib_dir}")
    directions, functions = read_libraries(libraries)

    releases = {}
    for release, path in args.release:
        releases[release] = read_release(path, directions)

    # one function a family, the same for every drive and threshold that the cones use
    family_functions = {}
    for data in releases.values():
        for master in data["gates"]:
            outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
            if len(outputs) != 1 or outputs[0] not in functions[master]:
                raise InputError(f"{master} has no single output with a function")
            text = functions[master][outputs[0]]
            family = family_of(master)
            if family in family_functions and family_functions[family] != text:
                expression = Expression(text)
                other = Expression(family_functions[family])
                pins = sorted(expression.pins() | other.pins())
                width = 1 << len(pins)
                mask = (1 << width) - 1
                values = {pin: sum(1 << pattern for pattern in range(width) if pattern >> index & 1)
                          for index, pin in enumerate(pins)}
                if expression.evaluate(values, mask) != other.evaluate(values, mask):
                    raise InputError(f"{master} differs in function from another {family} cell")
                continue
            family_functions[family] = text

    command = "python3 scripts/spare_map.py cones " + " ".join(
        f"--release {release} {path}" for release, path in args.release) + f" --out {args.out}"
    data = {
        "note": "Cones of the registers that the release 1.2 and 1.3 ECOs changed: release 1.2 as make eco-layout "
                "builds it at the tag release-1.2 (build/eco/layout/patch.json) and release 1.3 as make eco13-layout "
                "builds it at the tag release-1.3 (build/eco13/layout/patch.json), each with the reports/cones.txt "
                "beside it. Both were read from one build of the tag release-1.3, which rebuilds the release 1.2 "
                "database with the final DEF of the tag release-1.2 (SHA-256 576323746585104b..., release 1.3 "
                "20db166fec95dbca...), by the command below run with that build as build/. A cone lists its copied "
                "gates, which are new cells, and reads lists the cells of the database whose outputs the cones read, "
                "as the cone report counts them. A joined register keeps its gate with one input moved onto the net "
                "of another. Functions are those of the ASAP7 Liberty files (TT), one for each cell family.",
        "command": command,
        "functions": dict(sorted(family_functions.items())),
        "releases": releases,
    }
    text = layout_json(data) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    for release, entry in releases.items():
        print(f"release {release}: {len(entry['registers'])} registers, {entry['summary']['gates_copied']} copied gates, "
              f"{entry['summary']['signals_reused']} cells read")
    print(f"{args.out}: {len(text)} bytes")


# layout

def read_spares(path):
    spares = []
    names = set()
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise InputError(f"{path}: the header is {header}, not {','.join(CSV_HEADER)}")
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            if len(row) != len(CSV_HEADER):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            group, instance, master, x, y, clock = (field.strip() for field in row)
            if not GROUP.match(group):
                raise InputError(f"{path}:{number}: {group} is no spare group name")
            kind = next((name for pattern, name in SPARE_MASTERS if pattern.match(master)), None)
            if kind is None or not FAMILY.match(master):
                raise InputError(f"{path}:{number}: {master} is no spare cell of the groups")
            try:
                position = (float(x), float(y))
            except ValueError:
                position = (math.nan, math.nan)
            if not all(math.isfinite(value) for value in position):
                raise InputError(f"{path}:{number}: cannot read the position ({x}, {y})")
            x, y = position
            if (kind == "DFF") != bool(clock):
                raise InputError(f"{path}:{number}: a clock is given for a flip-flop only, and always")
            if instance in names:
                raise InputError(f"{path}:{number}: {instance} is listed twice")
            names.add(instance)
            spares.append({"group": group, "instance": instance, "kind": kind, "x": x, "y": y, "clock": clock})
    if not spares:
        raise InputError(f"{path} lists no spare cells")
    return spares


def read_places(path, wanted):
    """Lower-left corners in um of the wanted registers, found by their RTL names."""
    places = {}
    units = None
    inside = False
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
            if not inside:
                inside = re.match(r"\s*COMPONENTS\s+\d+\s*;", line) is not None
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if not found:
                raise InputError(f"{path}: cannot read the component {text.strip()!r}")
            name = rtl_name(found.group(1).replace("\\", ""))
            if name not in wanted:
                continue
            if name in places:
                raise InputError(f"{path}: two components are named {name}")
            placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not placed:
                raise InputError(f"{path}: {found.group(1)} is not placed")
            places[name] = (int(placed.group(2)), int(placed.group(3)))
    if units is None or not inside:
        raise InputError(f"{path}: no units or no components")
    missing = sorted(set(wanted) - set(places), key=natural)
    if missing:
        raise InputError(f"{path} holds no register {', '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


FRONT_END = re.compile(r"^u_regs\.(port_\w+|request|reg_ack|reg_rdata|u_front_reset\.|u_acknowledge_sync\.)")


def clock_of(register):
    """The clock of a register by its unit: the TAP runs on tck, the register front end on reg_clk."""
    if register.startswith("u_tap."):
        return "tck"
    if FRONT_END.match(register):
        return "reg_clk"
    return "clk"


# mapping

class Release:
    def __init__(self, name, data, forms, stand_ins, spares, places, near, far):
        self.name = name
        self.data = data
        self.forms = forms
        self.stand_ins = stand_ins
        self.places = places
        self.near = near
        self.far = far
        self.ties = {spare["group"] for spare in spares if spare["kind"] == "TIE"}
        self.spares = [spare for spare in spares if spare["kind"] != "TIE"]
        self.used = set()
        self.mapped = set()
        self.rows = []
        self.needed = Counter()
        self.taken = Counter()
        self.stood_in = Counter()
        self.chosen = defaultdict(Counter)
        self.uncovered = Counter()
        self.picks = []

    def candidates(self, register):
        x, y = self.places[register]
        by_kind = defaultdict(list)
        for spare in self.spares:
            distance = math.hypot(spare["x"] - x, spare["y"] - y)
            key = spare["kind"] if spare["kind"] != "DFF" else "DFF " + spare["clock"]
            by_kind[key].append((distance, spare["instance"], spare))
        for key in by_kind:
            by_kind[key].sort(key=lambda item: item[:2])
        return by_kind

    def fit(self, cells, by_kind, limit):
        """The nearest free spare for each cell within the limit, own family first, or None."""
        picks = []
        taken = set()
        for kind, tied in cells:
            found = None
            for option, option_tied in [(kind, tied)] + self.stand_ins.get(kind, []):
                for distance, instance, spare in by_kind.get(option, []):
                    if distance > limit:
                        break
                    if instance in self.used or instance in taken:
                        continue
                    if (tied or option_tied) and spare["group"] not in self.ties:
                        continue
                    found = (distance, spare, kind, option)
                    break
                if found:
                    break
            if not found:
                return None
            taken.add(found[1]["instance"])
            picks.append(found)
        return picks

    def take(self, register, what, picks):
        for distance, spare, kind, option in picks:
            self.used.add(spare["instance"])
            self.taken[option] += 1
            if option != kind:
                self.stood_in[f"{kind} as {option}"] += 1
            self.picks.append((distance, spare, register, what))

    def map(self):
        for register, entry in self.data["registers"].items():
            row = {"register": register, "entry": entry, "own": 0, "shared": 0, "picks": [], "missing": Counter()}
            self.rows.append(row)
            if "joined" in entry:
                continue
            by_kind = self.candidates(register)
            work = []
            clock = clock_of(register)
            if entry.get("clock") and entry["clock"] != clock:
                raise InputError(f"{register} is on {entry['clock']} in the cones file, {clock} by its unit")
            if entry["new"]:
                work.append((f"flip-flop {register}", [[("DFF " + clock, False)]]))
                self.needed["DFF " + clock] += 1
            for gate in entry["cone"]:
                if gate in self.mapped:
                    row["shared"] += 1
                    continue
                self.mapped.add(gate)
                row["own"] += 1
                family = family_of(self.data["cells"][gate])
                for kind, _ in self.forms[family][0][1]:
                    self.needed[kind] += 1
                work.append((gate, [cells for _, cells in self.forms[family]], family))
            start = len(self.picks)
            for limit in (self.near, self.far, math.inf):
                pending = []
                for item in work:
                    what, options = item[0], item[1]
                    for index, cells in enumerate(options):
                        picks = self.fit(cells, by_kind, limit)
                        if picks is not None:
                            self.take(register, what, picks)
                            if len(item) > 2:
                                self.chosen[item[2]][index] += 1
                            break
                    else:
                        pending.append(item)
                work = pending
            # a gate that no form fits takes no spare at all
            for item in work:
                for kind, _ in item[1][0]:
                    row["missing"][kind] += 1
                    self.uncovered[kind] += 1
            row["picks"] = self.picks[start:]

    def within(self, limit):
        """Spare cells by family within the limit of any of the release's registers, and their groups."""
        registers = [self.places[name] for name, entry in self.data["registers"].items() if "joined" not in entry]
        counts = Counter()
        groups = set()
        for spare in self.spares:
            if any(math.hypot(spare["x"] - x, spare["y"] - y) <= limit for x, y in registers):
                counts[spare["kind"] if spare["kind"] != "DFF" else "DFF " + spare["clock"]] += 1
                groups.add(spare["group"])
        return counts, groups


def print_release(release, detail):
    data = release.data
    registers = data["registers"]
    new = sum(1 for entry in registers.values() if entry["new"])
    joined = sum(1 for entry in registers.values() if "joined" in entry)
    print(f"release {release.name}: {len(registers)} registers ({new} new, {len(registers) - new - joined} rewired, "
          f"{joined} joined), {len(data['cells'])} copied gates")
    for row in release.rows:
        if "joined" in row["entry"]:
            print(f"  {row['register']}: joined, {row['entry']['joined']} (metal only, no spare cell)")

    if detail:
        print(f"  {'register':32s} {'':7s} {'clock':7s} {'gates':>5s} {'shared':>6s} {'cells':>5s} {'farthest':>10s} "
              f"{'missing':>7s}  groups (cells)")
        for row in release.rows:
            if "joined" in row["entry"]:
                continue
            picks = row["picks"]
            groups = Counter(spare["group"] for _, spare, _, _ in picks)
            farthest = max((distance for distance, _, _, _ in picks), default=0.0)
            change = "new" if row["entry"]["new"] else "rewired"
            print(f"  {row['register']:32s} {change:7s} {clock_of(row['register']):7s} {row['own']:5d} {row['shared']:6d} {len(picks):5d} "
                  f"{farthest:7.1f} um {sum(row['missing'].values()):7d}  "
                  + " ".join(f"{group} ({count})" for group, count in
                             sorted(groups.items(), key=lambda item: natural(item[0]))))

    near, near_groups = release.within(release.near)
    far, far_groups = release.within(release.far)
    kinds = sorted(set(release.needed) | set(release.taken) | set(release.uncovered) | set(far) | set(near),
                   key=lambda kind: (kind.startswith("DFF"), kind))
    print(f"  {'spare':12s} {'needed':>6s} {'taken':>6s} {'missing':>7s} "
          f"{f'<= {release.near:g} um':>10s} {f'<= {release.far:g} um':>10s}")
    for kind in kinds:
        print(f"  {kind:12s} {release.needed[kind]:6d} {release.taken[kind]:6d} {release.uncovered[kind]:7d} "
              f"{near[kind]:10d} {far[kind]:10d}")
    print(f"  {'all':12s} {sum(release.needed.values()):6d} {sum(release.taken.values()):6d} "
          f"{sum(release.uncovered.values()):7d} {sum(near.values()):10d} {sum(far.values()):10d}")
    print("  needed and missing count the first form of each gate, taken the forms and stand-ins used, and the last "
          "two columns the spares within reach of any of the release's registers")

    forms = []
    for family in sorted(release.chosen):
        counts = release.chosen[family]
        parts = []
        for index in sorted(counts):
            cells = Counter(kind for kind, _ in release.forms[family][index][1])
            parts.append(f"{counts[index]} as " + " + ".join(f"{count} {kind}" if count > 1 else kind
                                                             for kind, count in sorted(cells.items())))
        forms.append(f"{family} " + ", ".join(parts))
    print("  forms taken: " + "; ".join(forms))
    if release.stood_in:
        print("  stand-ins: " + ", ".join(f"{key} {count}" for key, count in sorted(release.stood_in.items())))

    used = Counter(spare["group"] for _, spare, _, _ in release.picks)
    reach = {}
    for distance, spare, _, _ in release.picks:
        reach[spare["group"]] = max(reach.get(spare["group"], 0.0), distance)
    beyond_near = sum(1 for distance, _, _, _ in release.picks if distance > release.near)
    beyond_far = sum(1 for distance, _, _, _ in release.picks if distance > release.far)
    print(f"  groups within {release.near:g} um of its registers: {len(near_groups)}, within {release.far:g} um: "
          f"{len(far_groups)}")
    print(f"  groups used: {len(used)} (cells taken, farthest um): " + ", ".join(
        f"{group} {used[group]} {reach[group]:.1f}" for group in sorted(used, key=natural)))
    print(f"  cells beyond {release.near:g} um: {beyond_near}, beyond {release.far:g} um: {beyond_far}")
    if release.picks:
        distance, spare, register, what = max(release.picks, key=lambda pick: pick[0])
        print(f"  farthest: {distance:.1f} um, {spare['kind']} {spare['instance']} in {spare['group']} "
              f"for {what} of {register}")
    if release.uncovered:
        short = [row["register"] for row in release.rows if row["missing"]]
        print("  not covered: " + ", ".join(f"{kind} {count}" for kind, count in sorted(release.uncovered.items()))
              + f", in the cones of {len(short)} registers ({short[0]} to {short[-1]})")
    else:
        print("  not covered: none")
    return {
        "needed": sum(release.needed.values()),
        "taken": sum(release.taken.values()),
        "uncovered": sum(release.uncovered.values()),
        "beyond_near": beyond_near,
        "beyond_far": beyond_far,
        "farthest": max((pick[0] for pick in release.picks), default=0.0),
        "groups": len(used),
    }


def load_cones(path):
    data = load_json(path)
    if not isinstance(data, dict) or not isinstance(data.get("releases"), dict) or not data["releases"] \
            or not isinstance(data.get("functions"), dict):
        raise InputError(f"{path} holds no releases or functions")
    families = set()
    for name, release in data["releases"].items():
        if not isinstance(release, dict) or not isinstance(release.get("gates"), dict) \
                or not isinstance(release.get("registers"), dict):
            raise InputError(f"{path}: release {name} has no gates or registers")
        release["cells"] = {}
        for master, names in release["gates"].items():
            if not isinstance(names, list):
                raise InputError(f"{path}: release {name} lists no gates of {master}")
            families.add(family_of(master))
            for gate in names:
                if gate in release["cells"]:
                    raise InputError(f"{path}: release {name} lists {gate} twice")
                release["cells"][gate] = master
        for register, entry in release["registers"].items():
            if not isinstance(entry, dict) or not isinstance(entry.get("cone"), list) \
                    or not isinstance(entry.get("new"), bool):
                raise InputError(f"{path}: register {register} of release {name} has no cone")
            for gate in entry["cone"]:
                if gate not in release["cells"]:
                    raise InputError(f"{path}: the cone of {register} names {gate}, which release {name} does not copy")
    return data, families


def print_forms(args):
    data, families = load_cones(args.cones)
    forms, stand_ins = check_forms(data["functions"], families)
    for family in sorted(forms):
        print(f"{family:6s} {FORMS[family][0]}")
        for text, cells in forms[family]:
            tied = " (tied low)" if any(tied for _, tied in cells) else ""
            print(f"         {len(cells)} cell{'s' if len(cells) > 1 else ''}{tied}: {text}")
    for spare in sorted(stand_ins):
        print(f"{spare:6s} may be taken as " + ", ".join(STAND_INS[spare]))
    print(f"{len(forms)} cell families, every form checked against its Liberty function")


def map_spares(args):
    data, families = load_cones(args.cones)
    forms, stand_ins = check_forms(data["functions"], families)
    spares = read_spares(args.spares)
    wanted = {register for release in data["releases"].values()
              for register, entry in release["registers"].items() if "joined" not in entry}
    places = read_places(args.def_file, wanted)

    groups = defaultdict(Counter)
    for spare in spares:
        groups[spare["group"]][spare["kind"]] += 1
    untied = sorted((group for group in groups if not groups[group]["TIE"]), key=natural)
    print(f"spare cells: {len(spares)} in {len(groups)} groups ({args.spares})")
    print(f"registers placed by {args.def_file}")
    if untied:
        print(f"groups without a tie-low cell, whose inputs cannot be tied: {' '.join(untied)}")
    print("clock of a register by its name: u_tap tck, the u_regs front end (port_*, request, reg_ack, reg_rdata, "
          "u_front_reset, u_acknowledge_sync) reg_clk, every other clk")
    print(f"registers in name order, each takes the nearest free spares for its gates, within {args.near:g} um, "
          f"then {args.far:g} um, then any distance (straight, between lower-left corners)")

    totals = []
    for name, release_data in data["releases"].items():
        release = Release(name, release_data, forms, stand_ins, spares, places, args.near, args.far)
        release.map()
        print()
        totals.append(print_release(release, args.registers))
    print()
    print(f"total, each release alone: {sum(total['needed'] for total in totals)} spare cells needed, "
          f"{sum(total['taken'] for total in totals)} taken in {sum(total['groups'] for total in totals)} group uses, "
          f"{sum(total['beyond_near'] for total in totals)} beyond {args.near:g} um, "
          f"{sum(total['beyond_far'] for total in totals)} beyond {args.far:g} um, "
          f"{sum(total['uncovered'] for total in totals)} not covered, "
          f"farthest {max(total['farthest'] for total in totals):.1f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cones = commands.add_parser("cones", help="write the cones file from the patches of the ECO builds")
    cones.add_argument("--release", nargs=2, action="append", required=True, metavar=("RELEASE", "PATCH"),
                       help="a release and its patch.json, with reports/cones.txt beside it")
    cones.add_argument("--lib-dir", default=LIB_DIR)
    cones.add_argument("--out", default=CONES)
    cones.set_defaults(run=write_cones)

    forms = commands.add_parser("forms", help="print the spare-gate forms of the cones' cells")
    forms.add_argument("--cones", default=CONES)
    forms.set_defaults(run=print_forms)

    mapping = commands.add_parser("map", help="map the cones onto the spare groups")
    mapping.add_argument("--cones", default=CONES)
    mapping.add_argument("--spares", required=True, help="the spare group report (CSV)")
    mapping.add_argument("--def", dest="def_file", required=True, help="the final DEF that places the registers")
    mapping.add_argument("--near", type=float, default=20.0, help="um")
    mapping.add_argument("--far", type=float, default=40.0, help="um")
    mapping.add_argument("--registers", action="store_true", help="print a line for each register")
    mapping.set_defaults(run=map_spares)

    args = parser.parse_args()
    try:
        args.run(args)
    except (InputError, ValueError) as error:
        print(f"spare_map: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
