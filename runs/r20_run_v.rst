=====================================================================
R20: Run V, the ECO in passes on extracted wires, and a feed-row grid
=====================================================================

Run V takes run U's build (R19) from its global-route database on. The
stages up to global routing are run U's, held by make's content stamps;
the routing stage and everything after it ran again with a changed ECO.
All stages ran at the Makefile's pinned thread counts (fourteen for
routing). A grid change for the static drop was measured beside the run
on a copy of run U's final database (section 4).

1. Changes against run U
========================

- ECO in passes (``flow/eco.tcl``, commit ``b6e21f8``). Run U's single
  repair met hold at +10.0 ps on wire-load estimates of the nets it made
  (this kit's libraries hold no wire load, so a new net counts as no wire)
  and the routed wires then read -11.6 ps, and its own scan-enable buffer
  net left 17 pins over the slew limit. The ECO now extracts the routed
  wires, repairs on them, legalizes the changed cells and routes the nets
  it touched, and repeats this while the extracted figures miss a limit,
  up to three passes. Each pass's input figures go to
  ``5_3_eco_passes.txt``.
- Port-register clocks (``flow/port_clock.tcl``, commit ``022646b``). A
  port register whose latest clock arrival exceeds the mean of all
  registers by more than 35 ps moves to a copy of its leaf buffer hung on
  the nearest net up the tree (through buffers only) from which it lands
  within 15 ps of the mean. Run U's 23 late port registers were the level
  builder's ``stage1_data``, behind a 54 ps balance buffer
  (``clkbal_buf_3732682``) that the tree stage had put under
  ``clkbuf_5_18__f_core_clk_regs``. On run U's routed database the step
  moved 24 registers from three leaf buffers and one balance buffer onto
  four new leaf buffers on ``clknet_5_18__leaf_core_clk_regs``, and
  ``stage1_data[56]`` went from 516.1 to 448.0 ps (latest arrival, mean
  455.8 ps; the new nets had no wire yet).
- ``make signoff`` runs ``signoff run`` beside the project's own steps,
  since neither reads what the other writes (run U: 39 minutes of own
  steps, then 89 minutes of ``signoff run``).

2. Two stopped starts of the routing stage
==========================================

Both starts repeated run U's first detailed route (0 violations) and
run U's first ECO pass figure for figure, then added the port-register
step:

.. code-block:: text

   eco input: setup -10.0 / -52.6 ps, hold fast -43.4 / -2106.5 ps, hold slow -23.6 ps, slew 464, cap 0
   port clock: core_clk mean latest arrival 455.4 ps over 22935 registers
   port clock: 9 registers from clkbuf_leaf_359_core_clk_regs (latest 515.5 ps) to port_clk_buf_2 on clknet_5_18__leaf_core_clk_regs, estimate 469.2 ps
   port clock: 24 late port registers, 24 moved to 4 new leaf buffers
   [INFO RSZ-0032] Inserted 1683 hold buffers.
   eco pass 1: 2121 cells new, resized or moved, 4255 nets touched
   eco pass 2 input: setup -23.9 / -1201.5 ps, hold fast -24.7 / -797.1 ps, hold slow 0.5 ps, slew 17, cap 0

The first start then stopped in pass 2's setup repair with signal 11 in
``Resizer::stitchTrees`` under ``UnbufferMove``, after a run of RSZ-0075
warnings (``makeBufferedNet failed``) for drivers on extracted wires. A
copy of the same repair in a process of its own (run U's routed database
and SPEF) crashed under ``BufferMove`` in
``GlobalRouter::getPinGridPositions``. Later passes now repair setup
without buffer removal and rebuffering (commits ``2fffbff``, ``0549ac5``).

The second start passed pass 2. Setup repair over all 130 endpoints went
from -23.9 to +6.0 ps on its own estimates with 32 resized cells, five pin
swaps and two clones, and 36 hold buffers took hold from -24.7 to
+10.0 ps. Routed and extracted again:

.. code-block:: text

   eco pass 3 input: setup -9.7 / -103.8 ps, hold fast 6.7 / 0.0 ps, hold slow 11.4 ps, slew 17, cap 0
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew30517/Y' and net 'net30508' at grid (239115, 10545): found route to 1 pins, expected 15

Hold was met on the routed wires after two passes. ``repair_design`` had
changed nothing on the 17 slew pins in pass 2 (it times a net by its own
estimate), and in pass 3 it stopped the stage with RSZ-0074, a Tcl error,
before the database was written. Later passes now leave slew to
repeaters placed by the extracted figures (``flow/slew_repeaters.tcl``:
the loads of a signal net that are over the limit move to a chain of
BUFx12f repeaters at most 40 um apart along an L from the driver to
their centre), and an error in a later pass's repair ends the passes once
the changes so far are routed (commit ``aa64dc3``).

3. Third start of the routing stage
===================================

The routing stage started again at 05:57 with commit ``aa64dc3`` and
ended at 07:53, after 116 minutes: the first detailed route (0
violations) and pass 1 as in the two starts before, then three passes.
Pass 2 printed:

.. code-block:: text

   slew repeaters: net31453, 15 loads over the limit 85.6 um from wire31462, 2 repeaters
   slew repeaters: u_crossbar/net23709, 1 loads over the limit 109.5 um from u_crossbar/place23710, 2 repeaters
   slew repeaters: u_crossbar/net23453, 1 loads over the limit 110.7 um from u_crossbar/place23454, 2 repeaters
   [INFO RSZ-0051] Resized 27 instances: 4 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0032] Inserted 563 hold buffers.
   eco pass 2: 595 cells new, resized or moved, 1198 nets touched

and pass 3, on the wires that pass 2 routed, found no slew miss, resized
47 cells and cloned two for 50 setup endpoints, and added 29 hold buffers
(hold was met, under the 10 ps margin). The ECO's figures at the input of
each pass, on the extracted wires (``5_3_eco_passes.txt``):

======  ============  ============  ============  ============  ======
Pass    Setup WNS     Setup TNS     Hold WNS FF   Hold TNS FF   Slew
======  ============  ============  ============  ============  ======
1       -10.0 ps      -52.6 ps      -43.4 ps      -2,106.5 ps   464
2       -23.9 ps      -1,201.5 ps   -24.7 ps      -797.1 ps     17
3       -20.4 ps      -294.2 ps     +7.7 ps       0             0
Result  -9.0 ps       -80.9 ps      +9.9 ps       0             0
======  ============  ============  ============  ============  ======

Every pass's detailed route ended with no violation, and no antenna
violation was left. The ECO changed 2,791 cells and touched 5,583 nets,
against 2,219 and 4,437 in run U.

==========================  ===========  ===========
Figure (stage extraction)   Run U        Run V
==========================  ===========  ===========
ECO result, setup WNS, SS   -19.5 ps     -9.0 ps
ECO result, setup TNS, SS   -673 ps      -81 ps
ECO result, hold WNS, FF    -11.6 ps     +9.9 ps
ECO result, hold WNS, SS    +0.5 ps      +12.0 ps
ECO result, slew misses     17           0
Routing violations          0            0
Antenna violations          0            0
==========================  ===========  ===========

Setup is the one figure the passes left. Pass 2 ended its setup repair
at +6.0 ps on its own estimates, then added 563 hold buffers, and the
routed wires read -20.4 ps; pass 3 ended at +5.2 ps on its estimates and
the routed wires read -9.0 ps. Which of the changes cost the difference
was not traced.

4. Static drop: M6 pairs beside the bank field's feed rows
==========================================================

Sign-off's drop map of run U puts every worst node in the bank field: the
south row of bank macros at 22.6 to 24.2 mV on VSS, the north row at
about 21 mV, and the worst standard cell at 22.0 mV in the channel
between banks b0 and b1, halfway between two feed rows. The bank macros
draw about 134 mA from about 14,400 um2, some 9.4 mA per 1,000 um2
against 1.6 mA in the rest of the die, so each feed point over the field
carries about 17 mA against 1 to 5 mA elsewhere (instance currents summed
to the nearest feed point). Cells within 3 um of a feed point in the
field already read 8.7 to 11.3 mV, against 2.3 to 5.7 mV beside feed
points in the logic, and the drop rises to 12 to 17 mV at 8 um and 18 to
19 mV at 16 to 20 um from the feed row. The current leaves each feed
point through one 0.544 um M7 strap and the single M6 pair of the feed
row, and both are at their width limit.

The trial adds one M6 pair 4 um to each side of the feed-row pair at 20
and 60 um, over the bank field's x range plus one pitch, with the core
grid's own vias at every crossing with the M5 and M7 straps
(``scripts/trials/feed_row_m6_pairs.tcl``). The pairs were drawn on a copy
of run U's final database, without moving its signal wires, and the
sign-off command's own ``ir`` check was run on each copy with a copy of
the sign-off configuration whose database and netlist paths name the
copy (``signoff run CONFIG --only ir --out DIR -j 1``, about 28 minutes
each):

=====================================  ==============  ==============  ===========
Database                               VSS             VDD             M6 tracks
=====================================  ==============  ==============  ===========
Run U, copy without change             3.456%          3.335%          20.2%
Feed-row pairs (four pairs)            2.838%          2.755%          22.9%
Shifted pairs over the whole field     2.845%          2.686%          27.6%
=====================================  ==============  ==============  ===========

The unchanged copy gives run U's sign-off figures, so the set-up
reproduces the check. With the feed-row pairs the worst nodes stay on
banks b0 and b3 (19.9 and 19.3 mV). M7 stays at 28.9% of its tracks and
M5 at 8.9%. The pairs have not been routed: they take about 7% more of
the M6 tracks across the field's height, where runs M and P overflowed
on M6 (R16), so the change goes into the grid stage only with a global
route that shows no overflow. It is the fourth grid attempt, after R15,
trial R (R17) and run U (R19), and it needs a run from the grid stage.

5. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` started at 05:57 with commit
``aa64dc3`` on run U's build (global-route database and earlier held by
the content stamps). The routing stage took 116 minutes and the final
stage and GDS 11. Every project step passed (supply feed points,
floorplan and layer rules on the final database, GDS layers, scan shift
through all five chains, the four-state run, the hand-off views with their
constraint and abstract checks, the clock report). The sign-off command
itself stopped at once: it and the own steps ran side by side for the
first time, both evaluated the content stamps, and their shared temporary
file gave ``mv: cannot stat platform.sha.new``. The same race touched the
stack stamp, so the stack and synthesis were rebuilt with unchanged
content (the floorplan stamp, which hashes the netlist, stayed the same).
Each stamp now writes a temporary file of its own (``db412c5``), and
``make signoff-run SIGNOFF_RECORD=--record`` was run on the same build at
08:27; it took 81 minutes and printed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2512 s
         fail pending/*: nothing fails under the pending row humpback_plt:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 2519 s
         fail setup/func/SS: -0.012265 ns (at least 0), cf_ready to u_output_buffer/prefetch[26]$_DFFE_PP_/D; 53 of 53217 endpoints miss, by 0.3262 ns in all
   FAIL  clocks       16 of 17 items passed, 3698 s
         fail pending/*: nothing fails under the pending row humpback_plt:clocks: remove the row
   OPEN  ir           0 of 2 items passed, 4495 s
         fail drop/VSS: 3.4559 % (at most 3), 24.2 mV at u_bank_field/u_bank_b0/u_macro (8.9, 21.6)
         fail drop/VDD: 3.3349 % (at most 3), 23.3 mV at u_bank_field/u_bank_b3/u_macro (77.156, 21.984)
   PASS  routing      7 of 7 items passed, 4713 s
   SIGNOFF FAIL humpback_plt (not signed off): 24 passed; failed: clocks, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slew, port skew and hold now pass, and the electrical and clocks rows
are removed from ``signoff/pending``. The clock report of the final
database gives core_clk registers from 403.2 to 497.1 ps (mean 427.1),
port registers from 411.3 to 454.1 ps and the SRAM clock pins from 420.0
to 488.5 ps. Power is 174.9 mW. ``runs/signoff.csv`` holds run V's
figures.

==============================  =================  =================
Check                           Run U              Run V
==============================  =================  =================
Setup WNS, func SS              -22.3 ps (125)     -12.3 ps (53)
Hold WNS, func FF               -11.6 ps (84)      +9.9 ps
Slew over 320 ps, SS            17 pins            met
Port skew, core_clk, SS         58.6 ps            met (27 ps)
Clock-pin slew, TT              met                met
Static drop, VDD / VSS          3.33% / 3.46%      3.33% / 3.46%
Detailed routing, DRC, LVS      met                met
Power (estimate)                174.8 mW           174.9 mW
==============================  =================  =================

The worst setup path runs from ``cf_ready`` (500 ps budget) through a
40 ps hold buffer and a 40-load fanout buffer to the output buffer's
``prefetch`` registers. The worst register path at the final stage's
extraction (-9.0 ps) runs from the lifting unit's ``product[165]``,
clocked at 500.4 ps, to the bucket accumulator's working registers,
clocked at 393.4 ps, so about 107 ps of it is clock skew.

6. What stays open
==================

- Setup, -12.3 ps at SS on 53 endpoints. Next: hold buffers off the
  ``cf_ready`` paths (the port registers moved earlier, so hold there has
  room), and the skew between the lifting unit and the bucket accumulator.
- Static drop, 3.46% and 3.33%. Next: the feed-row M6 pairs of section 4
  in the grid stage, judged by a global route with no overflow, then a
  run from the grid stage.
- The clock and slew repeaters run in the ECO; the clock repeaters belong
  in the tree stage, before the balance.
- Run V is not a clean rebuild: its stages up to global routing are run
  U's, held by content stamps. Release 1.0 is not made.
