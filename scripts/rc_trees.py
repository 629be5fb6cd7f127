#!/usr/bin/env python3
# =============================================================================
# rc_trees.py    nets whose extracted RC network leaves pins unjoined
# =============================================================================

"""Lists the nets of a SPEF file whose *RES network does not join every pin
of their *CONN section: a pin without a resistor, or a branch of the routed
wire that the extraction did not join to the rest. Nets with fewer than two
pins are skipped. The names go to OUT, one per line, and the count to
standard output. The exit status is 1 when the file cannot be read or
parsed, whatever it holds otherwise.

    rc_trees.py STAGE.typ.spef OUT.txt
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def parse(path):
    """Yields (net name, pins, resistor pairs) for each *D_NET."""
    name_map = {}
    section = None
    net = None
    pins = []
    pairs = []
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit():
                name_map[key] = unescape(words[1])
                continue
            if key == "*D_NET":
                if net is not None:
                    raise ValueError(f"{path}:{number}: *D_NET inside {net}")
                net = name_map.get(words[1], unescape(words[1]))
                section = "net"
                pins, pairs = [], []
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                yield net, pins, pairs
                net = None
                section = None
                ended = True
                continue
            if section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    raise ValueError(f"{path}:{number}: unparsed *CONN line: {line}")
                pins.append((words[1], words[2]))
            elif section == "*RES":
                if len(words) < 4:
                    raise ValueError(f"{path}:{number}: unparsed *RES line: {line}")
                pairs.append((words[1], words[2]))
    if net is not None:
        raise ValueError(f"{path}: file ends inside {net}")
    if not ended:
        raise ValueError(f"{path}: no *D_NET section")


def joined(pins, pairs):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in pairs:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    groups = {root(pin) for pin, _ in pins}
    return len(groups) == 1


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    split = []
    nets = 0
    try:
        for net, pins, pairs in parse(sys.argv[1]):
            if len(pins) < 2:
                continue
            nets += 1
            if not joined(pins, pairs):
                split.append(net)
    except (OSError, ValueError) as error:
        print(f"rc_trees: {error}", file=sys.stderr)
        return 1
    if nets == 0:
        print(f"rc_trees: {sys.argv[1]} holds no net with two pins", file=sys.stderr)
        return 1
    with open(sys.argv[2], "w") as out:
        for net in split:
            out.write(net + "\n")
    print(f"RC TREES: {len(split)} of {nets} nets with two or more pins not joined")
    for net in split:
        print(f"RC TREES: not joined: {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
