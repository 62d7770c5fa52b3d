#!/usr/bin/env python3
"""Holds the written constraints to plain SDC and to the timing of the source constraints."""

import argparse
import os
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_sense", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list",
           "all_inputs", "all_outputs", "all_clocks"}
# commands whose first plain argument is a value
VALUED = {"set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_clock_uncertainty",
          "set_clock_latency", "set_clock_transition", "set_case_analysis", "set_timing_derate", "set_load",
          "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
          "set_multicycle_path"}
NAME_OPTIONS = {"-clock", "-name", "-library", "-lib_cell", "-pin", "-from", "-to", "-through",
                "-reference_pin", "-source", "-master_clock", "-group"}
NUMERIC_OPTIONS = {"-period", "-waveform", "-input_transition_rise", "-input_transition_fall", "-digits"}
NUMBER = re.compile(r"^[-+]?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")
TOLERANCE = 0.05


def commands(text):
    """Splits a file into commands, joining continued lines and dropping comments."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def words(line):
    """Splits one command into Tcl words, keeping braced and bracketed groups whole."""
    result = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line[index] in "{[":
            opening = line[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(line):
                if line[index] == opening:
                    depth += 1
                elif line[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        else:
            while index < len(line) and not line[index].isspace():
                index += 1
        result.append(line[start:index])
    return result


def check_group(word, faults, where):
    """A bracketed word may only hold object queries, and no variable."""
    outside = re.sub(r"\{[^{}]*\}", "{}", word)
    for call in re.findall(r"\[\s*([^\s\]\[{}]+)", outside):
        if call not in QUERIES:
            faults.append("%s: calls %s" % (where, call))
    if "$" in outside:
        faults.append("%s: substitutes a variable" % where)


def check_file(path):
    faults = []
    count = 0
    with open(path) as handle:
        text = handle.read()
    for number, line in commands(text):
        where = "%s:%d" % (os.path.basename(path), number)
        items = words(line)
        name = items[0]
        count += 1
        if name not in COMMANDS:
            faults.append("%s: %s is no SDC command" % (where, name))
            continue
        value_seen = name not in VALUED
        previous = None
        for item in items[1:]:
            if item[0] in "[{":
                check_group(item, faults, where)
                if previous in NUMERIC_OPTIONS:
                    faults.append("%s: %s where a number belongs" % (where, item))
            elif "$" in item:
                faults.append("%s: substitutes a variable in %s" % (where, item))
            elif item.startswith("-") and not NUMBER.match(item):
                previous = item
                continue
            elif previous in NUMERIC_OPTIONS or not value_seen and previous not in NAME_OPTIONS:
                if not NUMBER.match(item):
                    faults.append("%s: %s is not a number" % (where, item))
                value_seen = value_seen or previous not in NUMERIC_OPTIONS
            previous = None
        if not value_seen:
            faults.append("%s: %s gives no value" % (where, name))
    return count, faults


def read_slack(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            check, value, endpoint = line.split(None, 2)
            slacks[check] = (float(value), endpoint.strip())
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", help="folder of slack_MODE_CORNER_SOURCE.txt files")
    parser.add_argument("sdc", nargs="+")
    options = parser.parse_args()

    faults = []
    for path in options.sdc:
        count, found = check_file(path)
        faults.extend(found)
        print("%-28s %5d commands, %d faults" % (os.path.basename(path), count, len(found)))

    if options.slacks:
        print()
        print("mode     corner  constraints  setup WNS (ps)  hold WNS (ps)")
        for path in options.sdc:
            mode, corner = re.match(r"^.*_([a-z]+)_([a-z]+)\.sdc$", path).groups()
            found = {}
            for source in ("source", "written"):
                report = os.path.join(options.slacks, "slack_%s_%s_%s.txt" % (mode, corner, source))
                try:
                    found[source] = read_slack(report)
                except (OSError, ValueError) as error:
                    faults.append("%s: %s" % (report, error))
                    continue
                print("%-8s %-7s %-12s %14.2f %14.2f" % (mode, corner.upper(), source,
                      found[source]["setup"][0], found[source]["hold"][0]))
            if len(found) < 2:
                continue
            for check in ("setup", "hold"):
                (source, source_end), (written, written_end) = found["source"][check], found["written"][check]
                if abs(source - written) > TOLERANCE:
                    faults.append("%s %s %s: %.2f ps from the source constraints, %.2f ps from the written ones"
                                  % (mode, corner, check, source, written))
                elif source_end != written_end:
                    print("  %s %s %s ends on %s against %s" % (mode, corner, check, written_end, source_end))
        print()
        print("slacks agree within %.2f ps where no fault is listed" % TOLERANCE)

    for fault in faults[:40]:
        print("FAULT " + fault)
    if len(faults) > 40:
        print("FAULT ... and %d more" % (len(faults) - 40))
    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
