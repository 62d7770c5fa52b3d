#!/usr/bin/env python3
"""Compare the hand-off views of two folders, file by file.

A GDS is compared record by record, with the modification and access dates of
its library and structure headers left out. release.txt names the release and
its source commit, so it is listed but not compared. Exits 1 on any other
difference or on a file missing from either folder.
"""
import argparse
import os
import struct
import sys

DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError("%s: record of length %d at byte %d" % (path, length, offset))
        yield kind, data[offset + 4:offset + length]
        offset += length
    if offset != len(data):
        raise ValueError("%s: %d bytes after the last record" % (path, len(data) - offset))


def compare_gds(first, second):
    dated = 0
    a = list(gds_records(first))
    b = list(gds_records(second))
    if len(a) != len(b):
        return "%d against %d records" % (len(a), len(b)), dated
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(a, b)):
        if kind_a == kind_b and body_a == body_b:
            continue
        if kind_a == kind_b and kind_a in DATED_RECORDS:
            dated += 1
            continue
        return "record %d differs (types 0x%04x and 0x%04x)" % (index, kind_a, kind_b), dated
    return None, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    names = sorted(set(n for folder in (args.reference, args.candidate)
                       for n in os.listdir(folder) if os.path.isfile(os.path.join(folder, n))))
    failures = 0
    for name in names:
        paths = [os.path.join(folder, name) for folder in (args.reference, args.candidate)]
        missing = [p for p in paths if not os.path.isfile(p)]
        if missing:
            print("compare_handoff: %s missing in %s" % (name, os.path.dirname(missing[0])))
            failures += 1
            continue
        if name == "release.txt":
            print("compare_handoff: %s not compared (release and source commit)" % name)
            continue
        if name.endswith(".gds"):
            try:
                problem, dated = compare_gds(*paths)
            except ValueError as error:
                problem, dated = str(error), 0
            if problem:
                print("compare_handoff: %s differs: %s" % (name, problem))
                failures += 1
            else:
                print("compare_handoff: %s same but for the dates of %d headers" % (name, dated))
            continue
        if open(paths[0], "rb").read() != open(paths[1], "rb").read():
            print("compare_handoff: %s differs" % name)
            failures += 1
        else:
            print("compare_handoff: %s same" % name)
    print("compare_handoff: %s, %d of %d files differ" % ("fail" if failures else "pass", failures, len(names)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
