#!/usr/bin/env python3
"""Trace the net of one flagged gate in the GDS.

Run with the klayout module ($PYTHON_EXE). Clips the layout to a window
around the point (300 um each way, flattened), extracts the connectivity
from diffusion and poly up to TopMetal1, and prints the net's area on each
metal, the part outside the macro whose outline holds the point (if any),
its gate area and its source/drain diffusion area. It fails if no gate
lies at the point.

    antenna_trace.py GDS X_UM Y_UM
"""

import sys

import pya

WINDOW_UM = 300.0
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# IHP SG13G2 GDS layers (layer, datatype)
LAYERS = {
    "activ": (1, 0), "poly": (5, 0), "cont": (6, 0),
    "m1": (8, 0), "v1": (19, 0), "m2": (10, 0), "v2": (29, 0), "m3": (30, 0),
    "v3": (49, 0), "m4": (50, 0), "v4": (66, 0), "m5": (67, 0), "tv1": (125, 0),
    "tm1": (126, 0),
}
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1"]
VIAS = ["v1", "v2", "v3", "v4", "tv1"]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    gds, x, y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    point = pya.DPoint(x, y)

    macro_box = None
    for inst in top.each_inst():
        if inst.cell.name == MACRO and inst.dbbox().contains(point):
            macro_box = inst.dbbox()

    window = pya.DBox(x - WINDOW_UM, y - WINDOW_UM, x + WINDOW_UM, y + WINDOW_UM)
    clip = layout.cell(layout.clip(top.cell_index(), window.to_itype(dbu)))
    clip.flatten(True)
    l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, clip, []))
    layer = {name: l2n.make_layer(layout.layer(*spec), name) for name, spec in LAYERS.items()}
    gate = layer["poly"] & layer["activ"]
    diffusion = layer["activ"] - layer["poly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    for name in ["poly", "cont"] + METALS + VIAS:
        l2n.connect(layer[name])
    l2n.connect(gate)
    l2n.connect(diffusion)
    l2n.connect(layer["poly"], gate)
    l2n.connect(layer["poly"], layer["cont"])
    l2n.connect(diffusion, layer["cont"])
    l2n.connect(layer["cont"], layer["m1"])
    for lower, via, upper in zip(METALS, VIAS, METALS[1:]):
        l2n.connect(layer[lower], layer[via])
        l2n.connect(layer[via], layer[upper])
    l2n.extract_netlist()

    net = l2n.probe_net(gate, point.to_itype(dbu))
    if net is None:
        raise SystemExit(f"no gate at ({x}, {y})")
    print(f"net {net.expanded_name()} at ({x}, {y}); macro outline {macro_box}")
    for name in METALS:
        region = l2n.shapes_of_net(net, layer[name], True)
        area = region.area() * dbu * dbu
        outside = area
        if macro_box is not None:
            outside = (region - pya.Region(macro_box.to_itype(dbu))).area() * dbu * dbu
        print(f"{name}: area {area:.2f} um2, outside macro {outside:.2f} um2, bbox {region.bbox().to_dtype(dbu)}")
    gates = l2n.shapes_of_net(net, gate, True)
    drains = l2n.shapes_of_net(net, diffusion, True)
    print(f"gate area {gates.area() * dbu * dbu:.5f} um2")
    print(f"diffusion area {drains.area() * dbu * dbu:.4f} um2, bbox {drains.bbox().to_dtype(dbu)}")


if __name__ == "__main__":
    main()
