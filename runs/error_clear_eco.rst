..
   ===========================================================================
   error_clear_eco.rst    protocol-error clear on layout r5e, run o9c
   ===========================================================================

#############################################
Protocol-error clear on layout r5e, run o9c
#############################################

Release 1.2 adds ERROR_CLEAR, the register that clears each link's
protocol-error flag (the miastko_ilb Interface, section 6.4), as a
functional ECO on layout r5e, the routed database of release 1.1. The RTL
and testbench change is a patch in eco/, applied to a copy under build/, and
the layout change is flow/error_clear_eco.tcl, run on a copy of r5e's
routed database as flow variant clear. It makes layout r5c. Run o9c is the
whole recorded sign-off of r5c under signoff/miastko_ilb_clear.toml, with
the block's locked limits, the patched copy as design and reference netlist,
and a frozen table that starts at r5e.

1. The netlist edit
===================

The script finds every pin that it changes by query, checks each cell's
master and each net's driver against the ECO plan (the miastko_ilb
Protocol-Error Clear ECO Plan, section 2) and stops on any difference. It
added the cells below. Names follow synthesis of the patched RTL, so the
equivalence check pairs the new registers by name.

===================== ======================= ====== ===========================
Kind                  Cell                    Count  Use
===================== ======================= ====== ===========================
Scan flop             SDFHx1                  16     error_clear[3:0], and per
                                                     link two synchronizer
                                                     stages and clear_taken
Inverter              INVx3, INVx1            4, 8   level to the link, stage
                                                     outputs
Decode                NOR4xp75, AND4x1,       3, 1,  local write to 0x09
                      AND3x1                  1
Load                  AND2x2                  4      data bit N on that write
Flag and attention    AOI21x1, XOR2x1         4, 4   keep the flag unless
                                                     cleared, attention term
Root gate enable      OR3x1                   2      one per PHY
Hold buffer           BUFx2                   3      shift-mode scan inputs
Filler and decap      FILLER, DECAP           96     the gaps left around the
                                                     new cells
===================== ======================= ====== ===========================

In all 146 cells were added, 50 of them logic and buffers, and 95 filler and
decap cells were removed where the new cells landed: 64 decap cells, most
of them DECAPx10 and DECAPx6, and 31 fillers. No other cell was removed,
moved, resized or swapped. The script records every start cell's master,
place, orientation and status before the edit and stops if any differs
after it.

2. Placement, clock and scan
============================

Each new cell takes the filler sites nearest to the pins that it drives, in
the row of the target or the rows beside it: the ring cells beside the ring
node's write decode on the west edge, each link's cells beside its
protocol-error flag, and each OR3 beside its root gate enable register.

Each new register joined the leaf net of its domain whose buffer is nearest,
taken from a register of the same branch: the ring registers from
update_pending, the synchronizer stages from the link's ungated rx_valid_q,
and clear_taken from the gated protocol_error flag. The farthest register
is 17.5 um from its leaf buffer (link 2's first synchronizer stage). The
back-end clock-tree report of r5c against r5e, at SS, is below.

=========  ======== ======== ============= ============= ========== ========
Clock      Sinks    Sinks    Earliest (ps) Earliest (ps) Latest     Skew
           r5e      r5c      r5e           r5c           r5c (ps)   r5c (ps)
=========  ======== ======== ============= ============= ========== ========
core_clk   17,009   17,009   295.1         295.1         320.3      66.1
phy0_clk   515      521      207.0         193.2         220.2      49.7
phy1_clk   515      521      195.2         182.2         209.3      37.3
ring_clk   375      379      207.9         207.9         213.0      5.0
=========  ======== ======== ============= ============= ========== ========

The synchronizer stages sit on the ungated branch of each PHY root, which
has the shorter insertion, so each PHY domain's earliest register moved
13 ps earlier. Skew within a domain is set by its macro clock pins, which
lead the registers, and did not move. The latest register and the
insertion per clock moved by 0.5 ps at most.

Every new register is a scan flop stitched after the chain member nearest
to it in its own domain: the four ring registers into chain 7 (373 to 377
flops) and the twelve receive-unit registers into chains 5 (links 0 and 1)
and 6 (links 2 and 3), 511 to 517 flops each. Each takes the former SI net
and the scan-enable net of the member that it precedes, and the stage
writes the chain table of r5c from the database. No flop is left out of
scan.

3. Repair and routing
=====================

Setup and hold were checked on the new and changed pins only, in func at SS
and FF and in shift at SS and FF, with placement parasitics, and repaired
only there, with a margin of 10 ps for hold. Every functional endpoint met
both. Three shift-mode scan inputs were below the margin and got a BUFx2
each:

========================================= ==================== =================
Scan input                                Hold before (ps)     Hold after (ps)
========================================= ==================== =================
link 3 first synchronizer stage, SI       0.6                  14.8
link 0 second synchronizer stage, SI      6.0                  20.0
link 0 transmit armed register, SI        7.7                  19.8
========================================= ==================== =================

The third is a start cell whose SI net now comes from a new flop. The
crossing from error_clear to each first synchronizer stage is bounded by
constraints/error_clear.sdc at 1000 ps, one PHY period, with its hold check
removed, as every other crossing of the block. The new paths inside each PHY
domain are short, and the slowest new path is the root gate enable of PHY 1
through its OR3 (123 ps of setup slack at SS in the stage's own check).

The wiring of the 102 nets on new or changed pins was removed, and an
incremental global route and detailed routing routed them again. Detailed
routing ended with no violation after four passes (29, 6, 1 and 0 violations), in 2.8 s on 8
threads. Run again from the same start on 8 threads, the stage wrote the
same database and chain table to the byte, and the finishing steps the same
DEF.

4. Run o9c
==========

``make RECORD=1 full-signoff-clear`` judged r5c with r5e's DEF as the frozen
start, on 7 cores, in 70 minutes (CI ran beside it for 18 of them). Its
largest process held 15.5 GB.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   PASS  equiv        6 of 6 items passed          18433 of 18433 registers' next states proved
   PASS  rtl          6 of 6 items passed          equal to the patched RTL
   PASS  crossings    8 of 8 items passed          synchroniser/u_ring_node.error_clear_q: 4 crossings
   PASS  bench        19 of 19 items passed        run/test=error_clear,seed=8: BENCH PASS
   PASS  coverage     3 of 3 items passed          597 of 597 lines, 266 of 266 branches
   PASS  mutants      4 of 4 items passed          30 of 30 caught, 20 of 20 in control logic
   PASS  routing      5 of 5 items passed          0 violations, 0 shorts, 0 of 60078 nets open
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed          VSS 1.5034 %, VDD 1.4426 %
   PASS  goals        8 of 8 items passed          cells_added 50, cells_removed 0, cells_resized 0,
                                                   cells_moved 0, nets_rerouted 115 (at most 300)
   SIGNOFF PASS miastko_ilb_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts the 50 logic cells and buffers as added and no cell as
removed, leaving fill and decap out, and 115 nets rerouted, 13 more than
the 102 whose wiring the stage removed. The record check is not applicable on the first recorded run of a
configuration, which writes its figures into runs/signoff.csv.

The project's own checks of r5c, run on the same database, all passed:
clock skew and insertion by domain with the new sinks (66.1 ps skew in
core_clk, 320.3 ps insertion), hold buffers at 2.91% of standard-cell area,
SLVT at 4.0% of cells, idle standard-cell power at 11.6% of full load
(2.10 of 18.06 mW, the idle run after o9c), the supply-via check with no
gap, the scan flush
through the eight chains as the stage wrote them (18,412 flops, no bit
wrong) and the four-state check with the patched testbench. The four-state
check with release 1.1's testbench, whose PHY and core resets end at 4.71 ns
before the ring reset has acted, passed on r5c too.

5. Against r5e
==============

The figures that moved against r5e's runs o7e and o8e are below. Slack is
sign-off's worst in each mode and corner, in ps.

=========================  ==========  ==========  ===========================================
Figure                     r5e         r5c (o9c)   Why
=========================  ==========  ==========  ===========================================
Setup, func SS             +59.405     +59.249     output path of link 3, lnk3_tx_flit[28],
                                                   which the change does not touch
Setup, func TT             +203.066    +203.067
Setup, func FF             +283.585    +283.586
Setup, shift SS            +831.693    +831.671
Setup, shift TT            +888.089    +888.073
Setup, shift FF            +919.065    +919.056
Hold, func SS              +26.918     +26.918
Hold, func TT              +14.540     +14.546
Hold, func FF              +6.008      +6.011
Hold, shift SS             +14.894     +16.615     req_wdata[113] to the ingress skid register
Hold, shift TT             +5.209      +5.263      same path
Hold, shift FF             +3.380      +2.233      same path, its budget moved
Worst internal setup, SS   \-          +135.1      g_link[2].u_tx.up to phy1_gate_enable,
                                                   through the new OR3
Power, workload, TT        65.108 mW   65.128 mW   the 50 new cells
IR drop, VSS               1.50%       1.50%
IR drop, VDD               1.44%       1.44%
Standard-cell area         11,598.6    11,607.7    um2, the 50 new cells
Wire length                553,348     554,169     um
=========================  ==========  ==========  ===========================================

The worst internal setup path of r5e was not read from its reports, so its
cell is empty. Shift hold at FF stays listed. The ECO's repair did not touch its path,
req_wdata[113] into u_ingress.spare_wdata[113], and its 10 ps margin
applied to new and changed pins only. The path lost 1.1 ps because shift
mode's port budgets count from the clock arrival at one reference register
of scan_clk, and with the 16 new sinks that register changed (at FF from
u_ring_node.status_hold[20], 228.5 ps early, to u_merge.line_data[2][98],
224.5 ps, in the hand-off constraints). The new OR3 of each root gate enable adds
its delay to every path into phyP_gate_enable, 44.2 ps at SS on the path
from lnk2_rx_valid, which the hand-off margins show (+280.1 to +235.9 ps),
and makes phy1_gate_enable the worst internal setup endpoint at SS, with
135 ps to spare.

6. Left open
============

The following were not checked, or were found weak, and stay listed.

* A header decoded at the very phyP_clk edge at which a clear acts leaves
  the flag set by the RTL, but the Interface leaves the 5 cycles after the
  write order-free, so no bench run judges that edge from the ports. A
  mutant that swapped the priority would survive if drawn; none was in the
  three mutant draws of the patched copy (seeds 1 to 3).
* Sign-off takes at most 12 bench runs and release 1.1 had 12, so the
  patch puts run error_clear in the place of the second resets run
  (seed 8). resets runs once, with seed 7, and passed with seed 8 by hand.
* The existing workload measure depends on the seed. With the unchanged
  testbench, +test=workload +requests=3000 read 999 read beats per 1000
  core cycles at seeds 7 and 13 (3000 beats in 3002 cycles), from the
  random adapter latency of 8 to 16 cycles. The signed-off workload run
  (4096 requests, the default seed) reads 1000, and the clear's workload
  part runs with a fixed latency of 12 cycles.
* The Interface bounds the clear, not the time from a header to STATUS, so
  the model holds headers to the clear's 17-cycle bound, and it does not
  judge STATUS within 17 ring cycles after a ring reset, whose snapshot age
  after the reset the Interface does not bound.
* The four-state check of r5c passed with release 1.1's reset order as well
  as with the power-up order of release 1.2, so the unknown value that the
  Design Review, DR-27, reasons about was not seen at a control output.
* Removing 64 decap cells lowers the block's decap by their share, which
  the IR check, a static analysis, does not see.
