..
   ===========================================================================
   placement.rst    first placement and route on the planning outline
   ===========================================================================

#################################################
First placement and route on the planning outline
#################################################

Runs p1 and r1 took the synthesized RTL at ORDER_QUEUE_DEPTH 128 (50,680
cells, 19,236 flops) through the floorplan, scan insertion, placement, the
clock trees and routing on the planning outline of 120 x 192 um of core.

1. Placement
============

Placement took about 1.5 minutes on 8 threads. Timing at SS with scan flops,
clock gates, OCV and uncertainty, and ideal clocks, met every clock with
margin, as the table below shows.

=========  ========  ========  ======
Clock      WNS (ps)  TNS (ps)  Target
=========  ========  ========  ======
core_clk   +119.9    0         -59
phy0_clk   +140.1    0         -50
phy1_clk   +140.1    0         -50
ring_clk   +3926.9   0
=========  ========  ========  ======

The tightest core paths were the count loop (u_tracker.s2_id to
u_tracker.s3_waiting), the order queue's second index to its head flag, and
rsp_ready into the merge output stage. Utilization after placement was 62.6%,
so the synthesized netlist had outgrown the planning outline by 16%.

2. Route
========

The first global route stopped at the start: the macros stood at y = 21.060,
54.660 and 123.390 um, which puts their M4 pins between tracks, and the
router reported 1,458 pins of blocks on no track of their layer. With y
snapped to the M4 pitch, link 2's column at x = 80.676 um still left its pins
half an M5 pitch off the tracks, and detailed routing ended with 306
violations at that edge. Run r1 used a copy of p1 with both fixed, and the
floorplan script now snaps every macro origin to the M4 pitch and its pin
edge to an M5 track.

On that copy the route closed, as the table below shows.

====================================  ==================================
Figure                                r1
====================================  ==================================
Global-route overflow                 0 gcell edges (2 to 3 before the
                                      per-layer reserve of 25% on M2 and
                                      15% on M3 to M7)
Router violations                     0
Setup slack SS / TT / FF (ps)         +117.5 / +243.1 / +288.1
Hold slack SS / TT / FF (ps)          +27.4 / +15.9 / +9.2
core_clk skew SS, insertion SS (ps)   54.5, 302.3
Hold buffers                          2,868, 1.97% of cell area
SLVT share                            4.3% of cells
Utilization                           65.1%, over the 60% bar
====================================  ==================================

3. Outcome
==========

Depth 128 and the planning outline were both too large for the targets:
the outline at 54% needed 126.7 x 202.7 um, and no depth in the accepted
range reaches 50,000 placed instances. The RTL was set to depth 96 and the
outline fixed at RTL freeze (freeze.rst).
