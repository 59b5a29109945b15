# Stream a routed DEF to GDS
#
# klayout -zz -r scripts/stream_gds.py -rd design=F.def -rd out=F.gds -rd tech=T.lyt
#     -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds BLOCK.gds ..." -rd black_boxes="fakeram*"

import fnmatch
import os
import sys

import pya

# read the routed design with the platform's layer map
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()
print(f"read {top.name} with {top.child_instances()} instances")

# Empty every cell that a LEF macro gives, so its drawn layout replaces the abstract; vias stay as read.
macros = set()
for path in lefs.split():  # noqa: F821
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = [cell for cell in layout.each_cell() if cell.name in macros]
for cell in placed:
    cell.clear()

# merge the drawn layouts of cells and blocks
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
drawn = set()
for path in layouts.split():  # noqa: F821
    source = pya.Layout()
    source.read(path)
    drawn |= {cell.name for cell in source.each_cell()}
    layout.read(path, merge)
    print(f"merged {path}")

# A cell without a drawn layout stays an empty black box, and only the named ones may.
allowed = black_boxes.split() if "black_boxes" in globals() else []  # noqa: F821
missing = []
for cell in placed:
    if cell.name in drawn:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        print(f"{cell.name} has no drawn layout and stays a black box")
    else:
        missing.append(cell.name)

# Drop the cells of the merged files that the design does not place, so that the design is the only top cell.
layout.cleanup([top.cell_index()])
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
print(f"dropped {len(unused)} cells that the design does not place")
layout.write(out)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
if missing:
    print(f"FAIL: no drawn layout for {', '.join(missing[:10])}")
    sys.exit(1)
