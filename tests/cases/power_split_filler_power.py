# expect: draws power
# ==============================================================================
# power_split_filler_power.py    one decap cell with 1 uW of internal power
# ==============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

for number, line in enumerate(lines):
    fields = line.rstrip("\n").split("\t")
    if fields[1].startswith("DECAP"):
        fields[2] = fields[5] = "1e-06"
        lines[number] = "\t".join(fields) + "\n"
        break
else:
    sys.exit(f"{source}: no decap cell")
open(target, "w").writelines(lines)
