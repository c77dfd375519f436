# ------------------------------------------------------------------------------
# eco_bench.py   bench runs on patched copies of the sources
# ------------------------------------------------------------------------------
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_run  # noqa: E402

FAIL_LINE = re.compile(r"^\[\s*[0-9.]+ ns\] ERROR (.*)$")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_list(src, design):
    files = sorted(glob.glob(os.path.join(src, "rtl", "models", "*.sv")))
    files += [os.path.join(src, path) for path in design["files"]]
    files += [os.path.join(src, path) for path in design["bench"]["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SystemExit("missing source: %s" % ", ".join(missing))
    return files


def bench_lines(text):
    """Lines that the bench printed, without the simulator's own."""
    return [line for line in text.splitlines()
            if line.strip() and not line.startswith(("#", "- ", "%", "ERROR: ", "       Time:"))]


def judge(code, text):
    """(verdict, failing messages): PASS, FAIL, or CRASH when the run ended
    without the bench's closing line."""
    lines = bench_lines(text)
    failures = [match.group(1) for match in map(FAIL_LINE.match, lines) if match]
    closing = lines[-1] if lines else ""
    if code is None:
        return "CRASH", failures + ["time-out"]
    if closing == "BENCH PASS" and code == 0 and "BENCH FAIL" not in text:
        return "PASS", failures
    if closing.startswith("BENCH FAIL") or "BENCH FAIL" in text:
        return "FAIL", failures
    return "CRASH", failures + ["run ended without a BENCH line (exit %s): %s" % (code, closing)]


def run_one(template, top, files, plusargs, out_dir, timeout_s):
    os.makedirs(out_dir, exist_ok=True)
    code, text, seconds = sim_run.run(template, top, files, plusargs, out_dir, timeout_s)
    verdict, failures = judge(code, text)
    return verdict, failures, seconds


def prepare_copy(base, patches, out):
    """rtl/ and tb/ of base copied to out with each patch applied (-p1)."""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(base, folder), os.path.join(out, folder))
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "-N", "--no-backup-if-mismatch", "-d", out],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("%s does not apply in %s: %s" % (patch, out, result.stdout + result.stderr))


def main():
    parser = argparse.ArgumentParser(description="bench runs on a source copy")
    parser.add_argument("--src", required=True, help="folder with rtl/ and tb/")
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True, help="command template with {top} and {filelist}")
    parser.add_argument("--runs", nargs="*", help="plusargs of each run; all of the design's by default")
    parser.add_argument("--plusargs", default="+period_ns=1.0", help="added to every run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    runs = args.runs if args.runs else design["bench"]["plusargs"]
    files = file_list(args.src, design)
    top = design["bench"]["top"]

    status = 0
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {plusargs: pool.submit(run_one, args.simulate, top, files, plusargs + " " + args.plusargs,
                                      os.path.join(args.out, run_name(plusargs)), args.timeout)
                for plusargs in runs}
        for plusargs in runs:
            verdict, failures, seconds = jobs[plusargs].result()
            total += seconds
            print("%-5s %-24s %6.1f s%s" % (verdict, run_name(plusargs), seconds,
                                          "  " + failures[0] if failures else ""))
            if verdict != "PASS":
                status = 1
    print("%s %d runs, %.1f s of simulation" % ("PASS" if status == 0 else "FAIL", len(runs), total))
    return status


if __name__ == "__main__":
    sys.exit(main())
