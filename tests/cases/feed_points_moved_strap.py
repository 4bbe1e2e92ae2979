# expect: VDD: M7 (18.920, 13.080) of
# ==============================================================================
# feed_points_moved_strap.py    kept list with one VDD point a strap east
# ==============================================================================

import sys

path = sys.argv[1]
text = open(path).read()

# The first VDD point moves one strap pitch (5.4 um) east, as if the grid's
# first strap had moved under it.
moved = text.replace('["M7", 13.520, 13.080]', '["M7", 18.920, 13.080]', 1)
if moved == text:
    sys.exit("no VDD point at (13.520, 13.080) to move")
open(path, "w").write(moved)
