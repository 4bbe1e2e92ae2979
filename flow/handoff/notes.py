#!/usr/bin/env python3
# ==============================================================================
# notes.py    notes and sign-off figures of the hand-off views
# ==============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = {"func": ("core_clk", "phy0_clk", "phy1_clk", "ring_clk"), "shift": ("scan_clk",)}
READY_PORTS = ("rsp_ready", "lnk0_tx_ready", "lnk1_tx_ready", "lnk2_tx_ready", "lnk3_tx_ready")
PERIOD_TOLERANCE_PS = 0.01


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    lines = views.read_text(path).splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def heading(number, title):
    text = f"{number}. {title}"
    return [text, "-" * len(text), ""]


def first_value(text, pin, timing_type):
    """First entry of cell_rise of a clock pin's clock-tree arc in a timing model."""
    block = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        return None
    arc = re.search(rf"timing_type : {timing_type};\s*cell_rise\(\w+\)\s*\{{\s*values\(\"([-\d.]+)", block.group(1))
    return float(arc.group(1)) if arc else None


def capacitance(text, pin):
    found = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{\s*direction : \w+;\s*capacitance : ([\d.]+);', text)
    return float(found.group(1)) if found else None


def sdc_body(path):
    """Lines of a stand-alone SDC without its comment header, sorted, since the
    timer writes some commands in no fixed order."""
    return sorted(line for line in views.read_text(path).splitlines() if line and not line.startswith("#"))


# ------------------------------------------------------------------------------
# Sign-off report of a grade
# ------------------------------------------------------------------------------

def signoff_report(path, layout_hash, period_ps):
    """The report, if it signed this layout off at this core period, and where it came from."""
    if not os.path.exists(path):
        return None, f"no sign-off report at {path}"
    report = json.load(open(path))
    layouts = [name for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if not any(report["inputs"][name] == layout_hash for name in layouts):
        return None, f"{path} read another layout ({', '.join(layouts) or 'no DEF'})"
    signed = report.get("figures", {}).get("period_core_clk_ns")
    if signed is None:
        return None, f"{path} gives no core period"
    if abs(signed * 1000 - period_ps) > PERIOD_TOLERANCE_PS:
        return None, f"{path} signs core_clk off at {signed * 1000:.2f} ps, not at this grade's {period_ps:.2f} ps"
    return report, f"{path}, verdict {report.get('verdict')}"


def slack_rows(report, path):
    figures = report.get("figures", {})
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise views.ViewError(f"{path} has no slack of {mode} at {corner}")
            rows.append((mode, corner, f"{setup * 1000:.3f}", f"{hold * 1000:.3f}"))
    return rows


def feed_currents(report_path, points, straps):
    """Current through each feed point in mA, from the branch currents of the report's IR analysis.

    A point feeds the nodes of its strap within half a strap width of it, and
    its current is the sum over the branches that leave those nodes.
    """
    folder = os.path.join(os.path.dirname(os.path.abspath(report_path)), "ir")
    currents = {}
    for net, spots in points.items():
        boxes = []
        for layer, x, y in spots:
            strap = next((rect for strap_layer, rect in straps.get(net, [])
                          if strap_layer == layer and views.inside((x, y), rect)), None)
            if strap is None:
                raise views.ViewError(f"{net} feed point ({x:.3f}, {y:.3f}) lies on no {layer} strap of the abstract")
            half = min(strap[2] - strap[0], strap[3] - strap[1]) / 2
            boxes.append((layer, x - half, y - half, x + half, y + half))
        layers = {box[0] for box in boxes}
        flows = [0.0] * len(boxes)
        nodes = [0] * len(boxes)
        path = os.path.join(folder, f"{net}.current.csv")
        try:
            handle = open(path)
        except OSError as error:
            raise views.ViewError(f"{path}: {error.strerror}")
        with handle:
            rows = csv.reader(handle)
            if next(rows, [None])[-1] != "Current":
                raise views.ViewError(f"{path}: no Current column")
            for row in rows:
                if row[0] not in layers and row[3] not in layers:
                    continue
                ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
                for index, (layer, x0, y0, x1, y1) in enumerate(boxes):
                    within = [end[0] == layer and x0 <= end[1] <= x1 and y0 <= end[2] <= y1 for end in ends]
                    if within[0] != within[1]:
                        flows[index] += abs(float(row[6]))
                        nodes[index] += 1
        for index, count in enumerate(nodes):
            if count == 0:
                layer, x, y = spots[index]
                raise views.ViewError(f"{path}: no branch leaves the {layer} nodes at {net} point ({x:.3f}, {y:.3f})")
        currents[net] = [flow * 1000 for flow in flows]
    return currents


def current_grid(net, spots, currents):
    """One rail's point currents as a table, rows north to south, with row and column sums."""
    columns = sorted({x for _, x, _ in spots})
    rows = sorted({y for _, _, y in spots}, reverse=True)
    at = {(x, y): current for (_, x, y), current in zip(spots, currents)}
    body = []
    for y in rows:
        cells = [f"{at[(x, y)]:.2f}" if (x, y) in at else "-" for x in columns]
        body.append((f"{y:.3f}", *cells, f"{sum(at.get((x, y), 0.0) for x in columns):.2f}"))
    body.append(("column", *[f"{sum(at.get((x, y), 0.0) for y in rows):.2f}" for x in columns],
                 f"{sum(currents):.2f}"))
    return table(body, (f"{net} y \\ x", *[f"{x:.3f}" for x in columns], "row"))


# ------------------------------------------------------------------------------
# Notes of one grade
# ------------------------------------------------------------------------------

def crossing_bounds(sdc_path):
    """Core period, core setup uncertainty and the set_max_delay bounds of a func SDC."""
    text = views.read_text(sdc_path).replace("\\\n", " ")
    period = re.search(r"^create_clock -name core_clk -period ([\d.]+)", text, re.M)
    uncertainty = re.search(r"^set_clock_uncertainty -setup ([\d.]+) core_clk$", text, re.M)
    if not period or not uncertainty:
        raise views.ViewError(f"{sdc_path}: no period or setup uncertainty of core_clk")
    bounds = []
    for found in re.finditer(r"^set_max_delay -ignore_clock_latency\s+-from (.*?)(?:\s+-to (.*?))? ([\d.]+)$", text, re.M):
        ends = [", ".join(re.findall(r"get_(?:clocks|ports) \{(\S+?)\}", part)) if part else "any endpoint"
                for part in found.group(1, 2)]
        bounds.append((*ends, f"{float(found.group(3)):.2f}"))
    return float(period.group(1)), float(uncertainty.group(1)), bounds


def grade_notes(arguments, grade, period_ps, report_path, layout_hash, points, lef, commit):
    handoff = arguments.handoff
    folder = os.path.join(handoff, f"grade_{grade}")
    work = os.path.join(arguments.work, f"grade_{grade}")
    title = f"miastko_ilb hand-off views, {grade} MHz grade"
    lines = [title, "=" * len(title), "",
             f"Built by make handoff from {arguments.layout}",
             f"(sha256 {layout_hash}), with the generators of commit {commit or 'unknown'}.",
             f"These views time the block with core_clk at {period_ps:.2f} ps ({grade} MHz). The views that",
             "both grades share (GDS, abstract, netlists, SPEF, scan, feed points, ready loads)",
             "are in the folder above, with its README.txt.",
             "Times are in ps, capacitances in fF, currents in mA.", ""]

    lines += heading(1, "Files")
    lines += table([
        ("lib/miastko_ilb_MODE_CORNER.lib", f"timing model, func and shift at SS, TT and FF, library miastko_ilb_{grade}_MODE_CORNER"),
        ("sdc/miastko_ilb_MODE_CORNER.sdc", "stand-alone constraints"),
        ("sdc/margins_MODE_CORNER.tsv", "slack of each port under those constraints"),
        ("signoff_figures.tsv", "slack of this grade's sign-off run on this layout"),
    ], ("File", "Contents"))
    lines.append("")

    # --------------------------------------------------------------------------
    # Core clock and crossings
    # --------------------------------------------------------------------------

    period, uncertainty, bounds = crossing_bounds(os.path.join(folder, "sdc/miastko_ilb_func_SS.sdc"))
    if abs(period - period_ps) > PERIOD_TOLERANCE_PS:
        sys.exit(f"notes: grade {grade}: the func constraints give core_clk {period:.3f} ps, not {period_ps:.2f}")
    lines += heading(2, "Core clock and crossings")
    lines += [f"The func constraints of this grade, as written, clock core_clk at {period:.2f} ps with a",
              f"setup uncertainty of {uncertainty:.1f} ps, and bound the crossings between asynchronous",
              "clocks as below (set_max_delay -ignore_clock_latency, no hold check).", ""]
    lines += table(bounds, ("From", "To", "Bound"))
    lines.append("")

    # --------------------------------------------------------------------------
    # Sign-off figures
    # --------------------------------------------------------------------------

    report, source = signoff_report(report_path, layout_hash, period_ps)
    figures_path = os.path.join(folder, "signoff_figures.tsv")
    lines += heading(3, "Sign-off slack")
    if report is None:
        lines += [f"None: {source}. The integration read has nothing to compare with.", ""]
        if os.path.exists(figures_path):
            os.remove(figures_path)
    else:
        rows = slack_rows(report, report_path)
        with open(figures_path, "w") as handle:
            handle.write("mode\tcorner\tsetup_ps\thold_ps\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)
        lines += [f"From {source}. The integration read must find the worst slack of each",
                  "mode and corner within 1 ps of these, and each port's slack within 1 ps of",
                  "sdc/margins_MODE_CORNER.tsv.", ""]
        lines += table(rows, ("Mode", "Corner", "Setup", "Hold"))
        missed = [f"{mode} {corner}" for mode, corner, setup, hold in rows if float(setup) < 0 or float(hold) < 0]
        if missed:
            lines += ["", f"Timing is not met at this grade in {', '.join(missed)}."]
        lines.append("")

    # --------------------------------------------------------------------------
    # Timing models
    # --------------------------------------------------------------------------

    lines += heading(4, "Timing models")
    lines += ["Each model is written in a session of its own, with the Liberty views of its",
              "corner alone, from the netlist, the SPEF of its corner and",
              "sdc/miastko_ilb_MODE_CORNER.sdc without its set_driving_cell lines, so that no",
              "driver is counted into the arcs. A model holds setup and hold of each input",
              "against its clock, clock to output of each output, the clock-tree insertion of",
              "each clock pin (min and max_clock_tree_path), and the minimum period and pulse",
              "width. The func models time each interface against its own clock with",
              "scan_mode, scan_en and scan_clk at 0; the shift models time every port against",
              "scan_clk with scan_mode and scan_en at 1. The crossing bounds of section 2 are",
              "left out of the models, so a crossing arc is held to the full clock relation.", ""]
    insertion = []
    macro_arcs = []
    for mode in MODES:
        for corner in CORNERS:
            model = views.read_liberty(os.path.join(folder, f"lib/miastko_ilb_{mode}_{corner}.lib"))
            text = model["text"]
            expected = f"miastko_ilb_{grade}_{mode}_{corner.lower()}"
            if model["library"] != expected:
                sys.exit(f"notes: the {grade} {mode} {corner} model is library {model['library']}, not {expected}")
            voltage = re.search(r"nom_voltage : ([\d.]+);", text).group(1)
            temperature = re.search(r"nom_temperature : ([-\d.]+);", text).group(1)
            for clock in CLOCKS[mode]:
                early = first_value(text, clock, "min_clock_tree_path")
                late = first_value(text, clock, "max_clock_tree_path")
                if early is None or late is None:
                    sys.exit(f"notes: the {grade} {mode} {corner} model has no clock-tree arc of {clock}")
                insertion.append((mode, corner, f"{voltage} V, {float(temperature):g} C", clock,
                                  f"{early:.1f}", f"{late:.1f}"))
            for row in read_table(os.path.join(work, f"macro_arcs_{mode}_{corner}.tsv")):
                macro_arcs.append((mode, corner, row["port"], row["macro"]))
    lines += ["The insertion of each clock pin, early and late with the 5% derates, at an",
              "input transition of 0 ps, is listed below.", ""]
    lines += table(insertion, ("Mode", "Corner", "PVT", "Clock", "Early", "Late"))
    lines.append("")
    if macro_arcs:
        lines += ["The arcs below start or end at a register file, whose Liberty view is typical",
                  "only. Their figures at SS and FF are estimates.", ""]
        lines += table(macro_arcs, ("Mode", "Corner", "Port", "Register file"))
    else:
        lines += ["No arc of any model starts or ends at a register file. The register files'",
                  "Liberty views are typical only, so the block's own paths through them, which",
                  "the models leave inside, are estimates at SS and FF (with a 10% derate)."]
    lines.append("")

    # --------------------------------------------------------------------------
    # Supply
    # --------------------------------------------------------------------------

    lines += heading(5, "Supply currents and IR drop")
    if report is None:
        lines += [f"None: {source}.", ""]
    else:
        figures = report.get("figures", {})
        ir = report.get("checks", {}).get("ir", {})
        drops = {item["name"]: item["text"] for item in ir.get("items", [])}
        needed = ("ir_drop_mv", "ir_drop_pct", "power_mw", "macro_power_mw")
        if any(name not in figures for name in needed) or not all(f"drop/{net}" in drops for net in points):
            sys.exit(f"notes: {report_path} lacks the IR drop or power of this grade")
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10
        sources = " ".join(ir.get("notes", []))
        for net, spots in points.items():
            counted = re.search(rf"{net} at the (\d+) points", sources)
            if not counted or int(counted.group(1)) != len(spots):
                sys.exit(f"notes: the IR analysis of {report_path} did not feed {net} at the {len(spots)} points of the views")
        straps = {net: lef["pins"][net]["shapes"] for net in points}
        currents = feed_currents(report_path, points, straps)
        lines += ["Sign-off analyses static IR drop with the supplies ideal at the feed points of",
                  "power/feed_points.toml, with the activity of the workload at this grade:",
                  f"{figures['power_mw']:.2f} mW for the whole block, {figures['macro_power_mw']:.2f} mW of it in the macros, "
                  f"at {supply:.2f} V.",
                  "The drop on each rail is below.", f"From {source}.", ""]
        lines += table([(net, drops[f"drop/{net}"]) for net in points], ("Net", "Drop"))
        lines += ["", "The parent must connect at least at these points and size its vias and",
                  "straps for the currents below. Each is the current through a point's node in",
                  "that analysis, the sum of the branch currents that leave it. Rows are given",
                  f"north to south. {figures['power_mw']:.2f} mW at {supply:.2f} V is "
                  f"{figures['power_mw'] / supply:.1f} mA on each rail.", ""]
        for net, spots in points.items():
            lines += current_grid(net, spots, currents[net])
            values = currents[net]
            busiest = max(range(len(values)), key=values.__getitem__)
            lines += ["", f"{net}: mean {sum(values) / len(values):.2f} mA a point, "
                      f"{min(values):.2f} to {max(values):.2f} mA, busiest at "
                      f"({spots[busiest][1]:.3f}, {spots[busiest][2]:.3f}).", ""]
        with open(os.path.join(folder, "feed_currents.tsv"), "w") as handle:
            handle.write("net\tlayer\tx_um\ty_um\tcurrent_ma\n")
            for net, spots in points.items():
                for (layer, x, y), current in zip(spots, currents[net]):
                    handle.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\t{current:.4f}\n")

    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return report, source


# ------------------------------------------------------------------------------
# Notes of the shared views
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("MHZ", "PERIOD_PS", "REPORT"),
                        help="speed grade, its core period and the report.json of its sign-off run")
    arguments = parser.parse_args()
    handoff = arguments.handoff

    layout_hash = sha256(arguments.layout)
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

    gds = views.read_gds(os.path.join(handoff, "gds/miastko_ilb.gds"), views.layer_map(arguments.technology))
    if gds["tops"] != ["miastko_ilb"]:
        sys.exit(f"notes: the GDS has top cells {gds['tops']}, not miastko_ilb alone")
    unmerged = [name for name in gds["empty"] if name not in ("fakeregfile_64x64", "fakeregfile_128x64")]
    if unmerged:
        sys.exit(f"notes: cells without layout in the GDS: {', '.join(unmerged)}")

    lef = views.read_lef(os.path.join(handoff, "lef/miastko_ilb.lef"), "miastko_ilb")
    points = views.read_feed_points(os.path.join(handoff, "power/feed_points.toml"))

    grades = []
    for grade, period, report_path in arguments.grade:
        report, source = grade_notes(arguments, grade, float(period), report_path, layout_hash, points, lef, commit)
        grades.append((grade, float(period), report, source))

    lines = ["miastko_ilb hand-off views", "==========================", "",
             f"Built by make handoff from {arguments.layout}",
             f"(sha256 {layout_hash}), with the generators of commit {commit or 'unknown'}.",
             "Times are in ps, capacitances in fF, lengths in um.", "",
             "One layout serves every speed grade. The views below are shared, and each",
             "grade's folder holds the timing models and constraints at its core period,",
             "with a README.txt of that grade's sign-off figures and supply currents.", ""]
    lines += table([(f"grade_{grade}/", f"{grade} MHz", f"{period:.2f}",
                     (report.get("verdict") or "-") if report else "none")
                    for grade, period, report, _ in grades],
                   ("Folder", "Grade", "core_clk period", "Sign-off"))
    lines.append("")
    for grade, _, report, source in grades:
        if report is None:
            lines.append(f"Grade {grade} has no sign-off figures: {source}.")
    lines.append("")

    lines += heading(1, "Files")
    lines += table([
        ("gds/miastko_ilb.gds", "layout, top cell miastko_ilb, standard cells merged"),
        ("lef/miastko_ilb.lef", "abstract, CLASS BLOCK"),
        ("netlist/miastko_ilb.v", "netlist without taps, fill and decap"),
        ("netlist/miastko_ilb_physical.v", "netlist with every cell and the supply connections"),
        ("spef/miastko_ilb_CORNER.spef", "parasitics of the routed layout"),
        ("scan/miastko_ilb.scandef", "scan chains as a DEF SCANCHAINS section"),
        ("scan/scan_chains.txt", "scan chains as a table, with the shift protocol"),
        ("power/feed_points.toml", "points where the parent grid feeds the top straps"),
        ("port_loads.tsv", "fan-out behind the ready inputs"),
        ("grade_MHZ/lib/miastko_ilb_MODE_CORNER.lib", "timing model, func and shift at SS, TT and FF"),
        ("grade_MHZ/sdc/miastko_ilb_MODE_CORNER.sdc", "stand-alone constraints"),
        ("grade_MHZ/sdc/margins_MODE_CORNER.tsv", "slack of each port under those constraints"),
        ("grade_MHZ/signoff_figures.tsv", "slack of the grade's sign-off run on this layout"),
        ("grade_MHZ/feed_currents.tsv", "current through each feed point at the grade"),
    ], ("File", "Contents"))
    lines += ["", "The GDS holds no layout for fakeregfile_64x64 and fakeregfile_128x64: the kit",
              "ships none, so those cells are empty and must be filled by the memory's own layout.", ""]

    # --------------------------------------------------------------------------
    # Constraints and parasitics
    # --------------------------------------------------------------------------

    lines += heading(2, "Constraints and parasitics")
    lines += ["The committed constraints count each port budget from the clock arrival at one",
              "register of its clock, chosen on the layout. Each SDC holds that arrival as a",
              "number (the register and its early and late arrival head the file), so the",
              "delays count from the clock edge at the port: input delay plus the late",
              "arrival for -max and the early one for -min, output delay less them. The",
              "arrival differs by corner, so each corner has its own SDC. The SPEF is the",
              "same at every corner, because the kit has one set of extraction rules.", "",
              "The core period sets core_clk, its setup uncertainty (3% of the period) and",
              "the bounds of the crossings between core_clk and ring_clk, so the func views",
              "differ between grades. The port budgets in ps are the same at every grade."]
    shift_same = all(sdc_body(os.path.join(handoff, f"grade_{grade}/sdc/miastko_ilb_shift_{corner}.sdc"))
                     == sdc_body(os.path.join(handoff, f"grade_{grades[0][0]}/sdc/miastko_ilb_shift_{corner}.sdc"))
                     for grade, *_ in grades for corner in CORNERS)
    if shift_same:
        lines += ["The core period does not enter shift mode, and the shift constraints of every",
                  "grade are the same below their header."]
    else:
        lines += ["Note that the shift constraints differ between grades below their header."]
    lines += ["", "The kit's sequential Liberty views give the clock gates' CLK to GCLK arcs a",
              "condition, ENA or SE high, that the timer reads as no edge when ENA or SE is",
              "held at 1 (every root gate in shift mode). Both the models and the integration",
              "read use run-time copies of those views without the condition; a parent",
              "session that times this netlist needs the same.", ""]

    # --------------------------------------------------------------------------
    # Scan, ready loads and feed points
    # --------------------------------------------------------------------------

    scan = views.read_text(os.path.join(handoff, "scan/scan_chains.txt")).splitlines()
    header = next(index for index, line in enumerate(scan) if line.startswith("chain ") and "scan_in" in line)
    chains = [line for line in scan if re.match(r"^\d+\s+scan_in", line)]
    lines += heading(3, "Scan chains") + scan[2:header] + [scan[header]] + chains + [""]

    loads = {}
    for grade, *_ in grades:
        for corner in CORNERS:
            text = views.read_liberty(os.path.join(handoff, f"grade_{grade}/lib/miastko_ilb_func_{corner}.lib"))["text"]
            loads[(grade, corner)] = {port: capacitance(text, port) for port in READY_PORTS}
    first = grades[0][0]
    spread = max(abs(loads[(grade, corner)][port] - loads[(first, corner)][port])
                 for grade, *_ in grades for corner in CORNERS for port in READY_PORTS)
    lines += heading(4, "Ready inputs")
    lines += ["rsp_ready and lnkN_tx_ready each drive one port buffer, which fans out to",
              "the enables of the registers counted below. The pin capacitance, wire",
              f"included, comes from the func models of grade {first}.",
              "Those of every grade give the same." if spread == 0 else
              f"Those of the other grades differ by up to {spread:.2f} fF.", ""]
    rows = []
    for row in read_table(os.path.join(handoff, "port_loads.tsv")):
        port = row["port"]
        rows.append((port, row["first_cell"], row["first_cell_fanout"], row["registers"],
                     *[f"{loads[(first, corner)][port]:.2f}" for corner in CORNERS]))
    lines += table(rows, ("Port", "Buffer", "Buffer fan-out", "Registers", "SS", "TT", "FF"))
    lines.append("")

    layer = sorted({spot[0] for spots in points.values() for spot in spots})
    if len(layer) != 1:
        sys.exit(f"notes: feed points on the layers {layer}")
    layer = layer[0]
    above = [name for name in lef["obstructions"] if re.fullmatch(r"M\d+", name) and int(name[1:]) > int(layer[1:])]
    blocked = {net: sum(1 for _, x, y in spots
                        if any(views.inside((x, y), rect) for name in above for rect in lef["obstructions"][name]))
               for net, spots in points.items()}
    lines += heading(5, "Supply feed points")
    lines += [f"The parent grid feeds the block's {layer} straps at the points of",
              "power/feed_points.toml, generated by flow/power_sources.tcl on this routed",
              "grid. make handoff holds them to the list of the sign-off configuration",
              "(signoff/power_sources.toml), the points of release 1.2, so they are the",
              "points at which sign-off analyses IR drop at every grade. A point under an",
              f"obstruction of the abstract above {layer} can't be reached from above. The",
              "currents through the points differ by grade and are given in each grade's",
              "README.txt.", ""]
    lines += table([(net, len(spots), blocked[net]) for net, spots in points.items()],
                   ("Net", "Points", f"Under an obstruction above {layer}"))
    lines.append("")

    with open(os.path.join(handoff, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except views.ViewError as error:
        sys.exit(f"notes: {error}")
