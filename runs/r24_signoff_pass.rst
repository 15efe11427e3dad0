=====================================================================
R24: Run Y with the slew step: whole sign-off passes, release run
=====================================================================

This record holds the whole sign-off of run Y's final database after the
slew step of the threshold stage (R23, section 6), the release run on the
same database, a measure of the CI and a check that the stages repeat from a
clean clone.

1. Build
========

The build is run Y's (R23): run X's stages up to global routing (commit
``661dcae``, R22), the routing stage at commit ``6218149``, the second
detailed route at ``41379cb`` and the threshold stage with its slew step at
``e4ab1f6``, with the final stage and GDS after it. Make's content stamps
hold every stage of that build current at commit ``32e25a4`` (later
commits add a Makefile target, change the CI recipe, which no stage reads,
and change documents), so ``make signoff`` rebuilt nothing and ran the checks
alone. The stages were not all built in one run: the routing stage's
``5_route.odb`` was written again from the stage's own ``5_3_eco.odb`` with
the stage's filler steps after make had removed it (R23), and one run of
``make signoff`` from a clean checkout, about 8 hours 30 minutes, has not
been made.

2. Whole sign-off
=================

``make signoff SIGNOFF_RECORD=--record`` ran from 19:44 to 21:00 with
commit ``32e25a4`` checked out. Every project step passed (supply feed
points, floorplan and layer rules on the final database, GDS layers with the
planted-M8 failure, scan shift through all five chains, the four-state run,
the hand-off views with their checks, the clock report): ``7 passed, 0
failed``. ``signoff run`` (excerpt of ``build/signoff/humpback_plt.log``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  lvs          7 of 7 items passed, 1528 s
   PASS  crossings    8 of 8 items passed, 1900 s
   PASS  power        4 of 4 items passed, 2173 s
   PASS  grid         7 of 7 items passed, 2508 s
   PASS  parasitics   3 of 3 items passed, 2908 s
   PASS  electrical   13 of 13 items passed, 2908 s
   PASS  slack        36 of 36 items passed, 2914 s
   PASS  corners      11 of 11 items passed, 2914 s
   PASS  exceptions   3 of 3 items passed, 4025 s
   PASS  clocks       16 of 16 items passed, 4026 s
   PASS  constrained  19 of 19 items passed, 4026 s
   PASS  sdc          23 of 23 items passed, 4026 s
   PASS  ir           2 of 2 items passed, 4198 s
   PASS  macros       15 of 15 items passed, 4268 s
   PASS  routing      7 of 7 items passed, 4586 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS humpback_plt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above the excerpt (lock, size, design, bench, structure,
coverage, placement, equiv, mutants, rtl) passed too. The figures, from
``report.json``:

.. code-block:: text

   setup slack, func   SS +1.06 ps   TT +88.5 ps   FF +137.8 ps
   hold slack, func    SS +18.3 ps   TT +14.2 ps   FF +7.3 ps (shift the same)
   setup slack, shift  SS +810.4 ps
   port skew           32.4 ps (at most 50)
   clock-pin slew      30.2 ps
   power at SS         168.6 mW (macros 118.8, clock 27.0, leakage 5.1)
   static drop at SS   VDD 2.63% (16.6 mV), VSS 2.77% (17.4 mV)
   cells               175,252 placed; 128,081 logic cells after synthesis
   wire                1,363,078 um, 1,849,283 vias, 0 router violations
   DRC                 0 violations (138,185 stock markers in 17 rules not judged)

The 14 figures that ``--record`` writes are those of run Y's sign-off at
``41379cb`` (R23, section 5), so ``runs/signoff.csv`` is unchanged: the
one threshold swap of the slew step moves none of them.

3. Release run
==============

``make signoff-release`` (``signoff run --release`` with its own output
folder) on the same database ran from 21:03 to 22:15, with the working tree
of commit ``910b65c`` (which adds that target) and nothing in
``signoff/pending``. Its ``report.json`` has ``"release": true``; excerpt of
``build/signoff/release.log``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1136 s
   PASS  lvs          7 of 7 items passed, 1704 s
   PASS  electrical   13 of 13 items passed, 2959 s
   PASS  slack        36 of 36 items passed, 2963 s
   PASS  clocks       16 of 16 items passed, 4012 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS humpback_plt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv`` of
section 2 and passes; the other checks passed as in section 2, with the
same slack, hold and port-skew figures. This run is release 1.0.

4. Stages repeat from a clean clone
===================================

``.ci/run`` from a fresh clone of commit ``32e25a4`` with an empty HOME
rebuilt the stack, synthesis, floorplan, grid, scan stage and global
placement at the Makefile's eight threads. Its ``2_floorplan.odb``,
``3_pdn.odb``, ``3_scan.odb`` and ``4_1_global.odb`` have the same SHA-256
as run X's files in the main build, and its ``1_synth.v`` differs only in
the source paths of Yosys's ``src`` attributes. The stages after global
placement were not repeated from the clone.

5. CI time
==========

That clone's ``.ci/run`` passed (4 passed, 0 failed) in 2,636 s, with the
sign-off run of section 2 beside it, so the machine was not idle. Its
steps, by file times: vectors, stack and synthesis 6 minutes,
floorplan, grid and scan stage 1 minute, global placement 32 minutes, the
flow checks 3 minutes, then the early sign-off 2 minutes; the function
checks (mutants 381 s) ran beside the flow.

Global placement was run again alone on the clone's ``3_scan.odb`` at
fourteen threads, with a time on each log line, beside the sign-off run:
29 minutes, of which the first timing-driven iteration's repair_design took
23 (20:36 to 20:59, about 5,500 buffers on 129,000 nets from a spread
placement), the ten routability iterations 2.5, the second timing-driven
iteration 2.5, and scan stitching and detailed placement under 1. More
threads do not help, since that repair runs on one thread. A change there
would move the placement and so every stage after it, and was not made.

Commit ``910b65c`` builds global placement once in ``make ci`` and runs the
flow checks and the early sign-off side by side. Its ``.ci/run`` from a
fresh clone with an empty HOME passed (5 passed, 0 failed) in 2,384 s,
beside the release run of section 3: stack and synthesis 6 minutes, global
placement 30.5, then the flow checks and the early sign-off together 2.5
minutes, against 5 one after the other. Its ``4_1_global.odb`` again has
the same SHA-256 as the main build's.

6. Open
=======

- One ``make signoff`` from a clean checkout (about 8 hours 30 minutes)
  has not been run; the database signed off here was built stage by stage
  (section 1).
- CI stays over the aim of 20 minutes; the first timing-driven repair in
  global placement is most of it (section 5).
- The weaknesses of R23, section 7, other than the slew miss, stand:
  the routing stage's later passes judge pin swaps on nets without wire,
  run X's 19 global-route overflows, a detailed route of a few nets in a
  process of its own, hold at FF +7.3 ps under the flow's 10 ps margin,
  and the capture-clock step's buffer count.
