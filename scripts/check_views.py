#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py   read back a level's LEF and Liberty views
# ------------------------------------------------------------------------------
"""Reads a level's abstract and each corner's timing view in OpenROAD and in
OpenSTA, one corner a session, and checks that both tools read the same
arcs, that the abstract and the views agree on the pins, and that each
faster corner is faster on every arc."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Corners from the slowest to the fastest
SPEED_ORDER = ["SS", "TT", "FF"]


def run_session(args, tool_name, command, corner, library):
    report = os.path.join(args.out, "%s_%s.rpt" % (tool_name, corner))
    log = os.path.join(args.out, "%s_%s.log" % (tool_name, corner))
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ)
    env.update({
        "VIEW_CELL": args.cell,
        "VIEW_LIB": library,
        "VIEW_CLOCK": args.clock,
        "VIEW_OUTPUT": args.output,
        "VIEW_INPUT": args.input,
        "VIEW_REPORT": report,
        "VIEW_LEF": args.lef,
        "VIEW_TECH_LEF": args.tech_lef,
    })
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command) + [args.script], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise RuntimeError("cannot start %s: %s" % (tool_name, error))
    except subprocess.TimeoutExpired:
        raise RuntimeError("%s did not finish within %d s" % (tool_name, args.timeout))
    if not os.path.exists(report):
        raise RuntimeError("%s wrote no report (exit %d), see %s" % (tool_name, result.returncode, log))
    session = read_report(report)
    if session["verdict"] != ["PASS"] or result.returncode != 0:
        raise RuntimeError("%s failed on %s (exit %d): %s, see %s"
                           % (tool_name, library, result.returncode, " ".join(session["verdict"]), log))
    return session


def read_report(path):
    session = {"pins": {}, "lib_pins": {}, "supplies": {}, "arcs": {}, "tree": {},
               "obstruction": None, "verdict": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key == "verdict":
                    session["verdict"] = fields[1:]
                elif key == "lef_pin":
                    session["pins"][fields[1]] = (fields[2], fields[4])
                elif key == "lef_supply":
                    session["supplies"][fields[1]] = (fields[3], fields[4])
                elif key == "lef_obstruction":
                    session["obstruction"] = fields[1].split(",") if len(fields) > 1 else []
                elif key == "lib_pin":
                    session["lib_pins"][fields[1]] = fields[2]
                elif key == "arc":
                    session["arcs"][fields[1]] = float(fields[3])
                elif key == "clock_tree":
                    session["tree"][fields[1]] = [float(value) for value in fields[2:5]]
                elif key not in ("tool", "liberty", "lef", "lef_size", "lib_cell", "FAIL"):
                    raise ValueError(key)
            except (IndexError, ValueError):
                raise RuntimeError("%s:%d: line not understood: %s" % (path, number, line.strip()))
    if session["verdict"] is None:
        raise RuntimeError("%s has no verdict line" % path)
    return session


def check_log(corner, path, failures):
    """The session that wrote a corner's view read that corner's cell
    libraries alone."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        failures.append("log_" + corner)
        print("FAIL log_%s cannot read %s: %s" % (corner, path, error))
        return
    corners = re.findall(r"^read \S*_(SS|TT|FF)_nldm_\S*", text, re.M)
    others = sorted(set(corners) - {corner})
    if not corners or others:
        failures.append("log_" + corner)
        print("FAIL log_%s %s read cell libraries of %s" % (corner, path, " ".join(sorted(set(corners))) or "no corner"))
    else:
        print("view %s written from %d cell libraries of %s alone (%s)" % (corner, len(corners), corner, path))


def bit_name(name):
    return name.replace("\\", "")


def check_abstract(args, session, failures):
    pins = session["pins"]
    if not pins:
        failures.append("lef_pins")
        print("FAIL lef_pins the abstract has no signal pins")
        return
    layers = {}
    for name, (direction, layer) in sorted(pins.items()):
        layers.setdefault((layer, direction), []).append(name)
    print("%-10s %-8s %6s" % ("Layer", "Dir", "Pins"))
    for (layer, direction), names in sorted(layers.items()):
        print("%-10s %-8s %6d" % (layer, direction, len(names)))

    for supply in args.supplies:
        if supply not in session["supplies"]:
            failures.append("lef_supply")
            print("FAIL lef_supply no supply pin %s" % supply)
        else:
            use, layer = session["supplies"][supply]
            print("supply %-6s %-7s on %s" % (supply, use, layer))

    obstruction = session["obstruction"] or []
    missing = [layer for layer in args.obstruction if layer not in obstruction]
    print("obstruction layers %s" % ",".join(obstruction))
    if missing:
        failures.append("lef_obstruction")
        print("FAIL lef_obstruction no obstruction on %s" % ",".join(missing))

    # Every signal pin of the abstract is a pin of the view, the same way
    lib_pins = {bit_name(name): direction for name, direction in session["lib_pins"].items()}
    lef_pins = {bit_name(name): direction for name, (direction, _) in pins.items()}
    only_lef = sorted(set(lef_pins) - set(lib_pins))
    buses = {name.split("[")[0] for name in lef_pins if "[" in name}
    only_lib = sorted(set(lib_pins) - set(lef_pins) - buses)
    turned = sorted(name for name in set(lef_pins) & set(lib_pins)
                    if lef_pins[name].lower() != lib_pins[name].lower())
    for label, names in (("only in the LEF", only_lef), ("only in the Liberty view", only_lib),
                         ("with another direction", turned)):
        if names:
            failures.append("pins_agree")
            print("FAIL pins_agree %d pins %s, such as %s" % (len(names), label, " ".join(names[:4])))
    print("pins in both views: %d, and %d buses in the Liberty view" % (len(set(lef_pins) & set(lib_pins)),
                                                                      len(buses & set(lib_pins))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-tool", required=True, help="OpenROAD command that runs a script and exits")
    parser.add_argument("--timer", required=True, help="OpenSTA command that runs a script and exits")
    parser.add_argument("--script", default="scripts/view_read.tcl")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--log", nargs="*", default=[], help="CORNER=FILE, the log of the session that wrote it")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True, help="output port timed from the clock")
    parser.add_argument("--input", required=True, help="input port whose setup and hold are read")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--obstruction", nargs="+", required=True, help="layers that the LEF must obstruct")
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    libraries = {}
    for item in args.lib:
        corner, _, path = item.partition("=")
        if corner not in SPEED_ORDER or not path:
            print("FAIL read --lib %s is not CORNER=FILE with a corner of %s" % (item, " ".join(SPEED_ORDER)))
            return 1
        libraries[corner] = path
    for path in [args.lef] + list(libraries.values()):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL read %s is missing or empty" % path)
            failures.append("read")
    if failures:
        print("FAIL check_views %s" % " ".join(failures))
        return 1

    sessions = {}
    for corner in [corner for corner in SPEED_ORDER if corner in libraries]:
        for tool_name, command in (("openroad", args.layout_tool), ("sta", args.timer)):
            try:
                sessions[(tool_name, corner)] = run_session(args, tool_name, command, corner, libraries[corner])
            except RuntimeError as error:
                print("FAIL read_%s_%s %s" % (tool_name, corner, error))
                failures.append("read_%s_%s" % (tool_name, corner))
    if failures:
        print("FAIL check_views %s" % " ".join(failures))
        return 1

    corners = [corner for corner in SPEED_ORDER if corner in libraries]
    for item in args.log:
        corner, _, path = item.partition("=")
        check_log(corner, path, failures)
    check_abstract(args, sessions[("openroad", corners[0])], failures)

    # Both tools must read the same arcs from each view
    for corner in corners:
        layout, timer = sessions[("openroad", corner)], sessions[("sta", corner)]
        if layout["arcs"] != timer["arcs"] or layout["tree"] != timer["tree"] or \
           layout["lib_pins"] != timer["lib_pins"]:
            failures.append("tools_agree_" + corner)
            print("FAIL tools_agree_%s OpenROAD and OpenSTA read %s differently" % (corner, libraries[corner]))

    arcs = sorted(sessions[("sta", corners[0])]["arcs"])
    print("%-24s %s" % ("Arc (ps)", " ".join("%9s" % corner for corner in corners)))
    for arc in arcs:
        print("%-24s %s" % (arc, " ".join("%9.1f" % sessions[("sta", corner)]["arcs"].get(arc, float("nan"))
                                          for corner in corners)))
    for slew in sorted(sessions[("sta", corners[0])]["tree"]):
        for index, label in enumerate(("least", "greatest", "middle")):
            print("%-24s %s" % ("tree_%s_%s" % (slew, label),
                                " ".join("%9.1f" % sessions[("sta", corner)]["tree"][slew][index] for corner in corners)))

    # Each corner must be faster than the slower one before it, on every arc
    # and on the view's clock tree path. A setup or hold time is a difference
    # of the view's inner delays and may be negative, so its size is compared.
    for slower, faster in zip(corners, corners[1:]):
        slow, fast = sessions[("sta", slower)], sessions[("sta", faster)]
        for arc in arcs:
            if arc not in fast["arcs"] or not abs(fast["arcs"][arc]) < abs(slow["arcs"][arc]):
                failures.append("faster_%s_%s" % (faster, arc))
                print("FAIL faster_%s %s is %s ps at %s against %.1f ps at %s"
                      % (faster, arc, fast["arcs"].get(arc), faster, slow["arcs"][arc], slower))
        for slew, values in slow["tree"].items():
            if slew not in fast["tree"] or not all(f < s for f, s in zip(fast["tree"][slew], values)):
                failures.append("faster_%s_tree" % faster)
                print("FAIL faster_%s clock tree path at %s is %s at %s against %s at %s"
                      % (faster, slew, fast["tree"].get(slew), faster, values, slower))

    if failures:
        print("FAIL check_views %s" % " ".join(sorted(set(failures))))
        return 1
    print("PASS check_views %s: LEF and %s views read in OpenROAD and OpenSTA, %s faster in turn"
          % (args.cell, ", ".join(corners), " then ".join(corners)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
