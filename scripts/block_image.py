# Run as: klayout -zz -r scripts/block_image.py -rd gds=GDS -rd png=PNG [-rd width=1000]
import os
import re
import sys
import time

import pya

started = time.time()
width_px = int(globals().get("width", "1000"))

# READ
view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), True)
layout = view.cellview(0).layout()
top = layout.top_cell()
metal1 = layout.find_layer(pya.LayerInfo(8, 0))

# PARTITION LAYOUTS
# The top's stream must hold each partition's own layout, not an empty cell of the abstract's name.
partitions = [inst for inst in top.each_inst() if inst.cell.name == "demod_part"]
if len(partitions) != 4:
    print(f"block_image: FAIL: {len(partitions)} demod_part instances in {gds}, expected 4")
    sys.exit(1)
partition = partitions[0].cell
partition_shapes = 0 if metal1 is None else sum(1 for _ in partition.begin_shapes_rec(metal1))
if partition_shapes == 0 or partition.child_cells() == 0:
    print(f"block_image: FAIL: demod_part in {gds} holds no cells or Metal1 shapes")
    sys.exit(1)

# OUTLINES
# The partitions and every SRAM of both levels, from the instance tree, on marker layers drawn as frames. The
# cells' own boundary layer is left out, since at this scale it covers the rows.
partition_marker = layout.layer(pya.LayerInfo(1001, 0, "partition"))
for inst in partitions:
    top.shapes(partition_marker).insert(inst.bbox())
marker = layout.layer(pya.LayerInfo(1000, 0, "sram"))
sram_count = 0
instances = top.begin_instances_rec()
instances.targets = [cell.cell_index() for cell in layout.each_cell()
                     if re.fullmatch(r"RM_IHPSG13_[12]P_[0-9]+x[0-9]+_c2_bm_bist", cell.name)]
while not instances.at_end():
    box = instances.inst_cell().bbox().transformed(instances.trans() * instances.inst_trans())
    top.shapes(marker).insert(box)
    sram_count += 1
    instances.next()

# LAYERS
# Metal2 and Metal3 show where the cells are placed and wired, and the SRAMs' contents. The TopMetal straps and the
# outlines are drawn hollow on top of them.
styles = [
    ("10/0", "Metal2", 0xc83030, 0),
    ("30/0", "Metal3", 0xe8c850, 0),
    ("126/0", "TopMetal1", 0xe0b070, 1),
    ("134/0", "TopMetal2", 0x80a8e0, 1),
    ("1001/0", "partition", 0x108010, 1),
    ("1000/0", "SRAM", 0x202080, 1),
]
view.clear_layers()
for source, name, color, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 2 if name in ("SRAM", "partition") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.dbbox()
view.zoom_box(box)
height_px = max(1, int(round(width_px * box.height() / box.width())))
# A pixel covers about 4 um. The picture is drawn at four times the size and averaged down, so that wires much
# narrower than a pixel blend with the background instead of filling it.
view.save_image_with_options(os.path.abspath(png), width_px, height_px, 0, 4, 0, box, False)
print(f"block_image: {png} {width_px} x {height_px} px, 4 partitions with {partition.child_cells()} cell types each, "
      f"{sram_count} SRAMs, {time.time() - started:.0f} s")
sys.exit(0)
