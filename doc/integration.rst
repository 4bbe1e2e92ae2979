..
   ===========================================================================
   integration.rst    views, budgets and rules for the compute die
   ===========================================================================

#############################
miastko_ilb Integration Notes
#############################

miastko_ilb is delivered to the compute die as a hardened block of class
BLOCK, 126.198 x 200.610 um, with its signal pins on the north, south and west
edges and its supplies on M7 straps. It holds ten register-file macros and
58,912 standard cells, and it has five clock inputs and two modes. One
layout serves two speed grades, with core_clk at 850 MHz (1.17647 ns) and at
950 MHz (1.05263 ns). This document gives what the parent needs to place,
connect, time and test it. Ports, protocols and register behaviour are in the
miastko_ilb Interface.

Every figure names the run that made it. r6 is the routed layout of release
2.0, built from release 1.2's RTL inside release 1.2's outline, pins and M7
supply straps, and signed off at both grades: runs o14 (850 MHz) and o13
(950 MHz), the whole sign-offs of one ``make signoff`` from a clean
checkout, each gave SIGNOFF PASS, and the release runs o15 and o16 of the same clone repeated them. r5c is release 1.2's
layout, and a figure marked r5 or r5c is one that this document carries
from release 1.2 and that was not measured again on r6; the views'
README.txt files give r6's own figures of the same kind. The views of
release 2.0 are written from r6.

========
1. Views
========

``make handoff`` writes the views below into build/handoff from the routed
layout r6 in build/backend (``HANDOFF_SOURCE`` names another), together with
README.txt files that give the figures this document takes from the build.
The views that the grades share lie at the top of the folder, and each grade
has a folder of its own, grade_850/ and grade_950/, with its timing models,
its stand-alone constraints and its sign-off figures. The library of each
model carries the grade in its name (miastko_ilb_950_func_ss), so a parent
session can hold both. Nothing in build/ is committed.

===================================== ================================================ ================
View                                  Contents                                         Written by
===================================== ================================================ ================
gds/miastko_ilb.gds                   layout, top cell miastko_ilb, cells merged       layout flow
lef/miastko_ilb.lef                   abstract: outline, pins, straps, obstructions    the router
netlist/miastko_ilb.v                 netlist without taps, fill and decap             the router
netlist/miastko_ilb_physical.v        netlist with every cell and supply connections   the router
spef/miastko_ilb_CORNER.spef          parasitics at SS, TT and FF                      OpenROAD
scan/miastko_ilb.scandef              scan chains as a DEF SCANCHAINS section          the router
scan/scan_chains.txt                  scan chains as a table, with the shift protocol  the router
power/feed_points.toml                parent-grid feed points on the M7 straps         the router
port_loads.tsv                        fan-out behind the ready inputs                  the router
grade_G/lib/miastko_ilb_MODE_CORNER   timing models, func and shift at SS, TT and FF   the router
.lib
grade_G/sdc/miastko_ilb_MODE_CORNER   stand-alone constraints, func and shift          OpenROAD
.sdc
grade_G/sdc/margins_MODE_CORNER.tsv   slack of each port under those constraints       OpenROAD
grade_G/signoff_figures.tsv           sign-off slack of the layout at the grade        the notes script
grade_G/feed_currents.tsv             current through each feed point at the grade     the notes script
===================================== ================================================ ================

The views of release 2.0 keep the ports, pins, pin order, outline, supply
straps, feed points and formats of release 1.2. The hand-off stops if the
feed points written from r6's grid differ from release 1.2's. The file names
of the timing models and constraints are those of 1.2 inside each grade's
folder, so a parent's scripts change only the folder that they read. The
views of 2.0 against those of 1.2 are listed below (``make handoff`` of r6
and of r5c).

=============================== =========================================================
View                            Release 2.0 (r6) against 1.2 (r5c)
=============================== =========================================================
gds/miastko_ilb.gds             differs: a new placement, tree, grid below M7 and routing
lef/miastko_ilb.lef             obstructions differ; every pin, its shape and the supply
                                straps are the same
netlist/miastko_ilb.v,          differ: a new netlist from synthesis at 950 MHz, with the
netlist/miastko_ilb_physical.v  tree, repair and scan of r6
scan/miastko_ilb.scandef,       the same eight chains of the same lengths (3,400 to 3,401
scan/scan_chains.txt            core, 517, 517 and 377 flops), in a new order
spef/miastko_ilb_CORNER.spef    differs
grade_G/lib, grade_G/sdc        new values at each grade; at 850 MHz the budgets and
                                bounds are those of 1.2, at 950 MHz the core period,
                                uncertainty and ring-to-core bounds of section 11
port_loads.tsv                  the same registers behind each ready input, with other
                                port buffers on lnk0, lnk1 and lnk2_tx_ready
power/feed_points.toml          the same to the byte
=============================== =========================================================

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
sign-off's do. The router's own extractor reads more wire capacitance and
less setup slack than sign-off's, as the Tools document, section 5, gives, so
views written from it would not match the sign-off figures. The kit has one
set of extraction rules, so the three SPEF files hold the same parasitics.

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
Extents are measured along the edge from the south-west corner, in um (r5).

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

The supply pins are VDD and VSS, each 23 vertical M7 straps of 0.544 um that
run from y = 1.071 to 199.539 um at a pitch of 5.4 um, VDD from x = 2.448 and
VSS from x = 1.808 um (r5). Below them the block's own grid has M6 straps of
0.544 um east-west and a denser M5 grid over each macro, as the miastko_ilb
Specification, section 13.3, describes. Signals use M1 to M7. The abstract
obstructs each layer up to M7 where the block has metal, grown until close
shapes merge, so the parent's grid and routing over the block start on M8.

=========
3. Clocks
=========

The four functional clocks are asynchronous to each other, and scan_clk
replaces all four in shift mode. Each clock pin feeds one tree inside the
block. The table below gives the insertion at each corner for balancing the
parent's trees: the earliest, mean and latest register arrival, each midway
between its early and late time (r6, flow/reports/clock_tree.tcl), and the
models' min and max clock-tree path with the 5% derates (r6). The clock trees
do not depend on the core period, so the figures hold at both grades, and the
models of both grades give the same insertion. The models take an input
transition of 0 ps at the clock pin, so their max can fall slightly below the
latest register arrival. Port budgets count from a register near the mean
arrival (section 4). Times are in ps.

======== ====== ======== ====== ======= ========== ==========
Clock    Corner Earliest Mean   Latest  Model min  Model max
======== ====== ======== ====== ======= ========== ==========
core_clk SS     301.2    316.0  344.6   262.2      351.3
core_clk TT     220.1    232.2  251.5   194.2      257.3
core_clk FF     175.2    185.8  200.3   154.5      206.5
phy0_clk SS     188.9    194.9  201.5   176.2      200.8
phy0_clk TT     137.4    140.2  144.9   127.2      145.1
phy0_clk FF     106.6    110.0  114.6   100.4      115.5
phy1_clk SS     211.8    218.5  228.0   198.8      227.6
phy1_clk TT     154.2    157.3  164.2   144.2      164.5
phy1_clk FF     119.9    123.4  129.6   112.9      130.5
ring_clk SS     184.7    187.9  190.4   176.1      190.8
ring_clk TT     134.1    136.7  138.9   128.8      139.9
ring_clk FF     106.0    108.3  110.5   102.7      111.8
scan_clk SS     \-       \-     \-      254.3      459.6
scan_clk TT     \-       \-     \-      189.0      339.3
scan_clk FF     \-       \-     \-      151.8      272.8
======== ====== ======== ====== ======= ========== ==========

core_clk's mean arrival is 7.9, 4.7 and 2.8 ps later than release 1.2's
(308.1, 227.5 and 183.0 ps at SS, TT and FF), within the 10 ps that the
clock-tree check allows, so a parent tree balanced to release 1.2 needs no
change. The latest core registers are the merge's spare beat registers,
behind one clock gate, 28.6 ps after the mean at SS.

scan_clk reaches all four trees through the root muxes, so its model spans
the earliest register of the fastest tree to the latest of the slowest.

Sign-off checks that every port register lies close to the mean arrival of
its domain, since the port budgets count from there. Every port register
stays on its domain's common tree, with no early branch. In runs o13 and
o14 every port register of a functional clock lay within 29.3 ps of its
domain's mean at SS, TT and FF (the merge's spare beat registers behind
rsp_ready, core_clk at SS), and every port register in shift mode within
147.4 ps of the scan_clk mean.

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
  clock pin, with no insertion of its own, misses hold into req_valid by
  147.2 ps at SS in the integration read (r5).
* Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded with
  5 fF.
* The setup uncertainty is 3% of each period (35.3 ps for core_clk at
  850 MHz and 31.6 ps at 950 MHz) and the hold uncertainty 8 ps, with 5% OCV
  derates on cells and nets. At 950 MHz the request and response budgets
  leave 525 ps from the mean arrival for the paths inside the block.
* The reset pins carry no budget against a clock. Each reaches the first
  stage of every synchronizer within 1000 ps and has no hold relation.

The stand-alone constraints hold these budgets as numbers from the clock edge
at the port. Input delays add the late arrival of the reference register for
-max and the early one for -min, and output delays subtract them. The
reference register is chosen on the layout at each corner, and each SDC names
its own in its header. The registers and their clock arrivals are listed
below in ps (r6). They are the same at both grades, because the trees do not
depend on the core period.

======== ====== ======================================================== ===== =====
Clock    Corner Reference register                                       Early Late
======== ====== ======================================================== ===== =====
core_clk SS     ``u_ingress.spare_addr[23]$_DFFE_PP_``                   294.3 343.3
core_clk TT     ``u_tracker.completed_writes[167][2]$_SDFFE_PP0P_``      215.0 254.7
core_clk FF     ``u_tracker.completed_reads[14][6]$_SDFFE_PP0P_``        172.6 204.4
phy0_clk SS     ``g_link[0].u_tx.tx_flit[7]$_DFFE_PP_``                  176.5 212.2
phy0_clk TT     ``g_link[1].u_rx.write_data[56]$_DFFE_PP_``              127.6 152.4
phy0_clk FF     ``g_link[0].u_rx.rx_flit_q[63]$_DFF_P_``                 101.7 118.4
phy1_clk SS     ``g_link[3].u_tx.tx_flit[50]$_DFFE_PP_``                 199.5 237.1
phy1_clk TT     ``g_link[2].u_tx.tx_flit[7]$_DFFE_PP_``                  144.0 170.8
phy1_clk FF     ``g_link[3].u_tx.u_phy_sync.second_stage[3]$_DFF_P_``    114.9 132.3
ring_clk SS     ``u_ring_node.transfer_mask1[22]$_DFFE_PP_``             175.3 205.9
ring_clk TT     ``u_ring_node.status_snapshot[35]$_DFFE_PP_``            128.2 149.6
ring_clk FF     ``u_ring_node.transfer_mask1[32]$_DFFE_PP_``             102.0 118.4
scan_clk SS     ``g_link[1].u_tx.storage[4][43]$_DFFE_PP_``              385.7 453.2
scan_clk TT     ``u_order_queue.entry_pred[30][6]$_DFFE_PP_``            286.8 335.1
scan_clk FF     ``u_tracker.last_counts[3]$_DFFE_PP_``                   230.9 268.3
======== ====== ======================================================== ===== =====

4.2 Ready inputs
----------------

rsp_ready and lnkN_tx_ready each reach one port buffer, which drives the
enables of many registers without a port register between. The parent
therefore sees a pin of about 1 fF with the whole fan-out behind the buffer.
The loads are listed below (r6), with the pin capacitance from the models,
wire included, which is the same at both grades.

============= =================== ============== ========= ====== ====== ======
Port          Port buffer         Buffer fan-out Registers SS fF  TT fF  FF fF
============= =================== ============== ========= ====== ====== ======
rsp_ready     BUFx2_ASAP7_75t_R   1              696       0.60   0.63   0.67
lnk0_tx_ready BUFx2_ASAP7_75t_R   1              75        0.62   0.65   0.69
lnk1_tx_ready BUFx3_ASAP7_75t_SL  1              75        0.73   0.78   0.86
lnk2_tx_ready BUFx4f_ASAP7_75t_SL 1              75        1.18   1.25   1.35
lnk3_tx_ready BUFx3_ASAP7_75t_SL  1              75        0.73   0.78   0.85
============= =================== ============== ========= ====== ====== ======

Each pin's worst setup and hold slack against its budget in func mode is
given below in ps, from the margins of the views (r6). The link pins are
timed against the PHY clocks, so their slack is the same at both grades, and
rsp_ready loses 120.1 ps of setup at 950 MHz.

================== ======== ======= ======== ======= ======== =======
Port               Setup SS Hold SS Setup TT Hold TT Setup FF Hold FF
================== ======== ======= ======== ======= ======== =======
rsp_ready, 850 MHz 179.3    78.7    325.1    46.0    402.4    26.0
rsp_ready, 950 MHz 59.2     78.7    204.9    46.0    282.3    26.0
lnk0_tx_ready      78.5     62.0    196.0    42.7    260.5    28.6
lnk1_tx_ready      96.8     58.6    217.7    37.5    283.3    26.2
lnk2_tx_ready      127.4    50.6    225.2    34.6    280.8    26.5
lnk3_tx_ready      120.0    34.3    227.6    22.7    289.9    20.0
================== ======== ======= ======== ======= ======== =======

At 950 MHz rsp_ready sets the worst port setup slack of the func mode at SS,
and at 850 MHz an output of link 1 (lnk1_tx_flit[23], 66.0 ps) does.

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

At power-up all four resets must be asserted, and phy0_rst_n, phy1_rst_n
and core_rst_n must stay asserted until ring_rst_n has been asserted for
4 ring_clk cycles (40 ns), as the Interface, section 7.1, requires from
release 1.2 on. The registers that carry the protocol-error clear into each
PHY domain take a known value only from the ring reset. After power-up the
resets are independent again.

The clocks must run while a reset is asserted. Any reset may be asserted alone
in traffic, with the outcome that the Interface, section 7.2, gives. scan_mode
may change only while all four resets are asserted.

=================
6. Modes and scan
=================

The mode is set by static pins, which the constraints hold by case analysis
as listed below (r5).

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
the chain's last flop. The chains below were stitched on r6 by location, and
the full order is in the scan views. Their lengths are those of release 1.2,
but the order of the flops differs. The scan flush of the routed netlist of
r6 shifted every chain with no bit wrong.

======= ========== ========= ======= ======================
Chain   Ports      Domain    Length  Inversions in to out
======= ========== ========= ======= ======================
0 to 3  scan_in[n] core_clk  3400    3400
4       scan_in[4] core_clk  3401    3401
5       scan_in[5] phy0_clk  517     517
6       scan_in[6] phy1_clk  517     517
7       scan_in[7] ring_clk  377     377
======= ========== ========= ======= ======================

Each chain n runs from scan_in[n] to scan_out[n]. 18,412 flops are on the
chains. The 18 flops of the nine reset synchronizers have no scan. No chain
crosses a domain, so the chains need no lockup latches.

===============
7. Power supply
===============

7.1 Parent grid and feed points
-------------------------------

The block assumes a parent grid whose lowest straps run east-west on M8, the
first layer above its signal layers, with each VSS strap 1 um north of its
VDD strap, as the miastko_ilb Specification, section 13.3, states. The parent
feeds the block's M7 straps from above through vias at points every 24 um in
both directions, starting 12 um inside the core corner, each moved onto the
nearest M7 strap of its net. That gives 5 columns by 8 rows, 40 points on
each rail, listed below in um. They are release 1.2's points: r6 keeps its
M7 straps, the M7 strap check holds them to release 1.2's, and the hand-off
checks that the points written from r6's routed grid equal these. Sign-off analyses
IR drop with the supplies ideal at exactly these points. The abstract has no
obstruction above M7, so every point can take a via from above.

==== ===== ========================================================
Net  Layer Points
==== ===== ========================================================
VDD  M7    x = 13.520, 35.120, 62.120, 83.720, 110.720 at
           y = 13.080, 37.080, 61.080, 85.080, 109.080, 133.080,
           157.080, 181.080
VSS  M7    x = 12.880, 34.480, 61.480, 83.080, 110.080 at
           y = 14.080, 38.080, 62.080, 86.080, 110.080, 134.080,
           158.080, 182.080
==== ===== ========================================================

The parent must connect at least at these points and size its vias and
straps for the currents below. Each is the current that leaves a point's node
in the sign-off IR analysis of r6 at each grade (runs o13 and o14), taken
from its branch currents, and the 40 points of each rail carry the rail's
whole current. Each grade's folder of the views lists every point
(feed_currents.tsv and README.txt).

=============================== ====================== ======================
Figure                          850 MHz (o14)          950 MHz (o13)
=============================== ====================== ======================
Rail current, VDD and VSS       93.2 mA                102.1 mA
Mean per point                  2.33 mA                2.55 mA
Range per point, VDD            0.74 to 5.16 mA        0.82 to 5.67 mA
Range per point, VSS            0.58 to 4.91 mA        0.65 to 5.39 mA
Busiest VDD point               (110.720, 61.080)      (110.720, 61.080)
Busiest VSS point               (110.080, 38.080)      (110.080, 38.080)
Busiest row of five, VDD        20.3 mA at y = 61.080  22.1 mA at y = 61.080
Busiest column of eight, VDD    21.4 mA at x = 83.720  23.6 mA at x = 83.720
=============================== ====================== ======================

The busiest single points stand in the column nearest the east edge, which
alone feeds link 3's macro column beyond it.

7.2 IR drop and power
---------------------

Static IR drop is limited to 2% of the supply on each rail (14 mV at 0.7 V),
counted from the feed points with the supplies ideal there. The bridge is one
level, so the whole 2% is its own share. The drop in the compute die's grid,
from its bumps down to the feed points, adds to it and belongs to the compute
die's own budget, as the Specification, section 13.3, sets it. The figures
of r6 at each grade are below.

=============================== ===================================== =====================================
Figure                          850 MHz (o14)                         950 MHz (o13)
=============================== ===================================== =====================================
Static IR drop, VSS             1.56% (10.9 mV) at link 3's even      1.71% (12.0 mV) at link 3's even
                                macro                                 macro
Static IR drop, VDD             1.54% (10.8 mV) at a clock gate of    1.70% (11.9 mV) at the same clock
                                link 3's slice (94.7, 37.5)           gate
Full load, whole block          65.21 mW                              71.48 mW
Full load, macros               47.07 mW                              51.34 mW
Full load, standard cells       18.14 mW                              20.13 mW
Idle, standard cells            2.02 mW, 11.1% of full load           2.14 mW, 10.6% of full load
=============================== ===================================== =====================================

Full load is the workload run's sustained window of one request and one
response beat per core cycle, and idle the quiet window of the idle run
(10 us), both at TT with activity from the testbench at the grade's core
period. The limit of 2% holds at both grades, and the drop is the larger at
950 MHz, because the macros draw more at the faster clock.

============================
8. Typical-only macro models
============================

The register files have Liberty views at the typical corner only. Sign-off
times every path into and out of them at SS and FF with a 10% derate on the
macro's own arcs, so the figures below rest on that view and are estimates.

* Setup and hold of the paths to and from the ten macros inside the block,
  the count-table loop and the response read paths among them.
* All macro power (47.07 mW of the 65.21 mW at full load at 850 MHz and
  51.34 of 71.48 mW at 950 MHz, runs o14 and o13) and so
  the IR drop and the feed-point currents, most of which the macros draw.
* Hold at the macros' pins, whose 50 ps requirement comes from the typical
  view at every corner.

No arc of the timing models starts or ends at a macro (r5), so the models'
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
platform's files alone, as the parent would, at every grade, and fails on any
of the following.

* The abstract and the GDS differ in outline, in a pin's name, layer, edge or
  rectangle, or in the supply straps.
* The twelve models, both netlists and the abstract differ in a port or its
  direction, or two models share a library name.
* The scan DEF and the scan table differ, or a chain names a flop that is no
  scan flop of the netlist, or a scan flop of the netlist is on no chain.
* A grade's func constraints clock core_clk at another period than the
  grade's.
* A grade's folder holds no sign-off slack of its own layout at that grade,
  or a fresh OpenSTA session on the netlist, SPEF and SDC of each mode and
  corner prints any message while reading, finds an unconstrained endpoint,
  gives a worst setup or hold slack more than 1 ps from that sign-off slack
  or below zero, or a port's slack more than 1 ps from its slack under the
  committed constraints.
* A parent netlist that instantiates the block from the abstract and its func
  SS model of the grade does not time a path from a parent register through
  req_valid and from rsp_valid into a parent register at the grade's period.

The read of r6's views, written after runs o13 and o14, passed every check
at both grades in 677 s on 4 threads. The worst slack of each session
matched its grade's sign-off run to the last digit, as below in ps. The
link and shift sessions do not depend on the core period, so only func SS
setup differs between the grades.

===== ===== ====== ========= =========== =========== ===========
Grade Mode  Corner Setup     Setup,      Hold        Hold,
                   read      sign-off    read        sign-off
===== ===== ====== ========= =========== =========== ===========
850   func  SS     +66.045   +66.045     +34.303     +34.303
950   func  SS     +43.127   +43.127     +34.303     +34.303
both  func  TT     +195.978  +195.978    +18.880     +18.880
both  func  FF     +260.541  +260.541    +10.844     +10.844
both  shift SS     +794.038  +794.038    +39.194     +39.194
both  shift TT     +865.228  +865.228    +22.660     +22.660
both  shift FF     +905.006  +905.006    +11.778     +11.778
===== ===== ====== ========= =========== =========== ===========

In the parent session at SS the register to req_valid path had +990.3 ps of
setup slack at 850 MHz and +866.5 ps at 950 MHz, and the rsp_valid to
register path +561.7 and +437.9 ps.

``make integration-read-fails`` shows the read failing on a pin moved in the
abstract, on constraints that name a missing port, on a grade's constraints
at another grade's period and on a late output, and ``make
feed-points-fails`` shows the hand-off stopping on a feed point moved off
release 1.2's list (tests/cases). On r6's views each of the five failed
as expected, in 36 minutes in all.

===================================
11. Changes of release 2.0 for use
===================================

Release 2.0 is a new layout of release 1.2's function, so the register map,
ports, protocols, the power-up order of the resets (section 5) and the
software of release 1.2 stand unchanged. ERROR_CLEAR at ring address 0x09,
which release 1.2 added, is part of the RTL now. What changes for the parent
is listed below.

* The part has a second speed grade, with core_clk at 950 MHz. The setup
  uncertainty of core_clk is 3% of its period at each grade (35.3 ps at
  850 MHz, 31.6 ps at 950 MHz), and the bounds of the crossings between
  core_clk and ring_clk follow the core period (1176.47 and 1052.63 ps). The
  bounds between core_clk and the PHY clocks stay at 1000 ps, the PHY
  period, which is the faster at both grades.
* The port budgets in ns are those of release 1.2 at both grades. At
  950 MHz they leave 525 ps from the mean arrival for the request and
  response paths inside the block, against 639 ps at 850 MHz.
* Each grade has its own timing models and constraints, in its own folder
  of the views (section 1). The shift views of both grades are the same
  but for their headers, because shift mode does not use the core period.
* core_clk's mean arrival at the registers is 7.9, 4.7 and 2.8 ps later than
  release 1.2's at SS, TT and FF (section 3), so
  a parent tree balanced to release 1.2 stays within 10 ps.
* The throughput at 950 MHz depends on how the hash spreads reads and on the
  round trip outside the block (section 12).

==============================
12. Throughput and link spread
==============================

The bridge takes one request and returns one beat per core cycle at both
speed grades only while the hash masks spread the traffic over enough links
and the I/O die answers in time. Each link carries one flit per ns each way
at both grades, because the PHY clocks stay at 1.0 GHz. A write needs three
request flits and a read beat 2.25 response flits, so the load on the links
grows with the core clock. The miastko_ilb Specification, section 15.3,
derives the figures below.

The links that full rate needs at each grade are given below, with the load
on each.

================================ ================== ==================
Traffic at full rate             850 MHz            950 MHz
================================ ================== ==================
Writes, flits per ns             2.55               2.85
Read beats, flits per ns         1.91               2.14
Links for writes                 3 at 85%           3 at 95%
Links for reads                  2 at 96%           3 at 71%
================================ ================== ==================

At 950 MHz, masks that send reads to only two links hold them to 935 beats
per 1000 cycles, which the two-link bench measured on the RTL
(``make two-links-950``) against 1000 at 850 MHz. Writes over two links
reach 784 requests per 1000 cycles at 850 MHz and 702 at 950 MHz. The masks
are set on the register ring, as the miastko_ilb Interface, sections 4 and
6.3, describes.

The order queue holds 96 requests, so a write stream keeps full rate only
while each request's round trip outside the block stays within the time
below. The round trip runs from the edge that takes the request's last flit
at the link port to the edge that carries its response header back.

================================ ================== ==================
Write round trip outside         850 MHz            950 MHz
================================ ================== ==================
Derived, 80 core cycles          94 ns              84 ns
Measured, full rate kept up to   94 ns              83 ns
================================ ================== ==================

The measured row comes from a write stream over all four links with a fixed
adapter turnaround, whose rate fell to 990 requests per 1000 cycles at 95 ns
and 84 ns. At the 950 MHz grade the parent must therefore budget about 10 ns
less for its adapters, links and the I/O die than at 850 MHz. Reads over
four links take a round trip of up to 384 cycles (452 ns at 850 MHz, 404 ns
at 950 MHz).

==============================
13. Layout r7 of release 2.1
==============================

Layout r7 recovers standard-cell power on release 2.0's RTL and takes the
core tree off the edge of its limits. It is a drop-in for r6: outline, ports,
pins, pin order, M7 supply straps and feed points are release 1.2's, the
modes, clocks, port budgets and function are release 2.0's, and the
sign-off limits of both grades are unchanged. The figures below are of r7
at each grade (runs o19 and o20, the whole sign-offs of one ``make
signoff RECORD=1`` in a clean clone of commit 368414a), and the views were
written by ``make handoff`` from that build. r7 is the layout of release
2.1, whose release runs o21 (950 MHz) and o22 (850 MHz) passed in a clean
clone of commit ee534df with every figure equal to o19's and o20's (the
README, Status).

13.1 Views against release 2.0
------------------------------

The views of r7 were compared file by file with those of r6, which ``make
handoff`` wrote from r6 rebuilt at release 2.0's commit f65157b.

=============================== =========================================================
View                            r7 against release 2.0 (r6)
=============================== =========================================================
power/feed_points.toml          the same to the byte
lef/miastko_ilb.lef             obstructions differ; all 983 pins, their shapes and the
                                supply straps are the same
netlist/miastko_ilb.v,          differ: a new netlist, with 865 synthesis clock gates in
netlist/miastko_ilb_physical.v  place of 3,207, and r7's tree, repair and scan order; the
                                ports are the same
scan/miastko_ilb.scandef,       the same eight chains of the same lengths (3,400 to 3,401
scan/scan_chains.txt            core, 517, 517 and 377 flops), in a new order
gds/miastko_ilb.gds,            differ: a new placement, tree and routing
spef/miastko_ilb_CORNER.spef
grade_G/lib                     the same pins and arcs (1,965 timing groups in each func
                                SS model), with new values
grade_G/sdc                     the same commands; the reference registers of the port
                                budgets and their arrivals in the header differ
port_loads.tsv                  the same registers behind each ready input (696 behind
                                rsp_ready, 75 behind each lnkN_tx_ready), with other
                                port buffers on lnk0_tx_ready and lnk2_tx_ready
=============================== =========================================================

A parent that reads release 2.0's views changes only the folder that it
reads: the file names, library names, ports and formats are the same.

13.2 Clocks and mean arrival
----------------------------

The register arrivals of r7 (flow/reports/clock_tree.tcl on the routed
layout, each midway between early and late) and the insertion of its models
at both grades, with the 5% derates, are below in ps. As on r6 the clock
trees do not depend on the core period, so the figures hold at both grades.

======== ====== ======== ====== ======= ====== ========== ==========
Clock    Corner Earliest Mean   Latest  Mean,  Model min  Model max
                                        r6
======== ====== ======== ====== ======= ====== ========== ==========
core_clk SS     303.6    317.6  333.5   316.0  265.4      337.9
core_clk TT     221.3    233.6  247.5   232.2  192.7      251.2
core_clk FF     174.7    186.7  199.5   185.8  152.4      203.8
phy0_clk SS     207.5    212.0  218.4   194.9  193.7      217.8
phy0_clk TT     149.9    152.5  158.4   140.2  140.6      158.3
phy0_clk FF     116.8    119.6  125.4   110.0  110.8      125.9
phy1_clk SS     203.3    210.9  221.1   218.5  191.3      221.7
phy1_clk TT     148.6    152.8  161.5   157.3  139.4      162.5
phy1_clk FF     117.2    120.7  129.0   123.4  109.9      130.4
ring_clk SS     201.2    203.7  205.7   187.9  191.7      204.3
ring_clk TT     144.6    147.6  150.2   136.7  138.9      149.9
ring_clk FF     112.3    115.8  118.9   108.3  108.7      119.2
scan_clk SS     \-       \-     \-      \-     279.2      455.3
scan_clk TT     \-       \-     \-      \-     194.9      328.9
scan_clk FF     \-       \-     \-      \-     147.1      259.6
======== ====== ======== ====== ======= ====== ========== ==========

core_clk's mean arrival is 9.5, 6.1 and 3.7 ps later than release 1.2's
(308.1, 227.5 and 183.0 ps at SS, TT and FF) and 1.6, 1.4 and 0.9 ps later
than r6's, so a parent tree balanced to release 1.2 or 2.0 needs no change.
The core registers span 29.9 ps at SS (43.4 ps on r6), and the latest of
them arrives 15.9 ps after the mean, not 28.6 ps. The PHY and ring trees
moved: phy0_clk's mean is 17.1 ps later than r6's at SS, phy1_clk's 7.6 ps
earlier and ring_clk's 15.8 ps later. Their port budgets count from their
own mean arrival inside the block, so the parent's budgets do not change,
but a parent that balances its PHY and ring trees against the block's
insertion takes the new figures.

In runs o19 and o20 every port register of a functional clock lay within
14.4 ps of its domain's mean at SS, TT and FF (the merge's register
reserved[1], core_clk at SS; 29.3 ps on r6), and every port
register in shift mode within 136.5 ps of the scan_clk mean (147.4 ps on
r6).

13.3 Power, supply currents and IR drop
---------------------------------------

Full load is the workload run's sustained window and idle the idle run's
quiet window, both at TT with the testbench's activity at the grade's core
period, as in section 7.2. r6's figures are those of runs o13 and o14.

=============================== ================ ================ ================ ================
Figure                          r6, 850 MHz      r7, 850 MHz      r6, 950 MHz      r7, 950 MHz
=============================== ================ ================ ================ ================
Full load, whole block          65.21 mW         60.27 mW         71.48 mW         65.35 mW
Full load, macros               47.07 mW         47.21 mW         51.34 mW         50.96 mW
Full load, standard cells       18.14 mW         13.06 mW         20.13 mW         14.39 mW
Idle, standard cells            2.02 mW, 11.1%   1.79 mW, 13.7%   2.14 mW, 10.6%   1.89 mW, 13.1%
Static IR drop, VDD             1.54%            1.44% (10.1 mV)  1.70%            1.56% (10.9 mV)
Static IR drop, VSS             1.56%            1.51% (10.6 mV)  1.71%            1.63% (11.4 mV)
=============================== ================ ================ ================ ================

The macros' figure moved with the layout (50.96 against 51.34 mW at
950 MHz); it rests on the typical-only views (section 8), and release 2.1
did not set out to change it. The largest drop on both rails
stays at link 3's even macro, beyond the last column of feed points.

The current through each feed point, the sum of the branch currents that
leave its node in the sign-off IR analysis, is listed point by point in each
grade's folder of the views (feed_currents.tsv and README.txt). The figures
below summarise them.

=============================== ====================== ======================
Figure                          850 MHz (o20)          950 MHz (o19)
=============================== ====================== ======================
Rail current, VDD and VSS       86.1 mA                93.4 mA
Mean per point                  2.15 mA                2.33 mA
Range per point, VDD            0.61 to 4.83 mA        0.68 to 5.22 mA
Range per point, VSS            0.47 to 4.60 mA        0.52 to 4.97 mA
Busiest VDD point               (110.720, 61.080)      (110.720, 61.080)
Busiest VSS point               (110.080, 38.080)      (110.080, 38.080)
Busiest row of five, VDD        18.7 mA at y = 61.080  20.1 mA at y = 61.080
Busiest column of eight, VDD    20.4 mA at x = 83.720  22.2 mA at x = 83.720
=============================== ====================== ======================

Against r6 the rail current at 950 MHz falls from 102.1 to 93.4 mA and the
busiest point from 5.67 to 5.22 mA on VDD; the points that carry the most
are the same. A parent grid sized for r6's currents serves r7.

13.4 Integration read of r7
---------------------------

``make integration-read`` read r7's views at both grades, after runs o19
and o20, and passed every check of section 10 in 204 s on 4 threads. The
worst slack of each session matched its grade's sign-off run to the last
digit, as below in ps. Only func setup at SS and TT differs between the
grades, since the shift sessions and hold do not depend on the core period.

===== ===== ====== ========= =========== =========== ===========
Grade Mode  Corner Setup     Setup,      Hold        Hold,
                   read      sign-off    read        sign-off
===== ===== ====== ========= =========== =========== ===========
850   func  SS     +72.830   +72.830     +28.918     +28.918
950   func  SS     +48.298   +48.298     +28.918     +28.918
850   func  TT     +202.018  +202.018    +14.869     +14.869
950   func  TT     +198.749  +198.749    +14.869     +14.869
both  func  FF     +263.024  +263.024    +8.332      +8.332
both  shift SS     +770.135  +770.135    +35.112     +35.112
both  shift TT     +852.331  +852.331    +22.216     +22.216
both  shift FF     +895.892  +895.892    +11.965     +11.965
===== ===== ====== ========= =========== =========== ===========

In the parent session at SS the register to req_valid path
had +1007.8 ps of setup slack at 850 MHz and +884.0 ps at 950 MHz, and the
rsp_valid to register path +613.9 and +490.1 ps.

On r7's views ``make integration-read-fails`` and ``make
feed-points-fails`` saw each of their five cases fail as expected, with the
texts of section 10's cases, in 14 minutes beside the release build.

=================================
14. Layout r8 with port repairs
=================================

Layout r8 mends four faults that release 2.1 shows at the ports (the run
record Port faults of release 2.1 and layout r8). It is a drop-in for r7:
outline, ports, pins, pin order, M7 supply straps, feed points, modes,
clocks, port budgets, register map and sign-off limits are unchanged. The
parent sees the repaired behaviour of the Interface, sections 5.3, 6.3 and
7.2, and the scan chains are 23 flops longer in all. The figures below are
of r8 at each grade (runs o23 and o24, the whole sign-offs of one ``make
signoff RECORD=1`` in a clean clone of commit bfc2c74), and the views were
written by ``make handoff`` from that build.

14.1 Views against release 2.1
------------------------------

The views of r8 were compared file by file with those of r7, which ``make
handoff`` wrote from r7 rebuilt at commit 9cef59e, whose layout is release
2.1's.

=============================== =========================================================
View                            r8 against release 2.1 (r7)
=============================== =========================================================
power/feed_points.toml          the same to the byte
lef/miastko_ilb.lef             obstructions differ; all 983 pins, their shapes and the
                                supply straps are the same
netlist/miastko_ilb.v,          differ: the repaired RTL's netlist, with 872 synthesis
netlist/miastko_ilb_physical.v  clock gates in place of 865, and r8's tree, repair and
                                scan order; the ports are the same
scan/miastko_ilb.scandef,       eight chains as before, 23 flops longer in all: 3,402
scan/scan_chains.txt            core flops on each of chains 0 to 4, 523 on each PHY
                                chain and 379 on the ring chain (3,400 to 3,401, 517 and
                                377 on r7), 18,435 scan flops, in a new order
gds/miastko_ilb.gds,            differ: a new placement, tree and routing
spef/miastko_ilb_CORNER.spef
grade_G/lib                     the same pins and arcs (1,965 timing groups in each func
                                SS model), with new values
grade_G/sdc                     the same commands; the reference registers of the port
                                budgets and their arrivals in the header differ
port_loads.tsv                  the same registers behind each ready input (696 behind
                                rsp_ready, 75 behind each lnkN_tx_ready), with other
                                port buffers on lnk0_tx_ready and lnk1_tx_ready
=============================== =========================================================

A parent that reads release 2.1's views changes only the folder that it
reads: the file names, library names, ports and formats are the same. A
tester program takes the new chain lengths from scan/scan_chains.txt.

14.2 Clocks and mean arrival
----------------------------

The register arrivals of r8 (flow/reports/clock_tree.tcl on the routed
layout, each midway between early and late) and the insertion of its 950 MHz
models, with the 5% derates, are below in ps. As on r7 the trees do not
depend on the core period.

======== ====== ======== ====== ======= ====== ========== ==========
Clock    Corner Earliest Mean   Latest  Mean,  Model min  Model max
                                        r7
======== ====== ======== ====== ======= ====== ========== ==========
core_clk SS     291.8    307.5  321.5   317.6  246.7      326.7
core_clk TT     216.7    228.9  240.3   233.6  188.2      245.5
core_clk FF     170.6    185.4  197.3   186.7  150.7      202.3
phy0_clk SS     209.0    214.9  227.0   212.0  196.1      227.8
phy0_clk TT     149.9    155.4  166.0   152.5  141.8      167.1
phy0_clk FF     117.5    122.5  132.8   119.6  112.3      134.2
phy1_clk SS     247.4    252.3  259.9   210.9  231.5      258.8
phy1_clk TT     176.7    182.5  187.3   152.8  166.6      188.0
phy1_clk FF     137.1    143.5  150.5   120.7  130.6      151.7
ring_clk SS     215.7    217.7  219.0   203.7  206.7      218.5
ring_clk TT     156.6    159.0  160.5   147.6  151.0      160.7
ring_clk FF     122.8    125.8  128.2   115.8  119.3      129.0
scan_clk SS     \-       \-     \-      \-     280.1      427.8
scan_clk TT     \-       \-     \-      \-     205.8      320.0
scan_clk FF     \-       \-     \-      \-     163.2      261.3
======== ====== ======== ====== ======= ====== ========== ==========

core_clk's mean arrival is 0.6 ps earlier than release 1.2's at SS and 1.4
and 2.4 ps later at TT and FF (308.1, 227.5 and 183.0 ps), and 10.1, 4.7 and
1.3 ps earlier than r7's, so a parent tree balanced to release 1.2 needs no
change. The core registers span 29.7 ps at SS (29.9 ps on r7), and the
latest of them arrives 14.0 ps after the mean. The top of the core tree
stands on SLVT buffers of the same footprint (the Specification, section
12.3). phy1_clk's tree moved most: its mean is 41.4 ps later than r7's at
SS, and ring_clk's 14.0 ps later. Their port budgets count from their own
mean arrival inside the block, so the parent's budgets do not change, but a
parent that balances its PHY and ring trees against the block's insertion
takes the new figures.

14.3 Power, supply currents and IR drop
---------------------------------------

Full load and idle are taken as in section 13.3. r7's figures are those of
runs o19 and o20.

=============================== ================ ================ ================ ================
Figure                          r7, 850 MHz      r8, 850 MHz      r7, 950 MHz      r8, 950 MHz
=============================== ================ ================ ================ ================
Full load, whole block          60.27 mW         60.58 mW         65.35 mW         65.94 mW
Full load, macros               47.21 mW         47.06 mW         50.96 mW         50.99 mW
Full load, standard cells       13.06 mW         13.52 mW         14.39 mW         14.95 mW
Idle, standard cells            1.79 mW, 13.7%   1.87 mW, 13.8%   1.89 mW, 13.1%   1.98 mW, 13.2%
Static IR drop, VDD             1.44% (10.1 mV)  1.44% (10.1 mV)  1.56% (10.9 mV)  1.56% (10.9 mV)
Static IR drop, VSS             1.51% (10.6 mV)  1.51% (10.6 mV)  1.63% (11.4 mV)  1.63% (11.4 mV)
=============================== ================ ================ ================ ================

The largest drop on both rails stays at link 3's even macro. The currents
through the feed points are listed point by point in each grade's folder of
the views and summarised below.

=============================== ====================== ======================
Figure                          850 MHz (o24)          950 MHz (o23)
=============================== ====================== ======================
Rail current, VDD and VSS       86.5 mA                94.2 mA
Mean per point                  2.16 mA                2.36 mA
Range per point, VDD            0.58 to 4.85 mA        0.65 to 5.25 mA
Range per point, VSS            0.45 to 4.59 mA        0.50 to 4.97 mA
Busiest VDD point               (110.720, 61.080)      (110.720, 61.080)
Busiest VSS point               (110.080, 38.080)      (110.080, 38.080)
Busiest row of five, VDD        18.8 mA at y = 61.080  20.3 mA at y = 61.080
Busiest column of eight, VDD    20.5 mA at x = 83.720  22.4 mA at x = 83.720
=============================== ====================== ======================

Against r7 the rail current at 950 MHz rises from 93.4 to 94.2 mA and the
busiest point from 5.22 to 5.25 mA on VDD; the points that carry the most
are the same. A parent grid sized for r6's currents serves r8.

14.4 Integration read of r8
---------------------------

``make integration-read`` read r8's views at both grades, after runs o23
and o24, and passed every check of section 10 in 337 s on 4 threads: in
each grade six fresh timing sessions read clean, with the worst slack and
every port within 1.0 ps of sign-off and no negative setup or hold slack.
In the parent session at SS the register to req_valid path had +978.4 ps of
setup slack at 850 MHz and +854.6 ps at 950 MHz, and the rsp_valid to
register path +588.1 and +464.3 ps. The views of release 2.2, written from the release
clone of commit 1bdd7b1, passed the same read with the same figures in
405 s, and on them ``make integration-read-fails`` saw each of its four
cases fail as expected.
