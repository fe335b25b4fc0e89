import re

import odb

from pins import find_port
from stage import Stage, macros

# A copy of the placed slice with one fault of each kind, which check_floorplan.py must reject.
stage = Stage("4_place")
block = stage.block

# MACRO TURNED AWAY FROM ITS CHANNEL
bank = next(inst for inst in macros(block) if re.search(r"u_bank0\b", inst.getName()))
location = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
bank.setLocation(*location)

# PIN ON THE WRONG EDGE
pin = next(iter(find_port(block, "rd_data[0]").getBPins()))
box = next(iter(pin.getBoxes()))
layer, x0, x1 = box.getTechLayer(), box.xMin(), box.xMax()
odb.dbBPin.destroy(pin)
moved = odb.dbBPin_create(find_port(block, "rd_data[0]"))
odb.dbBox_create(moved, layer, x0, 0, x1, stage.to_dbu(stage.number("pin_length")))
moved.setPlacementStatus("FIRM")

# CELL IN A PIN CHANNEL
channel = next(blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
cell = next(inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_WELLTAP")
cell.setLocation(channel.xMin(), channel.yMin())

# BROKEN SCAN CHAIN
flop = next(inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI"))
flop.findITerm("SI").disconnect()

stage.save("spoiled")
