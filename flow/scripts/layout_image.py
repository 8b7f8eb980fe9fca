"""Routed layout picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
top_name = "foglia_ccp"
gds = os.path.join(build, "final", top_name + ".gds")
target = os.path.join(build, "final", top_name + ".png")
width = 1600

# Metal layers of the platform's map, lowest first
metals = {
    "M2": (20, 0x3050d0), "M3": (30, 0x30a030), "M4": (40, 0xd09020), "M5": (50, 0xa040c0),
    "M6": (60, 0x20b0b0), "M7": (70, 0xd04040), "M8": (80, 0x808080), "M9": (90, 0xb0b0b0),
}

if not os.path.exists(gds):
    sys.exit(f"layout_image: {gds} is missing")
print(f"layout_image: reading {gds}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()

# Draw each metal half transparent, the straps as outlines only
for name, (layer, colour) in metals.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 5 if name in ("M8", "M9") else 0
    node.transparent = name in ("M8", "M9")
    view.insert_layer(view.end_layers(), node)

# Show the macros' outlines, since their cells in the GDS are empty
view.max_hier_levels = 20
view.set_config("cell-frame-color", "#ffffff")
view.zoom_fit()
layout = view.cellview(0).layout()
top = layout.cell(top_name)
if top is None:
    sys.exit(f"layout_image: no cell {top_name} in {gds}")
die = top.dbbox()
height = int(width * die.height() / die.width())
view.save_image(target, width, height)
print(f"layout_image: wrote {target} ({width} x {height})")
