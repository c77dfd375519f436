#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repair_buffers.py   load and timing repair buffers by bus or net
# ------------------------------------------------------------------------------
"""Buffers of the load and timing repairs of a routed top, by the bus or the
class of net that they drive, with the longest nets of each, from the DEF
and the LEFs that bus_layout.py reads."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bus_layout  # noqa: E402

REPAIR = re.compile(r"^(load_slew|rebuffer|max_length|wire|remap|split)\d")
UNIT = re.compile(r"^(u_[a-z_]+)")
LONGEST = 3


def unit_of(inst):
    found = UNIT.match(inst)
    return found.group(1) if found else "top level"


def net_class(tree, slices, masters):
    """Bus of a tree, or else the class of its net from its driver and loads."""
    buses = bus_layout.bus_names(tree, slices)
    if buses:
        return sorted(buses)[0]
    inst, pin = tree["driver"]
    if inst == "PIN":
        return "port %s" % re.sub(r"\[\d+\]$", "", pin)
    sinks = tree["sinks"]
    if sinks and all(pin == "SI" for _, pin in sinks):
        return "scan links"
    if re.match(r"^(TIE|ICG)", masters.get(inst, "")):
        return "ties and clock gates"
    source = unit_of(inst)
    if source == "top level":
        named = collections.Counter(unit_of(sink) for sink, _ in sinks if UNIT.match(sink))
        if not named:
            return "logic to logic"
        source = named.most_common(1)[0][0]
        kind = "logic"
    else:
        kind = "registers"
    if any(sink in slices for sink, _ in sinks):
        return "%s of %s to slices" % (kind, source)
    units = {unit_of(sink) for sink, _ in sinks if sink != "PIN"}
    if units <= {source}:
        return "%s of %s, own loads" % (kind, source)
    return "%s of %s to other units" % (kind, source)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    parser.add_argument("--block", default="vrs_slice", help="master of the slices")
    args = parser.parse_args()
    try:
        directions, _, _ = bus_layout.read_lefs(args.lef)
        units, _, masters, _, ports, _, nets = bus_layout.read_def(args.def_file)
    except (OSError, ValueError, IndexError, bus_layout.DefError) as error:
        print("FAIL read %s" % error)
        return 1
    unknown = sorted({master for master in masters.values() if master not in directions})
    if unknown:
        print("FAIL read no LEF for %s" % " ".join(unknown[:5]))
        return 1
    slices = {inst: int(re.sub(r"\D", "", inst) or 0) for inst, master in masters.items()
              if master == args.block}

    classes = collections.defaultdict(lambda: {"trees": 0, "repair": collections.Counter(), "sinks": 0,
                                               "length": 0, "longest": []})
    total = collections.Counter()
    for tree in bus_layout.trees(masters, ports, nets, directions):
        repair = collections.Counter(REPAIR.match(inst).group(1) for inst in tree["repeaters"]
                                     if REPAIR.match(inst))
        if not repair:
            continue
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for net in tree["nets"] for _, a, b in nets[net][1])
        entry = classes[net_class(tree, slices, masters)]
        entry["trees"] += 1
        entry["repair"].update(repair)
        entry["sinks"] += len(tree["sinks"])
        entry["length"] += length
        inst, pin = tree["driver"]
        entry["longest"].append((length, sum(repair.values()), "%s %s" % (inst, pin)))
        total.update(repair)

    kinds = sorted(total, key=lambda kind: -total[kind])
    print("Repair buffers by the bus or net class of their tree; a tree is a net joined through repeaters")
    print("%-30s %6s %7s" % ("Class", "Trees", "Buffers") + "".join(" %9s" % kind[:9] for kind in kinds)
          + " %7s %10s  %s" % ("Loads", "Wire um", "Longest trees (um, repair buffers, driver)"))
    order = sorted(classes, key=lambda name: -sum(classes[name]["repair"].values()))
    for name in order:
        entry = classes[name]
        longest = sorted(entry["longest"], reverse=True)[:LONGEST]
        print("%-30s %6d %7d" % (name, entry["trees"], sum(entry["repair"].values()))
              + "".join(" %9d" % entry["repair"][kind] for kind in kinds)
              + " %7d %10.0f  %s" % (entry["sinks"], entry["length"] / units,
                                     "; ".join("%.0f, %d, %s" % (length / units, count, driver)
                                               for length, count, driver in longest)))
    print("%-30s %6d %7d" % ("all", sum(entry["trees"] for entry in classes.values()), sum(total.values()))
          + "".join(" %9d" % total[kind] for kind in kinds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
