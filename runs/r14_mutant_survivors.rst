============================================
R14 Proofs of the remaining mutant survivors
============================================

Record R07 left three survivors open: 103 of the sign-off draw, 14 of the
second draw and 10 of the third. Two of them are now proved equivalent by
machine. The third is not equivalent, and it is caught by a bench run that
tests a shorter status bound added to the specification later (section 5).
The proofs and the bench were run at commit ``e7aa823``, whose RTL is that
of commit ``9c57fdc``, in which every clock gate takes its enable from a
flip-flop. Section 5 was run at commit ``6dbc7c2`` on the same RTL. The
design was not changed for any survivor.

1. Survivors and answers
========================

The survivors are named by file, statement and change, because their
numbers move with the RTL. The following table gives the answer to each.

======  =====================================  ======================================================
Draw    Mutant                                 Answer
======  =====================================  ======================================================
1, 103  ``plt_query_issue.sv``,                Equivalent. Proved by ``query_issue_level`` on the
        ``if (delay2_valid)`` stuck at 1 in    whole block in 63 s.
        the logic of ``q_level``
2, 14   ``plt_weight_unit.sv``,                Equivalent. Proved by ``weight_unit_products``,
        ``exponent[j] >= 6'd17`` inverted for  ``weight_unit_overflow`` (18 runs) and
        product 2 in ``next_overflowing``      ``weight_unit_shares``, 14 min together.
3, 10   ``plt_config_rx.sv``, status resent    Not equivalent (section 4). Caught by bench run
        whenever the handshake is idle         ``status_rise`` in a copy with the mutant applied
                                               by hand (section 5).
======  =====================================  ======================================================

The open survivors before and after this work are compared in the
following table.

==================  ==================  ==================
Draw                Unanswered, R07     Unanswered, now
==================  ==================  ==================
1 (sign-off)        103                 none
2                   14                  none
3                   10                  none
==================  ==================  ==================

The proofs of the earlier survivors 107 and 1 (``query_issue_opener`` and
``level_builder_done``) are held in ``tests/proofs`` and were run again on
the same RTL. Both gave PROVED in under 1 s.

2. Survivor 103
===============

The mutant loads ``q_level`` in every cycle, so the level follows the
token in the second delay stage even while ``q_valid`` is 0. signoff names
the change in the logic of ``q_level`` alone, and the other query outputs
keep their load condition. signoff's own
proof did not finish within its time (R07). A first harness with two
copies of the block was stopped after 6 min without closing induction,
because the two copies of the query selector and its queue do not merge
and start from unrelated states in the induction step.

``query_issue_level`` therefore holds one copy of the block and repeats
beside it the only path that the mutant changes: the level register, the
19 tag stages on the block's own ``tag_clk``, and an output buffer whose
level input is the repeated one. It asserts that the repeated level equals
the block's in every stage that holds a valid query, and that both write
words are equal. These invariants hold from a start of zeros and close by
induction of length 1.

.. code-block:: text

   [base case 1] Solving problem with 2052153 variables and 5391488 clauses..
   Base case for induction length 1 proven.
   [induction step 1] Solving problem with 2025535 variables and 5297984 clauses..
   Induction step proven: SUCCESS!

Before the proof, ``prove.sh`` checks that every repeated line is still in
the RTL, and that ``q_level``, the tag field ``level`` and ``coef_level``
are read nowhere else. A harness whose level register loads from the
first delay stage instead failed: induction did not close within two
steps, and the run ended with ``ERROR: Called with -verify and proof did
fail!`` after 3 min 7 s.

3. Survivor 14
==============

The mutant takes the overflow path when no product reaches 17 bits. That
path shifts all three products by a common amount S less than the normal
path does, where S = 17 - B - extra and B is the largest exponent. The
normal path drops only bits that are zero, so the mutant's numerators and
total are the original's shifted left by S, and a restoring divider gives
the same quotient bits for both. Record R07 checked the two units side by
side with SAT over 13 cycles, which ran for 35 minutes without a result.

The new proof splits the work three ways so that every shift in the check
is a constant.

* ``weight_unit_products`` proves the facts about the mantissa products:
  the trailing zeros of each product are at least those of its operands,
  nonzero operands give a nonzero product, and the operands of a product
  with exponent up to 16 have at least 16 minus the exponent trailing
  zeros between them.
* ``weight_unit_overflow`` cuts the products free and assumes those facts.
  For the queries whose common shift equals SHIFT it asserts the scaled
  candidates, the adder totals, the scaled divider operands, the scaled
  remainders, equal quotient bits and equal payload in each of the six
  divider stages, and equal weights. It also asserts that every query has a
  common shift from 0 to 17, so the 18 runs together cover every query.
* ``weight_unit_shares`` ties the mutant's weights to the original's, and
  the share stages of both units then merge.

The first attempts of the split are listed in the following table.

==========================================  ==================================================
Attempt                                     Result
==========================================  ==================================================
SAT over 13 cycles (R07)                    No result after 35 min
One run, shift as an existential over 18    Stopped without a result after 30 min (Yosys
values                                      SAT), 4 min (smtbmc with Yices) and 6 min (ABC PDR)
One run per shift, products not cut         Stopped without a result after 4 min
One run per shift, products cut, no         Base case failed: the exactness lemma also held the
overflow condition on the exactness lemma   overflow path, which does truncate
One run per shift, products cut             PROVED, 12 s to 93 s per shift
==========================================  ==================================================

The run times of the final proof are given in the following table.

==============================  ==========  ==========
Proof                           Runs        Time
==============================  ==========  ==========
``weight_unit_products``        1           4 s
``weight_unit_overflow``        18          826 s
``weight_unit_shares``          1           5 s
==============================  ==========  ==========

The runs take longer for small shifts (81 s at shift 0, 12 s at shift
17). During the trials one run at shift 6 stopped after 8 s in the
preparation passes, with no message in its log. It passed when repeated
(55 s) and in the final run (56 s).

The same harness fails on the mutant with the overflow test of product 0
inverted, which changes the weights: the base case of length 3 found a
difference from a start of zeros in 15 s.

4. Survivor 10
==============

The mutant launches a status transfer whenever the handshake is idle, so
the status word is sent again and again. Every transfer carries the same
values as the original's would at that time. A change that meets a
transfer in flight waits for its acknowledge, so SLICES, ERRORS and
STATUS reach their new values a few cycles later than on the original.
R07 measured the new count by the fourth read on the original and by the
seventh on the mutant, both within the 16 ``fab_clk`` cycles that
section 5.2 of the Humpback-PLT Port and Register Interface allows. The
original takes as long when a second change meets a transfer in flight,
so that bound alone cannot tell the two apart, and the mutant is not
equivalent either. A shorter bound for a change that follows a quiet
period does separate them (section 5).

5. Survivor 10 and the quiet-period bound
=========================================

Section 5.2 of the Humpback-PLT Port and Register Interface now states that
when a slice's first point is accepted after at least 32 ``fab_clk`` cycles
with no accepted point, no taken beat and no reset, STATUS[2] is set within
5 ``fab_clk`` cycles of the acceptance. The bound follows from the crossing.
The core toggles its request within two ``core_clk`` cycles (one
``fab_clk`` cycle), the toggle meets a ``fab_clk`` edge within one more
cycle, a first synchronizer stage that resolves late adds one, and the
second stage and the capture register take two. Simulation has no
metastability, so the original stays within four cycles (7.87 ns).

The bound is stated for STATUS[2] alone. SLICES and ERRORS follow the
slice-end marker when it is taken at the coefficient port, which comes
without limit under back-pressure. The interface said until now that they
follow the marker's write into the output buffer, and it was corrected to
the design's behaviour (Humpback-PLT Design Review, case L6).

Bench run ``status_rise`` sends the 19 slices of case ``short`` one at a
time. Each first point is offered 32 ``fab_clk`` cycles after the last beat
of the slice before, one ``core_clk`` cycle later in each slice than in the
one before, while STATUS is read in every ``fab_clk`` cycle. A read returns
the register as it stands after its address phase, so the time from the
acceptance to the first read with STATUS[2] at 1 is the latency, and the
run fails above 10 ns. The run takes 0.22 s of the 7.0 s of simulation of
all twelve runs.

The mutant was applied by hand to a copy of the repository at ``6dbc7c2``
in ``/var/cache/humpback/mutant10/repo``, with the output of
``status_resend`` inverted for all its readers. It sends again as soon as
each acknowledge returns, so a first point waits for a transfer in flight
at some phases and not at others. The bench failed in six of the 19 slices,
and every other run passed. signoff printed the following, and the run's
log ended with the last two lines.

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only bench -j 2 --out /var/cache/humpback/mutant10/signoff
   FAIL  bench        15 of 16 items passed, 64 s
           fail run/test=status_rise: BENCH FAIL: 6 check(s) failed, first reported above, after: ERROR core cycle 756 fab cycle 378: slice 2: STATUS[2] set 11.87 ns after the first point, later than the 5 fab_clk cycles allowed after 32 quiet cycles
   status rise: longest 12.87 ns in 19 slices, bound 10.00 ns
   BENCH FAIL: 6 check(s) failed, first reported above

The unchanged RTL passed every run from the worktree at ``6dbc7c2``. The
last two lines are again from the log of ``status_rise``.

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only bench -j 2 --out /var/cache/humpback/wt_m_bench
   PASS  bench        16 of 16 items passed, 65 s
   figures: bench_cycles_per_kpoint=3511
   status rise: longest 7.87 ns in 19 slices, bound 10.00 ns
   BENCH PASS

The latencies of the 19 slices are compared in the following table.

============  ========  ========
Latency, ns   Original  Mutant
============  ========  ========
6.87          12        6
7.87          7         2
8.87          0         4
9.87          0         1
10.87         0         1
11.87         0         4
12.87         0         1
============  ========  ========

A second hand-made variant, which launches whenever the handshake is idle
without reading ``status_resend`` at all, failed the run in five slices in
a direct Verilator build of the bench.

signoff's mutant check was then run on the third draw at commit
``a5a2c48``. It caught every mutant of the draw, and its table gives
number 10 as caught by the new run.

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only mutants --seed 3 -j 2 --out /var/cache/humpback/mutants_seed3
   PASS  mutants      2 of 2 items passed, 712 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   10,all,caught,test=status_rise,rtl/plt_config_rx.sv:124: u_config_rx.status_resend inverted

The second draw was run again at the same commit. It passed its bars with
two survivors, number 0 (``plt_level_builder.sv:237``, the reset of
``done`` lost) and number 15 (``plt_weight_unit.sv:165``,
``exponent[j] >= 6'd17`` inverted). They are the mutants that R07 numbered
1 and 14, which ``level_builder_done`` and the ``weight_unit_*`` proofs in
``tests/proofs`` show equivalent (sections 1 and 3). signoff's own check
does not read those proofs, so it still lists both.

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only mutants --seed 2 -j 2 --out /var/cache/humpback/mutants_seed2
   PASS  mutants      2 of 2 items passed, 775 s
           note: survivor 0 (all): rtl/plt_level_builder.sv:237: u_core_reset_sync.rst_n_out stuck at 1 in 'done <= 1'b0;', in the logic of u_level_builder.done
           note: survivor 15 (all): rtl/plt_weight_unit.sv:165: 'exponent[j] >= 6'd17' inverted in 'next_overflowing |= (exponent[j] >= 6'd17)', in the logic of u_query_pipe.u_weight_unit.next_overflowing

6. Commands and what was not run
================================

The proofs were run from the project's root as follows.

.. code-block:: text

   sh tests/proofs/prove.sh /var/cache/humpback/mutant_work/proofs/final

It printed PROVED for all 23 runs in 14 min 59 s, among them the
following.

.. code-block:: text

   PROVED  query_issue_opener (1 s)
   PROVED  level_builder_done (0 s)
   PROVED  weight_unit_products (4 s)
   PROVED  weight_unit_overflow_0 (81 s)
   PROVED  weight_unit_overflow_17 (12 s)
   PROVED  weight_unit_shares (5 s)
   PROVED  query_issue_level (63 s)

The bench passed on the same RTL in 42 s with four threads.

.. code-block:: text

   signoff run signoff/humpback_plt.toml --only bench -j 4 --out /var/cache/humpback/mutant_work/signoff
   PASS  bench        15 of 15 items passed, 40 s
   figures: bench_cycles_per_kpoint=3511

The clock gates are wires in every proof, and the memory macros are empty
boxes with free outputs. signoff's mutant check was not run again, so its
verdicts on 103 and 14 still stand as survivors until it is.
