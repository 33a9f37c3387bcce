# Ludvika-RTAG hand-off layout against the abstract

import os
import re
import sys

import klayout.db as db


def read_layer_map(path):
    """Map each GDS layer and datatype to its names in the kit's layer map."""
    with open(path) as file:
        text = file.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), set()).add(name)
    if not names:
        raise ValueError(f"no layer map in {path}")
    return names


def read_lef(path):
    """Return the macro's name, size, pins and obstructions in microns."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                current = pins.setdefault(words[1], {"use": "SIGNAL", "rects": []})
            elif keyword == "USE" and current is not None:
                current["use"] = words[1]
            elif keyword == "OBS":
                current = "OBS"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if current == "OBS":
                    obstructions.setdefault(layer, []).append(rect)
                elif current is not None:
                    current["rects"].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: a RECT outside a pin or the obstructions")
            elif keyword == "END" and len(words) > 1 and words[1] in pins:
                current = None
            elif keyword == "END" and current == "OBS" and len(words) == 1:
                current = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def main(gds_path, lef_path):
    faults = []

    def fault(message):
        faults.append(message)
        print(f"handoff gds: {message}")

    layer_map = read_layer_map(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyt"))
    number_of = {}
    for numbers, names in layer_map.items():
        for name in names:
            number_of[name] = numbers

    # Read both views
    macro, size, pins, obstructions = read_lef(lef_path)
    print(f"handoff gds: {lef_path}: {macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff gds: {gds_path}: top cells {', '.join(tops)}, database unit {dbu} um")
    if tops != [macro]:
        fault(f"the layout's top cells are {tops}, the abstract's macro is {macro}")
        return faults
    cell = layout.cell(macro)

    def box_of(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    def shapes_on(name):
        numbers = number_of.get(name)
        index = layout.find_layer(*numbers) if numbers else None
        region = db.Region()
        if index is not None:
            region.insert(cell.shapes(index))
        return region

    # Compare the outline
    outline = box_of((0.0, 0.0) + size)
    if cell.bbox() != outline:
        fault(f"the layout's extent is {cell.dbbox()}, the abstract's size {size[0]:g} x {size[1]:g} um")
    owned = db.Region()
    for rects in obstructions.values():
        for rect in rects:
            owned.insert(box_of(rect))
    owned.merge()
    boundary = shapes_on("prBoundary.boundary")
    if boundary.is_empty():
        fault("the layout has no prBoundary shape")
    elif not (boundary ^ owned).is_empty():
        fault(f"the prBoundary differs from the abstract's obstructions by {(boundary ^ owned).area() * dbu * dbu:.1f} um2")

    # Keep the area outside the obstructions empty
    # Marker layers (blockages, boundaries) and layers outside the kit's map
    # are named in the output and not compared.
    free = db.Region(outline) - owned
    skipped = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names = layer_map.get((info.layer, info.datatype))
        if names is None or all(name.endswith((".blockage", ".boundary")) for name in names):
            skipped.append(f"{info.layer}/{info.datatype}")
            continue
        inside = db.Region(cell.begin_shapes_rec_touching(index, free.bbox())) & free
        if not inside.is_empty():
            fault(f"layer {'/'.join(sorted(names))} has {inside.count()} shapes where the abstract is free, "
                  f"first at {inside.bbox().to_dtype(dbu)}")
    print(f"handoff gds: {free.area() * dbu * dbu:.0f} um2 free of the block, markers not compared: {' '.join(skipped)}")

    # Compare every pin
    # Each rectangle of a pin must be covered by a pin shape on its layer,
    # and the pin's label must lie on one of its rectangles.
    labels = {}
    for name, numbers in number_of.items():
        if not name.endswith(".label"):
            continue
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((name.split(".")[0], shape.text_pos))
    pin_regions = {}
    compared = 0
    for pin, entry in pins.items():
        placed = False
        for layer, rect in entry["rects"]:
            if layer not in pin_regions:
                pin_regions[layer] = shapes_on(f"{layer}.pin")
            box = box_of(rect)
            if not (db.Region(box) - pin_regions[layer]).is_empty():
                fault(f"{pin}: no {layer} pin shape covers {rect}")
            for label_layer, position in labels.get(pin, []):
                if label_layer == layer and box.contains(position):
                    placed = True
            compared += 1
        if not placed:
            found = ", ".join(f"{layer} at ({position.x * dbu:g}, {position.y * dbu:g})"
                              for layer, position in labels.get(pin, [])) or "none"
            fault(f"{pin}: no label on any of its rectangles (labels: {found})")
    for text in labels:
        if text not in pins:
            fault(f"the layout labels {text}, which the abstract has no pin for")
    print(f"handoff gds: compared {compared} pin rectangles and {sum(len(found) for found in labels.values())} labels")
    return faults


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: handoff_gds.py LAYOUT.gds ABSTRACT.lef")
        sys.exit(2)
    try:
        faults = main(*sys.argv[1:])
    except Exception as error:
        print(f"handoff gds: FAIL, the check stopped: {error}")
        sys.exit(1)
    if faults:
        print(f"handoff gds: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("handoff gds: PASS")
