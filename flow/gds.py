# ----------------------------------------------------------------------------
# gds.py -- stream the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd in_def=DEF -rd out_gds=GDS -rd top=NAME

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


# KLayout exits with 0 on sys.exit with a message, so a failure prints its
# message and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The LEF files are named with absolute paths: the technology file counts
# them from the DEF's folder, and a via whose LEF is not found is dropped
# with only a warning.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]

cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]

for path in lef_files + cell_layouts:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# The SRAM layouts hold empty placeholder cells of their bit array.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# ----------------------------------------------------------------------------
# DEF and cells
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821 (klayout -rd)
if layout.cell(top) is None:  # noqa: F821
    fail(f"{in_def} has no cell {top}")  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# The cells that the DEF brought are abstracts: empty them, keep the vias,
# and take the cells' own layouts instead.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    fail(f"{errors} errors")

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_gds, save_options)  # noqa: F821
print(f"gds: {out_gds} written, {merged.cells()} cells")  # noqa: F821
