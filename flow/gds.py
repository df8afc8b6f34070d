# klayout -zz -r flow/gds.py -rd def_file=... -rd lefs="..." -rd gds="..." -rd top=... -rd empty=REGEX -rd lyt=... -rd out=...
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# LEF paths are given whole, so the vias come through wherever the DEF lies
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the library GDS replace the abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

merged.write(out)
print(f"gds: {out} written, {merged.cells()} cells")
