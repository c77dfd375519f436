#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_budget.py   port group needs from a block's timing view
# ------------------------------------------------------------------------------
"""Gives, for each port group of a block, the time that the block needs
behind its pins, from the block's Liberty view: for an input its setup time,
for an output its clock-to-output delay, each at the first table entry and
taken against the middle of the view's clock tree path, which stands for
the mean clock arrival at the block's registers."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


def first_values(body):
    """First entry of each table in a timing group."""
    values = []
    for table in re.findall(r"values\s*\(([^;]*)\)\s*;", body):
        numbers = re.findall(NUMBER, table)
        if numbers:
            values.append(float(numbers[0]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--group", nargs="+", required=True, help="NAME=REGEX of pin names")
    args = parser.parse_args()

    try:
        with open(args.lib) as handle:
            text = handle.read()
    except OSError as error:
        print("FAIL read %s" % error)
        return 1

    groups = []
    for item in args.group:
        name, _, pattern = item.partition("=")
        groups.append((name, re.compile(pattern)))

    needs = {}
    tree = {}
    for chunk in re.split(r'\n\s*pin\s*\(\s*"?', text)[1:]:
        pin = re.match(r'[^"\)]+', chunk).group(0)
        for body in re.split(r"\btiming\s*\(\s*\)\s*\{", chunk)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind:
                continue
            kind = kind.group(1)
            values = first_values(body)
            if pin == args.clock and kind in ("min_clock_tree_path", "max_clock_tree_path") and values:
                tree[kind] = max(values[:2])
            # The early arcs stand in the groups with an sdf_cond
            if kind == "setup_rising" and values:
                needs.setdefault(("in", pin), []).append(max(values[:2]))
            elif kind == "rising_edge" and values and "sdf_cond" not in body:
                needs.setdefault(("out", pin), []).append(max(values[:2]))

    if len(tree) != 2:
        print("FAIL read no clock tree path at %s in %s" % (args.clock, args.lib))
        return 1
    middle = (tree["min_clock_tree_path"] + tree["max_clock_tree_path"]) / 2
    print("clock tree path at %s: %.1f to %.1f ps, middle %.1f ps"
          % (args.clock, tree["min_clock_tree_path"], tree["max_clock_tree_path"], middle))

    rows = {}
    for (side, pin), values in needs.items():
        group = next((name for name, pattern in groups if pattern.match(pin)), None)
        if group is None:
            continue
        need = max(values) + middle if side == "in" else max(values) - middle
        worst = rows.get((group, side))
        if worst is None or need > worst[0]:
            rows[(group, side)] = (need, pin, (worst[2] if worst else 0) + 1)
        else:
            rows[(group, side)] = (worst[0], worst[1], worst[2] + 1)

    missing = [name for name, _ in groups if not any(key[0] == name for key in rows)]
    if missing:
        print("FAIL read no timed pin in groups %s" % " ".join(missing))
        return 1
    print("%-10s %-4s %6s %10s  %s" % ("Group", "Side", "Pins", "Need (ps)", "Worst pin"))
    for name, _ in groups:
        for side in ("in", "out"):
            if (name, side) in rows:
                need, pin, count = rows[(name, side)]
                print("%-10s %-4s %6d %10.1f  %s" % (name, side, count, need, pin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
