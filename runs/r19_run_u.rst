=====================================================================
R19: Run U, the narrowed M7 grid from an empty build through sign-off
=====================================================================

Run U rebuilt every result from an empty ``build/`` on a new machine: the
stack, synthesis and every stage, then ``make signoff
SIGNOFF_RECORD=--record``. It is the first full run of the grid with
0.544 um M7 straps every 5 um (commit ``6ec71b3``), and it carries three
changes made for run T's misses (R18), and one made during the run. All
stages ran at the Makefile's pinned thread counts (eight, fourteen for
routing).

1. Changes against run T
========================

Commit ``c454657``, before the run started:

- Tree stage (``flow/cts.tcl``). Run T's setup and port-skew misses were
  captured behind ``clkbuf_5_18__f_core_clk_regs``, a tree buffer in the
  bank field whose loads lay north and east of the field, so the rule that
  moves a field buffer to the centre of its loads left it (the centre lay
  in the field), and a dummy load of the builder's in the field also held
  it. Dummy loads (``clkload*``) no longer count and are removed with the
  move, and a field buffer whose loads lie on more than one side of the
  field is copied: each side's loads get a copy of the same cell at their
  centre, fed from the buffer's input net, so the branch keeps its depth.
- Placement, global-route and ECO repair (``flow/place.tcl``,
  ``flow/global_route.tcl``, ``flow/eco.tcl``). Run T's 146 slew misses
  were clock-gate ``SE`` pins on ``scan_en`` nets of up to 140 loads
  driven by BUFx24, and two pins on ``scan_mode``, which case analysis
  holds constant in the flow, so repair never saw them. The ECO's own
  figures show the mechanism: repair left 17 slew misses on estimated
  wires before the second route, and the routed result read 166 (R18,
  section 1). Repair now holds every net to 40 loads
  (``set_max_fanout``), with ``scan_mode`` released for the electrical
  repair and held again after it.

Commit ``02e2e7f``, during the run (section 3): repeaters on clock nets
whose driver stands far from its clustered loads, in the ECO.

2. Placement, tree and global routing
=====================================

Synthesis to placement took 46 minutes. Placement's electrical repair
found 528 nets over 40 loads and inserted 721 buffers in 534 nets, and
placement ended at setup -0.3 ps (TNS -0.5 ps) at SS and hold +10.2 ps at
FF, with 151,799 cells and 21,699 um2 of cells and an SLVT share of 0.7%.

The tree stage printed:

.. code-block:: text

   clock buffer clkbuf_1_1_1_core_clk copied for its east loads: clk_field_split_0, 1 loads
   clock buffer clkbuf_4_12_0_core_clk copied for its north loads: clk_field_split_1, 1 loads
   clock buffers moved off the bank field: 40, copies for split loads: 2, dummy loads removed: 16
   balance core_clk target 454.3 ps, 7 passes, 759 buffers
   clock groups: 5765, mean arrival from 114.7 to 493.9 ps (slow)
   clock pin slew: worst 67.0 ps (slow), 29 pins over 60 ps
   tree: setup WNS -76.7 ps, TNS -45296.5 ps (slow), hold WNS -45.5 ps (fast)
   cts: setup WNS -43.9 ps, TNS -5268.6 ps (slow), hold WNS 7.6 ps (fast)

The tree differs from run T's, since the placement differs. The move
rule runs until no buffer in the field drives loads that all lie outside
it; the two copies it made this time were of buffers high in the tree
with one load on each side. The stage's worst setup path after
repair ran from ``cf_ready`` to the configuration receiver's
``slice_count[8]``, whose capture clock arrived at 379.9 ps against the
port budget's reference at 439.2 ps.

Global routing ended with no overflow (1,558,174 um of wire) and printed:

.. code-block:: text

   before repair: setup WNS -166.4 ps, TNS -38813.1 ps (slow), hold WNS -45.3 ps (fast), 12944 slew, 2 capacitance
   after repair_design: setup WNS -87.2 ps, TNS -35573.1 ps (slow), hold WNS -45.5 ps (fast), 650 slew, 0 capacitance
   after repair: setup WNS -23.9 ps, TNS -1840.0 ps (slow), hold WNS -45.5 ps (fast), 650 slew, 0 capacitance

3. Long clock nets of the gated tree
====================================

The 12,944 slew misses before repair, against run T's 151, were read on
the tree database with the stage's constraints and placement RC (a
process of its own): 35 pins over 320 ps, every one a leaf buffer's input
on the gated ``core_clk`` tree. Three last-level buffers
(``clkbuf_7_118__f``, ``clkbuf_7_119__f``, ``clkbuf_7_123__f``) stood at
about (153, 112) um, west of the corridor, with their dummy loads beside
them, while their 10 to 14 leaf buffers lay together at about (225, 42) um
in the south arm. The leaf buffers' inputs had up to 437 ps of slew. The
builder placed them there; the tree stage's moves did not touch them
(their dummy loads were still in place). Repair does not mend clock nets,
so 650 slew misses remained after the global-route stage.

The routing stage had started; it was stopped, and the ECO was given a
step before its repair (``flow/clock_repeaters.tcl``, commit
``02e2e7f``): a clock net whose loads lie within 20 um of their centre,
whose driver stands 75 um or more from that centre, and whose loads see
more than 150 ps of slew gets BUFx12 repeaters at most 45 um apart along
an L from the driver to the centre, and its loads move onto the last
repeater. A repeater point on a macro or a hard blockage moves to the
nearest free place. On the tree database, with placement RC, it put 24
repeaters on 11 nets and left no slew miss; the latest of these branches
went from 511.6 to 477.1 ps, and branches whose nets were not changed
kept their arrivals (a first form without the slew condition had also
made short single-load nets up to 29 ps later, and was not taken). The
step belongs in the tree stage, before the balance; it was put in the ECO
because the tree and global-route stages of this run were already built.

4. Routing stage
================

The routing stage ran again from 21:38 with commit ``02e2e7f`` and took
68 minutes: the first detailed route ended with no violation, then the
ECO printed:

.. code-block:: text

   eco input: setup -10.0 / -52.6 ps, hold fast -43.4 / -2106.5 ps, hold slow -23.6 ps, slew 464, cap 0
   clock net clknet_5_31_0_core_clk: 139.8 um from clkbuf_5_31_0_core_clk to its 4 loads, slew 190.1 ps, 3 repeaters
   clock net clknet_7_116__leaf_core_clk: 136.2 um from clkbuf_7_116__f_core_clk to its 9 loads, slew 237.1 ps, 3 repeaters
   clock net clknet_7_118__leaf_core_clk: 139.0 um from clkbuf_7_118__f_core_clk to its 10 loads, slew 180.5 ps, 3 repeaters
   clock net clknet_7_119__leaf_core_clk: 145.3 um from clkbuf_7_119__f_core_clk to its 14 loads, slew 207.3 ps, 3 repeaters
   clock net clknet_7_121__leaf_core_clk: 101.3 um from clkbuf_7_121__f_core_clk to its 11 loads, slew 169.8 ps, 2 repeaters
   clock net clknet_7_123__leaf_core_clk: 137.3 um from clkbuf_7_123__f_core_clk to its 11 loads, slew 185.2 ps, 3 repeaters
   clock repeaters: 17 on 6 nets, 0 nets skipped
   [INFO RSZ-0034] Found 62 slew violations.
   [INFO RSZ-0038] Inserted 95 buffers in 62 nets.
   [INFO RSZ-0032] Inserted 1785 hold buffers.
   eco: 2219 cells new, resized or moved, 4437 nets touched
   eco result: setup -19.5 / -673.4 ps, hold fast -11.6 / -282.3 ps, hold slow 0.5 ps, slew 17, cap 0
   route: 0 DRC violations before the ECO, 0 after it, 0 antenna nets

On the routed wires the long clock nets' loads saw 170 to 237 ps, less
than the placement estimate, so six of the eleven nets met the step's
condition. One round of hold repair reached +10.0 ps on wire-load
estimates of the new nets; on the routed wires hold read -11.6 ps.

==========================  ===========  ===========
Figure (stage extraction)   Run T        Run U
==========================  ===========  ===========
ECO input, setup WNS, SS    -29.6 ps     -10.0 ps
ECO input, setup TNS, SS    -2,053 ps    -52.6 ps
ECO input, hold WNS, FF     -119.3 ps    -43.4 ps
ECO result, setup WNS, SS   -50.5 ps     -19.5 ps
ECO result, setup TNS, SS   -1,700 ps    -673 ps
ECO result, hold WNS, FF    +1.9 ps      -11.6 ps
ECO result, slew misses     166          17
Routing violations          0            0
Antenna violations          0            0
Nets touched by the ECO     8,844        4,437
==========================  ===========  ===========

The final stage, with its own extraction, read setup -19.5 ps (TNS
-830.7 ps) at SS and hold -11.6 ps (TNS -282.3 ps) at FF, with 173,179
cells, 25,230 um2 of cells and an SLVT share of 3.6%. The GDS was written
at 22:57.

5. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` started at 19:09 from an empty
``build/`` at commit ``c454657`` (routing stage restarted at ``02e2e7f``,
section 3) and ended at 01:05, about 5 hours 56 minutes including the
routing stage's first 14 minutes, which were stopped: synthesis to
placement 46 minutes, the tree 33, global routing 54, routing with the ECO 68, the
final stage and GDS 11, the project's own steps 39 and ``signoff run``
89. Every project step passed: supply feed points, the floorplan and layer
rules on the final database (utilization 50.46%, SLVT 3.6%, power tracks
M6 20.2% and M7 28.9%), the GDS layers, the scan shift through all five
chains, the four-state run, the hand-off views with their constraint and
abstract checks, and the clock report. ``signoff run`` printed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1213 s
         fail pending/*: nothing fails under the pending row humpback_plt:drc: remove the row
   FAIL  ir           0 of 2 items passed, 2944 s
         fail drop/VSS: 3.456 % (at most 3), 24.2 mV at u_bank_field/u_bank_b0/u_macro (8.9, 21.6)
         fail drop/VDD: 3.3347 % (at most 3), 23.3 mV at u_bank_field/u_bank_b3/u_macro (77.156, 21.984)
   OPEN  electrical   7 of 13 items passed, 3228 s
         fail slew/func/SS: 17 pins over; worst u_query_pipe/u_parent_slots/g_set[3].g_slot[1].u_clock_gate/u_icg_split25/SE 0.4415 ns (at most 0.32)
   OPEN  slack        34 of 39 items passed, 3240 s
         fail setup/func/SS: -0.022334 ns (at least 0), cf_ready to u_output_buffer/prefetch[26]$_DFFE_PP_/D; 125 of 53217 endpoints miss
         fail hold/func/FF: -0.011635 ns (at least 0), u_query_pipe/u_bucket_accumulator/u_update_divider/held_dividend[15]$_DFF_P_/QN to u_query_pipe/u_bucket_accumulator/u_update_divider/start_low_bits[15]$_DFF_P_/D; 84 of 53209 endpoints miss
   OPEN  clocks       14 of 16 items passed, 4554 s
         fail port_skew/func/SS/core_clk: 0.058575 ns (at most 0.05), u_level_builder/stage1_data[56]$_DFFE_PP_/CLK at 0.4855, mean 0.4269; 23 of 345 port registers over
   PASS  routing      7 of 7 items passed, 5143 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL humpback_plt (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Lines shortened to the first failing item of each check; the TT, FF and
shift lines give the same pins and paths.) DRC now passes: the narrowed
M7 straps left no M7.W.2 marker, and the drc row is removed from
``signoff/pending``. The static drop, which passed on run T's wider
straps, now fails. Run T against run U at sign-off:

==============================  =================  =================
Check                           Run T              Run U
==============================  =================  =================
Setup WNS, func SS              -52.9 ps (112)     -22.3 ps (125)
Hold WNS, func FF               met                -11.6 ps (84)
Slew over 320 ps, SS            146 pins           17 pins
Port skew, core_clk, SS         147.2 ps           58.6 ps
Clock-pin slew, TT              met                met
Static drop, VDD / VSS          2.68% / 2.65%      3.33% / 3.46%
Detailed routing                met                met
DRC                             M7.W.2, 71         met
LVS                             match              match
Die area                        84,578 um2         84,578 um2 (goal)
Power (estimate)                175.7 mW           174.8 mW
==============================  =================  =================

The clock report of the final database (slow corner, extracted wires)
gives core_clk registers from 403.0 to 492.4 ps (mean 426.9, skew 89.4;
run T 411.9 to 597.6, skew 185.7), port registers 411.6 to 485.5 ps and
the SRAM clock pins 420.3 to 489.1 ps.

The 17 slew misses were read on the final database with the flow's
constraints and extraction (a process of its own): 15 are clock-gate
``SE`` pins of the parent slots on one ``scan_en`` net, ``net31453``, of
16 loads, driven by the repair buffer ``wire31462`` (BUFx16f) at
(141.8, 87.5) um on the bank field's north edge, with loads up to 80 um
east and 33 um south of it, up to 448 ps. Its loads are under the new
limit of 40; the net's length is the fault. The ECO made it and timed it on
wire-load models, and the ECO's own figure after its second route already
counted 17 misses. Hold has the same cause: the ECO's hold repair met
+10.0 ps on those estimates and the routed wires read -11.6 ps.

6. What stays open
==================

Run U is the best routed database so far and its figures are the
README's. Each miss is a row of ``signoff/pending``:

- Setup, -22.3 ps at SS on 125 endpoints, and hold, -11.6 ps at FF on 84
  endpoints. Next: the ECO repeats repair on the re-extracted wires after
  its second route, and routes those changes, until hold and slew are met
  or a pass changes nothing.
- Port skew, 58.6 ps at SS (limit 50); the level builder's port registers
  are the latest. Attempts on the tree: registered enables and tree
  settings (R13), the insertion-delay balance (R15), field buffers, the
  output buffer tap and bank spines (R17), the post-route balance probe
  (R18), the field-buffer copies and clock-net repeaters (this run).
- Slew, 17 pins, the cause above; the same ECO pass is the next step.
- Static drop, 3.46% and 3.33%: the legal M7 width holds the straps to
  0.544 um. Attempts on the grid: M7 over the channels and wider straps
  (R15), trial R's grid (R17), this grid. Next: more M7 or M6 straps over
  the bank field's south half, within the 30% track share (M7 is at
  28.9%).
- The clock repeaters belong in the tree stage, before the balance.

CI: `.ci/run` from a fresh clone of commit `6759273` with an empty HOME passed, 4 passed and 0 failed, in 2,565 s on the otherwise idle machine.
