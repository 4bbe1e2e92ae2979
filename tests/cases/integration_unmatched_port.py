# expect: 850 func SS: Warning
# ==============================================================================
# integration_unmatched_port.py    func SS constraints name a port req_valid_n
# ==============================================================================

import os
import sys

path = os.path.join(sys.argv[1], "grade_850/sdc/miastko_ilb_func_SS.sdc")
text = open(path).read().replace("[get_ports {req_valid}]", "[get_ports {req_valid_n}]")

# The view is a link to the original, which must stay as it is.
os.remove(path)
with open(path, "w") as handle:
    handle.write(text)
