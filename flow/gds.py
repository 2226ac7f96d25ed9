# ============================================================================
# gds.py
# GDS of rbc_chip from routed DEF and kit layouts
# ============================================================================

# Run as: klayout -n sg13g2 -zz -r flow/gds.py, with FLOW_DIR and PDK_ROOT
# set. Writes FLOW_DIR/merged.gds, the layout without fill.

import os
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]
kit_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
top_name = "rbc_chip"

sram_masters = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The LEF paths are absolute: relative ones count from the DEF's folder, and
# a missed LEF drops its vias with no more than a warning.
lef_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_ref, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit_ref, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]

gds_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_ref, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit_ref, "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]

for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# The DEF reader makes an abstract cell of each LEF macro. They are emptied
# here and filled from the kit's layouts, except the via cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files:
    layout.read(path)

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's seal ring is streamed to a file of its own by its script, and its
# shapes go flat into the top cell.
seal = pya.Layout()
seal.read(os.path.join(flow_dir, "sealring.gds"))
seal_top = seal.top_cell()
seal_top.flatten(True)
for layer_index in seal.layer_indexes():
    info = seal.get_info(layer_index)
    top.shapes(layout.layer(info)).insert(seal_top.shapes(layer_index))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

# Every master placed in the DEF must have found its layout.
errors = 0
for index in output_top.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

save = pya.SaveLayoutOptions()
save.write_context_info = False
output.write(os.path.join(flow_dir, "merged.gds"), save)
print(f"gds: wrote {os.path.join(flow_dir, 'merged.gds')} with {errors} faults")
sys.exit(1 if errors else 0)
