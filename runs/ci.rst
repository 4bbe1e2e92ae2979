..
   ===========================================================================
   ci.rst    time of the CI run, by step
   ===========================================================================

###########
CI run time
###########

CI aims at 20 minutes. The last landing's CI ran the six steps one after
another in 912 s on the CI machine. Measured on the build machine, with
other layout and sign-off runs loading it to about 20 of its 15 cores, the
same steps took 1,382 s, and early sign-off and the function steps took
most of it.

The function steps (sign-off's lock, design, bench, coverage and mutants
checks) need no layout, so CI now runs them in a lane of their own beside
the layout lane (synthesis and placement, equivalence of the placed netlist,
early sign-off, the floorplan check and its bad inputs). The function lane
also gained two steps: the project's own bench runs, which hold the
order-queue index check that sign-off's bench can't, and the runs with
planted faults, each of which must fail. Synthesis runs once, in the layout
lane, and every tool runs at a fixed thread count. Nothing that CI checked
before was dropped.

The times below come from one run of ``.ci/run`` in a fresh clone of commit
a848a12, under the same load. Each step prints its wall time, and the CI
log ends with the total. The equivalence step of the placed netlist ran
there under its former name, which named the tool; it is now
``equivalence-placed``.

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    449
bench                       function    226
bench-faults                function    233
place                       layout      256
equivalence-placed          layout      128
early                       layout      545
check-floorplan             layout      1
check-floorplan-fails       layout      3
==========================  ==========  ============================

=======================================  ==============  ==============
Set of steps                             One lane (s)    Two lanes (s)
=======================================  ==============  ==============
The six steps of the last landing        1,382           \-
The eight steps of now                   1,841           933
=======================================  ==============  ==============

The two lanes ended within 25 s of each other, so CI took 15.6 minutes
under load, with two more steps than before. Early sign-off, at 545 s, is
the longest single step.

A ninth step came later: each protocol-model counterexample test as a run
of its own (bench-named), 448 s on the same loaded machine, most of it the
simulator's build of its own copy of the bench. With it, the function lane
holds function, bench and bench-named (1,123 s by the times above) and the
layout lane ends with bench-faults (1,166 s), so CI should take about 19.5
minutes under that load.

The whole set of nine steps was then timed in one run of ``make ci`` in a
fresh clone of commit 8e2f109, on the build machine with no other run
beside it. Every step passed, and CI took 792 s (13.2 minutes).

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    242
bench                       function    219
bench-named                 function    219
place                       layout      110
equivalence-placed          layout      78
early                       layout      356
check-floorplan             layout      1
check-floorplan-fails       layout      3
bench-faults                layout      244
==========================  ==========  ============================

Each of the three bench steps builds the bench once for itself, about 4
minutes each, which a shared build would save.

Release 1.2 adds a tenth step to the function lane, function-clear, which
runs the same sign-off checks on the patched copy of the RTL and testbench.
One ``.ci/run`` in a fresh clone of commit 0e414ed, with an empty HOME and
the whole sign-off of run o9c on 7 cores beside it, passed every step in
1,068 s (17.8 minutes).

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    269
function-clear              function    267
bench                       function    255
bench-named                 function    276
place                       layout      131
equivalence-placed          layout      91
early                       layout      526
check-floorplan             layout      1
check-floorplan-fails       layout      3
bench-faults                layout      277
==========================  ==========  ============================

The function lane, at 1,067 s, is now the longer one.

One ``.ci/run`` in a fresh clone of commit ba57543, which records release
1.2, with an empty HOME and no other run on the machine, passed every step
in 1,221 s (20.4 minutes).

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    267
function-clear              function    223
bench                       function    351
bench-named                 function    380
place                       layout      149
equivalence-placed          layout      85
early                       layout      497
check-floorplan             layout      2
check-floorplan-fails       layout      4
bench-faults                layout      373
==========================  ==========  ============================

The two bench steps took about 100 s longer each than in the run of
0e414ed; the reason was not looked into.

Release 2.0 changes the lanes. The function lane checks the RTL at 850 MHz
(lock, design, bench, coverage and mutants), runs sign-off's bench at the
950 MHz grade in place of the patched copy's checks, and adds the two-link
bench at 950 MHz with its failing case. The layout lane places r6 at
950 MHz and adds the floorplan's supply-via check and the M7 strap check's
case. One ``.ci/run`` in a fresh clone of commit d944595, with an empty HOME
and the 950 MHz whole sign-off of ``make signoff`` running beside it,
passed all 14 steps in 1,588 s (26.5 minutes).

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    238
bench-950                   function    103
bench                       function    657
bench-named                 function    558
two-links-950               function    27
two-links-fails             function    3
place                       layout      154
equivalence-placed          layout      74
early                       layout      574
check-floorplan             layout      2
check-floorplan-fails       layout      3
supply-vias-floorplan       layout      4
m7-straps-case              layout      1
bench-faults                layout      579
==========================  ==========  ============================

The function lane, at 1,586 s, is the longer one, and the two bench steps
of the project, which build their own copy of the testbench, took about
twice as long as in the run of ba57543 with the sign-off beside them. A run
on an otherwise idle machine was not made, so whether CI meets its
20 minutes there is not established.

Release 2.1 times CI alone. One ``.ci/run`` in a fresh clone of commit
3d7a55b (release 2.0's steps, unchanged since d944595), with an empty HOME,
was started at the start of a session before any layout or sign-off run,
and passed all 14 steps in 1,658 s (27.6 minutes). Two short single jobs of
at most two threads (a Python script and one build of a bench) ran beside it
for part of that time; nothing else ran. The four short checks of the layout
lane are given together, as the step times were read from the run's output
at the time and its logs were not kept.

==========================  ==========  ============================
Step                        Lane        Wall time (s)
==========================  ==========  ============================
function                    function    202
bench-950                   function    98
bench                       function    662
bench-named                 function    661
two-links-950               function    29
two-links-fails             function    5
place                       layout      119
equivalence-placed          layout      68
early                       layout      519
check-floorplan, its cases  layout      14
supply-vias-floorplan,
m7-straps-case
bench-faults                layout      658
==========================  ==========  ============================

The function lane, at 1,657 s, sets the time; the layout lane took 1,378 s.
CI misses its 20 minutes on an otherwise idle machine. The steps that exceed
it are the three bench steps of the project, bench (662 s), bench-named
(661 s) and bench-faults (658 s), each of which builds its own copy of the
testbench with the simulator, and early sign-off (519 s). The bench steps
took no less time alone than with a whole sign-off beside them (657 and
558 s in the run of d944595), so their time is the build and run of the
bench itself, not the machine's load; a shared build of the testbench for
the three steps is the change that would bring CI back near 20 minutes, and
it is not made in this release.

The landing of layout r8's records passed CI on the CI machine in 2,513 s
(41.9 minutes), more than any landing before it, and its step times were
not kept. The bench step had become the longest one: one ``.ci/run`` in a
fresh clone of commit 4b788e6, with an empty HOME and release run o25's
constraint audit beside it (load 2 to 5 on 15 cores), took 1,170 s for the bench step alone and
1,617 s in all. Most of that step is the simulator's build. The testbench
becomes one C++ file of about 10 MB, and the generated makefile compiles it
at -Os on one core, while the rest of the build is done in the first two
minutes. Sign-off's own bench build compiles the same testbench in under
two minutes, because its build lists that file among the slow classes,
which the makefile compiles without optimization.

Two changes follow. The named runs and the planted-fault runs now run the
binary of the bench step, which they share with it, in place of a build of
their own (commit 4b788e6), and bench-faults moves to the function lane
after the bench step so that no two steps build the binary at once. The
simulator's builds compile at -O0 (commit 8e6d39d). Compiled alone on the
loaded machine, the 10 MB file took 66 s at -O0 and 778 s at -O1. The
twelve runs of the bench take 97 s together instead of 11 s, and each run's
log is unchanged but for the simulator's closing report.

One ``.ci/run`` in a fresh clone of commit 8e6d39d, with an empty HOME and
release run o26 beside it in its first half hour (load 2 to 12 on 15
cores), passed all 14 steps in 697 s (11.6 minutes).

==========================  ==========  ==================  ==================
Step                        Lane        4b788e6 (s)         8e6d39d (s)
==========================  ==========  ==================  ==================
function                    function    280                 298
bench-950                   function    121                 118
bench                       function    1,170               148
bench-named                 function    4                   5
bench-faults                function    10                  26
two-links-950               function    26                  23
two-links-fails             function    4                   11
place                       layout      133                 157
equivalence-placed          layout      87                  83
early                       layout      454                 446
check-floorplan             layout      3                   2
check-floorplan-fails       layout      3                   3
supply-vias-floorplan       layout      4                   3
m7-straps-case              layout      3                   2
Whole run                               1,617               697
==========================  ==========  ==================  ==================

The layout lane, at about 700 s, now sets CI's time, and early sign-off's
constraint audit, at 446 s, is its longest step. Both runs had a sign-off
beside them, so neither is a time on an idle machine, and the CI machine's
time after these changes is not known until the next landing.
