#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bus_cycles.py   cycles on each top-level bus over the bench runs
# ------------------------------------------------------------------------------
"""Cycles that each bus between the top's stations takes in the runs of the
testbench, with the bus probe bound into the top, and the latency of every
write port and of slice 3's edge samples. Only the probes' lines are judged
here; the bench's own verdict is shown but not judged."""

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
WRITE = re.compile(r"^WRITE-LATENCY wb(\d) clear (\d+) min (-?\d+) max (-?\d+) waited (\d+) min (-?\d+) max (-?\d+)$",
                   re.M)
WRITE_FIGURE = re.compile(r"^FIGURE return_to_write_cycles (-?\d+)$", re.M)
EDGE_SAMPLE = re.compile(r"\] edge latency (\d+)( under back-pressure)?: ", re.M)
EDGE_FIGURE = re.compile(r"^FIGURE edge_latency_cycles (\d+)$", re.M)
EDGE_COUNT = re.compile(r"^FIGURE edge_latency_samples (\d+)$", re.M)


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


def merge(total, count, low, high):
    """Adds one run's count, smallest and largest to [count, smallest, largest]."""
    if count:
        total[1] = low if total[1] < 0 else min(total[1], low)
        total[2] = max(total[2], high)
    total[0] += count


def latencies(log, edge):
    """Write port and edge latencies of one run as {(path, waited): (count,
    smallest, largest)}, and the run's failures. Each is checked against the
    figure that the bench prints for the same run."""
    figures = {}
    failures = []
    ports = WRITE.findall(log)
    if len(ports) != 4:
        return figures, ["%d write port latency lines, expected 4" % len(ports)]
    largest = -1
    for port, clear, low, high, waited, waited_low, waited_high in ports:
        figures[("wb" + port, False)] = (int(clear), int(low), int(high))
        figures[("wb" + port, True)] = (int(waited), int(waited_low), int(waited_high))
        largest = max(largest, int(high), int(waited_high))
    bench = WRITE_FIGURE.search(log)
    if bench and int(bench.group(1)) != largest:
        failures.append("write latency largest %d, the bench's return_to_write_cycles %s"
                        % (largest, bench.group(1)))
    if not edge:
        return figures, failures
    samples = {False: [], True: []}
    for cycles, stalled in EDGE_SAMPLE.findall(log):
        samples[bool(stalled)].append(int(cycles))
    for waited, values in samples.items():
        figures[("edge", waited)] = (len(values), min(values, default=-1), max(values, default=-1))
    bench = EDGE_FIGURE.search(log)
    count = EDGE_COUNT.search(log)
    if bench and (int(bench.group(1)) != max(samples[False], default=-1)
                  or int(count.group(1)) != len(samples[False])):
        failures.append("edge trace gives %d samples, largest %d, the bench's figures %s and %s"
                        % (len(samples[False]), max(samples[False], default=-1), count.group(1),
                           bench.group(1)))
    if not bench and samples[False]:
        failures.append("edge trace has samples without back-pressure but no edge latency figure")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--design", required=True, help="design file with the RTL, bench and runs")
    parser.add_argument("--probe", nargs="+", required=True, help="probes bound into the design and bench")
    parser.add_argument("--edge", action="store_true",
                        help="the probes include slice 3's job port; trace and report edge latency")
    parser.add_argument("--latency-limit", nargs="*", default=[],
                        help="PATH=CYCLES judged on the largest latency without back-pressure (wb, edge)")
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
        limits = parse_plan(args.latency_limit)
        for path in limits:
            if path not in ("wb", "edge") or (path == "edge" and not args.edge):
                raise ValueError("no latency of %s is measured" % path)
        for bus in args.queued:
            if bus not in plan:
                raise ValueError("queued bus %s is not in the plan" % bus)
        with open(args.design) as handle:
            design = json.load(handle)
        rtl = design["files"]
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        for path in rtl + bench["files"] + args.models + args.probe:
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
    files = args.models + rtl + bench["files"] + args.probe

    # Simulation, one folder a run
    def simulate(run):
        name, plusargs = run
        folder = os.path.join(args.out, name.replace("=", "_").replace(",", "_"))
        os.makedirs(folder, exist_ok=True)
        options = "%s +period_ns=%s +print_limit=100000%s" % (plusargs, period, " +edge_trace" if args.edge else "")
        code, log, seconds = sim_run.run(args.simulate, bench["top"], files, options, folder, args.timeout)
        return name, code, log, folder

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, runs))

    # Runs
    details = []
    totals = {bus: [0, -1, -1, 0, -1] for bus in plan}
    spread = {bus: collections.Counter() for bus in plan}
    paths = ["wb0", "wb1", "wb2", "wb3"] + (["edge"] if args.edge else [])
    latency = {(path, waited): [0, -1, -1] for path in paths for waited in (False, True)}
    print("%-24s %-6s %9s  %s" % ("Run", "Bench", "Transfers", "Result"))
    for name, code, log, folder in results:
        figures, spreads, bench_verdict, failures = judge_run(name, code, log, plan)
        if code is not None:
            run_latency, latency_failures = latencies(log, args.edge)
            failures += latency_failures
            for key, (count, low, high) in run_latency.items():
                merge(latency[key], count, low, high)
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

    # Latency from the last beat a block or sample depends on
    print()
    print("Latency in cycles: write ports to the edge that takes the block, edge samples to slice 3's input register")
    print("%-6s %5s %9s %5s %5s %9s %5s %5s  %s" % ("Path", "Limit", "Clear", "Min", "Max", "Waited", "Min", "Max",
                                                  "Result"))
    for path in paths:
        clear, low, high = latency[(path, False)]
        waited, waited_low, waited_high = latency[(path, True)]
        limit = limits.get("wb" if path.startswith("wb") else "edge")
        result = "-"
        if limit is not None:
            result = "PASS"
            if clear == 0:
                result = "FAIL"
                details.append("FAIL latency/%s nothing measured without back-pressure" % path)
            elif high > limit:
                result = "FAIL"
                details.append("FAIL latency/%s %d cycles without back-pressure, limit %d" % (path, high, limit))
        print("%-6s %5s %9d %5s %5s %9d %5s %5s  %s" % (path, limit if limit is not None else "-", clear,
                                                      low if clear else "-", high if clear else "-", waited,
                                                      waited_low if waited else "-", waited_high if waited else "-",
                                                      result))
    for line in details:
        print(line)
    failed = bool(details)
    print("%s bus_cycles %d runs, %d buses; min and max in cycles without back-pressure, waited transfers "
          "counted apart, only the minimum judged on %s; latency judged on %s"
          % ("FAIL" if failed else "PASS", len(results), len(plan), ", ".join(args.queued) or "no bus",
             ", ".join("%s at %d" % pair for pair in limits.items()) or "no path"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
