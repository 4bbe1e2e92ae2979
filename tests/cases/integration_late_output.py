# expect: 850 func SS: worst setup slack -
# ==============================================================================
# integration_late_output.py    rsp_valid leaves 1000 ps later outside
# ==============================================================================

import os
import re
import sys

path = os.path.join(sys.argv[1], "grade_850/sdc/miastko_ilb_func_SS.sdc")
text = open(path).read()

# The outside max delay of rsp_valid grows past its 640 ps of room.
pattern = r"^set_output_delay (\S+) (-clock \[get_clocks \{core_clk\}\] -max -add_delay \[get_ports \{rsp_valid\}\])$"
text, count = re.subn(pattern, lambda found: f"set_output_delay {float(found.group(1)) + 1000:.4f} {found.group(2)}",
                      text, flags=re.M)
if count != 1:
    sys.exit("no max output delay of rsp_valid in the func SS constraints")

# The view is a link to the original, which must stay as it is.
os.remove(path)
with open(path, "w") as handle:
    handle.write(text)
