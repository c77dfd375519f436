#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# edge_latency.py   edge latency of slice 3 over the bench runs
# ------------------------------------------------------------------------------
"""Edge latency of slice 3's right samples in each run of the testbench,
with slice 3's job port probed. Only the monitor's edge latency lines are
judged here; the bench's other errors are shown in the table."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_run  # noqa: E402
from reset_xcheck import mutate  # noqa: E402

FIGURE = re.compile(r"^FIGURE edge_latency_cycles (\d+)$", re.M)
SAMPLES = re.compile(r"^FIGURE edge_latency_samples (\d+)$", re.M)
SIX_BLOCKS = re.compile(r"^FIGURE edge_latency_behind_six_blocks (\d+)$", re.M)
NOTHING = re.compile(r"edge latency without back-pressure: nothing measured", re.M)
STALLED = re.compile(r"edge latency under back-pressure: (\d+) right samples, largest (\d+) cycles", re.M)
UNPROBED = re.compile(r"edge latency: not measured", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
EDGE_ERROR = re.compile(r"^\[[^]]*\] ERROR (edge latency.*)$", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(name, code, log):
    """One row of the table and the run's failures."""
    row = {"run": name, "bench": "-", "samples": "-", "largest": "-", "six": "-", "stalled": "-", "errors": 0}
    failures = []
    if code is None:
        return row, ["time-out"]
    verdict = VERDICT.search(log)
    if not verdict:
        return row, ["no closing BENCH line (simulator exit %s)" % code]
    row["bench"] = verdict.group(1)
    if UNPROBED.search(log):
        return row, ["the monitor saw no probe on slice 3's job port"]
    figure = FIGURE.search(log)
    samples = SAMPLES.search(log)
    if figure and samples:
        row["largest"] = figure.group(1)
        row["samples"] = samples.group(1)
    elif NOTHING.search(log):
        row["samples"] = "0"
        row["largest"] = "none"
    else:
        failures.append("no edge latency report")
    six = SIX_BLOCKS.search(log)
    if six:
        row["six"] = six.group(1)
    stalled = STALLED.search(log)
    if stalled:
        row["stalled"] = "%s / %s" % (stalled.group(2), stalled.group(1))
    errors = EDGE_ERROR.findall(log)
    row["errors"] = len(errors)
    if errors:
        failures.append("%d edge latency errors, first: %s" % (len(errors), errors[0]))
    return row, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--design", required=True, help="design file with the RTL, bench and runs")
    parser.add_argument("--probe", required=True, help="probe bound into the slice")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--runs", nargs="*", help="run names (test=NAME,seed=N) or test names; default all")
    parser.add_argument("--mutate", help="JSON spec of one edit to a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    shutil.rmtree(os.path.join(args.out, "bad_rtl"), ignore_errors=True)

    # Sources and runs
    try:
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
        return name, code, log, seconds, folder

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, runs))

    # Table and verdict
    failed = 0
    print("%-24s %-6s %8s %8s %10s %14s %7s  %s" % ("Run", "Bench", "Samples", "Largest", "Six-block",
                                                     "Back-pressure", "Errors", "Result"))
    details = []
    for name, code, log, seconds, folder in results:
        row, failures = judge(name, code, log)
        result = "FAIL" if failures else "PASS"
        failed += bool(failures)
        print("%-24s %-6s %8s %8s %10s %14s %7d  %s" % (name, row["bench"], row["samples"], row["largest"],
                                                        row["six"], row["stalled"], row["errors"], result))
        for failure in failures:
            details.append("FAIL run/%s %s (log %s)" % (name, failure, os.path.join(folder, "sim.log")))
    for line in details:
        print(line)
    print("%s edge_latency %d of %d runs pass; largest in cycles without back-pressure, six-block as the "
          "largest behind a beat that released six blocks in every slice, back-pressure as largest / samples" % ("FAIL" if failed else "PASS", len(results) - failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
