#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist.py   netlist change of a functional ECO
# ----------------------------------------------------------------------------
"""Finds the registers, outputs and macro inputs whose logic differs between a
routed netlist and the synthesis of the patched RTL, and writes the edits that
make the routed netlist match.

Both netlists are simulated from the same random values of their register
outputs, inputs and macro outputs: 32,768 patterns in 64 groups, in each of
which every input has a density of ones of its own.
A point whose signature differs has changed. A changed point's new logic is
copied from the synthesis netlist gate by gate, down to nets whose signature
the routed netlist already holds, which are reused, so that only logic with a
new function is added. Gates of the routed netlist left without loads are
removed.

    eco_netlist.py diff --routed final.v --def final.def --new synth.v --lib L ... --out DIR
    eco_netlist.py compare --routed eco.v --new synth.v --lib L ...

diff writes DIR/edits.tcl (the database edits), DIR/change.rpt (the netlist
difference) and DIR/change.json. compare exits 1 if any point differs.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

CHUNK = 512
CHUNKS = 64
WIDTH = CHUNK * CHUNKS
MASK = (1 << WIDTH) - 1
RARE = 48

# Ports held in functional mode
FUNCTIONAL_HOLD = {"scan_en": 0, "test_mode": 0}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.area = 0.0


def liberty_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![A-Za-z0-9_'])1(?![A-Za-z0-9_'])", "v['__one']", text)
    return text.strip()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\b(ff|ff_bank|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth:
                    brace = body.find("{", position)
                    close = body.find("}", position)
                    if brace != -1 and brace < close:
                        depth += 1
                        position = brace + 1
                    else:
                        depth -= 1
                        position = close + 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for output, function in cell.outputs.items():
                if function is None or cell.sequential:
                    continue
                if re.search(r"[A-Za-z_]", function) and not set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)) <= set(cell.inputs):
                    cell.sequential = True
            cell.compiled = {}
            if not cell.sequential:
                for output, function in cell.outputs.items():
                    if function is None:
                        continue
                    cell.compiled[output] = compile(liberty_expression(function), name, "eval")
            cells.setdefault(name, cell)
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|#|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.insts = {}
        self.order = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            fail(f"read {path}: expected '{value}' at token {position}, found '{tokens[position]}'")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        high = int(tokens[position]); position += 1
        expect(":")
        low = int(tokens[position]); position += 1
        expect("]")
        return high, low

    def read_net():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                parts.extend(read_net())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return parts
        if re.match(r"\d+'[bB]", token):
            position += 1
            value = token.split("'")[1][1:]
            return [f"1'b{bit}" for bit in value]
        name = unescape(token)
        position += 1
        if position < count and tokens[position] == "[":
            position += 1
            high = int(tokens[position]); position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position]); position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in netlist.buses:
            return netlist.bits(name)
        return [name]

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.module = unescape(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = read_range() if tokens[position] == "[" else None
            while True:
                name = unescape(tokens[position]); position += 1
                if span:
                    netlist.buses[name] = span
                if token != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            fail(f"read {path}: assign statements are not read")
        else:
            master = token
            position += 1
            if tokens[position] == "#":
                fail(f"read {path}: parameters on {master} are not read")
            name = unescape(tokens[position]); position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]; position += 1
                expect("(")
                nets = [] if tokens[position] == ")" else read_net()
                expect(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.insts[name] = (master, pins)
            netlist.order.append(name)
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def leaf_value(key):
    """Each chunk of patterns gives the leaf a density of ones of its own,
    from 1/16 to 15/16, so that conditions that need many inputs at 0 and
    others at 1 at once (an address decode, say) still occur."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for chunk in range(CHUNKS):
        density = generator.randrange(5)
        if density == 0:
            bits = generator.getrandbits(CHUNK)
        elif density <= 2:
            bits = generator.getrandbits(CHUNK) & generator.getrandbits(CHUNK)
            if density == 2:
                bits &= generator.getrandbits(CHUNK) & generator.getrandbits(CHUNK)
        else:
            bits = generator.getrandbits(CHUNK) | generator.getrandbits(CHUNK)
            if density == 4:
                bits |= generator.getrandbits(CHUNK) | generator.getrandbits(CHUNK)
        value |= bits << (chunk * CHUNK)
    return value


def register_name(instance):
    return instance.split("$_")[0] if "$_" in instance else instance


class Model:
    """Net drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.macros = set()
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                self.macros.add(name)
            elif cell.sequential and any(p in pins for p in ("D",)) and "CLK" in pins:
                self.registers[register_name(name)] = name
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                base = pin.split("[")[0]
                if cell is not None and base in cell.outputs:
                    self.driver[net] = (name, pin)
                elif cell is None and self.macro_output(master, pin, net):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.values = {}

    def macro_output(self, master, pin, net):
        # A macro pin drives its net unless another cell or an input port does
        return False

    def leaf_key(self, net):
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            if pin is None:
                return f"undriven:{net}"
            return f"port:{pin}"
        master = self.netlist.insts[inst][0]
        cell = self.cells.get(master)
        if cell is None or cell.sequential:
            if cell is not None and "CLK" in self.netlist.insts[inst][1] and "D" in self.netlist.insts[inst][1]:
                return f"reg:{register_name(inst)}:{pin}"
            return f"cell:{inst}:{pin}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key.startswith("port:") and key[5:] in FUNCTIONAL_HOLD:
                    self.values[current] = MASK if FUNCTIONAL_HOLD[key[5:]] else 0
                else:
                    self.values[current] = leaf_value(key)
                continue
            inst, pin = self.driver[current]
            master, pins = self.netlist.insts[inst]
            cell = self.cells[master]
            if not expanded:
                if current in visiting:
                    fail(f"combinational loop through {current}")
                visiting.add(current)
                stack.append((current, True))
                for p in cell.inputs:
                    if p in pins and pins[p] not in self.values and not pins[p].startswith("1'b"):
                        stack.append((pins[p], False))
                continue
            visiting.discard(current)
            inputs = {"__one": MASK}
            for p in cell.inputs:
                source = pins.get(p)
                if source is None or source == "1'b0":
                    inputs[p] = 0
                elif source == "1'b1":
                    inputs[p] = MASK
                else:
                    inputs[p] = self.values[source]
            for output, code in cell.compiled.items():
                if output in pins:
                    self.values[pins[output]] = eval(code, {}, {"v": inputs}) & MASK
            if current not in self.values:
                fail(f"net {current} has no value")
        return self.values[net]

    def points(self):
        """Compared points: register inputs, outputs and macro inputs."""
        points = {}
        for register, inst in self.registers.items():
            master, pins = self.netlist.insts[inst]
            for pin in ("D", "SETN", "RESETN"):
                if pin in pins:
                    points[f"reg:{register}:{pin}"] = (inst, pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[f"out:{port}"] = (None, port)
        for inst in self.macros:
            master, pins = self.netlist.insts[inst]
            for pin, net in pins.items():
                if self.driver.get(net, (None, None))[0] != inst:
                    points[f"macro:{inst}:{pin}"] = (inst, pin)
        return points

    def point_net(self, point):
        inst, pin = point
        if inst is None:
            return pin
        return self.netlist.insts[inst][1].get(pin)


def fix_macro_directions(model, macro_pins):
    """Macro pins named as outputs in the views drive their nets."""
    for inst in model.macros:
        master, pins = model.netlist.insts[inst]
        for pin, net in pins.items():
            if pin.split("[")[0] in macro_pins.get(master, set()):
                model.driver[net] = (inst, pin)
                model.loads[net] = [load for load in model.loads[net] if load != (inst, pin)]


def read_macro_outputs(paths, sizes=None):
    outputs = defaultdict(set)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro and sizes is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT") and macro and pin:
                outputs[macro].add(pin.split("[")[0])
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return outputs


def build(path, cells, macro_outputs):
    model = Model(read_verilog(path), cells)
    fix_macro_directions(model, macro_outputs)
    return model


def differing(old, new):
    old_points = old.points()
    new_points = new.points()
    changed = []
    for point in sorted(new_points):
        if point not in old_points:
            continue
        old_net = old.point_net(old_points[point])
        new_net = new.point_net(new_points[point])
        if old_net is None or new_net is None:
            changed.append(point)
            continue
        if old.value(old_net) != new.value(new_net):
            changed.append(point)
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    return changed, added, removed


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_def_locations(path, fill=None):
    locations = {}
    units = 1000
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section == "components" and line.lstrip().startswith("-"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    location = (int(match.group(3)) / units, int(match.group(4)) / units)
                    if fill is not None and match.group(2).startswith("FILLER"):
                        fill.append((name, match.group(2), location))
                    else:
                        locations[name] = location
    return locations


# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
def tcl_quote(name):
    return "{" + name + "}"


def make_eco(old, new, changed, added_registers, locations, clock_nets, prefix, exact=()):
    """Returns the new cells, the rewired pins and the removed cells."""
    index = defaultdict(list)
    for net, (inst, pin) in old.driver.items():
        if inst is None:
            continue
        value = old.value(net)
        ones = bin(value).count("1")
        if ones < RARE or ones > WIDTH - RARE:
            continue
        master = old.netlist.insts[inst][0]
        if "clk" in net.lower() and master.startswith(("BUF", "CKINV", "INV", "ICG")):
            continue
        index[value].append(net)
    # An input port's own net feeds only its port buffers (the input buffer
    # and the hold buffers before it), so new loads take the net at the end
    # of that chain, as the logic that they join does, and never the port
    def buffered(port):
        net = port
        seen = set()
        while net not in seen:
            seen.add(net)
            loads = old.loads.get(net, [])
            if len(loads) != 1:
                break
            inst = loads[0][0]
            master, pins = old.netlist.insts[inst]
            if not master.startswith("BUFx"):
                break
            outputs = [n for q, n in pins.items() if q.split("[")[0] in old.cells[master].outputs]
            if len(outputs) != 1 or not old.loads.get(outputs[0]):
                break
            net = outputs[0]
        if net == port and old.loads.get(port):
            fail(f"input port {port} meets logic with no buffer in the routed netlist")
        return net

    inputs = {port for port, direction in old.netlist.ports.items() if direction == "input"}

    created = {}
    new_cells = []
    new_nets = []
    connections = []
    counter = [0]

    def location_of_net(net):
        inst = old.driver.get(net, (None, None))[0]
        return locations.get(inst)

    def realize(net, near, strict=False):
        memo = created_strict if strict else created_loose
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            fail("a constant reaches the change; ties are not handled")
        value = new.value(net)
        ones = bin(value).count("1")
        candidates = index.get(value, []) if RARE <= ones <= WIDTH - RARE else []
        candidates = [c for c in candidates if c not in values_changed]
        if strict:
            # Only leaves are taken from the routed netlist, by name
            candidates = []
        key = new.leaf_key(net)
        if key is not None and key.startswith("port:"):
            if key[5:] not in inputs:
                fail(f"port {key[5:]} of the new netlist is not an input of the routed netlist")
            best = buffered(key[5:])
            memo[net] = best
            used.add(best)
            return best
        if key is not None and key.startswith("reg:"):
            register = key.split(":")[1]
            if register in old.registers:
                inst = old.registers[register]
                pin = key.split(":")[2]
                target = old.netlist.insts[inst][1].get(pin)
                if target is None:
                    counter[0] += 1
                    target = f"{prefix}_net_{counter[0]}"
                    new_nets.append(target)
                    connections.append((inst, pin, target))
                memo[net] = target
                used.add(target)
                return target
            if net not in created_loose:
                created_loose[net] = realize_register(register)
            memo[net] = created_loose[net]
            return memo[net]
        if candidates:
            best = min(candidates, key=lambda n: distance(location_of_net(n), near))
            memo[net] = best
            used.add(best)
            return best
        if key is not None:
            fail(f"net {net} of the new netlist is a leaf ({key}) that the routed netlist lacks")
        inst, pin = new.driver[net]
        master, pins = new.netlist.insts[inst]
        counter[0] += 1
        cell_name = f"{prefix}_{counter[0]}"
        net_name = f"{prefix}_net_{counter[0]}"
        memo[net] = net_name
        new_nets.append(net_name)
        cell = {"name": cell_name, "master": master, "pins": {}, "near": near, "from": inst}
        new_cells.append(cell)
        cell["pins"][pin] = net_name
        for input_pin in new.cells[master].inputs:
            if input_pin in pins:
                cell["pins"][input_pin] = realize(pins[input_pin], near, strict)
        return net_name

    def realize_register(register):
        inst = new.registers[register]
        master, pins = new.netlist.insts[inst]
        counter[0] += 1
        net_name = f"{prefix}_net_{counter[0]}"
        cell = {"name": inst, "master": master, "pins": {}, "near": None, "from": inst}
        new_cells.append(cell)
        new_nets.append(net_name)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in new.cells[master].outputs:
                created[net] = net_name
                cell["pins"][pin] = net_name
        if register not in clock_nets:
            fail(f"no existing register named for the clock of new register {register}")
        like = old.registers.get(clock_nets[register])
        if like is None:
            fail(f"register {clock_nets[register]} is not in the routed netlist")
        cell["pins"]["CLK"] = old.netlist.insts[like][1]["CLK"]
        cell["near"] = locations.get(like)
        deferred.append((cell, pins))
        return net_name

    deferred = []

    def distance(a, b):
        if a is None or b is None:
            return 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def output_function(model, inst):
        master, pins = model.netlist.insts[inst]
        cell = model.cells.get(master)
        if cell is None or cell.sequential or len(cell.outputs) != 1:
            return None
        return list(cell.outputs.values())[0]

    def single_load(net):
        return len(old.loads.get(net, [])) == 1 and net not in old.netlist.ports

    def rectify(old_net, new_net, near, depth=0):
        """Rewires the inputs of the gate behind old_net so that it computes
        new_net's function, where both gates have the same function and the
        old gate feeds nothing else; buffers in between are kept."""
        if depth > 3 or new_net not in new.driver or new.leaf_key(new_net) is not None:
            return False
        chain = [old_net]
        current = old_net
        while True:
            inst = old.driver.get(current, (None, None))[0]
            if inst is None or not single_load(current) or current in used:
                return False
            if output_function(old, inst) == "A" and output_function(new, new.driver[new_net][0]) != "A":
                current = old.netlist.insts[inst][1]["A"]
                chain.append(current)
                continue
            break
        old_gate = old.driver[current][0]
        new_gate = new.driver[new_net][0]
        function = output_function(old, old_gate)
        if function is None or function != output_function(new, new_gate):
            return False
        old_pins = old.netlist.insts[old_gate][1]
        new_pins = new.netlist.insts[new_gate][1]
        master = new.netlist.insts[new_gate][0]
        for pin in new.cells[master].inputs:
            if pin not in new_pins or pin not in old_pins:
                return False
        location = locations.get(old_gate, near)
        present = {old.value(old_pins[pin]): old_pins[pin] for pin in new.cells[master].inputs}
        for pin in new.cells[master].inputs:
            old_input = old_pins[pin]
            new_input = new_pins[pin]
            wanted = new.value(new_input)
            if old.value(old_input) == wanted:
                continue
            if single_load(old_input) and rectify(old_input, new_input, location, depth + 1):
                continue
            # An input that the gate already has, on another pin, keeps its
            # own net and whatever buffers it has
            if wanted in present:
                connections.append((old_gate, pin, present[wanted]))
                continue
            connections.append((old_gate, pin, realize(new_input, location)))
        for net in chain:
            values_changed.add(net)
        created[new_net] = old_net
        return True

    values_changed = set()
    used = set()
    created_strict = {}
    created_loose = created
    new_points = new.points()
    old_points = old.points()
    for point in changed:
        old_inst, pin = old_points[point]
        near = locations.get(old_inst) if old_inst else None
        new_net = new.point_net(new_points[point])
        old_net = old.point_net(old_points[point])
        if point in exact:
            connections.append((old_inst, pin, realize(new_net, near, strict=True)))
            continue
        if old_net is not None and rectify(old_net, new_net, near):
            continue
        target = realize(new_net, near)
        connections.append((old_inst, pin, target))
    for register in added_registers:
        if register in old.registers:
            continue
        if not any(c["name"] == new.registers[register] for c in new_cells):
            realize_register(register)
    while deferred:
        cell, pins = deferred.pop(0)
        loads = [c for c in new_cells if any(v in cell["pins"].values() for v in c["pins"].values())]
        near = cell["near"]
        for pin in new.cells[cell["master"]].inputs:
            if pin in pins and pin != "CLK":
                cell["pins"][pin] = realize(pins[pin], near)
    return new_cells, new_nets, connections


def dead_cells(old, connections, live):
    """Cells of the routed netlist left without loads by the rewiring; nets
    in live gain loads and stay."""
    removed_loads = defaultdict(set)
    for inst, pin, target in connections:
        net = old.netlist.insts[inst][1].get(pin) if inst else None
        if net is not None:
            removed_loads[net].add((inst, pin))
    dead = set()
    queue = list(removed_loads)
    live_loads = {}
    while queue:
        net = queue.pop()
        loads = [l for l in old.loads.get(net, []) if l not in removed_loads[net] and l[0] not in dead]
        if loads or net in old.netlist.ports or net in live:
            continue
        inst = old.driver.get(net, (None, None))[0]
        if inst is None or inst in dead:
            continue
        master, pins = old.netlist.insts[inst]
        cell = old.cells.get(master)
        if cell is None or cell.sequential:
            continue
        outputs = [n for p, n in pins.items() if p in cell.outputs]
        if any([l for l in old.loads.get(n, []) if l not in removed_loads[n] and l[0] not in dead] for n in outputs):
            continue
        if any(n in live for n in outputs):
            continue
        dead.add(inst)
        for p, n in pins.items():
            if p in cell.inputs:
                removed_loads[n].add((inst, p))
                queue.append(n)
    return dead


def rename_registers(routed_path, new_path, out_path):
    """Writes the synthesis netlist with each register instance named as its
    partner in the routed netlist, so that a register-by-register proof
    pairs them by name. Synthesis of the patched RTL names some registers
    with another suffix (a reset taken as data is no longer a reset), and
    nothing else changes."""
    routed = {}
    pattern = re.compile(r"^\s*\S+\s+\\?(\S+\$_\S+)\s+\(")
    with open(routed_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                routed[register_name(match.group(1))] = match.group(1)
    renamed = 0
    with open(new_path) as source, open(out_path, "w") as target:
        target.write(f"// Generated by scripts/eco_netlist.py from {new_path}: registers named as in {routed_path}\n")
        for line in source:
            match = pattern.match(line)
            if match:
                name = match.group(1)
                partner = routed.get(register_name(name))
                if partner is not None and partner != name:
                    line = line.replace("\\" + name + " ", "\\" + partner + " ", 1)
                    renamed += 1
            target.write(line)
    print(f"{renamed} register instances renamed as in the routed netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["diff", "compare", "rename"])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--window", type=float, default=2.0,
                        help="fill is removed this far beside each new cell, and a row above and below")
    parser.add_argument("--out")
    parser.add_argument("--clock-like", nargs="*", default=[],
                        help="NEW=OLD: a new register takes the leaf clock net of routed register OLD")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--exact", nargs="*", default=[],
                        help="changed points whose logic is copied whole, with only registers and inputs "
                             "taken from the routed netlist")
    args = parser.parse_args()

    if args.mode == "rename":
        rename_registers(args.routed, args.new, args.out)
        return

    cells = read_liberty(args.lib)
    sizes = {}
    macro_outputs = read_macro_outputs(args.lef, sizes)
    read_macro_outputs(args.cell_lef, sizes)
    old = build(args.routed, cells, macro_outputs)
    new = build(args.new, cells, macro_outputs)
    changed, added, removed = differing(old, new)
    added_registers = sorted({p.split(":")[1] for p in added if p.startswith("reg:")})

    if args.mode == "compare":
        # A set or clear pin that the synthesis register lacks must be tied
        # inactive in the routed one
        held = []
        for point in removed:
            kind, register, pin = point.split(":")
            if kind == "reg" and pin in ("SETN", "RESETN") and register in new.registers:
                net = old.point_net(old.points()[point])
                if net is not None and old.value(net) == MASK:
                    held.append(point)
        removed = [point for point in removed if point not in held]
        for point in held:
            print(f"note {point} is tied inactive")
        for point in changed:
            print(f"FAIL differs {point}")
        for point in added:
            print(f"FAIL only in the synthesis netlist {point}")
        for point in removed:
            print(f"FAIL only in the routed netlist {point}")
        compared = len(set(old.points()) & set(new.points()))
        if changed or added or removed:
            print(f"FAIL {len(changed)} of {compared} points differ, {len(added)} added, {len(removed)} removed")
            sys.exit(1)
        print(f"PASS {compared} points agree over {WIDTH} random patterns")
        return

    # Set and clear pins that the new registers lack are tied inactive, to
    # the tie net of the register's own set pin
    released = []
    for point in removed:
        kind, register, pin = point.split(":")
        if kind != "reg" or pin not in ("SETN", "RESETN") or register not in new.registers:
            fail(f"point only in the routed netlist: {point}")
        inst = old.registers[register]
        tie = old.netlist.insts[inst][1].get("SETN")
        if tie is None or old.value(tie) != MASK:
            fail(f"no inactive tie net beside {inst}")
        released.append((inst, pin, tie))
    fill = []
    locations = read_def_locations(args.def_file, fill)
    clock_nets = dict(item.split("=", 1) for item in args.clock_like)

    unknown = [point for point in args.exact if point not in changed]
    if unknown:
        fail(f"exact points that are not changed points: {' '.join(unknown)}")
    new_cells, new_nets, connections = make_eco(old, new, changed, added_registers, locations, clock_nets,
                                                args.prefix, set(args.exact))
    connections.extend(item for item in released if item[1] != "SETN")
    live = {target for _, _, target in connections}
    for cell in new_cells:
        live.update(cell["pins"].values())
    dead = dead_cells(old, connections, live)

    # Place each new cell at the mean of the cells that it connects to
    placed = {}
    for _ in range(4):
        for cell in new_cells:
            points = []
            for pin, net in cell["pins"].items():
                if pin == "CLK":
                    continue
                driver = old.driver.get(net, (None, None))[0]
                if driver in locations and driver not in dead:
                    points.append(locations[driver])
                for load, _ in old.loads.get(net, []):
                    if load in locations and load not in dead:
                        points.append(locations[load])
                for other in new_cells:
                    if other is not cell and other["name"] in placed and net in other["pins"].values():
                        points.append(placed[other["name"]])
            for inst, pin, target in connections:
                if target in cell["pins"].values() and inst in locations:
                    points.append(locations[inst])
            if not points and cell["near"]:
                points.append(cell["near"])
            if points:
                placed[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for cell in new_cells:
        if cell["name"] not in placed:
            fail(f"no place for new cell {cell['name']}")

    # Fill within a window of each new cell's place
    row = 0.27
    buckets = defaultdict(list)
    for name, master, (x, y) in fill:
        buckets[(int(x // 2), round(y / row))].append((name, master, x, y))
    fill_removed = set()
    for cell in new_cells:
        x, y = placed[cell["name"]]
        width = sizes.get(cell["master"], (1.0, row))[0]
        x0, x1 = x - args.window, x + width + args.window
        y0, y1 = y - row, y + 2 * row
        for bx in range(int(x0 // 2) - 1, int(x1 // 2) + 1):
            for by in range(round(y0 / row) - 1, round(y1 / row) + 2):
                for name, master, fx, fy in buckets.get((bx, by), []):
                    fill_width = sizes.get(master, (0.054, row))[0]
                    if fx + fill_width > x0 and fx < x1 and fy + row > y0 and fy < y1:
                        fill_removed.add(name)

    with open(f"{args.out}/edits.tcl", "w") as tcl:
        tcl.write("# Generated by scripts/eco_netlist.py: database edits of the ECO\n")
        tcl.write(f"# routed netlist {args.routed}, synthesis netlist {args.new}\n\n")
        for net in new_nets:
            tcl.write(f"eco_net {tcl_quote(net)}\n")
        for cell in new_cells:
            x, y = placed[cell["name"]]
            tcl.write(f"eco_cell {tcl_quote(cell['name'])} {cell['master']} {x:.3f} {y:.3f}\n")
            for pin, net in sorted(cell["pins"].items()):
                tcl.write(f"eco_connect {tcl_quote(cell['name'])} {pin} {tcl_quote(net)}\n")
        for inst, pin, target in connections:
            if inst is None:
                fail(f"output port {pin} changes; port rewiring is not handled")
            tcl.write(f"eco_reconnect {tcl_quote(inst)} {pin} {tcl_quote(target)}\n")
        for inst in sorted(dead):
            tcl.write(f"eco_remove {tcl_quote(inst)}\n")
        for name in sorted(fill_removed):
            tcl.write(f"eco_remove_fill {tcl_quote(name)}\n")

    report = {
        "changed": changed,
        "added": added,
        "new_cells": [{k: v for k, v in c.items() if k != "near"} for c in new_cells],
        "removed_cells": sorted(dead),
        "removed_fill": sorted(fill_removed),
        "rewired": [[i, p, t] for i, p, t in connections],
    }
    with open(f"{args.out}/change.json", "w") as handle:
        json.dump(report, handle, indent=1)
    with open(f"{args.out}/change.rpt", "w") as handle:
        handle.write(f"points compared        {len(set(old.points()) & set(new.points()))}\n")
        handle.write(f"points changed         {len(changed)}\n")
        handle.write(f"registers added        {len(added_registers)}\n")
        handle.write(f"logic cells added      {len(new_cells)}\n")
        handle.write(f"logic cells removed    {len(dead)}\n")
        handle.write(f"pins rewired           {len(connections)}\n")
        handle.write(f"fill cells removed     {len(fill_removed)}\n\n")
        for point in changed:
            handle.write(f"changed  {point}\n")
        for register in added_registers:
            handle.write(f"added    reg:{register}\n")
        for cell in new_cells:
            handle.write(f"new      {cell['name']:<40} {cell['master']:<28} for {cell['from']}\n")
        removed_masters = defaultdict(int)
        for inst in dead:
            removed_masters[old.netlist.insts[inst][0]] += 1
        for master, number in sorted(removed_masters.items()):
            handle.write(f"removed  {number:4d} {master}\n")
    print(open(f"{args.out}/change.rpt").read().split("\n\n")[0])


if __name__ == "__main__":
    main()
