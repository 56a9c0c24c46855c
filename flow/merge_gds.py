import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
allow_empty = re.compile(r"fake(ram|regfile).*")

# LAYOUT FROM THE DEF
# LEF paths are given whole, since the technology file counts them from the
# DEF's folder and drops the vias of a DEF read from anywhere else.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
config.lef_files += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {design}")

# CELL LAYOUTS
# The LEF views of the cells give way to their GDS. The kit's fake memories
# have none and stay empty. Via cells of the DEF are kept as they are.
macros = os.environ["MACROS"].split()
names = [cell.name for cell in layout.each_cell() if re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name) or cell.name in macros]
for name in names:
    layout.cell(name).clear_shapes()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds", merge)

empty = [name for name in names if layout.cell(name).is_empty()]
missing = [name for name in empty if not allow_empty.fullmatch(name)]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, first {missing[0]}")

# Cells the kit's files add beside those placed are dropped, so the design
# stays the only top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"merge_gds: {gds_file}, {len(names)} cells, empty: {', '.join(sorted(empty)) or 'none'}")
