# Run as: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG [-rd width=1000]
#   [-rd highlight=FILE] [-rd window="X0 Y0 X1 Y1"]; FILE lists boxes in um, one "X0 Y0 X1 Y1" a line.
import os
import sys

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
width_px = int(globals().get("width", "1000"))

# READ
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.path.abspath(globals()["def"]), options, True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier()

# LAYERS
# The lower metals and the cell outlines show the placement. The straps above are drawn hollow, so that the
# grid does not hide it.
placement_layers = ("Metal1", "Metal2", "Metal3", "Metal4", "OUTLINE")
grid_layers = ("Metal5", "TopMetal1", "TopMetal2")
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    label = layer.name or layer.source
    hollow = any(name in label for name in grid_layers)
    layer.visible = hollow or any(name in label for name in placement_layers)
    if hollow:
        layer.dither_pattern = 1
    view.set_layer_properties(iterator, layer)
    iterator.next()

# HIGHLIGHT
# Boxes from a file are drawn filled in red on a layer of their own, above the layout.
if "highlight" in globals():
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    marker = layout.layer(pya.LayerInfo(1000, 0, "highlight"))
    with open(highlight) as stream:
        for line in stream:
            if line.strip():
                x0, y0, x1, y1 = (float(value) for value in line.split())
                top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xE02020
    properties.frame_color = 0xE02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
if "window" in globals():
    box = pya.DBox(*(float(value) for value in window.split()))
view.zoom_box(box)
height_px = max(1, int(round(width_px * box.height() / box.width())))
view.save_image(os.path.abspath(png), width_px, height_px)
print(f"layout_image: {png} {width_px} x {height_px} px")
sys.exit(0)
