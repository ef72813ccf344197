# Draws the boxes from layout_boxes.tcl as a small PNG, one colour per unit.
# klayout -b -r scripts/layout_picture.py -rd boxes=BOXES.txt -rd png=OUT.png -rd width=700
import pya

COLOURS = {
    "macro": 0x7f7f7f, "spare": 0xff0000, "other": 0xc8c8c8,
    "u_track": 0x1f77b4, "u_recon": 0xff7f0e, "u_corr": 0x2ca02c, "u_derot": 0x9467bd,
    "u_frame": 0x8c564b, "u_store": 0xe377c2, "u_seq": 0xbcbd22,
    "u_bus_stage0": 0x17becf, "u_bus_stage1": 0x17becf, "u_bus_stage2": 0x17becf,
    "u_regs": 0xd62728, "u_cfg_cdc": 0x9467bd, "u_sts_cdc": 0x8c564b,
    "u_seed_gen": 0x2ca02c, "u_slot_timer": 0xbcbd22,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        name, box = fields[0], pya.Box(*[int(value) for value in fields[1:]])
        if name == "die":
            die = box
            continue
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        top.shapes(layers[name]).insert(box)
outline = layout.layer(1000, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer in [outline] + list(layers.values()):
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    colour = COLOURS.get(info.name, 0x000000 if info.name == "die" else 0xc8c8c8)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if info.name not in ("die",) else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = int(int(width) * die.height() / die.width())
view.save_image(png, int(width), height)
