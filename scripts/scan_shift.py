#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py   scan chain trace and shift simulation of a netlist
# ------------------------------------------------------------------------------
"""Trace every scan chain of a routed netlist from scan_in[i] to scan_out[i],
then shift a walking and a random pattern through all chains at once in the
simulator and compare each scan_out with its scan_in, delayed by the traced
length and inverted as the traced number of inversions gives.

Every check prints PASS or FAIL with its key, and the script exits with 1 on
any FAIL, on a netlist or report that it cannot read and on a simulator
error, time-out or output that it cannot parse.
"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import sim_run  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
MAX_BUFFER_DEPTH = 64
WALK_PERIOD = 23


class TraceError(Exception):
    pass


def plain(name):
    """Instance name without escapes, as the chains report writes it unescaped."""
    return name.lstrip("\\").replace("\\", "")


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.index = {}
        self.summary = {}
        self.visited = {}

    def sinks(self, module):
        if module.name in self.index:
            return self.index[module.name]
        sinks = {}
        for number, (cell, _, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(cell):
                wanted = ["SI"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                wanted = ["A"]
            elif cell in self.modules:
                wanted = [self.scan_in] if self.scan_in in pins else []
            else:
                continue
            for pin in wanted:
                for bit, net in enumerate(pins.get(pin, [])):
                    sinks.setdefault(net, []).append((number, pin, bit))
        for left, right in module.assigns:
            sinks.setdefault(right, []).append((None, left, 0))
        self.index[module.name] = sinks
        return sinks

    def next_link(self, module, net):
        """Endpoints reached from NET through buffers and inverters."""
        sinks = self.sinks(module)
        outputs = set(module.bits(self.scan_out))
        found, queue, seen = [], [(net, 0, 0)], set()
        while queue:
            current, parity, depth = queue.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if current in outputs:
                found.append(("port", current, parity))
            for number, pin, bit in sinks.get(current, []):
                if number is None:
                    queue.append((pin, parity, depth + 1))
                    continue
                cell, _, pins = module.instances[number]
                if SCAN_FLOP.match(cell):
                    found.append(("flop", number, parity))
                elif cell in self.modules:
                    found.append(("block", (number, bit), parity))
                elif depth < MAX_BUFFER_DEPTH:
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        queue.append((output, parity ^ bool(INVERTER.match(cell)), depth + 1))
        return found

    def block(self, cell, bit):
        """Length, inversions, flops and output bit of a block's chain from scan_in bit BIT."""
        key = (cell, bit)
        if key not in self.summary:
            module = self.modules[cell]
            start = list(reversed(module.bits(self.scan_in)))[bit]
            self.summary[key] = self.trace(module, start)
        return self.summary[key]

    def trace(self, module, start):
        flops, parity, net = [], 0, start
        visited = self.visited.setdefault(module.name, set())
        while True:
            found = self.next_link(module, net)
            if len(found) != 1:
                where = flops[-1] if flops else start
                kinds = ", ".join("%s %s" % (kind, plain(str(item)) if kind != "flop"
                                              else plain(module.instances[item][1]))
                                  for kind, item, _ in found[:4])
                raise TraceError("after %s (%d flops) the scan path reaches %d endpoints%s"
                                 % (where, len(flops), len(found), ": " + kinds if kinds else ""))
            kind, item, link_parity = found[0]
            parity ^= link_parity
            if kind == "port":
                return {"end": item, "flops": flops, "inversions": parity}
            if kind == "flop":
                cell, name, pins = module.instances[item]
                if item in visited:
                    raise TraceError("flop %s is reached twice" % plain(name))
                visited.add(item)
                flops.append(plain(name))
                if "QN" in pins:
                    parity ^= 1
                    net = pins["QN"][0]
                else:
                    net = pins["Q"][0]
                continue
            number, bit = item
            cell, name, pins = module.instances[number]
            inner = self.modules[cell]
            width = len(inner.bits(self.scan_in))
            inner_bit = width - 1 - bit
            chain = self.block(cell, inner_bit)
            flops += ["%s/%s" % (plain(name), flop) for flop in chain["flops"]]
            parity ^= chain["inversions"]
            out_bits = inner.bits(self.scan_out)
            if len(pins.get(self.scan_out, [])) != len(out_bits) or len(pins[self.scan_in]) != width:
                raise TraceError("%s: scan ports of %s not fully connected" % (plain(name), cell))
            net = pins[self.scan_out][out_bits.index(chain["end"])]


def scan_flops(module):
    return {number for number, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)}


# ------------------------------------------------------------------------------
# Chains report of the stitcher
# ------------------------------------------------------------------------------
def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Chain"):
        raise ValueError("%s: no chain table" % path)
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "Total":
            continue
        if len(fields) != 5 or not fields[0].isdigit():
            raise ValueError("%s: line not understood: %s" % (path, line))
        chains[int(fields[0])] = {"flops": int(fields[1]), "first": plain(fields[3]),
                                  "last": plain(fields[4])}
    if not chains:
        raise ValueError("%s: no chains" % path)
    return chains


# ------------------------------------------------------------------------------
# Bad netlists
# ------------------------------------------------------------------------------
def set_pin(text, instance, pin, net):
    """Point one pin of one instance at NET in the netlist text."""
    start = text.find(" %s " % instance)
    if start < 0 or text.find(" %s " % instance, start + 1) >= 0:
        raise ValueError("instance %s not found once" % instance)
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\(\s*[^)]*\)" % pin, ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise ValueError("pin %s of %s not found once" % (pin, instance))
    return text[:start] + changed + text[end:]


def mutate(netlist_path, module, chains, spec, out_path):
    with open(netlist_path) as handle:
        text = handle.read()
    by_name = {plain(name): (name, pins) for _, name, pins in module.instances}

    def flop(link):
        chain, position = link
        name = chains[chain]["flops"][position]
        return by_name[name]

    if spec["kind"] == "swap":
        (first, first_pins), (second, second_pins) = flop(spec["links"][0]), flop(spec["links"][1])
        text = set_pin(text, first, "SI", second_pins["SI"][0])
        text = set_pin(text, second, "SI", first_pins["SI"][0])
    elif spec["kind"] == "cut":
        name, _ = flop(spec["link"])
        text = set_pin(text, name, "SI", "1'b0")
    else:
        raise ValueError("mutation %s unknown" % spec["kind"])
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
def patterns(chain_count, window, cycles, seed):
    """Stimulus by cycle, one string of bits by chain: a walking one, then random bits."""
    draw = random.Random(seed)
    streams = []
    for chain in range(chain_count):
        walk = [int((cycle + chain) % WALK_PERIOD == 0) for cycle in range(window)]
        rest = [draw.randint(0, 1) for _ in range(cycles - window)]
        streams.append(walk + rest)
    return streams


def write_bench(path, top, module, args, streams, cycles):
    width = len(streams)
    inputs = [port for port in module.ports if module.direction[port] == "input"]
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    driven = {clock: "clk" for clock in args.clock}
    driven.update({name: "1'b%s" % value for name, value in args.hold})
    driven[args.scan_in] = "scan_in"
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             "  localparam int CYCLES = %d;" % cycles,
             "  logic clk = 1'b0;",
             "  logic [%d:0] scan_in;" % (width - 1),
             "  wire  [%d:0] scan_out;" % (width - 1),
             "  logic [%d:0] stimulus [CYCLES];" % (width - 1),
             "",
             "  %s dut (" % top,
             sim_run.connections(inputs, outputs, driven, {args.scan_out: "scan_out"}),
             "  );",
             "",
             "  initial begin"]
    for cycle in range(cycles):
        bits = "".join(str(streams[chain][cycle]) for chain in reversed(range(width)))
        lines.append("    stimulus[%d] = %d'b%s;" % (cycle, width, bits))
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              "      #4 $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "      #1 clk = 1'b1;",
              "      #5 clk = 1'b0;",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_shifts(log, width, cycles):
    samples = {}
    ended = False
    for line in log.splitlines():
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or len(fields[2]) != width:
                raise ValueError("simulator line not understood: %s" % line)
            samples[int(fields[1])] = fields[2].lower()
    if not ended or sorted(samples) != list(range(cycles)):
        raise ValueError("simulator output incomplete (%d of %d cycles, end %s)"
                         % (len(samples), cycles, "seen" if ended else "missing"))
    return [[samples[cycle][width - 1 - chain] for cycle in range(cycles)] for chain in range(width)]


def measure(stream, observed, window):
    """Cycles until scan_out first holds a known value, and the check of every
    later cycle against the input that many cycles earlier."""
    known = [index for index, value in enumerate(observed) if value in "01"]
    if not known:
        return None, None, "scan_out never known"
    length = known[0]
    if length == 0:
        return 0, None, "scan_out known before any shift"
    unknown = [index for index in range(length, len(observed)) if observed[index] not in "01"]
    if unknown:
        return length, None, "scan_out unknown again at cycle %d" % unknown[0]
    inverted = int(observed[length]) ^ stream[0]
    wrong = [index for index in range(length, len(observed))
             if int(observed[index]) != stream[index - length] ^ inverted]
    if wrong:
        return length, inverted, "%d cycles differ from scan_in, first at cycle %d" % (len(wrong), wrong[0])
    if len(observed) - length < 2 * window:
        return length, inverted, "both patterns not fully shifted out"
    return length, inverted, None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--report", help="chains report of the stitcher, compared chain by chain")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--simulate", required=True, help="simulator command, with {top} and {filelist}")
    parser.add_argument("--gate-options", default="")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], type=lambda text: text.split("="),
                        help="NAME=VALUE of an input held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--limit", type=int, default=250, help="most flops a chain may hold")
    parser.add_argument("--mutate", help="JSON spec of a bad netlist made from the first netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    def verdict(key, ok, text):
        print("%s %s %s" % ("PASS" if ok else "FAIL", key, text))
        if not ok:
            failures.append(key)

    # Netlist and chains
    try:
        for path in args.netlist:
            if not os.path.isfile(path):
                raise FileNotFoundError("netlist %s missing" % path)
        modules = gate_netlist.read(args.netlist)
        if args.top not in modules:
            raise gate_netlist.NetlistError("module %s not in %s" % (args.top, args.netlist[0]))
        if args.mutate:
            with open(args.mutate) as handle:
                spec = json.load(handle)
            good = Tracer(modules, args.scan_in, args.scan_out)
            top = modules[args.top]
            chains = [good.trace(top, start) for start in reversed(top.bits(args.scan_in))]
            bad_path = os.path.join(args.out, "bad_netlist.v")
            mutate(args.netlist[0], top, chains, spec, bad_path)
            print("NOTE bad netlist %s (%s)" % (bad_path, spec.get("note", spec["kind"])))
            args.netlist[0] = bad_path
            modules = gate_netlist.read(args.netlist)
        report = read_report(args.report) if args.report else None
    except (OSError, ValueError, KeyError, IndexError, TraceError, gate_netlist.NetlistError) as error:
        print("FAIL read %s" % error)
        return 1
    top = modules[args.top]
    if args.scan_in not in top.direction or args.scan_out not in top.direction:
        print("FAIL read %s has no %s or %s port" % (args.top, args.scan_in, args.scan_out))
        return 1
    inputs = list(reversed(top.bits(args.scan_in)))
    outputs = list(reversed(top.bits(args.scan_out)))
    if len(inputs) != len(outputs):
        print("FAIL read %s and %s differ in width" % (args.scan_in, args.scan_out))
        return 1
    chain_count = len(inputs)

    tracer = Tracer(modules, args.scan_in, args.scan_out)
    traced = {}
    for chain, start in enumerate(inputs):
        try:
            result = tracer.trace(top, start)
        except (TraceError, KeyError, IndexError, ValueError) as error:
            verdict("trace.%d" % chain, False, str(error))
            continue
        if result["end"] != outputs[chain]:
            verdict("trace.%d" % chain, False, "ends at %s" % result["end"])
            continue
        traced[chain] = result
    if len(traced) == chain_count:
        verdict("trace", True, "%d chains from %s to %s" % (chain_count, args.scan_in, args.scan_out))
    for name, module in modules.items():
        visited = tracer.visited.get(name, set())
        if name != args.top and not visited:
            continue
        left = scan_flops(module) - visited
        if left:
            example = plain(module.instances[min(left)][1])
            verdict("unchained.%s" % name, False, "%d scan flops on no chain, such as %s" % (len(left), example))

    # Shift simulation
    lengths = [len(chain["flops"]) for chain in traced.values()] + [args.limit]
    window = max(lengths) + 8
    cycles = 3 * window
    streams = patterns(chain_count, window, cycles, args.seed)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, top, args, streams, cycles)
    cells = {cell for module in modules.values() for cell, _, _ in module.instances}
    models = sim_run.kit_models(args.cell_models)
    wrappers = os.path.join(args.out, "cell_wrappers.v")
    try:
        gate_netlist.write_wrappers(cells, models, wrappers)
    except (OSError, gate_netlist.NetlistError) as error:
        print("FAIL read %s" % error)
        return 1
    files = models + [wrappers] + args.macro_models + args.netlist + [bench]
    code, log, seconds = sim_run.run(args.simulate, "scan_shift_tb", files, args.gate_options,
                                     args.out, args.timeout)
    print("NOTE simulation of %d cycles took %.0f s, log in %s" % (cycles, seconds, os.path.join(args.out, "sim.log")))
    if code != 0:
        verdict("simulate", False, "simulator exit %s" % ("time-out" if code is None else code))
        return 1
    try:
        observed = read_shifts(log, chain_count, cycles)
    except ValueError as error:
        verdict("simulate", False, str(error))
        return 1

    # Chains
    print("%-6s %7s %7s %9s %9s  %s" % ("Chain", "Traced", "Shifted", "Inverted", "Report", "Result"))
    for chain in range(chain_count):
        length, inverted, problem = measure(streams[chain], observed[chain], window)
        expected = traced.get(chain)
        text = []
        if problem:
            text.append(problem)
        if expected is None:
            text.append("no traced chain")
        else:
            if length != len(expected["flops"]):
                text.append("shifted %s, traced %d" % (length, len(expected["flops"])))
            if inverted is not None and inverted != expected["inversions"]:
                text.append("polarity differs from the %d traced inversions" % expected["inversions"])
        if length is not None and length > args.limit:
            text.append("over the limit of %d flops" % args.limit)
        row = report.get(chain) if report else None
        if report is not None:
            if row is None:
                text.append("not in the report")
            elif expected is not None:
                if row["flops"] != len(expected["flops"]):
                    text.append("report gives %d flops" % row["flops"])
                elif (row["first"], row["last"]) != (expected["flops"][0], expected["flops"][-1]):
                    text.append("ends differ from the report")
        print("%-6d %7s %7s %9s %9s  %s" % (
            chain, len(expected["flops"]) if expected else "-", length if length is not None else "-",
            {None: "-", 0: "no", 1: "yes"}[inverted], row["flops"] if row else "-",
            "; ".join(text) if text else "ok"))
        if text:
            failures.append("chain.%d" % chain)
    if report is not None and sorted(report) != list(range(chain_count)):
        verdict("report", False, "report lists %d chains, the netlist has %d" % (len(report), chain_count))

    shifted = [len(chain["flops"]) for chain in traced.values()]
    if shifted:
        print("NOTE longest chain %d flops, shortest %d, limit %d" % (max(shifted), min(shifted), args.limit))
    verdict("chains", not [key for key in failures if key.startswith("chain.")],
            "%d chains shifted a walking and a random pattern of %d cycles each" % (chain_count, window))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
