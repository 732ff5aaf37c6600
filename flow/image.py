"""Layout picture of a placed step, from its DEF and the kit's LEF views."""

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: image.py DEF PNG LEF...")
def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
# Macros without a GDS view are drawn from their LEF
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# A fresh layout with one layer per kind of object: the cells' own shapes
# would hide how the floorplan is filled.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
kinds = {name: picture.layer(index, 0, name) for index, name in enumerate(["die", "cell", "tap", "macro", "pin"])}

outline = source.find_layer(db.LayerInfo("OUTLINE"))
for shape in top.shapes(outline).each():
    canvas.shapes(kinds["die"]).insert(shape.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("VIA"):
        continue
    if name.startswith(("fakeram", "fakeregfile", "grenadier_stage")):
        canvas.shapes(kinds["macro"]).insert(box)
    elif name.startswith("TAPCELL"):
        canvas.shapes(kinds["tap"]).insert(box)
    else:
        canvas.shapes(kinds["cell"]).insert(box)
for layer_name in ("M4.PIN", "M5.PIN"):
    index = source.find_layer(db.LayerInfo(layer_name))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(kinds["pin"]).insert(shape.bbox().enlarged(int(0.6 / source.dbu)))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": (0x202020, None, 2),
    "cell": (0x6f8fc0, 0xb9cbe4, 0),
    "tap": (0x9a9a9a, 0xd0d0d0, 0),
    "macro": (0x6a4a1a, 0xe0b060, 2),
    "pin": (0xc01010, 0xc01010, 1),
}
for name, (frame, fill, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(name)}/0"
    properties.frame_color = frame
    properties.width = width
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
width = 1600
bounds = canvas.bbox()
height = max(200, int(width * bounds.height() / max(bounds.width(), 1)))
view.save_image(png_file, width, height)
