# Copy of a level's GDS with one standard cell moved

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--cell", required=True, help="standard cell whose lowest, leftmost placement moves")
parser.add_argument("--dx", type=float, default=0.054, help="shift in x, um (one placement site)")
arguments = parser.parse_args()

# read the level
layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
cell = layout.cell(arguments.cell)
if top is None or cell is None:
    print(f"FAIL: {arguments.source} holds no {arguments.top if top is None else arguments.cell}")
    sys.exit(1)

# move the placement of the cell that lies lowest, then leftmost, in the top cell
placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
if not placements:
    print(f"FAIL: {arguments.top} places no {arguments.cell}")
    sys.exit(1)
instance = min(placements, key=lambda placement: (placement.trans.disp.y, placement.trans.disp.x))
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(arguments.dx, 0.0))
after = instance.dcplx_trans.disp
print(f"moved {arguments.cell} of {arguments.top} from {before.x:.3f} {before.y:.3f} um "
      f"to {after.x:.3f} {after.y:.3f} um")

# write the copy
layout.write(arguments.copy)
print(f"wrote {arguments.copy}")
