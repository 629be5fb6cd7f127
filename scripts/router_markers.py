#!/usr/bin/env python3
# =============================================================================
# router_markers.py    router markers sorted by kind
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BBOX = re.compile(
    r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
DONE = re.compile(r"^ROUTER CHECK: (\d+) markers in ")
MARKER_LINE = re.compile(r"^marker (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
SOURCE_LINE = re.compile(r"^source (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")


class Unreadable(Exception):
    pass


def read_report(path):
    """Markers of the router's report: rule, sources, layer and box."""
    if not path.is_file():
        raise Unreadable(f"no marker report {path}")
    markers = []
    lines = path.read_text().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        if not line.strip():
            number += 1
            continue
        rule = VIOLATION.match(line)
        sources = SOURCES.match(lines[number + 1]) if number + 1 < len(lines) else None
        bbox = BBOX.match(lines[number + 2]) if number + 2 < len(lines) else None
        if not (rule and sources and bbox):
            raise Unreadable(f"{path}:{number + 1}: cannot read the marker at '{line.strip()}'")
        x1, y1, x2, y2 = (float(value) for value in bbox.groups()[:4])
        markers.append({
            "rule": rule.group(1).strip(),
            "sources": sources.group(1).split(),
            "layer": bbox.group(5),
            "box": (x1, y1, x2, y2),
        })
        number += 3
    return markers


def read_log(path):
    """Violation count of the router's only pass and the script's own count."""
    if not path.is_file():
        raise Unreadable(f"no router log {path}")
    counts, done = [], None
    for line in path.read_text().splitlines():
        found = COUNT.search(line)
        if found:
            counts.append(int(found.group(1)))
        finished = DONE.match(line)
        if finished:
            done = int(finished.group(1))
    if len(counts) != 1:
        raise Unreadable(f"{path}: {len(counts)} router passes reported, expected exactly one")
    if done is None:
        raise Unreadable(f"{path}: the check did not finish (no 'ROUTER CHECK: N markers' line)")
    return counts[0], done


def read_shapes(path):
    """Shapes beside each marker, by marker index and source."""
    if not path.is_file():
        raise Unreadable(f"no shape list {path}")
    layers, sides = {}, defaultdict(lambda: defaultdict(list))
    classes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        marker = MARKER_LINE.match(line)
        source = SOURCE_LINE.match(line)
        if marker:
            layers[int(marker.group(1))] = marker.group(2)
        elif source:
            index, name, net_class, kind = int(source.group(1)), source.group(2), source.group(3), source.group(4)
            classes[(index, name)] = net_class
            if kind == "none":
                sides[index].setdefault(name, [])
                continue
            box = tuple(float(value) for value in source.groups()[5:9])
            sides[index][name].append((kind, box))
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    return layers, sides, classes


def object_class(net_class):
    if net_class.startswith("ndr:"):
        return "clock net (NDR)"
    return {"supply": "supply net", "signal": "signal net", "clock": "clock net",
            "instance": "instance"}.get(net_class, net_class)


def side_label(net_class, shapes):
    kinds = sorted({kind for kind, _ in shapes}) or ["no shape"]
    return f"{object_class(net_class)}: {'+'.join(kinds)}"


def gap(first, second):
    """Distance between two rectangles (0 when they touch)."""
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def closest(shapes_a, shapes_b):
    distances = [gap(a, b) for _, a in shapes_a for _, b in shapes_b]
    return min(distances) if distances else None


def main():
    parser = argparse.ArgumentParser(description="Sort the detailed router's markers by kind.")
    parser.add_argument("folder", type=Path, help="output folder of router_check.tcl")
    args = parser.parse_args()

    try:
        markers = read_report(args.folder / "markers.rpt")
        reported, done = read_log(args.folder / "router_check.log")
        layers, sides, classes = read_shapes(args.folder / "shapes.txt")
        if reported != len(markers):
            raise Unreadable(f"the router counted {reported} markers, the report holds {len(markers)}")
        if done != len(markers) or len(layers) != len(markers):
            raise Unreadable(f"{len(markers)} markers in the report, {len(layers)} in the shape list")
        for index, marker in enumerate(markers):
            if layers[index] != marker["layer"]:
                raise Unreadable(f"marker {index}: layer {marker['layer']} in the report, {layers[index]} in the shape list")
            if sorted(sides[index]) != sorted(set(marker["sources"])):
                raise Unreadable(f"marker {index}: sources {marker['sources']} differ from the shape list")
    except Unreadable as problem:
        print(f"ROUTER MARKERS FAIL: {problem}")
        return 1

    # Sorted by kind
    kinds = defaultdict(list)
    for index, marker in enumerate(markers):
        labels = []
        for name in sorted(set(marker["sources"])):
            labels.append(side_label(classes[(index, name)], sides[index][name]))
        names = sorted(set(marker["sources"]))
        if len(names) == 2:
            distance = closest(sides[index][names[0]], sides[index][names[1]])
        else:
            labels.append("same object")
            distance = None
        key = (marker["rule"], marker["layer"], *sorted(labels))
        kinds[key].append((distance, marker))

    if not markers:
        print("ROUTER MARKERS PASS: 0 markers")
        return 0

    width = max(len(" / ".join(key[2:])) for key in kinds)
    print(f"{'Rule':<16} {'Layer':<7} {'Count':>5}  {'Sides':<{width}}  Closest shapes (um)")
    for key in sorted(kinds, key=lambda key: (-len(kinds[key]), key)):
        entries = kinds[key]
        distances = [distance for distance, _ in entries if distance is not None]
        span = f"{min(distances):.3f} to {max(distances):.3f}" if distances else "-"
        print(f"{key[0]:<16} {key[1]:<7} {len(entries):>5}  {' / '.join(key[2:]):<{width}}  {span}")

    # First marker of each kind
    for key in sorted(kinds, key=lambda key: (-len(kinds[key]), key)):
        _, marker = kinds[key][0]
        x1, y1, x2, y2 = marker["box"]
        print(f"  e.g. {' '.join(marker['sources'])} at ({x1:.3f} {y1:.3f}) - ({x2:.3f} {y2:.3f}) on {marker['layer']}")

    print(f"ROUTER MARKERS FAIL: {len(markers)} markers in {len(kinds)} kinds")
    return 1


if __name__ == "__main__":
    sys.exit(main())
