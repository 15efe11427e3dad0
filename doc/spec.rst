=============================
Humpback-PLT Specification
=============================

1. Design
=========

Humpback-PLT is the attribute encoder of the volumetric-streaming SoC. It
receives slices of up to 2,048 points from the geometry coder in Morton
order, forms levels of detail by octree-depth subsampling, and applies the
lifting transform of MPEG G-PCC (predict, update and quantize) to the three
attributes of each point. Quantized coefficients leave level by level, each
level closed by a marker beat, for the entropy coder.

The SoC carries one instance, sized for four streams of 2 Mpoints at
30 frames/s. That is 240 Mpoints/s, and the block is specified for
250 Mpoints/s, which is four core cycles a point at 1.0 GHz.

The block is one flat level, ``humpback_plt``, which is also the top module.
It is built on ASAP7 with the seven-metal stack (M1 to M7) and closed at
1.0 GHz at SS 0.63 V 100 C. The two timing loops that cannot be pipelined,
the one-cycle bank arbitration and the accumulator loop, both span all
sixteen banks, so no partition boundary is drawn through the datapath.

The main figures are given in the following table.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock                     ``core_clk``, 1.0 GHz
Fabric clock                   ``fab_clk``, 500 MHz, asynchronous to the core
Slice size                     1 to 2,048 points
Levels of detail               1 to 7 (levels 0 to 6), set by LEVELS
Throughput                     at most 4 cycles a point on the sustained workload
Point and coefficient streams  64-bit valid/ready, on ``core_clk``
Configuration                  32-bit AHB-Lite slave, on ``fab_clk``
Macros                         20 (16 x 256x64, 2 x 256x32, 2 x 128x64 1R1W)
Planned size                   142,000 cells, the synthesized count at RTL freeze (section 8)
Utilization                    50% of the L-shaped outline
=============================  ==================================================

Ports, register fields and the bit layouts of the streams are given in the
Port and Register Interface. This document gives the function, the numerics
and the implementation plan.

2. Function
===========

The function is bit exact, and the reference model and the RTL implement the
same integer arithmetic. In this section ``>>`` is an arithmetic shift toward
minus infinity, sat_u16 clamps to 0..65535, sat_s16 clamps to
-32768..32767, sgn(0) is 0, and bitlen(x) is the number of bits of x
without leading zeros (bitlen(0) = 0, bitlen(255) = 8).

2.1 Slices and retention levels
-------------------------------

The points of a slice take ranks r = 0 to N-1 in arrival order. A slice ends
at the point that carries ``pt_last`` or at its 2,048th point, whichever
comes first. Each point carries three 11-bit coordinates and three 10-bit
attributes a(r,c), c = 0, 1, 2.

The Morton code m(r) has 33 bits. For digit d = 0 to 10, bit 3d+2 is x[d],
bit 3d+1 is y[d] and bit 3d is z[d], so digit d is bits 3d+2 to 3d.

The retention level lambda(r) of a point is the index of the highest digit
in which m(r) differs from m(r-1), capped at 7. Rank 0 takes 7. A point
whose code equals the one before it takes 0. A point with lambda(r) = d is
the first point of its octree node at each depth down to digit d, so the
level of detail made of the points with lambda >= k holds one point of each
occupied node of side 2^k and can be decoded without the finer levels.

2.2 Levels of detail and buckets
--------------------------------

LEVELS (1 to 7) sets the number of levels of detail, and T = LEVELS - 1 is
the top, or coarsest, level. A written 0 acts as 1. The configuration of a
slice is the one held when its first point is accepted.

Level k holds the points with lambda >= k. Its queries are the points with
lambda = k, and its parents are the points with lambda >= k+1. The points of
the top level form the coarsest set and are not predicted.

The points of level k are walked in rank order. A point with lambda >= k+2
opens a new bucket, and the first bucket opens at rank 0. A bucket therefore
holds the points of one node of side 2^(k+2), the grandparent node of its
queries. Its parents are its points with lambda >= k+1, at most one for each
of the eight child nodes, and the first point of a query's own parent node is
always among them. Parents are taken in rank order up to eight. A ninth or
later parent can only come from input out of Morton order, and it is left out
of the bucket at that level and raises the parent overflow flag.

The stored level is capped at 7, so a stored 7 stands for any digit from 7
to 10. Buckets of level k are opened by lambda >= k+2, so level k = 5 is the
highest whose bucket boundaries survive the cap. The top level is at most 6
for this reason, and LEVELS is at most 7.

2.3 Neighbours and prediction weights
-------------------------------------

Each query q is compared with each parent p of its bucket. The distance
measure is the clamped squared distance e = min(max(dx^2 + dy^2 + dz^2, 1),
65535). The n = min(3, parents) nearest parents are kept, ordered by
(e, rank) ascending. Among parents at equal distance the lower rank is
taken first. The decoder must apply the same rule.

A difference of 256 or more in any coordinate already gives e = 65535, so a
lane can square 8-bit magnitudes and saturate on any larger difference
without changing e.

Each chosen distance is held as an 8-bit mantissa and an exponent before
the weights are formed: x_j = max(0, bitlen(e_j) - 8) and m_j = e_j >> x_j.
The selection and its order use the full e, and only the weights use m and
x. The raw products are formed from the mantissas and shifted by the sum of
their exponents.

* n = 2: q0 = m1 << x1 and q1 = m0 << x0.
* n = 3: q0 = (m1 m2) << (x1 + x2), q1 = (m0 m2) << (x0 + x2) and
  q2 = (m0 m1) << (x0 + x1).

All raw products are then shifted right together by
sh = max(0, bitlen(max q) - 16), which gives the products p_j = q_j >> sh
of at most 16 bits. A product can become 0, and its weight is then 0.

The integer weights w_j sum to 4096 and are formed from the products as
follows.

* n = 1: w0 = 4096.
* n = 2 or 3: S is the sum of the p_j, w_j = floor(4096 p_j / S) for every
  j but the last, and the last weight is 4096 minus the others.

S fits 18 bits, which sets the width of the weight divider. Because every
distance keeps its own exponent, a far third parent does not blur the two
near ones: e = (1, 11, 1041) gives w = (3751, 341, 4), the exact
inverse-distance weights to the nearest unit. When both farther products
shift to 0 (for example e = (1, 48387, 48387) in a level-5 bucket), w0 is
exactly 4096, so the first weight is 13 bits wide.

Each point carries a quantization weight W(r) (initially 16, which is 1.0)
and three update terms U(r,c) (initially 0). The share of the query's weight
given to parent j is v_j = (w_j W(q) + 2048) >> 12.

2.4 Weight pass
---------------

Quantization weights flow from fine to coarse levels, as in G-PCC. In pass 1
of level k, each query adds its shares into the bucket accumulator entries
of its parents as ws(p_j) = min(ws(p_j) + v_j, 2^18 - 1), starting from 0
when the bucket opens. When the bucket closes, each parent with ws(p) > 0
is written back as W(p) = sat_u16(W(p) + ws(p)).

A query of level k receives shares only from levels below k. Its weight is
therefore final once pass 1 of level k-1 has closed, and both passes of one
level can run before the next level starts. The result is the same as two
passes over the whole slice. This per-level ordering follows the multi-level
schedule of *Design and FPGA Implementation of Dual Scan two Dimensional
Discrete Wavelet transforms*, section 3.3, where each level is computed from
the output of the level before it.

2.5 Lifting pass
----------------

The lifted attribute of a point is Lf(r,c) = 16 a(r,c) + U(r,c). Pass 2 of
level k visits the queries in rank order. For each query the prediction,
the residual and the coefficient are as follows.

* pred_c = (sum_j w_j Lf(p_j,c) + 2048) >> 12
* D_c = Lf(q,c) - pred_c
* coefficient_c = Quant(D_c, W(q)), sent as a coefficient beat of level k

The prediction uses the parents' U as it stood before this level's update.
The update sums start from 0 when the bucket opens, and each query adds to
them as follows, each sum saturating at every addition.

* uw(p_j) = min(uw(p_j) + v_j, 2^18 - 1)
* ud(p_j,c) = min(max(ud(p_j,c) + v_j D_c, -(2^33 - 1)), 2^33 - 1)

When the bucket closes, each parent with uw(p) > 0 takes an increment for
each attribute, with the divisor normalized to 14 bits.

1. sh = max(0, bitlen(uw) - 14), uw' = uw >> sh and ud' = abs(ud(p,c)) >> sh.
2. t = min(floor((2 ud' + uw') / (2 uw')), 2^17 - 1).
3. inc_c = sgn(ud(p,c)) t.
4. U(p,c) = sat_s16(U(p,c) + inc_c).

On legal input uw stays below 2^16 (section 3), so sh is at most 2.

This is the predict and update pair of the lifting scheme, in which the
detail is the odd set less its prediction from the even set and the even set
is then corrected from the details, as described in *Algorithm, Application
Mapping, Design and Realization of the Time-Frequency Representation with
Flexible Kernels based on their Lifting Scheme*, section 2.11. The parents
play the part of the even samples and the queries that of the odd samples.
Each step is computed in place on the stored words, as in section 4.2.1 of
the same work.

2.6 Quantization
----------------

Quant(X, W) scales a residual by the square root of its weight and by
QSCALE, the reciprocal of the quantization step in Q8.8 (0x0100 is a step of
one attribute code). The steps are as follows.

1. s = isqrt(16 W), the floor square root (0 to 1023).
2. g = (s QSCALE + 8) >> 4, the gain of the query (0 to 4,190,208).
3. Y = X g.
4. c = sgn(Y) ((abs(Y) + 2048) >> 12).
5. The coefficient is sat_s16(c).

The gain depends only on the query, so it is formed once for the three
attributes and the product per attribute is 18 by 22 bits. X is in 1/16 of
a code and s is the square root of the weight in 1/16, so the shifts by 4
and 12 bits return a coefficient in codes. The gain keeps four fraction
bits, so that a QSCALE below 0x0100 (a step of more than one code) keeps its
step: at W = 1.0 the gain is exactly QSCALE. The rounding by adding half before
each shift replaces a divider, as in *Algorithm, Application Mapping,
Design and Realization of the Time-Frequency Representation with Flexible
Kernels based on their Lifting Scheme*, section 4.4.1.1.

The 16-bit coefficient is a known limit of the format. In a compact slice,
such as the flat patch or a dense cube, the whole weight of the slice can end
on a single coarsest point. W is then close to 32,768, which gives s = 724
and, at QSCALE 0x0100, g = (724 x 256 + 8) >> 4 = 11,584. The coefficient
(X x 11,584 + 2048) >> 12 then saturates once the lifted attribute X
reaches 11,587 sixteenths of a code (724.2 codes). A value of 724 codes
gives 32,761, and 725 codes already gives 32,806 before saturation. The format
keeps 16 bits, and software lowers QSCALE for such slices. At QSCALE 0x00B5
(g = 8,190) a full-scale value of 1,023 codes gives 32,728 and does not
saturate.

2.7 Coarsest set and output order
---------------------------------

After the last lifting level, each point with lambda >= T is sent in rank
order as coefficient_c = Quant(Lf(r,c), W(r)) with level field T.

The beats of a slice leave in the following order.

1. For k = 0 to T-1, the coefficients of the queries of level k in rank
   order, then the marker of level k.
2. The coefficients of the coarsest set in rank order.
3. The slice-end marker, which is the marker of level T and carries the
   slice point count and the input flags.

A marker is sent for every configured level, also when the level has no
query, so a slice of LEVELS = L always carries L markers. With LEVELS = 1
the whole slice is the coarsest set. A slice of N points sends N coefficient
beats in all.

2.8 Search range
----------------

The search range is the query's bucket, the grandparent node of side
2^(k+2). It always holds the representative of the query's own parent node,
but a parent in a neighbouring grandparent node can be nearer and is not
seen. Widening the range to the 26 neighbouring nodes would bring about nine
candidates a query on surfaces and update sums held across buckets. Neither
the eight lanes nor the 64-bit weight word can carry that at four cycles a
point, so the range stays at the bucket. The decoder must use the same range.

The cost of the range is measured against an exhaustive search of the 26
neighbouring nodes by ``model/search_range.py`` (report
``runs/model/search_range.txt``), at LEVELS 7 and QSCALE 0x0100. Its results
are given in the following table, where the mean residual is in attribute
codes over the three components and the energy is the sum of squared
coefficients.

=====================================  =============  =============
Figure                                 Workload       Flat patch
=====================================  =============  =============
Queries (predicted levels)             6,133          2,047
Mean residual, bucket range            5.640          4.850
Mean residual, 26 neighbours           4.188          3.413
Energy of predicted levels, ratio      0.911          1.188
Energy of all coefficients, ratio      1.021          1.010
Candidates a query, 26 neighbours      9.28           8.21
Queries whose three parents change     72.7%          71.2%
=====================================  =============  =============

The ratios are the wide range's figure over the bucket's. The wide range
lowers the mean residual by about a quarter and finds a strictly nearer
first parent for 9.3% of the workload's queries. The energy of all
coefficients, coarsest set included, is slightly lower with the bucket
range, because the quantization weights move with the range. The measured
9.28 candidates a query confirm that the wide range would not fit eight
lanes.

3. Fixed-point formats
======================

Word lengths are set by the dynamic range of each quantity so that no
intermediate value overflows on legal input, and saturation is kept only
where a stored field is narrower than its worst case. This follows the
practice in *Design and FPGA Implementation of Dual Scan two Dimensional
Discrete Wavelet transforms*, section 4, where the word length is chosen to
prevent overflow and fraction bits are added for precision.

The formats are listed in the following table with the largest magnitude
that the word-length study (``model/word_length.py``, report
``runs/model/word_length.txt``) finds on the sustained workload and on the
extreme cases, in bits including the sign of a signed field. The extreme
cases are the test cases extremes, deep, full, errors, carry and ties,
2,048 random points over the whole cube, and a dense 16 x 16 x 8 cube with
attributes at 0 and 1,023, each at QSCALE 0x0100 and 0xFFFF.

===========  ==========  =====  ========  ========  ==================================
Quantity     Format      Bits   Workload  Extremes  Note
===========  ==========  =====  ========  ========  ==================================
a(r,c)       unsigned    10     n/a       n/a       0 to 1,023
e            unsigned    16     13        15        clamped to 1..65,535
m_j, x_j     unsigned    8, 4   n/a       n/a       mantissa and exponent of e_j
p_j          unsigned    16     16        16        scaled product of two mantissas
S            unsigned    18     17        17        sum of the p_j
w_j          unsigned    13     13        13        0 to 4,096, sum 4,096
v_j          unsigned    16     14        14        (w_j W + 2048) >> 12
W(r)         Q12.4 u     16     15        15        sat_u16 on each write
U(r,c)       Q11.4 s     16     14        16        sat_s16 on each write
Lf(r,c)      Q12.4 s     17     15        16        16 a + U
pred_c       Q12.4 s     17     15        16        weighted mean of parent Lf
D_c          Q13.4 s     18     13        16        Lf(q) - pred
ws, uw       unsigned    18     14        15        saturating sums of shares
ud           signed      34     25        29        saturating sum of v_j D_c
inc_c        signed      18     13        16        quotient clamped to 2^17 - 1
s            unsigned    10     n/a       n/a       isqrt of a 20-bit value
g            unsigned    22     n/a       n/a       (s QSCALE + 8) >> 4
Y            signed      40     28        37        X g
coefficient  signed      16     16        16        sat_s16
===========  ==========  =====  ========  ========  ==================================

No field saturates on the workload. In the extreme cases the coefficients
saturate 6,661 times (component values at the quantizer) and U saturates 3
times at a close, while W and e never reach their limits. The clamp of e at
65,535 cannot act on legal input, because a bucket of level 5, the largest,
lies inside a node 128 wide, so e is at most 3 x 127^2 = 48,387. The clamp
at 1 serves repeated positions only (5 parent pairs in the extreme cases).

The weight flows from queries to parents without loss, apart from the
rounding of the shares, so W stays at about 32,768 (16 x 2,048) or less.
The sums ws and uw therefore stay below 2^16, and with abs(D) < 2^17 the sum
ud stays below 2^33 in magnitude, for any slice, in order or not. The
saturation of the three sums and the clamp of the quotient are never
reached, which the study confirms.

4. Throughput
=============

A slice of N points must finish within 4N core cycles on the sustained
workload. The workload is back-to-back slices of 2,048 points sampled from
surfaces, with the coefficient stream always ready. At 1.0 GHz a slice of
2,048 points takes at most 8,192 cycles (8.19 us), which is 250 Mpoints/s
against the 240 Mpoints/s that four streams need.

Every point is a query at one level only or belongs to the coarsest set, so
each pass over all levels costs at least one cycle a point.

A pass loses cycles to bank conflicts (two reads for one bank in one cycle),
to bucket opening and closing (up to eight parent reads and eight close
read-add-writes on the weight banks), and to the dependency waits between
levels. On a flat patch a level-0 bucket holds four parents and twelve
queries. Its four parent reads and four close read-add-writes would add one
cycle a query if they ran alone, so they overlap with the queries of the
neighbouring buckets, which the parent slot sets and the accumulator sets
allow, and compete with them only for banks.

The cycle model (``model/cycle_model.py``) counts cycles with the same units,
queues, latencies and priorities as the RTL. The testbench fails a run
whose count on the RTL or on the netlist exceeds the model's by more than
5%. The measured figure is
``cycles_per_kpoint``, the core cycles from the first point accepted to the
last beat taken, times 1,000, over the number of points. The limit is 4,000.

The model takes the latencies and depths of section 6 as given in the
following table, in ``core_clk`` cycles or entries.

==================================  =======
Assumption                          Value
==================================  =======
Query issue to accumulator          24
Query issue to coefficient          24
Update divider                      20
Close read to write                 3
Directory read                      2
Query row FIFO                      16
Parent row FIFO                     4
Parent read latency                 3
Parent slot sets                    4
Accumulator sets                    8
Close queue                         16
Output buffer                       256
==================================  =======

The parent row FIFO of the RTL holds eight rows. The model takes four, so
its count does not rely on the deeper FIFO.

The report of the cycle model, ``runs/model/cycles.txt``, gives the figures in the following
table, in cycles a point. The budget column is the planned share of each
phase.

==========  =============  =================  =================
Phase       Budget         Flat patch         Workload
==========  =============  =================  =================
Load        1.00           1.001              1.001
Pass 1      1.25           1.127              1.213
Pass 2      1.25           1.169              1.208
Coarsest    (in pass 2)    0.002              0.003
Waits       0.20           0.066              0.056
Drain       (in waits)     0.012              0.004
Margin      0.30
Total       4.00           3.377              3.486
==========  =============  =================  =================

The workload takes 3,486 cycles per 1,000 points and the flat patch 3,377,
so they meet the limit with margins of 13% and 16%. On the workload the
parent walker still waits 3,090 cycles for a free slot set and 1,287 for a
free accumulator set, and bank conflicts stall the query and parent reads
for 1,358 and 1,728 cycles.

An accumulator set is held from the bucket's first parent load until its
last close has left, 52.9 cycles a bucket on the workload, while a workload
bucket issues its queries in 7.6 cycles. About seven sets are therefore
needed to keep the walker ahead (52.9 / 7.6). The first plan had four
accumulator sets, two slot sets, row FIFOs of four entries and 40 cycles
from issue to accumulator, and took 5,479 cycles per 1,000 points on the
workload. Even with the shorter pipeline, four sets can start a bucket only
about every 13 cycles (52.9 / 4), against the 7.6 cycles that its queries
need.

The model also evaluates the variants given in the following table, in
cycles per 1,000 points.

=============================================  ==========  ==========
Variant                                        Flat        Workload
=============================================  ==========  ==========
As built                                       3,377       3,486
One directory read feeding both row FIFOs      3,377       deadlock
First plan                                     3,929       5,479
Four accumulator sets                          3,384       4,357
Two parent slot sets                           3,392       3,848
No limit on sets or row FIFOs                  3,372       3,437
=============================================  ==========  ==========

The directory reader keeps a separate read pointer for each row FIFO and
shares one read while the two pointers are equal. A single read feeding
both FIFOs deadlocks whenever a bucket spans more rows than the query FIFO
holds, because the query FIFO fills while the query walker waits for the
bucket's last parents, and the parent FIFO then receives no row. With the
four-row FIFOs of the first plan this happens on the flat patch at level 1,
whose buckets span eight rows, and with the 16-row query FIFO it still
happens on the workload.

5. Memories
===========

5.1 Bank mapping
----------------

Rank r is stored in row r[10:3] of bank b(r) = r[2:0] ^ r[5:3] ^ r[8:6] ^ {0,
r[10:9]}. The eight ranks of a row land in eight different banks, so 256 rows
of eight banks hold the 2,048 points with no spare word. The parents of a
bucket often lie at ranks a power of two apart, and the folding of the upper
rank bits spreads them over several banks. On the flat patch the four parents
of a level-0 bucket fall in four banks.

5.2 Macros and words
--------------------

All twenty macros are the kit's and are instantiated only inside the
wrappers ``sram_256x64``, ``sram_256x32`` and ``regfile_128x64``. They are
listed in the following table.

===============  ===================  =====  ==============================  ===============
Name             Kit cell             Count  Contents                        Instances
===============  ===================  =====  ==============================  ===============
Point banks      fakeram_256x64       8      position and attributes         u_bank_a0 to a7
Weight banks     fakeram_256x64       8      weight and update terms         u_bank_b0 to b7
Directory        fakeram7_256x32      2      one level's row list each       u_dir0, u_dir1
Output buffer    fakeregfile_128x64   2      coefficient FIFO, 1R1W          u_obuf0, u_obuf1
===============  ===================  =====  ==============================  ===============

A point's lifted attribute needs both its A word and its B word, and the two
are read together in the same cycle from the A and B bank of the same
number. The word layouts are given in the following table.

============  ================  ==============================================
Word          Bits              Field
============  ================  ==============================================
A             10:0              x
A             21:11             y
A             32:22             z
A             42:33             attribute 0
A             52:43             attribute 1
A             62:53             attribute 2
A             63                0
B             15:0              W, Q12.4 unsigned
B             31:16             U0, Q11.4 signed
B             47:32             U1
B             63:48             U2
Directory     7:0               row number
Directory     8+3i+2 to 8+3i    stored level of rank 8 row + i, i = 0 to 7
============  ================  ==============================================

The kit ships only a typical timing view of each macro, so timing and power
figures that rest on them are estimates. The 256-word macros read
synchronously with 218 ps from clock to output, and each input needs 50 ps
of setup and of hold. The kit's Verilog model of the register file has the
wrong ports, so the project supplies a corrected model in
``models/fakeregfile_128x64.v``. Chip enables are held low while a macro is
idle.

5.3 Bucket directory
--------------------

Directory list k holds, in increasing order, the rows that contain a point
with lambda >= k among ranks below N. An entry carries the row number and the
stored levels of the row's eight points, so bucket boundaries and query
positions follow from the levels alone without reading the point banks. A
list has at most 256 rows, so one macro holds any list.

List 0 is written into D0 during the load, one entry for each row, when the
row's eighth point or the slice's last point arrives. While pass 1 of level k
reads list k, the rows that hold a point with lambda >= k+1 are copied into
the other macro as list k+1. Both passes of level k read list k, and the two
macros swap at each level. The coarsest pass reads list T. This is the
primary and shadow bank arrangement of *Algorithm, Application Mapping,
Design and Realization of the Time-Frequency Representation with Flexible
Kernels based on their Lifting Scheme*, section 4.7.3, applied to the row
lists.

5.4 Output buffer
-----------------

The output buffer is a 256-entry FIFO of cf beats over the two register
files. Consecutive entries alternate between the two macros, with the even
entries in O0 and the odd ones in O1. Each macro has separate read and write
ports, and the cf outputs are registered after the FIFO.

6. Micro-architecture
=====================

6.1 Phases
----------

A slice runs in phases on ``core_clk``. The load accepts one point a cycle.
Then, for each level k < T, pass 1 and pass 2 run, followed by the coarsest
pass, after which the core returns to the load phase. The input is ready only
in the load phase. The next slice's load starts once the coarsest pass has
read all of its points, while the last beats of the slice may still be in
the output buffer.

6.2 Units
---------

Each unit is one module in a file of the same name under ``rtl/``. The units
are listed in the following table.

========================  ========================================================
Module                    Function
========================  ========================================================
plt_level_builder         retention levels, input flags, first A and B writes,
                          list 0
plt_dir_reader            reads the current list, one row a cycle, into the
                          parent and query row FIFOs, and writes the next list
plt_parent_walker         reads the A and B words of each bucket's parents, one a
                          cycle, into a parent slot set
plt_query_issue           issues the queries, one a cycle, once their bucket's
                          parents are loaded
plt_bank_arbiter          grants each bank one access a cycle and steers its
                          address in the same cycle
plt_crossbar              steers the registered read data of the eight banks
plt_bank_field            the sixteen bank wrappers and the eight read-data
                          channel registers
plt_close_unit            read-add-write of B words for closing buckets, with
                          forwarding
plt_query_pipe            distance lanes, selection, weights, lifting,
                          quantization and the bucket accumulators
plt_output_buffer         256-entry coefficient FIFO and registered cf outputs
plt_slice_control         phase and level sequencing, dependency waits, markers,
                          flags and status
plt_fabric                AHB-Lite slave, registers, configuration sender and
                          status receiver (``fab_clk``)
plt_config_rx             configuration receiver, shadow and status sender
========================  ========================================================

The query pipeline contains ``plt_parent_slots``, eight
``plt_distance_lane`` instances, ``plt_nearest_select``,
``plt_weight_unit``, ``plt_divider``, ``plt_lifting_unit``, ``plt_isqrt``,
``plt_quantizer``, ``plt_bucket_accumulator`` and ``plt_update_divider``,
built from the shared arithmetic modules ``plt_partial_products``,
``plt_csa_tree``, ``plt_prefix_adder`` and ``plt_delay_line``.
Synchronizers, reset synchronizers and clock gates sit behind the wrappers
``sync_cell``, ``reset_sync`` and ``clock_gate``.

A bucket's parents are read once, when it opens, and held in a parent slot
set while its queries pass through the lanes one a cycle. There are four
slot sets, and bucket n uses set n mod 4, so up to three later buckets load
while bucket n is evaluated.

A query reads its slot set in pipeline stages 1 to 5, up to five cycles
after it enters the pipeline. A parent load reaches its slot three cycles
after its bank grant, which is the same delay as from a query's grant to the
pipeline. The parent walker therefore issues the first parent read into a
set no earlier than five cycles after the last query of the bucket that used
the set was issued, and the new parent is written only after that query's
last read.

The weight and update sums of a bucket's parents are kept in the bucket
accumulator, in registers, with eight sets used as n mod 8. A set is held
from the bucket's first parent load until its last close has left, and the
parent walker waits for it only when it is still held by bucket n-8. Each
parent's B word is therefore read once at the opening and written once at
the closing, and no query reads or writes a parent's B word. A bucket
without a query sends one void token so that its accumulator set is
released.

The directory reader feeds two row FIFOs, one of 8 rows for the parent
walker and one of 16 rows for the query issuer. Each FIFO has its own read
pointer into the list, and while the two pointers are equal one directory
read serves both. The two walkers can then drift apart without either one
holding back the other's rows (section 4).

The eight lanes compute the squared distances from the query to the eight
slots in parallel, and the selector keeps the three nearest by (e, rank).
The coefficient leaves the pipeline a fixed number of cycles after its query
is issued, in issue order. Pass 2 and coarsest issues need a credit from the
output buffer, so back-pressure on the coefficient stream stops the issue and
does not drop a beat. Markers are covered by the same count. The buffer
reserves an entry for every coefficient when it is issued and for every
marker when it is pushed, and frees it when the beat is taken. A coefficient
is issued only while fewer than 240 entries are reserved, and a marker is
pushed while fewer than 248 are. Coefficient issue therefore stops 16 entries
short of the top of the 256-entry buffer, so the marker of a level always
finds an entry.

6.3 Bank arbitration and the accumulator loop
---------------------------------------------

The arbiter grants each bank one access a cycle and steers the winning
address to the macro in the same cycle. The priority, highest first, is close
write, close read, query read, parent read, and load write, which occurs only
in the load phase. The loser of a conflict retries in the next cycle. A query
or parent read cannot wait without bound, because the close traffic above it
ends with its bucket.

Only read data is registered in the channels between the banks and the
crossbar. The close unit's loop on a B word (read, add, write) completes in
four cycles, and its write has the highest priority at its bank so that the
loop does not stretch. A second close of the same rank while a write is in
flight takes the in-flight value by forwarding, so closes of pass 1 (which
add to W) and of pass 2 (which add to U) of the same point both survive when
they overlap.

6.4 Level dependencies
----------------------

Every pass starts only when the directory reader is idle. Both of its read
pointers must have reached the end of the previous pass's list, and its two
read stages must be empty. A list macro is therefore never read by one pass
while the next list is written into it. The further rules between levels are
the following.

* Pass 1 of level k+1 also waits until every close of pass 1 of level k has
  been written, because its queries' weights must be final.
* Pass 2 of level k+1 waits until the pipeline has drained and every close
  has been written, because its parents' U must be final. It also waits
  until the marker of level k has been pushed into the output buffer.
* The coarsest pass waits for the same drain and marker.

At level 0 both passes wait only for the directory reader, because no earlier
close can change what they read. Pass 1 of level k+1 may overlap the tail of
pass 2 of level k. Its query reads can then return a B word whose U is about
to change, which is harmless because pass 1 reads only W.

7. Clocks, resets and modes
===========================

The clocks are listed in the following table.

===========  =========  ========  ===========================================
Clock        Port       Period    Domain
===========  =========  ========  ===========================================
core_clk     core_clk   1.0 ns    all units except ``plt_fabric``
fab_clk      fab_clk    2.0 ns    ``plt_fabric``, asynchronous to core_clk
scan shift   both       10.0 ns   shift mode only
===========  =========  ========  ===========================================

Configuration crosses to the core as held data qualified by a request
toggle, which the core answers with an acknowledge toggle. The core keeps
the received values and copies them into a shadow when a slice's first point
is accepted, so a write takes effect from the next slice. Status (slice
count, error events and busy) crosses back by the same scheme.

Each domain has a separate reset, which a ``reset_sync`` with two stages
synchronizes to the domain's clock, at assertion as well as at release. The
logic and the ports therefore see a reset only on paths timed in their own
clock. Each domain sees the
other's reset state through a synchronizer. The fabric sends the whole
configuration when a register is written, when it leaves reset and when it
sees the core leave reset. The core ignores the request toggle and realigns
its acknowledge while it sees the fabric in reset, and the fabric realigns
its request while it sees the core in reset. The core's ``cfg_valid`` is
cleared by a core reset and while the fabric is in reset, and a slice's first
point is accepted only once it is set again. A core reset keeps the status
handshake and the error events not yet sent, and the core sends its status
again until the reset ends, so every error flag taken at the coefficient
port before the reset reaches ERRORS. Only the fabric's reset, which clears
ERRORS, drops them. Neither reset alone can
therefore leave the two copies of the configuration different. The outcome
at the ports of each reset is given in the Port and Register Interface.

The kit has no scan flip-flop with an asynchronous reset. Registers
therefore use a synchronous reset from the synchronizer output, and no
flip-flop has an asynchronous reset. Datapath
registers that need no reset have none. In test mode (``scan_mode`` = 1)
each synchronizer is bypassed, so the reset pins control the registers
directly.

The modes are ``func`` and ``shift``. Scan is full, with four chains on
``core_clk`` and one on ``fab_clk``, so no chain crosses a domain. Clock
gates are the kit's ICG behind ``clock_gate``, with ``scan_en`` on their test
enable, so gated registers shift in shift mode.

Every clock gate takes ``core_clk`` itself, and no gate sits below another,
so the tree builder sees all gated branches at one level. No gate drives
more than about 400 flip-flops, so a group that shares one enable (a
pipeline stage of the lifting unit, say) is split over several gates. A
first tree built with one gate over the 5,770 flip-flops of the query
pipeline, and gates nested below it, clocked the pipeline about 220 ps
ahead of the rest of the core (run R08).

The gates sit about 265 ps ahead of their registers in the tree (run R10).
Every enable is therefore driven by a flip-flop of its own inside
``clock_gate``, clocked by ``core_clk``, with no logic between it and the
gate. Each unit computes the enable of the next cycle from its registered
state. The query pipeline's enable is the OR of the reset, the issuer's
next valid and the pipeline's valid bits, and its gates are open from the
second clock edge of a reset until one cycle after it ends. A stage of the
update divider is clocked in a cycle in which the divider advances and the
stage's input is valid. The advance depends on the close unit's ready. That
unit registers its ready, which is exact because a close read loses its
bank only to the close write of its own compute stage. The divider's entry
gate is open in every cycle in which the divider advances while a close is
queued, and the entry valid bit marks the loads that count. The enable
flip-flops have no reset, and every enable is known after the second clock
edge of a reset. The copies that the clock-tree stage makes of a gate share
its enable flip-flop.

8. Size
=======

The plan estimated about 50,000 standard cells, with the eight lanes, the
selector and the crossbar as about a third. The first complete synthesis of
the RTL counted about 185,000 cells (22,250 flip-flops) and 25,300 um2 of
standard cells. The lanes were only about a tenth of it, and the lifting and
update arithmetic took most of it. The largest units are given in the
following table, in cells and flip-flops.

==========================  =======  ==========
Unit                        Cells    Flip-flops
==========================  =======  ==========
Bucket accumulator          47,400   10,300
Lifting unit                44,900   3,600
Weight unit                 22,700   1,900
Eight distance lanes        20,100   720
Quantizer                   15,400   1,000
Crossbar                    5,400
Nearest select              5,000
Directory reader            4,900    820
Bank field                  4,400    1,040
Parent slots                4,300    1,540
==========================  =======  ==========

``LANES`` stays at 8. The lanes hold about a tenth of the cells, so six
lanes would save about 3% of them and cost a quarter of the throughput. A
bucket holds at most eight parents, so a ninth lane would have nothing to
compute.

The size was then reduced by narrower arithmetic: distances scaled to 8
bits for the weight division, one quantizer gain a query, sums of 18 and 34
bits, and an update divisor of 14 bits. The saving paid for the eight
accumulator sets and four slot sets of section 6 and little more. The second
synthesis (run C of the run table, commit fcd297e) gave the figures in the
following table. It predates two corrections of the arithmetic, the
quantizer gain's four fraction bits and the exponent kept for each distance
(section 2), which add an estimated 1,000 cells and have not been
synthesized in the flow yet.

==========================  =======  ==========
Unit                        Cells    Flip-flops
==========================  =======  ==========
Bucket accumulator          41,545   10,762
Lifting unit                40,228   2,610
Eight distance lanes        16,009   624
Quantizer                   12,318   587
Weight unit                 11,056   774
Parent slots                8,282    2,720
Directory reader            5,385    898
Crossbar                    4,872    256
Bank field                  4,376    1,040
Nearest select              4,185    376
Whole block                 159,560  23,282
==========================  =======  ==========

The estimate of 50,000 cells did not cover this arithmetic, so the planned
size was set at RTL freeze to the synthesized count of the frozen RTL,
142,000 cells (141,590 in the netlist of commit ``f955f5c``, 19,220.6 um2 of
standard cells). The sign-off size check counts logic cells, with buffers
and ties set aside, against 1.5 times the planned size. The outline was
fixed at the same point: a box of 355.968 x 237.600 um (84,578.0 um2) less
the notch of section 9.1, which the die area must not exceed. No logic is
added to reach a size.

9. Floorplan
============

9.1 Outline
-----------

The outline is a box with sides in the ratio 3:2, less a northeast notch of
one quarter of its area that holds the geometry coder. The notch is half the
width and half the height of the box, which leaves an L made of a south arm
(the full width) and a west arm. Utilization is 50%, counted as standard-cell
plus macro area over the area of the L.

The macro area follows from the kit's LEF sizes.

* Sixteen fakeram_256x64 at 16.72 x 42.00 um give 11,235.8 um2.
* Two fakeram7_256x32 at 8.36 x 42.00 um give 702.2 um2.
* Two fakeregfile_128x64 at 8.36 x 33.60 um give 561.8 um2.

The total is 12,499.9 um2, or about 12,500 um2.

The outline follows from the standard-cell area C and the macro area M. With
the utilization u = 0.50 and the notch taking a quarter of the box, the
quantities are as follows, where W and H are the width and height of the
box.

* Area of the L: L = (C + M) / u
* Area of the box: B = L / 0.75
* Box width and height: W = sqrt(1.5 B) and H = W / 1.5
* Notch: W / 2 by H / 2, at the northeast corner
* South arm: W by H / 2, and the west arm above it W / 2 by H / 2

The flow rounds the half width of the box to the 0.432 um grid of sites and
M5 tracks and the half height to the 0.270 um row grid. The outline is
frozen with the RTL. At freeze the netlist gave the box of section 8, and
where a later netlist's area gives a larger box by the formula, the flow
holds the frozen box and the utilization rises (50.07% for the netlist after
the enable change), within the floorplan check's 49 to 51%. The frozen
outline is given in the following table.

===========================  ===============================
Quantity                     Value
===========================  ===============================
Standard-cell area C         19,220.6 um2 (at freeze)
Macro area M                 12,499.9 um2
Area of the L                63,433.5 um2
Area of the box              84,578.0 um2
Box width W                  355.968 um
Box height H                 237.600 um
Notch                        177.984 x 118.800 um
South arm                    355.968 x 118.800 um
West arm, above it           177.984 x 118.800 um
Utilization                  50.01% at freeze, 50.07% after the enable change
===========================  ===============================

9.2 Placement
-------------

Placement follows the data flow, in the following order.

1. The sixteen 256x64 banks form a bank field at the west end of the south
   arm, flush with the south edge. Each bank number has a column of its B
   macro with its A macro 0.48 um above it, 84.5 um high.
2. Columns stand in facing pairs. The macro pins are on M4 at one edge, so
   the west column of a pair is mirrored (MY) and the east column is not
   (R0), and both pin edges face a shared channel. The channel carries
   the pairs' pins and the hold buffers of their inputs, and a soft
   placement blockage keeps other cells out.
3. A routing corridor takes the joint of the two arms, north of the east end
   of the bank field. It is a hard placement blockage with its rows cut,
   and it holds no cells.
4. The directory macros stand in the middle of the west arm, with the
   sequencing units (directory reader, walkers, query issuer and slice
   control) around them.
5. The quantizer feeds the output buffer macros at the east end of the south
   arm, beside the coefficient pins.
6. The fabric domain sits at the west edge of the west arm, beside the
   AHB-Lite pins.

Each channel carries the pins of four macros, 4 x 139 signals, north out of
the bank field. A 9 um channel (9.018 um on the site grid) gives 250
vertical tracks on M3 and 187 on M5, and the rest of the buses leave
northwards over the macro columns on M5 and M7, which the macros do not
block. A bus that crosses a column eastwards has M6 alone. Four abutting
pairs of 2 x 16.74 um columns with a 9.018 um channel each make a bank field
170.0 um wide. The field starts on the core margin of 0.54 um in x and 0.8 um
in y, so it ends at x = 170.5 um and its top is at y = 85.3 um. At the frozen
outline the notch's west edge is at x = 178.0 um and its south edge at
y = 118.8 um.

Every net between the west arm or the bank field and the east half of the
south arm crosses the south arm under the notch's west edge. Over a bank M2
and M4 are blocked and M6 is the only horizontal layer. Up to run M the
channels were 12 um wide, the field was 182.1 um wide and its last column
reached 4.6 um past the notch's west edge, and global routing overflowed
there (405 horizontal overflows at x = 177.8 to 181.8 um over the field in
run M). With 9 um channels the field ends 7.5 um short of the edge, so the
whole height of the south arm under it is open to every layer. The rows
stand 0.48 um apart, because the A macros' lowest pins sat on the B macros'
top edge, where run Q left 16 M4 spacing markers. With this field trial S
routed globally with no overflow (R17).

The strip between the top of the bank field and the notch's south edge is
33.5 um high. The corridor covers this strip from 10 um west of the bank
field's east edge to 10 um east of the notch's west edge, so it spans
x = 160.5 to 188.0 um and y = 85.3 to 118.8 um. The rest of the strip, west
of the corridor, is open to cells.

The datapath cannot therefore sit in the joint, directly north of the bank
field. In the placed database of run T, whose placement is trial S's, the
query pipeline holds 18,339 um2 of the 21,615 um2 of cells. It spreads over
the west arm, including the strip west of the corridor, with 53% of its
cell area, and over the south arm east of the bank field and corridor, with
47%. The densities of the regions are given in the following table. They
are taken from the same database. Each density is the cell area over the
region's area less its macros, the regions are bounded by the outline, and
a cell that crosses the edge of a region is counted by its overlap. The
cell areas exclude the taps and end caps (256 um2 in all).

======================================================================  ==========  ===========  =======
Region                                                                  Area (um2)  Cells (um2)  Density
======================================================================  ==========  ===========  =======
West arm, less the directory macros                                     20,442      9,084        44.4%
Strip west of the corridor                                              5,378       2,530        47.0%
Corridor                                                                920         0            0%
South arm east of the bank field and corridor, less the output buffers  20,885      9,967        47.7%
Bank field, less the banks                                              3,308       35           1.1%
Bank channels, within the bank field                                    3,047       35           1.1%
L, less all macros                                                      50,934      21,615       42.4%
======================================================================  ==========  ===========  =======

Global placement of run T did not reach its routability target. It kept
the iteration with the lowest routing congestion (1.063, at a target
density of 0.606), and after a divergence in its last timing-driven
iterations it reverted to a snapshot at a density overflow of 0.175.

9.3 Pins
--------

Each interface's pins are placed on the edge nearest its partner block. The
point stream faces the notch, the coefficients leave from the east edge of
the south arm, and the AHB-Lite, fabric clock, fabric reset and test pins
are on the west edge. The pin table is given in the Humpback-PLT Integration
Notes, section 4.

10. Power grid
==============

10.1 Layers
-----------

Signals and the grid share M1 to M7, and the supplies enter at feed points
on M7 on a 40 um pitch. The planned grid is given in the following table,
and the grid as built is described after it. A track counts as used when a wire on it would come within the wide-wire
spacing (72 nm) of a strap, so each strap takes its width plus 88 nm on each
side, for both nets.

=====  ===========  ========  ==========  =============  ============
Layer  Direction    Width     Pair pitch  Tracks a pair  Track share
=====  ===========  ========  ==========  =============  ============
M1     horizontal   0.018 um  0.54 um     rails          n/a
M2     horizontal   0.018 um  0.54 um     rails          n/a
M5     vertical     0.120 um  5.4 um      n/a            n/a
M6     horizontal   0.576 um  5.4 um      23.5 of 84.4   27.8%
M7     vertical     0.544 um  5.0 um      22.5 of 78.1   28.8%
=====  ===========  ========  ==========  =============  ============

The limit is 30% on each of M6 and M7, which leaves about two points for the
feed points and for rounding at the edges of the outline. The grid as built
differs from the table on M6, where the straps must not take more tracks
over the bank field than the runs up to M did, because M6 is the only
horizontal layer over the banks. Its straps are 0.640 um wide with a
0.128 um gap inside a pair, on an 8 um pair pitch, placed so that a pair
crosses every feed row (y = 20 um and every 40 um above it) and each feed
point sits on an M6 and M7 crossing. The M5 pattern is
shifted so that a pair lands on the ends of the rails at the corridor's west
edge, where the rows are cut. The macros connect from their M4 supply bars
to M5.

A feed point over the macros carries several times the current of one over
the logic, and leaves it through one M7 strap and the feed-row M6 pair.
Copies of the feed-row pair therefore run 2 and 4 um to each side of every
feed row over the bank field and over the output buffer (from the buffer to
the core's east edge), and 4 um to each side over the directory macros.
Over each macro a second M5 strap of each net runs 2.7 um from each core M5
strap, with vias to the macro's M4 bars and to the M6 straps, because the
5.4 um M5 pitch gives an 8.4 um macro only one strap of each net. The
measured shares are given in the following table.

=====  ========  ==========  ============  ==================
Layer  Width     Pair pitch  Track share   Run
=====  ========  ==========  ============  ==================
M6     0.640 um  8.0 um      20.2%         trial R, grid stage
M7     1.200 um  10.0 um     27.5%         trial R, grid stage
M7     0.544 um  5.0 um      28.9%         grid stage of the present flow
M6     0.640 um  8.0 um      29.5%         grid stage of the present flow,
                                           with the feed-row copies
=====  ========  ==========  ============  ==================

The deck allows M7 no wider than 640 nm (M7.W.2), and the kit's width table
for M7 ends at 0.544 um. Run T's 1.200 um M7 straps broke that rule 71
times at sign-off, so the grid now has a 0.544 um M7 strap of each net
every 5 um. Runs X and Y are routed on this grid, and run Y passes the
sign-off command with it (run record R24).

Up to run M the grid had 0.288 um M6 straps on a 4.32 um pitch and 0.544 um
M7 straps on a 6.4 um pitch (21.5% and 21.9%), and sign-off measured 5.09%
on VDD at the corridor's west edge and 4.11% on VSS at a bank macro. At the
corridor the last VDD M5 strap began exactly where the cut rails end, so it
had no vias to them, and over the field each feed point stood on one narrow
M7 strap between two M6 crossings. OpenROAD's drop analysis of run M's
final database with the grid above, fed as sign-off feeds it, gives 2.50% on
VDD and 2.48% on VSS (5.02% and 4.05% with run M's own grid).

10.2 Feed points and static drop
--------------------------------

Each feed point serves a tile of 40 x 40 um. The grid script places the
points at x and y = 20 um and every 40 um beyond, each moved onto the
nearest M7 strap of its net. The south arm has three rows of nine points and
the west arm three rows of five, where the fifth stands on the net's last
strap before the notch. Each net therefore has 42 feed points. The L of the
frozen outline (section 8) is 63,434 um2, or 39.6 tiles, because the outline
cuts the tiles of the last column and row of each arm. The limit on static
drop is 3% per rail at the slow corner, 18.9 mV of 0.63 V, and sign-off
measures it there.

The bank field has the highest current density. A 256x64 macro draws 3 mW on
702 um2, which is 4.27 uW/um2 or 6.8 uA/um2 at 0.63 V. Taken over a whole
tile this bounds the current of a feed point there at 10.9 mA. The columns
take 79% of the field's width and the channels 21%. Run Q's sign-off power
less the macros, 122 mW over the L less its macros, gives the cells a mean
of 2.4 uW/um2, and with the channels counted at that density the current of
a feed point over the field is about 9.8 mA. The M6 and M7 straps act as a
sheet whose resistance in each direction is the kit's layer resistance
(0.380 ohm/square on M6 and 0.401 on M7) over the metal fraction of one net.
Each net has one 0.640 um M6 strap in every 8 um and one 0.544 um M7 strap
in every 5 um. The figures are given in the following table.

======  =====================  =================
Layer   Metal fraction, a net  Sheet resistance
======  =====================  =================
M6      8.0%                   4.75 ohm/square
M7      10.9%                  3.69 ohm/square
Mesh    geometric mean         4.18 ohm/square
======  =====================  =================

For point feeds 4 um across on a 40 um square pitch, a resistive-sheet
solution puts the largest drop in a tile at 0.33 I Rs. With the bound of
10.9 mA the mesh drop is 0.33 x 10.9 mA x 4.18 ohm = 15.1 mV. The share of
the rail budget is given in the following table.

=================================  ==============
Part                               Planned drop
=================================  ==============
M7 and M6 mesh                     15.1 mV
M5 straps, vias, M1 and M2 rails   3.0 mV
Margin                             0.8 mV
Total, 3% of 0.63 V                18.9 mV
=================================  ==============

The mesh drop scales with the inverse of the metal fraction. With straps of
0.288 um every 4.32 um on M6 and 0.544 um every 6.4 um on M7 (6.7% and 8.5%)
the mesh would be 5.19 ohm/square and the same tile would drop 18.7 mV in
the mesh alone. These figures are estimates from typical macro power and
assume that no cell region draws more than the bank field. The sign-off drop
analysis on the routed database decides, and the power-track share on M6
and M7 is measured on the routed database by a project script.

The estimate leaves out the spreading of a feed point's current from a
single M7 strap and M6 pair. Sign-off measured 24.2 mV on VSS at bank b0
with the plain grid (run U) and 19.9 mV with one copy of the feed-row pair
4 um to each side over the bank field (run W), both at the typical corner.
OpenROAD's solver at 0.63 V, with the macros at their fixed power and the
cells' power shared by area, gives 22.7 mV at the banks for run W's grid
and 17.4 mV for the grid of section 10.1 (run records R20 to R22).
Sign-off at SS measured that grid in run X at 16.6 mV (2.63%) on VDD at
bank b3 and 17.5 mV (2.77%) on VSS at a clock buffer beside bank b0,
against the limit of 18.9 mV.

11. Sign-off targets
====================

The targets are held in the locked limits file and measured by the sign-off
command, except those in the following table, which project
scripts measure.

==============================================  ================================
Target                                          Value
==============================================  ================================
Utilization over the L                          50%
Pin edges and macro orientation                 sections 9.2 and 9.3
SLVT share                                      at most 32% of cells
Power-track share on M6 and M7                  at most 30% of tracks each
Shapes on V7, M8, V8 and M9 in the GDS          none
Scan shift through each chain                   passes at 10 ns
Control outputs after reset, four-state         no unknown value
==============================================  ================================

12. References
==============

The following documents are cited by title and section.

* *Algorithm, Application Mapping, Design and Realization of the
  Time-Frequency Representation with Flexible Kernels based on their Lifting
  Scheme*, sections 2.11, 4.2.1, 4.4.1.1 and 4.7.3.
* *Design and FPGA Implementation of Dual Scan two Dimensional Discrete
  Wavelet transforms*, sections 3.3 and 4.







