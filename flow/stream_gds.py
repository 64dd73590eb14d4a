# GDS of a routed level from its DEF, with the cells' and blocks' layouts merged in
import re
import sys

import pya

# Run-time copy of the platform's technology, with absolute LEF paths so
# that the DEF may be read from any folder without losing its vias
with open(template) as source:
    text = source.read()
lef_entries = "".join("<lef-files>{}</lef-files>".format(path) for path in lef_files.split())
if text.count("<lef-files>") != 1:
    sys.exit("stream: expected one <lef-files> entry in {}".format(template))
text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, text, flags=re.S)
with open(tech_copy, "w") as copy:
    copy.write(text)

tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
# Only the listed LEFs: the DEF's folder also holds the partition's own
# abstracts, which would define the design's cell a second time
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The DEF reader makes a cell per LEF master from its abstract; those are
# emptied and filled from the GDS files. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("stream: {} has no layout and stays an empty cell".format(cell.name))
        else:
            print("stream: ERROR {} has no layout".format(cell.name))
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell {}".format(cell.name))
        errors += 1

if errors:
    sys.exit(1)
result.write(out_file)
print("stream: wrote {}".format(out_file))
