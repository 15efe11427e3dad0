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
