import re

import odb
from stage import Stage, cell_area, macros, snap_up, standard_cells

stage = Stage("2_1_scan")
block = stage.block
um = stage.to_um
dbu = stage.to_dbu

# MACROS BY ROLE
banks = {}
pending_map = None
for inst in macros(block):
    bank = re.search(r"u_bank(\d+)\b", inst.getName())
    if bank and inst.getMaster().getName() == "fakeram_256x128":
        banks[int(bank.group(1))] = inst
    elif re.search(r"u_map\b", inst.getName()) and inst.getMaster().getName() == "fakeram_256x64":
        pending_map = inst
if sorted(banks) != list(range(8)) or pending_map is None:
    raise SystemExit(f"expected u_bank0..u_bank7 and u_map, found banks {sorted(banks)} and map {pending_map}")

bank_width = um(banks[0].getMaster().getWidth())
bank_height = um(banks[0].getMaster().getHeight())
map_width = um(pending_map.getMaster().getWidth())
map_height = um(pending_map.getMaster().getHeight())

lane_channel = stage.number("lane_channel")
map_channel = stage.number("map_channel")
halo = stage.number("macro_halo")

# MACRO ROW
# Bank 4g+k holds bits 128k+127:128k of group g, so banks k and k+4 carry the same lane of
# every data bus. Each lane is a pair of banks facing one shared pin channel, and the lane's
# merge, read and drain logic and its pins sit above that channel.
row = []
x = 0.0
for lane in range(4):
    row.append((banks[lane], x, "MY"))
    x += bank_width
    channel = (x, x + lane_channel, bank_height)
    row.append(("channel", channel))
    x += lane_channel
    row.append((banks[lane + 4], x, "R0"))
    x += bank_width
row.append(("channel", (x, x + map_channel, map_height)))
x += map_channel
row.append((pending_map, x, "R0"))
x += map_width
row_end = x

width = snap_up(row_end + stage.number("east_strip"), stage.number("x_grid"))

# SIZE FROM THE MEASURED CELL AREA
cells = standard_cells(block)
logic_area = cell_area(cells) / stage.dbu**2
free_needed = logic_area / stage.number("utilization")
macro_area = 8 * bank_width * bank_height + map_width * map_height
channel_area = 4 * lane_channel * (bank_height + halo) + map_channel * (map_height + halo)
halo_area = row_end * halo + (map_height - 0) * halo
blocked = macro_area + channel_area + halo_area
height = snap_up((free_needed + blocked) / width, stage.number("y_grid"))
height = max(height, snap_up(bank_height + 20.0, stage.number("y_grid")))

# The margin keeps the edge rails and their vias inside the die, and the pins clear of the straps.
margin_x, margin_y = map(float, stage.words("core_margin"))
die = (0, 0, width + 2 * margin_x, height + 2 * margin_y)
core = (margin_x, margin_y, width + margin_x, height + margin_y)
stage.tcl(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} -core_area {{{' '.join(map(str, core))}}} -site asap7sc7p5t")
stage.tcl("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# PLACE MACROS AND CHANNELS
for item in row:
    if item[0] == "channel":
        left, right, top = item[1]
        odb.dbBlockage_create(block, dbu(margin_x + left), dbu(margin_y), dbu(margin_x + right), dbu(margin_y + top + halo))
        continue
    inst, left, orient = item
    # place_macro lifts each SRAM by less than one M4 pitch, so that its M4 pins lie on M4 tracks.
    # With the pins off the tracks the router found no way into the mirrored banks (DRT-0255).
    stage.tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{margin_x + left} {margin_y}}} -orientation {orient}")
    inst.setPlacementStatus("FIRM")

stage.report("floorplan.rpt", [
    f"standard cell area      {logic_area:10.1f} um2 ({len(cells)} cells)",
    f"target utilization      {stage.number('utilization'):10.2f}",
    f"macro area              {macro_area:10.1f} um2",
    f"channel and halo area   {channel_area + halo_area:10.1f} um2",
    f"macro row length        {row_end:10.2f} um",
    f"core                    {width:.3f} x {height:.3f} um ({width * height:.1f} um2)",
    f"die                     {die[2]:.3f} x {die[3]:.3f} um",
    f"logic band              {height - bank_height:10.2f} um above the banks",
])
stage.save("2_2_macros")
