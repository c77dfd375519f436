#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py   cell counts and SLVT share of a netlist
# ------------------------------------------------------------------------------
"""Count the standard cells of a flat ASAP7 gate netlist by threshold voltage
and by kind, and give the SLVT share of all standard cells. Macros and blocks
(cells without the kit's suffix) are listed apart and not counted in the share.

With --max-share, exit 1 when the SLVT share exceeds that percentage. A netlist
that holds no standard cell, or a line that can't be read, is an error.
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
    parser.add_argument("--max-share", type=float, help="largest SLVT share allowed, in percent")
    arguments = parser.parse_args()

    try:
        cells, asynchronous = read(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"vt_share: {error}")

    by_flavor = collections.Counter()
    by_kind = collections.Counter()
    macros = collections.Counter()
    for cell, count in cells.items():
        match = KIT_CELL.match(cell)
        if not match:
            macros[cell] += count
            continue
        by_flavor[FLAVORS[match["flavor"]]] += count
        by_kind[kind(match["base"])] += count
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
    print()
    print(f"SLVT share {share:.1f}% of {total} cells")
    if arguments.max_share is not None and share > arguments.max_share:
        print(f"FAIL: SLVT share {share:.1f}% is over {arguments.max_share:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
