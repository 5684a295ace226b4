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

# MERGE THE CELL LAYOUTS
# Every LEF macro comes in with its abstract's shapes. Those are cleared and
# filled from the cell layouts, which merge into cells of the same name.
macros = set()
for lef in lefs:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & macros:
    layout.cell(name).clear()
for path in layouts:
    layout.read(path)

# CHECKS
# Only the cells that match allow_empty (the RAMs, which the kit ships as
# abstracts alone) may stay without a layout.
empty = sorted(name for name in used & macros
               if layout.cell(name).is_empty() and not re.fullmatch(allow_empty, name))
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
cuts = [layout.find_layer(number, 0) for number in (21, 25, 35, 45)]
if not any(index is not None and not top.begin_shapes_rec(index).at_end() for index in cuts):
    fail("the layout holds no via between M1 and M5")

# WRITE THE TOP CELL AND WHAT IT HOLDS
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells, "
      f"{len(used & macros)} masters, {sum(1 for _ in top.each_inst())} instances")
