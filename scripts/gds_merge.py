# Merges the routed DEF with the kit's cell layouts into one GDS, in KLayout.
# Run as: klayout -zz -r scripts/gds_merge.py -rd in_def=DEF -rd out_gds=GDS -rd platform=DIR
import glob
import os
import sys

import klayout.db as db

platform = platform  # noqa: F821, set by -rd
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.top_cell()

# CELL LAYOUTS
for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(cell_gds)

# The two memories are abstracts from the kit with no layout, so only their outline
# and pins from the LEF stand in the GDS.
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if not cell.name.startswith(("fakeram_256x64", "fakeregfile_64x64")):
            missing.append(cell.name)
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(out_gds)  # noqa: F821
print("GDS written: %s, top %s, %d cells" % (out_gds, top.name, layout.cells()))  # noqa: F821
