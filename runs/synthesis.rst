.. ==============================================================================
.. synthesis.rst    first synthesis at three order-queue depths
.. ==============================================================================

======================================
Synthesis at three order-queue depths
======================================

The RTL of commit 45d0b59 was synthesized at the slow corner (SS, 0.63 V,
100 C) with the functional-mode constraints, at ORDER_QUEUE_DEPTH 96, 128 and
192, to find the depth nearest 50,000 placed instances. RVT cells come first,
with LVT and SLVT for late paths, clock gates are inferred below the root
gates, and every register keeps its name. Each run took about 30 seconds on
four threads (``make synth ORDER_QUEUE_DEPTH=N``).

1. Results
==========

The table below gives the synthesized netlist at each depth. The area includes
the ten register files (2,660 um2). The estimate is the synthesis tool's own
timing of the laid-out design; OpenSTA reads the same netlist with ideal
clocks and no wires.

==============================  ========  ========  ========
Depth                                 96       128       192
==============================  ========  ========  ========
Cells                             47,774    51,145    65,696
Flops                             18,412    19,308    21,569
Inferred clock gates               3,204     3,396     3,780
Buffers and inverters              5,310     5,394     8,877
Area (um2)                        11,879    12,512    14,454
SLVT share of cells (%)              0.7       0.7       0.8
core_clk slack, estimate (ps)        -31       -23       -28
core_clk WNS, OpenSTA (ps)          10.2     -65.7         -
==============================  ========  ========  ========

The queue costs about 28 flops and 105 cells an entry from 96 to 128, and
35 flops and 230 cells an entry from 128 to 192, where buffers alone grow by
3,500. The links hold the most flops at every depth (7,156, mostly TX FIFO
storage), and the tracker (5,527) more than the queue up to 128. The inferred
gates matter to the size: without them the build at 96 has 75,659 cells,
because ASAP7 has no flop with an enable and each gated bit needs a
multiplexer.

The log of the 96 run ends with these lines:

.. code-block:: text

   Note: [SEQ-011] module miastko_ilb: 3204 clock gates for 15693 bits, of which 0 keep a multiplexer
   Note: [FLOW-040] 47774 cells, 18412 of them registers, area 11878.9; the clock of 1176 ps is
         missed by 31 ps, at core_clk, by an estimate of the layout

2. Placed instances
===================

Scan flops replace plain flops one for one, so scan adds no instances. The
other additions are estimated as follows.

* Taps: the platform's tap rule (25 um) placed 2,852 taps on the planning
  outline of 23,066 um2 of core. They are scaled to an outline at 54%
  utilization of the cells with scan flops (0.073 um2 more a flop) and macros.
* Port buffers: one for each of the 981 port bits but the 5 clocks and the 2
  inputs held by case analysis.
* Clock tree: one buffer for every 24 sinks on the root nets (the inferred
  gates and the flops that no inferred gate drives), plus 10%.
* Hold buffers: 15% of the flops. An ASAP7 scan netlist noted in the sign-off
  command's help took 28% (800 buffers for 2,900 flops); chains stitched by
  location within one domain should need fewer.
* Setup repair: 1% of the cells, as the estimate misses core_clk by 23 to
  31 ps.

The table below adds them up.

==============================  ========  ========  ========
Depth                                 96       128       192
==============================  ========  ========  ========
Synthesized cells                 47,774    51,145    65,696
Taps                               3,027     3,187     3,670
Port buffers                         974       974       974
Clock tree buffers                   271       283       307
Hold buffers                       2,762     2,896     3,235
Setup repair                         478       511       657
Placed instances, estimate        55,286    58,996    74,539
==============================  ========  ========  ========

No depth in the accepted range reaches 50,000. ORDER_QUEUE_DEPTH = 96 comes
nearest, at about 55,300 placed instances (11% over), or 57,700 if hold takes
28% of the flops. The RTL already carries 96.

At 96 the cells with scan flops and the macros fill 13,221 um2, which at 54%
needs 24,480 um2 of core, 6% more than the planning outline. On that outline
the starting utilization would be 57%.

3. Timing at synthesis
======================

The worst paths below are OpenSTA's at depth 96, with ideal clocks and no wire
load. The core's worst path between registers has 129 ps, so the ports set
the worst slack of each PHY and core clock.

=============  ========  =======================  ===================================
Group          WNS (ps)  Start point              End point
=============  ========  =======================  ===================================
core_clk         +10.2   rsp_ready                u_merge.rsp_data
phy0_clk         +21.1   lnk1_tx_ready            g_link[1].u_tx.read_pointer_gray
phy1_clk         +92.3   lnk3_tx_ready            g_link[3].u_tx.flit_index
ring_clk       +4,082    ring_in_valid            u_ring_node.ring_out_data_q
core to PHY      +458    g_link[3].u_tx.storage   g_link[3].u_tx.read_pointer_gray
=============  ========  =======================  ===================================

At 128 the rsp_ready path fails by 66 ps (to u_merge.spare_beat). Both kinds
of input port feed wide register enables directly: rsp_ready, after its
470 ps budget, passes nine gates and nets of 38 and 113 pins into the merge
output stage, and lnkN_tx_ready, after 500 ps, steers its link's flit
registers and FIFO read pointer. The plan budgets these ports for a path
straight into a port register, so each should end in a register or a
two-entry skid buffer before placement wires are added.

The synthesis estimate, which counts wires and the clock tree, puts the
latest core paths inside the tracker and the order queue, each within 6 ps of
the period:

===========================================  ===============================================
Start point                                  End point
===========================================  ===============================================
u_tracker.s1_id[5]                           u_tracker.g_link[0].done_writes[7]
u_order_queue.g_link[1].second_index[4]      u_order_queue.g_link[1].second_index[3]
u_tracker.s2_valid, u_tracker.s2_link[1]     u_tracker.link_request_count[3][31] (32 bits)
===========================================  ===============================================

4. Equivalence
==============

The first proofs of the synthesized netlist against the RTL ended without an
answer after 20 to 80 minutes each, in replace, reset and settled modes alike:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 222 more
   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

There were two causes. The reference holds an x wherever ilb_order_queue reads
its 96-entry arrays with a 7-bit index (entry_id, entry_pred, entry_next and
four more), and under ``golden_x: free`` the netlist had to match every value
of it. And the checker takes an inferred clock gate for an enable only where
buffers and gates bring it the clock, which the AND-OR cell of each root clock
mux does not; a small design with such a mux failed the same way and passed
with a buffer in its place. The job now reads x as don't care whenever the
reference's findings report one, and both designs are copied with the four root
muxes read as buffers of the functional clock, which they are while scan_mode
is held at 0.

The table below gives the proof before and after, at depth 96.

=============================  ==========================  ===================
Job                            Verdict                     Time
=============================  ==========================  ===================
x free, muxes as cells         INCONCLUSIVE (exit 2)       20 min
x don't care, muxes buffered   EQUIVALENT (exit 0)         53 s
=============================  ==========================  ===================

The proof ran on commit 8e27e1d, whose netlist has 48,373 cells and 18,414
flops at depth 96. The same job on a copy with one AND2 cell changed to an OR2
ended NOT-EQUIVALENT (exit 1) after 21 minutes.

5. Open and unchecked
=====================

* The reads past the end of the 96-entry arrays should be guarded in the RTL,
  so that simulation and the netlist agree there too.
* The estimate of section 2 rests on figures from other designs for hold and
  repair; the first placement gives the real counts.
* Hold is not timed at synthesis.
