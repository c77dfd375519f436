# ------------------------------------------------------------------------------
# eco_faults.py   reset sweep on release RTL copies with late reset groups
# ------------------------------------------------------------------------------
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="the reset sweep must fail on every fault copy")
    parser.add_argument("--base", required=True, help="folder with the release's rtl/ and tb/")
    parser.add_argument("--tb-patch", required=True)
    parser.add_argument("--faults", nargs="+", required=True, help="patches against the release's rtl/")
    parser.add_argument("--eco-patch", required=True, help="the ECO's patch of rtl/")
    parser.add_argument("--eco-faults", nargs="*", default=[], help="patches against the ECO's rtl/")
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--run", default="+test=reset_sweep +seed=10")
    parser.add_argument("--plusargs", default="+period_ns=1.0 +print_limit=100000")
    parser.add_argument("--show", type=int, default=6, help="failing lines printed a copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["bench"]["top"]
    plusargs = args.run + " " + args.plusargs

    # The release itself, for the lines that come from its own interface
    control_dir = os.path.join(args.out, "release")
    eco_bench.prepare_copy(args.base, [args.tb_patch], control_dir)
    verdict, control, seconds = eco_bench.run_one(args.simulate, top, eco_bench.file_list(control_dir, design),
                                                  plusargs, os.path.join(control_dir, "run"), 600)
    print("release   %-5s %5d failing lines, %.1f s" % (verdict, len(control), seconds))
    if verdict == "CRASH":
        print("FAIL the sweep does not run on the release RTL: %s" % control[-1])
        return 1
    for line in control[:args.show]:
        print("    " + line)
    known = set(control)

    status = 0
    for patch in args.faults:
        name = os.path.basename(patch).rsplit(".patch", 1)[0]
        copy_dir = os.path.join(args.out, name)
        eco_bench.prepare_copy(args.base, [patch, args.tb_patch], copy_dir)
        verdict, failures, seconds = eco_bench.run_one(args.simulate, top, eco_bench.file_list(copy_dir, design),
                                                       plusargs, os.path.join(copy_dir, "run"), 600)
        own = [line for line in failures if line not in known]
        print("%-22s %-5s %5d failing lines, %d not on the release, %.1f s" %
              (name, verdict, len(failures), len(own), seconds))
        for line in (own if own else failures)[:args.show]:
            print("    " + line)
        if verdict == "CRASH":
            print("FAIL %s: the sweep did not run to its end" % name)
            status = 1
        elif verdict == "PASS":
            print("FAIL %s: the sweep passes on the fault copy" % name)
            status = 1
        elif not own:
            print("FAIL %s: the sweep fails only with the release's own lines, so the fault is not shown" % name)
            status = 1
    # Copies of the ECO's RTL, on which the sweep passes unchanged
    if args.eco_faults:
        eco_dir = os.path.join(args.out, "eco")
        eco_bench.prepare_copy(args.base, [args.eco_patch, args.tb_patch], eco_dir)
        verdict, failures, seconds = eco_bench.run_one(args.simulate, top, eco_bench.file_list(eco_dir, design),
                                                       plusargs, os.path.join(eco_dir, "run"), 600)
        print("eco       %-5s %5d failing lines, %.1f s" % (verdict, len(failures), seconds))
        if verdict != "PASS":
            print("FAIL the sweep does not pass on the ECO's RTL")
            status = 1
        eco_known = set(failures)
    for patch in args.eco_faults:
        name = os.path.basename(patch).rsplit(".patch", 1)[0]
        copy_dir = os.path.join(args.out, name)
        eco_bench.prepare_copy(args.base, [args.eco_patch, patch, args.tb_patch], copy_dir)
        verdict, failures, seconds = eco_bench.run_one(args.simulate, top, eco_bench.file_list(copy_dir, design),
                                                       plusargs, os.path.join(copy_dir, "run"), 600)
        own = [line for line in failures if line not in eco_known]
        print("%-22s %-5s %5d failing lines, %d not on the ECO, %.1f s" %
              (name, verdict, len(failures), len(own), seconds))
        for line in (own if own else failures)[:args.show]:
            print("    " + line)
        if verdict != "FAIL":
            print("FAIL %s: %s" % (name, "the sweep passes on the fault copy" if verdict == "PASS"
                                   else "the sweep did not run to its end"))
            status = 1
        elif not own:
            print("FAIL %s: the sweep fails only with the ECO's own lines" % name)
            status = 1

    print("PASS every fault copy fails the sweep" if status == 0 else "FAIL eco faults")
    return status


if __name__ == "__main__":
    sys.exit(main())
