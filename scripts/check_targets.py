#!/usr/bin/env python3
"""Holds the final netlist, DEF and sign-off report to the SLVT share, core skew, slack margin and
hold cell targets."""

import argparse
import json
import math
import os
import re
import sys

from cell_classes import classify, read_def

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLVT_SHARE_MAX_PCT = 28.0
CLOCK_SKEW_MAX_PS = 80.0
# setup at SS in the modes at speed keeps 2% of the core period of the design description, and
# hold at FF in every mode 10 ps; the hold class bound comes from the grade's settings
SETUP_MARGIN_SHARE = 0.02
SETUP_MODES = ("func", "bist")
HOLD_MARGIN_PS = 10.0
HOLD_MODES = ("func", "bist", "shift", "capture")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class InputError(Exception):
    pass


def count_instances(path):
    if not os.path.exists(path):
        raise InputError("netlist %s is missing" % path)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    total = 0
    slvt = 0
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in KEYWORDS or PHYSICAL_ONLY.match(match.group(1)):
                continue
            total += 1
            if match.group(1).endswith("_SL"):
                slvt += 1
    if total == 0:
        raise InputError("netlist %s holds no instances" % path)
    return slvt, total


def read_figures(path):
    if not os.path.exists(path):
        raise InputError("sign-off report %s is missing" % path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("sign-off report %s cannot be read: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError("sign-off report %s holds no figures" % path)
    return figures


def figure_ps(figures, name, path):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError("sign-off report %s gives no %s" % (path, name))
    return 1000.0 * value


def core_period_ps(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        clock = design["clocks"][0]
        period = float(clock["target_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise InputError("design description %s gives no core clock target: %s" % (path, error))
    if clock.get("port") != "clk" or not math.isfinite(period) or period <= 0:
        raise InputError("design description %s: the first clock is not clk with a target period" % path)
    return 1000.0 * period


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "layout", "6_final.v"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "signoff", "nickeline_rc", "report.json"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "layout", "6_final.def"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--hold-cells-max", type=int, required=True)
    options = parser.parse_args()

    faults = []

    try:
        slvt, total = count_instances(options.netlist)
        share = 100.0 * slvt / total
        print("check_targets: SLVT share %.2f %% (%d of %d instances), limit %.0f %%"
              % (share, slvt, total, SLVT_SHARE_MAX_PCT))
        if share > SLVT_SHARE_MAX_PCT:
            faults.append("SLVT share %.2f %% is over %.0f %%" % (share, SLVT_SHARE_MAX_PCT))
    except InputError as error:
        faults.append(str(error))

    try:
        setup_margin = SETUP_MARGIN_SHARE * core_period_ps(options.design)
        figures = read_figures(options.report)
        skew = figure_ps(figures, "clock_skew_ns", options.report)
        print("check_targets: core clock skew %.1f ps, limit %.0f ps" % (skew, CLOCK_SKEW_MAX_PS))
        if skew > CLOCK_SKEW_MAX_PS:
            faults.append("core clock skew %.1f ps is over %.0f ps" % (skew, CLOCK_SKEW_MAX_PS))
        for mode in SETUP_MODES:
            slack = figure_ps(figures, "setup_slack_%s_SS_ns" % mode, options.report)
            print("check_targets: setup slack %s SS %+.1f ps, at least %+.1f ps" % (mode, slack, setup_margin))
            if slack < setup_margin:
                faults.append("setup slack %+.1f ps in %s at SS is under %+.1f ps" % (slack, mode, setup_margin))
        for mode in HOLD_MODES:
            slack = figure_ps(figures, "hold_slack_%s_FF_ns" % mode, options.report)
            print("check_targets: hold slack %s FF %+.1f ps, at least %+.0f ps" % (mode, slack, HOLD_MARGIN_PS))
            if slack < HOLD_MARGIN_PS:
                faults.append("hold slack %+.1f ps in %s at FF is under %+.0f ps" % (slack, mode, HOLD_MARGIN_PS))
    except InputError as error:
        faults.append(str(error))

    try:
        components, clock_drivers = read_def(options.def_file)
        hold = sum(1 for name, master in components.items() if classify(name, master, clock_drivers) == "hold")
        print("check_targets: %d hold class cells (hold buffers, port delay and port hold cells), at most %d"
              % (hold, options.hold_cells_max))
        if hold > options.hold_cells_max:
            faults.append("%d hold class cells are over the aim of %d" % (hold, options.hold_cells_max))
    except (OSError, ValueError) as error:
        faults.append("final DEF: %s" % error)

    for fault in faults:
        print("check_targets: FAIL %s" % fault)
    if faults:
        return 1
    print("check_targets: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
