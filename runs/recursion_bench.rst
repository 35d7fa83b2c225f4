.. ----------------------------------------------------------------------------
.. recursion_bench.rst  Recursion bench for an add-compare-select survivor
.. ----------------------------------------------------------------------------

==============================================================
Run record: recursion bench and the add-compare-select mutant
==============================================================

1. Starting point
=================

Release 2.0 adds the mismatch cost to every candidate before the compare
(specification, section 9.3). The sign-off mutant check on that RTL
(``signoff run signoff/sld.toml --only coverage,mutants``, design of
ca3fa33, locked, stall and drain benches) caught 28 of 30 drawn mutants and
20 of 20 in control logic. Two survived::

   survivor 0 (all): rtl/sld_matcher_column.sv:97:
     u_back_end.gen_column[7].u_column.cost_skip2[0] stuck at 0 in
     '{1'b0, cost_skip2} + {2'b00, step_skip2}'
   survivor 3 (all): rtl/sld_broadcast.sv:66:
     u_back_end.u_broadcast.gen_group[0].penalties_q is never reset

With bit 0 lost, the two-skipped candidate of column 7 is one low whenever
the cost of column 4 is odd. That changes a label only when the candidate
ties the diagonal (the tie then goes the other way), lies one above the
one-skipped or same-stripe winner, or already wins on a path that the
traceback follows. No run of the three benches made such a row.

Survivor 3 is the one known from earlier releases and is left as it is. The
group register loads the back end's penalties at every enabled matcher edge,
from r + 4 of a row's first step, and the first add-compare-select that uses
it comes at r + 6, so its reset value reaches no output.

2. The new bench
================

``tests/sld_recursion_tb.sv`` (top ``sld_recursion_tb``) stands beside the
locked bench and reuses the model and ``tb/sld_tb_pkg.sv``. Every label is
compared bit for bit with the model's, and after each row marked for it the
pointer words of steps 1 to n - 1 are read from both pointer macros through
the test port and compared with the pointers of the model's select
(specification, sections 9.3 and 11.3). Each case writes its own settings
through the ring, and a frame start copies them. The ring image read out
before the next write must hold the last settings with clear status flags.

In the tie rows every projected window is 3 3 3 x, so only symbol 0 tells
the columns apart, and the penalty of the move under test is 1. A stripe
of symbol 0 and confidence c0 makes column j - k cheap, and the next stripe
matches column j. At that step the move's candidate lies c0 - 1 below the
diagonal, and the deciding predecessor cost is odd. Before a row is used,
the bench checks with the model's select that the decision is exactly as
built, that the other two candidates are higher and that the traceback
passes through it. Every run builds the cases below.

==================================== =========== ==========================================================
Case                                 Columns     Rows
==================================== =========== ==========================================================
two skipped (k = 3)                  3 to 31     tie with the diagonal, one below it, a random prefix row
one skipped (k = 2)                  2 to 31     as above
same stripe (k = 0)                  1 to 31     as above
two skipped near saturation          every third final cost 1021, 1022, 1023 and 1024 around the tie,
                                     by seed     same-stripe penalty 0, about 116 stripes
one skipped near saturation          2 by seed   as above
every candidate tied                 all         no window matches, all penalties 0, below and above 1023
random windows                       all         two settings, penalties 0 to 3, three rows each
==================================== =========== ==========================================================

The prefix row puts one to six stripes that mismatch every column ahead of
the tie, so the decision falls at a later step and a higher cost. It is
drawn for columns 4 and up, and every run found all 84. A final cost of 1023
reached exactly saturates the row, so a candidate one low on its path turns
every label of the row. Each run takes 2.1 ms of
simulated time and about 1.1 s on one thread, with 104 or 105 cases, about
325 rows, 6,200 to 6,800 labels and 10,900 to 12,100 pointer words.

3. Check against the mutant
===========================

A scratch copy of ``rtl/`` (not committed) fed column 7 with
``{costs_padded[10*j+1 +: 9], 1'b0}`` as its two-skipped cost. The bench was
built with the sign-off command's Verilator options and run for seeds 1 to 3
on the RTL and on the copy, at 7.27 ns, and seed 1 also at 6.666 ns on the
RTL, with the results below.

============ ================= ==============================================
Seed         RTL               Scratch copy with the mutant
============ ================= ==============================================
1            BENCH PASS        BENCH FAIL, first error on column 7's rows
2            BENCH PASS        BENCH FAIL, first error on column 7's rows
3            BENCH PASS        BENCH FAIL, first error on column 7's rows
1, 6.666 ns  BENCH PASS        not run
============ ================= ==============================================

The first lines of seed 2 on the copy were::

   ERROR at 103376.765 ns, seed 2, two skipped move into column 7: row 2 (tie, 2 stripes) label 1: expected stripe 6 column 768 row 2 confidence 4 unresolved 0 end 1, got stripe 4 column 768 row 2 confidence 4 unresolved 0 end 1
   ERROR at 103453.100 ns, seed 2, two skipped move into column 7: row 2 (tie): pointer macro 4 word 1 read 00005555d554, expected 000055555554

With the error limit lifted in a scratch build, seed 1 gave 118 label
errors on the saturation rows of column 7, where the row of final cost 1023
is decoded as resolved, and all three seeds failed on the case of tied
candidates.

4. Sign-off run
===============

The bench was added as an ``[[extra_bench]]`` of ``signoff/sld_common.toml``
with seeds 1 to 3, and the run was::

   signoff run signoff/sld.toml --only design,bench,coverage,mutants --out build/cm -j 3

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 434 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 3 (all): rtl/sld_broadcast.sv:66: u_back_end.u_broadcast.gen_group[0].penalties_q is never reset

Mutant 0 is now caught by ``sld_recursion_tb.seed=2``. The figures before
and after are compared below.

=============================================== ======================== ========================
Figure                                          Before (three benches)   After (four benches)
=============================================== ======================== ========================
mutants caught, all benches                     28 of 30                 29 of 30
mutants caught, locked bench alone (release)    93.3%                    93.3%
control mutants caught                          20 of 20                 20 of 20
line coverage                                   100% (803)               100% (803)
branch coverage                                 99.6% (271 of 272)       99.6% (271 of 272)
=============================================== ======================== ========================

The release bar counts the locked bench alone, which still misses mutant 0,
so its figure is unchanged.

5. Notes and what was not run
=============================

Test pins driven from a task just after a rising edge of ``clk`` were taken
at that same edge in this simulator, so back-to-back test reads returned
the word of the next read. The bench drives the test port at falling edges.
The specification names the pointer word of step i but not its address.
The bench reads step i at address i, as the RTL writes it.

Not run: the mutant and coverage checks of ``signoff/sld_150.toml``, the
gate-level runs, and every physical check. The bench ran at 6.666 ns for one
seed outside the sign-off command.
