import os
import re

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]

# DEF WITH THE KIT'S LAYER MAP
# The LEF paths are given in full, since KLayout would look for relative
# ones beside the DEF.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = True
layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# Cells from the LEF are emptied and filled again from the kit's GDS and the
# partition's own; vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
sources = os.environ["KIT_GDS"].split() + os.environ.get("LEVEL_GDS", "").split()
for path in sources:
    layout.read(path)

# CHECKS
# The kit's SRAM layouts name bit-cell edge cells that its GDS leaves empty.
empty_in_kit = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design and not empty_in_kit.match(cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed")
        errors += 1
if errors:
    raise RuntimeError(f"stream: {errors} faults")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
output.write(f"{build}/final.gds.tmp", options)
os.replace(f"{build}/final.gds.tmp", f"{build}/final.gds")
print(f"stream: {build}/final.gds, {sum(1 for _ in output.each_cell())} cells")
