..
   ===========================================================================
   power_grid.rst    static IR drop: cause and the grid of run r5
   ===========================================================================

###############################
Static IR drop, runs o4p to o5p
###############################

The specification limits static IR drop to 2% of the supply on each rail
(14 mV at 0.7 V), with the parent feeding each rail at points every 24 um.
Run o3p measured 6.0% on r4, but it charged every macro 3 mW on top of its
Liberty power. The limits now count the macros at their Liberty power under
the workload alone, so r4 was measured again before any change.

1. Run o4p: r4 under the present limits
=======================================

``signoff run --only power,ir`` on r4 (its own --out) gave 65.27 mW under the
workload and a drop of 3.78% on VSS and 3.67% on VDD.

.. code-block:: text

   fail drop/VDD: 3.6666 % (at most 2), 25.7 mV at g_link[3].u_buffer.u_even.u_macro (118.912, 37.968)
   fail drop/VSS: 3.782 % (at most 2), 26.5 mV at g_link[3].u_buffer.u_even.u_macro (118.912, 37.584)

Every macro draws 4.70 to 4.76 mW (power/instances.tsv), almost all of it the
internal power that its typical-only Liberty view states, against the 3 mW
at full rate that the requirements give for IR analysis. The figures below
are therefore pessimistic against the requirement.

=========================  ==========  =========================================
Part                       Power (mW)  Instances
=========================  ==========  =========================================
Response macros, eight     37.86       4.70 to 4.76 each
Count macros, two          9.41        4.70 each
Clock tree buffers         7.63        646
Flops                      5.47        18,414
Clock gates                2.26        3,207
Other logic and buffers    2.65        rest, taps and fill included
Total                      65.27
=========================  ==========  =========================================

2. Where the drop accrues
=========================

The map of VSS below (doc/ir_drop_o4p.png, drawn by flow/reports/ir_map.py
from ir/VSS.voltage.csv; blue is no drop, green 14 mV, red 28 mV, grey has no
cell terminal) shows a broad drop of 15 to 30 mV over the lower half of the
core, where the link slices and their macro columns draw most of the
current, and 4 to 6 mV over the upper rows. Blue bands run along the M6
straps that carry the feed points. The drop grows toward the east edge,
because the last column of feed points stands at x = 109 um and link 3's
macros at 114.7 to 123.1 um are fed from the west alone. Each macro reads
its worst voltage at one point on its M4 bars, where the analysis puts the
macro's current.

.. image:: ../doc/ir_drop_o4p.png
   :width: 190

The branch currents in ir/VSS.current.csv show the path into link 3's even
macro. The current enters each M4 bar at the macro's center line and runs
along the 0.096 um bar for 1.3 um to the east core strap or 4.1 um to the
west one, then down two 0.12 um M5 straps that carry up to 0.74 mA each
between M6 crossings. The plan's suspicion holds for that last part, but the
regional drop is larger than the macro's own.

To weigh each layer, the grid analysis of the layout tools was rerun on r4's
database with the per-instance power of o4p and one layer's resistance set
near zero at a time. These trial runs use a feed model of their own and read
2.9% where o4p reads 3.7%, so only their differences count. At the worst
node (20.2 mV in the trial) the result was:

=============================  =========================  =====================
Layer set to no resistance     Worst node (mV, trial)     Share of the drop
=============================  =========================  =====================
none                           20.2                       \-
M5 straps                      5.1                        15 mV
M6 straps                      8.2                        12 mV
M4 (macro bars)                17.6                       3 mV
V4 (M4 to M5)                  18.5                       2 mV
M1, M2 and V1 to V3            18.6                       2 mV
V5 (M5 to M6)                  19.1                       1 mV
=============================  =========================  =====================

The shares overlap, since the current takes other paths when one layer
stops resisting. They show that the 0.12 um M5 straps, at 3.9 ohm per um, and
the 0.288 um M6 straps carry the drop, and that rails, vias and the macro bars
add little.

3. The change
=============

Each part is aimed at one of those causes, and all went into one run (flow/pdn.tcl).

* M7 straps of 0.544 um every 5.4 um on each net, joined to M6 at every
  crossing with a cut pitch of 0.078 um, become the block's supply pins. M7
  runs north-south beside M5 at 0.74 ohm per um against M5's 3.9, so it
  takes the north-south current that M5 carried between the feed rows.
* M6 straps widen from 0.288 to 0.544 um, the widest the layer allows, for
  the east-west current between feed columns and into the east strip.
* A macro grid adds M5 straps every 1.08 um over each macro, with vias onto
  every M4 bar, so that a bar's current reaches a strap within 0.54 um.

The feed model stays the specification's: points every 24 um from 12 um
inside the core corner, each moved onto the nearest strap of its net, now
the M7 straps (signoff/power_sources.toml, from flow/power_sources.tcl). In
trials on r4's database the three parts together took the worst node from
20.2 to 8.1 mV; M7 alone gave 13.0 and M7 with wide M6 9.3.

4. Runs p5, r5, c5 and o5p
==========================

Placement, clock trees and routing ran unchanged on the new grid. The
cost is routing room on M6 and M7.

================  ==========  ==========  =================================
Layer             r4 tracks   r5 tracks   r5 usage after global route
================  ==========  ==========  =================================
M5                695,649     667,872     26.8%
M6                511,739     458,045     24.5%
M7                535,500     402,880     26.9%, 294,000 tracks free
================  ==========  ==========  =================================

Global routing ended with no overflow, and the tightest spot, 122% of what
detailed routing can fill, is at the west pin edge of link 1's even macro.
Detailed routing left no violation. Sign-off checks grid, slack, electrical
and drc (run c5) and power and ir (run o5p) gave:

=================================  ===============  ===============  ========
Figure                             r4 (o3, o4p)     r5 (c5, o5p)     Limit
=================================  ===============  ===============  ========
IR drop, VSS                       3.78%            1.47%            2%
IR drop, VDD                       3.67%            1.47%            2%
Power under the workload           65.27 mW         65.11 mW         \-
Setup, worst of every mode         +54.9 ps         +59.4 ps         0
Hold, worst of every mode          +5.6 ps          +1.8 ps          0
Core insertion, SS                 326.2 ps         320.3 ps         350 ps
Skew, core_clk at SS               69.0 ps          66.2 ps          80 ps
Hold buffers                       2.64%            2.92%            8%
SLVT share                         3.3%             4.0%             35%
Utilization                        58.8%            58.7%            60%
DRC markers in unjudged rules      26,821 in 12     50,094 in 14     \-
=================================  ===============  ===============  ========

.. image:: ../doc/ir_drop_o5p.png
   :width: 190

The worst point is still link 3's macro column (10.3 mV on both rails). The
hold slack of +1.8 ps is shift mode at FF, from req_wdata[113] to its skid
register, a port input whose budget follows the tree. The unjudged markers
grew with the new vias: V6.M7.AUX.2 (17,502) and V5.M6.AUX.2 (11,056 from
5,941) are auxiliary enclosure rules, and GATE.S.1 (11, at one spot west of the write-count macro) is new. The deck ran
on 55 of 273 windows, as sign-off samples a die of this size.

The row miastko_ilb:ir is removed from signoff/pending.
