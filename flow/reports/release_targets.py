#!/usr/bin/env python3
# ==============================================================================
# release_targets.py    release 2.1 targets against layout r6's figures
# ==============================================================================
"""Usage: release_targets.py RUN_950 RUN_850 IDLE_950 IDLE_850 CLOCK_REPORT [TARGETS]

Each RUN is the folder of a whole sign-off run and each IDLE that of the
idle power run of the same speed grade. CLOCK_REPORT is the clock-tree report
of the routed layout. TARGETS defaults to release_targets.txt beside this
script. make release-targets runs it.
"""

import json
import os
import re
import sys

from power_split import SplitError, read_figures

GRADES  = {"950": 1000.0 / 950.0, "850": 1000.0 / 850.0}
CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}

FUNCTIONAL_CLOCKS = ("core_clk", "phy0_clk", "phy1_clk", "ring_clk")
PERIOD_TOLERANCE  = 0.001

FIGURES = {
    "cell_power_mw":      ("standard-cell power at full load", "mW"),
    "idle_cell_power_mw": ("idle standard-cell power", "mW"),
    "idle_share_percent": ("idle share of full load", "%"),
    "port_skew_ps":       ("port registers from domain mean", "ps"),
    "shift_hold_ff_ps":   ("shift hold at FF", "ps"),
    "register_spread_ps": ("register spread at SS", "ps"),
    "skew_ps":            ("skew with macro pins at SS", "ps"),
    "insertion_ps":       ("insertion at SS", "ps"),
    "mean_difference_ps": ("mean arrival from release 1.2's", "ps"),
    "macro_lead_ps":      ("macro clock lead at SS", "ps"),
}
RUN_FIGURES  = ("cell_power_mw", "idle_cell_power_mw", "idle_share_percent", "port_skew_ps", "shift_hold_ff_ps")
TREE_TARGETS = ("register_spread_ps", "skew_ps", "insertion_ps", "macro_lead_ps")
REQUIRED_TARGETS = [(figure, grade) for figure in RUN_FIGURES for grade in GRADES] + \
                   [(figure, "core_clk") for figure in TREE_TARGETS if figure != "macro_lead_ps"] + \
                   [("mean_difference_ps", corner) for corner in CORNERS]

PORT_SKEW_ITEM = re.compile(r"port_skew/(\w+)/(SS|TT|FF)/(\w+)$")
PORT_SKEW_TEXT = re.compile(r"([0-9.eE+-]+) ns \(at most [0-9.]+\), (\S+) at [0-9.]+, mean [0-9.]+; "
                            r"\d+ of \d+ port registers over$")
SIGNOFF_PERIOD = re.compile(r"signs it off at ([0-9.]+) ns$")
POWER_TEST     = re.compile(r" on the run test=(\w+)")


class TargetError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TargetError(f"{where}: '{text}' is no number")


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

def read_targets(path):
    """Rows of figure, scope, r6 text, low and high bound (None or float)."""
    try:
        handle = open(path)
    except OSError as error:
        raise TargetError(f"cannot open {path}: {error.strerror}")
    rows = []
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 6:
                raise TargetError(f"{where}: unparsed line")
            figure, scope, r6_text, low_text, high_text = fields[:5]
            if figure not in FIGURES:
                raise TargetError(f"{where}: unknown figure {figure}")
            r6 = number(r6_text, where)
            bounds = []
            for text in (low_text, high_text):
                bounds.append(None if text == "-" else r6 if text == "r6" else number(text, where))
            if (figure, scope) in [(row["figure"], row["scope"]) for row in rows]:
                raise TargetError(f"{where}: a second target for {figure} {scope}")
            rows.append({"figure": figure, "scope": scope, "r6": r6, "r6_text": r6_text,
                         "low": bounds[0], "high": bounds[1], "low_text": low_text, "high_text": high_text})
    present = {(row["figure"], row["scope"]) for row in rows}
    for figure, scope in REQUIRED_TARGETS:
        if (figure, scope) not in present:
            raise TargetError(f"{path} has no target for {figure} {scope}")
    return rows


def target_text(row, unit=""):
    low, high = row["low_text"], row["high_text"]
    unit = f" {unit}" if unit else ""
    if low == "-" and high == "-":
        return "none"
    if low == "-":
        return "at most r6's" if high == "r6" else f"at most {high}{unit}"
    if high == "-":
        return "at least r6's" if low == "r6" else f"at least {low}{unit}"
    return f"{low} to {high}{unit}"


# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

def read_report(folder):
    """A run's report.json, once the power split's reader has checked its figures."""
    path = os.path.join(folder, "report.json")
    try:
        read_figures(path)
    except SplitError as error:
        raise TargetError(str(error))
    with open(path) as handle:
        report = json.load(handle)
    if not isinstance(report.get("checks"), dict):
        raise TargetError(f"{path} has no checks")
    return path, report


def report_figure(path, report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise TargetError(f"{path} has no figure {name}")
    return float(value)


def items(path, report, check):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        raise TargetError(f"{path} has no check {check}")
    found = {}
    for item in entry["items"]:
        if not isinstance(item, dict) or not isinstance(item.get("name"), str) or \
                not isinstance(item.get("text"), str):
            raise TargetError(f"{path}: an item of check {check} has no name or text")
        found[item["name"]] = item["text"]
    return found


def item(path, found, check, name):
    if name not in found:
        raise TargetError(f"{path} has no item {name} in check {check}")
    return found[name]


def cell_power(path, report, grade, test):
    """Standard-cell power of a run, after checking its workload and period."""
    power_items = items(path, report, "power")
    match = POWER_TEST.search(item(path, power_items, "power", "total"))
    if not match:
        raise TargetError(f"{path}: unparsed text of item total in check power")
    if match.group(1) != test:
        raise TargetError(f"{path} is a run of test={match.group(1)}, not of test={test}")
    match = SIGNOFF_PERIOD.search(item(path, power_items, "power", "period/core_clk"))
    if not match:
        raise TargetError(f"{path}: unparsed text of item period/core_clk in check power")
    if abs(float(match.group(1)) - GRADES[grade]) > PERIOD_TOLERANCE:
        raise TargetError(f"{path} signs core_clk off at {match.group(1)} ns, not at the {grade} MHz grade's "
                          f"{GRADES[grade]:.4f} ns")
    return report_figure(path, report, "power_mw") - report_figure(path, report, "macro_power_mw")


def port_skew(path, report):
    """Worst functional port register offset from its domain's mean, in ps."""
    clock_items = items(path, report, "clocks")
    offsets = {}
    for name, text in clock_items.items():
        if not name.startswith("port_skew/"):
            continue
        match = PORT_SKEW_ITEM.match(name)
        text_match = PORT_SKEW_TEXT.match(text)
        if not match or not text_match:
            raise TargetError(f"{path}: unparsed item {name} of check clocks: {text}")
        if match.group(1) == "func":
            offsets[name] = (number(text_match.group(1), f"{path} {name}") * 1e3, text_match.group(2))
    for corner in CORNERS.values():
        for clock in FUNCTIONAL_CLOCKS:
            item(path, offsets, "clocks", f"port_skew/func/{corner}/{clock}")
    name = max(offsets, key=lambda key: offsets[key][0])
    return offsets[name][0], f"{name}, {offsets[name][1]}"


def run_figures(grade, run_folder, idle_folder):
    full_path, full = read_report(run_folder)
    idle_path, idle = read_report(idle_folder)
    if full.get("name") != idle.get("name"):
        raise TargetError(f"{full_path} is of {full.get('name')} and {idle_path} of {idle.get('name')}")
    full_power = cell_power(full_path, full, grade, "workload")
    idle_power = cell_power(idle_path, idle, grade, "idle")
    if full_power <= 0.0 or idle_power <= 0.0:
        raise TargetError(f"{full_path} or {idle_path} gives no standard-cell power")
    skew, worst = port_skew(full_path, full)
    return {
        "cell_power_mw":      (full_power, ""),
        "idle_cell_power_mw": (idle_power, ""),
        "idle_share_percent": (100.0 * idle_power / full_power, ""),
        "port_skew_ps":       (skew, worst),
        "shift_hold_ff_ps":   (report_figure(full_path, full, "hold_slack_shift_FF_ns") * 1e3, ""),
    }


# ------------------------------------------------------------------------------
# Clock-tree report
# ------------------------------------------------------------------------------

VALUE = r"[-+]?[0-9]+\.[0-9]"
REPORT_LINES = [
    ("title",          re.compile(r"Clock tree of \S+ at (\S+), (.+), latencies in ps$")),
    ("latency_head",   re.compile(r"clock +corner +registers +macros +earliest +mean +latest +spread +macro lo "
                                  r"+macro hi +skew$")),
    ("latency",        re.compile(rf"(\w+) +(\w+) +\d+ +\d+ +{VALUE} +{VALUE} +{VALUE} +({VALUE}) +(?:{VALUE}|-) "
                                  rf"+(?:{VALUE}|-) +({VALUE})$")),
    ("macro_head",     re.compile(r"macro clock pin at (\w+) +clock +arrival +registers +lead$")),
    ("macro",          re.compile(rf"(\S+/\w+) +(\w+) +{VALUE} +{VALUE} +({VALUE})$")),
    ("insertion_head", re.compile(r"clock +insertion \(ps\) +limit$")),
    ("insertion",      re.compile(rf"(\w+) +({VALUE}) +\d+$")),
    ("mean_head",      re.compile(r"clock +corner +mean +release 1\.2 +difference +limit$")),
    ("mean",           re.compile(rf"(\w+) +(\w+) +{VALUE} +{VALUE} +({VALUE}) +\d+$")),
    ("limit_failure",  re.compile(r"FAIL .+$")),
    ("limits",         re.compile(r"clock tree: (PASS|FAIL)(?: \(.+\))?$")),
    ("miss",           re.compile(r"MISS .+$")),
    ("release",        re.compile(r"release targets: (PASS|FAIL) \(.+\)$")),
]
ROWS_AFTER = {"latency": "latency_head", "macro": "macro_head", "insertion": "insertion_head", "mean": "mean_head"}


def read_clock_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TargetError(f"cannot open {path}: {error.strerror}")
    tree = {"spread": {}, "skew": {}, "lead": {}, "insertion": {}, "mean_difference": {}}
    section = None
    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            section = None
            continue
        for kind, pattern in REPORT_LINES:
            match = pattern.match(line)
            if match and ROWS_AFTER.get(kind, section) == section:
                break
        else:
            raise TargetError(f"{path}:{line_number}: unparsed line '{line}'")
        if kind.endswith("_head") or kind == "title":
            section = kind
        if kind == "title":
            if not match.group(1).startswith("6_") or match.group(2) != "extracted":
                raise TargetError(f"{path} is a report of stage {match.group(1)} with {match.group(2)} "
                                  f"parasitics, not of the routed and extracted layout")
            tree["stage"] = match.group(1)
        elif kind == "latency" and match.group(2) == "slow":
            tree["spread"][match.group(1)] = match.group(3)
            tree["skew"][match.group(1)] = match.group(4)
        elif kind == "macro_head" and match.group(1) != "slow":
            raise TargetError(f"{path}:{line_number}: macro clock pins at {match.group(1)}, not at slow")
        elif kind == "macro":
            tree["lead"][match.group(1)] = match.group(3)
        elif kind == "insertion":
            tree["insertion"][match.group(1)] = match.group(2)
        elif kind == "mean":
            tree["mean_difference"][match.group(2)] = match.group(3)
        elif kind in ("limits", "release"):
            tree[kind] = match.group(1)
    for key in ("stage", "limits", "release"):
        if key not in tree:
            raise TargetError(f"{path} has no {'title' if key == 'stage' else key + ' verdict'}")
    for key in ("lead", "mean_difference"):
        if not tree[key]:
            raise TargetError(f"{path} has no {key.replace('_', ' ')} table")
    return tree


TREE_TABLES = {"register_spread_ps": "spread", "skew_ps": "skew", "insertion_ps": "insertion",
               "mean_difference_ps": "mean_difference", "macro_lead_ps": "lead"}


def tree_figure(path, tree, row):
    table = tree[TREE_TABLES[row["figure"]]]
    if row["scope"] not in table:
        raise TargetError(f"{path} has no {FIGURES[row['figure']][0]} of {row['scope']}")
    return float(table[row["scope"]]), ""


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(rows, runs, tree, clock_path):
    """Each row with its measured figure and whether it meets its target."""
    results = []
    for row in rows:
        if row["figure"] in RUN_FIGURES:
            if row["scope"] not in runs:
                raise TargetError(f"no speed grade {row['scope']} for {row['figure']}")
            value, note = runs[row["scope"]][row["figure"]]
        else:
            value, note = tree_figure(clock_path, tree, row)
        value = round(value, decimals(row["r6_text"]))
        met = (row["low"] is None or value >= row["low"]) and (row["high"] is None or value <= row["high"])
        results.append(dict(row, value=value, note=note, met=met))
    named = {row["scope"] for row in rows if row["figure"] == "macro_lead_ps"}
    for pin in tree["lead"]:
        if pin not in named:
            raise TargetError(f"no lead target for macro clock pin {pin} of {clock_path}")
    return results


def scope_text(figure, scope):
    if figure in RUN_FIGURES:
        return f"{scope} MHz"
    return CORNERS.get(scope, scope)


def render(results):
    """Table lines, with the macro leads of one common target on one line."""
    cells = []
    grouped = {}
    for result in results:
        places = decimals(result["r6_text"])
        label, unit = FIGURES[result["figure"]]
        if result["figure"] == "macro_lead_ps" and "r6" not in (result["low_text"], result["high_text"]):
            target = target_text(result)
            if target not in grouped:
                grouped[target] = []
                cells.append(target)
            grouped[target].append(result)
            continue
        cells.append([f"{label} ({unit})", scope_text(result["figure"], result["scope"]), result["r6_text"],
                      f"{result['value']:.{places}f}", target_text(result), "pass" if result["met"] else "FAIL"])
    for number, entry in enumerate(cells):
        if isinstance(entry, str):
            members = grouped[entry]
            places = max(decimals(member["r6_text"]) for member in members)
            r6 = [member["r6"] for member in members]
            values = [member["value"] for member in members]
            label, unit = FIGURES["macro_lead_ps"]
            cells[number] = [f"{label} ({unit})", f"{len(members)} other pins",
                             f"{min(r6):.{places}f} to {max(r6):.{places}f}",
                             f"{min(values):.{places}f} to {max(values):.{places}f}", entry,
                             "pass" if all(member["met"] for member in members) else "FAIL"]
    lines = [f"{'figure':<42} {'scope':<40} {'r6':>14} {'measured':>14}  {'target':<14} result"]
    for label, scope, r6, value, target, result in cells:
        lines.append(f"{label:<42} {scope:<40} {r6:>14} {value:>14}  {target:<14} {result}")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(run_950, run_850, idle_950, idle_850, clock_path, targets_path):
    try:
        rows = read_targets(targets_path)
        runs = {"950": run_figures("950", run_950, idle_950), "850": run_figures("850", run_850, idle_850)}
        tree = read_clock_report(clock_path)
        results = compare(rows, runs, tree, clock_path)
    except TargetError as error:
        print(f"release-targets FAIL: {error}")
        return 2

    misses = [result for result in results if not result["met"]]
    tree_misses = [result for result in misses if result["figure"] in TREE_TARGETS]
    if (tree["release"] == "PASS") != (not tree_misses):
        print(f"release-targets FAIL: the release verdict of {clock_path} ({tree['release']}) disagrees with "
              f"its figures against {targets_path}, so the report was written against other targets")
        return 2

    print(f"Release 2.1 targets of miastko_ilb against layout r6 ({tree['stage']} clock tree)")
    print("")
    print("\n".join(render(results)))
    print("")
    for miss in misses:
        label, unit = FIGURES[miss["figure"]]
        note = f" ({miss['note']})" if miss["note"] else ""
        value = f"{miss['value']:.{decimals(miss['r6_text'])}f}"
        print(f"MISS {label}, {scope_text(miss['figure'], miss['scope'])}, {value} {unit}{note}, "
              f"target {target_text(miss, unit)}")
    if misses:
        names = [f"{FIGURES[miss['figure']][0]} ({scope_text(miss['figure'], miss['scope'])})" for miss in misses]
        print(f"release targets: FAIL ({', '.join(names)})")
        return 1
    print("release targets: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    targets = sys.argv[6] if len(sys.argv) == 7 else os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                 "release_targets.txt")
    sys.exit(main(*sys.argv[1:6], targets))
