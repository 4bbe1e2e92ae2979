# expect: u_core_root.u_clock_gate.u_icg is in
# ==============================================================================
# power_split_missing_instance.py    power report without the core root gate
# ==============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

kept = [line for line in lines if not line.startswith("u_core_root.u_clock_gate.u_icg\t")]
if len(kept) != len(lines) - 1:
    sys.exit(f"{source}: {len(lines) - len(kept)} lines of the core root gate, not one")
open(target, "w").writelines(kept)
