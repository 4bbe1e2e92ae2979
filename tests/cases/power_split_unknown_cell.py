# expect: unknown cell master BUFx2_ASAP7_75t_Z
# ==============================================================================
# power_split_unknown_cell.py    first hold buffer of a kit that is not there
# ==============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

for number, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0].startswith("hold"):
        fields[1] = "BUFx2_ASAP7_75t_Z"
        lines[number] = "\t".join(fields)
        break
else:
    sys.exit(f"{source}: no hold buffer")
open(target, "w").writelines(lines)
