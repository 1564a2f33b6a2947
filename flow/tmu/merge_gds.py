# ------------------------------------------------------------------
# merge_gds.py   GDS of tmu from its DEF and the kit's layouts
# ------------------------------------------------------------------

import os
import sys

import pya

top_name = "tmu"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# ------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------

# Every path is absolute: the technology's LEF paths would else count from
# the DEF's folder, and the vias would be lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("merge_gds: no cell %s in %s" % (top_name, layout_def))

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# The cells made from LEF are emptied, and reading the kit's GDS into the
# same layout fills them by name. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for name in ["sg13g2_stdcell"] + macros:
    layout.read(os.path.join(platform, "gds", name + ".gds"))

used = set(top.called_cells())
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
# The SRAMs' bit-cell kit holds a few cells that are empty by design
empty = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
if empty:
    sys.exit("merge_gds: no layout for %s" % ", ".join(sorted(empty)))

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The kit's LVS deck reads pin shapes on datatype 2 and their names on
# datatype 25. The layer map puts them there; any that the DEF reader left
# on a pin or label layer of its own are copied over.
pin_datatype = 2
text_datatype = 25


def layer_index(number, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == datatype:
            return index
    return layout.layer(number, datatype)


for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    shapes = top.shapes(index)
    if shapes.is_empty() or "NET" in info.name:
        continue
    texts = shapes.size() == sum(1 for shape in shapes.each() if shape.is_text())
    if texts and info.name.endswith(".LABEL"):
        target = text_datatype
    elif not texts and ".PIN" in info.name:
        target = pin_datatype
    else:
        continue
    if info.datatype != target:
        top.shapes(layer_index(info.layer, target)).insert(shapes)
        print("merge_gds: copied %s to %d/%d" % (info.name, info.layer, target))

for number, name in ((50, "Metal4"), (126, "TopMetal1")):
    pins = top.shapes(layer_index(number, pin_datatype)).size()
    labels = top.shapes(layer_index(number, text_datatype)).size()
    print("merge_gds: %s pins %d, labels %d" % (name, pins, labels))

# ------------------------------------------------------------------
# Top cell alone
# ------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)
merged.write(layout_gds)

print("merge_gds: wrote %s, %d cells" % (layout_gds, merged.cells()))
