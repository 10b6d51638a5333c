# Top routed layout picture

import pya

# Read the merged layout and the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Show the signal layers M2 to M7 alone
# The bump grid on M8 and M9 would cover the whole die.
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

# Draw the whole die
view.zoom_fit()
view.save_image(png, 1000, 1000)
print("picture: " + png)
