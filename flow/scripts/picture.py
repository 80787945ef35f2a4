"""Draws a placed or routed database (.odb or DEF) as a PNG: cell outlines, SRAMs, channel
blockages and pins, with 'routed' the signal wires on M2 to M6 in place of the outlines, and
with 'overview' the cells as one shaded area, the SRAMs named, the pins enlarged and only
the M6 and M7 wires, faintly.

usage: $PYTHON_EXE flow/scripts/picture.py DATABASE OUT.png WIDTH HEIGHT [routed|overview]
"""
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (5, 6) or sys.argv[5:] not in ([], ["routed"], ["overview"]):
    sys.exit(__doc__)
source, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
mode = sys.argv[5] if len(sys.argv) == 6 else "placed"
if not os.path.isfile(source):
    sys.exit(f"picture: no database {source}")

# an OpenROAD database goes through DEF, which KLayout reads
scratch = tempfile.TemporaryDirectory()
if source.endswith(".odb"):
    script = os.path.join(scratch.name, "def.tcl")
    with open(script, "w") as stream:
        stream.write("read_db $::env(UOC_PICTURE_ODB)\nwrite_def $::env(UOC_PICTURE_DEF)\n")
    definition = os.path.join(scratch.name, "picture.def")
    environment = dict(os.environ, UOC_PICTURE_ODB=source, UOC_PICTURE_DEF=definition)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(definition):
        sys.exit(f"picture: openroad could not write DEF from {source}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    source = definition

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


def overview_layout():
    """A new layout with one layer for each thing the overview shows."""
    config.net_property_name = "NET"
    found = db.Layout()
    found.read(source, options)
    top = found.top_cell()

    # shapes of the block itself, not of the cells inside it
    def region(name):
        index = found.find_layer(db.LayerInfo(name))
        if index is None:
            return db.Region()
        return db.Region(top.shapes(index))

    drawn = db.Layout()
    drawn.dbu = found.dbu
    cell = drawn.create_cell(top.name)
    layers = {}

    def put(name, shapes):
        layers.setdefault(name, drawn.layer(db.LayerInfo(name)))
        cell.shapes(layers[name]).insert(shapes)

    # cells and srams
    srams = db.Region()
    cells = db.Region()
    names = []
    for instance in top.each_inst():
        box = instance.bbox()
        master = instance.cell.name
        if master.startswith("fakeram"):
            srams.insert(box)
            names.append((box, instance))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
            cells.insert(box)
    put("CELLS", cells.merged())
    put("SRAM", srams)

    # sram names at their centres
    for box, instance in names:
        name = instance.property("NAME") or ""
        match = re.search(r"g_way\[(\d)\]\.u_data_([ab])|g_tag\[(\d)\]", name.replace("\\", ""))
        if match and match.group(1) is not None:
            text = f"way {match.group(1)}{match.group(2)}"
        elif match:
            text = f"tag {match.group(3)}"
        else:
            text = "SRAM"
        label = db.Text(text, db.Trans(box.center().x, box.center().y))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        put("SRAM_NAME", label)

    # channels, upper wires, supply straps and pins
    put("CHANNEL", region("PLACEMENT_BLK"))
    for layer in ("M6", "M7"):
        index = found.find_layer(db.LayerInfo(layer))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            supply = shape.property("NET") in ("VDD", "VSS")
            if layer == "M7" or not supply:
                put("SUPPLY" if supply else "WIRES", shape.polygon)
    grow = int(0.8 / found.dbu)
    for layer in ("M4", "M5", "M6"):
        put(f"{layer}_PIN", region(f"{layer}.PIN").sized(grow))
    put("DIE", db.Region(top.bbox()) - db.Region(top.bbox()).sized(-1))
    return drawn


config.instance_property_name = "NAME"
view = lay.LayoutView()
if mode == "overview":
    layout = overview_layout()
    view.show_layout(layout, False)
    view.max_hier()
    # KLayout draws each layer of its list over those before it
    view.clear_layers()
    for name, (frame, fill, pattern, line) in (
            ("SUPPLY", (0xe4e4e4, 0xe4e4e4, 0, 1)),
            ("WIRES", (0xdccfe9, 0xdccfe9, 0, 1)),
            ("CELLS", (0x9fb6d8, 0xc4d4ec, 0, 1)),
            ("CHANNEL", (0xe08000, 0xe08000, 5, 1)),
            ("SRAM", (0x505050, 0xa8a8a8, 0, 1)),
            ("SRAM_NAME", (0xa8a8a8, 0xa8a8a8, 0, 1)),
            ("M4_PIN", (0xc00000, 0xc00000, 0, 1)),
            ("M5_PIN", (0x008000, 0x008000, 0, 1)),
            ("M6_PIN", (0x800080, 0x800080, 0, 1)),
            ("DIE", (0x000000, 0x000000, 0, 1))):
        properties = lay.LayerPropertiesNode()
        properties.source = name
        properties.frame_color, properties.fill_color = frame, fill
        properties.dither_pattern, properties.width = pattern, line
        view.insert_layer(view.end_layers(), properties)
    view.set_config("default-text-size", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "false")
else:
    view.load_layout(source, options, True)
    view.max_hier()
    style = {
        "OUTLINE": (0x4060c0, 0x4060c0, 1),
        "M3.OBS": (0x606060, 0xd0d0d0, 0),
        "PLACEMENT_BLK": (0xe08000, 0xe08000, 5),
        "M4.PIN": (0xc00000, 0xc00000, 0),
        "M5.PIN": (0x008000, 0x008000, 0),
        "M6.PIN": (0x800080, 0x800080, 0),
        "M7": (0xb0b0b0, 0xb0b0b0, 1),
    }
    if mode == "routed":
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
    view.set_config("text-visible", "false")

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# oversampling smooths the many thin shapes at this scale
view.save_image_with_options(picture, width, height, 0, 3, 0, db.DBox(), False)
print(f"picture: {picture}, {width} x {height}, {mode}")
