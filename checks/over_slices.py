import argparse

from outcome import CheckError, flag, need, run_check


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", default="esu_slice", help="master of the placed partitions")
    parser.add_argument("--top-layer", default="M6", help="highest layer that the blocks keep for themselves")
    parser.add_argument("--pin-reach", type=float, default=0.1,
                        help="um around a block's signal pin where a top wire or via may lie over it")
    parser.add_argument("database")
    return parser.parse_args()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    import odb
    from openroad import Design, Tech

    options = arguments()
    need(options.database)
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{options.database} holds no block")
    dbu = block.getDbUnitsPerMicron()
    limit = block.getTech().findLayer(options.top_layer)
    if limit is None:
        raise CheckError(f"no layer {options.top_layer}")
    top_level = limit.getRoutingLevel()

    # OBSTRUCTIONS OF THE PLACED BLOCKS
    # The abstract closes every layer up to the limit over the block, pins aside.
    closed = []
    pins = {}
    reach = int(options.pin_reach * dbu)
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == options.block]
    if not blocks:
        raise CheckError(f"{options.database} places no {options.block}")
    for inst in blocks:
        place = inst.getBBox()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise CheckError(f"{inst.getName()} is placed {orient}, which this check does not map")

        def placed(box, grow=0):
            x0, x1 = box.xMin(), box.xMax()
            y0, y1 = box.yMin(), box.yMax()
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            return (place.xMin() + x0 - grow, place.yMin() + y0 - grow,
                    place.xMin() + x1 + grow, place.yMin() + y1 + grow)

        count = 0
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer()
            if layer is None or not 0 < layer.getRoutingLevel() <= top_level:
                continue
            closed.append((inst.getName(), layer.getName(), placed(box)))
            count += 1
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    pins.setdefault(inst.getName(), []).append(placed(box, reach))
        if count == 0:
            raise CheckError(f"{inst.getName()}: its abstract closes no layer up to {options.top_layer}")

    # TOP WIRES AND VIAS ON THOSE LAYERS
    nets = 0
    shapes = 0
    hits = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        for shape in wire_shapes(wire):
            shapes += 1
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()] if via else []
            else:
                layers = [shape.getTechLayer()]
            for layer in layers:
                if layer is None or not 0 < layer.getRoutingLevel() <= top_level:
                    continue
                for name, closed_layer, area in closed:
                    if closed_layer != layer.getName() or not overlaps(rect, area):
                        continue
                    inside = (max(rect[0], area[0]), max(rect[1], area[1]), min(rect[2], area[2]), min(rect[3], area[3]))
                    if any(contains(pin, inside) for pin in pins.get(name, [])):
                        continue
                    hits.append((net.getName(), layer.getName(), name, rect))
    if shapes == 0:
        raise CheckError(f"{options.database} holds no routed signal wire")
    for net_name, layer_name, name, rect in hits[:20]:
        print(f"over_slices/{options.level}: {net_name} on {layer_name} over {name} at "
              f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) - ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})")
    print(f"over_slices/{options.level}: {shapes} wire shapes of {nets} nets read against "
          f"{len(closed)} closed areas of {len(blocks)} blocks")
    return not hits, str(len(hits))


def wire_shapes(wire):
    import odb

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            yield piece.shape
            piece = odb.dbWirePathShape()
        path = odb.dbWirePath()


if __name__ == "__main__":
    run_check(f"over_slices/{flag('--level')}", 0, main)
