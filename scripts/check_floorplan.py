#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
"""Hold a placed level's DEF and the flow's settings to the floorplan and
scan targets of the Havenstone-VRS specification.

Every check prints PASS or FAIL with its key. The script exits with 1 on any
FAIL and on anything that it cannot read.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
SLICE_UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAX_SLICE_CHANNEL_UM = 12.0
ROUTING_LAYER = {"slice": "M6", "top": "M7"}
MAX_CHAIN_FLOPS = 250

BANK_CHANNEL_UM = (5.0, 7.0)
HOLD_ROOM_EXTRA_PCT = 15.0
HOLD_ROOM_STRIP_UM = 1.0
CLOCK_CORNER_UM = 15.0
RETURN_CORNER_UM = 20.0
RETURN_REGISTER_UM = 25.0
PLACE_TOLERANCE_UM = 1.0

KIT_LEFS = ["asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef",
            "fakeregfile_128x64.lef",
            "fakeram7_256x32.lef"]

# DEF orientation names of R0, MY, R180 and MX
UPRIGHT = {"N", "FN", "S", "FS"}
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters, layers):
    if not os.path.isfile(path):
        raise ReadError(f"no LEF {path}")
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) >= 2:
                layer = words[1]
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"size": None, "class": "", "site": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] == "":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if masters[name]["size"] is None:
                    raise ReadError(f"{path}: macro {name} has no SIZE")
                name = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS",
            "FILLS", "PINPROPERTIES", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
              "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


def tokens_of(path):
    if not os.path.isfile(path):
        raise ReadError(f"no DEF {path}")
    text = open(path).read()
    text = re.sub(r"(?m)#.*$", "", text)
    return re.findall(r'"[^"]*"|\S+', text)


def statements(tokens, start):
    """Statements from start up to the END that closes a section."""
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return index
        current.append(token)
        if token == ";":
            yield current
            current = []
        index += 1
    raise ReadError("a section has no END")


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.read(path)

    def um(self, value):
        return float(value) / self.units

    def read(self, path):
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
                break
            if token == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if token in SECTIONS:
                end = tokens.index(";", index)
                body = []
                generator = statements(tokens, end + 1)
                while True:
                    try:
                        body.append(next(generator))
                    except StopIteration as stop:
                        close = stop.value
                        break
                if tokens[close + 1] != token:
                    raise ReadError(f"section {token} closes as {tokens[close + 1]}")
                self.section(token, body)
                index = close + 2
                continue
            if token in STATEMENTS:
                end = tokens.index(";", index)
                self.statement(tokens[index:end])
                index = end + 1
                continue
            raise ReadError(f"unknown DEF statement {token}")
        if self.units is None or self.die is None:
            raise ReadError("DEF has no UNITS or DIEAREA")

    def statement(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = tuple(self.um(v) for v in (min(xs), min(ys), max(xs), max(ys)))
        elif words[0] == "ROW":
            site = words[2]
            x, y = self.um(words[3]), self.um(words[4])
            count = int(words[words.index("DO") + 1])
            step = self.um(words[words.index("STEP") + 1])
            self.rows.append((site, x, y, count, step))

    def section(self, name, body):
        for words in body:
            if words[0] != "-":
                raise ReadError(f"unread line in {name}: {' '.join(words[:6])}")
            if name == "COMPONENTS":
                self.component(words)
            elif name == "PINS":
                self.pin(words)
            elif name == "BLOCKAGES":
                self.blockage(words)
            elif name == "NETS":
                self.net(words)

    def component(self, words):
        entry = {"master": words[2], "place": None, "orient": None, "halo": None}
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                entry["place"] = (self.um(words[at + 2]), self.um(words[at + 3]))
                entry["orient"] = words[at + 5]
                entry["status"] = word
            elif word == "HALO":
                values = words[at + 1:at + 5]
                if values and values[0] == "SOFT":
                    values = words[at + 2:at + 6]
                entry["halo"] = tuple(self.um(v) for v in values)
        self.components[words[1]] = entry

    def pin(self, words):
        entry = {"net": None, "layer": None, "rect": None, "place": None,
                 "special": "SPECIAL" in words, "use": None, "direction": None}
        for at, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[at + 1]
            elif word == "USE":
                entry["use"] = words[at + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[at + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[at + 1]
                numbers = [words[at + 3], words[at + 4], words[at + 7], words[at + 8]]
                entry["rect"] = tuple(self.um(v) for v in numbers)
            elif word in ("PLACED", "FIXED", "COVER") and entry["place"] is None:
                entry["place"] = (self.um(words[at + 2]), self.um(words[at + 3]))
        self.pins[words[1]] = entry

    def blockage(self, words):
        if "PLACEMENT" not in words:
            return
        density = None
        if "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
        at = words.index("RECT")
        box = tuple(self.um(words[at + k]) for k in (2, 3, 6, 7))
        self.blockages.append({"box": box, "density": density})

    def net(self, words):
        connections = []
        layers = set()
        at = 2
        while at < len(words):
            if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
                continue
            if words[at] in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words):
                if words[at + 1] not in ("(",):
                    layers.add(words[at + 1])
            at += 1
        self.nets[words[1]] = {"connections": connections, "layers": layers}


# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------
def read_settings(path):
    """Literal 'set NAME VALUE' lines of a setup file and the files it
    sources from the flow's common folder."""
    if not os.path.isfile(path):
        raise ReadError(f"no settings {path}")
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        match = re.match(r"\s*source\s+\S*common/(\w+\.tcl)\s*$", line)
        if match:
            settings.update(read_settings(os.path.join(folder, "..", "common", match.group(1))))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "$" in match.group(2) or "[" in match.group(2):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ReadError(f"setting {name} is missing")
    value = settings[name]
    if kind is list:
        return value if isinstance(value, list) else [value]
    return kind(value)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, design, masters, layers):
        self.design = design
        self.masters = masters
        self.layers = layers
        for name, entry in design.components.items():
            if entry["master"] not in masters:
                raise ReadError(f"no LEF for master {entry['master']} of {name}")
            if entry["place"] is None:
                raise ReadError(f"component {name} is not placed")
        if not design.rows:
            raise ReadError("DEF has no rows")
        x0 = min(r[1] for r in design.rows)
        y0 = min(r[2] for r in design.rows)
        site_height = self.site_height()
        x1 = max(r[1] + r[3] * r[4] for r in design.rows)
        y1 = max(r[2] for r in design.rows) + site_height
        self.core = (x0, y0, x1, y1)

    def site_height(self):
        heights = [m["size"][1] for m in self.masters.values()
                   if m["class"].startswith("CORE") and m["size"]]
        return min(heights)

    def box(self, name):
        entry = self.design.components[name]
        width, height = self.masters[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["place"]
        return (x, y, x + width, y + height)

    def kind(self, name):
        master = self.masters[self.design.components[name]["master"]]
        if master["class"].startswith("BLOCK"):
            return "macro"
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            return "tap"
        return "cell"

    def of_master(self, master):
        found = [n for n, e in self.design.components.items() if e["master"] == master]
        return sorted(found, key=natural_key)

    def layer_index(self, layer):
        routing = [l for l in self.layers if re.fullmatch(r"M\d+", l)]
        if layer not in routing:
            raise ReadError(f"unknown layer {layer}")
        return routing.index(layer)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def grow(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, key, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {key}: {detail}")
        if not passed:
            self.failures += 1


def check_utilization(layout, settings, report, routed):
    target = setting(settings, "target_utilization", float) * 100.0
    report.result("utilization_target", abs(target - SLICE_UTILIZATION_PCT) < 1e-6,
                  f"flow aims at {target:.1f}%, the specification's {SLICE_UTILIZATION_PCT:.0f}%")
    growth = 1.0 if routed else setting(settings, "route_growth", float)
    sums = {"cell": 0.0, "tap": 0.0, "macro": 0.0}
    for name in layout.design.components:
        sums[layout.kind(name)] += area(layout.box(name))
    core = area(layout.core)
    estimate = 100.0 * (sums["cell"] * growth + sums["tap"] + sums["macro"]) / core
    report.result("utilization", abs(estimate - SLICE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{estimate:.1f}% ({'routed' if routed else f'cells x {growth:.2f}'}; "
                  f"cells {sums['cell']:.0f}, taps {sums['tap']:.0f}, macros {sums['macro']:.0f} "
                  f"over core {core:.0f} um2), target {SLICE_UTILIZATION_PCT:.0f} "
                  f"+/- {UTILIZATION_TOLERANCE_PCT:.0f}")


def check_routing_layers(layout, settings, level, report):
    limit = setting(settings, "max_routing_layer")
    wanted = ROUTING_LAYER[level]
    report.result("routing_layers", limit == wanted,
                  f"flow routes to {limit}, the specification's {wanted}")
    top = layout.layer_index(wanted)
    high = []
    for name, pin in layout.design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] is None or layout.layer_index(pin["layer"]) > top:
            high.append(f"{name} on {pin['layer']}")
    for name, net in layout.design.nets.items():
        for layer in net["layers"]:
            if re.fullmatch(r"M\d+", layer) and layout.layer_index(layer) > top:
                high.append(f"net {name} on {layer}")
    report.result("pin_layer", not high,
                  f"{len(high)} signal pins or wires above {wanted}" +
                  (f", such as {', '.join(high[:4])}" if high else ""))


def side_of(layout, pin):
    x, y = pin["place"]
    x0, y0, x1, y1 = layout.design.die
    distances = {"north": abs(y1 - y), "south": abs(y - y0),
                 "west": abs(x - x0), "east": abs(x1 - x)}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else "inside"


def signal_pins(layout):
    pins = {}
    for name, pin in layout.design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            raise ReadError(f"pin {name} is not placed")
        pins[name] = pin
    return pins


def matching(names, patterns):
    return [n for n in names if any(fnmatch.fnmatchcase(n, p) for p in patterns)]


def check_sides(layout, groups, report):
    pins = signal_pins(layout)
    claimed = set()
    for side, patterns in groups:
        names = matching(pins, patterns)
        claimed.update(names)
        wrong = [f"{n} ({side_of(layout, pins[n])})" for n in names
                 if side_of(layout, pins[n]) != side]
        report.result(f"pin_side:{side}:{' '.join(patterns)}", names and not wrong,
                      f"{len(names)} pins, {len(wrong)} off the {side} edge" +
                      (f", such as {', '.join(wrong[:4])}" if wrong else ""))
    return pins, claimed


def check_unclaimed(pins, claimed, report):
    loose = sorted(set(pins) - claimed)
    report.result("pin_side:all", not loose,
                  f"{len(loose)} pins belong to no interface" +
                  (f", such as {', '.join(loose[:4])}" if loose else ""))


def check_keepouts(layout, settings, report, minimum):
    macros = [n for n in layout.design.components if layout.kind(n) == "macro"]
    missing = [n for n in macros
               if layout.design.components[n]["halo"] is None
               or min(layout.design.components[n]["halo"]) < minimum - 1e-6]
    report.result("keepout_halo", not missing,
                  f"{len(macros) - len(missing)} of {len(macros)} macros keep {minimum} um clear" +
                  (f", not {', '.join(missing[:3])}" if missing else ""))
    cells = [n for n in layout.design.components if layout.kind(n) == "cell"]
    intruders = []
    zones = [(m, grow(layout.box(m), layout.design.components[m]["halo"] or (0, 0, 0, 0)))
             for m in macros]
    for cell in cells:
        box = layout.box(cell)
        for macro, zone in zones:
            if area(overlap(box, zone)) > 1e-6:
                intruders.append(f"{cell} in {macro}")
                break
    report.result("keepout_cells", not intruders,
                  f"{len(intruders)} cells inside a macro's keep-out" +
                  (f", such as {', '.join(intruders[:3])}" if intruders else ""))


def cell_density(layout, region):
    if area(region) <= 0:
        return 0.0
    used = 0.0
    for name in layout.design.components:
        if layout.kind(name) == "cell":
            used += area(overlap(layout.box(name), region))
    return 100.0 * used / area(region)


def pin_edge_strip(layout, name, width):
    entry = layout.design.components[name]
    box = layout.box(name)
    halo = entry["halo"] or (0, 0, 0, 0)
    if entry["orient"] in PINS_EAST:
        left = box[2] + halo[2]
        return (left, box[1], left + width, box[3])
    right = box[0] - halo[0]
    return (right - width, box[1], right, box[3])


def check_hold_room(layout, settings, report, names):
    limit = setting(settings, "hold_strip_density", float) + HOLD_ROOM_EXTRA_PCT
    for name in names:
        strip = pin_edge_strip(layout, name, HOLD_ROOM_STRIP_UM)
        density = cell_density(layout, strip)
        report.result(f"hold_room:{name}", density <= limit,
                      f"cells fill {density:.0f}% of the {HOLD_ROOM_STRIP_UM} um beside its pins, "
                      f"at most {limit:.0f}%")


def count_chains(layout, report, level, unscanned=()):
    design = layout.design
    flops = {n for n, e in design.components.items() if e["master"].startswith(("SDFH", "SDFL"))}
    plain = sorted(n for n, e in design.components.items()
                   if re.match(r"DFF[HL]Q", e["master"]))
    # Plain flops kept off the chains on purpose are named, and each name
    # must match one
    for pattern in unscanned:
        kept = [n for n in plain if fnmatch.fnmatchcase(n, pattern)]
        report.result(f"unscanned:{pattern}", bool(kept),
                      f"{len(kept)} plain flops kept off the chains" if kept else "matches no plain flop")
        plain = [n for n in plain if n not in kept]
    report.result("scan_flops", not plain,
                  f"{len(flops)} scan flops, {len(plain)} plain flops outside the synchronizers" +
                  (f", such as {', '.join(plain[:3])}" if plain else ""))
    inputs = sorted((n for n in design.pins if re.fullmatch(r"scan_in\[\d+\]", n)), key=natural_key)
    if not inputs:
        report.result("scan_chains", False, "no scan_in pins")
        return
    pin_net = {}
    drivers = {}
    loads = {}
    outputs = {}
    data = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                pin_net[pin] = net_name
            elif instance in flops and pin == "QN":
                drivers[instance] = net_name
            elif instance in flops and pin == "SI":
                loads.setdefault(net_name, []).append(instance)
            elif instance in flops and pin == "D":
                data[instance] = net_name
            elif pin == "Y" and re.match(r"(BUF|INV|HB)", design.components[instance]["master"]):
                outputs[instance] = net_name

    # A port stage takes the same net at D and SI, and passes its bit on
    stages = {n for n in flops if n in data and data[n] in loads and n in loads[data[n]]}
    flops = flops - stages
    stage_flops = 2 if stages else 0

    def reach(net, seen=None):
        """Instances and pins that a net reaches through buffers, inverters and port stages."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in design.nets[net]["connections"]:
            if instance in outputs and pin != "Y":
                found.extend(reach(outputs[instance], seen))
            elif instance in stages and pin in ("D", "SI"):
                found.extend(reach(drivers.get(instance), seen))
            else:
                found.append((instance, pin))
        return found

    # A scan input that reaches a block pin feeds that block's own chain
    blocks = {n for n in design.components if layout.kind(n) == "macro"}
    inputs = [n for n in inputs if not any(i in blocks for i, _ in reach(pin_net.get(n)))]
    if not inputs:
        report.result("scan_chains", not flops, f"{len(flops)} scan flops and no chain of this level")
        return
    loads = {}
    for net_name in design.nets:
        for instance, pin in design.nets[net_name]["connections"]:
            if instance in flops and pin == "SI":
                loads.setdefault(net_name, []).append(instance)
    own = sum(1 for flop in flops if flop in loads.get(drivers.get(flop), []))
    stitched = [n for n in inputs
                if any(i in flops and p == "SI" for i, p in reach(pin_net.get(n)))]
    if not stitched:
        longest = (math.ceil(len(flops) / len(inputs)) if flops else 0) + stage_flops
        report.result("scan_chains", longest <= MAX_CHAIN_FLOPS,
                      f"not stitched ({own} scan inputs on their own QN); {len(flops)} flops "
                      f"over this level's {len(inputs)} chains give {longest} a chain, "
                      f"at most {MAX_CHAIN_FLOPS}")
        return
    lengths = []
    broken = []
    for port in inputs:
        net = pin_net.get(port)
        count = 0
        seen = set()
        while True:
            following = [i for i, p in reach(net) if i in flops and p == "SI" and i not in seen]
            if len(following) != 1:
                if following:
                    broken.append(f"{port} forks after {count} flops")
                break
            flop = following[0]
            seen.add(flop)
            count += 1
            net = drivers.get(flop)
        lengths.append(count)
    longest = max(lengths) + stage_flops
    report.result("scan_chains", longest <= MAX_CHAIN_FLOPS and not broken,
                  f"{len(inputs)} chains, longest {longest} flops with {stage_flops} port stages, "
                  f"at most {MAX_CHAIN_FLOPS}, {sum(lengths)} of {len(flops)} flops on chains" +
                  (f"; {', '.join(broken[:3])}" if broken else ""))


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
def check_slice(layout, settings, report, routed):
    check_utilization(layout, settings, report, routed)
    check_routing_layers(layout, settings, "slice", report)

    core = layout.core
    rows = layout.of_master(setting(settings, "row_master"))
    if len(rows) != 2:
        report.result("macro_place:row_srams", False, f"{len(rows)} previous-row SRAMs, not 2")
    else:
        west, east = sorted(rows, key=lambda n: layout.box(n)[0])
        west_box, east_box = layout.box(west), layout.box(east)
        west_entry = layout.design.components[west]
        east_entry = layout.design.components[east]
        report.result("macro_orient:row_srams",
                      west_entry["orient"] == "FN" and east_entry["orient"] == "N",
                      f"north-west {west_entry['orient']}, north-east {east_entry['orient']}; "
                      "wanted MY (FN) and R0 (N), pins facing the logic")
        corners = (abs(west_box[0] - core[0]) <= PLACE_TOLERANCE_UM
                   and abs(east_box[2] - core[2]) <= PLACE_TOLERANCE_UM
                   and abs(west_box[3] - core[3]) <= PLACE_TOLERANCE_UM
                   and abs(east_box[3] - core[3]) <= PLACE_TOLERANCE_UM)
        report.result("macro_place:row_srams", corners,
                      f"at ({west_box[0]:.2f}, {west_box[3]:.2f}) and ({east_box[2]:.2f}, "
                      f"{east_box[3]:.2f}), core corners ({core[0]:.2f}, {core[3]:.2f}) and "
                      f"({core[2]:.2f}, {core[3]:.2f})")

    banks = layout.of_master(setting(settings, "bank_master"))
    if len(banks) != 4:
        report.result("macro_place:banks", False, f"{len(banks)} output banks, not 4")
        channels = []
    else:
        banks = sorted(banks, key=lambda n: layout.box(n)[0])
        orients = [layout.design.components[n]["orient"] for n in banks]
        report.result("macro_orient:banks", orients == ["FN", "N", "FN", "N"],
                      f"west to east {' '.join(orients)}; wanted FN N FN N, "
                      "each pair's pins facing across its channel")
        boxes = [layout.box(n) for n in banks]
        channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        low, high = BANK_CHANNEL_UM
        report.result("bank_channel", all(low <= c <= high for c in channels),
                      f"pin channels {', '.join(f'{c:.2f}' for c in channels)} um, "
                      f"wanted {low} to {high}")
        centre = (boxes[0][0] + boxes[3][2]) / 2
        middle = (core[0] + core[2]) / 2
        south = all(abs(b[1] - core[1]) <= PLACE_TOLERANCE_UM for b in boxes)
        report.result("macro_place:banks", south and abs(centre - middle) <= 5.0,
                      f"centred at {centre:.2f} um against the core's {middle:.2f}, "
                      f"{'on' if south else 'off'} the south edge")

    check_keepouts(layout, settings, report, setting(settings, "macro_keepout", float))
    check_hold_room(layout, settings, report, rows)
    if len(banks) == 4:
        boxes = [grow(layout.box(n), layout.design.components[n]["halo"] or (0, 0, 0, 0))
                 for n in banks]
        limit = setting(settings, "hold_strip_density", float) + HOLD_ROOM_EXTRA_PCT
        for pair, (west, east) in enumerate(((0, 1), (2, 3))):
            region = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            density = cell_density(layout, region)
            report.result(f"hold_room:bank_channel_{pair}", density <= limit,
                          f"cells fill {density:.0f}% of the channel, at most {limit:.0f}%")

    pins, claimed = check_sides(layout, [
        ("north", setting(settings, "north_ports", list)),
        ("south", setting(settings, "south_ports", list))], report)
    clock = setting(settings, "clock_port")
    claimed.add(clock)
    if clock not in pins:
        report.result("clock_pin", False, f"no pin {clock}")
    else:
        x0, _, x1, _ = layout.design.die
        x = pins[clock]["place"][0]
        side = side_of(layout, pins[clock])
        report.result("clock_pin", side == "south" and abs(x - (x0 + x1) / 2) <= 2.0,
                      f"{clock} on the {side} edge at x = {x:.2f}, middle {(x0 + x1) / 2:.2f}")
    check_unclaimed(pins, claimed, report)
    count_chains(layout, report, "slice")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top(layout, settings, report, unscanned=()):
    check_routing_layers(layout, settings, "top", report)
    x0, y0, x1, y1 = layout.design.die

    slices = layout.of_master(setting(settings, "slice_master"))
    if len(slices) != 4:
        report.result("slices", False, f"{len(slices)} slices, not 4")
        band_bottom = y0
    else:
        boxes = [layout.box(n) for n in slices]
        orients = [layout.design.components[n]["orient"] for n in slices]
        order = all(boxes[k][2] <= boxes[k + 1][0] for k in range(3))
        row = max(b[1] for b in boxes) - min(b[1] for b in boxes) < 1e-6
        report.result("slices", order and row and set(orients) == {"N"},
                      f"{', '.join(slices)} at x = {', '.join(f'{b[0]:.2f}' for b in boxes)}, "
                      f"y = {boxes[0][1]:.2f}, {' '.join(orients)}; wanted one row, west to east, R0")
        channels = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
        report.result("slice_channels", all(0 < c <= MAX_SLICE_CHANNEL_UM for c in channels),
                      f"{', '.join(f'{c:.2f}' for c in channels)} um, at most {MAX_SLICE_CHANNEL_UM}")
        band_bottom = max(b[3] for b in boxes)

    halos = layout.of_master(setting(settings, "halo_master"))
    middle = (x0 + x1) / 2
    if len(halos) != 2:
        report.result("macro_place:halo_srams", False, f"{len(halos)} halo SRAMs, not 2")
    else:
        west, east = sorted(halos, key=lambda n: layout.box(n)[0])
        orients = [layout.design.components[n]["orient"] for n in (west, east)]
        report.result("macro_orient:halo_srams", orients == ["FN", "N"],
                      f"west {orients[0]}, east {orients[1]}; wanted upright, pins facing "
                      "each other (FN, N)")
        boxes = [layout.box(n) for n in (west, east)]
        centre = (boxes[0][0] + boxes[1][2]) / 2
        inside = all(b[1] >= band_bottom for b in boxes)
        report.result("macro_place:halo_srams", inside and abs(centre - middle) <= 5.0,
                      f"centred at {centre:.2f} um against the die's {middle:.2f}, "
                      f"{'in' if inside else 'below'} the top band")

    rates = layout.of_master(setting(settings, "rate_master"))
    if len(rates) != 2:
        report.result("macro_place:rate_srams", False, f"{len(rates)} rate cache SRAMs, not 2")
    else:
        orients = [layout.design.components[n]["orient"] for n in rates]
        report.result("macro_orient:rate_srams", set(orients) <= PINS_WEST,
                      f"{' '.join(orients)}; wanted pins facing west (N)")
        east = all(layout.box(n)[0] >= x0 + 2 * (x1 - x0) / 3 and layout.box(n)[1] >= band_bottom
                   for n in rates)
        report.result("macro_place:rate_srams", east, "in the east third of the top band"
                      if east else "outside the east third of the top band")

    check_keepouts(layout, settings, report, setting(settings, "macro_keepout", float))
    check_hold_room(layout, settings, report, halos + rates)

    third = (x1 - x0) / 3
    groups = [("north", [p + "*" for p in setting(settings, "return_order", list)]),
              ("west", setting(settings, "west_ports", list)),
              ("east", setting(settings, "east_ports", list)),
              ("south", setting(settings, "write_ports", list)),
              ("south", setting(settings, "south_west_ports", list)),
              ("south", setting(settings, "south_east_ports", list))]
    pins, claimed = check_sides(layout, groups, report)

    # Shader return at the north-west corner in the shader engine's order,
    # with its port registers beside the pins
    order = []
    for bus in setting(settings, "return_order", list):
        bits = sorted((n for n in pins if n == bus or n.startswith(bus + "[")), key=natural_key)
        order.extend(bits)
    xs = [pins[n]["place"][0] for n in order]
    rising = all(a < b for a, b in zip(xs, xs[1:]))
    span = setting(settings, "return_pin_span", float)
    start = min(xs, default=x1) - x0
    width = max(xs, default=0) - min(xs, default=0)
    report.result("pin_place:ret", bool(xs) and start <= RETURN_CORNER_UM and width <= span,
                  f"{len(order)} pins from {start:.2f} um east of the west edge, at most {RETURN_CORNER_UM}, "
                  f"over {width:.2f} um, at most {span}")
    report.result("pin_order:ret", bool(xs) and rising,
                  f"{len(order)} pins {'in' if rising else 'out of'} the shader engine's order, west to east")
    box = (min(xs, default=0), max((pins[n]["place"][1] for n in order), default=0),
           max(xs, default=0), max((pins[n]["place"][1] for n in order), default=0))
    patterns = setting(settings, "return_registers", list)
    registers = [n for n in layout.design.components
                 if any(fnmatch.fnmatchcase(n.replace("\\", ""), p) for p in patterns)]
    far = []
    for name in registers:
        x, y = layout.design.components[name]["place"]
        distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
        if distance > RETURN_REGISTER_UM:
            far.append(f"{name} ({distance:.1f} um)")
    report.result("return_registers", bool(registers) and not far,
                  f"{len(registers)} port registers, {len(far)} more than {RETURN_REGISTER_UM} um from "
                  "the return pins" + (f", such as {', '.join(far[:3])}" if far else ""))

    for side_patterns, left, right, key in (
            (setting(settings, "write_ports", list), x0 + third, x0 + 2 * third, "middle"),
            (setting(settings, "south_west_ports", list), x0, x0 + third, "west"),
            (setting(settings, "south_east_ports", list), x0 + 2 * third, x1, "east")):
        names = matching(pins, side_patterns)
        outside = [n for n in names if not left <= pins[n]["place"][0] <= right]
        report.result(f"pin_third:{key}", names and not outside,
                      f"{len(names)} pins of {' '.join(side_patterns)}, {len(outside)} outside "
                      f"{left:.2f} to {right:.2f}")

    # Write ports wb0 to wb3 west to east, and the west and east edges in the band
    spans = []
    for pattern in setting(settings, "write_ports", list):
        xs = [pins[n]["place"][0] for n in matching(pins, [pattern])]
        spans.append((min(xs, default=0), max(xs, default=0)))
    ordered = all(spans[k][1] < spans[k + 1][0] for k in range(len(spans) - 1))
    report.result("pin_order:wb", ordered, "wb0 to wb3 west to east" if ordered
                  else f"spans {spans} overlap or are out of order")
    edge = matching(pins, setting(settings, "west_ports", list) + setting(settings, "east_ports", list))
    low = [n for n in edge if pins[n]["place"][1] < band_bottom]
    report.result("pin_band", not low, f"{len(edge)} west and east pins, {len(low)} below "
                  f"the top band at {band_bottom:.2f}")

    clock = setting(settings, "clock_port")
    claimed.add(clock)
    if clock not in pins:
        report.result("clock_pin", False, f"no pin {clock}")
    else:
        x, y = pins[clock]["place"]
        distance = math.hypot(x - x0, y - y0)
        report.result("clock_pin", distance <= CLOCK_CORNER_UM,
                      f"{clock} {distance:.2f} um from the south-west corner, at most {CLOCK_CORNER_UM}")
    check_unclaimed(pins, claimed, report)
    count_chains(layout, report, "top", unscanned)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice's")
    parser.add_argument("--unscanned", nargs="*", default=[],
                        help="plain flops kept off the chains on purpose, by name with * wildcards")
    parser.add_argument("--routed", action="store_true",
                        help="utilization as placed, without the growth still to come")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = {}
        layers = []
        for name in KIT_LEFS:
            read_lef(os.path.join(arguments.platform, "lef", name), masters, layers)
        for path in arguments.lef:
            read_lef(path, masters, layers)
        settings = read_settings(arguments.settings)
        layout = Layout(Def(arguments.def_file), masters, layers)
        if arguments.level == "slice":
            check_slice(layout, settings, report, arguments.routed)
        else:
            check_top(layout, settings, report, arguments.unscanned)
    except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
        report.result("read", False, f"{type(error).__name__}: {error}")

    print(f"{report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
