"""T1's repeaters in the channel between T0 and T1.

T1's pins face south onto the channel between T0 and T1, and its buses reach the spine on M7 over
T0, where every layer up to M6 belongs to the slice. A net that leaves a pin inside T1's outline on
M3 or M5 stays on that layer in the global router's layer assignment, which then runs it over T0 where
those layers have no room: a first global route of T1's nets alone overflowed 65,564 times on M3
(record "Top clock tree and global route"). Each signal pin of T1 but the clock therefore gets a buffer
in the channel beside it, so that the long wire starts in the channel, where it can climb to M7.
The buffers are fixed in place, which keeps timing repair from removing them (though not from resizing
them: a first clock-tree run widened one onto its neighbour, hence the slots below), and the short nets
between them and T1's pins are kept from repair. (An untouchable buffer stops the resizer where it
buffers a net that the buffer loads, such as a broadcast to all four slices.)
"""
import odb
from stage import Stage

stage = Stage("2_floorplan")
block = stage.block
dbu = stage.to_dbu
um = stage.to_um

sites = dict(zip(stage.words("slice_sites")[1::2], stage.words("slice_sites")[0::2]))
t0 = block.findInst(sites["T0"])
t1 = block.findInst(sites["T1"])
master = stage.db.findMaster(stage.setting("t1_repeater"))
if master is None:
    raise SystemExit(f"no master {stage.setting('t1_repeater')} for T1's repeaters")
rows_used = int(stage.number("t1_repeater_rows"))
unbuffered = set(stage.words("t1_unbuffered"))

# CHANNEL ROWS
# The rows between T0's north edge and T1's south edge, nearest T1 first. Every other row is used, so
# that each repeater keeps free tracks around it for its pins.
channel_bottom = t0.getBBox().yMax()
channel_top = t1.getBBox().yMin()
rows = sorted((row for row in block.getRows()
               if row.getBBox().yMin() >= channel_bottom and row.getBBox().yMax() <= channel_top),
              key=lambda row: -row.getBBox().yMin())
if not rows:
    raise SystemExit("no rows in the channel between T0 and T1")
rows = rows[0:2 * rows_used:2]
if len(rows) < rows_used:
    raise SystemExit(f"the channel between T0 and T1 has {len(rows) * 2} rows, {2 * rows_used} needed")
site_width = rows[0].getSite().getWidth()
# Timing repair resizes a fixed buffer in place, so each repeater gets a slot as wide as the widest
# buffer with a site of padding each side, and stands one site into it.
width_sites = int(round(dbu(stage.number("t1_repeater_slot")) / site_width))
if width_sites < master.getWidth() // site_width + 2:
    raise SystemExit("t1_repeater_slot is narrower than the repeater and its padding")

# Sites already taken in those rows (taps and ties).
taken = {}
for row in rows:
    box = row.getBBox()
    origin = row.getOrigin()[0]
    count = row.getSiteCount()
    used = [False] * count
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        ib = inst.getBBox()
        if ib.yMin() < box.yMax() and ib.yMax() > box.yMin():
            first = max(0, (ib.xMin() - origin) // site_width)
            last = min(count, -(-(ib.xMax() - origin) // site_width))
            for site in range(first, last):
                used[site] = True
    taken[row.getName()] = used


def place(x_centre):
    """Nearest free run of sites to x_centre, in the rows nearest T1 first."""
    best = None
    for rank, row in enumerate(rows):
        used = taken[row.getName()]
        origin = row.getOrigin()[0]
        want = int(round((x_centre - origin) / site_width - width_sites / 2))
        for shift in range(0, len(used)):
            for start in (want - shift, want + shift):
                if 0 <= start and start + width_sites <= len(used) and not any(used[start:start + width_sites]):
                    cost = shift + 4 * rank
                    if best is None or cost < best[0]:
                        best = (cost, row, start)
                    break
            else:
                continue
            break
    if best is None:
        raise SystemExit(f"no room for a repeater near x = {um(x_centre):.2f} um")
    _, row, start = best
    taken[row.getName()][start:start + width_sites] = [True] * width_sites
    return row, row.getOrigin()[0] + start * site_width


# REPEATERS
pins = []
for iterm in t1.getITerms():
    net = iterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    if iterm.getMTerm().getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in unbuffered:
        continue
    box = iterm.getBBox()
    pins.append(((box.xMin() + box.xMax()) // 2, iterm))
pins.sort(key=lambda pair: pair[0])

# The supply pins are joined here, as the later stages expect.
supplies = {name: block.findNet(name) for name in ("VDD", "VSS")}
if None in supplies.values():
    raise SystemExit("no VDD or VSS net in the block")

count = {"INPUT": 0, "OUTPUT": 0}
for index, (x_centre, iterm) in enumerate(pins):
    net = iterm.getNet()
    direction = iterm.getIoType()
    if direction not in count:
        raise SystemExit(f"T1 pin {iterm.getMTerm().getName()} is {direction}")
    inst = odb.dbInst_create(block, master, f"t1_repeater_{index}")
    side = odb.dbNet_create(block, f"t1_repeater_net_{index}")
    iterm.disconnect()
    iterm.connect(side)
    if direction == "OUTPUT":
        inst.findITerm("A").connect(side)
        inst.findITerm("Y").connect(net)
    else:
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(side)
    for name, supply in supplies.items():
        inst.findITerm(name).connect(supply)
    row, x = place(x_centre)
    inst.setOrient(row.getOrient())
    inst.setLocation(x + site_width, row.getOrigin()[1])
    inst.setPlacementStatus("FIRM")
    side.setDoNotTouch(True)
    count[direction] += 1

stage.report("repeaters.rpt", [
    f"T1 repeaters            {len(pins)} ({count['OUTPUT']} on T1's outputs, {count['INPUT']} on its inputs)",
    f"master                  {master.getName()}",
    f"rows                    {len(rows)} of the channel between T0 and T1, every other row from T1's edge",
])
stage.save("2_4_repeaters")
