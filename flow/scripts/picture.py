"""Draws a placed or routed DEF as a PNG: cell outlines, SRAMs, channel blockages and pins,
and with 'routed' the signal wires on M2 to M6 as well.

usage: $PYTHON_EXE flow/scripts/picture.py DESIGN.def OUT.png WIDTH HEIGHT [routed]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (998/0)"

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# layer, frame colour, fill colour, dither pattern
style = {
    "OUTLINE": (0x4060c0, 0x4060c0, 1),
    "M3.OBS": (0x606060, 0xd0d0d0, 0),
    "PLACEMENT_BLK": (0xe08000, 0xe08000, 5),
    "M4.PIN": (0xc00000, 0xc00000, 0),
    "M5.PIN": (0x008000, 0x008000, 0),
    "M6.PIN": (0x800080, 0x800080, 0),
    "M7": (0xb0b0b0, 0xb0b0b0, 1),
}
if sys.argv[5:] == ["routed"]:
    # at this scale the outlines of every cell would cover the wires
    del style["OUTLINE"]
    style.update({
        "M2": (0xa0c0e0, 0xa0c0e0, 1),
        "M3": (0x80b080, 0x80b080, 1),
        "M4": (0xe0a0a0, 0xe0a0a0, 1),
        "M5": (0x90d090, 0x90d090, 1),
        "M6": (0xc0a0d0, 0xc0a0d0, 1),
    })
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    label = properties.source.split()[0]
    properties.visible = label in style
    if label in style:
        properties.frame_color, properties.fill_color, properties.dither_pattern = style[label]
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.save_image(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
