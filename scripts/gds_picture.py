# ---------------------------------------------------------------
# gds_picture.py : picture of the routed GDS, metal layers only
# ---------------------------------------------------------------
import os
import sys

import klayout.lay as lay

# Metal1 to Metal5 and TopMetal1, by GDS layer number
SHOWN = ("8/", "10/", "30/", "50/", "67/", "126/")

gds, properties, picture = sys.argv[1:4]
if not os.path.isfile(gds) or not os.path.isfile(properties):
    sys.exit(f"gds_picture: missing {gds} or {properties}")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#000000")

layer = view.begin_layers()
while not layer.at_end():
    shown = layer.current()
    shown.visible = shown.source.startswith(SHOWN)
    view.set_layer_properties(layer, shown)
    layer.next()

view.zoom_fit()
view.save_image(picture, 1000, 940)
