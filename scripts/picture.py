import pya

# GROUPS AND COLOURS
colours = {
    "macro": 0x808080, "level0": 0xe41a1c, "level1": 0x377eb8, "coarse": 0x4daf4a,
    "collapse": 0x984ea3, "regs": 0xff7f00, "apb": 0xa65628, "frame_ctrl": 0xf781bf,
    "band_tx": 0x00bcd4, "band_rx": 0x795548, "other": 0x999999, "pin": 0x000000, "die": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("mce")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours, start=1)}

with open(boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if group == "pin":
            x0, y0, x1, y1 = x0 - 4, y0 - 4, x1 + 4, y1 + 4
        if group == "die":
            for edge in ((x0, y0, x1, y0 + 3), (x0, y1 - 3, x1, y1), (x0, y0, x0 + 3, y1), (x1 - 3, y0, x1, y1)):
                top.shapes(layers[group]).insert(pya.DBox(*edge))
        else:
            top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, colour) in enumerate(colours.items(), start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 420)
