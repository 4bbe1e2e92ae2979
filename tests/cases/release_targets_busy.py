# expect: standard-cell power at full load, 950 MHz, 21.000 mW, target at most 18.12 mW
# ==============================================================================
# release_targets_busy.py    full-load power above target at both grades
# ==============================================================================

import json
import os
import sys

CELL_POWER_MW = {"run_950": 21.0, "run_850": 19.0}

copy = sys.argv[1]
for run, power in CELL_POWER_MW.items():
    path = os.path.join(copy, run, "report.json")
    report = json.load(open(path))
    report["figures"]["power_mw"] = report["figures"]["macro_power_mw"] + power
    os.remove(path)
    json.dump(report, open(path, "w"), indent=1)
