import math
import os

import odb
from openroad import Design, Tech


class Stage:
    """One step of the flow on a saved database, with the level's settings."""

    def __init__(self, source):
        self.level = os.environ["LEVEL"]
        self.build = os.path.join(os.environ["BUILD"], self.level)
        os.makedirs(os.path.join(self.build, "reports"), exist_ok=True)
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl(f"source flow/pnr/settings/{self.level}.tcl")
        self.design.readDb(os.path.join(self.build, source + ".odb"))
        self.block = self.design.getBlock()
        self.db = self.block.getDataBase()
        self.dbu = self.block.getDbUnitsPerMicron()

    def tcl(self, command):
        return self.design.evalTclString(command)

    def setting(self, name):
        return self.tcl(f"set ::{name}")

    def number(self, name):
        return float(self.setting(name))

    def words(self, name):
        return self.tcl(f"join ${name} {{ }}").split()

    def strap(self, name):
        fields = self.words(name)
        return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, dbu):
        return dbu / self.dbu

    def layer(self, name):
        return self.db.getTech().findLayer(name)

    def save(self, name):
        path = os.path.join(self.build, name + ".odb")
        self.design.writeDb(path + ".new")
        os.replace(path + ".new", path)

    def report(self, name, lines):
        with open(os.path.join(self.build, "reports", name), "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))


def snap_up(value, grid):
    return round(grid * math.ceil(round(value / grid, 6)), 6)



def standard_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_SPACER")]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cell_area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
