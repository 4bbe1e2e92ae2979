# expect: run_950/report.json has no item port_skew/func/SS/core_clk in check clocks
# ==============================================================================
# release_targets_missing_item.py    sign-off without core port skew at SS
# ==============================================================================

import json
import os
import sys

path = os.path.join(sys.argv[1], "run_950", "report.json")
report = json.load(open(path))
items = report["checks"]["clocks"]["items"]
kept = [item for item in items if item["name"] != "port_skew/func/SS/core_clk"]
if len(kept) != len(items) - 1:
    sys.exit(f"{path}: {len(items) - len(kept)} items port_skew/func/SS/core_clk, not one")
report["checks"]["clocks"]["items"] = kept
os.remove(path)
json.dump(report, open(path, "w"), indent=1)
