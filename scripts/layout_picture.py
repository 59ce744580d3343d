#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png [placed|routed]
import os
import sys

import pya

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py DESIGN.def OUT.png [placed|routed]")
style = sys.argv[3] if len(sys.argv) > 3 else "placed"
if style not in ("placed", "routed"):
    sys.exit(f"unknown style {style}")

platform = os.path.abspath("build/platform")
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
for path in lef_files + [sys.argv[1]]:
    if not os.path.exists(path):
        sys.exit(f"missing {path}")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView(True)
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.read(sys.argv[1], options)
view.cellview(index).cell = layout.top_cell()

# placed: cells up to M4, since straps, upper routing and labels hide them.
# routed: cell and macro outlines, the signal routing faint, and the M8 and
# M9 straps as open frames on top. Filler cells are left out, because they
# cover every free site.
if style == "placed":
    hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "OUTLINE")
else:
    hidden = ("M1", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")
    top = layout.top_cell()
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith("FILLER"):
            instance.delete()
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if name.split(".")[0] in hidden or "." in name:
        layout.clear_layer(layer_index)
view.add_missing_layers()

if style == "routed":
    colors = {"OUTLINE": 0x606060, "M2": 0xb0c4de, "M3": 0xc6e2c6, "M4": 0xe8d0a0,
              "M5": 0xd8b8d8, "M6": 0xa8d8d8, "M7": 0xe0c0b0, "M8": 0x2040c0, "M9": 0xc02020}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source.split("@")[0].split("/")[0].split(" ")[0]
        layer = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else name
        if layer in colors:
            node.fill_color = colors[layer]
            node.frame_color = colors[layer]
            if layer in ("M8", "M9"):
                node.dither_pattern = 1
                node.width = 2
            elif layer == "OUTLINE":
                node.dither_pattern = 1
            else:
                node.dither_pattern = 5
        layers.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(sys.argv[2], 1600, 830)
print(f"wrote {sys.argv[2]}")
