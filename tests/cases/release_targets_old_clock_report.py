# expect: clock_tree.rpt has no release verdict
# ==============================================================================
# release_targets_old_clock_report.py    clock report without release verdict
# ==============================================================================

import os
import sys

path = os.path.join(sys.argv[1], "clock_tree.rpt")
lines = open(path).read().splitlines()
ends = [number for number, line in enumerate(lines) if line.startswith("clock tree: ")]
if len(ends) != 1:
    sys.exit(f"{path}: {len(ends)} limit verdicts, not one")
os.remove(path)
open(path, "w").write("\n".join(lines[:ends[0] + 1]) + "\n")
