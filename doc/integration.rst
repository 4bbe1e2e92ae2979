..
   ===========================================================================
   integration.rst    views, budgets and rules for the compute die
   ===========================================================================

#############################
miastko_ilb Integration Notes
#############################

miastko_ilb is delivered to the compute die as a hardened block of class
BLOCK, 126.198 x 200.610 um, with its signal pins on the north, south and west
edges and its supplies on M6 straps. It holds ten register-file macros and
about 58,000 standard cells, and it has five clock inputs and two modes. This
document gives what the parent needs to place, connect, time and test it.
Ports, protocols and register behaviour are in the miastko_ilb Interface. The
block is not signed off yet; the open items stand in signoff/pending.

Every figure names the run that made it: r4 is the routed layout, o3 the
whole sign-off of r4, and o3p and o4p its power and IR-drop runs, as the Run
table lists them. Figures marked r4 are rebuilt from the layout by
``make handoff``.

========
1. Views
========

``make handoff`` writes the views below into build/handoff from the routed
layout in build/backend (``HANDOFF_SOURCE`` names another), together with a
README.txt that gives the sign-off slack of the same layout and the figures
that this document takes from the build. Nothing in build/ is committed.

================================ ===================================================== ===========
View                             Contents                                              Written by
================================ ===================================================== ===========
gds/miastko_ilb.gds              layout, top cell miastko_ilb, standard cells merged   layout flow
lef/miastko_ilb.lef              abstract: outline, pins, supply straps, obstructions  the router
lib/miastko_ilb_MODE_CORNER.lib  timing models, func and shift at SS, TT and FF        the router
netlist/miastko_ilb.v            netlist without taps, fill and decap                  the router
netlist/miastko_ilb_physical.v   netlist with every cell and supply connections        the router
spef/miastko_ilb_CORNER.spef     parasitics at SS, TT and FF                           OpenROAD
sdc/miastko_ilb_MODE_CORNER.sdc  stand-alone constraints, func and shift               OpenROAD
sdc/margins_MODE_CORNER.tsv      slack of each port under those constraints            OpenROAD
scan/miastko_ilb.scandef         scan chains as a DEF SCANCHAINS section               the router
scan/scan_chains.txt             scan chains as a table, with the shift protocol       the router
power/feed_points.toml           parent-grid feed points on the top straps             the router
================================ ===================================================== ===========

The kit has no layout for fakeregfile_64x64 and fakeregfile_128x64, so their
cells in the GDS are empty. The parent's DRC and LVS must bring the memories'
own layouts.

Each timing model is written in a session of its own, from the netlist, the
SPEF and the constraints of its corner without their set_driving_cell lines,
so that no driver is counted into an arc. A model holds setup and hold of each
input, clock to output of each output, the clock-tree insertion of each clock
pin and the minimum period and pulse width. The models leave out the bounds
between asynchronous clocks (set_max_delay from one clock to another), so an
arc that crosses clocks is held to the full clock relation.

The parasitics come from OpenROAD's extractor with the platform's rules, as
sign-off's do. The router's own extractor read 8.8% more wire capacitance on
r4 (94.9 against 87.2 pF) and 14 ps less setup slack at SS, so views written
from it would not match the sign-off figures. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics.

The kit's sequential Liberty views make each clock gate's CLK to GCLK arc
conditional on ENA or SE, which OpenSTA reads as no edge while either is held
at 1, as every root gate is in shift mode. The models, the constraints and
the integration read use run-time copies of those views without the
condition. A parent session that times the netlist flat needs the same copies.

===================
2. Outline and pins
===================

The outline starts at the origin. Every signal pin is a rectangle 0.024 um
wide along the edge and 0.240 um deep, on the edge and layer listed below.
Extents are measured along the edge from the south-west corner, in um (r4).

====== ===== ================================================ ===== ===================
Edge   Layer Ports                                            Pins  Extent
====== ===== ================================================ ===== ===================
North  M5    request channel (``req_*``)                      185   1.248 to 60.936
North  M5    core_clk, core_rst_n                             2     62.064, 64.080
North  M5    response channel (``rsp_*``)                     139   65.280 to 124.920
South  M5    link 0 (``lnk0_*``)                              133   1.200 to 30.984
South  M5    phy0_clk, phy0_rst_n                             2     31.584, 32.592
South  M5    link 1 (``lnk1_*``)                              133   33.168 to 63.000
South  M5    link 2 (``lnk2_*``)                              133   63.216 to 93.000
South  M5    phy1_clk, phy1_rst_n                             2     93.600, 94.608
South  M5    link 3 (``lnk3_*``)                              133   95.232 to 125.016
West   M4    ring_clk and ring input (``ring_in_*``)          50    150.384 to 199.032
West   M4    ring output (``ring_out_*``) and ring_rst_n      50    100.800 to 149.448
West   M4    scan_clk, scan_mode, scan_en, scan_in, scan_out  19    3.552 to 93.816
East   \-    none                                             0     \-
====== ===== ================================================ ===== ===================

The supplies are VDD and VSS, each 37 horizontal M6 straps of 0.288 um across
the core (x from 1.080 to 125.118 um) at a pitch of 5.4 um, VDD from y = 1.833
and VSS from y = 1.449 um (r4). Signals use M1 to M7. The abstract obstructs
each layer where the block has metal, grown until close shapes merge, so the
parent may route over the block on M7 only where the abstract leaves it free.

=========
3. Clocks
=========

The four functional clocks are asynchronous to each other, and scan_clk
replaces all four in shift mode. Each clock pin feeds one tree inside the
block. The table below gives the insertion at each corner for balancing the
parent's trees: the earliest, mean and latest register arrival, each midway
between its early and late time (r4, flow/reports/clock_tree.tcl), and the
models' min and max clock-tree path with the 5% derates (r4). Port budgets
count from a register near the mean arrival (section 4). Times are in ps.

======== ====== ======== ====== ======= ========== ==========
Clock    Corner Earliest Mean   Latest  Model min  Model max
======== ====== ======== ====== ======= ========== ==========
core_clk SS     290.0    305.5  326.2   249.6      336.0
core_clk TT     213.6    224.0  241.9   181.4      249.3
core_clk FF     169.2    179.1  196.2   142.8      203.0
phy0_clk SS     220.4    229.0  237.5   210.4      238.5
phy0_clk TT     157.8    164.5  171.0   152.0      172.0
phy0_clk FF     121.6    128.5  134.5   118.0      135.7
phy1_clk SS     212.0    216.5  224.9   198.9      225.1
phy1_clk TT     152.8    155.4  161.4   144.5      161.9
phy1_clk FF     119.5    121.8  126.9   114.0      127.7
ring_clk SS     229.3    231.7  233.8   220.3      234.3
ring_clk TT     167.6    169.3  170.9   162.0      171.9
ring_clk FF     132.4    133.8  137.1   128.9      138.6
scan_clk SS     \-       \-     \-      301.8      445.6
scan_clk TT     \-       \-     \-      216.6      324.2
scan_clk FF     \-       \-     \-      169.4      259.3
======== ====== ======== ====== ======= ========== ==========

scan_clk reaches all four trees through the root muxes, so its model spans
the earliest register of the fastest tree to the latest of the slowest.

=========================
4. Port budgets and loads
=========================

4.1 Budgets
-----------

Each interface has the budget below outside the block, as input and output
delay against the clock that times it. The limits are the specification's,
with the scan ports and the shift mode set by the sign-off configuration.
Times are in ps.

================================= ============================ ============ ============ ============
Ports                             Func clock                   Func budget  Shift clock  Shift budget
================================= ============================ ============ ============ ============
``req_*``, ``rsp_*``              core_clk                     470          scan_clk     470
``lnk0_*``, ``lnk1_*``            phy0_clk                     500          scan_clk     500
``lnk2_*``, ``lnk3_*``            phy1_clk                     500          scan_clk     500
``ring_in_*``, ``ring_out_*``     ring_clk                     5000         scan_clk     5000
scan_in[0-4], scan_out[0-4]       core_clk                     500          scan_clk     2000
scan_in[5-6], scan_out[5-6]       phy0_clk, phy1_clk           500          scan_clk     2000
scan_in[7], scan_out[7]           ring_clk                     5000         scan_clk     2000
================================= ============================ ============ ============ ============

Each budget assumes the following.

* The delay counts from the clock arrival at the block's register nearest
  the mean arrival, not from the clock pin. The parent's register at the
  other end must see its clock at that arrival, so the parent's tree is
  balanced to section 3.
* The minimum delay outside is 0 in both directions: data may change at the
  balanced clock edge and no earlier. A parent register fed straight from the
  clock pin, with no insertion of its own, missed hold into req_valid by
  106.8 ps at SS in the integration read (r4).
* Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded with
  5 fF.
* The setup uncertainty is 3% of each period and the hold uncertainty 8 ps,
  with 5% OCV derates on cells and nets.
* The reset pins carry no budget against a clock. Each reaches the first
  stage of every synchronizer within 1000 ps and has no hold relation.

The stand-alone constraints hold these budgets as numbers from the clock edge
at the port. Input delays add the late arrival of the reference register for
-max and the early one for -min, and output delays subtract them. The
reference registers' arrivals are listed below in ps (r4), and each SDC
names its register.

======== ============== ============== ==============
Clock    SS early, late TT early, late FF early, late
======== ============== ============== ==============
core_clk 282.4, 337.6   207.3, 247.6   166.6, 197.6
phy0_clk 211.8, 249.2   152.6, 178.5   119.2, 139.2
phy1_clk 199.3, 235.5   144.1, 168.1   112.7, 132.0
ring_clk 216.4, 252.7   158.6, 184.5   125.9, 145.7
scan_clk 381.7, 452.0   \-             \-
======== ============== ============== ==============

The shift arrivals at TT and FF head their own SDC files.

4.2 Ready inputs
----------------

rsp_ready and lnkN_tx_ready each reach one port buffer, which drives the
enables of many registers directly, without a port register. The parent
therefore sees a pin of under 1 fF with the whole fan-out behind the buffer.
The figures are below (r4), with the pin capacitance from the models, wire
included, and the worst setup and hold slack of each pin against its budget.

============= ================== ========= ====== ====== ====== ========== =========
Port          Port buffer        Registers SS fF  TT fF  FF fF  Setup SS   Hold FF
============= ================== ========= ====== ====== ====== ========== =========
rsp_ready     BUFx2_ASAP7_75t_R  696       0.60   0.63   0.67   115.9 ps   50.0 ps
lnk0_tx_ready BUFx3_ASAP7_75t_SL 75        0.75   0.80   0.88   141.3 ps   13.8 ps
lnk1_tx_ready BUFx2_ASAP7_75t_R  75        0.61   0.64   0.68   115.2 ps   32.6 ps
lnk2_tx_ready BUFx3_ASAP7_75t_SL 75        0.75   0.80   0.87   129.6 ps   17.7 ps
lnk3_tx_ready BUFx3_ASAP7_75t_SL 75        0.73   0.78   0.85   128.4 ps   39.5 ps
============= ================== ========= ====== ====== ====== ========== =========

=========
5. Resets
=========

The four resets are active low and asynchronous at the pin. Each is sampled
by two plain flops in every domain that it resets, for assertion and release
alike, and takes effect two or three cycles of that domain's clock after the
pin changes, four for the outputs behind a root clock gate. The minimum low
time is four cycles of the slowest clock into which the reset is
synchronized, as the miastko_ilb Interface, section 7.1, sets it.

========== =============================== ============= ================
Reset      Domains reached                 Slowest clock Minimum low time
========== =============================== ============= ================
core_rst_n core, phy0, phy1                core_clk      4.71 ns
phy0_rst_n phy0, core                      core_clk      4.71 ns
phy1_rst_n phy1, core                      core_clk      4.71 ns
ring_rst_n ring, core                      ring_clk      40 ns
========== =============================== ============= ================

The clocks must run while a reset is asserted. Any reset may be asserted alone
in traffic, with the outcome that the Interface, section 7.2, gives. scan_mode
may change only while all four resets are asserted.

=================
6. Modes and scan
=================

The mode is set by static pins, which the constraints hold by case analysis
as listed below.

===== ========= ======= ======== ================================================
Mode  scan_mode scan_en scan_clk Functional clocks
===== ========= ======= ======== ================================================
func  0         0       0        core_clk, phy0_clk, phy1_clk, ring_clk running
shift 1         1       running  0 (deselected at the root muxes)
===== ========= ======= ======== ================================================

To shift, hold scan_mode and scan_en at 1 and all four resets low, and clock
scan_clk at up to 100 MHz. Each scan_in is sampled at the rising edge of
scan_clk. Every scan flop is an SDFH, whose QN alone is used, so each flop
inverts and a chain inverts once per flop. The first bit shifted in ends in
the chain's last flop. The chains below were traced through the routed
netlist (r4), and the full order is in the scan views. The scan flush of the
netlist shifted every chain with no bit wrong (r4).

======= ========== ========= ======= ======================
Chain   Ports      Domain    Length  Inversions in to out
======= ========== ========= ======= ======================
0 to 3  scan_in[n] core_clk  3400    3400
4       scan_in[4] core_clk  3401    3401
5       scan_in[5] phy0_clk  511     511
6       scan_in[6] phy1_clk  511     511
7       scan_in[7] ring_clk  373     373
======= ========== ========= ======= ======================

Each chain n runs from scan_in[n] to scan_out[n]. 18,396 flops are on the
chains. The 18 flops of the nine reset synchronizers have no scan. No chain
crosses a domain, so the chains need no lockup latches.

===============
7. Power supply
===============

7.1 Feed points
---------------

The parent grid feeds the block's top straps from above at the points below,
one every 24 um in both directions starting 12 um inside the core, each moved
onto the nearest strap of its net (r4, power/feed_points.toml of the views,
generated by flow/power_sources.tcl from the routed grid). The grid is about
to change, so the build's file is the reference. Sign-off analyses IR drop
with the supplies ideal at exactly these points. Coordinates are in um.

==== ===== ========================================================
Net  Layer Points
==== ===== ========================================================
VDD  M6    x = 13.080, 37.080, 61.080, 85.080, 109.080 at
           y = 12.777, 39.777, 61.377, 82.977, 109.977, 131.577,
           158.577, 180.177
VSS  M6    x as for VDD at y = 12.393, 39.393, 60.993, 82.593,
           109.593, 131.193, 158.193, 179.793
==== ===== ========================================================

The parent must reach every point from above. r4's supply pins are M6
straps, and its M7 signal wires cover 12 of the 80 points, while the
abstract's M7 obstructions cover 46 of them, so those points can't take a via
from above in r4. The grid of run r5 makes M7 straps of 0.544 um the supply
pins and assumes a parent grid whose lowest straps run east-west on M8, as
the miastko_ilb Specification, section 13.3, now states. The views follow
once that layout is delivered.

7.2 IR drop and power
---------------------

The block's own share of the IR-drop budget is a static drop of 2% of the
supply on each rail (14 mV at 0.7 V), with the supplies ideal at the feed
points. The drop in the parent's grid up to those points belongs to the
parent's share and adds to it. The figures of the delivered layout, r4, are
below. Run o4p counts each macro at its Liberty power under the workload, as
the present limits do. Run o3p had charged each macro 3 mW more, which leaves
its standard-cell figures unchanged.

=============================== ============================= =====
Figure                          Value                         Run
=============================== ============================= =====
Static IR drop, VSS             3.78% (limit 2%), missed      o4p
Static IR drop, VDD             3.67% (limit 2%), missed      o4p
Full load, whole block          65.27 mW                      o4p
Full load, macros               47.27 mW                      o4p
Full load, standard cells       17.99 mW                      o3p
Idle, standard cells            2.08 mW, 11.5% of full load   o3p
=============================== ============================= =====

Full load is the workload run's sustained window of one request and one
response beat per core cycle, and idle the quiet window of the idle run, both
at TT with activity from the testbench. The worst drop lies at link 3's even
response macro on the east edge. With the M7 grid, layout r5 dropped 1.47%
on each rail (run o5p).

============================
8. Typical-only macro models
============================

The register files have Liberty views at the typical corner only. Sign-off
times every path into and out of them at SS and FF with a 10% derate on the
macro's own arcs, so the figures below rest on that view and are estimates.

* Setup and hold of the paths to and from the ten macros inside the block,
  the count-table loop and the response read paths among them.
* All macro power (47.27 mW of the 65.27 mW at full load, run o4p) and so
  the IR drop, most of which the macros draw.
* Hold at the macros' pins, whose 50 ps requirement comes from the typical
  view at every corner.

No arc of the timing models starts or ends at a macro (r4), so the models'
port arcs rest on standard-cell views alone.

===============================
9. Instances on the compute die
===============================

The product has eight compute dies with one bridge each, so the die
instantiates miastko_ilb once and the product holds eight instances. All
eight use the same layout and the same views. Nothing differs between them:
the ring node takes the ring word whose hop count has reached zero, so its
place on the ring is set by the ring's wiring, with no strap pin or
parameter of its own. ORDER_QUEUE_DEPTH is fixed at 96 in the delivered
netlist.

====================
10. Integration read
====================

``make integration-read`` reads the views in build/handoff with the
platform's files alone, as the parent would, and fails on any of the
following.

* The abstract and the GDS differ in outline, in a pin's name, layer, edge or
  rectangle, or in the supply straps.
* The six models, both netlists and the abstract differ in a port or its
  direction.
* The scan DEF and the scan table differ, or a chain names a flop that is no
  scan flop of the netlist, or a scan flop of the netlist is on no chain.
* A fresh OpenSTA session on the netlist, SPEF and SDC of each mode and
  corner prints any message while reading, finds an unconstrained endpoint,
  or gives a worst setup or hold slack more than 1 ps from the sign-off run
  of the same layout, or a port's slack more than 1 ps from its slack under
  the committed constraints.
* A parent netlist that instantiates the block from the abstract and its func
  SS model does not time a path from a parent register through req_valid and
  from rsp_valid into a parent register.

The read of r4 took 3 to 4.5 minutes on 4 threads of the shared build
machine. Every check passed, and the worst slack of each session matched
sign-off run o3 to the last digit that o3 reports, as below.

===== ====== =========== =========== =========== ===========
Mode  Corner Setup, read Setup, o3   Hold, read  Hold, o3
===== ====== =========== =========== =========== ===========
func  SS     +54.903     +54.902     +33.677     +33.677
func  TT     +213.166    +213.166    +21.088     +21.088
func  FF     +279.221    +279.221    +9.728      +9.728
shift SS     +788.444    +788.444    +20.797     +20.798
shift TT     +853.877    +853.877    +8.940      +8.940
shift FF     +894.320    +894.320    +5.595      +5.595
===== ====== =========== =========== =========== ===========

In the parent session the register to req_valid path had +874.0 ps of setup
slack at SS and the rsp_valid to register path +615.5 ps. The same targets,
pointed at layout r5 with its M7 grid, built its views unchanged and read
them with every check passed, the slack again matching run c5 to its last
digit. ``make
integration-read-fails`` shows the read failing on a pin moved in the
abstract and on constraints that name a missing port (tests/cases).
