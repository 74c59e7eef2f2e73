import pya

# STYLES
# Units get their own colour; the averagers, extractors and correlators of both bands share one each.
unit_colors = {"u_extract": 0x2060c0, "u_nco": 0x40a0e0, "u_avg": 0x20a040, "u_corr": 0xc03030,
               "u_cordic": 0xe07020, "u_interp": 0xe0b020, "u_solver": 0x8040c0, "u_ring": 0xd040a0,
               "u_config": 0x606000, "u_framer": 0x00a0a0, "u_result": 0x804000, "u_capture": 0x406080,
               "top": 0xb0b0b0}
styles = {"die": (1, 0x000000, 1), "macro": (3, 0x606060, 0), "blockage": (4, 0xe0a000, 9),
          "pin": (5, 0xd02020, 0)}
for number, (unit, color) in enumerate(unit_colors.items(), 10):
    styles["cell:" + unit] = (number, color, 0)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
cells = {}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind.startswith("cell:"):
            unit = kind[5:]
            key = next((name for name in unit_colors if unit.startswith(name)), "top")
            cells.setdefault(key, pya.Region()).insert(box)
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(5000, 5000))
        else:
            top.shapes(layers[kind]).insert(box)

# Standard cells are a few microns wide, so they are drawn grown by 1.5 um to stay visible
for unit, region in cells.items():
    top.shapes(layers["cell:" + unit]).insert(region.sized(1500).merged())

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
