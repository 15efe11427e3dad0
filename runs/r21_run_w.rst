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

3. Routing stage
================

The first detailed route took 32 minutes (13:42 to 14:14) and ended with
no violation. The ECO ran three passes in 68 minutes; the stage wrote its
database at 15:22, the final stage and GDS followed by 15:32
(``5_3_eco_passes.txt``, figures at the slow corner for setup and the fast
corner for hold, on the wires extracted at the start of each pass):

.. code-block:: text

   pass   setup_wns    setup_tns  hold_fast   hold_f_tns  hold_slow   slew  cap
   1          -43.8      -2374.1      -33.6      -2609.6      -23.7    498    0
   2          -32.1      -1108.4      -12.2       -233.9        7.0      7    0
   3           -1.7         -4.0        8.1          0.0       13.6      0    0
   result      -0.7         -0.7        9.3          0.0       16.3      0    0

Pass 1's clock steps:

.. code-block:: text

   clock repeaters: 8 on 3 nets, 0 nets skipped
   port clock: core_clk mean latest arrival 443.8 ps over 22935 registers
   port clock: 1 registers from clkbal_buf_27332954 (latest 488.5 ps) to port_clk_buf_0 on clknet_5_18__leaf_core_clk_regs, estimate 446.6 ps
   capture skew: 395 registers under 15.0 ps of setup slack; 298 moved to 140 new buffers; kept: 12 by launch slack, 84 by hold slack, 1 by port skew, 0 with no buffer or gate as driver, 0 over the limit of 800
   eco pass 1: 3361 cells new, resized or moved, 6949 nets touched

Passes 2 and 3 changed 328 and 36 cells and touched 674 and 85 nets; the
slew repeaters placed 8 buffers on 5 nets in pass 2 and none in pass 3.
The routed database has no routing violation and no antenna violation,
174,114 cells and 25,315.7 um2 of standard cells, 3.9% of them SLVT.

The final stage, which extracts the final database again, read setup
-16.0 ps / -306.7 ps (``cf_ready`` to ``u_output_buffer/prefetch[35]``)
and hold +9.3 ps.

4. The register that the port budgets count from
================================================

The constraints give every port budget from the clock arrival at one
register, the one nearest the mean arrival of the clock's registers
(``at_mean_arrival`` of the sign-off installation's SDC helper), and that
register is chosen when the SDC is read, from the arrivals of that moment.
The ECO read the SDC on the routed database before extracting it, with no
wire on any net, and the final stage also read it before its extraction.
Read in a process of its own on run W's databases:

.. code-block:: text

   routed database before the ECO, SDC read with no parasitics:  u_query_pipe/tag[67]
   final database, SDC read with no parasitics:                  u_query_pipe/u_nearest_select/position_lifted[92]
   final database, SDC read again after its SPEF:                u_query_pipe/u_bucket_accumulator/g_store[4].g_store_group[0].ud_reg[168]
   sign-off (SPEF, then SDC):                                    u_bank_field/channel_a[232], 441.7 ps at SS

On the final database with its SPEF, setup read -16.0 ps / -306.7 ps with
the reference chosen before the SPEF and -4.7 ps / -16.6 ps with the SDC
read again after it. So the ECO closed the port paths against a budget
that counted from another register than the one sign-off counts from.
Commit ``7063478`` reads the SDC after the parasitics in the ECO (once, in
pass 1) and in the final stage. The tree and global-route stages still
read it before their estimates, so their hold repair on port paths counts
from a register chosen on unrouted timing; this is left open.

5. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran at commit ``3c2494a`` (run W's
flow with R21's first sections) on run W's build, from 15:33 to 17:01:
every project step passed (supply feed points, floorplan and layer rules
on the final database, GDS layers with the planted-M8 failure, scan shift
through all five chains, the four-state run, the hand-off views with their
constraint and abstract checks, the clock report), and ``signoff run``
took 88 minutes and printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2367 s
   PASS  electrical   13 of 13 items passed, 2818 s
   OPEN  slack        38 of 39 items passed, 2831 s
         fail setup/func/SS: -0.001396 ns (at least 0), cf_ready to u_output_buffer/prefetch[63]$_DFFE_PP_/D; 2 of 53291 endpoints miss, by 0.002054 ns in all
   PASS  lvs          7 of 7 items passed, 3006 s
   PASS  clocks       16 of 16 items passed, 4370 s
   FAIL  ir           2 of 3 items passed, 4804 s
         fail pending/*: nothing fails under the pending row humpback_plt:ir: remove the row
   PASS  routing      7 of 7 items passed, 5306 s
   SIGNOFF FAIL humpback_plt (not signed off): 26 passed; failed: ir; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 2.842% on VSS (19.9 mV at bank b0) and 2.758% on VDD
(19.3 mV at bank b3), within the 3% limit, so the ``ir`` row is removed
from ``signoff/pending``; ``ir`` failed only on that stale row. The clock
report of the final database (slow corner) gives core_clk registers from
375.0 to 488.2 ps (mean 415.1), port registers from 403.7 to 451.8 ps and
the SRAM clock pins from 408.4 to 476.2 ps; fab_clk 85.7 to 88.5 ps.
Power is 175.0 mW. ``runs/signoff.csv`` holds run W's figures.

==============================  =================  =================
Check                           Run V              Run W
==============================  =================  =================
Setup WNS, func SS              -12.3 ps (53)      -1.4 ps (2)
Hold WNS, func FF               +9.9 ps            +9.3 ps
Slew, capacitance               met                met
Port skew, clock-pin slew       met                met
Static drop, VSS / VDD          3.46% / 3.33%      2.84% / 2.76%
M6 / M7 power tracks            20.2% / 28.9%      22.9% / 28.9%
Detailed routing, DRC, LVS      met                met
Cells, final database           173,681            174,114
Power                           174.9 mW           175.0 mW
==============================  =================  =================

The two endpoints that miss are ``prefetch[63]`` and one other prefetch
register behind ``cf_ready``. The path counts from
``u_bank_field/channel_a[232]`` at 441.7 ps and reaches a prefetch
register clocked at 393.9 ps; it carries the hold buffer ``hold43815``
(52 ps) and ``place25131`` (BUFx3, 29 loads, 124 ps slew). The
capture-skew step did not move the prefetch registers; its log counts the
registers each condition kept but does not name them, so which condition
kept these (with the budget counted from ``tag[67]``, section 4) was not
read.

6. Open
=======

- Setup -1.4 ps on two endpoints (``signoff/pending``). Attempts: the ECO
  in the routing stage (R17, R18), the tree's field-buffer copies (R19),
  the ECO in passes on extracted wires (R20), later capture clocks and
  the feed-row grid's new placement (this run). The constraint reading of
  section 4 is changed in the ECO and the final stage (``7063478``). A
  routing stage with it, on run W's global-route database, started at
  15:51 beside run W's sign-off and was killed by the kernel's
  out-of-memory killer at 16:49 in its first ECO pass (26 GB, while
  sign-off's checks ran); the sign-off run was not touched. It was
  started again at 17:02 on the otherwise idle machine and has no result
  in this record.
- The tree and global-route stages still choose the port budgets'
  register before any wire is estimated (section 4).
- Release 1.0 is not made: run W rebuilt the stages from the grid on,
  not from an empty build, and setup still misses.

7. The routing stage at ``7063478`` (started again at 17:02)
============================================================

Its first detailed route repeated run W's. Its ECO, reading the
constraints after extraction, gave by 18:15 (figures as in section 3):

.. code-block:: text

   eco input: setup -43.8 / -2374.1 ps, hold fast -33.6 / -2588.1 ps, hold slow -23.7 ps, slew 498, cap 0
   capture skew: 404 registers under 15.0 ps of setup slack; 299 moved to 141 new buffers; kept: 12 by launch slack, 88 by hold slack, 5 by port skew, 0 with no buffer or gate as driver, 0 over the limit of 800
   eco pass 1: 3347 cells new, resized or moved, 6921 nets touched
   eco pass 2 input: setup -42.5 / -1167.4 ps, hold fast -12.7 / -260.9 ps, hold slow 7.6 ps, slew 8, cap 0
   eco pass 2: 351 cells new, resized or moved, 736 nets touched

Pass 2 starts 10.4 ps worse than run W's (-32.1 ps), so counting the
port budgets from the register that sign-off uses does not by itself
close setup; the worst path of this pass was not read. The stage was
still running when this record was written and has no final figure or
sign-off here.
