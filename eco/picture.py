import os
import sys

import klayout.db as db
import klayout.lay as lay

# the routed layout of a metal-only change, whole and around the change, with the edited nets' wires in red
# and the cells whose pins moved framed in blue
layout_file, wires_file, picture_file, lyp_file = sys.argv[1:5]
lef_files = sys.argv[5:]
width = int(os.environ.get("PICTURE_WIDTH", "1800"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(layout_file, options, "", True)
view.load_layer_props(lyp_file)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# cell outlines alone under the markers, so that the change stands out
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    shown = "OUTLINE" in properties.source.upper() or "189/" in properties.source
    properties.visible = shown
    if shown:
        properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

markers = []
area = None
cells = set()
for line in open(wires_file):
    kind, name, x_min, y_min, x_max, y_max = line.split()
    box = db.DBox(float(x_min), float(y_min), float(x_max), float(y_max))
    if kind == "cell":
        if name in cells:
            continue
        cells.add(name)
        box = box.enlarged(3, 3)
    elif kind != "wire":
        sys.exit(f"{wires_file}: unknown line {line.strip()}")
    area = box if area is None else area + box
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0x0000ff if kind == "cell" else 0xff0000
    marker.frame_color = marker.color
    marker.line_width = 2 if kind == "cell" else 1
    marker.dither_pattern = 1 if kind == "cell" else 0
    markers.append(marker)
if area is None:
    sys.exit(f"no wire or cell in {wires_file}")

whole = view.active_cellview().cell.dbbox()
for suffix, box in (("", whole), ("-change", area.enlarged(30, 30))):
    margin = box.width() * 0.01
    view.zoom_box(box.enlarged(margin, margin))
    height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
    root, extension = os.path.splitext(picture_file)
    view.save_image(root + suffix + extension, width, height)
