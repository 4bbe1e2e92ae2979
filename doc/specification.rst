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
per core cycle each way the bridge carries 108.8 Gb/s in each direction at
850 MHz.

The part has two speed grades on one layout: core_clk at 850 MHz
(1.17647 ns) and at 950 MHz (1.05263 ns), where the bridge carries
121.6 Gb/s each way while the hash spreads the traffic over enough links
(section 15.3). The PHY, ring and scan clocks, the modes and the port budgets
in ns are the same at both grades.

The block is one flat level, miastko_ilb, in ASAP7, with ten SRAM macros. It
was planned at about 50,000 placed instances, and section 15.1 gives its size
as built. There are no hardened partitions, so flat timing is the sign-off
timing. The product has eight compute dies with one bridge each, and all
eight use the same layout because a ring node finds its registers by hop
count. The ports, flit formats, registers and the outcome of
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
   * - Protocol-error clear
     - ring to PHY
     - a level one ring_clk cycle long, two flops, taken once on the gated
       branch (section 7.4)
   * - Resets
     - pin to every domain
     - two plain flops per destination domain

The modes are func and shift. scan_mode selects scan_clk at the mux of each
of the four clock roots and is held by case analysis in each mode's
constraints.

Each domain has its own active-low reset. Functional flops use synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Each reset pin
reaches every domain that it resets through two plain flops, which
synchronize both its assertion and its release (section 7). There are nine
such pairs: core_rst_n into the core and both PHY domains, each PHY reset into
its own domain and the core, and ring_rst_n into the ring domain and the core.
In the core the ring reset only blocks mask updates, since before the ring
reset has acted the ring side's update request is unknown at power-up. These
18 flops are the only flops without scan.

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
ilb_clock_root (x3)   core, PHY   scan clock mux and root clock gate
miastko_ilb           all         top level, ring clock root (scan clock mux only)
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
S1 holds every later one, whatever its link. S1 takes nothing from S0 while a
mask update is pending and after a core reset until service starts. A request
for a recovering link waits in S1 (section 7.3), so req_ready can fall for all
traffic during a recovery, not only for the recovering link.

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
mask. A request uses the masks in force when it moves from S0 into S1. A
request that was accepted at the port before an update became pending, but
still waits in the skid buffer when the masks load, therefore uses the new
masks. Correctness does not depend on that boundary, because the masks load
only when nothing is outstanding (section 6.4).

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

S2 forwards exactly two updates over the words read in S1. The first is the
count word that S2 wrote at the previous edge, when it has the same ID and
table, because that write is the only one that the S1 read can miss. The
second is the completion of the current cycle, when it has the same ID, and
counts against the link and kind that it names. Nothing older needs a
forward, because completions update registers and never the macros. S2 then
checks the hashed link against the links that hold the ID and increments the
count of the hashed link.

A new entry waits when any link other than its own holds its ID in either
table. It then waits on its predecessor, which the predecessor table gives as
the order-queue position of the ID's youngest request. That request can be on
any link and can still be in S3. The table is read only when another link
holds the ID, and then the ID's youngest request is still outstanding, so a
stale position is never used and the table needs no clearing.

6.3 Completion and wake-up
--------------------------

A request completes when the merge reads its last beat from the macros, or
reads out its acknowledge or error beat. That one event increments the
completion register, is forwarded in S2 and wakes the waiters, all in the
same cycle (section 9.2). Taking the receipt of a response as the completion
for tracking alone, or for wake-up alone, breaks order or stops the merge.
The pipeline model shows either with two requests of one ID on two links and
no waiting head, once the older response has been received but not yet read
out, because rsp_ready is low or the merge serves another link.

A waiting entry is woken by a broadcast that also reaches the entry being
written in that cycle, and a request that is in S2 in its predecessor's
completion cycle is not marked waiting at all, because of the forward. The
pipeline model loses the wake-up if either is missing. Wake-up, eligibility
and choice close in one cycle, so an ID that alternates between links still
gets one acknowledge per cycle.

Dependencies always point to older entries and the oldest outstanding entry
never waits, so the merge cannot deadlock.

6.4 Order queue and address order
---------------------------------

An order-queue entry holds the ID, kind, line, predecessor, the next entry of
its link's list, a wait flag and a done flag. A request takes its credit for
an entry when it leaves S1, the entry is allocated in S2 and written in S3.
Entries retire in order from the oldest, one a cycle, once they are complete,
and every retired entry returns its credit. The queue depth therefore bounds
the outstanding requests, to 96 at the chosen depth (section 15.1). Each
link's buffer bounds its outstanding reads to 32.

The order queue keeps responses in order but cannot keep requests in order,
so two requests to one address must never be outstanding on different links.
A new pair of masks is therefore loaded only when the pipeline and the order
queue are empty and every link that went down has since reported lnkN_idle,
which also covers a write still held by the adapter of a link that was reset.
A link whose PHY is still in reset does not block the load once its adapter
has reported lnkN_idle. A request that is already in S1 when the update
becomes pending is issued first, even one that S1 holds for a recovering
link, and the load then waits until that link is up and the request has
completed. The update sequence and its outcomes at the ports are given in the
Interface, section 6.3.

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
       the core copies of the masks once every adapter has reported
       lnkN_idle, including the adapter of a link whose PHY is still in
       reset. S1 takes requests once the masks are loaded and every link
       whose PHY is not in reset is up.
   * - phy0_rst_n, phy1_rst_n
     - Resets the packers and the receive units' flit state of the two
       links, but no pointer that the core reads, so the received count
       stays valid. The core sees each link go down when the synchronized
       lnkN_up falls. Responses already received keep their data. Every
       other outstanding request on those links, and every new one hashed to
       them, is answered by an error beat. Requests already past S2 are
       discarded at S5 but stay on the link's list. The packers drop every
       transmit FIFO entry while lnkN_up is low, and the receive units drop
       every flit, which is never counted.
   * - ring_rst_n
     - Returns the ring node and the ring registers to their defaults and
       makes an update pending, which the core applies by the drained load of
       section 6.4.

7.3 Link recovery
-----------------

When a PHY reset has ended and the adapter reports lnkN_idle, the link is
recovering. A request hashed to the link leaves S1 for an error beat from the
time the link goes down until the core sees the recovery start. From then
until lnkN_up is high, S1 holds it, so that steady traffic cannot keep the
link from returning. Because S1 is in order, every request behind a held one
waits too, whatever its link. The merge returns the remaining error beats,
whose reads free their lines, and the core re-bases its line and response
pointers to the values on the PHY side. Only then is lnkN_up raised and the
held requests issued. A read taken before the re-base would be given a line
that the receive unit never writes, which the message model shows.

7.4 Errors
----------

Entries carry no error flag. While a link is down, its head is answered by an
error beat once every response that the link did deliver has been read out, so
error beats take their turn in the link's list and keep each ID's order.
Requests hashed to a down link are tracked like any other. They are counted,
get an entry on that link's list and a predecessor, and a read takes a line,
which its error beat frees. S5 discards them, so they take no transmit FIFO
entry. A header of an unknown kind sets the link's protocol-error flag and is
dropped. It makes no error beat.

A write to ERROR_CLEAR loads one register per link in the ring node,
error_clear, with the word's bit for that link. The register is high for
exactly the ring_clk cycle after the node takes the word, and the ring reset
clears it. In each receive unit, an ilb_sync on the ungated branch of the PHY
root brings the level across, and a register on the gated branch,
clear_taken, follows the synchronized level at every edge. The flag is
cleared at the edge at which the synchronized level is high and clear_taken
is low, unless a header of an unknown kind is decoded at that edge, which
sets it. Because the two differ only while a clear or its end is not yet
taken, their difference is a term of the receive unit's attention, and the
root gate opens for the edge that takes it. The level is caught if it lasts
two phyP_clk cycles. It is synchronized at the second or third phyP_clk edge
after the ring_clk edge, the enable register opens the gate one edge later,
and the flag is cleared at the edge after that, so at most 5 phyP_clk cycles
after the ring edge. The flag reaches the core through the existing
synchronizer, and the status snapshot through its handshake, as the
Interface, section 6.4, sets out. The crossing is bounded like the others, by
the faster period of the two clocks in setup, with its hold check removed.

=====================
8. Configuration ring
=====================

The ring node takes a word whose hop count is zero and passes the others with
the count decreased, so one layout serves all eight dies. It holds the mask
registers, HASH_UPDATE, ERROR_CLEAR and the status snapshot of the Interface,
section 6.2.

The core copies of the masks change through a four-phase request and
acknowledge handshake. The ring node captures the four mask registers when
an update starts and raises update_wanted, after core reset, ring reset or a
HASH_UPDATE write. The core then stops S1, and raises update_allowed once the
pipeline and order queue are empty and no link awaits lnkN_idle. Both core
copies then take the captured values in one core cycle, which the ring node
also signals as mask_load. The hash reads the core copies directly. Its output
config_loaded is low from core reset until the first load after it, and
holds req_ready low. No update is taken while the ring reset, synchronized
into the core, is asserted.

After a core reset the core takes only a request that it has seen rise after
the reset. A flag, cleared by core reset and set once the core sees the
request low, crosses to the ring node. While the ring node sees that flag
low, it starts no update and withdraws a request that the core has not
acknowledged, and the pending update then starts again from the mask
registers. A core reset therefore applies the values that the mask
registers hold when its update starts, after core_rst_n has risen, whatever
update was pending when it came.

The status snapshot crosses the other way by the same kind of handshake. Its
acknowledge is reset by the ring reset, and its request follows the
synchronized acknowledge alone, so the handshake keeps running through a core
reset and the snapshot shows the core's reset values.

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
when the counter exceeds what S2 already holds for the same resource. An
entry's done flag is set at the end of its completion cycle, and the entry
retires in the next cycle at the earliest. Its order-queue credit, and for a
read its line, are therefore seen by S1 two cycles after the completion
cycle. A transmit FIFO place returns when the packer's read pointer reaches
the core through its synchronizer.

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
DOWN    for heads not received discards    once the  ready and drained, with the
                                           link is   enable low and not refused,
                                           ready     to RAISE after the re-base
RAISE   none left              discards    yes       synchronized lnkN_up high, to
                                                     UP, or a new PHY reset or a
                                                     refusal, to SETTLE
======= ====================== =========== ========= ==============================

The link goes down in the core when the synchronized lnkN_up falls, not when
the core sees the PHY reset pin. The received count can change only up to the
PHY edge at which lnkN_up falls, and the 4 cycles of SETTLE cover the skew of
the two synchronizers and the Gray-to-binary register in the merge.

The link is ready when a PHY register, high while neither reset is in effect,
lnkN_up is low and lnkN_idle was high at the last phyP_clk edge with lnkN_up
also low there, reaches the core. It is drained when its
list is empty, S2 to S5 hold no request of the link and the core sees its
transmit FIFO empty.

The boundaries of the error beats and the hold follow from these registers.
lnkN_up falls, and the receive unit stops counting, at the phyP_clk edge at
which the synchronized reset acts. A response counts only if its last flit
was taken at least two phyP_clk edges before that one, because the reset
also clears the registers that would record a flit taken at the edge just
before. The core enters SETTLE 2 to 3 core cycles after lnkN_up falls and
DOWN 4 cycles later. The ready register rises at the third phyP_clk edge
after the reset pin rises, or at the second edge after lnkN_idle rises,
whichever comes later, and reaches the core 1 to 2 core cycles after that.
S1 holds from the next core edge, provided that the link is in DOWN.

9.4 Pointer re-basing
---------------------

While a link is down and drained, the core sets its response pointer to the
synchronized received count of the PHY side, and its line allocation pointer
to the PHY side's line pointer, which crosses through a plain two-flop
synchronizer and is read only while the link is down and quiet. The free-line
count is not changed, because every line was freed by the data or error beat
of its read. The core then raises its enable and holds it until the PHY side
answers. lnkN_up rises when the synchronized enable and lnkN_idle are high and
the PHY side has seen the enable low since its last reset. A PHY side that
leaves a reset with the enable high refuses it, by a register that crosses to
the core. The core drops the enable on the refusal and raises it again only
once the refusal has fallen and the link is ready and drained. A ready
register that still shows its value from before a PHY reset can raise the
enable after the core has stopped seeing that reset, and the core then waits
in RAISE for lnkN_up or the refusal. An enable raised before the core's copy
of a PHY reset falls reaches the PHY side before the PHY's own copy of that
reset ends, for every pulse of 4.71 ns or more at both speed grades, so the
PHY side refuses it. lnkN_up therefore rises only while the core is in RAISE,
and the core never returns error beats for a link whose lnkN_up is high
outside a reset. lnkN_up falls only by reset.

A PHY reset resets the packer, the flit state, lnkN_up, the ready and refusal
registers and the protocol-error flag, but not the transmit FIFO read pointer, the received
count or the line pointer. A core reset resets all of them. A second PHY
register, high while lnkN_up is low and lnkN_idle was high at the last edge,
with lnkN_up also low there, and reset only by core reset, tells the core that an adapter is idle even while its PHY is in
reset. Each link's flag that it awaits lnkN_idle is set by core reset and when
the link leaves UP, and is cleared by that register. A mask load needs all four
flags clear. After a core reset, req_ready rises once the masks are loaded and
every link is UP or has its PHY reset asserted, so a link whose PHY stays in
reset delays service only until its adapter raises lnkN_idle.

9.5 Clock-gate enables
----------------------

Each root gate enable is a register on the ungated branch of its own root, as
listed below. The ring root has no gate (section 12.1).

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
       requests in flight, a refused enable still held), a pending mask update
   * - phy0, phy1
     - receive input registers, lnkN_idle input registers, the lnkN_up
       registers beside them, PHY-side synchronizers, enable register
     - PHY reset or core reset in that domain, lnkN_rx_valid at the port, a
       flit in the input register, decode busy, transmit FIFO not empty,
       lnkN_tx_valid, packer within a request, a pending change of lnkN_up or
       of the ready, idle and refusal registers, a protocol-error clear or its end not
       yet taken
   * - ring
     - the whole ring node, which must see every ring word
     - no gate

Because the enable samples the ports, a request or a received flit finds its
gate open without a lost cycle, and a synchronized input costs one cycle,
which a level does not notice. The move from S0 into S1 is qualified by the
core gate enable register, so a request is never taken while S1 sees no edge.
All three gates close within 50 cycles of the last response.

9.6 Register sizes
------------------

The sizes chosen in the RTL are listed below. IW is the order-queue index
width, 7 bits at the chosen depth of 96 (8 bits only above 128).

=========================== ==================================================
Item                        Size
=========================== ==================================================
Skid buffer                 2 x 184 bits, ungated
Transmit FIFO               8 x 184 bits per link in the core domain, 4-bit
                            Gray pointers both ways
Output FIFO                 5 beats of 137 bits
Order-queue entry           ID 6, kind 1, line 5, predecessor IW, next IW,
                            wait 1, done 1 (28 bits), 96 entries
Order-queue counts          8-bit occupancy and 8-bit free count
Completed counts            2 x 256 x 8 bits
Predecessor table           64 x IW
Line allocation             5-bit pointer and 6-bit free count per link
Response counts             8-bit received (Gray crossing) and 8-bit done per
                            link
=========================== ==================================================

==========
10. Models
==========

Two Murphi models check the ordering protocol at the smallest size at which
requests collide: two IDs, two links and a four-entry order queue. make model
runs them outside CI, with a limit of five minutes each, and fails on a
time-out or on a run that does not end with its summary. Each model also has
six variants, each breaking one rule of the design, and every variant fails a
check. The results on 8 threads of the 15-core build machine are listed
below.

============= ========== ============= =============================== ===========
Model         States     Rules fired   Time                            Result
============= ========== ============= =============================== ===========
ilb_messages  35,756,962 161,879,063   116 s, 212 s at a machine load  no error
                                       of 28, 2.5 GB
ilb_pipeline  395,596    2,354,942     4 s                             no error
============= ========== ============= =============================== ===========

The message model keeps only about 1.4 times margin to its limit on a loaded
machine. Holding one request in flight per link instead of two would bring it
to about 12 million states, at the cost of the case with two requests in
flight on one link.

10.1 Message model
------------------

The message model follows requests and responses across the links, with two
addresses and two data values. Each link holds two requests in flight, in its
transmit FIFO and adapter together, and has two response-buffer lines. Three
requests in flight per link did not finish within five minutes. The hash is a
map from address to link, and a mask change is a drained update that
replaces the map with any other. PHY resets, error beats, the adapter's
lnkN_idle and the re-basing of the line pointers are modelled. The model
checks the points below.

* An answer on a link that expects none is an error, and an answer must match
  the ID and kind of the request that it is taken for.
* No response leaves ahead of an older request of its ID.
* Read data comes from a line that holds an answer and equals the last write
  to its address, across mask changes and PHY resets.
* No state is a deadlock. PHY resets and mask updates happen only while some
  step of the design is enabled, so a state in which none is enabled is
  reported.

Its variants load masks while a link that went down has not reported idle,
issue to a recovering link, never mark an entry waiting, wake no waiting
entry on a completion, take answers while the link is down, and load masks
without draining the order queue.

It leaves out the points below.

* Only one link is ever reset, either one and any number of times. The two
  links of one PHY going down together are left to the testbench.
* Flits, beats, rsp_ready and the output FIFO are left out. A response is one
  message, and the merge may take any eligible link head.
* The adapter performs and answers a request in one step.
* Clock domains, synchronizers, core reset and the ring are left out. A ring
  reset is a drained update to any map.
* A request that S1 can issue at once is issued in the same step.
* The received count is a state of each entry, and the tracker is its rule at
  transaction level: wait when another link holds the ID, wake when the
  predecessor completes.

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
per-ID written flags. An entry can retire in its completion cycle, a cycle
earlier than in the RTL. Counts are shifted after each step so that the
completed counts read zero, and the queue is kept with its head in slot 0.
The design compares counts only by difference, so neither changes an
outcome, and both keep the state space small.

10.3 Counterexamples in the testbench
-------------------------------------

The trace with which each variant fails is replayed at the ports by a bench
test of its own, selected by +test and the name in the table below. Each test
sets the adapters' latencies, their answers while a link is down and
rsp_ready so that the events happen in the trace's order, checks that they
did, and leaves the outcome to the reference model, with the directed check
named where the trace needs one. The run +test=counterexamples runs all
twelve in one run, since sign-off allows the bench twelve runs. Each test
also runs alone, as a run named after it with +seed=10. tb/named_runs.txt
lists those twelve runs, and tb/run_named.sh runs them through the bench's
make target and fails unless every one passes. It fails on the list in
tests/cases/bench_named_failing.txt, which plants a fault in one run and
names an unknown test in another. The counterexamples, the tests and the runs
that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 7 41 38

   * - Model
     - Variant
     - Counterexample
     - Bench test and the runs that cover it
   * - ilb_messages
     - 1
     - A write left in a reset link's adapter is performed after the masks
       have moved its address, between a later write and read of it.
     - message_late_write, and the update must be pending while lnk0_idle
       is low. Runs message_late_write and counterexamples.
   * - ilb_messages
     - 2
     - A read issued to a recovering link before the re-base is given a line
       that is never written.
     - message_recovering_read, and a read taken after the hold has started
       must not get an error beat. Runs message_recovering_read and
       counterexamples.
   * - ilb_messages
     - 3
     - Two reads of one ID on two links are not ordered, and the later one
       leaves first.
     - message_two_links. Runs message_two_links and counterexamples.
   * - ilb_messages
     - 4
     - The first of two reads of one ID leaves without waking the second,
       which waits for ever.
     - message_wake. Runs message_wake and counterexamples.
   * - ilb_messages
     - 5
     - An answer sent after its link went down is taken for a request that
       has had its error beat.
     - message_down_answer, and the request must get an error beat. Runs
       message_down_answer and counterexamples.
   * - ilb_messages
     - 6
     - The masks move an address while a write to it is outstanding, and a
       read on the new link returns the old data.
     - message_undrained_load, and the update must be pending while the
       write is outstanding. Runs message_undrained_load and
       counterexamples.
   * - ilb_pipeline
     - 1
     - A read received behind a waiting head no longer holds its link, so a
       later read of its ID overtakes it.
     - pipeline_receive_tracking. Runs pipeline_receive_tracking and
       counterexamples.
   * - ilb_pipeline
     - 2
     - A read's receipt wakes its waiters while the next read of its ID is in
       S2, and that read then waits for ever.
     - pipeline_receive_wake, swept across the receipt with the completion
       held back by a full output FIFO. Runs pipeline_receive_wake and
       counterexamples.
   * - ilb_pipeline
     - 3
     - A request reads the count table in the cycle in which its
       predecessor writes it, and without that forward does not wait.
     - pipeline_last_update. Runs pipeline_last_update and
       counterexamples.
   * - ilb_pipeline
     - 4
     - A request in S2 during its predecessor's completion waits without the
       completion forward, and is never woken.
     - pipeline_completion_forward, taken 6 cycles before the predecessor's
       last beat leaves. Runs pipeline_completion_forward and
       counterexamples.
   * - ilb_pipeline
     - 5
     - The completion's wake-up misses the entry that S3 writes in that
       cycle, which waits for ever.
     - pipeline_s3_wake, taken 7 cycles before the predecessor's last beat
       leaves. Runs pipeline_s3_wake and counterexamples.
   * - ilb_pipeline
     - 6
     - Entries that complete and retire in one cycle return no credit, and
       the order queue runs out of credits.
     - pipeline_retire_credit, and the queue must take its 96 entries again
       after draining. Runs pipeline_retire_credit and counterexamples.

The cycle counts of variants 4 and 5 follow from section 9.1 and the
completion path. A request taken at edge a is in S2 from edge a + 2, and a
completion in merge cycle c is forwarded from edge c + 1 and its last beat
leaves at edge c + 5 with rsp_ready high. The tests measure the distance in
each trial and fail unless the sweep met it.

Ten of the tests are seen to fail with the fault of their variant planted.
The bench forces the signal that the variant breaks when the run has
+fault=NAME. tests/cases/bench_faults.txt lists those runs with the failure
that each must print, and tb/run_faults.sh runs them through the bench's make
target and fails unless each fails so. The faults of pipeline variants 1 and 2 move the
completion event to the receipt of the response, which no forced signal
reproduces without changing the RTL, so those two tests are not shown
failing. The forces, like the index check of section 15.1, reach inside the
design, so they are compiled only into the project's own bench runs and not
into the sign-off bench.

=============
11. Floorplan
=============

11.1 Outline
------------

The outline is a 1.6:1 rectangle, long side north-south, sized at RTL freeze
to 54% utilization of the synthesized cells, counted with scan flops, plus the
macros. The derivation is given below, with the areas that the floorplan
script of run p2 measured on the netlist at ORDER_QUEUE_DEPTH 96.

================================= =============================================== ===============
Quantity                          Derivation                                      Value
================================= =============================================== ===============
Standard cells with scan flops    synthesized netlist, 18,412 flops counted as    10,561.0 um2
                                  SDFH scan flops
Response macros                   8 x 8.36 x 33.6 um                              2,247.2 um2
Count macros                      2 x 8.36 x 28.0 um                              468.2 um2
Core area at 54%                  (10,561.0 + 2,715.3) / 0.54                     24,586 um2
Core outline at 1.6:1             square root of (24,586 / 1.6)                   123.960 x
                                                                                  198.336 um
Core on the placement grid        2,297 sites of 0.054 um by 735 rows of 0.27 um  124.038 x
                                                                                  198.450 um
Utilization of that core          13,276.3 / 24,615.3                             53.9%
================================= =============================================== ===============

The die is 126.198 x 200.610 um, with four rows (1.08 um) of margin on every
side. Signals route on M1 to M7. The planning outline of 120 x 192 um, sized
from estimates, was too small for the synthesized netlist. Placement reached
62.6% on it at depth 128 (run p1), and at depth 96 it would have started at
57% (run s1).

11.2 Regions
------------

The plan follows the data flow from north to south. Heights are measured from
the south edge of the core and are approximate, except for the macros.

============== ============= ===============================================================
Region         Height (um)   Contents
============== ============= ===============================================================
North band     157 to 198    ingress under the request pins (west half), merge output stage
                             and output FIFO under the response pins (east half), core_clk
                             entry at the center
Upper middle   124 to 157    tracker between the two count macros
Lower middle   88 to 124     order queue and S4, fanning out to the four links
Link slices    0 to 88       four slices of a quarter of the core width each, in link order,
                             link 0 at the west
South band     0 to 20       link port registers, packers and receive units
West side      full height   ring node, ring and scan pins
============== ============= ===============================================================

The table is the plan. The macros and pins stand where it puts them, but no
region binds the standard cells, so the placer sets each unit where its nets
are shortest, and the plan's regions were sized from the planning estimates
rather than the synthesized netlist. The table below gives where the placer
put each unit on layout r5, which releases 1.1 and 1.2 keep, as ``make
unit-placement`` measures it on the routed DEF. The spans hold 80% of a
unit's cells (10th to 90th percentile), in um from the core's south-west
corner, and the area is that of its standard cells and macros.

============== ======= ========== ============= ============= ====================
Unit           Cells   Area (um2) x span        y span        Planned height (um)
============== ======= ========== ============= ============= ====================
Ingress        1,786   255        9 to 41       118 to 133    157 to 198, west
Tracker        16,295  3,896      11 to 69      108 to 186    124 to 157, centre
Order queue    13,272  2,398      87 to 118     103 to 186    88 to 124
S4 and S5      786     173        11 to 49      83 to 98      88 to 124
Merge          4,667   870        48 to 98      45 to 110     157 to 198, east
Ring node      2,434   393        1 to 19       98 to 130     full height, west
============== ======= ========== ============= ============= ====================

The ingress lies about a third of the core's height below the request pins
that it captures because it has more pins at the tracker's side than at the
pins' side. Its 186 port pins are at 199 um, but its nets reach 218 tracker
pins (S1, which takes the head and its hashed link) at a mean height of
118 um and 85 ring node pins (the hash masks) at 121 um, so its cells settle
at 126 um.
The tracker holds the count tables and the completed counts of every ID, 16,295
cells, where the plan's 24 um channel between the count macros holds about
800 um2. It therefore fills the north-west above and around the count
macros, and the order queue, the second largest unit, takes the east half
from the order queue's planned band up to the response pins. The merge lies
between its 991 tracker pins and 692 order queue pins and the links, not
under the response pins, which it reaches through 139 nets. The transmit
logic of links 0 and 1 lies in two rows across slices 0 and 1, link 0's to
the south, and that of links 3 and 2 likewise across slices 2 and 3. Each
link's receive logic lies at its own pins.

Timing, routing and the drop were met with these places, so the frozen
releases keep them. A layout that is not an ECO should take the places above
as its plan. Binding the ingress under the request pins with a region would
shorten its 186 port nets but lengthen its 303 nets to S1 and the hash
masks.

11.3 Link slice
---------------

Each link's two response macros stand in one column at the east side of its
slice, placed R0 so that both pin edges face west onto one channel. The
channel holds the receive write registers and the merge read registers, so the
macro paths stay a few microns long. A slice is a quarter of the core width,
31.01 um. Its layout, measured from its west edge, is as follows.

================ =============== ================================================
Part             x (um)          Purpose
================ =============== ================================================
Logic            0 to 6.6        transmit FIFO storage, packer, receive logic
Channel          6.6 to 18.6     receive write registers, merge read registers
Halo             18.6 to 20.6    pin-side clearance
Macro column     20.6 to 29.0    two macros, abutting
Halo             29.0 to 31.0    tap and grid clearance
================ =============== ================================================

The column runs from 19.94 to 87.14 um above the south edge of the core. The
two macros abut, because a row between them would be too short for a tap. A
slice needs 24.4 um (2 + 8.36 + 2 + 12), so a 31 um slice leaves 6.6 um for
other logic. The row segments west of each column are 18.6 um wide, above the
14 um under which rows beside a macro get no taps.

11.4 Count macros
-----------------

The two count macros are centered near 71% of the core height, at 126.60 to
154.60 um, and face each other across a 24 um tracker at the center of the
core. The west one is placed MY and the east one R0, so both pin edges face
the tracker.

Every macro stands on the manufacturing grid in R0 or MY with a 2 um halo.
The macro pins are on M4 along the pin edge. The y of each macro's origin is
snapped down to a multiple of the M4 pitch (0.048 um), which puts its pin
centers on the M4 tracks, and its pin edge is snapped onto an M5 track, from
which the router reaches the pins. Off the M4 tracks the router found 1,458 macro pins
without access, and one column half an M5 pitch off its tracks ended with 306
router violations (runs p1 and r1).

11.5 Pins
---------

Ports sit on the edge of their interface, spread evenly over the stretch
listed below. North and south pins use M5, and west pins M4.

====== ================================================ ===== ===============
Edge   Ports and stretch                                Pins  Average pitch
====== ================================================ ===== ===============
North  request (185) from the west corner to 2 um west  326   0.32 um request
       of the center, core_clk and core_rst_n within          0.43 um response
       2 um of the center, response (139) from 2 um
       east of the center to the east corner
South  each link (133) over its slice, phy0_clk and     536   0.23 um
       phy0_rst_n within 1 um of the boundary of links
       0 and 1, phy1_clk and phy1_rst_n within 1 um of
       the boundary of links 2 and 3
West   ring (98, and ring_clk and ring_rst_n) in the    119   0.99 um ring
       upper half, scan (16, and scan_clk, scan_mode          5.0 um scan
       and scan_en) in the lower half
East   none                                             0
====== ================================================ ===== ===============

The south edge is the densest, at about 4.7 M5 tracks (0.048 um) a pin.

============
12. Clocking
============

12.1 Roots and branches
-----------------------

The core, phy0 and phy1 roots are each an ilb_clock_root. Its scan mux feeds
an ungated branch directly, and a gated branch through one clock gate within
about 10 um of the clock pin. The gate's test enable is scan_en or scan_mode,
so it is open in shift and capture. The gated branch carries nearly all
registers. The ungated branch keeps only what must see the first cycle of
activity: the skid buffer, the synchronizers, the receive and lnkN_idle input
registers and the gate enable registers (section 9.5).

The ring root is the scan clock mux alone. The whole ring node must see every
ring word, one a ring_clk cycle, so a gate on that root would have nothing to
clock.

Finer gates on register banks with enables come from synthesis, below the
root gates, 3,204 of them at depth 96 (run s1). Synthesis ties their test
enable low. Scan insertion connects each of them to the root gates' test
enable, so that shift clocks every flop behind a closed gate.

core_clk enters at the north center and its trunk runs south to the transmit
FIFOs and the read ports in the link slices. phy0_clk and phy1_clk enter on
the south edge between their two links and stay within those two slices.

12.2 Macro clock pins
---------------------

The macros need 50 ps of hold at every pin. Each macro clock pin gets a
buffer of its own beside the pin, fed from the net of its clock's register
tree that brings the pin's edge 40 ps ahead of the mean arrival at the
registers that drive the macro. The tap, out of up to eight tree nets, and
the buffer size are tuned after the tree and again after setup repair. The lead covers most of the hold
without delay chains and adds 40 ps to the macro read paths, and the short
wire to the heavy clock pin keeps it at every corner. Without it each macro
input would need about five hold buffers. In run r2 the core macro clock pins
arrive at 273.0 to 292.6 ps at SS, against 323.0 ps at the mean register. On
layout r6 the core macro pins lead by 32.5 to 41.4 ps and the phy1 write
ports by 44.2 to 49.3 ps, but the phy0 write ports by only 16.3 to 24.0 ps:
the phy0 registers see their edge at about 200 ps, and no tree net brings a
phy0 macro's pin its edge before about 176 ps. Hold at every macro pin is met
at every corner.

12.3 Insertion and skew
-----------------------

The tree budgets at SS are listed below, with the figures of runs r5 and r6
after extraction.

.. list-table::
   :header-rows: 1
   :widths: 26 18 30 26

   * - Budget
     - Limit
     - Basis
     - Runs r5 and r6
   * - Skew in each domain
     - 80 ps
     - target, macro pins included
     - r5: core 66.2, phy0 49.7, phy1 36.8, ring 4.7 ps. r6: core 77.7,
       phy0 31.0, phy1 57.4, ring 5.7 ps
   * - Insertion, each functional clock
     - 350 ps
     - target
     - r5: core 320.3, phy0 220.1, phy1 208.7, ring 212.6 ps. r6: core
       344.6, phy0 201.5, phy1 228.0, ring 190.4 ps
   * - Core insertion estimate
     - about 310 ps
     - 180 um trunk on M5 with large buffers
     - 320.3 and 344.6 ps
   * - PHY and ring insertion estimate
     - about 200 ps
     - trees within two slices or the west side
     - 208.7 to 220.1 and 190.4 to 228.0 ps
   * - Port registers
     - within 30 ps of the domain's mean arrival
     - port budgets count from the mean arrival
     - \-
   * - Clock slew at register pins
     - 60 ps at typical
     - ASAP7 sign-off limit
     - \-

Core insertion is set by the path from the core_clk pin at the north center
to the farthest registers, in the south corners of links 0 and 3, about 260
um of Manhattan distance. The root gate stands within 10 um of the pin, on
that path. Moving it toward the center of its loads would not shorten the
path, since the clock still comes from the pin, and it would put a longer
ungated trunk ahead of the skid buffer at the north edge, so the gate stays
beside the pin. Runs r2, r4, r5 and r6 read 345.1, 326.2, 320.3 and
344.6 ps. On r6 the latest core registers are the spare beat registers of
the merge, behind one clock gate, 28.6 ps after the mean of 316.0 ps, and
the mean itself is within 8 ps of release 1.2's 308.1 ps. The port
registers are on the
ungated branch, which is short, so that branch is delayed to the mean arrival
of its gated branch. The tree builder balances gated against free branches
coarsely, so this is checked after every tree.

The tree builder's result moves with every netlist, and on layout r8's
netlist it left core_clk's mean about 20 ps later than on r7. A step after the tree
therefore brings the mean back to release 1.2's. While the mean at SS, before
repair, is later than 314 ps, the buffers above the first branch of the gated
tree take the SLVT cell of their footprint, one level at a time from the
root, and the delay chain of the ungated branch follows while its latest
register comes after the gated tree's latest. On r8 the step moved five gated
and three ungated buffers, and the routed mean is 307.5 ps at SS, 0.6 ps
earlier than release 1.2's, with the latest register at 321.5 ps.

12.4 Hold estimate
------------------

Hold buffers must stay within 8% of the standard-cell area. At the 11,603 um2
of run r2 that is 928 um2, or about 16,000 HB1xp67 cells of 0.058 um2. No
hold path crosses domains, because crossings are bounded in setup only and no
chain crosses a domain. The estimate below counts in HB1xp67 cells of 15 ps
at FF. The flow does not use the xp cells, and the hold buffers of run r2
average 0.083 um2.

================================ ============================== ======= =======
Source                           Allowance                      Buffers Area
================================ ============================== ======= =======
Macro inputs (about 800)         one each, with early clocks    800     46 um2
Scan shift, within each domain   0.3 per flop                   5,500   319 um2
Functional short paths           synchronizers, FIFO storage    1,500   87 um2
Total                                                           7,800   452 um2
================================ ============================== ======= =======

The estimate is 3.9% of the standard-cell area, against the 8% limit. Run r2
placed 2,863 hold buffers (238.3 um2, 2.05%), 1,581 of them on scan paths and
178 on macro paths. The report is made by clock-domain pair, macro paths and
scan paths.

=========
13. Power
=========

13.1 Full load
--------------

The workload run gives full-load power at the typical corner. The split
below is that of run o5p on layout r5. The macros count at the internal and
leakage power of their typical-only Liberty views, so their figure is an
estimate. Each draws 4.70 to 4.71 mW under the workload, above the 3 mW at
full rate that the requirements give for IR analysis.

======================= ============================================== ==========
Part                    Basis                                          Run o5p
======================= ============================================== ==========
SRAM macros, ten        typical-only Liberty, 4.70 to 4.71 mW each     47.07 mW
Clock tree buffers      644 buffers of the four trees                  7.64 mW
Flops                   18,414, mostly clock-pin power                 5.48 mW
Clock gates             3,207, root and synthesis gates                2.16 mW
Other logic             data paths, repair and hold buffers            2.75 mW
Total                   of which leakage 1.38 mW, 1.29 of it macros    65.11 mW
======================= ============================================== ==========

The standard cells draw 18.04 mW. The plan had estimated 77 mW in all, with
31 mW of clock power, because it counted every flop at core rate. The gates
below the roots hold most registers still for most cycles.

Layout r7 of release 2.1 recovers standard-cell power on the same RTL. Its
standard cells draw 14.39 mW at 950 MHz and 13.06 mW at 850 MHz (runs o19
and o20), against r6's 20.13 and 18.14 mW (runs o13 and o14). Synthesis
keeps 865 clock gates, one for each enable's bank, where the workload's
activity shows that the bank is idle often enough to pay for its gate, in
place of 3,207; the core tree draws its sink clusters around each gate and
its registers. At 950 MHz the tree falls from 8.96 to 5.27 mW and the
synthesis gates from 2.30 to 0.52 mW; the flops' own clock-pin power stays
at 4.85 mW. The run record Layout r7: standard-cell power recovery gives the
split by class, unit and clock, and each attempt.

13.2 Idle
---------

Idle standard-cell power must be at most 15% of full load. In idle the three
root gates are closed, and only the ungated branches and the ring node, which
has no gate, toggle. The flops on them are listed below.

========================================= ====== ===========
Ungated flops                             Flops  Clock
========================================= ====== ===========
Skid buffer and req_ready                 369    core_clk
Core-side synchronizers                   178    core_clk
Ring node, core side                      251    core_clk
Receive, lnkN_idle and lnkN_up registers  272    PHY clocks
PHY-side synchronizers and enables        45     PHY clocks
Ring node, ring side                      375    ring_clk
========================================= ====== ===========

About 1,100 flops at core or PHY rate and 375 at ring rate keep toggling, 6.2%
of the flop clock power, or about 1.9 mW. With leakage, idle is about 2.4 mW.
Run o3p measured 2.08 mW over the idle run's quiet window, 11.5% of the
17.99 mW of standard cells at full load, against the 15% limit.

13.3 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails on every row, M5 straps of 0.12 um, and M6 and
M7 straps of 0.544 um, each every 5.4 um on each net. M6 and M7 join at every
crossing, with cuts 0.078 um apart. Over each macro a grid of its own has M5
straps every 1.08 um, joined to the macro's M4 supply bars and to M6. The
block's supply pins are its M7 straps.

The macro grids have no halo north and south, where the rows keep theirs,
so the grid of each macro in an abutting column reaches the shared edge and
joins every bar and the two core M6 straps that cross the gap, and the core
M5 straps above each count macro reach the first row's rail. Every bar must
carry a via up, and every rail beside a macro must have a via up at least
every two strap pitches (10.8 um), as flow/reports/supply_vias.tcl checks on
the floorplan and on the routed database. With the 2 um halo that layout r5
of release 1.0 had on all four sides, each macro's halo cut the other's grid
and the check found 44 bars and 2 rail stretches without a via, which release
1.1 joined by a metal-only change of r5 (layout r5e). Layout r6 joins them in
the grid itself, and the check finds none on its floorplan and on its routed
database. The M7 straps and the M6-to-M7 vias are the same in both grids.

M7 carries the current north-south and M6 east-west between the feed points,
both at the widest strap the layers allow. With only M5 and M6 straps of 0.12
and 0.288 um, layout r4 dropped 3.78% (run o4p), most of it in the M5 straps,
and the macro bars reached a core strap up to 4 um from where their current
enters. The run record Static IR drop, runs o4p to o5p, gives the analysis.

The block assumes a parent grid whose lowest straps run east-west on M8, the
first layer above the block's signal layers, and join the block's M7 straps
through vias at points every 24 um in both directions, starting 12 um inside
the core corner. The parent's VSS strap runs 1 um north of each VDD strap,
so the VSS points stand 1 um north of the VDD points. That gives 5 columns by
8 rows, 40 points on each rail. The IR check feeds each rail at exactly those
points, each moved onto the nearest M7 strap of its net. The list is
generated from the grid by flow/power_sources.tcl and is part of the
sign-off configuration. At 93 mA a rail, a point carries 2.3 mA on average.
Run o6 had 0.71 to 4.96 mA on a VDD point, the most in the column nearest
the east edge, and 0.56 to 4.70 mA on a VSS point. One row of points carries
up to 20.1 mA of VDD and one column up to 21.5 mA. Integration must connect
at least at these points and size its vias and straps for those currents.

Static IR drop is at most 2% of the supply on each rail, 14 mV at 0.7 V,
counted from the feed points. The bridge is one level, so the whole 2% is
its share. The drop in the compute die's grid, from its bumps to the feed
points, adds to it and belongs to the compute die's own budget. Run o6
measured 1.52% on VSS and 1.47% on VDD on r5, 10.6 and 10.3 mV at link 3's
macro column, whose east side is beyond the last column of feed points, and
run o7e 1.50% and 1.44% on r5e.
The figure is an estimate and pessimistic against the requirement, because
the macros count at 4.7 mW each from their typical-only views, not at 3 mW.

========
14. Scan
========

Scan is inserted after the floorplan and stitched by location after global
placement. Scan insertion swaps every flop but the 18 of the reset
synchronizers for a scan flop, 18,396 in run p2, and gives the clock gates
that synthesis inferred the root gates' test enable (section 12.1). There are
eight chains, and none crosses a clock domain, because the four trees are not
balanced to each other. Each chain runs out from the west edge along the
upper half of its flops and back along the lower half. The chains of run p2
are listed below.

============ ========== ==========================
Chain        Domain     Flops
============ ========== ==========================
scan_in[0-4] core_clk   3,400 each, 3,401 in chain 4
scan_in[5]   phy0_clk   511
scan_in[6]   phy1_clk   511
scan_in[7]   ring_clk   373
============ ========== ==========================

Release 1.2's ECO adds its 16 registers as scan flops to the chains of
their domains, each after the member nearest to it, so on layout r5c chains
5 and 6 hold 517 flops and chain 7 holds 377, and 18,412 flops are on the
chains. The new synchronizer stages are scan flops like the other PHY
synchronizers.

The longest chain takes 34 us to load at scan_clk. A chain never ends on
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
     - Chosen within the accepted range of 96 to 192 after the first
       synthesis, as the depth nearest 50,000 placed instances (below).
     - 96
   * - Write round trip at full rate
     - At one request per cycle, the queue holds each request for its whole
       round trip, so writes keep full rate while a round trip lasts at most
       96 cycles (112.9 ns at 850 MHz, 101.1 ns at 950 MHz). The bridge's own
       share is about 16 cycles (S1 to S5, the FIFO crossing, three flits,
       receive, count synchronization and merge), which leaves 80 cycles for
       the adapters, links and I/O die. Section 15.3 gives that time at each
       speed grade.
     - 96 cycles
   * - Reads in flight
     - At one beat per cycle a read leaves every four cycles, so 96 entries
       keep full rate while a read round trip lasts at most 384 cycles
       (452 ns).
     - 96
   * - Lines per link
     - 128 words of a response macro hold four beats of 64 bits a line. At an
       even spread each link frees a line every 16 cycles, so 32 lines cover
       512 cycles, more than the queue's 384, and the queue sets the read
       limit. One link alone holds at most 32 reads.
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
       depth, 96, and 8 bits hold every depth of the accepted range.
     - 8 bits
   * - Order-queue index width
     - Positions 0 to 95 of the order queue, which never reach 96 although 7
       bits count to 127 (below).
     - 7 bits
   * - Link flit rate
     - One flit per PHY cycle per link at both speed grades. Section 15.3
       gives the flits that full rate needs and the links that carry them.
     - 1 flit per ns

Only the order queue has arrays whose depth is not a power of two. Its
only index counters are allocate_index and retire_index in ilb_order_queue,
and each returns from 95 to 0 (LAST_INDEX is ORDER_QUEUE_DEPTH - 1). Every
other index is a copy of an allocated one. S3 writes the entry at the index
allocated in S2, each list's tail register takes that index, and a list's
second index takes it from S3 or from the next field of an entry, which S3
wrote. The project's bench runs check every index at each edge of the
queue's clock. The write and tail indexes are checked at each entry write,
and the retire index at every edge, because that read has no enable and its
register is reset. Each list's second index is checked while the list's
second entry is valid, because those reads have no enable either but the
register has no reset and its reads are used only then. No run has found an
index of 96 or more. All other arrays are addressed by indexes whose full
range they cover.

The first synthesis, at depths 96, 128 and 192 (run s1), put about 105 cells
and 28 flops on each entry from 96 to 128, and the links, mostly transmit
FIFO storage, hold the most flops at every depth. No depth in the accepted
range reaches 50,000 placed instances. Depth 96 comes nearest, at about
55,300 estimated with taps, port, tree, hold and repair buffers, so
ORDER_QUEUE_DEPTH is 96, the RTL's default. The routed design of run r2 has
60,176 standard cells, 4,368 taps and 10 macros.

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
   * - Wake broadcast to 96 entries, eligibility, round-robin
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

The table above is at 850 MHz. At 950 MHz the core rows have 972 ps and the
request and response rows 525 ps, which leaves 432 ps on the count macro
path, 622 ps on the wake broadcast, 737 ps and 702 ps on the two response
paths, 405 ps on the request input and 385 ps on the response output. The
link, receive and ring rows do not change with the core period.

15.3 Speed grades
-----------------

The PHY clocks run at 1.0 GHz at both grades, so each link carries one flit
per ns in each direction whatever the core period. A write sends a header and
two data flits and gets one acknowledge flit back. A read sends one header
flit and gets a header and eight data flits back for its four beats, which is
2.25 flits per beat. The link time that full rate needs grows with the core
clock, and the order queue, which is counted in cycles, covers less time.

The flits per ns that one write or one read beat per core cycle needs are
given below, with the links that must carry them and the load on each.

================================================ ============ ============
Stream at one event per core cycle               850 MHz      950 MHz
================================================ ============ ============
Writes, request flits per ns                     2.55         2.85
Read beats, response flits per ns                1.91         2.14
Links for full-rate writes                       3 at 85%     3 at 95%
Links for full-rate reads                        2 at 96%     3 at 71%
Writes per cycle that one link carries           0.39         0.35
================================================ ============ ============

The hash must spread writes over at least three links at both grades, and
reads over at least two links at 850 MHz and three at 950 MHz. Two links
carry 2.0 flits per ns, which at 950 MHz is 935 read beats or 701 writes per
1000 cycles. The transmit FIFO carries 0.67 requests per cycle into one link,
more than a link takes at either grade.

The time that the order queue's 96 entries cover at each grade is given
below, with the bridge's own share of a write round trip taken as 16 cycles.

================================================ ============ ============
Order queue at full rate                         850 MHz      950 MHz
================================================ ============ ============
96 entries at one request per cycle              112.9 ns     101.1 ns
Write round trip left outside, 80 cycles         94.1 ns      84.2 ns
Read round trip, 384 cycles                      451.8 ns     404.2 ns
================================================ ============ ============

The FIFO crossing, the flits and the receive unit run on the PHY clocks, so
that part of the bridge's share does not shrink with the core period, and the
time left outside at 950 MHz is a little below 84.2 ns. A write stream over
all four links, with the adapters answering after a fixed turnaround from
the edge that takes a request's last flit to the edge that carries its
acknowledge, kept 1000 requests per 1000 cycles up to a turnaround of 94 ns
at 850 MHz and 83 ns at 950 MHz, and fell to 990 at 95 ns and 84 ns.

Reads spread over exactly two links are limited by the links' 64 lines before
the queue's 96 entries, so two links keep full-rate reads at 850 MHz while a
read round trip lasts at most 256 cycles (301.2 ns).

The rates measured on the RTL at each grade are given below, in events per
1000 core cycles from the first event of a phase to its last. The workload
run spreads its lines over all four links. The two-link bench
(tests/bench/two_link_reads.sv, ``make two-links-950``) streams 32,768
writes and then 8,192 reads of the written lines over links 0 and 1 alone,
with the adapters answering after 8 to 16 PHY cycles, and checks every
response against the transaction model. The three-link figures come from the
same bench over links 0 to 2.

================================================ ============ ============
Run                                              850 MHz      950 MHz
================================================ ============ ============
Workload, requests                               1000         1000
Workload, read beats                             1000         1000
Two links, requests                              784          702
Two links, read beats                            1000         935
Two links, response flits per ns                 1.93         2.00
Three links, requests                            \-           1000
Three links, read beats                          \-           1000
================================================ ============ ============

At 950 MHz both links carried a response flit in every PHY cycle of the read
phase, so the read beats came out at 2.0 of the 2.14 flits per ns that full
rate needs. At 850 MHz each link was busy 96% of the read phase.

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
