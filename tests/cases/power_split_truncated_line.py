# expect: 4 fields instead of 6
# ==============================================================================
# power_split_truncated_line.py    power report cut off inside its last line
# ==============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

# The last line keeps its name, cell and internal power, and a part of its
# switching power, as a run that stops while writing would leave it.
fields = lines[-1].split("\t")
if len(fields) != 6:
    sys.exit(f"{source}: the last line has {len(fields)} fields")
lines[-1] = "\t".join(fields[:3] + [fields[3][:4]])
open(target, "w").writelines(lines)
