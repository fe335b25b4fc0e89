import argparse
import json
import os
import re

FLOP = re.compile(r"\bSDFHx\d_ASAP7_75t_\w+ ")
CHOSEN_FLOP = 5000


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-tie", "scan-enable", "unknown-output", "slvt", "blockage",
                                          "wide-channel", "late-clock", "ir-report", "wire-over-slice", "flat-reports"])
    parser.add_argument("source", nargs="?")
    parser.add_argument("target")
    parser.add_argument("--signal", default="irq")
    parser.add_argument("--instance", default="u_slice1")
    parser.add_argument("--move-um", type=float, default=10.0)
    parser.add_argument("--drop-pct", type=float, default=2.6)
    return parser.parse_args()


# NETLIST FAULTS
# One scan flop in the middle of the netlist has its scan input tied low (a broken chain, seen by the
# trace), or its scan enable tied low (a chain that looks whole but captures D, seen only in the shift).
def spoil_flop(source, target, pin):
    with open(source) as stream:
        text = stream.read()
    flops = list(FLOP.finditer(text))
    if len(flops) <= CHOSEN_FLOP:
        raise SystemExit(f"{source} has only {len(flops)} scan flops")
    start = flops[CHOSEN_FLOP].start()
    end = text.index(";", start)
    instance = text[start:end]
    spoiled, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^)\s]+)\s*\)", f".{pin}(1'b0)", instance)
    if count != 1:
        raise SystemExit(f"no {pin} pin found on {instance.split('(')[0]}")
    with open(target, "w") as stream:
        stream.write(text[:start] + spoiled + text[end:])
    print(f"{instance.split('(')[0].strip()}: {pin} tied low")


# AN UNKNOWN OUTPUT
def unknown_output(source, target, signal):
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(rf"^(\s*assign {re.escape(signal)} = ).*;$", r"\g<1>1'bx;", text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"{source} assigns {signal} {count} times")
    with open(target, "w") as stream:
        stream.write(text)
    print(f"{signal} driven with X")


# DATABASE FAULTS
def open_database(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def slvt(block):
    """Every second LVT cell becomes its SLVT twin."""
    database = block.getDataBase()
    swapped = 0
    flip = False
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_ASAP7_75t_L"):
            continue
        flip = not flip
        twin = database.findMaster(name[:-1] + "SL")
        if flip and twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    print(f"{swapped} LVT cells swapped to SLVT")


def blockage(block):
    """A hard blockage over the upper quarter of the core, where the logic is."""
    import odb

    core = block.getCoreArea()
    odb.dbBlockage_create(block, core.xMin(), core.yMax() - core.dy() // 4, core.xMax(), core.yMax())
    print("hard blockage over the upper quarter of the core")


def wide_channel(block, name, move_um):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"no instance {name}")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(move_um * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus("FIRM")
    print(f"{name} moved {move_um} um east")


def late_clock(block):
    """Four buffers between a port register and its clock net, which make it arrive late."""
    import odb

    database = block.getDataBase()
    buffer = database.findMaster("BUFx2_ASAP7_75t_L")
    register = None
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or re.match(r"(clk|hclk|scan_|test_mode|rst_n|hresetn)", bterm.getName()):
            continue

        # The port net, and the net behind its input buffer
        nets = [bterm.getNet()]
        while nets and register is None:
            net = nets.pop(0)
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster()
                if iterm.getMTerm().getName() == "D" and master.findMTerm("SI") is not None:
                    register = iterm.getInst()
                    break
                if master.getName().startswith("BUF") and iterm.isInputSignal() and net == bterm.getNet():
                    nets.append(iterm.getInst().findITerm("Y").getNet())
        if register is not None:
            break
    if register is None:
        raise SystemExit("no port register found")

    clock = register.findITerm("CLK")
    net = clock.getNet()
    x, y = register.getLocation()
    for index in range(4):
        inst = odb.dbInst_create(block, buffer, f"spoiled_clock_buffer{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"spoiled_clock_net{index}")
        inst.findITerm("Y").connect(net)
    clock.disconnect()
    clock.connect(net)
    print(f"{register.getName()} clocked through four buffers")


def wire_over_slice(block, name):
    """A net of its own with one M6 wire across the middle of a slice."""
    import odb

    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"no instance {name}")
    box = inst.getBBox()
    net = odb.dbNet_create(block, "spoiled_over_slice")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M6"), "ROUTED")
    middle = (box.yMin() + box.yMax()) // 2
    quarter = (box.xMax() - box.xMin()) // 4
    encoder.addPoint(box.xMin() + quarter, middle)
    encoder.addPoint(box.xMax() - quarter, middle)
    encoder.end()
    print(f"an M6 wire across the middle of {name}")


# A SIGN-OFF REPORT WITH A HIGH DROP
def ir_report(target, drop):
    items = [{"name": f"drop/{rail}", "status": "fail", "text": f"{drop:.5g} % (at most 0.6), {drop * 7:.3g} mV at u_cell"}
             for rail in ("VDD", "VSS")]
    with open(target, "w") as stream:
        json.dump({"name": "spoiled", "verdict": "FAIL", "figures": {"ir_drop_pct": drop},
                   "checks": {"ir": {"status": "fail", "items": items, "figures": {}, "notes": []}}}, stream, indent=1)
    print(f"report with {drop}% of drop on both rails")


# Six flat timing reports that all pass but one, whose setup slack is negative
def flat_reports(target):
    os.makedirs(target, exist_ok=True)
    for mode in ("func", "shift", "bist"):
        for corner in ("slow", "fast"):
            setup = -12.5 if (mode, corner) == ("func", "slow") else 35.0
            with open(os.path.join(target, f"{mode}_{corner}.rpt"), "w") as stream:
                stream.write(f"FLAT {mode} {corner} setup WNS {setup:.1f} ps TNS {min(setup, 0.0) * 3:.1f} ps "
                             f"hold WNS 4.0 ps TNS 0.0 ps\n")
    print(f"six reports in {target}, setup -12.5 ps in func at slow")


def main():
    options = arguments()
    if options.fault in ("scan-tie", "scan-enable"):
        spoil_flop(options.source, options.target, "SI" if options.fault == "scan-tie" else "SE")
    elif options.fault == "unknown-output":
        unknown_output(options.source, options.target, options.signal)
    elif options.fault == "ir-report":
        ir_report(options.target, options.drop_pct)
    elif options.fault == "flat-reports":
        flat_reports(options.target)
    else:
        tech, design, block = open_database(options.source)
        if options.fault == "slvt":
            slvt(block)
        elif options.fault == "blockage":
            blockage(block)
        elif options.fault == "wide-channel":
            wide_channel(block, options.instance, options.move_um)
        elif options.fault == "wire-over-slice":
            wire_over_slice(block, options.instance)
        else:
            late_clock(block)
        design.writeDb(options.target)


main()
