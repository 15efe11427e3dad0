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

Not yet run for run V.
