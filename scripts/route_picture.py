# ----------------------------------------------------------------------------
# route_picture.py  PNG of the routed GDS by metal layer
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/route_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png [-rd width=600]
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal metal only, so the wiring reads at this scale; the SRAMs have no
# GDS and show as the empty boxes
shown = ["M%d drawing" % level for level in range(2, 8)]
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = " ".join(props.name.split())
    props.visible = any(words.endswith(metal) for metal in shown)
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
size = int(width) if "width" in globals() else 600
box = view.box()
view.save_image(png, size, int(size * box.height() / box.width()))
