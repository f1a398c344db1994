# ----------------------------------------------------------------------------
# layout_picture.py  PNG of the placement, cells coloured by unit
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=IN.txt -rd png=OUT.png [-rd width=600]
import pya

colours = {
    "translate": 0x1f77b4, "table": 0x17becf, "output_stage": 0x9467bd,
    "copy": 0xd62728, "distribute": 0xbcbd22, "banks": 0x2ca02c,
    "collect": 0x8c564b, "sorter": 0xff7f0e, "promotion": 0xe377c2,
    "registers": 0x7f7f7f, "bridge": 0x393b79,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Boxes by kind and unit
with open(boxes) as source:
    for line in source:
        kind, unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "cell":
            name = unit if unit in colours else "other"
        else:
            name = kind
        top.shapes(layer_of(name)).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)

# Fill colours
for name, number in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@1"
    properties.name = name
    if name == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif name == "macro":
        properties.fill_color = 0x606060
        properties.frame_color = 0x202020
        properties.dither_pattern = 0
    elif name == "blockage":
        properties.fill_color = 0xffffff
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    else:
        colour = colours.get(name, 0xc0c0c0)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "600"))
bounds = top.dbbox()
view.save_image(png, width, int(width * bounds.height() / bounds.width()))
