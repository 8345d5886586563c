import os
import sys

import klayout.db as db
import klayout.lay as lay

# Signal routing layers, bottom up, and the cell outlines: (layer, datatype), colour. The M1 and M2 rails and
# the M8 and M9 mesh would cover everything, so they are left out.
LAYERS = [
    ((235, 0), 0x303030),  # outlines
    ((30, 0), 0x58b058),   # M3
    ((40, 0), 0xd08030),   # M4
    ((50, 0), 0x9060c0),   # M5
    ((60, 0), 0xc04060),   # M6
    ((70, 0), 0x40a0a0),   # M7
]
WIDTH = 600

source, target = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    sys.exit(f"routed_picture: FAIL, {source} does not exist")
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(source, False)
view.clear_layers()
for (number, datatype), colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box)
height = int(WIDTH * box.height() / box.width())
view.save_image(target, WIDTH, height)
print(f"routed_picture: {target}, {WIDTH} x {height} px")
