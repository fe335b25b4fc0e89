"""The final abstract of each block, given to the top's globally routed database.

The top is placed and globally routed on the early views of the slice's clock-tree database, so that it can
start while the slice is routed. The routed slice covers a band up to about half a micron wider along its
edges than the early abstract obstructs, and the top's detailed router must see that metal. This stage reads
each block's final abstract and adds to the block's master every obstruction that the final abstract has and
the master lacks. The early obstructions stay, so the master obstructs the union of the two. The pins and the
outline must be those the top was placed on: any difference stops the stage, since the top's pins, repeaters
and routes were made against them.
"""
import os

import odb
from stage import Stage

stage = Stage("5_2_groute")
block = stage.block
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def box_key(box):
    layer = box.getTechLayer()
    return (layer.getName() if layer is not None else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pins(master):
    found = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            boxes.extend(box_key(box) for box in mpin.getGeometry())
        # The signal type is left out: the top's flow marks the block's clock pin CLOCK after reading it.
        found[mterm.getName()] = (mterm.getIoType(), sorted(boxes))
    return found


lines = []
for name in stage.words("block_views"):
    master = stage.db.findMaster(name)
    if master is None or not master.isBlock():
        raise SystemExit(f"no block master {name} in the database")
    lef = os.path.join(os.environ["BUILD"], name, "views", name + ".lef")
    if not os.path.exists(lef):
        raise SystemExit(f"{lef} is missing")
    scratch = odb.dbDatabase.create()
    odb.read_lef(scratch, tech_lef)
    odb.read_lef(scratch, lef)
    final = scratch.findMaster(name)
    if final is None:
        raise SystemExit(f"{lef} has no macro {name}")
    scale = block.getDbUnitsPerMicron() / scratch.getTech().getDbUnitsPerMicron()
    if scale != 1:
        raise SystemExit(f"{lef} is in other database units than the top")
    if (final.getWidth(), final.getHeight()) != (master.getWidth(), master.getHeight()):
        raise SystemExit(f"{name}: the final abstract is {final.getWidth()} x {final.getHeight()}, "
                         f"the top was placed on {master.getWidth()} x {master.getHeight()}")
    placed_pins = pins(master)
    final_pins = pins(final)
    if placed_pins.keys() != final_pins.keys():
        missing = sorted(set(placed_pins) ^ set(final_pins))
        raise SystemExit(f"{name}: pins differ between the abstracts: {' '.join(missing[:10])}")
    moved = [pin for pin in placed_pins if placed_pins[pin] != final_pins[pin]]
    if moved:
        raise SystemExit(f"{name}: {len(moved)} pins differ in direction or shape, first {' '.join(sorted(moved)[:10])}")
    have = {box_key(box) for box in master.getObstructions()}
    added = 0
    for box in final.getObstructions():
        key = box_key(box)
        if key in have:
            continue
        layer = stage.layer(key[0]) if key[0] != "via" else None
        if layer is None:
            raise SystemExit(f"{name}: an obstruction of the final abstract on {key[0]}, which the top has no layer for")
        odb.dbBox_create(master, layer, *key[1:])
        have.add(key)
        added += 1
    after = {box_key(box) for box in master.getObstructions()}
    missing = [key for key in (box_key(box) for box in final.getObstructions()) if key not in after]
    if missing:
        raise SystemExit(f"{name}: {len(missing)} obstructions of the final abstract did not reach the master")
    lines.append(f"{name:<24}{len(final_pins)} pins as placed; {added} of the final abstract's "
                 f"{len(final.getObstructions())} obstructions added, {len(after)} in all")

stage.report("5_2_blocks.rpt", lines)
stage.save("5_2_blocks")
