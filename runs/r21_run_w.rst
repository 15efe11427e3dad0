=====================================================================
R21: Run W, feed-row M6 pairs in the grid and later capture clocks
=====================================================================

Run W rebuilds every stage from the power grid on, in a build folder of
its own that held only run V's stack, synthesis and floorplan (same
content, kept by the content stamps). All stages ran at the Makefile's
pinned thread counts (eight, fourteen for routing). A second start of the
routing stage on run V's own global-route database, with only the ECO
change, was begun beside it and stopped after about 20 minutes in its first
detailed route, since two routers of 20 GB each left too little memory
for the ECO's extraction; it has no result.

1. Changes against run V
========================

- Grid (``flow/pdn.tcl``, commit ``8a4e852``). An M6 pair 4 um to each
  side of the feed-row pair at 20 and 60 um, over the bank field's x
  range plus one pitch, with the core grid's vias at its crossings with
  the M5 and M7 straps. Sign-off's ``ir`` check had measured this on a
  copy of run U's final database at 2.838% on VSS and 2.755% on VDD
  against 3.456% and 3.335% (R20, section 4). The grid stage of run W
  reports 22.9% of the M6 tracks and 28.9% of the M7 tracks under supply
  straps (20.2% and 28.9% in run V), and the supply feed points are
  unchanged (``make check-power-sources``).
- Later capture clocks (``flow/capture_skew.tcl``, commit ``237902a``),
  in the ECO's first pass after the port-register step. All 53 endpoints
  that run V's sign-off found over the setup limit were registers whose
  clock arrives well before the clock of the registers that reach them
  (R20, section 5): 37 prefetch registers of the output buffer behind
  ``cf_ready`` at 390 ps against the 457 ps of the register that the
  port budget counts from, and 16 registers of the bucket accumulator at
  393 ps behind the lifting unit's product registers at 500 ps. Setup
  repair gained nothing on them over three passes. A register whose data
  input has less than 15 ps of setup slack moves onto a new buffer (a
  copy of its clock driver, or a BUFx8 behind a clock gate) hung on its
  own clock net, one buffer later, when every path it launches has the
  buffer's delay plus 20 ps of slack, its data input has the delay plus
  10 ps of hold slack, and a port register stays within 15 ps of its
  clock's mean arrival.

Before the run, the step was tried in a process of its own on run W's
global-route database with placement parasitics: 427 registers under
15 ps, 278 moved onto 145 new buffers (10 kept by launch slack, 115 by
hold slack, 24 by port skew), TNS -1,418.8 to -994.6 ps, WNS unchanged
at -43.6 ps, fast-corner hold +1.1 to -4.5 ps with no repair after it.

2. Stages before routing
========================

.. code-block:: text

   stage            run V (R20, run U's stages)          run W
   placement        -0.3 / -0.5 ps, hold +10.2 ps        -16.2 / -95.6 ps, hold +10.1 ps
   tree, balanced   -76.7 / -45,296.5 ps, hold -45.5     -95.5 / -50,077.4 ps, hold -70.7
   tree, repaired   -43.9 / -5,268.6 ps, hold +7.6       -41.5 / -5,912.3 ps, hold +9.2
   balance buffers  759 (core_clk target 454.3 ps)       589 (core_clk target 440.3 ps)
   clock-pin slew   67.0 ps worst, 29 pins over 60 ps    66.5 ps worst, 20 pins over 60 ps
   global route     -23.9 / -1,840.0 ps, hold -45.5      -44.4 / -8,893.1 ps, hold -28.3
   overflow         none                                 none

Run W's placement differs from run V's from global placement on (the
straps change the routability estimate). Its worst placed paths are
``cf_ready`` into the configuration receiver's ``slice_count``
(-16.2 ps); after global routing the worst is the weight unit's divider,
stage 0's ``divisor_reg`` (clock 452.6 ps) to stage 1's
``remainder_reg`` (clock 396.1 ps), 56 ps of clock skew inside one
divider group, -44.4 ps.
