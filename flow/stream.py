# GDS of the final layout: the DEF, with the kit's cell and SRAM layouts in place of their LEF views
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Cells that the DEF placed from LEF views, vias aside
from_lef = {layout.cell(index).name for index in top.called_cells()}
from_lef = {name for name in from_lef if not name.startswith("VIA")}

# Each of them takes its drawn layout from the kit, with its own hierarchy
replaced = set()
for path in in_files.split():
    library = pya.Layout()
    library.read(path)
    for source in library.top_cells():
        target = layout.cell(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# A cell left with its LEF view only would stream as an empty hole, so it stops the stage.
# Some SRAM leaf cells are empty in the kit's own GDS, and they are not ours to judge.
missing = sorted(from_lef - replaced)
if missing:
    print("ERROR: %d cells have no layout, first %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)
used = set(top.called_cells())

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print("GDS: %d kit cells replaced, %d cells under %s" % (len(replaced), len(used), design_name))
