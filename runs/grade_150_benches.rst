.. ----------------------------------------------------------------------------
.. grade_150_benches.rst  Benches and reset sweeps at 6.666 ns
.. ----------------------------------------------------------------------------

==============================================
Run record: benches of the 150 MHz grade
==============================================

1. Runs
=======

The runs below were made on the folded sources of release 2.0, on RTL only,
each ``signoff run`` with ``-j 3``. No layout was built, so no power, drop or
timing figure comes from them. The grade's peak run added ``-D
design_file=design_peak_150.json -D clk_period=6.666``.

=============================== ================================== ======================= =================
Configuration                   ``--only``                         ``--out``               Verdict
=============================== ================================== ======================= =================
``sld_150.toml``                design,bench,coverage,mutants      build/fn150             PARTIAL, 4 passed
``sld.toml``                    lock,design,bench,coverage,mutants build/fn                PARTIAL, 5 passed
``sld_peak.toml``               design,bench                       build/peak/function     PARTIAL, 2 passed
``sld_peak.toml`` at 6.666 ns   design,bench                       build/peak/function_150 PARTIAL, 2 passed
=============================== ================================== ======================= =================

The ring reset sweeps ran as ``scripts/ring_reset.sh -j 3`` and ended in
``RING RESET PASS: 10816 cases``.

2. Ring reset sweep at 6.666 ns
===============================

The locked sweep sets clk to 7.27 ns in a constant and cannot be changed, so
the grade's sweep runs from a copy, ``tests/sld_ring_reset_period_tb.sv``,
which takes clk from ``+period_ns`` and fails when none is given. It holds
``rst_n`` low for four clk periods (26.664 ns at 6.666 ns). The script reads
the grade's period from ``design_150.json``, and it fails when the locked
bench's constant differs from the clk period of ``design.json``.

The first copy kept the locked bench's way of placing an update, which waits
up to 64 ring periods for a ring edge at the wanted phase against clk. At
6.666 ns a ring period is 7.501 clk periods, so the ring edges take only two
phases against clk, drifting 5 ps a ring period. That copy was run once in a
scratch tree, where 2,143 updates found no such edge and the cases after
them failed on the misplaced updates::

   705 both resets: bench: no ring edge with the wanted phase
   RING RESET FAIL: 5404 of 5417 cases failed in 32 of 32 runs (sld_150 at 6.666 ns: 5417)

The committed copy stretches one low phase of ``ring_clk`` by less than one
clk period, after the ring access and before the update, so that the update
edge lands at the wanted phase. The ring clock never runs faster than 20 MHz,
and the ring pins are idle while it is stretched. Both sweeps then passed.
The table below gives each sweep from the last run of the script.

======== ========== ====== ======== ============================ ============
Sweep    clk        Runs   Cases    Acknowledge after the update Offsets
======== ========== ====== ======== ============================ ============
sld      7.27 ns    32     5,384    211.6 clk cycles             -2 to 218
sld_150  6.666 ns   32     5,432    213.5 clk cycles             -2 to 220
======== ========== ====== ======== ============================ ============

::

   runs: 64, 122 s on 3 jobs, logs in build/ring_reset/runs
   RING RESET PASS: 10816 cases (sld at 7.27 ns: 5384, sld_150 at 6.666 ns: 5432)

The copy's sweep was seen to fail twice. In a scratch tree, not committed,
its expectation after a core reset was changed from the reset values to the
set before the reset, and every case with a core reset failed while the
ring-only runs passed. With the script's ``--break qualify`` fault in the RTL
it failed too::

   1802 rst_n alone: pre frame decoded with reset values
   1798 both resets: pre frame decoded with reset values
   RING RESET FAIL: 3600 of 5432 cases failed in 24 of 32 runs (sld_150 at 6.666 ns: 5432)

   6 ring_rst_n alone: sweep frame decoded with edge reset, code old, back end old
   RING RESET FAIL: 8 of 5432 cases failed in 8 of 32 runs (sld_150 at 6.666 ns: 5432)

3. Benches, coverage and mutants
================================

Both configurations passed their bench, coverage and mutant checks on the
same sources, each at its own clock (``period_ns is 6.666; the runs applied
6.666 ns`` for the grade, 7.27 ns for sld), and the lock check passed. The
coverage and mutant checks also ran the stall and drain benches, three
seeds each, at the same clock. The table below compares them with the
figures of release 1.3.

================== ====================== ====================== ======================
Figure             sld, 7.27 ns           sld_150, 6.666 ns      Release 1.3
================== ====================== ====================== ======================
bench items        16 of 16               16 of 16               16 of 16
lines              100% (801 of 801)      100% (801 of 801)      100% (801)
branches           99.6% (271 of 272)     99.6% (271 of 272)     99.6%
mutants, all       29 of 30               29 of 30               29 of 30
mutants, control   20 of 20 (3 proved)    20 of 20 (3 proved)    20 of 20
================== ====================== ====================== ======================

The branch not reached is the same in both runs (``rtl/sld_memory.sv``, line
105). The only survivor is the known one, the lost reset of a broadcast
group's penalty register, so no mutant survived that had not survived
before::

   note: survivor 2 (all): rtl/sld_broadcast.sv:66: u_back_end.u_broadcast.gen_group[0].penalties_q is never reset

4. Peak workload at 6.666 ns
============================

``design_peak_150.json`` is ``design_peak.json`` with clk at 6.666 ns as
period and target. ``signoff/sld_peak.toml`` takes the design file and the
clk period of the functional SDC as the variables ``design_file`` and
``clk_period``, with sld's 7.27 ns as default, and ``make peak_power`` passes
both for the grade. The design and bench checks passed at both clocks, and
the forward window holds the 128 steps of one row at either clock.

========== ======= ============================== ================================
clk        Bench   Forward window                 Steady window
========== ======= ============================== ================================
7.27 ns    6 of 6  62,959 to 63,890 ns, 128 steps 33,007 to 92,563 ns
6.666 ns   6 of 6  59,182 to 60,035 ns, 128 steps 31,718 to 86,326 ns
========== ======= ============================== ================================

::

   pass clock/clk: period_ns is 6.666; the runs applied 6.666 ns

5. Not run
==========

The power and ir runs of ``make peak_power`` need the final database and
were not run, at either clock, so the mode variable ``SLD_CLK_PERIOD`` of
the peak configuration has not yet reached a timer. The power check needs a
bench run within 1% of the SDC's period, so a design file and a clk period
that disagree fail that check. Its figures are for the integration notes once
the database exists.

The specification and the integration notes give the minimum ``rst_n``
length as 29.1 ns, four periods at 7.27 ns. The grade's sweep holds the
reset for four periods at 6.666 ns, 26.664 ns, and the documents do not yet
give that figure for the grade. CI runs the peak bench at 7.27 ns only.
