# GDS merge

import glob
import os
import re
import sys

import pya

tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
def_file = os.path.join(results, "final.def")
gds_file = os.path.join(results, "final.gds")

# The SRAM models have no layout, so they stay empty cells that keep only their
# place and name
empty_allowed = re.compile(r"^fakeram")

# Take the layer map from the platform's technology file, and name every LEF
# by its full path
# The technology file gives its LEF relative to the folder of the DEF, which
# would drop every signal via, with only a warning, for a DEF read from here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
config.lef_files = lefs
options.lefdef_config = config

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"merge_gds: {def_file} has no cell {design}")
    sys.exit(1)
print(f"merge_gds: read {def_file}")

# Empty every cell but the top and the vias, then read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    cell_gds = os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(cell_gds)
    print(f"merge_gds: read {cell_gds}")

# Keep the top and what it instantiates
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Check that every cell has its layout
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout, as expected")
        else:
            print(f"merge_gds: error: {cell.name} has no layout")
            faults += 1

merged.write(gds_file)
print(f"merge_gds: wrote {gds_file}, {faults} faults")
sys.exit(1 if faults else 0)
