=====================================================================
R15: Tree balance, M7 over the channels, and run M to sign-off
=====================================================================

Run M rebuilt everything from an empty ``build/`` with four changes to the
flow of run L (R13): the M7 straps cross the bank channels, the clock tree
stage balances insertion delay after the tree is built, the SRAM clock pins
hang on the tree by arrival, and the global-route stage repairs in the
installed flow's order. Synthesis, floorplan, grid, scan and placement took
about 45 minutes at eight threads.

1. M7 straps over the bank channels
===================================

Runs up to L kept the M7 straps off the four bank channels with temporary
M7 obstructions, for the crossbar buses that run north there. Global
routing in run L used 2.2% of M7, and run H's worst static drop (4.52% on
VDD, 4.58% on VSS) lay at the field's south edge inside channel 3. The
keep-outs are gone, so M7 now runs over the whole core on its 6.4 um pitch.
The grid stage reports the same track shares as before (21.5% on M6, 21.9%
on M7), and four feed points per net moved onto the new straps
(``signoff/humpback_plt_power.toml``). The drop of this grid comes from the
sign-off run in section 5.

2. Insertion-delay balance after the tree
=========================================

In run L the register groups' mean arrivals spread from 351 to 557 ps at
the slow corner, because the tree builder balances the clock pins of the
gate copies against the free registers, so the gated registers come one
gate delay later, and because ``-repair_clock_nets`` adds long-wire buffers
after the builder has balanced the tree (R13, section 4.1).

``flow/balance_tree.tcl`` walks each clock up from its register and SRAM
clock pins through buffers, inverters and clock gates, and takes for each
net the latest sink arrival below it. The target is the 97.5% point of the
register arrivals (503.4 ps for core_clk in run M). From the root down,
each net whose whole subtree lies at least 30 ps below the target gets a
buffer in front of all its loads; where only some loads of a net have room
(free registers on the same leaf net as clock-gate copies, for example),
those loads get a buffer of their own. Arrivals are read again after each
pass, and sinks later than the target are left as they are.

A first version padded whole nets only. It inserted 1,228 buffers in five
passes and left the worst setup path at -108.0 ps, whose capture register
was a free register on a leaf net shared with gate copies, 140 ps earlier
than its launch. With the per-load rule the stage inserted 747 buffers in
nine passes:

.. code-block:: text

   core_clk register arrival at the 97.5% point: 501.6 ps (slow)
   balance core_clk target 503.4 ps, 9 passes, 747 buffers
   balance fab_clk  target 120.3 ps, 0 passes, 0 buffers
   clock groups: 5524, mean arrival from 118.4 to 540.3 ps (slow)
   clock pin slew: worst 80.8 ps (slow), 88 pins over 60 ps
   tree: setup WNS -76.5 ps, TNS -48765.6 ps (slow), hold WNS -59.2 ps (fast)
   [INFO RSZ-0046] Found 8090 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 293 hold buffers.
   cts: setup WNS -18.9 ps, TNS -1974.9 ps (slow), hold WNS -23.9 ps (fast)

The core_clk registers now lie at 450 to 550 ps (427 flops at 450 to
475 ps, 21,867 at 475 to 500, 546 at 500 to 525 and 115 later); the group
at 118.4 ps is fab_clk. ``report_clock_skew`` still gives 143 ps of setup
skew on core_clk, between a weight-unit register at 537 ps and a lifting
unit register at 415 ps, both behind gate copies whose loads differ.

=========================================  ============  ============
Tree stage, slow corner (hold fast)        L             M
=========================================  ============  ============
Register group means                       351-557 ps    450-540 ps
Worst register clock-pin slew              150.9 ps      80.8 ps
Register clock pins over 60 ps             104           88
Tree, before repair, setup WNS             -108.6 ps     -76.5 ps
Tree, before repair, hold WNS              -143.0 ps     -59.2 ps
After the stage's repair, setup WNS        -53.3 ps      -18.9 ps
After the stage's repair, setup TNS        -26,347 ps    -1,975 ps
After the stage's repair, hold WNS         -94.8 ps      -23.9 ps
=========================================  ============  ============

The SRAM clock pins now hang on the tree net within 60 um whose arrival
lies closest below the target less 60 ps; all 22 found one in reach. The
output buffer's write clock arrives at 530 ps, within the registers' band
(run L: 622 ps).

3. Global routing and its repair
================================

The stage now repairs in the installed flow's order: ``repair_design``
outside the incremental global route, legalization inside it, then
``repair_timing``, and legalization inside a second incremental route.
A repeat of the balance on global-route parasitics was tried first, inside
the incremental global route. Each inserted buffer was routed at once
(``GlobalRouter::updateDirtyRoutes`` under ``insert_buffer``, seen in the
process's stack), and the first pass had not ended after twelve minutes, so
that repeat was taken out and the stage run again.

The first full run of the stage in that order repaired slew on
global-route parasitics (311 buffers, setup -264.4 to -161.1 ps) and setup
(1,656 cells resized, 1,536 of them to a faster threshold voltage, 79
buffers; setup -109.7 ps, TNS -18,168 ps), and then started hold repair on
2,062 failing endpoints. Every hold buffer was again routed at once (the
stack showed ``GlobalRouter::updateDirtyRoutes`` under
``RepairHold::makeHoldDelay``), so the stage was stopped after eleven
minutes of hold repair.

The second run repaired hold on placement parasitics, on which only 140
endpoints failed (worst -24.0 ps, scan inputs of the parent slots); 158
buffers brought them to +10.0 ps. Legalization inside the incremental
global route then stopped the process with a segmentation fault:

.. code-block:: text

   [INFO RSZ-0032] Inserted 158 hold buffers.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::setOrigin(int, int) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The hold buffers' nets had been made while the parasitics came from
placement, so the global router had never been given them. The third run,
at commit ``6a93678``, put an estimate on global-route parasitics between
hold repair and legalization, to hand those nets to the router; it stopped
with the same fault at the same place. The stage now leaves hold to the
ECO stage, which repairs it on extracted parasitics, and legalizes after
setup repair only, as after ``repair_design``, whose buffers the router
had routed under the repair itself. The gap between the two hold figures
(2,062 endpoints at -66.8 ps on global-route parasitics, 140 at -24.0 ps on
placement parasitics) is the routed clock wires' share.

The field's region setting now leaves M7 out. With M7 in it, a trial
router reported more derated M7 capacity than M7 has (2,526,181 against
1,411,520 tracks) and stopped with ``GRT-0229`` (an edge usage of 65,535).

.. code-block:: text

   M2              838124        407625           48.64%             3 /  1 / 72
   M3             1472521        675775           45.89%             0 /  4 / 40
   M4             1358578        573887           42.24%             2 /  0 / 367
   M5             1433084        341894           23.86%             1 /  4 / 17
   M6             1133508        303148           26.74%             3 /  0 / 544
   M7             1086520         58377            5.37%             0 /  1 / 14
   Total          7322335       2360706           32.24%             9 / 10 / 1054
   bank field, over macros        horizontal    713 boxes      779 overflow
   inner corner                   horizontal    139 boxes      166 overflow
   inner corner                   vertical       46 boxes       63 overflow
   before repair: setup WNS -264.4 ps, TNS -77503.4 ps (slow), hold WNS -66.9 ps (fast), 1581 slew, 0 capacitance

The same router on run M's placement, before the tree (a check outside the
flow, with the stage's layer settings), left 76 overflows in all (M6 23,
M4 25). The tree's 8,385 clock nets, routed on M4 to M7, and the hold
buffers add the rest: M6 demand rises from 256,296 to 303,148 and M4 from
524,962 to 573,887. Over the bank macros M4 is obstructed and M6 is the
only horizontal layer, so clock branches that cross the field take M6
beside the bank buses.

4. Crossbar box (third congestion attempt)
==========================================

The third attempt at the congestion of section 4 of the closure plan moved
the crossbar and arbiter (4,897 cells, spread over x 14.5 to 320.9 um and
y 1.4 to 236.0 um by the placer) into a 60 x 18 um box above the middle of
the bank field (x 61.5 to 121.5, y 86 to 104 um), keeping their relative
order, then ran the placement stage's repair and legalization
(``scripts/trials/crossbar_box.tcl``) on run M's global placement. Setup at
the slow corner fell to -747.4 ps right after the move and was -37.2 ps
after repair (run M without the move: -1.4 ps). That script's own global
route stopped on the M7 region setting of section 3 (``GRT-0229``), so the
moved placement was routed again with the stage's present settings and no
clock tree (``scripts/trials/global_route_only.tcl``), beside the same
route of run M's own placement:

=========================  ===============  ===============
Global route, no tree      run M placement  crossbar in box
=========================  ===============  ===============
Overflow, all layers       76               48,420
Overflow on M4 / M6        25 / 23          17,722 / 12,122
Setup WNS, ideal clocks    -174.1 ps        -1,344.2 ps
=========================  ===============  ===============

The box is far worse: the crossbar's cells lie where the placer put them
because they sit between the banks and the eight query lanes, which spread
over both arms, and packing them at the field's middle sends every lane's
buses to one spot. This ends the third attempt, and the congestion stays
open with run M's figure.

5. Detailed routing, ECO and sign-off
=====================================

Run M had not reached detailed routing when this record was last written:
a fourth run of its global-route stage, without hold repair, had just
started, with detailed routing (about 50 minutes) to follow, and the ECO,
the final stage and ``make signoff`` (about two hours) still ahead. No
sign-off figure of run M exists, so the figures of record are still run
H's (R12), and the drop of the grid of section 1 is not yet measured.

6. Open after run M
===================

- Global routing leaves 1,054 overflows after the tree, 779 of them over
  the bank macros and 229 at the inner corner; before the tree the same
  placement routes with 76. Three attempts are recorded (the fence of R13,
  full M5 and M6 capacity over the field in R13 and here, the crossbar box
  of section 4); the next cause to work on is the clock tree's own wiring
  over the field, which the tree builder routes on M4 to M7 with M6 as the
  only horizontal layer over the macros.
- Setup reads -264.4 ps on global-route parasitics against -18.9 ps on
  placement parasitics after the tree, and -109.7 ps after the stage's
  repair. Long nets that detour round the field on M2 to M4, while M5 to M7
  carry 24%, 27% and 5% of their capacity, are the likely cause; it has not
  been traced path by path.
- The tree's register groups lie within 90 ps of each other, but
  ``report_clock_skew`` still gives 143 ps of setup skew between registers
  behind differently loaded gate copies.
- Hold repair at global routing is left out: on global-route parasitics it
  routes each buffer at once and is too slow at this congestion, and on
  placement parasitics the legalization after it crashes the router
  (``GlobalRouter::addDirtyNet``). The ECO stage, not yet run on a full
  routed database, is the only hold repair after the tree stage.
