# ==============================================================
#  stream.py | GDS from the final DEF and kit layouts
# ==============================================================

# klayout -zz -r flow/stream.py -rd def_file=FILE.def -rd lefs="TECH CELLS MACRO" \
#     -rd layouts="CELLS.gds MACRO.gds" -rd layer_map=FILE.map -rd top=NAME -rd gds=OUT.gds

import os
import re
import sys
from collections import Counter

import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = [os.path.abspath(path) for path in layouts.split()]

# ==============================================================
#  DEF with its LEFs
# ==============================================================

# The LEF paths are absolute and counted from the working folder.
# A .lyt's relative paths count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = lef_files
config.map_file = os.path.abspath(layer_map)
config.read_all_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
options.warn_level = 1

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream.py: the DEF holds no cell {top}")

# Cells that a LEF MACRO defines lose their abstract, and the kit's
# layouts fill them. Every other cell below the top is a via.
macros = set()
for path in lef_files:
    with open(path) as source:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

for path in layout_files:
    layout.read(path)

# Only the top cell's tree goes into the GDS
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))
final.write(os.path.abspath(gds))

# ==============================================================
#  Checks
# ==============================================================

errors = []

empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
if empty:
    errors.append(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in final.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    errors.append(f"{len(orphans)} cells are placed nowhere: {' '.join(sorted(orphans)[:10])}")

# Vias placed in the DEF against via instances in the GDS, by name.
# The DEF's own routing names them, so a via that no LEF defines shows
# as missing from the GDS.
keywords = {"NEW", "RECT", "VIRTUAL", "MASK"}
def_vias = Counter()
with open(def_file) as source:
    text = source.read()
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if body is None:
        errors.append(f"the DEF has no {section} section")
        continue
    for token in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", body.group(1)):
        if token not in keywords:
            def_vias[token] += 1
via_names = set(def_vias)

gds_vias = Counter()
check = pya.Layout()
check.read(os.path.abspath(gds))
check_top = check.cell(top)
for instance in check_top.each_inst():
    name = instance.cell.name.removeprefix("VIA_")
    if name in via_names:
        gds_vias[name] += instance.size()

print(f"{'via':36s} {'DEF':>10s} {'GDS':>10s}")
for name in sorted(set(def_vias) | set(gds_vias)):
    print(f"{name:36s} {def_vias[name]:10d} {gds_vias[name]:10d}")
print(f"{'total':36s} {sum(def_vias.values()):10d} {sum(gds_vias.values()):10d}")
if def_vias != gds_vias:
    errors.append("the GDS does not hold every via of the DEF")
if not def_vias:
    errors.append("the DEF places no via")

# Shapes by GDS layer in the top cell alone: wires, pins and labels
print(f"{'layer':10s} {'shapes':>10s} {'texts':>10s}")
for index in check.layer_indexes():
    info = check.get_info(index)
    shapes = check_top.shapes(index)
    if shapes.size():
        texts = sum(1 for shape in shapes.each(pya.Shapes.STexts))
        print(f"{info.layer:>4d}/{info.datatype:<5d} {shapes.size() - texts:10d} {texts:10d}")

for error in errors:
    print(f"stream.py: {error}")
sys.exit(1 if errors else 0)
