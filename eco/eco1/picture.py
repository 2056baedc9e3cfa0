import os
import sys

import klayout.db as db
import klayout.lay as lay

# the routed ECO layout, whole and around the change, with each new cell marked
layout_file, cells_file, picture_file, lyp_file = sys.argv[1:5]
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

boxes = []
markers = []
for line in open(cells_file):
    name, master, x_min, y_min, x_max, y_max = line.split()
    boxes.append(db.DBox(float(x_min), float(y_min), float(x_max), float(y_max)))
area = boxes[0]
for box in boxes:
    area += box
    marker = lay.Marker(view)
    marker.set(box.enlarged(4, 4))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.line_width = 3
    marker.dither_pattern = 1
    markers.append(marker)

cellview = view.active_cellview()
whole = cellview.cell.dbbox()
for name, box in (("", whole), ("-change", area.enlarged(40, 40))):
    margin = box.width() * 0.01
    view.zoom_box(box.enlarged(margin, margin))
    height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
    root, extension = os.path.splitext(picture_file)
    view.save_image(root + name + extension, width, height)
