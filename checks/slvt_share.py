import argparse
import re

from outcome import CheckError, flag, need, run_check

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("design", help="a database (.odb) or a netlist (.v) of the level alone")
    return parser.parse_args()


def masters_from_database(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no block")
    return [inst.getMaster().getName() for inst in block.getInsts()
            if inst.getMaster().isCore() and not inst.getMaster().isBlock()]


def masters_from_netlist(path, level):
    import netlist

    modules = netlist.read(path)
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    return [instance.master for instance in modules[level].instances if FLAVOR.search(instance.master)]


def main():
    options = arguments()
    if not re.search(r"\.(odb|v)$", options.design):
        raise CheckError(f"{options.design} is neither a database nor a netlist")
    need(options.design)
    if options.design.endswith(".odb"):
        masters = masters_from_database(options.design)
    else:
        masters = masters_from_netlist(options.design, options.level)

    counts = {"SL": 0, "L": 0, "R": 0}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            raise CheckError(f"{master} is not a cell of the kit's 7.5-track library")
        counts[flavor.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{options.design} holds no standard cells")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share/{options.level}: {counts['SL']} SLVT, {counts['L']} LVT and {counts['R']} RVT "
          f"of {total} standard cells (taps, fill and decap left out): {share:.2f}% SLVT")
    return share <= LIMIT_PCT, f"{share:.2f}"


if __name__ == "__main__":
    run_check(f"slvt_share/{flag('--level')}", LIMIT_PCT, main)
