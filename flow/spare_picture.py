import re
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
# final DEF, GDS of the block, picture, width in pixels
def_path, gds_path, png_path, width = sys.argv[1:5]

# CELLS FROM THE DEF
# Memories by their master, spare cells and ID ties by their names
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
groups = {"memory": [], "spare": [], "id": []}
for statement in components.split(";"):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        continue
    name = words[1].replace("\\", "")
    if words[2].startswith("fake"):
        group = "memory"
    elif re.match(r"spare_c\d+_", name):
        group = "spare"
    elif name.startswith("u_regs.u_id_ties."):
        group = "id"
    else:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    groups[group].append((words[2], int(placed.group(1)) / units, int(placed.group(2)) / units))

# LAYOUT
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# The memories are empty cells in the GDS, so their outlines come from the sizes in the DEF's masters' LEF,
# which the GDS merge left as the cells' bounding boxes where there is one. Each cell is drawn as a box.
memory_size = {}
for lef in sys.argv[5:]:
    for master, width_um, height_um in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        memory_size[master] = (float(width_um), float(height_um))
dbu = layout.dbu
markers = {group: layout.layer(db.LayerInfo(1000 + number, 0, group)) for number, group in enumerate(groups)}
for group, cells in groups.items():
    for master, x, y in cells:
        if group == "memory":
            size = memory_size.get(master)
            if size is None:
                sys.exit(f"spare_picture: no size for {master}")
            box_width, box_height = size
        else:
            cell = layout.cell(master)
            box_width, box_height = cell.bbox().width() * dbu, cell.bbox().height() * dbu
        top.shapes(markers[group]).insert(db.DBox(x, y, x + box_width, y + box_height))

# LAYERS
# Standard cells dim, memories as outlines, spare clusters and ID ties in solid colours on top
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if layer_index in markers.values() or info.datatype != 0 or info.layer not in (20, 30):
        continue
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = 0x303030
    properties.frame_color = 0x303030
    properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)
for group, colour, pattern in (("memory", 0x5090ff, 1), ("spare", 0xff3030, 0), ("id", 0xffe000, 0)):
    properties = lay.LayerProperties()
    properties.source = f"{1000 + list(groups).index(group)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2 if group != "memory" else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
pixels = int(width)
bbox = top.dbbox()
view.save_image(png_path, pixels, int(pixels * bbox.height() / bbox.width()))
print(f"picture: {len(groups['memory'])} memories, {len(groups['spare'])} spare cells, {len(groups['id'])} ID tie cells")
