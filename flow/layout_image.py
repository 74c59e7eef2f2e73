import pya

# STYLES
styles = {"die": (1, 0x000000, 1), "cell": (2, 0x2060c0, 0), "macro": (3, 0x909090, 0),
          "blockage": (4, 0xe0a000, 9), "pin": (5, 0xd02020, 0)}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
cells = pya.Region()
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "cell":
            cells.insert(box)
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(5000, 5000))
        else:
            top.shapes(layers[kind]).insert(box)

# Standard cells are a few microns wide, so they are drawn grown by 1.5 um to stay visible
top.shapes(layers["cell"]).insert(cells.sized(1500).merged())

# The drawing is kept beside the outline list in the build folder, away from the committed picture
drawing = boxes + ".gds"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
colors = {number: (color, pattern) for number, color, pattern in styles.values()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    color, pattern = colors[properties.source_layer]
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1080)
