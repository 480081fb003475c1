# ----------------------------------------------------------------------------
# gds.py: final DEF merged with the cells' and banks' GDS
# ----------------------------------------------------------------------------
# Variables from the command line: tech (layer technology file), lefs and gds_files (each
# separated by spaces), design (the DEF) and out.

import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Drawn cells in place of their views
# ----------------------------------------------------------------------------
drawn = set()
for path in gds_files.split():
    library = db.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in drawn or not library.has_cell(cell.name):
            continue
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
        drawn.add(cell.name)

# Cells that the views held and the drawings replaced are left without a parent; they go, and with
# them whatever only they used
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.prune_cell(index, -1)

# Every placed master must have a drawing; via cells come from the DEF itself
missing = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()} - drawn)
missing = [name for name in missing if not name.lower().startswith("via")]
if missing:
    print("gds.py: no drawing for %d masters, first %s" % (len(missing), " ".join(missing[:5])))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The block's pins come out of the DEF on the pin datatype 16. A copy on the drawing datatype 20
# lets the parent's wires join them.
copied = 0
for number in range(67, 73):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

tops = list(layout.each_top_cell())
if len(tops) != 1:
    print("gds.py: %d top cells, %s among them" % (len(tops), layout.cell(tops[-1]).name))
    sys.exit(1)

layout.write(out)
print("gds.py: %d masters drawn, %d pin shapes copied to drawing, %s" % (len(drawn), copied, out))
