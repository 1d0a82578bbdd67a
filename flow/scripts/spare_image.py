# ============================================================================
# spare_image.py
# PNG of release 1.3's final DEF with the spare clusters marked
# ============================================================================

# A copy of flow/scripts/layout_image.py that leaves out fill, decap and
# antenna diodes, so that the logic shows as placed, and draws every cell
# named spare_* (the spares and their tie cells) in red above the logic.
# Run as: klayout -zz -r flow/scripts/spare_image.py -rd def_file=FILE.def -rd png_file=FILE.png

import os
import re

import pya

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
with open(def_file) as handle:
    text = handle.read()
used = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)", text)))
# The spares' places, from the DEF's components (KLayout keeps no
# instance names)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
spare_places = re.findall(r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not spare_places:
    raise SystemExit(f"spare_image: no spare_* component in {def_file}")

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in used]
config.read_lef_with_def = False
# The LEF macros name GDS cells (FOREIGN), so geometry is forced from LEF
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Picture: one flat layer for each kind of object
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["die", "keepout", "cells", "macros", "straps", "pins", "spares"], start=1)}

canvas.shapes(layers["die"]).insert(top.dbbox().to_itype(picture.dbu))
for inst in top.each_inst():
    master = source.cell(inst.cell_index).name
    if master.startswith("VIA") or master.lower().startswith("via"):
        continue
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        continue
    kind = "macros" if master.startswith("RM_") else "cells"
    canvas.shapes(layers[kind]).insert(inst.bbox())

for name, master, x, y in spare_places:
    size = source.cell(master).bbox()
    left = round(int(x) / units / picture.dbu)
    bottom = round(int(y) / units / picture.dbu)
    canvas.shapes(layers["spares"]).insert(pya.Box(left, bottom, left + size.width(), bottom + size.height()))

for index in source.layer_indexes():
    name = source.get_info(index).name or ""
    if name == "PLACEMENT_BLK":
        kind = "keepout"
    elif name == "TopMetal1":
        kind = "straps"
    elif name.endswith(".PIN") and not name.startswith("TopMetal1"):
        kind = "pins"
    else:
        continue
    canvas.shapes(layers[kind]).insert(top.shapes(index))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

#            frame     fill      dither  width
styles = {
    "die":     (0x000000, 0xffffff, 1, 2),
    "keepout": (0xd08040, 0xd08040, 5, 1),
    "cells":   (0x3d6fa3, 0x3d6fa3, 0, 0),
    "macros":  (0x404040, 0xa0a0a0, 0, 2),
    "straps":  (0xe0a0a0, 0xe0a0a0, 0, 0),
    "pins":    (0xe0b000, 0xe0b000, 0, 3),
    "spares":  (0xd01010, 0xd01010, 0, 3),
}

view = pya.LayoutView()
view.show_layout(picture, True)
view.clear_layers()
for name, (frame, fill, dither, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1240)
print(f"wrote {png_file}, {len(spare_places)} spare cells marked")
