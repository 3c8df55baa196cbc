import pya

# each line of the shapes file: KIND X0 Y0 X1 Y1 in um

styles = {
    "die": (0x000000, 1, False),
    "cell": (0xa0a0a0, 0, True),
    "flop": (0x4060ff, 0, True),
    "clock_gate": (0xff00ff, 0, True),
    "buffer": (0x20a040, 0, True),
    "tap": (0xd0d0d0, 0, True),
    "macro": (0x604020, 2, False),
    "M5": (0xc08020, 0, True),
    "M6": (0xe04040, 0, True),
    "M7": (0xb040c0, 0, True),
    "M8": (0x30b0b0, 0, True),
    "M9": (0xe0c020, 0, True),
    "pin": (0x000000, 0, False),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(styles, start=1):
    layers[kind] = layout.layer(number, 0, kind)

with open(shapes) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (kind, (color, dither, transparent)) in enumerate(styles.items(), start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.transparent = transparent
    node.width = 2 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.dbbox()
scale = int(size) / max(box.width(), box.height())
view.save_image(image, round(box.width() * scale), round(box.height() * scale))
