import bisect

import odb


class EdgePins:
    """Pins along one die edge, on alternating layers, each at least pin_track_step tracks
    from its neighbour on the same layer, spread evenly over the span given for each group."""

    def __init__(self, stage, side, layers=None, keep_out=None, at=None):
        self.stage = stage
        self.block = stage.block
        self.side = side
        self.vertical = side in ("north", "south")
        names = layers or stage.words("pin_layers")
        self.layers = [stage.layer(name) for name in names]
        self.step = int(stage.number("pin_track_step"))
        self.length = stage.to_dbu(stage.number("pin_length"))
        die = self.block.getDieArea()
        # The edge is the die's by default, or a line inside it, such as an edge of the notch.
        self.at = at if at is not None else {"north": die.yMax(), "south": die.yMin(),
                                              "west": die.xMin(), "east": die.xMax()}[side]
        self.slots = {}
        self.used = {}
        for layer in self.layers:
            grid = self.block.findTrackGrid(layer)
            tracks = sorted(grid.getGridX() if self.vertical else grid.getGridY())
            blocked = (keep_out or {}).get(layer.getName(), [])
            clearance = layer.getSpacing() + layer.getWidth() // 2
            self.slots[layer.getName()] = [
                track for track in tracks
                if not any(low - clearance < track < high + clearance for low, high in blocked)
            ]
            self.used[layer.getName()] = []
        self.placed = []

    def _free(self, layer, position):
        name = layer.getName()
        pitch = layer.getPitch()
        taken = self.used[name]
        index = bisect.bisect_left(taken, position)
        for neighbour in taken[max(index - 1, 0):index + 1]:
            if abs(neighbour - position) < self.step * pitch:
                return False
        return True

    def _claim(self, layer, target, low, high):
        name = layer.getName()
        slots = self.slots[name]
        start = bisect.bisect_left(slots, target)
        for distance in range(len(slots)):
            for index in (start + distance, start - distance - 1):
                if 0 <= index < len(slots) and low <= slots[index] <= high and self._free(layer, slots[index]):
                    bisect.insort(self.used[name], slots[index])
                    return slots[index]
        return None

    def spread(self, low_um, high_um, names):
        low = self.stage.to_dbu(low_um)
        high = self.stage.to_dbu(high_um)
        step = (high - low) / len(names)
        for order, name in enumerate(names):
            bterm = find_port(self.block, name)
            if bterm is None:
                raise SystemExit(f"no port {name} in {self.block.getName()}")
            target = int(low + step * (order + 0.5))
            layer = self.layers[order % len(self.layers)]
            position = self._claim(layer, target, low, high)
            if position is None:
                layer = self.layers[(order + 1) % len(self.layers)]
                position = self._claim(layer, target, low, high)
            if position is None:
                raise SystemExit(f"no free track for {name} between {low_um} and {high_um} um")
            self._draw(bterm, layer, position)

    def _draw(self, bterm, layer, position):
        half = layer.getWidth() // 2
        at = self.at
        if self.side == "north":
            box = (position - half, at - self.length, position + half, at)
        elif self.side == "south":
            box = (position - half, at, position + half, at + self.length)
        elif self.side == "west":
            box = (at, position - half, at + self.length, position + half)
        else:
            box = (at - self.length, position - half, at, position + half)
        for pin in list(bterm.getBPins()):
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
        self.placed.append(bterm.getName())

    def finish(self):
        """Fail on any signal port left without a pin."""
        missing = [bterm.getName() for bterm in self.block.getBTerms()
                   if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
        if missing:
            raise SystemExit(f"{len(missing)} ports have no pin, for example {missing[:5]}")
        counts = {}
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    counts[box.getTechLayer().getName()] = counts.get(box.getTechLayer().getName(), 0) + 1
        print("pins by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))


def find_port(block, name):
    """A bus bit is named a[3] from a bus declaration and a\\[3\\] from split, escaped ports."""
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


def strap_columns(stage, setting, origin, extent):
    """Intervals taken by a VDD and VSS strap pair repeated at its pitch, as pdngen draws them."""
    strap = stage.strap(setting)
    width = stage.to_dbu(strap["width"])
    spacing = stage.to_dbu(strap["spacing"])
    pitch = stage.to_dbu(strap["pitch"])
    start = origin + stage.to_dbu(strap["offset"]) - width // 2
    columns = []
    while start < extent:
        columns.append((start, start + width))
        columns.append((start + width + spacing, start + 2 * width + spacing))
        start += pitch
    return columns
