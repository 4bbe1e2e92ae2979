..
   ===========================================================================
   port_faults.rst    four port faults of release 2.1 and layout r8
   ===========================================================================

#########################################
Port faults of release 2.1 and layout r8
#########################################

Release 2.1 (layout r7) shows four faults at the ports, at ORDER_QUEUE_DEPTH
96 and 192, with every input within the Interface. Each is mended at its
cause in the RTL, each has a test in the testbench that fails on release
2.1's RTL and passes on the mended one, and the mended RTL is laid out again
as layout r8 and signed off at both grades. This record gives each fault with
its cause and test, the layout attempts, and the sign-off.

1. Faults and repairs
=====================

The table below names each fault as seen at the ports, its cause in the RTL
of release 2.1 and the repair. The Specification, sections 8 and 9.4, and the
Interface, sections 5.3, 6.2, 6.3 and 7.2, describe the repaired behaviour.

======  ==============================  ==============================  ==============================
Fault   Seen at the ports               Cause                           Repair
======  ==============================  ==============================  ==============================
1       A PHY reset of 5 or 6 ns as a   The core raised its enable on   The raise is a four-phase
        recovering link drains leaves   a ready flag from before the    handshake: the core holds the
        lnkN_up high while the core     pulse and dropped it one cycle  enable until the PHY side
        answers every request of the    later on its own copy of the    answers by lnkN_up or by a new
        link with an error beat, until  reset. The PHY side, armed by   refused register, and raises
        another PHY reset               its reset, took the pulse, and  it again only after the
                                        the core, back in DOWN, never   refusal has fallen
                                        looked at lnkN_up
2       A received header at the edge   rx_valid_q sampled the port at  The lnkN_up of each flit's own
        at which lnkN_up rises is       edge E and the decode           edge is registered beside
        taken: a protocol-error header  qualified it with lnkN_up       rx_valid_q, and a flit is taken
        sets the flag, a write          after E. lnkN_idle had the      only if that and the present
        acknowledge counts as a         same cause in ilb_link_tx at    lnkN_up are high. lnkN_idle
        response                        the edge at which lnkN_up       counts as idle while down only
                                        falls                           if lnkN_up was low at its edge
3       A core reset while a mask       The ring side kept its          After a core reset the core
        update waits applies the masks  transfer across the reset, and  takes only a request that it
        captured by HASH_UPDATE, not    the core took it afterwards;    has seen rise. While it has
        those then in the registers     the reset's own update merged   not, the ring side starts no
                                        into the pending one            update and withdraws one that
                                                                        is not acknowledged, so the
                                                                        update starts again from the
                                                                        mask registers
4       STATUS and LINK_REQUESTS are    core_reset_n held the status    The status request follows the
        not refreshed during a core     request at 0, so no snapshot    synchronized acknowledge alone,
        reset: in 5 or 6 of 10 resets   was taken while the reset       and the ring reset starts the
        STATUS reads a bridge that is   lasted                          loop, so the snapshot refreshes
        up and ready                                                    through a core reset
======  ==============================  ==============================  ==============================

The crossing waiver of sign-off lists the new refused register of each link
and the core's flag of the mask handshake among its synchronized flags. The
raise enable is now a level that the core holds until the PHY side answers
it, as the waiver's "level flags of link state" says. The status hold is
still written only while the status request is low, which the core reset no
longer touches, so the qualified crossing keeps its reason at both edges of
a core reset.

2. Tests
========

No run was added to the twelve of sign-off's bench, and no existing test or
check was dropped or weakened. Each new test is a scenario in an existing
run, written from the Interface and these faults by an engineer who did not
write the repair. Each was run on release 2.1's RTL and on the mended RTL
with ``make bench`` (Verilator, as sign-off builds it).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Scenario
     - On release 2.1's RTL
   * - phy_reset
     - A phy1 reset of 12 ns leaves link 2 in recovery behind a read that
       adapter 0 holds. Once adapter 0 answers, a second phy1 reset of 4.71
       to 5.92 ns is swept in 0.1 ns steps over 25 ns, 250 tries.
     - ``phy1 reset of 4.71 ns, 9.60 ns after link 0 answered: lnk2_up is
       high, but 2 of 2 requests to link 2 got error beats`` (seed 6, try
       97), and on ten other seeds with pulses of 4.71 to 5.48 ns 8.9 to 9.8
       ns after the answer
   * - phy_reset, resets
     - PHY resets drawn from 4.71 ns up to 16 and 20 ns, at any phase, in
       place of whole PHY cycles from 6.
     - (the draws of the random rounds)
   * - directed
     - Headers of kind 00 and 11, and write acknowledges, at every edge while
       the links are down and idle up to the rise of lnkN_up, after phy0,
       phy1 and core resets.
     - ``STATUS protocol errors 0011, expected 0000`` and ``write to link 0
       acknowledged before its adapter answered`` (seed 9)
   * - directed
     - A read taken at or near the edge at which lnk1_up falls while a mask
       update waits; the update must wait until lnk1_idle is high again.
     - Not reached in the sign-off run, which stops at the faults above.
       Moved to the start of directed in a scratch build: 6 of 16 tries
       failed with ``update applied while lnk1_idle was still low after
       lnk1_up fell``
   * - masks
     - Held write, masks A, HASH_UPDATE, masks B, core reset of 42 cycles;
       then a second core reset before the first one's update is applied;
       then masks written without HASH_UPDATE and a core reset. Each sends
       200 requests and counts every link's requests against the mask
       registers.
     - ``link 3 carried a request that matches no outstanding one`` on the
       first requests after the reset (seed 4); with the bench's stop at
       eight errors lifted, ``lnk0 took 42 requests, the mask registers send
       it 73`` and ``lnk2 took 80 requests, the mask registers send it 18``.
       The third case passes on release 2.1, as expected
   * - core_reset
     - Ten core resets after traffic and a protocol-error header, started 0.1
       to 28 ns after a ring edge; STATUS and every LINK_REQUESTS read 20 and
       30 ring cycles in and just after the reset.
     - ``STATUS reads 00040f00 during the reset, expected 00001000`` with
       every LINK_REQUESTS at 3 (seed 5); 7 of the 10 resets failed on that
       seed and 3 to 7 on ten others

On the mended RTL all twelve runs pass, and the new scenarios passed on
other seeds too (phy_reset seeds 1 to 5 and 11 to 15, resets 1 to 3,
directed 1 to 3, masks 12 seeds and core_reset 13 seeds, the last two on
an unoptimized build). The adapters now also fail any fall of lnkN_up more
than 20 ns after a reset pin was low. At ORDER_QUEUE_DEPTH 192, on copies of
the mended RTL and of the testbench with the depth set to 192, all twelve
runs pass as well; release 2.1's RTL was not run at that depth. The twelve runs take about 14 s
together, against sign-off's 40 s; phy_reset grew from 0.6 to 1.9 s, directed
from 2.0 to 2.4 s and core_reset from 0.6 to 1.3 s.

With the read-at-the-fall scenario placed just before the directed run's
check that the two links of a PHY come up on the same edge after a core
reset, that check failed on the mended RTL on seeds 2, 4, 6 and 9, lnk1_up
rising 5 to 11 ns after lnk0_up. A trace of seed 9 shows the cause in the
testbench: the scenario ends by giving link 1's adapter back its default
drain delay, while an earlier scenario of the run had set every adapter's
drain delay to 0, so after the core reset lnk1_idle was low for 10 phy0_clk
cycles and lnk0_idle never fell. Both links then passed the same steps,
each once its adapter was idle. The check's premise of two idle adapters
did not hold, so it says nothing about the RTL there; in the bench the
scenario runs after that check.

Sign-off's mutant check on the mended RTL and this testbench passed its bars
with two survivors in ilb_link_tx, both in logic that the repair did not
touch. Survivor 97 holds '~issue_pending' at 1 in link 3's drained, so the
link can be raised in the core cycle in which a request is issued to it.
The directed run's sweep of a request across a recovery no longer reached
that cycle, because after a reset from an up link the raise now waits for
the refusal of the enable to be dropped and to fall, a few cycles after the
hold starts. A new sweep in the directed run holds lnk3_idle low for 32
cycles after the fall, so that the ready register rises with the refusal
already gone, and issues a lone request for link 3 in each of 20 cycles
around it at two clock phases. With the mutant forced in a scratch copy of
the bench, that sweep failed (``request issued as its link is raised: still
waiting for DRAINED after 3000 ns`` and a stale normal response), while the
older sweep passed; without it the run passes, 0.15 s longer. Survivor 25
holds 'inflight != 2'd0' at 0 in link 0's core attention. inflight counts
link 0's requests in S3 to S5, which advance on every core_clk edge, and
s3_valid, s4_valid and s5_valid are terms of the same gate enable, so the
term never changes the enable; no test was added for it, and all twelve runs
pass with it forced.

3. Layout attempts
==================

Each attempt is judged at the tree and at global route, at the 950 MHz grade
of the layout flow, from the mended RTL and r7's floorplan. Figures are at SS
and from the placement estimate at the tree unless named.

==========  ==============================================  =====================================
Attempt     Change                                          Outcome
==========  ==============================================  =====================================
r8a         r7's flow on a first form of the mended RTL,    synthesis gave each link's two-flop
            with the raise enable in a block of its own     state and settle count a gate of its
                                                            own (875 gates against 868); core
                                                            mean 337.5 ps, insertion 360.6 ps,
                                                            spread 40.6 ps at the tree; the
                                                            last repair slowed 506 leaves and
                                                            added 2,181 shift hold buffers, and
                                                            stopped on three moved cells
r8b         The state and settle counts kept off the        r7's 868 gates; mean 330.1, spread
            gates in synthesis                              29.6 ps; one gcell edge one track
                                                            over at global route: stopped
r8c         r8b with the M4 and M6 reserve at 5%            the same edge over: dropped, as was
                                                            M2 at 20% (two edges)
\-          The tree's root buffer fixed to BUFx16f         mean 364.5 and 375.8 ps: dropped
r8d         r8b with the mean step after the tree           mean 311.7, spread 37.7 ps; the same
                                                            edge over: stopped
r8e         r8d with macro clock taps only on the buffer's  the edge at 14 of 13 tracks and one
            side of the macro                               macro lead of 0.8 ps: dropped
r8          The mended RTL with the raise enable back in    no overflow; routed mean 307.5 ps,
            the state machine's block, r7's synthesis and   spread 29.7, skew 62.4, insertion
            the mean step                                   321.5 ps: layout r8
==========  ==============================================  =====================================

Causes, attempt by attempt:

- r8a. The tree builder's result moves with the netlist. The mended RTL
  adds 23 flops and changes the link state machine's enables, and the tree
  came out about 20 ps later everywhere than r7's, with a wider top: six
  buffers at the second level where r7 had four. The last repair's spread
  step then had 44.3 ps to take in and slowed 506 leaves, which cost the
  shift paths 2,181 hold buffers.
- r8b. Without the eight small gates the netlist had r7's banks, but a new
  placement, whose tree was still 12 ps late. Its global route left one
  edge at the west pin edge of link 1's even buffer macro one track over the
  adjusted capacity, with free tracks left; the nets there are the macro's
  two clock pins, a core tree leaf that feeds a macro clock buffer across
  the macro column, and signals to the macro's pins.
- r8c. The reserve on M4 and M6 does not set that edge's capacity, which
  stayed at 13 tracks.
- r8d. The mean step (the Specification, section 12.3) brought the mean back,
  but the placement was r8b's and so was the edge.
- r8e. Keeping each macro clock buffer's tap on its own side of the macro
  moved the crowding onto the top of the tree and could not meet one macro's
  lead: the change was taken back.
- A trial route of r8d past its overflow (not a candidate) ended with no
  router violation, so the edge was tight, not unroutable.
- r8. The raise enable went back into the state machine's block, as in
  release 2.1, with the same function. Synthesis, unchanged from r7, gave
  46,458 cells and 872 gates on 15,673 register bits, with the gates of the
  two-flop banks as in r8a, and that netlist places so that global route
  has no overflow. The step, five gated and three ungated tree buffers on
  SLVT cells of the same footprint, takes the tree back to release 1.2's
  mean.


4. Interface points closed without a change of the design
=========================================================

Six sentences of the Interface left a reader of the ports to guess. Each now
states what the RTL does, as read from the RTL below; where a bench run
already checks the figure, the run is named. No test was added and no layout
run was needed for them.

==================================  ==============================================================
Point                               What the RTL does
==================================  ==============================================================
Outputs behind a root gate at a     The root gate enables take every synchronized reset
reset (sections 7.1 and 7.3)        (core_gate_enable, phy0_gate_enable, phy1_gate_enable), so an
                                    output on the gated branch takes its reset value at the edge at
                                    which the reset acts if its gate is open, and one edge later if
                                    the gate was closed, as lnkN_up of a quiet PHY is.
A write of 0 to HASH_UPDATE         write_update needs data bit 0, so a 0 changes nothing.
A ring reset with an update         The ring reset sets update_pending and clears the request, so
pending                             an update not yet applied is dropped, the core keeps the masks
                                    in force, and the defaults load after the reset.
Transmit FIFO capacity              Eight entries (storage[0:7], tx_free from 8). A request leaves
                                    the FIFO when its last flit is presented on lnkN_tx_flit (pop =
                                    send & entry_last_flit), so a read leaves with its only flit and
                                    a write with its third. The directed run checks, with writes,
                                    that a held link takes exactly eight, with three more in S1 and
                                    the skid buffer.
Error beats before lnkN_up rises    The link drains once its error beats have left the merge for
                                    the output FIFO, so lnkN_up can rise while they still wait
                                    there for rsp_ready.
Order-queue entry lifetime          An entry retires when the merge reads its response into the
                                    output FIFO of five beats. The counterexamples run checks, with
                                    rsp_ready low, that the bridge takes the queue's depth and the
                                    requests ahead of it, and that STATUS shows the depth.
==================================  ==============================================================

The first wording of the transmit FIFO point in section 8.2 gave the FIFO's
eight entries and no more, and a reader who counted a held link's requests
at the ports would expect the ninth to wait. That holds only while the
oldest request is a write. A read leaves the FIFO at the edge that presents
its only flit on lnkN_tx_flit, before lnkN_tx_ready has taken it, so with a
read first the FIFO takes nine of that link's requests. Section 8.2 now says
where a request leaves the FIFO. The sentence was read against the packer in
ilb_link_tx.v and then run once on a scratch copy of the bench that is not
committed: the directed run's held-link step, started after a core reset
with lnk1_tx_ready low and 16 requests for link 1, took 11 requests at the
port when the first was a write (8 in the FIFO and 3 ahead of it) and 12
when the first was a read (9 and 3), on the bench as sign-off builds it
(Verilator, seed 9). The same step's check that both links of a PHY come up
together failed in that copy, because the copy ran the step alone with the
bench's drain delays of 0 to 20 cycles, which the directed run's earlier
steps set to 0. No test was added and no layout run was needed.

5. Sign-off from a clean checkout
=================================

One ``make signoff RECORD=1`` in a clean clone of commit bfc2c74, with an
empty build folder, rebuilt r8 (its DEF equal to the byte to that of the
development build of attempt r8) and passed every step, 20 passed and 0
failed, in 3 h 26 min, from 08:31 to 11:57, on 14 cores. Two hand-offs and
single bench builds ran beside it for part of that time. The run wrote the
figures of both grades into runs/signoff.csv.

.. code-block:: text

   === final: pass in 417 s
   === scan-flush-final: pass in 162 s
   === full-signoff-950: pass in 5000 s
   === idle-power-950: pass in 907 s
   === full-signoff: pass in 4696 s
   === idle-power: pass in 887 s
   === release-targets: pass in 2 s
   20 passed, 0 failed

   SIGNOFF PASS miastko_ilb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================  ===================  ===================
Figure                               r7 (o19, o20)        r8 (o23, o24)
===================================  ===================  ===================
Setup, SS, 950 and 850 MHz           +48.3, +72.8 ps      +92.4, +95.5 ps
Hold, FF                             +8.3 ps              +10.4 ps
Shift hold, FF                       +12.0 ps             +12.8 ps
Port registers from the mean         14.4 ps              14.8 ps
Standard cells at 950 MHz            14.39 mW             14.95 mW
Standard cells at 850 MHz            13.06 mW             13.52 mW
Idle at 950 MHz                      1.89 mW, 13.1%       1.98 mW, 13.2%
Idle at 850 MHz                      1.79 mW, 13.7%       1.87 mW, 13.8%
IR drop, VSS, 950 MHz                1.63%                1.63%
core_clk mean against release 1.2    +9.5 ps (SS)         -0.6 ps (SS)
core_clk spread, skew, insertion     29.9, 60.1, 333.5    29.7, 62.4, 321.5
Hold buffers, SLVT share             5.24%, 1.6%          5.47%, 2.6%
Mutants, all and control             30/30, 20/20         29/30, 20/20
===================================  ===================  ===================

At 850 MHz the worst setup path is no longer on core_clk alone, so the two
grades differ by only 3 ps. The mutant survivor is the one of section 2.
Sign-off's constraint audit again took most of each whole sign-off (its
checks sdc, clocks, constrained and exceptions ended at 4,593 s of the
950 MHz run); its cause was not traced. r8's release runs were not made.
