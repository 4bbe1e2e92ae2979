#!/usr/bin/env python3
# ==============================================================================
# power_split.py    standard-cell power by class, unit and clock domain
# ==============================================================================
"""Usage: power_split.py RUN REPORT.txt REPORT.json LEF...

RUN is a sign-off run folder with power/instances.tsv, report.json and
layout/final.def. make power-split runs it.
"""

import collections
import contextlib
import io
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import views  # noqa: E402
from floorplan_image import CLOCK, ROOT_GATE, UNITS, assign_units, read_def  # noqa: E402

FUNCTIONAL_CLOCKS = ("core_clk", "phy0_clk", "phy1_clk", "ring_clk")
SCAN_CLOCK        = "scan_clk"
MIXED             = "mixed"
PORTS             = "ports"
UNLOADED          = "no load"
DOMAINS           = FUNCTIONAL_CLOCKS + (SCAN_CLOCK, MIXED, PORTS, UNLOADED)

HEADER       = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES      = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.01
LARGEST      = 20

PHYSICAL_CELL = re.compile(r"TAP|FILLER|DECAP")
REGISTER_CELL = re.compile(r"DFF|SDF|DHL|DLL")
GATE_CELL     = re.compile(r"ICG")
BUFFER_CELL   = re.compile(r"BUF|INV|CKINV|HB\d")
TREE_NAME     = re.compile(r"clkbuf_|macro_clock_")

# Names that repair gives the buffers it inserts in layout r6. Synthesis
# names its own cells _N_, and those stay in other logic.
REPAIR_NAME = re.compile(r"(hold|rebuffer|split|input|output|load_slew|remap|port_buffer_)\d+$")

# Each macro input belongs to the clock pin of its port, wclk or rclk, whose
# first letter it shares.
MACRO_CLOCK_PIN = re.compile(r"[a-z]clk$")

CLASSES = [
    ("tree",           "clock tree",              ("clock", "tree")),
    ("root_gate",      "root clock gates",        ("root", "gates")),
    ("synthesis_gate", "synthesis clock gates",   ("synthesis", "gates")),
    ("gated_flop",     "flops behind a gate",     ("gated", "flops")),
    ("ungated_flop",   "ungated flops",           ("ungated", "flops")),
    ("repair",         "hold and repair buffers", ("hold and", "repair")),
    ("other",          "other logic",             ("other", "logic")),
]
CLASS_NAMES = {key: name for key, name, _ in CLASSES}


class SplitError(Exception):
    pass


def milliwatts(value):
    return value * 1e3


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    """Returns cell, internal, switching and leakage power in mW by instance."""
    try:
        handle = open(path)
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    instances = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SplitError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise SplitError(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (milliwatts(float(field)) for field in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: unreadable power of {name}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
                raise SplitError(f"{path}:{number}: total of {name} is not the sum of its parts")
            if name in instances:
                raise SplitError(f"{path}:{number}: {name} is listed twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise SplitError(f"{path}: no instance")
    return instances


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    except ValueError as error:
        raise SplitError(f"{path}: unreadable JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise SplitError(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise SplitError(f"{path} has no figure {name}")
    return figures


def read_masters(paths):
    masters = {}
    for path in paths:
        for name in re.findall(r"^MACRO (\S+)", views.read_text(path), re.M):
            masters[name] = views.read_lef(path, name)
    if not masters:
        raise SplitError("no cell in the LEFs")
    return masters


def read_layout(path):
    if not os.path.isfile(path):
        raise SplitError(f"cannot open {path}: no such file")
    try:
        _, cells, _, nets = read_def(path)
    except (ValueError, IndexError, AttributeError):
        raise SplitError(f"{path}: unreadable DEF")
    if not cells or not nets:
        raise SplitError(f"{path}: no components or no nets")
    return cells, nets


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate and duty of each pin that the workload moved."""
    try:
        handle = open(path)
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    activity = {}
    with handle:
        for number, line in enumerate(handle, 1):
            # the values are followed by the loop that applies them
            if line.startswith("foreach ") and activity:
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise SplitError(f"{path}:{number}: unparsed line")
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise SplitError(f"{path}:{number}: toggle rate {match.group(2)} is no number")
    if not activity:
        raise SplitError(f"{path} holds no activity")
    return activity


# ------------------------------------------------------------------------------
# Kinds of cell and connectivity
# ------------------------------------------------------------------------------

def cell_kind(name, master, view):
    if PHYSICAL_CELL.match(master):
        return "physical"
    if view["class"] == "BLOCK":
        return "macro"
    if view["class"] != "CORE":
        raise SplitError(f"{name} ({master}, LEF class {view['class']}) fits no class")
    if REGISTER_CELL.match(master):
        return "register"
    if GATE_CELL.match(master):
        return "gate"
    if BUFFER_CELL.match(master):
        return "buffer"
    return "logic"


class Netlist:
    """Loads and drivers of every net, with port outputs as loads."""

    def __init__(self, cells, nets, masters):
        self.master = {name: master for name, master, *_ in cells}
        self.pins = {name: masters[master]["pins"] for name, master in self.master.items()}
        self.loads = []
        self.outputs = collections.defaultdict(list)
        self.port_net = {}
        for number, connections in enumerate(nets):
            loads, driven, ports = [], False, []
            for inst, pin in connections:
                if inst == "PIN":
                    ports.append(pin)
                    continue
                if inst not in self.pins:
                    raise SplitError(f"net {number} of the DEF connects {inst}, which is no component")
                if pin not in self.pins[inst]:
                    raise SplitError(f"{inst} has no pin {pin} in the LEF of {self.master[inst]}")
                if self.pins[inst][pin]["direction"] == "output":
                    self.outputs[inst].append(number)
                    driven = True
                else:
                    loads.append((inst, pin))
            # A port on a net that no cell drives is an input
            for port in ports:
                if driven:
                    loads.append(("PIN", port))
                else:
                    self.port_net[port] = number
            self.loads.append(loads)

    def clock_pin(self, inst, pin):
        return self.pins[inst][pin]["use"] == "CLOCK"

    def fanout(self, inst):
        for net in self.outputs[inst]:
            yield from self.loads[net]


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def trace_clock(port, netlist, kinds):
    """Returns the cells that the port reaches through the tree, each with the
    gates on its way, and the macro clock pins that it reaches."""
    if port not in netlist.port_net:
        raise SplitError(f"no net on clock port {port}")
    reached, macro_pins = {}, {}
    stack = [(netlist.port_net[port], ())]
    seen = set()
    while stack:
        net, gates = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            if inst == "PIN":
                continue
            kind = kinds[inst]
            if kind == "macro":
                if not MACRO_CLOCK_PIN.match(pin):
                    raise SplitError(f"{port} reaches pin {pin} of macro {inst}, which is no clock pin")
                macro_pins[(inst, pin)] = gates
                continue
            if kind in ("register", "gate") and not netlist.clock_pin(inst, pin):
                raise SplitError(f"{port} reaches pin {pin} of {inst}, which is no clock pin")
            reached[inst] = gates
            if kind == "register":
                continue
            onward = gates + (inst,) if kind == "gate" else gates
            stack.extend((out, onward) for out in netlist.outputs[inst])
    return reached, macro_pins


def clock_domain(name, reach):
    """Domain of a clock pin from the ports that reach it, and its gates."""
    functional = [port for port in FUNCTIONAL_CLOCKS if name in reach[port]]
    if len(functional) == 1:
        return functional[0], reach[functional[0]][name]
    if functional:
        return MIXED, reach[functional[0]][name]
    return SCAN_CLOCK, reach[SCAN_CLOCK][name]


# ------------------------------------------------------------------------------
# Domain of logic, forward to registers, gates, macros and ports
# ------------------------------------------------------------------------------

def forward_domains(logic, netlist, kinds, domain, macro_domain):
    def ends(inst, pin):
        if inst == "PIN":
            return {PORTS}
        if inst in domain:
            return {domain[inst]}
        if kinds[inst] == "macro":
            clock = (inst, pin[0] + "clk")
            if clock not in macro_domain:
                raise SplitError(f"pin {pin} of macro {inst} has no clock pin {clock[1]}")
            return {macro_domain[clock]}
        return None

    reach = {}
    for start in logic:
        if start in reach:
            continue
        partial = {start: set()}
        stack = [(start, netlist.fanout(start))]
        while stack:
            inst, loads = stack[-1]
            for load, pin in loads:
                found = ends(load, pin)
                if found is None:
                    found = reach.get(load)
                if found is not None:
                    partial[inst] |= found
                    continue
                if load in partial:
                    raise SplitError(f"combinational loop through {load}")
                partial[load] = set()
                stack.append((load, netlist.fanout(load)))
                break
            else:
                stack.pop()
                reach[inst] = frozenset(partial.pop(inst))
                if stack:
                    partial[stack[-1][0]] |= reach[inst]

    labels = {}
    for inst in logic:
        clocks = reach[inst] - {PORTS}
        if len(clocks) == 1:
            labels[inst] = next(iter(clocks))
        elif clocks:
            labels[inst] = MIXED
        else:
            labels[inst] = PORTS if reach[inst] else UNLOADED
    return labels


# ------------------------------------------------------------------------------
# Split
# ------------------------------------------------------------------------------

def split(run, lef_paths):
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    figures = read_figures(os.path.join(run, "report.json"))
    def_path = os.path.join(run, "layout", "final.def")
    cells, nets = read_layout(def_path)
    try:
        masters = read_masters(lef_paths)
    except views.ViewError as error:
        raise SplitError(str(error))

    # instances against the layout
    for name, (cell, *_) in instances.items():
        if cell not in masters:
            raise SplitError(f"{name}: unknown cell master {cell}")
    placed = {name: master for name, master, *_ in cells}
    for names, where, absent in ((placed.keys() - instances.keys(), def_path, "the power report"),
                                 (instances.keys() - placed.keys(), "the power report", def_path)):
        if names:
            more = f", and {len(names) - 1} more" if len(names) > 1 else ""
            raise SplitError(f"{min(names)} is in {where} but not in {absent}{more}")
    for name, master in placed.items():
        if master not in masters:
            raise SplitError(f"{name}: unknown cell master {master} in {def_path}")
        if instances[name][0] != master:
            raise SplitError(f"{name} is a {instances[name][0]} in the power report and a {master} in the layout")

    kinds = {name: cell_kind(name, master, masters[master]) for name, master in placed.items()}
    for name, kind in kinds.items():
        if kind == "physical" and any(instances[name][1:]):
            raise SplitError(f"physical cell {name} ({placed[name]}) draws power")

    netlist = Netlist(cells, nets, masters)

    # clock network from each port
    reach, macro_reach = {}, {}
    for port in FUNCTIONAL_CLOCKS + (SCAN_CLOCK,):
        reach[port], macro_reach[port] = trace_clock(port, netlist, kinds)
    on_tree = set().union(*reach.values())
    domain, gates_of = {}, {}
    for name in sorted(on_tree):
        domain[name], gates_of[name] = clock_domain(name, reach)
    for name, kind in kinds.items():
        if kind in ("register", "gate") and name not in on_tree:
            raise SplitError(f"no clock reaches {name} ({placed[name]})")
    macro_domain = {}
    for name, kind in kinds.items():
        if kind != "macro":
            continue
        for pin, view in netlist.pins[name].items():
            if view["direction"] == "input" and MACRO_CLOCK_PIN.match(pin):
                ports = [port for port in FUNCTIONAL_CLOCKS if (name, pin) in macro_reach[port]]
                if len(ports) != 1:
                    raise SplitError(f"clock pin {pin} of macro {name} is reached by {len(ports)} functional clocks")
                macro_domain[(name, pin)] = ports[0]

    # class of every standard cell
    classes = {}
    for name, kind in kinds.items():
        if kind in ("physical", "macro"):
            continue
        if kind == "gate":
            root = ROOT_GATE.match(name) is not None
            if root and gates_of[name]:
                raise SplitError(f"root gate {name} sits behind gate {gates_of[name][-1]}")
            classes[name] = "root_gate" if root else "synthesis_gate"
        elif kind == "register":
            classes[name] = "gated_flop" if gates_of[name] else "ungated_flop"
        elif name in on_tree:
            classes[name] = "tree"
        elif TREE_NAME.match(name):
            raise SplitError(f"{name} ({placed[name]}) is named as a tree cell but no clock reaches it")
        elif kind == "buffer" and REPAIR_NAME.match(name):
            classes[name] = "repair"
        else:
            classes[name] = "other"

    logic = [name for name, key in classes.items() if key in ("repair", "other")]
    domain.update(forward_domains(logic, netlist, kinds, domain, macro_domain))

    # units, with every tree cell in the clock unit
    unit_cells = [cell for cell in cells if kinds[cell[0]] != "physical"]
    with contextlib.redirect_stdout(io.StringIO()) as printed:
        units = assign_units(unit_cells, nets)
    unit_of = {cell[0]: unit or "none" for cell, unit in zip(unit_cells, units)}
    for name, key in classes.items():
        if key == "tree":
            unit_of[name] = CLOCK

    # share of the workload's clock edges that each synthesis gate passes
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    enable_net = {inst: number for number, connections in enumerate(nets)
                  for inst, pin in connections if pin == "ENA" and classes.get(inst) == "synthesis_gate"}
    behind = collections.defaultdict(list)
    for name, key in classes.items():
        if key == "gated_flop" and classes[gates_of[name][-1]] == "synthesis_gate":
            behind[gates_of[name][-1]].append(name)
    gate_activity = []
    for name, key in sorted(classes.items()):
        if key != "synthesis_gate":
            continue
        if f"{name}.CLK" not in activity:
            raise SplitError(f"the workload gives no activity on the clock pin of gate {name}")
        if name not in enable_net:
            raise SplitError(f"gate {name} has no enable net in {def_path}")
        rate = activity[f"{name}.CLK"]
        passed = activity.get(f"{name}.GCLK")
        gate_activity.append({
            "gate": name, "enable": enable_net[name], "flops": sorted(behind[name]),
            "open": None if passed is None or rate == 0 else passed / rate,
            "gate_mw": sum(instances[name][1:3]),
            "flops_mw": sum(sum(instances[flop][1:3]) for flop in behind[name]),
        })

    return {
        "instances": instances, "figures": figures, "placed": placed, "kinds": kinds, "classes": classes,
        "domain": domain, "gates": gates_of, "unit": unit_of, "units_line": printed.getvalue().strip(),
        "gate_activity": gate_activity,
    }


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def empty_group():
    return {"power_mw": 0.0, "leakage_mw": 0.0, "cells": 0}


def add(group, power, leakage):
    group["power_mw"] += power
    group["leakage_mw"] += leakage
    group["cells"] += 1


def summarize(result, run):
    instances, classes, figures = result["instances"], result["classes"], result["figures"]
    by_class = {key: empty_group() for key, _, _ in CLASSES}
    by_unit = collections.defaultdict(lambda: {key: empty_group() for key, _, _ in CLASSES})
    by_domain = {domain: {key: empty_group() for key, _, _ in CLASSES} for domain in DOMAINS}
    tree_masters = collections.defaultdict(empty_group)
    repair_names = collections.defaultdict(empty_group)
    flops = collections.Counter()

    for name, key in classes.items():
        _, internal, switching, leakage = instances[name]
        power = internal + switching
        unit = result["unit"][name]
        add(by_class[key], power, leakage)
        add(by_unit[unit][key], power, leakage)
        add(by_domain[result["domain"][name]][key], power, leakage)
        if key == "tree":
            add(tree_masters[result["placed"][name]], power, leakage)
        elif key == "repair":
            add(repair_names[REPAIR_NAME.match(name).group(1).rstrip("_")], power, leakage)
        elif key == "gated_flop":
            behind = {"root" if ROOT_GATE.match(gate) else "synthesis" for gate in result["gates"][name]}
            flops["synthesis gate" if "synthesis" in behind else "root gate only"] += 1

    dynamic = sum(group["power_mw"] for group in by_class.values())
    leakage = sum(group["leakage_mw"] for group in by_class.values())
    total = dynamic + leakage
    expected = figures["power_mw"] - figures["macro_power_mw"]
    difference = total - expected if abs(total - expected) >= 5e-5 else 0.0
    macros = [name for name, kind in result["kinds"].items() if kind == "macro"]
    macro_mw = sum(sum(instances[name][1:]) for name in macros)

    items = [{"unit": unit, "class": key, **group} for unit, groups in by_unit.items()
             for key, group in groups.items() if group["cells"]]
    items.sort(key=lambda item: -item["power_mw"])
    largest = sorted(classes, key=lambda name: -(instances[name][1] + instances[name][2]))[:LARGEST]

    unit_order = [unit for unit in UNITS if unit in by_unit]
    unit_order += sorted(unit for unit in by_unit if unit not in UNITS)
    return {
        "run": run,
        "standard_cells": {"power_mw": total, "dynamic_mw": dynamic, "leakage_mw": leakage, "cells": len(classes),
                           "report_mw": expected, "difference_mw": difference},
        "macros": {"power_mw": macro_mw, "report_mw": figures["macro_power_mw"], "cells": len(macros)},
        "physical_cells": sum(kind == "physical" for kind in result["kinds"].values()),
        "report_groups_mw": {name: figures[name] for name in FIGURES},
        "classes": by_class,
        "units": {unit: by_unit[unit] for unit in unit_order},
        "domains": {domain: groups for domain, groups in by_domain.items()
                    if any(group["cells"] for group in groups.values())},
        "items": items[:LARGEST],
        "largest_instances": [
            {"instance": name, "cell": instances[name][0], "class": classes[name], "unit": result["unit"][name],
             "domain": result["domain"][name], "internal_mw": instances[name][1],
             "switching_mw": instances[name][2], "leakage_mw": instances[name][3]}
            for name in largest],
        "counts": {
            "root_gates": by_class["root_gate"]["cells"],
            "synthesis_gates": by_class["synthesis_gate"]["cells"],
            "tree_cells": dict(sorted(tree_masters.items(), key=lambda item: -item[1]["cells"])),
            "gated_flops": by_class["gated_flop"]["cells"],
            "gated_flops_by_gate": dict(flops),
            "ungated_flops": by_class["ungated_flop"]["cells"],
            "repair_buffers": dict(sorted(repair_names.items(), key=lambda item: -item[1]["cells"])),
        },
        "units_line": result["units_line"],
        "gate_activity": gate_bins(result["gate_activity"]),
    }


# Bins of the share of clock edges that a gate passes, upper bounds
OPEN_BINS = (0.05, 0.25, 0.5, 0.75, 0.9, 1.0)
BUSY_GATE = 0.85


def gate_bins(gates):
    bins = []
    for low, high in zip((0.0,) + OPEN_BINS, OPEN_BINS):
        members = [gate for gate in gates if gate["open"] is not None and
                   (low <= gate["open"] < high or high == OPEN_BINS[-1] and gate["open"] >= high)]
        bins.append({"from": low, "to": high, "gates": len(members),
                     "enables": len({gate["enable"] for gate in members}),
                     "flops": sum(len(gate["flops"]) for gate in members),
                     "gate_mw": sum(gate["gate_mw"] for gate in members),
                     "flops_mw": sum(gate["flops_mw"] for gate in members)})
    shared = collections.Counter(gate["enable"] for gate in gates)
    busy = collections.defaultdict(lambda: {"gates": 0, "flops": 0, "open": 0.0})
    for gate in gates:
        if gate["open"] is not None and gate["open"] >= BUSY_GATE and gate["flops"]:
            register = re.sub(r"\[\d+\]", "[]", gate["flops"][0])
            busy[register]["gates"] += 1
            busy[register]["flops"] += len(gate["flops"])
            busy[register]["open"] = max(busy[register]["open"], gate["open"])
    return {"gates": len(gates), "enables": len(shared),
            "enables_with_several": sum(count > 1 for count in shared.values()),
            "gates_on_shared": sum(count for count in shared.values() if count > 1),
            "no_activity": sum(gate["open"] is None for gate in gates),
            "bins": bins, "busy": dict(sorted(busy.items(), key=lambda item: -item[1]["flops"]))}


def matrix(title, rows, total_mw):
    lines = [title, ""]
    top = f"{'':<14}" + "".join(f"{words[0]:>11}" for _, _, words in CLASSES) + f"{'':>11}{'':>11}{'':>8}"
    bottom = f"{'':<14}" + "".join(f"{words[1]:>11}" for _, _, words in CLASSES)
    bottom += f"{'leakage':>11}{'total':>11}{'cells':>8}"
    lines += [top.rstrip(), bottom]
    sums = {key: 0.0 for key, _, _ in CLASSES}
    for row, groups in rows.items():
        line = f"{row:<14}"
        for key, _, _ in CLASSES:
            sums[key] += groups[key]["power_mw"]
            line += f"{groups[key]['power_mw']:>11.3f}" if groups[key]["cells"] else f"{'-':>11}"
        leakage = sum(group["leakage_mw"] for group in groups.values())
        total = leakage + sum(group["power_mw"] for group in groups.values())
        cells = sum(group["cells"] for group in groups.values())
        lines.append(f"{line}{leakage:>11.3f}{total:>11.3f}{cells:>8,}")
    cells = sum(group["cells"] for groups in rows.values() for group in groups.values())
    line = f"{'total':<14}" + "".join(f"{sums[key]:>11.3f}" for key, _, _ in CLASSES)
    lines.append(f"{line}{total_mw - sum(sums.values()):>11.3f}{total_mw:>11.3f}{cells:>8,}")
    return lines


def render(summary):
    cells = summary["standard_cells"]
    macros = summary["macros"]
    groups = summary["report_groups_mw"]
    total = cells["power_mw"]
    lines = [
        f"Standard-cell power of {summary['run']}",
        "",
        "Power is internal plus switching power. Leakage is given in a column and a line of its own.",
        "",
        f"  standard cells   {total:8.3f} mW  {cells['cells']:>7,} cells",
        f"  report.json      {cells['report_mw']:8.3f} mW  power_mw less macro_power_mw, "
        f"difference {cells['difference_mw']:.4f} mW, limit {TOLERANCE_MW} mW",
        f"  macros           {macros['power_mw']:8.3f} mW  {macros['cells']:>7,} cells, not split "
        f"(macro_power_mw {macros['report_mw']:.3f} mW)",
        f"  physical cells      0.000 mW  {summary['physical_cells']:>7,} cells",
        f"  sign-off groups  clock {groups['clock_power_mw']:.3f}, sequential {groups['sequential_power_mw']:.3f}, "
        f"combinational {groups['combinational_power_mw']:.3f} mW",
        "",
    ]

    # by class
    lines += ["By class", "", f"  {'class':<26}{'power mW':>10}{'share':>8}{'cells':>9}{'leakage mW':>12}"]
    for key, name, _ in CLASSES:
        group = summary["classes"][key]
        lines.append(f"  {name:<26}{group['power_mw']:>10.3f}{100 * group['power_mw'] / total:>7.1f}%"
                     f"{group['cells']:>9,}{group['leakage_mw']:>12.3f}")
    lines.append(f"  {'leakage':<26}{cells['leakage_mw']:>10.3f}{100 * cells['leakage_mw'] / total:>7.1f}%")
    lines.append(f"  {'total':<26}{total:>10.3f}{100.0:>7.1f}%{cells['cells']:>9,}{cells['leakage_mw']:>12.3f}")
    lines.append("")

    lines += matrix("By unit, in mW", summary["units"], total)
    lines += ["", f"Units by name and by connection ({summary['units_line']}).",
              "Every clock tree cell is counted in the clock unit.", ""]
    lines += matrix("By clock domain, in mW", summary["domains"], total)
    logic = {domain: sum(summary["domains"].get(domain, {}).get(key, empty_group())["cells"]
                         for key in ("repair", "other")) for domain in (MIXED, PORTS, UNLOADED)}
    lines += ["", "Registers, gates and tree cells take the functional clock that reaches their clock pin.",
              "Other logic and hold and repair buffers take the domain of the registers, gates and macro",
              "inputs that their outputs reach.",
              f"{logic[MIXED]:,} cells reach several domains (mixed), {logic[PORTS]:,} reach only ports "
              f"and {logic[UNLOADED]:,} drive nothing.", ""]

    # largest items and instances
    lines += [f"{LARGEST} largest items (unit and class)", "",
              f"  {'':>3} {'unit':<14}{'class':<26}{'power mW':>10}{'share':>8}{'cells':>8}{'leakage mW':>12}"]
    for rank, item in enumerate(summary["items"], 1):
        lines.append(f"  {rank:>3} {item['unit']:<14}{CLASS_NAMES[item['class']]:<26}{item['power_mw']:>10.3f}"
                     f"{100 * item['power_mw'] / total:>7.1f}%{item['cells']:>8,}{item['leakage_mw']:>12.3f}")
    lines += ["", f"{LARGEST} largest instances, in mW", "",
              f"  {'instance':<40}{'cell':<22}{'class':<24}{'unit':<10}{'domain':<10}"
              f"{'internal':>9}{'switching':>10}{'leakage':>9}"]
    for entry in summary["largest_instances"]:
        lines.append(f"  {entry['instance']:<40}{entry['cell']:<22}{CLASS_NAMES[entry['class']]:<24}"
                     f"{entry['unit']:<10}{entry['domain']:<10}{entry['internal_mw']:>9.3f}"
                     f"{entry['switching_mw']:>10.3f}{entry['leakage_mw']:>9.3f}")

    # counts
    counts = summary["counts"]
    by_gate = counts["gated_flops_by_gate"]
    lines += ["", "Counts", "",
              f"  clock gates        {counts['root_gates']:,} root, {counts['synthesis_gates']:,} synthesis",
              f"  flops              {counts['gated_flops']:,} behind a gate "
              f"({by_gate.get('synthesis gate', 0):,} behind a synthesis gate, "
              f"{by_gate.get('root gate only', 0):,} behind a root gate only), {counts['ungated_flops']:,} ungated",
              "", f"  {'clock tree cell':<26}{'cells':>8}{'power mW':>10}{'leakage mW':>12}"]
    for master, group in counts["tree_cells"].items():
        lines.append(f"  {master:<26}{group['cells']:>8,}{group['power_mw']:>10.3f}{group['leakage_mw']:>12.3f}")
    lines += ["", f"  {'hold and repair buffers':<26}{'cells':>8}{'power mW':>10}{'leakage mW':>12}"]
    for prefix, group in counts["repair_buffers"].items():
        lines.append(f"  {prefix:<26}{group['cells']:>8,}{group['power_mw']:>10.3f}{group['leakage_mw']:>12.3f}")

    # synthesis gates by how often they open
    gates = summary["gate_activity"]
    lines += ["", "Synthesis clock gates by the share of their clock edges that they pass", "",
              f"  {gates['gates']:,} gates on {gates['enables']:,} enables; {gates['enables_with_several']:,} enables "
              f"drive several gates, {gates['gates_on_shared']:,} gates in all; "
              f"{gates['no_activity']:,} gates have no activity on their output",
              "", f"  {'open':<14}{'gates':>8}{'enables':>9}{'flops':>8}{'gate mW':>10}{'flops mW':>10}"]
    for entry in gates["bins"]:
        bound = f"{entry['from']:.0%} to {entry['to']:.0%}"
        lines.append(f"  {bound:<14}{entry['gates']:>8,}{entry['enables']:>9,}{entry['flops']:>8,}"
                     f"{entry['gate_mw']:>10.3f}{entry['flops_mw']:>10.3f}")
    lines += ["", f"  gates open for {BUSY_GATE:.0%} of the edges or more, by their first register", "",
              f"  {'register':<52}{'gates':>7}{'flops':>7}{'open':>7}"]
    for register, entry in gates["busy"].items():
        lines.append(f"  {register:<52}{entry['gates']:>7}{entry['flops']:>7}{entry['open']:>7.0%}")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(run, text_path, json_path, lef_paths):
    for path in (text_path, json_path):
        if os.path.exists(path):
            os.remove(path)
    try:
        result = split(run, lef_paths)
    except SplitError as error:
        print(f"power-split FAIL: {error}")
        return 2
    # the run that the power report links to, for a copy made of links
    source = os.path.realpath(os.path.join(run, "power", "instances.tsv"))
    summary = summarize(result, os.path.dirname(os.path.dirname(source)))
    lines = render(summary)
    print("\n".join(lines))

    difference = summary["standard_cells"]["difference_mw"]
    if abs(difference) > TOLERANCE_MW:
        print(f"power-split FAIL: the instances' standard-cell total differs from report.json "
              f"by {difference:.4f} mW, more than {TOLERANCE_MW} mW")
        return 1
    with open(text_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(json_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"power-split pass: {text_path} and {json_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
