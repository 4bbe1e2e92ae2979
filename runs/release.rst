..
   ===========================================================================
   release.rst    releases: the release runs and the hand-off read
   ===========================================================================

########
Releases
########

Each release is a commit whose clean clone, with the locked limits beside
it, passed sign-off's release run and the hand-off views' integration read.
The layout of each release is rebuilt from its own commit, with that
release's locked limits beside the checkout.

1. Release 1.0
==============

Release 1.0 is commit 1046b69. It holds layout r5, signed off by run o6
(the whole recorded sign-off of ``make signoff RECORD=1`` from a clean
checkout) and by the release run below.

1.1 Release run
---------------

``signoff run signoff/miastko_ilb.toml --release`` ran in the same clean
clone at commit 1046b69, with the locked limits beside it, on the build of
run o6. Unlike o6, it compared the locked limits and compared the run's
figures with runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +1.8 ps
   PASS  power        6 of 6 items passed         65.11 mW under the workload
   PASS  ir           2 of 2 items passed         VSS 1.52%, VDD 1.47% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.2 Hand-off views and their integration read
---------------------------------------------

``make handoff`` built the views from the routed database in the same clone,
and ``make integration-read`` read them as the parent would.

.. code-block:: text

   pass  outline and pins, abstract against layout: 126.198 x 200.61 um, 981 signal pins
         (north M5 326, south M5 536, west M4 119), 46 supply straps
   pass  ports and directions, models and netlists against the abstract: 981 signal ports
         in 6 models and 2 netlists, supplies VDD, VSS
   pass  scan chains, scan DEF against table and netlist: 8 chains, 18396 of 18396 scan flops
         func  SS  setup    59.405 (sign-off    59.405)  hold   26.918 (sign-off   26.918)
         func  FF  setup   283.565 (sign-off   283.565)  hold    5.989 (sign-off    5.989)
         shift FF  setup   919.059 (sign-off   919.059)  hold    1.789 (sign-off    1.789)
   pass  constraints in fresh timing sessions: 6 sessions read clean, worst slack and every
         port within 1.0 ps
   pass  parent session, block from its abstract and func SS model: launch to bridge max
         +1000.9 ps, bridge to capture max +611.8 ps, launch to bridge min -147.2 ps,
         bridge to capture min +477.4 ps
   INTEGRATION READ PASS

The parent session's one negative figure is expected: its launching
register is clocked straight from the pin, while the block's port budgets
count from the block's mean clock arrival, so the parent must balance its
clock to the block's insertion (the miastko_ilb Integration Notes, clocks).
The read compared slack with run o6, which had read the same DEF.

1.3 What the release leaves open
--------------------------------

Nothing in signoff/pending. The weaknesses that the README lists stay: the
macros' power and timing rest on typical-only views, the kit has no layout
for them, 11 macro supply bars of each response-macro column have no via,
and hold in shift mode has 1.8 ps to spare at FF. The commits after 1046b69
change documents, run records and the order of the CI steps, not the design,
its constraints or its flow.

2. Release 1.1
==============

Release 1.1 is commit b5645cb. It holds layout r5e, which is layout r5 with
the metal-only supply-via change (the run record Supply-via change on layout
r5, run o7e). Both layouts were signed off by ``make signoff RELEASE=1`` in a
clean clone of that commit, with the locked limits beside it, so each of its
two whole sign-offs was a release run: run o8 of r5 under
signoff/miastko_ilb.toml and run o8e of r5e under
signoff/miastko_ilb_eco.toml. The clean build gave DEFs of r5 and r5e equal
to the byte to those of runs o6 and o7e.

2.1 The make signoff run
------------------------

Every step of ``make signoff`` passed but the supply-via check of r5, which
fails as the record of the change shows and is listed in signoff/pending, so
the run ended with exit status 0. Its steps took 2 h 21 min in all.

.. code-block:: text

   === synth: pass in 24 s
   === place: pass in 93 s
   === final: pass in 624 s
   === backend-reports: pass in 34 s
   === supply-vias-r5: FAIL in 6 s, a listed miss: supply-vias-r5  layout r5, the routed ...
   === scan-flush-final: pass in 170 s
   === xcheck-final: pass in 4 s
   === full-signoff: pass in 2683 s
   === idle-power: pass in 913 s
   === eco: pass in 377 s
   === eco-reports: pass in 28 s
   === supply-vias: pass in 3 s
   === scan-flush-eco: pass in 134 s
   === xcheck-eco: pass in 3 s
   === full-signoff-eco: pass in 2324 s
   === idle-power-eco: pass in 1030 s
   15 passed, 1 failed

Run o8, on r5:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +1.8 ps
   PASS  ir           2 of 2 items passed         VSS 1.52%, VDD 1.47% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run o8e, on r5e:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       8 of 8 items passed         ports, netlist, clock_tree, placement,
                                                  base_layers, pins, pin_order, outline
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +3.4 ps
   PASS  ir           2 of 2 items passed         VSS 1.50%, VDD 1.44% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed         no cell changed, 141 nets rerouted
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The benches caught 29 of 30 mutants and 20 of 20 in control logic in both
runs. Every figure of o8 equals o6's and every figure of o8e equals o7e's,
mutants aside, whose draw differs between runs.

2.2 Hand-off views and their integration read
---------------------------------------------

``make handoff`` wrote the views from r5e in 531 s in the same clone, after
run o8e, so they hold o8e's slack. ``make integration-read`` read them as the
parent would and passed, and ``make integration-read-fails`` showed the read
failing on both bad inputs.

.. code-block:: text

   pass  outline and pins, abstract against layout: 126.198 x 200.61 um, 981 signal pins
         (north M5 326, south M5 536, west M4 119), 46 supply straps
   pass  ports and directions, models and netlists against the abstract: 981 signal ports
         in 6 models and 2 netlists, supplies VDD, VSS
   pass  scan chains, scan DEF against table and netlist: 8 chains, 18396 of 18396 scan flops
         func  SS  setup    59.405 (sign-off    59.405)  hold   26.918 (sign-off   26.918)
         func  FF  setup   283.584 (sign-off   283.585)  hold    6.008 (sign-off    6.008)
         shift FF  setup   919.065 (sign-off   919.065)  hold    3.381 (sign-off    3.380)
   pass  constraints in fresh timing sessions: 6 sessions read clean, worst slack and every
         port within 1.0 ps
   pass  parent session, block from its abstract and func SS model: launch to bridge max
         +1000.9 ps, bridge to capture max +611.8 ps, launch to bridge min -147.2 ps,
         bridge to capture min +477.4 ps
   INTEGRATION READ PASS
   tests/cases/integration_moved_pin.py: failed as expected (req_valid: abstract M5)
   tests/cases/integration_unmatched_port.py: failed as expected (func SS: Warning)

The views keep release 1.0's names, ports, pins and formats, and the parent
session read them with the same scripts as 1.0's. The Integration Notes list
the views that differ.

2.3 What the release leaves open
--------------------------------

The supply-via check of r5 is the one listed miss, and it belongs to release
1.0's layout. The weaknesses that the README lists stay: the macros' power
and timing rest on typical-only views, the kit has no layout for them, and
hold in shift mode has 3.4 ps to spare at FF. Sign-off's DRC windows are not
reported, so whether they held the changed areas was not established.

3. Release 1.2
==============

Release 1.2 is commit 928b5dc. It holds layout r5c, which is layout r5e
with the 50 cells of the protocol-error clear added by a functional ECO that
moves no cell (the run record Protocol-error clear on layout r5e, run o9c).
All three layouts were signed off by one ``make signoff RELEASE=1`` in a
clean clone of that commit, with the locked limits beside it, so each of its
three whole sign-offs was a release run: run o11 of r5 under
signoff/miastko_ilb.toml, run o11e of r5e under signoff/miastko_ilb_eco.toml
and run o11c of r5c under signoff/miastko_ilb_clear.toml. The clean build
gave DEFs of r5, r5e and r5c equal to the byte to those of the development
build that runs o6, o7e and o9c signed off.

3.1 The make signoff run
------------------------

Every step of ``make signoff`` passed but the supply-via check of r5, which
fails as the record of release 1.1's change shows and is listed in
signoff/pending, so the run ended with exit status 0. The three whole
sign-offs ran one after another on 14 cores, and the steps took 3 h 41 min
in all (13,239 s), 2 h 20 min of it in the whole sign-offs and 56 min in the
three idle runs.

.. code-block:: text

   === synth: pass in 24 s
   === place: pass in 95 s
   === final: pass in 416 s
   === eco: pass in 332 s
   === clear: pass in 58 s
   === synth-clear: pass in 23 s
   === backend-reports: pass in 27 s
   === eco-reports: pass in 25 s
   === clear-reports: pass in 24 s
   === supply-vias-r5: FAIL in 3 s, a listed miss: supply-vias-r5  layout r5, the routed ...
   === supply-vias: pass in 3 s
   === supply-vias-clear: pass in 3 s
   === scan-flush-final: pass in 137 s
   === scan-flush-eco: pass in 135 s
   === scan-flush-clear: pass in 149 s
   === xcheck-final: pass in 4 s
   === xcheck-eco: pass in 4 s
   === xcheck-clear: pass in 4 s
   === full-signoff: pass in 2484 s
   === full-signoff-eco: pass in 2827 s
   === full-signoff-clear: pass in 3090 s
   === idle-power: pass in 1073 s
   === idle-power-eco: pass in 1124 s
   === idle-power-clear: pass in 1175 s
   23 passed, 1 failed

Run o11, on r5:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +1.8 ps
   PASS  ir           2 of 2 items passed         VSS 1.52%, VDD 1.47% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run o11e, on r5e:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed       setup +59.4 ps, hold +3.4 ps
   PASS  ir           2 of 2 items passed         VSS 1.50%, VDD 1.44% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run o11c, on r5c:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       5 of 5 items passed         ports, pins, pin_order, outline, placement
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed       setup +59.2 ps, hold +2.2 ps
   PASS  ir           2 of 2 items passed         VSS 1.50%, VDD 1.44% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed         cells_added 50, cells_moved 0, cells_resized 0,
                                                  nets_rerouted 115
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of o11 equals o6's, every figure of o11e equals o7e's and every
figure of o11c equals o9c's, mutants aside, whose draw differs between runs.
All three runs drew the same survivor, in link 0's transmit unit and outside
the protocol-error clear, the one that the miastko_ilb Design Review,
section 2, works through; run o9c's draw had caught all 30. The idle runs
gave 2.088 mW of 18.035 mW on r5 and r5e and 2.102 mW of 18.055 mW on r5c,
11.6% of full load on each (at most 15%).

3.2 Hand-off views and their integration read
---------------------------------------------

``make handoff`` wrote the views from r5c in 736 s in the same clone, after
run o11c, so they hold o11c's slack. ``make integration-read`` read them as
the parent would and passed in 265 s, with the same figures as the read of
the candidate's views below; ``make integration-read-fails`` showed the read
failing on both bad inputs, in 558 s.

.. code-block:: text

   pass  outline and pins, abstract against layout: 126.198 x 200.61 um, 981 signal pins
         (north M5 326, south M5 536, west M4 119), 46 supply straps
   pass  ports and directions, models and netlists against the abstract: 981 signal ports
         in 6 models and 2 netlists, supplies VDD, VSS
   pass  scan chains, scan DEF against table and netlist: 8 chains, 18412 of 18412 scan flops
         func  SS  setup    59.249 (sign-off    59.249)  hold   26.918 (sign-off   26.918)
         func  FF  setup   283.586 (sign-off   283.586)  hold    6.011 (sign-off    6.011)
         shift FF  setup   919.056 (sign-off   919.056)  hold    2.233 (sign-off    2.233)
   pass  constraints in fresh timing sessions: 6 sessions read clean, worst slack and every
         port within 1.0 ps
   pass  parent session, block from its abstract and func SS model: launch to bridge max
         +1000.9 ps, bridge to capture max +611.8 ps, launch to bridge min -147.2 ps,
         bridge to capture min +477.4 ps
   INTEGRATION READ PASS
   tests/cases/integration_moved_pin.py: failed as expected (req_valid: abstract M5)
   tests/cases/integration_unmatched_port.py: failed as expected (func SS: Warning)

The views equal those that the candidate's clone wrote (section 3.5) but
for their time stamps (the SPEF headers' dates and the GDS library and cell
dates; the two layouts' GDS compare equal shape by shape) and the order of
two timing derates of the same macro in the shift TT constraints.

3.3 The candidate's first make signoff
--------------------------------------

Commit ec4249f was taken first as the candidate for release 1.2. Its
``make signoff RELEASE=1`` ran in a clean clone with the locked limits
beside it. Every build step and own check passed, but the supply-via
check of r5, the listed miss, and the three routed DEFs were the same to the
byte as those of the development build.

.. code-block:: text

   === synth: pass in 23 s
   === place: pass in 91 s
   === final: pass in 484 s
   === eco: pass in 429 s
   === clear: pass in 60 s
   === synth-clear: pass in 24 s
   === backend-reports: pass in 29 s
   === eco-reports: pass in 26 s
   === clear-reports: pass in 24 s
   === supply-vias-r5: FAIL in 4 s, a listed miss: supply-vias-r5  layout r5, the routed ...
   === supply-vias: pass in 3 s
   === supply-vias-clear: pass in 3 s
   === scan-flush-final: pass in 155 s
   === scan-flush-eco: pass in 158 s
   === scan-flush-clear: pass in 165 s
   === xcheck-final: pass in 4 s
   === xcheck-eco: pass in 4 s
   === xcheck-clear: pass in 4 s
   === whole-signoffs

That commit ran the whole sign-offs in two lanes side by side, each on
7 cores. With the release runs of r5 and r5c both in their timing checks,
the machine ran out of its 48 GB, and the kernel stopped the sign-off
process of r5c, which held 15.5 GB, 1,344 s into the run, after its macro
check. Every check of r5c up to then had passed. The make signoff run was
then stopped, with the release runs of r5 and r5e unfinished, and the
Makefile now runs the whole sign-offs one after another on 14 cores.

3.4 Release run of r5c in the candidate's clone
-----------------------------------------------

``signoff run signoff/miastko_ilb_clear.toml --release -j 14`` then ran
alone in the same clone, on its build, as run o10c. It compared the locked
limits and the run's figures with o9c's in runs/signoff.csv, and passed in
50 minutes. Its largest process held 20.5 GB.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       5 of 5 items passed         ports, pins, pin_order, outline, placement
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      4 of 4 items passed         30 of 30 caught, 20 of 20 in control logic
   PASS  slack        36 of 36 items passed       setup +59.2 ps, hold +2.2 ps
   PASS  ir           2 of 2 items passed         VSS 1.50%, VDD 1.44% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed         cells_added 50, cells_moved 0, cells_resized 0,
                                                  nets_rerouted 115
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of o10c equals o9c's but the simulator's wall time.

3.5 The candidate's hand-off views and their integration read
-------------------------------------------------------------

``make handoff`` wrote the views from r5c in 679 s in the same clone, after
run o10c, so they hold o10c's slack. ``make integration-read`` read them as
the parent would and passed in 268 s.

.. code-block:: text

   pass  outline and pins, abstract against layout: 126.198 x 200.61 um, 981 signal pins
         (north M5 326, south M5 536, west M4 119), 46 supply straps
   pass  ports and directions, models and netlists against the abstract: 981 signal ports
         in 6 models and 2 netlists, supplies VDD, VSS
   pass  scan chains, scan DEF against table and netlist: 8 chains, 18412 of 18412 scan flops
         func  SS  setup    59.249 (sign-off    59.249)  hold   26.918 (sign-off   26.918)
         shift SS  setup   831.671 (sign-off   831.671)  hold   16.616 (sign-off   16.615)
         shift FF  setup   919.056 (sign-off   919.056)  hold    2.233 (sign-off    2.233)
   pass  constraints in fresh timing sessions: 6 sessions read clean, worst slack and every
         port within 1.0 ps
   pass  parent session, block from its abstract and func SS model: launch to bridge max
         +1000.9 ps, bridge to capture max +611.8 ps, launch to bridge min -147.2 ps,
         bridge to capture min +477.4 ps
   INTEGRATION READ PASS

In the clone, ``make integration-read-fails`` showed the read failing on
the moved pin and was then stopped by a 300 s limit set on the command,
before its second case ended. In the development build, on views of the
same DEF, both cases failed as expected.

3.6 What the release leaves open
--------------------------------

The supply-via check of r5 is the one listed miss, and it belongs to release
1.0's layout. The weaknesses that the README lists for r5c stay: the macros'
power and timing rest on typical-only views, the kit has no layout for
them, and hold in shift mode has 2.2 ps to spare at FF. The whole
sign-offs run one after another, not side by side, because two of them do
not fit in the machine's memory, so one ``make signoff`` takes 3 h 41 min of
a landing window.

4. Release 2.0
==============

Release 2.0 holds layout r6, signed off at 850 and 950 MHz (the run record
Layout r6 at the 850 and 950 MHz grades). Its sign-off ran in one clean
clone of the main branch, with the locked limits beside it, in two parts,
because sign-off refuses to record figures in a release run, and a release
run compares its figures with the committed record.

4.1 The make signoff run
------------------------

``make signoff RECORD=1`` in a clean clone of commit d944595 rebuilt r6, its
routed DEF equal to the byte to that of the development build, and ran
every step to the end with exit status 0. The whole sign-offs ran one
after another on 14 cores, the one at 950 MHz with a CI run beside it for
its first 26 minutes and the idle run at 850 MHz beside the release run at
950 MHz, and the steps took 11,244 s (3 h 7 min) in all.

.. code-block:: text

   === synth: pass in 27 s
   === place: pass in 88 s
   === final: pass in 535 s
   === backend-reports: pass in 34 s
   === backend-checks-fail: pass in 28 s
   === clock-mean-fails: pass in 18 s
   === supply-vias: pass in 5 s
   === m7-straps: pass in 3 s
   === m7-straps-fails: pass in 8 s
   === scan-flush-final: pass in 171 s
   === xcheck-final: pass in 4 s
   === full-signoff-950: pass in 3575 s
   === idle-power-950: pass in 982 s
   === full-signoff: pass in 4055 s
   === idle-power: pass in 1711 s
   15 passed, 0 failed

Both whole sign-offs passed (runs o13 and o14) and wrote their figures into
runs/signoff.csv, which commit f65157b holds:

.. code-block:: text

   SIGNOFF PASS miastko_ilb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miastko_ilb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4.2 The release runs
--------------------

The release runs are ``signoff run --release`` of each configuration in the
same clone at commit f65157b, which adds the recorded figures, one after
the other on 14 cores. Run o15, r6 at 950 MHz, passed in 4,698 s, with the
850 MHz idle run and the integration read beside it, and its record check
found every main figure within 2% of o13's:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed       setup +43.1 ps, hold +10.8 ps
   PASS  ir           2 of 2 items passed         VDD 1.70%, VSS 1.71% (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal o13's, mutants aside: its draw left the known survivor in
link 0's transmit unit, which o13's draw had proved equivalent. Run o16,
r6 at 850 MHz, then passed alone in 4,200 s, with every figure but the mutant draw equal to
o14's and its record check within 2% of them:

.. code-block:: text

   PASS  slack        36 of 36 items passed       setup +66.0 ps, hold +10.8 ps
   PASS  mutants      4 of 4 items passed         30 of 30 caught
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 30 passed; not applicable: antenna, rebuilt, levels, faults

4.3 Hand-off views and their integration read
---------------------------------------------

``make handoff`` wrote r6's views at both grades in the development build,
from the routed database whose DEF equals the clean clone's to the byte, in
about 20 minutes on 4 threads (24 timing sessions), and its notes took the
sign-off reports of runs o13 and o14 from the clean clone. The feed points
of r6's routed grid equalled release 1.2's list. ``make integration-read``
read both grades and passed in 677 s, with every session's worst slack equal
to its grade's sign-off figure (the miastko_ilb Integration Notes,
section 10). ``make integration-read-fails`` and ``make feed-points-fails``
saw each of their five cases fail as expected, with the texts below, in
36 minutes.

.. code-block:: text

   tests/cases/integration_grade_period.py: failed as expected (grade_950: core_clk period 1176.470 ps)
   tests/cases/integration_late_output.py: failed as expected (850 func SS: worst setup slack -)
   tests/cases/integration_moved_pin.py: failed as expected (req_valid: abstract M5)
   tests/cases/integration_unmatched_port.py: failed as expected (850 func SS: Warning)
   tests/cases/feed_points_moved_strap.py: failed as expected (VDD: M7 (18.920, 13.080) of)

4.4 What the release leaves open
--------------------------------

The weaknesses that the README lists for r6 stay: the testbench's hang at a
core period of exactly 1.0 ns, the phy0 write ports' macro clock lead of 16
to 24 ps, the small margins of core insertion (344.6 ps against 350 ps) and
core skew (77.7 ps against 80 ps), the macros' power from typical-only views,
and CI's time, which was measured only beside a whole sign-off.


5. Release 2.1
==============

Release 2.1 holds layout r7, signed off at 850 and 950 MHz (the run record
Layout r7: standard-cell power recovery). As for release 2.0, sign-off ran
in two parts, because sign-off refuses to record figures in a release run
and a release run compares its figures with the committed record.

5.1 The record run
------------------

``make signoff RECORD=1`` in a clean clone of commit 368414a, in a folder
with no locked limits beside it, rebuilt r7 and passed all 20 steps in
2 h 47 min, with the whole sign-offs o19 (950 MHz, 4,484 s) and o20
(850 MHz, 4,114 s), both SIGNOFF PASS with 28 checks passed. It wrote the
850 MHz figures into runs/signoff.csv, which commit ee534df holds; the
950 MHz figures, equal to run o17's, stood within the record already. The
steps are in the run record Layout r7, section 5.

5.2 The release runs
--------------------

``make signoff RELEASE=1`` in a clean clone of commit ee534df, with the
locked limits beside it, rebuilt r7 from an empty build folder, ran every
own check of the routed database again, and made the whole sign-offs
release runs, one after another on 14 cores. Run o21, r7 at 950 MHz,
passed in 4,519 s; every figure of its report equals o19's (only the
simulator's run time differs), and its record check found every main
figure within 2% of the record:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed       setup +48.3 ps, hold +8.3 ps
   PASS  ir           2 of 2 items passed         VDD 1.56%, VSS 1.63% (at most 2)
   PASS  mutants      4 of 4 items passed         30 of 30 caught, 20 of 20 in control logic
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults

The machine stopped during run o22's first start, before it had reached a
verdict. In the same clone, still at commit ee534df with no change, and a
new empty build folder, ``make synth place final`` rebuilt r7 in 5 min 39 s
and ``make full-signoff RELEASE=1`` ran o22, r7 at 850 MHz, on 14 cores. It
passed in 3,889 s; each of the 20 figures of its report's figures line
equals o20's as runs/signoff.csv holds them, to the recorded digits, and its
record check found every main figure within 2% of the record:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed       setup +72.8 ps, hold +8.3 ps
   PASS  ir           2 of 2 items passed         VDD 1.44%, VSS 1.51% (at most 2)
   PASS  mutants      4 of 4 items passed         30 of 30 caught, 20 of 20 in control logic
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 30 passed; not applicable: antenna, rebuilt, levels, faults

5.3 Hand-off views and their integration read
---------------------------------------------

``make handoff`` wrote r7's views at both grades from the record run's
routed database in 680 s on 4 threads, and r6's, rebuilt at commit
f65157b, in 862 s on 2 threads for the comparison of the Integration Notes,
section 13.1. The feed points of r7's routed grid equalled release 1.2's
list to the byte. After runs o19 and o20, ``make integration-read`` read
both grades of r7 and passed in 204 s, every session's worst slack equal to
its grade's sign-off figure (the Integration Notes, section 13.4), and
``make integration-read-fails`` and ``make feed-points-fails`` saw each of
their five cases fail as expected, with the texts of section 4.3, in 14
minutes.

5.4 What the release leaves open
--------------------------------

func hold at FF is +8.3 ps on r7 against r6's +10.8 ps, met with less
margin. CI timed alone takes 27.6 minutes against the 20-minute aim, with
the bench steps and early sign-off over it. Sign-off's constraint audit
took about 82 minutes a grade on r7 against about 25 on r6, for a cause
that was not traced. The testbench's hang at a core period of exactly
1.0 ns, the macros' power from typical-only views and the empty macro cells
in the GDS stay as in release 2.0.


6. Release 2.2
==============

Release 2.2 holds layout r8, which mends four faults that release 2.1 shows
at the ports and is signed off at 850 and 950 MHz (the run record Port
faults of release 2.1 and layout r8). Its record run is the ``make signoff
RECORD=1`` of commit bfc2c74 in that record, section 5, with the whole
sign-offs o23 (950 MHz) and o24 (850 MHz), whose figures commit 067cce9
holds in runs/signoff.csv. Release 2.2 is commit 1bdd7b1, which adds only
documents and records to bfc2c74.

6.1 The release runs
--------------------

``make signoff RELEASE=1`` in a clean clone of commit 1bdd7b1, with the
locked limits beside it and an empty build folder, rebuilt r8 (synthesis,
placement and the routed, repaired database in 7 min 26 s), ran every own
check of the routed database again, and made the whole sign-offs release
runs, one after another on 14 cores. All 20 steps passed (20 passed, 0
failed) in 4 h 28 min, the idle runs and the release-target check with its
failing cases among them. Run o25, r8 at 950 MHz, passed in
5,997 s and run o26, r8 at 850 MHz, in 6,934 s, longer than o23 and o24
because the hand-off views, two CI runs and bench builds shared the machine
with them. Each of the 20 figures of each report's figures line equals
the record in runs/signoff.csv to the recorded digits, and the record
check found every main figure within 2% of the record:

.. code-block:: text

   o25, 950 MHz
   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed       setup +92.4 ps, hold +10.4 ps
   PASS  ir           2 of 2 items passed         VDD 1.56%, VSS 1.63% (at most 2)
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults

   o26, 850 MHz
   PASS  slack        36 of 36 items passed       setup +95.5 ps, hold +10.4 ps
   PASS  ir           2 of 2 items passed         VDD 1.44%, VSS 1.51% (at most 2)
   PASS  mutants      4 of 4 items passed         29 of 30 caught, 20 of 20 in control logic
   PASS  record       22 of 22 items passed
   SIGNOFF PASS miastko_ilb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The surviving mutant is the one of the record run, in link 0's core
attention, which the README and the run record Port faults of release 2.1
and layout r8 describe.

6.2 Hand-off views and their integration read
---------------------------------------------

``make handoff`` wrote r8's views at both grades from the release clone's
routed database in 1,349 s on 4 threads, beside run o25, and wrote the
notes again with both grades' sign-off figures after run o26.
``make integration-read`` then read both grades of the release clone's views
and passed in 405 s, every session's worst slack and every port within
1.0 ps of its grade's sign-off figure, with the parent session's figures of
the Integration Notes, section 14.4 (register to req_valid +978.4 ps of
setup slack at 850 MHz and +854.6 ps at 950 MHz, rsp_valid to register
+588.1 and +464.3 ps):

.. code-block:: text

   pass  850 MHz: constraints in fresh timing sessions: 6 sessions read clean, worst slack and every port within 1.0 ps of sign-off
   pass  950 MHz: constraints in fresh timing sessions: 6 sessions read clean, worst slack and every port within 1.0 ps of sign-off
   INTEGRATION READ PASS
   integration read took 405 s

``make integration-read-fails`` on the same views saw each of its four
cases fail as expected in 1,654 s (a core period of the other grade, a late
output, a moved pin and an unmatched port), the first run of the read's
failing cases on r8's views.

6.3 What the release leaves open
--------------------------------

The weaknesses that the README lists for r8 stay: the survivor above, which
no test can catch, r8's phy1_clk tree 41.4 ps and ring_clk's 14.0 ps later
than r7's, sign-off's constraint audit of 80 to 100 minutes a grade, the
testbench's hang at a core period of exactly 1.0 ns, the macros' power from
typical-only views and the empty macro cells in the GDS. CI's time on the
CI machine after the changes of the run record CI run time is not yet known.
