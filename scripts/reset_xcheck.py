#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_xcheck.py   unknown control outputs after reset, four states
# ------------------------------------------------------------------------------
"""Run a level's RTL or netlist from an all-X start in the four-state
simulator, hold reset for the given cycles with every other input idle, then
run idle cycles, and require every control output to be 0 or 1 at each sample
from the last reset edge on.

Every check prints PASS or FAIL with its key, and the script exits with 1 on
any FAIL, on a file that it cannot read and on a simulator error, time-out or
output that it cannot parse.
"""

import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import sim_run  # noqa: E402



def rtl_ports(paths, top):
    """Input and output names of TOP from its ANSI header."""
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        match = re.search(r"\bmodule\s+%s\b" % top, text)
        if not match:
            continue
        body = text[match.end():]
        if body.lstrip().startswith("#"):
            depth, index = 0, body.index("(")
            while True:
                depth += (body[index] == "(") - (body[index] == ")")
                if depth == 0:
                    break
                index += 1
            body = body[index + 1:]
        body = body[body.index("(") + 1:]
        header = body[:body.index(");")]
        inputs, outputs = [], []
        direction = None
        for piece in header.split(","):
            piece = piece.strip()
            found = re.match(r"(input|output|inout)\b", piece)
            if found:
                direction = found.group(1)
            name = re.search(r"([A-Za-z_]\w*)\s*$", piece)
            if not name or direction is None:
                raise ValueError("%s: port %r of %s not understood" % (path, piece, top))
            (inputs if direction == "input" else outputs).append(name.group(1))
        return inputs, outputs
    raise ValueError("module %s not found in the RTL" % top)


def mutate(files, spec, out_dir):
    """Copies of the RTL with one edit, under OUT_DIR; the sources stay untouched."""
    copies = []
    for path in files:
        if os.path.normpath(path) != os.path.normpath(spec["file"]):
            copies.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        if text.count(spec["old"]) != 1:
            raise ValueError("%s: the text to change is found %d times" % (path, text.count(spec["old"])))
        copy = os.path.join(out_dir, "bad_rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text.replace(spec["old"], spec["new"]))
        copies.append(copy)
    if copies == list(files):
        raise ValueError("%s is not a source of the design" % spec["file"])
    return copies


def write_bench(path, top, inputs, outputs, args):
    driven = {clock: "clk" for clock in args.clock}
    driven.update({reset: "rst_n" for reset in args.reset})
    driven.update({name: "1'b%s" % value for name, value in args.hold})
    watched = {control: "watch[%d]" % index for index, control in enumerate(args.controls)}
    cycles = args.reset_cycles + args.idle_cycles
    lines = ["`timescale 1ns/1ps",
             "module reset_xcheck_tb;",
             "  logic clk = 1'b0;",
             "  logic rst_n;",
             "  wire [%d:0] watch;" % (len(args.controls) - 1),
             "",
             "  %s dut (" % top,
             sim_run.connections(inputs, outputs, driven, watched),
             "  );",
             "",
             "  // Reset is driven from time 0, so an asynchronous clear acts at once",
             "  initial begin",
             "    rst_n = 1'b0;",
             "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
             "      if (cycle == %d) rst_n = 1'b1;" % args.reset_cycles,
             "      #4 $display(\"WATCH %0d before %b\", cycle, watch);",
             "      #1 clk = 1'b1;",
             "      #1 $display(\"WATCH %0d after %b\", cycle, watch);",
             "      #4 clk = 1'b0;",
             "    end",
             "    $display(\"WATCH END\");",
             "    $finish;",
             "  end",
             "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def read_watch(log, width, cycles):
    samples = {}
    ended = False
    for line in log.splitlines():
        if line.startswith("WATCH END"):
            ended = True
        elif line.startswith("WATCH "):
            fields = line.split()
            if len(fields) != 4 or len(fields[3]) != width or fields[2] not in ("before", "after"):
                raise ValueError("simulator line not understood: %s" % line)
            samples[(int(fields[1]), fields[2])] = fields[3].lower()
    expected = [(cycle, phase) for cycle in range(cycles) for phase in ("before", "after")]
    if not ended or sorted(samples) != sorted(expected):
        raise ValueError("simulator output incomplete (%d of %d samples, end %s)"
                         % (len(samples), len(expected), "seen" if ended else "missing"))
    return [(cycle, phase, samples[(cycle, phase)]) for cycle, phase in expected]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--netlist", nargs="+", help="simulate these netlists instead of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of macros and cells")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--gate-options", default="")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--hold", action="append", default=[], type=lambda text: text.split("="))
    parser.add_argument("--controls", nargs="+", required=True)
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--idle-cycles", type=int, default=8)
    parser.add_argument("--mutate", help="JSON spec of one edit to a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    shutil.rmtree(os.path.join(args.out, "bad_rtl"), ignore_errors=True)

    # Sources and ports
    try:
        with open(args.design) as handle:
            rtl = json.load(handle)["files"]
        for path in rtl + args.models + (args.netlist or []):
            if not os.path.isfile(path):
                raise FileNotFoundError("%s missing" % path)
        if args.mutate:
            with open(args.mutate) as handle:
                spec = json.load(handle)
            rtl = mutate(rtl, spec, args.out)
            print("NOTE bad RTL in %s (%s)" % (os.path.join(args.out, "bad_rtl"), spec.get("note", spec["file"])))
        if args.netlist:
            modules = gate_netlist.read(args.netlist)
            if args.top not in modules:
                raise ValueError("module %s not in %s" % (args.top, args.netlist[0]))
            top = modules[args.top]
            inputs = [port for port in top.ports if top.direction[port] == "input"]
            outputs = [port for port in top.ports if top.direction[port] == "output"]
            cells = {cell for module in modules.values() for cell, _, _ in module.instances}
            models = sim_run.kit_models(args.cell_models)
            wrappers = os.path.join(args.out, "cell_wrappers.v")
            gate_netlist.write_wrappers(cells, models, wrappers)
            files = models + [wrappers] + args.models + args.netlist
            options = args.gate_options
            view = "netlist %s" % args.netlist[0]
        else:
            inputs, outputs = rtl_ports(rtl, args.top)
            files = args.models + rtl
            options = ""
            view = "RTL"
    except (OSError, ValueError, KeyError, gate_netlist.NetlistError) as error:
        print("FAIL read %s" % error)
        return 1
    missing = [name for name in args.controls + args.clock + args.reset if name not in inputs + outputs]
    if missing:
        print("FAIL read %s has no port %s" % (args.top, ", ".join(missing)))
        return 1

    # Simulation
    bench = os.path.join(args.out, "reset_xcheck_tb.sv")
    cycles = write_bench(bench, args.top, inputs, outputs, args)
    code, log, seconds = sim_run.run(args.simulate, "reset_xcheck_tb", files + [bench], options,
                                     args.out, args.timeout)
    print("NOTE %s, %d reset and %d idle cycles, simulation took %.0f s, log in %s"
          % (view, args.reset_cycles, args.idle_cycles, seconds, os.path.join(args.out, "sim.log")))
    if code != 0:
        print("FAIL simulate simulator exit %s" % ("time-out" if code is None else code))
        return 1
    try:
        samples = read_watch(log, len(args.controls), cycles)
    except ValueError as error:
        print("FAIL simulate %s" % error)
        return 1

    # Control outputs from the last reset edge on
    judged = [(cycle, phase, bits) for cycle, phase, bits in samples
              if cycle > args.reset_cycles - 1 or (cycle == args.reset_cycles - 1 and phase == "after")]
    failures = 0
    print("%-16s %12s %10s  %s" % ("Output", "First known", "Unknown", "Result"))
    for index, control in enumerate(args.controls):
        position = len(args.controls) - 1 - index
        values = [(cycle, phase, bits[position]) for cycle, phase, bits in samples]
        known = [(cycle, phase) for cycle, phase, value in values if value in "01"]
        unknown = [(cycle, phase, bits[position]) for cycle, phase, bits in judged if bits[position] not in "01"]
        first = "%d %s" % known[0] if known else "never"
        if unknown:
            failures += 1
            cycle, phase, value = unknown[0]
            result = "FAIL known.%s %s at cycle %d %s edge" % (control, value, cycle, phase)
        else:
            result = "PASS known.%s" % control
        print("%-16s %12s %10d  %s" % (control, first, len(unknown), result))
    print("%s controls %d outputs checked at %d samples from the last reset edge"
          % ("FAIL" if failures else "PASS", len(args.controls), len(judged)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
