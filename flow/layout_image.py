# Layout picture of a stage

import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"

# Read the DEF with the kit's and the views' LEFs
# LEF paths that are not absolute count from the DEF's folder, and only
# LEF geometry gives the cells their size.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
config.lef_files += sorted(os.path.abspath(path) for path in glob.glob("build/flow/views/*.lef"))
config.read_lef_with_def = False
config.macro_resolution_mode = 1
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

# Copy what the picture shows into one flat cell
styles = [
    ("die", "#202020", 1),
    ("met4", "#c8dcc8", 1),
    ("met5", "#c8d0e8", 1),
    ("PLACEMENT_BLK", "#e0a000", 2),
    ("macros", "#7070a0", 0),
    ("cells", "#c03030", 0),
    ("pins", "#d02020", 0),
]
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _, _) in enumerate(styles)}


def shapes_on(name):
    index = design.find_layer(pya.LayerInfo(name))
    return list(top.shapes(index).each()) if index is not None else []


outline = shapes_on("OUTLINE")
if outline:
    canvas.shapes(layers["die"]).insert(max(outline, key=lambda shape: shape.bbox().area()))
for name in ("PLACEMENT_BLK", "met4", "met5"):
    for shape in shapes_on(name):
        canvas.shapes(layers[name]).insert(shape)
for name in ("met2.PIN", "met3.PIN"):
    for shape in shapes_on(name):
        canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(4000, 4000))
logic = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("sky130_fd_sc") and not any(kind in name for kind in ("tapvpwrvgnd", "fill", "decap")):
        logic.insert(instance.bbox())
canvas.shapes(layers["cells"]).insert(logic.merged())

# Draw it
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (name, colour, pattern) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1310)
print("picture written to " + image)
