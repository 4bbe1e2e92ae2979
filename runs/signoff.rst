..
   ===========================================================================
   signoff.rst    whole sign-off runs o1 to o3 and the fixes between them
   ===========================================================================

##############################
Whole sign-off runs o1 to o3
##############################

Each run is ``signoff run signoff/miastko_ilb.toml`` on the routed layout
named in the run table, both modes, every check.

1. Run o1 on r2
===============

Run o1 was stopped after 21 checks, at 57 minutes, once the failures below
were known and a new layout with their fixes was routed. The report's failing
lines were these.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 6554 crossings with no [[crossing]] entry
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between:
              lnk0_tx_ready, rsp_ready, scan_out[2], scan_out[3], scan_out[4] and 1 more
   FAIL  slack        30 of 36 items passed
         fail hold/shift/SS: -0.12172 ns, u_ring_node.transfer_mask0[18] to
              u_ring_node.hash_mask0_core[18]; 167 of 40739 endpoints miss
         fail output_hold/shift/FF: -0.021362 ns, g_link[2].u_tx.tx_flit[44] to
              lnk2_tx_flit[44]; 276 of 460 endpoints miss

Lock, placement, size, design, structure, grid, equiv, lvs, coverage,
macros, parasitics, corners, rtl, bench, routing, drc, gatesim and mutants
passed.

The causes and fixes were these.

* Crossings: the configuration listed none. The crossings of the design
  (Gray pointers and counts, link-state flags, the two handshakes, the
  transmit FIFO words, the held masks and status, the reset pins) are now
  listed with their schemes and reasons.
* Port buffers: setup repair had rebuilt the logic behind rsp_ready and
  lnk0_tx_ready and taken out their buffers, and the scan outputs came
  straight from their chains' last flops. After the tree every signal port now
  gets a buffer, and repair keeps it.
* Shift-mode hold: in shift, scan_clk reaches all four trees, whose insertion
  differs by up to 165 ps, so paths between trees (the mask and status
  transfers) and the link outputs missed hold. The functional hold repair
  never sees them. A stage after the tree now repairs hold in the shift mode
  at both corners, with 1,431 buffers in run r3.
* The scan insertion of r2 also left 3,204 tie cells with no load after it
  moved the inferred gates' test enables to scan_en; they are now removed.

With the shift-mode hold buffers, one horizontal gcell edge in link 1's
macro channel ran one track over at global route, so M4 and M6 keep 10% in
reserve instead of 15%. The table below compares the two routes.

==============================  ==========  ==========
Figure                          r2          r3
==============================  ==========  ==========
Setup slack SS (ps)             +120.4      +76.4
Hold slack FF (ps)              +9.7        +9.5
Hold buffers, share of area     2.05%       2.93%
Shift-mode hold at sign-off     -122 ps     +9.2 ps
Ports without a buffer          6           0
==============================  ==========  ==========

2. Run o2 on r3
===============

Run o2 passed its first 16 checks, among them crossings, electrical and slack
in both modes at every corner, and was stopped when the four-state reset
check of the netlist (tb/xcheck) found two faults of the RTL:

* req_ready was unknown for 50 ns after the core reset ended at power-up. The
  core sampled the ring side's update request before the ring reset had acted
  on it, and could have loaded masks from unreset transfer registers. The ring
  reset is now synchronized into the core domain and blocks the update.
* Every STATUS read returned unknown data, because neither side of the status
  handshake had a reset. Each side is now reset by its own domain.

The same check showed that the outputs behind the root gates take reset one
cycle later than the others, at the fourth edge; the interface now states
four cycles for them. Runs p4 and r4 carry the fix; the bench passes all
eleven runs on it, coverage stays at 100% and 28 of 30 and 19 of 20 mutants
are caught.

3. Run o3 on r4
===============

Run o3 took 50 minutes on 12 cores. It ended SIGNOFF FAIL with 26 checks
passed, five not applicable (frozen, antenna, rebuilt, levels, faults) and
three failed. The report's failing lines were these.

.. code-block:: text

   FAIL  power    power.workload is plusargs, or one of the bench's runs:
                  ... test=workload,requests=4096, test=idle, ...
   FAIL  ir       (the same)
   FAIL  record   runs/signoff.csv has no row for miastko_ilb: run once with
                  --record, and commit it

Power and IR drop did not run: the configuration named the workload run
test=workload, while the run's name carries its other plusarg. The name is
corrected; power and ir are run again on their own (runs/README.rst) and the
figures recorded with --record. Every timing check passed in both modes at
every corner, as the table below shows.

=====  ======  ===========  ==========  ===========================================
Mode   Corner  Setup (ps)   Hold (ps)   Worst setup path
=====  ======  ===========  ==========  ===========================================
func   SS      +54.9        +33.7       u_tracker.s1_id to u_tracker.done_reads
func   TT      +213.2       +21.1       lnk1_tx_ready to u_tx.tx_flit
func   FF      +279.2       +9.7        lnk2_tx_ready to u_tx.read_pointer_gray
shift  SS      +788.4       +20.8       core_rst_n to u_core_reset_phy1
shift  TT      +853.9       +8.9        core_rst_n to u_core_reset_phy1
shift  FF      +894.3       +5.6        core_rst_n to u_core_reset_phy1
=====  ======  ===========  ==========  ===========================================

The other figures of o3: 58,440 placed cells, utilization 58.8%, no router
or DRC violation (26,821 markers in the 12 rules that stock blocks break too
are not judged, and the deck ran on 55 of 273 windows), clock slew 25.4 ps at
TT, port-register skew at most 11.3 ps, coverage 100% of lines and branches,
mutants 28 of 30 and 19 of 20, and every bench run passing on the RTL and on
both netlists.


4. Run o3p: power and IR drop alone on r4
=========================================

With the workload run named in full, ``signoff run --only power,ir --record``
on r4 gave the figures below. The idle window of the idle run, from the same
command with the idle run as workload, gave the idle figure.

==============================  ===============================================
Figure                          o3p
==============================  ===============================================
Power, workload window          95.27 mW, of which macros 77.27 mW
Standard-cell power, full load  17.99 mW
Standard-cell power, idle       2.08 mW, 11.5% of full load (limit 15%)
IR drop                         6.02% on VSS, 5.83% on VDD (limit 2%)
==============================  ===============================================

.. code-block:: text

   FAIL  ir    fail drop/VDD: 5.8277 % (at most 2), 40.8 mV at
               g_link[3].u_buffer.u_even.u_macro (118.912, 37.968)
               fail drop/VSS: 6.018 % (at most 2), 42.1 mV at
               g_link[3].u_buffer.u_even.u_macro (118.912, 37.584)

The drop is worst at link 3's macro column, nearest the east edge, where
the 24 um feed points are furthest apart and the macros draw most of the
block's current. The grid is M5 and M6 straps at a 5.4 um pitch over M1 and
M2 rails, with the macros' M4 supply bars joined to the M5 straps. IR drop is
open: the next layout change is a denser strap pitch over the macro columns
or straps on M7, judged by this check before routing.

The run record Static IR drop, runs o4p to o5p, takes this up.


5. Run o6: the whole recorded sign-off of r5
============================================

``make signoff RECORD=1`` ran in a fresh clone of commit 6149976, with an
empty build folder. It synthesized, placed and routed the design again (the
routed DEF is byte for byte that of r5), ran the project's own reports, the
scan flush and the four-state reset check on the routed database, the whole
sign-off with ``--record``, and the idle power run. Every step passed, and
the sign-off ended as below. The lock check had no locked limits to compare
in that clone, and the record check wrote runs/signoff.csv instead of
comparing it.

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      4 of 4 items passed         28 of 30 caught, 20 of 20 in control logic
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +1.8 ps
   PASS  power        6 of 6 items passed         65.11 mW under the workload
   PASS  ir           2 of 2 items passed         VSS 1.52%, VDD 1.47% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS miastko_ilb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst slack of each kind:

=====  ======  =================  ===========================================================
Mode   Corner  Check              Path
=====  ======  =================  ===========================================================
func   SS      output setup       +59.4 ps, g_link[3].u_tx.tx_flit[28] to lnk3_tx_flit[28]
func   SS      input setup        +137.9 ps, lnk3_tx_ready to g_link[3].u_tx.read_pointer_gray[3]
func   FF      hold               +6.0 ps, lnk3_rx_flit[32] to g_link[3].u_rx.rx_flit_q[32]
shift  FF      hold               +1.8 ps, req_wdata[113] to u_ingress.spare_wdata[113]
=====  ======  =================  ===========================================================

The hold-buffer report of the routed database, by clock-domain pair, macro
paths and scan paths (excerpt; pairs of under 10 buffers are left out):

.. code-block:: text

   paths                                 buffers  area (um2)  share %
   core_clk to core_clk                      376       32.05     0.28
   core_clk+port to core_clk                  79        4.74     0.04
   macro paths                               194       15.38     0.13
   phy0_clk to core_clk                       90        8.18     0.07
   phy0_clk to port                          271       23.08     0.20
   phy1_clk to core_clk                      100        8.97     0.08
   phy1_clk to port                          311       28.15     0.24
   port to core_clk                           74        4.32     0.04
   port to phy0_clk                          362       33.85     0.29
   port to phy1_clk                          258       21.11     0.18
   ring_clk to core_clk                      287       24.98     0.22
   ring_clk to port                          152       13.57     0.12
   scan paths                               1449      117.72     1.01
   total                                    4030      338.33     2.92
   hold buffers: PASS (2.92% of standard-cell area, limit 8%)

The clock-tree report at SS (excerpt):

.. code-block:: text

   clock      corner registers  macros earliest     mean   latest macro lo macro hi     skew
   core_clk   slow       17009      12    295.1    308.1    320.3    254.1    276.8     66.2
   phy0_clk   slow         515       4    207.0    211.5    220.1    170.5    174.3     49.7
   phy1_clk   slow         515       4    195.2    200.2    208.7    172.0    182.6     36.8
   ring_clk   slow         375       0    207.9    210.9    212.6        -        -      4.7
   clock tree: PASS (skew at most 80.0 ps, insertion at most 350.0 ps)

The project's own checks in the same run: idle standard-cell power 2.088 mW
against 18.035 mW at full load (11.6%, limit 15%), SLVT 4.0% of cells,
utilization 58.7% of the core, the scan flush of all eight chains (18,396 flops, no bit
wrong) and the four-state reset check (no unknown control output) passed.
The hold slack in shift mode is thin, +1.8 ps at FF on a request data input
whose budget counts from the tree; a parent that times the block flat should
expect a few ps less there.
