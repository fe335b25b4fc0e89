import argparse
import os
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--reference", nargs="+", default=[], metavar="CELL=COUNT",
                    help="cells left without layout, and how often each is placed in the whole hierarchy")
parser.add_argument("--block", nargs="*", default=[], metavar="CELL=COUNT", help="hardened blocks merged in")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def counts(pairs):
    return {name: int(count) for name, count in (pair.split("=") for pair in pairs)}


references = counts(arguments.reference)
blocks = counts(arguments.block)

layout = db.Layout()
layout.read(arguments.gds)
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"ERROR top cells {' '.join(tops)}, expected {arguments.top}")
top = layout.cell(arguments.top)

# PLACEMENTS IN THE WHOLE HIERARCHY
placed = {}
instances = db.RecursiveInstanceIterator(layout, top)
instances.targets = [layout.cell(name).cell_index() for name in {**references, **blocks} if layout.has_cell(name)]
while not instances.at_end():
    name = layout.cell(instances.inst_cell().cell_index()).name
    placed[name] = placed.get(name, 0) + 1
    instances.next()

# The SRAMs stay empty cells, placed where the database places them, since the kit ships no layout
# for them. Every other cell, the blocks' own included, must have shapes.
for cell in layout.each_cell():
    if cell.name in references:
        if not cell.is_empty():
            errors.append(f"{cell.name} has shapes, expected an empty reference")
    elif cell.bbox().empty():
        errors.append(f"cell {cell.name} has no layout")
for name, count in {**references, **blocks}.items():
    if placed.get(name, 0) != count:
        errors.append(f"{name} is placed {placed.get(name, 0)} times, expected {count}")

for error in errors[:20]:
    print("ERROR " + error)
if errors:
    sys.exit(1)

# The stream is copied as make built it, not written again.
shutil.copyfile(arguments.gds, arguments.out + ".new")
os.replace(arguments.out + ".new", arguments.out)
listed = ", ".join(f"{name} {count}" for name, count in {**blocks, **references}.items())
print(f"wrote {arguments.out}: {sum(1 for _ in layout.each_cell())} cells; {listed}")
