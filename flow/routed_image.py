"""Layout picture of a routed level, drawn from its final GDS: M1 to M9 and the die outline."""

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: routed_image.py GDS PNG")
gds_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(gds_file)
if layout.top_cell() is None:
    sys.exit(f"{gds_file}: no top cell")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()

# ASAP7's GDS numbers, M1 to M9, then the cell boundary layer
metals = [(19, "#808080"), (20, "#3060c0"), (30, "#30a050"), (40, "#c04040"), (50, "#c08020"),
          (60, "#8040c0"), (70, "#20a0a0"), (80, "#a0a030"), (90, "#d070a0")]
drawn = 0
for number, colour in metals:
    if layout.find_layer(number, 0) is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)
    drawn += 1
if drawn == 0:
    sys.exit(f"{gds_file}: no metal layer")
outline = lay.LayerProperties()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.zoom_fit()
view.save_image(png_file, 1600, 800)
print(f"{png_file}: {drawn} metal layers of {gds_file}")
