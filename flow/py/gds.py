import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[], help="macros that the kit ships without layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DEF WITH ITS VIAS
# The technology's LEF paths count from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# CELL LAYOUTS
# The cells that the DEF brings are outlines only. They are emptied and filled from the GDS files.
# A block's stream holds the kit's cells again, and each read replaces a cell rather than adding
# its shapes a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.gds:
    layout.read(path, stream_options)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

errors = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in arguments.black_box:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != arguments.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# A DEF read without its technology LEF loses every via with a warning only.
cuts = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65, 75, 85):
        cuts += db.Region(merged_top.begin_shapes_rec(index)).count()
print(f"{cuts} via cuts on V1 to V8")
if cuts == 0:
    errors.append("the GDS holds no vias")

for error in errors:
    print("ERROR " + error)
if errors:
    sys.exit(1)

# The stream is written under a temporary name and moved by make, so the format is named here: KLayout
# takes it from the file's suffix otherwise, and stops on ".new".
options = db.SaveLayoutOptions()
options.format = "GDS2"
merged.write(arguments.out, options)
print(f"wrote {arguments.out}: {sum(1 for _ in merged.each_cell())} cells, black boxes {' '.join(arguments.black_box) or 'none'}")
