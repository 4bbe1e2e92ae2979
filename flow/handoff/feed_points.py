#!/usr/bin/env python3
# ==============================================================================
# feed_points.py    routed grid's feed points against the kept list
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: feed_points.py ROUTED_POINTS REFERENCE_POINTS")
    routed_path, reference_path = sys.argv[1:]
    routed = views.read_feed_points(routed_path)
    reference = views.read_feed_points(reference_path)

    # Both lists come from one generator at 1 nm, so equal points are equal
    # to the digit.
    faults = []
    for net in sorted(set(routed) | set(reference)):
        found = routed.get(net, [])
        kept = reference.get(net, [])
        if not found or not kept:
            faults.append(f"{net}: {len(found)} points on the routed grid, {len(kept)} in {reference_path}")
            continue
        for spot in sorted(set(kept) - set(found)):
            faults.append(f"{net}: {spot[0]} ({spot[1]:.3f}, {spot[2]:.3f}) of {reference_path} "
                          "is no point of the routed grid")
        for spot in sorted(set(found) - set(kept)):
            faults.append(f"{net}: {spot[0]} ({spot[1]:.3f}, {spot[2]:.3f}) of the routed grid "
                          f"is not in {reference_path}")
        if len(found) != len(set(found)) or len(kept) != len(set(kept)):
            faults.append(f"{net}: a point is listed twice")

    if faults:
        print(f"FEED POINTS FAIL  {routed_path} differs from {reference_path}")
        for fault in faults[:12]:
            print(f"      {fault}")
        if len(faults) > 12:
            print(f"      and {len(faults) - 12} more")
        sys.exit(1)
    counts = ", ".join(f"{net} {len(spots)}" for net, spots in sorted(routed.items()))
    print(f"feed points of the routed grid equal {reference_path} ({counts})")


if __name__ == "__main__":
    try:
        main()
    except views.ViewError as error:
        sys.exit(f"FEED POINTS FAIL  {error}")
