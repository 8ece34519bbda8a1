import pya

COLOURS = {
    "die": 0x000000, "bank": 0x808080, "fence": 0x000000, "blockage": 0xd0a000,
    "cell": 0x4060c0, "flop": 0x20a040,
}
RING_COLOURS = [0xe04040, 0xe08020, 0xc0b000, 0x60b030, 0x20a0a0, 0x3070e0, 0x8050d0, 0xd040a0]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(boxes) as source:
    for line in source:
        kind, *coords = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        x0, y0, x1, y1 = (float(value) for value in coords)
        box = pya.DBox(x0, y0, x1, y1)
        if kind in ("die", "fence"):
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(x1, y0), box.p2, pya.DPoint(x0, y1), box.p1], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for kind, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    if kind.startswith("ring_engine_"):
        colour = RING_COLOURS[int(kind.rsplit("_", 1)[1]) % len(RING_COLOURS)]
    else:
        colour = COLOURS.get(kind, 0x404040)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if kind in ("die", "fence") else 0
    props.transparent = kind == "blockage"
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 500, 1000)
