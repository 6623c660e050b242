# GDS merge of adm

import re
import sys

import pya

lef_dir = f"{platform_dir}/lef"
lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeregfile_128x64.lef",
    f"{lef_dir}/fakeregfile_64x64.lef",
]
cell_gds = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The register files are abstracts without a layout of their own
allow_empty = re.compile(r"fakeregfile_.*")

# Read the routed design with the kit's layer map; LEF paths are given in
# full, since the technology file names them relative to another folder.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the cell abstracts with the kit's layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Refuse a cell that is still empty, other than the register files
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Keep only the design and the cells below it
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# Write zero time stamps in the library and structure records, so that a
# rebuild from the same DEF gives the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
