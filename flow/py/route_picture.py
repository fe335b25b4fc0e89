import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of each SRAM, for its size")
parser.add_argument("--width", type=int, default=760)
arguments = parser.parse_args()

source = kdb.Layout()
source.read(arguments.gds)
top = source.top_cell()
die = top.bbox()

# TOP-LEVEL WIRES
# Only the top cell's own routing is copied, so the slices' insides and the standard cells stay out of
# the picture. M8 and M9 carry the power grid over everything and are left out as well.
wire_layers = [("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {}
for name, number in wire_layers:
    target = layers[name] = picture.layer(kdb.LayerInfo(number, 0, name))
    index = source.find_layer(number, 0)
    if index is not None:
        cell.shapes(target).insert(top.shapes(index))

# SLICES, SRAMS AND THE NOTCH
# The SRAMs are empty cells in the stream, so their outlines come from their LEF. The notch is the die's
# north-east quarter, which the tag arrays of the DRAM-cache controller take.
macro_boxes = {}
for path in arguments.macro_lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        macro_boxes[name] = kdb.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))


def sram_box(instance):
    if instance.cell.name not in macro_boxes:
        raise SystemExit(f"no LEF size for {instance.cell.name}")
    return macro_boxes[instance.cell.name].transformed(instance.trans)


slice_layer = layers["SLICE"] = picture.layer(kdb.LayerInfo(1000, 0, "SLICE"))
sram_layer = layers["SRAM"] = picture.layer(kdb.LayerInfo(1001, 0, "SRAM"))
notch_layer = layers["NOTCH"] = picture.layer(kdb.LayerInfo(1002, 0, "NOTCH"))
die_layer = layers["DIE"] = picture.layer(kdb.LayerInfo(1003, 0, "DIE"))
for instance in top.each_inst():
    name = instance.cell.name
    if name == "esu_slice":
        cell.shapes(slice_layer).insert(instance.bbox())
        for sram in instance.cell.each_inst():
            if sram.cell.name.startswith("fakeram"):
                cell.shapes(sram_layer).insert(sram_box(sram).transformed(instance.trans))
    elif name.startswith("fakeram"):
        cell.shapes(sram_layer).insert(sram_box(instance))
cell.shapes(notch_layer).insert(kdb.Box(die.center().x, die.center().y, die.right, die.top))
cell.shapes(die_layer).insert(die)

# STYLE
view = klay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# Later layers are drawn over earlier ones.
styles = [
    ("SLICE", 0x37474f, 0xe0e0e0, 0),
    ("SRAM", 0x37474f, 0x90a4ae, 0),
    ("M3", 0xcfd8dc, 0xcfd8dc, 0),
    ("M4", 0x1e88e5, 0x1e88e5, 0),
    ("M5", 0x43a047, 0x43a047, 0),
    ("M6", 0xfb8c00, 0xfb8c00, 0),
    ("M7", 0xd81b60, 0xd81b60, 0),
    ("NOTCH", 0x6a1b9a, 0xce93d8, 5),
    ("DIE", 0x000000, 0xffffff, 1),
]
for name, frame, fill, pattern in styles:
    info = picture.get_info(layers[name])
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(arguments.png, arguments.width, arguments.width)
