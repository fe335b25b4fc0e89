import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, help="the final database, whose notch is read")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--abstract", help="the abstract as written, with the whole square obstructed")
parser.add_argument("--out", required=True, help="the abstract with the L as outline; only checked without --abstract")
arguments = parser.parse_args()

# NOTCH
# The notch is the placement blockage that reaches the die's north-east corner.
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
corners = [blockage.getBBox() for blockage in block.getBlockages()
           if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
if len(corners) != 1:
    sys.exit(f"ERROR {len(corners)} placement blockages reach the die's north-east corner, expected the notch alone")
notch = [corners[0].xMin(), corners[0].yMin(), corners[0].xMax(), corners[0].yMax()]
outline = [[die.xMin(), die.yMin(), die.xMax(), notch[1]],
           [die.xMin(), notch[1], notch[0], die.yMax()]]


def overlap(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def microns(box):
    return " ".join(f"{value / scale:g}" for value in box)


# OBSTRUCTIONS CUT TO THE L
# Each layer keeps what lies over the L, as two rectangles. The kit's technology LEF has no OVERLAP
# layer, and OpenROAD drops a macro's whole OBS section over an undefined layer (ODB-0176), so the L
# is given by these obstructions and not by an OVERLAP shape.
written = arguments.out + ".new" if arguments.abstract else arguments.out
if arguments.abstract:
    text = open(arguments.abstract).read()
    head, obstructions, tail = re.match(r"(?s)(.*\n  OBS\n)(.*?)(\n  END\n.*)", text).groups()
    lines = []
    for line in obstructions.split("\n"):
        match = re.fullmatch(r"(\s*)RECT\s+(.*?)\s*;", line)
        if not match:
            lines.append(line)
            continue
        box = [round(float(value) * scale) for value in match.group(2).split()]
        for part in outline:
            piece = overlap(box, part)
            if area(piece) > 0:
                lines.append(f"{match.group(1)}RECT  {microns(piece)} ;")
    with open(written, "w") as out:
        out.write(head + "\n".join(lines) + tail)

# READ BACK
# The abstract is read as a chip floorplan would read it, after the kit's technology LEF.
errors = []
chip = odb.dbDatabase.create()
odb.read_lef(chip, arguments.tech_lef)
odb.read_lef(chip, written)
master = chip.findMaster(block.getName())
if master is None:
    sys.exit(f"ERROR {written} holds no macro {block.getName()}")
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    errors.append(f"size {master.getWidth() / scale:g} x {master.getHeight() / scale:g} um, "
                  f"the die is {die.dx() / scale:g} x {die.dy() / scale:g}")

layers = {}
for box in master.getObstructions():
    shape = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    name = box.getTechLayer().getName()
    layers[name] = layers.get(name, 0) + area(shape)
    if area(overlap(shape, notch)) > 0:
        errors.append(f"obstruction on {name} in the notch: {microns(shape)}")
routing = [layer.getName() for layer in chip.getTech().getLayers() if layer.getType() == "ROUTING"]
used = [name for name in routing if name in layers]
if not used:
    errors.append("no routing layer is obstructed")
outline_area = sum(map(area, outline))
for name in used:
    if layers[name] > outline_area:
        errors.append(f"obstructions on {name} cover {layers[name] / scale ** 2:.0f} um2, "
                      f"more than the L's {outline_area / scale ** 2:.0f}")

pins = 0
for term in master.getMTerms():
    pins += 1
    for pin in term.getMPins():
        for box in pin.getGeometry():
            shape = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            if area(overlap(shape, notch)) > 0:
                errors.append(f"pin {term.getName()} in the notch: {microns(shape)}")
if pins != len(block.getBTerms()):
    errors.append(f"{pins} pins, the database has {len(block.getBTerms())} ports")

for error in errors[:20]:
    print("ERROR " + error)
if errors:
    print(f"{written}: {len(errors)} errors")
    sys.exit(1)
if arguments.abstract:
    os.replace(written, arguments.out)
print(f"{arguments.out}: {master.getName()} {die.dx() / scale:g} x {die.dy() / scale:g} um, {pins} pins, "
      f"notch {microns(notch)} free, obstructions on {' '.join(used)} cut to the L")
