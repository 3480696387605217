# Picture of a level's final GDS: the routing layers M2 to M9 on black, one
# colour a layer, with every level of the hierarchy drawn
#
# Usage: klayout -zz -r scripts/picture_gds.py -rd gds=FILE -rd width=PIXELS
#        -rd png=FILE

import sys

import pya

gds = globals().get("gds", "")
png = globals().get("png", "")
width = int(globals().get("width", "1600"))
if not gds or not png:
    print("picture: FAIL, give gds and png")
    sys.exit(1)

# GDS layer of each metal, its colour and its stipple (0 solid, 1 hollow,
# higher numbers sparser patterns), the lower metals denser
METALS = [
    ("M2", 20, 0x3050ff, 2),
    ("M3", 30, 0x20c040, 2),
    ("M4", 40, 0xe0e020, 2),
    ("M5", 50, 0xff9020, 5),
    ("M6", 60, 0xff3030, 5),
    ("M7", 70, 0xe040e0, 5),
    ("M8", 80, 0x40e0e0, 1),
    ("M9", 90, 0xffffff, 1),
]

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.clear_layers()
shown = 0
for name, number, colour, stipple in METALS:
    if layout.find_layer(number, 0) is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 0
    view.insert_layer(view.end_layers(), node)
    shown += 1
if shown == 0:
    print("picture: FAIL, none of the metal layers M2 to M9 is in the GDS")
    sys.exit(1)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(png, width, height)
print(f"picture: {top.name}, {box.width():.3f} x {box.height():.3f} um, {shown} layers, wrote {png} ({width} x {height})")
