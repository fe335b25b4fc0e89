import argparse
import itertools

from outcome import CheckError, flag, need, run_check

LIMIT_UM = 12.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", default="esu_slice", help="master of the placed partitions")
    parser.add_argument("database")
    return parser.parse_args()


def pin_edge(inst):
    """The edge of a placed block that holds most of its pins."""
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distance = {
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
        }
        counts[min(distance, key=distance.get)] += 1
    if not any(counts.values()):
        raise CheckError(f"{inst.getName()} has no signal pins with shapes")
    return max(counts, key=counts.get)


def main():
    from openroad import Design, Tech

    options = arguments()
    need(options.database)
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{options.database} holds no block")
    dbu = block.getDbUnitsPerMicron()
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == options.block),
                    key=lambda inst: inst.getName())
    if len(slices) < 2:
        raise CheckError(f"{options.database} places {len(slices)} instances of {options.block}")
    unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
    if unplaced:
        raise CheckError(f"{', '.join(unplaced)} not placed")
    boxes = {inst.getName(): inst.getBBox() for inst in slices}
    edges = {inst.getName(): pin_edge(inst) for inst in slices}

    # GAPS BETWEEN NEIGHBOURS
    # Two slices are neighbours when they face each other with no third slice between them. A gap that
    # both pin edges face is the bus spine, which is reported but not held to the channel limit.
    widest = 0.0
    channels = 0
    for first, second in itertools.combinations(sorted(boxes), 2):
        a, b = boxes[first], boxes[second]
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            raise CheckError(f"{first} and {second} overlap")
        if a.xMin() < b.xMax() and b.xMin() < a.xMax():
            lower, upper = (first, second) if a.yMax() <= b.yMin() else (second, first)
            gap = (max(a.xMin(), b.xMin()), boxes[lower].yMax(), min(a.xMax(), b.xMax()), boxes[upper].yMin())
            faces = (edges[lower] == "north", edges[upper] == "south")
            width = (gap[3] - gap[1]) / dbu
        elif a.yMin() < b.yMax() and b.yMin() < a.yMax():
            lower, upper = (first, second) if a.xMax() <= b.xMin() else (second, first)
            gap = (boxes[lower].xMax(), max(a.yMin(), b.yMin()), boxes[upper].xMin(), min(a.yMax(), b.yMax()))
            faces = (edges[lower] == "east", edges[upper] == "west")
            width = (gap[2] - gap[0]) / dbu
        else:
            continue
        between = [name for name, box in boxes.items() if name not in (first, second)
                   and box.xMin() < gap[2] and gap[0] < box.xMax() and box.yMin() < gap[3] and gap[1] < box.yMax()]
        if between:
            continue
        if all(faces):
            print(f"channels/{options.level}: {lower} and {upper} face each other's pins across {width:.3f} um "
                  f"(bus spine, not a plain channel)")
            continue
        channels += 1
        widest = max(widest, width)
        print(f"channels/{options.level}: {lower} to {upper} {width:.3f} um")
    if channels == 0:
        raise CheckError("no plain channel between the slices was found")
    return widest <= LIMIT_UM, f"{widest:.3f}"


if __name__ == "__main__":
    run_check(f"channels/{flag('--level')}", LIMIT_UM, main)
