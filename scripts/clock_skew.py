#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_skew.py   clock skew and insertion delay across both levels
# ------------------------------------------------------------------------------
"""Clock skew and insertion delay from flop to flop across the top and its
blocks, with each level's extracted parasitics, one corner a session."""

import argparse
import os
import shlex
import subprocess
import sys


def run_corner(args, corner, out):
    arrivals = os.path.join(out, "arrivals_%s.txt" % corner)
    report = os.path.join(out, "flat_%s.rpt" % corner)
    log = os.path.join(out, "flat_%s.log" % corner)
    for path in (arrivals, report):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_NETLISTS": " ".join(args.netlist),
        "FLAT_BLOCK": args.block,
        "FLAT_BLOCK_SPEF": args.block_spef,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_SDC": args.sdc,
        "FLAT_REPORT": report,
        "FLAT_CLOCK": args.clock,
        "FLAT_ARRIVALS": arrivals,
    })
    command = shlex.split(args.tool) + [args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError as error:
        raise RuntimeError("cannot start the timer: %s" % error)
    except subprocess.TimeoutExpired:
        raise RuntimeError("the timer did not finish within %d s" % args.timeout)

    # The session may fail on slack, which is not this check's matter, but it
    # must have read the design and written its verdict
    verdict = read_verdict(report)
    faults = [key for key in verdict if not key.startswith(("setup_", "hold_"))]
    if result.returncode not in (0, 1) or faults:
        raise RuntimeError("the timer stopped (exit %d, %s), see %s"
                           % (result.returncode, " ".join(faults) or "no fault named", log))
    return read_arrivals(arrivals)


def read_verdict(path):
    if not os.path.exists(path):
        raise RuntimeError("no report %s" % path)
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line.startswith("verdict ")]
    if len(lines) != 1:
        raise RuntimeError("%s has no verdict line" % path)
    fields = lines[0].split()
    if len(fields) < 2 or fields[1] not in ("PASS", "FAIL"):
        raise RuntimeError("%s: verdict not understood: %s" % (path, lines[0]))
    return fields[2:]


def read_arrivals(path):
    if not os.path.exists(path):
        raise RuntimeError("no arrivals file %s" % path)
    pins = {}
    count = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "count" and fields[1].isdigit():
                count = int(fields[1])
                continue
            if len(fields) != 3:
                raise RuntimeError("%s:%d: line not understood" % (path, number))
            try:
                early, late = float(fields[1]), float(fields[2])
            except ValueError:
                raise RuntimeError("%s:%d: arrival not understood" % (path, number))
            if abs(early) > 1e6 or abs(late) > 1e6 or late < early:
                raise RuntimeError("%s:%d: no clock arrival at %s" % (path, number, fields[0]))
            pins[fields[0]] = (early + late) / 2
    if count is None or count != len(pins):
        raise RuntimeError("%s is cut short: %d pins, count %s" % (path, len(pins), count))
    if not pins:
        raise RuntimeError("%s holds no register clock pins" % path)
    return pins


def level_of(pin, blocks):
    for block in blocks:
        if pin.startswith(block + "/"):
            return block
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="timer command that runs a Tcl script and exits")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist, then the blocks'")
    parser.add_argument("--block", required=True, help="block module")
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", nargs="+", default=["SS", "FF"])
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--timeout", type=int, default=1800, help="s for each corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    rows = []
    # A pin's arrival is the middle of its early and late arrival, which
    # takes the derates out
    for corner in args.corner:
        try:
            pins = run_corner(args, corner, args.out)
        except RuntimeError as error:
            print("FAIL run_%s %s" % (corner, error))
            failures.append("run_" + corner)
            continue

        # Blocks are the instance paths under which pins lie
        blocks = sorted({pin.split("/")[0] for pin in pins if pin.count("/") > 1})
        groups = {}
        for pin, arrival in pins.items():
            groups.setdefault(level_of(pin, blocks), []).append((arrival, pin))
        for name in ["top"] + blocks:
            if name in groups:
                values = sorted(groups[name])
                rows.append("%-4s %-24s %8d %9.1f %9.1f" % (corner, name, len(values), values[0][0], values[-1][0]))

        ordered = sorted((arrival, pin) for pin, arrival in pins.items())
        (first, first_pin), (last, last_pin) = ordered[0], ordered[-1]
        skew = last - first
        print("%-4s skew %.1f ps (%s at %.1f, %s at %.1f), insertion %.1f ps, %d pins"
              % (corner, skew, first_pin, first, last_pin, last, last, len(ordered)))
        if skew > args.skew_limit:
            print("FAIL skew_%s %.1f ps over the limit of %.1f ps" % (corner, skew, args.skew_limit))
            failures.append("skew_" + corner)
        if last > args.insertion_limit:
            print("FAIL insertion_%s %.1f ps over the limit of %.1f ps" % (corner, last, args.insertion_limit))
            failures.append("insertion_" + corner)

    print("%-4s %-24s %8s %9s %9s" % ("", "Level", "Pins", "Least", "Greatest"))
    for row in rows:
        print(row)
    if failures:
        print("FAIL clock_skew %s" % " ".join(failures))
        return 1
    print("PASS clock_skew: skew within %.0f ps and insertion within %.0f ps at %s"
          % (args.skew_limit, args.insertion_limit, ", ".join(args.corner)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
