import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture_file, lyp_file = sys.argv[1:4]
lef_files = sys.argv[4:]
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

# spare clusters from the floorplan's plan, each marked by a frame around its centre
markers = []
if os.environ.get("SPARE_PLAN"):
    for line in open(os.environ["SPARE_PLAN"]):
        fields = line.split()
        if len(fields) < 5 or not fields[0].startswith("spare_") or fields[1].startswith("sg13g2_"):
            continue
        x, y = float(fields[2]), float(fields[3])
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 30, y - 15, x + 30, y + 15))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 3
        marker.dither_pattern = 1
        markers.append(marker)
    if not markers:
        sys.exit(f"no spare cluster in {os.environ['SPARE_PLAN']}")

cellview = view.active_cellview()
box = cellview.cell.dbbox()
margin = box.width() * 0.01
view.zoom_box(box.enlarged(margin, margin))
height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
view.save_image(picture_file, width, height)
