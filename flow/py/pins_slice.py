import re

from pins import EdgePins
from stage import Stage, macros

stage = Stage("2_2_macros")
block = stage.block


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# LANES FROM THE MACRO ROW
banks = {}
for inst in macros(block):
    bank = re.search(r"u_bank(\d+)\b", inst.getName())
    if bank:
        banks[int(bank.group(1))] = inst.getBBox()
lanes = [(stage.to_um(banks[lane].xMin()), stage.to_um(banks[lane + 4].xMax())) for lane in range(4)]
die = block.getDieArea()
east_edge = stage.to_um(block.getCoreArea().xMax())


# DATA LANES
# Bit j of lane k enters and leaves next to the banks that hold it, so the write, read and
# drain bits of one position sit together, with each byte's mask bit after it.
def lane_pins(lane):
    pins = []
    for offset in range(128):
        bit = 128 * lane + offset
        pins += [f"wr_data[{bit}]", f"rd_data[{bit}]", f"drn_data[{bit}]"]
        if offset % 8 == 7:
            pins.append(f"wr_mask[{bit // 8}]")
    return pins


# Drain status goes west with the drain data, to the drain output stage at the spine's west end.
drain_status = ["drn_valid", *bus("drn_beat", 6), "drn_last", *bus("drn_crc", 32)]

# Clock, reset and test enables fan out to the whole slice, so they enter at its middle.
slice_wide = ["clk", "rst_n", "scan_en", "test_mode"]

# CONTROL
# Everything else faces the hub, which lies east of every slice.
write_command = ["wr_valid", *bus("wr_op", 2), *bus("wr_slot", 3), *bus("wr_beat", 6), *bus("wr_page", 28)]
read_command = ["rd_valid", *bus("rd_slot", 3), *bus("rd_line", 6), "rd_refill", "rd_go",
                "rd_head_ready", "rd_data_valid", "rd_data_last"]
drain_command = ["drn_start", *bus("drn_slot", 3), *bus("drn_count", 3), "drn_pop"]
slot_control = ["ctl_valid", *bus("ctl_op", 2), *bus("ctl_slot", 3), *bus("wr_credit", 2), "hold",
                "map_starved", "seal_done_valid", *bus("seal_done_slot", 3), "free_valid",
                *bus("free_slot", 3), "init_done"]
slot_check = ["chk_valid", *bus("chk_page", 28), *bus("chk_match", 8)]
lookup = ["lku_valid", *bus("lku_page", 28), *bus("lku_match", 8)]
test = ["bist_mode", "bist_start", "bist_done", *bus("bist_fail", 9), *bus("scan_in", 8), *bus("scan_out", 8)]

edge = EdgePins(stage, "north")
edge.spread(lanes[0][0], lanes[0][1], drain_status + lane_pins(0))
edge.spread(lanes[1][0], lanes[1][1], lane_pins(1) + slice_wide)
edge.spread(lanes[2][0], lanes[2][1], lane_pins(2))
edge.spread(lanes[3][0], lanes[3][1], lane_pins(3))
edge.spread(lanes[3][1], east_edge, write_command + read_command + drain_command + slot_control
            + slot_check + lookup + test)
edge.finish()
stage.save("2_3_pins")
