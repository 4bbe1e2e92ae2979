# expect: req_valid: abstract M5
# ==============================================================================
# integration_moved_pin.py    abstract with req_valid moved two tracks east
# ==============================================================================

import os
import re
import sys

path = os.path.join(sys.argv[1], "lef/miastko_ilb.lef")
text = open(path).read()

# The pin keeps its edge and layer; only its place along the edge differs
# from the layout.
pin = re.search(r"(  PIN req_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
moved = f"{x0 + 0.48:.3f} {y0:.3f} {x1 + 0.48:.3f} {y1:.3f}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]

# The view is a link to the original, which must stay as it is.
os.remove(path)
with open(path, "w") as handle:
    handle.write(text)
