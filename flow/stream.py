import os
import re
import sys

import pya

# set by klayout -rd
design = design_name  # noqa: F821
tech_file = technology  # noqa: F821
lefs = lef_files.split()  # noqa: F821
kit_gds = gds_files.split()  # noqa: F821
block_gds = block_files.split()  # noqa: F821
empty_allowed = re.compile(allow_empty)  # noqa: F821

# LEF paths are made absolute: the technology's own are counted from the DEF's folder, and a DEF streamed
# from elsewhere would lose its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(design)
if top is None:
    sys.exit("stream: the DEF holds no cell %s" % design)

# the DEF gives each cell an abstract: clear them, keeping the vias, and take the layouts from GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in kit_gds:
    layout.read(path)

# a hardened block's GDS holds its cells again, with the same layouts: its copies replace them
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds:
    layout.read(path, overwrite)

# only the design's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
out = result.create_cell(design)
out.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1

# a block's own vias are renamed, so that the top's vias of the same name can't replace them
for cell in result.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = design + "_" + cell.name

result.write(out_file)  # noqa: F821
print("stream: %s, %d cells, %d without layout" % (out_file, result.cells(), errors))  # noqa: F821
sys.exit(1 if errors else 0)
