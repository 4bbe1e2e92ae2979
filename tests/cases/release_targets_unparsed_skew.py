# expect: run_850/report.json: unparsed item port_skew/func/TT/phy1_clk of check clocks
# ==============================================================================
# release_targets_unparsed_skew.py    port skew given in ps, not ns
# ==============================================================================

import json
import os
import sys

path = os.path.join(sys.argv[1], "run_850", "report.json")
report = json.load(open(path))
for item in report["checks"]["clocks"]["items"]:
    if item["name"] == "port_skew/func/TT/phy1_clk":
        figure, rest = item["text"].split(" ns ", 1)
        item["text"] = f"{float(figure) * 1e3:.2f} ps {rest}"
        break
else:
    sys.exit(f"{path}: no item port_skew/func/TT/phy1_clk")
os.remove(path)
json.dump(report, open(path, "w"), indent=1)
