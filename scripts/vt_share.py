#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py   cell counts and SLVT share of a netlist
# ------------------------------------------------------------------------------
"""Count the standard cells of a flat ASAP7 gate netlist by threshold voltage
and by kind, and give the SLVT share of all standard cells and that of the
cells other than fill, taps and decaps. Macros and blocks (cells without the
kit's suffix) are listed apart and not counted in either share.

With --max-share, exit 1 when the SLVT share of all cells exceeds that
percentage, and with --max-placed-share, when the share without fill, taps and
decaps does. A netlist that holds no standard cell, or a line that can't be
read, is an error.
"""

import argparse
import collections
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
INSTANCE = re.compile(r"(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1", "parameter"}


def kind(base):
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("BUF", "HB", "INV")):
        return "buffer or inverter"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def read(path):
    """{cell: count} of the instances, and {register: bits} of the flops with an asynchronous control."""
    cells = collections.Counter()
    asynchronous = collections.Counter()
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(endmodule\s*)+", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS or statement.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: statement not understood: {' '.join(statement.split())[:80]}")
        cells[match["cell"]] += 1
        if match["cell"].startswith("DFFASR"):
            asynchronous[re.sub(r"(\[\d+\])?\$.*$", "", match["name"].lstrip("\\"))] += 1
    return cells, asynchronous


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--max-share", type=float, help="largest SLVT share of all cells allowed, in percent")
    parser.add_argument("--max-placed-share", type=float,
                        help="largest SLVT share of the cells other than fill, taps and decaps, in percent")
    arguments = parser.parse_args()

    try:
        cells, asynchronous = read(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"vt_share: {error}")

    by_flavor = collections.Counter()
    by_kind = collections.Counter()
    placed = collections.Counter()
    macros = collections.Counter()
    for cell, count in cells.items():
        match = KIT_CELL.match(cell)
        if not match:
            macros[cell] += count
            continue
        by_flavor[FLAVORS[match["flavor"]]] += count
        by_kind[kind(match["base"])] += count
        if kind(match["base"]) != "physical":
            placed[FLAVORS[match["flavor"]]] += count
    total = sum(by_flavor.values())
    if not total:
        sys.exit(f"vt_share: {arguments.netlist} holds no standard cell of the kit")

    print(f"netlist  {arguments.netlist}")
    print()
    print(f"{'threshold':<20} {'cells':>8} {'share':>8}")
    for flavor in FLAVORS.values():
        if by_flavor[flavor]:
            print(f"{flavor:<20} {by_flavor[flavor]:>8} {100 * by_flavor[flavor] / total:>7.1f}%")
    print(f"{'all standard cells':<20} {total:>8}")
    print()
    print(f"{'kind':<20} {'cells':>8}")
    for name in ("flop", "latch", "clock gate", "logic", "buffer or inverter", "tie", "physical"):
        if by_kind[name]:
            print(f"{name:<20} {by_kind[name]:>8}")
    print(f"{'logic cells':<20} {total - by_kind['buffer or inverter'] - by_kind['tie'] - by_kind['physical']:>8}"
          "  (all but buffers, inverters, ties and physical cells)")
    if macros:
        print()
        print(f"{'macro or block':<20} {'count':>8}")
        for cell, count in sorted(macros.items()):
            print(f"{cell:<20} {count:>8}")
    if asynchronous:
        print()
        print(f"{'asynchronous register':<40} {'bits':>8}")
        for name, count in sorted(asynchronous.items()):
            print(f"{name:<40} {count:>8}")

    share = 100 * by_flavor["SLVT"] / total
    placed_total = sum(placed.values())
    placed_share = 100 * placed["SLVT"] / placed_total if placed_total else 0.0
    print()
    print(f"SLVT share {share:.1f}% of {total} cells")
    print(f"SLVT share {placed_share:.1f}% of {placed_total} cells without fill, taps and decaps")

    # A netlist of physical cells alone has no share to judge
    failed = False
    if arguments.max_share is not None and share > arguments.max_share:
        print(f"FAIL: SLVT share {share:.1f}% is over {arguments.max_share:g}%")
        failed = True
    if arguments.max_placed_share is not None:
        if not placed_total:
            print("FAIL: SLVT share without fill, taps and decaps: the netlist holds no such cell")
            failed = True
        elif placed_share > arguments.max_placed_share:
            print(f"FAIL: SLVT share {placed_share:.1f}% without fill, taps and decaps is over "
                  f"{arguments.max_placed_share:g}%")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
