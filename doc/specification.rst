..
   ===========================================================================
   specification.rst    design, floorplan, clocking and budgets of the bridge
   ===========================================================================

#########################
miastko_ilb Specification
#########################

===========
1. Function
===========

miastko_ilb is the interleave bridge at the I/O-die boundary of the compute
die. Each request from the mesh stop is hashed to one of four die-to-die
links, counted per ID in the tracker, entered in the order queue and sent to
that link's PHY adapter as 64-bit flits. Each link answers in the order in
which it received its requests. Read data is written straight into the link's
response buffer on the PHY clock, and the merge unit reads it on the core
clock and returns the responses of every ID in issue order. At one 128-bit beat
per core cycle each way the bridge carries 108.8 Gb/s in each direction.

The block is one flat level, miastko_ilb, in ASAP7, with about 50,000 placed
instances and ten SRAM macros. There are no hardened partitions, so flat
timing is the sign-off timing. The product has eight compute dies with one
bridge each, and all eight use the same layout because a ring node finds its
registers by hop count. The ports, flit formats, registers and the outcome of
every reset and collision are given in the miastko_ilb Interface.

===========================
2. Clocks, modes and resets
===========================

The four functional clocks are asynchronous to each other. Each clocks the
logic below, and scan_clk replaces all four in shift mode.

========= ==================================================================
Clock     Registers and macro ports
========= ==================================================================
core_clk  ingress to merge, write side and storage of the transmit FIFOs,
          count macros, read ports of the response macros, core side of the
          ring node
phy0_clk  read side of the transmit FIFOs, packers, receive units and write
          ports of the response macros of links 0 and 1
phy1_clk  the same for links 2 and 3
ring_clk  ring node and the ring registers
========= ==================================================================

Every signal that crosses between domains does so through one of the
crossings below. The bits of a Gray pointer or a handshake must settle within
one cycle of either side, so the constraints bound each crossing by a maximum
delay of the faster period of the two clocks, and remove only its hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Form
   * - Transmit FIFO pointers
     - core to PHY, PHY to core
     - Gray-coded, two flops
   * - Count of received responses
     - PHY to core
     - Gray-coded, two flops
   * - Response data
     - PHY to core
     - through the response macros, read only after the count shows it
   * - Link state (enable, up, ready, idle)
     - both ways
     - two flops on each level
   * - Line pointer
     - PHY to core
     - two flops, read only while the link is down and quiet
   * - Configuration and status
     - ring to core, core to ring
     - four-phase request and acknowledge
   * - Resets
     - pin to every domain
     - two plain flops per destination domain

The modes are func and shift. scan_mode selects scan_clk at the mux of each
clock root and is held by case analysis in each mode's constraints.

Each domain has its own active-low reset. Functional flops use synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Each reset pin
reaches every domain that it resets through two plain flops, which
synchronize both its assertion and its release (section 7). There are eight
such pairs: core_rst_n into the core and both PHY domains, each PHY reset into
its own domain and the core, and ring_rst_n into the ring domain. The ring
reset reaches the core only as a pending mask update. These 16 flops are the
only flops without scan.

=====================
3. Units and pipeline
=====================

3.1 Units
---------

Each module is in its own file. SRAMs, clock gates, clock muxes and
synchronizers are used only through the wrappers in the second table.

===================== =========== ====================================================
Module                Domain      Function
===================== =========== ====================================================
ilb_ingress           core        skid buffer of two entries
ilb_hash              core        two 42-bit masks, XOR fold to a link number
ilb_tracker           core        count tables, completed counts, predecessor
                                  table, the one-cycle update loop
ilb_order_queue       core        entries in issue order, per-link lists, wait flags,
                                  wake-up
ilb_link_tx (x4)      core, PHY   eight-entry asynchronous request FIFO, flit packer,
                                  link state
ilb_link_rx (x4)      PHY         flit decode, buffer writes, Gray count of received
                                  responses
ilb_rsp_buffer (x4)   PHY, core   two line RAMs, even and odd halves of 32 lines
ilb_merge             core        choice of an eligible link head, beat streaming,
                                  retirement, output FIFO
ilb_ring_node         ring, core  ring protocol, registers, handshake to core copies
ilb_clock_root (x4)   each        scan clock mux and root clock gate
miastko_ilb           all         top level
===================== =========== ====================================================

The wrappers and their contents are listed below.

================= ========================================================
Wrapper           Contents
================= ========================================================
ilb_count_ram     fakeregfile_64x64, one-cycle read
ilb_line_ram      fakeregfile_128x64, write and read on separate clocks
ilb_clock_gate    integrated clock gate of the kit
ilb_clock_mux     functional and scan clock mux
ilb_sync          two flops per bit
ilb_reset_sync    two plain flops
================= ========================================================

3.2 Request pipeline
--------------------

The request path has six core stages, so a request is written into its
transmit FIFO six core cycles after its transfer at the port, one cycle inside
the latency bound of the Interface, section 3.5. The clock gate adds no cycle,
because its enable samples req_valid at the port (section 9.5).

===== ======================================================================
Stage Work
===== ======================================================================
S0    skid buffer of two entries on the ungated branch, so req_ready is a
      flop. The hash is computed from its head on the way into S1.
S1    read of both count macros at req_id, credit check (order-queue room,
      transmit FIFO room, and for a read a free line in the link's buffer),
      link state check
S2    one-cycle count update (section 6.2), wait decision, count macro write
S3    order-queue entry written and appended to its link's list
S4    request carried south to its link
S5    transmit FIFO write, or discard if the link is not up (section 7.2)
===== ======================================================================

Credits are checked in S1 and taken at the end of S2, so a request that
passes S2 never stalls. S1 takes requests in order, so a request that waits in
S1 holds every later one. S1 also takes nothing from S0 while a mask update is
pending, after a core reset until service starts, and for a recovering link
(section 7.3).

3.3 Response path
-----------------

The receive unit decodes each header. It writes each data flit of a read to
the even or odd macro of its link at address {line, beat}, and after the last
flit of a response, or after a write acknowledge, it advances a Gray-coded
count of received responses, which crosses to the core. Lines of a link are
used in circular order. The core allocates them in S1 and the receive unit
follows with its own line pointer, so the two advance in step.

In the core, a link head is eligible once its response has been received and
it is not waiting (section 6). The merge chooses among eligible heads
round-robin and reads both macros of the chosen link for each beat. The data
is registered beside the macros and again at the north edge, and then written
into the output FIFO, whose last entry is the rsp_* output register. The FIFO
holds five beats. At full rate a beat holds its FIFO credit for four cycles, and
the merge issues a beat only against a free credit, so rsp_ready can stall the
channel without losing a beat and without costing a cycle. A read keeps the
merge on its link for all four beats. A line is free again once its fourth
beat has been read. Acknowledge and error beats ride the same pipeline with
zero data and need no macro read. The merge keeps one beat per cycle across
changes of link.

===========
4. Memories
===========

The ten macros are the two count tables and the eight response-buffer halves.
All are two-port kit macros with one write port, one read port and a clock pin
for each.

================== ===== ============== ============= ========== ======================
Macro              Count Wrapper        Write clock   Read clock Contents
================== ===== ============== ============= ========== ======================
fakeregfile_64x64  2     ilb_count_ram  core_clk      core_clk   reads table, writes
                                                                 table, a word per ID
fakeregfile_128x64 8     ilb_line_ram   phy0_clk or   core_clk   even or odd halves of
                                        phy1_clk                 32 lines of one link
================== ===== ============== ============= ========== ======================

Every write stores a whole word, so the per-bit write mask is tied active in
the wrappers. The kit ships Liberty views of these macros at the typical corner
only, so every path through them carries the 10% derate for single-corner
views, and figures that rest on them are estimates. The kit's Verilog models
have the wrong ports, so the testbench has its own model of each macro, with
exactly the LEF's pins.

===============
5. Address hash
===============

ilb_hash computes the link number on the way from S0 into S1, from the two
core copies of the masks in the ring node. The copies change together in one
core cycle (section 8), so a request is never hashed with one old and one new
mask. A request that waits in the skid buffer while an update is pending is
hashed with the new masks.

========================
6. Ordering and tracking
========================

6.1 Why tracking is needed
--------------------------

Each link answers in request order, so two requests of one ID on one link
stay in order without help. Only an ID spread over several links needs the
order queue. This happens whenever one ID uses addresses that hash to
different links, and after a change of hash mask.

6.2 Counts and the update loop
------------------------------

Each word of a count table holds, for one ID, four 8-bit counts of requests
issued on links 0 to 3, in the reads table for reads and in the writes table
for writes. Registers in the tracker hold the matching counts of completed
responses. Outstanding is the difference, and a link holds an ID when the
difference is not zero in either table. Only issue writes the macros, with one
read-modify-write per cycle. Completions update registers, so a full-rate
write stream with a full-rate acknowledge stream needs no second write port.
The counts take bits [31:0] of the 64-bit macro word, and bits [63:32] are
written as zero. The completed counts are 512 registers of 8 bits, one for each
ID, link and kind. Per-ID written flags, cleared by reset, make a word read as
zero until its first write, so no clearing pass is needed after reset.

In S2 the tracker compares req_id with the update that it wrote in the
previous cycle, which is the only write that the S1 read can miss, and with
the completion in flight, forwards them over the words read in S1, checks the hashed link against the links that hold the ID,
and increments the count of the hashed link. If any other link holds the ID,
the new entry is marked waiting on its predecessor, which the predecessor
table gives as the order-queue position of the ID's youngest request.

6.3 Completion and wake-up
--------------------------

A request completes when the merge reads its last beat from the macros, or
reads out its acknowledge or error beat. That one event increments the
completion register, is forwarded in S2 as a completion in flight, and wakes
the waiters, all in the same cycle. A waiting entry is woken by a broadcast
that also reaches the entry being written in that cycle. Wake-up, eligibility
and choice close in one cycle, so an ID that alternates between links still
gets one acknowledge per cycle.

Dependencies always point to older entries and the oldest outstanding entry
never waits, so the merge cannot deadlock.

6.4 Order queue and address order
---------------------------------

An order-queue entry holds the ID, kind, line, predecessor, the next entry of
its link's list, a wait flag and a done flag. Entries are allocated in issue order and retire in order once
complete, so the queue depth bounds the outstanding requests. Each link's
buffer bounds its outstanding reads to 32.

The order queue keeps responses in order but cannot keep requests in order,
so two requests to one address must never be outstanding on different links.
A new pair of masks is therefore loaded only when the pipeline and the order
queue are empty and every link that went down has since reported lnkN_idle,
which also covers a write still held by the adapter of a link that was reset.
The update sequence and its outcomes at the ports are given in the Interface,
section 6.3.

====================
7. Resets and errors
====================

7.1 Synchronization
-------------------

Each reset is synchronized into each domain that it resets, for assertion and
release alike, by ilb_reset_sync. Only the synchronizer outputs drive reset
logic and root-gate enables, so no flop or gate enable sees the asynchronous
pin. The minimum pulse width in the Interface, section 7.1, follows from these
two stages. Every reset forces the root clock gates of each domain that it
reaches open, so gated flops see the reset edges. A core reset therefore also
opens both PHY root gates.

7.2 Effect of each reset inside the block
-----------------------------------------

The internal effect of each reset alone is given below. The outcomes at the
ports are in the Interface, section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Internal effect
   * - core_rst_n
     - Clears all core state. In both PHY domains it resets both sides of
       every transmit FIFO, every receive unit and every pointer that
       crosses, so all links go down. After release, the ring node reloads
       the core copies of the masks, and S1 takes requests once the masks
       are loaded and every link whose PHY is not in reset is up.
   * - phy0_rst_n, phy1_rst_n
     - Resets the packers and the receive units' flit state of the two
       links, but no pointer that the core reads, so the received count
       stays valid. The core sees each link go down when the synchronized
       lnkN_up falls. Responses already received keep their data. Every
       other outstanding request on those links, and every new one hashed to
       them, is answered by an error beat. Requests already past S2 are
       discarded at S5 but stay on the link's list. The packers drop every
       transmit FIFO entry while lnkN_up is low.
   * - ring_rst_n
     - Returns the ring node and the ring registers to their defaults and
       makes an update pending, which the core applies by the drained load of
       section 6.4.

7.3 Link recovery
-----------------

When a PHY reset has ended and the adapter reports lnkN_idle, the link is
recovering. S1 then holds requests for that link, so that steady traffic
cannot keep it from returning. The merge returns the remaining error beats,
the core re-bases its line and response pointers to the values on the PHY
side, and only then is lnkN_up raised and the held requests issued.

7.4 Errors
----------

Entries carry no error flag. While a link is down, its head is answered by an
error beat once every response that the link did deliver has been read out, so
error beats take their turn in the link's list and keep each ID's order. A header of
an unknown kind sets the link's protocol-error flag and is dropped. It makes
no error beat.

=====================
8. Configuration ring
=====================

The ring node takes a word whose hop count is zero and passes the others with
the count decreased, so one layout serves all eight dies. It holds the mask
registers, HASH_UPDATE and the status snapshot of the Interface, section 6.2.

The core copies of the masks change through a four-phase request and
acknowledge handshake. The ring node captures the four mask registers when
an update starts and raises update_wanted, after core reset, ring reset or a
HASH_UPDATE write. The core then stops S1, and raises update_allowed once the
pipeline and order queue are empty and no link awaits lnkN_idle. Both core
copies then take the captured values in one core cycle, which the ring node
also signals as mask_load. The hash reads the core copies directly. Its output
config_loaded is low from core reset until the first load after it, and
holds req_ready low. The status snapshot crosses the other way by the same
kind of handshake.

===============================
9. Micro-architecture decisions
===============================

.. note::

   This section records the choices that the RTL makes within the rules above,
   with the reason for each.

9.1 Stage timing
----------------

The registers of the request path are loaded on these core edges, counted
from the edge of the transfer at the port.

==== ================================================================ ================
Edge Register loaded                                                  Module
==== ================================================================ ================
0    skid buffer (S0)                                                 ilb_ingress
1    S1, with the hashed link                                         ilb_tracker
2    S2, count macros read at the S1 ID                               ilb_tracker
3    S3, count macro write                                            ilb_tracker
4    order-queue entry and link list, S4                              ilb_order_queue
5    S5                                                               miastko_ilb
6    transmit FIFO storage and write pointer                          ilb_link_tx
==== ================================================================ ================

The credit counters for order-queue room, transmit FIFO room and free lines
are registers, so a returned credit is seen one cycle late. S1 advances only
when the counter exceeds what S2 already holds for the same resource.

9.2 Completion and wake-up timing
---------------------------------

In S1 the tracker also takes a snapshot of the completed counts of the S1 ID,
including that cycle's increment. S2 compares the issued counts with both the
snapshot and the snapshot plus one, and the completion forward selects
between them, which keeps the holding check short.

The completion event occurs in the merge cycle that issues the read of a
read's last beat, or issues an acknowledge or error beat. In that cycle the
entry's done flag is set, the link head advances to the entry behind it, and
every link head whose predecessor is the completing entry clears its wait
flag, including a head being loaded from the list or from S3. The event is
also registered once, and in the next cycle that register increments the
completed count, supplies the forward to S2, and broadcasts the wake-up to
every order-queue entry and to the entry being written from S3.

The timing covers every case. A request in S2 in cycle t sees completions up
to t - 2 in its snapshot and t - 1 through the forward. A completion in cycle
t reaches its S3 write at t + 1 and the stored entry after that. A head sees
every completion directly, and a newly loaded head gets both the registered
and the direct wake-up.

Eligibility starts from flops (head valid and wait flags, a registered
received flag per link, the error state), and eligibility, round-robin choice
and the head advance close in one cycle. After the acknowledge of a request on
link 0 issues in cycle c, a waiting request of the same ID on link 1 is chosen
in c + 1. The round-robin pointer is one-hot and moves to the link after the
one chosen for a new response. Entries retire in order, one a cycle.

9.3 Link states and error beats
-------------------------------

Each link has a state machine on the core side of ilb_link_tx, listed below.

======= ====================== =========== ========= ==============================
State   Error beats            S5          S1 holds  Leaves when
======= ====================== =========== ========= ==============================
UP      no                     writes FIFO no        synchronized lnkN_up low, to
                                                     SETTLE
SETTLE  no, received heads     discards    no        after 4 core cycles, to DOWN
        return data
DOWN    for heads not received discards    once the  ready and drained, to RAISE
                                           link is   after the re-base
                                           ready
RAISE   none left              discards    yes       synchronized lnkN_up high, to
                                                     UP, or a new PHY reset, to
                                                     SETTLE
======= ====================== =========== ========= ==============================

The link goes down in the core when the synchronized lnkN_up falls, not when
the core sees the PHY reset pin. The received count can change only up to the
PHY edge at which lnkN_up falls, and the 4 cycles of SETTLE cover the skew of
the two synchronizers and the Gray-to-binary register in the merge.

The link is ready when a PHY register, high while neither reset is in effect,
lnkN_up is low and lnkN_idle is high, reaches the core. It is drained when its
list is empty, S2 to S5 hold no request of the link and the core sees its
transmit FIFO empty.

9.4 Pointer re-basing
---------------------

While a link is down and drained, the core sets its response pointer to the
synchronized received count of the PHY side, and its line allocation pointer
to the PHY side's line pointer, which crosses through a plain two-flop
synchronizer and is read only while the link is down and quiet. The free-line
count is not changed, because every line was freed by the data or error beat
of its read. The core then raises its enable. lnkN_up rises when the
synchronized enable and lnkN_idle are high and the PHY side has seen the
enable low since its last reset, so a short PHY reset cannot raise lnkN_up
again before the core has seen it fall. lnkN_up falls only by reset.

A PHY reset resets the packer, the flit state, lnkN_up, the ready register and
the protocol-error flag, but not the transmit FIFO read pointer, the received
count or the line pointer. A core reset resets all of them. A second PHY
register, high while lnkN_up is low and lnkN_idle is high and reset only by
core reset, tells the core that an adapter is idle even while its PHY is in
reset. Each link's flag that it awaits lnkN_idle is set by core reset and when
the link leaves UP, and is cleared by that register. A mask load needs all four
flags clear. After a core reset, req_ready rises once the masks are loaded and
every link is UP or has its PHY reset asserted, so a link whose PHY stays in
reset delays service only until its adapter raises lnkN_idle.

9.5 Clock-gate enables
----------------------

Each root gate enable is a register on the ungated branch of its own root, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Root
     - Ungated branch
     - Gate enable is high for
   * - core
     - skid buffer and req_ready, core-side synchronizers, core side of the
       ring node, enable register
     - core reset, req_valid at the port, skid buffer not empty, a request in
       S1 to S5, startup, order queue not empty, merge busy (a read in
       progress or a FIFO credit held), a link that needs attention (state
       change pending, SETTLE, RAISE, DOWN and ready, idle seen while awaited,
       requests in flight), a pending mask update
   * - phy0, phy1
     - receive input registers, lnkN_idle input registers, PHY-side
       synchronizers, enable register
     - PHY reset or core reset in that domain, lnkN_rx_valid at the port, a
       flit in the input register, decode busy, transmit FIFO not empty,
       lnkN_tx_valid, packer within a request, a pending change of lnkN_up or
       of the ready and idle registers
   * - ring
     - the whole ring node
     - ring reset only. The gated output drives nothing, because the ring
       node must see every ring_clk edge and runs at 100 MHz.

Because the enable samples the ports, a request or a received flit finds its
gate open without a lost cycle, and a synchronized input costs one cycle,
which a level does not notice. The move from S0 into S1 is qualified by the
core gate enable register, so a request is never taken while S1 sees no edge.
All three gates close within 50 cycles of the last response.

9.6 Register sizes
------------------

The sizes chosen in the RTL are listed below. IW is the order-queue index
width, 7 bits for depths 96 to 128 and 8 bits for 192.

=========================== ==================================================
Item                        Size
=========================== ==================================================
Skid buffer                 2 x 184 bits, ungated
Transmit FIFO               8 x 184 bits per link in the core domain, 4-bit
                            Gray pointers both ways
Output FIFO                 5 beats of 137 bits
Order-queue entry           ID 6, kind 1, line 5, predecessor IW, next IW,
                            wait 1, done 1
Completed counts            2 x 256 x 8 bits
Predecessor table           64 x IW
Line allocation             5-bit pointer and 6-bit free count per link
Response counts             8-bit received (Gray crossing) and 8-bit done per
                            link
=========================== ==================================================

==========
10. Models
==========

Two Murphi models check the ordering protocol before the RTL, at the smallest
size at which requests collide: two IDs, two links and a four-entry order
queue. make model runs them outside CI, with a limit of five minutes each.
Each model also has six variants, each breaking one rule of the design, to
show its checks failing.

10.1 Message model
------------------

The message model follows requests and responses across the links, with two
addresses, two data values, a one-entry transmit FIFO per link, a two-entry
adapter and two lines per link. The hash is a map from address to link, and a
mask change is a drained update that replaces the map with any other. PHY
resets, error beats, the adapter's lnkN_idle and the re-basing of the line
pointers are modelled. The model checks the points below.

* An answer on a link that expects none is an error, and an answer must match
  the ID and kind of the request that it is taken for.
* No response leaves ahead of an older request of its ID.
* Read data comes from a line that holds an answer and equals the last write
  to its address, across mask changes and PHY resets.
* Some step is always enabled, so nothing deadlocks.

Its variants load masks while a link that went down has not reported idle,
issue to a recovering link, never mark an entry waiting, wake no waiting
entry on a completion, take answers while the link is down, and load masks
without draining the order queue.

It leaves out flits, beats, rsp_ready and the output FIFO (a response is one
message and the merge may take any eligible link head), the time an adapter
takes (it performs and answers a request in one step), the clock domains and
synchronizers, core reset and the ring. The received count is reduced to a
received state in each entry, and the tracker to its rule at transaction
level: wait when another link holds the ID, wake when the predecessor
completes.

10.2 Pipeline model
-------------------

The pipeline model steps S1 to S3 cycle by cycle, with the count tables, the
completed counts, the forwards of S2, the predecessor table, the wake-up
broadcast and the credit of the order queue. Counts wrap at 8. It checks that
no response leaves ahead of an older request of its ID, that the oldest
outstanding request is never waiting, and that no state is stuck with every
step leading back to itself.

Its variants count a completion at receive for tracking and at the last beat
for wake-up, or the other way round (DR-1), drop either forward of S2, miss
the entry written by S3 in the wake-up, and return no credit for an entry that
completes and retires in one cycle.

It leaves out the hash and mask updates (a request takes any link), the
transmit FIFO and line credits, S4, S5 and the links (an entry is answered at
any later time in its link's order), beats (the merge reads a response in one
cycle and may take any eligible head or none), resets, error beats and the
per-ID written flags. Counts are shifted after each step so that the completed
counts read zero, and the queue is kept with its head in slot 0. The design
compares counts only by difference, so neither changes an outcome, and both
keep the state space small.

=============
11. Floorplan
=============

11.1 Outline
------------

The outline is a 1.6:1 rectangle, long side north-south, sized to 54%
utilization of the synthesized cells with scan flops plus the macros. The
derivation is given below.

================================= =============================================== ===========
Quantity                          Derivation                                      Value
================================= =============================================== ===========
Scan flops                        18,000 at 0.3645 um2 (SDFHx1)                   6,561 um2
Other cells                       32,000 at about 0.10 um2                        3,200 um2
Response macros                   8 x 8.36 x 33.6 um                              2,247 um2
Count macros                      2 x 8.36 x 28.0 um                              468 um2
Core area at 54%                  (6,561 + 3,200 + 2,247 + 468) / 0.54            23,104 um2
Core outline at 1.6:1             square root of (23,104 / 1.6), rounded          120 x 192 um
Utilization of that outline       12,476 / 23,040                                 54.2%
================================= =============================================== ===========

The 120 x 192 um core is the planning outline until RTL freeze, when the exact
outline is set from the synthesized scan netlist. On the placement grid it is
2,222 sites of 0.054 um by 712 rows of 0.27 um (119.988 x 192.24 um), with
four rows of margin to the die edge. Signals route on M1 to M7.

11.2 Regions
------------

The plan follows the data flow from north to south. Heights are measured from
the south edge of the core and are approximate, except for the macros.

============== ============= ===============================================================
Region         Height (um)   Contents
============== ============= ===============================================================
North band     152 to 192    ingress under the request pins (west half), merge output stage
                             and output FIFO under the response pins (east half), core_clk
                             entry at the center
Upper middle   120 to 152    tracker between the two count macros
Lower middle   89 to 120     order queue and S4, fanning out to the four links
Link slices    0 to 89       four slices of a quarter of the core width each, in link order,
                             link 0 at the west
South band     0 to 20       link port registers, packers and receive units
West side      full height   ring node, ring and scan pins
============== ============= ===============================================================

11.3 Link slice
---------------

Each link's two response macros stand in one column at the east side of its
slice, placed R0 so that both pin edges face west onto one channel. The
channel holds the receive write registers and the merge read registers, so the
macro paths stay a few microns long. The layout of a slice, measured from its
west edge, is as follows.

================ =============== ================================================
Part             x (um)          Purpose
================ =============== ================================================
Logic            0 to 5.6        transmit FIFO storage, packer, receive logic
Channel          5.6 to 17.6     receive write registers, merge read registers
Halo             17.6 to 19.6    pin-side clearance
Macro column     19.6 to 28.0    two macros, abutting
Halo             28.0 to 30.0    tap and grid clearance
================ =============== ================================================

The column runs from 20.0 to 87.2 um. The two macros abut, because a row
between them would be too short for a tap. A slice needs 24.4 um (2 + 8.36 + 2
+ 12), so a 30 um slice leaves 5.6 um for other logic. The row segments west
of each column are 17.6 um wide, above the 14 um under which rows beside a
macro get no taps. Positions are snapped down to the site and row grid.

11.4 Count macros
-----------------

The two count macros are centered at 71% of the core height, at 122.3 to 150.3
um, and face each other across a 24 um tracker at the center of the core. The
west one is placed MY and the east one R0, so both pin edges face the tracker.
Every macro stands on the manufacturing grid in R0 or MY with a 2 um halo.

11.5 Pins
---------

Ports sit on the edge of their interface, spread evenly over the stretch
listed below. North and south pins use M5, and west pins M4.

====== ================================================ ===== ===============
Edge   Ports and stretch                                Pins  Average pitch
====== ================================================ ===== ===============
North  request (185) from the west corner to 2 um west  326   0.31 um request
       of the center, core_clk and core_rst_n within          0.42 um response
       2 um of the center, response (139) from 2 um
       east of the center to the east corner
South  each link (133) over its slice, phy0_clk and     536   0.22 um
       phy0_rst_n within 1 um of the boundary of links
       0 and 1, phy1_clk and phy1_rst_n within 1 um of
       the boundary of links 2 and 3
West   ring (98 with ring_clk and ring_rst_n, 100) in   119   0.96 um ring
       the upper half, scan (19 with scan_clk) in the         4.8 um scan
       lower half
East   none                                             0
====== ================================================ ===== ===============

The south edge is the densest, at about 4.5 M5 tracks (0.048 um) a pin.

============
12. Clocking
============

12.1 Roots and branches
-----------------------

Each of the four roots is an ilb_clock_root. Its scan mux feeds an ungated
branch directly, and a gated branch through one clock gate within about 10 um
of the clock pin. The gate's test enable is scan_en or scan_mode, so it is
open in shift mode. The gated branch carries nearly all registers. The
ungated branch keeps only what must see the first cycle of activity: the skid
buffer, the synchronizers, the receive and lnkN_idle input registers, the gate
enable registers and the ring node (section 9.5). Finer gates on register banks
with enables come from synthesis, below the root gate.

core_clk enters at the north center and its trunk runs south to the transmit
FIFOs and the read ports in the link slices. phy0_clk and phy1_clk enter on
the south edge between their two links and stay within those two slices.

12.2 Macro clock pins
---------------------

The macros need 50 ps of hold at every pin. Their clock pins are hung on the
register tree of their own clock, about 40 ps ahead of the flops that drive
them, which covers most of that hold without delay chains and adds 40 ps to
the macro read paths. Without it each macro input would need about five hold
buffers.

12.3 Insertion and skew
-----------------------

The tree budgets at SS are listed below.

================================= ===================== =========================
Budget                            Limit                 Basis
================================= ===================== =========================
Skew in each domain               80 ps                 target, macro pins
                                                        included
Insertion, each functional clock  350 ps                target
Core insertion estimate           about 310 ps          170 um trunk on M5 with
                                                        large buffers
PHY and ring insertion estimate   about 200 ps          trees within two slices or
                                                        the west side
Port registers                    within 30 ps of the   port budgets count from
                                  domain's mean arrival the mean arrival
Clock slew at register pins       60 ps at typical      ASAP7 sign-off limit
================================= ===================== =========================

The port registers are on the ungated branch, which is short, so that branch is
delayed to the mean arrival of its gated branch. The tree builder balances
gated against free branches coarsely, so this is checked after every tree.

12.4 Hold estimate
------------------

Hold buffers must stay within 8% of the standard-cell area, about 10,400 um2
after the tree, which is 830 um2 or about 14,000 HB1xp67 cells of 0.058 um2.
No hold path crosses domains, because crossings are bounded in setup only and
no chain crosses a domain. The estimate below counts one HB1xp67 as 15 ps at
FF.

================================ ============================== ======= =======
Source                           Allowance                      Buffers Area
================================ ============================== ======= =======
Macro inputs (about 800)         one each, with early clocks    800     46 um2
Scan shift, within each domain   0.3 per flop                   5,400   315 um2
Functional short paths           synchronizers, FIFO storage    1,500   87 um2
Total                                                           7,700   448 um2
================================ ============================== ======= =======

The total is 4.3% of the standard-cell area, against the 8% limit. The report
is made by clock-domain pair, macro paths and scan paths.

=========
13. Power
=========

13.1 Full load
--------------

The full-load estimate, at the typical corner, sizes the grid. The workload
run gives the sign-off figure.

======================= ===================================================== ==========
Part                    Basis                                                 Estimate
======================= ===================================================== ==========
SRAM macros             3 mW each at full rate, ten macros                    30 mW
Clock pins and tree     about 2 fJ per flop and cycle (0.75 fJ in the scan    31 mW
                        flop's clock pin, the same again in the tree), every
                        flop of section 11.1 at core rate
Data paths              flop data and logic under the sustained workload      about 15 mW
Leakage                 35% SLVT at most, about 10 nW per SLVT cell           under 1 mW
Total                                                                         about 77 mW
======================= ===================================================== ==========

13.2 Idle
---------

Idle standard-cell power must be at most 15% of full load. In idle the root
gates are closed and only the ungated branch toggles. The flops on it are
listed below.

========================================= ====== ===========
Ungated flops                             Flops  Clock
========================================= ====== ===========
Skid buffer and req_ready                 369    core_clk
Core-side synchronizers                   170    core_clk
Ring node, core side                      250    core_clk
Receive and lnkN_idle input registers     264    PHY clocks
PHY-side synchronizers and enables        45     PHY clocks
Ring node, ring side                      330    ring_clk
========================================= ====== ===========

About 1,100 flops at core or PHY rate and 330 at ring rate keep toggling, 6.3%
of the flop clock power, or about 2.0 mW. With leakage, idle is about 2.5 mW,
near 5% of the 46 mW of standard cells at full load, against the 15% limit.

13.3 Power grid and IR drop
---------------------------

The grid uses M1 and M2 rails on every row, with M5 straps of 0.12 um and M6
straps of 0.288 um, each every 5.4 um. The M5 straps cross the macros and
connect to their M4 supply bars. The block's supply pins are its M6 straps.

Static IR drop is at most 2% of the supply on each rail, 14 mV at 0.7 V. This
is the block's own share. The drop in the parent grid adds to it and belongs
to the parent's share. The parent connects to the M6 straps at points every 24
um in both directions, 40 on each rail, and the IR check feeds each rail at
exactly those points. At about 110 mA a rail, each point carries under 3 mA.
Integration must connect at least at these points, and the block's signal
routing on M7 must leave them free.

========
14. Scan
========

Scan is inserted after the floorplan and stitched by location after global
placement. There are eight chains, and none crosses a clock domain, because
the four trees are not balanced to each other.

============ ========== ========================
Chain        Domain     Flops (estimate)
============ ========== ========================
scan_in[0-4] core_clk   about 3,300 each
scan_in[5]   phy0_clk   about 550
scan_in[6]   phy1_clk   about 550
scan_in[7]   ring_clk   about 330
============ ========== ========================

The longest chain takes about 33 us to load at scan_clk. A chain never ends on
the first stage of a synchronizer, and the reset synchronizers are not in any
chain. scan_en and scan_mode are buffered as trees. Synthesis uses RVT first,
with LVT and SLVT for repair, and SLVT at most 35% of cells.

===========
15. Budgets
===========

15.1 Sizes
----------

The main sizes are derived below. Cycle counts are in core cycles unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Size
     - Derivation
     - Value
   * - Order queue depth (ORDER_QUEUE_DEPTH)
     - At one request per cycle, the queue holds each request for its whole
       round trip. The bridge's own share of a write's round trip is about 16
       cycles (S1 to S5, the FIFO crossing, three flits, receive, count
       synchronization and merge). 128 entries leave 112 cycles (132 ns) for
       the adapters, links and I/O die. The accepted range after trial
       synthesis is 96 to 192, which leaves 80 to 176 cycles.
     - 128
   * - Reads in flight
     - At one beat per cycle a read leaves every four cycles, so 128 entries
       cover a 512-cycle (602 ns) read round trip. The line buffers cover the
       same time, as below.
     - 128
   * - Lines per link
     - 128 words of a response macro hold four beats of 64 bits a line. At an
       even spread each link frees a line every 16 cycles, so 32 lines cover
       512 cycles.
     - 32
   * - Transmit FIFO depth
     - The credit loop (S1 to the FIFO write, pointer synchronization into the
       PHY, one flit, pointer synchronization back) is about 12 cycles, so 8
       entries carry 0.67 requests per cycle into one link. An even spread needs
       0.25, and one link's flits carry at most 0.39 writes per cycle. Eight is
       also a power of two for the Gray pointers.
     - 8
   * - Output FIFO depth
     - At full rate a beat holds its credit for four cycles, from its choice
       to its transfer at the port, so five credits let the merge issue a beat
       every cycle.
     - 5
   * - Count width
     - Outstanding requests of one ID on one link never exceed the queue
       depth, at most 192.
     - 8 bits
   * - Link flit rate
     - One flit per PHY cycle per link. A write stream at full rate needs
       2.55 flits per ns, and read data at full rate 1.91 flits per ns, so
       full rate needs the hash to spread writes over at least three links
       and reads over at least two.
     - 1 flit per ns

The order queue, its lists and its head muxes are about a third of the cells,
so ORDER_QUEUE_DEPTH is set within its range after the first synthesis to come
nearest 50,000 instances.

15.2 Timing
-----------

Budgets are taken at SS (0.63 V, 100 C). The available time of a path is the
period less 3% uncertainty and any external delay, divided by 1.05 for the 5%
OCV derate on the path. Macro delays carry a further 10% for their typical-only
views. Clock-to-output of a scan flop at SS is about 90 ps. Synthesis uses RVT
first, with LVT and SLVT for repair, and SLVT at most 35% of cells.

.. list-table::
   :header-rows: 1
   :widths: 40 38 11 11

   * - Path
     - Estimate
     - Available
     - Margin
   * - Count macro read data to forward mux, increment, holding check, flop
     - 240 ps macro (derated) + 300 ps logic = 540 ps
     - 1087 ps
     - 547 ps
   * - Wake broadcast to 128 entries, eligibility, round-robin
     - 350 ps
     - 1087 ps
     - 737 ps
   * - Response line register to north output stage, up to 200 um
     - 175 ps wire + 60 ps mux = 235 ps
     - 1087 ps
     - 852 ps
   * - Response macro read data to register in the channel
     - 240 ps + 30 ps wire = 270 ps
     - 1087 ps
     - 817 ps
   * - Request input (470 ps outside) to S0 flop
     - 100 ps wire + 20 ps setup = 120 ps
     - 639 ps
     - 519 ps
   * - Response output stage to pin (470 ps outside)
     - 90 ps + 50 ps FIFO mux and wire = 140 ps
     - 639 ps
     - 499 ps
   * - Link input (500 ps outside) to port register
     - 80 ps wire + 20 ps setup = 100 ps
     - 448 ps
     - 348 ps
   * - Link output register to pin (500 ps outside)
     - 90 ps + 30 ps wire = 120 ps
     - 448 ps
     - 328 ps
   * - Receive write register to macro write pins
     - 90 ps + 20 ps wire + 50 ps setup + 40 ps early clock = 200 ps
     - 924 ps
     - 724 ps
   * - Ring ports (5 ns outside)
     - 150 ps
     - 4476 ps
     - 4326 ps

=============================
16. Verification and sign-off
=============================

The specification and a transaction model come before the RTL. The
self-checking testbench is written from the Interface by someone other than
the RTL's author. Its runs are named in the Design Review, and its sustained
workload reports requests and read beats per 1000 core cycles and gives the
activity for power. The block's own scripts measure skew, insertion, hold
buffers by domain pair, SLVT share, idle against full-load power and
utilization, shift every scan chain, and run a four-state simulation in which
no control output is unknown after reset. Figures marked as estimates in this
document rest on the typical-only macro views or on allowances, and are
replaced by measured figures in the run records.
