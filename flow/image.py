import os

import pya

lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]

# Outlines of cells and macros, the channel blockages and the pins, without the
# power grid.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"

layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
outline = layout.find_layer("OUTLINE")
die = layout.layer("DIE")
macro = layout.layer("MACRO")
top = layout.top_cell()
top.move(outline, die)
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.move(outline, macro)

colours = {"OUTLINE": 0x4a78c8, "MACRO": 0x606060, "BLOCKAGE": 0xf0a030, "DIE": 0x000000}
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source.split("@")[0].split(" ")[0]
    colour = colours.get(name, 0xc02020)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "DIE" else (2 if name == "BLOCKAGE" else 0)
    properties.transparent = name == "BLOCKAGE"
    properties.visible = not name.endswith(".LABEL")
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1400, 1010)
