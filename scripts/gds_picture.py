# ------------------------------------------------------------------
# gds_picture.py  PNG of a routed GDS with the kit's layer colours
# ------------------------------------------------------------------

# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd image=PNG -r scripts/gds_picture.py
# An optional -rd layers="M2 M3" draws only those metal layers.

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Metal and via layers only, so that the wiring shows over the cells
colours = {
    "M2": 0x4060D0, "M3": 0x30A050, "M4": 0xE08020, "M5": 0xD03040,
    "M6": 0x8040C0, "M7": 0x20A0B0, "M8": 0x909090, "M9": 0x606060,
}
shown = set(layers.split()) if "layers" in globals() and layers else set(colours)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer = words[3] if len(words) >= 5 else ""
    node.visible = layer in colours and layer in shown and words[4] == "drawing"
    if node.visible:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.save_image(image, 1200, 1200)
print(f"wrote {image}")
