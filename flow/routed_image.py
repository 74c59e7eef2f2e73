import pya

# ROUTING LAYERS
# met1 to met4 are drawn from the final GDS, each in one flat colour; the rest is hidden.
colors = {(68, 20): 0x2060c0, (69, 20): 0xc03030, (70, 20): 0x20a040, (71, 20): 0xe0a000}
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    color = colors.get((properties.source_layer, properties.source_datatype))
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1080)
