#!/usr/bin/env python3
# =============================================================================
# pin_positions.py    signal pin positions from a LEF view
# =============================================================================

"""Writes the position of every signal pin of a block's LEF view, one line
a pin: name, layer, centre x and y, width and height, in um from the
block's origin. The floorplan stage places the pins there (flow/pins.tcl),
so that a rebuild keeps them where the released view has them. A pin with
no rectangle, or with more than one, stops the script. With --check TABLE
it compares a LEF's signal pins with such a table instead and fails on
any difference."""

import argparse
import re
import sys


def read_pins(path):
    pins = {}
    current = None
    layer = None
    use = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            current, layer, use = words[1], None, None
            pins[current] = {"use": None, "rects": []}
        elif current is None:
            continue
        elif words[0] == "USE":
            pins[current]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
            if not match or layer is None:
                sys.exit(f"pin_positions: {path}:{number}: cannot read the rectangle of pin {current}")
            pins[current]["rects"].append((layer, *map(float, match.groups())))
        elif words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
    return pins


def read_positions(path):
    positions = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"pin_positions: {path}:{number}: cannot read the line")
        positions[words[0]] = (words[1], *map(float, words[2:]))
    return positions


def check(lef, table):
    """Every signal pin of the LEF stands at its position in the table, on
    its layer and with its size, within 1 nm, and the two name the same
    pins."""
    pins = read_pins(lef)
    positions = read_positions(table)
    errors = []
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(positions)):
        if name not in signal:
            errors.append(f"{name}: in the table, not in the LEF")
            continue
        if name not in positions:
            errors.append(f"{name}: in the LEF, not in the table")
            continue
        if len(signal[name]["rects"]) != 1:
            errors.append(f"{name}: {len(signal[name]['rects'])} rectangles in the LEF")
            continue
        layer, x1, y1, x2, y2 = signal[name]["rects"][0]
        want = positions[name]
        got = (layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1)
        if got[0] != want[0] or any(abs(a - b) > 0.001 for a, b in zip(got[1:], want[1:])):
            errors.append(f"{name}: {got[0]} at ({got[1]:.3f}, {got[2]:.3f}) size {got[3]:.3f} x {got[4]:.3f}, "
                          f"table {want[0]} at ({want[1]:.3f}, {want[2]:.3f}) size {want[3]:.3f} x {want[4]:.3f}")
    print(f"pins        {len(signal)} signal pins in {lef}, {len(positions)} in {table}")
    for error in errors[:20]:
        print(f"ERROR {error}")
    if errors:
        print(f"PIN CHECK FAIL: {len(errors)} pins differ")
        return 1
    print("PIN CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--source", help="what the LEF is, for the header")
    parser.add_argument("--check", metavar="TABLE", help="compare the LEF's pins with a table instead")
    parser.add_argument("--moved-copy", nargs=3, metavar=("PIN", "DY", "OUT"),
                        help="write a copy of the LEF with one pin moved up by DY um, a bad case for --check")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(check(arguments.lef, arguments.check))
    if arguments.moved_copy:
        name, shift, output = arguments.moved_copy
        text = open(arguments.lef).read()
        start = text.find(f"PIN {name}\n")
        match = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)").search(text, start) if start >= 0 else None
        if match is None:
            sys.exit(f"pin_positions: no rectangle of pin {name} in {arguments.lef}")
        x1, y1, x2, y2 = map(float, match.groups())
        moved = f"RECT {x1:g} {y1 + float(shift):g} {x2:g} {y2 + float(shift):g}"
        open(output, "w").write(text[:match.start()] + moved + text[match.end():])
        return
    if not arguments.source:
        sys.exit("pin_positions: --source names the LEF for the table's header")
    pins = read_pins(arguments.lef)
    lines = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            sys.exit(f"pin_positions: pin {name} has {len(pin['rects'])} rectangles, expected one")
        layer, x1, y1, x2, y2 = pin["rects"][0]
        lines.append(f"{name} {layer} {(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f} {x2 - x1:.3f} {y2 - y1:.3f}")
    if not lines:
        sys.exit("pin_positions: no signal pin in the LEF")
    print(f"# Generated by scripts/pin_positions.py (make pin-positions) from {arguments.source}.")
    print("# Do not edit. One signal pin a line: name, layer, centre x and y, width, height (um).")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
