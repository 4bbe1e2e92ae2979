# expect: idle_850/report.json has no figure macro_power_mw
# ==============================================================================
# release_targets_missing_figure.py    idle run without its macro power
# ==============================================================================

import json
import os
import sys

path = os.path.join(sys.argv[1], "idle_850", "report.json")
report = json.load(open(path))
del report["figures"]["macro_power_mw"]
os.remove(path)
json.dump(report, open(path, "w"), indent=1)
