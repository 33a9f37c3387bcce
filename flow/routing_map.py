# Routing density map of a routed stage

import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
tile = 20.0

# Signal layers with their track pitch and wire width in um
signal_layers = {"met1": (0.34, 0.14), "met2": (0.46, 0.14), "met3": (0.68, 0.30), "met4": (0.92, 0.30)}

# Read the routed DEF
# The grid's special wires go to layers of their own, so that only signal
# and clock wiring is counted.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
config.lef_files += sorted(os.path.abspath(path) for path in glob.glob("build/flow/views/*.lef"))
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 100
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
dbu = design.dbu
box = top.bbox()
columns = int(box.width() * dbu / tile) + 1
rows = int(box.height() * dbu / tile) + 1

# Sum the wire length in each tile as a share of its tracks
usage = [[0.0] * columns for _ in range(rows)]
totals = {}
for name, (pitch, width) in signal_layers.items():
    index = design.find_layer(pya.LayerInfo(name))
    if index is None:
        raise SystemExit(f"routing map: no {name} wiring in {layout}")
    share = [[0.0] * columns for _ in range(rows)]
    length = 0.0
    step = int(tile / dbu)
    for shape in top.shapes(index).each():
        wire = shape.bbox()
        horizontal = wire.width() >= wire.height()
        start, end = (wire.left, wire.right) if horizontal else (wire.bottom, wire.top)
        across = (wire.bottom + wire.top) // 2 if horizontal else (wire.left + wire.right) // 2
        origin = box.left if horizontal else box.bottom
        # Split a straight wire over the tiles that it crosses
        position = start
        while position < end:
            edge = min(end, origin + ((position - origin) // step + 1) * step)
            segment = (edge - position) * dbu
            length += segment
            along = (position - origin) // step
            other = (across - (box.bottom if horizontal else box.left)) // step
            row, column = (other, along) if horizontal else (along, other)
            share[row][column] += segment * pitch / (tile * tile)
            position = edge
    totals[name] = length
    for row in range(rows):
        for column in range(columns):
            usage[row][column] = max(usage[row][column], share[row][column])

# Draw the tiles by band
bands = [(0.5, "#f0f0f0"), (0.7, "#f0d060"), (0.85, "#f08020"), (1e9, "#c00000")]
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("routing")
layers = [picture.layer(pya.LayerInfo(number, 0)) for number in range(len(bands) + 1)]
counts = [0] * len(bands)
for row in range(rows):
    for column in range(columns):
        value = usage[row][column]
        band = next(number for number, (limit, _) in enumerate(bands) if value < limit)
        counts[band] += 1
        left = box.left + int(column * tile / dbu)
        bottom = box.bottom + int(row * tile / dbu)
        canvas.shapes(layers[band]).insert(pya.Box(left, bottom, left + int(tile / dbu), bottom + int(tile / dbu)))
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        canvas.shapes(layers[-1]).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (_, colour) in enumerate(bands + [(0, "#4040a0")]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if number < len(bands) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1310)

# Report the bands
tiles = rows * columns
names = ["under 50%", "50 to 70%", "70 to 85%", "85% and over"]
with open(report, "w") as output:
    output.write(f"routed track use per {tile:.0f} um tile, highest signal layer of each tile, {layout}\n")
    for name, count in zip(names, counts):
        output.write(f"{name:14s} {count:7d} tiles  {100.0 * count / tiles:5.1f}%\n")
    for name, length in totals.items():
        output.write(f"{name} wire {length / 1000.0:9.1f} mm\n")
print(open(report).read())
print("routing map written to " + image)
