#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py   cells and registers of a flat netlist by unit
# ------------------------------------------------------------------------------
"""Share the standard cells of a flat gate netlist out to the units of the
design. A register belongs to the unit of its name, up to its first u_ level
without indexes (u_scoreboard.base[3][7] is in u_scoreboard), and a register of
the level itself belongs to "top". A logic cell is shared equally between the
units whose registers, macros, blocks or output ports it feeds through other
logic cells; a macro or block counts for the unit of its instance name. The
shares are summed and rounded per unit, so the total can differ from the
netlist's count by the rounding. Macros and blocks are not counted.

A statement that can't be read, or a netlist without registers, is an error.
"""

import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((?P<pins>.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(?P<left>.+?)\s*=\s*(?P<right>.+)$", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
DECLARATIONS = {"input", "output", "inout", "wire"}


def unit_of(name):
    levels = []
    for level in name.lstrip("\\").split("$")[0].split(".")[:-1]:
        levels.append(re.sub(r"\[\d+\]$", "", level))
        if level.startswith("u_"):
            return ".".join(levels)
    return ".".join(levels) if levels else "top"


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_physical(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV"))


def read(path):
    """Instances as {name: cell}, the loads of each net and the driver of each net."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    cells = {}
    loads = collections.defaultdict(list)
    driver = {}
    outputs = set()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(endmodule\s*)+", "", statement).strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            continue
        if word in DECLARATIONS:
            if word == "output":
                names = re.sub(r"^output\s*(\[[^\]]*\])?", "", statement)
                outputs.update(name.strip() for name in names.split(","))
            continue
        match = ASSIGN.match(statement)
        if match:
            # An assign passes its net on: its right side's driver feeds the left side
            name = "assign " + match["left"]
            cells[name] = "assign"
            loads[match["right"]].append(name)
            driver[match["left"]] = name
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: statement not understood: {' '.join(statement.split())[:80]}")
        cells[match["name"]] = match["cell"]
        for pin, net in PIN.findall(match["pins"]):
            if pin in OUTPUT_PINS and KIT_CELL.match(match["cell"]):
                driver[net] = match["name"]
            else:
                loads[net].append(match["name"])
    return cells, loads, driver, outputs


def register_name(name):
    return re.sub(r"\[\d+\]", "[]", name.lstrip("\\").split("$")[0])


def print_registers(cells):
    bits = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if KIT_CELL.match(cell) and is_register(cell):
            bits[unit_of(name)][register_name(name)] += 1
    for unit in sorted(bits):
        print()
        print(f"{unit + ' registers':40s} {'bits':>8s}")
        for register, count in sorted(bits[unit].items(), key=lambda item: (-item[1], item[0])):
            print(f"{register:40s} {count:8d}")


def write_cell_units(path, cells, reached):
    with open(path, "w") as table:
        for name, cell in cells.items():
            if cell == "assign" or is_physical(cell):
                continue
            if not KIT_CELL.match(cell):
                unit = unit_of(name) if "." in name else name.lstrip("\\")
            elif is_register(cell):
                unit = unit_of(name)
            elif len(reached[name]) == 1:
                unit = next(iter(reached[name]))
            else:
                continue
            table.write(f"{unit}\t{name.lstrip(chr(92))}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--registers", action="store_true", help="list the register bits of each unit by name")
    parser.add_argument("--cell-units", metavar="FILE", help="write the unit of each cell that feeds one unit alone")
    arguments = parser.parse_args()

    cells, loads, driver, outputs = read(arguments.netlist)
    fanout = collections.defaultdict(list)
    for net, readers in loads.items():
        if net in driver:
            fanout[driver[net]].extend(readers)

    def is_logic(name):
        return cells[name] == "assign" or (KIT_CELL.match(cells[name]) and not is_register(cells[name]))

    # Units reached by each logic cell, worked out once per cell in post-order
    reached = {}
    for start in cells:
        if not is_logic(start) or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                units = set()
                for reader in fanout[name]:
                    units |= reached.get(reader, set()) if is_logic(reader) else {unit_of(reader)}
                if cells[name] == "assign" and name.split(" ", 1)[1] in outputs:
                    units.add("top")
                reached[name] = units
                continue
            if name in reached:
                continue
            reached[name] = set()
            stack.append((name, True))
            stack.extend((reader, False) for reader in fanout[name] if is_logic(reader) and reader not in reached)

    shares = collections.Counter()
    buffers = collections.Counter()
    registers = collections.Counter()
    physical = 0
    for name, cell in cells.items():
        if cell == "assign" or not KIT_CELL.match(cell):
            continue
        if is_physical(cell):
            physical += 1
            continue
        if is_register(cell):
            shares[unit_of(name)] += 1
            registers[unit_of(name)] += 1
            continue
        units = reached[name] or {"top"}
        for unit in units:
            shares[unit] += 1 / len(units)
            if is_buffer(cell):
                buffers[unit] += 1 / len(units)
    if not registers:
        raise ValueError(f"{arguments.netlist}: no registers")

    print(f"{'unit':24s} {'cells':>8s} {'registers':>10s} {'buffers':>8s}")
    for unit in sorted(shares):
        print(f"{unit:24s} {round(shares[unit]):8d} {registers[unit]:10d} {round(buffers[unit]):8d}")
    print(f"{'total':24s} {round(sum(shares.values())):8d} {sum(registers.values()):10d} {round(sum(buffers.values())):8d}")
    if physical:
        print(f"{'physical, not shared':24s} {physical:8d}")

    if arguments.registers:
        print_registers(cells)
    if arguments.cell_units:
        write_cell_units(arguments.cell_units, cells, reached)
    return 0


if __name__ == "__main__":
    sys.exit(main())
