# ==============================================================================
# views.py    readers of the hand-off views
# ==============================================================================

import re


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, macro):
    """Size, class, pins and obstructions of one macro."""
    text = read_text(path)
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path}: no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size or not kind:
        raise ViewError(f"{path}: {macro} has no SIZE or CLASS")
    view = {
        "class": kind.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {},
        "obstructions": {},
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        view["pins"][name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        for layer, rect in shapes(obstruction.group(1)):
            view["obstructions"].setdefault(layer, []).append(rect)
    return view


def shapes(body):
    """(layer, rectangle) pairs of a LEF port or obstruction."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
            found.append((layer, tuple(numbers)))
        elif words[0] == "POLYGON":
            raise ViewError("POLYGON shapes are not read")
    return found


# ------------------------------------------------------------------------------
# Liberty and Verilog ports
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Cell names and, for the one cell, its bit-level ports with direction."""
    text = read_text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    ports = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        ports[pin.group(1)] = pin.group(2)
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return {"library": library.group(1) if library else None, "cells": cells, "ports": ports, "text": text}


def read_verilog_ports(path, module):
    """Bit-level ports of one module with direction."""
    text = read_text(path)
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(1), re.M):
        direction, high, low, names = declaration.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def layer_map(technology):
    """Layer names of the platform's KLayout technology, to GDS layer and datatype."""
    text = read_text(technology)
    maps = [found for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if found]
    if len(maps) != 1:
        raise ViewError(f"{technology}: {len(maps)} layer maps, not one")
    names = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, numbers = (part.strip() for part in entry.split(":"))
        layer, datatype = numbers.split("/")
        names[name] = (int(layer), int(datatype))
    return names


def read_gds(path, layers):
    """Top cells, outline, pin labels and pin shapes of a GDS, in microns."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"{path}: {error}")
    tops = layout.top_cells()
    view = {"tops": [cell.name for cell in tops], "outline": None, "labels": [], "pins": {},
            "empty": sorted(cell.name for cell in layout.each_cell() if cell.is_empty())}
    if len(tops) != 1:
        return view
    top = tops[0]
    scale = layout.dbu

    def box(shape):
        edges = shape.bbox()
        return (edges.left * scale, edges.bottom * scale, edges.right * scale, edges.top * scale)

    outline_layer = layout.find_layer(*layers["DIEAREA"])
    if outline_layer is not None:
        boxes = [box(shape) for shape in top.shapes(outline_layer).each()]
        if len(boxes) == 1:
            view["outline"] = boxes[0]
    for name, numbers in layers.items():
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        if name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    view["labels"].append((shape.text.string, name[:-6], point.x * scale, point.y * scale))
        elif name.endswith(".PIN"):
            view["pins"][name[:-4]] = [box(shape) for shape in top.shapes(index).each()]
    return view


# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

def read_feed_points(path):
    """Points of each supply net as (layer, x, y), from the sign-off source list."""
    points = {}
    net = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        opening = re.match(r"^(\w+)\s*=\s*\[$", text)
        point = re.match(r'^\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\],?$', text)
        if net is None:
            if opening:
                net = opening.group(1)
                points[net] = []
            continue
        if point:
            points[net].append((point.group(1), float(point.group(2)), float(point.group(3))))
        elif text == "]":
            net = None
        elif text:
            raise ViewError(f"{path}, line {number}: not a feed point of {net}: {line.strip()}")
    if net is not None:
        raise ViewError(f"{path}: the list of {net} is not closed")
    if not points:
        raise ViewError(f"{path}: no feed points")
    return points


def inside(point, rect, margin=0.0):
    x, y = point
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin
