#!/usr/bin/env python3
# ==============================================================================
# integration_read.py    reads the hand-off views as integration would
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 1.0
PERIOD_TOLERANCE_PS = 0.01
GRID_UM = 0.001
SESSION_SECONDS = 1800

# The kit's clock gates pass no edge while ENA or SE is held at 1, which the
# timer reads from this condition; the copies leave it out.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


class Read:
    def __init__(self):
        self.failures = []

    def check(self, name, faults, passed):
        if faults:
            self.failures.append(name)
            print(f"FAIL  {name}")
            for fault in faults[:12]:
                print(f"      {fault}")
            if len(faults) > 12:
                print(f"      and {len(faults) - 12} more")
        else:
            print(f"pass  {name}: {passed}")


def libraries(platform, corner, copies):
    """The kit's Liberty of a corner, the sequential views from copies, and the register files."""
    nldm = os.path.join(platform, "lib/NLDM")
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        found += [os.path.join(nldm, f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz"),
                  os.path.join(nldm, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"),
                  os.path.join(nldm, f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz"),
                  os.path.join(copies, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"),
                  os.path.join(nldm, f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")]
    return found + [os.path.join(nldm, f"{macro}.lib") for macro in ("fakeregfile_64x64", "fakeregfile_128x64")]


def copy_sequential_views(platform, copies):
    os.makedirs(copies, exist_ok=True)
    for corner in CORNERS:
        for vt in ("RVT", "LVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            text = views.read_text(os.path.join(platform, "lib/NLDM", name))
            if GATE_CONDITION not in text:
                raise views.ViewError(f"{name} no longer holds the clock gates' condition")
            with open(os.path.join(copies, name), "w") as handle:
                handle.write("\n".join(line for line in text.split("\n") if line.strip() != GATE_CONDITION))


def run(command, environment, log):
    """Runs a tool session; its status, or None on a time-out."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return None


# ------------------------------------------------------------------------------
# Outline and pins: abstract against layout
# ------------------------------------------------------------------------------

def edge_of(rect, size):
    width, height = size
    edges = [name for name, on in (("west", abs(rect[0]) < GRID_UM), ("east", abs(rect[2] - width) < GRID_UM),
                                   ("south", abs(rect[1]) < GRID_UM), ("north", abs(rect[3] - height) < GRID_UM)) if on]
    return edges[0] if len(edges) == 1 else None


def same_rect(first, second):
    return all(abs(a - b) < GRID_UM for a, b in zip(first, second))


def outline_and_pins(read, lef, gds):
    faults = []
    if lef["class"] != "BLOCK":
        faults.append(f"abstract class {lef['class']}, not BLOCK")
    if gds["tops"] != ["miastko_ilb"]:
        faults.append(f"layout top cells {gds['tops']}, not miastko_ilb alone")
    outline = (lef["origin"][0], lef["origin"][1], lef["origin"][0] + lef["size"][0], lef["origin"][1] + lef["size"][1])
    if gds["outline"] is None or not same_rect(outline, gds["outline"]):
        faults.append(f"abstract outline {outline}, layout outline {gds['outline']}")

    labels = {}
    for text, layer, x, y in gds["labels"]:
        labels.setdefault(text, []).append((layer, x, y))
    edges = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes in the abstract")
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, lef["size"])
        if edge is None:
            faults.append(f"{name}: on no single edge of the abstract, at {rect}")
        edges.setdefault((edge, layer), 0)
        edges[(edge, layer)] += 1
        placed = [label for label in labels.get(name, []) if label[0] == layer and views.inside(label[1:], rect)]
        if len(placed) != 1:
            seen = ", ".join(f"{label[0]} ({label[1]:.3f}, {label[2]:.3f})" for label in labels.get(name, [])) or "none"
            faults.append(f"{name}: abstract {layer} {rect}, layout labels {seen}")
        elif not any(same_rect(rect, shape) for shape in gds["pins"].get(layer, [])):
            faults.append(f"{name}: no {layer} pin shape in the layout at {rect}")
    for text in sorted(set(labels) - set(lef["pins"])):
        faults.append(f"{text}: labelled in the layout, not a pin of the abstract")

    supplies = 0
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{name}: no {use} pin in the abstract")
            continue
        supplies += len(pin["shapes"])
        for layer, rect in pin["shapes"]:
            if not any(same_rect(rect, shape) for shape in gds["pins"].get(layer, [])):
                faults.append(f"{name}: no {layer} pin shape in the layout at {rect}")
        if not any(label[0] == pin["shapes"][0][0] and any(views.inside(label[1:], rect) for _, rect in pin["shapes"])
                   for label in labels.get(name, [])):
            faults.append(f"{name}: no layout label on its straps")
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items(), key=str))
    read.check("outline and pins, abstract against layout", faults,
               f"{lef['size'][0]} x {lef['size'][1]} um, {sum(edges.values())} signal pins ({summary}), "
               f"{supplies} supply straps")


# ------------------------------------------------------------------------------
# Ports and directions: models, netlists and abstract
# ------------------------------------------------------------------------------

def ports(read, handoff, lef, grades):
    faults = []
    reference = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    def compare(label, found, expected):
        for name in sorted(set(expected) - set(found)):
            faults.append(f"{label}: lacks {name}")
        for name in sorted(set(found) - set(expected)):
            faults.append(f"{label}: has {name}, which the abstract lacks")
        for name in sorted(set(found) & set(expected)):
            if found[name] != expected[name]:
                faults.append(f"{label}: {name} is {found[name]}, the abstract says {expected[name]}")

    models = {}
    for grade in grades:
        for mode in MODES:
            for corner in CORNERS:
                name = f"grade_{grade}/lib/miastko_ilb_{mode}_{corner}.lib"
                model = views.read_liberty(os.path.join(handoff, name))
                if model["cells"] != ["miastko_ilb"]:
                    faults.append(f"{name}: cells {model['cells']}")
                if model["library"] in models:
                    faults.append(f"{name}: library {model['library']}, as in {models[model['library']]}")
                models[model["library"]] = name
                compare(name, model["ports"], reference)
    compare("miastko_ilb.v", views.read_verilog_ports(os.path.join(handoff, "netlist/miastko_ilb.v"), "miastko_ilb"),
            reference)
    compare("miastko_ilb_physical.v",
            views.read_verilog_ports(os.path.join(handoff, "netlist/miastko_ilb_physical.v"), "miastko_ilb"),
            {**reference, **supplies})
    read.check("ports and directions, models and netlists against the abstract", faults,
               f"{len(reference)} signal ports in {len(models)} models and 2 netlists, "
               f"supplies {', '.join(sorted(supplies))}")


# ------------------------------------------------------------------------------
# Scan chains: scan DEF, table and netlist
# ------------------------------------------------------------------------------

def scan(read, handoff, lef):
    faults = []
    definition = views.read_text(os.path.join(handoff, "scan/miastko_ilb.scandef"))
    chains = {}
    for chain in re.finditer(r"^\s*- (\S+)\s*$(.*?);\s*$", definition, re.M | re.S):
        body = chain.group(2)
        start = re.search(r"\+ START PIN (\S+)", body)
        stop = re.search(r"\+ STOP PIN (\S+)", body)
        ordered = re.search(r"\+ ORDERED\s+(.*?)\s+\+ STOP", body, re.S)
        if not (start and stop and ordered):
            faults.append(f"scan DEF: {chain.group(1)} lacks START PIN, ORDERED or STOP PIN")
            continue
        flops = [name.replace("\\", "") for name in ordered.group(1).split()]
        chains[chain.group(1)] = (start.group(1), stop.group(1), flops)

    table = views.read_text(os.path.join(handoff, "scan/scan_chains.txt"))
    listed = {}
    for block in re.finditer(r"^chain (\d+), (\S+) to (\S+)\n((?:\s+\d+\s+\S+\n?)+)", table, re.M):
        listed[f"chain{block.group(1)}"] = (block.group(2), block.group(3),
                                            [line.split()[1] for line in block.group(4).splitlines() if line.strip()])

    netlist = views.read_text(os.path.join(handoff, "netlist/miastko_ilb.v"))
    scan_flops = set(re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", netlist, re.M))
    seen = set()
    for name, (start, stop, flops) in sorted(chains.items()):
        if listed.get(name) != (start, stop, flops):
            faults.append(f"{name}: the scan DEF and the table differ")
        for port, direction in ((start, "input"), (stop, "output")):
            if lef["pins"].get(port, {}).get("direction") != direction:
                faults.append(f"{name}: {port} is no {direction} pin of the abstract")
        for flop in flops:
            if flop not in scan_flops:
                faults.append(f"{name}: {flop} is no scan flop of the netlist")
            if flop in seen:
                faults.append(f"{name}: {flop} is on two chains")
            seen.add(flop)
    for name in sorted(set(listed) - set(chains)):
        faults.append(f"{name}: in the table, not in the scan DEF")
    scan_inputs = [name for name in lef["pins"] if name.startswith("scan_in[")]
    if len(chains) != len(scan_inputs):
        faults.append(f"{len(chains)} chains in the scan DEF for {len(scan_inputs)} scan inputs")
    if scan_flops - seen:
        faults.append(f"{len(scan_flops - seen)} scan flops of the netlist are on no chain")
    read.check("scan chains, scan DEF against table and netlist", faults,
               f"{len(chains)} chains, {len(seen)} of {len(scan_flops)} scan flops of the netlist")


# ------------------------------------------------------------------------------
# Constraints in fresh timing sessions
# ------------------------------------------------------------------------------

def read_table(path):
    rows = {}
    for line in views.read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        rows[(fields[0], fields[1])] = fields[2:]
    return rows


def slack(value):
    number = float(value)
    return None if abs(number) > 1e20 else number


def session(handoff, platform, work, grade, mode, corner):
    stem = os.path.join(work, f"grade_{grade}", f"timing_{mode}_{corner}")
    os.makedirs(os.path.dirname(stem), exist_ok=True)
    folder = os.path.join(handoff, f"grade_{grade}")
    environment = {
        "READ_LIBS": " ".join(libraries(platform, corner, os.path.join(work, "lib"))),
        "READ_NETLIST": os.path.join(handoff, "netlist/miastko_ilb.v"),
        "READ_SPEF": os.path.join(handoff, f"spef/miastko_ilb_{corner}.spef"),
        "READ_SDC": os.path.join(folder, f"sdc/miastko_ilb_{mode}_{corner}.sdc"),
        "READ_MARGINS": stem + ".tsv",
    }
    status = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "read_timing.tcl")],
                 environment, stem + ".log")
    return grade, mode, corner, status, stem


def judge_session(handoff, signoff, result):
    """Faults of one session, and its worst slack, or None where it gave none."""
    grade, mode, corner, status, stem = result
    label = f"{grade} {mode} {corner}"
    if status != 0:
        return [f"{label}: the session ended with status {status}, see {stem}.log"], None
    log = views.read_text(stem + ".log")
    between = re.search(r"^views: begin$(.*?)^views: end$", log, re.M | re.S)
    if not between:
        return [f"{label}: the session did not reach the end of reading, see {stem}.log"], None
    faults = [f"{label}: {line.strip()}" for line in between.group(1).strip().splitlines()]
    worst = {}
    for side in ("max", "min"):
        found = re.search(rf"^worst slack {side} (\S+)", log, re.M)
        worst[side] = float(found.group(1)) if found else None
    expected = signoff.get((mode, corner)) if signoff else None
    for index, side, name in ((0, "max", "setup"), (1, "min", "hold")):
        if worst[side] is None:
            faults.append(f"{label}: no worst {name} slack")
        elif expected and abs(worst[side] - float(expected[index])) > TOLERANCE_PS:
            faults.append(f"{label}: worst {name} {worst[side]:.3f} ps, sign-off {float(expected[index]):.3f} ps")
    margins = read_table(os.path.join(handoff, f"grade_{grade}/sdc/margins_{mode}_{corner}.tsv"))
    found = {}
    for line in views.read_text(stem + ".tsv").splitlines():
        name, setup, hold = line.split("\t")
        found[name] = (slack(setup), slack(hold))
    for (port, direction), figures in margins.items():
        if port not in found:
            faults.append(f"{label}: {port} has no slack in the session")
            continue
        for index, name in ((0, "setup"), (1, "hold")):
            wanted = None if figures[index] == "-" else float(figures[index])
            seen = found[port][index]
            if (wanted is None) != (seen is None) or (wanted is not None and abs(wanted - seen) > TOLERANCE_PS):
                shown = [f"{value:.3f} ps" if value is not None else "unconstrained" for value in (seen, wanted)]
                faults.append(f"{label}: {port} {name} {shown[0]}, referenced budget gave {shown[1]}")
    if worst["max"] is None or worst["min"] is None:
        return faults, None
    return faults, (mode, corner, worst["max"], worst["min"], expected, len(margins))


def constraints(read, handoff, grade, results):
    """Each session of a grade against its sign-off figures, and its slack against zero."""
    figures_path = os.path.join(handoff, f"grade_{grade}/signoff_figures.tsv")
    signoff = read_table(figures_path) if os.path.exists(figures_path) else None
    faults = [] if signoff else [f"{grade}: no sign-off figures of this grade in the views"]
    rows = []
    for result in results:
        found, row = judge_session(handoff, signoff, result)
        faults += found
        if row:
            rows.append(row)
    missed = [] if len(rows) == len(results) else [f"{grade}: {len(results) - len(rows)} sessions gave no worst slack"]
    for mode, corner, setup, hold, expected, count in rows:
        reference = (f"(sign-off {float(expected[0]):9.3f})", f"(sign-off {float(expected[1]):8.3f})") if expected \
            else ("(no sign-off)", "(no sign-off)")
        print(f"      {grade} {mode:5s} {corner}  setup {setup:9.3f} {reference[0]}  "
              f"hold {hold:8.3f} {reference[1]}  {count} ports")
        for name, value in (("setup", setup), ("hold", hold)):
            if value < 0:
                missed.append(f"{grade} {mode} {corner}: worst {name} slack {value:.3f} ps, timing not met")
    read.check(f"{grade} MHz: constraints in fresh timing sessions", faults,
               f"{len(rows)} sessions read clean, worst slack and every port within {TOLERANCE_PS} ps of sign-off")
    read.check(f"{grade} MHz: slack in every session", missed,
               f"no negative worst setup or hold slack in {len(rows)} sessions")


def core_period(read, handoff, grade, period):
    """The func constraints of a grade clock core_clk at that grade's period."""
    faults = []
    found = []
    for corner in CORNERS:
        name = f"grade_{grade}/sdc/miastko_ilb_func_{corner}.sdc"
        clock = re.search(r"^create_clock -name core_clk -period ([\d.]+)",
                          views.read_text(os.path.join(handoff, name)), re.M)
        if not clock:
            faults.append(f"grade_{grade}: {name} defines no core_clk")
        elif abs(float(clock.group(1)) - period) > PERIOD_TOLERANCE_PS:
            faults.append(f"grade_{grade}: core_clk period {float(clock.group(1)):.3f} ps in {name}, "
                          f"{period:.2f} ps at {grade} MHz")
        else:
            found.append(corner)
    read.check(f"{grade} MHz: core period of the func constraints", faults,
               f"core_clk at {period:.2f} ps at {', '.join(found)}")


# ------------------------------------------------------------------------------
# Parent session
# ------------------------------------------------------------------------------

PARENT = """module parent (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;
  wire launch_n;
  wire response;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock), .D(data_in), .QN(launch_n));
  miastko_ilb bridge (.core_clk(clock), .req_valid(launch_n), .rsp_valid(response));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock), .D(response), .QN(data_out));
endmodule
"""


def parent(read, handoff, platform, work, grade, period):
    folder = os.path.join(work, f"grade_{grade}")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(work, "parent.v")
    with open(netlist, "w") as handle:
        handle.write(PARENT)
    lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef"),
            os.path.join(platform, "lef/asap7sc7p5t_28_R_1x_220121a.lef"),
            os.path.join(handoff, "lef/miastko_ilb.lef")]
    nldm = os.path.join(platform, "lib/NLDM")
    libs = [os.path.join(nldm, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            os.path.join(work, "lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
            os.path.join(handoff, f"grade_{grade}/lib/miastko_ilb_func_SS.lib")]
    log = os.path.join(folder, "parent.log")
    status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "parent.tcl")],
                 {"PARENT_LEFS": " ".join(lefs), "PARENT_LIBS": " ".join(libs), "PARENT_NETLIST": netlist,
                  "PARENT_CORE_PERIOD_PS": f"{period:.2f}"}, log)
    name = f"{grade} MHz: parent session, block from its abstract and func SS model"
    faults = []
    if status != 0:
        read.check(name, [f"openroad ended with status {status}, see {log}"], "")
        return
    text = views.read_text(log)
    if not re.search(r"^bridge master: miastko_ilb BLOCK from", text, re.M):
        faults.append("the bridge instance does not take the abstract's BLOCK master")
    reports = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    wanted = (("launch", "bridge", "max"), ("bridge", "capture", "max"), ("launch", "bridge", "min"),
              ("bridge", "capture", "min"))
    slacks = []
    for (start, end, side), report in zip(wanted, reports + [""] * (4 - len(reports))):
        first = report.split("\n", 1)[0]
        endpoint = re.search(r"^Endpoint: (\S+)", report, re.M)
        figure = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", report, re.M)
        through = re.search(r"\bbridge/(req_valid|rsp_valid) \(miastko_ilb\)", report)
        if not first.startswith(start) or not endpoint or not endpoint.group(1).startswith(end) \
                or not figure or not through:
            faults.append(f"no {side} path from {start} to {end} through a port of the bridge, see {log}")
            continue
        slacks.append(f"{start} to {end} {side} {float(figure.group(1)):+.1f} ps")
    read.check(name, faults, f"core_clk {period:.2f} ps, " + ", ".join(slacks))


# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--grade", action="append", required=True, help="speed grade in MHz, one a grade to read")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    os.makedirs(arguments.work, exist_ok=True)
    read = Read()
    print(f"Integration read of {handoff}, grades {' and '.join(arguments.grade)} MHz")

    try:
        # The grade's name gives the parent its core period, to 0.01 ps.
        periods = {grade: round(1e6 / float(grade), 2) for grade in arguments.grade}
        for grade in arguments.grade:
            if not os.path.isdir(os.path.join(handoff, f"grade_{grade}")):
                raise views.ViewError(f"no folder grade_{grade} in {handoff}")
        copy_sequential_views(arguments.platform, os.path.join(arguments.work, "lib"))
        lef = views.read_lef(os.path.join(handoff, "lef/miastko_ilb.lef"), "miastko_ilb")
        gds = views.read_gds(os.path.join(handoff, "gds/miastko_ilb.gds"),
                             views.layer_map(os.path.join(arguments.platform, "KLayout/asap7.lyt")))
        outline_and_pins(read, lef, gds)
        ports(read, handoff, lef, arguments.grade)
        scan(read, handoff, lef)

        # Every grade's sessions share one pool.
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda key: session(handoff, arguments.platform, arguments.work, *key),
                                    [(grade, mode, corner) for grade in arguments.grade
                                     for mode in MODES for corner in CORNERS]))
        for grade in arguments.grade:
            print(f"{grade} MHz grade, grade_{grade}")
            core_period(read, handoff, grade, periods[grade])
            constraints(read, handoff, grade, [result for result in results if result[0] == grade])
            parent(read, handoff, arguments.platform, arguments.work, grade, periods[grade])
    except (views.ViewError, OSError, ValueError, KeyError, IndexError) as error:
        read.failures.append("reading")
        print(f"FAIL  reading the views: {error}")

    if read.failures:
        print(f"INTEGRATION READ FAIL  {len(read.failures)} of the checks failed: {', '.join(read.failures)}")
        sys.exit(1)
    print("INTEGRATION READ PASS")


if __name__ == "__main__":
    main()
