# ==============================================================
#  run_cases.py | scripts/antenna_gds.py on two small layouts
# ==============================================================

# $PYTHON_EXE tests/antenna_gds/run_cases.py OUT_DIR
#
# Builds two layouts of one kit flop, sky130_fd_sc_hd__dfxtp_1, whose D
# pin is joined by a via stack to a met4 wire with no driver: 400 um
# long (side area 2 x 400 x 0.8 um2 over 0.126 um2 of gate, a ratio of
# about 5,080 against 400) and 10 um long (about 130). The check must
# fail the first on met4 and name the net and pin, and pass the second.
# Any other outcome fails this script.

import os
import re
import subprocess
import sys

import klayout.db as db

out_dir = os.path.abspath(sys.argv[1])
os.makedirs(out_dir, exist_ok=True)
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
kit = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "sky130A"), "libs.ref", "sky130_fd_sc_hd")
cell_gds = os.path.join(kit, "gds", "sky130_fd_sc_hd.gds")
cell_lef = os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")
tech_lef = os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef")
master = "sky130_fd_sc_hd__dfxtp_1"

with open(cell_lef) as source:
    lef = source.read()
body = re.search(rf"MACRO {master}\b(.*?)END {master}", lef, re.DOTALL).group(1)
pin = re.search(r"PIN D\b(.*?)END D\b", body, re.DOTALL).group(1)
x1, y1, x2, y2 = [float(v) for v in re.search(r"LAYER li1 ;\s*RECT\s+([\d. ]+);", pin).group(1).split()]
px, py = (x1 + x2) / 2, (y1 + y2) / 2


def build(length, name):
    kit_layout = db.Layout()
    kit_layout.read(cell_gds)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    flop = layout.create_cell(master)
    flop.copy_tree(kit_layout.cell(master))
    top.insert(db.CellInstArray(flop.cell_index(), db.Trans(0, 0)))

    def box(layer, half_w, half_h, dx=0.0, dy=0.0):
        top.shapes(layout.layer(*layer)).insert(
            db.DBox(px + dx - half_w, py + dy - half_h, px + dx + half_w, py + dy + half_h))

    box((67, 44), 0.085, 0.085)    # mcon
    for layer in ((68, 20), (69, 20), (70, 20)):
        box(layer, 0.2, 0.2)
    box((68, 44), 0.075, 0.075)    # via
    box((69, 44), 0.1, 0.1)        # via2
    box((70, 44), 0.1, 0.1)        # via3
    top.shapes(layout.layer(71, 20)).insert(db.DBox(px - 0.2, py - 0.15, px + length, py + 0.15))
    gds = os.path.join(out_dir, f"{name}.gds")
    layout.write(gds)
    def_file = os.path.join(out_dir, f"{name}.def")
    with open(def_file, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"COMPONENTS 1 ;\n  - u_flop {master} + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
        out.write("NETS 1 ;\n  - long_net ( u_flop D ) ;\nEND NETS\nEND DESIGN\n")
    return gds, def_file


failures = []
for name, length, expected in (("long", 400.0, 1), ("short", 10.0, 0)):
    gds, def_file = build(length, name)
    report = os.path.join(out_dir, f"{name}.rpt")
    result = subprocess.run(
        [sys.executable, os.path.join(root, "scripts", "antenna_gds.py"), "--gds", gds, "--def", def_file,
         "--top", "case", "--tech-lef", tech_lef, "--lef", cell_lef, "--report", report],
        capture_output=True, text=True)
    print(result.stdout + result.stderr)
    if result.returncode != expected:
        failures.append(f"{name}: exit {result.returncode}, expected {expected}")
        continue
    with open(report) as source:
        text = source.read()
    print(text)
    if expected == 1 and not re.search(r"^met4\s+\d+\.\d\s+400\.0 .*long_net: u_flop/D", text, re.MULTILINE):
        failures.append(f"{name}: the report does not name long_net, u_flop/D on met4 against 400")

for failure in failures:
    print(f"run_cases.py: {failure}")
sys.exit(1 if failures else 0)
