import os
import re
import sys
import tomllib

from openroad import Design, Tech
from pins import find_port

level = os.environ["LEVEL"]
openroad_tech = Tech()
design = Design(openroad_tech)
design.evalTclString(f"source flow/pnr/settings/{level}.tcl")
design.readDb(sys.argv[1])
block = design.getBlock()
tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)

failures = []
passes = []


def setting(name):
    return design.evalTclString(f"set ::{name}")


def words(name):
    return design.evalTclString(f"join ${name} {{ }}").split()


def check(ok, label):
    (passes if ok else failures).append(label)


def um(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


class Area:
    """A rectangle in database units, read like an OpenDB box."""

    def __init__(self, x0, y0, x1, y1):
        self.box = (x0, y0, x1, y1)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]

    def dx(self):
        return self.box[2] - self.box[0]

    def dy(self):
        return self.box[3] - self.box[1]

    def xCenter(self):
        return (self.box[0] + self.box[2]) // 2

    def yCenter(self):
        return (self.box[1] + self.box[3]) // 2


def example(names):
    return f" ({len(names)} not, for example {', '.join(names[:3])})" if names else ""


def layer_number(name):
    return tech.findLayer(name).getRoutingLevel()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
hard_blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
die = block.getDieArea()


# UTILIZATION
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
utilization = cell_area / row_area
ceiling = float(setting("max_placed_utilization"))
if design.evalTclString("info exists ::utilization") == "1":
    target = float(setting("utilization"))
    check(target - 0.02 <= utilization <= ceiling,
          f"utilization {utilization:.3f} of the free area, planned {target:.2f}, at most {ceiling:.2f} placed")
else:
    check(utilization <= ceiling, f"utilization {utilization:.3f} of the free area, at most {ceiling:.2f} placed")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, "every instance placed" + example(unplaced))


# KEEP-OUTS
halo = int(float(setting("macro_halo")) * dbu) - 1
intruders = []
for inst in cells:
    box = inst.getBBox()
    if any(overlaps(box, blockage) for blockage in hard_blockages):
        intruders.append(inst.getName())
        continue
    for macro in macros:
        keep_out = macro.getBBox()
        grown = Area(keep_out.xMin() - halo, keep_out.yMin() - halo, keep_out.xMax() + halo, keep_out.yMax() + halo)
        if overlaps(box, grown):
            intruders.append(inst.getName())
            break
check(not intruders, "no standard cell in a channel, blockage or macro halo" + example(intruders))


# MACRO ORIENTATION
def pin_side(inst):
    """The edge of the placed macro that carries its signal pins."""
    box = inst.getBBox()
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def facing_strip(inst, side, depth):
    box = inst.getBBox()
    if side == "west":
        return Area(box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
    if side == "east":
        return Area(box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
    if side == "south":
        return Area(box.xMin(), box.yMin() - depth, box.xMax(), box.yMin())
    return Area(box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)


def covered(strip, boxes):
    """Whether the strip lies wholly inside the union of the boxes, sampled along its length."""
    samples = 16
    for index in range(samples):
        if strip.dx() > strip.dy():
            x, y = strip.xMin() + (index + 0.5) * strip.dx() / samples, strip.yCenter()
        else:
            x, y = strip.xCenter(), strip.yMin() + (index + 0.5) * strip.dy() / samples
        if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes):
            return False
    return True


if level == "esu_slice":
    # Each SRAM's pins face a pin channel, which is a hard placement blockage at least lane_channel wide
    # (map_channel for the pending map), and the row of SRAMs is flush with the south edge of the core
    # but for the lift that puts the SRAM pins on M4 tracks.
    core = block.getCoreArea()
    for inst in macros:
        side = pin_side(inst)
        channel = float(setting("map_channel" if inst.getMaster().getName() == "fakeram_256x64" else "lane_channel"))
        strip = facing_strip(inst, side, int(channel * dbu) - 1)
        box = inst.getBBox()
        strip = Area(strip.xMin(), strip.yMin(), strip.xMax(), min(strip.yMax(), box.yMax()))
        check(side in ("east", "west") and covered(strip, hard_blockages),
              f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side} edge, facing a {channel} um channel")
        lift = box.yMin() - core.yMin()
        check(0 <= lift < tech.findLayer("M4").getPitch(),
              f"{inst.getName()} flush with the south edge of the core, lifted at most onto the M4 tracks")


# PIN SIDES
signal_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            signal_pins.append((bterm.getName(), box))


def edge_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get), min(distances.values())


if level == "esu_slice":
    layers = words("pin_layers")
    step = int(setting("pin_track_step"))
    off_edge = [name for name, box in signal_pins if edge_of(box) != ("north", 0)]
    check(not off_edge, "every slice pin on the north edge" + example(off_edge))
    wrong_layer = [name for name, box in signal_pins if box.getTechLayer().getName() not in layers]
    check(not wrong_layer, f"every slice pin on {' or '.join(layers)}" + example(wrong_layer))
    crowded = 0
    for layer in layers:
        pitch = tech.findLayer(layer).getPitch()
        centres = sorted((box.xMin() + box.xMax()) // 2 for name, box in signal_pins if box.getTechLayer().getName() == layer)
        crowded += sum(1 for a, b in zip(centres, centres[1:]) if b - a < step * pitch)
    check(crowded == 0, f"pins on one layer at least {step} tracks apart ({crowded} closer)")
    unpinned = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    check(not unpinned, "every port has a pin" + example(unpinned))



if level == "esu":
    # The notch is closed to cells, pins and wires of every routing layer, and the L's parts are
    # where the plan puts them.
    half = die.xMax() // 2
    notch = Area(half, half, die.xMax(), die.yMax())
    covered_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                      if obstruction.getBBox().xMin() <= half and obstruction.getBBox().yMin() <= half
                      and obstruction.getBBox().xMax() >= die.xMax() and obstruction.getBBox().yMax() >= die.yMax()}
    routing_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    check(covered_layers >= routing_layers, "the notch is a routing obstruction on every layer" + example(sorted(routing_layers - covered_layers)))
    check(any(blockage.xMin() <= half and blockage.yMin() <= half and blockage.xMax() >= die.xMax() and blockage.yMax() >= die.yMax()
              for blockage in hard_blockages), "the notch is a placement blockage")
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), notch)]
    check(not inside, "no instance in the notch" + example(inside))
    strapped = set()
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if overlaps(Area(box.xMin(), box.yMin(), box.xMax(), box.yMax()), notch):
                        strapped.add(box.getTechLayer().getName() if box.getTechLayer() else "via")
    check(not strapped, "no supply wire in the notch" + example(sorted(strapped)))

    sites = dict(zip(words("slice_sites")[1::2], words("slice_sites")[0::2]))
    placed = {site: block.findInst(name) for site, name in sites.items()}
    boxes = {site: inst.getBBox() for site, inst in placed.items()}
    for site, inst in placed.items():
        side = pin_side(inst)
        wanted = "north" if site.startswith("B") else "south"
        check(side == wanted, f"{site} ({inst.getName()}, {inst.getOrient()}) has its pins facing {side}, planned {wanted}")
    check(boxes["B0"].yMin() == block.getCoreArea().yMin() and boxes["B1"].yMin() == block.getCoreArea().yMin(),
          "B0 and B1 on the south edge of the core")
    gap = um(boxes["B1"].xMin() - boxes["B0"].xMax())
    check(10.0 <= gap <= 12.0, f"channel between B0 and B1 {gap:.2f} um, 10 to 12")
    gap = um(boxes["T1"].yMin() - boxes["T0"].yMax())
    check(10.0 <= gap <= 12.0, f"channel between T0 and T1 {gap:.2f} um, 10 to 12")
    spine = um(boxes["T0"].yMin() - max(boxes["B0"].yMax(), boxes["B1"].yMax()))
    check(spine >= float(setting("spine_height")) - 0.01, f"spine {spine:.2f} um between B0/B1 and T0, planned {setting('spine_height')}")
    check(max(boxes["T0"].xMax(), boxes["T1"].xMax()) < half and boxes["T1"].yMax() > half,
          "T0 and T1 in the west arm")
    column = um(half - max(boxes["T0"].xMax(), boxes["T1"].xMax()))
    check(column >= float(setting("column_width")), f"eviction column {column:.2f} um beside the notch, at least {setting('column_width')}")
    for inst in macros:
        if inst.getMaster().getName() != "fakeram_256x64":
            continue
        side = pin_side(inst)
        strip = facing_strip(inst, side, int(float(setting("directory_channel")) * dbu) - 1)
        check(covered(strip, hard_blockages), f"{inst.getName()} ({inst.getOrient()}) has its pins facing its channel ({side})")
        check(inst.getBBox().xMin() >= half and inst.getBBox().yMax() <= half, f"{inst.getName()} under the notch's south edge")

    # Ports on their edges
    reach = int(float(setting("port_reach")) * dbu)
    side_layers = set(words("pin_layers_side"))
    edge_layers = set(words("pin_layers"))
    rules = {
        "lk_": lambda box: box.yMax() == half and half <= box.xMin() and box.xMax() <= half + reach,
        "ev_": lambda box: box.xMax() == half and half <= box.yMin() and box.yMax() <= half + reach,
        "dr_": lambda box: box.xMin() == die.xMin() and boxes["B0"].yMax() <= box.yMin() and box.yMax() <= boxes["T0"].yMin(),
        "h": lambda box: box.yMin() == die.yMin() and boxes["B0"].xMax() <= box.xMin() and box.xMax() <= boxes["B1"].xMin(),
    }
    labels = {"lk_": "lookup pins on the notch's south edge within the reach of the inner corner",
              "ev_": "eviction pins on the notch's west edge within the reach of the inner corner",
              "dr_": "drain pins on the west edge at the spine's height",
              "h": "AHB pins on the south edge between B0 and B1"}
    for prefix, rule in rules.items():
        names = [name for name, box in signal_pins if name.startswith(prefix) or (prefix == "h" and name == "irq")]
        wrong = [name for name, box in signal_pins if (name.startswith(prefix) or (prefix == "h" and name == "irq")) and not rule(box)]
        check(names and not wrong, labels[prefix] + example(wrong))
    wrong_layer = []
    for name, box in signal_pins:
        along_north_or_south = (box.yMax() - box.yMin()) > (box.xMax() - box.xMin())
        allowed = edge_layers if along_north_or_south else side_layers
        if box.getTechLayer().getName() not in allowed:
            wrong_layer.append(name)
    check(not wrong_layer, "pins on vertical layers along horizontal edges and horizontal layers along vertical ones" + example(wrong_layer))


# SCAN CHAINS
def is_buffer(inst):
    # No Liberty is read here, so buffers and inverters are known by their kit names.
    return re.match(r"(BUF|INV|HB\d)", inst.getMaster().getName()) is not None


def chain_targets(net, scan_out):
    """Scan inputs and the scan_out port reached from a net, through buffers and inverters."""
    found = []
    reached_port = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getId() == scan_out.getId() for bterm in current.getBTerms()):
            reached_port = True
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found, reached_port


def reaches(net, target):
    """Whether a net drives an instance pin, directly or through buffers and inverters."""
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            if iterm.getInst().getId() == target.getInst().getId() and iterm.getMTerm().getId() == target.getMTerm().getId():
                return True
            if is_buffer(iterm.getInst()):
                pending += [output.getNet() for output in iterm.getInst().getITerms() if output.isOutputSignal()]
    return False


domains = words("scan_domains")
own_chains = {}
for clock, first, count in zip(domains[0::3], map(int, domains[1::3]), map(int, domains[2::3])):
    for chain in range(first, first + count):
        own_chains[chain] = clock
lengths = {}
for chain, clock in own_chains.items():
    scan_in = find_port(block, f"scan_in[{chain}]")
    scan_out = find_port(block, f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        check(False, f"scan chain {chain} has ports")
        continue
    net = scan_in.getNet()
    length = 0
    visited = set()
    while True:
        flops, reached_port = chain_targets(net, scan_out)
        if len(flops) == 1 and flops[0].getId() not in visited:
            visited.add(flops[0].getId())
            length += 1
            net = flops[0].findITerm("QN").getNet()
            continue
        complete = not flops and reached_port
        break
    check(complete and length > 0, f"scan chain {chain} ({clock}) runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
    lengths[chain] = length
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI")]
check(sum(lengths.values()) == len(scan_flops), f"every scan flop on a chain ({sum(lengths.values())} of {len(scan_flops)})")

# Chains of one clock are balanced within 5%, across both levels when the slice's are known.
slice_report = os.path.join(os.environ.get("BUILD", "build"), "esu_slice", "reports", "scan.rpt")
slice_lengths = {}
if level == "esu" and os.path.exists(slice_report):
    for line in open(slice_report):
        found = re.match(r"chain \d+ \((\w+)\): (\d+) flops", line)
        if found:
            slice_lengths.setdefault(found.group(1), []).append(int(found.group(2)))
for clock in sorted(set(own_chains.values())):
    group = [lengths[chain] for chain, owner in own_chains.items() if owner == clock and lengths.get(chain)]
    group += slice_lengths.get(clock, [])
    if group:
        check(max(group) <= 1.05 * min(group), f"{clock} chains balanced within 5% ({min(group)} to {max(group)} flops)")

bus_width = sum(1 for bterm in block.getBTerms() if re.match(r"scan_in\\?\[", bterm.getName()))
slice_chains = bus_width - len(own_chains)
check(slice_chains >= 0 and all(chain >= slice_chains for chain in own_chains),
      f"{bus_width} chains at the ports, {len(own_chains)} of them this level's own")

# Chains of the slices pass from the top's ports to each slice's own scan ports.
if level == "esu":
    for chain in range(slice_chains):
        inst = block.findInst(f"u_slice{chain // 8}")
        slice_in = inst.findITerm(f"scan_in[{chain % 8}]") if inst else None
        slice_out = inst.findITerm(f"scan_out[{chain % 8}]") if inst else None
        joined = slice_in is not None and slice_out is not None \
            and reaches(find_port(block, f"scan_in[{chain}]").getNet(), slice_in) \
            and chain_targets(slice_out.getNet(), find_port(block, f"scan_out[{chain}]"))[1]
        check(joined, f"scan chain {chain} passes through u_slice{chain // 8}")


# ROUTING LAYERS
top_layer = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
check(layer_number(setting("max_routing_layer")) <= layer_number(top_layer),
      f"signal routing up to {setting('max_routing_layer')}, limit {top_layer}")
high_pins = [name for name, box in signal_pins if box.getTechLayer().getRoutingLevel() > layer_number(top_layer)]
check(not high_pins, f"no signal pin above {top_layer}" + example(high_pins))
high_supply = set()
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > layer_number(top_supply):
                high_supply.add(layer.getName())
check(not high_supply, f"no supply wire above {top_supply}" + example(sorted(high_supply)))
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pins == {setting("supply_pin_layer")}, f"supply pins on {setting('supply_pin_layer')} ({sorted(supply_pins)})")


for label in passes:
    print(f"pass  {label}")
for label in failures:
    print(f"FAIL  {label}")
print(f"check_floorplan {level}: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
