# ==============================================================
#  lef_gate_areas.py | input pins without a gate area in a LEF
# ==============================================================

# python3 scripts/lef_gate_areas.py FILE.lef [FILE.lef ...]
#
# Lists every signal input pin (DIRECTION INPUT, or INOUT without USE
# POWER or GROUND) of every MACRO that states no ANTENNAGATEAREA, since
# check_antennas passes any wire into such a pin. Exit status 1 when one
# is found, 2 when a file holds no MACRO with a pin.

import re
import sys

found = 0
for path in sys.argv[1:]:
    with open(path) as source:
        text = source.read()
    pins = 0
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.MULTILINE | re.DOTALL):
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", macro.group(2), re.MULTILINE | re.DOTALL):
            pins += 1
            body = pin.group(2)
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            direction = direction.group(1) if direction else "INPUT"
            if re.search(r"USE\s+(POWER|GROUND)", body) or direction == "OUTPUT":
                continue
            if "ANTENNAGATEAREA" not in body:
                found += 1
                print(f"{path}: {macro.group(1)} {pin.group(1)} ({direction}) has no ANTENNAGATEAREA")
    if pins == 0:
        print(f"{path}: no MACRO with a PIN", file=sys.stderr)
        sys.exit(2)
print(f"lef_gate_areas.py: {found} signal input pins without a gate area")
sys.exit(1 if found else 0)
