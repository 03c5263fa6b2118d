# Streams the routed DEF to GDS with the cells' and macros' own layouts:
# klayout -zz -r gds.py -rd def_file=DEF -rd gds_file=GDS -rd map_file=MAP
#     -rd lef_files="LEF..." -rd layout_files="GDS..."

import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = False
lefdef.produce_via_geometry = True
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells' GDS replaces the abstracts that the LEF gave.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files.split():
    layout.read(path, merge)

# Every placed cell needs a layout of its own.
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print("cells without layout: " + " ".join(empty))
    sys.exit(1)

# The router's vias come as cells of their own.
vias = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("VIA"))
print(f"{top.name}: {len(placed)} kinds of cell, {vias} vias")
if vias == 0:
    print("no vias")
    sys.exit(1)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
