# Layout picture of the routed block, with the partition's layout in its four places and the spare islands marked
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 6):
    sys.exit("usage: picture.py TOP_GDS PARTITION_GDS PNG [TOP_DEF PARTITION_DEF]")
top_gds, part_gds, png = sys.argv[1:4]
spare_defs = sys.argv[4:]
width = 1200


def spare_islands(def_file):
    """Centres of the spare islands in a DEF, in microns"""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        sys.exit("picture: no units in {}".format(def_file))
    places = {}
    pattern = r"^\s*- (spare_(\d+)_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text, re.M):
        places.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
    if not places:
        sys.exit("picture: no spare islands in {}".format(def_file))
    scale = float(units.group(1))
    return [(sum(x for x, _ in cells) / len(cells) / scale, sum(y for _, y in cells) / len(cells) / scale)
            for cells in places.values()]

# Top with the partition's own GDS
layout = db.Layout()
layout.read(top_gds)
top = layout.cell("mir_top")
part = layout.cell("mir_part")
if top is None or part is None:
    sys.exit("picture: {} holds no mir_top or no mir_part cell".format(top_gds))
instances = [inst for inst in top.each_inst() if inst.cell_index == part.cell_index()]
if len(instances) != 4:
    sys.exit("picture: mir_top places mir_part {} times, expected 4".format(len(instances)))

# The top's copy of mir_part is replaced, so the picture shows the partition's
# final GDS even if the top was streamed from an older one
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(part_gds, options)
part = layout.cell("mir_part")
if part.is_empty() or part.child_cells() == 0:
    sys.exit("picture: mir_part from {} has no layout".format(part_gds))

# The fakeram GDS cells are empty, so each empty one gets a box of its LEF
# size on a layer of its own, or the macros would not show at all
if "FLOW_HOME" not in os.environ:
    sys.exit("picture: FLOW_HOME is not set, the macro LEFs are not found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
outline = layout.layer(235, 10)
for cell in layout.each_cell():
    if not re.match(r"fake(ram|regfile)", cell.name) or not cell.is_empty():
        continue
    with open(os.path.join(lef_dir, cell.name + ".lef")) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if size is None:
        sys.exit("picture: no SIZE in {}.lef".format(cell.name))
    cell.shapes(outline).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
macros = sum(1 for path in top.begin_instances_rec() if re.match(r"fake(ram|regfile)", path.inst_cell().name))
if macros != 30:
    sys.exit("picture: {} macro instances under mir_top, expected 30".format(macros))

# Spare islands: a square of 5 um on each island's centre, drawn on the top
# cell, with the partition's islands in each of its four places
islands = 0
if spare_defs:
    marker = layout.layer(236, 0)
    top_def, part_def = spare_defs
    for x, y in spare_islands(top_def):
        top.shapes(marker).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))
        islands += 1
    part_islands = spare_islands(part_def)
    for inst in instances:
        for x, y in part_islands:
            centre = inst.dcplx_trans * db.DPoint(x, y)
            top.shapes(marker).insert(db.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5))
            islands += 1

# Layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# M1 and M2 rails and the M5 to M9 grid cover the whole die at this scale,
# so only the M3 and M4 routing is drawn. The last layer is drawn on top.
layers = [
    ("30/0", "#a9cce3", "#a9cce3"),
    ("40/0", "#58b07a", "#58b07a"),
    ("235/10", "#922b21", "#f5b7b1"),
    ("235/0", "#000000", None),
    ("236/0", "#b9770e", "#f39c12"),
]
for source, frame, fill in layers:
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.frame_color = int(frame[1:], 16)
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# Image
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png, width, round(width * box.height() / box.width()))
print("picture: wrote {} from {} and {}, {} spare islands marked".format(png, top_gds, part_gds, islands))
