# GDS of a routed DEF from the kit's cell layouts (klayout -zz -r, with -rd
# def_file, gds_file, technology_file, lef_files, cell_gds, empty_masters)
import sys
import pya

lef_files = lef_files.split()
cell_gds = cell_gds.split()
empty = set(empty_masters.split())

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# The LEF paths are given whole. The technology file's own path counts from
# the DEF's folder, and a miss there only drops the vias with a warning.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts from the kit, in place of the LEF abstracts
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in drawn:
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# Memories have no layout here: sign-off takes an empty cell as a black box
# drawn by its LEF pins. Vias come from the DEF, as cells named VIA_*.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in empty:
        cell.clear()
    elif cell.name not in drawn and not cell.name.startswith("VIA_"):
        missing.append(cell.name)

if missing:
    print("gds: no layout for " + ", ".join(sorted(set(missing))[:20]))
    sys.exit(1)

layout.write(gds_file)
used = {layout.cell(index).name for index in top.each_child_cell()}
print("gds: %s, %d cells from the kit, %s left empty" % (gds_file, len(drawn & used), ", ".join(sorted(empty & used)) or "none"))
