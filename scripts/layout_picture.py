#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png
import os
import sys

import pya

platform = os.path.abspath("build/platform")
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
for path in lef_files:
    if not os.path.exists(path):
        sys.exit(f"missing {path}")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.read(sys.argv[1], options)
view.cellview(index).cell = layout.top_cell()
# supply straps, upper routing and labels hide the cells
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if name.split(".")[0] in hidden or "." in name:
        layout.clear_layer(layer_index)
view.add_missing_layers()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(sys.argv[2], 1200, 620)
print(f"wrote {sys.argv[2]}")
