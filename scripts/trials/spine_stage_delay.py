#!/usr/bin/env python3
# ==============================================================
#  spine_stage_delay.py | clock spine stage delay by cell, wire and taps
# ==============================================================
# Analysis script for run records. Builds a chain of five repeaters
# (clkbuf_16 or clkinv_16), each driving L um of wire into the next with
# N tap cells on interior nodes of the wire, writes a SPEF with the wire
# as ten RC segments, and times it with OpenSTA at ss. Prints the total
# load of a stage, the mean delay of stages 2 and 3 (output of repeater
# 1 to output of repeater 3, halved, so that an inverter chain counts
# one rising and one falling stage), per millimetre, and the worse slew
# at the far ends of their wires. Exits non-zero when sta fails or its
# report lacks a pin that is read.
#
#   python3 scripts/trials/spine_stage_delay.py [OUT_DIR]
#
# Wire cases (R in kohm/um, C in pF/um): met3 at run h's calibrated ss
# clock values, met3 at 0.19 pF/mm, first assumed for a twice-spacing
# rule, and met3 at 0.128 pF/mm, the mean that extraction of run s gave
# for its spine nets of over 900 um at twice the spacing.
import concurrent.futures
import os
import shutil
import subprocess
import sys

STAGES = 5
SEGMENTS = 10
JOBS = 4
LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
OUTPUTS = {
    "clkbuf_16": "X",
    "clkinv_16": "Y",
}
REPEATERS = ["clkbuf_16", "clkinv_16"]
WIRES = [
    ("met3, calibrated ss", 3.12e-4, 2.19e-4),
    ("met3, 0.19 pF/mm", 3.12e-4, 1.90e-4),
    ("met3, 0.128 pF/mm", 3.12e-4, 1.28e-4),
]
TAPS = [
    ("none", None, 0),
    ("8 clkbuf_16", "clkbuf_16", 8),
    ("8 clkinv_16", "clkinv_16", 8),
]
LENGTHS = [1000, 1200, 1500]


class CaseFailed(Exception):
    pass


def tap_nodes(count):
    # Taps sit at the interior node nearest the middle of each of count
    # equal pieces of the wire.
    return [min(max(round((j + 0.5) / count * SEGMENTS), 1), SEGMENTS - 1)
            for j in range(count)]


def write_case(out, name, repeater, length, r_um, c_um, tap_cell, tap_count):
    output = OUTPUTS[repeater]
    nodes = tap_nodes(tap_count)

    # netlist
    verilog = ["module chain (input a, output y);"]
    verilog += [f"  wire n{i};" for i in range(STAGES + 1)]
    verilog.append("  assign n0 = a;")
    for i in range(STAGES):
        verilog.append(f"  sky130_fd_sc_hd__{repeater} r{i} (.A(n{i}), .{output}(n{i + 1}));")
    for i in range(1, STAGES):
        for j in range(tap_count):
            verilog.append(f"  sky130_fd_sc_hd__{tap_cell} t{i}_{j} (.A(n{i}), .{OUTPUTS[tap_cell]}());")
    verilog += [f"  assign y = n{STAGES};", "endmodule"]
    with open(os.path.join(out, name + ".v"), "w") as f:
        f.write("\n".join(verilog) + "\n")

    # parasitics, pi segments from node 0 at the driver to node 10 at the next input
    r = r_um * length / SEGMENTS * 1000.0
    c = c_um * length / SEGMENTS
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE "-"', '*VENDOR "-"',
            '*PROGRAM "-"', '*VERSION "-"', '*DESIGN_FLOW "-"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for i in range(1, STAGES):
        spef += [f"*D_NET n{i} {c * SEGMENTS:.6f}", "*CONN", f"*I r{i - 1}:{output} O", f"*I r{i}:A I"]
        spef += [f"*I t{i}_{j}:A I" for j in range(tap_count)]
        spef.append("*CAP")
        for k in range(SEGMENTS + 1):
            share = 0.5 if k in (0, SEGMENTS) else 1.0
            spef.append(f"{k + 1} n{i}:{k} {c * share:.6f}")
        links = [(f"r{i - 1}:{output}", f"n{i}:0", 0.1)]
        links += [(f"n{i}:{k}", f"n{i}:{k + 1}", r) for k in range(SEGMENTS)]
        links.append((f"n{i}:{SEGMENTS}", f"r{i}:A", 0.1))
        links += [(f"n{i}:{node}", f"t{i}_{j}:A", 0.1) for j, node in enumerate(nodes)]
        spef.append("*RES")
        spef += [f"{index} {near} {far} {ohms:.4f}"
                 for index, (near, far, ohms) in enumerate(links, start=1)]
        spef += ["*END", ""]
    with open(os.path.join(out, name + ".spef"), "w") as f:
        f.write("\n".join(spef) + "\n")

    # timing
    tcl = f"""read_liberty {LIB}
read_verilog {out}/{name}.v
link_design chain
read_spef {out}/{name}.spef
create_clock -name v -period 100
set_input_transition 0.1 [get_ports a]
set_input_delay 0 -clock v [get_ports a]
set_output_delay 0 -clock v [get_ports y]
set_load 0.02 [get_ports y]
report_checks -path_delay max -fields {{capacitance slew input_pins}} -digits 3 > {out}/{name}.rpt
"""
    with open(os.path.join(out, name + ".tcl"), "w") as f:
        f.write(tcl)


def read_pins(report, pins):
    # A path line is [cap] slew delay time edge pin (cell); input pins
    # carry no cap.
    found = {}
    try:
        with open(report) as f:
            lines = f.readlines()
    except OSError as error:
        raise CaseFailed(f"{report}: {error}")
    for line in lines:
        fields = line.split()
        for pin in pins:
            if pin not in fields:
                continue
            at = fields.index(pin)
            if pin in found or at < 4 or fields[at - 1] not in ("^", "v"):
                raise CaseFailed(f"{report}: unexpected line for {pin}: {line.strip()}")
            try:
                numbers = [float(field) for field in fields[:at - 1]]
            except ValueError:
                raise CaseFailed(f"{report}: unparsed line for {pin}: {line.strip()}")
            if len(numbers) not in (3, 4):
                raise CaseFailed(f"{report}: unparsed line for {pin}: {line.strip()}")
            found[pin] = {"cap": numbers[0] if len(numbers) == 4 else None,
                          "slew": numbers[-3], "time": numbers[-1]}
    missing = [pin for pin in pins if pin not in found]
    if missing:
        raise CaseFailed(f"{report}: pins not found: {' '.join(missing)}")
    return found


def run_case(out, name, repeater):
    run = subprocess.run(["sta", "-no_init", "-exit", os.path.join(out, name + ".tcl")],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise CaseFailed(f"{name}: sta failed\n{run.stdout}{run.stderr}")
    output = OUTPUTS[repeater]
    drivers = [f"r{i}/{output}" for i in (1, 2, 3)]
    inputs = [f"r{i}/A" for i in (3, 4)]
    pins = read_pins(os.path.join(out, name + ".rpt"), drivers + inputs)
    for pin in drivers[1:]:
        if pins[pin]["cap"] is None:
            raise CaseFailed(f"{name}: no load reported on {pin}")
    delay = (pins[drivers[2]]["time"] - pins[drivers[0]]["time"]) / 2
    slew = max(pins[pin]["slew"] for pin in inputs)
    load = max(pins[pin]["cap"] for pin in drivers[1:])
    return load, delay, slew


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/trials/spine_stage_delay"
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(LIB):
        sys.exit(f"missing Liberty: {LIB}")
    if shutil.which("sta") is None:
        sys.exit("sta not found on PATH")

    # cases
    cases = []
    for repeater in REPEATERS:
        for wire, (wire_label, r_um, c_um) in enumerate(WIRES):
            for taps, (tap_label, tap_cell, tap_count) in enumerate(TAPS):
                for length in LENGTHS:
                    name = f"case_{repeater}_{wire}_{taps}_{length}"
                    write_case(out, name, repeater, length, r_um, c_um, tap_cell, tap_count)
                    cases.append((name, repeater, wire_label, tap_label, length))

    # timing runs
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [pool.submit(run_case, out, name, repeater)
                   for name, repeater, _, _, _ in cases]
        try:
            results = [future.result() for future in futures]
        except CaseFailed as failure:
            for future in futures:
                future.cancel()
            sys.exit(str(failure))

    # table
    print(f"{'repeater':10} {'wire':20} {'taps':12} {'L (um)':>6} {'load (pF)':>9} "
          f"{'stage (ns)':>10} {'ns/mm':>6} {'slew (ns)':>9}")
    for (_, repeater, wire_label, tap_label, length), (load, delay, slew) in zip(cases, results):
        print(f"{repeater:10} {wire_label:20} {tap_label:12} {length:>6} {load:>9.3f} "
              f"{delay:>10.3f} {delay / length * 1000:>6.3f} {slew:>9.3f}")


if __name__ == "__main__":
    main()
