# miastko-ilb

miastko-ilb is the multi-link interleave bridge between a server compute die's
mesh stop and four die-to-die links. Requests from the mesh stop are hashed by
address to one of the four links, tracked per ID, sent to the link's PHY
adapter as 64-bit flits, and the responses of every ID are returned in issue
order, at one request and one 128-bit response beat per core cycle
(108.8 Gb/s each way at 850 MHz). The block is one flat level, `miastko_ilb`,
in ASAP7: ten SRAM macros, five clocks (core_clk 850 MHz, phy0_clk and
phy1_clk 1 GHz, ring_clk and scan_clk 100 MHz) and two modes (func, shift).

<img src="doc/floorplan.png" alt="Floorplan of miastko_ilb" width="600">

The floorplan of layout r5, whose cells and places release 1.1's layout r5e
keeps exactly, drawn by `make floorplan-picture` with routing left out. Each
unit's cells have a colour of their own, and a cell that synthesis or repair
named takes the unit of most of the cells that it connects to. The request
and response ports are on the north edge, the two count macros of the tracker
in the upper middle, each link's two response-buffer macros in one column
above its slice on the south edge, and the ring and scan ports on the west
edge. Each macro is framed, with a black bar on its pin edge. The supply pins
are M7 straps. doc/layout.png shows the routed layout of r5.

| Colour | Unit |
|---|---|
| Red | ingress |
| Mustard | tracker, with the read and write count macros |
| Cyan | order queue |
| Pink | request stages S4 and S5 |
| Olive | merge |
| Grey | ring node |
| Blue, orange, green, purple | links 0 to 3: transmit in the full shade, receive darker, response buffer lighter |
| Black square | clock root gate |

## Targets and results

The table gives every target of the specification with its measured figure.
Unless the run column says otherwise, the figures come from run o6, the whole
recorded sign-off (`make signoff RECORD=1`) of layout r5 from a clean
checkout of commit 6149976 (the Run table in runs/). Timing is sign-off's, on the
extracted layout, the worst of every corner in each mode. The project's own
checks are the scripts named in the last column, run in the same `make
signoff`.

| Target | Limit | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF | >= 0 | +59.4 ps (func, SS) | o6 | signoff slack |
| Hold, func and shift, SS, TT and FF | >= 0 | +1.8 ps (shift, FF) | o6 | signoff slack |
| Hold buffers, share of standard-cell area, by domain pair, macro and scan paths | <= 8% | 2.92% | o6 | flow/reports/hold_buffers.tcl |
| Clock skew within a domain, macro pins included | <= 80 ps | 66.2 ps (core_clk, SS) | o6 | flow/reports/clock_tree.tcl |
| Insertion delay per functional clock, SS | <= 350 ps | 320.3 ps (core_clk) | o6 | flow/reports/clock_tree.tcl |
| Idle standard-cell power against full load | <= 15% | 11.6% (2.09 of 18.04 mW) | o6 | flow/reports/idle_power.tcl |
| SLVT share of cells | <= 35% | 4.0% | o6 | flow/reports/vt_share.tcl |
| Static IR drop per rail, from the feed points | <= 2% | 1.52% (VSS), 1.47% (VDD) | o6 | signoff ir |
| Requests per 1000 core cycles, write phase | >= 1000 | 1000 | o6 | signoff goals |
| Read beats per 1000 core cycles, read phase | >= 1000 | 1000 | o6 | signoff goals |
| Die area, frozen outline | <= 25,317 um2 | 25,316.6 um2 | o6 | signoff goals |
| Utilization at the floorplan | 54% | 53.9% | p2 | flow/floorplan.tcl |
| Placed instances | about 50,000 | 58,753 cells, 4,368 taps, 10 macros | o6 | synthesis run record |
| Scan chains flushed | 8 of 8 | 8 of 8, 18,396 flops, no bit wrong | o6 | tb/scan (make scan-flush-final) |
| Control outputs known after reset | all | all, four-state | o6 | tb/xcheck (make xcheck-final) |
| Routing layers | M1 to M7 | M1 to M7 | o6 | signoff routing |

Full load under the sustained workload is 65.11 mW, 47.07 mW of it in the
ten macros, whose figure rests on their typical-only Liberty views and is an
estimate (the miastko_ilb Specification, section 13.1).

## Status

Run o6 gave `SIGNOFF PASS miastko_ilb: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`, and every project script in
`make signoff` passed, so the design is signed off at every target. runs/signoff.csv
holds its figures, and signoff/pending is empty. Later commits change the
testbench, documents and CI only.

Closed:

* RTL, testbench and reference model: twelve sign-off bench runs pass on the
  RTL and on both netlists, and coverage is 100% of lines and branches. In
  the release run the benches catch 29 of 30 mutants and 20 of 20 in control
  logic. The survivor removes a term of the core gate enable that other terms
  hold in every reachable cycle (the miastko_ilb Design Review, section 2).
* The counterexamples of the two Murphi models (make model) each replay as a
  bench test of their own, and the project's bench checks every order-queue
  index against the queue's 96 entries.
* Floorplan, power grid on M7, scan (eight chains, none crossing a domain),
  one clock tree per domain, hold repair in both modes, routing with no
  overflow and no router violation, GDS.
* Static IR drop, from 3.78% on r4 to 1.52% on r5, by straps on M7 as the
  supply pins, wider M6 straps and an M5 grid over each macro
  (the run record Static IR drop, runs o4p to o5p).
* The hand-off views (`make handoff`) and their integration read
  (`make integration-read`), with the miastko_ilb Integration Notes.
* CI runs in two lanes, about 20 minutes on a loaded build machine
  (the run record CI run time).

Open, and weaknesses found:

* Placed instances are 63,131 with taps, against about 50,000 planned. Depth
  96 is the smallest that the requirements accept, and synthesis keeps every
  register; the run record Synthesis at three order-queue depths gives the
  estimate at each depth.
* Each macro draws 4.7 mW from its typical-only view, above the 3 mW at full
  rate that the requirements give for IR analysis, so the IR figure is
  pessimistic against the requirement.
* The macro grid leaves 11 supply bars of each response-macro column without
  a via, where the two macros abut (the Design Review, DR-21). The IR
  check puts each macro's current at one point and does not see them.
* Hold in shift mode is +1.8 ps at FF on a request data input. A parent that
  times the block flat should expect a few ps less.
* The macro clock pins of the PHY write ports lead their registers by 15 to
  25 ps, not the planned 40. Hold at those pins is met.
* The kit ships no layout for the register-file macros, so their cells in
  the GDS are empty.
* The lock check was not applicable in run o6, whose clone had no locked
  limits beside it; the release run compared them and passed.
* Run o6 sampled DRC on 55 of the die's 273 windows, as sign-off does for a
  die of this size.

## Release

Release 1.0 is commit 1046b69. The release run, `signoff run
signoff/miastko_ilb.toml --release`, in the clean clone of run o6 with the
locked limits beside it, gave `SIGNOFF PASS miastko_ilb: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, the lock and record
checks among the passes. `make handoff` and `make integration-read` passed
in the same clone. The run record Release 1.0 gives both. The commits after 1046b69
change documents, run records and the order of the CI steps only.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file |
| tb/ | self-checking testbench, transaction-level reference model, macro models |
| model/ | Murphi models of the link messages and the tracker pipeline (`make model`) |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | floorplan, power grid, scan, clock tree, routing and report scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
| tests/cases/ | bad inputs that the project's own checks must reject |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, OpenROAD and KLayout, and the tools listed
in the Tools document of tools/. Only `SIGNOFF PASS` from `signoff run
signoff/miastko_ilb.toml` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The function lane runs the testbench,
coverage and mutants through `signoff run --only`, the project's own bench
runs (with the order-queue index check), the runs with planted faults, each
of which must fail, and each model counterexample as a run of its own. The
layout lane runs synthesis and the layout flow through detailed placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan check with its bad inputs. Each step prints its wall time.

Other targets: `make bench` and `make bench-four-state` (all bench runs in each
simulator), `make synth`, `make place`, `make final` (clock trees, routing,
GDS and the own reports), `make model`, `make signoff` (`RECORD=1` to record
the figures), which rebuilds everything from a clean checkout to GDS and runs
the whole sign-off and the project's own checks, `make handoff`, which writes
the hand-off views into build/handoff, and `make integration-read`, which
reads them as the parent would (the miastko_ilb Integration Notes).
