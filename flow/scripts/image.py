"""Placement picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
boxes = os.path.join(build, "place_boxes.txt")
target = os.path.join(build, "place.png")
width = 800

# Colours by class, drawn in this order
styles = {
    "die": (0x303030, 0x303030, False),
    "core": (0x606060, 0x101010, True),
    "logic": (0x3a6ea5, 0x3a6ea5, True),
    "buffer": (0x8fbc5a, 0x8fbc5a, True),
    "flop": (0xe8a33d, 0xe8a33d, True),
    "gate": (0xff3030, 0xff3030, True),
    "macro": (0xd0d0d0, 0x505a64, True),
    "pin": (0xffffff, 0xffffff, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("foglia_ccp")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}
labels = layout.layer(100, 0)

print(f"image: reading {boxes}")
count = 0
with open(boxes) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        box = db.DBox(x1, y1, x2, y2)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                      db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)
        if kind == "macro" and len(fields) > 5:
            top.shapes(labels).insert(db.DText(fields[5], db.DTrans(box.center())))
        count += 1
if not count:
    sys.exit("image: no boxes to draw")

# Render with one filled layer a class
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "6")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (frame, fill, filled) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(name) + 1}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
text_node = lay.LayerPropertiesNode()
text_node.source = "100/0@1"
text_node.frame_color = 0x000000
text_node.fill_color = 0x000000
view.insert_layer(view.end_layers(), text_node)
view.max_hier()
view.zoom_fit()
die = layout.top_cell().dbbox()
height = int(width * die.height() / die.width())
view.save_image(target, width, height)
print(f"image: wrote {target}, {width} x {height} pixels")
