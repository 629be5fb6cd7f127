# =============================================================================
# wire_order.py    wire paths reordered for the extraction
# =============================================================================
#
# The extraction orders each routed wire into a tree before it extracts it,
# and that ordering depends on the order in which the router stored the
# paths. Where several segments, vias and a patch meet at one point it can
# leave a branch out, so the net's RC network is split though the layout is
# connected. Routing the net again stores the same paths in the same order.
# Each listed net is therefore stored again with another path at its head,
# found by trial in a copy of the database. The shapes do not change.

import os
import sys

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder

build = os.environ["FLOW_BUILD"]
source = os.path.join(build, os.environ["ORDER_INPUT"] + ".odb")
output = os.path.join(build, os.environ["ORDER_OUTPUT"] + ".odb")
with open(os.environ["ORDER_NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    sys.exit(f"WIRE ORDER: {os.environ['ORDER_NETS']} names no net")

tech = Tech()
logger = Design(tech).getLogger()
db = tech.getDB()
odb.read_db(db, source)
block = db.getChip().getBlock()
# The trials run in a second copy, since the ordering rewrites every wire it
# orders and only the listed nets may change in the stage's database.
trial_db = odb.dbDatabase.create()
odb.read_db(trial_db, source)
trial_block = trial_db.getChip().getBlock()


def read_paths(wire):
    """The wire's paths: layer, wire type, rule and items, in stored order."""
    paths = []
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return paths
        if op == D.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(),
                          "rule": None, "items": []})
        elif not paths:
            raise SystemExit(f"WIRE ORDER: wire of {wire.getNet().getName()} starts with op {op}")
        elif op == D.RULE:
            paths[-1]["rule"] = decoder.getRule()
        elif op == D.POINT:
            x, y = decoder.getPoint()
            paths[-1]["items"].append(("point", x, y))
        elif op == D.TECH_VIA:
            paths[-1]["items"].append(("tech_via", decoder.getTechVia()))
        elif op == D.VIA:
            paths[-1]["items"].append(("via", decoder.getVia()))
        elif op == D.RECT:
            # A patch is stored as four deltas from the path's last point.
            at = decoder.getJunctionId()
            deltas = [wire.getData(at + k) for k in range(4)]
            paths[-1]["items"].append(("rect", *deltas))
        else:
            # Junctions, extensions, shorts and pins are not written by the
            # detailed router; a wire holding them is not one this stage knows.
            raise SystemExit(f"WIRE ORDER: wire of {wire.getNet().getName()} holds op {op}")


def write_paths(net, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for path in paths:
        if path["rule"] is not None:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        else:
            encoder.newPath(path["layer"], path["type"])
        for item in path["items"]:
            if item[0] == "point":
                encoder.addPoint(item[1], item[2])
            elif item[0] == "tech_via":
                encoder.addTechVia(item[1])
            elif item[0] == "via":
                encoder.addVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    net.setWireOrdered(False)


def ordered_trees(net):
    """Trees and pins of the net's wire once ordered."""
    odb.orderWires(logger, trial_block)
    trees, pins = 0, set()
    decoder = D()
    decoder.begin(net.getWire())
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return trees, pins
        if op == D.PATH:
            trees += 1
        elif op == D.ITERM:
            pins.add(decoder.getITerm().getName())


failed = []
for name in names:
    net = block.findNet(name)
    trial = trial_block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"WIRE ORDER: no routed net {name} in {source}")
    paths = read_paths(net.getWire())
    wanted = {iterm.getName() for iterm in trial.getITerms()}
    if trial.getBTerms():
        sys.exit(f"WIRE ORDER: {name} has a port; this stage handles nets between cells only")
    write_paths(trial, paths)
    trees, pins = ordered_trees(trial)
    print(f"WIRE ORDER: {name}: {len(paths)} paths, stored order gives {trees} trees")
    if trees == 1 and pins == wanted:
        sys.exit(f"WIRE ORDER: {name} orders into one tree as stored; its split is not from the order")
    chosen = None
    for head in range(1, len(paths)):
        order = [paths[head]] + paths[:head] + paths[head + 1:]
        write_paths(trial, order)
        trees, pins = ordered_trees(trial)
        if trees == 1 and pins == wanted:
            chosen = order
            print(f"WIRE ORDER: {name}: path {head} first gives one tree with all {len(wanted)} pins")
            break
    if chosen is None:
        failed.append(name)
        continue
    write_paths(net, chosen)

if failed:
    sys.exit("WIRE ORDER: no path order joins " + " ".join(failed))
odb.write_db(db, output)
print(f"WIRE ORDER: {len(names)} nets written again in {output}")
