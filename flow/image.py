"""Layout picture of a placed csw_chip DEF."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Read the DEF over the kit's abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [
    os.path.join(sram, name + ".lef")
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, "", True)
print(f"read {def_file}")

# Drop the die outline, which would cover everything
layout = view.cellview(0).layout()
top = layout.top_cell()
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()

# Show cell outlines, the macros' pins and the top-metal grid
shown = {"OUTLINE": "#909090", "Metal4": "#3f6fbf", "Metal5": "#7570b3", "TopMetal1": "#d95f02", "TopMetal2": "#1b9e77"}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    layer_name = props.source.split("@")[0].split(".")[0].split(" ")[0]
    color = shown.get(layer_name)
    props.visible = color is not None
    if color:
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0 if layer_name == "OUTLINE" else 1
        props.width = 0 if layer_name == "OUTLINE" else 1
    view.set_layer_properties(layers, props)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 840, 2000)
print(f"wrote {png_file}")
