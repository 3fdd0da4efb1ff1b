# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Read cell outlines and pins only
# The wires and the supply grid would cover the placement at this scale.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
routed = os.environ.get("LAYOUT_ROUTING") == "1"
config.produce_special_routing = False
config.produce_routing = routed
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_pins = True
print(f"Layout image: reading {def_file}")

# Keep the die as a frame
# The top cell's own outline would cover every instance, so it is redrawn as a frame on a layer of its own.
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.layer(1000, 0)
die = top.bbox()
top.shapes(outline).clear()
frame = layout.layer(1001, 0)
top.shapes(frame).insert(die)

# Colour signal wires by layer
# Only a routed picture draws them.
wire_colours = {"M2": 0x60b060, "M3": 0xd0a040, "M4": 0x40a0c0, "M5": 0xc050c0, "M6": 0xe06030, "M7": 0x3050e0}

# Colour instances and signal pins
# Supply pins on M6 and above are left out, since they cover the whole block.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.dither_pattern = 0
    if info.layer == 1000:
        properties.fill_color = 0x80a0e0
        properties.frame_color = 0x203060
    elif info.layer == 1001:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif routed and info.name.upper() in wire_colours:
        properties.fill_color = wire_colours[info.name.upper()]
        properties.frame_color = wire_colours[info.name.upper()]
        properties.dither_pattern = 2
    elif "PIN" in info.name.upper() and info.name.upper()[:2] in ("M1", "M2", "M3", "M4", "M5"):
        properties.fill_color = 0xd02020
        properties.frame_color = 0xd02020
    else:
        continue
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
height = 1000
width = max(400, int(height * die.width() / die.height()))
view.save_image(image_file, width, height)
print(f"Layout image: wrote {image_file}")
