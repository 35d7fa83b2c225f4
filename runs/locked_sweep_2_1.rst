.. ----------------------------------------------------------------------------
.. locked_sweep_2_1.rst  The locked ring reset sweep on the rule of release 2.1
.. ----------------------------------------------------------------------------

==================================================================
Run record: the locked ring reset sweep on the rule of release 2.1
==================================================================

The layout is that of release 2.1 (``release_2_1.png``); no view changed.

1. Change
=========

Commit 03daafb takes the locked copy of ``tb/sld_ring_reset_tb.sv``. Its
model of the ring's synchronizer of ``rst_n`` now has a second stage with no
``rst_n`` clear that follows the first stage at each ``ring_clk`` edge, and
``CORE_RESET`` is 60.0 ns, as the specification states in sections 3.3 and
8.5 since release 2.1. Nothing else in it changed. The row ``ring_reset_locked`` left
``signoff/pending``, which is now empty, and CI and ``make signoff`` record
the locked sweep as an ordinary own check. The RTL, the constraints and the
flow did not change.

2. Sweeps and bench
===================

On the working tree of 03daafb, ``scripts/ring_reset.sh -j 6`` (all three
sweeps, 96 runs, 3 min 31 s)::

   RING RESET PASS: 16200 cases (sld at 7.27 ns: 5384, sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)

``signoff run signoff/sld.toml --only lock,design,bench``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 46 s

3. CI
=====

``.ci/run`` with an empty HOME on a clean clone of 03daafb, alone on the
machine, took 10 min 2 s and ended::

   PASS ring crossing under resets
   PASS locked ring reset sweep
   PASS signoff --only lock,design,bench,mutants,coverage
   13 passed, 0 failed

4. make signoff
===============

``make signoff`` on a fresh clone of 03daafb with an empty build folder,
alone on the machine, took 114 min 7 s (detailed route 1,313 s, ECO round
1,424 s, closing round 505 s) and ended::

   SIGNOFF PASS sld: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   RING RESET PASS: 10816 cases (sld_period at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)
   RING RESET PASS: 5384 cases (sld at 7.27 ns: 5384)
   PASS locked ring reset sweep
   handoff check: 125 passed, 0 failed, 29 of 29 named items judged
   11 passed, 0 failed

Both configurations passed their record check (17 of 17 items each), so
the figures are those of release 2.1: setup +0.793 ns at 7.27 ns and
+0.189 ns at 6.666 ns, hold +0.052 ns, workload power 24.13 mW and
26.19 mW. The final GDS, DEF and netlist and the 15 hand-off views that the
release 2.1 record lists have the sizes and SHA-256 given there.

5. Not run
==========

No layout change was made, so no new layout picture was drawn. The open
items of release 2.1 other than the locked sweep stand as its record and
the README list them.
