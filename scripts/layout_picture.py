import pya

colours = {
    "macro": 0x808080, "u_mac_array": 0xd62728, "u_resample": 0x1f77b4, "u_pix_in": 0x17becf,
    "u_tile_store": 0x9467bd, "u_window": 0xe377c2, "u_crop": 0x2ca02c, "u_feature_store": 0xff7f0e,
    "u_sequencer": 0x8c564b, "u_box": 0xbcbd22, "u_nms": 0x7f7f7f, "u_cand_out": 0x393b79,
    "u_csr": 0x637939, "u_core_regs": 0x843c39, "u_weight_store": 0x7b4173,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fdp")
layers = {}
die = None
with open(boxes_file) as source:
    for line in source:
        name, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        if name == "die":
            die = pya.Box(x0, y0, x1, y1)
            continue
        if name not in colours:
            name = "other"
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        top.shapes(layers[name]).insert(pya.Box(x0, y0, x1, y1))
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fdp"
view.clear_layers()
for name, layer in list(layers.items()) + [("outline", outline)]:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(name, 0xc0c0c0) if name != "outline" else 0x000000
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name != "outline" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(int(width) * 2 / 3))
