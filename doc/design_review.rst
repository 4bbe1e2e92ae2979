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
and were held against the plan in the same way.

===========
1. Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are named by what they do.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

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
       happened, and the merge stops.
     - serious
     - One completion event, the merge reading the last beat, drives the
       completion register, the forwarding in S2 and the wake-up in the same
       cycle. The receive unit counts received responses only.
     - Pipeline model. Bench run: one ID spread over links while the earlier
       link's head waits.
   * - DR-2
     - A mask change, or a ring reset that restores the defaults, moves
       address X from link 0 to idle link 2 while a write to X waits on link
       0. A later read of X on link 2 reaches memory first and returns old
       data, for the same ID or another. Two mask registers loaded on
       separate pulses hash with a mix of old and new masks.
     - serious
     - New masks load only when nothing is outstanding. S1 stops, the order
       queue drains, both masks load on one pulse and S1 resumes.
     - Message model. Bench runs: write then read of one address across a
       hash-mask change, and across a ring reset, with data checked.
   * - DR-3
     - phy0_rst_n clears the receive unit's Gray count from 1101 to 0000 on
       one edge. The core's synchronizer can capture any mix of the two,
       counts extra completions and returns a half-written line as good data.
       The line pointer restarts at 0 while the core expects line 10.
     - serious
     - A PHY reset resets no pointer that the core reads, and only core reset
       resets both sides. The core re-bases its line and response pointers
       while the link is down.
     - Bench run: phy0 reset with a read half received, later reads on that
       link checked.
   * - DR-4
     - The adapter has already sent a read to the I/O die when lnkN_up falls.
       After a core reset lnkN_up rises, the late response fills line 0 for a
       new read, and every later read on the link returns the previous read's
       data.
     - serious
     - New input lnkN_idle. lnkN_up rises only while it is high, and received
       flits are ignored while lnkN_up is low.
     - Message model. Bench runs: core reset, and phy0 reset, with responses
       in flight in the adapter.
   * - DR-5
     - A write passes S2 two cycles before link 0 goes down. It is written
       into the transmit FIFO at S5 and sent once the link returns, although
       the mesh stop has had an error for it. Its acknowledge then shifts
       every later response on that link by one.
     - serious
     - S5 discards requests for a link that is not up, and they stay on the
       link's list to be answered by error beats. The transmit FIFO stays
       empty until lnkN_up returns.
     - Bench run: phy0 reset in the cycles around a request passing S2 to S5.
   * - DR-6
     - With link 3 idle its root gate is closed. core_rst_n clears the core's
       count for link 3, but the gated phy1 flops see no edge and keep 37, so
       the first read after reset returns a stale line.
     - serious
     - Every reset forces the root gates of its domain open.
     - Bench run: core reset with phy1 idle and gated.
   * - DR-7
     - Two response macros face to face across a 12 um channel need
       2 + 8.36 + 12 + 8.36 + 2 = 32.7 um a link with tap halos. Four links
       need 131 um in a 115 um core.
     - serious
     - Each link's two macros stand in one column with both pin edges on the
       channel, 24.4 um a slice.
     - Floorplan check in CI. The placed design has no macro overlap and no
       short row.
   * - DR-8
     - A beat chosen in cycle t reaches a two-entry output FIFO in cycle
       t + 4. With rsp_ready low, the two beats in flight are lost, or with
       credits the channel gives 0.4 beat a cycle.
     - serious
     - Output FIFO of at least five entries, and the merge reads only against
       a free entry.
     - Bench run: random back-pressure on rsp_ready. Sustained workload
       figure of read beats per 1000 cycles.
   * - DR-9
     - 115 x 185 um at the plan's own 9,000 um2 gives 55.1%, and the area
       with scan flops is about 9,760 um2, so 54% needs about 120 x 192 um.
     - minor
     - Planning outline of 120 x 192 um. The exact outline is set at RTL
       freeze from the synthesized scan netlist.
     - Utilization reported by the floorplan script at RTL freeze.
   * - DR-10
     - A PHY reset takes link 0 down while its adapter still holds a write to
       X. The error beat is returned, the order queue drains, and a pending
       mask update loads and moves X to link 2. A read of X on link 2 then
       overtakes the write, which the adapter may still perform.
     - serious
     - Masks load only when the pipeline and the order queue are empty and
       every link that went down has since reported lnkN_idle. This holds
       for the reload after a core reset too.
     - Message model. Bench runs: hash-mask change after a phy0 reset with a
       write held in the adapter, and core reset with a write held in the adapter, each
       followed by a read of the written address.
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
     - Bench run: each reset at its minimum pulse width in mid-traffic.
       Four-state simulation after reset. Clock-domain crossing check.
   * - DR-12
     - During idle the PHY root gates are closed. A core reset reaches the
       PHY domains, but their gates open only for their own reset, so the
       PHY side of the transmit FIFOs and the crossing pointers keep their
       old values, and the first requests after reset are sent from stale
       entries.
     - serious
     - Core reset also forces both PHY root gates open.
     - Bench run: each reset (core, phy0, phy1, ring) from the idle, gated
       state.
   * - DR-13
     - Under steady traffic after a PHY reset, every new request for the
       link is marked for an error beat. Its error beats never run out, the
       core never re-bases the link, and lnkN_up never rises.
     - serious
     - S1 holds requests for a recovering link until it is up, and then
       serves them normally.
     - Message model. Bench runs: phy0 reset under steady traffic, and phy1
       reset under steady traffic.
   * - DR-14
     - After a core reset req_ready rises at once. The first requests are
       hashed with masks that have not been reloaded from the ring
       registers, or are issued to links that are not yet up, and receive
       error beats or use the wrong link.
     - serious
     - req_ready stays low until the masks are loaded and every link whose
       PHY is not in reset is up.
     - Bench runs: access in the first cycle after core reset, and core reset
       with an adapter slow to raise lnkN_idle.

==========================
2. Checked without a fault
==========================

These cases were worked through and found correct: back-to-back requests of
one ID on one and on two links, a full-rate write stream, forwarding around
the registered count read, line reuse, the Gray count running ahead of the
buffer reads, the deadlock argument, 8-bit counts at a queue depth of 192,
the change between func and shift, hold at the macros against the 8% limit,
port budgets, the one-cycle count loop, link flit bandwidth, pin pitch on each
edge and the request latency.

The first review did not reach core insertion against its limit, idle power
or IR drop. The Specification now estimates each of them (sections 12.3, 13.2
and 13.3), and sign-off measures them.
