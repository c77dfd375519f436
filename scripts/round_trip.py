#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# round_trip.py   frame rates against the dispatcher's round trip
# ------------------------------------------------------------------------------
"""Rates of the workload-sized 1x1, 2x2 and 4x4 bilinear frames with the
dispatcher's first beat of each tile held back by a round trip, one bench
run of the round_trip test for each value."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_run  # noqa: E402

RATES = ("1x1", "2x2", "4x4")
FIGURES = ("beats_per_cycle", "pixels_per_lane_cycle")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
FIRST_ERROR = re.compile(r"^BENCH FAIL: (.*)$", re.M)


def figure(log, name, rate, round_trip):
    match = re.search(r"^FIGURE %s_%s_round_trip_%d ([0-9.]+)$" % (name, rate, round_trip), log, re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--design", required=True, help="design file with the RTL and bench")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--round-trips", nargs="+", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", default="", help="more plusargs, such as the frame's size")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        files = args.models + design["files"] + bench["files"]
        for path in files:
            if not os.path.isfile(path):
                raise FileNotFoundError("%s missing" % path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL read %s" % error)
        return 1

    # One run a round trip
    rows = []
    failures = []
    for round_trip in args.round_trips:
        folder = os.path.join(args.out, "round_trip_%d" % round_trip)
        os.makedirs(folder, exist_ok=True)
        options = "+test=round_trip +seed=%d +round_trip=%d +period_ns=%s %s" % (args.seed, round_trip, period,
                                                                              args.plusargs)
        code, log, seconds = sim_run.run(args.simulate, bench["top"], files, options, folder, args.timeout)
        log_path = os.path.join(folder, "sim.log")
        verdict = VERDICT.search(log)
        if code is None:
            failures.append("round trip %d: time-out (log %s)" % (round_trip, log_path))
        elif not verdict:
            failures.append("round trip %d: no closing BENCH line, simulator exit %s (log %s)"
                            % (round_trip, code, log_path))
        elif verdict.group(1) != "PASS":
            first = FIRST_ERROR.search(log)
            failures.append("round trip %d: bench failed, %s (log %s)"
                            % (round_trip, first.group(1) if first else "?", log_path))
        row = [str(round_trip)]
        for rate in RATES:
            for name in FIGURES:
                value = figure(log, name, rate, round_trip)
                if value is None:
                    failures.append("round trip %d: no %s figure at %s" % (round_trip, name, rate))
                row.append(value or "-")
        rows.append(row)

    # Table
    head = ["Round trip"] + ["%s %s" % (rate, "beats" if name == FIGURES[0] else "pixels")
                             for rate in RATES for name in FIGURES]
    widths = [max(len(head[column]), max(len(row[column]) for row in rows)) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for line in failures:
        print("FAIL %s" % line)
    print("%s round_trip %d of %d round trips measured, table in %s"
          % ("FAIL" if failures else "PASS", len(rows) - len({line.split(":")[0] for line in failures}),
             len(rows), os.path.join(args.out, "table.txt")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
