..
   ===========================================================================
   release.rst    release 1.0: the release run and the hand-off read
   ===========================================================================

###########
Release 1.0
###########

Release 1.0 is commit 1046b69. It holds layout r5, signed off by run o6
(the whole recorded sign-off of ``make signoff RECORD=1`` from a clean
checkout) and by the release run below.

1. Release run
==============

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

2. Hand-off views and their integration read
============================================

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

3. What the release leaves open
===============================

Nothing in signoff/pending. The weaknesses that the README lists stay: the
macros' power and timing rest on typical-only views, the kit has no layout
for them, 11 macro supply bars of each response-macro column have no via,
and hold in shift mode has 1.8 ps to spare at FF. The commits after 1046b69
change documents, run records and the order of the CI steps, not the design,
its constraints or its flow.
