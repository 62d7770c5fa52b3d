#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Both netlists are simulated on the same random patterns, with registers, ports
and macro outputs as inputs paired by name. A register that only the new netlist
has, or whose data input takes other values, is changed, and so is one in an
edited unit whose cone reads other signals. Its cone is copied from the new
netlist, except where a gate of the old netlist that the layout kept gives the
same values from the same signals: the copy reads that gate instead. Random
simulation proves nothing, so the equivalence check of the patched layout
against the new netlist is what shows the patch right. The result is a JSON file
and a Tcl dict that the layout's ECO stage applies to the routed database.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_libraries(libs):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    cell = None
    pin = None
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return directions, functions


class Expression:
    """A Liberty function over integers taken as bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive(self):
        factors = [self.factor()]
        while self.peek() == "^":
            self.take()
            factors.append(self.factor())
        return ("xor", factors) if len(factors) > 1 else factors[0]

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", self.factor())
        elif token == "(":
            node = self.sum()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        if node[0] == "not":
            return self.pins(node[1])
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        results = [self.evaluate(values, mask, child) for child in node[1]]
        value = results[0]
        for other in results[1:]:
            value = value & other if kind == "and" else value | other if kind == "or" else value ^ other
        return value


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base_name(name):
    return name.split("$")[0]


def is_kit_cell(master):
    return re.search(r"_ASAP7_75t_[LRS]+$", master) is not None


class Netlist:
    """A flat netlist, with a random-simulation value on every net."""

    def __init__(self, path, directions, functions, width):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for kind, bits, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if bits:
                    high, low = map(int, bits[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.directions = directions
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                net = clean(net)
                if net:
                    connections[pin] = net
            if master not in directions:
                raise SystemExit(f"cell {master} of {name} is in no Liberty file read")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"pin {pin} of {master} is in no Liberty file read")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {base_name(name): name for name, (master, _) in self.cells.items()
                          if REGISTER.match(master)}
        self.values = {}
        self.supports = {}
        self.expressions = {}

    def is_register(self, name):
        return REGISTER.match(self.cells[name][0]) is not None

    def is_logic(self, name):
        master = self.cells[name][0]
        return is_kit_cell(master) and not self.is_register(name) and not master.startswith("ICG")

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items()
                if self.directions[master].get(pin) != "output"}

    def random(self, key):
        digest = hashlib.sha256(key.encode()).digest()
        value = 0
        while value.bit_length() < self.width:
            value = (value << 256) | int.from_bytes(digest, "big")
            digest = hashlib.sha256(digest).digest()
        return value & self.mask

    def boundary(self, key):
        """The same random value for the same register, port or macro pin in both netlists.

        In a quarter of the patterns a bus is mostly 0 and in another quarter mostly 1,
        so that decoders of a bus's value, such as a register address, are reached."""
        bus = re.sub(r"\[\d+\]", "", key)
        low = self.random(bus + "#low")
        high = self.random(bus + "#high")
        mostly_zero = low & (self.mask ^ high)
        mostly_one = high & (self.mask ^ low)
        uniform = self.mask ^ (mostly_zero | mostly_one)
        words = [self.random(f"{key}#{index}") for index in range(4)]
        sparse = words[0] & words[1] & words[2] & words[3]
        dense = words[0] | words[1] | words[2] | words[3]
        return (words[0] & uniform) | (sparse & mostly_zero) | (dense & mostly_one)

    def origin(self, net):
        """What a net carries at the edge of the logic: a register or macro pin, a port or nothing."""
        if net not in self.driver:
            return f"port:{net}" if self.ports.get(net) == "input" else f"open:{net}"
        name, pin = self.driver[net]
        if self.is_register(name):
            return f"reg:{base_name(name)}/{pin}"
        if not self.is_logic(name):
            return f"cell:{name}/{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            origin = self.origin(current)
            if origin is not None:
                self.values[current] = self.boundary(origin)
                digest = hashlib.sha256(origin.encode()).digest()
                self.supports[current] = (1 << (digest[0] | (digest[1] & 1) << 8)) | (1 << (digest[2] | (digest[3] & 1) << 8))
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs(name)
            pending = [source for source in inputs.values() if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            key = (master, pin)
            if key not in self.expressions:
                text = self.functions[master].get(pin)
                if text is None:
                    raise SystemExit(f"{master} has no function on {pin}")
                self.expressions[key] = Expression(text)
            values = {input_pin: self.values[source] for input_pin, source in inputs.items()}
            self.values[current] = self.expressions[key].evaluate(values, self.mask)
            support = 0
            for input_pin in self.expressions[key].pins():
                support |= self.supports[inputs[input_pin]]
            self.supports[current] = support
            stack.pop()
        return self.values[net]

    def signal(self, net):
        """A net's random-simulation value with a 512-bit mask of the boundaries that its cone reads."""
        value = self.value(net)
        return value, self.supports[net]


def tcl(value):
    """A JSON value as a Tcl list or dict, for layout tools without a JSON reader."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise SystemExit(f"{text} cannot be written as a Tcl word")
    return "{" + text + "}" if text == "" or re.search(r"[\s\[\]$;\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the synthesized netlist of the database")
    parser.add_argument("new", help="the synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=65536, help="random patterns a net carries")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the database's DEF, whose cells the patch may read from")
    parser.add_argument("--units", nargs="+", required=True, help="the instances whose modules the patch edits")
    parser.add_argument("--layout", help="the database's own netlist, where an earlier ECO made it differ from the old "
                        "netlist: kept gates and register names are then taken from it")
    parser.add_argument("--join", nargs="*", default=[],
                        help="changed registers whose gate ahead of the data input stays, with one input joined to another")
    parser.add_argument("--prefix", default="eco", help="the start of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cells of the old netlist that the layout kept, by name; repair removed some
    kept = set()
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                kept.add(line.split()[1].replace("\\", ""))
    if not kept:
        raise SystemExit(f"no cells in {args.def_file}")

    directions, functions = read_libraries(args.lib)
    old = Netlist(args.old, directions, functions, args.width)
    new = Netlist(args.new, directions, functions, args.width)
    # the netlist whose cells the patch reads and rewires
    base = Netlist(args.layout, directions, functions, args.width) if args.layout else old

    # every sink: register, macro and clock gate inputs, and outputs
    def sinks(netlist):
        found = {}
        for name in netlist.cells:
            if netlist.is_logic(name):
                continue
            for pin, net in netlist.inputs(name).items():
                key = f"{base_name(name)}/{pin}" if netlist.is_register(name) else f"{name}/{pin}"
                found[key] = netlist.signal(net)
        for port, kind in netlist.ports.items():
            if kind == "output":
                found[f"port:{port}"] = netlist.signal(port) if port in netlist.driver else None
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    removed = sorted(set(old_sinks) - set(new_sinks))
    # A changed value is a change anywhere. A cone that reads other signals at the same value
    # is one only in the units that the patch edits: elsewhere synthesis has restructured it.
    def differs(key):
        if key not in old_sinks or old_sinks[key] is None or new_sinks[key] is None:
            return old_sinks.get(key) != new_sinks[key]
        if old_sinks[key][0] != new_sinks[key][0]:
            return True
        return old_sinks[key][1] != new_sinks[key][1] and key.split(".")[0] in args.units

    changed = sorted(key for key in new_sinks if differs(key))
    restructured = sorted(key for key in new_sinks if key in old_sinks and not differs(key)
                          and old_sinks[key] != new_sinks[key])

    changed_registers = {}
    other = []
    for key in changed:
        owner, pin = key.rsplit("/", 1) if not key.startswith("port:") else (key, None)
        if owner in new.registers and pin != "CLK":
            changed_registers.setdefault(owner, []).append(pin)
        elif owner in new.registers and owner not in old.registers:
            changed_registers.setdefault(owner, []).append(pin)
        else:
            other.append(key)
    if removed or other:
        for key in removed:
            print(f"sink only in the old netlist: {key}", file=sys.stderr)
        for key in other:
            print(f"changed sink that is no register input: {key}", file=sys.stderr)
        raise SystemExit("the patch changes more than register inputs; this stage copies register cones only")

    # old signals by value: a gate's or register's output, never a buffer's or a constant
    old_by_value = defaultdict(list)
    for net, (name, pin) in base.driver.items():
        if name not in kept or (base.is_logic(name) and re.match(r"^(BUF|HB)", base.cells[name][0])):
            continue
        value, support = base.signal(net)
        if value in (0, base.mask):
            continue
        if len(old_by_value[value, support]) < 4:
            old_by_value[value, support].append((name, pin))

    # A joined register keeps its gate, with one input pin moved onto the net of another, when
    # the gate then gives the new data input's values from the same signals.
    joins = []
    for register in args.join:
        if register not in changed_registers:
            raise SystemExit(f"register {register} to be joined is not changed by the patch")
        if changed_registers[register] != ["D"] or register not in base.registers:
            raise SystemExit(f"register {register} to be joined has other changed inputs: {changed_registers[register]}")
        wanted = new.signal(new.inputs(new.registers[register])["D"])
        net = base.inputs(base.registers[register])["D"]
        gate, output_pin = base.driver[net]
        while base.is_logic(gate) and re.match(r"^(BUF|HB)", base.cells[gate][0]):
            net = list(base.inputs(gate).values())[0]
            gate, output_pin = base.driver[net]
        if not base.is_logic(gate):
            raise SystemExit(f"the data input of {register} comes from no gate")
        master = base.cells[gate][0]
        expression = Expression(functions[master][output_pin])
        inputs = base.inputs(gate)
        found = None
        for pin in sorted(inputs):
            for source in sorted(inputs):
                if source == pin:
                    continue
                values = {name: base.signal(each)[0] for name, each in inputs.items()}
                values[pin] = values[source]
                support = 0
                for name in expression.pins():
                    support |= base.signal(inputs[source if name == pin else name])[1]
                if (expression.evaluate(values, base.mask), support) == wanted:
                    found = found or (pin, source)
        if found is None:
            raise SystemExit(f"no join of two inputs of {gate} ({master}) gives the new data input of {register}")
        joins.append({"register": base.registers[register], "gate": gate, "pin": found[0], "from": found[1]})
        del changed_registers[register]

    gates = []
    copied = {}
    reused = set()
    counter = [0]

    def resolve(net):
        value = new.signal(net)
        origin = new.origin(net)
        if origin is not None and origin.startswith("reg:"):
            register, pin = origin[4:].rsplit("/", 1)
            return {"kind": "pin", "inst": base.registers.get(register, new.registers[register]), "pin": pin}
        if origin is not None and origin.startswith("port:"):
            return {"kind": "port", "name": origin[5:]}
        if origin is not None:
            raise SystemExit(f"cone input {net} ({origin}) has no counterpart in the database")
        if value in old_by_value:
            choices = [{"inst": name, "pin": pin} for name, pin in old_by_value[value]]
            reused.add(choices[0]["inst"] + "/" + choices[0]["pin"])
            return {"kind": "old", "choices": choices}
        if net in copied:
            return copied[net]
        name, pin = new.driver[net]
        master, connections = new.cells[name]
        counter[0] += 1
        output = {"kind": "new", "name": f"{args.prefix}_net_{counter[0]}"}
        copied[net] = output
        gate = {"name": f"{args.prefix}_cell_{counter[0]}", "master": master, "from": name, "pins": {}}
        for output_pin, output_net in connections.items():
            if new.directions[master].get(output_pin) == "output":
                if output_net == net:
                    gate["pins"][output_pin] = output
                elif new.loads.get(output_net):
                    raise SystemExit(f"{name} drives two nets that the cone uses")
        for input_pin, input_net in sorted(new.inputs(name).items()):
            gate["pins"][input_pin] = resolve(input_net)
        gates.append(gate)
        return output

    registers = []
    for register in sorted(changed_registers):
        name = new.registers[register]
        master = new.cells[name][0]
        entry = {"name": base.registers.get(register, name), "master": master,
                 "new": register not in base.registers, "pins": {}}
        for pin, net in sorted(new.inputs(name).items()):
            if pin == "CLK":
                entry["clock"] = new.origin(net) or "logic"
                continue
            entry["pins"][pin] = resolve(net)
        registers.append(entry)

    patch = {
        "old": args.old,
        "new": args.new,
        "registers": registers,
        "gates": gates,
        "joins": joins,
        "summary": {
            "registers_changed": sum(1 for entry in registers if not entry["new"]),
            "registers_added": sum(1 for entry in registers if entry["new"]),
            "registers_joined": len(joins),
            "gates_copied": len(gates),
            "signals_reused": len(reused),
            "sinks_restructured": len(restructured),
            "old_cells_kept": sum(1 for name in base.cells if name in kept),
            "old_cells": len(base.cells),
            "old_registers": len(old.registers),
            "new_registers": len(new.registers),
        },
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write(tcl({"registers": registers, "gates": gates, "joins": joins})[1:-1] + "\n")
    for key, value in patch["summary"].items():
        print(f"{key:20s} {value}")
    by_unit = defaultdict(int)
    for entry in registers:
        by_unit[entry["name"].split(".")[0] + (" (new)" if entry["new"] else "")] += 1
    for unit, count in sorted(by_unit.items()):
        print(f"  {unit:28s} {count}")
    by_master = defaultdict(int)
    for gate in gates:
        by_master[gate["master"]] += 1
    print("copied gates: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    for join in joins:
        print(f"joined: {join['gate']}/{join['pin']} onto the net of {join['from']}, ahead of {join['register']}")


if __name__ == "__main__":
    main()
