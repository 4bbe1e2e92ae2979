..
   ===========================================================================
   supply_eco.rst    supply-via change on layout r5, run o7e
   ===========================================================================

######################################
Supply-via change on layout r5, run o7e
######################################

Release 1.0 (layout r5) leaves some macro supply bars and two rail stretches
without a via up to the grid. Release 1.1 joins them by a metal-only change
of r5's routed database, flow/supply_eco.tcl, which makes layout r5e. Run o7e
is the whole recorded sign-off of r5e under its own configuration, with the
block's locked limits and a frozen table that starts at r5.

1. What r5 leaves unjoined
==========================

Each link's two response macros abut at y = 54.624 um, and each has a 2 um
halo. The macro grid of either macro stops at the other's halo, so its M5
straps end at 52.555 um (VSS) and 52.224 um (VDD) below the abutment and
start again at 56.928 and 57.312 um above it. The 8 straps of each net over
a column leave 5 VSS and 6 VDD bars in that gap without a V4 via. Two core M6
straps, VSS at 55.32 to 55.87 um and VDD at 55.96 to 56.51 um, cross the gap
over every column.

Each count macro's grid region ends 2 um above the macro, at y = 157.68 um,
which is also where the first row's VSS rail runs. The core M5 straps over
the macro start 0.24 um above that rail, so the rail has no via up from
x = 39.18 to 55.38 um beside the read-count macro and from 71.58 to 87.78 um
beside the write-count macro, three strap pitches each. The grid step's
warning about those two stretches is in the Tools document.

The macros block M1 to M4, so signals over them run on M5 to M7. In the
gaps, M5 carries the stubs of the read-data outputs and write-data inputs
that leave each macro's west pin edge, and short runs of nets that cross the
column. Beside the rail stretches, the first row's cells are reached on M2
to M4.

The supply-via check (flow/reports/supply_vias.tcl, ``make supply-vias-r5``)
reads the database and lists every macro's M4 bars and the rails within
3 um of a macro. On r5 it fails:

.. code-block:: text

   g_link\[0\].u_buffer.u_even.u_macro      VSS     44        42        2
   g_link\[0\].u_buffer.u_even.u_macro      VDD     44        41        3
   g_link\[0\].u_buffer.u_odd.u_macro       VSS     44        41        3
   g_link\[0\].u_buffer.u_odd.u_macro       VDD     44        41        3
   ...
   u_tracker.u_write_counts.u_macro         VDD     18        18        0

   44 of 778 bars on M4 carry no via up
   2 stretches over 10.8 um without a via on 1425 rails beside the macros
     VSS rail at y 157.680 beside u_tracker.u_read_counts.u_macro: no via from x 39.180 to 55.380
     VSS rail at y 157.680 beside u_tracker.u_write_counts.u_macro: no via from x 71.580 to 87.780
   supply vias: FAIL (44 bars, 2 rail stretches without a via)

2. The change
=============

The script runs in the router on a copy of r5's routed database, as flow
variant eco, and writes its own database, DEF and GDS beside r5's.

* Each macro strap that stops at an abutment is carried across the gap on
  M5, at its own width and place: 64 segments, 8 on each net in each of the
  four columns.
* Each bar in the gap gets a V4 via under every carried strap, of the same
  definition as the strap's own bar vias: 352 vias, 11 bars times 8 straps
  in each column.
* Each carried strap gets a V5 via to the M6 strap of its net that crosses
  the gap: 64 vias.
* The two core VSS straps over each rail stretch are extended 0.3 um down to
  the rail, and the V2, V3 and V4 stack and M3 pads that each has on the VSS
  rail 0.54 um above are copied onto it: 4 stacks.

A signal shape within 0.08 um of a new shape on the same layer, just over
the 0.072 um that wide M5 metal needs, is in the way, and its net's wiring is
removed and routed again by incremental global and detailed routing, with
antenna repair left out since the kit has no antenna rules. 43 nets were in
the way.

=============================================  =====  ===================================
Nets in the way                                Nets   Where
=============================================  =====  ===================================
Read-data outputs of the odd response macros   13     columns of links 0 and 1, on M5
Write-data inputs shared by a column's macros  8      all four columns, on M5
Other nets crossing a column                   9      columns of links 0 and 1, on M5
Nets beside the new rail stacks                13     M2 to M5 at y = 157.6 to 157.9 um
=============================================  =====  ===================================

Detailed routing ended with no violation after 12 iterations, 3.8 minutes on
8 threads. It moved 98 more nets to make way, so sign-off counts 141 nets
rerouted. Among the nets whose wiring differs between the two DEFs is one
clock net, the gated clock of one clock gate in link 1's transmit FIFO. The
tree's cells, places and sinks are unchanged, as the frozen check shows. No cell was
added, removed, moved, resized or swapped: the script compares every cell's
master, place, orientation and status before and after, and stops if any
differs. Run again from the same start on 8 threads, it wrote the same
database to the byte. On r5e the supply-via check passes:

.. code-block:: text

   0 of 778 bars on M4 carry no via up
   0 stretches over 10.8 um without a via on 1425 rails beside the macros
   supply vias: PASS (0 bars, 0 rail stretches without a via)

3. Run o7e
==========

``signoff run signoff/miastko_ilb_eco.toml --record`` judged r5e with r5's
DEF as the frozen start.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           pass ports: 0 changes
           pass netlist: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   PASS  routing      5 of 5 items passed         0 violations, 0 shorts, 0 of 60028 nets open
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed         cells_added 0, cells_removed 0, cells_resized 0,
                                                  cells_moved 0, nets_rerouted 141 (at most 200)
   SIGNOFF PASS miastko_ilb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that moved against run o6 of r5 are below. Slack is sign-off's
worst in each mode and corner, in ps.

=========================  ==========  ==========  ===========================================
Figure                     o6 (r5)     o7e (r5e)   Why
=========================  ==========  ==========  ===========================================
Setup, func SS             +59.405     +59.405     output path of link 3, far from the change
Setup, func TT             +203.066    +203.066
Setup, func FF             +283.565    +283.585    rerouted and moved nets' coupling
Setup, shift SS            +831.679    +831.693
Setup, shift TT            +888.079    +888.089
Setup, shift FF            +919.059    +919.065
Hold, func SS              +26.918     +26.918
Hold, func TT              +14.540     +14.540
Hold, func FF              +5.989      +6.008
Hold, shift SS             +14.887     +14.894     req_wdata[113] to the ingress skid register
Hold, shift TT             +5.206      +5.209      same path
Hold, shift FF             +1.789      +3.380      same path, its neighbours' wires moved
IR drop, VSS               1.5213%     1.5033%     bars and rail joined; 10.5 mV at link 3
IR drop, VDD               1.4666%     1.4424%     10.1 mV at link 3
Power, workload            65.108 mW   65.108 mW   0.3 uW less switching on moved nets
Wire length                553,455 um  553,348 um  rerouted nets
Wire capacitance           89.81 pF    89.80 pF
Router violations          0           0
Sign-off DRC               0           0           55 of 273 windows each run
=========================  ==========  ==========  ===========================================

Hold in shift mode at FF rose from +1.8 to +3.4 ps on the same path. No cell
of that path moved, so the gain comes from its net's or its neighbours'
coupling after the router made way. The IR check puts each macro's current
at one point on its bars, so the 0.02% gained on each rail comes from the
denser grid at the abutments and the rail stacks, not from the bars joined.

Sign-off's DRC deck runs on 55 of the die's 273 windows of 10 um in each run,
and the run does not say which. A second draw, ``signoff run
signoff/miastko_ilb_eco.toml --only drc --seed 1`` with its own --out, also
passed. Whether the drawn windows held the six changed areas was not
established. Every changed shape was held to the technology LEF's rules over
the whole layout by the router, which ended with no violation, and by
sign-off's routing check, which found none either.
