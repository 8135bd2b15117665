import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture.py TSV PNG [WIDTH]; the TSV comes from flow/picture.tcl
tsv_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

colors = {
    "macro": 0x404040,
    "logic": 0xc8c8c8,
    "clock": 0xff0000,
    "clock_gate": 0xff00ff,
    "g_lane[0]": 0x1f77b4,
    "g_lane[1]": 0x2ca02c,
    "g_lane[2]": 0x17becf,
    "g_lane[3]": 0x9467bd,
    "u_reducer": 0xd62728,
    "u_sk_correct": 0xff7f0e,
    "u_broadcast": 0x8c564b,
    "u_sequencer": 0xe377c2,
    "u_out_stage": 0xbcbd22,
    "u_in_port": 0x006400,
    "u_out_port": 0x000080,
}
order = ["macro", "logic"] + [name for name in colors if name not in ("macro", "logic")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sru")
layers = {}
die = None
with open(tsv_path) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = db.Box(*map(int, fields[1:5]))
            continue
        group = fields[0] if fields[0] in colors else "logic"
        if group not in layers:
            layers[group] = layout.layer(order.index(group) + 1, 0, group)
        top.shapes(layers[group]).insert(db.Box(*map(int, fields[1:5])))
outline = layout.layer(100, 0, "outline")
edge = max(die.width(), die.height()) // 400
for frame in (db.Box(die.left, die.bottom, die.right, die.bottom + edge), db.Box(die.left, die.top - edge, die.right, die.top),
              db.Box(die.left, die.bottom, die.left + edge, die.top), db.Box(die.right - edge, die.bottom, die.right, die.top)):
    top.shapes(outline).insert(frame)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()
for group in sorted(layers, key=order.index) + ["outline"]:
    node = lay.LayerPropertiesNode()
    node.source = f"{order.index(group) + 1 if group != 'outline' else 100}/0@1"
    color = colors.get(group, 0x000000)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = view.box()
view.save_image(png_path, width, int(width * box.height() / box.width()))
print(f"picture: {png_path}")
