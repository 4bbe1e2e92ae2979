#!/usr/bin/env python3
# ==============================================================================
# m7_straps.py    M7 supply straps against release 1.2's
# ==============================================================================
"""Usage: m7_straps.py REFERENCE.def LAYOUT.def"""

import collections
import fractions
import sys

SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "M7"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}

Segment = collections.namedtuple("Segment", "layer width shape points via")
SpecialNet = collections.namedtuple("SpecialNet", "name connections use segments")


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def section_tokens(path):
    """Returns the database units and the tokens of the SPECIALNETS section."""
    units = None
    tokens = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot open {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if inside:
                if words[:2] == ["END", "SPECIALNETS"]:
                    break
                tokens.extend((word, number) for word in words)
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise DefError(f"{path}:{number}: unreadable UNITS statement")
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
        else:
            raise DefError(f"{path}: no SPECIALNETS section" if not inside else f"{path}: SPECIALNETS never ends")
    if units is None:
        raise DefError(f"{path}: no UNITS statement")
    return units, tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"line {statement[0][1]}: special net without its closing ';'")


def parse_point(words, at, previous, where):
    """Parses '( x y )', where '*' repeats the previous coordinate."""
    if at + 3 >= len(words) or words[at + 3] != ")":
        raise DefError(f"{where}: unreadable point")
    point = []
    for axis, word in enumerate(words[at + 1:at + 3]):
        if word == "*":
            if previous is None:
                raise DefError(f"{where}: '*' in the first point of a wire")
            point.append(previous[axis])
        else:
            try:
                point.append(int(word))
            except ValueError:
                raise DefError(f"{where}: unreadable coordinate '{word}'")
    return tuple(point), at + 4


def parse_segment(words, at, where):
    """Parses one wire or via from its layer to the next NEW, '+' or end."""
    if at + 1 >= len(words):
        raise DefError(f"{where}: wire without layer and width")
    layer = words[at]
    try:
        width = int(words[at + 1])
    except ValueError:
        raise DefError(f"{where}: unreadable width '{words[at + 1]}' on {layer}")
    at += 2
    shape = ""
    points = []
    via = None
    while at < len(words) and words[at] != "NEW":
        word = words[at]
        if word == "+":
            if at + 2 < len(words) and words[at + 1] == "SHAPE" and not points:
                shape = words[at + 2]
                at += 3
                continue
            break
        if word == "(":
            if via is not None:
                raise DefError(f"{where}: point after via {via}")
            point, at = parse_point(words, at, points[-1] if points else None, where)
            points.append(point)
        elif points and via is None:
            via = word
            at += 1
            if at < len(words) and words[at] in ORIENTATIONS:
                via += " " + words[at]
                at += 1
        else:
            raise DefError(f"{where}: unknown statement '{word}' in the wiring")
    if not points:
        raise DefError(f"{where}: wire on {layer} without points")
    return Segment(layer, width, shape, tuple(points), via), at


def parse_net(statement, path):
    words = [word for word, _ in statement]
    line = statement[0][1]
    where = f"{path}:{line}"
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: special net statement without '- NAME'")
    name = words[1]
    where = f"{path}: special net {name} from line {line}"
    connections = []
    use = None
    segments = []
    at = 2
    while at < len(words) and words[at] == "(":
        end = words.index(")", at) if ")" in words[at:] else -1
        if end < 0:
            raise DefError(f"{where}: unclosed connection")
        connections.append(" ".join(words[at + 1:end]))
        at = end + 1
    while at < len(words):
        if words[at] == "NEW":
            if not segments:
                raise DefError(f"{where}: NEW before any wiring")
            segment, at = parse_segment(words, at + 1, where)
            segments.append(segment)
            continue
        if words[at] != "+" or at + 1 >= len(words):
            raise DefError(f"{where}: unknown statement '{words[at]}'")
        keyword = words[at + 1]
        if keyword == "USE" and at + 2 < len(words):
            use = words[at + 2]
            at += 3
        elif keyword in WIRING:
            at += 2
            if keyword == "SHIELD":
                at += 1
            segment, at = parse_segment(words, at, where)
            segments.append(segment)
        else:
            raise DefError(f"{where}: unknown statement '+ {keyword}'")
    return SpecialNet(name, connections, use, segments)


def read_special_nets(path):
    """Returns the database units and the special nets of a DEF, by name."""
    units, tokens = section_tokens(path)
    nets = {}
    for statement in split_statements(tokens):
        net = parse_net(statement, path)
        nets[net.name] = net
    return units, nets


def read_straps(path):
    """Returns the units, the supply nets and their M7 shapes in a DEF."""
    units, nets = read_special_nets(path)
    straps = {}
    for supply in SUPPLIES:
        if supply not in nets:
            raise DefError(f"{path}: no special net {supply}")
        straps[supply] = [segment for segment in nets[supply].segments if segment.layer == STRAP_LAYER]
    if not any(straps.values()):
        raise DefError(f"{path}: no {STRAP_LAYER} shape on {' or '.join(SUPPLIES)}")
    return units, nets, straps


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def microns(value, units):
    return fractions.Fraction(value, units)


def in_microns(segment, units):
    points = tuple(tuple(microns(value, units) for value in point) for point in segment.points)
    return Segment(segment.layer, microns(segment.width, units), segment.shape, points, segment.via)


def axis(strap):
    """Returns the strap's direction, its position across it and its ends along it."""
    (x0, y0), (x1, y1) = strap.points[0], strap.points[-1]
    if len(strap.points) == 2 and x0 == x1:
        return "x", x0, (min(y0, y1), max(y0, y1))
    if len(strap.points) == 2 and y0 == y1:
        return "y", y0, (min(x0, x1), max(x0, x1))
    return "path", None, None


def number(value):
    return f"{float(value):.3f}"


def describe(net, strap):
    direction, position, _ = axis(strap)
    if strap.via:
        return f"{net} via {strap.via} at ({number(strap.points[0][0])}, {number(strap.points[0][1])})"
    if direction == "path":
        corners = " ".join(f"({number(x)}, {number(y)})" for x, y in strap.points)
        return f"{net} wire through {corners}"
    return f"{net} strap at {direction} {number(position)} um"


def differences(reference, strap):
    found = []
    direction, position, ends = axis(reference)
    new_direction, new_position, new_ends = axis(strap)
    if direction != new_direction:
        found.append(("moved", f"turned from {direction} to {new_direction}"))
    elif direction == "path":
        if reference.points != strap.points:
            found.append(("moved", "moved to " + describe("", strap).strip()))
    else:
        if position != new_position:
            found.append(("moved", f"moved to {direction} {number(new_position)} um"))
        if ends != new_ends:
            along = "y" if direction == "x" else "x"
            found.append(("moved", f"ends at {along} {number(new_ends[0])} and {number(new_ends[1])} um "
                                   f"instead of {number(ends[0])} and {number(ends[1])} um"))
    if reference.width != strap.width:
        found.append(("widened", f"width {number(strap.width)} um instead of {number(reference.width)} um"))
    if reference.shape != strap.shape:
        found.append(("reshaped", f"shape {strap.shape or 'none'} instead of {reference.shape or 'none'}"))
    if reference.via != strap.via:
        found.append(("reshaped", f"via {strap.via} instead of {reference.via}"))
    return found


def pair_distance(reference, strap):
    direction, position, _ = axis(reference)
    new_direction, new_position, _ = axis(strap)
    if direction != new_direction or direction == "path":
        return abs(reference.points[0][0] - strap.points[0][0]) + abs(reference.points[0][1] - strap.points[0][1])
    return abs(position - new_position)


def compare_net(net, reference, layout):
    """Returns the straps kept and the lines and counts of every difference."""
    left = collections.Counter(reference)
    right = collections.Counter(layout)
    kept = sum((left & right).values())
    left, right = left - right, right - left
    left, right = list(left.elements()), list(right.elements())

    # A changed strap is paired with the nearest leftover strap less than half
    # the reference's own strap spacing away; anything farther counts as one
    # missing and one extra strap.
    gaps = []
    for direction in ("x", "y"):
        positions = sorted(axis(strap)[1] for strap in reference if axis(strap)[0] == direction)
        gaps += [high - low for low, high in zip(positions, positions[1:]) if high != low]
    reach = min(gaps) / 2 if gaps else None
    candidates = sorted((pair_distance(old, new), index, other)
                        for index, old in enumerate(left) for other, new in enumerate(right))
    paired_left, paired_right = {}, set()
    for distance, index, other in candidates:
        if reach is not None and distance >= reach:
            break
        if index in paired_left or other in paired_right:
            continue
        paired_left[index] = other
        paired_right.add(other)

    lines = []
    counts = collections.Counter()
    for index, old in enumerate(left):
        if index in paired_left:
            found = differences(old, right[paired_left[index]])
            for kind in sorted({kind for kind, _ in found}):
                counts[kind] += 1
            lines.append(f"{describe(net, old)}: " + ", ".join(text for _, text in found))
        else:
            counts["missing"] += 1
            lines.append(f"{describe(net, old)}: missing")
    for other, new in enumerate(right):
        if other not in paired_right:
            counts["extra"] += 1
            lines.append(f"{describe(net, new)}: extra")
    return kept, lines, counts


def main(reference_path, layout_path):
    try:
        reference_units, _, reference = read_straps(reference_path)
        layout_units, _, layout = read_straps(layout_path)
    except DefError as error:
        print(f"m7-straps FAIL: {error}")
        return 2

    def tally(straps):
        return ", ".join(f"{supply} {len(straps[supply])}" for supply in SUPPLIES)

    print(f"reference {reference_path}: {STRAP_LAYER} shapes {tally(reference)}")
    print(f"layout    {layout_path}: {STRAP_LAYER} shapes {tally(layout)}")

    kept = 0
    counts = collections.Counter()
    for supply in SUPPLIES:
        old = [in_microns(strap, reference_units) for strap in reference[supply]]
        new = [in_microns(strap, layout_units) for strap in layout[supply]]
        net_kept, lines, net_counts = compare_net(supply, old, new)
        kept += net_kept
        counts += net_counts
        for line in lines:
            print(f"  {line}")

    total = sum(len(straps) for straps in reference.values())
    kinds = ("moved", "widened", "reshaped", "missing", "extra")
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in kinds)
    if sum(counts.values()):
        print(f"m7-straps FAIL: {kept} of {total} straps kept, {summary}")
        return 1
    print(f"m7-straps pass: {kept} of {total} straps kept, {summary}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
