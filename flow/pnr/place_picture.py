import sys
import klayout.db as db
import klayout.lay as lay

shapes_file, *outputs = sys.argv[1:]

# COLOURS BY UNIT
colours = {
    "die": (0x202020, 0x808080), "macro": (0x9a9a9a, 0x505050),
    "u_in_stage": (0x1f77b4, None), "u_window": (0x17becf, None), "u_fft": (0x2c5aa0, None),
    "u_ahb_regs": (0x8c564b, None), "u_cfg_cdc": (0xc49c94, None), "u_counters": (0xbcbd22, None),
    "u_power": (0xff7f0e, None), "u_log": (0xd62728, None), "u_detect": (0xe377c2, None),
    "u_map_ctrl": (0x9467bd, None), "u_map_stream": (0x7f3fbf, None), "u_rpt_out": (0xff9896, None),
    "u_sram": (0x2ca02c, None), "top": (0x7f7f7f, None), "tap": (0x404040, None),
    "repair": (0xffdd33, None), "VPWR": (0xcc3333, None), "VGND": (0x3366cc, None),
    "pin": (0x000000, None),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mtd")
layers = {}
die_box = None
with open(shapes_file) as lines:
    for line in lines:
        kind, *numbers = line.split()
        box = db.Box(*map(int, numbers))
        if kind == "die":
            die_box = box
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in ["die", "macro", "tap", "top", "u_sram", "u_in_stage", "u_window", "u_fft", "u_ahb_regs",
             "u_cfg_cdc", "u_counters", "u_power", "u_log", "u_detect", "u_map_ctrl", "u_map_stream",
             "u_rpt_out", "repair", "VPWR", "VGND", "pin"]:
    if kind not in layers:
        continue
    fill, frame = colours[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind) + 1}/0"
    node.fill_color = fill
    node.frame_color = frame if frame is not None else fill
    node.dither_pattern = 0
    if kind == "die":
        node.dither_pattern = 1
    if kind in ("VPWR", "VGND"):
        node.dither_pattern = 1
        node.transparent = True
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die_box.left * layout.dbu, die_box.bottom * layout.dbu,
                      die_box.right * layout.dbu, die_box.top * layout.dbu).enlarged(5, 5))

# One picture per requested width, with the die's aspect ratio.
for output in outputs:
    path, width = output.split(":")
    width = int(width)
    height = round(width * die_box.height() / die_box.width())
    view.save_image(path, width, height)
