import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if text and not re.search(r'[\s{}\[\]$;"\\]', text):
        return text
    if "\\" not in text and text.count("{") == text.count("}"):
        return "{" + text + "}"
    return re.sub(r'([\s{}\[\]$;"\\])', r"\\\1", text)


def layer_map(tech_file):
    """Pin, label and outline layers of the technology's DEF reader, as {(layer, datatype): (kind, metal)}."""
    lefdef = tree.parse(tech_file).getroot().find("reader-options/lefdef")
    pin_suffix = lefdef.findtext("pins-suffix")
    label_suffix = lefdef.findtext("labels-suffix")
    outline = lefdef.findtext("cell-outline-layer")
    layers = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map")):
        key = (int(layer), int(datatype))
        if name == outline:
            layers[key] = ("outline", None)
        elif name.endswith(pin_suffix):
            layers[key] = ("pin", name[: -len(pin_suffix)])
        elif name.endswith(label_suffix):
            layers[key] = ("label", name[: -len(label_suffix)])
    return layers


def read_abstract(lef_file, top, dbu, faults):
    """Size and pin shapes of the macro, in GDS units from its lower left corner."""
    text = open(lef_file).read()
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if macro is None:
        faults.append("no macro %s in the abstract" % top)
        return None, {}
    body = macro.group(1)

    def to_dbu(value):
        return int(round(float(value) / dbu))

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    dx, dy = (to_dbu(origin.group(1)), to_dbu(origin.group(2))) if origin else (0, 0)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name = pin.group(1)
        shapes = []
        metal = None
        for keyword, values in re.findall(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", pin.group(2)):
            if keyword == "LAYER":
                metal = values.split()[0]
            elif keyword == "RECT":
                x1, y1, x2, y2 = (to_dbu(value) for value in values.split()[-4:])
                shapes.append((metal, min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy))
            else:
                faults.append("pin %s has a polygon in the abstract, which is not compared" % name)
        pins[name] = sorted(shapes)
    if size is None:
        faults.append("the abstract gives no size")
        return None, pins
    return (to_dbu(size.group(1)), to_dbu(size.group(2))), pins


def read_gds(gds_file, top, layers, faults):
    """Outline, named pin shapes and labels of the top cell, in GDS units from the outline's lower left corner."""
    layout = db.Layout()
    layout.read(gds_file)
    cell = layout.cell(top)
    if cell is None:
        faults.append("no cell %s in the GDS" % top)
        return layout.dbu, None, {}, []
    outlines, shapes, labels = [], [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        kind, metal = layers.get((info.layer, info.datatype), (None, None))
        for shape in cell.shapes(index).each():
            if kind == "outline":
                outlines.append(shape.bbox())
            elif kind == "pin" and not shape.is_text():
                box = shape.bbox()
                if not shape.is_box() and not shape.polygon.is_box():
                    faults.append("a pin shape on %s at (%.3f, %.3f) is not a rectangle"
                                  % (metal, box.left * layout.dbu, box.bottom * layout.dbu))
                shapes.append((metal, box, shape.property(1)))
            elif kind == "label" and shape.is_text():
                labels.append((metal, shape.text_string, shape.text_pos))
    if len(outlines) != 1:
        faults.append("the GDS has %d outline shapes where one is expected" % len(outlines))
        return layout.dbu, None, {}, []
    outline = outlines[0]
    x0, y0 = outline.left, outline.bottom

    # A pin shape is named by the label on it. A shape without a label, such as a supply strap beyond the first,
    # takes the name that the labelled shapes of its net carry, because the net property names the net and not
    # the pin.
    def labels_on(metal, box):
        return sorted({text for label_metal, text, point in labels if label_metal == metal and box.contains(point)})

    net_pins = {}
    for metal, box, net in shapes:
        if net is not None:
            net_pins.setdefault(net, set()).update(labels_on(metal, box))
    pins = {}
    for metal, box, net in shapes:
        names = labels_on(metal, box) or sorted(net_pins.get(net, ()))
        where = "on %s at (%.3f, %.3f)" % (metal, (box.left - x0) * layout.dbu, (box.bottom - y0) * layout.dbu)
        if len(names) != 1:
            faults.append("a pin shape %s has %s in the GDS" % (where, "labels " + " ".join(names) if names else "no label"))
            continue
        pins.setdefault(names[0], []).append((metal, box.left - x0, box.bottom - y0, box.right - x0, box.top - y0))
    for metal, text, point in labels:
        if not any(box_metal == metal and box.contains(point) for box_metal, box, net in shapes):
            faults.append("label %s on %s at (%.3f, %.3f) lies on no pin shape"
                          % (text, metal, (point.x - x0) * layout.dbu, (point.y - y0) * layout.dbu))
    for name in pins:
        pins[name].sort()
    return layout.dbu, (outline.width(), outline.height()), pins, labels


def describe(shape, dbu):
    metal, x1, y1, x2, y2 = shape
    return "%s (%.3f, %.3f) to (%.3f, %.3f)" % (metal, x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu)


def main():
    top, lef_file, gds_file, tech_file, result_file = sys.argv[1:6]
    faults = []

    layers = layer_map(tech_file)
    dbu, outline, gds_pins, labels = read_gds(gds_file, top, layers, faults)
    size, abstract_pins = read_abstract(lef_file, top, dbu, faults)

    # OUTLINE
    if outline and size and outline != size:
        faults.append("GDS outline %.3f x %.3f um against the abstract %.3f x %.3f um"
                      % (outline[0] * dbu, outline[1] * dbu, size[0] * dbu, size[1] * dbu))

    # PINS
    pin_metals = {metal for kind, metal in layers.values() if kind == "pin"}
    if outline:
        for name, shapes in sorted(abstract_pins.items()):
            if any(shape[0] not in pin_metals for shape in shapes):
                faults.append("pin %s is on a layer without a pin layer in the GDS map" % name)
            if name not in gds_pins:
                faults.append("pin %s is missing from the GDS" % name)
                continue
            if gds_pins[name] != shapes:
                extra = [shape for shape in gds_pins[name] if shape not in shapes]
                lacking = [shape for shape in shapes if shape not in gds_pins[name]]
                difference = "%s against %s" % (describe(lacking[0], dbu) if lacking else "nothing",
                                                 describe(extra[0], dbu) if extra else "nothing")
                faults.append("pin %s differs between the abstract and the GDS: %d shapes in the abstract and %d in"
                              " the GDS, first difference %s" % (name, len(shapes), len(gds_pins[name]), difference))
        for name in sorted(set(gds_pins) - set(abstract_pins)):
            faults.append("pin %s of the GDS is not in the abstract" % name)

    # RESULTS
    metals = {}
    for shapes in gds_pins.values():
        for shape in shapes:
            metals[shape[0]] = metals.get(shape[0], 0) + 1
    result = [
        "outline", ["%.3f" % (value * dbu) for value in outline] if outline else "-",
        "abstract", ["%.3f" % (value * dbu) for value in size] if size else "-",
        "pins", len(gds_pins), "abstract_pins", len(abstract_pins), "labels", len(labels),
        "layers", [item for metal in sorted(metals) for item in (metal, metals[metal])],
        "faults", faults,
    ]
    with open(result_file, "w") as stream:
        stream.write("set result [dict create %s]\n" % " ".join(tcl_word(item) for item in result))
    print("gds: %d pins and %d labels compared with the abstract, %d faults" % (len(gds_pins), len(labels), len(faults)))
    for fault in faults:
        print("gds: " + fault)


if __name__ == "__main__":
    main()
