..
   ===========================================================================
   design_review.rst    failing cases found in the plan and their fixes
   ===========================================================================

#########################
miastko_ilb Design Review
#########################

The plan of miastko_ilb was reviewed against the requirements alone, by
working concrete cases through it in three classes: ordinary operation,
limits, errors and mode changes, and budgets. Every finding was shown with a
failing case, and the plan was changed to the fix given. The fixes are part of
the miastko_ilb Specification and the miastko_ilb Interface. Rows DR-10 to
DR-14 were found after the first review, when the port-level rules were fixed,
rows DR-15 to DR-17 in the RTL, synthesis and the first layout, rows
DR-18 to DR-22 in a review of the power grid on M7, which changed the plan
after run o4p, row DR-23 in the grid step's own warnings, read for
release 1.1, rows DR-24 to DR-28 in a review of the protocol-error clear
of release 1.2, made from the requirements, the Specification, the Interface
and the ECO plan before the patch was written, and rows DR-29 and DR-30 in a
review of release 1.1's layout. Rows DR-31 to DR-35 come from a review of the
plan of release 2.0, the 950 MHz speed grade, made by reading it against the
requirements and the records of the 850 MHz layouts, rows DR-36 and DR-37
from the testbench at the new grade and the clock tree of release 1.2, and
rows DR-38 to DR-43 from a review of release 2.1's plan of standard-cell
power recovery, and rows DR-44 to DR-47 from cases at the ports of release
2.1. Each was held against the plan in the same way.

===========
1. Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are named as the testbench names them (traffic, spread,
masks, core_reset, phy_reset, resets, workload, idle, directed), each with
the scenario of the run that covers the row. Layout runs are named by their
row in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR-1
     - The tracker took a request as complete when its response was
       received, but wake-up took it as complete when its last beat left. A
       read of ID 9 received on link 0 behind a waiting head stops counting
       against link 0, so a later write of ID 9 on link 1 is not marked
       waiting and its acknowledge leaves before the read. The opposite
       choice leaves a request waiting for a wake-up that has already
       happened, and the merge stops. The pipeline model later showed both
       faults without a waiting head, with a response that is received but
       held back by rsp_ready or by the merge serving another link.
     - serious
     - One completion event, the merge reading the last beat, drives the
       completion register, the forwarding in S2 and the wake-up in the same
       cycle. The receive unit counts received responses only.
     - Pipeline model, variants 1 and 2. Run spread, the rounds in which the
       head of one link waits on a slow link while a request of the same ID
       queues behind it. Run directed, the sweep of a request's S2 across the
       completion of its ID's only earlier request on another link.
   * - DR-2
     - A mask change, or a ring reset that restores the defaults, moves
       address X from link 0 to idle link 2 while a write to X waits on link
       0. A later read of X on link 2 reaches memory first and returns old
       data, for the same ID or another. Two mask registers loaded on
       separate pulses hash with a mix of old and new masks.
     - serious
     - New masks load only when nothing is outstanding. S1 stops, the order
       queue drains, both masks load on one pulse and S1 resumes.
     - Message model, variant 6. Run masks, the scenarios in which a write
       is pending on a slow link while the masks move its address, and while
       a ring reset restores the defaults, each followed by reads of the
       address with data checked.
   * - DR-3
     - phy0_rst_n clears the receive unit's Gray count from 1101 to 0000 on
       one edge. The core's synchronizer can capture any mix of the two,
       counts extra completions and returns a half-written line as good data.
       The line pointer restarts at 0 while the core expects line 10.
     - serious
     - A PHY reset resets no pointer that the core reads, and only core reset
       resets both sides. The core re-bases its line and response pointers
       while the link is down.
     - Run phy_reset, the scenario in which phy0 resets while a read is half
       received, with later reads on that link checked.
   * - DR-4
     - The adapter has already sent a read to the I/O die when lnkN_up falls.
       After a core reset lnkN_up rises, the late response fills line 0 for a
       new read, and every later read on the link returns the previous read's
       data.
     - serious
     - New input lnkN_idle. lnkN_up rises only while it is high, and received
       flits are ignored while lnkN_up is low.
     - Message model, variant 5. Run core_reset, the scenario in which the
       adapters still answer old requests while the core restarts. Run
       phy_reset, the scenario with responses still in the adapters when
       phy0 and then phy1 reset.
   * - DR-5
     - A write passes S2 two cycles before link 0 goes down. It is written
       into the transmit FIFO at S5 and sent once the link returns, although
       the mesh stop has had an error for it. Its acknowledge then shifts
       every later response on that link by one.
     - serious
     - S5 discards requests for a link that is not up, and they stay on the
       link's list to be answered by error beats. The transmit FIFO stays
       empty until lnkN_up returns.
     - Run phy_reset, the scenario that sweeps the phy0 reset edge across
       requests passing the pipeline, one core cycle at a time.
   * - DR-6
     - With link 3 idle its root gate is closed. core_rst_n clears the core's
       count for link 3, but the gated phy1 flops see no edge and keep 37, so
       the first read after reset returns a stale line.
     - serious
     - Every reset forces the root gates of its domain open.
     - Run core_reset, the scenario in which link 3 serves 16 reads and phy1
       then idles while the phy0 links stay busy, and the scenario with every
       domain idle and gated before the core reset.
   * - DR-7
     - Two response macros face to face across a 12 um channel need
       2 + 8.36 + 12 + 8.36 + 2 = 32.7 um a link with tap halos. Four links
       need 131 um in a 115 um core.
     - serious
     - Each link's two macros stand in one column with both pin edges on the
       channel, 24.4 um a slice.
     - Floorplan check in CI, and the floorplan script stops on any macro
       overlap. Run r2 places and routes all ten macros in their columns
       with no router violation.
   * - DR-8
     - A beat chosen in cycle t reaches a two-entry output FIFO in cycle
       t + 4. With rsp_ready low, the two beats in flight are lost, or with
       credits the channel gives 0.4 beat a cycle.
     - serious
     - Output FIFO of at least five entries, and the merge reads only against
       a free entry.
     - Run traffic, the scenario in which long stalls of rsp_ready fill the
       output stage. Run workload, figure beat_per_kcycle.
   * - DR-9
     - 115 x 185 um at the plan's own 9,000 um2 gives 55.1%, and the area
       with scan flops is about 9,760 um2, so 54% needs about 120 x 192 um.
     - minor
     - Planning outline of 120 x 192 um. At RTL freeze the outline was set
       from the synthesized netlist at 124.038 x 198.450 um of core.
     - Runs p1 and r1 reached 62.6% and 65.1% on the planning outline. Run
       p2 starts at 53.9% on the frozen outline.
   * - DR-10
     - A PHY reset takes link 0 down while its adapter still holds a write to
       X. The error beat is returned, the order queue drains, and a pending
       mask update loads and moves X to link 2. A read of X on link 2 then
       overtakes the write, which the adapter may still perform.
     - serious
     - Masks load only when the pipeline and the order queue are empty and
       every link that went down has since reported lnkN_idle. This holds
       for the reload after a core reset too.
     - Message model, variant 1. Run masks, the scenario in which a write is
       live in the adapter of a link that is reset while the update waits,
       followed by reads of the written address. Run core_reset, the
       scenario in which the adapters still answer old requests while the
       core restarts, followed by traffic on the same lines.
   * - DR-11
     - A reset pin falls just before a clock edge. Logic with synchronous
       reset takes the reset in some flops a cycle before others, and a root
       gate enable driven from the pin changes inside the gate's setup window
       and can shorten a clock pulse. A pulse shorter than the synchronizer
       resets some domains and not others.
     - serious
     - Assertion and release are both synchronized by two plain flops in each
       destination domain, and only their outputs drive reset logic and gate
       enables. Every reset has a minimum pulse width of four cycles of the
       slowest clock that it is synchronized into.
     - Runs resets and core_reset, each reset alone at random points of
       random traffic, with core resets from their minimum of four core
       cycles and PHY resets from their minimum of 4.71 ns, at any phase of
       phyP_clk. Ring resets are run from 8 ring_clk cycles, above their
       minimum. Run phy_reset, the scenario that sweeps a short PHY reset
       across the drain of a recovering link (DR-44). Four-state simulation
       after reset. Clock-domain crossing check.
   * - DR-12
     - During idle the PHY root gates are closed. A core reset reaches the
       PHY domains, but their gates open only for their own reset, so the
       PHY side of the transmit FIFOs and the crossing pointers keep their
       old values, and the first requests after reset are sent from stale
       entries.
     - serious
     - Core reset also forces both PHY root gates open.
     - Run core_reset, the scenario with every domain idle and gated before
       the core reset and a read on each link after it. Run phy_reset, the
       phy0 and phy1 resets from the idle, gated state.
   * - DR-13
     - Under steady traffic after a PHY reset, every new request for the
       link is marked for an error beat. Its error beats never run out, the
       core never re-bases the link, and lnkN_up never rises.
     - serious
     - S1 holds requests for a recovering link until it is up, and then
       serves them normally. Because S1 is in order, every later request
       waits too, so req_ready can fall for all traffic during a recovery.
     - Message model, variant 2. Run phy_reset, the scenario with one request
       every second cycle to each link across its PHY reset. Run directed,
       the sweep of a lone request across the cycle in which the recovering
       link starts to hold, and a second PHY reset in each cycle of the
       recovery.
   * - DR-14
     - After a core reset req_ready rises at once. The first requests are
       hashed with masks that have not been reloaded from the ring
       registers, or are issued to links that are not yet up, and receive
       error beats or use the wrong link.
     - serious
     - req_ready stays low until the masks are loaded and every link whose
       PHY is not in reset is up.
     - Run core_reset, the scenario with phy1 idle, which presents a read in
       the first cycle after the core reset, and the scenario in which the
       adapters keep answering old requests after lnkN_up falls and raise
       lnkN_idle up to 200 PHY clock cycles after their last answer.
   * - DR-15
     - Synthesis infers 3,204 clock gates below the root gates (run s1) and
       ties their test enable low. In shift, a closed inferred gate stops the
       clock of every scan flop behind it, and the chains through those flops
       do not shift.
     - serious
     - Scan insertion connects the test enable of every inferred gate to the
       root gates' test enable, scan_en or scan_mode.
     - Scan shift simulation of the netlist through all eight chains.
   * - DR-16
     - The plan gives the ring root a clock gate, but the whole ring node
       must see every ring word and sits on the ungated branch. The gate
       clocks nothing and synthesis removes it, and a ring node behind it
       would drop the words that arrive while it is closed.
     - minor
     - The ring root has the scan clock mux and no gate. The other three
       roots keep mux and gate.
     - Every bench run checks that each ring word leaves one ring_clk cycle
       after it enters. Scan shift simulation of chain 7.
   * - DR-17
     - Macros on the manufacturing grid alone stand at y = 21.060 um and
       similar, which puts their M4 pins between tracks, and the router finds
       1,458 macro pins without access. With y fixed, one column at
       x = 80.676 um has its pin edge half an M5 pitch off the tracks, and
       detailed routing ends with 306 violations there.
     - serious
     - Each macro's origin is snapped to a multiple of the M4 pitch and its
       pin edge onto an M5 track.
     - Run r1 on a corrected copy of p1, and run r2 from the floorplan
       script, both with no router violation.
   * - DR-18
     - The specification gave the whole 2% of static drop to the block and
       left the parent's share unstated. At 14 mV in the block, the busiest
       feed point (4.96 mA on VDD in run o5p) through a 7 x 7 array of V7
       cuts of 8.2 ohm adds 0.83 mV, 2.12% in all.
     - serious
     - The bridge is one level, so the 2% is its share, counted from the
       feed points, and the compute die's grid above them has its own
       budget. The specification now says so, gives the measured 10.3 mV
       (1.47%), and gives the peak current of a feed point so that the
       parent can size its vias and straps for it.
     - Run o5p, and the whole sign-off run's ir check.
   * - DR-19
     - Only the average current of a feed point, 2.3 mA, was stated. Run o5p
       has 0.71 to 4.96 mA on a VDD point and up to 5.31 mA on a VSS point,
       and one row of points carries up to 20.1 mA of VDD and one column
       21.5 mA.
     - minor
     - The specification and the integration notes give the peak per point
       and per row and column.
     - Run o5p, ir/VDD.current.csv and ir/VSS.current.csv.
   * - DR-20
     - VDD and VSS feed points stood on the same rows, for example
       (13.520, 13.080) and (12.880, 13.080), so a parent with east-west M8
       straps would have to join both rails on one strap.
     - minor
     - The VSS points stand 1 um north of the VDD points, as the parent's
       VSS strap beside each VDD strap would reach them.
     - The whole sign-off run's ir check, with the new points.
   * - DR-21
     - The macro grid was said to join every M4 supply bar, but the 2 um
       halo of each response macro cuts the grid of the macro it abuts: in
       each column the grid straps stop about 2 um short of the abutment on both
       sides, and 11 of the column's 176 bars get no V4 via.
     - minor
     - Layout r5 of release 1.0 keeps the gap. Release 1.1 closes it by a
       metal-only change of r5 (layout r5e): each macro strap is carried
       across the abutment, with a V4 via to every bar under it and a V5 via
       to each M6 strap in the gap. The IR check puts each macro's current
       at one point, so it measures neither the gap nor its repair.
     - The supply-via check (make supply-vias), which finds the 44 bars on
       r5 and none on r5e, and the whole sign-off runs o7e and o8e of r5e.
   * - DR-22
     - The specification cited the run record by its file name.
     - minor
     - It cites the record by its title.
     - \-
   * - DR-23
     - The grid step warns that the VSS rail along the top edge of each
       count macro's grid region, at y = 157.68 um, has no via up over two
       strap pitches (16.2 um beside each macro), because the core straps
       there start 0.24 um above it.
     - minor
     - Release 1.1 extends the two core VSS straps over that stretch down
       to the rail and gives each the rail's via stack, in the same
       metal-only change.
     - The supply-via check, which measures every rail beside a macro and
       finds the two stretches on r5 and none on r5e.
   * - DR-24
     - The ECO plan said that the flag input of the flag's AO32 moves to the
       new AOI21. Wired so, the AOI21 takes the true flag on an inverting
       input. After a PHY reset with no clear and no bad header, the AO32
       sees B2 = 1 at the first edge and sets the flag, sees B2 = 0 at the
       next and clears it, and so on, so STATUS[16 + N] reads at random.
     - serious
     - The plan lists every pin. The AOI21 takes the flag register's QN on
       B, the synchronized level on A1 and clear_taken's QN on A2, and its
       output drives B2. The attention XOR2 takes the QN of the second stage
       and of clear_taken.
     - Equivalence of the new layout with the synthesized patched RTL, and
       the clear runs of the patched testbench.
   * - DR-25
     - The plan's goal for cells removed, 300, is below its own estimate of
       about 4 fillers under each of up to 87 new cells, 348.
     - minor
     - The goals come from a trial of the edit on a copy of r5e's database:
       50 cells and 96 fillers added, 95 fillers removed, 102 nets whose
       wires were removed. They are 250 added, 200 removed and 300 nets
       rerouted.
     - The frozen goals of the change's sign-off.
   * - DR-26
     - The plan named no scan enable for the 16 new scan flops, and the
       edit stops on any pin that it does not name. Forced through, each SE
       floats, every new flop loads X, and chains 5 to 7 break in shift.
     - serious
     - Each new flop's SE joins the scan-enable net of the chain member that
       it precedes, and its SI takes that member's former SI net.
     - The scan flush of the new layout through every chain, and the
       four-state check.
   * - DR-27
     - The receive unit's synchronizer and clear_taken have no reset, and
       error_clear is unknown until the ring reset acts, 2 to 3 ring_clk
       cycles after ring_rst_n falls. With all resets low at power-up and
       phy0_rst_n and core_rst_n released after their minimum of 4.71 ns,
       the phy0 root gate enable loads X once the PHY reset ends, and
       lnkN_up of links 0 and 1 stays unknown in a four-state simulation.
     - minor
     - The Interface, section 7.1, requires the PHY and core resets at
       power-up to end only after ring_rst_n has been low for 4 ring_clk
       cycles. Silicon starts from a random value, which settles within
       those cycles, and no rule after power-up changes.
     - The four-state check of the new layout, whose resets follow that
       order. The same check with release 1.1's order, the PHY and core
       resets released at 4.71 ns, also passed on r5c (the run record
       Protocol-error clear on layout r5e, run o9c), so the unknown value
       was not seen to reach a control output in simulation, and the rule
       stands as the order that gives every register a known value.
   * - DR-28
     - The plan puts an inverter between the two stages of each new
       synchronizer, which shortens the time that the first stage has to
       settle and may be refused by the crossing check.
     - minor
     - None. Synthesis maps every synchronizer of r5e in the same way, the
       first stage's QN through an INVx1 to the second stage's D, so that
       each register keeps its polarity, and the inverter is a few ps of a
       1000 ps cycle. The new ones follow them.
     - Sign-off's crossing check of the new layout, as of r5e in runs o7e
       and o8e.
   * - DR-29
     - The floorplan picture of r5 shows the ingress about a third of the
       die's height below the request pins that it captures, and the tracker
       across most of the north half, where the plan puts the ingress in the
       north band and the tracker between the count macros. A next layout
       planned from the regions table would start from places that the
       placer does not keep.
     - minor
     - The Specification, section 11.2, gives where the placer put each unit
       and the nets that pulled it there: the ingress has 303 nets to S1 and
       the hash masks against 186 to its pins, and the tracker's 16,295
       cells are several times what the planned channel holds. Timing met
       with these places, so the frozen releases keep them, and layout r6
       keeps them too: its ingress has a mean height of 133.6 um of the
       198.45 um core and the tracker's 16,063 cells (3,895 um2) a mean of
       162.9 um.
     - make unit-placement on the routed layouts of r5 and r6.
   * - DR-30
     - Hold in shift mode at FF is +3.4 ps on r5e, on req_wdata[113] into
       the ingress skid register. A change that moves the clock arrival of
       the scan domain can take it below zero.
     - minor
     - None in a frozen release, which adds no cell on that path. Layout r6
       repairs shift hold again on the routed and extracted database with a
       15 ps margin (flow/timing_eco.tcl), and its least shift hold at FF is
       +11.8 ps, on req_addr[22] into the ingress head register (run o13).
     - Sign-off's slack check of each layout, in shift at FF.
   * - DR-31
     - The plan put the rsp_* output registers on a short branch of the
       core tree to win back insertion. Port budgets count from the mean
       clock arrival at the registers, so insertion cancels, and a branch
       68 ps early puts those registers outside what the clocks check
       allows (5% of the period, 52.6 ps for core_clk at 950 MHz) and takes
       68 ps off output hold at FF, where the outside minimum is 0 ps.
     - serious
     - No early branch. Every port register stays on its domain's common
       tree, within 30 ps of its domain's mean. At 950 MHz the output row has
       525 ps from the mean against about 140 ps needed. On r6 the port
       registers lie within 29.3 ps of the mean (core_clk at SS, the merge's
       spare beat registers behind rsp_ready).
     - Sign-off's clocks and output hold checks in both configurations of
       layout r6 (runs o13 and o14), and the clock-tree report by
       domain.
   * - DR-32
     - One design file and one functional SDC served one core period. The
       950 MHz configuration with the 850 MHz design file would run its
       bench and power at 1.17647 ns, the ring-to-core crossing bounds
       written at 1176.47 ps would sign off 124 ps loose, and the layout
       would be repaired at 850 MHz.
     - serious
     - A second design file at 1.05263 ns. The core period, its setup
       uncertainty and the crossing bounds come from one variable,
       CORE_PERIOD_PS, that each configuration's modes set. Layout r6 is
       synthesized, placed and repaired at 950 MHz.
     - Both whole sign-offs of r6, with bench, power and crossings passing.
       The 950 MHz SDC's crossing bounds as sign-off read them are in the
       run record of r6.
   * - DR-33
     - The frozen interface named the signal pins and the outline only. The
       parent joins the block at release 1.2's feed points on its M7 straps
       and balances its trees to core_clk's mean arrival, so a new grid or a
       10 ps shift of the mean would reach the parent.
     - serious
     - The M7 straps and release 1.2's feed points are kept. IR drop is
       computed from those points at each grade's activity, and the
       per-point currents are given again. core_clk's mean arrival stays
       within 10 ps of release 1.2's at SS, TT and FF.
     - IR drop in both configurations from the kept points. Sign-off's
       frozen check against a DEF of release 1.2's pins and outline. The M7
       strap check (make m7-straps), which fails on a strap moved one
       track. The mean-arrival table in the run record of r6.
   * - DR-34
     - The plan's closing order began by binding the ingress under its pins
       and squeezing the tracker between its count macros. The late paths
       are in the tracker and the order queue, the ingress sits where its
       303 nets to S1 and the hash masks pull it, the tracker's 3,896 um2 is
       five times the channel, and an added pipeline stage would break the
       7-cycle request latency.
     - serious
     - Synthesis at 950 MHz, r5's measured unit places kept, threshold
       voltage before any RTL change, and an RTL change only as work moved
       into the cycle before. No RTL change was needed.
     - The run record of r6, with WNS, TNS, threshold-voltage mix and
       utilization at each attempt. The bench's latency check at 950 MHz
       (run directed of the 950 MHz design file).
   * - DR-35
     - The plan called throughput unchanged. The links carry one flit per
       ns at both grades, so at 950 MHz a read stream over two links gets
       2.0 of the 2.14 flits per ns that it needs, writes load three links
       to 95%, and the order queue covers 84 ns of outside round trip
       instead of 94 ns.
     - serious
     - The Specification (section 15) and the Integration Notes give both
       grades' link and round-trip figures.
     - The two-link bench (make two-links-950): 935 read beats per kcycle at
       950 MHz and 1000 at 850 MHz, beside the workload's 1000 and 1000.
   * - DR-36
     - The testbench starts the PHY clocks in phase at exactly 1.0 ns. At a
       core period of 1.0 ns every crossing keeps one phase, and the phase
       alignment of runs directed and counterexamples waits until the
       watchdog ends them at 400 us, while the workload run passes.
     - minor
     - None: the testbench is locked for release 2.0, so the weakness is
       listed and the grade is 950 MHz, at which the phase walks 52.6 ps a
       cycle and all twelve runs pass.
     - Runs directed and counterexamples at +period_ns=1.0, which hang,
       and the twelve runs of the 950 MHz design file, which pass.
   * - DR-37
     - On release 1.2's tree the clock pins of the PHY write ports of the
       response macros led the registers that drive them by 15 to 25 ps,
       not the planned 40 ps, which leaves less hold margin at the macro
       inputs than the plan counted on.
     - minor
     - Layout r6 tries eight tree nets for each macro clock buffer instead
       of three. Its leads are 16.3 to 24.0 ps on the four phy0 write ports,
       whose registers see their edge at about 200 ps at SS, and 44.2 to
       49.3 ps on those of phy1, whose registers see it at about 225 ps. No
       tree net brings a phy0 macro's pin its edge before about 176 ps, so
       the lead is bound by the reach of the tree and not by the search. Hold
       at the macro inputs is met at every corner.
     - The macro clock table of the tree stage (4_1_cts log of r6), and
       sign-off's slack check at FF in both configurations.
   * - DR-38
     - A core skew of 65 ps with macro pins included would need a register
       spread of 25 to 31 ps or a smaller macro lead, which costs a hold
       buffer on each of about 800 macro inputs.
     - serious
     - The tree's margin is set on the register spread (at most 32 ps at
       SS), skew with macro pins at most 75 ps, and macro leads of 30 to
       50 ps, phy0 write ports no less than on r6.
     - The clock-tree report on the routed layout with its spread column,
       macro lead table and release verdict (make release-targets), and its
       case (make clock-targets-fails). Runs o17 and o19: spread 29.9 ps,
       skew 60.1 ps, leads 34.3 to 45.6 ps.
   * - DR-39
     - The ring node's core side runs the status handshake every ring round;
       behind the root gate, a STATUS read in idle would return occupancy
       and link counts from before the drain.
     - serious
     - A flop leaves the ungated branch only if it needs no edge while the
       gate is closed; the ring node's core side stays ungated, and no flop
       left the ungated branch in r7.
     - The STATUS-after-drain bench at both grades (make status-idle,
       status-idle-950), and its case that moves the ring node's core side
       behind the gate and must fail on the occupancy.
   * - DR-40
     - Delay added on the gated trunk to keep the mean arrival leaves the
       ungated skid buffer and req_ready ahead of the mean.
     - minor
     - Delay, if needed, between the root's scan mux and the branch split,
       counted in idle. Not needed: core_clk's mean is +9.5 ps over release
       1.2's at SS on r7.
     - signoff clocks (port registers 14.4 ps from the mean in runs o19 and o20) and
       output hold at FF in sign-off's slack check.
   * - DR-41
     - A global minimum of bits per gate removes small, seldom-enabled
       banks' gates that pay for themselves, and one workload both picks and
       scores the gates.
     - minor
     - Synthesis reads the workload's activity and keeps or removes each
       bank's gate by it (attempt r7b); the gain is scored on a second
       bench as well.
     - signoff/miastko_ilb_950_traffic.toml with --only power on r6 and r7:
       15.75 against 9.98 mW of standard cells (the run record Layout r7,
       section 4).
   * - DR-42
     - About 1.2 mW of r6's standard-cell power does not scale with the
       core clock, so a 10% cut at 950 MHz is not quite 10% at 850 MHz.
     - minor
     - Every routed attempt recorded at both grades, idle included.
     - The run record Layout r7, sections 3 and 4. Attempts stopped at the
       tree or global route have no power run. r7 at 850 MHz: 13.06 mW
       against r6's 18.14, a cut of 28.0% against 28.5% at 950 MHz
       (runs o20 and o19).
   * - DR-43
     - r6 has about 295 um2 below the 60% utilization bar, so added hold
       buffers stop at about 5.7% of standard-cell area.
     - minor
     - Utilization tracked with the hold-buffer share at every stage.
     - The utilization and hold-buffer reports of r7d and r7g: 57.4% and
       5.24%.
   * - DR-44
     - A PHY reset near its 4.71 ns minimum ends as a recovering link
       drains. The core's ready flag still shows its value from before the
       pulse, so the core raises its enable, sees its own copy of the reset
       and drops the enable a cycle later. The PHY side, armed by its reset,
       takes that pulse, so lnkN_up stays high while the core stays down and
       answers every request of the link with an error beat.
     - serious
     - The raise is a four-phase handshake. The core holds its enable until
       the PHY side answers it by lnkN_up, or by a refusal after a reset
       that it left with the enable high, and raises it again only after
       the refusal has fallen (the Specification, section 9.4).
     - Run phy_reset, the scenario that sweeps a phy1 reset of 4.71 to
       5.92 ns in 0.1 ns steps across the drain of link 2 and then checks
       normal service on it; the adapters fail any fall of lnkN_up more
       than 20 ns after a reset pin was low.
   * - DR-45
     - A flit at the phyP_clk edge at which lnkN_up rises was sampled
       while lnkN_up was low there, but the decode qualified it with
       lnkN_up after that edge. A protocol-error header set the flag, and a
       write acknowledge counted as a response, so the next write of the
       link was answered before its adapter had answered it. lnkN_idle was
       qualified the same way at the edge at which lnkN_up falls.
     - serious
     - Each received flit and each sample of lnkN_idle carries the lnkN_up
       of its own edge, registered beside it. A flit is taken only if that
       and the present lnkN_up are high, and an idle counts for the ready
       and idle registers only if lnkN_up was low at its edge.
     - Run directed, the scenario in which the adapters present
       protocol-error headers of kind 00 and 11 and write acknowledges at
       every edge while their links are down, up to the rise of lnkN_up,
       after PHY and core resets, and the scenario in which a read is taken
       at the edge at which lnk1_up falls while a mask update waits.
   * - DR-46
     - A core reset while a mask update waits left the ring side's
       transfer, captured when HASH_UPDATE was written, in place. The core
       took it after the reset, so the masks in force differed from those
       in the registers until the next HASH_UPDATE.
     - serious
     - After a core reset the core takes only a request that it has seen
       rise, and the ring side withdraws a request that the core has not
       acknowledged and starts the update again from the mask registers
       (the Specification, section 8).
     - Run masks, the scenario with a held write, masks A, HASH_UPDATE,
       masks B and a core reset, then the one with a second core reset
       before the first one's update is applied, and the one with masks
       written without HASH_UPDATE before a core reset; each checks every
       link's requests against the mask registers.
   * - DR-47
     - A core reset held the status request low, so the snapshot was not
       refreshed while the reset lasted, and STATUS read the bridge as up
       and ready, with the counts from before the reset, in some resets.
     - minor
     - The core side of the status handshake follows the synchronized
       acknowledge alone and the ring reset starts the loop, so the
       snapshot keeps refreshing through a core reset.
     - Run core_reset, the scenario with ten core resets whose start is
       spread over the phase of the refresh, reading STATUS and every
       LINK_REQUESTS during and just after each reset.

===============================
2. Coverage shown by mutation
===============================

The mutant check of sign-off showed that the runs first named covered two
rows less well than the table claimed. Mutants of the S2 completion forward
(DR-1) and of the drained check of a recovering link (DR-13), and one of the
order queue's retire compare, survived every run until the directed run was
added.

Of the three mutants that survived the directed run, one resets link 1's
transmit write pointer to 2 instead of 0 after a core reset. The packer drops
the two stray entries while the link is down, but the core sees the FIFO
drained only once the read pointer has crossed back, so lnk1_up rises about
three phy0_clk cycles after lnk0_up. The directed run now checks that the two
links of a PHY come up on the same edge after a core reset with both adapters
idle, and fails on that mutant.

A second removes the response flag from the attention of link 0's receive
unit, a term of the phy0 root gate enable. The flag is set at a phy0_clk edge
k only if the input register held a flit in the cycle before, and that flit
already opens edge k + 1, at which the flag is consumed and the received
count advances. The flag itself opens edge k + 2. That edge does work only if
something reaches the ungated branch at edge k + 1 (a write pointer of link 0
or 1 through its synchronizer, the raise enable or lnkN_idle). Without the
flag, a request flit or the rise of lnkN_up that follows a write acknowledge
on link 0 in that way comes one phy0_clk cycle later. The Interface first set
no cycle-exact latency there. Section 3.5 of the Interface now gives the
latency from the request port to the link port to the phyP_clk edge, with the
third edge after the transmit FIFO write whenever a link of the PHY took a
response flit at one of the three edges before. The directed run sweeps the
response to a write, and then to a read, on each link, one phyP_clk cycle at
a time, across the header flit of a lone read on each link of the same PHY.
It judges every read whose transmit FIFO write is at least 0.3 ns clear of
the next phyP_clk edge. With the mutant, the header that follows an
acknowledge of link 0 by three edges leaves at edge 4, and the run fails.
The rise of lnkN_up is still not timed to the edge, because the raise enable
that precedes it has no reference at the ports. The mutant check then gives
the figures below.

============================= ======= ======== ===========
Draw                          Caught  Drawn    Bar
============================= ======= ======== ===========
All modules                   29      30       26
Control logic                 20      20       14
============================= ======= ======== ===========

The survivor removes a term of a root gate enable and changes no outcome at
the ports. It is the count of requests between S2 and S5 in the core
attention of link 0's transmit unit. The count rises at the edge that loads
S3 from S2 and falls at the edge after S5, so it is nonzero in exactly the
cycles in which a request of the link is in S3, S4 or S5. In those cycles
s3_valid, s4_valid or s5_valid is high, and the core enable takes each of
them, so the enable is unchanged in every reachable cycle.

On release 2.0's RTL, which holds the protocol-error clear, the draw of
run o13 caught 30 of 30 and 20 of 20 in control logic, one more proved
equivalent.

No mutant is made inside the clock roots, whose scan mux and test enable act
only in shift mode, which the scan shift simulation covers.

==========================
3. Checked without a fault
==========================

These cases were worked through and found correct: back-to-back requests of
one ID on one and on two links, a full-rate write stream, forwarding around
the registered count read, line reuse, the Gray count running ahead of the
buffer reads, the deadlock argument, 8-bit counts at a queue depth of 192,
the change between func and shift, hold at the macros against the 8% limit,
port budgets, the one-cycle count loop, link flit bandwidth, pin pitch on each
edge and the request latency.

The first review did not reach core insertion against its limit, idle power
or IR drop. The Specification estimates each of them (sections 12.3, 13.2
and 13.3), and sign-off measures them. Run r2 measured core insertion at
345.1 ps at SS, within 5 ps of the 350 ps limit. The review's instance
estimate was not met: no order-queue depth in the accepted range reaches
50,000 placed instances, and run r2 places 60,176 standard cells, 4,368 taps
and 10 macros at depth 96 (Specification, section 15.1).
