#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bus_layout.py   layers, repeaters and slice crossings of the top's buses
# ------------------------------------------------------------------------------
"""Layers, repeaters, ends and longest net of each bus of the top, every top
wire that crosses a slice, and the router's violation count, from a routed
DEF of the top and the DEFs and reports of its earlier stages."""

import argparse
import collections
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
SLICE_JOB_PINS = re.compile(r"^(rst_n|cfg_|beat_|halo_right|desc_)")
SLICE_STATUS_PINS = re.compile(r"^stat_")
SLICE_WB_OUT = re.compile(r"^wb_(valid|addr|data|strb)")
RATE_READER_FLOPS = re.compile(r"^u_rate_reader\.(result_valid|result_rate|rows_fetched|sram_busy)\b")
RETURN_PORT_FLOPS = re.compile(r"^u_return\.(port_(valid|slot|index)|skid_data)")
LAUNCH_FLOPS = re.compile(r"^u_launch\.(walk_x|walk_row|strip|rows_launched)\b")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
AHB_IN = re.compile(r"^ahb_(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)")
AHB_OUT = re.compile(r"^ahb_(hreadyout|hrdata|hresp)(\[|$)")

# Repeaters by the step that inserted them. The router's names tell hold
# buffers, port buffers and repair buffers apart, and the stage DEF in which
# a repeater first stands tells placement repair, the later timing repair
# and the ECO apart. The ECO's setup repair can name a buffer "hold", so
# the stage decides first.
HOLD_NAME = re.compile(r"^hold\d")
PORT_NAME = re.compile(r"^(input|output)\d")
REPAIR_NAME = re.compile(r"^(load_slew|rebuffer|wire|max_length|max_cap|split|fanout|remap|hold)\d")
STEPS = ("synthesis", "placement", "port", "timing", "hold", "eco")


def origin(inst, first_stage):
    """Step of a repeater from its name and the first stage that holds it:
    0 placement, 1 clock tree and routing, 2 ECO or later, None when the
    stage DEFs were not given."""
    stage = first_stage.get(inst, 2) if first_stage is not None else None
    if stage == 2:
        return "eco"
    if PORT_NAME.match(inst):
        return "port"
    if not REPAIR_NAME.match(inst):
        return "synthesis"
    if stage == 0:
        return "placement"
    if HOLD_NAME.match(inst):
        return "hold"
    return "timing"


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF: pin directions and macro sizes
# ------------------------------------------------------------------------------
def read_lefs(paths):
    directions = collections.defaultdict(dict)
    sizes = {}
    shapes = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in shapes[macro]:
                    left, bottom, right, top = (float(value) for value in words[1:5])
                    shapes[macro][pin] = ((left + right) / 2, (bottom + top) / 2)
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, sizes, shapes


# ------------------------------------------------------------------------------
# DEF: components, ports and routed nets
# ------------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    units = None
    die = None
    masters = {}
    places = {}
    ports = {}
    pin_places = {}
    nets = {}
    section = None
    statement = []
    declared = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                found = {"COMPONENTS": masters, "PINS": ports, "NETS": nets}[section]
                if len(found) != declared[section]:
                    raise DefError("%s declares %d %s and holds %d" % (path, declared[section], section,
                                                                       len(found)))
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                name, master = plain(fields[1]), fields[2]
                masters[name] = master
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if found:
                    places[name] = (int(found.group(1)), int(found.group(2)), found.group(3))
            elif section == "PINS":
                fields = text.split()
                found = re.search(r"\+ DIRECTION (\S+)", text)
                ports[plain(fields[1])] = found.group(1) if found else "INPUT"
                found = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    pin_places[plain(fields[1])] = (int(found.group(1)), int(found.group(2)))
            elif section == "NETS":
                nets.update([parse_net(text)])
    if units is None or die is None or not nets or not masters:
        raise DefError("%s has no UNITS, DIEAREA, COMPONENTS or NETS" % path)
    if statement or section or not ended:
        raise DefError("%s ends before END DESIGN" % path)
    return units, die, masters, places, ports, pin_places, nets


def component_names(path):
    """Instance names of a stage DEF's COMPONENTS section."""
    names = set()
    inside_section = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside_section = True
            elif line.startswith("END COMPONENTS"):
                inside_section = False
                ended = True
            elif inside_section and line.lstrip().startswith("- "):
                names.add(plain(line.split()[1]))
    if not ended or not names:
        raise DefError("%s has no complete COMPONENTS section" % path)
    return names


def violations(path):
    """Violations in the router's DRC report. An empty report is a clean
    route; a report with text but no violation entry cannot be read."""
    count = 0
    text = False
    with open(path) as handle:
        for line in handle:
            if line.strip():
                text = True
            if re.match(r"^\s*violation type:", line):
                count += 1
    if text and not count:
        raise DefError("%s holds text but no violation entry" % path)
    return count


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    fields = head.split()
    name = plain(fields[1])
    connections = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    segments = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last_x = last_y = None
        for x, y in POINT.findall(part):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        if "RECT" in words:
            continue
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return name, (connections, segments)


# ------------------------------------------------------------------------------
# Nets joined through repeaters
# ------------------------------------------------------------------------------
def trees(masters, ports, nets, directions):
    """Each tree starts at a net whose driver is no repeater, and takes in
    every net behind the repeaters that it drives."""

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"
        return directions.get(masters.get(inst, ""), {}).get(pin)

    driver = {}
    loads = collections.defaultdict(list)
    output_net = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if direction(inst, pin) == "OUTPUT":
                driver[name] = (inst, pin)
                if inst != "PIN":
                    output_net[inst] = name
            else:
                loads[name].append((inst, pin))

    def is_repeater(inst):
        return inst != "PIN" and bool(REPEATER.match(masters.get(inst, "")))

    found = []
    for name in nets:
        source = driver.get(name)
        if source is None or is_repeater(source[0]):
            continue
        members, repeaters, sinks = [], [], []
        stack = [name]
        while stack:
            net = stack.pop()
            members.append(net)
            for inst, pin in loads[net]:
                if is_repeater(inst) and inst in output_net:
                    repeaters.append(inst)
                    stack.append(output_net[inst])
                else:
                    sinks.append((inst, pin))
        found.append({"driver": source, "nets": members, "repeaters": repeaters, "sinks": sinks})
    return found


def bus_names(tree, slices):
    inst, pin = tree["driver"]
    names = set()
    if inst == "PIN" and re.match(r"^ret_(valid|tag|data)", pin):
        names.add("return")
    if inst == "PIN" and re.match(r"^wb(\d)_ready", pin):
        names.add("wb%s pins" % pin[2])
    if RETURN_PORT_FLOPS.match(inst):
        names.add("return hop")
    if RATE_READER_FLOPS.match(inst) or LAUNCH_FLOPS.match(inst):
        names.add("rate")
    if inst == "PIN" and AHB_IN.match(pin):
        names.add("regs")
    if inst in slices:
        if SLICE_STATUS_PINS.match(pin):
            names.add("job%d" % slices[inst])
        if SLICE_WB_OUT.match(pin):
            names.add("wb%d slice" % slices[inst])
    for sink, pin in tree["sinks"]:
        if sink == "PIN" and pin == "ret_ready":
            names.add("return")
        if sink == "PIN" and AHB_OUT.match(pin):
            names.add("regs")
        if sink == "PIN" and re.match(r"^wb\d_(valid|addr|data|strb)", pin):
            names.add("wb%s pins" % pin[2])
        if sink in slices:
            if SLICE_JOB_PINS.match(pin):
                names.add("job%d" % slices[sink])
            if pin == "wb_ready":
                names.add("wb%d slice" % slices[sink])
    return names


# ------------------------------------------------------------------------------
# Slice outlines and crossings
# ------------------------------------------------------------------------------
def outlines(masters, places, sizes, block, units):
    boxes = {}
    for inst, master in masters.items():
        if master != block or inst not in places:
            continue
        x, y, orient = places[inst]
        width, height = (value * units for value in sizes[block])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[inst] = (x, y, x + width, y + height)
    return boxes


def inside(segment, box, margin):
    """Length of the segment inside the box shrunk by the margin."""
    _, (x1, y1), (x2, y2) = segment
    left, bottom, right, top = box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin
    if x1 == x2:
        if not left < x1 < right:
            return 0
        low, high = sorted((y1, y2))
        return max(0, min(high, top) - max(low, bottom))
    if y1 == y2:
        if not bottom < y1 < top:
            return 0
        low, high = sorted((x1, x2))
        return max(0, min(high, right) - max(low, left))
    return 0


def reach(segment, box):
    """Distance from the slice's edge to the segment's deepest point inside."""
    _, (x1, y1), (x2, y2) = segment
    left, bottom, right, top = box
    if x1 == x2:
        across, low, high, start, end = x1, min(y1, y2), max(y1, y2), bottom, top
        side = min(x1 - left, right - x1)
    elif y1 == y2:
        across, low, high, start, end = y1, min(x1, x2), max(x1, x2), left, right
        side = min(y1 - bottom, top - y1)
    else:
        return 0
    low, high = max(low, start), min(high, end)
    if side <= 0 or low >= high:
        return 0
    middle = (start + end) / 2
    if low <= middle <= high:
        along = (end - start) / 2
    else:
        along = max(min(low - start, end - low), min(high - start, end - high))
    return min(side, along)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def end_place(inst, pin, units, masters, places, pin_places, block_pins, slices):
    """Group and position in um of one end of a tree: a top pin, a slice's
    pin, or a register, macro or logic cell of a unit at its origin."""
    if inst == "PIN":
        if pin not in pin_places:
            return "top pins", None, None
        x, y = pin_places[pin]
        return "top pins", x / units, y / units
    if inst in slices:
        x, y, _ = places[inst]
        offset = block_pins.get(pin)
        if offset is None:
            return "%s pins" % inst, None, None
        return "%s pins" % inst, x / units + offset[0], y / units + offset[1]
    unit = inst.split(".")[0] if "." in inst else "top"
    master = masters.get(inst, "")
    if REGISTER.match(master):
        unit += " registers"
    elif master.startswith("fake"):
        unit += " macros"
    else:
        unit += " logic"
    if inst not in places:
        return unit, None, None
    x, y, _ = places[inst]
    return unit, x / units, y / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    parser.add_argument("--block", default="vrs_slice", help="master of the slices")
    parser.add_argument("--margin", type=float, default=0.5,
                        help="um inside a slice's edge that a wire may reach to meet a pin")
    parser.add_argument("--buses", nargs="+", required=True, help="buses that must be found")
    parser.add_argument("--stages", nargs=2, metavar=("PLACED", "ROUTED"),
                        help="DEFs after placement and after the detailed route before the ECO, "
                             "which tell the repair steps apart")
    parser.add_argument("--drc", nargs="*", default=[], help="router DRC reports, the layout's last one last")
    parser.add_argument("--ends", action="store_true", help="report where each bus's ends stand")
    args = parser.parse_args()

    try:
        directions, sizes, shapes = read_lefs(args.lef)
        if args.block not in sizes:
            raise DefError("no LEF gives the size of %s" % args.block)
        units, die, masters, places, ports, pin_places, nets = read_def(args.def_file)
        first_stage = None
        if args.stages:
            placed, routed = (component_names(path) for path in args.stages)
            first_stage = {name: 0 for name in placed}
            for name in routed - placed:
                first_stage[name] = 1
        drc = [(path, violations(path)) for path in args.drc]
    except (OSError, ValueError, IndexError, DefError) as error:
        print("FAIL read %s" % error)
        return 1
    boxes = outlines(masters, places, sizes, args.block, units)
    if not boxes:
        print("FAIL read no placed instance of %s" % args.block)
        return 1
    if any(places[inst][2] != "N" for inst in boxes):
        print("FAIL read a slice is placed turned or mirrored, which the pin positions do not follow")
        return 1
    slices = {inst: int(re.sub(r"\D", "", inst) or 0) for inst in boxes}
    unknown = sorted({master for master in masters.values() if master not in directions})
    if unknown:
        print("FAIL read no LEF for %s" % " ".join(unknown[:5]))
        return 1
    routed = sum(1 for _, segments in nets.values() if segments)
    print("Design %s, die %.1f x %.1f um, %d nets, %d routed" % (args.def_file, die[2] / units, die[3] / units,
                                                                   len(nets), routed))
    for inst, box in sorted(boxes.items()):
        print("Slice %-9s (%.1f, %.1f) to (%.1f, %.1f) um" % (inst, *(value / units for value in box)))
    failures = []
    for path, count in drc:
        print("Router violations %d in %s" % (count, path))
        if count:
            failures.append("router %d violations in %s" % (count, path))

    # Buses
    buses = collections.defaultdict(list)
    for tree in trees(masters, ports, nets, directions):
        for name in bus_names(tree, slices):
            buses[name].append(tree)
    layers = sorted({segment[0] for _, segments in nets.values() for segment in segments},
                    key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    print()
    print("Wire length per layer in um; trees are nets joined through repeaters")
    if first_stage is None:
        print("Repeater steps by name only: Timing holds every repair buffer, placement and ECO are not told apart")
    print("%-10s %5s %9s %5s %6s %6s %5s %6s %5s %4s %8s" % ("Bus", "Trees", "Repeaters", "Most", "Synth", "Place",
                                                           "Port", "Timing", "Hold", "ECO", "Unrouted")
          + "".join(" %8s" % layer for layer in layers) + "  Longest tree")
    for name in args.buses:
        found = buses.get(name, [])
        if not found:
            failures.append("bus/%s no net found" % name)
            print("%-10s none" % name)
            continue
        length = collections.Counter()
        longest = (0, None)
        unrouted = 0
        for tree in found:
            tree_length = 0
            for net in tree["nets"]:
                segments = nets[net][1]
                if not segments and len(nets[net][0]) > 1:
                    unrouted += 1
                for segment in segments:
                    span = abs(segment[1][0] - segment[2][0]) + abs(segment[1][1] - segment[2][1])
                    length[segment[0]] += span
                    tree_length += span
            if tree_length > longest[0]:
                longest = (tree_length, tree)
        if unrouted:
            failures.append("bus/%s %d nets have no wire" % (name, unrouted))
        repeaters = sum(len(tree["repeaters"]) for tree in found)
        most = max(len(tree["repeaters"]) for tree in found)
        origins = collections.Counter(origin(inst, first_stage) for tree in found for inst in tree["repeaters"])
        staged = first_stage is not None
        inst, pin = longest[1]["driver"]
        print("%-10s %5d %9d %5d %6d %6s %5d %6d %5d %4s %8d" % (
                  name, len(found), repeaters, most, origins["synthesis"],
                  origins["placement"] if staged else "-", origins["port"], origins["timing"], origins["hold"],
                  origins["eco"] if staged else "-", unrouted)
              + "".join(" %8.0f" % (length[layer] / units) for layer in layers)
              + "  %.1f um from %s %s, %d repeaters" % (longest[0] / units, inst, pin, len(longest[1]["repeaters"])))

    # Ends of each bus: its pins and the cells at both ends, by unit
    if args.ends:
        block_pins = shapes.get(args.block, {})
        print()
        print("Ends of each bus in um: top pins at their DEF position, slice pins at their LEF shape, cells at "
              "their origin")
        for name in args.buses:
            groups = collections.defaultdict(list)
            for tree in buses.get(name, []):
                for inst, pin in [tree["driver"]] + tree["sinks"]:
                    group, x, y = end_place(inst, pin, units, masters, places, pin_places, block_pins,
                                            slices)
                    groups[group].append((x, y))
            for group, points in sorted(groups.items()):
                known = [point for point in points if point[0] is not None]
                if not known:
                    failures.append("ends/%s %s has no position" % (name, group))
                    print("%-10s %-24s %5d ends, no position" % (name, group, len(points)))
                    continue
                xs = [point[0] for point in known]
                ys = [point[1] for point in known]
                print("%-10s %-24s %5d ends, x %6.1f to %6.1f, y %6.1f to %6.1f" % (
                    name, group, len(points), min(xs), max(xs), min(ys), max(ys)))

    # Crossings of any top wire over a slice. A segment of a net that
    # reaches the same slice's pin and ends within 1 um of the edge is
    # counted as a stub to that pin.
    crossings = collections.Counter()
    stubs = collections.Counter()
    deepest = collections.Counter()
    examples = []
    margin = args.margin * units
    for name, (connections, segments) in nets.items():
        reached = {inst for inst, _ in connections if inst in boxes}
        for segment in segments:
            for inst, box in boxes.items():
                span = inside(segment, box, margin)
                if not span:
                    continue
                depth = reach(segment, box)
                key = (inst, segment[0])
                if inst in reached and depth <= units:
                    stubs[key] += span
                else:
                    crossings[key] += span
                    if len(examples) < 10:
                        examples.append("%s on %s over %s, %.1f um" % (name, segment[0], inst, span / units))
                deepest[key] = max(deepest[key], depth)
    print()
    if crossings or stubs:
        print("%-9s %-5s %12s %12s %12s" % ("Slice", "Layer", "Crossing um", "Pin stubs um", "Deepest um"))
        for key in sorted(set(crossings) | set(stubs)):
            print("%-9s %-5s %12.1f %12.1f %12.3f" % (*key, crossings[key] / units, stubs[key] / units,
                                                      deepest[key] / units))
        for example in examples:
            print("  e.g. %s" % example)
        failures.append("feedthrough %d slice and layer pairs carry top wires more than %.2f um inside, none planned"
                        % (len(set(crossings) | set(stubs)), args.margin))
    else:
        print("Crossings: no top wire runs more than %.2f um inside a slice" % args.margin)

    for failure in failures:
        print("FAIL %s" % failure)
    print("%s bus_layout" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
