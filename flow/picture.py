import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture.py TSV PNG [WIDTH]; the TSV comes from flow/picture.tcl, WIDTH is the die width in pixels
tsv_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# legend name, group in the TSV, colour
units = [
    ("lane 0", "g_lane[0]", 0x1f77b4),
    ("lane 1", "g_lane[1]", 0x2ca02c),
    ("lane 2", "g_lane[2]", 0x17becf),
    ("lane 3", "g_lane[3]", 0x9467bd),
    ("reducer", "u_reducer", 0xd62728),
    ("SK correction", "u_sk_correct", 0xff7f0e),
    ("broadcast", "u_broadcast", 0x8c564b),
    ("sequencer", "u_sequencer", 0xe377c2),
    ("output staging", "u_out_stage", 0xbcbd22),
    ("input port", "u_in_port", 0x00ff00),
    ("output port", "u_out_port", 0x000080),
    ("APB registers", "u_apb_regs", 0xccff00),
    ("crossing", "u_cdc", 0x00ffcc),
    ("bank loader", "u_const_loader", 0x330033),
    ("shared logic", "shared", 0x7f7f7f),
    ("other logic", "logic", 0xc8c8c8),
    ("clock tree", "clock", 0x0000ff),
    ("clock gates", "clock_gate", 0xff00ff),
    ("spare cells", "spare", 0x000000),
]
pin_groups = [
    ("input stream", ("in_",), 0x0066ff),
    ("output stream", ("out_",), 0xcc3300),
    ("APB and reset", ("apb_", "core_rst_n"), 0x996600),
    ("scan", ("scan_",), 0x336666),
    ("clock", ("core_clk",), 0x202020),
]
sram_fill, sram_frame = 0xf0f0f0, 0x404040
ink = 0x202020

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sru")
styles = []


def add_layer(fill, frame, line=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, line))
    return index


def um(value):
    return int(round(value / layout.dbu))


# read the dump
die = None
cells = {}
macros = []
pins = []
with open(tsv_path) as handle:
    for line in handle:
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "die":
            die = db.Box(*map(int, fields[:4]))
        elif kind == "cell":
            cells.setdefault(fields[0], []).append(db.Box(*map(int, fields[1:5])))
        elif kind == "macro":
            macros.append((fields[0], db.Box(*map(int, fields[1:5])), db.Box(*map(int, fields[5:9]))))
        elif kind == "pin":
            pins.append((fields[0], db.Box(*map(int, fields[1:5]))))

# cells by unit, a group without a legend entry stops the picture
known = {group for _, group, _ in units}
unknown = sorted(set(cells) - known)
if unknown:
    sys.exit(f"picture: groups {', '.join(unknown)} have no legend entry")
shown_units = [unit for unit in units if unit[1] in cells]
for _, group, color in sorted(shown_units, key=lambda unit: unit[1] != "logic"):
    layer = add_layer(color, color)
    for box in cells[group]:
        top.shapes(layer).insert(box)

# SRAMs with a dark strip along the pin edge
sram_layer = add_layer(sram_fill, sram_frame, line=2)
strip_layer = add_layer(sram_frame, sram_frame)
strip = um(1.2)
for name, box, edge in macros:
    top.shapes(sram_layer).insert(box)
    if edge.width() < edge.height():
        left = box.left if edge.center().x < box.center().x else box.right - strip
        top.shapes(strip_layer).insert(db.Box(left, edge.bottom, left + strip, edge.top))
    else:
        bottom = box.bottom if edge.center().y < box.center().y else box.top - strip
        top.shapes(strip_layer).insert(db.Box(edge.left, bottom, edge.right, bottom + strip))

outline_layer = add_layer(ink, ink)
thickness = um(0.5)
for side in (db.Box(die.left, die.bottom, die.right, die.bottom + thickness), db.Box(die.left, die.top - thickness, die.right, die.top),
             db.Box(die.left, die.bottom, die.left + thickness, die.top), db.Box(die.right - thickness, die.bottom, die.right, die.top)):
    top.shapes(outline_layer).insert(side)

# pins as ticks pointing out of the die, because the real shapes are far below a pixel
tick_width, tick_length = um(0.6), um(2.5)
pin_layers = {name: add_layer(color, color) for name, _, color in pin_groups}
shown_pins = set()
for name, box in pins:
    group = next((group for group, prefixes, _ in pin_groups if name.startswith(prefixes)), None)
    if group is None:
        print(f"picture: pin {name} belongs to no pin group, not drawn")
        continue
    shown_pins.add(group)
    center = box.center()
    gaps = {"left": center.x - die.left, "right": die.right - center.x, "bottom": center.y - die.bottom, "top": die.top - center.y}
    side = min(gaps, key=gaps.get)
    if side == "left":
        tick = db.Box(die.left - tick_length, center.y - tick_width // 2, die.left, center.y + tick_width // 2)
    elif side == "right":
        tick = db.Box(die.right, center.y - tick_width // 2, die.right + tick_length, center.y + tick_width // 2)
    elif side == "bottom":
        tick = db.Box(center.x - tick_width // 2, die.bottom - tick_length, center.x + tick_width // 2, die.bottom)
    else:
        tick = db.Box(center.x - tick_width // 2, die.top, center.x + tick_width // 2, die.top + tick_length)
    top.shapes(pin_layers[group]).insert(tick)

# texts take their colour from text-color and the layer colour only paints the origin mark, so the layer is white.
# every label is written twice one pixel apart because the single stroke font is too faint at this scale.
text_layer = add_layer(0xffffff, 0xffffff)
text_size = um(3.6)
pixel = die.width() // width


def write(words, point, turn=db.Trans.R0, centered=False):
    for shift in (0, pixel):
        label = db.Text(words, db.Trans(turn, point + db.Vector(shift, 0)))
        label.size = text_size
        label.halign = db.Text.HAlignCenter if centered else db.Text.HAlignLeft
        label.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(label)


# SRAM names along the long side
for name, box, _ in macros:
    write(name.split(".")[0], box.center(), db.Trans.R90 if box.height() > box.width() else db.Trans.R0, centered=True)

# legend beside the die, scaled to its height
entries = [("units", None)] + [(name, ("cell", color)) for name, _, color in shown_units] + [("SRAM", ("sram", None))]
entries += [(None, None), ("pins", None)] + [(name, ("pin", color)) for name, _, color in pin_groups if name in shown_pins]
row = min(um(6.0), die.height() // len(entries))
swatch_width, swatch_height = um(4.5), um(3.4)
left = die.right + tick_length + um(6.0)
legend_right = left
for number, (name, swatch) in enumerate(entries):
    middle = die.top - row * number - row // 2
    if name is None:
        continue
    text_left = left if swatch is None else left + swatch_width + um(2.0)
    write(name, db.Point(text_left, middle))
    legend_right = max(legend_right, text_left + int(len(name) * 0.8 * text_size))  # rough text width
    if swatch is None:
        continue
    kind, color = swatch
    box = db.Box(left, middle - swatch_height // 2, left + swatch_width, middle + swatch_height // 2)
    if kind == "sram":
        top.shapes(sram_layer).insert(box)
        top.shapes(strip_layer).insert(db.Box(box.left, box.bottom, box.left + strip, box.top))
    elif kind == "pin":
        tick = db.Box(left, middle - tick_width // 2, left + swatch_width, middle + tick_width // 2)
        top.shapes(pin_layers[name]).insert(tick)
    else:
        top.shapes(add_layer(color, color)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", f"#{ink:06x}")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()

# later layers are drawn on top
for number, fill, frame, line in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = line
    view.insert_layer(view.end_layers(), node)

margin = um(4.0)
picture = db.Box(die.left - tick_length - margin, die.bottom - tick_length - margin, legend_right + margin, die.top + tick_length + margin)
scale = width / die.width()
view.save_image_with_options(png_path, int(picture.width() * scale), int(picture.height() * scale), 0, 2, 0,
                             picture.to_dtype(layout.dbu), False)
print(f"picture: {png_path}")
