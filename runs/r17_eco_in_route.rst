=========================================================================
R17: The ECO in the routing stage (run Q), and trials R and S of the floorplan
=========================================================================

Run Q is run M's database (R15, R16) from its global-route stage onwards,
with the ECO moved into the routing stage's process (commit ``5429ad6``).
Trials R and S are floorplan trials for the next full run, in worktrees
outside the main checkout, judged at placement and global routing. All runs
were at the Makefile's pinned thread counts (eight, fourteen for routing).

1. The ECO in the routing stage (run Q)
=======================================

In R16 the ECO loaded the routed database in a process of its own, and its
detailed route stood at 6,068,495 violations after the first pass. The
routing stage now routes, extracts, repairs and routes again in one process
(``flow/detail_route.tcl`` sources ``flow/eco.tcl``), so that the router
keeps its own model of the routed design and follows the changes that
repair makes through its database callbacks. The stage's input is run M's
global-route database, so its first detailed route gave run M's result
again, 32 violations after 21 passes, in 71 minutes beside trial R.

The repair on the extracted wires gave the same changes as in R16:

.. code-block:: text

   eco input: setup -139.0 / -13305.5 ps, hold fast -74.4 / -12887.6 ps, hold slow -70.8 ps, slew 1279, cap 0
   [INFO RSZ-0038] Inserted 42 buffers in 85 nets.
   [INFO RSZ-0051] Resized 858 instances: 13 up, 0 up match, 0 down, 845 VT
   [INFO RSZ-0032] Inserted 2409 hold buffers.
   eco: 5086 cells new, resized or moved, 9628 nets touched

The second detailed route ran pin access on the 6,072 pins of the new and
moved cells only, but track assignment and all 21 passes ran over the whole
die, and it took 43 minutes (the repair and legalization before it took
17). Violations after each pass:

.. code-block:: text

   46766 5365 3494 371 166 156 148 138 107 106 89 81 81 70 70 70 70 66 66 64 64
   eco result: setup -130.3 / -8339.6 ps, hold fast -2.3 / -2.3 ps, hold slow 9.8 ps, slew 1196, cap 0
   route: 32 DRC violations before the ECO, 64 after it, 0 antenna nets

A comparison of the nets' wires before and after the second route
(``scripts/trials/eco_wire_changes.py`` on the two databases' DEF) gives
the following counts.

=======================================  ========  =======
Nets                                     Count     Wires changed
=======================================  ========  =======
Touched by the repair                    5,394     5,079
Not touched                              162,500   14,487
New (hold and slew buffers' nets)        4,234     n/a
=======================================  ========  =======

The table before and after the ECO, on the routing stage's extraction:

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Setup WNS, SS          -139.0 ps   -130.3 ps
Setup TNS, SS          -13,306 ps  -8,340 ps
Hold WNS, FF           -74.4 ps    -2.3 ps
Hold TNS, FF           -12,888 ps  -2.3 ps
Hold WNS, SS           -70.8 ps    +9.8 ps
Slew violations        1,279       1,196
Routing violations     32          64
=====================  ==========  ==========

The ECO now completes and mends hold almost fully, but it misses the
issue's terms in three ways. It rerouted 14,487 nets that it did not touch
(8.9%) and took as long as a full route, so it is not an ECO that routes
only its own nets. Its slew repair (``repair_design``) times the repaired
nets by wire load models, because the resizer has no estimate of its own
on a routed database (``EST-0027``), so it found 85 violations where the
extracted wires show 1,279 pins over. And it doubled the routing
violations: the 64 are the same two kinds as run M's 32, 48 markers of the
four nets that cross the notch's obstruction at the inner corner and 16 M4
spacing markers at the ``rdata_a`` pins at y = 42.816 um, where the A
macros' lowest pins sit on the B macros' top edge. This is the second ECO
attempt (the first is R16, section 3).

Sign-off of run Q (section 5) then failed ``drc`` and ``lvs`` on its GDS,
which run M had passed: 54,559 markers of ``V1.M2.EN.2`` (enclosure of V1
by M2) and 170 shapes of the database missing from the GDS on M2, with
KLayout joining 184 M2 paths with short-edged ends while it streamed the
DEF. The cause is the ECO's last extraction. The DEF written from the
database right after the second route holds no V1 stacked directly on a
V2; the same database after ``extract_parasitics`` holds 61,625:

.. code-block:: text

   before_extract 0
   after_extract 61625

(counts of ``VIA12 VIA23`` in ``write_def`` output of ``5_3_eco.odb``
before and after extraction). The extractor rewrites the wires in its own
order and drops the M2 between the two vias, and the stage wrote the
routed database after that extraction. The final stage writes its
database before it extracts, which is why run M was clean. Commit
``c1de92c`` (branch ``route-fix``) moves the stage's last extraction after
its last ``write_db``. The stage's last steps (antenna check, filler,
supply connection) were then run by hand on run Q's ``5_3_eco.odb``,
followed by the final stage and the GDS, in a folder of their own, and
sign-off's DRC check passed on that GDS:

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only drc -j 4 --out /var/cache/humpback/q_fix_drc
   PASS  drc          3 of 3 items passed, 2102 s

2. The crossbar fence revision
==============================

The first revision of the floorplan after run M fenced the crossbar and
arbiter on the middle of the bank field's north side. Its review
(Humpback-PLT Design Review, section 6) found that run J had built the same
fence and that global placement had failed on it (R13, section 3). Trial R
started with the fence and its global placement printed the same fault for
the region before it was stopped:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        26174.570 um^2
   [INFO GPL-0018] Movable instances area:        614.610 um^2
   [INFO GPL-0019] Utilization:                    -2.452 %

The revision was withdrawn, and trial R went on without it.

3. Trial R: outline, scan ends, grid and clock tree
===================================================

Trial R rebuilt run M's netlist from the floorplan to global routing in a
worktree (branch ``field-north``) with four changes for the next full run.

- The floorplan holds the outline at the goal's box, 355.968 x 237.600 um
  (commit ``fcd87a7`` of R16, taken again).
- The scan stitch swaps a chain end that is a synchronizer's first stage
  with the nearest flop inwards that is not one. The earlier rule swapped
  with the next flop only, and with the held outline chain 4 ended on a
  first stage in CI's floorplan check (R16, section 5).
- The grid of a power-grid analysis of run M's final database: M6 straps
  of 0.640 um in pairs on an 8 um pitch through the feed rows, M7 straps of
  1.2 um on 10 um, and the M5 pattern on the rail ends at the corridor's
  west edge. On run M's final database, OpenROAD's drop analysis fed as
  sign-off feeds it gave 2.50% on VDD and 2.48% on VSS against 5.02% and
  4.05% with run M's own grid (sign-off: 5.09% and 4.11%).
- Three clock-tree changes from an analysis of run M's tree: tree buffers
  in the bank field whose loads all lie outside it move to their loads,
  the output buffer's leaf buffers hang on one early-fed tap, and each bank
  channel's four SRAM clock pins hang on one buffer at the channel's north
  mouth.

Its floorplan check on the placed database passed every rule:

.. code-block:: text

   PASS  utilization           50.07% of 63433.5 um2 (49 to 51)
   PASS  outline               6 corners, box 355.968 x 237.600 um, notch 177.984 x 118.800 um
   PASS  chains
   PASS  power_tracks          M6 20.2%, M7 27.5% of tracks under supply straps (at most 30 each)

So the outline goal and the scan stitch are ready for the next full run.
The tree stage printed the following, against run M's tree stage.

.. code-block:: text

   clock buffers moved off the bank field: 73
   output buffer tap: 24 leaf buffers, 3 repeaters
   bank clock spine 0: 4 pins, parent clknet_leaf_8_core_clk_regs

==============================  ==========  ==========
Tree stage (placement RC)       Run M       Trial R
==============================  ==========  ==========
Balance target                  503.4 ps    515.5 ps
Setup WNS before repair         -76.5 ps    -117.1 ps
Hold WNS before repair          -59.2 ps    -72.5 ps
Setup WNS after repair          -18.9 ps    -34.6 ps
Hold WNS after repair           -23.9 ps    +8.9 ps
Hold buffers                    9,881       9,482
Clock-pin slew over 60 ps       88          78
==============================  ==========  ==========

Global routing was worse than run M's: 1,773 overflows against 1,054, 1,387
of them over the bank macros against 779, and -397.4 ps of setup before
repair against -264.4 ps.

.. code-block:: text

   M4             1353596        575524           42.52%             4 /  0 / 701
   M6             1893295        305116           16.12%             2 /  0 / 852
   Total          7980382       2397760           30.05%            10 /  8 / 1773

The overflow grew at x = 170 to 190 um, over the last bank column and the
south arm east of it, on the read buses of the banks (``rdata_a``,
``rdata_b``). The new grid leaves the router more M6 over the die (1.89
million against 1.13 million in its resource count), but each of its strap
pairs blocks M6 over 1.4 um at a stretch.

The same router on trial R's tree database, with no repair, was run twice
by ``scripts/trials/grid_swap_route.tcl``: once with the database's grid and
once with run M's grid rebuilt in its place.

==================  ===========  ===========
Overflow            Trial grid   Run M grid
==================  ===========  ===========
M4                  708          512
M6                  837          640
All layers          1,788        1,369
==================  ===========  ===========

The new grid costs about 420 overflows, and the rest of the rise over run
M's 1,054 comes with trial R's placement and tree, which these runs do not
separate. A third grid keeps run M's M6 and takes only the 1.2 um M7 and
the M5 pattern on the corridor's rail ends. OpenROAD's drop analysis of
run M's final database, fed as in sign-off, gives:

=====================================  =======  =======  =====  =====
Grid                                   VDD      VSS      M6     M7
=====================================  =======  =======  =====  =====
Run M's                                5.02%    4.05%    21.5%  21.9%
Trial R's (M6 pairs on the feed rows)  2.50%    2.47%    20.2%  27.4%
Run M's M6, new M7 and M5              2.90%    3.03%    21.5%  27.4%
=====================================  =======  =======  =====  =====

On trial R's placement no grid tried meets both the drop and the routing:
trial R's meets the drop and costs about 420 overflows, and the third
misses VSS by 0.03 points. Trial S keeps trial R's grid, and with its
narrower bank channels global routing has no overflow (section 4), so
trial R's grid is the one on ``main``. Sign-off's own drop analysis has
not yet run on it.

4. Trial S: a bank field that ends short of the notch
=====================================================

Two reviews of bank-field revisions came before trial S (Humpback-PLT
Design Review, section 7). The first withdrew a horizontal channel between
the bank rows, since it only moved capacity from the strip above the field
into the field. The second found that every net between the west arm or
the bank field and the east half of the south arm crosses the south arm
under the notch's west edge, where run M's last bank column blocked M2 and
M4 over 84 um (405 overflows at x = 177.8 to 181.8 um), and expected about
550 overflows over the macros to remain with 9 um channels.

Trial S is trial R with three more changes, all on ``main`` now:

- Channels of 9 um (9.018 um on the site grid) instead of 12 um, so that
  the bank field ends at x = 170.5 um, 7.5 um short of the notch's west
  edge, and the whole height of the south arm there is open to every
  layer.
- A 0.48 um gap between the B and A rows, where run Q's 16 M4 spacing
  markers sat.
- A tie cell for every tie load. In run M 931 of the 1,018 pins over the
  slew limit at sign-off were loads of shared tie cells (one TIELO drove
  324 buffers of a quantizer row), and ``repair_design`` never buffers a
  constant net. ``repair_tie_fanout`` inserted 5,774 TIELO and 179 TIEHI
  cells.

Its floorplan check passed every rule (utilization 50.46%, chains, power
tracks M6 20.2% and M7 27.5%), and global routing ended with no overflow:

.. code-block:: text

   M4             1351041        492652           36.46%             0 /  0 /  0
   M6             1889345        271254           14.36%             0 /  0 /  0
   Total          7968019       2128853           26.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1534418 um
   before repair: setup WNS -141.8 ps, TNS -49897.1 ps (slow), hold WNS -82.9 ps (fast), 151 slew, 2 capacitance
   after repair_design: setup WNS -141.8 ps, TNS -49805.7 ps (slow), hold WNS -82.9 ps (fast), 5 slew, 0 capacitance
   after repair: setup WNS -17.5 ps, TNS -596.5 ps (slow), hold WNS -82.9 ps (fast), 5 slew, 0 capacitance

=============================  ==========  ==========  ==========
Figure                         Run M       Trial R     Trial S
=============================  ==========  ==========  ==========
Setup WNS at placement         -1.4 ps     -1.0 ps     -16.1 ps
Clock buffers moved off field  n/a         73          15
Clock-pin slew over 60 ps      88          78          20
(tree stage, placement RC)
Setup WNS after the tree       -18.9 ps    -34.6 ps    -44.6 ps
Global-route overflow          1,054       1,773       0
Wire length, global route      n/a         1,716,714   1,534,418
Setup WNS before GR repair     -264.4 ps   -397.4 ps   -141.8 ps
Slew misses before GR repair   1,581       1,330       151
Setup WNS after GR repair      -105.7 ps   -131.0 ps   -17.5 ps
Setup TNS after GR repair      -19,102 ps  -59,377 ps  -597 ps
=============================  ==========  ==========  ==========

Trial S's placement, coloured as in the README's picture, with the
narrower bank field at the south-west and the crossbar and arbiter (green)
east of it:

.. image:: r17_trial_s_placement.png

The incremental global route around the repair left no overflow either
(``no overflowing box``). This ends the congestion attempts at global
routing (R13, R15, R16 and trial R before it). Hold is left to the ECO, as
in run M. Trial S's routing stage started on its global-route database at
09:42, so its detailed routing, ECO and sign-off are still to come, and its
placement setup (-16.1 ps against -1.4 ps) is not yet traced.

Trial S's routing stage (``main``'s ``flow/detail_route.tcl`` and
``flow/eco.tcl`` at ``e46839c``, eight threads, beside CI and ``make grt``)
ended after this record was first landed. Its first detailed route left
no violation after six passes, and the ECO's second route none either, with
no antenna violation:

.. code-block:: text

   52009 9753 7625 498 21 0
   eco input: setup -41.5 / -3720.0 ps, hold fast -119.3 / -16721.5 ps, hold slow -115.6 ps, slew 147, cap 0
   [INFO RSZ-0032] Inserted 196 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco result: setup -47.4 / -1411.2 ps, hold fast -67.6 / -716.5 ps, hold slow -19.0 ps, slew 179, cap 0
   route: 0 DRC violations before the ECO, 0 after it, 0 antenna nets

This is the first routed database with no violation. Hold repair stopped
after 196 buffers of the 2,051 failing endpoints (``RSZ-0064``), against
2,409 buffers on run Q, and this is not yet traced. The final stage and
sign-off were not run on it.

5. Sign-off of run Q
====================

``make signoff SIGNOFF_RECORD=--record`` ran at commit ``4e28d6e`` (stage
inputs as at ``5429ad6``) on run Q's build and took 2 hours 39 minutes,
with trials R and S beside it at a lower priority. Make rebuilt the final
stage and the GDS only. The project's own steps passed as in run M
(supply feed points, floorplan and layer rules, GDS layers, scan shift,
four-state run), and ``handoff`` failed as in run M on the wires in the
notch. The command ended:

.. code-block:: text

   SIGNOFF FAIL humpback_plt (not signed off): 20 passed; failed: drc, lvs; open: routing, ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r17_layout.png

=============================  =======================  =======================
Check                          Run M (R16)              Run Q
=============================  =======================  =======================
Setup, func SS                 -139.0 ps, 606 ends      -130.3 ps, 238 ends
Hold, func FF                  -74.4 ps, 937 ends       -2.4 ps, 5 ends
Slew over 320 ps, SS           1,018 pins               986 pins
Port skew, core_clk SS         91.6 ps                  88.3 ps
Clock-pin slew, TT             206.9 ps, 170 pins       215.6 ps, 178 pins
IR drop VDD, VSS               5.09%, 4.11%             5.10%, 4.11%
DRC                            pass                     fail (section 1)
LVS                            pass                     fail (section 1)
Power                          177.8 mW                 178.1 mW
=============================  =======================  =======================

The five hold misses left are input paths from ``pt_data`` to the level
builder's first stage. The sign-off command's own note on the routing
check reads ``no wire has a patch: extract_parasitics drops them, so write
the database and the DEF before it``, which is the fault of section 1.
``runs/signoff.csv`` now holds run Q's figures.

6. Mutant survivors
===================

A run ``status_rise`` was added to the bench for survivor 10 of the third
draw, with a stated latency bound in the Port and Register Interface,
section 5.2, and signoff's mutant check then caught all 30 mutants of the
third draw (R14, section 5). While it was written the interface's
description of SLICES, ERRORS and STATUS[2] was found to differ from the
design and was corrected (Humpback-PLT Design Review, case L6). The second
draw, run again, passed with its two survivors proved equivalent by the
project's proofs (R14, section 5).

7. Open after this record
=========================

- Trial S's final stage and sign-off. Its routing stage ended with no
  violation, but its ECO left hold at -67.6 ps (RSZ-0064 after 196
  buffers) and setup at -47.4 ps.
- The ECO reroutes about 9% of the nets it does not touch, runs as long as
  the first route, and repairs slew on wire load models (section 1). Two
  attempts are recorded (R16 and this record).
- The grid: trial R's grid meets the drop in OpenROAD's analysis of run M's
  database, but no database built with it has been through sign-off's drop
  analysis.
- Setup at SS (-130.3 ps on run Q), port skew and clock-pin slew, with trial
  R's clock changes not yet judged on routed wires.
