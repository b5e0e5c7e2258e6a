import pya

units = [
    ("u_pix_in", "pixel input", 0x17becf),
    ("u_resample", "pyramid resampler", 0x1f77b4),
    ("u_tile_store", "tile store", 0x9467bd),
    ("u_window", "window operands", 0xe377c2),
    ("u_crop", "crop", 0x2ca02c),
    ("u_weight_store", "weight store", 0x7b4173),
    ("u_mac_array", "MAC array", 0xd62728),
    ("u_feature_store", "feature store", 0xff7f0e),
    ("u_sequencer", "sequencer", 0x8c564b),
    ("u_box", "box regression", 0xbcbd22),
    ("u_nms", "NMS", 0x98df8a),
    ("u_cand_out", "candidate output", 0x393b79),
    ("u_csr", "AXI4-Lite CSR", 0x637939),
    ("u_core_regs", "core registers", 0x843c39),
    ("u_reset_*", "reset synchronizers", 0xe7ba52),
]
groups = [
    ("top", "top-level buffers", 0xaec7e8),
    ("other", "other", 0xc0c0c0),
    ("clock", "clock tree and clock gates", 0x000000),
    ("spare", "spare_* cells", 0xff00ff),
]
memories = {
    "fakeram_256x64": "tile SRAM 256x64",
    "fakeram_256x128": "weight SRAM 256x128",
    "fakeram7_64x256": "feature SRAM 64x256",
    "fakeram7_128x64": "NMS SRAM 128x64",
}
macro_fill = 0xeeeeee
macro_frame = 0x404040
ink = 0x202020

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fdp")
shapes = {}
macros = []
die = None
with open(boxes_file) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            die = pya.Box(*(int(value) for value in fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], pya.Box(*(int(value) for value in fields[3:7]))))
        else:
            name = fields[0]
            if name.startswith("u_reset_"):
                name = "u_reset_*"
            shapes.setdefault(name, []).append(pya.Box(*(int(value) for value in fields[1:5])))
for name in list(shapes):
    if name not in [entry[0] for entry in units + groups]:
        shapes.setdefault("other", []).extend(shapes.pop(name))

cell_layers = {}
for name in [entry[0] for entry in units + groups]:
    if name in shapes:
        cell_layers[name] = layout.layer(len(cell_layers) + 1, 0, name)
        for box in shapes[name]:
            top.shapes(cell_layers[name]).insert(box)
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(die)

# scale, so that sizes can be given in pixels
pixels = int(width)
margin_px = 8
scale = (pixels - 2 * margin_px) / die.width()


def um(value_px):
    return int(round(value_px / scale))


# labels in the Hershey sans font of klayout, which scales and turns with the layout;
# each is written twice a pixel apart, because the one-pixel strokes are too faint at this size.
label_layer = layout.layer(200, 0, "label")
labels = top.shapes(label_layer)


def write(string, base, size_px, turned=False):
    for shift in (0, 1):
        nudge = pya.Vector(0, um(shift)) if turned else pya.Vector(um(shift), 0)
        text = pya.Text(string, pya.Trans(1 if turned else 0, False, base - pya.Point() + nudge))
        text.size = um(size_px)
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignBottom
        labels.insert(text)


# advance of each character in the Hershey simplex font, in twentieths of the text size
advances = dict(zip("abcdefghijklmnopqrstuvwxyz",
                    [19, 19, 18, 19, 18, 12, 19, 19, 8, 10, 17, 8, 30, 19, 19, 19, 19, 13, 17, 12, 19, 16, 22, 17, 16, 17]))
advances.update(zip("ABCDEFGHIJKLMNOPQRSTUVWXYZ",
                    [18, 21, 21, 21, 19, 18, 21, 22, 8, 16, 21, 17, 24, 22, 22, 21, 22, 21, 20, 16, 22, 18, 24, 20, 18, 20]))
advances.update({" ": 16, "_": 16, "/": 22, "(": 14, ")": 14, "*": 16, ",": 10, "-": 26, ".": 10})


def text_width(string, size_px):
    return sum(advances.get(character, 20) for character in string) * size_px / 20


# macro labels, along the long side where that gives larger text
line_pitch = 1.5
padding_px = 4
callouts = []
macro_layer = layout.layer(101, 0, "macro")
for name, master, box in macros:
    top.shapes(macro_layer).insert(box)
    description = memories.get(master, master)
    head, _, tail = name.partition("/")
    best = (0, None, False)
    kind, _, dimensions = description.rpartition(" ")
    for lines in ([name, description], [head + "/", tail, description], [head + "/", tail, kind, dimensions]):
        for turned in (False, True):
            along, across = (box.height(), box.width()) if turned else (box.width(), box.height())
            along_px = along * scale - 2 * padding_px
            across_px = across * scale - 2 * padding_px
            widest = max(text_width(line, 1) for line in lines)
            height = min(along_px / widest, across_px / (line_pitch * len(lines)), 15)
            if height > best[0]:
                best = (height, lines, turned)
    height, lines, turned = best
    if height < 9:
        callouts.append((name, description, box))
        continue
    for index, line in enumerate(lines):
        offset = um(((len(lines) - 1) / 2 - index) * line_pitch * height - 0.45 * height)
        write(line, box.center() + (pya.Vector(-offset, 0) if turned else pya.Vector(0, offset)), height, turned)

# small macros named under the die, with a leader line
callout_size = 13
leader_layer = layout.layer(201, 0, "leader")
row = die.bottom - um(callout_size * 1.6)
for name, description, box in sorted(callouts, key=lambda entry: -entry[2].right):
    string = f"{name}  {description}"
    half = um(text_width(string, callout_size) / 2)
    write(string, pya.Point(min(box.center().x, die.right - half), row - um(callout_size * 0.5)), callout_size)
    x = box.center().x
    top.shapes(leader_layer).insert(pya.Box(x - um(0.5), row + um(callout_size * 0.7), x + um(0.5), box.bottom))
    row -= um(callout_size * 1.6)

# colour key under the die; the text origin sits under the swatch, which hides the dot klayout draws there
key = [(name, f"{label} ({name})", colour) for name, label, colour in units]
key += [(name, label, colour) for name, label, colour in groups if name in shapes or name in ("clock", "spare")]
key.append(("macro", "SRAM macro", macro_fill))
key = [(name, label + (", none placed" if name == "spare" and name not in shapes else ""), colour)
       for name, label, colour in key]
columns = 3
rows = -(-len(key) // columns)
row_pitch = um(20)
swatch = um(12)
key_top = row - um(4)
key_size = 12
gap = 0
while gap < um(16):
    key_size -= 0.5
    widths = [um(max(text_width(" " + label, key_size) for _, label, _ in key[column * rows:(column + 1) * rows]))
              for column in range(columns)]
    gap = (die.width() - sum(widths) - columns * swatch) // (columns - 1)
key_layers = {}
for index, (name, label, colour) in enumerate(key):
    column, line = divmod(index, rows)
    x = die.left + column * (gap + swatch) + sum(widths[:column])
    y = key_top - line * row_pitch
    key_layers[name] = layout.layer(300 + index, 0, "key " + name)
    top.shapes(key_layers[name]).insert(pya.Box(x, y - swatch, x + swatch, y))
    for shift in (0, 1):
        text = pya.Text(" " + label, pya.Trans(x + swatch - um(2) + um(shift), y - swatch // 2))
        text.size = um(key_size)
        text.valign = pya.Text.VAlignCenter
        labels.insert(text)
key_bottom = key_top - rows * row_pitch

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fdp"
view.clear_layers()


def show(layer, fill, frame=None, dither=0):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


# cells by unit, then the groups readers look for on top
colours = {name: colour for name, _, colour in units + groups}
for name, layer in cell_layers.items():
    show(layer, colours[name])
show(outline, 0x000000, dither=1)
show(macro_layer, macro_fill, macro_frame)
show(leader_layer, ink)
show(label_layer, ink)
for name, layer in key_layers.items():
    show(layer, colours.get(name, macro_fill), macro_frame if name == "macro" else None)

view.max_hier()
target = pya.Box(die.left - um(margin_px), key_bottom - um(margin_px), die.right + um(margin_px), die.top + um(margin_px))
target = target.to_dtype(layout.dbu)
height = int(round(target.height() / target.width() * pixels))
view.save_image_with_options(out_file, pixels, height, 0, 1, 0, target, False)
