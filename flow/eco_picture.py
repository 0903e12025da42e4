import re
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
# final DEF, list of added cells, GDS of the block, picture, width in pixels
def_path, cells_path, gds_path, png_path, width = sys.argv[1:6]

# ECO CELLS FROM THE DEF
added = {line.split()[0] for line in open(cells_path) if line.strip()}
boxes = []
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for statement in components.split(";"):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[1] not in added:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    boxes.append((words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))

# LAYOUT
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# The cell outlines come from the GDS, so each ECO cell is drawn as its master's bounding box.
marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
dbu = layout.dbu
for master, x, y, orient in boxes:
    cell = layout.cell(master)
    if cell is None:
        continue
    box = cell.bbox()
    shift = db.DVector(x / units, y / units)
    top.shapes(marker).insert(db.DBox(shift.x, shift.y, shift.x + box.width() * dbu, shift.y + box.height() * dbu))

# LAYERS
# Signal metals M2 to M5 are drawn dim and the ECO's cells in a solid colour on top.
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if layer_index == marker or info.datatype != 0 or info.layer not in (20, 30, 40, 50):
        continue
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = 0x404040
    properties.frame_color = 0x404040
    properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerProperties()
properties.source = "1000/0@1"
properties.fill_color = 0xff3030
properties.frame_color = 0xff3030
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
pixels = int(width)
bbox = top.dbbox()
view.save_image(png_path, pixels, int(pixels * bbox.height() / bbox.width()))
print(f"picture: {len(boxes)} ECO cells of {len(added)} drawn")
