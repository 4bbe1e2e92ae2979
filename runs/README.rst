..
   ===========================================================================
   README.rst    run table of miastko_ilb
   ===========================================================================

#########
Run table
#########

Each row is one run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the setup uncertainty, in ps, placement rows
with ideal clocks and routed rows with extracted parasitics. Hold is the worst
of the SS, TT and FF corners. Area is standard-cell area in um2, without taps,
fill and macros. A dash marks a figure that the run did not produce.

=====  ==========================  ==========  ======  =====  ======  ========  =====  =======  ====================
Run    Netlist                     Stage       WNS     TNS    Hold    Overflow  DRC    Area     Record
=====  ==========================  ==========  ======  =====  ======  ========  =====  =======  ====================
s1     depth 96, 128, 192          synthesis   -24     \-     \-      \-        \-     9,116    synthesis.rst
p1     depth 128, 120 x 192 um     placement   +120    0      \-      0         \-     \-       placement.rst
r1     depth 128, 120 x 192 um     route       +118    0      +9.2    0         0      12,170   placement.rst
p2     depth 96, 124 x 198.5 um    placement   +105    0      \-      0         \-     \-       freeze.rst
r2     depth 96, 124 x 198.5 um    route       +120    0      +9.7    0         0      11,603   freeze.rst
o1     r2                          sign-off    \-      \-     -122    0         0      11,603   signoff.rst
p3     depth 96, 124 x 198.5 um    placement   +83     0      \-      0         \-     \-       signoff.rst
r3     depth 96, 124 x 198.5 um    route       +76     0      +9.5    0         0      11,601   signoff.rst
o2     r3                          sign-off    \-      \-     +9.2    0         0      11,601   signoff.rst
p4     RTL fix, same outline       placement   +158    0      \-      0         \-     \-       signoff.rst
r4     RTL fix, same outline       route       +42     0      +9.8    0         0      11,623   signoff.rst
o3     r4                          sign-off    +55     0      +5.6    0         0      11,623   signoff.rst
o3p    r4, power and ir alone      sign-off    \-      \-     \-      \-        \-     11,623   signoff.rst
o4p    r4, present limits          sign-off    \-      \-     \-      \-        \-     11,623   power_grid.rst
p5     grid on M7, wide M6         placement   +158    0      \-      0         \-     \-       power_grid.rst
r5     grid on M7, wide M6         route       +35     0      +9.3    0         0      11,599   power_grid.rst
c5     r5, slack and layout        sign-off    +59     0      +1.8    0         0      11,599   power_grid.rst
o5p    r5, power and ir alone      sign-off    \-      \-     \-      \-        \-     11,599   power_grid.rst
o6     r5 from a clean checkout    sign-off    +59     0      +1.8    0         0      11,599   signoff.rst
rel    r5, release run             sign-off    +59     0      +1.8    0         0      11,599   release.rst
r5e    r5, supply-via change       ECO         +35     0      +9.3    0         0      11,599   supply_eco.rst
o7e    r5e                         sign-off    +59     0      +3.4    0         0      11,599   supply_eco.rst
o8     r5, release 1.1 run         sign-off    +59     0      +1.8    0         0      11,599   release.rst
o8e    r5e, release 1.1 run        sign-off    +59     0      +3.4    0         0      11,599   release.rst
r5c    r5e, protocol-error clear   ECO         +35     0      +9.3    0         0      11,608   error_clear_eco.rst
o9c    r5c                         sign-off    +59     0      +2.2    0         0      11,608   error_clear_eco.rst
o10c   r5c, release run alone      sign-off    +59     0      +2.2    0         0      11,608   release.rst
o11    r5, release 1.2 run         sign-off    +59     0      +1.8    0         0      11,599   release.rst
o11e   r5e, release 1.2 run        sign-off    +59     0      +3.4    0         0      11,599   release.rst
o11c   r5c, release 1.2 run        sign-off    +59     0      +2.2    0         0      11,608   release.rst
s6     r5c's RTL at 950 MHz        synthesis   -25     \-     \-      \-        \-     9,182    speed_grade.rst
p6     r5's floorplan, 950 MHz     placement   +77     0      \-      0         \-     \-       speed_grade.rst
r6a    r5's flow at 950 MHz        route       +33     0      +9.3    0         0      11,593   speed_grade.rst
o12t   r6a, timing at 950 MHz      sign-off    +32     0      +4.9    0         0      11,593   speed_grade.rst
r6b    shift hold margin 25 ps     route       +56     0      +12.3   0         0      12,179   speed_grade.rst
r6c    last repair after routing   ECO         +15     0      +12.2   0         0      11,674   speed_grade.rst
o12    r6c at 950 MHz, stopped     sign-off    +21     0      +12.8   0         0      11,674   speed_grade.rst
r6     macro grids joined          ECO         +36     0      +11.9   0         0      11,638   speed_grade.rst
o13    r6 at 950 MHz               sign-off    +43     0      +10.8   0         0      11,638   speed_grade.rst
o14    r6 at 850 MHz               sign-off    +66     0      +10.8   0         0      11,638   speed_grade.rst
o15    r6 at 950 MHz, release run  sign-off    +43     0      +10.8   0         0      11,638   release.rst
o16    r6 at 850 MHz, release run  sign-off    +66     0      +10.8   0         0      11,638   release.rst
r7a    gates up to 256 flops       global rt   \-      \-     \-      3         \-     \-       power_recovery.rst
r7b    gates by workload activity  global rt   +32     \-     \-      1         \-     \-       power_recovery.rst
r7c    r7b, clusters of 40 um      global rt   \-      \-     \-      1         \-     \-       power_recovery.rst
r7d    r7c, line-register bands    route       +32     0      +11.3   0         0      11,285   power_recovery.rst
r7g    r7d, spread step in ECO     ECO         +32     0      +11.3   0         0      11,285   power_recovery.rst
o17    r7 at 950 MHz               sign-off    +48     0      +8.3    0         0      11,285   power_recovery.rst
o19    r7 at 950 MHz               sign-off    +48     0      +8.3    0         0      11,285   power_recovery.rst
o20    r7 at 850 MHz               sign-off    +73     0      +8.3    0         0      11,285   power_recovery.rst
o21    r7 at 950 MHz, release run  sign-off    +48     0      +8.3    0         0      11,285   release.rst
o22    r7 at 850 MHz, release run  sign-off    +73     0      +8.3    0         0      11,285   release.rst
r8a    mended RTL, r7's flow       ECO         +22     0      +7.8    0         \-     \-       port_faults.rst
r8b    state gates left out        global rt   \-      \-     \-      1         \-     \-       port_faults.rst
r8c    r8b, M4 and M6 reserve 5%   global rt   \-      \-     \-      1         \-     \-       port_faults.rst
r8d    r8b, mean step              global rt   \-      \-     \-      1         \-     \-       port_faults.rst
r8e    r8d, taps on macro side     global rt   \-      \-     \-      1         \-     \-       port_faults.rst
r8     mended RTL, mean step       ECO         +91     0      +10.7   0         0      11,298   port_faults.rst
o23    r8 at 950 MHz               sign-off    +92     0      +10.4   0         0      11,298   port_faults.rst
o24    r8 at 850 MHz               sign-off    +95     0      +10.4   0         0      11,298   port_faults.rst
o25    r8 at 950 MHz, release run  sign-off    +92     0      +10.4   0         0      11,298   release.rst
o26    r8 at 850 MHz, release run  sign-off    +95     0      +10.4   0         0      11,298   release.rst
=====  ==========================  ==========  ======  =====  ======  ========  =====  =======  ====================

Runs p1 and r1 took the RTL at ORDER_QUEUE_DEPTH 128 on the planning outline.
Run r1 ran on a copy of p1 whose macros were moved onto their pin tracks, a
fix that the floorplan script took over before p2. Runs p2 and r2 are the
frozen RTL on the frozen outline. Sign-off o1 read r2 and found shift-mode
hold misses and unbuffered ports; runs p3 and r3 carry the fixes (shift-mode
hold repair, port buffers, unloaded tie cells removed), and o2 reads r3; o2
was stopped after 16 checks, all passed, when the four-state reset check
called for an RTL fix. Runs p4 and r4 carry that fix, and o3 reads r4.
Slack in the sign-off rows is the worst of every mode and corner.

Run r5e is release 1.1's metal-only change of r5's routed database, with no cell
touched, and o7e its whole recorded sign-off under the change's own
configuration. Runs o8 and o8e are the two release runs of one ``make
signoff RELEASE=1`` from a clean checkout of release 1.1.

Run r5c is release 1.2's functional ECO on r5e's routed database, which
adds the 50 cells of the protocol-error clear in filler sites and moves no
cell of r5e, and o9c its whole recorded sign-off under the change's own
configuration, against the patched RTL. Run o10c is r5c's release run, made
alone in a clean clone of the release 1.2 candidate after that clone's
make signoff ran out of memory with two whole sign-offs side by side.
Runs o11, o11e and o11c are the three release runs of one ``make signoff
RELEASE=1`` from a clean checkout of release 1.2, one after another.

Runs s6 to r6 build layout r6 of release 2.0 at the 950 MHz grade from
release 1.2's RTL. r6a is r5's flow unchanged at the new period, and o12t
sign-off's timing checks of it at 950 MHz. r6b raised the shift hold margin
at the tree and was dropped on its hold-buffer share and utilization. r6c
adds the last timing repair on the routed database, and o12, its whole
sign-off at 950 MHz, passed its first 18 checks and was stopped to free the
machine for the builds of r6. r6 joins every macro supply bar and rail to the
grid, and its routed DEF equals that of the clean checkouts below to the byte.
Runs o13 (950 MHz) and o14 (850 MHz) are the two whole sign-offs of one
``make signoff RECORD=1`` in a clean clone of commit d944595, which wrote
their figures into runs/signoff.csv. Run o15 is the release run of r6 at
950 MHz in the same clone at commit f65157b, which holds those figures, and
run o16 the release run of r6 at 850 MHz after it.

Runs r7a to r7g are the attempts of layout r7 of release 2.1 (the run record
Layout r7: standard-cell power recovery, with r7e and r7f, which changed
nothing or were dropped). Run o17 is the 950 MHz whole sign-off of one
``make signoff RECORD=1`` in a clean clone of commit ea77701, which wrote its
figures into runs/signoff.csv; run o18, the 850 MHz sign-off of the same
make, was stopped with its session before it ended. Runs o19 (950 MHz) and
o20 (850 MHz) are the whole sign-offs of one ``make signoff RECORD=1`` in a
clean clone of commit 368414a, which wrote the 850 MHz figures. Run o21 is
the release run of r7 at 950 MHz of ``make signoff RELEASE=1`` in a clean
clone of commit ee534df, and run o22 its release run at 850 MHz, from
``make synth place final`` and ``make full-signoff RELEASE=1`` in the same
clone after the machine had stopped during its first start.

Runs r8a to r8e are the attempts of layout r8, which mends four faults at
the ports of release 2.1 (the run record Port faults of release 2.1 and
layout r8). Runs o23 (950 MHz) and o24 (850 MHz) are the whole sign-offs of
one ``make signoff RECORD=1`` in a clean clone of commit bfc2c74, which wrote
the figures of both grades into runs/signoff.csv. Runs o25 (950 MHz) and o26
(850 MHz) are the release runs of r8, from one ``make signoff RELEASE=1`` in
a clean clone of commit 1bdd7b1, release 2.2.
