#!/usr/bin/env python3
# ==============================================================================
# unit_placement.py    where the placer put each unit, and its pulls
# ==============================================================================
"""Usage: unit_placement.py DEF LEF...

Prints, for each unit, its cells' centre and spread in the core, and for
each unit the nets that tie it to the ports and to the other units, with the
mean height of what is at their far end. make unit-placement runs it on the
routed layout.
"""

import collections
import sys

import numpy

from floorplan_image import CLOCK, PHYSICAL, assign_units, read_def, read_lefs

MARGIN = 1.08


def main(def_path, lef_paths):
    sizes, _ = read_lefs(lef_paths)
    die, cells, ports, nets = read_def(def_path)
    cells = [cell for cell in cells if not PHYSICAL.match(cell[0])]
    units = assign_units(cells, nets)
    core_height = die[3] - die[1] - 2 * MARGIN

    # centres of cells and ports, in the core's frame
    index = {cell[0]: number for number, cell in enumerate(cells)}
    centre, area = [], []
    for name, master, x, y, _ in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        centre.append((x + width / 2.0 - MARGIN, y + height / 2.0 - MARGIN))
        area.append(width * height)
    port_at = {name: (x - MARGIN, y - MARGIN) for name, x, y in ports}

    # spread of each unit's cells
    members = collections.defaultdict(list)
    for number, unit in enumerate(units):
        if unit not in (None, CLOCK):
            members[unit].append(number)
    print()
    print(f"core height {core_height:.2f} um, heights from the core's south edge")
    print(f"{'unit':14s} {'cells':>6s} {'um2':>7s} {'x mean':>7s} {'y mean':>7s} {'x 10-90%':>14s} {'y 10-90%':>14s}")
    for unit in sorted(members):
        points = numpy.array([centre[number] for number in members[unit]])
        x10, x90 = numpy.percentile(points[:, 0], (10, 90))
        y10, y90 = numpy.percentile(points[:, 1], (10, 90))
        cell_area = sum(area[number] for number in members[unit])
        print(f"{unit:14s} {len(points):6d} {cell_area:7.0f} {points[:, 0].mean():7.1f} {points[:, 1].mean():7.1f} "
              f"{x10:6.1f}-{x90:6.1f} {y10:6.1f}-{y90:6.1f}")

    # nets from each unit to ports and to other units, by far end
    pulls = collections.defaultdict(lambda: collections.defaultdict(list))
    for connections in nets:
        if len(connections) > 40:
            continue
        ends = []
        for inst, pin in connections:
            if inst == "PIN":
                if pin in port_at:
                    ends.append(("ports", port_at[pin]))
            elif inst in index and pin not in ("SE", "SI"):
                number = index[inst]
                ends.append((units[number], centre[number]))
        kinds = {kind for kind, _ in ends}
        for kind in kinds - {None, CLOCK, "ports"}:
            for other, point in ends:
                if other not in (kind, None, CLOCK):
                    pulls[kind][other].append(point[1])
    print()
    print(f"{'unit':14s} {'far end':14s} {'pins':>6s} {'y mean':>7s}")
    for unit in sorted(pulls):
        ranked = sorted(pulls[unit].items(), key=lambda item: -len(item[1]))
        for other, heights in ranked[:4]:
            print(f"{unit:14s} {other:14s} {len(heights):6d} {numpy.mean(heights):7.1f}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
