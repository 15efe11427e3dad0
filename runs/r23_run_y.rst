=====================================================================
R23: Run Y, port registers with the scan ports, capture moves in every
ECO pass, and the post-route stages
=====================================================================

Run Y starts from run X's global-route database (``5_1_grt.odb``, held by
make's content stamps, R22) and repeats the routing stage with a changed
ECO, then runs two new stages on the routed database. Its grid, placement,
tree and global route are run X's, so the static drop and the power-track
share are run X's (R22, section 4). The stages ran at the Makefile's
pinned thread counts (eight, fourteen for routing).

1. Causes found on run X's database
===================================

Both probes read run X's final database with its final extraction and the
functional constraints, read after the parasitics as sign-off reads them
(``/var/cache`` probes, not kept), and run X's first-pass input
(``5_2_route.odb`` with ``5_3_eco_input.spef``).

- Port skew. ``u_close_unit/forward_post`` is the last register of scan
  chain 0 and reaches ``scan_out[0]`` through six wire buffers; the
  functional constraints budget ``scan_out`` like the other ports, and
  sign-off counts it as a port register. The ECO's port-clock step took
  only the ``pt_``, ``cf_`` and ``ahb_`` ports, so it never judged that
  register: on the first pass's input it stood 54.5 ps after the mean
  (523.8 ps against 469.3 ps), and 60.6 ps after it on the final database
  (sign-off: 59.2 ps). It hangs on ``clkbuf_leaf_371_core_clk_regs``
  behind the tree stage's balance buffer ``clkbal_buf_4131266`` under
  ``clkbuf_5_18__f_core_clk_regs``, the branch that made run U's port
  registers late (R19). The step also ran in the first pass only.
- Setup. The 14 endpoints that sign-off found are ``cf_ready`` paths into
  the configuration receiver (``slice_count`` and ``status_resend``),
  whose clocks arrive about 21 ps before the mean (447 ps against
  468 ps, latest arrival), while the port budget counts from a register at
  the mean. The path runs from the ``cf_ready`` pin on the east edge
  (x 355.9 um) through an AND3 of the slice control and three buffers to
  the receiver at the west edge (x 16.6 um). The capture-clock step ran in
  the first pass only; on the final database, with the shifts of each
  register judged alone, ``slice_count[8]`` kept 9.2 ps of hold slack
  after its move (on paths from other ``slice_count`` bits that would move
  with it) and stayed, and the other bits stayed behind the port target of
  15 ps (a move of 37 ps from 447 ps passes the mean plus 15 ps). With
  the changed step (section 2) the same database moved the ten
  ``slice_count`` registers of ``clkbuf_leaf_80_core_clk_regs``, and the
  timer's worst slack rose from -17.6 ps to -11.2 ps.

2. Changes against run X
========================

- ``flow/port_clock.tcl``: port registers are counted with the ``scan_in``
  and ``scan_out`` ports, as sign-off counts them (and so does
  ``scripts/clock_report.tcl`` for the integration notes' table). A new
  procedure gives the worst port register's distance on each side of the
  mean.
- ``flow/eco.tcl``: up to five repair passes. A pass also starts while a
  port register is more than 35 ps late. The capture-clock step and then
  the port-clock step run in every repair pass, and after the last pass up
  to two closing rounds move a late port register again (port clocks and
  hold repair only). The pass table gains the port registers' spread.
- ``flow/capture_skew.tcl``: the launch and hold conditions count each path
  with the shifts of both of its registers (from the worst 40 paths of each
  pin), so that registers that move together keep the paths between them;
  the port target is 25 ps, 10 ps inside the port-clock margin.
- Two stages after the routing stage (sections 4 and 5):
  ``flow/reroute.tcl`` and ``flow/eco_vt.tcl``; the final stage reads the
  second.

3. Routing stage
================

The first detailed route ran from 11:41 to 12:16 and ended without
violation, as run X's did. The ECO's passes (``5_3_eco_passes.txt``; setup
at the slow corner and hold at the fast one, in ps, on each pass's own
extraction; port columns are the worst port register's distance after and
before its clock's mean):

.. code-block:: text

   pass   setup_wns    setup_tns  hold_fast   hold_f_tns  hold_slow   slew  cap port_late port_early
   1          -70.4      -2637.2      -74.7      -6402.5      -35.4    361    0      55.3       29.4
   2          -25.6       -771.6      -18.7        -52.7       -6.7     32    0      36.4       30.8
   3          -15.3        -26.4        5.9          0.0       10.5      0    0      30.7       31.0
   4          -25.8        -39.4        8.9          0.0       13.8      0    0      30.7       31.0
   5          -11.8        -23.2       10.0          0.0       13.8      0    0      30.7       31.0
   6          -25.9        -30.2       10.0          0.0       13.8      0    0      30.6       30.9
   result     -25.9        -30.2       10.0          0.0       13.8      0    0      30.6       30.9

Row 6 is the input of the first closing round, which did not run since
every port register was within 35 ps. The clock steps by pass:

.. code-block:: text

   pass  capture moves (registers under 15 ps; kept by launch / hold / port)   port-clock moves
   1     556 of 673 (24 / 90 / 3)                                              18 (forward_post among them)
   2     63 of 155 (5 / 41 / 46)                                               2
   3     4 of 73 (1 / 36 / 32)                                                 0
   4     0 of 72 (1 / 39 / 32)                                                 0
   5     0 of 69 (1 / 36 / 32)                                                 0

Passes 1 to 5 changed 3,914, 402, 34, 4 and 1 cells. Passes 1 and 2 ran
59 and 32 minutes, the later ones about 20; the stage ended at 14:56.

Two faults show in the table. First, setup swings between passes 3 and
6 by 10 to 14 ps while the passes change only a few cells: the later
passes' setup repair swapped pins (pass 3: 2 resizes and 6 pin swaps,
which it read as +5.4 ps; pass 4: 5 pin swaps, +5.4 ps), and a net whose
pins change is timed without wire until routed again, so repair judged
its moves on an estimate that routing then took back. Second, the
detailed route of pass 2 ended with 16 violations in one spot of the
lifting unit (x 154.6 to 155.8 um, y 100.9 to 102.7 um; two shorts, a cut
spacing, corner and end-of-line spacing), and the three later routes left
the same 16. Run X's stage had ended without violation.

4. Stages after routing
=======================

A stage that upsized cells only and routed again the changed nets and the
twelve nets of the 16 violations, in a process of its own, was tried
first: its repair resized four cells and added two hold buffers, and its
detailed route, with those 29 nets' wires destroyed and the others in
place, stood at 6,377,300 violations after its first iteration, as the
first form of the routing stage's ECO had on run Q's database (R16). It
was stopped, and the stage was taken out. Stopping ``make`` during that
work also deleted the routing stage's ``5_route.odb``, which ``make``
does for a target whose recipe it interrupts; the file was written again
from the stage's ``5_3_eco.odb`` by the stage's own last steps (filler of
all three flavours, ``global_connect``, ``check_placement``), so the
database is the stage's own.

``flow/reroute.tcl`` destroys every signal wire, keeps each net's guide
and routes the whole design again with the routing stage's options; its
extraction feeds the threshold swaps. ``flow/eco_vt.tcl`` swaps the
LVT and RVT cells of each path under 2 ps of setup slack to their SLVT
twins, which have the same outline and pins (the kit's three cell LEFs
differ only in the macro names), so no wire changes, and undoes a swap
through which a hold path falls under 10 ps. The threshold move of
``repair_timing`` crashed in a process of its own (signal 11 in
``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``), so the stage
makes the swaps itself. On run X's final database it took setup from
-17.6 ps to -14.4 ps with 16 swaps; on run Y's routing-stage database
from -25.9 ps to -3.8 ps with 6 swaps, hold at the fast corner going from
+10.0 ps to +7.5 ps.

In run Y the second detailed route ran from 15:22 to about 16:05
(36 minutes of routing, 54,928 violations after the first iteration, none
after the fifteenth), with no antenna violation. On its extraction, setup
read -17.1 ps / -18.2 ps at the slow corner and hold +7.3 ps at the fast
one, the route of the whole design having moved the worst setup slack by
8.8 ps from the routing stage's -25.9 ps. The threshold swaps then took 39
cells to SLVT on the paths of 5 endpoints, undid 4 of them for hold, and
ended at +2.7 ps / 0.0 ps, hold +7.3 ps at the fast corner and +18.3 ps at
the slow one, port registers at most 32.6 ps after and 32.1 ps before
their clock's mean (``5_6_vt.txt``; the 35 swaps are listed in
``5_6_vt_swaps.txt``, scan flip-flops among them). The final stage read
setup +2.7 ps / 0.0 ps and hold +7.3 ps on its own extraction, with
175,252 cells and 4.4% SLVT.

5. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran on run Y's build from 16:13
to 17:39, with commit ``41379cb`` checked out (the stage inputs of run Y:
the routing stage of ``6218149`` and the two stages after it). It first
ran the final stage and GDS. Every project step passed (supply feed
points, floorplan and layer rules on the final database, GDS layers with
the planted-M8 failure, scan shift through all five chains, the
four-state run, the hand-off views with their checks, the clock report).
``signoff run``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2815 s
         fail slew/func/SS: 1 pins over; worst u_query_pipe/u_bucket_accumulator/u_update_divider/held_magnitude[22]$_DFF_P_/D 0.3237 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_query_pipe/u_bucket_accumulator/u_update_divider/held_magnitude[22]$_DFF_P_/D 0.3237 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 2822 s
         fail pending/*: nothing fails under the pending row humpback_plt:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 4218 s
         fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row humpback_plt:clocks:port_skew/func/SS/core_clk: remove the row
   PASS  crossings    8 of 8 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 3682 s
   SIGNOFF FAIL humpback_plt (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and port skew pass: setup at SS +1.06 ps in the functional mode
(typical +88.5 ps, fast +137.8 ps), hold +7.3 ps at FF in both modes, and
the port registers within 32.4 ps of the mean. The slack and clocks checks
fail only because their pending rows no longer match a miss, and the rows
are removed. The crossing check passes in a whole run with the reset
entries of R22. The static drop is run X's, as the grid is: 2.63%
(16.6 mV) on VDD and 2.77% (17.4 mV) on VSS at 0.63 V. Power is 168.6 mW
at SS. LVS, DRC (no violation) and the routing check pass.

The one new miss is slew: the data pin of the update divider's
``held_magnitude[22]`` sees 323.7 ps at SS against 320 ps, in both modes.
Its driver, ``g_magnitude[0].u_negate/_090_`` (XOR2x2, LVT), drives
35.6 fF of wire, 239 ps of slew at its output; the path has 236 ps of
setup slack. The routing stage's own extraction had no slew miss, and
neither stage after it repairs slew. It stands in ``signoff/pending``.

Before and after, for the figures that the issue names:

.. code-block:: text

   figure                  run X (R22)                    run Y
   setup WNS at SS         -18.5 ps (14 endpoints)        +1.06 ps
   port skew               59.2 ps on 1 register          32.4 ps, met
   hold                    +10.0 ps                       +7.3 ps
   static drop VDD / VSS   2.63% / 2.77%                  2.63% / 2.77%
   M6 / M7 power tracks    29.5% / 28.9%                  29.5% / 28.9% (same grid)
   slew                    met                            1 pin at 323.7 ps
   routing violations      0                              0
   cells                   175,160                        175,252

6. Slew step after sign-off
===========================

Commit ``e4ab1f6`` adds a step to the threshold stage: the driver of each
pin over the slew limit takes its SLVT twin. ``make gds`` on run Y's build
then redid only the threshold stage, the final stage and the GDS
(17:41 to 17:51): one driver swapped (``g_magnitude[0].u_negate/_090_``,
XOR2x2 LVT to SLVT), no pin over the limit on the flow's extraction, setup
+2.7 ps and hold +7.3 ps as before. ``signoff run --only electrical`` with
its own ``--out`` on that final database (17:54 to 18:22): every electrical
item passed, and the check failed only on the two slew rows of
``signoff/pending``, which no longer matched a miss and are removed. The
``signoff run --only slack`` on the same database (18:33 to 18:59) passed
36 of 36 items, setup +1.06 ps and hold +7.3 ps as in section 5. The
whole sign-off of this state has not been run; the figures of record stay
those of section 5.

7. Open
=======

- Slew, one pin in the whole sign-off (section 5); mended by the step of
  section 6, which only ``signoff run --only electrical`` and ``--only slack``
  have judged. A
  whole sign-off of commit ``e4ab1f6``'s state is the next run.
- The routing stage's later passes judge pin swaps on nets without wire
  (section 3), so setup swings between passes; repair there should leave
  pin swaps and clones out. Its detailed routes of the changes left 16
  violations from the second pass on, and the second detailed route of the
  whole design (36 minutes) now follows the stage.
- Global routing still has run X's 19 overflows at the first route, 12 of
  them over the bank field on M6 (R22, section 2); the grid was not
  changed, and the congestion was not mended.
- A detailed route of a few nets in a process of its own on a routed
  database does not work here (section 4).
- Hold at the fast corner is +7.3 ps, under the flow's margin of 10 ps:
  the second detailed route moved it from the routing stage's +10.0 ps
  (the threshold stage read +7.3 ps before and after its swaps), and no
  stage after the routing stage repairs hold.
- The capture-clock step's report gives the running index of its buffers
  as the count of new buffers in the later passes.
- The upsizing stage that was tried and dropped is kept as
  ``scripts/trials/eco_size.tcl``; it ran at commit ``0314ba8``.
