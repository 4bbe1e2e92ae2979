..
   ===========================================================================
   speed_grade.rst    layout r6 at the 850 and 950 MHz grades
   ===========================================================================

#######################################
Layout r6 at the 850 and 950 MHz grades
#######################################

Release 2.0 adds a 950 MHz speed grade (core_clk at 1.05263 ns, setup
uncertainty 31.6 ps) to the 850 MHz part. One new layout, r6, is built from
release 1.2's RTL inside release 1.2's outline, pins and M7 supply straps,
synthesized and repaired against the 950 MHz constraints, and signed off at
both grades. This record gives the attempts that led to r6, each with its
cause and figures, and the checks of the interface that the parent keeps.

1. Synthesis at 950 MHz
=======================

Synthesis ran on release 1.2's RTL with the functional constraints at
CORE_PERIOD_PS = 1052.63 (run s6). Its estimate of the laid-out design
missed core_clk by 25 ps, against 31 ps at 850 MHz for the RTL of the outline
freeze (Synthesis record), and it names the one-cycle count update as the
latest path:

.. code-block:: text

   [FLOW-040] 48221 cells, 18430 of them registers, area 11897.6; the clock of 1053 ps
              is missed by 25 ps, at core_clk, by an estimate of the layout
   [FLOW-046] the latest path runs from u_tracker.s2_link[1]$_DFFE_PP_/QN to
              u_tracker.link_request_count[0][31]$_SDFF_PP0_/D

The netlist has 48,221 cells (5,809 buffers and inverters, 3,207 clock
gates, 10 macros) and 11,898 um2, of which 96.5% of cells are RVT, 2.4% LVT
and 1.1% SLVT.

2. Attempts
===========

Each attempt keeps r5's floorplan script, so the macros, pins, straps and
unit places are those that r5 measured (Specification, section 11.2). The
table gives each attempt at the routed stage of the flow, with the flow's
own extraction at SS for setup and at FF for hold, and the project's
back-end reports. Shift hold is the flow's figure after its last repair, but
for r6a, where it is sign-off's.

==========================  =========  =========  =========  ==========
Figure                      r6a        r6b        r6c        r6
==========================  =========  =========  =========  ==========
Setup WNS at SS (ps)        +32.5      +56.3      +14.7      +35.6
Setup TNS at SS (ps)        0          0          0          0
Hold WNS at FF (ps)         +9.3       +12.3      +12.2      +11.9
Shift hold at FF (ps)       +4.9       \-         +15.0      +15.1
Hold buffers (share %)      2.84       7.04       3.23       3.23
Cells, without fill         58,425     67,489     59,263     58,912
RVT / LVT / SLVT (%)        90/6/3     92/5/3     89/7/4     92/6/3
Utilization (%)             58.6       61.0       59.0       58.8
Supply vias                 FAIL       FAIL       FAIL       PASS
==========================  =========  =========  =========  ==========

Run r6a is r5's flow at 950 MHz with nothing else changed. It met setup at
every stage, by +76.7 ps at placement with ideal clocks, +114.3 ps after the
tree and +11.4 ps at global route, and sign-off's slack check passed it at
950 MHz (+32.2 ps setup at SS, +9.3 ps hold at FF in func, +4.9 ps in shift
at FF). The three path groups that the plan expected to be late all had
slack, so no threshold-voltage change, no SLVT step and no RTL change was
needed for timing. The shift hold of +4.9 ps sat on a request data input,
req_wdata[44] into the ingress spare register, as on r5c, because shift
hold is repaired once on the tree's placement estimate and loses up to 8 ps
to extraction.

Run r6b raised the margin of that repair from 10 to 25 ps. It put 10,152
buffers on scan paths, the hold-buffer share rose to 7.04% against the 8%
limit and utilization to 61.0% against its 60% limit, so the run was
dropped after the back-end reports.

Run r6c keeps the 10 ps margin at the tree and adds a last repair on the
routed and extracted database (flow/timing_eco.tcl), which mends functional
hold under 10 ps and shift hold under 15 ps with every start cell locked. It
added 647 buffers, resized 6 cells, moved none, and routed 1,306 nets again
with no violation. Its setup margin is lower than r6a's because the tree's
shift repair and the macro clock buffers differ from run to run, and the
worst path is the one-cycle count update from u_tracker.s2_link[1] to
u_tracker.link_request_count[2][31]. Sign-off read r6c at 950 MHz (run
o12, stopped after 18 passing checks to free the machine) with +21.1 ps of
setup at SS, +12.8 ps of hold at FF and +13.6 ps of shift hold at FF. The
plan's three late groups had
+49.7 ps (tracker s1_id to done_writes), +44.8 ps (order-queue
second_index) and +39.9 ps (s2_valid to link_request_count) on r6c, and
+42.4, +46.9 and +121.4 ps on r6, whose worst path runs from u_tracker.s2_id
to the write-count macro's write data (+35.6 ps in the flow, +43.1 ps in
sign-off). Idle power was measured on r6 alone (section 4).

Every attempt up to r6c kept r5's grid, which leaves 44 macro supply bars
and 2 rail stretches beside the count macros without a via up. Run r6 takes
the halo of the macro grids to zero north and south, where the rows keep
theirs, so that the grid of each macro in an abutting pair reaches the
shared edge and the core straps above each count macro reach the first
row's rail. The supply-via check then passes on the floorplan (0 of 778
bars and 0 of 1,425 rails without a via), and the M7 straps and the M6-to-M7
vias are unchanged.

3. Interface kept from release 1.2
==================================

Layout r6 keeps release 1.2's outline, every port, pin place and pin order,
and the M7 supply straps. Sign-off's frozen check compares the layout with
signoff/interface_r5c.def, which flow/interface_def.py writes from r5c's
routed DEF (die area, rows, macros, pins and the M7 straps), and found no
change in ports, pins, pin order or outline at either grade. The M7 strap
check (flow/reports/m7_straps.py, ``make m7-straps``) compares the M7 shapes
of VDD and VSS with the same file:

.. code-block:: text

   reference signoff/interface_r5c.def: M7 shapes VDD 23, VSS 23
   layout    build/backend/miastko_ilb.def: M7 shapes VDD 23, VSS 23
   m7-straps pass: 46 of 46 straps kept, 0 moved, 0 widened, 0 reshaped, 0 missing, 0 extra

Its case, a copy with the VDD strap at x 62.120 um moved one M7 track, fails
with ``VDD strap at x 62.120 um: moved to x 62.184 um``. The hand-off checks
that the feed points written from r6's routed grid equal release 1.2's list
(signoff/power_sources.toml, 40 points on each rail), and the IR check of
both grades feeds the rails at exactly those points.

core_clk's mean register arrival on r6 against release 1.2's is given below
in ps, from the clock-tree check (flow/reports/clock_tree.tcl) on the
extracted layout. Its case, a weak buffer after the core root gate, fails it
by 13.8 to 30.1 ps.

=======  ===========  ======  ==========  =====
Corner   Release 1.2  r6      Difference  Limit
=======  ===========  ======  ==========  =====
SS       308.1        316.0   +7.9        10
TT       227.5        232.2   +4.7        10
FF       183.0        185.8   +2.8        10
=======  ===========  ======  ==========  =====

Skew within each domain is at most 77.7 ps (core_clk at SS) against the
80 ps limit, and insertion at most 344.6 ps (core_clk at SS) against 350 ps.
The latest core registers are the merge's spare beat registers, behind one
clock gate. Sign-off's clocks check put every port register of a functional
clock within 29.3 ps of its domain's mean (core_clk at SS, the spare beat
registers behind rsp_ready), so no port register sits on an early branch.

4. Sign-off
===========

One ``make signoff RECORD=1`` in a clean clone of commit d944595, with the
locked limits beside it, rebuilt r6 (its routed DEF equal to the byte to
that of the development build) and ran the whole sign-off at 950 MHz
(run o13), its idle run, the whole sign-off at 850 MHz (run o14) and its
idle run, one after another on 14 cores, with every own check of the
routed database before them. Every step passed (15 passed, 0 failed) and the run ended with exit status 0 after 11,244 s (3 h 7 min).

The steps took the times below. The 950 MHz whole sign-off ran with a CI run
beside it for its first 26 minutes, and the idle run at 850 MHz beside the
950 MHz release run.

.. code-block:: text

   === synth: pass in 27 s
   === place: pass in 88 s
   === final: pass in 535 s
   === backend-reports: pass in 34 s
   === backend-checks-fail: pass in 28 s
   === clock-mean-fails: pass in 18 s
   === supply-vias: pass in 5 s
   === m7-straps: pass in 3 s
   === m7-straps-fails: pass in 8 s
   === scan-flush-final: pass in 171 s
   === xcheck-final: pass in 4 s
   === full-signoff-950: pass in 3575 s
   === idle-power-950: pass in 982 s
   === full-signoff: pass in 4055 s
   === idle-power: pass in 1711 s
   15 passed, 0 failed

Run o13, r6 at 950 MHz:

.. code-block:: text

   PASS  frozen       4 of 4 items passed         ports, pins, pin_order, outline
   PASS  bench        19 of 19 items passed       core_clk at 1.052 ns in every run
   PASS  coverage     3 of 3 items passed         597 of 597 lines, 266 of 266 branches
   PASS  mutants      4 of 4 items passed         30 of 30 caught, 20 of 20 in control logic
   PASS  slack        36 of 36 items passed       setup +43.1 ps (func SS), hold +10.8 ps (func FF)
   PASS  clocks       19 of 19 items passed       port registers within 29.3 ps of the mean
   PASS  power        6 of 6 items passed         71.48 mW, core_clk at 1.052 ns
   PASS  ir           2 of 2 items passed         VDD 1.70%, VSS 1.71% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed         1000 requests and 1000 beats per kcycle
   SIGNOFF PASS miastko_ilb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path runs from u_tracker.s2_id[5] to the write-count macro's
write data, its worst functional hold is a ring port path (ring_in_data[42]
to u_ring_node.ring_out_data_q[42], +10.8 ps at FF), and shift hold is
+11.8 ps at FF on req_addr[22] into the ingress head register, against
+2.2 ps on r5c. The functional constraints of the grade, as sign-off read
them at SS, give core_clk a setup uncertainty of 31.6 ps and bound the
crossings as below:

.. code-block:: text

   set_clock_uncertainty -setup 0.031600 core_clk
   set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {ring_clk}] 1.052630
   set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [list [get_clocks {phy0_clk}] [get_clocks {phy1_clk}]] 1.000000
   set_max_delay -ignore_clock_latency -from [get_clocks {ring_clk}] -to [get_clocks {core_clk}] 1.052630
   set_max_delay -ignore_clock_latency -from [get_clocks {ring_clk}] -to [list [get_clocks {phy0_clk}] [get_clocks {phy1_clk}]] 1.000000
   set_max_delay -ignore_clock_latency -from [list [get_clocks {phy0_clk}] [get_clocks {phy1_clk}]] -to [get_clocks {core_clk}] 1.000000

The idle run at 950 MHz read 2.143 mW of standard cells against 20.134 mW
at full load, 10.6% (at most 15%).

Run o14, r6 at 850 MHz:

.. code-block:: text

   PASS  frozen       4 of 4 items passed         ports, pins, pin_order, outline
   PASS  bench        19 of 19 items passed       core_clk at 1.176 ns in every run
   PASS  coverage     3 of 3 items passed         597 of 597 lines, 266 of 266 branches
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  slack        36 of 36 items passed       setup +66.0 ps (func SS), hold +10.8 ps (func FF)
   PASS  clocks       19 of 19 items passed       port registers within 29.3 ps of the mean
   PASS  power        6 of 6 items passed         65.21 mW, core_clk at 1.176 ns
   PASS  ir           2 of 2 items passed         VDD 1.54%, VSS 1.56% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed         1000 requests and 1000 beats per kcycle
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 850 MHz the worst setup is an output of link 1 on phy0_clk
(lnk1_tx_flit[23], +66.0 ps), the same at both grades, and the core paths
have more. Hold does not depend on the core period and is the same as at
950 MHz. The mutant draw's one survivor is the known one in link 0's
transmit unit (the miastko_ilb Design Review, section 2), which run o13's
draw proved equivalent. The idle run at 850 MHz read 2.019 mW against
18.142 mW at full load, 11.1%, the worse of the two grades, because full
load falls with the clock and leakage does not.

5. Figures at each grade
========================

The figures that differ between the grades are given below. Every other
figure of the two runs is the same, since the layout, the trees and the
hold and shift paths do not depend on the core period.

=================================  ==============  ==============
Figure                             850 MHz (o14)   950 MHz (o13)
=================================  ==============  ==============
core_clk period                    1176.47 ps      1052.63 ps
Setup uncertainty of core_clk      35.3 ps         31.6 ps
Worst setup, func SS               +66.0 ps        +43.1 ps
Full load, whole block             65.21 mW        71.48 mW
Full load, standard cells          18.14 mW        20.13 mW
Idle, standard cells               2.02 mW         2.14 mW
Idle against full load             11.1%           10.6%
IR drop, VSS and VDD               1.56%, 1.54%    1.71%, 1.70%
Workload cycles                    8,810           8,869
Mutants caught                     29 of 30        30 of 30
=================================  ==============  ==============

