import re
import sys

import pya

lefs = lefs.split()
layouts = layouts.split()


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# READ THE DEF
# The LEF paths are given in full, since the technology file's own count from
# the folder of the DEF, and a via lost that way is only warned about.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = True
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for lef in lefs:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & macros:
    layout.cell(name).clear()


# Copies a cell of another layout with what it holds. Cells that the layout
# already has are taken by name and left as they are, so the partition's
# copies of the kit's cells do not land twice.
def import_cell(source, cell):
    found = layout.cell(cell.name)
    if found is not None and cell.name != partition:
        return found
    target = found if found is not None else layout.create_cell(cell.name)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        child = import_cell(source, instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


# MERGE THE PARTITION
# The routed partition's own GDS fills its abstract, RAMs and all.
source = pya.Layout()
source.read(partition_gds)
if source.cell(partition) is None:
    fail(f"{partition_gds} has no cell {partition}")
if partition not in used:
    fail(f"the DEF places no {partition}")
import_cell(source, source.cell(partition))

# MERGE THE CELL LAYOUTS
# Every other LEF macro came in with its abstract's shapes, which were cleared.
# Each empty cell is filled from the kit's cell layouts.
for path in layouts:
    kit = pya.Layout()
    kit.read(path)
    for cell in kit.each_cell():
        target = layout.cell(cell.name)
        if target is None or not target.is_empty():
            continue
        for index in kit.layer_indexes():
            target.shapes(layout.layer(kit.get_info(index))).insert(cell.shapes(index))

# CHECKS
# Only the cells that match allow_empty (the RAMs, which the kit ships as
# abstracts alone) may stay without a layout.
tree = {layout.cell(index).name for index in top.each_child_cell()} | {partition}
inner = set()
for name in tree:
    inner.update(layout.cell(index).name for index in layout.cell(name).each_child_cell())
empty = sorted(name for name in tree | inner
               if layout.cell(name).is_empty() and not re.fullmatch(allow_empty, name))
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
if layout.cell(partition).bbox().empty():
    fail(f"{partition} is empty")
cuts = [layout.find_layer(number, 0) for number in (21, 25, 35, 45, 55, 65)]
if not any(index is not None and not top.begin_shapes_rec(index).at_end() for index in cuts):
    fail("the layout holds no via between M1 and M7")

# WRITE THE TOP CELL AND WHAT IT HOLDS
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells, "
      f"{len(used & macros)} masters, {sum(1 for _ in top.each_inst())} instances")
