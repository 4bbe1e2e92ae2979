# expect: differs from report.json by 0.0200 mW
# ==============================================================================
# power_split_total_off.py    core root gate 20 uW above the sign-off total
# ==============================================================================

import sys

EXTRA_W = 20e-6

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

for number, line in enumerate(lines):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "u_core_root.u_clock_gate.u_icg":
        fields[2] = repr(float(fields[2]) + EXTRA_W)
        fields[5] = repr(float(fields[5]) + EXTRA_W)
        lines[number] = "\t".join(fields) + "\n"
        break
else:
    sys.exit(f"{source}: no core root gate")
open(target, "w").writelines(lines)
