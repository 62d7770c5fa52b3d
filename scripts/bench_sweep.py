#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

HEADER = re.compile(r"^[\d.]+ ns test (\S+), seed \d+, clk period ([\d.]+) ns$")
ERROR = re.compile(r"^([\d.]+) ns ERROR (.*)$")


def run_names(design_json):
    with open(design_json) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [plusarg.split("=", 1)[1] for plusarg in plusargs]


def judge(sweep_dir, period, run):
    log_path = os.path.join(sweep_dir, period, run + ".log")
    status_path = os.path.join(sweep_dir, period, run + ".status")
    if not os.path.exists(log_path):
        return False, "log missing", None
    try:
        with open(log_path, "rb") as handle:
            text = handle.read().decode("utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return False, "log unreadable (%s)" % error, None
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    if not lines:
        return False, "log empty", None

    # the header names the run and the period it was given
    headers = [match for match in map(HEADER.match, lines) if match]
    if not headers:
        return False, "log unparsable, no run header: %s" % lines[0][:100], None
    if headers[0].group(1) != run or abs(float(headers[0].group(2)) - float(period)) > 0.0005:
        return False, "log unparsable: header names %s at %s ns" % headers[0].groups(), None

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        return False, "log truncated after: %s" % lines[-1][:100], None

    status = None
    if os.path.exists(status_path):
        with open(status_path) as handle:
            status = handle.read().strip()

    errors = [match for match in map(ERROR.match, lines) if match]
    if errors:
        return False, errors[0].group(2), errors[0].group(1)
    if lines[-1] != "BENCH PASS" or len(verdicts) != 1:
        return False, "no ERROR line, last line: %s" % lines[-1][:100], None
    if status is None:
        return False, "no exit status, the run was cut off", None
    if status != "0":
        return False, "BENCH PASS with exit status %s" % status, None
    return True, "pass", None


def main():
    parser = argparse.ArgumentParser(description="table of a testbench period sweep")
    parser.add_argument("design_json")
    parser.add_argument("sweep_dir")
    parser.add_argument("periods", nargs="+")
    args = parser.parse_args()

    runs = run_names(args.design_json)
    results = {(run, period): judge(args.sweep_dir, period, run) for run in runs for period in args.periods}

    # failures with the same first message share a note
    messages = []
    cells = {}
    for run in runs:
        for period in args.periods:
            passed, text, _ = results[run, period]
            if passed:
                cells[run, period] = "pass"
                continue
            if text not in messages:
                messages.append(text)
            cells[run, period] = "[%d]" % (messages.index(text) + 1)

    failed = sum(1 for passed, _, _ in results.values() if not passed)
    width = max(len(run) for run in runs) + 2
    column = max(len(period) for period in args.periods) + 5
    lines = ["%d runs at %d clk periods: %d passed, %d failed" % (len(runs), len(args.periods), len(results) - failed, failed),
             "",
             "run".ljust(width) + "".join(("%s ns" % period).ljust(column) for period in args.periods).rstrip()]
    for run in runs:
        lines.append(run.ljust(width) + "".join(cells[run, period].ljust(column) for period in args.periods).rstrip())
    if messages:
        lines.append("")
        lines.append("first ERROR line of each failed run")
    for number, message in enumerate(messages, 1):
        lines.append("[%d] %s" % (number, message))
        where = []
        for run in runs:
            for period in args.periods:
                passed, text, time = results[run, period]
                if not passed and text == message:
                    where.append("%s at %s ns" % (run, period) + (" (%s ns)" % time if time else ""))
        lines.extend(textwrap.wrap(", ".join(where), 100, initial_indent="    ", subsequent_indent="    "))

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.sweep_dir, "summary.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
