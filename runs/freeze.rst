..
   ===========================================================================
   freeze.rst    RTL freeze and the first whole sign-off
   ===========================================================================

##########################################
RTL freeze and the first whole sign-off
##########################################

1. RTL freeze
=============

The RTL is frozen at ORDER_QUEUE_DEPTH 96. After the freeze an RTL change
needs a reason from a report, a review or a failing test. The table below
gives the figures that fix the outline.

===============================================  ==============================
Figure                                           Value
===============================================  ==============================
Synthesized cells (run s1, depth 96)             47,774, of them 18,412 flops
Synthesized area with macros                     11,879 um2
Cells with scan flops                            10,561 um2
Macros (LEF outlines)                            2,715 um2
Core at 54% and 1.6:1                            123.96 x 198.34 um
Core as built (2297 sites by 735 rows)           124.038 x 198.450 um
Die                                              126.198 x 200.610 um
Utilization of the core at the floorplan         53.9%
===============================================  ==============================

The last RTL changes before the freeze were the depth, chosen in run s1 as
the accepted depth nearest 50,000 placed instances, and the ring root, whose
gate had no branch to drive because the ring node must see every ring word.
The bench passes all eleven runs, and coverage is 100% of lines and of
branches (580 and 259), mutants 28 of 30 and 19 of 20.

2. Placement and route at the freeze
====================================

Run p2 placed the frozen RTL on the frozen outline in 1.5 minutes. Slack at
SS with ideal clocks was +112.9 ps on core_clk, +104.7 on phy0_clk and +119.8
on phy1_clk. Run r2 took it to GDS in 9 minutes, as the table below shows.

====================================  ======================================
Figure                                r2
====================================  ======================================
Global-route overflow                 0 gcell edges
Router violations                     0
Setup slack SS / TT / FF (ps)         +120.4 / +220.1 / +271.6
Hold slack SS / TT / FF (ps)          +27.6 / +17.1 / +9.7
Skew SS: core, phy0, phy1, ring (ps)  72.1, 37.3, 30.6, 4.6
Insertion SS: core, phy0, phy1 (ps)   345.1, 215.2, 200.6
Hold buffers                          2.05% of standard-cell area
SLVT share                            3.9% of cells
Utilization                           58.7%
Placed instances                      60,176 cells, 4,368 taps, 10 macros
====================================  ======================================

3. Changes after the freeze
===========================

The whole sign-off of r2 and the four-state reset check of its netlist called
for two RTL changes after the freeze: the core takes no mask update while the
ring is in reset, and the status handshake is reset on both sides. Their
reasons, and the sign-off runs, are in signoff.rst.
