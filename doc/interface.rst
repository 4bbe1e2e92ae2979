..
   ===========================================================================
   interface.rst    ports, formats, registers and outcomes at the pins
   ===========================================================================

#####################
miastko_ilb Interface
#####################

miastko_ilb is the interleave bridge between a compute-die mesh stop and four
die-to-die links. It accepts read and write requests on the request channel,
sends each one to the link that an address hash selects, and returns the
responses of every ID on the response channel in the order in which that ID's
requests were accepted. Configuration and status are reached over a register
ring. This document states what is seen at the ports and registers. The design
behind them is described in the miastko_ilb Specification.

===================
1. Clocks and modes
===================

The block has five clock inputs. The functional clocks are asynchronous to
each other, and clocks keep running while any reset is asserted.

======== ========= ========================================= =======
Clock    Frequency Source                                    Mode
======== ========= ========================================= =======
core_clk 850 MHz   compute-die fabric PLL                    func
phy0_clk 1.0 GHz   forwarded by the PHY module of links 0, 1 func
phy1_clk 1.0 GHz   forwarded by the PHY module of links 2, 3 func
ring_clk 100 MHz   register ring                             func
scan_clk 100 MHz   tester                                    shift
======== ========= ========================================= =======

The two modes are set by static pins as follows.

===== ========= ======= =========================================================
Mode  scan_mode scan_en Clocking
===== ========= ======= =========================================================
func  0         0       each domain runs on its own functional clock
shift 1         1       scan_clk clocks every flop, through a mux at each root
===== ========= ======= =========================================================

scan_mode may change only while all four resets are asserted.

========
2. Ports
========

Every port name starts with the prefix of its interface. The module header
lists the ports in the order of the tables below. The top has one parameter,
ORDER_QUEUE_DEPTH, whose range and default are set in the miastko_ilb
Specification, section 15.1. The testbench keeps the default.

2.1 Clocks and resets
---------------------

The resets are asynchronous at the pin and active low. Section 7 gives their
synchronization and effect.

========== === ===== ==========================================================
Port       Dir Width Description
========== === ===== ==========================================================
core_clk   in  1     core clock
phy0_clk   in  1     PHY clock of links 0 and 1
phy1_clk   in  1     PHY clock of links 2 and 3
ring_clk   in  1     register ring clock
scan_clk   in  1     shift clock
core_rst_n in  1     reset of the core domain
phy0_rst_n in  1     reset of the PHY domain of links 0 and 1
phy1_rst_n in  1     reset of the PHY domain of links 2 and 3
ring_rst_n in  1     reset of the ring node and the ring registers
========== === ===== ==========================================================

2.2 Request channel
-------------------

The request channel is clocked by core_clk.

========== === ===== ==========================================================
Port       Dir Width Description
========== === ===== ==========================================================
req_valid  in  1     a request is presented
req_ready  out 1     the bridge takes a request (driven by a flop)
req_addr   in  48    byte address
req_id     in  6     request ID
req_write  in  1     1 for a write, 0 for a read
req_wdata  in  128   write data (not used for a read)
========== === ===== ==========================================================

2.3 Response channel
--------------------

The response channel is clocked by core_clk.

========== === ===== ==========================================================
Port       Dir Width Description
========== === ===== ==========================================================
rsp_valid  out 1     a response beat is presented
rsp_ready  in  1     the mesh stop takes the beat
rsp_data   out 128   read data, zero in any other beat
rsp_id     out 6     ID of the request
rsp_last   out 1     last beat of the response
rsp_write  out 1     kind of the request (1 write, 0 read)
rsp_error  out 1     the response did not come from the link
========== === ===== ==========================================================

2.4 Link channels
-----------------

Each of the four links has the ports below, with N from 0 to 3. Links 0 and 1
are clocked by phy0_clk, and links 2 and 3 by phy1_clk.

============== === ===== ======================================================
Port           Dir Width Description
============== === ===== ======================================================
lnkN_tx_valid  out 1     a request flit is presented
lnkN_tx_ready  in  1     the adapter takes the flit
lnkN_tx_flit   out 64    request flit
lnkN_rx_valid  in  1     a response flit is presented (no ready)
lnkN_rx_flit   in  64    response flit
lnkN_up        out 1     the link is up on both sides (driven by a flop)
lnkN_idle      in  1     the adapter has nothing in flight for this link
============== === ===== ======================================================

2.5 Register ring
-----------------

The ring ports are clocked by ring_clk.

============== === ===== ======================================================
Port           Dir Width Description
============== === ===== ======================================================
ring_in_valid  in  1     a ring word enters
ring_in_data   in  48    ring word
ring_out_valid out 1     a ring word leaves (driven by a flop)
ring_out_data  out 48    ring word (driven by flops)
============== === ===== ======================================================

2.6 Scan
--------

The scan ports serve the shift mode only.

========== === ===== ==========================================================
Port       Dir Width Description
========== === ===== ==========================================================
scan_mode  in  1     static, selects scan_clk at every clock root
scan_en    in  1     shift enable
scan_in    in  8     chain inputs
scan_out   out 8     chain outputs, tied low in the RTL until the chains are
                     stitched
========== === ===== ==========================================================

================
3. Mesh channels
================

3.1 Handshake
-------------

A transfer takes place on a rising edge of core_clk at which valid and ready
are both high. Valid never depends on ready. Once the sender raises valid, it
keeps valid high and the payload unchanged until the transfer. The only
exception is a core reset, which drops rsp_valid (section 7.2). req_ready is
the output of a flop, so it never depends on req_valid in the same cycle, and
the bridge may lower it in any cycle.

3.2 Requests
------------

req_addr is a byte address. A read asks for the 64-byte line addr[47:6] and is
answered by four beats, where beat k holds bytes 16k to 16k + 15 of the line
and beat 0 comes first. A write carries one 128-bit beat, which is written to
beat addr[5:4] of line addr[47:6]. Bits addr[3:0] are passed to the link but
not used by the bridge.

3.3 Responses
-------------

Every accepted request receives exactly one response. The beats of each kind
of response are listed below, and rsp_id always carries the request's ID.

================= ===== ========= =============== ========= =================
Response          Beats rsp_write rsp_last        rsp_error rsp_data
================= ===== ========= =============== ========= =================
Read data         4     0         1 on beat 3     0         beat k of the line
Write acknowledge 1     1         1               0         0
Error             1     kind      1               1         0
================= ===== ========= =============== ========= =================

No beat of another response is placed between the four beats of a read, but
the four beats need not leave in consecutive cycles, because rsp_valid may be
low between them. An error for a write means that the write may or may not
have been performed. An error for a read carries no data.

3.4 Order
---------

For one ID, responses leave in the order in which the requests were accepted,
whichever links they used. Between different IDs the order is free.

3.5 Throughput and latency
--------------------------

The bridge takes one request and returns one response beat per core cycle
while its order queue has room. The queue holds ORDER_QUEUE_DEPTH requests
from the hash stage until their responses enter the output FIFO of five
beats, so writes keep full rate
while their round trip stays within that many core cycles, and reads, which
return four beats each, within four times as many. The links must also
carry the flits. Each carries one flit per ns at both speed grades, so full
rate needs the hash masks to spread writes over at least three links, and
reads over at least two at 850 MHz and three at 950 MHz. The miastko_ilb
Specification, sections 15.1 and 15.3, gives the figures. Without contention,
a request is written into its link's transmit FIFO at most 7 core cycles
after its transfer at the request port.

A request that does not wait in the pipeline (section 8.1 lists what makes a
request wait) is written into the transmit FIFO at the sixth core_clk edge
after its transfer. If its link is up and every earlier flit of the link has
been transferred, the header flit then follows on phyP_clk, the clock of the
link, at the edge given below, where the first phyP_clk edge after that
core_clk edge is edge 1. lnkN_tx_valid rises at that edge.

================================================================ ===========
Response flits on the links of the same PHY                      Header at
================================================================ ===========
A link took a response flit at edge 0, 1 or 2                    edge 3
No link took a response flit at edge 0, 1 or 2                   edge 3 or 4
================================================================ ===========

A link takes a response flit at an edge when its lnkN_rx_valid is high there
while its lnkN_up is high, unless the flit is a protocol-error header
(section 5.2). Edge 4 is the latency of a PHY whose links have been quiet,
because its root clock gate has closed and opens one cycle late. The figures
hold when no phyP_clk edge falls within 0.3 ns after the core_clk edge at the
ports. An edge that close may miss the new write pointer, because of the
difference in insertion delay between the two clocks and the clock-to-output
time of the pointer flop, and the header can then come one edge later.

===============
4. Address hash
===============

The link of a request is chosen from the line address by two masks of 42 bits,
mask0 and mask1, which are held in the ring registers of section 6.2.

.. code-block:: text

   link[b] = XOR over i = 0..41 of (req_addr[6 + i] AND mask_b[i]),  b = 0, 1
   link    = {link[1], link[0]}

With the default masks, link[0] is the parity of the even address bits from 6
to 46, and link[1] the parity of the odd bits from 7 to 47. Address
0x0000_0000_1040, for example, has bits 6 and 12 set, both even, so it goes to
link 0. A given address uses one link for as long as the masks stay unchanged.

================
5. Link channels
================

5.1 Request flits
-----------------

The transmit side follows the rules of section 3.1 on the link's clock, except
that a PHY or core reset drops lnkN_tx_valid together with lnkN_up.
lnkN_tx_valid is low while lnkN_up is low. A link receives its requests in
the order in which they were accepted at the request port. The flits of one
request are the next transfers on the channel, with no flit of another request
between them. A read is one header flit, and a write is a header flit followed
by two data flits, laid out as follows.

=========== ======= ==========================================================
Flit        Bits    Content
=========== ======= ==========================================================
Header      [63:62] kind: 2'b01 read, 2'b10 write
Header      [61:56] request ID
Header      [55:48] zero
Header      [47:0]  req_addr
Write data1 [63:0]  req_wdata[63:0]
Write data2 [63:0]  req_wdata[127:64]
=========== ======= ==========================================================

A reset that takes a link down can stop a request after some of its flits.

5.2 Response flits
------------------

The receive side has no ready. lnkN_rx_valid marks each flit, and the flits of
one response may have idle cycles between them. The adapter answers every
request exactly once, in the order in which the link received them, with the
request's kind. A write is answered by a header flit, and a read by a header
flit followed by eight data flits, numbered 0 to 7, laid out as follows.

=========== ======= ==========================================================
Flit        Bits    Content
=========== ======= ==========================================================
Header      [63:62] kind: 2'b01 read data, 2'b10 write acknowledge
Header      [61:56] request ID
Header      [55:0]  zero
Data 2k     [63:0]  beat k, bits [63:0], k = 0 to 3
Data 2k + 1 [63:0]  beat k, bits [127:64]
=========== ======= ==========================================================

The bridge does not check the ID in a response header. It matches responses
to requests by their order on the link. A header whose kind is 2'b00 or 2'b11
is a protocol error: the flit is dropped and the link's protocol-error flag in
STATUS is set. Any other deviation of the adapter from this section has an
undefined outcome.

5.3 Link state
--------------

lnkN_up is driven by a flop in the link's PHY domain and tells the adapter
that the link is up on both sides. lnkN_idle is high when the adapter holds no
request of that link in flight and the next receive flit will be a header. The
following rules hold for each link.

* While lnkN_up is low, the bridge sends no flit and ignores every received
  flit.
* When lnkN_up falls, the adapter answers or discards every request that it
  has taken, and then raises lnkN_idle. Answers sent while lnkN_up is low are
  ignored.
* lnkN_up rises only while lnkN_idle is high. The adapter keeps lnkN_idle high
  until lnkN_up has risen.
* During a PHY reset the adapter must also raise lnkN_idle once it has
  answered or discarded every request that it has taken, and keep it high
  until lnkN_up rises. After a core reset, req_ready stays low until every
  adapter has done so, including the adapters of a PHY that stays in reset
  (section 7.2).
* lnkN_up is low while the link's PHY reset or core_rst_n is asserted, and
  stays low after the reset until the bridge has issued the link's error
  beats into the output FIFO, where they may still wait for rsp_ready, and
  re-based its pointers (section 7.2).

================
6. Register ring
================

6.1 Ring transfers
------------------

The ring carries at most one 48-bit word per ring_clk cycle and has no
back-pressure. Outside ring reset, every word that enters leaves exactly one
ring_clk cycle later, so ring_out_valid in cycle t + 1 equals ring_in_valid in
cycle t. The word is laid out as follows.

======= =================================================================
Bits    Field
======= =================================================================
[47:45] hop count
[44:43] op: 0 write, 1 read, 2 reply, 3 idle
[42:40] zero
[39:32] register address
[31:0]  data
======= =================================================================

A write or read word with a hop count other than zero leaves with the count
decreased by one. A write or read word with a hop count of zero is taken by
this node and leaves as a reply word (op 2, hop count 0, same address) whose
data is the register's value after the access. An unmapped address replies
with zero. A write to a read-only or unmapped register changes nothing. Reply
and idle words leave unchanged.

6.2 Registers
-------------

The registers are listed below. The default of a read-write register is its
value after ring reset. The default of a status field is its value in the core
after core reset, which the snapshot shows within the refresh time given
below. Every bit not named in the table reads as zero, and writes to it are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 36 14

   * - Address
     - Name
     - Access
     - Bits
     - Content
     - Default
   * - 0x00
     - HASH_MASK0_LO
     - RW
     - [31:0]
     - mask0[31:0]
     - 0x5555_5555
   * - 0x01
     - HASH_MASK0_HI
     - RW
     - [9:0]
     - mask0[41:32]
     - 0x155
   * - 0x02
     - HASH_MASK1_LO
     - RW
     - [31:0]
     - mask1[31:0]
     - 0xAAAA_AAAA
   * - 0x03
     - HASH_MASK1_HI
     - RW
     - [9:0]
     - mask1[41:32]
     - 0x2AA
   * - 0x04
     - HASH_UPDATE
     - RW
     - [0]
     - write 1 to apply the four mask registers, reads 1 while an update is
       pending. A write of 0 has no effect.
     - 1, until the defaults are loaded
   * - 0x08
     - STATUS
     - RO
     - [7:0]
     - order-queue occupancy, the entries allocated and not yet retired,
       0 to ORDER_QUEUE_DEPTH
     - 0
   * - 0x08
     - STATUS
     - RO
     - [11:8]
     - link N up as the core sees it, in bit 8 + N
     - 0, then 1 as each link comes up
   * - 0x08
     - STATUS
     - RO
     - [12]
     - update pending, as the core sees it
     - 1, until the masks are reloaded
   * - 0x08
     - STATUS
     - RO
     - [19:16]
     - protocol-error flag of link N in bit 16 + N
     - 0
   * - 0x09
     - ERROR_CLEAR
     - WO
     - [3:0]
     - write 1 to bit N to clear the protocol-error flag of link N
       (section 6.4), reads as zero
     - 0
   * - 0x10 + N
     - LINK_REQUESTSN
     - RO
     - [31:0]
     - requests issued to link N since core reset, wrapping
     - 0

A write of 1 to HASH_UPDATE is ignored while an update is pending. Mask
registers written while an update is pending take effect at the next update.
A core reset also makes an update pending, so HASH_UPDATE and STATUS[12]
read 1 after it until the masks are reloaded.

A request is issued to link N when it leaves the hash stage for that link.
LINK_REQUESTS therefore counts the requests answered by an error beat because
the link was down, and counts a request held for a recovering link when it is
released. STATUS and LINK_REQUESTS are a snapshot from the core domain,
refreshed continuously and at most 16 ring_clk cycles old. The snapshot has
no reset, so both read as undefined values until the first refresh after the
first core reset. A ring reset leaves them as they are. A protocol-error flag
is cleared by its link's PHY reset, by core reset and by a write of 1 to its
bit of ERROR_CLEAR (section 6.4).

6.3 Hash-mask update
--------------------

An update is made pending by a write of 1 to HASH_UPDATE, by a ring reset
(which applies the defaults) and by a core reset (which applies the values
then held in the four mask registers). A ring reset cancels an update that
has not been applied. Requests continue with the masks in force until the
defaults are loaded. A core reset replaces an update that is pending when it
comes, and applies the values that the four mask registers hold after
core_rst_n has risen: a mask write received before core_rst_n rises is
applied by it, and one received more than 8 ring_clk cycles after it rises
takes effect at the next update. A pending update is applied only when
the request pipeline and the order queue are empty and every link that has
gone down has reported lnkN_idle high since it went down. A link whose PHY is
still in reset does not delay the update once its adapter has reported
lnkN_idle. While the update is pending, the bridge takes no further requests
into the hash stage, so req_ready falls once its input buffer (the port
register and one skid entry) is full. Both masks are then loaded together,
and the bridge resumes.

A request uses the masks in force when it enters the hash stage, not those in
force when it was accepted. Every request that entered the hash stage before
the load uses the old masks, and every later request uses the new ones. Up to
two requests accepted before the update became pending can still wait in the
input buffer when the masks load, and they use the new masks. A request that
is already in the hash stage when the update becomes pending is issued first,
even one held for a recovering link (section 7.2), and the update then waits
until that link is up and the request has been answered. The following
outcomes result.

* In acceptance order, every request hashed with the old masks comes before
  every request hashed with the new masks.
* A request hashed with the new masks is sent on a link only after every
  request hashed with the old masks has received its response from its link.
* Two requests to one address therefore never use different links while
  either of them is outstanding.

6.4 Protocol-error clear
------------------------

A write to ERROR_CLEAR clears the protocol-error flag of each link whose bit
is 1 and leaves the others alone. The clear acts in the link's PHY domain, at
a phyP_clk edge at most 5 phyP_clk cycles after the ring_clk edge at which
the node takes the word, and reaches the core at most 3 core_clk cycles
later. At the frequencies of section 1 that is 8.5 ns, less than one ring_clk
cycle, so a STATUS read that the node takes 17 or more ring_clk cycles after
the write shows the flag low, unless a protocol-error header on that link has
set it again after the clear acted. A read taken earlier may show either
value.

The clear crosses to the PHY domain as a level that lasts one ring_clk
cycle. It therefore relies on the clock relation of section 1: a ring_clk
cycle must last at least two phyP_clk cycles, and 5 phyP_clk cycles plus
3 core_clk cycles at most one ring_clk cycle.

Where a clear meets another event, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Clear while the flag is low
     - Nothing changes. A protocol-error header that arrives later sets the
       flag as usual.
   * - Protocol-error header while a clear is in flight
     - The phyP_clk edge at which each acts decides. A header decoded at an
       edge before the clear acts is cleared with the errors before it. A
       header decoded at the edge at which the clear acts, or later, leaves
       the flag set. Within the 5 phyP_clk cycles after the write the order
       is free, so such a header may be cleared as though it had arrived
       before the write. A STATUS read taken 17 or more ring_clk cycles after
       the write shows every header that arrived after the clear acted.
   * - Clears of one link in consecutive ring_clk cycles
     - They act as one clear, at the time of the first. A header that
       arrives after the first clear acted leaves the flag set, even if it
       arrived before the second write. Writes with at least one ring_clk
       cycle between them act as separate clears.
   * - Ring reset
     - A ring reset does not change the flags. A write that enters while the
       ring reset acts or ends may pass or be dropped (section 7.3). A write
       that passes, which ring_out_valid shows one cycle later, clears the
       flag, and one that is dropped does not. A write in the first cycle
       after the ring reset ends is dropped (section 7.4) and clears nothing.
   * - Core reset
     - The core reset clears every flag, and a clear in flight changes
       nothing more. A clear written while the reset is asserted, or in the
       first ring_clk cycle after it ends, acts on a low flag. The link
       ignores received flits until lnkN_up has risen again (section 5.3), so
       only a header that arrives after that and before the clear acts can
       be cleared by it, as for a header while a clear is in flight. STATUS
       shows the flags once the snapshot has been refreshed after the reset
       (section 6.2).
   * - PHY reset of the link
     - The PHY reset clears the flags of its two links, and a clear in
       flight changes nothing more. A clear written while the reset is
       asserted, or in the first ring_clk cycle after it ends, acts as after
       a core reset.

=========
7. Resets
=========

7.1 Synchronization and pulse width
-----------------------------------

Each reset pin is sampled in every domain that it resets by two plain flops,
for assertion and for release alike. A reset therefore takes effect, and
likewise ends, two or three cycles of the destination clock after the pin
changes. An output driven from the gated branch of a clock tree (rsp_valid,
rsp_last, rsp_write, rsp_error, lnkN_tx_valid and lnkN_up) takes its reset
value at the edge at which the reset acts while the root gate of its domain
is open, and one edge later when the gate was closed (lnkN_up of a quiet
PHY), because the synchronized reset first opens the gate, so within four
cycles. A reset pulse must last at least 4 cycles of the slowest clock into
which it is synchronized, as listed below.

========== ============= =================
Reset      Slowest clock Minimum low time
========== ============= =================
core_rst_n core_clk      4.71 ns
phy0_rst_n core_clk      4.71 ns
phy1_rst_n core_clk      4.71 ns
ring_rst_n ring_clk      40 ns
========== ============= =================

At power-up every reset must be asserted, and phy0_rst_n, phy1_rst_n and
core_rst_n must stay asserted until ring_rst_n has been asserted for
4 ring_clk cycles. The registers that carry a protocol-error clear into each
PHY domain (section 6.4) have no reset of their own and take a known value
from the ring reset, so a PHY domain that leaves reset earlier can open its
root gate at random for a few cycles.

While its reset is in effect, each control output has the value below.

============== ============================================= =====
Output         While                                         Value
============== ============================================= =====
req_ready      core reset                                    0
rsp_valid      core reset                                    0
lnkN_up        core reset or the link's PHY reset            0
lnkN_tx_valid  lnkN_up low                                   0
ring_out_valid ring reset                                    0
============== ============================================= =====

No port accepts a transfer while the logic behind it is in reset.

7.2 Outcome of each reset alone
-------------------------------

The table below gives the result at the ports of each reset asserted alone
while traffic runs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome at the ports
   * - core_rst_n
     - Every outstanding request is dropped without a response, including the
       remaining beats of a read that has begun on the response port.
       lnkN_up falls on all four links. After release, req_ready stays low
       until the hash masks have been reloaded from the ring registers
       (section 6.3), which waits until every adapter has reported lnkN_idle
       (section 5.3), and until every link whose PHY is not in reset is up
       again. Normal service then resumes. The ring keeps passing words, and
       STATUS and LINK_REQUESTS read their defaults from at most 16 ring_clk
       cycles after the reset acts for as long as it lasts.
   * - phy0_rst_n or phy1_rst_n
     - lnkN_up of the two links of that PHY falls. A response whose last flit
       arrived early enough (section 7.3) returns normally with its data.
       Every other outstanding request on those links, and every new request
       hashed to them while they are down, receives one error beat in its
       place in the ID's order. Requests for the other links are not
       affected. Once the PHY reset has ended and lnkN_idle is high, the link
       is recovering. Requests hashed to it are then held until its error
       beats have been returned, the bridge has re-based its pointers and
       lnkN_up is high, and are then served normally. Because requests enter
       the hash stage in acceptance order, a held request also holds every
       later one, whatever its link, so req_ready can fall for all traffic
       during a recovery.
   * - ring_rst_n
     - The ring registers return to their defaults, ring_out_valid is low and
       entering words are dropped. The default masks then reach the core
       through a pending update (section 6.3). Mesh and link traffic continue.

7.3 Outcomes at the reset edges
-------------------------------

A reset acts two or three cycles after its pin changes. Requests and words
that meet a reset edge are sorted at the ports as follows, where phyP_rst_n
and phyP_clk stand for the PHY of link N (P = 0 for links 0 and 1, P = 1 for
links 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Boundary at the ports
   * - core_rst_n falls
     - rsp_valid and req_ready are low from the core_clk edge at which the
       reset acts, as section 7.1 gives it. A response whose last beat was
       transferred before then is complete. Every other accepted request is dropped, with the beats of
       its response that have not yet left.
   * - phyP_rst_n falls
     - lnkN_up falls at the phyP_clk edge at which the reset acts, as
       section 7.1 gives it, and no request flit is transferred after that
       edge. A request of that link
       returns normally exactly when the last flit of its response arrived
       (lnkN_rx_valid high) at a rising edge at least two phyP_clk cycles
       before that edge. Every other
       request of that link receives an error beat, whether or not the
       adapter took its flits.
   * - phyP_rst_n rises
     - A request hashed to that link receives an error beat if it leaves the
       hash stage before the bridge starts to hold requests for the link, and
       is held and then served normally if it leaves later. The hold starts
       at most 3 phyP_clk cycles and then 3 core_clk cycles after the later
       of phyP_rst_n rising and lnkN_idle rising, and at most 8 core_clk
       cycles after lnkN_up fell, whichever is later. A request leaves the
       hash stage two core_clk cycles after its transfer, unless a request
       ahead of it, a credit or a pending update keeps it waiting. A request
       accepted while phyP_rst_n is low that does not wait therefore receives
       an error beat, and a request accepted after the hold has started is
       served normally.
   * - ring_rst_n falls or rises
     - A word that enters while the reset acts or ends may pass or be
       dropped, and ring_out_valid one cycle later shows which. The registers
       hold their defaults after the reset, whatever a word wrote before it.

7.4 First cycle after a reset ends
----------------------------------

The first cycle after a reset ends is the first rising edge of the port's
clock after the reset pin rises. An access in that cycle has the outcome
below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Access in the first cycle after it ends
   * - core_rst_n
     - req_ready is still low, so a request presented then is not taken. It
       is taken once the conditions of section 7.2 are met, and served
       normally. rsp_valid is low. Each lnkN_up is low.
   * - phy0_rst_n or phy1_rst_n
     - lnkN_up of those links is low, the bridge sends no flit and ignores
       received flits. A request hashed to those links receives an error
       beat, or is held and then served normally, as section 7.3 sets out.
       Requests for other links are served normally.
   * - ring_rst_n
     - A word entering in that cycle is dropped, because the ring domain is
       still in reset. ring_out_valid stays low.

===================================
8. Outcomes where requests can meet
===================================

8.1 Same ID, address or resource
--------------------------------

Wherever two requests can meet on one ID, address or resource, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests of one ID on one link
     - Responses in acceptance order. Back-to-back requests of one ID are
       taken at full rate.
   * - One ID on several links
     - Responses in acceptance order across the links. A response that
       arrives early on one link waits for the earlier responses of its ID.
   * - Requests of different IDs
     - No order between them at the response port.
   * - Read and write to one address, same or different IDs
     - Both use one link and are sent in acceptance order, and the link
       answers in that order, so a read accepted after the write returns the
       written data and a read accepted before it does not.
   * - One address across a hash-mask change or a ring reset
     - As for one link, because of the rules of section 6.3. A later request
       is sent only after every request hashed with the old masks has been
       answered by its link.
   * - A read of an address after a write to it that received an error
     - The read returns the data from before or after that write, until the
       next write to the address that is acknowledged normally. The adapter
       may perform the failed write late, but never after a later write to
       the same address, because of the rules of sections 5.3 and 6.3.
   * - Link down by a PHY reset with requests outstanding
     - As in section 7.2. Error beats take the place of the missing responses
       in each ID's order.
   * - Core reset with requests outstanding
     - Every outstanding request is dropped without a response (section 7.2).
   * - Protocol-error header
     - The flit is dropped and the link's flag is set. No response is made
       for it.
   * - Protocol-error header and a write to ERROR_CLEAR
     - As in section 6.4.
   * - Order queue full
     - req_ready falls until an entry retires.
   * - Request that waits for room in its link (transmit FIFO, or for a read
       a free line in the link's response buffer)
     - Requests are taken into the hash stage in acceptance order, so a
       waiting request also holds every later request, whatever its link.
   * - Request for a recovering link
     - It is held at the hash stage, and every later request waits behind
       it, whatever its link, until the link is up (section 7.2).
   * - Hash-mask update pending
     - Requests stop before the hash stage until the update is applied
       (section 6.3).
   * - Ring write to a mask register while an update is pending
     - The new value waits for the next update.

8.2 Back-pressure
-----------------

Every channel with a ready may be held by its receiver for any number of
cycles. The result on each channel is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Channel
     - Result of back-pressure
   * - Request (req_ready low)
     - The testbench holds the request. Nothing is lost.
   * - Response (rsp_ready low)
     - The beat holds and no beat is lost. Once the order queue is full,
       req_ready falls.
   * - Link transmit (lnkN_tx_ready low)
     - The flit holds. The link's transmit FIFO holds 8 requests. A request
       leaves the FIFO when its last flit is presented on lnkN_tx_flit. When
       the FIFO is full, requests for that link wait as in section 8.1.
   * - Link receive
     - None. Buffer space is reserved when a request is issued, so the bridge
       takes every flit while lnkN_up is high.
   * - Register ring
     - None. Every word leaves one cycle after it enters.
