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
58,753 standard cells, and it has five clock inputs and two modes. This
document gives what the parent needs to place, connect, time and test it.
Ports, protocols and register behaviour are in the miastko_ilb Interface.

Every figure names the run that made it. r5 is the routed layout of release
1.0, with its grid on M7, and r5e is release 1.1's layout: r5 with a
metal-only change that joins every macro supply bar and the rails beside the
count macros to the grid. r5c is release 1.2's layout: r5e with the 50 cells
of the protocol-error clear added in filler sites and their nets routed, by
a functional ECO that moves no cell of r5e. r5e and r5c keep every port
and pin of r5 and the place of each of its logic cells, so the figures
marked r5 hold for them, to 0.1 ps
on clock insertion and 2.4 ps on port slack for r5e, unless a later section
gives a figure of its own; where r5c moves a figure further, section 1 says
so. Run o6 is the whole sign-off of r5 from a clean checkout, with the idle
run that follows it, run o7e the whole recorded sign-off of r5e, and run o9c
that of r5c, each under its own configuration. Each gave SIGNOFF PASS, and
the project's own checks in the same runs passed. The views of release 1.2
are written from r5c. The release runs o11, o11e and o11c of release 1.2,
from one clean checkout, repeated the figures of o6, o7e and o9c.

========
1. Views
========

``make handoff`` writes the views below into build/handoff from the routed
layout in build/backend (``HANDOFF_SOURCE`` names another), together with a
README.txt that gives the figures this document takes from the build.
Nothing in build/ is committed.

================================ ===================================================== ================
View                             Contents                                              Written by
================================ ===================================================== ================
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
power/feed_points.toml           parent-grid feed points on the M7 straps              the router
port_loads.tsv                   fan-out behind the ready inputs                       the router
signoff_figures.tsv              sign-off slack of the same layout, when its report    the notes script
                                 exists at the time of the build
================================ ===================================================== ================

The views of releases 1.1 (r5e) and 1.2 (r5c) keep the file names, ports,
pins, supply straps, outline and formats of release 1.0 (r5), so a parent
that read 1.0's views reads 1.2's with its own scripts unchanged. The views
of 1.2 that differ from those of 1.1, and those that are the same to the
byte, are listed below (``make handoff`` of both layouts).

=============================== =========================================================
View                            Release 1.2 against 1.1
=============================== =========================================================
gds/miastko_ilb.gds             differs: the 50 new cells, 96 fill and decap cells in
                                place of 95, and the wiring of the rerouted nets
lef/miastko_ilb.lef             obstructions on M1 to M7 differ where cells and wiring
                                were added; pins, supply straps and outline are the same
netlist/miastko_ilb.v,          differ by the 50 cells of the clear and their nets; the
netlist/miastko_ilb_physical.v  physical netlist also by the fill and decap cells
scan/miastko_ilb.scandef,       chains 5, 6 and 7 hold the 16 new scan flops (517, 517
scan/scan_chains.txt            and 377 flops, against 511, 511 and 373)
spef/miastko_ilb_CORNER.spef    differs on the new and rerouted nets and their neighbours
lib/miastko_ilb_MODE_CORNER.lib values differ, most on lnkN_rx_valid, whose setup grows
                                by up to 44 ps at SS through the new OR3 of each PHY's
                                root gate enable
sdc/miastko_ilb_func_CORNER.sdc adds the new crossing's bound from ring_clk to phy0_clk
                                and phy1_clk (1000 ps, no hold check); budgets differ
                                by 0.5 ps at most
sdc/miastko_ilb_shift_CORNER    budgets differ by up to 5.4 ps (scan_in at SS), because
.sdc                            the new sinks move scan_clk's reference register from
                                u_tracker.completed_writes[112][2] to
                                u_order_queue.g_link[3].list_head_pred[4]
sdc/margins_MODE_CORNER.tsv     port slack moves by 44.2 ps at most (lnk2_rx_valid,
                                setup at SS, +280.1 to +235.9 ps), other ports by 8 ps
                                at most; the least shift hold at FF, on req_wdata[113],
                                falls from +3.4 to +2.2 ps
port_loads.tsv,                 the same to the byte
power/feed_points.toml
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
between its early and late time (r5, flow/reports/clock_tree.tcl), and the
models' min and max clock-tree path with the 5% derates (r5). The models take
an input transition of 0 ps at the clock pin, so their max can fall slightly
below the latest register arrival. Port budgets count from a register near
the mean arrival (section 4). Times are in ps.

======== ====== ======== ====== ======= ========== ==========
Clock    Corner Earliest Mean   Latest  Model min  Model max
======== ====== ======== ====== ======= ========== ==========
core_clk SS     295.1    308.1  320.3   251.6      328.3
core_clk TT     216.9    227.5  239.6   188.1      246.5
core_clk FF     173.5    183.0  195.3   148.8      201.4
phy0_clk SS     207.0    211.5  220.1   194.2      222.6
phy0_clk TT     148.0    153.0  161.8   140.3      164.1
phy0_clk FF     114.9    120.5  129.4   109.8      131.6
phy1_clk SS     195.2    200.2  208.7   182.4      209.2
phy1_clk TT     136.7    142.8  150.5   128.6      150.9
phy1_clk FF     103.9    110.7  121.1   98.5       120.7
ring_clk SS     207.9    210.9  212.6   201.2      214.0
ring_clk TT     151.1    153.5  155.1   147.4      157.0
ring_clk FF     119.0    121.3  122.8   117.0      125.1
scan_clk SS     \-       \-     \-      280.7      437.8
scan_clk TT     \-       \-     \-      206.8      327.6
scan_clk FF     \-       \-     \-      162.0      265.8
======== ====== ======== ====== ======= ========== ==========

scan_clk reaches all four trees through the root muxes, so its model spans
the earliest register of the fastest tree to the latest of the slowest.

Sign-off checks that every port register lies close to the mean arrival of
its domain, since the port budgets count from there. In run o6 every port
register of a functional clock lay within 8.4 ps of its domain's mean at SS,
TT and FF, and every port register in shift mode within 116.3 ps of the
scan_clk mean.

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
* The setup uncertainty is 3% of each period and the hold uncertainty 8 ps,
  with 5% OCV derates on cells and nets.
* The reset pins carry no budget against a clock. Each reaches the first
  stage of every synchronizer within 1000 ps and has no hold relation.

The stand-alone constraints hold these budgets as numbers from the clock edge
at the port. Input delays add the late arrival of the reference register for
-max and the early one for -min, and output delays subtract them. The
reference register is chosen on the layout at each corner, and each SDC names
its own in its header. The registers and their clock arrivals are listed
below in ps (r5).

======== ====== ======================================================== ===== =====
Clock    Corner Reference register                                       Early Late
======== ====== ======================================================== ===== =====
core_clk SS     ``u_tracker.completed_reads[195][6]$_SDFFE_PP0P_``       282.4 338.3
core_clk TT     ``u_tracker.completed_reads[180][6]$_SDFFE_PP0P_``       209.4 250.1
core_clk FF     ``u_tracker.completed_reads[115][7]$_SDFFE_PP0P_``       169.5 200.8
phy0_clk SS     ``g_link[0].u_tx.tx_flit[20]$_DFFE_PP_``                 194.9 230.8
phy0_clk TT     ``g_link[1].u_rx.write_data[26]$_DFFE_PP_``              141.5 166.6
phy0_clk FF     ``g_link[0].u_tx.u_phy_sync.second_stage[3]$_DFF_P_``    112.2 130.6
phy1_clk SS     ``g_link[3].u_rx.rx_flit_q[43]$_DFF_P_``                 184.9 216.7
phy1_clk TT     ``g_link[3].u_tx.idle_sampled$_DFF_P_``                  133.1 154.3
phy1_clk FF     ``g_link[2].u_rx.write_address[6]$_DFFE_PP_``            103.0 121.2
ring_clk SS     ``u_ring_node.transfer_mask1[24]$_DFFE_PP_``             199.0 231.0
ring_clk TT     ``u_ring_node.u_config_loaded_sync.first_stage$_DFF_P_`` 145.6 168.5
ring_clk FF     ``u_ring_node.mask0[17]$_DFFE_PP_``                      115.7 133.1
scan_clk SS     ``u_tracker.completed_writes[112][2]$_SDFFE_PP0P_``      381.2 448.3
scan_clk TT     ``u_tracker.completed_writes[241][4]$_SDFFE_PP0P_``      282.3 330.5
scan_clk FF     ``g_link[2].u_tx.storage[6][71]$_DFFE_PP_``              226.9 264.3
======== ====== ======================================================== ===== =====

4.2 Ready inputs
----------------

rsp_ready and lnkN_tx_ready each reach one port buffer, which drives the
enables of many registers without a port register between. The parent
therefore sees a pin of under 1 fF with the whole fan-out behind the buffer.
The loads are listed below (r5), with the pin capacitance from the models,
wire included.

============= ================== ============== ========= ====== ====== ======
Port          Port buffer        Buffer fan-out Registers SS fF  TT fF  FF fF
============= ================== ============== ========= ====== ====== ======
rsp_ready     BUFx2_ASAP7_75t_R  1              696       0.60   0.63   0.67
lnk0_tx_ready BUFx3_ASAP7_75t_SL 2              75        0.74   0.79   0.87
lnk1_tx_ready BUFx2_ASAP7_75t_R  1              75        0.61   0.64   0.68
lnk2_tx_ready BUFx3_ASAP7_75t_SL 2              75        0.74   0.79   0.86
lnk3_tx_ready BUFx3_ASAP7_75t_SL 1              75        0.73   0.78   0.85
============= ================== ============== ========= ====== ====== ======

Each pin's worst setup and hold slack against its budget in func mode is
given below in ps, from the margins of the views (r5). In shift mode the
same pins keep at least 8.7 ns of setup and 34.3 ps of hold slack.

============= ======== ======= ======== ======= ======== =======
Port          Setup SS Hold SS Setup TT Hold TT Setup FF Hold FF
============= ======== ======= ======== ======= ======== =======
rsp_ready     144.7    95.4    290.1    65.1    366.1    46.9
lnk0_tx_ready 184.2    43.8    262.0    29.8    305.3    21.6
lnk1_tx_ready 162.0    69.6    253.6    42.1    302.3    26.6
lnk2_tx_ready 150.6    30.3    240.5    21.2    287.6    17.4
lnk3_tx_ready 137.9    89.8    234.6    64.2    286.7    50.3
============= ======== ======= ======== ======= ======== =======

lnk3_tx_ready sets the worst input setup slack of the func mode at SS.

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
the chain's last flop. The chains below were traced through the routed
netlist of release 1.2 (r5c), and the full order is in the scan views.
Release 1.2 adds its 16 registers to chains 5, 6 and 7, so those three are
longer than in 1.1 (511, 511 and 373 flops). The scan flush of the routed
netlist of r5c shifted every chain with no bit wrong.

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
each rail, listed below in um (r5, power/feed_points.toml of the views,
generated by flow/power_sources.tcl from the routed grid). Sign-off analyses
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
in the sign-off IR analysis of run o6, taken from its branch currents, and the
40 points of each rail carry the rail's whole 93.0 mA.

=============================== =============================== ===============================
Figure                          VDD                             VSS
=============================== =============================== ===============================
Mean per point                  2.33 mA                         2.33 mA
Range per point                 0.71 to 4.96 mA                 0.56 to 4.70 mA
Busiest point                   (110.720, 61.080)               (110.080, 38.080)
Busiest row of five points      20.1 mA at y = 61.080           18.7 mA at y = 38.080
Busiest column of eight points  21.5 mA at x = 83.720           21.5 mA at x = 83.080
=============================== =============================== ===============================

The busiest single points stand in the column nearest the east edge, which
alone feeds link 3's macro column beyond it.

7.2 IR drop and power
---------------------

Static IR drop is limited to 2% of the supply on each rail (14 mV at 0.7 V),
counted from the feed points with the supplies ideal there. The bridge is one
level, so the whole 2% is its own share. The drop in the compute die's grid,
from its bumps down to the feed points, adds to it and belongs to the compute
die's own budget, as the Specification, section 13.3, sets it. The figures
of runs o6 (r5) and o7e (r5e) are below.

=============================== ================================================ ===
Figure                          Value                                            Run
=============================== ================================================ ===
Static IR drop, VSS             1.52% (10.6 mV, limit 2%) at link 3's even macro o6
Static IR drop, VDD             1.47% (10.3 mV, limit 2%) at link 3's odd macro  o6
Static IR drop, VSS             1.50% (10.5 mV, limit 2%) at link 3's even macro o7e
Static IR drop, VDD             1.44% (10.1 mV, limit 2%) at link 3's even macro o7e
Full load, whole block          65.11 mW                                         o6
Full load, macros               47.07 mW                                         o6
Full load, standard cells       18.04 mW                                         o6
Idle, standard cells            2.09 mW, 11.6% of full load (limit 15%)          o6
=============================== ================================================ ===

Full load is the workload run's sustained window of one request and one
response beat per core cycle, and idle the quiet window of the idle run
(10 us), both at TT with activity from the testbench. The power of r5e is
the same to 0.3 uW. The IR check puts each macro's current at one point, so
it sees neither the 11 supply bars of each response macro column that r5
leaves without a via, next to the abutment, nor their repair in r5e
(miastko_ilb Design Review, DR-21). The feed-point currents above were taken
from r5 and were not measured again on r5e.

============================
8. Typical-only macro models
============================

The register files have Liberty views at the typical corner only. Sign-off
times every path into and out of them at SS and FF with a 10% derate on the
macro's own arcs, so the figures below rest on that view and are estimates.

* Setup and hold of the paths to and from the ten macros inside the block,
  the count-table loop and the response read paths among them.
* All macro power (47.07 mW of the 65.11 mW at full load, run o6) and so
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
platform's files alone, as the parent would, and fails on any of the
following.

* The abstract and the GDS differ in outline, in a pin's name, layer, edge or
  rectangle, or in the supply straps.
* The six models, both netlists and the abstract differ in a port or its
  direction.
* The scan DEF and the scan table differ, or a chain names a flop that is no
  scan flop of the netlist, or a scan flop of the netlist is on no chain.
* The views hold no sign-off slack of their own layout, or a fresh OpenSTA
  session on the netlist, SPEF and SDC of each mode and corner prints any
  message while reading, finds an unconstrained endpoint, or gives a worst
  setup or hold slack more than 1 ps from that sign-off slack, or a port's
  slack more than 1 ps from its slack under the committed constraints.
* A parent netlist that instantiates the block from the abstract and its func
  SS model does not time a path from a parent register through req_valid and
  from rsp_valid into a parent register.

The read of r5c's views, written after run o9c, passed every check in
244 s on 4 threads. The worst slack of each session matched o9c within
1 fs, as below in ps. The read of r5c's views in the clean clone of
release 1.2, written after its release run o11c, gave the same figures, and
the read of r5e's views in the clean clone of release 1.1 had matched its
release run o8e in the same way.

===== ====== =========== =========== =========== ===========
Mode  Corner Setup, read Setup, o9c  Hold, read  Hold, o9c
===== ====== =========== =========== =========== ===========
func  SS     +59.249     +59.249     +26.918     +26.918
func  TT     +203.067    +203.067    +14.546     +14.546
func  FF     +283.586    +283.586    +6.011      +6.011
shift SS     +831.671    +831.671    +16.616     +16.615
shift TT     +888.073    +888.073    +5.263      +5.263
shift FF     +919.056    +919.056    +2.233      +2.233
===== ====== =========== =========== =========== ===========

The read of release 1.0's views of r5, after run o6, had matched o6 to the
last digit in the same way.

Every port's slack in the six sessions lay within 1 ps of the margins in the
views. In the parent session the register to req_valid path had +1000.9 ps
of setup slack at SS and the rsp_valid to register path +611.8 ps.

``make integration-read-fails`` shows the read failing on a pin moved in the
abstract and on constraints that name a missing port (tests/cases).

===================================
11. Changes of release 1.2 for use
===================================

Release 1.2 adds one register, ERROR_CLEAR at ring address 0x09, which the
parent's software may use and need not. The Interface, sections 6.2 and 6.4,
defines it. The register map is otherwise that of release 1.1.

=========== ======= ====== ======================================================
Register    Address Access Use
=========== ======= ====== ======================================================
STATUS      0x08    RO     bits 19:16, link N's protocol-error flag, unchanged
ERROR_CLEAR 0x09    WO     write 1 to bit N to clear link N's flag, bits 31:4
                           ignored, reads as zero
=========== ======= ====== ======================================================

Software that has read a set flag in STATUS writes its bit to ERROR_CLEAR
and may read STATUS again 17 ring_clk cycles or more after the write, which
then shows only the errors that arrived after the clear acted. Before
release 1.2 a flag fell only with its link's PHY reset or the core reset,
which stay as they were. Software written for release 1.1 runs unchanged,
because it never writes 0x09.

The parent's reset controller must follow the power-up order of section 5.
No port, pin, clock, mode or constraint of the parent changes.
