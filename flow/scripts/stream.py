# ============================================================================
# stream.py
# GDS of the final DEF with the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r flow/scripts/stream.py -rd def_file=FILE.def -rd gds_file=FILE.gds -rd top=NAME

import os
import re
import sys

import pya

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
with open(def_file) as handle:
    used = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)", handle.read())))

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The map puts pin shapes on datatype 2 and their names on datatype 25,
# where the kit's extraction looks for ports. LEF paths are absolute, since
# relative ones count from the DEF's folder and lose the vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", name + ".lef") for name in used]
config.read_lef_with_def = False
config.produce_pin_names = True

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"no cell {top} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The LEF abstracts are emptied and filled from the kit's GDS, which merges
# by cell name. Vias made from the DEF keep their own shapes.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for name in used:
    layout.read(os.path.join(srams, "gds", name + ".gds"))

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(design)

# The SRAM layouts hold a few empty placeholder cells of their own
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

pins = 0
labels = 0
for index in final.layer_indexes():
    info = final.get_info(index)
    shapes = final.cell(top).shapes(index)
    if info.datatype == 2:
        pins += shapes.size()
    elif info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
print(f"stream: {pins} pin shapes, {labels} pin labels, {sum(1 for _ in final.each_cell())} cells")
if errors:
    sys.exit(1)

final.write(gds_file)
print(f"wrote {gds_file}")
