#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slice_port_table.py   slice port group slack by placement
# ------------------------------------------------------------------------------
"""Tabulates the flat slack of each slice port group in each placement,
setup from the slow corner's report and hold from the fast corner's."""

import argparse
import re
import sys

GROUPS = ["job", "halo", "wb_out", "wb_ready", "stat", "cfg"]
SLICES = [0, 1, 2, 3]
LINE = re.compile(r"^bus_slice(\d)_(\w+?)_(setup|hold)_ps\s+(-?\d+\.\d+)\s+(\S+) to (\S+)$")


def read_report(path, side):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RuntimeError("cannot read %s: %s" % (path, error))
    if not any(line.startswith("verdict ") for line in lines):
        raise RuntimeError("%s has no verdict line, so the session did not finish" % path)
    found = {}
    for line in lines:
        match = LINE.match(line)
        if match and match.group(3) == side:
            found[(int(match.group(1)), match.group(2))] = (float(match.group(4)), match.group(5), match.group(6))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="flat timing report at the slow corner")
    parser.add_argument("--hold", required=True, help="flat timing report at the fast corner")
    args = parser.parse_args()

    failures = []
    tables = {}
    for side, path in (("setup", args.setup), ("hold", args.hold)):
        try:
            tables[side] = read_report(path, side)
        except RuntimeError as error:
            print("FAIL read %s" % error)
            return 1

    print("%-9s %-6s %9s %9s %9s %9s %9s" % ("Group", "Check", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "Spread"))
    for group in GROUPS:
        for side in ("setup", "hold"):
            values = []
            for slice_index in SLICES:
                entry = tables[side].get((slice_index, group))
                if entry is None:
                    failures.append("missing")
                    print("FAIL missing no %s slack for u_slice%d %s" % (side, slice_index, group))
                    continue
                values.append(entry[0])
                if entry[0] < 0:
                    failures.append("slack")
                    print("FAIL slack u_slice%d %s %s %.1f ps, %s to %s"
                          % (slice_index, group, side, entry[0], entry[1], entry[2]))
            if len(values) == len(SLICES):
                print("%-9s %-6s %s %9.1f" % (group, side, " ".join("%9.1f" % value for value in values),
                                               max(values) - min(values)))

    print("")
    for side in ("setup", "hold"):
        for (slice_index, group), (slack, start, end) in sorted(tables[side].items()):
            print("%-6s u_slice%d %-9s %8.1f  %s to %s" % (side, slice_index, group, slack, start, end))

    if failures:
        print("FAIL slice_ports %s" % " ".join(sorted(set(failures))))
        return 1
    print("PASS slice_ports: every group of every placement has slack of 0 ps or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
