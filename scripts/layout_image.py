import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.load_layout(gds, True)
view.load_layer_props(layers)

# Routing layers only, since cell internals turn the picture into noise at
# this scale. TopMetal1 carries the supply straps.
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source_name or properties.name
    properties.visible = any(name.startswith(layer + ".drawing") or name == layer for layer in shown)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1000)
