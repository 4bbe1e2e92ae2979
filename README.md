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
keeps exactly and release 1.2's layout r5c keeps with 50 cells added in
filler sites, drawn by `make floorplan-picture` with routing left out. Each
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

The table gives every target of the specification with its measured figure
on release 1.2's layout r5c, which is release 1.1's layout r5e with the 50
cells of the protocol-error clear added by a functional ECO that moves no
cell, and on the layouts of the two earlier releases. r5e is layout r5 of
release 1.0 with a metal-only change that joins every macro supply bar and
the rails beside the count macros to the grid. The r5c figures come from run
o9c, the whole recorded sign-off of r5c under its own configuration
(`signoff/miastko_ilb_clear.toml`), with the own checks run on the same
build, the r5e figures from run o7e and the r5 figures from run o6 (the Run
table in runs/). The release runs o8 and o8e of commit b5645cb and o11, o11e
and o11c of commit 928b5dc, from clean checkouts, repeated every figure of
o6, o7e and o9c, mutants aside. Timing is sign-off's, on the extracted
layout, the worst of every corner in each mode. The project's own checks are
the scripts named in the last column, run in `make signoff`.

| Target | Limit | r5c (1.2) | r5e (1.1) | r5 (1.0) | Checked by |
|---|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF | >= 0 | +59.2 ps (func, SS) | +59.4 ps | +59.4 ps | signoff slack |
| Hold, func and shift, SS, TT and FF | >= 0 | +2.2 ps (shift, FF) | +3.4 ps | +1.8 ps | signoff slack |
| Macro supply bars and rails beside macros without a via up | 0 | 0 bars, 0 rail stretches | 0 bars, 0 rail stretches | 44 bars, 2 stretches | flow/reports/supply_vias.tcl |
| Start cells moved or resized by the change | 0 | 0 moved, 0 resized, 50 added, 115 nets rerouted | 0, 141 nets rerouted | \- | signoff frozen and goals |
| Hold buffers, share of standard-cell area, by domain pair, macro and scan paths | <= 8% | 2.91% | 2.92% | 2.92% | flow/reports/hold_buffers.tcl |
| Clock skew within a domain, macro pins included | <= 80 ps | 66.1 ps (core_clk, SS) | 66.1 ps | 66.2 ps | flow/reports/clock_tree.tcl |
| Insertion delay per functional clock, SS | <= 350 ps | 320.3 ps (core_clk) | 320.3 ps | 320.3 ps | flow/reports/clock_tree.tcl |
| Idle standard-cell power against full load | <= 15% | 11.6% (2.10 of 18.06 mW) | 11.6% (2.09 of 18.04 mW) | 11.6% (2.09 of 18.04 mW) | flow/reports/idle_power.tcl |
| SLVT share of cells | <= 35% | 4.0% | 4.0% | 4.0% | flow/reports/vt_share.tcl |
| Static IR drop per rail, from the feed points | <= 2% | 1.50% (VSS), 1.44% (VDD) | 1.50%, 1.44% | 1.52%, 1.47% | signoff ir |
| Requests per 1000 core cycles, write phase | >= 1000 | 1000 | 1000 | 1000 | signoff goals |
| Read beats per 1000 core cycles, read phase | >= 1000 | 1000 | 1000 | 1000 | signoff goals |
| Die area, frozen outline | <= 25,317 um2 | 25,316.6 um2 | 25,316.6 um2 | 25,316.6 um2 | signoff goals |
| Utilization at the floorplan | 54% | 53.9% (p2) | 53.9% (p2) | 53.9% (p2) | flow/floorplan.tcl |
| Placed instances | about 50,000 | 58,803 cells, 4,368 taps, 10 macros | 58,753 cells | 58,753 cells | synthesis run record |
| Scan chains flushed | 8 of 8 | 8 of 8, 18,412 flops, no bit wrong | 8 of 8, 18,396 flops | the same | tb/scan (make scan-flush-clear) |
| Control outputs known after reset | all | all, four-state | all | all | tb/xcheck (make xcheck-clear) |
| Routing layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | signoff routing |

Full load under the sustained workload is 65.11 mW on r5 and r5e and
65.13 mW on r5c, 47.07 mW of it in the ten macros, whose figure rests on their typical-only Liberty
views and is an estimate (the miastko_ilb Specification, section 13.1).

## Status

Release 1.2 is commit 928b5dc. One `make signoff RELEASE=1` in a clean clone
of it, with the locked limits beside it, rebuilt all three layouts (DEFs
equal to the byte to those of the development build) and gave SIGNOFF PASS
in the release run of each configuration (runs o11, o11e and o11c, the run
record Releases, section 3):

    SIGNOFF PASS miastko_ilb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS miastko_ilb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS miastko_ilb_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script of that `make signoff` passed on all three layouts
(clock tree, hold buffers, SLVT share, idle power, supply vias, scan flush
through the eight chains as each layout wrote them, and the four-state
check) but the supply-via check of r5, the listed miss that release 1.1
mends. `make handoff`, `make integration-read` and `make
integration-read-fails` passed in the same clone. Release 1.2's layout r5c
was first signed off by run o9c, its whole recorded sign-off under
`signoff/miastko_ilb_clear.toml`, whose figures the release run o11c
repeated; runs/signoff.csv holds the figures of all three configurations.

`signoff run signoff/miastko_ilb.toml` (layout r5), `signoff run
signoff/miastko_ilb_eco.toml` (layout r5e) and `signoff run
signoff/miastko_ilb_clear.toml` (layout r5c) counts as signed off.

Closed:

* RTL, testbench and reference model: twelve sign-off bench runs pass on the
  RTL and on both netlists, and coverage is 100% of lines and branches. The
  benches catch 29 of 30 mutants and 20 of 20 in control logic (run o7e).
  The survivor removes a term of the core gate enable that other terms hold
  in every reachable cycle (the miastko_ilb Design Review, section 2). On
  the patched copy of release 1.2 they catch 30 of 30 and 20 of 20 in run
  o9c and 29 of 30 in the release run o11c, whose draw took the same
  survivor, and the new run error_clear fails on release 1.1's RTL.
* The counterexamples of the two Murphi models (make model) each replay as a
  bench test of their own, and the project's bench checks every order-queue
  index against the queue's 96 entries.
* Floorplan, power grid on M7, scan (eight chains, none crossing a domain),
  one clock tree per domain, hold repair in both modes, routing with no
  overflow and no router violation, GDS.
* Static IR drop, from 3.78% on r4 to 1.52% on r5, by straps on M7 as the
  supply pins, wider M6 straps and an M5 grid over each macro
  (the run record Static IR drop, runs o4p to o5p).
* Every macro supply bar and every rail beside a macro is joined to the grid
  in r5e, by a metal-only change of r5's routed database that keeps every
  cell, pin and the clock tree (the run record Supply-via change on layout
  r5, run o7e, and the Design Review, DR-21 and DR-23).
* The protocol-error clear of release 1.2: ERROR_CLEAR at ring address
  0x09 (the miastko_ilb Interface, section 6.4), specified and reviewed
  before its patch (the Design Review, DR-24 to DR-28), the RTL and
  testbench change as patches in eco/ applied to a copy under build/, and
  the layout change as a scripted ECO on r5e's routed database that adds
  50 cells in filler sites, joins them to the clock tree and to scan, and
  moves no start cell (the run record Protocol-error clear on layout r5e,
  run o9c). The stage repeats to the byte on 8 threads.
* The hand-off views (`make handoff`), now written from r5c, and their
  integration read (`make integration-read`), with the miastko_ilb
  Integration Notes, which list the views that changed from release 1.1
  and the register change for the parent's software.
* CI runs in two lanes: 13.2 minutes for all nine steps on an otherwise idle
  build machine, 17.8 minutes for the ten steps of release 1.2 with a whole
  sign-off beside it, and 20.4 minutes for them alone in a fresh clone of the
  commit that records release 1.2 (the run record CI run time).

Open, and weaknesses found:

* Placed instances are 63,131 with taps, against about 50,000 planned. Depth
  96 is the smallest that the requirements accept, and synthesis keeps every
  register; the run record Synthesis at three order-queue depths gives the
  estimate at each depth.
* Each macro draws 4.7 mW from its typical-only view, above the 3 mW at full
  rate that the requirements give for IR analysis, so the IR figure is
  pessimistic against the requirement. The IR check puts each macro's
  current at one point on its bars, so it measures neither the gap that r5
  leaves nor its repair; the supply-via check stands in for that.
* Hold in shift mode is +2.2 ps at FF on a request data input to the
  ingress skid register in r5c (+3.4 ps in r5e, +1.8 ps in r5). The ECO's
  repair touched only new and changed pins and did not reach this path; its
  16 new scan-clock sinks moved the reference register of shift mode's port
  budgets, which took 1.1 ps from it. A parent that times the block flat
  should expect a few ps less.
* ERROR_CLEAR's same-edge case (a header decoded at the edge at which the
  clear acts leaves the flag set) is in the RTL but judged by no bench run,
  because the Interface leaves that window order-free. Sign-off takes at
  most 12 bench runs, so run error_clear takes the place of the second
  resets run. The workload measure reads 999 beats per 1000 cycles at some
  seeds with random adapter latency (3,000 requests, seeds 7 and 13); the
  signed-off run reads 1000.
* Release 1.2 requires the PHY and core resets to stay asserted at
  power-up until the ring reset has been asserted for 4 ring_clk cycles
  (the Integration Notes, section 5). The four-state check with release
  1.1's order passed on r5c as well, so the rule is conservative.
* The ECO removed 64 decap cells under the new cells, which the static IR
  check does not see.
* The change rerouted 141 nets, 98 of them moved by the router to make way,
  and among them the wiring of one clock leaf net (a gated clock in link 1's
  transmit FIFO); the tree's cells, places and sinks are unchanged.
* Sign-off's DRC deck runs on 55 of the die's 273 windows in each run, and
  does not say which, so whether the areas that the change touched were
  among them was not established (run o7e and a second draw both passed).
  The technology LEF's rules were checked over the whole layout by the
  router and by sign-off's routing check, both with no violation.
* `make signoff` runs the three whole sign-offs one after another, not side
  by side: each holds 15.5 to 20.5 GB, and two at once ran the 48 GB machine
  out of memory. One `make signoff` therefore takes 3 h 41 min (the run record
  Releases, section 3.1),
  inside a 6-hour landing window but not well inside it.
* The supply-via check fails on r5, whose gaps release 1.1 mends; that step
  of `make signoff` is listed in signoff/pending.
* The placed standard cells follow the planned regions only loosely. The
  ingress lies about a third of the die's height below its request pins,
  pulled by its 303 nets to S1 and the hash masks, and the tracker's 16,295
  cells spread across the north-west (the Specification, section 11.2, from
  `make unit-placement`). Timing met there, so the frozen releases keep it.
* The macro clock pins of the PHY write ports lead their registers by 15 to
  25 ps, not the planned 40. Hold at those pins is met.
* The kit ships no layout for the register-file macros, so their cells in
  the GDS are empty.

## Release

Release 1.2 is commit 928b5dc, and its layout is r5c. Against release 1.1 it
adds the protocol-error clear, ERROR_CLEAR at ring address 0x09, as a patch
to a copy of the RTL and testbench and a functional ECO on r5e's routed
database (layout r5c), with its own sign-off configuration, run o9c,
hand-off views written from r5c and a `make signoff` that rebuilds and signs
off all three layouts one after another. rtl/, tb/, the constraints of r5
and r5e and every script up to r5e are unchanged, so a clean checkout still
rebuilds r5 and r5e to the byte. Ports, pins, the outline and the place of
every start cell of 1.1 stand in 1.2; the register map, netlists, scan DEF
and table, Liberty, SPEF, GDS and LEF obstructions differ, and the
Integration Notes list them, the new register and the power-up order of the
resets. Its whole release run o11c gave setup +59.2 ps and hold +2.2 ps, IR
drop 1.50% (VSS) and 1.44% (VDD), 65.13 mW at full load (the idle run after
it read 11.6% of the standard cells' full-load power), 50 cells added, none
moved or resized, 115 nets rerouted, 29 of 30 mutants caught (the survivor
is the known one in link 0's transmit unit; o9c's draw caught 30 of 30) and
100% line and branch coverage on the patched RTL. Its `make signoff
RELEASE=1` took 3 h 41 min. A first candidate, commit ec4249f, ran its whole
sign-offs side by side and ran out of memory; its release run of r5c alone
(o10c) passed with the same figures.

Release 1.1 is commit b5645cb, and its layout is r5e. Against release 1.0
(commit 1046b69, layout r5) it adds the metal-only supply-via change and its
own sign-off configuration, the supply-via check, hand-off views written
from r5e, a `make signoff` that rebuilds and signs off both layouts, the
floorplan picture, and make targets named after their steps. The RTL,
constraints and every script up to layout r5 are unchanged, and a clean
checkout rebuilds r5 to the byte, so every cell, port, pin, the outline and
the clock tree of 1.0 stand in 1.1. The release runs o8 and o8e passed, and
`make handoff` and `make integration-read` passed in the same clone. The run
record Releases gives each release.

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
in the Tools document of tools/, and `patch`. Only `SIGNOFF PASS` from
`signoff run signoff/miastko_ilb.toml` (layout r5), `signoff run
signoff/miastko_ilb_eco.toml` (layout r5e) and `signoff run
signoff/miastko_ilb_clear.toml` (layout r5c) counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The function lane runs the testbench,
coverage and mutants through `signoff run --only`, on the RTL and on
release 1.2's patched copy, the project's own bench
runs (with the order-queue index check), the runs with planted faults, each
of which must fail, and each model counterexample as a run of its own. The
layout lane runs synthesis and the layout flow through detailed placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan check with its bad inputs. Each step prints its wall time.

Other targets: `make bench` and `make bench-four-state` (all bench runs in each
simulator), `make synth`, `make place`, `make final` (clock trees, routing,
GDS and the own reports of r5), `make eco` (the supply-via change, r5e),
`make clear` (the protocol-error clear on r5e, r5c, from the patched copy
that `make clear-sources` writes into build/clear/src), `make eco-reports`
and `make clear-reports`, `make supply-vias`, `make supply-vias-r5` and
`make supply-vias-clear`, `make function-clear`, `make model`, `make
floorplan-picture`, `make unit-placement`, `make signoff` (`RECORD=1` to
record the figures, `RELEASE=1` for release runs), which rebuilds everything
from a clean checkout to GDS, all three layouts, and runs the three whole
sign-offs one after another with the project's own checks on each,
`make handoff`, which writes the hand-off views of r5c into build/handoff,
and `make integration-read`, which reads them as the parent would (the
miastko_ilb Integration Notes).
