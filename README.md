# miastko-ilb

miastko-ilb is the multi-link interleave bridge between a server compute die's
mesh stop and four die-to-die links. Requests from the mesh stop are hashed by
address to one of the four links, tracked per ID, sent to the link's PHY
adapter as 64-bit flits, and the responses of every ID are returned in issue
order, at one request and one 128-bit response beat per core cycle
(108.8 Gb/s each way at 850 MHz). The block is one flat level, `miastko_ilb`,
in ASAP7: ten SRAM macros, five clocks (core_clk 850 MHz, phy0_clk and
phy1_clk 1 GHz, ring_clk and scan_clk 100 MHz) and two modes (func, shift).

<img src="doc/layout.png" alt="Routed layout of miastko_ilb" width="240">

The routed layout (run r4): the request and response ports on the north edge,
the two count macros of the tracker in the upper middle, each link's two
response-buffer macros in one column above its slice on the south edge, and
the ring and scan ports on the west edge.

## Targets and results

The table gives every target of the specification with its measured figure
and the run that made it (runs/README.rst). Timing is sign-off's, on the
extracted layout, the worst of every corner in each mode; the own checks
are the project's scripts named in the last column.

| Target | Limit | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF | >= 0 | +54.9 ps (func, SS) | o3 | signoff slack |
| Hold, func and shift, SS, TT and FF | >= 0 | +5.6 ps (shift, FF) | o3 | signoff slack |
| Hold buffers, share of standard-cell area | <= 8% | 2.64% | r4 | flow/reports/hold_buffers.tcl |
| Clock skew within a domain, macro pins included | <= 80 ps | 69.0 ps (core_clk, SS) | r4 | flow/reports/clock_tree.tcl |
| Insertion delay per functional clock, SS | <= 350 ps | 326.2 ps (core_clk) | r4 | flow/reports/clock_tree.tcl |
| Idle standard-cell power against full load | <= 15% | 11.5% (2.08 of 18.0 mW) | o3p and the idle run on r4 | flow/reports/idle_power.tcl |
| SLVT share of cells | <= 35% | 3.3% | r4 | flow/reports/vt_share.tcl |
| Static IR drop per rail | <= 2% | 6.02% (VSS), 5.83% (VDD): missed | o3p | signoff ir |
| Requests per 1000 core cycles, write phase | >= 1000 | 1000 | bench | signoff goals |
| Read beats per 1000 core cycles, read phase | >= 1000 | 1000 | bench | signoff goals |
| Utilization at the floorplan | 54% | 53.9% | p2 | flow/floorplan.tcl |
| Placed instances | about 50,000 | 58,440 cells, 4,368 taps, 10 macros | r4 | runs/synthesis.rst |
| Scan chains flushed | 8 of 8 | 8 of 8, 18,396 flops, no bit wrong | r4 | tb/scan (make scan-flush-final) |
| Control outputs known after reset | all | all, four-state | r4 | tb/xcheck (make xcheck-final) |
| Routing layers | M1 to M7 | M1 to M7 | r4 | signoff routing |


## Status

The figures above come from commit 8e27e1d, whose RTL, constraints and layout scripts the runs used (later commits change documents, the sign-off configuration's workload name and the equivalence job): runs p4 and r4 of the
layout and the whole sign-off o3 on them. The design is not signed off: SIGNOFF FAIL, with the misses listed in
signoff/pending.

Closed:

* RTL, testbench and reference model: eleven bench runs pass in Verilator and
  in the simulator, coverage is 100% of lines and branches, and the benches
  catch 28 of 30 mutants and 19 of 20 in control logic.
* Two Murphi models (make model) check the link messages and the tracker
  pipeline at two IDs, two links and a four-entry queue; doc/specification.rst
  says what they leave out.
* The RTL is frozen at ORDER_QUEUE_DEPTH 96 on a core of 124.0 x 198.5 um
  (runs/freeze.rst). Two RTL changes followed the freeze, each from a failing
  check (runs/signoff.rst).
* Floorplan, power grid, scan (eight chains by location, none crossing a
  domain), one clock tree per domain with the macro clock pins hung early,
  hold repair in both modes, routing with no overflow and no router
  violation, GDS.
* The project's own checks of the targets that sign-off does not measure pass
  on r4: skew and insertion, hold-buffer share, SLVT share, utilization, the
  scan flush of all eight chains and the four-state reset check. Each is seen
  to fail on a bad input in tests/cases/.

Open:

* The design is not signed off: the last whole run, o3, failed power, ir and
  record (runs/signoff.csv has no row yet). Power and IR drop had not run,
  because the configuration named the workload run wrongly; with the name
  corrected, run o3p of those two checks alone passed power (95.3 mW, of which
  77.3 mW are the macros) and failed IR drop at 6.0% against 2%, worst at link
  3's response macros on the east edge. The grid of M5 and M6 straps fed at
  the parent's 24 um points does not spread the macros' current; a denser
  grid over the macro columns, or straps on M7, is the next layout change.
  signoff/pending lists both misses with their figures.
* Placed instances are 62,818 with taps, against about 50,000 planned. Depth
  96 is the smallest that the requirements accept, and synthesis keeps every
  register; runs/synthesis.rst gives the estimate at each depth.
* The macro clock pins of the PHY write ports lead their registers by 15 to
  25 ps, not the planned 40, because the PHY trees are too shallow to tap
  earlier. Hold at those pins is met.
* Core insertion is 326 ps at SS against the limit of 350.
* rsp_ready and lnkN_tx_ready, after their port budgets, drive wide register
  enables instead of a port register, as the synthesis record notes. Timing
  is met with 55 ps to spare, so the frozen RTL keeps them.
* ilb_order_queue reads its 96-entry arrays with 7-bit indexes. Simulation
  sees an unknown value past entry 95 and the netlist a defined one; no bench
  run or gate simulation has shown a difference, but the reads are not
  guarded.
* The counterexamples of the Murphi models' broken variants are covered by
  the directed and reset runs of the bench as scenarios, not each as a bench
  test of its own.
* CI takes about 35 minutes, not the 20 aimed at: mutants and the early
  sign-off take most of it.
* The hand-off views (abstract LEF, Liberty timing models, SPEF and SDC per
  corner) are not built by make yet; the GDS, netlist and DEF are.
* Run o3 sampled DRC on 55 of the die's 273 windows, as sign-off does for a
  die of this size.


## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file |
| tb/ | self-checking testbench, transaction-level reference model, macro models |
| model/ | Murphi models of the link messages and the tracker pipeline (`make model`) |
| constraints/ | SDC for the func and shift modes, by clock and interface |
| flow/ | floorplan, power grid, scan, clock tree, routing and report scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
| tests/cases/ | bad inputs that the project's own checks must reject |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, OpenROAD and KLayout, and the tools listed
in tools/README.rst. Only `SIGNOFF PASS` from `signoff run
signoff/miastko_ilb.toml` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only`,
synthesis and the layout flow through detailed placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed DEF, and the floorplan check with
its bad inputs.

Other targets: `make bench` and `make bench-poppy` (all bench runs in each
simulator), `make synth`, `make place`, `make final` (clock trees, routing,
GDS and the own reports), `make model`, and `make signoff`, which rebuilds
everything from a clean checkout to GDS and runs the whole sign-off and the
project's own checks.
