import pya

# layers: macros, the clock tree to the taps, each region's column tree, each
# region's own tree, axi_clk
styles = {"macro": (1, "#c0c0c0", 0.0), "local": (2, "#7fb2e0", 0.4), "axi": (3, "#60b060", 0.4),
          "column": (5, "#e08a00", 1.0), "tree": (4, "#d01010", 1.6)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
indexes = {name: layout.layer(number, 0) for name, (number, colour, line_width) in styles.items()}
die = None
for line in open(segments):
    words = line.split()
    values = [float(word) for word in words[1:]]
    box = pya.DBox(*values)
    if words[0] == "die":
        die = box
    elif words[0] == "macro":
        top.shapes(indexes["macro"]).insert(box)
    else:
        x0, y0, x1, y1 = values
        line_width = styles[words[0]][2]
        path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)], line_width)
        top.shapes(indexes[words[0]]).insert(path)
if die is None:
    raise SystemExit("no die line in the segments file")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, (number, colour, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(5, 5))
view.max_hier()
view.save_image(image, int(width), int(height))
