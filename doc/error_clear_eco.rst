..
   ===========================================================================
   error_clear_eco.rst    plan of the protocol-error clear change
   ===========================================================================

##########################################
miastko_ilb Protocol-Error Clear ECO Plan
##########################################

Release 1.2 lets software clear each link's protocol-error flag by a write to
ERROR_CLEAR, as the miastko_ilb Interface, section 6.4, sets out, and the
miastko_ilb Specification, section 7.4, describes. Integration already holds
release 1.1, layout r5e, so the change is made as a functional ECO on r5e's
routed database. The RTL and the scripts that build r5 and r5e stay as they
are. The RTL and testbench change is a patch that the build applies to a
copy, and that copy is the design that the ECO's sign-off reads.

This plan is release 1.2's, and its scripts and patches are those of commit
928b5dc. From release 2.0 on, the clear is part of rtl/, tb/ and
design.json, and layout r6 is built with it from the RTL.

==============
1. RTL change
==============

The patch changes three modules, as listed below.

=============== ===============================================================
Module          Change
=============== ===============================================================
ilb_ring_node   ERROR_CLEAR at 0x09 decoded from a local write, a 4-bit
                register error_clear loaded with data bits [3:0] on that write
                and with zero otherwise, cleared by the ring reset. Reads of
                0x09 return zero, as for an unmapped address.
ilb_link_rx     input error_clear; ilb_sync u_clear_sync on free_clk; register
                clear_taken on clk, without reset, following the synchronized
                level; the flag is set by a bad header and otherwise cleared
                where the synchronized level is high and clear_taken is low;
                the attention output also takes their difference.
miastko_ilb     error_clear of the ring node to each link's receive unit.
=============== ===============================================================

================
2. Netlist edit
================

The edit is derived by hand from the patched RTL and made on a copy of r5e's
routed database. Each new register is a scan flop (SDFHx1), which has only an
inverted output, so an inverter follows wherever the true value is needed,
and every register keeps the polarity and the name that synthesis gives it.
The cells are listed below.

================== ====== ==================================================
Group              Cells  Content
================== ====== ==================================================
Ring decode        5      NOR4, NOR4, NOR3 on the zero bits of hop, op and
                          address; AND4 with ring_in_valid; AND4 with address
                          bits 35 and 32 and the synchronized ring reset
Ring registers     12     per link an AND2 with data bit N, the register
                          error_clear[N] and an inverter that drives the
                          level to the link
Receive unit       28     per link the two synchronizer flops with an
                          inverter after each, clear_taken, an AOI21 that
                          keeps the flag unless cleared, and an XOR2 for the
                          attention
Root gate enables  2      per PHY an OR3 of the old enable and the two links'
                          new attention terms
================== ====== ==================================================

The connections are listed below, per link N of PHY P. QN is the inverted
output of a scan flop, and a name in parentheses is the net of an existing
pin.

=================================== ==========================================
Pin                                 Net
=================================== ==========================================
NOR4 zero_high A to D               ring_in_data bits 47, 46, 45, 44 (port
                                    buffers)
NOR4 zero_mid A to D                ring_in_data bits 43, 39, 38, 37
NOR4 zero_low A to D                ring_in_data bits 36, 34, 33, and the ring
                                    reset synchronizer's QN, high in reset
AND4 access A to D                  the three NOR4 outputs and ring_in_valid
AND3 take A to C                    access, ring_in_data bits 35 and 32
AND2 load_N A, B                    take, ring_in_data bit N
error_clear_q[N] D                  load_N
INVx3 level_N A                     error_clear_q[N] QN
first_stage D                       level_N
INV first_N A                       first_stage QN
second_stage D                      first_N
INV second_N A                      second_stage QN
clear_taken D                       second_N, the synchronized level
AOI21 keep_N A1, A2, B              second_N, clear_taken QN, flag QN
AO32 of the flag, B2                keep_N, in place of the inverted flag QN
XOR2 attention_N A, B               second_stage QN, clear_taken QN
OR3 enable_P A, B, C                (old enable input), attention of the
                                    PHY's two links
phyP_gate_enable D                  enable_P
=================================== ==========================================

The AO32's other terms (the synchronized reset and the bad header) stay, so
the bad header keeps priority over the clear. The edit stops on any pin or
net that differs from what it expects, such as a flag whose next state is
not that AO32.

=========================
3. Placement and clocking
=========================

Each new cell goes into free sites near its loads. Only filler cells are
removed, where a new cell lands, and the gaps left over are filled again.
No start cell moves. The ring cells go beside the ring node on the west edge,
and each link's cells beside its protocol-error flag. Each new register joins
the clock tree of its domain at the leaf buffer nearest to it, as below.

======================== ======================== ========================
Register                 Clock                    Leaf net of
======================== ======================== ========================
error_clear[N]           ring_clk                 the ring root
u_clear_sync stages      phyP_clk, ungated        the PHY's free branch
clear_taken              phyP_clk, gated          the PHY's gated branch
======================== ======================== ========================

========
4. Scan
========

Each new register is stitched into the chain of its domain, after the chain's
member nearest to it: the four ring registers into chain 7, and the twelve
receive-unit registers of links 0 and 1 into chain 5 and of links 2 and 3
into chain 6. The new register takes the former SI net of the member that
follows it and that member's scan-enable net, and its QN drives that
member's SI. No new register ends a chain. The chains grow from 373 to 377
and from 511 to 517 flops, and the chain table is written again from the
database.

=====================
5. Timing and routing
=====================

The new crossing from ring_clk to phyP_clk is bounded in setup by the PHY
period, 1000 ps, with its hold check removed, like every other crossing.
The paths inside each PHY domain (synchronizer, clear_taken, flag, enable
register) are short. Hold and setup are repaired only on paths that start or
end at a new or changed pin, with buffers inserted on the new nets. Routing
is incremental: the nets of the new and changed pins are routed, and
detailed routing then repairs the rest.

==========================
6. Sign-off and estimates
==========================

The ECO has its own sign-off configuration, with the block's locked limits,
the patched copy as design and as the reference netlist, crossing entries for
the new synchronizers and a frozen table that starts at r5e's DEF and keeps
ports, pins, pin order, outline and placement. The frozen check passed on
the trial's layout, fillers removed under the new cells included, with no
exception, so the configuration names none. The goals below are set
from a trial of the edit on a copy of r5e's database, with room for the
buffers that the plan allows.

=============== ============ =================================================
Figure          Goal         Estimate
=============== ============ =================================================
cells_added     at most 250  47 logic cells, 3 hold buffers and 96 fillers in
                             the trial, up to 40 buffers in all
cells_removed   at most 200  95 fillers in the trial
cells_resized   0            none
cells_moved     0            none
nets_rerouted   at most 300  102 nets whose wires were removed in the trial,
                             and the neighbours that the router moves
=============== ============ =================================================
