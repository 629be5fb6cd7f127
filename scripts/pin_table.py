# =============================================================================
# pin_table.py    pin and supply tap tables of the integration notes
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "toyon_pcr"
EDGES = ["west", "south", "east", "north"]
SUPPLIES = ["VDD", "VSS"]
TAPS_PER_RAIL = 5
LOAD_MARGIN = 1.25


def table(header, rows, align=None):
    """reStructuredText simple table with columns as wide as their longest entry."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or "<" * len(header)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL no macro {TOP} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL no SIZE in macro {TOP} of {path}")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit(f"FAIL macro {TOP} has its origin at {origin.group(1)}, {origin.group(2)}, not at its lower left corner")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        if not direction or not shapes:
            sys.exit(f"FAIL pin {name} in {path} has no direction or no shape")
        pins[name] = (direction.group(1).lower(), shapes)
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    touching = [edge for edge, touches in (("west", left == 0.0), ("east", right == width),
                                          ("south", bottom == 0.0), ("north", top == height)) if touches]
    return touching[0] if len(touching) == 1 else None


# -----------------------------------------------------------------------------
# Tap currents
# -----------------------------------------------------------------------------

def tap_currents(path, rects):
    """Current of every resistor of the IR analysis that leaves a tap's pin."""
    currents = [0.0] * len(rects)
    branches = [0] * len(rects)

    def inside(layer, x, y):
        if layer != "TopMetal1":
            return None
        for number, (left, bottom, right, top) in enumerate(rects):
            if left <= x <= right and bottom <= y <= top:
                return number
        return None

    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            sys.exit(f"FAIL {path} is not a current file of the IR analysis (header {header})")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"FAIL {path}: unparsed line {row}")
            first = inside(row[0], float(row[1]), float(row[2]))
            second = inside(row[3], float(row[4]), float(row[5]))
            if (first is None) == (second is None):
                continue
            tap = first if first is not None else second
            currents[tap] += float(row[6])
            branches[tap] += 1
    for number, count in enumerate(branches):
        if count == 0:
            sys.exit(f"FAIL {path}: no current leaves tap {number + 1}")
    return currents


# -----------------------------------------------------------------------------
# Text
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("current", nargs=2, help="VDD.current.csv and VSS.current.csv of the sign-off IR analysis")
    parser.add_argument("--run", required=True, help="number of the sign-off run that the IR outputs come from")
    arguments = parser.parse_args()
    for path in [arguments.lef, *arguments.current]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            sys.exit(f"FAIL missing or empty input {path}")

    width, height, pins = read_lef(arguments.lef)
    signals = {edge: [] for edge in EDGES}
    for name, (direction, shapes) in pins.items():
        if name in SUPPLIES:
            continue
        if len(shapes) != 1:
            sys.exit(f"FAIL signal pin {name} has {len(shapes)} shapes")
        layer, rect = shapes[0]
        edge = edge_of(rect, width, height)
        if edge is None:
            sys.exit(f"FAIL signal pin {name} does not lie on one edge of the block")
        signals[edge].append((name, direction, layer, rect))

    taps = {}
    for supply in SUPPLIES:
        if supply not in pins:
            sys.exit(f"FAIL no supply pin {supply} in {arguments.lef}")
        shapes = sorted(pins[supply][1], key=lambda shape: shape[1][0])
        if len(shapes) != TAPS_PER_RAIL or any(edge_of(rect, width, height) != "north" for _, rect in shapes):
            sys.exit(f"FAIL {supply} has {len(shapes)} pins, expected {TAPS_PER_RAIL} on the north edge")
        taps[supply] = shapes

    currents = {}
    for supply, path in zip(SUPPLIES, arguments.current):
        if not Path(path).name.startswith(supply):
            sys.exit(f"FAIL {path} is not the current file of {supply}")
        currents[supply] = tap_currents(path, [rect for _, rect in taps[supply]])
    totals = [sum(currents[supply]) for supply in SUPPLIES]
    if abs(totals[0] - totals[1]) > 0.005 * max(totals):
        sys.exit(f"FAIL supply currents differ: {totals[0] * 1e3:.3f} mA on VDD, {totals[1] * 1e3:.3f} mA on VSS")

    out = [
        f".. Generated by scripts/pin_table.py (make pin-table SIGNOFF_RUN={arguments.run}) from",
        f"   {Path(arguments.lef).as_posix()} and the IR analysis of sign-off run {arguments.run}. Do not edit.",
        "",
        ".. signal pins",
        "",
        f"The pin tables are generated from the LEF view of run {arguments.run}. Positions are",
        "pin centres in um from the lower left corner of the block, which is its",
        "origin. The signal pins are spread over the edges as below.",
        "",
    ]
    summary = []
    for edge in EDGES:
        found = signals[edge]
        if not found:
            continue
        along = 0 if edge in ("north", "south") else 1
        found.sort(key=lambda pin: ((pin[3][along] + pin[3][along + 2]) / 2, bit_order(pin[0])))
        centres = [(rect[along] + rect[along + 2]) / 2 for _, _, _, rect in found]
        layers = ", ".join(sorted({layer for _, _, layer, _ in found}))
        sizes = ", ".join(sorted({f"{rect[2] - rect[0]:.2f} x {rect[3] - rect[1]:.2f}" for _, _, _, rect in found}))
        summary.append([edge, len(found), layers, sizes, f"{min(centres):.2f}", f"{max(centres):.2f}"])
    out += [table(["Edge", "Pins", "Layer", "Pin (um)", "First centre (um)", "Last centre (um)"], summary, "<><<>>"), ""]

    for edge in EDGES:
        found = signals[edge]
        if not found:
            continue
        along = "west to east" if edge in ("north", "south") else "south to north"
        rows = [[name, direction, layer, f"{(rect[0] + rect[2]) / 2:.2f}", f"{(rect[1] + rect[3]) / 2:.2f}"]
                for name, direction, layer, rect in found]
        out += [f"The {edge} edge carries {len(found)} pins, listed from {along}.", "",
                table(["Pin", "Direction", "Layer", "x (um)", "y (um)"], rows, "<<<>>"), ""]

    out += [
        ".. supply taps",
        "",
        f"Each rail has {TAPS_PER_RAIL} pins on TopMetal1 at the north edge, the taps of the",
        "chip's trunk. The current of a tap is that of the strap which leaves its",
        f"pin in the static IR analysis of sign-off run {arguments.run} (full load, typical",
        f"corner). It is given again at {LOAD_MARGIN} times full load, the load at which",
        "the IR drop limit applies.",
        "",
    ]
    rows = []
    for supply in SUPPLIES:
        for number, ((layer, rect), current) in enumerate(zip(taps[supply], currents[supply]), 1):
            rows.append([supply, number, layer, f"{(rect[0] + rect[2]) / 2:.2f}", f"{rect[1]:.2f} to {rect[3]:.2f}",
                         f"{rect[2] - rect[0]:.2f} x {rect[3] - rect[1]:.2f}",
                         f"{current * 1e3:.2f}", f"{current * 1e3 * LOAD_MARGIN:.2f}"])
        total = sum(currents[supply]) * 1e3
        rows.append([supply, "all", "", "", "", "", f"{total:.2f}", f"{total * LOAD_MARGIN:.2f}"])
    out += [table(["Rail", "Tap", "Layer", "x (um)", "y (um)", "Pin (um)", "Full load (mA)",
                   f"{LOAD_MARGIN} x full (mA)"], rows, "<><>><>>"), ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
