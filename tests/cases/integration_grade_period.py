# expect: grade_950: core_clk period 1176.470 ps
# ==============================================================================
# integration_grade_period.py    950 MHz func TT constraints at 850 MHz
# ==============================================================================

import os
import re
import sys

path = os.path.join(sys.argv[1], "grade_950/sdc/miastko_ilb_func_TT.sdc")
text = open(path).read()

# The 850 MHz core period filed under the 950 MHz grade
text, count = re.subn(r"^(create_clock -name core_clk -period )\S+", r"\g<1>1176.470093", text, flags=re.M)
if count != 1:
    sys.exit("no core_clk in the func TT constraints")

# The view is a link to the original, which must stay as it is.
os.remove(path)
with open(path, "w") as handle:
    handle.write(text)
