# ----------------------------------------------------------------------------
# route_picture.py  PNG of the routed GDS by metal layer
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/route_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png [-rd width=600]
import pya

view = pya.LayoutView(True)
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# The SRAMs have no GDS, so their instances are drawn as grey outlines
macro_layer = layout.layer(1000, 0, "macros")
for instance in list(top.each_inst()):
    if instance.cell.is_empty():
        top.shapes(macro_layer).insert(instance.dbbox())
        instance.delete()

view.load_layer_props(lyp)
view.add_missing_layers()
view.max_hier()

# M3 to M7 only, one colour a layer, so the wiring reads at this scale
colours = {"M3": 0xdc143c, "M4": 0x2e8b57, "M5": 0xff8c00, "M6": 0x4169e1,
           "M7": 0x8a2be2}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    props.visible = metal in colours or props.source_layer == 1000
    if metal in colours:
        props.fill_color = colours[metal]
        props.frame_color = colours[metal]
        props.dither_pattern = 3
    if props.source_layer == 1000:
        props.fill_color = 0xffffff
        props.frame_color = 0x606060
        props.dither_pattern = 1
        props.width = 2
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width) if "width" in globals() else 600
box = view.box()
view.save_image(png, size, int(size * box.height() / box.width()))
