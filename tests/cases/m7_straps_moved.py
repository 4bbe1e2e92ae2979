# expect: VDD strap at x 62.120 um: moved to x 62.184 um
# ==============================================================================
# m7_straps_moved.py    VDD strap at x 62.120 um one M7 track east
# ==============================================================================

import re
import sys

STRAP_X_UM = 62.120
TRACK_UM = 0.064

source, target = sys.argv[1], sys.argv[2]

units = None
section = None
net = None
moved = 0
lines = []
with open(source) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]

        # Both ends move, so the strap keeps its length and width.
        if section and net == "VDD" and units:
            strap_x = round(STRAP_X_UM * units)
            new_x = strap_x + round(TRACK_UM * units)
            pattern = rf"(\bM7 \d+(?: \+ SHAPE \w+)? \( ){strap_x}( -?\d+ \) \( ){strap_x}( -?\d+ \))"
            line, count = re.subn(pattern, rf"\g<1>{new_x}\g<2>{new_x}\g<3>", line)
            moved += count
        lines.append(line)

if moved != 1:
    sys.exit(f"{source}: {moved} VDD M7 straps at x {STRAP_X_UM:.3f} um, not one")
with open(target, "w") as handle:
    handle.writelines(lines)
