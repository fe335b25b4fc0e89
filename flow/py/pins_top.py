from pins import EdgePins, strap_columns
from stage import Stage

stage = Stage("2_2_macros")
block = stage.block
dbu = stage.to_dbu
die = block.getDieArea()
core = block.getCoreArea()
half = die.xMax() // 2
reach = dbu(stage.number("port_reach"))


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def um(value):
    return stage.to_um(value)


# Straps run up to the notch, so pins on its edges keep clear of those on their own layer.
vertical_straps = {"M5": strap_columns(stage, "m5_strap", core.xMin(), core.xMax()),
                   "M7": strap_columns(stage, "m7_strap", core.xMin(), core.xMax())}
horizontal_straps = {"M6": strap_columns(stage, "m6_strap", core.yMin(), core.yMax())}

# LOOKUP AND READ PORT
# On the notch's south edge, starting at the inner corner: requests first, then the answer and the
# read return, whose data bits run east in bit order. The core reset comes in at the corner itself,
# since it gates ev_ready and lk_ready after their port flops.
lookup = EdgePins(stage, "north", keep_out=vertical_straps, at=half)
lookup.spread(um(half), um(half + reach), [
    "rst_n", "lk_valid", *bus("lk_page", 28), *bus("lk_line", 6), "lk_refill", *bus("lk_id", 8), "lk_ready",
    "lk_rsp_valid", "lk_rsp_hit", *bus("lk_rsp_id", 8), "lk_rd_valid", *bus("lk_rd_id", 8), "lk_rd_last",
    *bus("lk_rd_data", 512)])

# EVICTION STREAM
# On the notch's west edge, starting at the inner corner, so that the stream turns down the column.
evict = EdgePins(stage, "east", layers=stage.words("pin_layers_side"), keep_out=horizontal_straps, at=half)
evict.spread(um(half), um(half + reach), [
    "ev_valid", *bus("ev_page", 28), *bus("ev_beat", 6), "ev_wt", *bus("ev_id", 8), "ev_ready",
    "ev_rsp_valid", "ev_rsp_absorbed", *bus("ev_rsp_id", 8), *bus("ev_mask", 64), *bus("ev_data", 512)])

# DRAIN PORT
# On the west outer edge at the spine's height, beside the drain output stage.
sites = dict(zip(stage.words("slice_sites")[1::2], stage.words("slice_sites")[0::2]))
b0 = block.findInst(sites["B0"]).getBBox()
b1 = block.findInst(sites["B1"]).getBBox()
t0 = block.findInst(sites["T0"]).getBBox()
drain = EdgePins(stage, "west", layers=stage.words("pin_layers_side"))
drain.spread(um(b0.yMax()), um(t0.yMin()), [
    "dr_credit", "dr_done_valid", *bus("dr_done_stripe", 6), "dr_done_fail", "dr_valid", *bus("dr_stripe", 6),
    *bus("dr_beat", 8), *bus("dr_flash_page", 32), "dr_crc_valid", *bus("dr_crc", 32), "dr_last",
    *bus("dr_data", 512)])

# AHB-LITE
# On the south outer edge, inside the channel between B0 and B1.
south = EdgePins(stage, "south")
south.spread(um(b0.xMax()), um(b1.xMin()), [
    "hclk", "hresetn", "hsel", *bus("haddr", 16), *bus("htrans", 2), "hwrite", *bus("hsize", 3),
    *bus("hwdata", 32), "hready", *bus("hrdata", 32), "hreadyout", "hresp", "irq"])

# CLOCK, RESET AND TEST
# On the south outer edge east of B1, below the hub.
south.spread(um(b1.xMax()), um(core.xMax()), [
    "clk", "scan_en", "test_mode", *[pin for chain in range(41) for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]")]])

south.finish()
stage.save("2_3_pins")
