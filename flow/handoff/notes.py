#!/usr/bin/env python3
# ==============================================================================
# notes.py    notes and sign-off figures of the hand-off views
# ==============================================================================

import argparse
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


# ------------------------------------------------------------------------------
# Sign-off figures of this layout
# ------------------------------------------------------------------------------

def signoff_figures(report_path, layout_hash):
    """Slack of every mode and corner from the sign-off report, if it read this layout."""
    if not os.path.exists(report_path):
        return None, f"no sign-off report at {report_path}"
    report = json.load(open(report_path))
    layouts = [name for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if not any(report["inputs"][name] == layout_hash for name in layouts):
        return None, f"{report_path} read another layout ({', '.join(layouts) or 'no DEF'})"
    figures = report.get("figures", {})
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                return None, f"{report_path} has no slack of {mode} at {corner}"
            rows.append((mode, corner, f"{setup * 1000:.3f}", f"{hold * 1000:.3f}"))
    return rows, f"{report_path}, verdict {report.get('verdict')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology")
    arguments = parser.parse_args()
    handoff = arguments.handoff

    layout_hash = sha256(arguments.layout)
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = ["miastko_ilb hand-off views", "==========================", "",
             f"Built by make handoff from {arguments.layout}",
             f"(sha256 {layout_hash}), with the generators of commit {commit or 'unknown'}.",
             "Times are in ps, capacitances in fF, lengths in um.", ""]

    # --------------------------------------------------------------------------
    # GDS merge
    # --------------------------------------------------------------------------

    gds = views.read_gds(os.path.join(handoff, "gds/miastko_ilb.gds"), views.layer_map(arguments.technology))
    if gds["tops"] != ["miastko_ilb"]:
        sys.exit(f"notes: the GDS has top cells {gds['tops']}, not miastko_ilb alone")
    unmerged = [name for name in gds["empty"] if name not in ("fakeregfile_64x64", "fakeregfile_128x64")]
    if unmerged:
        sys.exit(f"notes: cells without layout in the GDS: {', '.join(unmerged)}")

    lines += ["1. Files", "--------", ""]
    lines += table([
        ("gds/miastko_ilb.gds", "layout, top cell miastko_ilb, standard cells merged"),
        ("lef/miastko_ilb.lef", "abstract, CLASS BLOCK"),
        ("lib/miastko_ilb_MODE_CORNER.lib", "timing model, func and shift at SS, TT and FF"),
        ("netlist/miastko_ilb.v", "netlist without taps, fill and decap"),
        ("netlist/miastko_ilb_physical.v", "netlist with every cell and the supply connections"),
        ("spef/miastko_ilb_CORNER.spef", "parasitics of the routed layout"),
        ("sdc/miastko_ilb_MODE_CORNER.sdc", "stand-alone constraints"),
        ("sdc/margins_MODE_CORNER.tsv", "slack of each port under those constraints"),
        ("scan/miastko_ilb.scandef", "scan chains as a DEF SCANCHAINS section"),
        ("scan/scan_chains.txt", "scan chains as a table, with the shift protocol"),
        ("power/feed_points.toml", "points where the parent grid feeds the top straps"),
        ("signoff_figures.tsv", "slack of the sign-off run on this layout"),
        ("port_loads.tsv", "fan-out behind the ready inputs"),
    ], ("File", "Contents"))
    lines += ["", "The GDS holds no layout for fakeregfile_64x64 and fakeregfile_128x64: the kit",
              "ships none, so those cells are empty and must be filled by the memory's own layout.", ""]

    # --------------------------------------------------------------------------
    # Sign-off figures
    # --------------------------------------------------------------------------

    rows, source = signoff_figures(arguments.signoff, layout_hash)
    lines += ["2. Sign-off slack", "-----------------", ""]
    figures_path = os.path.join(handoff, "signoff_figures.tsv")
    if rows is None:
        lines += [f"None: {source}. The integration read has nothing to compare with.", ""]
        if os.path.exists(figures_path):
            os.remove(figures_path)
    else:
        with open(figures_path, "w") as handle:
            handle.write("mode\tcorner\tsetup_ps\thold_ps\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)
        lines += [f"From {source}. The integration read must find the worst slack of each",
                  "mode and corner within 1 ps of these, and each port's slack within 1 ps of",
                  "sdc/margins_MODE_CORNER.tsv.", ""]
        lines += table(rows, ("Mode", "Corner", "Setup", "Hold"))
        lines.append("")

    # --------------------------------------------------------------------------
    # Timing models
    # --------------------------------------------------------------------------

    lines += ["3. Timing models", "----------------", "",
              "Each model is written in a session of its own, from the netlist, the SPEF of its",
              "corner and sdc/miastko_ilb_MODE_CORNER.sdc without its set_driving_cell lines,",
              "so that no driver is counted into the arcs. A model holds setup and hold of each",
              "input against its clock, clock to output of each output, the clock-tree",
              "insertion of each clock pin (min and max_clock_tree_path), and the minimum",
              "period and pulse width. The func models time each interface against its own",
              "clock with scan_mode, scan_en and scan_clk at 0; the shift models time every",
              "port against scan_clk with scan_mode and scan_en at 1. The crossing bounds",
              "(set_max_delay between clocks) are left out of the models, so a crossing arc is",
              "held to the full clock relation instead.", ""]
    insertion = []
    macro_arcs = []
    loads = {}
    for mode in MODES:
        for corner in CORNERS:
            model = views.read_liberty(os.path.join(handoff, f"lib/miastko_ilb_{mode}_{corner}.lib"))
            text = model["text"]
            voltage = re.search(r"nom_voltage : ([\d.]+);", text).group(1)
            temperature = re.search(r"nom_temperature : ([-\d.]+);", text).group(1)
            for clock in CLOCKS[mode]:
                early = first_value(text, clock, "min_clock_tree_path")
                late = first_value(text, clock, "max_clock_tree_path")
                if early is None or late is None:
                    sys.exit(f"notes: the {mode} {corner} model has no clock-tree arc of {clock}")
                insertion.append((mode, corner, f"{voltage} V, {float(temperature):g} C", clock,
                                  f"{early:.1f}", f"{late:.1f}"))
            if mode == "func":
                loads[corner] = {port: capacitance(text, port) for port in READY_PORTS}
            for row in read_table(os.path.join(arguments.work, f"macro_arcs_{mode}_{corner}.tsv")):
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
    # Constraints and parasitics
    # --------------------------------------------------------------------------

    lines += ["4. Constraints and parasitics", "-----------------------------", "",
              "The committed constraints count each port budget from the clock arrival at one",
              "register of its clock, chosen on the layout. Each SDC here holds that arrival",
              "as a number (the register and its early and late arrival head the file), so",
              "the delays count from the clock edge at the port: input delay plus the late",
              "arrival for -max and the early one for -min, output delay less them. The",
              "arrival differs by corner, so each corner has its own SDC. The SPEF is the",
              "same at every corner, because the kit has one set of extraction rules.", "",
              "The kit's sequential Liberty views give the clock gates' CLK to GCLK arcs a",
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
    lines += ["5. Scan chains", "--------------", ""] + scan[2:header] + [scan[header]] + chains + [""]

    lines += ["6. Ready inputs", "---------------", "",
              "rsp_ready and lnkN_tx_ready each drive one port buffer, which fans out to",
              "the enables of the registers counted below. The pin capacitance, wire",
              "included, comes from the func models.", ""]
    rows = []
    for row in read_table(os.path.join(handoff, "port_loads.tsv")):
        port = row["port"]
        rows.append((port, row["first_cell"], row["first_cell_fanout"], row["registers"],
                     *[f"{loads[corner][port]:.2f}" for corner in CORNERS]))
    lines += table(rows, ("Port", "Buffer", "Buffer fan-out", "Registers", "SS", "TT", "FF"))
    lines.append("")

    points = views.read_feed_points(os.path.join(handoff, "power/feed_points.toml"))
    layer = sorted({spot[0] for spots in points.values() for spot in spots})
    if len(layer) != 1:
        sys.exit(f"notes: feed points on the layers {layer}")
    layer = layer[0]
    lef = views.read_lef(os.path.join(handoff, "lef/miastko_ilb.lef"), "miastko_ilb")
    above = [name for name in lef["obstructions"] if re.fullmatch(r"M\d+", name) and int(name[1:]) > int(layer[1:])]
    blocked = {net: sum(1 for _, x, y in spots
                        if any(views.inside((x, y), rect) for name in above for rect in lef["obstructions"][name]))
               for net, spots in points.items()}
    lines += ["7. Supply feed points", "---------------------", "",
              f"The parent grid feeds the block's {layer} straps at the points of",
              "power/feed_points.toml, generated by flow/power_sources.tcl on this routed",
              "grid, the same points at which sign-off analyses IR drop. A point under an",
              f"obstruction of the abstract above {layer} can't be reached from above.", ""]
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
