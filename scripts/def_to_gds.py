# Run as: klayout -zz -rd def_file=FILE -rd gds=FILE -rd platform=DIR -rd kit=DIR -r scripts/def_to_gds.py
import os
import sys

import pya

MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]


def view_of(kind, name):
    """The platform's view of a macro where it has one, else the kit's."""
    own = os.path.join(platform, kind, f"{name}.{kind}")
    if os.path.exists(own):
        return own
    return os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


# The technology's LEF paths count from the DEF's folder, so they are given here
# as absolute paths, and the map file too.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [view_of("lef", name) for name in MACROS]
config.map_file = os.path.join(platform, "sg13g2.map")
# Cells come in as empty shells, which the kit's GDS then fills.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
shells = {layout.cell(index).name for index in top.each_child_cell()}

for path in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [view_of("gds", name) for name in MACROS]:
    layout.read(path)

empty = sorted(name for name in shells if layout.cell(name).is_empty())
if empty:
    sys.exit(f"no GDS for {len(empty)} cells: {', '.join(empty[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds, save)
print(f"wrote {gds}: top {top.name}, {len(shells)} cells from the kit's GDS")
