# ------------------------------------------------------------------
# picture.py  Layout picture drawn from the floorplan shapes
# ------------------------------------------------------------------

# Run as: klayout -zz -rd shapes=TXT -rd image=PNG -r flow/picture.py

import pya

colours = [
    ("cell",  0xA8C0E8, False),
    ("macro", 0x283878, False),
    ("M6",    0x50A050, True),
    ("M7",    0x9060C0, True),
    ("M8",    0xD8A830, True),
    ("M9",    0x30A8A8, True),
    ("pin",   0xD02020, False),
    ("overflow", 0xE03010, False),
    ("die",   0x000000, False),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(pya.LayerInfo(number, 0, name))
          for number, (name, colour, clear) in enumerate(colours)}

with open(shapes) as stream:
    for line in stream:
        fields = line.split()
        values = [round(float(value) / layout.dbu) for value in fields[1:]]
        if fields[0] == "die":
            points = [pya.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers["die"]).insert(pya.Path(points + points[:1], 200))
        elif fields[0] in layers:
            top.shapes(layers[fields[0]]).insert(pya.Box(*values))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (name, colour, clear) in enumerate(colours):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = clear
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1200)
