#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_classes.py   hold buffers of the top by cause
# ------------------------------------------------------------------------------
"""Hold buffers of the top by class, scan hops by clock leaf, and the error
of an estimate of hold slack against extraction, from the tables that
hold_paths.tcl writes."""

import argparse
import collections
import csv
import math
import re
import sys

PORT_GROUPS = [
    (re.compile(r"^ret_"), "shader return"),
    (re.compile(r"^rimg_"), "rate image"),
    (re.compile(r"^(ahb_|hresetn)"), "register port"),
    (re.compile(r"^scan_"), "scan ports"),
    (re.compile(r"^wb\d_"), "write-back"),
    (re.compile(r"^launch_"), "launch"),
]
MACRO = re.compile(r"^fake")
SLICE = "vrs_slice"
NEAR_PS = 50.0
QUANTILES = (50, 90, 99, 99.9)


class TableError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise TableError(str(error))
    if not rows:
        raise TableError("%s holds no rows" % path)
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        raise TableError("%s lacks the columns %s" % (path, ", ".join(missing)))
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            raise TableError("%s line %d is cut short or has extra fields" % (path, number))
    return rows


def number(text):
    return None if text in ("", "-") else float(text)


def port_group(name):
    for pattern, group in PORT_GROUPS:
        if pattern.match(name):
            return group
    return "other ports"


def buffer_class(row):
    """Class and subclass of a hold buffer from the worst hold path through it."""
    if row["end"] == "-":
        return "unconstrained", ""
    if row["start_master"] == "port":
        return "ports", port_group(row["start"]) + ", in"
    if row["end_master"] == "port":
        return "ports", port_group(row["end"]) + ", out"
    if MACRO.match(row["end_master"]) or MACRO.match(row["start_master"]):
        return "SRAM pins", "into" if MACRO.match(row["end_master"]) else "out of"
    if row["end"].endswith("/SI"):
        same = row["start_leaf"] == row["end_leaf"]
        return "scan shift", "one leaf" if same else "two leaves"
    if row["end_master"] == SLICE:
        return "register to register", "into a slice"
    if row["start_master"] == SLICE:
        return "register to register", "out of a slice"
    return "register to register", "top registers"


def quantile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    rank = share / 100.0 * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def median(values):
    return quantile(values, 50)


def report_buffers(rows):
    groups = collections.defaultdict(list)
    for row in rows:
        main, sub = buffer_class(row)
        groups[(main, "")].append(row)
        if sub:
            groups[(main, sub)].append(row)
    print("Hold buffers by class of their worst hold path at FF; power at SS with the timer's default activity.")
    print("Needed: the path fails without its hold buffers. Skew: capture clock less launch clock, median.")
    print("%-22s %-16s %7s %10s %10s %11s %7s %9s %9s %9s" % (
        "Class", "Part", "Buffers", "Area um2", "Dynamic uW", "Leakage nW", "Needed", "Slack ps",
        "Bare ps", "Skew ps"))
    totals = [0, 0.0, 0.0, 0.0, 0]
    for key in sorted(groups, key=lambda key: (key[0], key[1] != "", key[1])):
        members = groups[key]
        area = sum(float(row["area_um2"]) for row in members)
        dynamic = sum(float(row["dynamic_w"]) for row in members) * 1e6
        leakage = sum(float(row["leakage_w"]) for row in members) * 1e9
        timed = [row for row in members if row["end"] != "-"]
        bare = [float(row["slack_ps"]) - float(row["hold_delay_ps"]) for row in timed]
        needed = sum(1 for value in bare if value < 0)
        slack = min((float(row["slack_ps"]) for row in timed), default=float("nan"))
        skew = median([float(row["capture_ps"]) - float(row["launch_ps"]) for row in timed])
        print("%-22s %-16s %7d %10.1f %10.1f %11.1f %7d %9.1f %9.1f %9.1f" % (
            key[0], key[1] or "all", len(members), area, dynamic, leakage, needed, slack,
            min(bare, default=float("nan")), skew))
        if not key[1]:
            for index, value in enumerate((len(members), area, dynamic, leakage, needed)):
                totals[index] += value
    print("%-22s %-16s %7d %10.1f %10.1f %11.1f %7d" % ("all", "", *totals))
    return totals


def report_hops(rows):
    print()
    print("Scan hops of the top's own chains at FF, from flop to flop or from a port")
    print("%-14s %7s %9s %7s %9s %9s %9s" % ("Hop", "Hops", "Repeaters", "Needed", "Bare ps", "Skew ps",
                                              "Span um"))
    groups = collections.defaultdict(list)
    for row in rows:
        if row["from_tree"] == "port":
            kind = "from a port"
        elif row["from_tree"] != row["to_tree"]:
            kind = "two trees"
        elif row["from_leaf"] == row["to_leaf"]:
            kind = "one leaf"
        else:
            kind = "two leaves"
        groups[kind].append(row)
    for kind in ("one leaf", "two leaves", "two trees", "from a port"):
        members = groups.get(kind, [])
        timed = [row for row in members if row["slack_ps"] != "-"]
        bare = [float(row["slack_ps"]) - float(row["hold_delay_ps"]) for row in timed]
        skew = [float(row["capture_ps"]) - float(row["launch_ps"]) for row in timed]
        spans = [abs(float(row["to_x"]) - float(row["from_x"])) + abs(float(row["to_y"]) - float(row["from_y"]))
                 for row in members if row["from_x"] != "-"]
        print("%-14s %7d %9d %7d %9.1f %9.1f %9.1f" % (
            kind, len(members), sum(int(row["buffers"]) for row in members),
            sum(1 for value in bare if value < 0), median(bare), median(skew), median(spans)))
    return groups


def endpoint_kind(name):
    if name.endswith("/SI"):
        return "scan input"
    if "/" not in name:
        return "output port"
    if "u_macro" in name:
        return "SRAM pin"
    if name.startswith("u_slice"):
        return "slice pin"
    return "register input"


def report_error(estimate_path, extracted_path, label):
    estimate = {row["endpoint"]: float(row["slack_ps"])
                for row in read_table(estimate_path, ("endpoint", "slack_ps"))}
    extracted = {row["endpoint"]: float(row["slack_ps"])
                 for row in read_table(extracted_path, ("endpoint", "slack_ps"))}
    common = set(estimate) & set(extracted)
    if len(common) < 0.99 * len(extracted):
        raise TableError("%s and %s share %d of %d endpoints" % (estimate_path, extracted_path, len(common),
                                                                len(extracted)))
    errors = collections.defaultdict(list)
    for name in common:
        if extracted[name] < NEAR_PS:
            kind = endpoint_kind(name)
            errors[kind].append(estimate[name] - extracted[name])
            if kind not in ("slice pin", "output port"):
                errors["registers, scan, SRAM"].append(estimate[name] - extracted[name])
    print()
    print("Hold slack at FF, %s less extracted, over the endpoints within %.0f ps of failing" % (label, NEAR_PS))
    print("%-22s %9s" % ("Endpoint", "Endpoints") + "".join(" %8s" % ("p%g" % q) for q in QUANTILES)
          + " %8s" % "max")
    for kind in sorted(errors):
        values = errors[kind]
        print("%-22s %9d" % (kind, len(values)) + "".join(" %8.1f" % quantile(values, q) for q in QUANTILES)
              + " %8.1f" % max(values))


def report_clock_error(estimate_path, extracted_path, label):
    estimate = {row["register"]: float(row["early_ff_ps"])
                for row in read_table(estimate_path, ("register", "early_ff_ps"))}
    extracted = {row["register"]: float(row["early_ff_ps"])
                 for row in read_table(extracted_path, ("register", "early_ff_ps"))}
    common = set(estimate) & set(extracted)
    if len(common) < 0.99 * len(extracted):
        raise TableError("%s and %s share %d of %d registers" % (estimate_path, extracted_path, len(common),
                                                                len(extracted)))
    errors = [estimate[name] - extracted[name] for name in common]
    print()
    print("Early clock arrival at FF, %s less extracted, over %d registers" % (label, len(errors)))
    print("%9s" % "min" + "".join(" %8s" % ("p%g" % q) for q in (1, 50, 99)) + " %8s" % "max")
    print("%9.1f" % min(errors) + "".join(" %8.1f" % quantile(errors, q) for q in (1, 50, 99))
          + " %8.1f" % max(errors))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tables", required=True, help="folder of buffers.tsv and hops.tsv")
    parser.add_argument("--compare", nargs=3, action="append", default=[],
                        metavar=("ESTIMATE", "EXTRACTED", "LABEL"),
                        help="endpoints.tsv of an estimate and of an extraction of the same netlist")
    parser.add_argument("--clocks", nargs=3, action="append", default=[],
                        metavar=("ESTIMATE", "EXTRACTED", "LABEL"),
                        help="clocks.tsv of an estimate and of an extraction of the same tree")
    args = parser.parse_args()
    try:
        buffers = read_table(args.tables + "/buffers.tsv",
                             ("buffer", "area_um2", "dynamic_w", "leakage_w", "start", "start_master",
                              "start_leaf", "end", "end_master", "end_leaf", "slack_ps", "hold_delay_ps",
                              "launch_ps", "capture_ps"))
        hops = read_table(args.tables + "/hops.tsv",
                          ("to", "to_tree", "to_leaf", "from", "from_tree", "from_leaf", "buffers",
                           "slack_ps", "hold_delay_ps", "launch_ps", "capture_ps"))
        report_buffers(buffers)
        report_hops(hops)
        for estimate, extracted, label in args.compare:
            report_error(estimate, extracted, label)
        for estimate, extracted, label in args.clocks:
            report_clock_error(estimate, extracted, label)
    except (TableError, ValueError, KeyError) as error:
        print("FAIL read %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
