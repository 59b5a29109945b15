# Read-back of a level's GDS against its LEF
#
# python check_gds.py LEVEL.gds LEVEL.lef [BLOCK.lef ...] [--black-boxes "fakeram_*"]

import argparse
import fnmatch
import sys
import time

import klayout.db as db


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def note(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}")


def lef_outline(path):
    """Name, origin and size of the one macro in a LEF file."""
    macros = []
    origin = (0.0, 0.0)
    size = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "ORIGIN" and len(words) >= 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
    if len(macros) != 1 or size is None:
        fail(f"{path} does not give one macro with a size")
    # A LEF origin is the shift that brings the macro's lower left corner to 0 0.
    return macros[0], db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])


def same_box(first, second, tolerance=0.001):
    return all(abs(a - b) <= tolerance for a, b in zip(
        (first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top)))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("block_lefs", nargs="*")
parser.add_argument("--black-boxes", default="")
arguments = parser.parse_args()

# read the layout and the level's outline
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds} cannot be read: {error}")
name, outline = lef_outline(arguments.lef)
note(f"read {arguments.gds}: {layout.cells()} cells, database unit {layout.dbu} um")

# The level must be a top cell whose extent is the LEF outline.
top = layout.cell(name)
if top is None:
    fail(f"no cell {name} in {arguments.gds}")
if not top.is_top():
    fail(f"{name} is placed inside {', '.join(layout.cell(index).name for index in top.each_parent_cell())}")
if not same_box(top.dbbox(), outline):
    fail(f"{name} spans {top.dbbox()}, the LEF outline is {outline}")
note(f"top cell {name} spans {top.dbbox()}, equal to its LEF outline")

# Other top cells hold nothing of the level; a block's name among them means a lost hierarchy.
others = [cell.name for cell in layout.top_cells() if cell.name != name]
blocks = {lef_outline(path)[0] for path in arguments.block_lefs}
if blocks & set(others):
    fail(f"{', '.join(sorted(blocks & set(others)))} stands apart from {name}")
if others:
    note(f"{len(others)} other top cells, placed nowhere in {name} (such as {', '.join(sorted(others)[:3])})")

# Each block placed in the level must match its own LEF.
called = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
for path in arguments.block_lefs:
    block, block_outline = lef_outline(path)
    cell = called.get(block)
    if cell is None:
        fail(f"{name} places no {block}")
    if not same_box(cell.dbbox(), block_outline):
        fail(f"{block} spans {cell.dbbox()}, its LEF outline is {block_outline}")
    placements = sum(parent.inst().size() for parent in cell.each_parent_inst())
    note(f"{block} placed {placements} times, spans {cell.dbbox()}, equal to its LEF outline")

# Only the named black boxes may be empty.
patterns = arguments.black_boxes.split()
empty = sorted(cell.name for cell in called.values() if cell.is_empty())
unexpected = [cell for cell in empty if not any(fnmatch.fnmatch(cell, pattern) for pattern in patterns)]
if unexpected:
    fail(f"cells without layout: {', '.join(unexpected[:10])}")
if empty:
    note(f"empty black boxes: {', '.join(empty)}")
print(f"pass: {arguments.gds} holds {name} with its LEF outline")
