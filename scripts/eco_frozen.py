#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen.py   frozen table of an ECO's sign-off configuration
# ----------------------------------------------------------------------------
"""Writes the [frozen] table of an ECO's sign-off configuration from what the
ECO planned to change: the logic cells that the netlist change removes and
the new registers, which are new sinks of the clock tree. Anything else that
moved or went is left for the check to find. The check does not count fill
or a resized cell that kept its place, so the fill of the windows and the
cells of the hold repair are only counted in the table's comments.

    eco_frozen.py --change change.json --hold eco_hold_changes.txt --start final.def --config FILE.toml
"""

import argparse
import json
import sys

BEGIN = "# frozen table: written by scripts/eco_frozen.py from the ECO's change, do not edit\n"
END = "# end of frozen table\n"


def quoted(names, indent):
    lines = []
    line = indent
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = indent
        line += item
    if line.strip():
        lines.append(line.rstrip().rstrip(","))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--change", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    with open(args.change) as handle:
        change = json.load(handle)
    removed = list(change["removed_cells"])
    fill = list(change["removed_fill"])
    resized = []
    with open(args.hold) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "removed":
                fill.append(words[1])
            elif words[0] == "resized":
                resized.append(words[1])
            else:
                print(f"FAIL unread line in {args.hold}: {line.strip()}")
                sys.exit(1)
    sinks = [cell["name"] for cell in change["new_cells"] if cell["name"] == cell["from"]]
    new_names = {cell["name"] for cell in change["new_cells"]}
    resized_old = [name for name in resized if name not in new_names]

    block = [BEGIN, "[frozen]\n", f'start  = "{args.start}"\n',
             'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n',
             f"# Not counted by the check: {len(fill)} fill cells removed in the windows and filled\n",
             f"# again, and {len(resized_old)} cells of the start database resized in place by the\n",
             f"# load and hold repair ({len(resized) - len(resized_old)} more resized cells are the change's own)\n",
             "except = [\n",
             f"  # logic cells that the netlist change removes ({len(removed)})\n",
             quoted(sorted(removed), "  ") + ",\n",
             f"  # new registers, sinks of the clock tree ({len(sinks)})\n",
             quoted(sorted(sinks), "  ") + "\n",
             "]\n",
             'reason = "ECO 1 removes the logic that its netlist change replaces and adds three registers '
             'on existing leaf nets of their own clock"\n',
             END]
    text = "".join(block)

    with open(args.config) as handle:
        config = handle.read()
    if BEGIN in config:
        start = config.index(BEGIN)
        end = config.index(END, start) + len(END)
        config = config[:start] + text + config[end:]
    elif "\nFROZEN\n" in config:
        config = config.replace("\nFROZEN\n", "\n" + text)
    else:
        print(f"FAIL no frozen table or place for one in {args.config}")
        sys.exit(1)
    with open(args.config, "w") as handle:
        handle.write(config)
    print(f"frozen table: {len(removed)} removed logic cells, {len(resized)} resized, "
          f"{len(sinks)} new sinks, {len(fill)} window fill cells")


if __name__ == "__main__":
    main()
