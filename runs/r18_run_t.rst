=====================================================================
R18: Run T, the flow of trial S through routing, ECO and sign-off
=====================================================================

Run T is the first run of the present flow through every stage and
``make signoff SIGNOFF_RECORD=--record``. Make's content stamps held the
floorplan to tree stages, which had been built in the same build folder
with the stage inputs of trial S (R17, section 4), so the run rebuilt the
global-route stage and everything after it. The global-route database
came out identical to trial S's (same figures, same 0 overflow). All
stages ran at the Makefile's pinned thread counts (eight, fourteen for
routing).

1. Two faults of the routing stage, found on trial S's database
================================================================

Trial S's routing stage left hold at -67.6 ps after its ECO. Its routed
database (before the ECO) was loaded again in a process of its own, with
the stage's own constraints and extraction, to find out why.

Clock net names. The tree stage names the bank clock spines and the
output buffer's tap and feed repeaters with the same name for the cell and
for the net it drives. In SPEF an inner node of net ``N`` is written
``N:k``, which the reader takes for pin ``k`` of cell ``N``. Reading the
stage's own SPEF therefore dropped 1,001 nodes of these eight clock nets:

.. code-block:: text

   [WARNING STA-1652] .../5_3_eco_input.spef line 355774, pin bank_clk_spine_1:20 not found.
   ...
   (1,001 such lines)

With the eight nets renamed before extraction, no STA-1652 line remained
and the ECO's input read setup -29.6 ps instead of -41.5 ps (hold -119.3 ps
both ways, hold TNS -15,131 ps instead of -16,722 ps). The routing stage
now renames them first (``flow/detail_route.tcl``, commit ``ec8be01``).

Hold repair. On the renamed database the ECO's repair sequence was run
without routing. One round of ``repair_timing -hold`` stopped at -68.0 ps
with ``RSZ-0064``, as in trial S, on the bank channel registers' scan
inputs; a second round, started from what the first left, ended at
+10.0 ps with setup unchanged:

.. code-block:: text

   FIG setup: setup -1.4 / -1.4, hold fast -119.3 / -15131.5, slew 17
   FIG hold1: setup -1.4 / -1.4, hold fast -68.0 / -705.2, slew 17
   FIG hold2: setup -1.4 / -1.4, hold fast 10.0 / 0.0, slew 17

The ECO now repeats hold repair, up to three rounds, while any endpoint
fails (``flow/eco.tcl``, commit ``ec8be01``). The worst hold endpoints
were bank channel registers whose capture clock comes through
``clkbuf_5_18__f_core_clk_regs``. That tree buffer stands in the bank
field at (151, 60) um and drives six leaf buffers 30 to 37 um north of it
and two 24 um east and 17 um south, 32 fF of wire in all; at FF the
buffer and the leaf buffer behind it took 74.7 ps and 89.4 ps, and the
capture registers' clock arrived 144 ps after their neighbours' on the
next leaf net. The tree stage's move of field buffers to their loads
(R17, section 3) leaves this buffer where it is, because one of its loads
is a clock load cell of the builder inside the field.

2. Routing stage
================

DRT1 took 35 minutes and the ECO, with its second detailed route, 34
minutes. The stage printed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco input: setup -29.6 / -2053.4 ps, hold fast -119.3 / -15131.5 ps, hold slow -115.6 ps, slew 147, cap 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 192 hold buffers.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   eco: 4623 cells new, resized or moved, 8844 nets touched
   eco result: setup -50.5 / -1699.8 ps, hold fast 1.9 / 0.0 ps, hold slow 12.1 ps, slew 166, cap 0
   route: 0 DRC violations before the ECO, 0 after it, 0 antenna nets

The routing stage's figures, trial S against run T:

==========================  ===========  ===========
Figure (stage extraction)   Trial S      Run T
==========================  ===========  ===========
ECO input, setup WNS, SS    -41.5 ps     -29.6 ps
ECO result, setup WNS, SS   -47.4 ps     -50.5 ps
ECO result, setup TNS, SS   -1,411 ps    -1,700 ps
ECO result, hold WNS, FF    -67.6 ps     +1.9 ps
ECO result, hold TNS, FF    -717 ps      0.0 ps
Routing violations          0            0
Antenna violations          0            0
==========================  ===========  ===========

Hold is now met in the stage's own timing. Setup is not: the repair
reached -1.4 ps before the second route, and the routed result reads
-50.5 ps. The worst path runs from the lifting unit's ``product[257]`` to
the bucket accumulator's ``g_working[0].g_channel[1].high[17]``, and 103 ps
of it is clock skew: the launch register's clock arrives at 498.0 ps at
SS and the capture register's at 394.8 ps, on two branches of the gated
``core_clk`` tree (``clkbuf_1_1_x`` and ``clkbuf_1_0_x``).

3. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` started at commit ``ec8be01``
after ``make grt`` (1 hour), and took 3 hours 50 minutes: routing with
the ECO 1 hour 14 minutes, the final stage and GDS 7 minutes, the
project's own steps 44 minutes and ``signoff run`` 1 hour 45 minutes. Its first step, ``check-power-sources``, failed: the grid of
trial R had moved the feed points and the committed file still held run
M's. The new file was committed as ``cff35a3`` before ``signoff run``
started, so sign-off's drop analysis read the feed points of run T's own
grid. The project's other steps passed: the floorplan and layer rules on
the final database (utilization 50.46%, SLVT 4.6%, power tracks M6 20.2%
and M7 27.5%), the GDS layers, the scan shift through all five chains, the
four-state run, the hand-off views with their constraint and abstract
checks, and the clock report.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1534 s
         fail rule/M7.W.2: 71 of 'Max. horizontal width of M7 : 640nm' at (152.14, 118.80) ...; stock blocks have none
   FAIL  lvs          7 of 8 items passed, 1924 s
         fail pending/*: nothing fails under the pending row humpback_plt:lvs: remove the row
   OPEN  electrical   7 of 13 items passed, 3533 s
         fail slew/func/SS: 146 pins over; worst u_core_reset_sync/_4_/B 0.4641 ns (at most 0.32)
   OPEN  slack        38 of 39 items passed, 3546 s
         fail setup/func/SS: -0.052892 ns (at least 0), pt_valid to u_level_builder/stage1_data[45]$_DFFE_PP_/D; 112 of 53193 endpoints miss
   OPEN  clocks       13 of 16 items passed, 4956 s
         fail port_skew/func/SS/core_clk: 0.14715 ns (at most 0.05), u_level_builder/stage1_data[47]$_DFFE_PP_/CLK at 0.5976, mean 0.4504
   FAIL  ir           2 of 3 items passed, 5498 s
         fail pending/*: nothing fails under the pending row humpback_plt:ir: remove the row
   FAIL  routing      7 of 8 items passed, 5574 s
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL humpback_plt (not signed off): 20 passed; failed: routing, ir, lvs, goals; open: drc, slack, clocks, electrical

The four failures are rows of ``signoff/pending`` under which nothing
fails any more: routing, static drop, LVS and the outline goal now pass,
and their rows are removed. Run Q against run T at sign-off:

==============================  =================  =================
Check                           Run Q              Run T
==============================  =================  =================
Setup WNS, func SS              -130.3 ps (238)    -52.9 ps (112)
Hold WNS, func FF               -2.4 ps (5)        met
Slew over 320 ps, SS            986 pins           146 pins
Port skew, core_clk, SS         88.3 ps            147.2 ps
Clock-pin slew, TT              215.6 ps           met
Static drop, VDD / VSS          5.10% / 4.11%      2.68% / 2.65%
Detailed routing                64 markers         met
DRC                             fail               M7.W.2, 71 markers
LVS                             fail               match
Die area                        84,783 um2         84,578 um2 (goal)
Power (estimate)                178.1 mW           175.7 mW
==============================  =================  =================

The M7 straps of 1.2 um that trial R's grid introduced are wider than the
deck allows (640 nm), and the kit's width table for M7 ends at 0.544 um.
The grid now draws a 0.544 um M7 strap of each net every 5 um, the same
pattern at half the pitch with 91% of the metal; at the grid stage it
takes 28.9% of the M7 tracks. It has not been routed or signed off, and
by the estimate of the Humpback-PLT Specification, section 10.2, its mesh
drops about 5% more than run T's.

The worst setup path starts at ``pt_valid``, whose budget counts from the
bucket accumulator's ``close_pass[1]`` clock pin (478.7 ps at SS), and
ends at a level builder register whose clock arrives at 561.0 ps through
``clkbuf_5_18__f_core_clk_regs`` (90.0 ps) and ``clkbal_buf_14031953``
(99.3 ps), the same branch as in section 1. At FF the late capture clock
made the path a hold miss, and the ECO put six hold buffers on it, about
200 ps at SS. The port skew miss is the same branch: its 25 port registers
over the limit are the level builder's ``stage1_data`` registers behind it.

Of the 146 slew misses, 144 are clock-gate ``SE`` pins in the bucket
accumulator on the buffer tree of ``scan_en`` (nets of up to 140 loads
driven by BUFx24), up to 386 ps, and 2 are the core reset synchronizer's
inputs from ``scan_mode`` (464 ps). The ECO's ``repair_design`` lifted
the case analysis on ``scan_en`` but did not split those nets; why it
left them was not traced.

4. A post-route balance, probed
===============================

The register clock arrivals on the routed wires of trial S's database
(extracted, slow corner) lie between 451.3 ps (5%) and 540.1 ps (97.5%),
with a median of 472.3 ps and a maximum of 632.0 ps. The tree stage's
balance (``flow/balance_tree.tcl``) was run on that database with the
extracted parasitics, padding to the 97.5% point in steps of 30 ps:

==========  =======  ==================  ===================
Pass        Buffers  Setup WNS / TNS     Hold WNS / TNS (FF)
==========  =======  ==================  ===================
Before      0        -29.6 / -2,053 ps   -119.3 / -15,131 ps
1           160      -23.4 / -876 ps     -108.8 / -17,590 ps
2           203      -46.3 / -1,195 ps   -96.3 / -16,131 ps
3           461      -37.9 / -600 ps     -89.1 / -13,176 ps
==========  =======  ==================  ===================

The new buffers' nets are timed on wire load models in that session, so
these figures are estimates. TNS fell to less than a third, but the worst
path got worse after the second pass, so the step was not put into the
flow. This probe was not routed.

5. What stays open
==================

Run T is the best routed database so far and the release's database.
Still open, each a row of ``signoff/pending``:

- Setup, -52.9 ps at SS on 112 endpoints, and port skew, 147.2 ps. The
  cause named by both worst paths is the tree branch of
  ``clkbuf_5_18__f_core_clk_regs``, a buffer in the bank field that feeds
  leaf buffers 30 to 37 um north of it and 24 um east of it. Earlier
  attempts on the clock tree: registered clock-gate enables and tree
  settings (R13), the insertion-delay balance (R15), buffers off the bank
  field, the output buffer tap and bank clock spines (R17), the
  post-route balance probe (section 4). The next step is to split such a
  net by its load groups in the tree stage, so that the branch reaches the
  level builder at the registers' mean latency.
- Slew, 146 pins on the ``scan_en`` and ``scan_mode`` trees.
- DRC, M7.W.2 on run T's grid; the fix is committed and needs a full run
  from the grid stage.

Not run: CI on an idle machine for this commit, and a rerun of the
present flow from the grid stage with the narrower M7 straps.
