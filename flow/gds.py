import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="LEF/DEF to GDS layer map of the kit")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

cell_layouts = []
cell_names = set()
for path in args.gds:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
    cell_names.update(cell.name for cell in cell_layout.each_cell())

# The macros resolve to the layouts given, so LEF geometry only stands in for a cell that has none,
# which is refused below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

masters = set()
with open(args.def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
missing = masters - cell_names
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(args.out)
print(f"gds: wrote {args.out}, top {args.top}, {top.child_instances()} instances, "
      f"{len(list(top.each_child_cell()))} cells")
