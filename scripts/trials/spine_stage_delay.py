#!/usr/bin/env python3
# ==============================================================
#  spine_stage_delay.py | delay of a clock spine stage by wire and drive
# ==============================================================
# Analysis script for run records. Builds a chain of four stages, each
# of P sky130_fd_sc_hd__clkbuf_16 in parallel driving L um of wire into
# the next stage, writes a SPEF with the wire as ten RC segments, and
# times it with OpenSTA at ss. Prints the delay of the second stage
# (output of stage 1 to output of stage 2: one buffer and one wire), per
# millimetre, and the slew at the far end of its wire (input of stage
# 3). Exits non-zero when sta fails or its report cannot be read.
#
#   python3 scripts/trials/spine_stage_delay.py [OUT_DIR]
#
# Wire cases (R in kohm/um, C in pF/um): met3 at run h's calibrated ss
# clock values, and lower capacitances for a corridor kept clear and for
# met5 (1.6 um wide, LEF resistance), which no extraction of this
# design has measured.
import os
import subprocess
import sys

STAGES = 4
SEGMENTS = 10
LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
WIRES = [
    ("met3, calibrated ss", 3.12e-4, 2.19e-4),
    ("met3, 0.15 pF/mm", 3.12e-4, 1.50e-4),
    ("met5, 0.15 pF/mm", 1.78e-5, 1.50e-4),
]
LENGTHS = [1000, 1500, 2000]
DRIVES = [1, 2, 3]


def write_case(out, name, length, r_um, c_um, drive):
    verilog = ["module chain (input a, output y);"]
    verilog += [f"  wire n{i};" for i in range(STAGES + 1)]
    verilog.append("  assign n0 = a;")
    for i in range(STAGES):
        for p in range(drive):
            verilog.append(f"  sky130_fd_sc_hd__clkbuf_16 b{i}_{p} (.A(n{i}), .X(n{i + 1}));")
    verilog += [f"  assign y = n{STAGES};", "endmodule"]
    with open(os.path.join(out, name + ".v"), "w") as f:
        f.write("\n".join(verilog) + "\n")
    r = r_um * length / SEGMENTS * 1000.0
    c = c_um * length / SEGMENTS
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE "-"', '*VENDOR "-"',
            '*PROGRAM "-"', '*VERSION "-"', '*DESIGN_FLOW "-"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for i in range(1, STAGES):
        spef += [f"*D_NET n{i} {c * SEGMENTS:.6f}", "*CONN"]
        spef += [f"*I b{i - 1}_{p}:X O" for p in range(drive)]
        spef += [f"*I b{i}_{p}:A I" for p in range(drive)]
        spef.append("*CAP")
        spef += [f"{k} n{i}:{k} {c:.6f}" for k in range(1, SEGMENTS + 1)]
        spef.append("*RES")
        index = 1
        for p in range(drive):
            spef.append(f"{index} b{i - 1}_{p}:X n{i}:1 0.1")
            index += 1
        for k in range(1, SEGMENTS):
            spef.append(f"{index} n{i}:{k} n{i}:{k + 1} {r:.4f}")
            index += 1
        for p in range(drive):
            spef.append(f"{index} n{i}:{SEGMENTS} b{i}_{p}:A 0.1")
            index += 1
        spef += ["*END", ""]
    with open(os.path.join(out, name + ".spef"), "w") as f:
        f.write("\n".join(spef) + "\n")
    tcl = f"""read_liberty {LIB}
read_verilog {out}/{name}.v
link_design chain
read_spef {out}/{name}.spef
create_clock -name v -period 100
set_input_transition 0.1 [get_ports a]
set_input_delay 0 -clock v [get_ports a]
set_output_delay 0 -clock v [get_ports y]
set_load 0.02 [get_ports y]
report_checks -path_delay max -fields {{slew input_pins}} -digits 3 > {out}/{name}.rpt
"""
    with open(os.path.join(out, name + ".tcl"), "w") as f:
        f.write(tcl)


def stage_delay(out, name):
    run = subprocess.run(["sta", "-no_init", "-exit", os.path.join(out, name + ".tcl")],
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"{name}: sta failed\n{run.stdout}{run.stderr}")
    times = {}
    with open(os.path.join(out, name + ".rpt")) as f:
        for line in f:
            fields = line.split()
            for pin in ("b1_0/X", "b2_0/X", "b3_0/A"):
                if pin + " " in line and len(fields) >= 4:
                    times[pin] = (float(fields[0]), float(fields[2]))
    if set(times) != {"b1_0/X", "b2_0/X", "b3_0/A"}:
        sys.exit(f"{name}: stage pins not found in {name}.rpt")
    # The output time of stage 2 less that of stage 1 is one buffer and
    # one wire; the slew is at the far end of stage 2's wire.
    return times["b2_0/X"][1] - times["b1_0/X"][1], times["b3_0/A"][0]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/trials/spine_stage_delay"
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(LIB):
        sys.exit(f"missing Liberty: {LIB}")
    print(f"{'wire':22} {'drive':>5} {'L (um)':>7} {'stage (ns)':>10} {'ns/mm':>6} {'slew (ns)':>9}")
    for label, r_um, c_um in WIRES:
        for drive in DRIVES:
            for length in LENGTHS:
                name = f"case_{WIRES.index((label, r_um, c_um))}_{drive}_{length}"
                write_case(out, name, length, r_um, c_um, drive)
                delay, slew = stage_delay(out, name)
                print(f"{label:22} {drive:>5} {length:>7} {delay:>10.3f} "
                      f"{delay / length * 1000:>6.3f} {slew:>9.3f}")


main()
