# A damaged copy of the hand-off GDS for scripts/check_views_gds.py, which must report every fault.
# expect: GDS outline 268.056 x 134.460 um against the abstract 267.840 x 134.460 um
# expect: pin irq differs between the abstract and the GDS
# expect: pin hresp differs between the abstract and the GDS
# expect: pin hresetn is missing from the GDS
# expect: pin hreset of the GDS is not in the abstract
# expect: pin scan_en is missing from the GDS
# expect: has no label in the GDS
# expect: label core_clk on M4 at (100.000, 50.000) lies on no pin shape
# expect: view shanxi_rlm.gds differs from its manifest entry

import os
import sys

import klayout.db as db

PIN_LAYERS = {"M4": (40, 251), "M5": (50, 251)}
LABEL_LAYERS = {"M4": (40, 2), "M5": (50, 2)}
OUTLINE_LAYER = (235, 0)

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("shanxi_rlm")


def to_dbu(microns):
    return int(round(microns / layout.dbu))


def pin(name):
    """The label of a pin and the pin shape under it, with their metal."""
    for metal, (layer, datatype) in LABEL_LAYERS.items():
        for label in top.shapes(layout.find_layer(layer, datatype)).each():
            if label.is_text() and label.text_string == name:
                for shape in top.shapes(layout.find_layer(*PIN_LAYERS[metal])).each():
                    if shape.bbox().contains(label.text_pos):
                        return metal, label, shape
    sys.exit("views_damage_gds.py: no pin %s in %s" % (name, source))


# Outline made one M5 pitch wider on the east
for shape in list(top.shapes(layout.find_layer(*OUTLINE_LAYER)).each()):
    box = shape.box
    shape.box = db.Box(box.left, box.bottom, box.right + to_dbu(0.216), box.top)

# irq moved by one M5 track along the north edge
label, shape = pin("irq")[1:]
for item in (label, shape):
    item.transform(db.Trans(to_dbu(0.216), 0))

# hresp drawn on M4 in place of M5
label, shape = pin("hresp")[1:]
shape.layer = layout.find_layer(*PIN_LAYERS["M4"])
label.layer = layout.find_layer(*LABEL_LAYERS["M4"])

# hresetn labelled hreset
label = pin("hresetn")[1]
label.text_string = "hreset"

# scan_en without its label
label = pin("scan_en")[1]
label.delete()

# A stray label in the middle of the block
top.shapes(layout.find_layer(*LABEL_LAYERS["M4"])).insert(db.Text("core_clk", to_dbu(100.0), to_dbu(50.0)))

# The undamaged GDS may be linked here, so the copy is written beside it and renamed over the link.
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(damaged + ".new", options)
os.replace(damaged + ".new", damaged)
print("damaged GDS in %s" % damaged)
