# =============================================================================
# placement_picture.py    placed design drawn from its instance boxes
# =============================================================================

import pya

styles = {
    "cell":  (1, 0x9aa0a8, 0),
    "macro": (2, 0x2f5fb0, 0),
    "strap": (3, 0xe8a0a0, 1),
    "pin":   (4, 0x000000, 0),
    "die":   (5, 0x000000, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("toyon_pcr")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

for line in open(shapes_file):
    kind, *numbers = line.split()
    left, bottom, right, top_edge = (float(number) for number in numbers)
    box = pya.DBox(left, bottom, right, top_edge)
    if kind == "die":
        top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(left, bottom), pya.DPoint(right, bottom),
                                                   pya.DPoint(right, top_edge), pya.DPoint(left, top_edge),
                                                   pya.DPoint(left, bottom)], 2.0))
        die = box
    else:
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, color, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(20.0, 20.0))
view.save_image(png_file, 800, int(800 * (die.height() + 40.0) / (die.width() + 40.0)))
