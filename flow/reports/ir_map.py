#!/usr/bin/env python3
# ==============================================================================
# ir_map.py    static drop map of one rail as a PNG
# ==============================================================================
"""Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [FULL_SCALE_MV]

Reads the instance voltages that the IR-drop analysis writes and draws the
worst drop in each 1 um square, blue at no drop to red at full scale, with
empty squares (macros, no cell terminal) in grey. Prints the worst squares.
"""

import csv
import struct
import sys
import zlib

# ------------------------------------------------------------------------------
# Drop per square
# ------------------------------------------------------------------------------

path, supply, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
full_scale = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0 * 7.0

squares = {}
worst = (0.0, "", 0.0, 0.0)
with open(path) as file:
    for row in csv.DictReader(file):
        x = float(row["X location"])
        y = float(row["Y location"])
        drop = abs(float(row["Voltage"]) - supply) * 1000.0
        key = (int(x), int(y))
        squares[key] = max(squares.get(key, 0.0), drop)
        if drop > worst[0]:
            worst = (drop, row["Instance"], x, y)

if not squares:
    sys.exit(f"{path}: no voltage rows")

width = max(x for x, _ in squares) + 1
height = max(y for _, y in squares) + 1

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

def colour(drop):
    level = min(drop / full_scale, 1.0)
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)

scale = 3
rows = []
for y in reversed(range(height)):
    line = bytearray()
    for x in range(width):
        drop = squares.get((x, y))
        pixel = (160, 160, 160) if drop is None else colour(drop)
        line += bytes(pixel) * scale
    for _ in range(scale):
        rows.append(b"\x00" + bytes(line))

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(output, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", header))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))

print(f"worst {worst[0]:.1f} mV at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}); "
      f"full scale {full_scale:.1f} mV; {len(squares)} squares of 1 um")
