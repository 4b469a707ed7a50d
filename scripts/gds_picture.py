# ------------------------------------------------------------------
# gds_picture.py  PNG of a routed GDS with the kit's layer colours
# ------------------------------------------------------------------

# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd image=PNG -r scripts/gds_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Metal and via layers only, so that the wiring shows over the cells
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 4 and words[3] in shown and words[4] == "drawing"
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.save_image(image, 1200, 1200)
print(f"wrote {image}")
