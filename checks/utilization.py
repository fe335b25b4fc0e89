import argparse
import re

from outcome import CheckError, flag, need, run_check

PLANNED_PCT = 54.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("database")
    return parser.parse_args()


def covered_length(intervals):
    length = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            length += high - low
            end = high
        elif high > end:
            length += high - end
            end = high
    return length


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

    # FREE AREA
    # Row area less what macros and hard placement blockages cover, row by row.
    obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstacles += [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    rows = list(block.getRows())
    if not rows:
        raise CheckError(f"{options.database} has no rows")
    free = 0
    for row in rows:
        box = row.getBBox()
        cut = [(max(o.xMin(), box.xMin()), min(o.xMax(), box.xMax())) for o in obstacles
               if o.yMin() < box.yMax() and box.yMin() < o.yMax() and o.xMin() < box.xMax() and box.xMin() < o.xMax()]
        free += (box.dx() - covered_length(cut)) * box.dy()

    # CELLS
    logic = 0
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        area = master.getWidth() * master.getHeight()
        if PHYSICAL.match(master.getName()):
            physical += area
        else:
            logic += area
    if free <= 0 or logic == 0:
        raise CheckError(f"{options.database}: free area {free} and cell area {logic} cannot give a utilization")
    share = 100.0 * logic / free
    um2 = dbu * dbu
    print(f"utilization/{options.level}: standard cells {logic / um2:.1f} um2 over a free area of {free / um2:.1f} um2 "
          f"is {share:.2f}% (taps, fill and decap {physical / um2:.1f} um2 more, {100.0 * physical / free:.2f}%)")
    return share <= PLANNED_PCT, f"{share:.2f}"


if __name__ == "__main__":
    run_check(f"utilization/{flag('--level')}", PLANNED_PCT, main)
