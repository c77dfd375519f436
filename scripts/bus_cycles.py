#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bus_cycles.py   cycles on each top-level bus over the bench runs
# ------------------------------------------------------------------------------
"""Cycles that each bus between the top's stations takes in the runs of the
testbench, with the bus probe bound into the top. Only the probe's lines are
judged here; the bench's own verdict is shown but not judged."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_run  # noqa: E402
from reset_xcheck import mutate  # noqa: E402

BUS = re.compile(r"^BUS (\S+) clear (\d+) min (-?\d+) max (-?\d+) waited (\d+) max (-?\d+)$", re.M)
PROBE = re.compile(r"^BUS-PROBE cycles (\d+) errors (\d+)$", re.M)
SPREAD = re.compile(r"^BUS-SPREAD (\S+)((?: \d+:\d+)*)$", re.M)
PROBE_ERROR = re.compile(r"^BUS-ERROR (.*)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def parse_plan(words):
    plan = {}
    for word in words:
        name, _, cycles = word.partition("=")
        plan[name] = int(cycles)
    return plan


def judge_run(name, code, log, plan):
    """Figures of one run by bus, the bench verdict and the run's failures."""
    if code is None:
        return {}, {}, "-", ["time-out"]
    probe = PROBE.search(log)
    if not probe:
        return {}, {}, "-", ["no bus probe report (simulator exit %s)" % code]
    verdict = VERDICT.search(log)
    bench = verdict.group(1) if verdict else "none"
    failures = []
    errors = PROBE_ERROR.findall(log)
    if int(probe.group(2)):
        failures.append("%s transfers out of order or unmatched, first: %s"
                        % (probe.group(2), errors[0] if errors else "?"))
    figures = {}
    for bus, clear, low, high, waited, waited_high in BUS.findall(log):
        figures[bus] = tuple(int(value) for value in (clear, low, high, waited, waited_high))
    spreads = {}
    for bus, counts in SPREAD.findall(log):
        spreads[bus] = {int(cycles): int(count) for cycles, count in
                        (pair.split(":") for pair in counts.split())}
    for bus in plan:
        if bus not in figures:
            failures.append("no line for bus %s" % bus)
    for bus in figures:
        if bus not in plan:
            failures.append("bus %s has no planned count" % bus)
    return figures, spreads, bench, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--design", required=True, help="design file with the RTL, bench and runs")
    parser.add_argument("--probe", required=True, help="probe bound into the top")
    parser.add_argument("--plan", nargs="+", required=True, help="BUS=CYCLES for every bus")
    parser.add_argument("--queued", nargs="*", default=[],
                        help="buses whose far station can hold a transfer; only their minimum is judged")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--runs", nargs="*", help="run names (test=NAME,seed=N) or test names; default all")
    parser.add_argument("--mutate", help="JSON spec of one edit to a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    shutil.rmtree(os.path.join(args.out, "bad_rtl"), ignore_errors=True)

    # Sources, runs and plan
    try:
        plan = parse_plan(args.plan)
        for bus in args.queued:
            if bus not in plan:
                raise ValueError("queued bus %s is not in the plan" % bus)
        with open(args.design) as handle:
            design = json.load(handle)
        rtl = design["files"]
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        for path in rtl + bench["files"] + args.models + [args.probe]:
            if not os.path.isfile(path):
                raise FileNotFoundError("%s missing" % path)
        if args.mutate:
            with open(args.mutate) as handle:
                spec = json.load(handle)
            rtl = mutate(rtl, spec, args.out)
            print("NOTE bad RTL in %s (%s)" % (os.path.join(args.out, "bad_rtl"), spec.get("note", spec["file"])))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL read %s" % error)
        return 1
    runs = [(run_name(plusargs), plusargs) for plusargs in bench["plusargs"]]
    if args.runs:
        wanted = set(args.runs)
        runs = [(name, plusargs) for name, plusargs in runs
                if name in wanted or name.split(",")[0].split("=")[-1] in wanted]
        if len(runs) < len(wanted):
            print("FAIL read not every run of %s is in %s" % (" ".join(args.runs), args.design))
            return 1
    files = args.models + rtl + bench["files"] + [args.probe]

    # Simulation, one folder a run
    def simulate(run):
        name, plusargs = run
        folder = os.path.join(args.out, name.replace("=", "_").replace(",", "_"))
        os.makedirs(folder, exist_ok=True)
        options = "%s +period_ns=%s +print_limit=100000" % (plusargs, period)
        code, log, seconds = sim_run.run(args.simulate, bench["top"], files, options, folder, args.timeout)
        return name, code, log, folder

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, runs))

    # Runs
    details = []
    totals = {bus: [0, -1, -1, 0, -1] for bus in plan}
    spread = {bus: collections.Counter() for bus in plan}
    print("%-24s %-6s %9s  %s" % ("Run", "Bench", "Transfers", "Result"))
    for name, code, log, folder in results:
        figures, spreads, bench_verdict, failures = judge_run(name, code, log, plan)
        for bus, counts in spreads.items():
            if bus in spread:
                spread[bus].update(counts)
        transfers = 0
        for bus, (clear, low, high, waited, waited_high) in figures.items():
            if bus not in totals:
                continue
            total = totals[bus]
            transfers += clear + waited
            if clear:
                total[1] = low if total[1] < 0 else min(total[1], low)
                total[2] = max(total[2], high)
            total[0] += clear
            total[3] += waited
            total[4] = max(total[4], waited_high)
        print("%-24s %-6s %9d  %s" % (name, bench_verdict, transfers, "FAIL" if failures else "PASS"))
        for failure in failures:
            details.append("FAIL run/%s %s (log %s)" % (name, failure, os.path.join(folder, "sim.log")))

    # Buses against the plan
    print()
    print("%-12s %5s %9s %5s %5s %9s %6s  %s" % ("Bus", "Plan", "Clear", "Min", "Max", "Waited", "Max", "Result"))
    for bus, cycles in plan.items():
        clear, low, high, waited, waited_high = totals[bus]
        result = "PASS"
        if clear == 0:
            result = "FAIL"
            details.append("FAIL bus/%s no transfer without back-pressure was measured" % bus)
        elif low > cycles:
            result = "FAIL"
            details.append("FAIL bus/%s takes at least %d cycles, planned %d" % (bus, low, cycles))
        elif bus in args.queued:
            result = "PASS min"
        elif high > cycles:
            result = "FAIL"
            details.append("FAIL bus/%s takes %d cycles without back-pressure, planned %d" % (bus, high, cycles))
        print("%-12s %5d %9d %5s %5s %9d %6s  %s" % (bus, cycles, clear, low if clear else "-", high if clear else "-",
                                                  waited, waited_high if waited else "-", result))
    print()
    print("Cycles without back-pressure, as cycles:transfers")
    for bus in plan:
        print("%-12s %s" % (bus, " ".join("%d:%d" % pair for pair in sorted(spread[bus].items())) or "none"))
    for line in details:
        print(line)
    failed = bool(details)
    print("%s bus_cycles %d runs, %d buses; min and max in cycles without back-pressure, waited transfers "
          "counted apart, only the minimum judged on %s" % ("FAIL" if failed else "PASS", len(results), len(plan),
                                                           ", ".join(args.queued) or "no bus"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
