import re
import sys

import odb
from pins import find_port
from stage import Stage


def scan_flops(block):
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.findMTerm("SI") and master.findMTerm("SE") and master.findMTerm("QN"):
            flops.append(inst)
    return flops


def join(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


# SCAN ENABLE
# Synthesis ties every scan pin low. The enables join scan_en before placement so that the
# placer and repair see that net, and the scan inputs are left open until the flops are placed.
def enable(stage):
    block = stage.block
    scan_en = find_port(block, "scan_en").getNet()
    flops = scan_flops(block)
    for inst in flops:
        join(inst.findITerm("SE"), scan_en)
        inst.findITerm("SI").disconnect()
    print(f"{len(flops)} scan flops enabled from scan_en")
    stage.save("2_1_scan")


def clock_source(inst):
    """The clock port behind a flop, traced back through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        clock = driver.findITerm("CLK") or driver.findITerm("A")
        net = clock.getNet() if clock else inputs[0].getNet()
    return None


def clock_gate(inst):
    """The clock gate in front of a flop, traced back through buffers and inverters, or None."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or list(net.getBTerms()):
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if driver.findITerm("GCLK") is not None:
            return driver.getName()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def sweep(flops, west):
    """Flops in one direction along a half stripe, those of one clock gate after one another."""
    groups = {}
    for inst in flops:
        groups.setdefault(clock_gate(inst), []).append(inst)
    sign = -1 if west else 1
    order = []
    for members in sorted(groups.values(), key=lambda group: sign * sum(i.getLocation()[0] for i in group) / len(group)):
        order += sorted(members, key=lambda inst: sign * inst.getLocation()[0])
    return order


# STITCHING BY LOCATION
# Each clock domain's flops are cut into horizontal stripes of equal count, one per chain. Each
# chain runs west along the upper half of its stripe and back east along the lower half, so that
# both of its ends lie near the east edge, where the scan ports are.
# Along each half, the flops behind one clock gate follow one another, so that a shift path joins
# two flops of one gated branch. Sorted by place alone, a shift path mostly joined two branches
# (the command queue's lines lie bit over bit), and hold repair at the top put delay cells on 4,802
# scan inputs once the gates had been moved to their registers' mean (run T11's trial).
def stitch(stage):
    block = stage.block
    domains = stage.words("scan_domains")
    first_stage = re.compile(stage.setting("sync_first_stage"))
    flops = scan_flops(block)
    by_clock = {}
    for inst in flops:
        by_clock.setdefault(clock_source(inst), []).append(inst)
    unknown = set(by_clock) - set(domains[0::3])
    if unknown:
        raise SystemExit(f"scan flops clocked from {sorted(map(str, unknown))}, which have no chains")

    lines = []
    for clock, first, chains in zip(domains[0::3], map(int, domains[1::3]), map(int, domains[2::3])):
        members = sorted(by_clock.get(clock, []), key=lambda inst: inst.getLocation()[1])
        size, extra = divmod(len(members), chains)
        start = 0
        for chain in range(first, first + chains):
            count = size + (1 if chain - first < extra else 0)
            stripe = members[start:start + count]
            start += count
            half = len(stripe) // 2
            order = sweep(stripe[half:], west=True) + sweep(stripe[:half], west=False)

            # A chain never ends on a synchronizer's first stage.
            while first_stage.search(order[-1].getName()):
                swap = next(index for index in range(len(order) - 2, -1, -1)
                            if not first_stage.search(order[index].getName()))
                order[swap], order[-1] = order[-1], order[swap]
            connect_chain(block, chain, order)
            lines.append(f"chain {chain} ({clock}): {len(order)} flops")
    lines.append(f"{len(flops)} scan flops in {len(lines)} chains")
    stage.report("scan.rpt", lines)
    stage.save("4_2_scan")


def connect_chain(block, chain, order):
    scan_in = find_port(block, f"scan_in[{chain}]")
    scan_out = find_port(block, f"scan_out[{chain}]")
    join(order[0].findITerm("SI"), scan_in.getNet())
    for previous, flop in zip(order, order[1:]):
        join(flop.findITerm("SI"), previous.findITerm("QN").getNet())

    # scan_out was tied low in the RTL: drop the tie and drive the port from the last flop.
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(order[-1].findITerm("QN").getNet())
    for iterm in list(old.getITerms()):
        inst = iterm.getInst()
        iterm.disconnect()
        if inst.getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH") and \
                all(term.getNet() is None or term.getSigType() in ("POWER", "GROUND") for term in inst.getITerms()):
            odb.dbInst.destroy(inst)
    if not old.getITerms() and not old.getBTerms():
        odb.dbNet.destroy(old)


if sys.argv[1] == "enable":
    enable(Stage("2_1_init"))
else:
    stitch(Stage("4_1_global"))
