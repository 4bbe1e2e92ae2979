# miastko-ilb

miastko-ilb is the multi-link interleave bridge between a server compute die's
mesh stop and four die-to-die links. Requests from the mesh stop are hashed by
address to one of the four links, tracked per ID, sent to the link's PHY
adapter as 64-bit flits, and the responses of every ID are returned in issue
order, at one request and one 128-bit response beat per core cycle. The block
is one flat level, `miastko_ilb`, in ASAP7: ten SRAM macros, five clocks
(core_clk, phy0_clk and phy1_clk at 1 GHz, ring_clk and scan_clk at 100 MHz)
and two modes (func, shift). One layout, r8, serves two speed grades, with
core_clk at 850 MHz (108.8 Gb/s each way) and at 950 MHz (121.6 Gb/s each way
while the hash spreads reads over three links or more).

<img src="doc/floorplan.png" alt="Floorplan of miastko_ilb" width="600">

The floorplan of layout r8, drawn by `make floorplan-picture` with routing
left out. Each unit's cells have a colour of their own, and a cell that
synthesis or repair named takes the unit of most of the cells that it
connects to. The request and response ports are on the north edge, the two
count macros of the tracker in the upper middle, each link's two
response-buffer macros in one column above its slice on the south edge, and
the ring and scan ports on the west edge. Each macro is framed, with a black
bar on its pin edge. The supply pins are M7 straps. doc/layout.png shows the
routed layout of r8.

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
on layout r8 and on release 2.1's layout r7 at each speed grade, and on
release 1.2's layout r5c. The r8 figures come from runs o23 (950 MHz) and
o24 (850 MHz) of one `make signoff RECORD=1` from a clean checkout of commit
bfc2c74, with the project's own checks of the same build, and the release
runs o25 and o26 of commit 1bdd7b1 (release 2.2) repeated every recorded
sign-off figure. The r7 figures
come from runs o19 (950 MHz) and o20 (850 MHz) of one `make signoff
RECORD=1` from a clean checkout of commit 368414a, which the release runs
o21 and o22 of commit ee534df repeated. The r5c figures are
those of release 1.2's release run o11c (the Run table in runs/). Timing is
sign-off's, on the extracted layout, the worst of every corner in each mode.
The project's own checks are the scripts named in the last column, run in
`make signoff`. A check that reads only the layout gives one figure for both
grades.

| Target | Limit | r8 at 950 MHz (o23) | r8 at 850 MHz (o24) | r7 at 950 MHz (o19) | r7 at 850 MHz (o20) | r5c (1.2) | Checked by |
|---|---|---|---|---|---|---|---|
| Setup, func and shift, SS, TT and FF | >= 0 | +92.4 ps (func, SS) | +95.5 ps (func, SS) | +48.3 ps (func, SS) | +72.8 ps (func, SS) | +59.2 ps (func, SS) | signoff slack |
| Hold, func and shift, SS, TT and FF | >= 0 | +10.4 ps (func, FF) | +10.4 ps (func, FF) | +8.3 ps (func, FF) | +8.3 ps (func, FF) | +2.2 ps (shift, FF) | signoff slack |
| Shift hold at FF, scan and port paths | well above +2.2 ps | +12.8 ps | +12.8 ps | +12.0 ps | +12.0 ps | +2.2 ps | signoff slack |
| Port registers from their domain's mean arrival | <= 30 ps | 14.8 ps (core_clk, FF) | 14.8 ps (core_clk, FF) | 14.4 ps (core_clk, SS) | 14.4 ps (core_clk, SS) | \- | signoff clocks |
| Ports, pins, pin order and outline against release 1.2 | unchanged | 0 changes | 0 changes | 0 changes | 0 changes | \- | signoff frozen |
| M7 supply straps against release 1.2 | unchanged | 46 of 46 kept | the same | 46 of 46 kept | the same | \- | flow/reports/m7_straps.py |
| core_clk mean register arrival against release 1.2 (SS, TT, FF) | within 10 ps | -0.6, +1.4, +2.4 ps | the same | +9.5, +6.1, +3.7 ps | the same | 308.1, 227.5, 183.0 ps | flow/reports/clock_tree.tcl |
| Clock skew within a domain, macro pins included | <= 80 ps | 62.4 ps (core_clk, SS) | the same | 60.1 ps (core_clk, SS) | the same | 66.1 ps | flow/reports/clock_tree.tcl |
| Insertion delay per functional clock, SS | <= 350 ps | 321.5 ps (core_clk) | the same | 333.5 ps (core_clk) | the same | 320.3 ps | flow/reports/clock_tree.tcl |
| Macro supply bars and rails beside macros without a via up | 0 | 0 bars, 0 rail stretches | the same | 0 bars, 0 rail stretches | the same | 0 bars, 0 rail stretches | flow/reports/supply_vias.tcl |
| Hold buffers, share of standard-cell area | <= 8% | 5.47% | the same | 5.24% | the same | 2.91% | flow/reports/hold_buffers.tcl |
| Idle standard-cell power against full load | <= 15% | 13.2% (1.98 of 14.95 mW) | 13.8% (1.87 of 13.52 mW) | 13.1% (1.89 of 14.39 mW) | 13.7% (1.79 of 13.06 mW) | 11.6% (2.10 of 18.06 mW) | flow/reports/idle_power.tcl |
| SLVT share of cells | <= 35% | 2.6% | the same | 1.6% | the same | 4.0% | flow/reports/vt_share.tcl |
| Utilization of the routed core | <= 60% | 57.4% | the same | 57.4% | the same | \- | flow/reports/utilization.tcl |
| Static IR drop per rail, from release 1.2's feed points | <= 2% | 1.63% (VSS), 1.56% (VDD) | 1.51% (VSS), 1.44% (VDD) | 1.63% (VSS), 1.56% (VDD) | 1.51% (VSS), 1.44% (VDD) | 1.50%, 1.44% | signoff ir |
| Requests per 1000 core cycles, write phase | >= 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | signoff goals |
| Read beats per 1000 core cycles, read phase | >= 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | signoff goals |
| Read beats per 1000 core cycles over two links | reported | 935 | 1000 | 935 | 1000 | \- | make two-links-950 (RTL) |
| Die area, frozen outline | <= 25,317 um2 | 25,316.6 um2 | 25,316.6 um2 | 25,316.6 um2 | 25,316.6 um2 | 25,316.6 um2 | signoff goals |
| Utilization at the floorplan | 54% | 54.0% | the same | 54.0% | the same | 53.9% (p2) | flow/floorplan.tcl |
| Placed instances | about 50,000 | 60,662 cells, 4,368 taps, 10 macros | the same | 60,559 cells, 4,368 taps, 10 macros | the same | 58,803 cells | signoff placement |
| Scan chains flushed | 8 of 8 | 8 of 8, 18,435 flops, no bit wrong | the same | 8 of 8, 18,412 flops, no bit wrong | the same | 8 of 8 | tb/scan (make scan-flush-final) |
| Control outputs known after reset | all | all, four-state | the same | all, four-state | the same | all | tb/xcheck (make xcheck-final) |
| Mutants caught, all and control logic | bars of sign-off | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| Routing layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | signoff routing |

Release 2.1's own targets, which tighten the tree and cut standard-cell
power against r6, are in the table of the Status section below, checked by
flow/reports/release_targets.py (`make release-targets`).

Full load under the sustained workload is 65.94 mW at 950 MHz and 60.58 mW
at 850 MHz on r8 (65.35 and 60.27 mW on r7, 65.13 mW on r5c), 50.99 mW of
it at 950 MHz in the ten macros, whose figure rests on their typical-only
Liberty views and is an estimate (the miastko_ilb Specification, section
13.1). Standard cells draw 14.95 mW at 950 MHz and 13.52 mW at 850 MHz on
r8, against 14.39 and 13.06 mW on r7. The split by class, in mW (`make
power-split` on each run):

| Class | r7 at 950 MHz (o19) | r8 at 950 MHz (o23) | r7 at 850 MHz (o20) | r8 at 850 MHz (o24) |
|---|---|---|---|---|
| Clock tree | 5.269 | 5.714 | 4.820 | 5.214 |
| Root clock gates | 0.013 | 0.012 | 0.012 | 0.012 |
| Synthesis clock gates | 0.517 | 0.512 | 0.464 | 0.458 |
| Flops behind a gate | 4.850 | 4.832 | 4.369 | 4.351 |
| Ungated flops | 1.123 | 1.149 | 1.046 | 1.067 |
| Hold and repair buffers | 1.325 | 1.417 | 1.184 | 1.246 |
| Other logic | 1.253 | 1.264 | 1.124 | 1.119 |
| Leakage | 0.042 | 0.052 | 0.042 | 0.052 |
| Standard cells | 14.391 | 14.951 | 13.062 | 13.519 |

The clock tree of r8 draws 0.45 mW more than r7's at 950 MHz: its top
levels stand on SLVT buffers, and it has eight more synthesis gates.

## Status

Release 2.2 (commit 1bdd7b1, layout r8) is the release, signed off at both
grades: its release runs o25 (950 MHz) and o26 (850 MHz) passed in a clean
clone of it with the locked limits beside it, every recorded figure equal
to the record run's (the run record Releases, section 6). r8 mends four faults
that release 2.1 shows at the ports, each at its cause in the RTL and each
with a bench scenario that fails on release 2.1's RTL and passes on r8's
(the run record Port faults of release 2.1 and layout r8):

* a PHY reset of 5 or 6 ns as a recovering link drains no longer leaves
  lnkN_up high while the core answers the link with error beats: the raise
  is a four-phase handshake with a refusal from the PHY side (the
  Specification, section 9.4);
* a flit at the edge at which lnkN_up rises is ignored, and lnkN_idle at the
  edge at which it falls does not count as idle while down;
* a core reset while a mask update waits applies the masks then held in the
  registers (the Interface, section 6.3);
* STATUS and LINK_REQUESTS show their reset values during a core reset.

The Interface also closes six points that a reader of the ports had to
guess (sections 3.5, 5.3, 6.2, 6.3, 7.1, 7.3 and 8.2). r8 is a drop-in for r7:
the same outline, ports, pins, pin order, M7 supply straps, feed points,
modes, clocks, port budgets, register map and locked limits. Its netlists,
scan chains (18,435 flops, 23 more), Liberty values, SPEF, GDS and LEF
obstructions differ, as the Integration Notes, section 14, list.

One `make signoff RECORD=1` in a clean clone of commit bfc2c74 rebuilt r8 and
passed every step (20 passed, 0 failed) in 3 h 26 min: the own checks of the routed
database, the whole sign-offs o23 (950 MHz) and o24 (850 MHz), their idle
runs and the release-target check with its failing cases (the run record
Port faults of release 2.1 and layout r8, section 5):

    SIGNOFF PASS miastko_ilb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS miastko_ilb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.1's own targets hold on r8 (`make release-targets`):

| Figure of release 2.1 | Target | r7 at 950 MHz (o19) | r7 at 850 MHz (o20) | r8 at 950 MHz (o23) | r8 at 850 MHz (o24) |
|---|---|---|---|---|---|
| Standard-cell power at full load | at most 18.12 / 16.33 mW | 14.39 mW | 13.06 mW | 14.95 mW | 13.52 mW |
| Idle standard-cell power | no higher than r6, at most 15% | 1.89 mW, 13.1% | 1.79 mW, 13.7% | 1.98 mW, 13.2% | 1.87 mW, 13.8% |
| core_clk register spread, SS | at most 32 ps | 29.9 ps | the same | 29.7 ps | the same |
| Skew with macro pins, core_clk | at most 75 ps | 60.1 ps | the same | 62.4 ps | the same |
| Macro clock leads | 30 to 50 ps, phy0 write ports no less than r6 | 34.3 to 45.6 ps | the same | 30.4 to 47.9 ps | the same |
| core_clk insertion | at most 335 ps | 333.5 ps | the same | 321.5 ps | the same |
| Port registers from the mean | at most 20 ps | 14.4 ps | 14.4 ps | 14.8 ps | 14.8 ps |
| core_clk mean against release 1.2 (SS, TT, FF) | within 10 ps | +9.5, +6.1, +3.7 | the same | -0.6, +1.4, +2.4 | the same |
| Shift hold at FF | no lower than +11.8 ps | +12.0 ps | +12.0 ps | +12.8 ps | +12.8 ps |

Closed in this work:

* The four faults, at ORDER_QUEUE_DEPTH 96 in sign-off's bench and at 192 on
  copies of the RTL and testbench; PHY resets in the bench are drawn from
  their 4.71 ns minimum at any phase, and the adapters fail any fall of
  lnkN_up without a reset. The Design Review gains DR-44 to DR-47.
* A new sweep in the directed run that catches a surviving mutant of the
  drained check, which the four-phase raise had put out of the old sweep's
  reach.
* Layout r8: a new layout from the mended RTL with r7's flow and one new
  step after the tree, which moves the top of core_clk's tree to SLVT cells
  of the same footprint until its mean is back on release 1.2's (the
  Specification, section 12.3); attempts r8a to r8e, each with its cause,
  are in the run record.
* Hand-off views of r8 at both grades and their integration read (the
  Integration Notes, section 14).
* The release runs o25 and o26 of r8, from one `make signoff RELEASE=1` in
  a clean clone of commit 1bdd7b1 that rebuilt r8 from an empty build
  folder and passed all 20 steps in 4 h 28 min, and the integration read of
  that clone's views at both grades (405 s).
* CI passed all 14 steps in 697 s (11.6 minutes) in one `.ci/run` of commit
  8e6d39d in a fresh clone with an empty HOME, beside release run o26, down
  from 1,617 s for commit 4b788e6: the named and planted-fault runs share
  the bench step's binary, and the simulator's builds compile at -O0, since
  the testbench's one 10 MB C++ file had taken most of every build (the run
  record CI run time).
* The Interface, section 8.2, says that a request leaves a link's transmit
  FIFO when its last flit is presented on lnkN_tx_flit, so a held link
  takes 9 requests past the hash stage when the oldest is a read (the run
  record Port faults of release 2.1 and layout r8, section 4).

Open, and weaknesses found:

* Sign-off's mutant check catches 29 of 30 and 20 of 20 in both grades
  (the bars are 26 and 14). The survivor holds 'inflight != 2'd0' at 0 in
  link 0's core attention; inflight counts link 0's requests in S3 to S5,
  whose valid flags are terms of the same gate enable, so the term never
  changes the enable, and all twelve runs pass with it forced. No test can
  catch it; sign-off's proof did not decide it.
* r8's phy1_clk tree is 41.4 ps and ring_clk's 14.0 ps later than r7's at
  SS (insertion 259.9 and 219.0 ps, within 350). The port budgets count
  from each domain's own mean, but a parent that balances its PHY and ring
  trees against the block's insertion takes the new figures.
* Hold buffers take 5.47% of standard-cell area (5.24% on r7) and SLVT 2.6%
  of cells (1.6%); standard-cell power rose 0.56 mW at 950 MHz against r7,
  within release 2.1's targets.
* CI took 41.9 minutes on the CI machine at the landing of r8's records,
  before the changes above, and it has not yet run there since. Both local
  runs had a sign-off beside them, so CI has not been timed on an idle
  machine after the changes.
* The weaknesses of release 2.1 that r8 does not change stand: sign-off's
  constraint audit of 80 to 100 minutes a grade, the testbench's hang at a
  core period of 1.0 ns (DR-36), the macros' typical-only power and the
  empty macro cells in the GDS.

### Release 2.1 (layout r7)

The text below is release 2.1's status, kept as it was.


Release 2.1 (commit ee534df, layout r7) is the release; release 2.0
(commit f65157b, layout r6) is the one before it. r7 is a drop-in for
release 2.0's layout r6 with standard-cell power recovered: the same RTL,
outline, ports, pins, pin order, M7 supply straps, feed points, modes,
clocks, port budgets and locked limits. Main builds r7 alone; r6 is rebuilt
from release 2.0's commit f65157b (`git checkout f65157b && make signoff`).

One `make signoff RECORD=1` in a clean clone of commit 368414a rebuilt r7
and passed every step (20 passed, 0 failed) in 2 h 47 min: the own checks
of the routed database, the whole sign-offs o19 (950 MHz) and o20
(850 MHz), their idle runs and the release-target check with its failing
cases (the run record Layout r7: standard-cell power recovery, section 5):

    SIGNOFF PASS miastko_ilb_950: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS miastko_ilb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both release runs of r7 passed in a clean clone of commit ee534df, with
the locked limits beside it, each on a build of r7 from an empty build
folder: run o21 at 950 MHz from `make signoff RELEASE=1`, and run o22 at
850 MHz from `make synth place final` and `make full-signoff RELEASE=1`,
after the machine had stopped during o22's first start. Every figure of
each equals that of its record run (o19, o20), and each record check found
every main figure within 2% of the record (the run record Releases,
section 5):

    SIGNOFF PASS miastko_ilb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS miastko_ilb: 30 passed; not applicable: antenna, rebuilt, levels, faults

| Figure of release 2.1 | Target | r6 at 950 MHz (o13) | r6 at 850 MHz (o14) | r7 at 950 MHz (o19) | r7 at 850 MHz (o20) |
|---|---|---|---|---|---|
| Standard-cell power at full load | at most 18.12 / 16.33 mW | 20.13 mW | 18.14 mW | 14.39 mW | 13.06 mW |
| Idle standard-cell power | no higher than r6, at most 15% | 2.14 mW | 2.02 mW | 1.89 mW, 13.1% | 1.79 mW, 13.7% |
| core_clk register spread, SS | at most 32 ps | 43.4 ps | the same | 29.9 ps | the same |
| Skew with macro pins, core_clk | at most 75 ps | 77.7 ps | the same | 60.1 ps | the same |
| Macro clock leads | 30 to 50 ps, phy0 write ports no less than r6 | 16.3 to 49.3 ps | the same | 34.3 to 45.6 ps (phy0 write 36.4 to 42.3) | the same |
| core_clk insertion | at most 335 ps | 344.6 ps | the same | 333.5 ps | the same |
| Port registers from the mean | at most 20 ps | 29.3 ps | 29.3 ps | 14.4 ps | 14.4 ps |
| core_clk mean against release 1.2 (SS, TT, FF) | within 10 ps | +7.9, +4.7, +2.8 | the same | +9.5, +6.1, +3.7 | the same |
| Shift hold at FF | no lower than +11.8 ps | +11.8 ps | +11.8 ps | +12.0 ps | +12.0 ps |

Every figure is checked by flow/reports/release_targets.py against r6's
recorded figures and the clock-tree report of the routed layout (`make
release-targets`, with six cases that must fail in `make
release-targets-fails`). Standard-cell power falls by 28.5% at 950 MHz and
28.0% at 850 MHz; on a second bench (random traffic at 950 MHz, which did
not choose the clock gates) r6 draws 15.75 and r7 9.98 mW of standard cells.

Closed in release 2.1:

* The power split of a sign-off run by class, unit and clock domain
  (flow/reports/power_split.py, `make power-split`, with its failing cases),
  r6's split at both grades and what each lever could save, before any
  attempt (the run record Layout r7, sections 1 and 2).
* Seven attempts, r7a to r7g, each with its cause; r7 keeps 865 synthesis
  clock gates chosen by the workload's activity in place of 3,207, sink
  clusters drawn around each gate, each link's line registers in a band
  before its buffer macros, and a last repair that slows the gates of the
  core's earliest registers to RVT (section 3 of that record). No RTL
  change, no flop left the ungated branch, and no cell moved toward SLVT.
* The core tree off its limits: skew 60.1 of 80 ps, insertion 333.5 of
  350 ps, port registers 14.4 of 30 ps, and every macro clock pin, phy0's
  write ports included, 34.3 to 45.6 ps ahead of its registers.
* Hand-off views of r7 at both grades and their integration read, with the
  Integration Notes, section 13: which views changed from release 2.0, the
  new power, per-point supply currents and mean arrivals.
* The STATUS read over the ring after the core gate has closed, at both
  grades (make status-idle, status-idle-950), for the ungated ring node.
* `make signoff` from a clean checkout in 2 h 47 min with no other run
  beside it (run o17 had taken 3.1 hours for one grade beside other runs).
* The Design Review rows DR-38 to DR-43 and the three findings on release
  2.0: the status block's code line, doc/layout.png at 764 by 1,184 pixels,
  and CI timed alone (27.6 minutes).

Open, and weaknesses found:

* r7 meets every target of the requirements, as r6 does, but three figures
  lie closer to their limits than r6's: func hold at FF is +8.3 ps against
  +10.8 ps (lnk1_rx_flit[63] to its receive register), the hold-buffer share
  5.24% against 3.23% of the 8% limit, with the scan paths of the merged
  banks, and idle power 13.1% and 13.7% of full load against 10.6% and 11.1%
  of the 15% limit, because full load fell more than idle (idle itself fell
  from 2.14 to 1.89 mW and from 2.02 to 1.79 mW).
* CI timed alone took 27.6 minutes, over its 20: the three bench steps
  (about 660 s each) and early sign-off (519 s) exceed it (the run record CI
  run time).
* Sign-off's audit of the constraints took about 82 minutes on r7 in each
  grade against about 25 on r6; the cause inside the audit was not traced
  (the run record Layout r7, section 5).
* The release 2.0 weaknesses below that r7 does not change stand: the
  testbench's PHY clocks at 1.0 ns (DR-36), the ingress and tracker
  placement (DR-29), the macros' typical-only power, the two-link bench's
  best-case alternation and the empty macro cells in the GDS.

### Release 2.0 (layout r6)

The text below is release 2.0's status, kept as it was. r7 closes its
tree margins and its phy0 macro leads, and CI has since been timed alone.


Layout r6 is signed off at both speed grades. One `make signoff RECORD=1`
in a clean clone of commit d944595, with the locked limits beside it,
rebuilt r6 (its DEF equal to the byte to the development build's) and gave
SIGNOFF PASS in both whole sign-offs, with every project script passing
(runs o13 and o14, the run record Layout r6 at the 850 and 950 MHz grades):

    SIGNOFF PASS miastko_ilb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS miastko_ilb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.0 is commit f65157b. Its two release runs, `signoff run
--release` at each grade in the same clone at that commit, which adds the
recorded figures, passed (runs o15 and o16, the run record Releases,
section 4):

    SIGNOFF PASS miastko_ilb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS miastko_ilb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off refuses to record figures in a release run, so the record run and
the release runs are separate.

`signoff run signoff/miastko_ilb.toml` (r6 at 850 MHz) and `signoff run
signoff/miastko_ilb_950.toml` (r6 at 950 MHz) count as signed off. The
project scripts of that `make signoff` read the one routed database that
both grades share (clock tree with core_clk's mean arrival against
release 1.2's, hold buffers, SLVT share, utilization, supply vias, M7
straps, each with its failing case, scan flush through the eight chains and
the four-state check) and the idle power at each grade. The layout checks
give one figure for both grades, because the layout and its clock trees do
not depend on the core period.

Closed:

* RTL and testbench: release 1.2's protocol-error clear is part of rtl/, and
  tb/ is release 1.2's patched testbench, equal to the locked copy. Twelve
  sign-off bench runs pass at both grades, on the RTL and on both netlists,
  coverage is 100% of lines and branches, and the benches catch 30 of 30
  mutants and 20 of 20 in control logic in run o13, and 29 of 30 in run
  o14, whose draw could not prove the known survivor in link 0's transmit
  unit equivalent (the Design Review, section 2).
* The 950 MHz grade on a new layout r6, synthesized, placed and repaired at
  950 MHz inside release 1.2's outline, pins and M7 straps. The plan's three
  late path groups have 42 to 121 ps of slack on r6 at SS, so no
  threshold-voltage step and no RTL change was needed (the run record Layout
  r6, section 2, with each attempt).
* The grid joins every macro supply bar and the rails beside the macros by
  itself, with no ECO, and the supply-via check passes on the floorplan and
  on the routed layout.
* The frozen interface: sign-off's frozen check against a DEF of release
  1.2's die area and pins, the M7 strap check against release 1.2's straps,
  the feed points of release 1.2 in the IR check and in the views, and
  core_clk's mean arrival within 10 ps of release 1.2's at every corner.
* A last timing repair on the routed and extracted database (flow/timing_eco.tcl),
  which took shift hold at FF from +2.2 ps on r5c to +11.8 ps on r6.
* Hand-off views at both grades (`make handoff`) and their integration read
  (`make integration-read`), with the Integration Notes, which list the views
  that changed from release 1.2 and both grades' link and round-trip figures.
* The two-link bench at 950 MHz, 935 read beats per 1000 cycles, beside the
  workload's 1000 and 1000 (the Specification, section 15.3).
* CI runs in two lanes, 14 steps in 26.5 minutes beside a whole sign-off
  (the run record CI run time).

Open, and weaknesses found:

* The testbench starts its PHY clocks in phase at exactly 1.0 ns, so at a
  core period of 1.0 ns runs directed and counterexamples wait forever in the
  phase alignment (the Design Review, DR-36). The testbench is locked for
  this release, so the weakness stays and the grade is 950 MHz.
* The macro clock pins of the phy0 write ports lead their registers by 16.3
  to 24.0 ps, not the planned 40, on r6 as on r5; those of phy1 lead by 44.2
  to 49.3 ps. Eight tried tree nets instead of three did not change it, because
  no tree net reaches the phy0 macros earlier (DR-37). Hold at those pins is
  met.
* Core insertion is 344.6 ps at SS against the 350 ps limit and core skew
  77.7 ps against 80 ps, set by the merge's spare beat registers behind one
  clock gate. Both pass with little margin.
* The ingress still lies about a third of the die's height below its pins,
  and the tracker's 16,063 cells spread over the north-west, as on r5, since
  r6 keeps the places that r5 measured (DR-29).
* Each macro draws about 5 mW from its typical-only view, above the 3 mW at
  full rate that the requirements give for IR analysis, so the IR figures
  (1.71% at 950 MHz) are pessimistic against the requirement.
* CI took 26.5 minutes beside a whole sign-off. It was not timed on an
  otherwise idle machine, so the 20-minute aim is not shown.
* The two-link bench sends reads strictly alternating between the two links,
  which is the best case. Real masks over random addresses spread them less
  evenly.
* The whole sign-offs run one after another, in 60 and 68 minutes, and the
  idle runs in 16 and 29 minutes, so a `make signoff` takes about 3 hours
  (3 h 7 min for the record run, with other runs beside it).
* The kit ships no layout for the register-file macros, so their cells in
  the GDS are empty.

## Release

Release 2.2 is commit 1bdd7b1, and its layout is r8, signed off at 850 and
950 MHz. Its release runs o25 (950 MHz) and o26 (850 MHz) passed in a clean
clone of it with the locked limits beside it, after one `make signoff
RECORD=1` of commit bfc2c74 had recorded the figures (runs o23 and o24),
and the hand-off views of that clone passed their integration read at both
grades.

Against release 2.1, release 2.2 mends four faults at the ports in the RTL,
each with a bench scenario, and lays the mended RTL out again as r8 with
one new step after the clock tree, which moves the top of core_clk's tree
to SLVT cells until its mean is back on release 1.2's. The outline, ports,
pins, pin order, M7 straps, feed points, modes, clocks, port budgets,
register map and locked limits are release 2.1's; the netlists, scan
chains, Liberty values, SPEF, GDS and LEF obstructions differ, and the
Integration Notes, section 14, list them with the figures of both grades.

Release 2.1 is commit ee534df, and its layout is r7, signed off at 850 and
950 MHz. Its release runs passed in a clean clone of it with the locked
limits beside it: o21 at 950 MHz and o22 at 850 MHz. The hand-off views of
r7 passed their integration read at both grades.

Against release 2.0 (commit f65157b, layout r6), release 2.1 changes the
layout alone, for standard-cell power: synthesis keeps 865 clock gates
chosen by the workload's activity in place of 3,207, the core tree draws
its sink clusters up to 40 um across around each gate, each link's line
registers stay in a band before its buffer macros, and the last timing
repair slows the gates of the core's earliest registers to RVT to narrow the
register spread. Standard cells draw 14.39 mW at 950 MHz and 13.06 mW at
850 MHz against 20.13 and 18.14 mW. The RTL, testbench, constraints,
register map, ports, pins, outline, M7 straps, feed points and locked
limits are release 2.0's; the netlists, scan order, Liberty values, SPEF,
GDS and LEF obstructions differ, and the Integration Notes, section 13, list
them with the figures of both grades. The project adds the power split, the
release-target check and the STATUS-after-drain bench.

Release 2.0 is commit f65157b, and its layout is r6, signed off at 850 and
950 MHz. Its release runs o15 (950 MHz) and o16 (850 MHz) passed in a clean
clone of it with the locked limits beside it, after one `make signoff
RECORD=1` of commit d944595 in the same clone had recorded the figures, and
the hand-off views of r6 passed their integration read at both grades.

Against release 1.2 (commit 928b5dc, layout r5c), release 2.0 adds the
950 MHz speed grade on a new layout r6, built from release 1.2's RTL with
the protocol-error clear folded into rtl/, tb/ and design.json, and signed
off at 850 and 950 MHz from one database. The constraints take the core
period from one variable of each configuration (CORE_PERIOD_PS), with the
core's setup uncertainty and the ring-to-core crossing bounds following it,
and the 950 MHz grade has its own design file, limits and configuration. The
macro grids have no halo north and south, so every macro bar and the rails
beside the count macros reach the grid without an ECO, and a last timing
repair on the routed database replaces release 1.1's and 1.2's ECOs. The
frozen table holds ports, pins, pin order and outline against release 1.2's,
the M7 straps and feed points are release 1.2's, and core_clk's mean arrival
stays within 10 ps of release 1.2's. The register map, ports and protocols
are release 1.2's; the netlists, scan order, Liberty, SPEF, GDS and LEF
obstructions differ, and the Integration Notes list them with the figures of
both grades. Main builds r6 alone: the ECO stages and configurations of r5,
r5e and r5c left it, and runs/ keeps their records.

Release 1.2 is commit 928b5dc, and its layout is r5c: release 1.1's layout
r5e with the protocol-error clear added by a functional ECO. Release 1.1 is
commit b5645cb, layout r5e, release 1.0's layout r5 with a metal-only change
that joins every macro supply bar to the grid. Release 1.0 is commit
1046b69, layout r5. The run record Releases gives each release.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file |
| tb/ | self-checking testbench, transaction-level reference model, macro models |
| designs/ | the design file of the 950 MHz grade, beside design.json at 850 MHz |
| model/ | Murphi models of the link messages and the tracker pipeline (`make model`) |
| constraints/ | SDC for the func and shift modes, by clock and interface, with the core period from CORE_PERIOD_PS |
| flow/ | floorplan, power grid, scan, clock tree, routing, last timing repair, hand-off and report scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configurations of both grades, locked limits, release 1.2's interface, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
| tests/ | bad inputs that the project's own checks must reject, and the two-link bench |

## Building and testing

The project needs the installed sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD and
KLayout, and the tools listed in the Tools document of tools/. Only
`SIGNOFF PASS` from `signoff run signoff/miastko_ilb.toml` (r8 at 850 MHz)
and `signoff run signoff/miastko_ilb_950.toml` (r8 at 950 MHz) counts as
signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The function lane runs the testbench,
coverage and mutants at 850 MHz and the testbench at 950 MHz through
`signoff run --only`, the project's own bench runs (with the order-queue
index check), the runs with planted faults, each of which must fail, each
model counterexample as a run of its own, and the two-link bench at 950 MHz
with its failing case. The layout lane runs synthesis and the layout flow
through detailed placement at 950 MHz (failing on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, the floorplan check with its bad inputs, the
supply-via check of the floorplan and the M7 strap check's case. Each step
prints its wall time.

Other targets: `make bench` and `make bench-four-state` (all bench runs in
each simulator), `make synth`, `make place`, `make final` (clock trees,
routing, the last timing repair, GDS and the own reports of r8), `make
supply-vias`, `make m7-straps`, `make backend-checks-fail`, `make
two-links-950`, `make model`, `make floorplan-picture`, `make
unit-placement`, `make signoff` (`RECORD=1` to record the figures,
`RELEASE=1` for release runs), which rebuilds r8 from a clean checkout to
GDS and runs the two whole sign-offs one after another with the project's
own checks, `make handoff`, which writes the hand-off views of r8 at both
grades into build/handoff, and `make integration-read`, which reads them as
the parent would (the miastko_ilb Integration Notes), `make power-split`
(the power of a sign-off run by class, unit and clock domain) and `make
release-targets` (release 2.1's targets against r6's figures).

The layouts of earlier releases are rebuilt from their own commits, each with
its own locked limits beside the checkout: `git checkout 1bdd7b1 && make
signoff RELEASE=1` rebuilds release 2.2 (r8), `git checkout ee534df && make
signoff RELEASE=1` rebuilds release 2.1 (r7), `git checkout f65157b && make
signoff RELEASE=1` rebuilds release 2.0 (r6), `git checkout 928b5dc && make
signoff RELEASE=1` rebuilds release 1.2 (r5, r5e and r5c), b5645cb release
1.1 (r5 and r5e) and 1046b69 release 1.0 (r5).
