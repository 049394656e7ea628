"""Stream csw_chip from its routed DEF and the kit's cell layouts."""
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = "csw_chip"
platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
srams = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# Read the DEF over the kit's abstracts
# The kit's layer map puts wires on datatype 0, pins on 2 and their labels
# on 25, as the kit's decks read them.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [os.path.join(kit, "sg13g2_sram/lef", name + ".lef") for name in srams]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")
print(f"read {def_file}: {top.child_instances()} instances in {top_name}")

# Empty the abstracts, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them with the kit's layouts
layouts = [
    os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
] + [os.path.join(kit, "sg13g2_sram/gds", name + ".gds") for name in srams]
for path in layouts:
    layout.read(path)
    print(f"read {path}")

# Keep the design's tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Stop at an abstract that no layout filled, but for the SRAMs' empty
# placeholder cells
empty = [
    cell.name for cell in result.each_cell()
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")
]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"orphan cells: {' '.join(sorted(orphans))}")

result.write(gds_file)
print(f"wrote {gds_file}")
