# small PNG of a routed GDS: klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png=OUT.png
import sys

import pya

WIDTH = 1000
HEIGHT = 270

# signal layers of the kit's GDS map, lower ones first. The M1 rails, the M6 and M7 straps and the
# M8 and M9 mesh would cover the rest at this size; give -rd upper=1 to draw M6 and M7 too.
METALS = [(20, "M2"), (30, "M3"), (40, "M4"), (50, "M5")]
if globals().get("upper"):
    METALS += [(60, "M6"), (70, "M7")]

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    sys.exit("gds_picture: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
palette = ["#d9d9d9", "#9ecae1", "#74c476", "#fd8d3c", "#e6550d", "#756bb1"]
for (layer, name), colour in zip(METALS, palette):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    # stippled, so that each layer shows through the ones drawn after it
    props.dither_pattern = 0 if name == "M2" else 5
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, WIDTH, HEIGHT)
print(f"gds_picture: {png}")
