..
   ===========================================================================
   power_recovery.rst    standard-cell power of layout r7 against r6
   ===========================================================================

#######################################
Layout r7: standard-cell power recovery
#######################################

Release 2.1 lowers the standard-cell power of the block at both speed grades
on a new layout r7, built from release 2.0's RTL, which the parent swaps for
layout r6 without a floorplan change. The release's own targets are a 10% cut
of full-load standard-cell power at each grade (at most 18.12 mW at 950 MHz
and 16.33 mW at 850 MHz), idle power no higher than r6's, and a core tree off
the edge of its limits (the Specification, section 14). This record splits
r6's power before any attempt, names what each lever can save, and gives
every attempt with its cause and figures.

1. Power of layout r6
=====================

The split comes from the per-instance power, the layout and the workload
activity of the whole sign-offs o13 (950 MHz) and o14 (850 MHz) and their
idle runs, read by flow/reports/power_split.py (make power-split). Power is
internal plus switching power at TT. The standard cells of each run add up
to the run's power_mw less macro_power_mw to 0.0000 mW.

=============================  ==========  ==========  ==========  ==========
Class                          o13 (950)   o14 (850)   idle 950    idle 850
=============================  ==========  ==========  ==========  ==========
Clock tree, 658 cells          8.957       8.102       0.978       0.924
Root clock gates, 3            0.012       0.012       0.001       0.001
Synthesis clock gates, 3,204   2.299       2.055       0.029       0.027
Flops behind a gate, 17,405    4.904       4.411       0.008       0.008
Ungated flops, 1,025           1.135       1.054       1.051       0.984
Hold and repair buffers        1.506       1.329       0.000       0.000
Other logic                    1.246       1.104       0.000       0.000
Leakage                        0.074       0.074       0.076       0.076
Standard cells (mW)            20.134      18.142      2.143       2.019
=============================  ==========  ==========  ==========  ==========

Clock power is 12.4 mW of the 20.1 mW at 950 MHz: the tree (44%), the
synthesis gates (11%) and the clock pins of the flops behind them. The tree's
361 BUFx16f buffers draw 6.68 mW, 2.34 mW of it internal power of 353 leaf and
branch buffers; the rest of the tree's power is the switching of its wires
and of the 3,204 gate and 2,737 register clock pins at its leaves. Of the
clock domains, core_clk carries 16.63 mW, phy0_clk 1.52, phy1_clk 1.59 and
ring_clk 0.07. The largest units are the tracker (2.40 mW without the tree),
the merge (1.94) and the order queue (1.38). Idle power is the tree (46%) and
the ungated flops (49%), which are the ingress skid buffer and req_ready (0.47
mW at full load), the receive input registers of the four links (0.50) and
the synchronizers.

Synthesis gives each enable one gate for at most about six flops, so the
3,204 gates stand on 929 enable nets of the layout (853 in the netlist of
synthesis, before repair buffered some enables). Under the workload most of
them stay shut, as the share of the clock edges that each gate passes shows
(o13):

=============  ======  ========  ======  ========  =========
Gate open      Gates   Enables   Flops   Gate mW   Flops mW
=============  ======  ========  ======  ========  =========
0% to 5%       2,781   872       13,281  1.481     1.036
5% to 25%      135     25        720     0.141     0.190
25% to 50%     77      9         445     0.086     0.170
50% to 75%     172     17        1,016   0.439     1.080
90% to 100%    39      6         231     0.152     0.342
=============  ======  ========  ======  ========  =========

The 39 busiest gates hold the merge's m1 to m3 and burst registers and the
tracker's done counts, open in 95 to 99% of the edges.

2. What each lever can save
===========================

The estimates below were made from the split of o13 before any attempt.

==============================  ===========================================  ============
Lever                           Basis                                        950 MHz
==============================  ===========================================  ============
Gates merged by enable          2,351 fewer gates (1.1 mW of their own) and  2 to 4 mW
                                2,351 fewer tree leaves of about 5,900;
                                banks behind a shut gate cost little
Busy gates removed              39 gates open 95 to 99% draw 0.15 mW; their  under 0.1 mW
                                flops then need a multiplexer each
Tree with smaller buffers       internal power of the BUFx16f, 2.34 mW,      up to 1 mW
                                less once the leaves are fewer
Ungated flops behind the gate   each of the 1,025 needs an edge with the     none
                                gate shut: port samples, synchronizers, the
                                ring node's core side (DR-39)
Repair buffers and gate sizes   1.51 mW of hold and repair buffers; 1,306    0.2 to 0.4 mW
                                of the gates are SLVT and most are x2 to x5
==============================  ===========================================  ============

The gates are the lever, first by the gates' own power and the tree leaves
that they take, then by the tree itself. The order of the attempts follows
that.

3. Attempts
===========

Each attempt changes one thing on the one before it, from release 2.0's RTL
and floorplan, at the 950 MHz grade of the layout flow, and is judged at the
tree and at global route before it is routed. Figures are at SS unless
named. An attempt that was stopped before routing has no power run, and its
row says where and why it was stopped.

==========  ==============================================  =====================================
Attempt     Change                                          Outcome
==========  ==============================================  =====================================
r7a         Synthesis merges the gates of one enable up     856 gates; the tree took 1,596 core
            to 256 flops (a global width)                   buffers; global route ran over on 3
                                                            edges above the tracker: stopped
r7b         Synthesis weighs power and reads the            865 gates, one for each enable's
            workload's activity on the RTL, so that a       bank; 1,717 core buffers, setup
            bank's gate is kept or removed by how often     +32.4 ps after the tree; one edge
            it opens (DR-41)                                over at the link 1 odd buffer's
                                                            pin edge: stopped
r7c         r7b with sink clusters up to 40 um across       1,224 core buffers; spread 30.3,
            behind each gate                                skew 58.6, insertion 332.2 ps after
                                                            the tree; the same edge over: stopped
r7d         r7c with each link's line registers held in a   routed with no overflow; the first
            10 um band before its buffer macros' pin edge   power runs, below
r7e         r7d with the tree built to a 25 ps skew bound   the same layout as r7d to the cell:
                                                            the tree builder's own reserve
                                                            exceeds the bound; dropped
r7f         r7d without BUFx4 among the tree's buffers      spread 29.0 ps, but the core mean
                                                            23.2 ps over release 1.2's and
                                                            insertion 346.7 ps: dropped
\-          repair_clock_tree on r7d's routed database      its round made core_clk worse and was
                                                            undone: no change
r7g         r7d with the last repair slowing the clock      spread 29.9 ps from 32.3 (five gates
            gates and leaves of the core's earliest         to RVT), all else equal: layout r7
            registers to RVT cells of the same footprint
==========  ==============================================  =====================================

Causes, attempt by attempt:

- r7a. A global width is not what the split asks for. Merged gates of up to
  256 flops gave each bank one gate, but the tree then had to reach the
  merged banks' flops spread over the units and built 1,596 core buffers, and
  the tracker's banks pulled their flops into one crowded corner, where
  global route ran over. The width takes no account of how often a bank is
  clocked.
- r7b. With the workload's activity, synthesis keeps a gate where its bank
  is idle and removes it where the bank is clocked nearly every edge, so
  the gates follow the measured activity (DR-41). The gates fell from 3,207
  to 865 on 15,721 register bits, and the cells from 48,221 to 46,520. The
  overflow came from the merge's line registers: one gate for each link's
  128 line bits pulled them east across the column of buffer macros.
- r7c. Larger sink clusters drawn around each gate and its registers cut the
  core buffers from 1,717 to 1,224; the overflow of r7b stayed, as expected,
  since the clusters do not move registers.
- r7d. Regions hold each link's line registers in a band before the pin edge
  of its buffer macros, where their data goes. Global route then had no
  overflow and r7d was routed and signed off for power at both grades.
- r7e. The tree builder adds its own reserve of about 54 ps to the skew
  bound it is given, so a tighter bound changes nothing; the spread has to
  be recovered on the routed tree.
- r7f. Without the BUFx4 the tree lost its smallest level-shaping buffer and
  built deeper branches: spread went down and insertion and mean went up
  past their targets.
- r7g. The core register spread is set by a few gates that clock the
  earliest registers fast. Slowing those gates and leaves to RVT cells of the
  same footprint, only where their latest register stays at least 15 ps ahead
  of the core's latest, moves the earliest registers later without moving the
  latest; the step undoes itself if the spread does not shrink. It moved no
  cell toward SLVT.

The RTL is release 2.0's throughout: no RTL change was made, as no power
report pointed at one that the gates and the tree could not give. No flop
left the ungated branch: the split shows the ungated flops at 1.12 mW and
each needs an edge while its root gate is closed (the port samples, the
synchronizers, and the ring node's core side, whose STATUS read after the
core gate closes is checked by its own bench, DR-39). No delay went between
the root's scan mux and the branch split, since core_clk's mean arrival did
not fall below release 1.2's (DR-40).

4. Layout r7
============

Layout r7 is attempt r7g, rebuilt from a clean clone of commit ea77701 by
``make signoff RECORD=1`` (run o17 at 950 MHz and its idle run; run o18 at
850 MHz was stopped with the session before it ended) and again from a
clean clone of commit 368414a (runs o19 at 950 MHz and o20 at 850 MHz, with
their idle runs, section 5). Its routed layout equals r7g's in every figure
of the clock-tree, hold-buffer and utilization reports, and o19 gave o17's
figures to the last digit. Figures are at SS unless named.

===================================  ==============  ==============
Figure                               r6 (o13, o14)   r7 (o19, o20)
===================================  ==============  ==============
Standard cells at 950 MHz            20.134 mW       14.391 mW
Standard cells at 850 MHz            18.142 mW       13.062 mW
Idle at 950 MHz                      2.143 mW        1.892 mW, 13.1%
Idle at 850 MHz                      2.019 mW        1.787 mW, 13.7%
Clock tree cells                     658             1,333
Synthesis clock gates                3,204           865
core_clk register spread             43.4 ps         29.9 ps
Skew with macro pins, core_clk       77.7 ps         60.1 ps
Macro leads                          16.3 to 49.3    34.3 to 45.6 ps
phy0 write-port leads                16.3 to 24.0    36.4 to 42.3 ps
core_clk insertion                   344.6 ps        333.5 ps
Port registers from the mean         29.3 ps         14.4 ps
core_clk mean, SS, TT, FF            +7.9 +4.7 +2.8  +9.5 +6.1 +3.7
Setup, func, SS, 950 and 850 MHz     +43.1 +66.0     +48.3 +72.8
Hold, func, FF                       +10.8 ps        +8.3 ps
Shift hold at FF                     +11.8 ps        +12.0 ps
Hold-buffer share                    3.23%           5.24%
Utilization                          58.8%           57.4%
Placed standard cells                58,912          60,559
===================================  ==============  ==============

Split at 950 MHz, before (o13) and after (o19), in mW: clock tree 8.957 to
5.269, root gates 0.012 to 0.013, synthesis gates 2.299 to 0.517, flops
behind a gate 4.904 to 4.850, ungated flops 1.135 to 1.123, hold and repair
buffers 1.506 to 1.325, other logic 1.246 to 1.253, leakage 0.074 to 0.042.
At 850 MHz, before (o14) and after (o20): clock tree 8.102 to 4.820, root
gates 0.012 to 0.012, synthesis gates 2.055 to 0.464, flops behind a gate
4.411 to 4.369, ungated flops 1.054 to 1.046, hold and repair buffers 1.329
to 1.184, other logic 1.104 to 1.124, leakage 0.074 to 0.042 (make
power-split on each run). The gain is in the gates and the tree, as section
2 estimated: 28.5% at 950 MHz and 28.0% at 850 MHz.

Second bench (DR-41): the power of random traffic at 950 MHz
(test=traffic, seed 2, 6,000 requests, 2 to 70 us), a run that did not
choose the gates, read r6 (rebuilt from commit f65157b) at 15.746 mW of
standard cells and r7 at 9.982 mW, a cut of 36.6% against the workload's
28.5%.

Weaknesses: hold in func at FF is 8.3 ps on r7 against r6's 10.8 ps (on
lnk1_rx_flit[63] to its receive register), still met; the hold-buffer share
rose from 3.23% to 5.24% with the scan paths of the merged banks, below the
5.7% that utilization leaves (DR-43).

5. Sign-off from a clean checkout
=================================

One ``make signoff RECORD=1`` in a clean clone of commit 368414a, with an
empty build folder, rebuilt r7 and ran every own check of the routed
database, the whole sign-off at 950 MHz (run o19), its idle run, the whole
sign-off at 850 MHz (run o20), its idle run and the release-target check
with its failing cases, one after another on 14 cores. Every step passed
(20 passed, 0 failed) in 2 h 47 min, from 16:10 to 18:57, with no other
run beside the whole sign-offs but a hand-off of the same layout and the
probe below. The run wrote the 850 MHz figures into runs/signoff.csv; those
of 950 MHz stood within the record already.

.. code-block:: text

   === synth: pass in 20 s
   === place: pass in 38 s
   === final: pass in 220 s
   === scan-flush-final: pass in 87 s
   === full-signoff-950: pass in 4484 s
   === idle-power-950: pass in 479 s
   === full-signoff: pass in 4114 s
   === idle-power: pass in 474 s
   === release-targets: pass in 1 s
   20 passed, 0 failed

   SIGNOFF PASS miastko_ilb_950: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miastko_ilb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone, which had no locked
limits beside it; the release runs (section 6) compare them.

Run o17 had taken 11,105 s for the 950 MHz whole sign-off, with r6's
rebuild, a second bench run and a hand-off beside it. Run o19 took 4,484 s.
Most of a whole sign-off is sign-off's audit of the constraints at SS,
which times the port budgets port by port: in o19 it ran from 16:25 to
17:47 in func and shift alike. The same check on r6 (``signoff run
--only sdc`` of the 950 MHz configuration on r6 rebuilt at commit f65157b,
beside o19) took 1,698 s with extraction, the audit itself about 25
minutes against r7's 82. The cause inside the audit was not traced. r7's
netlist has 865 clock gates where r6 had 3,207, so more registers take
their enables as data, which may lengthen the paths that the audit walks
from each port; that is a guess and is not counted as found.
