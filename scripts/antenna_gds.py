# ==============================================================
#  antenna_gds.py | antenna ratios measured on the GDS
# ==============================================================

# $PYTHON_EXE scripts/antenna_gds.py --gds FILE.gds --def FILE.def --top NAME \
#     --tech-lef TECH.tlef --lef CELLS.lef --lef MACRO.lef --report FILE.rpt
#
# check_antennas reads the routed database, where a macro is only its
# LEF: a pin with no antenna values brings neither its metal nor its
# gates. This check reads the streamed GDS, macros' and cells' layouts
# included, and applies the technology LEF's rules to it.
#
# The wafer is built a layer at a time, so each layer is judged on the
# connections made up to it: the metal of one layer (side area, its
# perimeter times the LEF's thickness) or one cut layer (area) in a
# component, over the gate area of that component, against the LEF's
# piecewise-linear limit at the diffusion area of that component. A
# driver or diode thus counts only from the layer that joins it to the
# gate. Gates are poly over diffusion; diffusion is diffusion outside
# poly.
#
# Only nets of the top cell are judged, each with every shape that it
# reaches inside cells and macros; nets wholly inside a macro or a cell
# are the kit's. The report names each net and gate from the DEF.
# Exit status 1 on any net over a limit, 2 when the check cannot run.

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--jobs", type=int, default=1,
                    help="steps extracted side by side, one process each")
parser.add_argument("--show", action="append", default=[],
                    help="print the figures of this DEF net at every step")
parser.add_argument("--margin", type=float, default=0.0,
                    help="percent below each limit that still fails")
args = parser.parse_args()

started = time.time()

# A crash is status 2, never the status of a check that found nets
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    sys.exit(2)


sys.excepthook = crashed


def fail(message):
    print(f"antenna_gds.py: {message}", file=sys.stderr)
    sys.exit(2)


# ==============================================================
#  Rules from the technology LEF
# ==============================================================

# GDS layer of each LEF layer (the kit's layer map for sky130A)
GDS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Each step adds a routing layer and judges it and the cut layer on it
STEPS = [
    ("li1", "licon", "mcon"),
    ("met1", "mcon", "via"),
    ("met2", "via", "via2"),
    ("met3", "via2", "via3"),
    ("met4", "via3", "via4"),
    ("met5", "via4", None),
]

with open(args.tech_lef) as source:
    tech = source.read()
rules = {}
for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", tech, re.MULTILINE | re.DOTALL):
    name, body = match.group(1), match.group(2)
    rule = {}
    thickness = re.search(r"THICKNESS\s+([\d.]+)", body)
    if thickness:
        rule["thickness"] = float(thickness.group(1))
    for kind in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
        pwl = re.search(kind + r"\s+PWL\s*\((.*?)\)\s*;", body, re.DOTALL)
        if pwl:
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))]
            rule[kind] = points
    if rule:
        rules[name] = rule
for name in GDS:
    rule = rules.get(name, {})
    if name.startswith("met") or name == "li1":
        if "thickness" not in rule or "ANTENNADIFFSIDEAREARATIO" not in rule:
            fail(f"the technology LEF gives {name} no thickness or side-area rule")
    elif "ANTENNADIFFAREARATIO" not in rule:
        fail(f"the technology LEF gives {name} no area rule")


# Diffusion (um2) above which a net is a supply net and is not judged
SUPPLY_DIFFUSION = 1000.0


def limit(points, diffusion):
    """The PWL's value at a diffusion area, held flat beyond its ends."""
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return points[-1][1]


# ==============================================================
#  Names from the DEF
# ==============================================================

sizes = {}
for path in args.lef:
    with open(path) as source:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", source.read(), re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

with open(args.def_file) as source:
    def_text = source.read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
if units is None:
    fail("the DEF has no UNITS")
def_dbu = float(units.group(1))
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", def_text, re.MULTILINE | re.DOTALL)
nets_section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.MULTILINE | re.DOTALL)
if components is None or nets_section is None:
    fail("the DEF has no COMPONENTS or NETS section")

# An instance by its master and the centre of its placed outline
by_centre = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components.group(1)):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (round(int(x) / def_dbu + width / 2, 2), round(int(y) / def_dbu + height / 2, 2))
    by_centre[(master, centre)] = name

net_of_pin = {}
for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets_section.group(1), re.MULTILINE | re.DOTALL):
    net = match.group(1)
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
        net_of_pin[(inst, pin)] = net

# ==============================================================
#  Layout
# ==============================================================

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"the GDS holds no cell {args.top}")
dbu = layout.dbu

# Vias are cells of their own in the stream (over 400,000 instances):
# their shapes go into a new top cell with the old top's own shapes and
# its other instances, so that a net's metal is one merged region there
via_cells = {cell.cell_index(): cell for cell in layout.each_cell()
             if cell.name.startswith("VIA_") or cell.name.startswith("via")}
old_top = top
old_top.name = args.top + "__streamed"
top = layout.create_cell(args.top)
layers = list(layout.layer_indexes())
for index in layers:
    top.shapes(index).insert(old_top.shapes(index))
via_shapes = {}
for cell_index, cell in via_cells.items():
    via_shapes[cell_index] = [(index, db.Region(cell.begin_shapes_rec(index)))
                              for index in layers if not cell.bbox_per_layer(index).empty()]
flattened = 0
for instance in old_top.each_inst():
    array = instance.cell_inst
    if instance.cell_index in via_shapes:
        for trans in array.each_cplx_trans():
            for index, region in via_shapes[instance.cell_index]:
                top.shapes(index).insert(region, trans)
            flattened += 1
    else:
        top.insert(array)
layout.delete_cell(old_top.cell_index())

layer_index = {name: layout.layer(*gds) for name, gds in GDS.items()}
layer_index["poly"] = layout.layer(66, 20)
layer_index["licon"] = layout.layer(66, 44)
layer_index["diff"] = layout.layer(65, 20)

# Which instance of the top a subcircuit is: master and outline centre
def instance_name(subcircuit):
    master = subcircuit.circuit_ref().name
    if master not in sizes:
        return None
    width, height = sizes[master]
    centre = subcircuit.trans * db.DPoint(width / 2, height / 2)
    return by_centre.get((master, (round(centre.x, 2), round(centre.y, 2))))


# ==============================================================
#  One extraction a step
# ==============================================================

report_lines = []
violations = []
judged_nets = 0
connected = ["li1"]
def judge_step(step):
    """Extraction and figures of one step: its report line, its violations, its count."""
    metal, below_cut, cut = STEPS[step]
    violations = []
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {name: l2n.make_layer(layer_index[name], name) for name in ("poly", "licon", "diff")}
    for name in GDS:
        regions[name] = l2n.make_layer(layer_index[name], name)
    # Pin labels name the cells' pins
    labels = {}
    for name in ("li1", "met1", "met2", "met3", "met4", "met5"):
        number = GDS[name][0]
        labels[name] = l2n.make_text_layer(layout.layer(number, 5), name + "_label")
    gate = regions["poly"] & regions["diff"]
    diffusion = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    l2n.connect(gate)
    l2n.connect(diffusion)
    l2n.connect(regions["poly"])
    l2n.connect(regions["licon"])
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(diffusion, regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    l2n.connect(regions["li1"])
    # Layers joined so far, from li1 up to this step's metal
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    last = order.index(metal)
    for lower, upper in zip(order[:last], order[1:last + 1]):
        l2n.connect(regions[upper])
        l2n.connect(regions[lower], regions[upper])
    for name in order[:last + 1]:
        if name in labels:
            l2n.connect(regions[name], labels[name])
    # The cut layer on this metal, joined from below only
    if cut is not None:
        l2n.connect(regions[cut])
        l2n.connect(regions[metal], regions[cut])
    l2n.extract_netlist()
    netlist = l2n.netlist()

    # Each circuit's own figures per net, then totals through the tree
    own = {}
    def figures(circuit, net):
        key = (circuit.cell_index, net.cluster_id)
        if key not in own:
            values = {}
            for name, region in (("gate", gate), ("diffusion", diffusion)):
                shapes = l2n.shapes_of_net(net, region, False)
                values[name] = shapes.area() * dbu * dbu
            shapes = l2n.shapes_of_net(net, regions[metal], False)
            shapes.merge()
            values["side"] = shapes.perimeter() * dbu * rules[metal]["thickness"]
            if cut is not None:
                shapes = l2n.shapes_of_net(net, regions[cut], False)
                values["cut"] = shapes.area() * dbu * dbu
            else:
                values["cut"] = 0.0
            own[key] = values
        return own[key]

    totals = {}
    def total(circuit, net):
        key = (circuit.cell_index, net.cluster_id)
        if key in totals:
            return totals[key]
        values = dict(figures(circuit, net))
        values["gates"] = []
        if values["gate"] > 0:
            values["gates"].append(None)
        for subcircuit_pin in net.each_subcircuit_pin():
            subcircuit = subcircuit_pin.subcircuit()
            inner_circuit = subcircuit.circuit_ref()
            inner_net = inner_circuit.net_for_pin(subcircuit_pin.pin_id())
            if inner_net is None:
                continue
            inner = total(inner_circuit, inner_net)
            for name in ("gate", "diffusion", "side", "cut"):
                values[name] += inner[name]
            if inner["gate"] > 0:
                values["gates"].append((subcircuit, subcircuit_pin.pin(), inner["gate"]))
        totals[key] = values
        return values

    top_circuit = netlist.circuit_by_name(args.top)
    if top_circuit is None:
        raise RuntimeError(f"step {metal}: the extracted netlist has no circuit {args.top}")
    count = 0
    over = 0
    supply = 0
    for net in top_circuit.each_net():
        values = total(top_circuit, net)
        if values["gate"] <= 0:
            continue
        # A supply net: tie cells join their loads to it through poly,
        # so it reaches gates, but its diffusion, every transistor's
        # source, takes it beyond the rules' last point (22.5 um2) many
        # times over. A signal net's drivers and diodes come to tens.
        if values["diffusion"] > SUPPLY_DIFFUSION:
            supply += 1
            continue
        count += 1
        if args.show:
            shown = set()
            for entry in values["gates"]:
                if entry is not None:
                    inst = instance_name(entry[0])
                    if inst and entry[1].name():
                        shown.add(net_of_pin.get((inst, entry[1].name())))
            for name in shown & set(args.show):
                print(f"show {metal:6s} {name}: gate {values['gate']:.4f} diffusion {values['diffusion']:.4f} "
                      f"side {values['side']:.2f} cut {values['cut']:.4f} gates {len(values['gates'])}", flush=True)
        checks = [(metal, values["side"], rules[metal]["ANTENNADIFFSIDEAREARATIO"])]
        if cut is not None:
            checks.append((cut, values["cut"], rules[cut]["ANTENNADIFFAREARATIO"]))
        for layer, amount, points in checks:
            ratio = amount / values["gate"]
            bound = limit(points, values["diffusion"]) * (1 - args.margin / 100)
            if ratio > bound:
                over += 1
                gates = []
                for entry in values["gates"]:
                    if entry is None:
                        gates.append("top-cell")
                        continue
                    subcircuit, pin, area = entry
                    inst = instance_name(subcircuit)
                    pin_name = pin.name() if pin.name() else "?"
                    label = f"{inst or subcircuit.circuit_ref().name}/{pin_name}"
                    gates.append(label)
                names = set()
                for entry in values["gates"]:
                    if entry is None:
                        continue
                    inst = instance_name(entry[0])
                    if inst and entry[1].name() and (inst, entry[1].name()) in net_of_pin:
                        names.add(net_of_pin[(inst, entry[1].name())])
                net_name = ",".join(sorted(names)) or net.expanded_name()
                violations.append((layer, net_name, ratio, bound, values["gate"], values["diffusion"], gates))
    line = (f"{metal:6s} {count:8d} nets with gates  {over:6d} over a limit  {supply:3d} supply nets left out  ({time.time() - started:.0f} s)")
    print(line, flush=True)
    return line, violations, count


try:
    if args.jobs > 1:
        # The layout is read once and each step forked from it
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(min(args.jobs, len(STEPS))) as pool:
            results = pool.map(judge_step, range(len(STEPS)))
    else:
        results = [judge_step(step) for step in range(len(STEPS))]
except Exception as error:
    fail(f"a step did not complete: {error}")
for line, step_violations, count in results:
    report_lines.append(line)
    violations.extend(step_violations)
    judged_nets = max(judged_nets, count)

# ==============================================================
#  Report
# ==============================================================

with open(args.report, "w") as out:
    out.write("# antenna_gds.py: antenna ratios on the GDS, macros and cells included\n")
    out.write(f"# gds {args.gds}\n# def {args.def_file}\n# via instances flattened {flattened}\n")
    out.write(f"# margin {args.margin}% below each limit\n")
    for line in report_lines:
        out.write(line + "\n")
    out.write(f"{'layer':6s} {'ratio':>9s} {'limit':>9s} {'gate um2':>9s} {'diff um2':>9s}  net: gates\n")
    for layer, net_name, ratio, bound, gate_area, diffusion_area, gates in sorted(violations, key=lambda v: -v[2] / v[3]):
        out.write(f"{layer:6s} {ratio:9.1f} {bound:9.1f} {gate_area:9.3f} {diffusion_area:9.3f}  {net_name}: {' '.join(gates[:6])}\n")
    out.write(f"layer checks over a limit: {len(violations)}\n")
print(f"antenna_gds.py: {len(violations)} layer checks over a limit on {judged_nets} nets with gates; report {args.report}")
sys.exit(1 if violations else 0)
